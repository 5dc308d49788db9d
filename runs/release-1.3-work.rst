Release 1.3 work: the fold, local tie cells, spare groups and the gate-lead attempt
===================================================================================

Release 1.3 is a base-layer revision: spare groups at both levels, local tie
cells, release 1.2's phase offset folded into the RTL, and a hold margin of
0.12 ns in the routed timing ECO. This record holds the runs that led to the
release layout; the release run itself is in ``runs/release-1.3.rst``.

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
----------------------------------------------------------------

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
--------------------------------------------------------------------------------

The first try made the local tie cells after the timing-driven placement. By
then the placer's own repair had already buffered the slice's two constant
nets, so the tie cells found at most seven loads each (four tie cells in all),
and the hold kept the repair buffers on the constant nets. The slice was read
at placement and the run was not used further; the tie cells were moved ahead
of the timing-driven placement for ``ties-local-1``.

Run ``ties-local-1``: local tie cells, one trial, switched off
--------------------------------------------------------------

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

Local tie cells after the timing-driven placement (run ``spares-1``)
--------------------------------------------------------------------

Read at placement, the trial ``ties-local-0`` had shown why tie cells made
after the timing-driven placement kept a tree: that placement's own repair
leaves buffers and pairs of inverters (named ``rebuffer``) on the constant
nets. The placement stage now takes those repeaters out once the fences are
down, moves the loads behind an odd number of inverters to a tie cell of the
other kind, and only then makes the local tie cells. The timing-driven
placement runs as in release 1.1, and the top's setup at placement was
-0.337 ns against ``ties-local-1``'s -3.985 ns (release 1.1's flow on the
folded RTL: -0.056 ns). The same commit made the spare groups
and set the routed ECO's hold margin to 0.12 ns in both modes at both levels.

``make layout`` on ``eb67edf``; the flow's own reports and a count of the
routed DEFs by cell name and the kit's LEF sizes:

==========================================  ==============  ==============
Figure                                      vrs_slice       lualaba_vrs
==========================================  ==============  ==============
Repeaters on constant nets taken out        284             403
Local tie cells (largest load)              196 (6)         615 (5)
Spare groups, cells, area                   12, 228,        36, 684,
                                            3,614.3 um2     10,842.9 um2
Setup WNS at placement                      -0.244 ns       -0.337 ns
Setup / hold WNS routed                     +0.083 /        +0.625 /
                                            +0.146 ns       +0.148 ns
Cells added by the shift ECO (0.12 ns)      763             805
Cell area, standard cells                   272,605 um2     1,164,222 um2
Tie cells driving only a diode              0               0
==========================================  ==============  ==============

Sign-off of this layout stopped at its netlist: a spare tie net had the name
of its tie cell, and the sign-off's netlist reader refused a cell and a wire
of the same name, so the structure, crossings, equivalence and RTL checks
gave errors at both levels. The tie nets now end in ``_net``.

Run ``spares-2``: own tie net names, ties within 100 um
-------------------------------------------------------

``make layout`` on ``edd270c``: the tie nets renamed, and the local tie cells
at the centre of their loads' box, up to 100 um of half perimeter (the
derivation in the specification, *Tie cells*, allows 50 um from the tie to a
load). Tie cells fell to 168 in the slice and 591 in the top; routed setup
and hold +0.121 / +0.152 ns in the slice and +0.268 / +0.150 ns in the top;
cell area 274,223 and 1,165,055 um2.

Both levels were signed off from a copy of this build, in parallel:

- ``SIGNOFF PASS vrs_slice: 30 passed`` (``signoff run signoff/vrs_slice.toml
  -j 4``), with the spare groups in the netlist, the equivalence proof and
  every electrical check;
- the top failed two items. Its LVS gave an error on the slice, ``nothing
  shows that this macro is clean``, because the slice's sign-off had not
  finished when the top's LVS ran; ``make signoff`` signs the slice off
  first. Its electrical check failed ``capacitance/func/slow_1p08V_125C`` and
  the same in shift: ``input9207/X 333 fF (at most 300)``. That port buffer
  (``sg13g2_buf_1``) drives a scan input's 1,639 um route to the first
  flip-flop of its chain; the flow's own limit report showed no violation.
  The release layout's longest port-buffer route is 939 um (a count of the
  routed DEF), so its figure is left to the release run.

The new floorplan and scan check failed this layout's spacing test: four
functional cells (``_2544_`` and three flip-flops of lane 1's divider) stood
in the channels between the slices, over 200 um from every group. At the
scan-stitched stage they stood in the west and east bands. Detailed placement
had legalized the spare groups together with the design, and a group dropped
on a full patch of the east band pushed those cells up to 300 um into the
channel rows.

Run ``spares-3``: groups legalized into free sites (the release layout)
-----------------------------------------------------------------------

``make layout`` on ``3e46aca``: the placement stage legalizes the design
first, holds it, and then legalizes the groups into the free sites about
their grid points. No functional cell stands in a channel, and the check
passes at placement and routed (the farthest cell 175.0 um from a group at
placement in the top, 151.9 um in the slice). The flow reads setup -5.877 ns
at placement in the top, on the reset recovery paths through the reset tree
with ideal clocks (``spares-2``: -1.900 ns on the same paths), and the clock
tree and routing stages repair them: routed setup / hold +0.476 / +0.139 ns
in the top and +0.082 / +0.154 ns in the slice, cell area 1,161,454 and
270,353 um2. This layout is the one that ``make signoff`` rebuilds from a
clean clone for the release (its routed DEFs equal the working build's byte
for byte).

Gate-lead attempt (run ``gate-lead-1``)
---------------------------------------

The plan asks a gate's lead over its registers of about 0.3 ns at slow, each
gate copy driving one leaf buffer beside it. One attempt: ``gate_leaves 1``
in ``flow/layout/settings_lualaba_vrs.tcl`` on ``edd270c`` (a worktree with
its own build), ``make layout-top layout-views clock-report`` and sign-off's
power check alone (``--only power``, not a sign-off). Against ``spares-2``,
the same scripts with ``gate_leaves 2``:

===========================================  ==============  ==============
Figure                                       spares-2        gate-lead-1
===========================================  ==============  ==============
Clock gates and copies (copies)              489 (307)       902 (720)
Leaf buffers                                 904             895
Lead at slow, min / median / max             0.325 / 0.460   0.237 / 0.346
                                             / 0.654 ns      / 0.398 ns
Lead at fast, min / median / max             0.136 / 0.184   0.099 / 0.145
                                             / 0.250 ns      / 0.163 ns
core_clk skew over the block, slow           0.343 ns        0.251 ns
Top's own power, of which clock tree         54.77 mW,       57.43 mW,
                                             13.72 mW        16.27 mW
Top cell area (goal 1,170,000 um2)           1,165,055 um2   1,179,404 um2
Routed setup / hold (flow)                   +0.268 /        +0.608 /
                                             +0.150 ns       +0.139 ns
===========================================  ==============  ==============

The power figures are sign-off's power check on the workload run at the
typical corner, the top's own cells alone (in both runs the slices' power was
not yet signed off and counts zero): from the sign-off of ``spares-2`` and
from ``--only power`` on ``gate-lead-1``. The lead comes near 0.3 ns (median
0.346 ns) and the skew falls, for 2.66 mW more (2.55 mW of it in the clock
tree), which the block's 170 mW would hold (release layout 165.04 mW), but
the top takes 14,349 um2 more cells and misses its area goal by 9,404 um2,
so the attempt is not kept and ``gate_leaves`` stays 2. The median is taken over the
gates, of each gate's latest register (the clock report's own definition).

Not done in this work
---------------------

The gate lead of about 0.3 ns (one attempt, above, not kept for its area).
