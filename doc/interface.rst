=====================
lualaba-vrs interface
=====================

``lualaba_vrs`` takes four camera lanes, each on its own recovered clock, a
stage position and the scanner's sweep pulse, and gives a 64-bit stream of
voxels to the chip's DMA. A request-and-acknowledge register port sets it up.
This document gives what you see at the ports of the top and of the slice, in
enough detail to verify the block from. The units behind the ports are
described in the specification.


Top ports
=========

Every functional input goes straight into a register of its own clock, and
every functional output comes straight from a register. Port budgets count
from the mean clock arrival at the port registers of a group, and those
registers sit within 300 ps of that mean. Minimum input and output delays are
0 ns.

===============  ===  =====  ===============  =====================================  ====================================
Port             Dir  Width  Clock            Budget                                 Function
===============  ===  =====  ===============  =====================================  ====================================
``core_clk``     in   1      \-               7.81 ns                                Core clock
``core_rst_n``   in   1      asynchronous     \-                                     Core reset, active low
``rx_clkN``      in   1      \-               25.0 ns, 45% high                      Lane N clock (N = 0 to 3)
``rx_rst_nN``    in   1      asynchronous     \-                                     Lane N reset, active low
``rx_dataN``     in   40     ``rx_clkN``      11.0 ns input delay                    Lane N word, rising edge only
``vox_data``     out  64     ``core_clk``     3.1 ns output delay                    Voxel beat
``vox_valid``    out  1      ``core_clk``     3.1 ns output delay                    Beat valid
``vox_ready``    in   1      ``core_clk``     3.5 ns input delay                     DMA ready
``reg_req``      in   1      ``core_clk``     3.9 ns input delay                     Register request
``reg_write``    in   1      ``core_clk``     3.9 ns input delay                     1 = write, 0 = read
``reg_addr``     in   8      ``core_clk``     3.9 ns input delay                     Byte address
``reg_wdata``    in   32     ``core_clk``     3.9 ns input delay                     Write data
``reg_ack``      out  1      ``core_clk``     3.9 ns output delay                    Acknowledge, one cycle
``reg_rdata``    out  32     ``core_clk``     3.9 ns output delay                    Read data
``stage_pos``    in   32     ``core_clk``     3.9 ns input delay                     Stage position
``sweep_pulse``  in   1      asynchronous     3.5 ns to the first synchronizer flop  Scanner zero crossing
``scan_clk``     in   1      \-               40.0 ns                                Scan clock, ``shift`` only
``test_mode``    in   1      static           \-                                     0 in ``func``, 1 in ``shift``
``scan_en``      in   1      ``scan_clk``     8 ns input delay in ``shift``          Scan enable, 0 in ``func``
``scan_in``      in   8      ``scan_clk``     8 ns input delay                       Chain inputs
``scan_out``     out  8      ``scan_clk``     8 ns output delay                      Chain outputs, driven low in the RTL

===============  ===  =====  ===============  =====================================  ====================================


Lanes
=====

Word format
-----------

Each lane carries four 10-bit 8b/10b symbols a word, coded with the IEEE 802.3
clause 36 tables, with the running disparity carried from symbol to symbol
and from word to word. Symbol 0 is ``rx_dataN[9:0]`` and is sent first.
Within a symbol bit 0 is sent first, so code bit a is bit 0 and code bit j is
bit 9. K28.5 with negative running disparity is therefore 0x17C, and with
positive running disparity 0x283. Decoded byte k of a word is bits 8k+7 to 8k
of its 32 data bits.

The camera sends three kinds of word:

======================  ===============================  ==================================
Word                    Symbols 0 to 3                   Meaning
======================  ===============================  ==================================
Idle                    K28.5, K28.5, K28.5, K28.5       Between lines or between payload
                                                         words, never buffered
Line marker             K28.5, K27.7, D0.0, D0.0         Starts a line on that lane
Payload                 four data symbols                Pixel data
======================  ===============================  ==================================

A word is an idle or a marker only when all four symbols are valid codes
that decode exactly as in the table, without a disparity error. Every other
word is written as payload. A symbol that is not a valid code decodes as
byte 00 and sets the word's CODE flag, so a marker with such a symbol in
place of D0.0 is payload, and so is a K symbol in a word that is neither an
idle nor a marker. A valid code of the other disparity column decodes to its
byte and sets DISP, not CODE. The running disparity starts negative after a
reset and then follows the received symbols, also after an error.

When ``LANES.INVERT[N]`` is 1, the receiver inverts all 40 bits of
``rx_dataN`` before it aligns them.

Alignment
---------

The PHY delivers an arbitrary 40-bit slice of the bit stream. The receiver
keeps the previous word and searches the 80-bit window {current word,
previous word}, whose bit 0 is the earliest bit. At offset p (0 to 39) the
aligned word is window bits p+39 to p. An offset holds a marker start when
window bits p to p+19 are K28.5 followed by K27.7 in one of the two valid
disparity sequences, 0x17C then 0x3A4, or 0x283 then 0x05B.

When a marker start appears at an offset other than the current one, the
receiver moves to it at once and clears ``aligned``. ``aligned`` is set after
two consecutive idle words at the current offset. Words are decoded and
written only while ``aligned`` is 1. After a reset a lane therefore takes its
offset from the first marker and carries lines once two idle words have
followed at that offset. The offset is 0 after a reset, so two idle words
that decode at offset 0 set ``aligned`` before any marker, and the first
line is then carried if its marker also lies at offset 0. The camera must
send at least two idle words before a line for a lane to realign. Idle words never move the alignment, because
they hold no K27.7.

Lines
-----

A line of ``LINE_PIXELS`` pixels is a marker on every lane followed by
L = 3 x ``LINE_PIXELS`` / 32 payload words on each lane. Set s of a line is
the s-th payload word of the four lanes, lane N in bits 32N+31 to 32N of the
128-bit set, and gives bits 128s+127 to 128s of the line's bit string. Pixel x
is bits 12x+11 to 12x of that string. For example pixel 0 is bits 11 to 0 of
lane 0's first word, and pixel 2 takes its low eight bits from bits 31 to 24
of lane 0's first word and its high four bits from bits 3 to 0 of lane 1's
first word.

Idle words may come between the payload words of a line. They are never
buffered, so they only space the line out. The core takes P x 128 Mpixel/s,
which at P = 2 is 256 Mpixel/s against the lanes' 427. At P = 2 the camera
must therefore pace every line to 256 Mpixel/s or less, for example with
two idle words after every three payload words on each lane.

The markers of one line may arrive up to eight words apart on the four
lanes. The specification, Lane input and deskew, gives the outcome for larger
skew.

Buffer words
------------

Each elastic buffer entry holds 36 bits, {flags[3:0], data[31:0]}:

====  ==========  ===========================================================
Bit   Flag        Set when
====  ==========  ===========================================================
32    MARKER      The word is a line marker (its data is ignored)
33    CODE        At least one symbol was invalid or an unexpected K symbol
34    DISP        At least one symbol had a running-disparity error
35    LOST        One or more words were dropped because the buffer was full
                  between the previous written word and this one
====  ==========  ===========================================================

When the buffer is full, the write side drops the word and sets LOST on the
next word it writes. If no word follows, it writes an entry of its own with
LOST set, and no other flag, as soon as there is room, so the deskew unit
always learns of the loss.


Stage position and sweep pulse
==============================

``stage_pos`` is registered at every ``core_clk`` edge. A line takes the value
registered for the cycle in which the deskew unit pops its markers. That cycle
follows the last marker word by a number of core cycles that depends on the
clock phases, so a testbench that compares positions exactly takes the cycle
from the block, or holds ``stage_pos`` steady around each line start.

``sweep_pulse`` must stay high for at least two ``core_clk`` cycles and low
for at least two between pulses. The tracker acts on each rising edge. If the
pin is first sampled high at edge n, the correction is applied at edge n+2,
with e taken from the phase held between edges n+1 and n+2.


Register port
=============

Protocol
--------

The block samples ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``
into input registers at every rising edge of ``core_clk``. A request is taken
at an edge at which the sampled ``reg_req`` is 1 and the port is idle, and
``reg_ack`` follows two cycles later. Counting the edge that first samples
the request as s:

=====  ========================================  ==============================================
Edge   Requester drives before the edge          Block
=====  ========================================  ==============================================
s      ``reg_req`` = 1 and the request fields    Samples the request
s+1    the same request                          Takes the request
s+2    the same request                          A write changes the register, and a read
                                                 captures the value held between s+1 and s+2
s+3    the same request                          Drives ``reg_ack`` = 1 and, for a read,
                                                 ``reg_rdata``
s+4    the same request (``reg_ack`` is 1 in     Drives ``reg_ack`` = 0
       the cycle before this edge)
s+5    the next request, or ``reg_req`` = 0      Ignores the sample taken at s+4, which is
                                                 still the old request, and samples the next
s+6    the next request                          Takes the next request
=====  ========================================  ==============================================

You must hold the request fields stable from the cycle in which you raise
``reg_req`` through the cycle in which ``reg_ack`` is 1. From the next cycle
you may drop ``reg_req`` or present the next request. A ``reg_req`` held high
therefore starts exactly one new request, and the port completes one access
every five cycles at most. ``reg_rdata`` is 0 in every cycle in which
``reg_ack`` is 0, and also in the acknowledge cycle of a write.

Every address answers. An address that is not in the map, including one whose
two low bits are not zero, reads 0 and ignores writes. Writes to read-only
registers are ignored.

Register map
------------

============  =========================  =========  ===========  ==========================================
Address       Name                       Access     Reset        Fields
============  =========================  =========  ===========  ==========================================
0x00          ``ID``                     RO         0x5652_5301  [31:0] block identifier
0x04          ``CTRL``                   RW         0            [0] ENABLE, [1] FLUSH, [5:4] SPLIT
0x08          ``STATUS``                 RO         see below    [0] READY, [1] SWEEP_LOCKED, [2] FLUSHING,
                                                                 [3] STALLED, [7:4] LANE_PRESENT,
                                                                 [11:8] LANE_ALIGNED
0x0C          ``LINE_PIXELS``            RW         1024         [12:0] pixels a line
0x10          ``COL_STEP``               RW         128          [7:0] grid columns a pixel, in 1/256
0x14          ``ROW_ORIGIN``             RW         0            [31:0] stage position of grid row 0
0x18          ``ROW_SCALE``              RW         256          [15:0] grid rows a stage unit, Q0.16
0x1C          ``DEPTH_CENTER``           RW         0            [15:0] depth at zero sine, in 1/256 depth,
                                                                 unsigned
0x20          ``DEPTH_AMP``              RW         0            [15:0] depth amplitude, in 1/256 depth
0x24          ``PHASE_INC``              RW         0            [31:0] phase increment a cycle
0x28          ``PHASE``                  RW         0            [31:0] phase
0x2C          ``SWEEP``                  RW         0            [4:0] GAIN, [8] TRACK
0x30          ``LANES``                  RW         0            [3:0] INVERT, one bit a lane
0x34          ``CFG_ERROR``              RW1C       0            [0] a configuration write was dropped
0x40 to 0x4C  ``LANE_ERRORS0`` to ``3``  RO, W clr  0            [15:0] words with CODE or DISP, saturating
0x50          ``DROPPED_LINES``          RO, W clr  0            [15:0] saturating
0x54          ``LATE_LINES``             RO, W clr  0            [15:0] saturating
0x58          ``SKIPPED_ROWS``           RO, W clr  0            [15:0] saturating
0x5C          ``SATURATIONS``            RO, W clr  0            [15:0] saturating
0x60          ``ROWS_RETIRED``           RO, W clr  0            [31:0] wrapping
0x64          ``PIXELS_IN``              RO, W clr  0            [31:0] wrapping
0x68          ``STALL_CYCLES``           RO, W clr  0            [31:0] wrapping
0x74          ``PHASE_OFFSET``           RW         0            [9:0] offset of the sine lookup, in
                                                                 1/1024 of a sweep period (release 1.2)
============  =========================  =========  ===========  ==========================================

Bits outside the listed fields read 0 and ignore writes. ``LANE_ERRORSN``
sits at 0x40 + 4N. "W clr" means that any write clears the register, whatever
its data. A saturating counter stays at 65535.

Fields
------

``CTRL.ENABLE`` lets the deskew unit start lines. A line in progress
completes when it falls, and retirement of retirable rows goes on.

``CTRL.FLUSH`` starts a flush when written with 1, and reads 1 until that
flush and every flush written before it have ended, which leaves the ring
empty. Writing 0 has no effect. A flush of an empty ring ends within a few
cycles, so the bit may read 0 at once.

``CTRL.SPLIT`` selects Nz = 4 << SPLIT depths and Nu = 2048 / Nz columns.

``STATUS.READY`` is 1 once the post-reset clear of every slice is done.
``FLUSHING`` equals ``CTRL.FLUSH``. ``STALLED`` is 1 in a cycle in which
unpack offers pixels and the weight unit does not take them. ``LANE_PRESENT``
bit N is 0 while lane N is in reset, as seen through its synchronizer, and
``LANE_ALIGNED`` bit N is the receiver's ``aligned`` flag. After a core reset
every ``STATUS`` bit is 0 except ``LANE_PRESENT`` and ``LANE_ALIGNED``, which
follow the lane resets and the receivers two cycles later.

``LINE_PIXELS`` accepts multiples of 32 from 32 to 4096. ``COL_STEP`` accepts
1 to 128, a pitch of at least two pixels. Any other value is dropped and sets
``CFG_ERROR[0]``.

The static fields are ``CTRL.SPLIT``, ``LINE_PIXELS``, ``COL_STEP``,
``ROW_ORIGIN``, ``ROW_SCALE``, ``DEPTH_CENTER`` and ``DEPTH_AMP``. They are
locked while ``CTRL.ENABLE`` is 1, while a flush runs, and while the ring holds
rows, which is from the first line after a reset or a completed flush. A
write to a locked static register is dropped and sets ``CFG_ERROR[0]``. A
write to ``CTRL`` while the fields are locked updates ENABLE and FLUSH, keeps
SPLIT, and sets ``CFG_ERROR[0]`` if its SPLIT differs. Whether a field is
locked is decided from the state before the write, so one write can set
SPLIT and ENABLE together.

``PHASE_INC`` and ``PHASE`` read the running values. ``SWEEP.GAIN`` is the
shift of the phase error in the increment correction, and ``SWEEP.TRACK``
enables tracking.

Write ``LANES.INVERT[N]`` while lane N is held in reset. The receiver takes
the bit in the third ``rx_clkN`` cycle after its reset is released and keeps
it until its next lane reset, so a write while the lane runs has no effect
until then. A core reset alone clears ``LANES`` to 0 and leaves every
running receiver's inversion as it was. Write ``LANES`` again before you
release a lane from a later lane reset.

``LANE_ERRORSN`` counts each word of a line with CODE or DISP, once a word.
Words discarded outside a line are not counted. ``DROPPED_LINES``,
``LATE_LINES``, ``SKIPPED_ROWS`` and ``SATURATIONS`` count the events listed
in the specification, Errors and counters. ``SATURATIONS`` counts one for
every slice in which at least one record clamped, so one update bundle can
add up to four. A pair counts once in its slice, where two unpaired updates
that both clamp count twice. ``ROWS_RETIRED`` counts walks in which every
slice has taken the last step. ``PIXELS_IN`` counts every pixel the weight
unit takes, including those of late lines. A line that waits at a ring
deadline or for a flush has its first groups taken into the weight unit's
pipeline and counted at once (up to seven groups, 28 pixels), and the rest as they are
taken.
``STALL_CYCLES`` counts the cycles in which ``STALLED`` is 1.

``PHASE_OFFSET`` came in release 1.2. The sine lookup adds it to the phase, so
the lookup position is (phase[31:22] + ``PHASE_OFFSET``) mod 1024 (see
the specification, Phase offset). It may be written at any time, and it is
never locked. A write loads the register at edge s+2 of its access, the edge
before the one that raises ``reg_ack``, and the lookup of the cycle after
edge s+2 is the first to add the new value. A line is tagged with the depth of
the cycle in which its markers are popped, so a line popped in the cycle
before the acknowledge cycle or later takes the new offset, and a line popped
earlier keeps the old one to its end, even when the write falls in the middle
of that line. A write to ``PHASE`` has the same timing. A core reset clears
the register, and with ``PHASE_OFFSET`` = 0 every port behaves as in release
1.1.


Voxel stream
============

A beat moves at a rising edge of ``core_clk`` at which ``vox_valid`` and
``vox_ready`` are both 1. While ``vox_valid`` is 1 and ``vox_ready`` is 0 the
block holds ``vox_valid`` and ``vox_data``. The block does not wait for
``vox_ready`` before raising ``vox_valid``, and you may raise ``vox_ready``
at any time. ``vox_data`` has no meaning while ``vox_valid`` is 0.

Each beat carries four voxels of one depth in four adjacent columns 4j to
4j+3. Column 4j+s is in bits 16s+15 to 16s. Each voxel is the quotient Q, an
unsigned Q12.4 pixel value (0 when the voxel received no weight).

The stream is a sequence of grid rows in increasing row order. Each row is
exactly 512 beats, whatever the split, ordered by column group j from 0 to
Nu/4 - 1 and, within a group, by depth z from 0 to Nz - 1. Beat j x Nz + z of
a row therefore holds columns 4j to 4j+3 at depth z. Rows skipped by a jump of
the ring are not sent, and a flush sends the resident rows that remain. The
stream carries no row numbers. The first row after a reset or a flush is the
lowest row r0 of the first line.


Slice ports
===========

Every functional input of ``vrs_slice`` goes straight to a register and every
output comes from one, except the clock, the reset, ``scan_en`` and the
static inputs. The budgets below are the slice's own constraints, derived in the
slice SDC: an input comes from a top register at the west pins (0.5 ns clock to
output, 0.2 ns across the channel, 0.8 ns of block skew), and an output goes
to a register in the east band (0.3 ns setup, 0.9 ns of buffered wire, 0.8 ns of
skew). Minimum delays are 0 ns.

====================  ===  =========  ============  ======================================  ==========================================
Port                  Dir  Width      Clock         Budget                                  Function
====================  ===  =========  ============  ======================================  ==========================================
``core_clk``          in   1          \-            7.81 ns                                 Clock (``scan_clk`` in ``shift``)
``core_rst_n``        in   1          ``core_clk``  1.5 ns input delay, recovery and        Asynchronous reset of every register, from
                                                    removal checked                         a top register
``slice_id``          in   2          static        \-                                      Tied per instance
``cfg_split``         in   2          ``core_clk``  1.5 ns input delay                      ``CTRL.SPLIT``
``bc_*``              in   see below  ``core_clk``  1.5 ns input delay                      Bundle
``ret_valid``         out  1          ``core_clk``  2.0 ns output delay                     Retire records valid
``ret_rec0``          out  32         ``core_clk``  2.0 ns output delay                     Record of depth 2m
``ret_rec1``          out  32         ``core_clk``  2.0 ns output delay                     Record of depth 2m+1
``sts_ready``         out  1          ``core_clk``  2.0 ns output delay                     Post-reset clear done
``sts_saturate``      out  1          ``core_clk``  2.0 ns output delay                     One-cycle pulse, a record clamped
``scan_en``           in   1          ``scan_clk``  8 ns input delay in ``shift``           Buffered net to every scan-enable and
                                                                                            clock-gate test pin
``scan_in``           in   8          ``scan_clk``  8 ns input delay                        Chain inputs
``scan_out``          out  8          ``scan_clk``  8 ns output delay                       Chain outputs, driven low in the RTL

====================  ===  =========  ============  ======================================  ==========================================

The top sends each slice its own copy of the bundle from a register set at
that slice, so ``bc_pair`` and the step fields can differ between slices.
Element p of a packed field is in bits p x w + w - 1 to p x w for an element
of w bits:

====================  =======  ================================================================
Field                 Width    Meaning
====================  =======  ================================================================
``bc_valid``          1        The bundle carries pixels
``bc_col``            12       Column of the first pixel
``bc_value``          P x 12   Pixel values
``bc_dcol``           P x 2    Column offsets, 0 to 2
``bc_frac``           P x 8    Column fractions
``bc_bank_en``        4        Bank enables for the pixels
``bc_bank_row``       4 x 1    Row bit of each bank
``bc_bank_depth``     4 x 4    Depth half of each bank
``bc_bank_weight``    4 x 17   Weight of each bank, 0 to 65536
``bc_pair``           1        Second bundle of a pair for this slice. Its contribution joins
                               the previous bundle's update of the same column, and it reads
                               and writes nothing itself
``bc_step_valid``     1        The bundle carries a retire step for this slice
``bc_step_group``     7        Column group j of the step (the slice's column is
                               4j + ``slice_id``)
``bc_step_depth``     4        Depth half m (depths 2m and 2m + 1)
``bc_step_row``       1        Row bit (k >> 1) mod 2 of the retiring row k
``bc_step_parity``    1        Row parity k mod 2. The step uses banks 2 x parity and
                               2 x parity + 1
====================  =======  ================================================================

For P = 4 the bundle is 208 bits. The pixel fields and the step fields are
independent, so one bundle can update some slices and carry steps for
others. The slice asserts that a bundle never holds both an update read and
a step for it, that ``bc_pair`` follows an update read of the same column
and line that was not itself a pair second, and that its steps are at least
two cycles apart.

A bundle taken at edge e0 gives its ``ret_*`` and its ``sts_saturate`` pulse
in the cycle that starts at edge e0 + 5. Each slice keeps this latency for
its own steps. The four slices take a step in different cycles, so their
``ret_valid`` pulses for one step need not coincide. ``ret_valid`` of one
slice is never 1 in two consecutive cycles. ``ret_*`` has no ready, and the
weight unit's credits make sure the normalizer can take every step. A record
is 32 bits, the weighted sum in [31:10] and the weight sum in [9:0]. A pair
that clamps gives one ``sts_saturate`` pulse, in the cycle that starts at
e0 + 5 of its first bundle.

``sts_ready`` rises when the slice's post-reset clear is done and stays 1
until the next reset. The top sends no bundle before every slice is ready,
and a slice ignores any bundle that arrives while its ``sts_ready`` is 0.


Ports in reset
==============

No port accepts a transfer while the logic behind it is in reset.

=====================================  ==============================================  ======================================
Port                                   While ``core_rst_n`` is low                     While ``rx_rst_nN`` is low
=====================================  ==============================================  ======================================
``rx_dataN``                           Ignored (the buffer's write side is held)       Ignored
``vox_valid``, ``vox_data``            0, from the assertion on                        Not affected
``vox_ready``                          Ignored                                         Not affected
``reg_ack``, ``reg_rdata``             0, and no request is taken                      Not affected
``stage_pos``, ``sweep_pulse``         Ignored                                         Not affected
Slice ``ret_*``, ``sts_*``             0                                               Not affected
=====================================  ==============================================  ======================================

After ``core_rst_n`` rises, the first request that the port can see is the
one sampled at the third rising edge of ``core_clk``, and it is taken at the
fourth. A request held from before the release is taken there. Pixels are accepted once
``STATUS.READY`` is 1. After ``rx_rst_nN`` rises, the receiver runs from the
second rising edge of ``rx_clkN`` and writes words once it is aligned.

A reset in the middle of a transfer ends it without completion. A register
request that was taken but not acknowledged gets no acknowledge, and you
must present it again after the reset. A beat offered on ``vox_data`` is
withdrawn, and the voxels of the rows in flight are lost. Lane words in the
buffers are lost, and a line in progress is dropped. A core reset during a
walk ends it: steps and records in flight are lost, the rows of the ring are
not emitted, and the ring is empty after the post-reset clear. No pair and no
walk continues across a reset.


Requests that meet
==================

Register port and counters:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A register write and a hardware update of the same counter at one edge
     - The write wins and the update is lost, so a clear leaves 0. This
       includes a write to ``ROWS_RETIRED`` at the edge at which a walk ends
   * - A write to ``PHASE`` or ``PHASE_INC`` at the edge of a sweep correction
     - The written register takes the written value, and the other register
       follows the correction
   * - A read of a register that changes at edge s+2
     - The read returns the value before the change
   * - A write to a locked static register
     - Dropped, ``CFG_ERROR[0]`` set (see Fields). The static fields stay
       locked while a walk runs, because the ring holds rows
   * - A write of ``ENABLE`` = 0 while a walk runs
     - The line in progress completes, and the walk and any retirable rows are
       walked to the end
   * - A request while the port is busy
     - Waits, because you hold it until it is acknowledged

Flush and ring:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - 1 written to ``FLUSH`` while it reads 1
     - A further flush follows the earlier one, whether that one still waits
       for a line or walks. It goes after every line whose markers popped
       before the write, with the edges of the row on a write shortly after a
       line's markers pop, and the lines whose markers pop later wait for it.
       ``FLUSH`` reads 1 until the last flush ends. A further flush of an
       empty ring sends nothing and ends a few cycles after the one before it
   * - ``FLUSH`` = 1 and ``ENABLE`` = 0 in one write
     - Both take effect. The line in progress completes, then the flush walks
       the ring
   * - ``FLUSH`` written while a walk runs
     - The walk runs to its end, when every slice has taken its last step. The
       flush walks rows ``base`` to ``base`` + 3 as they stand when it starts,
       lowest first, after the line in progress. The row in its walk is one
       of them, and the flush does not add four rows beyond the walks that
       are pending. The voxel stream
       carries the rows in increasing order without a gap or a repeat
   * - A line that starts during a flush
     - It waits until every slice has taken the last step of the flush. If the
       buffers overflow first, it is torn and counted in ``DROPPED_LINES``
   * - ``FLUSH`` written shortly after a line's markers pop
     - The edge at which the markers pop sets the order, with no window. A
       line whose markers pop at edge s+2 of the write or earlier goes first
       and stays whole, also when the write clears ``ENABLE``. A line whose
       markers pop later waits for the flush. The markers pop a number of
       core cycles after the last marker word that depends on the clock
       phases (Stage position and sweep pulse)
   * - A line dropped before its first set, with a flush written behind it
     - The flush goes after the lines ahead of the dropped one. A line whose
       markers pop after the write waits for the flush, also when the drop is
       found only as its markers pop
   * - A flush behind a torn line
     - The flush starts once the torn line's delivered groups are sent
   * - A line at a ring deadline
     - It waits, and holds the input, until every slice has taken the last
       step of the walk that frees its ring slot
   * - ``vox_ready`` held low at a ring deadline
     - No beat is dropped or reordered. The walks stop once the step credits
       are spent, the line at the deadline holds the input, and after about
       nine cycles the elastic buffers lose words and the line is dropped and
       counted in ``DROPPED_LINES``. When ``vox_ready`` returns, the walks go
       on from the step at which they stopped
   * - A line while ``ENABLE`` = 0 or ``READY`` = 0
     - Discarded, not counted
   * - A line whose markers straddle the rise of ``ENABLE`` or of ``READY``
     - Carried whole, discarded, or dropped and counted in ``DROPPED_LINES``
   * - A marker in the middle of a line
     - The line is dropped and counted, and the marker may start the next line
   * - A lane reset during a line
     - The line is dropped and counted

Slice banks and steps:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read and a write on one SRAM address at one edge
     - The merge takes the forwarded result and discards the read data
   * - Two updates of one record within the merge window
     - Applied in bundle order. The later one adds to the earlier one's
       result. A pair counts as one update at the position of its first bundle
   * - Two bundles in a row on one column of a slice
     - They pair only within one line and only in consecutive output cycles. A
       first group of a line, an idle cycle, a held input, a flush or a reset
       between them, or a first bundle that was itself a pair second, leaves
       the second to read on its own. The record is the same either way, and
       only the ``sts_saturate`` count can differ
   * - A step and an update of one record
     - In bundle order. A step after an update returns the updated record and
       leaves zero. The ring rule keeps updates off a row once its walk may
       start, so the next update of the record belongs to row k + 4 and adds
       to zero
   * - A step and pixels in one bundle
     - Allowed when the bundle makes no update read for that slice (slice
       untouched or out of range, no bank enabled, or a pair second). An
       update read and a step for one slice never share a bundle
   * - A step in the bundle of a pair second
     - The step reads at its own e2, one cycle after the pair's read, and
       takes the pair's result by forwarding if the address matches
   * - Slices at different steps of one walk
     - Allowed up to D = 4 steps apart. The normalizer aligns the records, so
       the beats do not depend on the step cycles
   * - Several slices taking one new step number in one cycle
     - They take one credit together
   * - The last step of a walk and the first of the next
     - The next walk starts only after every slice has taken step 255 of the
       current one

A reset in the middle of a transfer is covered in Ports in reset.
