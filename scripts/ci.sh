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

# Constraints of each level on its placed layout
step early-vrs_slice verdict build/ci/early_vrs_slice.log \
  signoff run signoff/vrs_slice.toml --early build/vrs_slice/layout/6_place.def
step early-lualaba_vrs verdict build/ci/early_lualaba_vrs.log \
  signoff run signoff/lualaba_vrs.toml --early build/lualaba_vrs/layout/6_place.def

# Equivalence of the last netlists with the RTL, and its bad case
step equivalence make equiv
step equivalence-bad make equiv-bad

# The slice's RTL against release 1.0 by proof, and the sources against release 1.2's patched sources byte for byte,
# each with its bad case
step equivalence-release-slice make equiv-release-slice
step equivalence-release-bad make equiv-release-bad
step fold-check make fold-check
step fold-check-bad make fold-check-bad

# Own checks: reset in four states, scan shift, Gray buses, clock trees, and their bad cases
step checks make checks
step checks-bad make checks-bad

# Repair cells of both routed levels by net class, none on a constant net, and the report's bad cases
step repair-cells make repair-cells
step repair-cells-bad make repair-cells-bad

# Spare map of both routed levels, and the map failing on an incomplete group
step spare-map make spare-map
step spare-map-bad make spare-map-bad

# Hand-off views of both levels and their checks
step handoff make handoff
step handoff-checks make handoff-checks
step handoff-checks-bad make handoff-checks-bad

echo
for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
