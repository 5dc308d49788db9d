===============
Power estimates
===============

The block's power is signed off at the typical corner (1.20 V, 25 C) on the
testbench's ``workload`` run, with the activity of that run. Release 1.0 gives
186.7 mW: 27.74 mW in each slice and 75.8 mW in the top's own cells. Three
make targets show you where the top's power goes and what a netlist will draw
before it is placed.

================================  ==================================================  ========
Target                            Result                                              Time
================================  ==================================================  ========
``make power-breakdown``          The sign-off power by unit, kind and register       11 s
                                  group, in ``build/power/breakdown``
``make power-trial``              Trial power of ``POWER_NETLIST`` before placement,  7 min
                                  in ``build/power/trial``
``make clock-gates``              Enable duty and flip-flops of every clock gate,     20 s
                                  in ``build/power/clock_gates.tsv``
================================  ==================================================  ========

The trial takes about 6 minutes to simulate the netlist and under a minute for
the rest. A second trial of the same netlist reuses the simulation.


Breakdown of a sign-off report
==============================

``make power-breakdown`` reads the per-instance table of the top's sign-off
power check (``build/signoff/lualaba_vrs/power/instances.tsv``), the routed
netlist ``build/lualaba_vrs/layout/final.v`` and the figures of the same
run's ``report.json``. Each cell gets the kind that sign-off gives it:

- sequential: flip-flops and latches;
- clock: every other cell with an output on a net of ``core_clk`` or a lane
  clock (tree buffers, clock gates, clock muxes);
- macro: the slices, each counted with the power of its own sign-off run;
- combinational: the rest.

A cell's unit is the top's instance at the head of its name, with the four
lanes of a generate block taken together (``g_lane[*].u_buffer``). Cells
that the layout adds (tree, repair, hold, fanout and antenna cells, lockup
latches) carry no unit in their names. Each is spread over the units of the
registers and pins that it drives, through other added cells, in proportion
to their number. A cell that drives only ports is spread over the units that
drive it. The slices' rows therefore hold the top's cells that serve them,
besides the macro power.

The sums by kind must be within 1% of the report's ``sequential_power_mw``,
``clock_power_mw``, ``combinational_power_mw``, ``macro_power_mw`` and
``power_mw``, or the target fails. ``make power-breakdown-bad`` shows it
failing on a table whose normalizer cells lost their power.

``registers.tsv`` lists each RTL register with its bit and entry indices
taken off:

===============  =============================================================
Column           Contents
===============  =============================================================
``register``     RTL name, such as ``u_normalizer.g_lane[0].storage``
``unit``         The unit it belongs to
``clock``        The clock at its flip-flops' clock pins
``flops``        Flip-flops of the register
``with enable``  Those that synthesis built with an enable multiplexer
                 (``$_DFFE`` in the name)
``flops mW``     The flip-flops' own power
``uW each``      The same, by flip-flop
``tree mW``      The share of the clock tree's power that its flip-flops draw,
                 each tree cell spread evenly over the sinks it drives
===============  =============================================================

Release 1.0 breaks down as follows (mW):

==========================  ==========  =====  =============  =======
Unit                        Sequential  Clock  Combinational  Total
==========================  ==========  =====  =============  =======
``u_normalizer``            21.94       6.78   3.28           32.00
``u_weight``                17.07       5.35   1.30           23.71
``g_lane[*].u_buffer``      3.15        0.90   0.59           4.63
``g_lane[*].u_lane_rx``     1.75        0.75   1.03           3.53
``u_regs``                  2.45        0.84   0.03           3.31
``u_unpack``                2.03        0.53   0.73           3.30
``u_sweep``                 1.82        0.60   0.67           3.09
``u_deskew``                0.90        0.29   0.17           1.35
Four slices, top cells      0.17        0.19   0.03           0.39
Other units                 0.17        0.25   0.04           0.45
All top cells               51.43       16.47  7.86           75.76
==========================  ==========  =====  =============  =======


Trial power before placement
============================

``make power-trial`` estimates a netlist that has no layout yet, by default
the synthesized top ``build/lualaba_vrs/synth.v``. Set ``POWER_NETLIST`` for
another one. It runs these steps:

#. The testbench's ``workload`` run simulates the netlist, with the slices'
   RTL, and records the toggles and high time of every net
   (``build/power/netlist/workload.saif``). A netlist that fails the bench
   stops the trial.
#. Every flip-flop is swapped for its scan twin, as the layout will swap it,
   with its scan data pin on the flip-flop before it by name in its clock
   domain (``scripts/scan_twins.py``). A scan twin draws 19% less at its
   clock pin than the plain flip-flop but more at its scan data pin, so
   without the swap a gated register looks less than half as costly as it
   is.
#. The timer reads the netlist at the typical corner with no wires and every
   output pin annotated from the simulation (``flow/scripts/trial_power.tcl``).
   It defines no clocks, because with clocks defined it ignored the
   simulation's activity on the clock nets. The clock
   nets get the mean clock pin slew of release 1.0's routed trees, and nets
   of more than 16 loads get its mean data pin slew, because unbuffered they
   reach slews of many nanoseconds.
#. The clock trees that the layout will build are estimated from release
   1.0's trees by clock sink. A sink on a free-running tree counts 1, and a
   flip-flop behind a gate counts the share of its clock's cycles in which
   the gate passes a pulse. A gate's own clock pin counts 1. The switching
   power of the clock muxes and gates before placement is left out, since
   there they drive the whole tree, whose power the estimate holds.
#. The sequential and combinational power are scaled by the factors of the
   calibration, and each slice counts with the power of its own sign-off run.

The figure printed last is the trial estimate. ``units.tsv`` in the work
folder holds it by unit and kind.

Calibration
-----------

The slews, the tree power by sink and the factors are kept in
``flow/power/calibration.json``, which ``make power-calibration`` writes from
release 1.0. That target needs release 1.0's synthesized and routed netlists,
the routed top's typical parasitics (``lualaba_vrs_typ.spef``) and both
levels' sign-off reports in ``build/``. Run on release 1.0's synthesized
netlist, the trial compares with that release's sign-off as follows (mW):

=============  =========  ==================  =======  ======
Kind           Sign-off   Before calibration  Change   Factor
=============  =========  ==================  =======  ======
Sequential     51.43      50.06               -2.7%    1.028
Clock          16.47      16.39               -0.5%    1.000
Combinational  7.86       4.69                -40.3%   1.674
Top cells      75.76      71.14               -6.1%
=============  =========  ==================  =======  ======

The combinational power before placement lacks the wires and the 2.86 mW of
repair, hold, fanout and port buffers that the layout adds. Its factor holds
them at the share they had in release 1.0. Each unit's trial power is within
9% of its share of the sign-off figure, and the elastic buffers, whose
registers sit behind clock gates, within 1%.

============  =======================  ====================
Clock         Tree power by sink (uW)  Sinks in release 1.0
============  =======================  ====================
``core_clk``  1.863                    8,147
``rx_clk0``   1.237                    211, and 576 gated
``rx_clk1``   1.229                    211, and 576 gated
``rx_clk2``   1.166                    211, and 576 gated
``rx_clk3``   1.467                    212, and 576 gated
============  =======================  ====================

Note these limits of the estimate:

- The tree estimate counts a register behind a gate as if a tree buffer
  drove it at the gate's duty. A gate that drives its register itself saves
  that too, so the estimate errs high there.
- The combinational factor assumes that the layout adds repair cells in the
  same share as in release 1.0. Removing repair cells lowers the real figure.
- As at sign-off, the simulation has no cell delays, so glitches draw no
  power.


Clock gate duty
===============

``make clock-gates`` runs the RTL in the ``workload`` run
(``build/power/rtl/workload.saif``) and reads the synthesized netlist
``POWER_NETLIST`` for the gates and their flip-flops. Each
``vrs_clock_gate`` holds one gate cell, ``u_cell``. For each gate the report
gives its clock, the flip-flops it drives, the share of the run in which its
enable is high, and the share of its clock's cycles in which it passes a
pulse. Gates inside the slices are left out, since the top's netlist holds
the slices as black boxes.

Synthesize the top again (``make synth-top``) after the RTL changes, before
you run the report. It fails when a gate of the run is missing from the
netlist, when the run has no clock pins of a gate of the netlist, or when the
netlist has no gate. ``make clock-gates-bad`` shows it failing on a netlist
with one gate renamed.

In release 1.0 the 64 gates are those of the elastic buffers' entries, 16 a
lane with 36 flip-flops each. Each is open in 5.1% of its lane clock's
cycles.
