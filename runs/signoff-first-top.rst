First sign-off of the top
=========================

The top was run through the whole ``signoff run signoff/lualaba_vrs.toml``
three times, on the routed top of commit ``5e1ce74`` and later, with the
signed-off slice (``SIGNOFF PASS vrs_slice``) as its hardened block.

First run
---------

The first run stopped early on ``structure`` and ``crossings``::

   FAIL  structure    4 of 6 items passed, 28 s
         fail latch: 36 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
         fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  crossings    9 of 10 items passed, 100 s
         fail unlisted/func: 6 crossings with no [[crossing]] entry: scan_lockup_0_1 (rx_clk1) to
           u_slice0.scan_in[0] (core_clk), ..., u_slice3.scan_out[0] (core_clk) to
           g_lane[0].u_lane_rx.wr_word[35] (rx_clk0) and 3 more

Scan stitching had moved the port ``scan_out[0]`` off its tie net but left
that net, which still fed the lanes' constant LOST flags and the slices'
``slice_id`` pins, under the port's name. Sign-off read the port and the tie
net as one net, so it saw two drivers and a path from ``u_slice3`` into the
lanes. The stitch stage now renames such a net (``scan_out_tie_K``). The
lockup latches are allowed by name, and the scan path from a lane-clock
lockup into a slice is listed as a crossing that carries data in shift mode
only.

Second run
----------

The second run passed 28 checks, among them ``drc``, ``lvs``, ``slack``,
``gatesim``, ``ir``, ``mutants`` and ``levels``, and failed two::

   FAIL  equiv        5 of 6 items passed, 484 s
         fail macros: 32 of 836 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed, 617 s
         fail registers: 190 of 9230 registers' next states differ from the RTL:
           u_normalizer.g_lane[0].u_divider.saturate[1], ...
   SIGNOFF FAIL lualaba_vrs (not signed off): 28 passed; failed: equiv, rtl

The slices' scan inputs are rewired to the lockup latches by scan insertion,
so they are now listed with the other inserted scan ports. Every register
point that differs lies in ``u_normalizer`` (output and skid registers, divider
pipeline), where synthesis joins equal divider-lane registers. These are
listed under ``[[retimed]]``; the project's equivalence check proves the
final netlist equal to the RTL with free register matching (``make
equiv-top``, seconds).

Third run
---------

The third run (commit ``f148615``) passed every check::

   PASS  drc          3 of 3 items passed, 734 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS lualaba_vrs: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ==========  ==========
Figure                                 Second run  Third run
=====================================  ==========  ==========
Setup slack, func, slow (ns)           0.956       0.956
Hold slack, fast (ns)                  0.054       0.054
Setup slack, shift, slow (ns)                      16.15
Clock latency, skew (ns)                           2.497, 0.171
Power on the workload (mW)                         132.2
Static IR drop (% of 1.2 V)                        0.060
Cells of all levels                                100,669
Router violations                      0           0
Failed checks                          2           0
=====================================  ==========  ==========

Not run: the kit's extra DRC rules at this level, and IR drop with a bump or
pad map (the supply is taken at every TopMetal2 pin). The own flat timing of
both levels on the same layouts gave +0.379 ns of setup at slow and +0.045 ns
of hold at fast, in both modes.
