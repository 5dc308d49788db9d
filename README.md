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

![Routed top of release 1.5: west band, north band, four slices and east band, spare groups framed in magenta](doc/images/lualaba_vrs_final.png)

The picture is the routed top of release 1.5 (run `release-1.5`, commit
`8cb934b`), with the cells coloured by unit and the 36 spare groups framed
in magenta (`flow/layout/image.py`). The routed slice is
`doc/images/vrs_slice_final.png`, the placed levels
`doc/images/vrs_slice_place.png` and `doc/images/lualaba_vrs_place.png`;
release 1.2's routed top is `doc/images/lualaba_vrs_eco_final.png`.

**Status: release 1.5, a revision of the top's RTL, is signed off (tag
`v1.5`; release run of commit `8cb934b`). Releases 1.4, 1.3, 1.2, 1.1 and
1.0 stay tagged `v1.4`, `v1.3`, `v1.2`, `v1.1` and `v1.0` and are built from
their tags (section Building a release from its tag).**
Release 1.5 mends two defects of the top's flush order that release 1.4
showed at its ports with legal input, each with a testbench test that fails
on release 1.4's RTL and passes now:

| Defect of release 1.4 | Mend | Test (run) |
|---|---|---|
| The line after one dropped before its first set went before a flush written earlier, since the drop reached the scheduler in the cycle in which the next line's markers popped | The scheduler marks the place of each written flush among the lines between the deskew unit and the decision stage, and a drop merges the places on either side of the dropped line (`21909d7`) | `flush_dropped` (`saturate,flush_popped,flush_dropped`) |
| A FLUSH written while a flush still waited for a popped line was absorbed, so `CTRL.FLUSH` read 0 with rows resident | Every write of 1 to `CTRL.FLUSH` is a flush of its own, in the order of the writes, whether the earlier flush waits or walks (`21909d7`) | `flush_again` (`flush_ring,flush_torn,flush_again`) |

The slice is unchanged, and the top was laid out again from synthesis with
the same flow, names, outline, pins and spare groups; no ECO was made.
One `make signoff` from a
clean clone of commit `8cb934b`, with `build/` empty (run `release-1.5`,
78 minutes), rebuilt both levels and gave `SIGNOFF PASS vrs_slice: 30
passed` and `SIGNOFF PASS lualaba_vrs: 31 passed`, and every own check
passed. The release bars (`signoff run --release`) then passed at both
levels in the same clone, with the same two verdict lines, and `make handoff
handoff-checks handoff-checks-bad spare-map repair-cells layout-check
scan-enable` passed there (`runs/release-1.5.rst`). The commits after
`8cb934b` change the integration notes, the pictures, the spare map, the
README and `runs/` alone, so none changes what `make signoff` builds.
`.ci/run` in a clean clone of `4e56286` with no HOME passed all 28 steps in
1,316 s (run `ci-24`), its routed layouts equal to the release run's.

| Figure (`workload` run, typical corner for power) | Release 1.4 | Release 1.5 | Goal |
|---|---|---|---|
| Power of the block | 164.64 mW | 165.26 mW | at most 170 mW |
| Top cell area | 1,168,468 um2 | 1,165,727 um2 | at most 1,170,000 um2 |
| Slice power / cell area | 27.49 mW / 270,353 um2 | the same (slice unchanged) | at most 28.0 mW / 279,000 um2 |
| Top setup, slow / hold, fast (sign-off) | +0.519 / +0.143 ns | +0.658 / +0.148 ns | slack >= 0 |
| Slice setup, slow / hold, fast (sign-off) | +0.268 / +0.154 ns | +0.268 / +0.154 ns | slack >= 0 |
| Flat setup, slow / hold, fast (func; shift hold) | +0.248 / +0.140 ns; +0.140 ns | +0.325 / +0.144 ns; +0.101 ns | slack >= 0 |
| Gating setup, slow / hold, fast (flat) | +0.497 / +0.314 ns | +0.741 / +0.314 ns | slack >= 0 |
| core_clk insertion / skew over the block (slow) | 3.130 / 0.439 ns | 3.415 / 0.380 ns | 5.1 / 0.8 ns |
| Clock gates / lead over their registers (slow) | 488 / 0.219 to 0.691 ns, median 0.458 ns | 495 / 0.200 to 0.712 ns, median 0.456 ns | about 0.3 ns |
| Gray buses, worst delay / spread (slow) | 1.254 / 0.130 ns | 1.279 / 0.057 ns | 3.5 / 0.8 ns |
| Static IR drop of the top | 0.074% | 0.056% | 2% |
| Top cells synthesized / placed and routed | 44,984 / 59,047 | 45,136 / 58,402 | |

Release 1.4's figures are those of its run `release-1.4` (commit `f36e557`,
`runs/release-1.4.rst`); release 1.5's come from run `release-1.5` (commit
`8cb934b`, `runs/release-1.5.rst`): sign-off of both levels and `make
checks` (flat timing, clock and Gray bus reports).

## Targets and results

The runs are recorded in `runs/` (table `runs/runs.csv`), and sign-off
figures are also in `runs/signoff.csv`. The project's own reports (flat
timing, clock trees, Gray buses) read the same layouts, with parasitics
extracted for each corner. The RTL last changed in `21909d7` (release 1.5's
mend of the flush order). The figures are release 1.5's, from run
`release-1.5` (commit `8cb934b`), except where a row names another run;
release 1.4's are in the table above, in its tag and in
`runs/release-1.4.rst`.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| core_clk setup, slow, 5% OCV | 7.81 ns, slack >= 0 | slice +0.268 ns, top +0.658 ns, flat +0.325 ns | sign-off and flat timing in release-1.5 (8cb934b) |
| Hold, fast, func | slack >= 0 | slice +0.154 ns, top +0.148 ns, flat +0.144 ns | sign-off and flat timing in release-1.5 (8cb934b) |
| Hold, fast, shift | slack >= 0 | slice +0.154 ns, top +0.148 ns, flat +0.101 ns | sign-off and flat timing in release-1.5 (8cb934b) |
| Clock gating checks | slack >= 0 at both corners | worst gating setup +0.741 ns (slow), hold +0.314 ns (fast) | flat timing in release-1.5 (8cb934b) |
| core_clk insertion | under 5.1 ns | 3.415 ns at slow over the block, 1.654 ns in a slice | the project's clock report in release-1.5 (8cb934b) |
| core_clk skew | 0.5 ns in a slice, 0.8 ns across the block | 0.158 ns, 0.380 ns | the project's clock report in release-1.5 (8cb934b) |
| rx clock insertion and skew | under 2.7 ns, 0.5 ns | 1.42 to 1.66 ns, at most 0.15 ns | the project's clock report in release-1.5 (8cb934b) |
| Clock gates | lead about 0.3 ns, at most one buffer after a gate | one leaf level, at most two leaf buffers a gate; lead 0.200 to 0.712 ns at slow (median 0.456 ns), 0.086 to 0.259 ns at fast (see the open items) | the project's clock report in release-1.5 (8cb934b) |
| Gray pointer buses, both corners | 3.5 ns, spread 0.8 ns | worst 1.279 ns, spread 0.057 ns (slow) | the project's Gray bus report in release-1.5 (8cb934b) |
| Static IR drop | 1% slice, 2% top | slice 0.043%, top 0.056%, fed at every supply pin (no bump map) | sign-off in release-1.5 (8cb934b) |
| Slice utilization | 62% | 62.6% placed (cells and SRAMs over the core), 64.0% routed | floorplan check in release-1.5-handoff (8cb934b, on the release layout), sign-off in release-1.5 (8cb934b) |
| Channels between slices | at most 60 um | 40 um | floorplan check in release-1.5-handoff (8cb934b, on the release layout) |
| Outline and pins | about 1.5:1, long side east-west; release 1.0's outline and pins | top 3464.16 x 2309.58 um, 1.500:1, 8.00 mm2, every pin at release 1.0's place; slice 2806.08 x 495.18 um, 1.39 mm2, its abstract equal to release 1.2's in outline and every pin | sign-off goals check in release-1.5 (8cb934b), `check-release-pins` in release-1.5-handoff (8cb934b, on the release layout) |
| Cells | 24,000 a slice, 32,000 in the top | 15,882 and 45,136 synthesized; 19,695 and 58,402 placed and routed, spare groups included | sign-off in release-1.5 (8cb934b) |
| Power, area | top at most 170 mW and 1,170,000 um2; slice 28.0 mW and 279,000 um2 | 165.26 mW and 1,165,727 um2; 27.49 mW and 270,353 um2 | sign-off in release-1.5 (8cb934b) |
| Spare cells | a group within 200 um of every band and slice-row cell | 36 groups in the top, 12 in each slice; farthest cell 174.1 um (top) and 152.8 um (slice) from a group, routed | floorplan and scan check (`make layout-check`) in release-1.5-handoff (8cb934b, on the release layout) |
| Sustained rate | 512 Mpixel/s, lossless at pitch 2 x 2, SPLIT 0, 1,024-pixel lines | 512.16 Mpixel/s, 25 rows with no lost line and no stall | bench run `workload` in release-1.5 (8cb934b) |
| Shortest lossless grid row, pitch 2, SPLIT 0 | derived in the specification | 1,920 pixels without stall; 1,856 stalls; 1,792 loses lines | bench runs `pitch2_limit` and `pitch2_beyond` in release-1.0 (9e5af12), the locked bench passing unchanged since; the 1,856 case a trial with 928-pixel lines and one set of lane clock phases, recorded in bench-revision, which lost no line; with other phases 1,856-pixel rows can lose lines (specification, Lossless grid-row period), which no run of the project measured |
| DRC, LVS | clean | clean at both levels (the top without the kit's extra DRC rules) | sign-off in release-1.5 (8cb934b) |

`PIXELS_PER_CYCLE` stays 4. The slice is 34% under its cell estimate and the
top 67% over it. The top was already 37% over before the revision, and the
revision's retirement logic and alignment FIFOs added about 9,600 cells. A
smaller value could no longer keep up with the lanes.

## What is closed and what is open

### Release 1.5

Closed: the two mends above, each with its testbench test, which fails on
release 1.4's RTL (`55611d2`) and passes on the mended RTL, at
`PIXELS_PER_CYCLE` = 4 in sign-off and, in copies built outside the
repository, at 2; the specification (Deadline and flush) and the interface
(Fields, and the rows of Requests that meet on a write while `FLUSH` reads 1
and on a line dropped before its first set with a flush behind it) brought
into line with the mends; the integration notes' chain table, full scan
load (2,166 cycles, 86.6 us) and `scan_en` settling (10.521 ns at slow,
from 9.008 ns in release 1.4) of the new netlist; the top's excepted
endpoints renewed in the sign-off record (478, from 480); the top laid out
again from synthesis and signed off with the slice, the release bars and the
hand-off (figures above and in `runs/release-1.5.rst`). The reference model
needed no change: it walks the ring at each flush in the order in which the
bench calls it, which the two tests give as the documents now state.

Open: nothing in `tb/pending`, since no sign-off item fails. Open against
the plan, with no sign-off check behind it, as in release 1.4: a clock
gate's lead over its registers, 0.200 to 0.712 ns at slow (median 0.456 ns)
where the plan asks about 0.3 ns. Not run, as in release 1.4: the kit's
extra DRC rules and metal density at the top, and IR drop with a bump or pad
map. Known weaknesses of release 1.5, beside those of release 1.4 below:

- the flush places rest on the four-bit line count, whose assertion says
  that it never reaches 15, and a new assertion that no place lies above
  the count; a third write with lines between each, a write in the cycle of
  a drop, and very short lines queued at a ring deadline, where the count is
  highest, were not tried;
- both new tests place their writes from the pop latency of this bench's
  lanes (20 or 21 edges after the last marker edge), and `flush_again`'s
  first write lands 7 or 8 edges after L1's markers pop; a longer latency
  would make the mended RTL fail the test, not pass it by mistake;
- `flush_dropped` needs the deskew unit to drop a line with no payload only
  when the next line's markers reach the heads; if that changed, the test
  would still pass but no longer reach the defect. Its failure message
  counts the differing voxels over the four rows of the first flush, not
  over row R + 1 alone;
- `flush_again` waits at most 300 cycles after `CTRL.FLUSH` reads 0 for
  the last beats, which rests on the retire latency of about 23 cycles; at
  P = 2 it was run alone, because its run already fails in `flush_ring`
  there on both RTLs;
- the top's bench took 30.3 s in the release bars' run but 39.0 s in run
  `release-1.5-bars-early`, beside the release run, close to sign-off's
  note at 40 s; the two new tests add under a second;
- `scan_en` settles 10.521 ns after a `scan_clk` edge at the slow corner,
  1.5 ns later than in release 1.4, with the scan enable tree built anew;
  one period of 40 ns still covers it with the 8 ns input budget;
- the top's cell area is 1,165,727 um2 against its goal of 1,170,000, a
  margin of 0.37%.

### Release 1.4

Release 1.4 mended four defects of the top that release 1.3 showed at its
ports with legal input:

| Defect of release 1.3 | Mend | Test (run) |
|---|---|---|
| A line torn by a buffer overflow with the camera then stopped was never ended, so it was not counted and a flush behind it never ended | A buffer that dropped words writes a LOST entry of its own once it has room, and the deskew unit aborts a line on a LOST head word without waiting for the other lanes (`3f7ac35`) | `flush_torn` (`flush_ring,flush_torn`) |
| A FLUSH acting after a line's markers had popped went first, and the line, held for the whole flush, was torn | The weight unit counts the lines between the deskew unit and its decision stage, and a flush goes after every line whose markers popped at or before the edge at which the write takes effect (`440f480`) | `flush_popped` (`saturate,flush_popped`) |
| A marker whose D0.0 symbol was an invalid code was taken as a marker | A code error keeps a word from being a marker (`9674a17`) | `marker_code` (`lanes,lane_counters,marker_code`) |
| A core reset alone cleared `LANES.INVERT` under a running receiver | Each receiver takes its inversion in the third cycle after its lane reset and holds it until the next; `LANES` reads 0 after a core reset (`c2ca911`) | `reset_invert` (`reset_core,offset_after_reset,reset_invert`) |

The slice was unchanged, and the top was laid out again from synthesis with
the same names, outline, pins and spare groups. One `make signoff` from a
clean clone of commit `f36e557`, with `build/` empty (run `release-1.4`, 87
minutes), rebuilt both levels and gave `SIGNOFF PASS vrs_slice: 30 passed`
and `SIGNOFF PASS lualaba_vrs: 31 passed`, and every own check passed. Its
mutant check kept a survivor that a port can see, so `deee3e1` gave the
top's bench a better test input (a change of the testbench alone), and the
release bars then passed at both levels, the top's on `deee3e1` (`signoff
run --release`, `SIGNOFF PASS lualaba_vrs: 31 passed`). `make handoff
handoff-checks handoff-checks-bad` passed in the same clone once the hand-off
SDCs took their clock arrival from the register that the flow's constraints
count from (`309abb2`, `runs/release-1.4.rst`). The commits after `309abb2`
add records alone, and none after `f36e557` changes what `make signoff`
builds.
`.ci/run` in a clean clone of `53cb1cc` with no HOME passed all 28 steps in
1,062 s (run `ci-23`), its routed layouts equal to the release run's.

Closed: the four mends above, each with its testbench test, which fails on
release 1.3's RTL (`6540946`) and passes on the mended RTL, at
`PIXELS_PER_CYCLE` = 4 in sign-off and, in copies built outside the
repository, at 2; the specification, the interface and the integration
notes brought into line with the mends, and fifteen of their statements
corrected or completed (skew beyond eight words, 1,856-pixel rows, the
period table's half-line limit, `STATUS` after a core reset, the scan order
of resets and `scan_en`, idle words inside lines and pacing at P = 2,
alignment at offset 0, a line dropped before its first set,
`DEPTH_CENTER`, `SWEEP_LOCKED`, the rows that a flush walks, lines that
straddle `ENABLE` or `READY`, double counts in `DROPPED_LINES`, codes of
the other disparity column, stopping the camera only between lines); the
chain table and full scan load of the new netlist, and `make scan-enable`,
which times `scan_en` on the routed block (9.008 ns at slow, setup
included); the reference model's marker symbol faults; the crossing entry
of `LANES.INVERT` with its new reason; the hand-off SDCs' clock arrival
taken from the register that the flow's constraints count from (on the new
top the register nearest the script's own mean was 17.5 ps away at the
typical corner in shift mode, and every port slack there failed the
hand-off check's 10 ps); the top laid out again from
synthesis and signed off with the slice, the release bars and the hand-off
(figures above and in `runs/release-1.4.rst`); the fold check now compares
release 1.3's own sources with release 1.2's patched ones, since `rtl/`,
`tb/` and `model/` changed after it.

Open: nothing in `tb/pending`, since no sign-off item fails. Known
weaknesses of release 1.4, beside those of release 1.3 below:

- the top's cell area is 1,168,468 um2 against its goal of 1,170,000, a
  margin of 0.13%, which a later change of the top's RTL may use up;
- the top's bench runs took 37 s together in the release bars' run but 47 s
  in run `fn1`, beside other runs, where sign-off notes that over 40 s
  makes gate-level simulation and mutants slow; without the four new tests
  they took 45 s on the same RTL (run `release-1.4-early`);
- `LANES` reads 0 after a core reset alone while the receivers keep
  inverting, so software cannot read back the polarity in use, and a
  `LANES` write while a lane runs takes effect only at its next lane reset,
  without any flag; no counter shows a lane decoded with the wrong
  polarity, only the data;
- the flush order rests on a four-bit count of the lines between the
  deskew unit and the decision stage, with assertions that it never wraps
  and never falls below the flush's share; very short lines queued at a
  ring deadline, where the count is highest, were not tried;
- the torn line's delivered pixels in `flush_torn` are read from
  `PIXELS_IN`, not predicted, because the cycle in which the loss ends the
  line depends on the clock phases; the test holds them to whole groups of
  at least the sixteen buffered sets and checks every voxel against them;
- `flush_popped` places its writes from the pop latency that this bench's
  lanes give (markers pop 20 or 21 edges after the last marker edge); a
  longer latency would move the first write before the pop, where the line
  must wait;
- at P = 2, ten of the twelve existing runs fail on release 1.3's RTL and
  on the mended RTL alike, because they send lines at the lanes' full rate,
  which P = 2 cannot take; only the new tests and `registers,register_map`
  pace their lines;
- mutant survivors: the top's five are release 1.2's (three removed resets
  on registers that are loaded before they are read, the saturation gate's
  enable stuck at 1, the scheduler's redundant `flushing` term), 27 of 30
  and 18 of 20 caught in the release bars' run; a sixth, lane 0's receiver
  following `LANES` after its count, survived the release run's
  `make signoff` and is caught since `deee3e1`; the slice's six are release
  1.3's, its bench unchanged.

### Release 1.3

Closed: the fold of release 1.2's patches into `rtl/`, the top's testbench
and reference model, byte for byte (`make fold-check`, with its bad case),
with the lock copied in (the slice's goals for the spare groups: cell area at
most 279,000 um2, power at most 28.0 mW) and `signoff lock` passing; release
1.2's ECO flow out of main, releases 1.1 and 1.2 built from their tags; the
spare groups at both levels, made in the placement stage after design repair
and the sweep of idle tie cells, legalized into free sites with the design
held; local tie cells of at most eight loads held against repair, after the
repeaters that the timing-driven placement leaves on constant nets are taken
out (no repair buffer on a constant net at either level, no tie cell driving
only a diode); the routed ECO's hold margin of 0.12 ns in both modes at both
levels; the floorplan and scan check for the spare groups (complete groups,
their ties, open outputs, no spare flip-flop in a chain or on a clock, the
200 um spacing with the channel exception), run on the placed and the routed
DEF of each level, with a bad case for each part; the scan tracer and the
clock report leaving the spare flip-flops and gates out by name; the spare
map and the integration notes; the report of repair cells by net class at
both levels with a constant class that fails on any repair buffer behind a
tie cell, and failing on a tie cell that drives only diodes; the slice's
abstract checked against release 1.2's and the top's
against release 1.0's, each with a bad case; the specification's sections on
spare cells and tie cells and the design review rows 25 to 29; sign-off of
both levels, the release bars, the hand-off (figures above and in
`runs/release-1.3.rst`); CI in lanes side by side, near release 1.1's 26
minutes: `.ci/run`, run by hand in clean clones with no HOME on a machine
without other runs of the project (beside `ci-19`, about a minute of the
repair-cell report on another build), passed all 28 steps in 968 s on `9655287` (run
`ci-17`), 967 s on `a6a47d9` (`ci-18`), 1,168 s on `d1ce26a` (`ci-19`, every
step slower, cause not found), 965 s on `ef38b46` (`ci-20`), 956 s on
`89b5a5d` (`ci-21`) and 990 s on `98c0040` (`ci-22`), where the
same steps one after another had taken 3,380 s (run `ci-1.3`, on `e447b34`,
partly sharing the machine).

Open: nothing in `tb/pending`, since no sign-off item fails. Open against
the plan, with no sign-off check behind it: a clock gate's lead over its
registers, 0.319 to 0.633 ns at slow (median 0.456 ns) where the plan asks
about 0.3 ns. One attempt gave each gate copy one leaf buffer (run
`gate-lead-1`, `runs/release-1.3-work.rst`): median 0.346 ns and at most
0.398 ns at slow, skew over the block 0.251 ns, 2.66 mW more, but 1,179,404
um2 of top cells against the goal of 1,170,000, so it was not kept. Not
proved: release 1.1's and 1.2's top RTL against release 1.0 (as listed for
those releases below). Not run: the kit's extra DRC rules at the top, metal
density, and IR drop with a bump or pad map, as in release 1.2. Known
weaknesses of release 1.3:

- the spare groups' spacing check takes the top's band outlines from the die
  and the slice stack, as the band test does, so the north and northeast
  bands are one box and the east box overlaps them; the grid itself is made
  from the band fences;
- the floorplan check reads a DEF, which carries no `dont_touch`, so the
  hold on the spare cells and tie nets is not checked after the placement
  stage that sets it;
- the spacing part of that check was loosened (`f5cc7b2`) after its first
  version had caught four cells pushed into the channels and the layout had
  been mended (`3e46aca`): hold and fanout buffers in the channels are now
  left out by name, and any other cell outside the bands is measured against
  the 200 um rule instead of failing for its place; its bad case still fails
  each part, but a non-repair cell in a channel now passes if a group is near;
- the spare map holds the group's cells and the tie of each input as a
  fixed table and requires every group to be tied alike;
- the scan input ports are buffered by a 1x buffer beside the port, whose
  route to the first flip-flop of its chain is up to 939 um long in the
  release layout; in run `spares-2` one such route of 1,639 um gave 333 fF
  at the slow corner and failed sign-off's capacitance limit of 300 fF, which
  the flow's own limit report did not show;
- the flow reads the top's setup at placement as -5.877 ns on the reset
  recovery paths through the reset tree with ideal clocks; the clock tree and
  routing stages repair them (routed +0.476 ns in the flow, +0.602 ns in
  sign-off), but the placement figure is no guide for those paths;
- `runs/signoff.csv` holds release 1.1's figures except the two that moved
  beyond 2% (the top's wire length and excepted endpoints), which were
  renewed with `--record` on their checks alone;
- the bad case of the gate-copy proof (`equiv-copies-bad`) needs the
  prover's diagnosis to name the changed copy, and that diagnosis depends on
  the time the search takes: in run `ci-16`, with the machine oversubscribed,
  the search took 440 s, the copy was not named and the case (and CI)
  failed, while the same case alone on a quiet machine named it (183 s, run
  `ci-16-copies`); CI therefore runs the equivalence lane at normal priority
  and the lanes with time to spare at niceness 10, and a slower or busier CI
  machine may still fail this case;
- the four-state reset run on the routed top with its routed slices left
  main with release 1.2's ECO checks in the fold, so the release run's `make
  signoff` ran it on the RTL only; it came back in `ff52479` and passed on
  the build of run `ci-20`, whose routed DEFs equal the release run's (run
  `fourstate-netlist-20`), and in CI since (runs `ci-21` and `ci-22`);
- mutant survivors: the top's five are release 1.2's (below), the slice's
  six those that the run record *Bench revision* explains; no other draw was
  run.

### Releases 1.0 to 1.2

Release 1.3 mends the tie findings and the short hold margins listed below;
they stay as they were in the tagged releases.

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
Release 1.4 opens the freeze for four mends alone, each for a defect seen at
the top's ports with legal input and shown by a testbench run that fails on
release 1.3's RTL: a lane buffer that dropped words writes a LOST entry of
its own and the deskew unit aborts on it at once (`3f7ac35`), a flush is
ordered after every line whose markers popped before it (`440f480`), a
marker with an invalid symbol is payload (`9674a17`), and each receiver
keeps its inversion through a core reset alone (`c2ca911`). The slice is
unchanged. The RTL is frozen again at `c2ca911`.
Release 1.5 opens the freeze for one mend of the retire scheduler alone
(`21909d7`), for two defects of the flush order seen at the top's ports with
legal input and shown by testbench runs that fail on release 1.4's RTL: the
line after one dropped before its first set went before a flush written
earlier, and a FLUSH written while a flush waited was lost. The slice is
unchanged. The RTL is frozen again at `21909d7`.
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
| `make ci` | the test command, its steps in lanes side by side (`scripts/ci.sh`): lock, CI's own step accounting, testbench, coverage and mutants at both levels, synthesis and layout of both levels to a routed GDS, the layout views, floorplan, slack and early checks, equivalence, the slice's proof against release 1.0, the fold check against release 1.2's patched sources, the project's own checks with their bad cases, the repair-cell report of both levels and the spare map with their bad cases, the hand-off views with their checks |
| `make ci-accounting` | CI's script on stand-in commands: every step counted when all pass, and a failed step and a step whose lane died counted as failed |
| `make synth` | synthesis of both levels |
| `make layout` | floorplan to GDS of both levels, the slice first |
| `make layout-views` | the top's abstract, and its timing models and parasitics for each corner in its layout folder |
| `make layout-pictures` | pictures of both levels with the cells coloured by unit, copied into `doc/images` |
| `make checks` | four-state reset run on the RTL and on the routed top with its routed slices (`fourstate-netlist`), scan shift through every chain, Gray bus and clock tree reports, flat timing; `checks-bad` shows each failing, the scan tracer on a scan flip-flop outside every chain that is not a spare (`scan-trace-bad`) and flat timing on a top without the parasitics of 200 loaded nets (`flat-timing-parasitics-bad`) among them |
| `make equiv` | equivalence of the final netlists with the RTL (the top's in two proofs, through its copy with the clock gate copies merged), and its bad cases (`equiv-bad`, `equiv-copies-bad`) |
| `make equiv-release` | the current RTL proved equal to release 1.0's at the ports of both levels; the slice's proof passes, the top's gives no answer within its budget (exit 2) (`equiv-release-bad` shows the proof failing on a patched slice) |
| `make trace-release` | the top's ports in every bench run compared cycle by cycle with release 1.0's; outside CI since release 1.3, because the locked bench now writes the phase offset, which release 1.0 lacks, so the runs that write it differ by design |
| `make fold-check` | `rtl/`, `model/` and `tb/` of release 1.3 (its release run's commit) against release 1.2's sources with its patches applied, byte for byte (`fold-check-bad` shows the comparison failing on a changed copy) |
| `make repair-cells` | each routed level's rebuffer, fanout, hold and antenna cells by the class of the net each serves, the trees with the most of them and the tie cells; fails on any repair buffer on a constant net and on any tie cell that drives only antenna diodes (`repair-cells-bad` shows it failing on each, and on a repair cell without an input) |
| `make spare-map` | writes the generated document *lualaba-vrs spare map* (`doc/spare_map.rst`) from both routed levels, failing on an incomplete or wrongly tied group (`spare-map-bad` shows it failing) |
| `make layout-check` | the floorplan and scan check of both levels, placed and routed, spare groups included (`layout-check-bad` shows each part failing) |
| `make scan-enable` | the latest settling of `scan_en` at a flip-flop of the routed block at the slow corner, which neither mode times; fails without the block's parasitics |
| `make power-breakdown` | the top's sign-off power by unit, kind and register group, held to the report's own totals (`power-breakdown-bad` shows it failing) |
| `make power-trial` | trial power of a netlist before placement (`POWER_NETLIST`, the synthesized top by default), described in *Power estimates* |
| `make clock-gates` | enable duty and flip-flops of every clock gate in the workload run (`clock-gates-bad` shows it failing) |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | layout, the full sign-off of both levels and the project's own checks |
| `make hold-correlation` | hold slack of the flow's extraction against sign-off's on a signed-off top, with the margins it gives (`hold-correlation-bad` shows it failing) |
| `make handoff` | GDS, abstracts, timing models, netlists with and without supplies, parasitics, SDCs and the Gray bus report of both levels in `build/handoff`, after the layouts exist; from `build/<level>/layout` |
| `make handoff-checks` | the abstracts, the top's pins against release 1.0 and the slice's against release 1.2, timing models, netlists and the port slacks of the stand-alone SDCs checked as a user takes them (`handoff-checks-bad` shows each check failing on a bad view) |

A release is `make signoff`, then `make handoff handoff-checks` and
`signoff run --release` for each configuration, from a clean checkout.

### Building a release from its tag

Release 1.5 is `git checkout v1.5` and `make signoff`, in a clone with
`build/` empty, and releases 1.4 and 1.3 likewise from `v1.4` and `v1.3`. Releases 1.1 and 1.2 are built from their tags, each in a
clone of its own with `build/` empty: `git checkout v1.1` and `make signoff` give release 1.1
(both levels); `git checkout v1.2` and `make signoff` give release 1.1's
levels and then release 1.2's ECO on release 1.1's routed top, signed off by
`signoff/lualaba_vrs_eco.toml`, and `make handoff` there takes the top's views
from the ECO. Release 1.0 is `git checkout v1.0` and `make signoff`.

`build/` holds everything that is built; nothing in it is committed. The
documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
