#!/usr/bin/env bash
# Continuous integration steps
# The steps run in lanes side by side: the testbench lane from the start, and once both levels are laid out, the
# equivalence, hand-off, own-check and report lanes. A lane runs its steps in order, and a step that needs another's
# output stands in the same lane after it. The testbench lane, the longest, and the equivalence lane, whose bad case
# needs the prover's diagnosis to finish within its time, run at normal priority; the other lanes, which end well
# before the testbench lane, run at a lower one. Every step runs, however others end, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

# Cores of the testbench lane and of the early runs, make's jobs in the hand-off and checks lanes, and the
# niceness of the lanes with time to spare
FUNCTION_CORES=${CI_FUNCTION_CORES:-10}
EARLY_CORES=${CI_EARLY_CORES:-4}
LANE_JOBS=${CI_LANE_JOBS:-2}
SPARE_NICENESS=${CI_SPARE_NICENESS:-10}

mkdir -p build/ci
results=build/ci/steps.txt
begun=build/ci/steps_begun.txt
lanes_ended=build/ci/lanes_ended.txt
: > "${results}"
: > "${begun}"
: > "${lanes_ended}"
started=$SECONDS

# Run one step, write its result, and keep going so that every result is seen
step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  echo "${name}" >> "${begun}"
  local start=$SECONDS
  if "$@"; then
    echo "${name} passed $((SECONDS - start))" >> "${results}"
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    echo "${name} FAILED $((SECONDS - start))" >> "${results}"
    echo "=== ${name}: FAILED after $((SECONDS - start)) s"
  fi
}

# Accept a sign-off verdict of PASS, OPEN or PARTIAL, and nothing else
verdict() {
  local log="$1"
  shift
  "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  local last
  last=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "${log}" | tail -1)
  echo "verdict: ${last:-none}"
  [ "${status}" -eq 0 ] && [[ "${last}" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# Start a lane in the background at a niceness, its output in a log of its own; $1 name, $2 niceness, then the
# function and its arguments
lanes=()
lane() {
  local name="$1"
  local niceness="$2"
  shift 2
  echo "=== lane ${name} started at $((SECONDS - started)) s, niceness ${niceness}"
  (
    renice -n "${niceness}" -p "${BASHPID}" > /dev/null || echo "lane ${name}: niceness not set, running at its parent's"
    "$@"
    echo "${name}" >> "${lanes_ended}"
  ) > "build/ci/lane_${name}.log" 2>&1 &
  lanes+=("${name}:$!")
}

# Wait for every lane, and show each one's log once it has ended; a lane that died before its end counts as a
# failed step of its own, since the steps it never began wrote nothing
join_lanes() {
  local entry name pid
  for entry in "${lanes[@]}"; do
    name=${entry%%:*}
    pid=${entry##*:}
    wait "${pid}"
    echo "=== lane ${name} ended by $((SECONDS - started)) s; its log:"
    cat "build/ci/lane_${name}.log"
    grep -qx "${name}" "${lanes_ended}" || echo "lane-${name} FAILED before the lane's end" >> "${results}"
  done
  lanes=()
}

# Testbench on the RTL at each level
function_lane() {
  local level
  for level in lualaba_vrs vrs_slice; do
    step "function-${level}" verdict "build/ci/function_${level}.log" \
      signoff run "signoff/${level}.toml" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
      -j "${FUNCTION_CORES}" --out "build/signoff/${level}.function"
  done
}

# Routed slack and router violations of each level, unless the pending list names the miss
# $1 name in tb/pending, $2 layout folder, $3 router violation report
routed_level() {
  local level="$1"
  local reports="${2:-build/${level}/layout}/reports"
  local drc_report="${reports}/${3:-route_drc.rpt}"
  local line
  line=$(grep "^final: setup WNS" "${reports}/final_summary.rpt" 2>/dev/null)
  local setup hold
  setup=$(sed -n 's/^final: setup WNS \(-\{0,1\}[0-9.]*\) ns.*/\1/p' <<< "${line}")
  hold=$(sed -n 's/.*hold WNS \(-\{0,1\}[0-9.]*\) ns.*/\1/p' <<< "${line}")
  if [ -z "${setup}" ] || [ -z "${hold}" ]; then
    echo "no routed slack in ${reports}/final_summary.rpt"
    return 1
  fi
  echo "${level}: routed setup WNS ${setup} ns, hold WNS ${hold} ns"
  local status=0
  if awk -v setup="${setup}" -v hold="${hold}" 'BEGIN { exit !(setup < 0 || hold < 0) }'; then
    if grep -q "^${level}:slack" tb/pending 2>/dev/null; then
      echo "negative slack listed in tb/pending"
    else
      status=1
    fi
  fi
  if [ ! -f "${drc_report}" ]; then
    echo "no router violation report ${drc_report}"
    return 1
  fi
  local markers
  markers=$(grep -c "violation type" "${drc_report}")
  echo "${level}: ${markers} router violations"
  if [ "${markers}" -gt 0 ] || [ -s "${drc_report}" ]; then
    if grep -q "^${level}:routing" tb/pending 2>/dev/null; then
      echo "router violations listed in tb/pending"
    else
      status=1
    fi
  fi
  return "${status}"
}

# Hand-off views of both levels, then their checks and the checks' bad cases side by side, since both only read
# the views that the first step made
handoff_lane() {
  step handoff make -j "${LANE_JOBS}" handoff
  ( step handoff-checks-bad make handoff-checks-bad ) > build/ci/lane_handoff_bad.log 2>&1 &
  local bad=$!
  step handoff-checks make handoff-checks
  wait "${bad}"
  cat build/ci/lane_handoff_bad.log
}

# Own checks: reset in four states, scan shift, Gray buses, clock trees, flat timing, and their bad cases
checks_lane() {
  step checks make -j "${LANE_JOBS}" checks
  step checks-bad make -j "${LANE_JOBS}" checks-bad
}

# Equivalence of the last netlists with the RTL, and its bad case; the slice's RTL against release 1.0 by proof,
# and the sources against release 1.2's patched sources byte for byte, each with its bad case
equivalence_lane() {
  step equivalence make equiv
  step equivalence-bad make equiv-bad
  step equivalence-release-slice make equiv-release-slice
  step equivalence-release-bad make equiv-release-bad
  step fold-check make fold-check
  step fold-check-bad make fold-check-bad
}

# Locked limits, and this script's step accounting on stand-in commands
step lock signoff lock
step ci-accounting make ci-accounting

lane function 0 function_lane

# Flow at full size
step synthesis make synth
step layout make layout
step views make layout-views
step routed-vrs_slice routed_level vrs_slice
step routed-lualaba_vrs routed_level lualaba_vrs

# Floorplan check and its bad case, constraints of each level on its placed layout, repair cells of both routed
# levels by net class (none on a constant net), and the spare map of both routed levels, each with its bad case
reports_lane() {
  step floorplan-check make layout-check
  step floorplan-check-bad make layout-check-bad
  step early-vrs_slice verdict build/ci/early_vrs_slice.log \
    signoff run signoff/vrs_slice.toml -j "${EARLY_CORES}" --early build/vrs_slice/layout/6_place.def
  step early-lualaba_vrs verdict build/ci/early_lualaba_vrs.log \
    signoff run signoff/lualaba_vrs.toml -j "${EARLY_CORES}" --early build/lualaba_vrs/layout/6_place.def
  step repair-cells make repair-cells
  step repair-cells-bad make repair-cells-bad
  step spare-map make spare-map
  step spare-map-bad make spare-map-bad
}

# Everything below reads the routed layouts and their views, and writes its own folders
lane equivalence 0 equivalence_lane
lane handoff "${SPARE_NICENESS}" handoff_lane
lane checks "${SPARE_NICENESS}" checks_lane
lane reports "${SPARE_NICENESS}" reports_lane

join_lanes

# A step that began and wrote no result, as when its lane was killed, counts as failed
while read -r name; do
  grep -q "^${name} " "${results}" || echo "${name} FAILED without a result" >> "${results}"
done < "${begun}"

echo
passed=$(grep -c " passed " "${results}")
failed=$(grep -c " FAILED " "${results}")
echo "steps in the order they ended, with seconds:"
cat "${results}"
grep " FAILED " "${results}" | sed 's/^\([^ ]*\) .*/failed: \1/'
echo "${passed} passed, ${failed} failed, in $((SECONDS - started)) s"
[ "${failed}" -eq 0 ] && [ "$((passed + failed))" -gt 0 ]
