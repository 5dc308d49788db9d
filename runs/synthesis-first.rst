First synthesis
===============

This run is the first synthesis of both levels from the complete RTL (commit
``b8c8d57``), with the constraints and scripts of the same working tree. The
slice was synthesized with its four SRAM macros as Liberty cells, and the top
with ``vrs_slice`` as a black box. You repeat it with::

   make synth synth-timing
   signoff run signoff/vrs_slice.toml --early build/vrs_slice/synth.v
   signoff run signoff/lualaba_vrs.toml --early build/lualaba_vrs/synth.v

Cell counts
-----------

Buffers include inverters, which synthesis uses for fan-out and polarity. The
slice area includes the four SRAM macros of 150,650 um2 each.

=========== ======== ======== ========== ============== ===========
Level       Cells    Buffers  Registers  Area (um2)     Estimate
=========== ======== ======== ========== ============== ===========
vrs_slice   15,110   1,982    1,331      800,462        24,000
lualaba_vrs 43,855   7,952    9,180      769,323        32,000
All levels  104,295                                     128,000
=========== ======== ======== ========== ============== ===========

The slice is 37% under its estimate and the top 37% over it, so the block as a
whole is 19% under. The units of the slice are (each bank includes its SRAM):

=============================== ======== ======== ============
Unit                            Cells    Buffers  Area (um2)
=============================== ======== ======== ============
``g_bank[0]``                   2,861    328      188,351
``g_bank[1]``                   2,871    324      188,346
``g_bank[2]``                   2,860    317      188,270
``g_bank[3]``                   2,851    320      188,224
Input register and column sums  3,664    693      47,201
Clock gates                     3        0        71
=============================== ======== ======== ============

The units of the top are:

=================================== ======== ======== ============
Unit                                Cells    Buffers  Area (um2)
=================================== ======== ======== ============
``u_weight``                        12,111   2,272    211,798
``u_normalizer``                    8,959    1,883    164,477
``g_lane[0]``                       3,545    538      66,315
``g_lane[1]``                       3,536    542      66,204
``g_lane[2]``                       3,532    538      66,202
``g_lane[3]``                       3,548    527      66,452
``u_sweep``                         3,614    585      45,893
``u_regs``                          2,252    373      38,378
``u_unpack``                        1,838    376      28,867
``u_deskew``                        593      148      11,545
Clock, reset and slice reset flops  8        0        312
Other logic of the top              316      170      2,881
=================================== ======== ======== ============

The weight unit and the normalizer hold 48% of the top. The four bundle copies
in the weight unit (194 flip-flops each) and the four slice reset flip-flops are
kept apart, as the floorplan needs.

Expected die area
-----------------

The die follows the rule of the specification (Floorplan), with the
synthesized cell areas in place of the 16 um2 average. Every flip-flop becomes
an ``sg13g2_sdfrbpq_1`` (63.5 um2 in place of 49.0 um2), the clock tree and
repairs add 15 to 20%, and the slice is placed at 62% with its SRAMs counted.
The top bands are taken at the same 62%, the densest that the flow is set up
for.

==================================== =================
Item                                 Area
==================================== =================
Slice, with scan, tree and repairs   1.37 to 1.39 mm2
Four slices                          5.50 to 5.57 mm2
Top logic at 62%                     1.67 to 1.75 mm2
Three channels of 60 um by 3.0 mm    0.54 mm2
Die                                  7.7 to 7.9 mm2
==================================== =================

With 3.0 mm slice strips the strips are 0.46 mm tall and the die is about
3.86 x 2.04 mm, which is 21% over the 6.5 mm2 of the requirements and 1.9:1,
against the 1.5:1 outline. The bands need 0.86 mm of width in all, against the
0.50 mm of the specification's floorplan, because the top came out larger than
its estimate and the slices smaller. Closer SRAMs in narrower strips move the die towards 1.6:1 at about
the same area.

Timing estimate
---------------

OpenSTA timed each netlist at the slow corner with ideal clocks and no wire
load. Paths through the widest nets were left out, because they have no
buffers until layout builds their trees: ``core_rst_n`` in the slice (1,331
loads), and in the top the synchronized core reset (6,095 loads), the four
lane resets (169 loads each) and one shared tie cell (2,317 loads).

=========== ========== ============================================================ ==========
Level       Check      Worst path                                                   Slack (ns)
=========== ========== ============================================================ ==========
vrs_slice   setup      SRAM ``A_DOUT`` to ``g_bank[0].u_bank.rd_data[0]``           0.485
vrs_slice   hold       ``g_bank[0].u_bank.wr_data[2]`` to SRAM ``B_DIN``            -0.760
lualaba_vrs setup      ``u_weight.map2_partial[0][5]`` to ``u_weight.map3_row[23]`` 1.636
lualaba_vrs crossing   buffer entry to ``head_word``, against 3.5 ns                2.379
lualaba_vrs lane words ``rx_data0[0]`` to ``g_lane[0].u_lane_rx.port_data[0]``      13.049
lualaba_vrs hold       ``reg_addr[0]`` to ``u_regs.addr_reg[0]``                    0.009
=========== ========== ============================================================ ==========

The SRAM read is the slice's closest path, as the specification (Budgets)
expects, and the 0.2 to 0.3 ns of the early ``A_CLK`` tap come on top of it. The hold miss at the
SRAM write data is the 1.03 ns ``B_DIN`` hold time of the macro, which hold
repair must cover. The synthesis tool's own estimate with wires and a clock
tree met the period by 0.08 ns in the slice and 0.18 ns in the top.

Early checks
------------

The early run passed ``lock``, ``sdc``, ``constrained`` and ``exceptions`` at
both levels in both modes. At the top it read the slice's timing views from
the slice layout, so the paths into and out of the slices were judged too. An
early run on the scan-swapped slice (``2_scan_swap.def``) passed as well. The
run on ``6_place.def`` of the slice did not start, because the DEF names the
via rule ``viaTop1Array``, which the technology LEF that sign-off reads does
not define.

What was not checked
--------------------

Nothing here judges slack after placement, the clock tree or parasitics. The
crossing check was run on a test layout database made from this netlist
(unplaced, with a stand-in abstract of the slice) and found every crossing of
the top listed, in both modes, with and without scan flip-flops. That database
is not part of the flow.
