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

![Routed top: west band, north band, four slices and east band](doc/images/lualaba_vrs_final.png)

The picture is the routed top of run `release-1.1-work` (commit `eb2ca59`,
the gated top, not signed off; its die came out 3453 x 2302 um, under the
released outline), with the cells coloured by unit (`flow/layout/image.py`,
`make layout-pictures`). The routed slice is `doc/images/vrs_slice_final.png`,
and the placed levels are `doc/images/vrs_slice_place.png` and
`doc/images/lualaba_vrs_place.png`. Release 1.0's pictures are in its tag.

**Status: release 1.0 is signed off (tag `v1.0`); release 1.1, clock gating
throughout, is in progress and not signed off.** For release 1.0, one `make
signoff` from a clean checkout of commit `9e5af12` gave `SIGNOFF PASS
vrs_slice: 30 passed` and `SIGNOFF PASS lualaba_vrs: 31 passed`, and both
levels passed `signoff run --release` (run `release-1.0`). The tables below
give release 1.0's figures from that run. CI was not run on the release 1.1 work; it last passed on `04c6f0b`.

Release 1.1 gates the top's register groups (181 gates in the RTL, 6,737 of
the top's 11,193 flip-flops behind them; see *Clock gating* in the
specification). Its first sign-off (run `release-1.1-work`, layout of commit
`eb2ca59`) gave `SIGNOFF PASS vrs_slice: 30 passed` for the slice, whose
layout did not change, and left the top open: `SIGNOFF FAIL lualaba_vrs: 25 passed; failed: lvs, slack,
clocks, levels, goals, record`. The misses are a removal and a hold path
(`slack`), the clock slew at 22 scan lockup latches (`clocks`), a die of
7.95 mm2 where the goal pins release 1.0's 8.00 mm2 outline (`goals`), and the
slice's GDS written again after the slice's run (`levels`, `lvs`). Each is
listed in `tb/pending` with its figure. Commit `520f804` holds the released outline in the floorplan; one layout run gave 3464.16 x 2309.58 um, not yet signed off. The locked testbench passes on the gated RTL with the same
cycle counts, and its ports match release 1.0's in every cycle of all 12
runs (`make trace-release`); the formal proof against release 1.0 at the top
ends in a difference at the clock gates (see the run record).

| Figure (typical corner, `workload` run) | Release 1.0 | Release 1.1 work | Goal |
|---|---|---|---|
| Power of the block | 186.7 mW | about 163.3 mW (top 52.3 mW and four slices at 27.74 mW; sign-off counted the top alone) | at most 170 mW |
| Top's own cells | 75.8 mW | 52.3 mW | |
| Clock tree | 16.5 mW | about 12.1 mW (cells on clock nets, own count) | |
| Sequential | 51.4 mW | about 33.4 mW (own count) | |
| Slice | 27.7 mW | 27.7 mW | at most 27.8 mW |
| Top cell area | 1,212,299 um2 | 1,135,614 um2 | at most 1,170,000 um2 |
| Top cells placed / synthesized | 66,298 / 53,488 | 44,961 synthesized | |
| Top worst setup / worst hold or removal (sign-off) | +0.846 / +0.082 ns | +0.391 / -0.124 ns (the latter a removal check in shift mode at slow) | slack >= 0 |
| Flat setup, slow / hold, fast | +0.258 / +0.026 ns | +0.249 / -0.156 ns | slack >= 0 |

Release 1.1 figures come from sign-off run `release-1.1-work` on the working
layout of commit `eb2ca59` and from the project's flat timing of the same
layout.

## Targets and results

The runs are recorded in `runs/` (table `runs/runs.csv`), and sign-off
figures are also in `runs/signoff.csv`. The project's own reports (flat
timing, clock trees, Gray buses) read the same layouts, with parasitics
extracted for each corner. Release 1.0's RTL last changed in `07a9794`. Release 1.1's RTL last changed in `4d23806`, and RTL freeze is not declared again yet.

| Target | Requirement | Measured | Run (commit) |
|---|---|---|---|
| core_clk setup, slow, 5% OCV | 7.81 ns, slack >= 0 | slice +0.372 ns, top +0.846 ns, flat +0.258 ns | sign-off and flat timing in release-1.0 (9e5af12) |
| Hold, fast, func | slack >= 0 | slice +0.097 ns, top +0.121 ns, flat +0.086 ns | sign-off and flat timing in release-1.0 (9e5af12) |
| Hold, fast, shift | slack >= 0 | slice +0.097 ns, top +0.082 ns, flat +0.026 ns | sign-off and flat timing in release-1.0 (9e5af12) |
| core_clk insertion | under 5.1 ns | 3.19 ns at slow over the block, 1.50 ns in a slice | the project's clock report in release-1.0 (9e5af12) (sign-off's own latency figure: 3.11 ns and 1.36 ns) |
| core_clk skew | 0.5 ns in a slice, 0.8 ns across the block | 0.15 ns, 0.26 ns | the project's clock report in release-1.0 (9e5af12) |
| rx clock insertion and skew | under 2.7 ns, 0.5 ns | 1.32 to 1.46 ns, at most 0.11 ns | the project's clock report in release-1.0 (9e5af12) |
| Gray pointer buses, both corners | 3.5 ns, spread 0.8 ns | worst 1.087 ns, spread 0.408 ns (slow) | the project's Gray bus report in release-1.0 (9e5af12) |
| Static IR drop | 1% slice, 2% top | slice 0.046%, top 0.070%, fed at every supply pin (no bump map) | sign-off in release-1.0 (9e5af12) |
| Slice utilization | 62% | 62.8% placed (cells and SRAMs over the core), 64.2% routed | floorplan check in layout-revision (900cccb); sign-off in release-1.0 (9e5af12) |
| Channels between slices | at most 60 um | 40 um | floorplan in release-1.0 (9e5af12) |
| Outline | about 1.5:1, long side east-west; goals 1.42 mm2 slice, 8.30 mm2 top | top 3464.16 x 2309.58 um, 1.500:1, 8.00 mm2; slice 2806.08 x 495.18 um, 1.39 mm2 | sign-off goals check in release-1.0 (9e5af12) |
| Cells | 24,000 a slice, 32,000 in the top | 15,882 and 53,488 synthesized | sign-off in release-1.0 (9e5af12) |
| Sustained rate | 512 Mpixel/s, lossless at pitch 2 x 2, SPLIT 0, 1,024-pixel lines | 512.16 Mpixel/s, 25 rows with no lost line and no stall | bench run `workload` in release-1.0 (9e5af12) |
| Shortest lossless grid row, pitch 2, SPLIT 0 | derived in the specification | 1,920 pixels without stall; 1,856 stalls; 1,792 loses lines | bench runs `pitch2_limit` and `pitch2_beyond` in release-1.0 (9e5af12); the 1,856 case a trial with 928-pixel lines, recorded in bench-revision |
| DRC, LVS | clean | clean at both levels (top without the kit's extra DRC rules) | sign-off in release-1.0 (9e5af12) |

`PIXELS_PER_CYCLE` stays 4. The slice is 34% under its cell estimate and the
top 67% over it. The top was already 37% over before the revision, and the
revision's retirement logic and alignment FIFOs added about 9,600 cells. A
smaller value could no longer keep up with the lanes.

## What is closed and what is open

Closed: the specification (`doc/`), two Murphi models of the retire and
credit protocol and of one bank's pipeline (`make model`), the RTL at
`PIXELS_PER_CYCLE` = 4 with pairing and retire steps in each slice's own free
cycles, the self-checking top testbench with its reference model and the
slice's bench with its own model, constraints for both levels and modes, the
flow from RTL to a routed GDS at both levels with the north-band floorplan,
scan chains and clock trees, the hand-off views and their checks, and the
project's own checks. No violation was left after routing, so no ECO stage
was needed.

Open for release 1.0: nothing. Open for release 1.1: the items of `tb/pending` above, a clean `make signoff`, the hand-off run, the release runs and the tag. Not run: the kit's extra DRC
rules at the top (`extra_rules = false`, as for a top of this size; the
release bars leave them out at both levels, and the slice passed them in the
release run's `make signoff`), and IR
drop with a bump or pad map (the supply is taken at every pin). Known
weaknesses:

- mutant survivors, one of each draw at the top and three of each in the
  slice, each argued in `runs/bench-revision.rst` to change no output at the
  ports (the scheduler's `flushing` term in `more_wait` is such a redundant
  term, kept since the RTL is frozen);
- the slice bench's run `clear` switches the slice's assertions off while it
  drives bundles into the post-reset clear;
- the lossless periods of the specification's table beyond pitch 2 at
  SPLIT 0 rest on a cycle count, not on bench runs;
- the floorplan check holds the north band and the northeast part of it to
  one box, so the split between them is not checked.

## RTL freeze

The RTL is frozen again at commit `07a9794`, the last RTL change of the
revision. Later changes need a reason from a report, a review or a failing
test. The measured sizes and the outline they give are:

| Item | Measured | Run |
|---|---|---|
| Slice | 2806.08 x 495.18 um (1.389 mm2), 62.8% utilization placed, 20,166 cells routed | release-1.0 (9e5af12) |
| Top (own cells) | 66,298 cells routed, 1.21 mm2 of cells in the bands | release-1.0 (9e5af12) |
| Bands | west 496.7 um wide, north 191.3 um tall, east 121.7 um wide, north band split at x = 1445.6 um | layout-revision (900cccb) |
| Die | 3464.16 x 2309.58 um, 8,000,755 um2, 1.500:1 | release-1.0 (9e5af12) |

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
| `make ci` | the test command: lock, testbench, coverage and mutants at both levels, synthesis and layout of both levels to a routed GDS, the layout views, floorplan, slack and early checks, equivalence, the project's own checks with their bad cases, and the hand-off views with their checks |
| `make synth` | synthesis of both levels |
| `make layout` | floorplan to GDS of both levels, the slice first |
| `make layout-views` | the top's abstract, and its timing models and parasitics for each corner in its layout folder |
| `make layout-pictures` | pictures of both levels with the cells coloured by unit, copied into `doc/images` |
| `make checks` | four-state reset run, scan shift through every chain, Gray bus and clock tree reports |
| `make equiv` | equivalence of the final netlists with the RTL |
| `make equiv-release` | the current RTL proved equal to release 1.0's at the ports of both levels (`equiv-release-bad` shows the proof failing on a patched slice) |
| `make trace-release` | the top's ports in every bench run compared cycle by cycle with release 1.0's (`trace-release-bad` shows the comparison failing on a patched slice) |
| `make power-breakdown` | the top's sign-off power by unit, kind and register group, held to the report's own totals (`power-breakdown-bad` shows it failing) |
| `make power-trial` | trial power of a netlist before placement (`POWER_NETLIST`, the synthesized top by default), described in *Power estimates* |
| `make clock-gates` | enable duty and flip-flops of every clock gate in the workload run (`clock-gates-bad` shows it failing) |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | layout, the full sign-off of both levels and the project's own checks |
| `make handoff` | GDS, abstracts, timing models, netlists with and without supplies, parasitics, SDCs and the Gray bus report of both levels in `build/handoff`, after the layouts exist |
| `make handoff-checks` | the abstracts, the top's pins against release 1.0, timing models, netlists and the port slacks of the stand-alone SDCs checked as a user takes them (`handoff-checks-bad` shows each check failing on a bad view) |

A release is `make signoff`, then `make handoff handoff-checks`, from a clean
checkout. `build/` holds everything that is built; nothing in it is committed. The
documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
