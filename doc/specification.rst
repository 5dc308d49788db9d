=========================
lualaba-vrs specification
=========================

lualaba-vrs resamples the pixels of a light-sheet camera into a regular voxel
grid. The camera sends 12-bit pixels over four serial lanes. A sweep tracker
gives every sensor row a depth, from the phase of the axial scanner, and a
position, from the stage. Four grid slices accumulate trilinear contributions
in SRAM. When a grid row can receive no more contributions, its voxels are
divided by their weight and streamed to the chip's DMA. The block runs at
128 MHz (7.81 ns) in IHP SG13G2 and is hardened at two levels, the slice
``vrs_slice`` (placed four times) and the top ``lualaba_vrs``.

The ports, the register map and the voxel stream are specified in the
interface document. The integration notes cover clocks, resets, test and the
hand-off views.


Rates and sizing
================

The sizing parameter ``PIXELS_PER_CYCLE`` (P) in ``vrs_pkg`` is 4. Values of 2
to 4 are accepted, and the unpack unit, the weight unit, the slice and the
bundle widths follow it. Every figure in this document is for P = 4.

The lanes carry 4 x 40 MHz x 32 bits / 12 = 426.7 Mpixel/s. The core takes
4 x 128.04 MHz = 512.2 Mpixel/s. At the full lane rate pixel groups therefore
take 426.7 / 512.2 = 5/6 of the core cycles. Retirement runs in the bank
cycles that the pixel groups leave free in each slice.


Units and data flow
===================

Data flows from west to east, and the floorplan follows it.

======================  ======================  ===========  ==================================================
Unit                    Module                  Clock        Function
======================  ======================  ===========  ==================================================
Lane receiver (x4)      ``vrs_lane_rx``         ``rx_clkN``  Comma alignment, 8b/10b decoding, error flags,
                                                             line markers
Elastic buffer (x4)     ``vrs_elastic_buffer``  both         16 words of 36 bits in flip-flops, Gray pointers
                                                             in both directions
Deskew                  ``vrs_deskew``          core         Lines the lanes up on their markers, drops lines
                                                             that do not line up
Unpack                  ``vrs_unpack``          core         128-bit lane sets to P pixels a cycle
Sweep tracker           ``vrs_sweep``           core         Phase lock to ``sweep_pulse``, depth from a sine
                                                             table, stage position at each line start
Weight unit             ``vrs_weight``          core         Column, row and depth mapping, retire scheduling,
                                                             one registered bundle copy for each slice
Slice (x4, hardened)    ``vrs_slice``           core         Four banks of voxel records, read-modify-write
                                                             with merge, retirement
Normalizer              ``vrs_normalizer``      core         Four dividers, 64-bit voxel beats, credits
Registers               ``vrs_regs``            core         Register port, configuration, status, counters
======================  ======================  ===========  ==================================================

Each slice owns the grid columns with ``column mod 4 = slice_id``. With a
grid pitch of at least two pixels, four adjacent pixels span at most 1.5 grid
columns and touch at most four consecutive columns, which fall in four
different slices. All four pixels of a cycle come from one sensor row, so they
share their row and depth neighbours, and the four neighbours of a column fall
in the four banks of one slice (bank = row parity, depth parity). Every bank
therefore takes at most one update a cycle. The weight unit refuses a pitch
under two pixels (``COL_STEP`` above 128).


Lane input and deskew
=====================

Each lane receiver aligns its words on the comma, decodes four 8b/10b symbols
a word and writes data words and line markers, with their error flags, into
its elastic buffer. The word format and the alignment rule are given in the
interface document.

The elastic buffer holds 16 entries. Its write side runs on ``rx_clkN`` and
its read side on ``core_clk``, and each side sees the other's pointer in Gray
code through a two-flip-flop ``vrs_sync``. The core side passes the
synchronized write pointer through one more register before using it (see
Resets). The 16 entries are spent as follows:

* 9 for a line marker and eight words of skew behind it,
* 1 written but not yet seen by the core,
* 3 by which the write side's copy of the read pointer trails,
* 3 spare.

The spare entries allow about 75 ns, or nine core cycles, of input hold right
after a line start with full skew. Only a ring deadline holds input, and the
lossless limit below keeps ring deadlines out of steady operation.

The deskew unit has two states. In HUNT every lane whose head word is not a
marker discards it, and a lane whose head is a marker waits. When all four
lanes wait, the four markers are popped together and a line starts. If a lane
waits at its marker while its buffer holds ten words or more (the marker
included) and the other lanes have not all arrived, the line is dropped. The
waiting markers are then popped and ``DROPPED_LINES`` counts one. It counts
each such drop, so a line whose late lane arrives ten or more words late
counts twice when that lane's marker then waits alone past the window. In
LINE one set of four words is popped in every cycle in which all four lanes
have a word and unpack is ready, until the line's L = 3 x ``LINE_PIXELS`` /
32 sets are done. A marker in the middle of a line, a word flagged LOST or a
lane reset aborts the line. A LOST word aborts it as soon as it reaches the
head of its buffer, whatever the other lanes hold. A buffer that has dropped
words and receives no more writes a LOST entry of its own once it has room,
so a line whose tail was lost before the camera stopped is still ended.

Eight words of skew between the first and the last marker are always
accepted, because the first lane then holds nine words. At nine words the
outcome depends on the phases of the lane clocks, and either outcome is
correct provided that the line is kept whole or dropped whole. Skew beyond
eight words is outside the camera's specification. Ten words or more are
dropped when lines are longer than about the skew plus the ten-word window.
With shorter lines sent back to back the outcome is undefined, because the
early lanes' markers time out, wait at the next line's marker and can meet
the late lane's marker of the earlier line.

Lines start only while ``STATUS.READY`` = 1 and ``CTRL.ENABLE`` = 1.
Otherwise markers are discarded in HUNT like data and are not counted. A line
in progress completes when ``ENABLE`` falls.

Unpack turns each line into its bit string (set s gives bits 128s to 128s+127,
lane 0 lowest) and each pixel x into bits 12x to 12x+11. It sends P pixels in
every cycle in which it holds enough bits and adds no bubble of its own.
``LINE_PIXELS`` is a multiple of 32 from 32 to 4096, so L is whole.


Sweep tracking
==============

``sweep_pulse`` passes a ``vrs_sync`` and a rising-edge detector. A 32-bit
phase accumulator adds ``inc`` in every cycle, modulo 2^32. At a pulse with
``SWEEP.TRACK`` = 1 the tracker takes the error e = phase (as a signed
number), restarts the phase so that it holds ``inc`` after that edge, and
corrects the increment to inc - (e >>> ``SWEEP.GAIN``), with an arithmetic
shift and a 32-bit wrap. ``STATUS.SWEEP_LOCKED`` is set to (\|e\| < 2^24) at
every pulse. With ``TRACK`` = 0 the pulses are ignored, the phase runs free
and ``SWEEP_LOCKED`` is 0. When ``TRACK`` is set again, ``SWEEP_LOCKED``
stays 0 until the first tracked pulse.

The sine is looked up in a quarter-wave table of 256 entries,
T[i] = round(32767 x sin(2 pi (i + 0.5) / 1024)) with halves rounded away from
zero. With q = phase[31:30] and i = phase[29:22], the signed 16-bit sine s is
T[i], T[255-i], -T[i] or -T[255-i] for q = 0, 1, 2 or 3. The table is generated
by a committed script into a committed source file.

The depth is z = ``DEPTH_CENTER`` + ((s x ``DEPTH_AMP``) >>> 15), a signed
product with an unsigned amplitude, clamped to 0 to Nz x 256 - 1. Its unit is
1/256 of a grid depth. Each line is tagged in the cycle in which its markers
are popped, with the depth of that cycle and the ``stage_pos`` value
registered for that cycle, and keeps the tag to its end.


Phase offset (release 1.2)
==========================

Release 1.2 adds ``PHASE_OFFSET``, a 10-bit shift of the sine lookup in 1/1024
of a sweep period. The remote-focus actuator lags its drive and each row is
read out some time after its exposure, so the phase at a marker pop is late
against the focus that the row saw. The lag is a fixed fraction of the period
for a given sweep rate and exposure, and only the instrument knows it.

The lookup position is p = (phase[31:22] + ``PHASE_OFFSET``) mod 1024, and
q = p[9:8] and i = p[7:0] select the table entry as above. The phase
accumulator, the ``PHASE`` and ``PHASE_INC`` read-back, the tracking error,
``SWEEP_LOCKED`` and the stage position path are unchanged. With the offset at
0, its reset value, every port behaves as in release 1.1, cycle for cycle.

The register (``u_sweep.phase_offset``) sits in the sweep tracker behind its
own clock gate (``u_sweep.u_offset_gate``), which opens on the write strobe
that the register unit decodes like that of ``PHASE_INC``. The register unit's
read multiplexer returns it. The 10-bit add sits in the cycle from the phase
register to ``sine_reg``, ahead of the quadrant select and the table, so the
depth of a cycle is still the depth of that cycle's phase, with as many
register stages from the phase to the tag as in release 1.1. A write loads the
register at edge s+2 of its access, and ``sine_reg`` takes the new offset at
edge s+3, the edge that raises ``reg_ack``. A line popped in the cycle before
the acknowledge cycle or later therefore takes the new offset, and an earlier
line keeps the old one.

The add was placed by its timing at the slow corner:

==============================================================  =============
Path to ``u_sweep.sine_reg``                                    Figure
==============================================================  =============
Release 1.1, synthesis, ideal clocks, no wires                  4.377 ns
Release 1.2 with the add, likewise                              4.863 ns
Setup slack on release 1.1's routed top, propagated clocks      +1.095 ns
Expected setup slack with the add                               about +0.4 ns
==============================================================  =============

The add costs 0.49 ns, which leaves about +0.4 ns once the longer path's wires
and derate are counted, so it stays in the cycle. Forming the index a cycle
early from the next phase and the next offset, and registering it, was the
other form. It is not needed. In release 1.2, whose top was an ECO on
release 1.1's routed top with a setup repair of the new paths, the path to
``sine_reg`` was the block's worst at slow: +0.476 ns in sign-off and
+0.107 ns in the project's flat timing check, which extracts its own
parasitics for each corner.


Grid mapping
============

The slab is a ring of four grid rows by Nz depths by Nu columns, with
Nu x Nz = 2,048 voxels a row. ``CTRL.SPLIT`` selects Nz = 4 << SPLIT and
Nu = 2048 / Nz.

Columns. Pixel x maps to u = x x ``COL_STEP``, where ``COL_STEP`` (1 to 128)
is the grid column step per pixel in units of 1/256, so the pitch is
256 / ``COL_STEP`` pixels. The pixel contributes to column c = u >> 8 with
weight 256 - f and to column c + 1 with weight f, where f = u mod 256. A
bundle carries the column of its first pixel, and for each pixel its offset
from that column (0 to 2), its fraction f and its value. Columns at or above
Nu are ignored by the slices.

Rows. The stage offset is scaled to a row coordinate
r = (((stage - ``ROW_ORIGIN``) mod 2^32) x ``ROW_SCALE``) >> 8, kept to 32
bits (Q24.8). ``ROW_SCALE`` is therefore grid rows per stage unit in Q0.16.
With r0 = r[31:8] and fr = r[7:0], the line contributes to row r0 with weight
256 - fr and to row r0 + 1 with weight fr.

Depths. With z0 = z >> 8 and fz = z[7:0], the line contributes to depth z0
with weight 256 - fz and to z0 + 1 with weight fz. Depth z0 + 1 = Nz is out of
range.

Banks. Bank b = 2 rp + dp holds the rows of parity rp and the depths of parity
dp. For each bank the weight unit takes, from the two rows and two depths of
the line, the one of matching parity. It sends the bank's row bit
(row >> 1) mod 2, its depth half (depth >> 1) and its weight
w_row x w_depth (0 to 65536, 17 bits). A bank is enabled when its depth is
below Nz and its weight is not zero.


Slices
======

In every bundle, slice s works on exactly one column, c = col + k with
k = (s - col) mod 4. For an update, each pixel's weight for that column is
wc = 256 - f if its offset equals k, f if its offset plus one equals k, and
0 otherwise. The slice forms the pixel sum S = sum of value x wc (22 bits)
and the weight sum W = sum of wc (11 bits). For each enabled bank it then
forms the addends S_add = (S x weight) >> 20 (18 bits) and
W_add = (W x weight) >> 20 (7 bits). If c >= Nu or W = 0, no bank works.

Both shifts truncate. A pixel of full trilinear weight adds 16 x value to S
and 16 to W, so a record keeps sums in units of 1/16.

A slice has no hold output and never stops the broadcast.


Pairing
=======

At pitch 2 a column of slice 0 or slice 2 gets weight from two consecutive
bundles. Group g starts at column 2g and touches columns 2g, 2g + 1 and
2g + 2, so slice 2 sees one column in bundles 2m and 2m + 1, and slice 0 in
bundles 2m + 1 and 2m + 2. Such a slice adds both contributions in one update
and leaves the second bundle's bank cycle free.

The weight unit decides the pairing at its output registers, for each slice
on its own, and marks the second bundle with ``bc_pair``. Bundle O(t) leaves
in cycle t. ``bc_pair`` of slice s is 1 in O(t) when all of these hold:

* O(t) carries pixels and touches slice s in range,
* O(t - 1) carried pixels of the same line and was an update read for slice
  s, not itself a pair second,
* the column of slice s is the same in both.

A pair therefore never spans the first group of a line, an idle output
cycle, a held input, a flush or a reset. Pairs do not chain. After a pair,
the next bundle that touches the same column reads again.

An idle cycle splits the pair that it falls into, and the second bundle then
reads on its own. Because slice 2 pairs on even bundles and slice 0 on odd
ones, every idle inside a line splits one of them. To keep the splits from all
falling on one slice, the weight unit holds one group in a slot in front of
its output registers and balances the idles:

* ps(b) is the slice whose pair an idle right after group b would split. It
  is the slice of column b.col + b.dcol[P - 1] + 1 when b.frac[P - 1] is not
  zero and b is not the last group of its line, and none otherwise.
* When an idle follows group b and the stream is not late, the unit records
  ``split`` = ps(b).
* When ``split`` names slice s, and the next group g would follow a group b'
  whose ps(b') is valid and differs from s, the unit sends an idle instead,
  puts g into the slot, marks the stream late and records ``split`` = ps(b').
* While the stream is late the slot goes out and each new group enters it.
  The first cycle without a new group empties the slot, so that natural idle
  is absorbed and the stream is no longer late.

The input never stalls for this, and exactly as many idles go out as came
in. The first step of a walk waits until the slot is empty, so no group of an
earlier line is still behind the step.


Slice pipeline
==============

A slice makes an update read in a bundle when ``bc_valid`` is 1, its column
gets weight, the column is below Nu and ``bc_pair`` is 0. Each bank reads
only if its ``bc_bank_en`` bit is set. A pair second computes S and W and its
addends like any update, but reads and writes nothing itself. Its addend
joins the merge of the first bundle of the pair.

Each bank runs this pipeline. Edge e0 is the edge at which the bundle enters
the slice's input register.

===========  ============================================  =======================================
Cycle        Work                                          Registers at its end
===========  ============================================  =======================================
e0 to e1     Column select, S and W, bank address          S and W in the slice. Request flags,
                                                           address ``addr1`` and bank weight in
                                                           the bank
e1 to e2     S and W multiplied by the bank weight         Addend ``AD`` (18-bit sum, 7-bit
                                                           weight). Port A samples ``addr1`` at
                                                           e2
e2 to e3     SRAM access (6.63 ns at slow)                 ``RD`` at the SRAM pins, with no logic
                                                           before it. ``AD`` moves to the merge
                                                           stage, and a pair second's addend, one
                                                           cycle younger, is now ``AD2``
e3 to e4     Merge: 9-bit compare with ``WR``, ``WR2``     ``WR``, which drives port B, and the
             and ``WR3``, youngest match or ``RD``, one    bank's retire record
             carry-save row (old value + ``AD`` + ``AD2``
             for a pair), 22-bit and 10-bit add with
             clamp
e4 to e5     Write through port B                          SRAM writes at e5. ``WR`` moves to
                                                           ``WR2`` and then ``WR3``
===========  ============================================  =======================================

An update is written at e5, five cycles after it enters, which is the most
that the requirements allow. Both bundles of a pair are written at the first
one's e5, within five cycles of either. When update U reads at e2, the
updates that read one, two and three cycles earlier write at e4, e3 and e2.
The SRAM has no collision handling, so U's read data is stale for any of
those addresses, including the one written at the same edge. At U's merge
those three results sit in ``WR``, ``WR2`` and ``WR3``, and the one in
``WR3`` was written at U's read edge. The merge window is therefore three
updates deep, the forward select is 3:1 among them (youngest first) with
``RD`` as the default, and the merge closes in one cycle from registers.

Two simulation assertions guard the window. Whenever a read and a write meet
on one address at one edge, the merge must take a forwarded value, and at
most one of the three compares may select. The kit's SRAM model may return
the new data at such an edge and would then hide a missing forward.

A retire step runs through the same pipeline. The step fields of the bundle
(``bc_step_valid``, group j, depth half m, row bit and parity) make banks
2 x parity and 2 x parity + 1 read the address formed like an update address
with column group j and depth half m. Each bank takes the forwarded value if
there is one, writes zero at e5 and presents the old record. The slice drives
``ret_rec0`` (depth 2m, bank 2 x parity) and ``ret_rec1`` (depth 2m + 1, bank
2 x parity + 1) with ``ret_valid`` = 1 in the cycle that starts at e5. The
latency is fixed, and each slice keeps its own, because the slices take
their steps in different cycles. ``sts_saturate`` pulses in the cycle that
starts at e5 of the update that clamped.

The weight unit guarantees three rules, and the slice checks them with
simulation assertions:

* a bundle never carries both an update read and a step for one slice,
* ``bc_pair`` is 1 only when the previous bundle was an update read of the
  same column and line for this slice, and not itself a pair second,
* the steps of one slice are at least two cycles apart, because its two
  records share one divider lane for two cycles.

A step and an update are handled in bundle order like two updates. A step
that follows an update of the same record within the window returns the
updated record. A record written zero by a step is the starting value of any
later update of that address.


Memories and bank addressing
============================

Each slice holds four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, one a bank,
16 in the block and 8,192 records of 32 bits in all. Port A reads and port B
writes, both on ``core_clk``. The wrapper ``vrs_sram_512x32`` ties the BIST
inputs off, ties ``A_DLY`` and ``B_DLY`` to 1 and sets every bit-mask bit.

A bank address is ``{c >> 2, row bit, depth half}``, nine bits for every
split:

=====  ===  ===  ======================  ==========  ======================
SPLIT  Nz   Nu   Column bits (c >> 2)    Row bit     Depth half
=====  ===  ===  ======================  ==========  ======================
0      4    512  [8:2]                   [1]         [0]
1      8    256  [8:3]                   [2]         [1:0]
2      16   128  [8:4]                   [3]         [2:0]
3      32   64   [8:5]                   [4]         [3:0]
=====  ===  ===  ======================  ==========  ======================

Row k of the ring therefore lives in the banks of row parity k mod 2, at row bit
(k >> 1) mod 2, and row k + 4 reuses its records.

Slow-corner facts of the macro that shape the design: clock to ``A_DOUT``
6.63 ns at 0.2 ns clock slew and 10 fF (2.39 ns at fast), address hold
0.85 ns (0.34 ns at fast), ``B_DIN`` hold 1.03 ns (0.40 ns at fast),
write-enable setup about 0.45 ns, negative address setup and a minimum clock
pulse of 0.4 ns.


Records and the quotient
========================

A record holds the weighted sum S in bits [31:10] and the weight sum W in bits
[9:0]. The merge adds with saturation, S' = min(S + S_add, 2^22 - 1) and
W' = min(W + W_add, 1023), and ``sts_saturate`` pulses when either clamps. W
holds about 64 full pixel weights. A voxel collects roughly the column pitch
times the number of lines that fall on its row and depth, so settings that
bring this product near 64 saturate records.

A pair leaves the record exactly as two unpaired updates would. Each addend
is truncated on its own, as for an unpaired update, and because both addends
are non-negative, one clamp of their sum equals two clamps in sequence. Only
the count differs: a pair that clamps gives one ``sts_saturate`` pulse, where
two unpaired updates that both clamp give two.

The normalizer divides each retired record to
Q = min(floor(16 x S / W), 65535), and Q = 0 when W = 0. Q is an unsigned
Q12.4 pixel value. The clamp is needed because the truncated addends can make
S / W exceed the largest pixel value slightly.


Retirement
==========

The weight unit tracks ``base``, the lowest resident row. Rows ``base`` to
``base`` + 3 are resident. After reset and after a flush the ring is empty,
and the first line sets ``base`` to its r0. The weight unit also keeps ``top``,
the highest r0 of any line since the ring was last empty. A line dropped
before its first set leaves ``base``, ``top`` and the ring as they were.

* A line with r0 < ``top`` is late. It is dropped whole (its pixels are taken
  and discarded) and ``LATE_LINES`` counts it. Rows below ``top`` may already
  be in their walk, so no update may reach them.
* A line with r0 + 1 <= ``base`` + 3 is processed at once.
* When a line starts, rows ``base`` to r0 - 1 become retirable. Retirable rows
  are walked one at a time, lowest first, and ``base`` advances by one when
  every slice has taken the walk's last step.
* A line with r0 + 1 > ``base`` + 3 waits, and its pixels hold the input
  (a ring deadline), until enough rows are walked. If r0 - ``base`` >= 4, the
  four resident rows are walked and ``base`` becomes r0. The rows between are
  not emitted, and ``SKIPPED_ROWS`` counts them (r0 - ``base`` - 4).

Rows can only move forward, so the stage must scan in the direction of
increasing r.

The walk of row k has Nu / 4 x Nz / 2 = 256 steps (j, m), with j outer and m
inner. Step (j, m) retires, in every slice s, column 4j + s at depths 2m (bank
2(k mod 2)) and 2m + 1 (bank 2(k mod 2) + 1), at row bit (k >> 1) mod 2. One
step retires two records in each slice, eight in all, which make two beats
of the voxel stream.

Steps
-----

Each slice takes the steps of a walk in its own free bank cycles. The weight
unit keeps a step count p[s] for each slice within the current walk (0 to
256) and derives (j, m) from p[s] and the split. Slice s takes its next step
in output cycle t when every one of these holds:

* a walk is active and p[s] < 256,
* O(t) has no update read for s (no pixels, the slice untouched or out of
  range, no bank enabled, or a pair second),
* s took no step in cycle t - 1,
* p[s] - min(p) < D, with the lead bound D = 4 (``STEP_LEAD``),
* if p[s] = max(p), so that the step number is new, a credit is available,
  and it is then taken.

Slices that take the same new step number in one cycle take one credit
between them. A slice that trails takes steps whose credit was already taken.
The step rides in the bundle of cycle t as the step fields of that slice, so
a bundle can carry pixels for some slices and steps for others.

A walk ends when every slice has taken step 255, that is when min(p) reaches
256. ``ROWS_RETIRED`` then counts it, ``base`` advances, and p is cleared for
the next walk, which starts only after that.

Alignment in the normalizer
---------------------------

Each slice's two records of a step go through that slice's divider lane in
two consecutive cycles. The two quotients form one 32-bit entry of that
slice's alignment FIFO, whose depth equals the credit pool in steps. When all
four alignment FIFOs hold an entry and the output FIFO has room for two
beats, the normalizer pops one entry of each and writes two beats: first
depth 2m, with quotient 0 of slice s in bits 16s + 15 to 16s, then depth
2m + 1. The output FIFO holds four beats ahead of the output and skid
registers. The beat order and content of the voxel stream do not depend on
the cycles in which the slices took their steps. Assertions check that neither an
alignment FIFO nor the output FIFO overflows.

Credits
-------

One credit is one step, or two beats. The normalizer pulses
``credit_return`` once a step when the step's second beat leaves the port.
The pool is sized for the voxel stream's full rate of one beat a cycle over
the round trip T, the lead D and one cycle of waiting for a free bank:
2 x ceil((T + D + 1) / 2) beats. T counts the cycles from the one in which a
step stands in the weight unit's output register to the one in which a step
that spends its returned credit stands there:

==========================================================  ======  =====
Stage                                                       Cycles  Total
==========================================================  ======  =====
Output register to the slice input register (e0)            1       1
Slice, e0 to ``ret_*`` at e5                                5       6
Normalizer input register                                   1       7
Divider lane of 8 stages, second record one cycle behind    9       16
Alignment FIFO write                                        1       17
Pop into the output FIFO, both beats                        1       18
Output register, first and second beat                      2       20
Second beat taken, ``credit_return`` registered             1       21
Credit count, then the output register of the next step     2       23
==========================================================  ======  =====

With T = 23 and D = 4 the pool is 2 x ceil(28 / 2) = 28 beats, held as 14
step credits (``CREDIT_STEPS``). The same 14 is the depth of each alignment
FIFO. A pool sized only for the walk's average rate falls behind once the
skew between slices and the two-beat granularity are counted. T must be
measured in simulation, and ``CREDIT_STEPS`` follows the measured value.

A walk that runs alone, at a ring deadline or in a flush, takes a step in
each slice every second cycle, so it needs 512 cycles and the credits do not
bind. If the DMA holds ``vox_ready`` low, the credits run out and the walks
stop, and after the ring deadline so does the input.

Deadline and flush
------------------

A row k becomes retirable at the first line with r0 = k + 1 and must be
walked before the first line with r0 = k + 3 can proceed. The deadline is
thus two grid-row periods after the walk may begin. A line that reuses a ring
slot is released only after every slice has taken the last step of that
slot's walk, and the deadline counts from that step.

Writing 1 to ``CTRL.FLUSH`` walks every resident row (``base`` to
``base`` + 3, as they stand when the flush starts, the row in its walk
included) and then empties the ring. The flush goes after every line whose
markers popped at or before the edge at which the write takes effect, and
those lines stay whole. A line whose markers pop later waits, and its pixels
hold the input until the flush ends. Every write of 1 is a flush of its own,
also while an earlier flush waits for its lines or walks, and the flushes go
in the order of their writes. The weight unit counts the lines between the
deskew unit and its decision stage, and marks the place of each flush among
them, to keep this order. A line dropped before its first set gives up its
place, so a line whose markers pop after the write waits for the flush even
when the drop is found only as its markers pop. The flush ends when every
slice has taken the last step of the last walk. A flush of an empty ring
emits nothing and ends at once. A flush of a full ring takes at least 2,048
cycles, far longer than the buffers cover, so a line that waits for it loses
words and is torn and counted. Stop the camera before you flush, and
stop it only between lines. A line that the camera cuts short stays in
progress until the next marker, and a flush waits for it.


Lossless grid-row period
========================

Every grid row needs one walk of 256 steps in every slice, for every split,
since Nu x Nz = 2,048. In steady state one row becomes retirable in each
grid-row period, so each walk must fit in one period. The second period
before the deadline only absorbs jitter. Two limits apply:

* The voxel stream carries the walk's 512 beats at one beat a cycle, so a
  period must be at least 512 cycles.
* Each slice takes its 256 steps in its own free bank cycles, at least two
  cycles apart. A run of L free cycles between two update reads of a slice
  carries at most ceil(L / 2) steps.

The second limit always binds first at the full lane rate, because two-cycle
spacing alone already needs 512 cycles, and every update read that splits a
run costs more. How much depends on the pitch:

* At pitch 2 every slice has at least one free cycle between two of its
  update reads. Slices 1 and 3 read in every second bundle, and slices 0 and
  2 read at the first bundle of each pair, while the second bundle, or the
  idle that split the pair, is free. A slice can therefore take one step for
  every two pixel groups, whatever the cadence, and 256 steps need at most
  512 groups (2,048 pixels). Runs of three or more free cycles, where idles
  meet, add steps beyond that.
* Between pitch 2 and pitch 4, a slice's column comes round every 4 x pitch
  pixels and is often read in only one group. Update reads three cycles
  apart leave free runs of two cycles, which carry one step. The worst case
  is pitch 8/3 (``COL_STEP`` = 96), where one slice gets one step in about
  three cycles.
* From pitch 4 upwards each column is read in one or two groups, paired, and
  the free runs get longer. The step rate approaches one every second cycle,
  and the period approaches the voxel stream's 512 cycles.

Steps are also lost where the lead bound D stops a slice that has free
cycles while another trails, and at the end of each walk, when the next walk
waits for the slowest slice. The figures below count these.

The table gives the shortest lossless grid-row period at the full lane rate,
where pixel groups take 5/6 of the cycles. The periods were counted cycle by
cycle over the lane cadence (lines back to back with one marker word each,
lines of Nu x pitch pixels up to 4,096), for every ``COL_STEP`` in the band,
with the pairing, idle balance, step and credit rules above, and rounded up
to ten. Pixels are those that arrive in that many cycles. The split changes
the figures only a little, because shorter lines add marker gaps, in which
runs are long.

=================  ==================  ==================  ==================  ==================
Pitch (pixels)     SPLIT 0             SPLIT 1             SPLIT 2             SPLIT 3
=================  ==================  ==================  ==================  ==================
2                  600 cycles,         600 cycles,         610 cycles,         610 cycles,
                   1,960 pixels        1,940 pixels        1,930 pixels        1,880 pixels
Above 2 to 3       690 cycles,         680 cycles,         670 cycles,         660 cycles,
                   2,260 pixels        2,210 pixels        2,150 pixels        2,080 pixels
Above 3 to 4       640 cycles,         640 cycles,         650 cycles,         640 cycles,
                   2,120 pixels        2,100 pixels        2,090 pixels        2,020 pixels
Above 4 to 8       600 cycles,         600 cycles,         600 cycles,         600 cycles,
                   1,990 pixels        1,980 pixels        1,950 pixels        1,930 pixels
Above 8            580 cycles,         580 cycles,         570 cycles,         580 cycles,
                   1,910 pixels        1,900 pixels        1,880 pixels        1,880 pixels
=================  ==================  ==================  ==================  ==================

The table holds for lines of at most two periods. A line that spans more
than two periods makes r0 step by three rows, and the next line then waits
at the ring deadline for a whole walk and tears. No period shorter than half
a line is therefore lossless. With lines of Nu x pitch pixels (up to 4,096)
half a line is longer than the tabled period from about pitch 7.8 at
SPLIT 0, 14.8 at SPLIT 1, 29.4 at SPLIT 2 and 58.8 at SPLIT 3, and there the
period must be at least half the line.

Pitch 8/3 with SPLIT = 0 binds, at 2,260 pixels a row. The hardest case of
the requirements, pitch 2 in both directions with SPLIT = 0 and lines of
1,024 pixels, has 2,048 pixels (about 621 cycles with the markers) a row,
against a limit of 1,960 pixels, and is lossless with ``vox_ready`` held
high over any number of rows. At lower lane rates there are more idle
cycles and the runs get longer, so the limits in pixels are expected to fall,
and the limit in cycles approaches the 512 of the voxel stream. Only the full
lane rate was counted.

The bench measures the pitch-2 row of the table at SPLIT = 0 with two lines
a grid row. Run ``pitch2_limit`` holds rows of two 960-pixel lines (1,920
pixels) for 30 rows with no stall cycle and no lost line. Rows of 1,856
pixels stall the input and can lose lines, depending on the lane clock
phases, and rows of 1,792 pixels (run ``pitch2_beyond``) lose lines, which
the deskew unit drops and counts. The counted limit of 1,960 pixels is
therefore about 2% above the measured one. The sustained run ``workload``
holds the required case, 2,048-pixel rows, for 25 rows with no stall.

A shorter period makes the walks fall behind. The ring deadline then holds
the input for longer than the elastic buffers cover, words are lost and the
deskew unit drops whole lines and counts them.


Errors and counters
===================

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Event
     - Effect
     - Counted in
   * - Invalid symbol, unexpected K symbol, disparity error, in a word of a
       line
     - Word used with its flags (invalid and K symbols decode as 00)
     - ``LANE_ERRORS0-3``
   * - Markers not all within the window
     - Line dropped
     - ``DROPPED_LINES``
   * - Marker with an invalid symbol or a disparity error
     - Written as payload, so the lane has no marker and the window rule
       drops the line
     - ``DROPPED_LINES``
   * - Marker in the middle of a line
     - Line aborted
     - ``DROPPED_LINES``
   * - Word lost to a full buffer (flag LOST)
     - Line aborted
     - ``DROPPED_LINES``
   * - Lane reset during a line
     - Line aborted
     - ``DROPPED_LINES``
   * - Line held through a flush until words are lost
     - Line aborted
     - ``DROPPED_LINES``
   * - Line with r0 < ``top``
     - Line dropped
     - ``LATE_LINES``
   * - Ring jump of more than four rows
     - Rows between not emitted
     - ``SKIPPED_ROWS``
   * - Update, or pair, that clamps a record
     - Record saturates
     - ``SATURATIONS``
   * - Configuration write out of range, or to a static register while it is
       locked
     - Write dropped
     - ``CFG_ERROR``

A line aborted after some of its sets went out is torn. Its delivered pixels
stay in the slab, and the next line's first set restarts unpack.


Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and
released through a ``vrs_reset_sync`` on its own clock: ``core_rst_n`` for the
core and the slices, ``rx_rst_n0`` to ``rx_rst_n3`` for the lanes. The top
sends each slice a registered copy of the synchronized core reset.

Either reset clears both sides of a lane's elastic buffer. The write side is
reset asynchronously by ``rx_rst_nN`` and ``core_rst_n`` together and released
on ``rx_clkN``. The read side is reset asynchronously only by the core reset.
A lane reset reaches it as data, through a ``vrs_sync`` on ``core_clk`` whose
output ``lane_reset`` clears the read pointer and the synchronized write
pointer synchronously and marks the lane absent. The synchronized write
pointer passes one more register than ``lane_reset``, so the pointer's jump to
zero is never seen before the reset indication.

==============  =========================================================
Reset           Minimum length
==============  =========================================================
``core_rst_n``  8 ``core_clk`` cycles and 2 ``rx_clk`` cycles of every
                running lane, whichever is longer
``rx_rst_nN``   4 ``rx_clkN`` cycles, with the clock running or stopped,
                and 5 ``core_clk`` cycles
==============  =========================================================

At nominal rates 100 ns covers both. The lengths include margin over the
edges strictly needed, which are one ``core_clk`` edge for the slices'
registered copy and two for the synchronizer that carries a lane reset to the
core side. The resets can be released in any order.

The release of a slice's reset is timed as a recovery check at the slice's
bank registers. It leaves the top's registered copy beside the slice's west
pins and crosses the whole 2.8 mm strip inside the slice in one cycle. In the
flat timing of the routed block it is the worst functional setup path, with
0.258 ns of margin at the slow corner, and every other corner has more. The
slice therefore keeps its single reset input, and no reset stage is added
inside it while the slice stays unchanged. The top stands each slice's reset
register and its test-mode select inside that slice's bundle-copy fence, so
that the top's share of the cycle stays short.

A core reset alone returns every core register and both sides of all four
elastic buffers to their reset values. Words held in the buffers and beats in
the normalizer are lost. The lane receivers keep their alignment and the
inversion that each took from ``LANES.INVERT`` after its last lane reset,
while ``LANES`` reads 0. After
the release each slice writes zero to addresses 0 to 511 of its four banks
through port B (512 cycles, 4.0 us). ``STATUS.READY`` is 0 until all slices
are done, and it becomes 1 between the 512th and the 520th rising edge of
``core_clk`` after ``core_rst_n`` rises. Until then the
deskew unit discards lane data, and the next line needs a new set of markers.

A lane reset alone clears that lane's receiver (alignment is lost) and both
sides of its buffer, and the core marks the lane absent
(``STATUS.LANE_PRESENT``). A line in progress is dropped. While the lane is
absent no line can start, so the lines that the other lanes carry are dropped
and counted by the window rule. After the release the receiver aligns again,
and the deskew unit takes the lane back at the first line whose four markers
meet within the window. The rest of the core is not affected.


Clocks and modes
================

=============================  =========  ==============================  ================================
Clock                          Period     Source                          Loads
=============================  =========  ==============================  ================================
``core_clk``                   7.81 ns    Chip clock generator, pin at    Top core logic, all four slices,
                                          the southwest corner            all SRAMs
``rx_clk0`` to ``rx_clk3``     25.0 ns    Lane PHY, 45% high time,        That lane's receiver and the
                                          +/-200 ppm, asynchronous        write side of its buffer
``scan_clk``                   40.0 ns    Tester                          Every flip-flop in ``shift``
=============================  =========  ==============================  ================================

Only ``core_clk`` reaches the slices, and slower rates are enables. Every
register uses the rising edge. A falling-edge register on a lane word would
have 11.25 - 11.0 = 0.25 ns, so lane words are captured on the rising edge,
and the constraints still state the 45% waveform.

The functional mode ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0. The
shift mode ``shift`` has both at 1. In ``shift`` a ``vrs_clock_mux`` at the
root of each domain (core and each lane) selects ``scan_clk``, each reset
synchronizer passes its pin straight through, and every clock gate
(``vrs_clock_gate``, an ``sg13g2_slgcp_1``) is held open by ``scan_en`` on its
``SCE`` pin. Capture uses ``test_mode`` = 1 and ``scan_en`` = 0 on
``scan_clk``. Its paths are those of ``func`` at five times the period, so it
is not a timing mode of its own.

Full scan covers every flip-flop except the two of each spare group, which
are in no chain (see Spare cells). Wide enable-loaded register groups, such as
the buffer entries, the configuration registers and the bank pipeline
registers, sit behind ``vrs_clock_gate``. There are eight chains at the top's
ports, and each runs through its top segment and then one chain of each slice,
in the order ``u_slice0`` to ``u_slice3``. A lockup latch is placed wherever a
chain changes clock tree, which is where it enters a slice (the end of the top
segment and each step from one slice to the next) and wherever a top segment
passes from one lane tree or the core tree to another.
No chain ends on the first stage of a synchronizer. The RTL has no latches,
and the lockup latches are added by scan insertion.


Levels
======

======  ===============  ============================  ===================================
Level   Top module       Sign-off configuration        Instances
======  ===============  ============================  ===================================
Slice   ``vrs_slice``    ``signoff/vrs_slice.toml``    ``u_slice0`` to ``u_slice3``
Top     ``lualaba_vrs``  ``signoff/lualaba_vrs.toml``  \-
======  ===============  ============================  ===================================

The four slices are one hardened macro. Their ``slice_id`` is tied at each
instance. Every functional slice input goes straight to a register and every
output comes from one. The clock, the reset, ``scan_en`` and the static
configuration are exempt. ``scan_en`` in particular runs from its pin as a
buffered net to every scan-enable and clock-gate test pin, because a
registered copy would either join a chain or lag the top by a cycle. In a
slice's ``shift`` constraints the clock on its ``core_clk`` port is named
``scan_clk``.


Floorplan
=========

The block is a landscape rectangle of 1.5:1, long side east-west. The data
flows west to east and the floorplan follows it. Four slice strips are
stacked north to south, ``u_slice0`` in the north, with 40 um channels
between them. Top logic stands in four bands around the stack:

=========  ===========================================  =====================================================
Band       Place                                        Modules
=========  ===========================================  =====================================================
West       Full height, west of the stack               Lane receivers, elastic buffers, deskew, unpack,
                                                        weight unit, reset synchronizers
North      Above the stack, from the west band east     ``u_regs`` and ``u_sweep`` (with the ``stage_pos``
                                                        registers), under their pins
Northeast  The north band east of its own modules       The normalizer's output stage (FIFO, skid, beat
                                                        registers), beside the voxel stream pins
East       East of the stack, up to the north band      The normalizer's divider lanes and the registers that
                                                        take each slice's retire records
=========  ===========================================  =====================================================

Each divider lane stands beside its own slice, so only the quotients, half
as many wires as the retire records, run up the east band to the output
stage. The placer gets each band as a fence and takes the fences down after
timing-driven placement, because repair buffers and the clock tree need rows
in every band. The local tie cells and the spare groups are made after that,
the groups over the bands' outlines (see Tie cells and Spare cells).
Normalizer cells that no module pattern names follow most of their
neighbours.

Each slice's copy of the bundle has a fence of its own in the west band,
beside the span of that slice's west pins, so that the copy's wires to the
pins stay short. A channel free of cells runs between the west band and the
stack. It carries what runs north and south beside the slices' west pins:
the configuration that every slice takes, the scan links from slice to
slice with their lockup latches, and the slices' clock. Without the channel
and the copy fences, global routing overflowed along the stack's west edge.

You size the die from the synthesized netlist, by query, each register
counted at its scan twin's 63.5 um2. Each band needs its cell area x 1.12
(placement buffers) / 0.62 of rows. The stack fixes the width of the middle
and the height up to the north band. The west band is as wide as its rows
need over the full height, and the east band as wide as its rows need up to
the north band. The die is then the smallest of 1.5:1 whose north band holds
the north and northeast modules. Here the east band fixes the width, so the
north band has rows to spare, which are shared between its two parts in
proportion to their areas. The normalizer's alignment FIFOs stand with its
output stage in the northeast, where those rows are, because beside the
divider lanes they widened the east band and gave a die of 3572 x 2381 um
(8.51 mm2), over the goal of 8.30 mm2. The figures below are from the revised
netlist placed in this floorplan (run ``layout-revision``):

=========================  ==============================  ==================
Quantity                   Derivation                      Value
=========================  ==============================  ==================
Slice                      SRAM row, 62% utilization       2806.08 x 495.18 um
Stack                      4 x 495.18 + 3 x 40 um          2100.72 um tall
West band cells            measured                        0.633 mm2
North band cells           measured                        0.093 mm2
Northeast cells            measured                        0.198 mm2
East band cells            measured                        0.142 mm2
West band                  1.143 mm2 of rows over the      496.7 um wide
                           full height
Bundle copy strips         beside each slice's west pins,  93.6 um wide
                           in the west band
Channel west of the stack  set at global route             20 um
East band                  0.256 mm2 of rows up to the     121.7 um wide
                           north band
Die width                  bands, channel, stack, halos,   3464.16 um
                           margins
Die height                 width / 1.5                     2309.58 um
North band                 height less stack and margins   191.3 um tall,
                                                           split at x 1445.6 um
Die                        3464.16 x 2309.58 um            8.00 mm2, 1.500:1
=========================  ==============================  ==================

Inside a slice the four SRAMs stand in one row along the north edge, 4.8 um
apart, in orientation R0 with their pins facing south into the logic band.
The slice's 62% counts its SRAMs, so the logic band holds cells at only 32%
of its area. Each bank's logic has two fixed ends: its SRAM's pins, with the
address and control pins in the middle of the macro and the 64 data pins
spread over its whole width, and the column sums, weights and addresses that
the slice's input stage at the west end sends to all four banks. The e1 to e2
stage carries the sums across the strip and multiplies them in one cycle, so
the placer draws each bank's logic west of its SRAM's middle, about half a
macro, between the two ends. The read registers are the exception: the
placement stage stands each of them under its SRAM data pin, before and after
timing-driven placement, because the read path leaves no room for a wire or a
buffer before ``RD``. Only the retire outputs have a reason to stand east of
bank 3, beside the east pins, so the east eighth of the band stays empty. This
is what the data flow asks for. On the netlist before the revision, trial
placements that fenced each bank under its own SRAM reached -0.72 ns (sums to
bank 3's addend), and an even spread -0.67 ns, against -0.10 ns as it is (run
``layout-sram-gap``). The trials have no run record, and the slice was not
changed for release 1.1.

No top-level signal crosses a slice, so every wire between the bands runs
in a channel, in the north band or in the east band.

=====  ==================================================================
Side   Pins
=====  ==================================================================
West   Lanes 0 to 3 from north to south, ``core_rst_n``, and ``core_clk``
       20 um from the southwest corner
North  Register port, ``stage_pos`` and ``sweep_pulse``, over the north
       band's own modules
East   ``vox_data``, ``vox_valid`` and ``vox_ready``, beside the north band
South  ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out``, below the west band
=====  ==================================================================

A slice takes its clock, reset, bundle, configuration and scan on its west
edge and sends its retire and status outputs out of its east edge.


Power
=====

A slice routes signals on Metal1 to Metal5 and uses TopMetal1 for its grid.
Metal5 stripes run east to west across each SRAM's supply pins, which are
vertical Metal4 bars near the macro's east side. The slice's power pins are
its TopMetal1 stripes.

The top routes signals on Metal1 to Metal5 and uses TopMetal1 and TopMetal2
for power. Its TopMetal2 stripes run east to west, join each slice's
TopMetal1 pins and form the block's power pins. Static IR drop is limited to
3% of the supply, shared as 1% inside a slice and 2% in the top, because the
drops of the two levels add.


Clock tree
==========

``core_clk`` enters at the southwest corner. Its tree runs up the west band
to the four slice clock pins and the west band's registers, crosses to the
east band through the channels, and branches east along the north band from
the top of the west trunk. The top balances its own sinks against the
latency in each slice's timing view. Insertion stays under 5.1 ns, and skew
under 0.5 ns within a slice and 0.8 ns across the block.

The port budgets count from the mean clock arrival at the port registers, so
every ``core_clk`` port register must sit within 300 ps of that mean,
including those of the north band, which stand up to 2.3 mm from the clock
pin. In the routed top of run ``signoff-revision-top`` the sign-off clocks
check found the ``core_clk`` port registers, the north band's among them,
within 0.129 ns of their mean.

Within a slice the tree runs along the strip. Each SRAM's ``A_CLK`` is tapped
0.2 to 0.3 ns ahead of its ``RD`` flip-flops, from a branch shared with them.
This is a rule, because the read path does not close without it (see
Budgets). The early tap costs setup at the SRAM inputs, where address setup
is negative and enable setup is about 0.45 ns, and it eases their hold.
``B_DIN`` hold (1.03 ns at slow) still needs delay on the ``WR`` paths.

Each lane's tree stays inside its receiver, with insertion under 2.7 ns and
skew under 0.5 ns.


Repair cells
------------

Repair cells of the routed top fall into these classes. A fanout tree on
``scan_en`` (about 2,000 buffers), because every scan flip-flop loads it and
the kit's Liberty limits a driver to eight loads. Fanout trees on other wide
nets, which clock gating shortened, because the enable multiplexers of the
gated groups are gone. Antenna diodes beside every slice input and every gate
that a slice drives (the bundle broadcast and the retire records to the east
band, about 1,260), because the slice's abstract carries no antenna areas.
Hold buffers on scan links and on paths between the core and lane trees in
shift mode, whose repair runs on placement estimates with a margin of
0.15 ns, because a margin of 0.05 ns left those paths up to 0.112 ns short
once the fast corner was extracted. Hold buffers on functional paths between
the branches of different clock gates. The scan chains keep each gate's
registers together to keep scan links off those branch boundaries.

No repair cell stands on a constant net at either level. Local tie cells
drive the constant nets instead (see Tie cells). The buffer and inverters of
a spare group take their inputs from the group's own tie cells, and they are
spare cells, not repair cells. The report of repair cells by net class
(``make repair-cells``) has a class for constant nets, which must stay
empty.

The routed layout gets a timing ECO stage for each mode
(``flow/layout/eco.tcl``). It repairs every hold check below 0.12 ns on the
flow's own extraction, in both modes and at both levels, routes the touched
nets again around the routed ones and keeps a round only where it gains. The
margin covers the largest amount by which the flow read an endpoint's hold
better than sign-off on release 1.1's routed top, 0.116 ns (run record *Hold
correlation of the routed top*), so that a path repaired to the margin also
meets hold in sign-off. Release 1.1 used 0.05 ns in functional mode and
0.1 ns in shift mode at the top, and 0.03 ns in the slice. In the
release 1.3 layout (run ``release-1.3``) the shift-mode stage added 723 hold
cells in the slice and 686 in the top to reach the new margin. At the top the stage also adds buffers on the shift-mode paths
from the ports into the lane trees, which arrive up to 0.3 ns after the scan
clock's mean arrival that the tester's budgets follow.


Tie cells
=========

Synthesis drives the constant inputs from a few tie cells. The timing-driven
global placement repairs a long constant net like any other, with buffers and
pairs of inverters, and keeps them. Once the band fences are down, the
placement stage rebuilds every constant net:

1. It takes out the buffers and inverters on the net. Loads behind an odd
   number of inverters move to a new tie cell of the other kind.
2. It splits the loads in halves along the longer side of their box until
   each cluster has at most 8 loads and a box of at most 100 um half
   perimeter.
3. It places a tie cell at the centre of each cluster's box, and holds the new tie
   cells and their nets (``dont_touch``), so that no later repair merges,
   splits or buffers them.

A net that reaches a port keeps its tie cell.

The neighbourhood follows from the limits that bind a tie cell. Tie cells
have no timing arcs, so only the library's default limits apply, a fanout of
8 and 0.3 pF. From the centre of a box of 100 um half perimeter no load is
more than 50 um away, so eight loads of about 5 fF and a star of eight wires
of at most 50 um at about 0.2 fF/um come to about 0.12 pF, well under 0.3 pF. A tie
never switches, so it has no slew to meet.

=================================  ======================  ======================
Run ``release-1.3``                ``vrs_slice``           ``lualaba_vrs``
=================================  ======================  ======================
Buffers and inverters taken out    284                     405
Constant nets (largest)            2 (760 loads)           38 (2,322 loads)
Tie cells                          168                     591
Release 1.1 flow                   1,024 tie cells of one  one tie-high net of
                                   load each, made by      2,318 loads, buffered
                                   placement repair        by 389 to 394 buffers
=================================  ======================  ======================

The top's largest constant net holds the reset pins of the flip-flops without
a reset.

No tie cell in either routed level may drive only an antenna diode. In
releases 1.0 to 1.2 eight tie cells of the routed top did. Placement repair
gave each tied slice input (``slice_id``) a tie cell of its own, the routing
stage put an antenna diode beside each slice input on that net, and the
routing stage's own design repair then split the net again, which left the
old tie cell driving the diode alone. The local tie nets are held, so repair
no longer splits them. The routing stage lifts the hold only to connect the
diode, and then sets it back. The report of repair cells by net class
(``make repair-cells``) fails on any tie cell whose only sinks are antenna
diodes.


Spare cells
===========

Both levels carry spare groups, so that a later fix can be made in the metal
layers alone. A group contains 14 logic cells and 5 tie cells, 301.2 um2 by
the kit's LEF sizes:

=========  ====================  =====  ==========================================
Kind       Cell                  Count  Inputs
=========  ====================  =====  ==========================================
``sdff``   ``sg13g2_sdfrbpq_1``  2      ``RESET_B`` high, ``CLK``, ``D``, ``SCD``
                                        and ``SCE`` low
``cg``     ``sg13g2_slgcp_1``    1      ``GATE``, ``SCE`` and ``CLK`` low
``nand2``  ``sg13g2_nand2_1``    2      high
``nor2``   ``sg13g2_nor2_1``     2      low
``inv``    ``sg13g2_inv_1``      2      high
``mux2``   ``sg13g2_mux2_1``     1      low
``aoi22``  ``sg13g2_a22oi_1``    1      low
``oai21``  ``sg13g2_o21ai_1``    1      low
``xor2``   ``sg13g2_xor2_1``     1      low
``buf``    ``sg13g2_buf_4``      1      low
``tiehi``  ``sg13g2_tiehi``      1      drives the 8 high inputs
``tielo``  ``sg13g2_tielo``      4      each drives 7 of the 28 low inputs
=========  ====================  =====  ==========================================

No tie cell drives more than eight inputs, because the kit's fanout limit
(``max_fanout``) holds on constant nets too. Every input of a group is on the
group's own tie cells, and every output stays open. The combinational cells,
the tie cells and the five tie nets are held (``dont_touch``). The two
flip-flops are left free, because a held flip-flop stops the clock tree
builder. Their clock is tied low, so they are on no clock net and in no scan
chain.

The top's cells are named ``spare_<band>_<ix>_<iy>_<kind>_<k>``, with band
``west``, ``east``, ``north`` or ``northeast`` (for example
``spare_north_2_0_nand2_1``). The slice's are named
``spare_<ix>_<iy>_<kind>_<k>``. ix counts from 0 west to east and iy from 0
south to north. Each tie net has the name of its tie cell with ``_net``
added (``spare_north_2_0_tielo_3_net``).

The placement stage makes the groups just before detailed placement, after
the timing-driven global placement, the moves of the lockup latches, the
removal of the band fences, the local tie cells, the port buffers, design
repair and the sweep of idle tie cells. Scan stitching runs in an earlier
stage and never sees the spare flip-flops, and design repair has already run,
so it never buffers a spare tie. The cells of a group are stood in three rows
about the group's grid point, and detailed placement legalizes them.

Spacing
-------

Every standard cell in the top's bands and in the slice's logic rows must
lie within 200 um of a group. The clock buffers and repeaters in the 40 um
channels between the slices are left out of that rule by name, because a fix
on a net that crosses a channel is made at its ends, in a band or a slice. A
clock buffer in a channel can stand more than 1,000 um from every band.

Each area (a band of the top, or the slice's logic rows) of width W and
height H is cut into nx by ny equal tiles, with a group at the centre of each
tile. The farthest place from its tile's centre is half the tile's diagonal,
sqrt((W/nx)^2 + (H/ny)^2) / 2. It must not exceed 180 um, which is the 200 um
rule less 20 um for the spread of a group's cells, and the placement stage
takes the fewest points nx x ny that meet it. A band's outline is the box
around its fence. The west band's fence has fingers beside the slices, and
the fences of the gate copies beside the slices lie inside it. The slice's
logic rows end below the 12 um south halos of the SRAMs.

==================  =================  =======  ===============  =============  ======
Area                W x H (um)         Grid     Tile (um)        Half diagonal  Groups
==================  =================  =======  ===============  =============  ======
West band           485.2 x 2302.0     2 x 9    242.6 x 255.8    176.3 um       18
East band           133.2 x 2110.7     1 x 7    133.2 x 301.5    164.8 um       7
North band          1029.2 x 191.3     4 x 1    257.3 x 191.3    160.3 um       4
Northeast band      1915.1 x 191.3     7 x 1    273.6 x 191.3    166.9 um       7
Slice logic rows    2796.5 x 255.8     12 x 1   233.0 x 255.8    173.0 um       12
==================  =================  =======  ===============  =============  ======

In run ``release-1.3`` the top has 36 groups (684 cells, 10,842.9 um2) and each
slice 12 groups (228 cells, 3,614.3 um2). With 11 groups the slice's half
diagonal would be 180.3 um, just over the limit.

Checks and goals
----------------

The floorplan and scan check holds every placed level to these rules: each
group complete, its inputs on its own tie cells with at most 8 loads a tie,
no load on a spare output, no spare flip-flop in a chain or on a clock net,
and every cell of a band or of the slice's logic rows within 200 um of a
group, with the channel exception above. The scan checks leave the spare
flip-flops out by name, because they belong to no chain.

The slice's goals are a cell area of at most 279,000 um2 and a power of at
most 28.0 mW. The area is release 1.0's 273,500 um2 plus 2%, which leaves
room for about 12 groups and the new layout's own repairs. The spares add
leakage only, and the power goal allows for the new layout's clock tree and
repairs. In run ``release-1.3`` the slice's standard cells take 270,353 um2 and
27.49 mW in sign-off.

A generated document, *lualaba-vrs spare map*, lists every group of both
levels with its place and its cells, from the routed DEFs. The integration
notes (Spare cells) describe how a metal-only fix uses a group.


Clock gating
============

Every register group of the top that holds its value under one enable, is 8
bits wide or more and saves power net of its gate is clocked through
``vrs_clock_gate`` (the kit's ``sg13g2_slgcp_1``). The gate's test enable is
``scan_en``, so every flip-flop shifts in shift mode, and the flip-flops keep
their asynchronous resets. Every gate is also open while its domain's reset
is asserted, because a reset held low from the start of a simulation has no
falling edge and a flip-flop behind a closed gate would keep its start value
there. The RTL has 181 gates, 64 of them the elastic-buffer entries of
release 1.0, and 6,737 of the top's 11,193 flip-flops stand behind them.

The net saving of a group is its flip-flops' power (about 5.7 uW each on
``core_clk`` at the typical corner, 1.5 uW on a lane clock) times the share of
cycles in which the gate is closed, less 2.8 uW for the gate and about 2 uW
for each leaf buffer of eight flip-flops. The open shares below are measured
in the testbench run ``workload`` (``make clock-gates``):

==========================================  =====  =============  ===================================  ========  ========
Group                                       Gates  Flip-flops     Enable                               Open      Net (mW)
==========================================  =====  =============  ===================================  ========  ========
Alignment FIFO entries (normalizer)         56     56 x 32        push into that entry                 2.8%      9.32
Elastic buffer entries (lane clocks)        64     64 x 36        write into that entry                5.1%      2.46
Header queue entries (weight unit)          4      4 x 116        pop, or push into that entry         0.4-0.7%  2.50
Output FIFO entry pairs                     2      2 x 128        pair write into that pair            19.1%     1.11
Retire records                              4      4 x 64         slice's ``ret_valid``                38.1%     0.83
Sweep stage-position registers              4      4 x 32         line-marker strobe and its delays    0.4%      0.68
Elastic buffer head words (core side)       4      4 x 36         head load                            25.8%     0.56
Deskew set data                             1      128            set taken                            25.6%     0.51
Active header, tag queue entries            3      92, 2 x 45     pop, or push into that entry         0.4-0.7%  0.98
Slot (weight unit)                          1      203            slot sent or filled                  59.3%     0.42
Skid registers (weight unit, normalizer)    2      63, 64         skid load                            0.1%      0.69
Register port: configuration                6      8 to 32        write of that register               0.1%      0.52
Register port: counters and read data       11     16 to 32       clear or count, read, answer         0.1-68%   1.14
Phase increment, walk base, retire limit    3      32, 25, 25     write or tracked pulse, walk events  0.2-0.4%  0.43
First quotients, walk positions             8      4 x 16, 4 x 9  first quotient, step of that slice   38.1%     0.30
Unpack group and position, deskew count     3      60, 13, 9      group consumed, set taken            26-68%    0.14
Output data, previous column, skipped rows  3      64, 12, 24     output load, column, jump            0.1-76%   0.22
==========================================  =====  =============  ===================================  ========  ========

These groups stay on their enable multiplexers or have none:

- the phase accumulator and the period counter of the sweep tracker, and the
  sine, product and depth registers behind them, which load in every cycle;
- the divider stages, which load in every cycle in the RTL (gating them on
  the previous stage's valid would save about 1 mW but change their values
  in idle cycles);
- the weight unit's pipeline stages and delay registers, whose enable
  (``advance``) is high in every cycle of the workload, and its map and
  bundle-copy registers, which load in every cycle;
- the slices' input registers (the slice was not changed in release 1.1,
  and its bank groups were gated already);
- the register port's request registers, which sample the pins in every
  cycle, and every group under 8 bits.

Most enables are a small decode of registers of the gate's own unit. Three
come straight from another block, because no earlier form exists without new
registers: the retire records' ``ret_valid`` (the slice's output register),
the output and skid data's ``vox_ready`` (the port), and the first
stage-position gate's line-marker strobe (the deskew unit's decision of that
cycle). Their gating checks are timed like the others.

A gate's enable must settle before the gate's own clock edge, which comes
the gate's lead ahead of its flip-flops' edge. Its required time after the
launching edge is therefore the period, less the lead, the setup
uncertainty, the gate's enable setup at the actual slew and 5% of the clock
path that the gate and the enable's source do not share. At the slow corner
that is 7.81 - 0.66 - 0.235 - 0.25 - 0.05 = 6.6 ns, with the largest lead
of the routed top (0.316 to 0.656 ns at slow) and about 1 ns of unshared
clock path. Sign-off
times the gating checks at every corner, and the project's flat timing
report gives the worst gating setup and hold of each mode and corner.

The layout stands each gate amid its registers and gives it one level of
leaf buffers of its own, eight registers a buffer, and the clock trees are
then built on the clock roots, so that the tree builder balances each gated
branch by its own delay. A gate drives up to four registers itself: the gate
cell comes in one size, and eight spread registers on it reached 186 ps of
clock slew at the typical corner, against the limit of 150 ps. A leaf whose
registers spread over more than 300 um (half perimeter) is split, because
seven registers of one elastic buffer entry 800 um apart gave 150.2 ps. The
gate's lead over its registers grows with the leaves it drives, since the
gate cell comes in one drive strength: with up to eight leaves a gate, the
first routed top of release 1.1 had leads of 0.42 ns (median, slow corner)
with two leaves, 0.70 ns with four and 0.88 ns with eight, and 1.455 ns at
worst. A gate that needs more than two leaves is therefore copied in layout,
each copy taking two neighbouring leaves, and a gate drives registers itself
only where they stand within 100 um (half perimeter), since four registers
295 um apart on one copy gave 256.75 ps of clock slew at the typical corner.
The routed top then has 486 gates and copies, and leads of 0.316 to
0.656 ns at slow and 0.135 to 0.247 ns at fast. A scan lockup
latch takes the clock of the register that launches into it, so the layout
stands it beside that register once placement has moved the registers. The
scan chains keep each gate's registers together, which puts most scan links
on one clock branch.


Release 1.2 ECO
===============

Release 1.2 added ``PHASE_OFFSET`` as a functional ECO on release 1.1's
routed top, with the change held as patches. Release 1.3 takes those patches
into the RTL, the top testbench and the reference model. The offset register
is synthesized, swapped to scan and stitched like every other register,
behind its RTL clock gate ``u_sweep.u_offset_gate``, and both levels are laid
out again. The ECO's patches, make targets and sign-off configuration are no
longer in the repository, so you build releases 1.1 and 1.2 from their tags
(``v1.1`` and ``v1.2``).


Budgets
=======

===========================  ==============================================  ===============================================
Item                         Budget                                          Basis
===========================  ==============================================  ===============================================
SRAM read, clock to ``RD``   6.63 x 1.05 + 0.05 wire + 0.30 setup            ``RD`` at the pins, no logic before it,
                             + 0.235 uncertainty = 7.54 ns of 7.81 ns,       ``A_CLK`` 0.2 to 0.3 ns early from a shared
                             plus 5% on any clock path that ``A_CLK`` and    branch, which brings the margin from 0.27 ns
                             ``RD`` do not share                             to 0.47 to 0.57 ns
Merge                        5.5 ns of logic, leaving 2.1 ns of 7.58 ns      Compare, select, carry-save row, 22-bit add,
                                                                             one cycle
Pair addend                  Transfer and weight multiply of the second      ``AD2`` registered at the bank, so the write
                             bundle in one cycle, as for an unpaired update  stays at e5
Credit loop                  2 x ceil((T + D + 1) / 2) = 28 beats for        The voxel stream's full rate
                             T = 23 and D = 4
West-to-east in a strip      1.5 ns of buffered wire                         Each transfer has its own register stage
Bundle into a slice          7.81 ns less uncertainty                        One copy a slice, at its west pins
Crossings                    3.5 ns, bit-to-bit spread 0.8 ns                Requirements, the project's Gray bus report
``core_clk`` tree            Insertion under 5.1 ns, skew 0.5 ns in a        Requirements, the project's flat timing
                             slice, 0.8 ns across the block                  script
Lane trees                   Insertion under 2.7 ns, skew 0.5 ns             Requirements
Static IR drop               1.0% in a slice, 2.0% in the top                The 3% is shared, because the drops add
Cells                        24,000 a slice, 32,000 in the top               Requirements' estimates, the limits hold
                                                                             twice that as a ceiling
Elastic buffer               16 = 9 + 1 + 3 + 3 words                        Nine core cycles of hold after a full-skew
                                                                             line start
Throughput                   4 pixels in every core cycle in which input     The bench prints ``FIGURE mpixel_per_s``
                             waits, and no loss at pitch 2 x 2, SPLIT = 0,
                             1,024-pixel lines at the full lane rate
===========================  ==============================================  ===============================================

The throughput figure is the number of pixels the weight unit accepts,
divided by the cycles in which unpack offered pixels, times 128.04 MHz.


Protocol models
===============

Two small Murphi models, run by ``make model`` outside CI, check the
protocols before their RTL. ``retire_credit`` covers the retire scheduling
and credit exchange between the weight unit, the slices and the normalizer,
with unexpected messages as errors. ``bank_pipeline`` covers one bank cycle
by cycle with ``RD``, ``AD``, ``WR``, ``WR2`` and ``WR3``, the same-edge
collision, retirement, the post-reset clear and input stalls. Both check
ownership, data, order and deadlock at the smallest size at which requests
collide. Each counterexample becomes a bench test.

``retire_credit`` lets each slice take its steps in free cycles chosen
freely in every cycle, which covers every pattern of pairs and idle cycles,
and lets the DMA raise and drop ``vox_ready`` at will. It runs two slices,
walks of three steps, a lead bound of two steps, lines of two groups, a
four-row ring, a two-cycle clear and a retire latency of two cycles, so that
T is 9 cycles and the pool is 6 steps. Each slice has its own divider lane
and an alignment FIFO as deep as the pool, and the output FIFO holds four
beats. It leaves out pixel values, depth pairs, the idle-balance slot and the
wait of a walk's first step for it, a core reset in mid-traffic, the skid
register and the real latencies. A second run holds ``vox_ready`` high and
checks that the slowest slice never waits for a credit at a ring deadline or
in a flush. A write into a full alignment FIFO counts as an overflow even
when an entry leaves in the same cycle, a pack sees the output FIFO's count
from before that cycle's pop, and a returned credit is spent from the next
cycle. Three and four slices were checked only for the full-rate run, outside
``make model``, because four slices with a free ``vox_ready`` did not finish
in ten minutes. In this model a pool of ceil(T / 2) steps already keeps the
full rate, so the D + 1 term of the pool is margin.

``bank_pipeline`` follows one bank with two addresses, records of 0 to 3
with clamp and addends of 1 or 2. A pair second takes the previous bundle's
address, a step stands alone or beside a pair second, steps are at least two
cycles apart, and a core reset in mid-traffic keeps the SRAM contents. It runs
once with an SRAM that returns the old data at a same-edge read and write, and
once with one that returns the new data. It leaves out the real widths,
weights and bank enables, the second bank of a step, the count of
``sts_saturate`` pulses and the 512-cycle clear. With an SRAM model that
returns new data on a same-edge read and write, a missing ``WR3`` compare
passes every data check, so the slice's collision assertion is required, not
optional. ``make model`` takes about four minutes on four threads.
