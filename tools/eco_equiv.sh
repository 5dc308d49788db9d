#!/usr/bin/env bash
# Proof of a patched top against release 1.1 with no write to PHASE_OFFSET
set -euo pipefail
cd "$(dirname "$0")/.."

name="$1"
rtl_root="$2"
threads="${EQUIV_THREADS:-4}"
wall_s="${EQUIV_WALL_S:-900}"
start=$SECONDS

kit="${PDK_ROOT}/ihp-sg13g2/libs.ref"
libraries=(
  "${kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "${kit}/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "${library}")
done
liberty_list="$(printf "'%s', " "${libraries[@]}")"
mapfile -t clocks < <(jq -r '.clocks[].port' designs/lualaba_vrs.json)
clock_list="$(printf '%s, ' "${clocks[@]}")"

# List the sources of a root in the top's order, with the top that forbids the write
sources_of() {
  jq -r --arg root "$1" '.files[] | $root + "/" + .' designs/lualaba_vrs.json
  echo tools/eco_equiv_top.sv
}
for file in $(sources_of "${rtl_root}"); do
  [ -f "${file}" ] || { echo "eco equivalence ${name}: FAIL, missing ${file}"; exit 4; }
done

# Work in the real folder with the inputs one below, since the checker refuses a linked path and inputs beside it
mkdir -p "build/eco/proof_1.1/${name}"
work="$(realpath "build/eco/proof_1.1/${name}")"
rm -rf "${work:?}"/*
echo "eco equivalence ${name}: RTL of ${rtl_root} with no write to 0x74, in ${work}"

# Synthesize the candidate, which stands in for its RTL because the checker takes RTL only as the reference
mapfile -t candidate_sources < <(sources_of "${rtl_root}")
SYNTH_THREADS="${threads}" gatesyn tools/eco_equiv_synth.tcl "${work}" "${candidate_sources[@]}" > "${work}/synth.log" 2>&1 \
  || { tail -20 "${work}/synth.log"; exit 4; }
grep -h "^synthesis of" "${work}/synth.log"

# Prove the netlist against the RTL of one root; proof_status takes the checker's exit
prove() {
  local label="$1"
  local root="$2"
  local race="$3"
  local folder="${work}/${label}"
  local proof_start=$SECONDS
  mkdir -p "${folder}/in"
  mapfile -t reference_sources < <(sources_of "${root}")
  gatesyn ref --top vrs_no_offset_write --blackbox vrs_slice "${library_options[@]}" --ignore-assertions \
    --findings "${folder}/in/ref.findings" -o "${folder}/in/ref.v" "${reference_sources[@]}" > "${folder}/ref.log" 2>&1 \
    || { tail -20 "${folder}/ref.log"; exit 4; }
  cp "${work}/synth.v" "${folder}/in/net.v"
  sed -e "s|@LIBERTY@|${liberty_list%, }|" \
      -e "s|@CLOCKS@|${clock_list%, }|" \
      -e "s|@RACE@|${race}|" \
      -e "s|@THREADS@|${threads}|" \
      -e "s|@WALL_S@|${wall_s}|" \
      tools/eco_equiv_job.yaml.in > "${folder}/job.yaml"
  echo "eco equivalence ${name}: the netlist against the RTL of ${root}, on ${threads} threads, at most ${wall_s} s"
  proof_status=0
  (cd "${folder}" && eqcheck --config job.yaml > run.log 2>&1) || proof_status=$?
  grep -E "Found difference for|diagnosis: (points|suspect)" "${folder}/run.log" | head -8 | cut -c 1-240 || true

  # A run without a verdict (a crash, a refused job) counts as exit 4, never as a rejection
  if ! grep -q "Verdict:" "${folder}/run.log"; then
    tail -5 "${folder}/run.log"
    echo "eco equivalence ${name}: no verdict in ${folder}/run.log (exit ${proof_status}), taken as exit 4"
    proof_status=4
  else
    grep -h "Verdict:" "${folder}/run.log" | tail -1 | sed 's/^.*\[eqcheck\] //' | cut -c 1-400
  fi
  jq -r '"proof \(.resources.wall_s | floor) s, peak memory \(.resources.peak_rss_mb) MB"' "${folder}/report.json" \
    2> /dev/null || true
  echo "eco equivalence ${name}: ${label}: exit ${proof_status} after $((SECONDS - proof_start)) s"
}

# The netlist must equal its own RTL, or the second proof says nothing of that RTL
prove own "${rtl_root}" ""
if [ "${proof_status}" -ne 0 ]; then
  echo "eco equivalence ${name}: FAIL, the netlist is not proved equal to its own RTL (exit ${proof_status})"
  exit 4
fi

# A clock edge does not count where a clear ends on it, as in the comparison of release 1.1 with release 1.0
prove release "." "race: hold"
status="${proof_status}"
echo "eco equivalence ${name}: against release 1.1, exit ${status} after $((SECONDS - start)) s"
exit "${status}"
