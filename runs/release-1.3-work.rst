Release 1.3 work: the fold and a layout of the folded RTL with release 1.1's flow
================================================================================

Release 1.3 is a base-layer revision: spare groups at both levels, local tie
cells, release 1.2's phase offset folded into the RTL, and a hold margin of
0.12 ns in the routed timing ECO. This record holds what has been run so far.
Only the fold has landed; every other part of release 1.3 is open (README,
*What is closed and what is open*).

Fold (commit ``f964248``)
-------------------------

``rtl/``, ``tb/lualaba_vrs_tb.sv`` and ``model/vrs_model_pkg.sv`` are byte for
byte what release 1.2's patches give on release 1.2's sources; ``make
fold-check`` repeats the comparison against commit ``d14e97d`` (tag ``v1.2``)
and passed, and ``make fold-check-bad`` failed, as it must, on a copy with
one changed line in the sweep tracker. The top's testbench and reference model
equal the locked copies, the slice's limits file takes the locked goals for the
spare groups, and ``signoff lock`` passed (``LOCK PASS``, 7 locked files). The
ECO flow, its configuration, its make targets and its CI jobs left main in the
same commit and in ``5349406`` (its files under ``tools/``).

Run ``fold-baseline``: the folded RTL through release 1.1's flow
-----------------------------------------------------------------

``make layout`` in the working checkout at ``5349406``: synthesis of both
levels from the folded RTL and release 1.1's layout scripts unchanged, with no
spare groups, no local tie cells and release 1.1's hold margins. It was run to
see the offset's path synthesized with the rest of the top and to find the
causes of the tie findings; it is not a release 1.3 layout and was not signed
off.

============================  ============  ============
Figure (flow's own reports)   vrs_slice     lualaba_vrs
============================  ============  ============
Setup WNS at placement        -0.245 ns     -0.056 ns
Setup WNS at global route     +0.092 ns     +0.340 ns
Setup WNS routed (final)      +0.082 ns     +0.435 ns
Hold WNS routed (final)       +0.096 ns     +0.141 ns
Router violations             0             0
Cells added by the shift ECO  0             481
============================  ============  ============

The routed top of this run is ``doc/images/lualaba_vrs_fold_baseline_final.png``
(drawn by ``make layout`` from the build with the tie switch off, whose routed
DEF equals this run's flow byte for byte; see below).

The offset's path closes in the top without the ECO's routed repair: the
routed top's worst setup slack is +0.435 ns in the flow, against +0.476 ns for
release 1.2's ECO in sign-off (a different extraction, so the two are not
compared further).

Tie cells in this run
---------------------

Read from the DEFs of run ``fold-baseline`` with a throw-away script (not
committed) that follows each tie cell's output net:

- The slice's synthesized netlist ties 1,024 pins to two constant nets (about
  200 and 700 loads each) after scan stitching. The placement stage's design
  repair then gives each load a tie cell of its own (its log counts 1,023 tie
  cells added), 1,024 tie cells of one load each in the routed slice, about 7,430 um2 of tie cells. Tie cells of
  eight loads each would take 128 (about 930 um2).
- The top's constant nets after scan stitching: 38 tie cells, one with 2,318
  loads (the reset pins of flip-flops without a reset), 36 with one load and
  one with none. Placement repair buffers the large one as a tree:
  ``make repair-cells`` on this run's routed top lists ``_2270_ from
  _2546_/L_HI: wide net, 2318 sinks, 1171 um; 389 rebuffer`` (release 1.1:
  394). At eight loads a tie it would take about 290 tie cells.
- Eight tie cells in the routed top drive only an antenna diode, as in
  release 1.1 (``no sink: 8`` antenna diodes in ``make repair-cells``). Cause,
  read from the stage logs: the placement stage's repair gives each slice
  input that is tied (``slice_id``) a tie cell of its own beside the slice
  (eight added, by the placement log; cells named after the slice, such as
  ``u_slice0_9366``). The routing stage then puts an antenna diode beside each
  slice input, on that tie's net, and its own design repair splits those eight
  nets once more (eight more tie cells added, by the routing log):
  the slice pin moves to a new tie cell and the old one keeps the diode
  alone. A remedy, not yet made: give the constant nets their tie cells in the
  placement stage and hold them (nets and tie cells ``dont_touch``), so that
  no later repair splits or buffers them.

Repair cells of this run's routed top by class (``make repair-cells``):
4,680 rebuffer and 351 fanout cells on wide nets, 8 and 0 on scan links, 20
and 5 on bundles, 59 on block edges, 514 and 134 across bands, 570 and 148
between units, 1,753 and 504 inside one unit; 1,973 hold cells; 1,192 antenna
diodes, 8 with no sink. The report has no class for constant nets yet; the
tie-high tree above falls under wide nets.

Run ``ties-local-0``: local tie cells after the timing-driven placement, stopped
-------------------------------------------------------------------------------

The first try made the local tie cells after the timing-driven placement. By
then the placer's own repair had already buffered the slice's two constant
nets, so the tie cells found at most seven loads each (four tie cells in all),
and the hold kept the repair buffers on the constant nets. The slice was read
at placement and the run was not used further; the tie cells were moved ahead
of the timing-driven placement for ``ties-local-1``.

Run ``ties-local-1``: local tie cells, one trial, switched off
---------------------------------------------------------------

Its first pass stopped in the top's routing stage: the diode beside a tied
slice input could not be connected to a held net. The routing stage now lifts
the hold for that one connection and sets it back; the figures below are from
the pass after that mend.

The placement stage gave every constant net tie cells beside its loads (groups
of at most eight loads whose box spans at most 50 um of half perimeter, made
by halving along the longer side), held the new nets and tie cells
``dont_touch``, and let the routing stage lift that hold for the one
connection of each antenna diode. Made ahead of the timing-driven placement:
made after it, in a first try, the placer's own repair had already buffered
the slice's constant nets, and the hold then kept those buffers. ``make
layout`` in the working checkout on ``2f8d6c8`` with that change; the flow's
own reports, against run ``fold-baseline``:

==========================================  =================  ================
Figure                                      fold-baseline      ties-local-1
==========================================  =================  ================
Slice tie cells (loads each)                1,024 (1)          196 (2 to 6)
Top tie cells (largest load)                33 (8)             622 (5)
Tie cells driving only a diode (top)        8                  0
Top tie-high tree (rebuffer cells)          389                none
Top setup WNS at placement                  -0.056 ns          -3.985 ns
Top setup / hold WNS routed                 +0.435 / +0.141    +0.583 / +0.141
Slice setup / hold WNS routed               +0.082 / +0.096    +0.096 / +0.071
Top design area (flow, with the slices)     6,627,343 um2      6,743,658 um2
Slice design area (flow, with the SRAMs)    856,771 um2        866,231 um2
Top rebuffer / hold cells                   7,604 / 1,973      9,439 / 2,613
Router violations                           0                  0
==========================================  =================  ================

The tie findings are gone, but the top missed setup by 3.985 ns at placement,
on a path from ``u_slice1/sts_saturate`` to ``u_regs.saturations[4]`` through
a string of slew buffers, and the repair that closed it grew the top by about
116,000 um2 and the slice by about 9,500 um2 in the flow's area report. The
cause was not found in this work: the paths were read at placement only, and
no congestion map or picture was compared. The change stays in the scripts
switched off (``tie_localize 0`` in ``flow/layout/kit.tcl``); with it off, both
levels' routed DEFs equal byte for byte those that CI built from ``5349406``. Neither layout was signed off.

Release 1.2 built from its tag
------------------------------

Run ``v1.2-from-tag``: a clone at ``v1.2`` with ``build/`` empty, ``make layout
layout-views eco-layout eco-layout-views`` (layout only; no sign-off). It
finished, and its routed top (release 1.1's layout) showed the same eight tie
cells driving only a diode and the same tie-high tree, which led to the causes
above.

CI on ``5349406``, sign-off verdicts
------------------------------------

Sign-off's own verdict lines from that CI run (``.ci/run`` in a clean clone
with an empty HOME, 25 passed, 0 failed). CI runs only parts of sign-off, so
each verdict is PARTIAL by design; no full sign-off of release 1.3 was run::

  function, lualaba_vrs:  PASS design 14 of 14, bench 20 of 20, coverage 3 of 3, mutants 2 of 2
  SIGNOFF PARTIAL lualaba_vrs (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, ...
  function, vrs_slice:    PASS design 14 of 14, bench 14 of 14, coverage 3 of 3, mutants 2 of 2
  SIGNOFF PARTIAL vrs_slice (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, rtl, ...
  early, lualaba_vrs:     PASS constrained 19 of 19, exceptions 3 of 3, sdc 27 of 27
  early, vrs_slice:       PASS exceptions 3 of 3, constrained 19 of 19, sdc 22 of 22

Spare grid, worked from the band outlines (not yet built)
---------------------------------------------------------

Worked by hand from the top's band fences in the scan-stitched DEF and the
slice's SRAM places; no layout has spare groups yet. A group on a grid point at
the centre of a cell of the grid serves the cell's corners at half its
diagonal, so a band W x H split nx by ny needs
sqrt((W/2nx)^2 + (H/2ny)^2) <= 180 um (200 um less about 20 um for the
group's own spread):

=================  ======================  =======  ======
Area               W x H (um)              nx x ny  groups
=================  ======================  =======  ======
West band          485 x 2,302             2 x 9    18
East band          133 x 2,111             1 x 7    7
North band         1,019 x 191             4 x 1    4
Northeast band     1,924 x 191             7 x 1    7
Slice logic rows   2,796 x 250             11 x 1   11
=================  ======================  =======  ======

By the kit's slow Liberty a group is 301 um2: two sdfrbpq_1 (127.0), one
slgcp_1 (30.8), two nand2_1 and two nor2_1 (29.0), two inv_1 (10.9), mux2_1
(18.1), a22oi_1 (10.8), o21ai_1 (9.1), xor2_1 (14.5), buf_4 (14.5) and five
tie cells (36.3). Its 36 inputs fit five tie cells at eight loads at most only
if the tie-high cell takes eight (the two resets and six other inputs) and the
four tie-low cells seven each. The top would take 36 groups (about 10,840
um2), the slice 11 (about 3,310 um2).

Not done in this work
---------------------

The spare groups, local tie cells that keep the layout's area and timing, the
stray tie remedy in a released layout, the hold margin of
0.12 ns, the gate-lead attempt, the new checks, the spare map, the
specification and integration sections, the design review rows, sign-off of
release 1.3 and its release run. CI at ``5349406`` is recorded in
``runs.csv``.
