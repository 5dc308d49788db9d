#!/usr/bin/env bash
# Equivalence check of one level
set -euo pipefail
cd "$(dirname "$0")/.."

level="$1"
name="$2"
netlist="$3"
rtl_root="${4:-.}"
threads="${EQUIV_THREADS:-4}"
wall_s="${EQUIV_WALL_S:-900}"
design="${EQUIV_DESIGN:-designs/${level}.json}"
work_root="${EQUIV_DIR:-build/equiv}"
start=$SECONDS

kit="${PDK_ROOT}/ihp-sg13g2/libs.ref"
libraries=(
  "${kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "${kit}/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# Level settings
# The top holds the slices as boxes, compared at their pins, since each slice is proved at its own level.
case "${level}" in
  vrs_slice)
    boxes=()
    constants="scan_en: 0"
    chain=()
    reset=""
    ;;
  lualaba_vrs)
    boxes=(--blackbox vrs_slice)
    constants="scan_en: 0, test_mode: 0"
    chain=(--chain u_slice0 u_slice1 u_slice2 u_slice3)
    # The routed top, with its copied clock gates and repair cells, gave no relation between the registers from any
    # power-up (exit 2, no answer after 532 s), and the checker asked for the reset. With the ports' resets named
    # the claim holds from a reset of every domain.
    reset="reset: {core_rst_n: 0, rx_rst_n0: 0, rx_rst_n1: 0, rx_rst_n2: 0, rx_rst_n3: 0}\nreset_cycles: 3"
    ;;
  *)
    echo "no equivalence settings for ${level}"
    exit 4
    ;;
esac

# Work in the real folder with the inputs one below, since the checker refuses a linked path and inputs beside it
mkdir -p "${work_root}/${name}/in"
work="$(realpath "${work_root}/${name}")"
rm -f "${work}"/in/* "${work}"/*.log "${work}"/*.json
echo "equivalence ${name}: ${netlist} against the RTL of ${level} in ${rtl_root}, in ${work}"

# Write the reference from the RTL, without the scan outputs
mapfile -t sources < <(jq -r --arg root "${rtl_root}" '.files[] | $root + "/" + .' "${rtl_root}/${design}")
if [ "${#sources[@]}" -eq 0 ]; then
  echo "equivalence ${name}: no sources in ${rtl_root}/${design}"
  exit 4
fi
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "${library}")
done
gatesyn ref --top "${level}" "${boxes[@]}" "${library_options[@]}" --remove-port scan_out --ignore-assertions \
  --findings "${work}/in/ref.findings" -o "${work}/in/ref.v" "${sources[@]}" > "${work}/ref.log" 2>&1 \
  || { tail -20 "${work}/ref.log"; exit 4; }
echo "equivalence ${name}: reference written"

# Copy the netlist without its scan outputs and with the blocks' scan pins joined as in the RTL.
# Between the slices the stitched chains pass through registers and lockup latches of the top, which carry shift data
# alone. The slice check shows that a slice ignores its scan inputs while scan_en is low.
python3 flow/scripts/functional_netlist.py "${netlist}" "${work}/in/net.v" --remove-output scan_out "${chain[@]}" \
  > "${work}/netlist.log" 2>&1 || { cat "${work}/netlist.log"; exit 4; }
echo "equivalence ${name}: candidate copied"

# A comparison with another release holds that a clock edge does not count where a clear ends on it. Every clear
# of these designs ends on a clock edge, from a reset synchronizer, and the flip-flops' removal checks keep the
# clear over that edge. A gate that the reset holds open passes that edge, where the other release's enable holds the
# flip-flop, and without the setting the proof stopped there (u_deskew.u_set_gate, three ticks after the reset).
race=""
if [ "${EQUIV_RACE:-}" = hold ]; then
  race="race: hold"
fi

# Fill in a job from its template, with every clock of the design description
mapfile -t clocks < <(jq -r '.clocks[].port' "${design}")
control_rule=on
if [ "${#clocks[@]}" -gt 1 ]; then
  control_rule=off
fi
clock_list="$(printf '%s, ' "${clocks[@]}")"
liberty_list="$(printf "'%s', " "${libraries[@]}")"
fill_job() {
  sed -e "s|@TOP@|${level}|g" \
      -e "s|@CANDIDATE@|${candidate}|" \
      -e "s|@LIBERTY@|${liberty_list%, }|" \
      -e "s|@CLOCKS@|${clock_list%, }|" \
      -e "s|@CONTROL_RULE@|${control_rule}|" \
      -e "s|@CONSTANTS@|${constants}|" \
      -e "s|@RESET@|${reset}|" \
      -e "s|@RACE@|${race}|" \
      -e "s|@THREADS@|${threads}|" \
      -e "s|@WALL_S@|${wall_s}|" \
      "$1" > "$2"
}

# Run the job of a folder, show its findings and verdict, and set proof_status to the checker's exit
prove() {
  proof_status=0
  (cd "$1" && eqcheck --config job.yaml > run.log 2>&1) || proof_status=$?
  grep -E "Found difference for|diagnosis: (points|suspect)" "$1/run.log" | head -8 | cut -c 1-240 || true
  # A run without a verdict (a crash, a refused job) fails with 4, so that no bad case takes it for a rejection
  if ! grep -q "Verdict:" "$1/run.log"; then
    tail -5 "$1/run.log"
    echo "equivalence ${name}: no verdict in $1/run.log (exit ${proof_status}), taken as exit 4"
    proof_status=4
    return
  fi
  grep -h "Verdict:" "$1/run.log" | tail -1 | sed 's/^.*\[eqcheck\] //' | cut -c 1-400
}

# The layout copies clock gates, as NAME_copyK beside the gate NAME. A first proof compares the netlist, register by
# register and from the first cycle, with its copy whose gate copies are merged back into their gates, taking each
# copy as its gate's clone (cloned_gates: allow); the merged copy is then the candidate of the proof against the
# RTL. Together they prove the netlist equal to the RTL. Proved against the RTL directly, the routed top with 305
# copies gave no answer within 743 s (exit 2), where each proof of the two took under two minutes.
python3 flow/scripts/merge_gate_copies.py "${work}/in/net.v" "${work}/in/merged.v" > "${work}/merge.log" 2>&1 \
  || { cat "${work}/merge.log"; exit 4; }
candidate="in/net.v"
if grep -q "^merge gate copies: 0 copies" "${work}/merge.log"; then
  rm -f "${work}/in/merged.v"
else
  cat "${work}/merge.log"
  copies="${work}/copies"
  rm -rf "${copies}" && mkdir -p "${copies}/in"
  cp "${work}/in/merged.v" "${work}/in/net.v" "${work}/in/ref.v.boxes" "${copies}/in/"
  fill_job tools/equiv_copies_job.yaml.in "${copies}/job.yaml"
  echo "equivalence ${name}: the netlist against its gates merged, register by register, on ${threads} threads"
  prove "${copies}"
  if [ "${proof_status}" -ne 0 ]; then
    echo "equivalence ${name}: the netlist differs from its gates merged, or that proof gave no answer"
    echo "equivalence ${name}: exit ${proof_status} after $((SECONDS - start)) s"
    exit "${proof_status}"
  fi
  candidate="in/merged.v"
fi
fill_job tools/equiv_job.yaml.in "${work}/job.yaml"

# Prove, and pass only on exit 0
echo "equivalence ${name}: checking on ${threads} threads, at most ${wall_s} s"
prove "${work}"
status="${proof_status}"
jq -r --arg name "${name}" \
  '"equivalence \($name): proof \(.resources.wall_s | floor) s, peak memory \(.resources.peak_rss_mb) MB"' \
  "${work}/report.json" 2> /dev/null || echo "equivalence ${name}: no report.json, so no resource figures"
echo "equivalence ${name}: exit ${status} after $((SECONDS - start)) s"
exit "${status}"
