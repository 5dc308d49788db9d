#!/usr/bin/env bash
# Port traces of the top's bench runs
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_root="$1"
out="$2"
jobs="${TRACE_JOBS:-4}"
limit_s="${TRACE_LIMIT_S:-900}"
label="${TRACE_LABEL:-$(basename "${out}")}"
start=$SECONDS

command -v poppy > /dev/null || { echo "traces ${label}: FAIL, the simulator is not installed"; exit 1; }

kit="${PDK_ROOT}/ihp-sg13g2/libs.ref"
models=(
  "${kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "${kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "${kit}/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
cells="${kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for model in "${models[@]}" "${cells}" "${rtl_root}/designs/lualaba_vrs.json"; do
  [ -f "${model}" ] || { echo "traces ${label}: FAIL, missing ${model}"; exit 1; }
done

# List the RTL under test, the kit's models, the bench and the recorder
# The recorder comes last, because its bind names the top of the RTL.
rm -rf "${out}"
mkdir -p "${out}"
{
  jq -r --arg root "${rtl_root}" '.files[] | $root + "/" + .' "${rtl_root}/designs/lualaba_vrs.json"
  printf '%s\n' "${models[@]}" "-v ${cells}"
  jq -r '.bench.files[]' designs/lualaba_vrs.json
  echo tests/trace/vrs_port_trace.sv
} > "${out}/files.f"

# Take the runs from the design description, as sign-off does
mapfile -t runs < <(jq -r '.bench.plusargs[]' designs/lualaba_vrs.json)
[ "${#runs[@]}" -gt 0 ] || { echo "traces ${label}: FAIL, the design description lists no bench runs"; exit 1; }
: > "${out}/runs"
echo "traces ${label}: ${#runs[@]} runs of the RTL in ${rtl_root}, ${jobs} at a time"

# Simulate one run on one thread
# The bench draws its seed from the run's name, so both builds see the same stimulus while their ports agree.
run_one() {
  local plusargs="$1"
  local name="$2"
  local run_start=$SECONDS
  local status=0
  # shellcheck disable=SC2086
  timeout "${limit_s}" poppy sim -DFUNCTIONAL --timescale 1ns/1ps -f "${out}/files.f" --top lualaba_vrs_tb --seed 1 \
    --threads 1 --build-threads 1 ${plusargs} "+port_trace=${out}/${name}.trace" > "${out}/${name}.log" 2>&1 \
    || status=$?
  echo "${status}" > "${out}/${name}.exit"
  local verdict
  verdict=$(grep -h -m 1 -o "^BENCH \(PASS\|FAIL\)" "${out}/${name}.log" || echo "no verdict")
  echo "traces ${label}: ${name}: exit ${status}, ${verdict}, $((SECONDS - run_start)) s"
}

# Run them, at most the given number at once
for plusargs in "${runs[@]}"; do
  name=$(echo "${plusargs}" | sed -e 's/^+test=//' -e 's/ +/_/g' -e 's/=/-/g')
  echo "${name}" >> "${out}/runs"
  while [ "$(jobs -rp | wc -l)" -ge "${jobs}" ]; do
    wait -n || true
  done
  run_one "${plusargs}" "${name}" &
done
wait

# A run without a verdict or a trace crashed or timed out
failed=0
while read -r name; do
  if ! grep -q "^BENCH \(PASS\|FAIL\)" "${out}/${name}.log" || [ ! -s "${out}/${name}.trace" ]; then
    echo "traces ${label}: FAIL, ${name} ended with exit $(cat "${out}/${name}.exit") and no verdict or trace"
    tail -5 "${out}/${name}.log"
    failed=1
  fi
done < "${out}/runs"
echo "traces ${label}: done in $((SECONDS - start)) s"
exit "${failed}"
