Release 1.5
===========

Release 1.5 mends two defects of the top's flush order that release 1.4
showed at its ports with legal input. The slice is unchanged. The top was
laid out again from synthesis with release 1.4's flow, names, outline, pins
and spare groups, no ECO was made, and both levels were signed off again.
The release run rebuilt both levels from a clean clone of commit
``8cb934b`` with ``build/`` empty, and ran::

   make signoff
   signoff run signoff/vrs_slice.toml --release --out build/signoff_release/vrs_slice
   signoff run signoff/lualaba_vrs.toml --release --out build/signoff_release/lualaba_vrs
   make handoff handoff-checks handoff-checks-bad spare-map repair-cells layout-check scan-enable layout-pictures

``make signoff`` (78 minutes, exit 0) synthesized and laid out both
levels and signed them off, then ran the project's own checks::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults

The release bars (``signoff run --release``, ``tb/pending`` empty) then ran
each level in the same clone, a full sign-off each, with the same verdict
lines::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff handoff-checks handoff-checks-bad spare-map repair-cells
layout-check scan-enable layout-pictures`` then passed in the same clone (15
minutes): 33 views in ``build/handoff``, the abstracts as in their DEFs, the
top's pins at release 1.0's places and the slice's at release 1.2's, the
timing models, 20 netlist read-backs with every endpoint constrained and
the port slacks within 0.5 ps of the flow's, every bad case rejected. The
floorplan and scan check passed on the placed and routed DEFs of both
levels, every standard cell within 174.1 um (top) and 152.8 um (slice) of a
spare group on the routed DEFs. The spare map and the top's pictures written
from this build replace the committed ones, since the top's groups were
placed anew (the same 36 groups and bands). ``make scan-enable`` gave
``scan enable: slow corner, settled 10.521 ns after a scan_clk edge at the
latest, setup included, at u_slice3/g_bank[1].u_bank.wr_data[15]$_DFF_PN0_/SCE``,
1.5 ns later than release 1.4's 9.008 ns, on a scan enable tree that the new
layout built anew; one period of 40 ns still covers it with the 8 ns input
budget, and the integration notes give the new figure.

Causes and mends
----------------

Release 1.4 kept one flush request and a count of the oldest lines between
the deskew unit and the decision stage that the flush had to let pass. A
line dropped before its first set lowered that count only when the count
exceeded the lines left upstream, on the grounds that such a line is always
the youngest. The drop reaches the scheduler from the deskew unit's
registered event through the weight unit's fate queue, one cycle after the
deskew unit decides it, and that is the cycle in which the deskew unit pops
the next line's markers. The line total then already held the next line,
the count was not lowered, and the next line went before the flush that had
been written earlier.

A write to ``CTRL.FLUSH`` while the request was set took no count of its
own (``flush_snapshot`` needed the request clear or going), so a second
write while the first flush still waited for a popped line was absorbed.
The second flush and the lines that it had to let pass were lost, and
``CTRL.FLUSH`` read 0 with the second ring's rows resident.

The scheduler now marks each place among the upstream lines where a written
flush waits, counted from the youngest line (``21909d7``). A write sets the
place behind every line, an opening line moves every place up by one, a
taken line leaves the places as they are, and the flush whose place equals
the line count is due. A drop merges the places on either side of the
dropped line, which is the youngest line but the one that opens in the same
cycle, since the next line's markers can pop no earlier than that cycle.
Every write is thus a flush of its own. The fifteen places cover the
four-bit line count, whose assertion says that it never reaches 15, and a
new assertion says that no place lies above the count.

A first form of the mend counted the places from the oldest line, so that a
write and a drop each needed a decoder of the line count. It passed every
existing run of the top's bench (run ``bench-m1``), but synthesis of the top
at four threads gave 1,673 um2 more in the weight unit than release 1.4's
RTL, where the top's cell area stood 1,532 um2 under its goal. Counted from
the youngest line, a write, an opening and a drop touch fixed places, and
only the due flag and its clear need the line count; the weight unit then
grew by 1,079 um2 and the top's synthesized area by 560 um2 (run
``synth-area``). The top's placed cell area came out 2,742 um2 below
release 1.4's.

Testbench
---------

Each mend has a test of its own in the top's bench, appended to an existing
run, since the bench has its twelve runs. Each fails on release 1.4's RTL
(commit ``55611d2``, the tests applied) and passes on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Test (run)
     - On release 1.4's RTL
     - On the mended RTL
   * - ``flush_dropped`` (``saturate,flush_popped,flush_dropped``)
     - ``flush behind line A, dropped before its first set, with line N
       after it: 2048 beats out, expected 4096, and 130 of the 130 voxels
       with data differ from the model (FLUSH in effect 55 edges after line
       A's last marker, DROPPED_LINES 1)``
     - ``FLUSH in effect 55 edges after line A's last marker went after
       line A alone, and line N started a new ring at row 26``
   * - ``flush_again`` (``flush_ring,flush_torn,flush_again``)
     - ``CTRL.FLUSH reads 0 with 2048 of the 4608 expected beats not sent
       and ROWS_RETIRED 5, expected 9: no second flush followed L2``
     - two flushes walked nine rows, L2's ring the last four, and a line on
       row R + 1 then started a new ring (``LATE_LINES`` 0)

Both columns ran ``signoff run signoff/lualaba_vrs.toml --only
design,bench`` (runs ``tb30-old`` and ``tb30-new``): on release 1.4's RTL
exactly the two new tests failed, under the pending row, and on the mended
RTL all twelve runs passed. Each test also gave the same verdict over seeds
1 to 12 on each RTL, and at ``PIXELS_PER_CYCLE`` = 2, in copies built outside
the repository, each fails on release 1.4's RTL and passes on the mended
RTL (``flush_again`` alone, because its run already fails in ``flush_ring``
at P = 2 on both RTLs, as the README lists). In ``flush_dropped`` the write
takes effect 35 edges after line A's markers pop and 66 before line N's;
in ``flush_again`` 8 edges after L1's and 20 after L2's, as a temporary
probe in a scratch copy showed. Both tests place their writes from the pop
latency of this bench's lanes, 20 or 21 edges after the last marker edge.

The two tests add about 110 us of simulated time and under a second of
wall time. The twelve runs took 30.3 s together in the release bars' run,
and 39.0 s in run ``release-1.5-bars-early`` beside the release run,
against sign-off's note at 40 s.

Mutants
-------

The top's draw keeps release 1.2's five survivors (27 of 30, and 18 of 20
in control): three removed resets on registers that are loaded before they
are read, the saturation gate's enable stuck at 1 and the scheduler's
redundant ``flushing`` term. No mutant of the draw fell in the new flush
places. The slice's bench and draw are release 1.3's, with its six
survivors.

Early runs
----------

The mended RTL was laid out in the working build before the tests were
merged (run ``release-1.5-early``): flow setup +0.624 ns and hold +0.150 ns
after the routed ECO, 1,165,727 um2 of top cells (sign-off's placement check
alone, run ``place1``). A full sign-off of the top
on that layout (``top-pre``) passed every check but four: the bench, whose
pending row then had nothing to fail; LVS and levels, since the slice had
not been signed off in that build; and the record, where the excepted
endpoints read 478 against release 1.4's 480 and the power counted no
slices (55.29 mW). The exceptions check passed with its 14 exceptions, and
``signoff run --only exceptions --record`` on that layout wrote 478
(``8cb934b``); the cause of the change of two endpoints was not traced.

A first ``make signoff`` in a clean clone of ``e17df4d`` was stopped by
hand at the top's timing views once the early sign-off had shown that its
record would fail (run ``release-1.5-stopped``). The release bars of both
levels also passed in the working build on ``8cb934b`` before the release
clone reached them (run ``release-1.5-bars-early``), and that build's routed
DEFs and netlists equal the release run's byte for byte.

Before and after
----------------

Release 1.4's figures are those of its run ``release-1.4``; release 1.5's
come from this run's sign-off and ``make checks``.

================================================  ====================  ====================  ====================
Figure                                            Release 1.4           Release 1.5           Goal
================================================  ====================  ====================  ====================
Power of the block (workload, typical)            164.64 mW             165.26 mW             at most 170 mW
Top cell area                                     1,168,468 um2         1,165,727 um2         at most 1,170,000
Slice power / cell area                           27.49 mW /            the same              28.0 mW /
                                                  270,353 um2                                 279,000 um2
Top setup, slow / hold, fast (sign-off)           +0.519 / +0.143 ns    +0.658 / +0.148 ns    slack >= 0
Slice setup, slow / hold, fast (sign-off)         +0.268 / +0.154 ns    +0.268 / +0.154 ns    slack >= 0
Flat setup, slow / hold, fast (func)              +0.248 / +0.140 ns    +0.325 / +0.144 ns    slack >= 0
Flat hold, fast (shift)                           +0.140 ns             +0.101 ns             slack >= 0
Gating setup, slow / hold, fast (flat)            +0.497 / +0.314 ns    +0.741 / +0.314 ns    slack >= 0
core_clk insertion / skew over the block (slow)   3.130 / 0.439 ns      3.415 / 0.380 ns      5.1 / 0.8 ns
Lane clocks, insertion / skew (slow)              1.44 to 1.89 /        1.42 to 1.66 /        2.7 / 0.5 ns
                                                  0.16 ns               0.15 ns
Clock gates / lead at slow (min to max, median)   488 / 0.219 to        495 / 0.200 to        about 0.3 ns
                                                  0.691, 0.458 ns       0.712, 0.456 ns
Gray buses, worst delay / spread (slow)           1.254 / 0.130 ns      1.279 / 0.057 ns      3.5 / 0.8 ns
Static IR drop, top / slice                       0.074% / 0.043%       0.056% / 0.043%       2% / 1%
Top cells synthesized / placed and routed         44,984 / 59,047       45,136 / 58,402
scan_en settled after a scan_clk edge (slow)      9.008 ns              10.521 ns             within 40 ns
================================================  ====================  ====================  ====================

Checks
------

``make signoff`` ran the project's own checks after both sign-offs
(``checks checks-bad equiv equiv-bad``), all passing:

- the four-state reset run on the RTL and on the routed top with its routed
  slices (2,333 core cycles each, none with an unknown output);
- scan shift through every chain of both levels: 1,494 scan flip-flops on
  the slice's chains and 11,233 on the top's, whose chains have 2,141 to
  2,166 shift stages with the slices and 36 lockup latches;
- flat timing of the top with the four slices in both modes at both corners
  (figures above);
- the clock report and the Gray bus report (figures above, every scope and
  bus within its limits);
- each level's final netlist proved equal to its RTL, the top's in two
  proofs through its copy with 313 clock gate copies merged, and the bad
  cases of every check rejected.

Sign-off report excerpts
------------------------

Check lines of the release bars' runs in the release clone::

   vrs_slice
   PASS  lock        3 of 3    PASS  design      14 of 14    PASS  bench       14 of 14
   PASS  coverage    3 of 3    PASS  mutants     2 of 2    PASS  gatesim     22 of 22
   PASS  size        2 of 2    PASS  equiv       6 of 6    PASS  rtl         7 of 7
   PASS  structure   6 of 6    PASS  crossings   2 of 2    PASS  placement   3 of 3
   PASS  macros      7 of 7    PASS  grid        7 of 7    PASS  routing     6 of 6
   PASS  antenna     1 of 1    PASS  power       3 of 3    PASS  ir          2 of 2
   PASS  drc         3 of 3    PASS  lvs         10 of 10    PASS  corners     12 of 12
   PASS  parasitics  3 of 3    PASS  slack       42 of 42    PASS  clocks      10 of 10
   PASS  electrical  19 of 19    PASS  sdc         22 of 22    PASS  constrained 19 of 19
   PASS  exceptions  3 of 3    PASS  goals       3 of 3    PASS  record      15 of 15

   lualaba_vrs
   PASS  lock        3 of 3    PASS  design      14 of 14    PASS  bench       20 of 20
   PASS  coverage    3 of 3    PASS  mutants     2 of 2    PASS  gatesim     24 of 24
   PASS  size        2 of 2    PASS  equiv       6 of 6    PASS  rtl         7 of 7
   PASS  structure   7 of 7    PASS  crossings   11 of 11    PASS  placement   3 of 3
   PASS  macros      7 of 7    PASS  grid        7 of 7    PASS  routing     6 of 6
   PASS  antenna     1 of 1    PASS  power       7 of 7    PASS  ir          2 of 2
   PASS  drc         3 of 3    PASS  lvs         10 of 10    PASS  corners     12 of 12
   PASS  parasitics  3 of 3    PASS  slack       48 of 48    PASS  clocks      22 of 22
   PASS  electrical  19 of 19    PASS  sdc         27 of 27    PASS  constrained 19 of 19
   PASS  exceptions  3 of 3    PASS  levels      1 of 1    PASS  goals       5 of 5
   PASS  record      17 of 17

Figures of the top: ``power_mw=165.26`` (the slices counted with 27.49 mW
each, the clock tree 13.98), ``cell_area_um2=1.1657e+06``,
``setup_slack_ns=0.658``, ``hold_slack_ns=0.148``, ``clock_skew_ns=0.301``,
``ir_drop_pct=0.056``, ``drc_violations=0``, ``router_violations=0``; of the
slice: ``power_mw=27.49``, ``cell_area_um2=270,353``,
``setup_slack_ns=0.268``, ``hold_slack_ns=0.154``. The notes that stand, as
in release 1.4: the top's DRC without the kit's extra rules and without
density; IR drop static with every supply pin fed; the RTL proof of the top
leaves 403 of 34,820 compare points to 20,000 random cycles.

CI
--

``.ci/run`` by hand in a clean clone of ``4e56286`` with no HOME (run
``ci-24``): 28 passed, 0 failed, in 1,316 s, with the steps in lanes as in
release 1.4. Its routed DEFs of both levels equal the release run's byte for
byte, and the spare map that it wrote equals the committed one.

Not run or open
---------------

Open against the plan, as in release 1.4: the clock gates' lead over their
registers (0.200 to 0.712 ns at slow, median 0.456 ns, where the plan asks
about 0.3 ns). The top's cell area stands 4,273 um2 under its goal. Not run:
the kit's extra DRC rules and metal density at the top, and IR drop with a
bump or pad map. The cause of the two fewer excepted endpoints was not
traced. The README lists the weaknesses of this release.
