=============================
lualaba-vrs integration notes
=============================

``lualaba_vrs`` is a hard block of about 3.5 mm by 2.4 mm (an estimate until
the first synthesis) that contains four placements of the hardened slice
``vrs_slice``. It connects to four lane PHYs on its west edge, to the chip's
DMA on its east edge, and to the register bus, the stage position and the
scanner's sweep pulse on its north edge. These notes tell you how to clock,
reset, test, place and program it.


Clocks
======

==============================  ===========================  ==========  ==============================================
Clock                           Source                       Period      Notes
==============================  ===========================  ==========  ==============================================
``core_clk``                    Chip clock generator         7.81 ns     Enters at the southwest corner, insertion in
                                                                         the block under 5.1 ns
``rx_clk0`` to ``rx_clk3``      Lane PHY of that lane        25.0 ns     45% high time, +/-200 ppm, asynchronous to
                                                                         ``core_clk`` and to each other
``scan_clk``                    Tester                       40.0 ns     Used in ``shift`` only
==============================  ===========================  ==========  ==============================================

The block uses rising edges only. The constraints describe each lane clock
with its 45% waveform, because the PHYs promise no more. A lane clock may
stop while its lane is held in reset. ``core_clk`` must run whenever the
block carries data or you access its registers.

Balance ``core_clk`` to the block pin as the chip's other loads need. The
block's own tree starts at the pin and is balanced inside the block.


Resets
======

Each clock domain has its own active-low reset: ``core_rst_n`` for the core
and the slices, and ``rx_rst_n0`` to ``rx_rst_n3`` for the lanes. Each is
asserted asynchronously and released inside the block on its own clock, so
you may drive them from any source. Hold each reset low for at least 100 ns
with the clocks running. This covers the minimum lengths in the
specification, Resets, at nominal rates.

The resets can be released in any order. If a lane needs ``LANES.INVERT``,
release ``core_rst_n`` first, write ``LANES`` and then release that lane's
reset, because the inversion may only change while the lane is in reset.

After ``core_rst_n`` is released the slices clear their memories for about
4 us, and ``STATUS.READY`` stays 0 until they are done. Registers can be
accessed during that time.

A lane reset alone drops the line in progress and marks the lane absent.
Every line needs all four lanes, so the block carries no lines while any lane
is held in reset.


Modes
=====

======================  ===============  =============  ==================================================
Mode                    ``test_mode``    ``scan_en``    Use
======================  ===============  =============  ==================================================
``func``                0                0              Operation
``shift``               1                1              Scan load and unload on ``scan_clk``
Capture                 1                0              One capture pulse on ``scan_clk`` between shifts
======================  ===============  =============  ==================================================

With ``test_mode`` = 1 a clock multiplexer at the root of each domain
selects ``scan_clk``, and each reset synchronizer passes its pin straight
through, so the tester controls every reset. Clock gates are held open by
``scan_en``. The multiplexers are plain gates and can glitch when they
switch, so change ``test_mode`` only while all resets are asserted. To return
to ``func``, set ``test_mode`` and ``scan_en`` to 0 with the resets asserted,
then reset the block as above.

Sign-off times two modes, ``func`` and ``shift``. Capture runs the ``func``
paths at five times the period and is not timed as a mode of its own.


Scan chains
===========

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Each
chain runs through its segment of the top and then through chain i of each
slice, in the order ``u_slice0`` to ``u_slice3``. A lockup latch, transparent
while its clock is low, sits where a chain enters a slice (at the end of the
top segment and between slices) and wherever a top segment passes from one
clock tree to another. ``scan_out`` comes from the last flip-flop of
``u_slice3``'s chain and changes after the rising edge of ``scan_clk``. No
chain ends on the first stage of a synchronizer.

The chains are balanced within each level, and their lengths are reported by
scan insertion. The project's scan shift simulation shifts a pattern through
every chain.


Hand-off views
==============

``make handoff`` builds these views for both levels, ``vrs_slice`` and
``lualaba_vrs``, into ``build/handoff/``:

==========  ==============================================================
View        Contents
==========  ==============================================================
GDS         The layout, with the slice and SRAM layouts merged in
LEF         The abstract, with pins, obstructions and the power pins
Liberty     Timing models at the slow (1.08 V, 125 C) and fast
            (1.32 V, -40 C) corners
Netlist     The routed netlist with scan inserted, in Verilog
SPEF        Parasitics at both corners
SDC         Constraints for ``func`` and for ``shift``
==========  ==============================================================

The slice views are needed only if you rebuild the top. The top's netlist
instantiates the slice as a macro. The SDC files name the clocks as the ports
do, and in the slice's ``shift`` constraints the clock on its ``core_clk``
port is named ``scan_clk``.


Placement and pins
==================

The outline is fixed at RTL freeze, a landscape rectangle of about 1.5:1.
Lanes 0 to 3 enter on the west edge from north to south, with ``core_clk``
and ``core_rst_n`` at its south end. The register port, ``stage_pos`` and
``sweep_pulse`` are on the north edge above the west band, the voxel stream
on the east edge, and the test ports on the south edge below the west band.
The specification, Floorplan, derives the sizes.

Place each lane PHY close to its pins. The lane words have an 11.0 ns input
delay on their own clock, and a lane clock tree stays inside its receiver.
Route nothing of the chip through the block. It uses Metal1 to Metal5 for
signals and TopMetal1 and TopMetal2 for power over its whole area.


Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``, for the logic
and the SRAMs alike. Its power pins are the TopMetal2 stripes that run east
to west across the block and end at the west and east edges. Connect the
chip's grid to every stripe.

Static IR drop inside the block is limited to 3% of the supply, shared as 1%
inside each slice and 2% in the top. The drop of the chip's grid up to the
block's pins is outside that budget.


Programming
===========

The register map and the fields are in the interface document. A typical
sequence:

1. Hold all resets for 100 ns with the clocks running, then release them.
2. Wait until ``STATUS.READY`` reads 1 (about 4 us).
3. If a lane is inverted, write ``LANES`` while that lane is still in reset,
   then release it.
4. Write ``LINE_PIXELS``, ``COL_STEP``, ``ROW_ORIGIN``, ``ROW_SCALE``,
   ``DEPTH_CENTER`` and ``DEPTH_AMP``.
5. Write ``PHASE_INC`` with 2^32 x sweep frequency / 128.04 MHz, then
   ``SWEEP`` with the gain and ``TRACK`` = 1. Wait until
   ``STATUS.SWEEP_LOCKED`` reads 1.
6. Check that ``STATUS.LANE_PRESENT`` and ``STATUS.LANE_ALIGNED`` read 0xF
   once the camera sends.
7. Write ``CTRL`` with ``SPLIT`` and ``ENABLE`` = 1 in one write, and start
   the camera and the stage.
8. At the end of a volume, stop the camera and write ``CTRL`` with
   ``ENABLE`` = 0 and ``FLUSH`` = 1. The rows still in the block are sent.
   Wait until ``CTRL.FLUSH`` reads 0.
9. Read the error counters and clear each by writing it.

The static settings of step 4 and ``SPLIT`` are locked while the block is
enabled or holds rows, so always flush before you change them. A locked
write is dropped and sets ``CFG_ERROR``.

To stay lossless at the full lane rate, a grid row must span at least 5,120
pixels of the sensor, for example five lines of 1,024 pixels. The
specification, Lossless grid-row period, gives the derivation.
