# lualaba-vrs

lualaba-vrs is the volumetric slice resampler of a light-sheet microscope
chip. It takes four 1.6 Gb/s camera lanes (8b/10b, 40-bit words on their own
recovered clocks), lines them up on their line markers, tags every sensor row
with a depth from the axial scanner's phase and with the stage position, and
accumulates trilinear contributions of four pixels a cycle into 16 two-port
SRAMs spread over four hardened grid slices. Voxels that can receive no more
contributions are divided by their weight and streamed to the chip's DMA as
64-bit beats. It is built in IHP SG13G2 at 128 MHz and signed off at two
levels, the slice `vrs_slice` (placed four times) and the top `lualaba_vrs`,
in the modes `func` and `shift`.

![Routed top of release 1.2: west band, north band, four slices and east band](doc/images/lualaba_vrs_eco_final.png)

The picture is the routed top of release 1.2 (run `release-1.2`, commit
`208e0ea`), with the cells coloured by unit (`flow/layout/image.py`); the
ECO's copied cones are drawn as other logic in the north band. Release 1.1's
routed top is `doc/images/lualaba_vrs_final.png`, the routed slice
`doc/images/vrs_slice_final.png`, and the placed levels
`doc/images/vrs_slice_place.png` and `doc/images/lualaba_vrs_place.png`.

**Release 1.3 is in work and not signed off: a base-layer revision with
spare groups at both levels, local tie cells and release 1.2's phase offset
folded into the RTL. Only the fold has landed (commit `f964248`, section RTL
freeze): `make ci` and `make signoff` now build the folded RTL with release
1.1's layout scripts, without spare groups or local tie cells, and no longer
build release 1.2's ECO, which is built from its tag (section Building a
release from its tag). Release 1.2 stays the signed-off release; the figures
below are release 1.2's. What release 1.3 has run so far, and the causes it
found, are in `runs/release-1.3-work.rst`; its open items are listed under
*What is closed and what is open*.**

**Status: release 1.2, the sweep phase offset as a functional ECO on
release 1.1's routed top, is signed off (tag `v1.2`; release run of commit
`208e0ea`).
Release 1.1 stays tagged `v1.1` (commit `b56a0cb`) and release 1.0 `v1.0`.**
Release 1.2 adds the register `PHASE_OFFSET` (0x74, field [9:0], in 1/1024 of
a sweep period), which shifts the depth lookup against the phase (see
*Phase offset (release 1.2)* in the specification and the register map in
the interface). The change came after release 1.1 was handed off, so release
1.1's RTL, testbench, models and flow scripts are unchanged and still build
release 1.1's databases; the change is a set of patches in `eco/` and an ECO
script that works on a copy of release 1.1's routed top (see *Release 1.2
ECO* in the specification). One `make signoff` from a clean clone of commit
`208e0ea`, with `build/` empty (run `release-1.2`), rebuilt release 1.1 and
the ECO and gave `SIGNOFF PASS vrs_slice: 30 passed`, `SIGNOFF PASS
lualaba_vrs: 31 passed` and `SIGNOFF PASS lualaba_vrs_eco: 32 passed`, each
top's comparison with the recorded figures included, and every own check on
both tops passed. The three configurations then passed the release bars
(`signoff run --release`: `SIGNOFF PASS vrs_slice: 30 passed`, `SIGNOFF
PASS lualaba_vrs: 31 passed`, `SIGNOFF PASS lualaba_vrs_eco: 32 passed`),
`make handoff handoff-checks handoff-checks-bad` passed with the top's views
made from the ECO's database (its abstract equal to release 1.1's in outline
and every pin), and `.ci/run`, run by hand in a clean clone with an empty HOME,
passed all 36 steps on `0afbf77` in 1,839 s and again on `3e900b3`, after
the review's mends, in 1,705 s (`runs/release-1.2.rst`).
The commits after `208e0ea` change the CI script, make `eco-sources` remove
its copy where a patch fails, add the bad case `eco-sources-bad`, and add
records and documents; none changes what `make signoff` builds.

| Figure (`workload` run, typical corner for power) | Release 1.1 | Release 1.2 | Goal |
|---|---|---|---|
| Power of the block | 165.85 mW | 166.15 mW | at most 170 mW |
| Top's own cells, of which clock tree / sequential / combinational | 54.9 mW; 13.93 / 34.07 / 6.90 | 55.18 mW; 13.94 / 34.07 / 7.17 | |
| Top cell area | 1,144,992 um2 | 1,148,611 um2 | at most 1,170,000 um2 |
| Top setup, slow / hold, fast (sign-off) | +0.581 / +0.143 ns | +0.476 / +0.143 ns | slack >= 0 |
| Flat setup, slow / hold, fast (func) | +0.258 / +0.086 ns | +0.107 / +0.086 ns | slack >= 0 |
| Gating setup, slow / hold, fast (flat) | +0.441 / +0.311 ns | +0.441 / +0.311 ns | slack >= 0 |
| core_clk insertion / skew over the block (slow) | 2.974 / 0.262 ns | 3.028 / 0.310 ns | 5.1 / 0.8 ns |
| Clock gates / lead over their registers (slow) | 486 / 0.316 to 0.656 ns | 487 / 0.316 to 0.656 ns, new gate 0.528 to 0.537 ns | about 0.3 ns |
| Gray buses, worst delay / spread (slow) | 1.458 / 0.132 ns | 1.458 / 0.132 ns | 3.5 / 0.8 ns |
| Static IR drop of the top | 0.071% | 0.071% | 2% |
| Cells added / removed / resized / moved against release 1.1's routed top | | 1,564 / 1,265 / 0 / 0 | goals 1,800 / 1,400 / - / 0 |
| Nets rerouted | | 3,498 | goal 3,600 |
| Outline and pins | release 1.0's | release 1.1's abstract, unchanged | unchanged |

Release 1.1's figures are those of its run `release-1.1-r2` (commit
`b56a0cb`, `runs/release-1.1.rst`); release 1.2's come from run
`release-1.2` (commit `208e0ea`, `runs/release-1.2.rst`): sign-off of the
three configurations, `make checks-eco` (flat timing, clock and Gray bus
reports of the ECO's top) and the ECO's stage reports.

## Targets and results

The runs are recorded in `runs/` (table `runs/runs.csv`), and sign-off
figures are also in `runs/signoff.csv`. The project's own reports (flat
timing, clock trees, Gray buses) read the same layouts, with parasitics
extracted for each corner. Release 1.0's RTL last changed in `07a9794`,
release 1.1's in `4d23806`; release 1.2's change is `eco/rtl.patch`. The
figures are release 1.2's, from run `release-1.2` (commit `208e0ea`), with the
top being the ECO's; release 1.1's are in the table above, in its tag and in
`runs/release-1.1.rst`.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| core_clk setup, slow, 5% OCV | 7.81 ns, slack >= 0 | slice +0.372 ns, top +0.476 ns, flat +0.107 ns | sign-off and flat timing in release-1.2 (208e0ea) |
| Hold, fast, func | slack >= 0 | slice +0.097 ns, top +0.143 ns, flat +0.086 ns | sign-off and flat timing in release-1.2 (208e0ea) |
| Hold, fast, shift | slack >= 0 | slice +0.097 ns, top +0.143 ns, flat +0.086 ns | sign-off and flat timing in release-1.2 (208e0ea) |
| Clock gating checks | slack >= 0 at both corners | worst gating setup +0.441 ns (slow), hold +0.311 ns (fast) | flat timing in release-1.2 (208e0ea) |
| core_clk insertion | under 5.1 ns | 3.028 ns at slow over the block, 1.50 ns in a slice | the project's clock report in release-1.2 (208e0ea) |
| core_clk skew | 0.5 ns in a slice, 0.8 ns across the block | 0.152 ns, 0.310 ns | the project's clock report in release-1.2 (208e0ea) |
| rx clock insertion and skew | under 2.7 ns, 0.5 ns | 1.43 to 1.57 ns, at most 0.14 ns | the project's clock report in release-1.2 (208e0ea) |
| Clock gates | lead about 0.3 ns, at most one buffer after a gate | one leaf level, at most two leaf buffers a gate; lead 0.316 to 0.656 ns at slow, 0.135 to 0.247 ns at fast; the new gate 0.528 to 0.537 ns at slow with 164 ps of slew, 102 ps at typ (see the weaknesses) | the project's clock report in release-1.2 (208e0ea) |
| Gray pointer buses, both corners | 3.5 ns, spread 0.8 ns | worst 1.458 ns, spread 0.132 ns (slow) | the project's Gray bus report in release-1.2 (208e0ea) |
| Static IR drop | 1% slice, 2% top | slice 0.046%, top 0.071%, fed at every supply pin (no bump map) | sign-off in release-1.2 (208e0ea) |
| Slice utilization | 62% | 62.8% placed (cells and SRAMs over the core), 64.2% routed | floorplan check in layout-revision (900cccb); sign-off in release-1.2 (208e0ea) |
| Channels between slices | at most 60 um | 40 um | floorplan, unchanged since release-1.1-r2 (b56a0cb) |
| Outline and pins | about 1.5:1, long side east-west; release 1.0's outline and pins | top 3464.16 x 2309.58 um, 1.500:1, 8.00 mm2, every pin at release 1.0's place, abstract equal to release 1.1's in outline and pins; slice 2806.08 x 495.18 um, 1.39 mm2 | sign-off goals check, `check-release-pins` and `eco-abstract` in release-1.2 (208e0ea) |
| Cells | 24,000 a slice, 32,000 in the top | 15,882 and 44,800 synthesized | sign-off in release-1.2 (208e0ea) |
| Power, area | top at most 170 mW and 1,170,000 um2; slice 27.8 mW and 275,000 um2 | 166.15 mW and 1,148,611 um2; 27.7 mW and 273,470 um2 | sign-off in release-1.2 (208e0ea) |
| Sustained rate | 512 Mpixel/s, lossless at pitch 2 x 2, SPLIT 0, 1,024-pixel lines | 512.16 Mpixel/s, 25 rows with no lost line and no stall | bench run `workload` in release-1.2 (208e0ea) |
| Shortest lossless grid row, pitch 2, SPLIT 0 | derived in the specification | 1,920 pixels without stall; 1,856 stalls; 1,792 loses lines | bench runs `pitch2_limit` and `pitch2_beyond` in release-1.0 (9e5af12), the locked bench passing unchanged since; the 1,856 case a trial with 928-pixel lines, recorded in bench-revision |
| DRC, LVS | clean | clean at both levels and on the ECO's top (tops without the kit's extra DRC rules) | sign-off in release-1.2 (208e0ea) |

`PIXELS_PER_CYCLE` stays 4. The slice is 34% under its cell estimate and the
top 67% over it. The top was already 37% over before the revision, and the
revision's retirement logic and alignment FIFOs added about 9,600 cells. A
smaller value could no longer keep up with the lanes.

## What is closed and what is open

### Release 1.3 (in work)

Closed: the fold of release 1.2's patches into `rtl/`, the top's testbench
and the top's reference model, byte for byte (`make fold-check`, with its bad
case), with the lock copied in (the slice's goals for spare groups: cell area
at most 279,000 um2, power at most 28.0 mW) and `signoff lock` passing; release
1.2's ECO flow out of main, releases 1.1 and 1.2 built from their tags; CI
without the ECO job. A layout of the folded RTL with release 1.1's flow (run
`fold-baseline`, commit `5349406`, not signed off) routed both levels with no
router violations, top setup +0.435 ns and hold +0.141 ns in the flow's own
reports, slice +0.082 and +0.096 ns.

Found, not yet mended (run `fold-baseline`, `runs/release-1.3-work.rst`): the
eight tie cells that drive only an antenna diode come from the routing stage's
design repair, which splits a tied slice input's net again once its antenna
diode joins it; the placement stage's repair gives each of the slice's 1,024
tied pins a tie cell of its own and buffers the top's tie-high net of 2,318
sinks with 389 repair buffers.

One trial of local tie cells (run `ties-local-1`, not signed off) removed the
stray tie cells and every buffer on constant nets (the slice's tie cells fell
from 1,024 to 196), but the top missed setup by 3.985 ns at placement and grew
by about 116,000 um2 of design area in the flow's report to close; its cause
was not found, and the change stays in the scripts switched off
(`tie_localize 0`).

Open, each not started unless said: the spare groups at both levels (the grid
is worked out in the record: 36 groups in the top, 11 in a slice; none built),
local tie cells of at most eight loads held against repair (one trial, above),
the remedy for the stray tie cells in a released layout, the routed ECO's
hold margin of 0.12 ns, the gate-lead attempt, the floorplan and scan check for spare groups with its bad cases, the spare
map and the integration notes, the specification's sections on spare groups
and tie cells, the design review rows 25 to 29, a constant-net class in the
repair-cell report, the proofs and checks on release 1.3 layouts, sign-off of
both levels of release 1.3, `make signoff` and the release run,
`runs/release-1.3.rst` and tag `v1.3`. The routed top of run `fold-baseline`
is `doc/images/lualaba_vrs_fold_baseline_final.png`. The top's port-trace comparison with release 1.0 left CI in
the fold, because the locked bench now writes the offset register, which
release 1.0 lacks; the fold check stands in its place for the top's sources.
CI without the ECO job ran by hand on `5349406` in a clean clone with an empty
HOME: 25 passed, 0 failed, in about 50 minutes while two layout runs and a
second CI run shared the machine, so that time says nothing of CI's own length
(`runs/runs.csv`). Commit `4d835e3` changes no routed DEF (checked byte for
byte against that run's build).

### Releases 1.0 to 1.2

Closed: the specification (`doc/`), two Murphi models of the retire and
credit protocol and of one bank's pipeline (`make model`), the RTL at
`PIXELS_PER_CYCLE` = 4 with pairing and retire steps in each slice's own free
cycles, the self-checking top testbench with its reference model and the
slice's bench with its own model, constraints for both levels and modes, the
flow from RTL to a routed GDS at both levels with the north-band floorplan,
scan chains and clock trees, the hand-off views and their checks, and the
project's own checks; for release 1.1 the clock gates, the routed timing
ECO stage (`flow/layout/eco.tcl`, shift then functional hold on the
extracted layout), the stand-alone hand-off SDCs, the checks of the top's
abstract against release 1.0, clock gate copies of at most two leaves each
with their two-step equivalence proof, and the report of repair cells by
net class; and for release 1.2 the phase offset: its patches (RTL, model,
testbench), the patched testbench's offset runs and its tests for release
1.1's mutant survivors, the cone count confirmed against release 1.1, the
ECO on release 1.1's routed top with its scan splice, clock gate and leaves,
the ECO's sign-off configuration with its `[frozen]` table and goals, the
hold margins of the timing ECO derived from a measurement
(`runs/hold-correlation.rst`), the ECO's netlist proved equal to the patched
RTL, the port traces of every locked bench run equal to release 1.1's, the
project's checks on the ECO's database, and the hand-off views from it.

Open: nothing in `tb/pending`, since no sign-off item fails. Open against
the plan, with no sign-off check behind it: a clock gate's lead over its
registers, 0.316 to 0.656 ns at slow where the plan asks about 0.3 ns, and
0.528 to 0.537 ns for release 1.2's new gate (see the weaknesses). Not
proved: the patched RTL against release 1.1 (`make equiv-eco-release`, writes
to 0x74 taken as reads, gives no answer: exit 2 after 782 s with 1,776 points
undecided; the port traces of every locked bench run, equal to release 1.1's
in every cycle, stand in for it), and release 1.1's top RTL against release
1.0 (no answer within 900 s; port traces stand in, see
`runs/release-1.1-closure.rst`). The hand-off SDCs count their budgets from
the register nearest each clock's mean latency, as the flow's constraints
do. Not run: the kit's extra DRC rules at the tops (`extra_rules = false`,
as for a top of this size; the release bars leave them out at every level,
and the slice passed them in the clean `make signoff`), metal density
(sign-off's DRC notes that it was not checked), and IR drop with a bump or
pad map (the supply is taken at every pin). Known weaknesses:

- mutant survivors: release 1.1's top draw on its locked bench keeps six
  (90% of all, 85% of control). On release 1.2's patched bench the same draw
  keeps five (27 of 30 and 18 of 20): the lane 1 error counter's inverted
  clear is now caught by the run that counts errors on each lane and clears
  them one at a time. The five are three removed resets
  (`u_normalizer.g_lane[1].first_quotient`, `u_slice1.ret_valid` seen from
  the top, `u_weight.g_header[2].shifted`), whose registers are loaded
  before they are read; the enable of `u_regs.u_saturations_gate` stuck at
  1, which only clocks the group in more cycles; and the scheduler's
  redundant `flushing` term. The patched bench gives for each the reason no
  port can see it; no mutant of the draw fell in the new offset logic, and
  no other draw was run;
- release 1.2's ECO reroutes 3,498 nets against a goal of 3,600 set before
  the run; the goal was derived from release 1.1's own timing ECO (about two
  nets for each added cell) and is 97% used;
- the new gate's lead limit in the clock report (0.656 ns) is release 1.1's
  worst gate lead, not a figure of the specification;
- the routed repair of the ECO's new paths aims 0.4 ns of setup over the
  flow's extraction, from one path's difference between the flow and the
  flat timing check (0.33 ns), not from a measurement over many paths;
- the top's repair cells: 7,637 `rebuffer` cells against 4,711 in release
  1.0, hold cells 1,853 against 2,752, and 1,091 `fanout` cells (routed DEF
  of run `release-1.1-r2`). By the net each serves (`make repair-cells`,
  same run), 4,841 rebuffers are in fanout trees of wide nets: `scan_en`
  (2,214), the core reset after its test-mode bypass (1,405), one tie-high
  net of 2,318 sinks, the reset pins of flip-flops without a reset (394, a
  constant buffered as a tree, which tie cells beside their loads would
  remove) and enables and valid bits (828); 555 cross bands, 458 run between
  units, 1,680 inside one, 72 touch a slice pin, 17 feed two or more slices,
  13 serve scan links and 1 a port. Of the hold cells, 349 are on nets at a
  slice's pins, 608 between units, 773 inside one, 89 at ports, 29 across
  bands and 5 on scan links. None of these classes was changed in release
  1.1 or by release 1.2's ECO, whose routed top was not classed, and release
  1.0's cells were not classed the same way;
- eight tie cells named after the slices drive only an antenna diode each
  (run `release-1.1-r2`), left in the released layout;
- release 1.1's timing ECO repaired hold to margins of 0.1 ns (shift) and
  0.05 ns (functional) over the flow's own extraction. Measured on its
  released layout, the flow reads hold up to 0.116 ns better than sign-off
  (`runs/hold-correlation.rst`), so those margins were short by 0.07 and
  0.02 ns; sign-off passed because no endpoint with that difference was near
  the margin. Release 1.2's ECO uses 0.12 ns in both modes. Release 1.1's
  settings are left as released;
- a clock gate drives up to four registers itself only where they stand
  within 100 um (half perimeter); the value was set below the 295 um that
  broke the clock slew limit (256.75 ps at typ), not derived from a slew
  measurement;
- `flow/layout/cts.tcl` walks each clock gate's loads in three loops of the
  same shape, left as they are in the released flow;
- release 1.2's scripts repeat some of release 1.1's instead of sharing
  them: the proof against release 1.1 synthesizes with its own copy of the
  synthesis script's cell and register settings (`tools/eco_equiv_synth.tcl`)
  and runs its proofs in a function of the same shape as the equivalence
  script's, its wrapper (`tools/eco_equiv_top.sv`) lists the top's ports
  again, the trace comparison's bad case has the shape of release 1.0's, and
  the ECO script's chain walk and the cone reader follow loops of the scan
  stitch and the repair-cell report. They were left apart so that release
  1.1's scripts, whose content stamps start its stages, stay unchanged;
- the routed top in its own netlist proof is checked from a reset of every
  domain, not from any power-up, and its clock gate copies are taken as
  clones of their gates in the first of its two
  proofs;
- a gate's lead over its registers is 0.316 to 0.656 ns at slow and 0.135
  to 0.247 ns at fast (run `release-1.1-r2`), where the plan asks about
  0.3 ns; the gating checks pass with +0.441 ns at slow. The kit's clock
  gate comes in one drive strength (`sg13g2_slgcp_1`), and the lead follows
  the leaf buffers that a gate drives: with up to eight a gate, the first
  layout of release 1.1 (run `release-1.1-final`) had 0.42 ns (median,
  slow) with two, 0.70 ns with four, 0.88 ns with eight and 1.455 ns at
  worst. The layout now copies a gate beyond two leaves (486 gates and
  copies, 1.6 mW more clock power); a gate with one leaf and no copies would
  be needed to come nearer 0.3 ns at slow, which was not tried. Release
  1.2's new gate, with its two leaves, has 0.528 to 0.537 ns at slow;
- the slice bench's run `clear` switches the slice's assertions off while it
  drives bundles into the post-reset clear;
- the lossless periods of the specification's table beyond pitch 2 at
  SPLIT 0 rest on a cycle count, not on bench runs;
- the floorplan check holds the north band and the northeast part of it to
  one box, so the split between them is not checked.

## RTL freeze

The RTL was frozen at commit `07a9794` for release 1.0. It was opened for
release 1.1's clock gates alone, on the release 1.0 power report and the
requirement of clock gating throughout, and is frozen again at commit
`4d23806`, the last RTL change of release 1.1. Later changes need a reason
from a report, a review or a failing test. Release 1.2 left `rtl/` as
release 1.1 froze it: its change was `eco/rtl.patch`, applied to a copy.
Release 1.3 opens the freeze for one change alone, the fold of release 1.2's
patches: `rtl/`, `tb/lualaba_vrs_tb.sv` and `model/vrs_model_pkg.sv` are
byte for byte what release 1.2's patches give on release 1.2's sources
(`make fold-check`, with its bad case `make fold-check-bad`), and `eco/`
left main in the same change. The RTL is frozen again at that commit.
Releases 1.1 and 1.2 are built from their tags (section Building a release
from its tag). The measured sizes and the outline they give are:

| Item | Measured | Run |
|---|---|---|
| Slice | 2806.08 x 495.18 um (1.389 mm2), 62.8% utilization placed, 20,166 cells routed | release-1.0 (9e5af12), unchanged in release-1.1-r2 (b56a0cb) |
| Top (own cells) | 56,682 cells routed, 1.14 mm2 of cells in the bands (release 1.0: 66,298 and 1.21 mm2) | release-1.1-r2 (b56a0cb) |
| Bands | west 496.7 um wide, north 191.3 um tall, east 121.7 um wide, north band split at x = 1445.6 um | layout-revision (900cccb) |
| Die | 3464.16 x 2309.58 um, 8,000,755 um2, 1.500:1, held from release 1.0 | release-1.0 (9e5af12) and release-1.1-r2 (b56a0cb) |

The slice strip is 2806 um wide (four SRAMs and three 4.8 um gaps) and 495 um
tall at 62% utilization. The west band, the channel, the stack and the east
band fix the die's width, the height is the width over 1.5, and the north
band takes the height that the stack leaves. The specification (Floorplan)
derives the band sizes from the measured cell areas.

## Using it

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence, with their versions and the step each runs), the
IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, KLayout, Verilator, rumur (for
`make model`) and the sign-off command `signoff`, which is the project's
sign-off: only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, testbench, coverage and mutants at both levels, synthesis and layout of both levels to a routed GDS, the layout views, floorplan, slack and early checks, equivalence, the slice's proof against release 1.0, the fold check against release 1.2's patched sources, the project's own checks with their bad cases, the repair-cell report, the hand-off views with their checks |
| `make synth` | synthesis of both levels |
| `make layout` | floorplan to GDS of both levels, the slice first |
| `make layout-views` | the top's abstract, and its timing models and parasitics for each corner in its layout folder |
| `make layout-pictures` | pictures of both levels with the cells coloured by unit, copied into `doc/images` |
| `make checks` | four-state reset run, scan shift through every chain, Gray bus and clock tree reports |
| `make equiv` | equivalence of the final netlists with the RTL (the top's in two proofs, through its copy with the clock gate copies merged), and its bad cases (`equiv-bad`, `equiv-copies-bad`) |
| `make equiv-release` | the current RTL proved equal to release 1.0's at the ports of both levels; the slice's proof passes, the top's gives no answer within its budget (exit 2) (`equiv-release-bad` shows the proof failing on a patched slice) |
| `make trace-release` | the top's ports in every bench run compared cycle by cycle with release 1.0's; outside CI since release 1.3, because the locked bench now writes the phase offset, which release 1.0 lacks, so the runs that write it differ by design |
| `make fold-check` | `rtl/`, `model/` and `tb/` against release 1.2's sources with its patches applied, byte for byte (`fold-check-bad` shows the comparison failing on a changed copy) |
| `make repair-cells` | the routed top's rebuffer, fanout, hold and antenna cells by the class of the net each serves, and the trees with the most of them (`repair-cells-bad` shows it failing) |
| `make power-breakdown` | the top's sign-off power by unit, kind and register group, held to the report's own totals (`power-breakdown-bad` shows it failing) |
| `make power-trial` | trial power of a netlist before placement (`POWER_NETLIST`, the synthesized top by default), described in *Power estimates* |
| `make clock-gates` | enable duty and flip-flops of every clock gate in the workload run (`clock-gates-bad` shows it failing) |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | layout, the full sign-off of both levels and the project's own checks |
| `make hold-correlation` | hold slack of the flow's extraction against sign-off's on a signed-off top, with the margins it gives (`hold-correlation-bad` shows it failing) |
| `make handoff` | GDS, abstracts, timing models, netlists with and without supplies, parasitics, SDCs and the Gray bus report of both levels in `build/handoff`, after the layouts exist; from `build/<level>/layout` |
| `make handoff-checks` | the abstracts, the top's pins against release 1.0, timing models, netlists and the port slacks of the stand-alone SDCs checked as a user takes them (`handoff-checks-bad` shows each check failing on a bad view) |

A release is `make signoff`, then `make handoff handoff-checks` and
`signoff run --release` for each configuration, from a clean checkout.

### Building a release from its tag

Releases 1.1 and 1.2 are built from their tags, each in a clone of its own
with `build/` empty: `git checkout v1.1` and `make signoff` give release 1.1
(both levels); `git checkout v1.2` and `make signoff` give release 1.1's
levels and then release 1.2's ECO on release 1.1's routed top, signed off by
`signoff/lualaba_vrs_eco.toml`, and `make handoff` there takes the top's views
from the ECO. Release 1.0 is `git checkout v1.0` and `make signoff`.

`build/` holds everything that is built; nothing in it is committed. The
documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
