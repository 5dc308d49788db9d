First routed top
================

This run takes ``lualaba_vrs`` from the synthesized netlist of commit
``b341e0a`` to GDS, on the abstract and timing models of the routed slice of
the same run, with the layout scripts of the working tree that follows that
commit. You repeat it with::

   make -o build/vrs_slice/synth.v -o build/lualaba_vrs/synth.v layout
   signoff run signoff/lualaba_vrs.toml --early build/lualaba_vrs/layout/6_place.def
   signoff run signoff/lualaba_vrs.toml --only slack,electrical,clocks

The top routes with no router violation and meets setup and hold in both
modes at every corner. It takes about 60 s from floorplan to GDS on 4 threads,
after the slice.

Results by stage
----------------

Setup is at the slow corner and hold at the fast one. The shift stage gives
hold in shift mode, all other rows the functional mode. Area and cells count
the top's own cells, without the four slices (5,487,326 um2) and without fill.
Overflow counts the gcell edges over the capacity that the global router is
given, after the repairs at global route.

================ ========== ========= ========= ========= ===== ======== ========
Stage            WNS (ns)   TNS (ns)  Hold (ns) Overflow  DRC   Cells    Area um2
================ ========== ========= ========= ========= ===== ======== ========
Placement        0.311      0.000                               48,933   936,617
Clock tree       0.562      0.000     0.050                     50,680   968,064
Shift mode                            0.100                     50,735   969,383
Global route     0.484      0.000     0.057     6               52,830   983,087
Routed, final    0.657      0.000     0.075               0     52,830   983,087
================ ========== ========= ========= ========= ===== ======== ========

The die is 3548 x 2166 um. The route stage adds 1,226 antenna diodes beside
the slices' pins and the gates that the slices drive. Antenna repair on the
global routes then found 7 more nets and the detailed router 125, which it
cured with 140 jumpers. ``check_antennas`` found no violation at the end.

Clock trees
-----------

At the slow corner, with the late derate, the trees reach the registers as
follows. A slice's own registers sit 1.23 to 1.38 ns behind its clock pin, so
the slices' registers are clocked 2.27 to 2.42 ns after ``core_clk``, and all
registers of the block 2.19 to 2.42 ns after it, 0.23 ns apart. That sum of
the two levels is an estimate, not flat timing.

============ ============= ================ ============ =================
Clock        Registers     Arrival (ns)     Spread (ns)  Target
============ ============= ================ ============ =================
core_clk     6,100         2.19 to 2.40     0.21         5.1, skew 0.8
slice pins   4             1.035 to 1.041   0.006
rx_clk0      770           1.02 to 1.13     0.11         2.7, skew 0.5
rx_clk1      770           1.01 to 1.10     0.09         2.7, skew 0.5
rx_clk2      770           1.28 to 1.33     0.05         2.7, skew 0.5
rx_clk3      770           1.30 to 1.36     0.06         2.7, skew 0.5
============ ============= ================ ============ =================

In shift mode ``scan_clk`` reaches all 9,180 registers of the top through
the five clock muxes 2.62 to 2.71 ns after its pin, with placement estimates.
Sign-off reads a latency of 2.44 ns, a skew of 0.21 ns and a clock slew of
64 ps at the top's own registers. The flat figures across both levels remain
for the project's clock report.

What failed and what changed
----------------------------

The early check failed ``constrained`` on scan chains that start in a lane
clock::

   fail crossings/func: core_clk to rx_clk0: no bound on the paths to
     g_lane[0].u_buffer.g_entry[14].entry[21]$_DFF_P_/SCD

The scan inputs had an input delay on ``core_clk`` and a full false path,
which removed the crossing bound into the lane registers. In the functional
SDC they now have no clock and are bounded like the other asynchronous inputs
(``set_max_delay 3.5 -ignore_clock_latency`` with a hold false path), and the
configuration's functional port budget names ``scan_out*`` alone.

The first global route left 248 gcell edges over capacity, most of them on
Metal3 along the die's south edge under the bottom slice. The soft blockages
over the margins above and below the slice stack stopped 5 um short of the core
edge, and the placer filled the one row left there with logic of the west
band, up to 1.8 mm east of it. The blockages now reach the core edge. Lower
global-route adjustments on Metal2 and Metal3 (0.4 and 0.3, against the
slice's 0.65 and 0.5) then took most of the rest:

====================== ============= ================ ================
Change                 Placed WNS    Route demand     Overflow edges
====================== ============= ================ ================
Before                 0.056 ns      507,926          248
Margins blocked        0.636 ns      444,460          49
Adjustments lowered    0.637 ns      441,999          5
====================== ============= ================ ================

The 6 edges that remain lie at the top ends of the slices' west pin columns,
where every track is taken at the pins. All have free tracks, and the detailed
router ends with no violation.

Sign-off's first look at the routed top failed shift mode::

   fail hold/shift/slow_1p08V_125C: -3.4469 ns (at least 0),
     g_lane[0].u_buffer.write_gray[2]$_DFFE_PP0P_/Q to
     g_lane[0].u_buffer.u_write_sync.stage1[2]$_DFF_PP0_/D;
     609 of 19237 endpoints miss, by 429.1 ns in all
   fail removal/shift/slow_1p08V_125C: -0.25916 ns (at least 0),
     core_rst_n to u_core_reset_sync.stage1$_DFF_PN0_/RESET_B

The clock trees were built in the functional mode alone. ``scan_clk`` reached
the muxes through buffers that placement had sized as data, 2.7 to 3.0 ns
after its pin, and the core tree behind its mux is 1.4 ns deeper than a lane
tree, so in shift mode the registers' clocks spread over 4.6 ns. A new stage (``7_scan_clock``) opens the clock tree database
with the shift SDC, takes those buffers out, builds a tree from ``scan_clk``
to the mux inputs balanced against the trees behind them, and repairs hold in
shift mode to 0.1 ns. The functional trees are held with ``set_dont_touch``
meanwhile, because the tree builder otherwise resized 1,478 of their buffers to
``sg13g2_buf_16`` (67,000 um2). The shift-mode spread fell from 4.6 to 0.09 ns.

The electrical check then failed on ``rx_clk1``, which drove 15 pins with no
buffer: the tree builder had copied the lane 1 clock mux 14 times, each copy on
the port. The trees are now built without copies of gates in the clock
network (``-no_gate_clones``), and a buffer follows every clock port that
drives a gate.

With these changes sign-off's own extraction gave::

   PASS  electrical   19 of 19 items passed, 72 s
   PASS  slack        48 of 48 items passed, 73 s
   PASS  clocks       22 of 22 items passed, 219 s
   figures: period_ns=7.81 setup_slack_ns=0.84039 hold_slack_ns=0.075804

=========================== ========== =========== ==========
Check                       Before     After       Limit
=========================== ========== =========== ==========
Shift hold, slow (ns)       -3.447     0.252       0
Shift hold, fast (ns)       -1.323     0.076       0
``rx_clk1`` fanout          15         1           8
=========================== ========== =========== ==========

The early check on ``6_place.def`` passed ``lock``, ``sdc``, ``constrained``
and ``exceptions`` (SIGNOFF PARTIAL).

What was not checked
--------------------

The top was timed by the slice's Liberty models, not flat. DRC, LVS, the
antenna deck (and its stricter copy for a hardened block's pins), the power
grid and IR drop were not run on this GDS, nor equivalence of ``final.v`` to
the RTL, nor the crossing check on the routed netlist. Global route leaves 6
gcell edges over its given capacity, as described above.
