=============================
lualaba-vrs integration notes
=============================

``lualaba_vrs`` is a hard block that resamples the pixels of four camera lanes
into a voxel grid and streams the voxels to the chip's DMA. It contains four
placements of the hardened slice ``vrs_slice`` and runs from one core clock of
128 MHz. The routed block that the hand-off views describe measures
3,464.2 by 2,309.6 um. The lane PHYs connect on its west edge, the DMA on its
east edge, and the register bus, the stage position and the scanner's sweep
pulse on its north edge. These notes tell you how to place, clock, reset,
test and time it, and which view to take for each job.


Pins and budgets
================

Every functional input goes straight into a register of its own clock and
every functional output comes straight from a register. Budgets count from
the mean arrival of each clock at the registers that it clocks, and the port
registers sit within 300 ps of that mean. The constraints assume that an
``sg13g2_buf_4`` drives every input and that every output sees 10 fF, so
drive the block's inputs with a buffer of that strength or stronger, placed
close to the pins. Minimum input and output delays are 0 ns.

==================================================  =====  ============  ==================  ===============================
Pins                                                Side   Layer         Clock               Budget
==================================================  =====  ============  ==================  ===============================
``core_clk``                                        west   Metal3        \-                  7.81 ns period, 20 um above the
                                                                                             southwest corner
``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``      west   Metal3        asynchronous        3.5 ns to the first
                                                                                             synchronizer flip-flop
``rx_clk0`` to ``rx_clk3``                          west   Metal3        \-                  25.0 ns period, 45% high
``rx_data0`` to ``rx_data3`` (40 bits each)         west   Metal3        ``rx_clkN``         11.0 ns input delay
``reg_req``, ``reg_write``, ``reg_addr``,           north  Metal2        ``core_clk``        3.9 ns input delay
``reg_wdata``
``reg_ack``, ``reg_rdata``                          north  Metal2        ``core_clk``        3.9 ns output delay
``stage_pos``                                       north  Metal2        ``core_clk``        3.9 ns input delay
``sweep_pulse``                                     north  Metal2        asynchronous        3.5 ns to the first
                                                                                             synchronizer flip-flop
``vox_data``, ``vox_valid``                         east   Metal3        ``core_clk``        3.1 ns output delay
``vox_ready``                                       east   Metal3        ``core_clk``        3.5 ns input delay
``scan_clk``, ``test_mode``, ``scan_en``,           south  Metal2        ``scan_clk``        8.0 ns each way in ``shift``
``scan_in``, ``scan_out``
==================================================  =====  ============  ==================  ===============================

The positions along each edge come from pin placement, so take them from the
abstract. The register port, the stage position and the sweep pulse sit on
the north edge over the north band, about 530 to 1,130 um from the
northwest corner. The voxel stream sits at the north end of the east edge,
beside the normalizer's output stage, and the test pins on the west part of
the south edge. Place each lane PHY
close to its pins, because the lane words arrive 11.0 ns into the 25 ns lane
period and a lane clock tree stays inside its receiver.

The block routes its signals on Metal1 to Metal5 and its power grid on
TopMetal1 and TopMetal2 over its whole area, so the abstract closes those
layers. Route nothing of the chip through the block.


Clocks
======

==============================  ===========================  ==========  ==============================================
Clock                           Source                       Period      Notes
==============================  ===========================  ==========  ==============================================
``core_clk``                    Chip clock generator         7.81 ns     Setup uncertainty 0.235 ns, hold 0.05 ns
``rx_clk0`` to ``rx_clk3``      Lane PHY of that lane        25.0 ns     45% high time, +/-200 ppm, asynchronous to
                                                                         ``core_clk`` and to each other
``scan_clk``                    Tester                       40.0 ns     ``shift`` only
==============================  ===========================  ==========  ==============================================

The block uses rising edges only. The constraints still describe each lane
clock with its 45% waveform, because the PHYs promise no more. A lane clock
may stop while its lane is held in reset. ``core_clk`` must run whenever the
block carries data or you access its registers.

The block's own ``core_clk`` tree starts at the pin. Sign-off holds its
insertion delay under 5.1 ns, with 0.5 ns of skew inside a slice and 0.8 ns
across the block. The timing models carry that insertion as their clock tree path, so
balance the chip's tree to the pin against the model of the corner you time.
The lane clock trees stay under 2.7 ns with 0.5 ns of skew.

Every crossing between the lane clocks and ``core_clk`` goes through a
two-flop synchronizer, and the Gray pointers of the elastic buffers are
held to 3.5 ns from launch to the first synchronizer flip-flop with a
bit-to-bit spread under 0.8 ns at the slow and fast corners. The Gray bus
report in the hand-off gives the measured figures.


Resets
======

Each clock domain has its own active-low reset: ``core_rst_n`` for the core
and the slices, and ``rx_rst_n0`` to ``rx_rst_n3`` for the lanes. Each is
asserted asynchronously and released inside the block on its own clock, so
you may drive them from any source and release them in any order.

==============  ==============================================================
Reset           Minimum length
==============  ==============================================================
``core_rst_n``  8 ``core_clk`` cycles and 2 ``rx_clk`` cycles of every
                running lane, whichever is longer
``rx_rst_nN``   4 ``rx_clkN`` cycles, with the clock running or stopped, and
                5 ``core_clk`` cycles
==============  ==============================================================

At nominal rates 100 ns covers both. A normal start is therefore:

1. Assert all resets, with ``test_mode`` and ``scan_en`` at 0, and run the
   clocks for at least 100 ns.
2. Release ``core_rst_n``. The register port takes requests from the fourth
   rising edge of ``core_clk`` after the release.
3. If a lane needs ``LANES.INVERT``, write ``LANES`` now. Each receiver
   takes its bit in the third ``rx_clkN`` cycle after its lane reset is
   released and keeps it until its next lane reset.
4. Release ``rx_rst_n0`` to ``rx_rst_n3``.
5. Wait for ``STATUS.READY``. After the core reset each slice clears its
   memories for 512 cycles (4.0 us), and ``READY`` rises between the 512th
   and the 520th rising edge of ``core_clk`` after the release. Pixels are
   discarded until then.

A lane reset alone drops the line in progress and marks the lane absent
(``STATUS.LANE_PRESENT``). Every line needs all four lanes, so the block
carries no lines while any lane is held in reset. A core reset alone clears
both sides of all four elastic buffers and loses the voxels of the rows in
flight. The receivers keep their alignment and their inversion, and
``LANES`` reads 0. After a core reset alone, wait for ``READY``, write the
configuration and ``ENABLE`` again, and write ``LANES`` before you next
release a lane reset. The interface document, Ports in reset, gives each
port's behaviour.


Modes and scan
==============

======================  ===============  =============  ==================================================
Mode                    ``test_mode``    ``scan_en``    Use
======================  ===============  =============  ==================================================
``func``                0                0              Operation
``shift``               1                1              Scan load and unload on ``scan_clk``
Capture                 1                0              One capture pulse on ``scan_clk`` between shifts
======================  ===============  =============  ==================================================

With ``test_mode`` = 1 a clock multiplexer at the root of each domain
selects ``scan_clk``, and each reset synchronizer passes its pin straight
through, so the tester controls every clock and reset. Clock gates are held
open by ``scan_en``. Sign-off times ``func`` and ``shift``. Capture runs the
``func`` paths at five times the core period and is not timed as a mode of
its own.

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Each
chain runs through its segment of the top and then through chain i of each
slice, in the order ``u_slice0`` to ``u_slice3``. A lockup latch sits where a
chain enters a slice and wherever a top segment passes from one clock tree
to another (36 in the block, from the release run's netlist). No chain
ends on the first stage of a synchronizer, and the flip-flops of the spare
groups are in no chain.

=====  ======================  ====================  ===========
Chain  Top segment flip-flops  Slice chain, each     Total
=====  ======================  ====================  ===========
0      1,405                   187                   2,153
1      1,418                   187                   2,166
2      1,413                   187                   2,161
3      1,409                   186                   2,153
4      1,397                   187                   2,145
5      1,398                   187                   2,146
6      1,396                   187                   2,144
7      1,397                   186                   2,141
=====  ======================  ====================  ===========

The table gives the netlist of release 1.5.

To shift, hold all resets asserted while you set ``test_mode`` to 1,
because the clock multiplexers are plain gates and can glitch when they
switch. With ``test_mode`` at 1 every reset synchronizer and each slice's
reset select pass their pins straight through, and a flip-flop whose reset
is asserted does not shift. Release every reset before the first shift and
keep them released through shift and capture. Then set ``scan_en`` to 1 and
apply ``scan_clk``. Drive ``scan_in`` at most 8 ns after each rising edge of
``scan_clk`` and sample ``scan_out`` no earlier than 8 ns before the next
one. A full load takes 2,166 cycles of ``scan_clk`` (chain 1), or 86.6 us at
25 MHz.

For a capture, set ``scan_en`` to 0 at most 8 ns after a rising edge of
``scan_clk`` and give the capture pulse at the next rising edge or later,
then set ``scan_en`` back to 1 in the same way before the next shift.
Neither mode times ``scan_en``. It settles at every flip-flop at most 10.6 ns
after it changes at the slow corner, setup time included (``make
scan-enable``), so one period of ``scan_clk`` covers it with the 8 ns
budget. To return to ``func``, assert all resets, set ``scan_en`` and
``test_mode`` to 0, and then reset the block as above.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``, for the logic
and the SRAMs alike. Its power pins are TopMetal2 stripes, 4 um wide at a
40 um pitch, that run east to west across the whole block. Connect the
chip's grid to every stripe. Inside, the slices have their own TopMetal1
grid, which the top joins from TopMetal2.

Static IR drop is limited to 3% of the supply from the block's pins to any
cell. The drops of the two levels add, so the limit is divided as 1% inside
each slice and 2% in the top. The drop of the chip's grid up to the block's
pins is outside that budget.


Performance limits
==================

Peak throughput is four pixels in every core cycle, or 512.2 Mpixel/s
against the 426.7 Mpixel/s of four lanes at full rate. Every grid row
leaves the block as exactly 512 beats of 64 bits, whatever the split, and
the voxel stream moves at most one beat a core cycle (8.2 Gbit/s). Each
slice retires a row in 256 steps, taken in cycles in which its own banks have
no update, at least two cycles apart. A grid row must therefore last at least
512 core cycles, and in practice a little longer, because update reads break
up the free cycles.

The specification (Lossless grid-row period) gives the shortest lossless
grid-row period for every split and pitch at the full lane rate. At a pitch
of two pixels in both directions with SPLIT = 0 the bench holds rows of
1,920 pixels without a stall cycle and loses lines at 1,792. The worst pitch
is 8/3 (``COL_STEP`` = 96), where a row needs about 2,260 pixels. The design
case, pitch 2 with SPLIT = 0 and lines of 1,024 pixels, has 2,048 pixels a
row and is lossless over any number of rows with ``vox_ready`` held high.
If the DMA holds ``vox_ready`` low, the walks stop for as long, and after
the ring deadline so does the input. Beyond the limit the elastic buffers
overflow, and the deskew unit drops whole lines and counts them in
``DROPPED_LINES``.


Spare cells
===========

Both levels carry spare groups for a fix in the metal layers alone. The top
has 36 over its bands and each slice 12 in its logic rows, so that every
standard cell of a band or of a slice's logic rows lies within 200 um of a
group. A
group contains two scan flip-flops with reset, a clock gate with test
enable, two NAND2, two NOR2, two inverters, a 2:1 multiplexer, an AOI22, an
OAI21, an XOR2 and a 4x buffer. Every input is on one of the group's five
tie cells, and every output is open. The specification (Spare cells) gives
the names and the grid.

To use a group in a metal-only fix:

1. Find the nearest group in the generated document *lualaba-vrs spare map*,
   which lists every group of both levels with its place and its cells.
2. Leave the base layers as they are. The ``[frozen]`` section of the
   sign-off configuration keeps them.
3. In metal, cut the connection of each spare input that you use from its
   tie cell, and connect the fix's nets. A tie cell serves up to eight inputs
   of its group, so cut only the branch to that input.
4. Take a spare flip-flop's clock from the nearest clock leaf of the same
   domain, and its reset from the domain's reset.
5. Leave every unused input on its tie cell.


Hand-off views
==============

``make handoff`` builds the views of both levels into ``build/handoff/``,
one folder a level, once the routed layouts exist. It does not build the
layouts. It makes a view again only when the content of one of its inputs
has changed, and it fails if any view is missing or empty. The list of
views with their sizes and hashes is written to ``build/handoff/MANIFEST``.
The sizes below are those of the release run (``runs/release-1.0.rst``),
except for the constraints, which are now generated and were measured on the
same layouts.

==========================  ==========================================  ============================  ===========  ============
View                        File                                        Origin                        vrs_slice    lualaba_vrs
==========================  ==========================================  ============================  ===========  ============
Layout                      ``LEVEL.gds``                               GDS merge after the final     25.6 MB      109.7 MB
                                                                        stage, ``stream_gds.py``
Abstract                    ``LEVEL.lef``                               ``abstract.tcl`` on the       0.15 MB      0.18 MB
                                                                        final database
Netlist                     ``LEVEL.v``                                 Final stage, ``finish.tcl``   4.5 MB       15.3 MB
Netlist with supplies       ``LEVEL_power.v``                           ``abstract.tcl``              6.0 MB       19.7 MB
Parasitics, slow            ``LEVEL_slow.spef``                         ``timing_model.tcl``, scaled  26.0 MB      95.6 MB
                                                                        to the kit's maximum RC
Parasitics, typical         ``LEVEL_typ.spef``                          Nominal RC                    26.0 MB      95.6 MB
Parasitics, fast            ``LEVEL_fast.spef``                         Scaled to the minimum RC      26.0 MB      95.6 MB
Timing models               ``LEVEL_MODE_CORNER.lib``, 6 files          ``timing_model.tcl``, one     1.0 MB each  1.24 MB each
                                                                        session a mode and corner
Constraints                 ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``,    ``handoff_sdc.py`` on         5.5 kB       10 kB
                            ``LEVEL_common.sdc``                        the routed netlist, from
                                                                        ``flow/constraints``
Gray bus report             ``gray_bus_report.txt`` (top only)          ``gray_bus_report.py`` on     \-           1.5 kB
                                                                        the routed top
==========================  ==========================================  ============================  ===========  ============

The three parasitics files of a level hold the same extraction with the
calibrated RC rules, and differ in their ``*C_UNIT`` and ``*R_UNIT`` header
lines, which scale capacitance and resistance to the corner (1.114 and 1.227
at slow, 0.889 and 0.773 at fast). Make sure your reader honours those units.

The timing models are written at the slow (1.08 V, 125 C), typical
(1.2 V, 25 C) and fast (1.32 V, -40 C) corners, each in a session that has
only its own corner loaded, with the parasitics of that corner. A session
with several corners loaded gives the fast model the slow clock to output,
which would hide hold misses in the parent. The models carry no derates, so
apply your own on-chip variation to their arcs (5% early and late in this
project). They were written from constraints without driving cells, which
would otherwise be counted into every arc.

Use the ``func`` models for operation and the ``shift`` models for scan
shift. In a slice's ``shift`` model the clock pin is still ``core_clk``,
which carries ``scan_clk`` in that mode. An input that only a maximum delay
bounds, such as a reset or ``sweep_pulse``, has a setup arc and no hold arc
in the models.

Constraints
-----------

The SDC files stand alone. Each mode file reads ``LEVEL_common.sdc`` from
its own folder and nothing outside the hand-off. ``make handoff`` writes them
from the flow's constraints and measures the clock arrivals on the routed
netlist with the parasitics of each corner. The first line of a mode file
names its generator and the hash of the netlist that was measured, and the
second line names the parasitics.

The clocks keep the names of the flow's constraints, and the file
propagates them through the block's trees. Each clock that has port budgets gets two virtual copies,
whose source latency is the arrival of the clock at the register whose
latency (midway between early and late) lies nearest the mean over the
registers that it clocks, as the flow's constraints count. The mode file
holds that arrival for every corner, early and late under the 5% derates of
the common file.

==================  ======================================  ==================================
Clock               Latency                                 Reference of
==================  ======================================  ==================================
``NAME``            propagated through the block's tree     the block's own registers
``NAME_late``       late arrival, as source latency         every ``-max`` input and output
                                                            delay
``NAME_early``      early arrival, as source latency        every ``-min`` input and output
                                                            delay
==================  ======================================  ==================================

A setup check counts the budget from the late arrival and a hold check from
the early one, at inputs and outputs alike, as sign-off does. A single
virtual clock would count an output's setup budget from its early latency,
because its edge captures there, so each side has a copy with one latency.
The latency is source latency because some timers drop the network latency
of a virtual clock once the clocks are propagated.

Set ``lualaba_vrs_corner`` to ``slow``, ``typ`` or ``fast`` before you read
a mode file, since the latencies differ by corner. The file stops with an
error if the variable is missing. Time one corner a session, with the
netlist, parasitics and models of that corner read first, for example in
OpenSTA:

.. code-block:: tcl

   read_liberty sg13g2_stdcell_fast_1p32V_m40C.lib
   read_liberty vrs_slice_func_fast.lib
   read_verilog lualaba_vrs.v
   link_design lualaba_vrs
   read_spef lualaba_vrs_fast.spef
   set lualaba_vrs_corner fast
   read_sdc lualaba_vrs_func.sdc

Sign-off reads the flow's own constraints, which reach the mean through a
procedure of the sign-off installation that counts each budget from the one
register nearest the mean. With the routed netlists of release 1.0 the port
slacks of the two differ by at most 6.2 ps, which ``check-netlists`` checks
at every corner.

Slice views
-----------

You need the slice views only if you rebuild or re-time the top. The top's
netlist instantiates ``vrs_slice`` four times, as ``u_slice0`` to
``u_slice3``, and ties ``slice_id`` differently in each, so one set of views
serves all four. The slice abstract closes Metal1 to Metal5 and TopMetal1
over the whole slice, with its signal pins on Metal3 (231 on the west edge
and 67 on the east edge) and its supply pins on TopMetal1. Time the top
with the slice model of the same mode and corner, as the top's own models
were made. The slice's budgets are in the interface document, Slice ports.


Checks of the views
===================

``make handoff-checks`` takes each view as a user would, and
``make handoff-checks-bad`` shows that each check fails on a bad input.

========================  ==============================================================  =================================================
Check                     What it holds                                                   Bad input
========================  ==============================================================  =================================================
``check-abstract``        Each abstract's size, pin names, directions, layers, sides      A slice abstract with ``ret_valid`` moved to the
                          and shapes equal the routed DEF of its level                    west edge, ``bc_valid`` on Metal4 and
                                                                                          ``sts_ready`` left out
``check-release-pins``    The top abstract's size, pin names, directions, layers, sides   A top abstract with ``vox_valid`` moved to the
                          and places along the edge equal those of release 1.0 (the       west edge, ``stage_pos[0]`` renamed and
                          floorplan places every signal pin from release 1.0's summary)   ``stage_pos[1]`` moved 10 um along its edge
``check-models``          Each model's clock pins are the SDC's clock ports, each         Slice models whose fast file holds the slow
                          port has exactly the arcs that the timer finds in the           delays, and without the arcs of ``bc_valid``
                          netlist with that mode's SDC, and every clock to output
                          falls from slow to typical to fast
``check-netlists``        Both netlists of each level read back in the timer with the     The top's functional SDC without the output
                          SDC of each mode, with no unconstrained endpoint. The setup     delays of the voxel stream, and the top's
                          and hold slack at every port of the routed netlist, with the    functional SDC with the latencies of its
                          parasitics of each corner, are within 10 ps of those of the     virtual clocks left out
                          flow's own SDC
========================  ==============================================================  =================================================

The abstract of release 1.0 is not kept in the repository. Its summary,
``tests/cases/release_pins/lualaba_vrs_1.0.txt``, was written by
``scripts/release_pins.py`` from the released ``lualaba_vrs.lef``, and its
first line gives the size and hash of that file. To write it again, give the
released abstract to ``make release-pins-summary RELEASE_LEF=FILE``.

The read-back of the top in ``func`` lists 13 endpoints that only a maximum
delay bounds: the first synchronizer stages behind ``sweep_pulse`` and the
four lane resets, and the first flip-flop of each scan chain behind
``scan_in``. These are constrained by ``set_max_delay`` and pass.
