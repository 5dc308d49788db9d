#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step, count it, and keep going so that every result is seen
step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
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

mkdir -p build/ci

# Run a job of steps in the background, counting its steps in a file of its own that job_end adds to the totals
# $1 job name, then the function that holds its steps
job_start() {
  local name="$1"
  shift
  rm -f "build/ci/${name}.counts"
  (
    passed=0
    failed=0
    failures=()
    "$@"
    printf '%s\n' "${passed}" "${failed}" "${failures[@]}" > "build/ci/${name}.counts"
  ) > "build/ci/${name}.log" 2>&1 &
  job_pids[${name}]=$!
  job_starts[${name}]=$SECONDS
  echo "=== ${name}: started in the background, log in build/ci/${name}.log"
}

# Wait for a background job, show its log and add its steps
job_end() {
  local name="$1"
  echo "=== ${name}: waiting"
  wait "${job_pids[${name}]}"
  cat "build/ci/${name}.log"
  if [ -s "build/ci/${name}.counts" ]; then
    local counts
    mapfile -t counts < "build/ci/${name}.counts"
    passed=$((passed + counts[0]))
    failed=$((failed + counts[1]))
    failures+=("${counts[@]:2}")
  else
    failed=$((failed + 1))
    failures+=("${name}")
  fi
  echo "=== ${name}: ended $((SECONDS - job_starts[${name}])) s after its start, at ${SECONDS} s of CI"
}
declare -A job_pids job_starts

# Release 1.2's testbench and mutants, beside release 1.1's function runs
eco_function() {
  step eco-sources make eco-sources
  step eco-sources-bad make eco-sources-bad
  step function-eco verdict build/ci/function_eco.log \
    signoff run signoff/lualaba_vrs_eco.toml --only "${CI_ECO_FUNCTION_CHECKS:-lock,design,bench,mutants}" \
    --out build/signoff/lualaba_vrs_eco.function
}
job_start eco-function eco_function

# Locked limits
step lock signoff lock

# Testbench on the RTL at each level
for level in lualaba_vrs vrs_slice; do
  step "function-${level}" verdict "build/ci/function_${level}.log" \
    signoff run "signoff/${level}.toml" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
    --out "build/signoff/${level}.function"
done

# Flow at full size, then the floorplan check and its bad case
step synthesis make synth
step layout make layout
step views make layout-views
step floorplan-check make layout-check
step floorplan-check-bad make layout-check-bad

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
step routed-vrs_slice routed_level vrs_slice
step routed-lualaba_vrs routed_level lualaba_vrs

# Release 1.2's ECO on the routed top, beside the own checks, which do not depend on it
# The hand-off takes the top's views from the ECO, so it runs in this job once the ECO's views exist.
eco_layout() {
  step eco-cones make eco-cones
  step eco-cones-bad make eco-cones-bad
  step eco-layout make eco-layout eco-layout-views
  step routed-lualaba_vrs_eco routed_level lualaba_vrs_eco build/eco/lualaba_vrs/layout eco_route_drc.rpt
  step handoff make handoff
  step handoff-checks make handoff-checks
  step handoff-checks-bad make handoff-checks-bad
  step equivalence-eco make equiv-eco
  step equivalence-eco-bad make equiv-eco-bad
  step trace-eco make trace-eco
  step trace-eco-bad make trace-eco-bad
}
job_start eco-layout eco_layout

# Constraints of each level on its placed layout
step early-vrs_slice verdict build/ci/early_vrs_slice.log \
  signoff run signoff/vrs_slice.toml --early build/vrs_slice/layout/6_place.def
step early-lualaba_vrs verdict build/ci/early_lualaba_vrs.log \
  signoff run signoff/lualaba_vrs.toml --early build/lualaba_vrs/layout/6_place.def

# Equivalence of the last netlists with the RTL, and its bad case
step equivalence make equiv
step equivalence-bad make equiv-bad

# The RTL against release 1.0: the slice by proof, the top's ports cycle by cycle in every run of the locked bench
# (the top's proof against release 1.0 gives no answer within its budget), and each one's bad case
step equivalence-release-slice make equiv-release-slice
step equivalence-release-bad make equiv-release-bad
step trace-release make trace-release
step trace-release-bad make trace-release-bad

# Own checks: reset in four states, scan shift, Gray buses, clock trees, and their bad cases
step checks make checks
step checks-bad make checks-bad

# Repair cells of the routed top by net class, and the report failing on a cell without an input
step repair-cells make repair-cells
step repair-cells-bad make repair-cells-bad

# Background jobs: release 1.2's bench, and its ECO with the hand-off views and their checks
job_end eco-function
job_end eco-layout

echo
for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
