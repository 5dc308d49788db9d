=========================================
Release 1.1 work: clock gating at the top
=========================================

The top's register groups were gated and the layout flow was changed for the
gates. This record covers the runs of that work up to the first sign-off of
the gated top. Release 1.1 is not tagged: its clean ``make signoff``, the
hand-off run and the release runs were not made.

Power of release 1.0
====================

``make power-breakdown`` on the release run's per-instance report (typical
corner, ``workload``) gives the top's own cells 75.76 mW: 51.43 sequential,
16.47 clock tree and 7.86 combinational, and the slices 110.96 mW. The
normalizer took 32.00 mW and the weight unit 23.71 mW. 5,145 ``core_clk``
flip-flops held their value through an enable multiplexer, 29.05 mW.

Trial power before placement
============================

``make power-trial`` simulates the locked bench's ``workload`` run on the
synthesized netlist, swaps in the scan flip-flops, times power at the typical
corner and adds the clock trees at release 1.0's power per sink, weighted by
each gate's open share. Calibrated on release 1.0's netlist it gives
186.6 mW against sign-off's 186.7 mW (``runs/power-trial-calibration.rst``).
On the gated netlist of commit ``09c0dbb`` (177 gates) it gave::

   top's own cells 51.940 mW, slices 110.964 mW
   trial power: estimate 162.9 mW for build/lualaba_vrs/synth.v

A sign-off power check alone on the routed layout of that netlist
(``--only power``, without the slices' power) gave 53.8 mW for the top's
cells, which confirms the trial within 2 mW.

Layouts
=======

===============================================  =====  ==========  =========  ==========  ===============
Layout                                           Gates  Setup (ns)  Hold (ns)  Hold cells  Cell area (um2)
===============================================  =====  ==========  =========  ==========  ===============
Release 1.0 (``9e5af12``)                        64     +0.846      +0.082     2,775       1,212,299
All units gated, one leaf level (``fbb8aa3``)    173    +0.533      +0.050     2,268       1,146,673
Scan chains kept by gate (``09c0dbb``)           173    +0.281      -0.006     1,893       1,138,096
Gate copies, shift margin 0.05 ns (``3ea4747``)  194    +0.588      +0.042     1,791       1,133,446
Shift margin 0.15 ns again (sign-off run)        194    +0.446      +0.053     2,094       1,135,614
===============================================  =====  ==========  =========  ==========  ===============

Setup and hold are the router's own final figures at the slow and fast
corners; cell area is the placed standard cells (design area less the four
slices' 5,558,058 um2). Gates count the copies made in layout.

The tree builder first built each gate's branch three or four buffers deep,
and a gate led its registers by 0.6 to 0.9 ns. With one leaf level of its own
and the trees built on the clock roots, the lane gates' lead fell to 0.43 to
0.48 ns at slow on the release 1.0 netlist. The slot gate of the weight unit
then drove 26 leaf buffers through the one gate size there is and led its
registers by 2.7 ns, so gates of more than 64 registers are now copied in
layout (13 copies).

The shift hold margin of 0.05 ns cut the shift hold buffers from 2,566 to 136
on the release 1.0 netlist with flat shift hold at fast +0.058 ns, but on the
gated netlist the flat timing found the paths from the core's read pointers
into the lanes' synchronizers 0.112 ns short at fast in shift mode::

   shift  fast  17.411  -0.112  0/14  ...  FAIL

The margin went back to 0.15 ns. Most hold buffers now sit on functional
paths between the branches of different clock gates (u_weight 267,
u_normalizer 112, the slices' records into the normalizer 160), not on scan
links. They are not removed yet.

Equivalence with release 1.0
============================

``make equiv-release`` proves the synthesized netlist of the current RTL
equal to the current RTL at both levels, and to the release 1.0 RTL at the
slice. At the top the proof against release 1.0 ends NOT-EQUIVALENT (exit 1)
at ``09c0dbb`` and at ``4d23806``, with every suspect a clock gate and the
registers behind it (``u_sweep.u_increment_gate``, ``u_deskew.u_set_gate``).
The proof lets both designs power up in any state. A gate's latch that
powers up open loads its group at the first edge, which the release 1.0 RTL
cannot do, and this is the likely reason; it was not shown. In its place,
``make trace-release`` compared the top's ports cycle by cycle with release
1.0 in all 12 runs of the locked bench, which include a core reset and each
lane's reset in mid-traffic, flushes and ``vox_ready`` held low for up to
754 cycles::

   port traces: PASS, 12 runs with the same ports in every cycle

Sign-off of the gated top
=========================

The slice's layout is release 1.0's, and sign-off passed it twice, the
second time on the GDS that the last layout run wrote again, in a folder of
its own::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: power_mw=27.741 cell_area_um2=2.7347e+05 die_area_um2=1.3895e+06

The top, on the layout of ``eb2ca59``::

   FAIL  slack   removal/shift/slow: -0.12398 ns, rx_rst_n2 to g_lane[2].u_rx_reset_sync.stage2/RESET_B
                 hold/func/fast: -0.014385 ns, u_unpack.px_x[1]/Q to u_weight.delay[1][100]/SCD
   FAIL  clocks  slew/func/typ: 637.92 ps (at most 150), scan_lockup_7_32/GATE_N; 22 of 11229 pins over
   FAIL  levels  vrs_slice: no run of its own has judged this GDS
   FAIL  goals   die_area_um2/min: 7.9492e+06 (at least 8e+06)
   SIGNOFF FAIL lualaba_vrs (not signed off): 25 passed; failed: lvs, slack, clocks, levels, goals, record

The power check passed with ``power_mw=52.334`` for the top's own cells, the
slices not counted because no run of the slice had judged its GDS in the
top's view; with release 1.0's 27.74 mW a slice the block is about
163.3 mW. The cell area is 1,135,600 um2. The die miss comes from the
floorplan, which still sizes the bands from the synthesized area; gating
shrank it, and the outline must be held at release 1.0's instead. The flat
timing of the same layout::

   func   slow    0.249   0.210  0/0  gating 0.249/0.778
   shift  fast   17.373  -0.156  0/4  gating 27.846/0.264

No ECO stage was written, and the layout was not run again.

Not run in this work: a clean ``make signoff``, ``make handoff
handoff-checks`` on the gated layouts, ``signoff run --release``, CI.
