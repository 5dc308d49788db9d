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
    signoff run "signoff/${level}.toml" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants}" \
    --out "build/signoff/${level}.function"
done

# Flow at full size, then the floorplan check and its bad case
step synthesis make synth
step layout make layout
step floorplan-check make layout-check
step floorplan-check-bad make layout-check-bad

# Placed slack of each level, unless the pending list names the miss
placed_slack() {
  local level="$1"
  local report="build/${level}/layout/reports/place_summary.rpt"
  local wns
  wns=$(sed -n 's/^placed: setup WNS \(-\{0,1\}[0-9.]*\) ns.*/\1/p' "${report}" 2>/dev/null)
  if [ -z "${wns}" ]; then
    echo "no placed slack in ${report}"
    return 1
  fi
  echo "${level}: placed setup WNS ${wns} ns"
  if awk -v wns="${wns}" 'BEGIN { exit !(wns < 0) }'; then
    grep -q "^${level}:slack" signoff/pending 2>/dev/null || return 1
    echo "negative slack listed in signoff/pending"
  fi
}
step slack-vrs_slice placed_slack vrs_slice
step slack-lualaba_vrs placed_slack lualaba_vrs

# Constraints of each level on its placed layout
step early-vrs_slice verdict build/ci/early_vrs_slice.log \
  signoff run signoff/vrs_slice.toml --early build/vrs_slice/layout/6_place.def
step early-lualaba_vrs verdict build/ci/early_lualaba_vrs.log \
  signoff run signoff/lualaba_vrs.toml --early build/lualaba_vrs/layout/6_place.def

# Equivalence of the last netlists with the RTL
if [ -f tools/equiv.mk ]; then
  step equivalence make equiv
fi

echo
for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
