Layout of the revised design
============================

These runs take both levels from the revised RTL (pairing, retire steps in
each slice's own free cycles, alignment FIFOs in the normalizer) to GDS with
the north-band floorplan. The slice comes from the scripts of commit
``c069462`` and the RTL of ``a7c0f0a``, the top from commit ``900cccb``, whose
RTL last changed in ``07a9794``. You repeat them with::

   make synth
   make layout layout-views LAYOUT_THREADS=8
   make layout-check checks equiv

Both levels take about 100 s from floorplan to GDS on 4 threads.

Slice
-----

The first run stopped in the clock tree stage::

   cts: g_bank\[0\].u_bank.u_sram.u_macro: tap clknet_leaf_0_core_clk, 2 delay cells, ... lead 0.220 ns
   Error: cts.tcl, 170 no read register behind g_bank\[1\].u_bank.u_sram.u_macro

The placer had drawn bank 1's read registers about 500 um east of their
SRAM, after the bank's multiplier, and repair had put a buffer on every
``A_DOUT`` net. The read path has 7.54 ns of 7.81 with no logic before
``RD``, so those buffers are wrong even where the tree script would have
found the registers. The placement stage now stands each SRAM's read
registers under its data pins before and after the timing-driven placement.
Two trial placements on the netlist before the revision, made while the
floorplan was reworked and kept in no database, placed the slice at -0.72 ns
with each bank's logic fenced under its own SRAM (sums to bank 3's addend)
and at -0.67 ns with a uniform density, against -0.10 ns without either, so
neither was taken. The bank's multiply and merge logic still sits partly west of its macro,
because the column sums come from the west end in the same cycle. The
specification's floorplan section gives the reason.

================ ========== ========= ========= ========= ===== ======== ========
Stage            WNS (ns)   TNS (ns)  Hold (ns) Overflow  DRC   Cells    Area um2
================ ========== ========= ========= ========= ===== ======== ========
Placement        -0.245     -1.584                              18,518   856,771
Clock tree       0.088      0.000     0.100                     19,245   869,056
Shift mode                            0.100
Global route     0.092      0.000     0.037     1               20,170   876,071
Routed, final    0.082      0.000     0.096               0     20,170   876,071
================ ========== ========= ========= ========= ===== ======== ========

Area counts the SRAMs (602,600 um2 for four). The die is 2806.08 x 495.18 um
(1.39 mm2), 8 um taller than before for the revision's logic. Overflow is the
gcell edges over the router's adjusted capacity after repair, with free
tracks on each.

Top
---

Three faults of the first top runs were mended in turn.

**Overflow.** With the north band, global route had 250 tracks of overflow
on Metal3 and Metal5 where the west band meets the north band. Of the 580
nets crossing there, 477 were scan links: the stitch stage had sorted each
clock domain's registers by height, so the chains swung between the west
band and the register port at almost every register. The placement stage now
orders the chains by band and by 20 um strips before timing-driven
placement (scan wire from about 1,190 mm to 180 mm). The bundle copies got
fences beside their slices' west pins, and a 20 um channel separates the
west band from the slice stack. The overflow fell to 0 on the old netlist
and to 1 track, with free tracks, on the revised one.

**Die area.** The revised normalizer adds four alignment FIFOs of 14 entries.
In the east band beside the divider lanes they widened the die to 3572 x
2381 um (8.51 mm2), over the 8.30 mm2 goal. They now stand with the output
stage in the northeast, where the north band had spare rows, and the die is
3464.16 x 2309.58 um (8.00 mm2, 1.500:1).

**Shift hold.** The own flat timing, with parasitics extracted for each
corner, found hold in shift mode at fast 17 ps short on four lane inputs::

   shift  fast    17.570          -0.017         0/4   ...  FAIL

The shift-mode hold repair runs on placement estimates, which the fast
extraction undercut by 0.12 ns there. The margin went from 0.10 to 0.15 ns,
and flat shift hold at fast is +0.026 ns.

================ ========== ========= ========= ========= ===== ======== ========
Stage            WNS (ns)   TNS (ns)  Hold (ns) Overflow  DRC   Cells    Area um2
================ ========== ========= ========= ========= ===== ======== ========
Placement        -0.507     -0.748                              59,634   1,135,812
Clock tree       0.526      0.000     0.051                     61,094   1,172,117
Shift mode                            0.150
Global route     0.507      0.000     0.112     1               66,298   1,212,298
Routed, final    0.548      0.000     0.102               0     66,298   1,212,298
================ ========== ========= ========= ========= ===== ======== ========

Area and cells count the top's own cells, without the four slices. The
negative placement slack is the core reset's recovery path to the east band
before the tree exists; the clock tree stage repairs it.

Own checks on these layouts
---------------------------

============================= =========================================== ========
Check                         Result                                      Verdict
============================= =========================================== ========
Flat timing, func             setup +0.258 ns slow, hold +0.086 ns fast   pass
Flat timing, shift            setup +15.157 ns slow, hold +0.026 ns fast  pass
core_clk insertion and skew   3.19 ns, 0.15 ns in a slice, 0.26 ns block  pass
rx clocks                     1.32 to 1.46 ns, skew at most 0.11 ns       pass
Gray buses                    worst 1.087 ns, spread 0.408 ns (slow)      pass
Scan shift                    all eight chains at both levels             pass
Four-state reset run          no unknown control output                   pass
Equivalence                   both final netlists equal to the RTL        pass
============================= =========================================== ========

The equivalence of the top first stayed undecided. The RTL reads its
14-entry alignment FIFOs through a 4-bit index, and a read of entries 14 and
15, which the index never reaches, is X. With an X of the RTL taken as a
free input the relation between the registers could not be found; with X as
don't care the top is proved equal. A trial that wrote each output FIFO
entry through its own comparison, left uncommitted, stayed undecided too. An
earlier change that removed the
output FIFO's always-zero pointer bit did not help, but it is kept, since
that register served nothing.
