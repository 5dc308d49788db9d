===================================================
Release 1.1 closure: routed ECO, clock leaves, Gray
===================================================

This record follows ``release-1.1-work``. It covers the runs that took the
gated top from its first sign-off (``SIGNOFF FAIL lualaba_vrs: 25 passed``)
to a pass. Each fix below went into the next layout run together with the
others that were known by then.

Removal and hold: a routed timing ECO stage
===========================================

Shift-mode hold had been repaired only at the scan clock stage, on
placement estimates. On the routed top of ``520f804``, timed with the flow's
extraction and the shift constraints, 8 endpoints at fast and 6 at slow
missed hold: the ports' resets into the lanes' elastic buffer reset
synchronizers (``core_rst_n``, -0.062 ns at slow) and ``rx_data0`` into
lane 0's port registers (-0.034 ns). They all end in a lane tree, which the
scan clock reaches about 0.3 ns after the core registers whose mean arrival
the tester's budgets follow. The functional hold on the same layout was
+0.052 ns at fast, with no endpoint under 0.05 ns.

``flow/layout/eco.tcl`` is a stage of its own, run once with the shift
constraints (``9_eco_shift``) and once with the functional ones
(``9_eco``). It extracts the routed layout, and where a hold check lies
under its margin it calls the router's routed repair, which buffers or
sizes, routes the touched nets around the routed ones, extracts again and
keeps a round only where it gains. Margins: 0.1 ns in shift mode and
0.05 ns in functional mode at the top, 0.03 ns in the slice. A trial at
0.15 ns in shift mode took 2,694 cells, most of them on scan links that
toggle in functional mode too, and was not kept.

Clock slew at the lockup latches and behind the gates
=====================================================

A sign-off ``--only clocks`` run of the layout of ``520f804`` gave
``slew/func/typ: 357.44 ps (at most 150), scan_lockup_6_28/GATE_N; 24 of
11229 pins over``. The pins over the limit were on four nets:

=====================================================  =====  ==========  ==================
Clock net                                              Loads  Half-perim  Driver
=====================================================  =====  ==========  ==================
``u_weight_g_header_3__u_gate_u_cell_leaf10506``       8      958.7 um    ``sg13g2_buf_4``
``u_normalizer_g_lane_3__g_entry_11__..._leaf10315``   7      984.4 um    ``sg13g2_buf_4``
``u_normalizer_u_output_gate_u_cell_copy1_leaf10592``  8      1,258.7 um  ``sg13g2_buf_4``
``u_regs._0013_``                                      8      152.8 um    ``sg13g2_slgcp_1``
=====================================================  =====  ==========  ==================

Each of the first three held a scan lockup latch far from the other loads.
Stitching fixes a lockup latch beside its launch register after the first
placement, and the second placement moved the registers on; the latch takes
that register's clock. The placement stage now stands each such latch beside
its launch register again (12 latches; the 24 behind the slices' scan
outputs keep their place). The fourth net is a clock gate, which comes in one
size, driving eight registers itself: a gate now drives at most four.

The next run (``--only clocks,slack``) left one pin over,
``g_lane[1].u_buffer.g_entry[9].entry[3]`` at 150.23 ps, on a leaf of seven
registers 799 um apart. Leaves are now split where their registers spread
over more than 300 um of half perimeter. That run passed ``clocks`` and
``slack``. The full run then failed only ``electrical``:
``u_unpack.u_group_gate.u_cell/GCLK`` drove 11 leaves against the fanout
limit of 8, because the span split made more leaves than the copies had
been sized for. Gates are now copied by their number of leaves, eight
leaves a copy.

Gray bus spread
===============

With those fixes sign-off passed (``SIGNOFF PASS lualaba_vrs: 30 passed``,
layout of ``b29ccef``), but the project's Gray bus report failed lane 2's
bus from the core into the lane::

   2     core to rx  5     2.389       0.991       0.932        0.388        3.5 / 0.8  FAIL

The shift ECO had buffered four of its five bits for hold, and the fifth
arrived 0.8 ns earlier at slow. Before the ECO those bits had 0.014 to
0.08 ns of shift hold at fast, and -0.040 ns at slow in lane 3, for the
same reason as above: the lane trees take the scan clock later than the
core. The scan clock stage now puts one ``sg13g2_dlygate4sd1_1`` ahead of
every bit of the four buses from the core into the lanes (20 cells), so that
the bits stay alike and the ECO finds them above its margin.

Equivalence with release 1.0
============================

The proof of the current RTL (through its synthesized netlist) against
release 1.0 at the top had ended in a difference. Its counterexample, asked
for as a waveform, holds all resets for three ticks of every clock and
differs three ticks after them at ``u_slice0.bc_step_depth[0]``:
``u_deskew.u_set_gate``, open while the reset is asserted, passes the clock
edge on which the synchronized reset ends, and the proof let
``u_deskew.set_data`` load on that edge, where release 1.0's enable holds
it. In the layout the clear ends a clock-to-output delay after that edge, and
sign-off's removal checks keep it over the edge. The comparisons with
another release now hold that an edge does not count where a clear ends on
it (see ``tools/equiv.sh``). The jobs that were tried at the top:

===================================================  ==========================================
Job (top, release 1.0 against 1.1)                   Result
===================================================  ==========================================
both from the resets, 900 s                          difference at ``u_deskew.u_set_gate``
the same, library gates read as enables              difference, same point
the same, unreset registers chosen after the reset   difference, same point
any power-up, edges at a clear's end not counted     no answer (exit 2) after 722 s
from the resets, edges not counted, 900 s            no answer (exit 2) after 785 s
from the resets, edges not counted, 2,400 s          no answer (exit 2) after 1,830 s
``make equiv-release-top`` as committed, 900 s       no answer (exit 2) after 719 s
===================================================  ==========================================

The proof at the top stays undecided, so ``make trace-release`` (the ports
of both RTLs compared cycle by cycle in all 12 runs of the locked bench)
stands in for it, as before. The slice's comparison with release 1.0 is
equal with the same setting.

The routed top against its own RTL gave no answer from any power-up (exit 2
after 532 s; the proof asked for the reset). With the ports' resets named it
is equal (187 s on the layout of ``b29ccef``, 279 s in run
``release-1.1``); the slice's proof needs no reset.

Pins at release 1.0's places
============================

``make handoff-checks`` passed the top's abstract against release 1.0 on
outline, names, directions, layers and sides, but noted that 360 pins had
moved along their edges, ``rx_data0[5]`` by 1,624.56 um: the pin placer
followed the gated netlist. The floorplan now places all 363 signal pins
from the summary of release 1.0's abstract, and the check fails on any pin
that moved along its edge (its bad case moves ``stage_pos[1]`` by 10 um).
The check passes on the new abstract with every place as released.

With the held pins the project's clock report failed lane 3: insertion
2.887 ns at slow against 2.7. Lane 3's clock mux stood beside its pin,
550 um from the lane's registers, and standing the lane muxes amid their
sinks left 2.773 ns. The cause was one register, lane 3's
``g_entry[8].entry[34]``, 1,400 um from its gate's other registers,
pulled by its scan neighbours; the tree builder had delayed the rest of the
tree by a chain of single buffers to balance its leaf (the tree builder
warned that the tree reached a clock gate 1,953 ps before its last
register). The tree stage
now brings back every register that lies more than 600 um from the median of
its gate's registers (178 registers); lane 3's insertion fell to 1.870 ns.

Layouts of this work
====================

=========================================  ==========  =========  =========  ==================================
Layout (commit of the flow)                Setup (ns)  Hold (ns)  ECO cells  Sign-off of the top
=========================================  ==========  =========  =========  ==================================
ECO, lockups beside launch (``84595b7``)   +0.537      +0.144     1,290      ``clocks``, ``slack`` passed alone
Leaves split by span                       +0.444      +0.133     479        FAIL: ``electrical`` (fanout 11)
Copies by leaves (``b29ccef``)             +0.374      +0.142     494        PASS, 30 passed (recorded)
Gray cells, held (``07b4341``)             +0.474      +0.142     499        PASS, 31 passed
Pins held (``02495b9``)                    +0.428      +0.135     944        PASS, 31 passed; lane 3 failed the
                                                                             project's clock report
Strays back, lane muxes (``96e2ae6``)      +0.606      +0.131     950        PASS after ``--record`` (run ``release-1.1``)
=========================================  ==========  =========  =========  ==================================

Setup and hold are the flow's own final figures (slow and fast); ECO cells
are those that the shift ECO added (the functional ECO added none).
