#!/usr/bin/env bash
# CI's step accounting on stand-in commands, in a scratch copy of scripts/ci.sh: every step of the real CI is called,
# but make and signoff are stand-ins on PATH that end at once.
#   run.sh pass   every stand-in passes: CI must count all steps passed and exit 0
#   run.sh bad    the checks-bad step fails and the equivalence lane dies in equiv-release-bad: CI must exit 1, list
#                 checks-bad as failed, count equivalence-release-bad, which wrote no result, as failed, and count
#                 the lane that died before its end as failed
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "${here}/../../.." && pwd)"
case="${1:?give pass or bad}"
work="${2:-${root}/build/ci_accounting/${case}}"
rm -rf "${work}" && mkdir -p "${work}/scripts" "${work}/tb" "${work}/bin"
cp "${root}/scripts/ci.sh" "${work}/scripts/ci.sh"
: > "${work}/tb/pending"
for level in vrs_slice lualaba_vrs; do
  mkdir -p "${work}/build/${level}/layout/reports"
  echo "final: setup WNS 0.100 ns, TNS 0.000 ns, hold WNS 0.100 ns" > "${work}/build/${level}/layout/reports/final_summary.rpt"
  : > "${work}/build/${level}/layout/reports/route_drc.rpt"
done
cat > "${work}/bin/make" <<STUB
#!/usr/bin/env bash
target="\${@: -1}"
echo "stand-in make \${target}"
if [ "${case}" = bad ] && [ "\${target}" = checks-bad ]; then exit 2; fi
if [ "${case}" = bad ] && [ "\${target}" = equiv-release-bad ]; then kill -9 \$PPID; exit 2; fi
exit 0
STUB
cat > "${work}/bin/signoff" <<'STUB'
#!/usr/bin/env bash
echo "stand-in signoff $*"
[ "$1" = lock ] && exit 0
echo "SIGNOFF PARTIAL stand-in (not signed off)"
STUB
chmod +x "${work}/bin/make" "${work}/bin/signoff"
PATH="${work}/bin:${PATH}" bash "${work}/scripts/ci.sh" > "${work}/ci.log" 2>&1
code=$?
steps=$(wc -l < "${work}/build/ci/steps_begun.txt")
tail -3 "${work}/ci.log"
case "${case}" in
  pass)
    if [ "${code}" -eq 0 ] && grep -q "^${steps} passed, 0 failed" "${work}/ci.log"; then
      echo "ci-accounting pass: ${steps} steps, all counted passed"
    else
      echo "ci-accounting pass: FAIL, exit ${code}"; exit 1
    fi ;;
  bad)
    if [ "${code}" -ne 0 ] && grep -q "^failed: checks-bad$" "${work}/ci.log" \
      && grep -q "^equivalence-release-bad FAILED without a result$" "${work}/ci.log" \
      && grep -q "^failed: equivalence-release-bad$" "${work}/ci.log" \
      && grep -q "^failed: lane-equivalence$" "${work}/ci.log" \
      && ! grep -q "^=== fold-check:" "${work}/ci.log"; then
      echo "ci-accounting bad: CI failed, counting the failed step, the step of the lane that died and that lane, as it must"
    else
      echo "ci-accounting bad: FAIL, exit ${code}, the failures were not both counted"; exit 1
    fi ;;
  *) echo "give pass or bad"; exit 1 ;;
esac
