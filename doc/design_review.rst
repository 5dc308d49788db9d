=========================
lualaba-vrs design review
=========================

The plan was reviewed twice before design work, and its revision after the
first full pass once more, by reviewers who had no part in it and worked from
the requirements and the plan alone. The plans of later releases that changed
the architecture got the same review. Each row gives the failing case that
was shown, its severity, what changed and what covers it.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At pitch 2, slices 0 and 2 get a column in every bundle and slices 1
       and 3 in every second one. With a retire walk in each slice, slice 1's
       retire output fills in about 10 cycles and holds the input for about
       500, while the elastic buffers absorb about 16. About 1,600 pixels of
       every plane are lost.
     - High
     - The weight unit schedules retirement for all four slices together, in
       cycles without waiting pixels and with normalizer credit. Slices have
       no hold output, and input stops only at a ring deadline. The
       specification derives the shortest lossless grid-row period.
     - Bench runs ``test=pitch2_limit`` and ``test=pitch2_beyond``, Murphi
       model ``retire_credit``
   * - 2
     - With the clock tree balanced to the slices, ``reg_rdata`` launched
       3.6 ns late would miss its 3.9 ns output budget.
     - None
     - No change. Port budgets count from the mean clock arrival at the port
       registers, so the tree's latency does not use them up. The port
       registers must sit within 300 ps of that mean.
     - Sign-off slack and clocks checks of the routed top (run
       ``layout-first-top``)
   * - 3
     - The SRAM read budget used the library's best-case load and slew. With
       0.15 ns of derate on an unshared clock branch and 0.15 ns of skew, the
       read path needs 7.84 ns of 7.81 ns.
     - Medium
     - Budget rewritten from the slow-corner figures. ``A_CLK`` is tapped 0.2
       to 0.3 ns ahead of its ``RD`` flip-flops from a shared branch, as a
       rule. ``B_DIN`` hold was added to the macro facts.
     - Routed slice timing of the ``RD`` paths at slow, 0.38 ns to spare
       (run ``layout-first-slice``); the project's flat timing across the
       levels (runs ``flat-timing-final`` and ``flat-timing-revision``)
   * - 4
     - A 16-cycle core reset while lane 0 streams restarts the read side at
       0 while the write side reaches 28. The buffer counts 28 words in 16
       entries, and words repeat, vanish or tear.
     - Medium
     - Either reset clears both sides of a lane's buffer. Each side is
       released by its own reset synchronizer, and deskew marks the lane
       absent.
     - Bench runs ``test=reset_core`` and ``test=reset_lane``, each reset
       alone and both together at the minimum lengths
   * - 5
     - A code error destroys lane 3's marker on a 96-word line. Lanes 0 to 2
       wait at their markers, overflow after three or four words and pair
       line L with line L+1. The buffer budget also claimed five spare
       entries where there are three.
     - Medium
     - Deskew drops a line whose markers are not all in within ten words,
       and counts it. The buffer budget is 9 + 1 + 3 + 3, about nine core
       cycles of hold, and only a ring deadline holds the input.
     - Bench run ``test=lanes`` (lost marker, mid-line marker, markers
       eight and ten words apart)
   * - 6
     - Nothing cleared the slab after reset. The first updates add to random
       or stale records, and the whole first ring pass streams out wrong.
     - Medium
     - After the core reset each slice writes zero to all 512 addresses of
       its banks. Deskew discards lane data until then, and
       ``STATUS.READY`` shows it.
     - Bench run ``test=reset_core`` (an access in the first cycle after the
       clear), from the random SRAM contents of the simulator; the four-state
       reset check
   * - 7
     - A scan flip-flop on the slice's ``scan_en`` input takes chain data in
       shift, and a plain one lags the top by a scan clock, so the slices
       capture while the top shifts.
     - Low
     - ``scan_en``, the clock, the reset and the static configuration are
       exempt from the registered-input rule. ``scan_en`` is a buffered net
       to every scan-enable and clock-gate test pin.
     - Scan shift simulation through all eight chains of both routed levels
       (``make scan``)
   * - 8
     - The floorplan assumed 10 um2 a cell. Scan flip-flops take 63.5 um2,
       so at about 16 um2 a cell a slice needs 1.6 mm2, its strip 0.57 mm of
       height and the die becomes 1.3:1.
     - Low
     - Areas come from kit cells and counted flip-flops. The SRAMs are spaced
       up to 80 um apart to widen the strips. The die is expected at about
       8.4 mm2 and is set at RTL freeze from the measured area.
     - Run ``synthesis-first``, and the floorplan check of the placed slice
       (62.1%)
   * - 9
     - The size check allows 1.5 times the cell limit, so a limit of twice
       the estimate allows three times the estimate.
     - None
     - No change. The limits hold twice each estimate as a ceiling, because
       synthesis settings alone move the count by half. The planned sizes
       stay 24,000 a slice and 32,000 in the top.
     - Run ``synthesis-first``: 15,110 cells a slice, 43,855 in the top


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Pitch 2 in both directions at the full lane rate on the 512 x 4 x 4
       split. A grid row of 2,048 pixels arrives in 614 core cycles and
       needs 512 cycles of pixels and 256 retire steps, 768 cycles of work.
       The walks fall behind and lines are lost.
     - Medium
     - Fixed by the revision. Slices 0 and 2 pair the two bundles that touch
       one column into one update, and each slice takes its retire steps in
       its own free bank cycles. The shortest lossless period at this pitch
       and split is 1,960 pixels by the specification's count and 1,920 pixels
       measured by the bench.
     - Bench run ``test=workload`` (pitch 2 x 2, SPLIT = 0, 1,024-pixel
       lines, 25 rows, no stall cycle) and ``test=pitch2_limit`` (1,920-pixel
       rows, 30 rows, no stall); ``test=pitch2_flat`` runs the case of the
       failing run
   * - 2
     - A lane reset cleared core-clock pointers asynchronously while the
       deskew logic kept running on them, and the synchronized write
       pointer could jump to zero before the core saw the reset.
     - Medium
     - The lane reset reaches the core side only through a synchronizer.
       The synchronized write pointer passes one more register, so the reset
       indication is never later than the pointer's jump. The core side
       clears synchronously and marks the lane absent.
     - Bench run ``test=reset_lane``, lane resets in mid-traffic at the
       minimum length
   * - 3
     - The lossless grid-row period was derived from two periods for each
       retire walk, but in steady state a new row becomes retirable every
       period, so only one is available.
     - High
     - One period for each walk, and the second period absorbs jitter
       only. The specification derives the limit for each pitch and split
       on that basis.
     - Bench runs ``test=pitch2_limit`` and ``test=pitch2_beyond`` at the
       revised limit


Review of the revision
======================

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A walk needs 512 beats in 615 cycles, 0.83 beats a cycle. Credits of
       0.85 T for a round trip of T = 24 give 21 beats. With slices a cycle
       apart and two credits a step, about 0.80 beats a cycle flow, a row
       takes 640 cycles, and after about 25 rows the ring deadline holds the
       input about 25 cycles a row, against the nine that the elastic
       buffers cover.
     - High
     - Credits count whole steps and are sized for the voxel stream's full
       rate over the round trip, the slice lead D and one cycle of bank
       wait, 2 x ceil((T + D + 1) / 2) beats. With T = 23 and D = 4 that is
       28 beats, or 14 steps.
     - Murphi model ``retire_credit`` and its full-rate run; bench run
       ``test=workload`` (25 rows, no stall cycle)
   * - 2
     - At pitch 2 slice 2 pairs bundles (2m, 2m + 1) and slice 0 pairs
       (2m + 1, 2m + 2), so every idle cycle splits a pair. If all 102 idle
       cycles of a row split slice 0's pairs, slice 0 keeps 257 free cycles
       for its 256 steps.
     - Medium
     - A split pair counts as two updates in the derivation of the lossless
       period. The weight unit holds one group in a slot and delays it by a
       cycle where needed, so that the idles alternate between the two pair
       phases. With the two-cycle spacing of steps counted, the period
       limit at pitch 2 stays below the 2,048 pixels of a row.
     - Bench run ``test=workload`` at the lane cadence, and ``test=pairs``
       (pairs split by idle words inside lines, by line ends and by held
       input, at every split and at ``COL_STEP`` 127, 120, 100 and 86)
   * - 3
     - The second bundle of a pair had to cross up to 2.7 mm of strip, be
       multiplied and be added to ``AD`` within the first bundle's SRAM
       cycle. That is about 5.4 ns of multiply and two 22-bit adds, more
       than the merge's 5.5 ns budget leaves room for.
     - Medium
     - The second addend is registered at the bank as ``AD2``, like an
       unpaired addend, and joins the merge through one carry-save row ahead
       of its adder. The write stays at e5.
     - Sign-off slack of the routed slice at slow (run
       ``signoff-revision-slice``); slice bench runs ``test=pairs`` and
       ``test=forward``
   * - 4
     - At SPLIT = 0, pitch 2 and 1,024-pixel lines, pixel 1023 gives half of
       its weight to column 512, whose column bits overflow the bank address
       into column 0.
     - None
     - No change. Columns at or above Nu and depths at or above Nz were
       already ignored, and no bank works for them.
     - Bench run ``test=pairs``: lines reach column Nu at every split, half
       of the set-ups put the depth at Nz - 1 with a fraction, and voxel 0
       and depth 0 must stay unchanged
   * - 5
     - ``reg_rdata`` launched from north-band registers 2.3 mm from the
       clock pin, on a tree with up to 5.1 ns of insertion, arrives about
       1.9 ns after a 3.9 ns budget counted from the pin.
     - Low
     - No change to the budgets. Port budgets count from the mean clock
       arrival at the port registers, as in the first review's case 2. The
       north band's port registers get their own branch and are balanced to
       within 300 ps of the mean of the other ``core_clk`` port registers.
     - Sign-off clocks check of the routed top (run
       ``signoff-revision-top``): the north band's port registers within
       300 ps of the mean of the ``core_clk`` port registers


Review of the release 1.2 plan
==============================

The plan for release 1.2, the sweep phase offset made as a functional ECO on
release 1.1's routed top, was reviewed against the requirements and release
1.1's RTL, bench and flow scripts. The rows keep the numbers of the plan's
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 20
     - The locked bench's register run writes random data to 0x38, 0x3C,
       0x6C, 0x70, 0x80 and 0xFC and expects 0 back. A register at 0x38
       would return the written bits, fail that bench and stay set for the
       rest of the run, so no port trace would equal release 1.1's.
     - High
     - ``PHASE_OFFSET`` is at 0x74, which the locked bench never accesses.
       The holes stay unmapped.
     - ``make trace-eco``: the 12 runs of the locked bench give release
       1.1's port traces on the patched RTL in every cycle; bench run
       ``registers,register_map`` reads back every word address, the holes
       reading 0 and leaving the offset alone
   * - 21
     - With fill placed before the timing ECO, hold buffers for the new
       flip-flops find no free rows, and the ECO's database skips the
       finishing stage, so sign-off gets no final views.
     - High
     - The ECO keeps release 1.1's order: the patch with its placement,
       incremental routing with antenna repair, the timing ECO stage in
       shift and then functional mode, and the finishing stage that fills
       and writes the final database, DEF, netlist and SPEF.
     - Stages of ``make eco-layout``; the ECO's sign-off in both modes at
       both corners, with its ``frozen`` figures (run ``release-1.2``)
   * - 22
     - The one-size gate drives at most four registers within 100 um (eight
       spread registers gave 186 ps of clock slew against 150 ps). Ten
       flip-flops on one gate where the locked rows have room would break
       the slew limit, and a gate tapped from a leaf net would add its lead
       to theirs.
     - High
     - The gate is tapped one level above the leaves, as release 1.1's
       gates are, and drives two leaf buffers of five flip-flops each. The
       gate, its leaves and the new flip-flops are listed in ``[frozen]``.
     - Sign-off's clocks check of the ECO; the gate's row in the clock
       report of ``make checks-eco`` (lead, slew, one buffer level) and the
       block's skew
   * - 23
     - Synthesis writes plain flip-flops, and release 1.1 swaps and stitches
       scan by an index over every register. Stitching again would move
       every cut point and rewire thousands of scan nets, against the
       ``[frozen]`` placement and clock tree.
     - High
     - The ECO swaps the ten flip-flops in place to scan flip-flops on
       ``scan_en`` and splices them into chain 4 between
       ``u_regs.pixels_in[5]`` and ``u_regs.pixels_in[0]``: one link cut,
       eleven made, 1,392 registers on the chain before and 1,402 after.
     - Scan shift through every chain of the ECO's database and the
       floorplan and scan check's chain counts, both in
       ``make checks-eco``
   * - 24
     - Release 1.1's CI took 25.5 minutes. A top synthesis, one incremental
       routing pass and a proof add 10 to 17 minutes if they run after the
       rest.
     - Medium
     - The ECO job runs beside the project's own checks, which do not
       depend on it, and CI prints its time.
     - ``.ci/run``, with the time of the ECO job, in the record of run
       ``release-1.2``


Review of the release 1.3 plan
==============================

The plan for release 1.3, a base-layer revision with spare groups at both
levels, local tie cells and a larger routed hold margin, was reviewed against
the requirements, the released flow, the locked limits and the kit's Liberty.
The rows keep the numbers of the plan's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 25
     - A spare group takes 301.2 um2 by the kit's LEF sizes, and the slice's
       12 groups (3,614 um2) take it from 273,470 um2 to about 277,100 um2,
       over the locked 275,000 um2. The locked 27.8 mW leaves 0.06 mW for a
       new layout. A configuration can tighten a locked limit but never
       loosen it, so a goal of 279,000 um2 in the slice's own configuration
       still leaves the locked one failing.
     - High
     - The slice's locked goals are reset to 279,000 um2 and 28.0 mW, with
       their reason, in the same lock change that brings in release 1.2's
       bench and model.
     - Sign-off's goals check on the release 1.3 slice
   * - 26
     - A group has 36 inputs, ten on the flip-flops, three on the clock gate
       and 23 on the logic. Two tie cells would drive up to 34 of them, and
       the kit's fanout limit is 8. If the groups exist when design repair
       runs, it buffers each tie net. If they are made after it, sign-off's
       electrical check fails every group.
     - High
     - Five tie cells a group, one tie-high with eight loads and four
       tie-lows with seven each, held with their nets (``dont_touch``).
     - Sign-off's electrical check; the floorplan and scan check's group
       test; the report of repair cells by net class
   * - 27
     - Scan stitching after global placement takes every scan flip-flop by
       its cell, so both spare flip-flops of each group join a chain with
       their clock and scan enable tied low, and the shift run fails. The
       band fences, still up, push the groups into the channels.
     - High
     - The placement stage makes the groups after the fences come down,
       after design repair and the sweep of idle tie cells, and just before
       detailed placement.
     - Scan shift run through every chain; the floorplan and scan check (no
       spare flip-flop in a chain, groups inside the bands)
   * - 28
     - The core clock tree and its repeaters stand in the 40 um channels
       between the slices. A clock buffer at (1930, 1059) um is over
       1,000 um from every band, so a 200 um rule on every standard cell
       fails there by about 855 um.
     - High
     - The rule holds for cells in the top's bands and in the slice's logic
       rows. Clock buffers and repeaters in the channels are left out by
       name, because a fix on a net that crosses a channel is made at its
       ends.
     - The floorplan and scan check's spacing test, with its bad case
   * - 29
     - Each group's buffer and inverters take their inputs from the group's
       tie cells, so a rule of no buffer on a constant net fails in every
       group.
     - Low
     - The rule reads "no repair buffer on a constant net". A group's own
       cells are the only loads of its tie cells.
     - The report of repair cells by net class
