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

![Routed top: west band, four slices and east band](doc/images/lualaba_vrs_final.png)

The picture is the routed top of run `layout-sram-gap`, drawn by
`flow/layout/image.tcl`; the routed slice is `doc/images/vrs_slice_final.png`,
and the placed levels are `doc/images/vrs_slice_place.png` and
`doc/images/lualaba_vrs_place.png`.

**Status: both levels pass sign-off.** `signoff run` gave
`SIGNOFF PASS vrs_slice: 28 passed` and `SIGNOFF PASS lualaba_vrs: 30 passed`
(runs `signoff-first-slice` and `signoff-first-top`, commit `f148615`), and the
project's own checks pass on the same layouts. These runs were made level by
level on one build; a single `make signoff` from a clean checkout, which is
what completes the sign-off, has not been run yet. At the top the kit's extra DRC
rules were not run (`extra_rules = false`, as a release of this size does); the
slice passed them at its level. Two items stay open, listed below. RTL freeze
is declared below.

## Targets and results

Each figure names the run and commit that made it; the runs are recorded in
`runs/` (table `runs/runs.csv`), and sign-off figures are also in
`runs/signoff.csv`. The own reports (clock tree, Gray buses, flat timing) ran
on the layouts that the sign-off runs of commit `f148615` read. The RTL last
changed in `ca1efc5`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core_clk setup, slow, 5% OCV | 7.81 ns, slack >= 0 | slice +0.279 ns, top +0.956 ns, flat +0.379 ns | signoff-first-slice run 3 (75c2098), signoff-first-top (f148615), own flat timing (f148615) |
| Hold, fast, both modes | slack >= 0 | slice +0.057 ns, top +0.054 ns, flat +0.045 ns | signoff-first-slice run 3 (75c2098), signoff-first-top (f148615), own flat timing (f148615) |
| core_clk insertion | under 5.1 ns | 2.52 ns at slow (slice 1.39 ns) | own clock report (f148615) |
| core_clk skew | 0.5 ns in a slice, 0.8 ns across the block | 0.11 ns, 0.25 ns | own clock report (f148615) |
| rx clock insertion and skew | under 2.7 ns, 0.5 ns | 1.22 to 1.38 ns, at most 0.08 ns | own clock report (f148615) |
| Gray pointer buses, both corners | 3.5 ns, spread 0.8 ns | worst 0.697 ns, spread 0.176 ns (slow) | own Gray report (f148615) |
| Static IR drop | 1% slice, 2% top | slice 0.036%, top 0.060%, fed at every supply pin (no bump map) | signoff-first-slice run 3 (75c2098), signoff-first-top (f148615) |
| Slice utilization | 62% | 62.1% placed, 63.7% routed | layout-first-slice (b341e0a), signoff-first-slice run 3 (75c2098) |
| Channels between slices | at most 60 um | 40 um | layout-first-top (b341e0a), unchanged since |
| Outline | about 1.5:1, about 6.5 mm2 | 3568.8 x 2150.8 um, 1.66:1, 7.68 mm2 | signoff-first-top (f148615) |
| Cells | 24,000 a slice, 32,000 in the top | 15,110 and 43,855 synthesized | synthesis-first (b8c8d57) |
| Sustained rate | 512 Mpixel/s | 512.16 Mpixel/s | bench run `workload` in signoff-first-top (f148615) |
| DRC, LVS | clean | clean at both levels (top without the extra DRC rules) | signoff-first-slice run 3 (75c2098), signoff-first-top (f148615) |

`PIXELS_PER_CYCLE` stays 4: the slice is 37% under its estimate and the top
37% over it, and a smaller value would take the slice further from 24,000
cells while the block could no longer keep up with the lanes.

## What is closed and what is open

Closed: the specification (`doc/`), two Murphi models of the retire protocol
and of one bank's pipeline (`make model`), the RTL at `PIXELS_PER_CYCLE` = 4,
the self-checking testbench with its reference model, constraints for both
levels and modes, and the flow from RTL to a routed GDS at both levels with
scan chains, clock trees, abstracts and the project's own checks.

Open (each with its figure in `signoff/pending`):

- retirement at a grid pitch of two pixels in both directions on the
  512-column split at the full lane rate is not lossless (768 cycles of work
  per 614-cycle grid row); the bench run `pitch2_beyond` shows and counts the
  loss, and the specification gives the lossless limit (5,120 pixels a grid
  row at the full lane rate);
- the outline is 1.66:1 and 7.68 mm2 against about 1.5:1 and about 6.5 mm2.

Not run: the kit's extra DRC rules at the top, IR drop with a bump or pad map
(the supply is taken at every pin), and parasitics per corner (one extraction
serves both corners in the own flat timing).

## RTL freeze

The RTL is frozen at commit `ca1efc5`; later RTL changes need a reason from a
report, a review or a failing test. The measured sizes and the outline they
give are:

| Item | Measured | Run |
|---|---|---|
| Slice | 2806.08 x 487.62 um (1.368 mm2), 62% utilization placed, 18,701 cells routed | signoff-first-slice |
| Top (own cells) | 52,921 cells routed, 0.98 mm2 of cells in the bands | signoff-first-top |
| Die | 3568.80 x 2150.82 um, 7,675,846 um2, 1.66:1 | signoff-first-top |

At 62% slice utilization the slice strip is 2806 um wide (four SRAMs and three
4.8 um gaps) and 488 um tall. Four strips, three 40 um channels and the margins
make the die 2151 um tall, and the west band (587 um) and east band (169 um)
that the top's 44,000 cells need make it 3569 um wide. A 1.5:1 die of that
height would be 3226 um wide, less than the strip and the bands together, so
the proposed outline is the measured one, 3568.80 x 2150.82 um.

## Using it

You need the tools listed in `tools/README.rst` (synthesis, place and route,
simulation and equivalence, with their versions and the step each runs), the
IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, KLayout, Verilator, rumur (for
`make model`) and the sign-off command `signoff`, which is the project's
sign-off: only SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, testbench, coverage and mutants at both levels, synthesis and layout of both levels to a routed GDS, floorplan, slack and early checks, equivalence, own checks with their bad cases |
| `make synth` | synthesis of both levels |
| `make layout` | floorplan to GDS of both levels, the slice first |
| `make checks` | four-state reset run, scan shift through every chain, Gray bus and clock tree reports |
| `make equiv` | equivalence of the final netlists with the RTL |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | layout, the full sign-off of both levels and the own checks |
| `make handoff` | GDS, abstracts, timing models, netlists, parasitics and SDCs in `build/handoff` |

`build/` holds everything that is built; nothing in it is committed. The
documents are in `doc/`: the specification, the interface, the integration
notes and the design review.
