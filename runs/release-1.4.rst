Release 1.4
===========

Release 1.4 mends four defects of the top's RTL that release 1.3 showed at
its ports with legal input. The slice is unchanged. The top was laid out
again from synthesis with release 1.3's flow, names, outline, pins and
spare groups, and both levels were signed off again. The release run
rebuilt both levels from a clean clone of commit ``f36e557`` with
``build/`` empty, and ran::

   make signoff
   signoff run signoff/vrs_slice.toml --release --out build/signoff_release/vrs_slice
   signoff run signoff/lualaba_vrs.toml --release --out build/signoff_release/lualaba_vrs
   make handoff handoff-checks handoff-checks-bad spare-map repair-cells layout-check scan-enable

``make signoff`` (87 minutes, exit 0) synthesized and laid out both
levels and signed them off, then ran the project's own checks::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults

The top's mutant check in that run kept a survivor that a port can see
(see Mutants), so the top's bench gained a test input in ``deee3e1``, a
change of ``tb/lualaba_vrs_tb.sv`` alone. The top's release bars, started
on ``f36e557`` beside that run's own checks, were stopped by hand before a
verdict (run ``release-1.4-bars-stopped``). The clone was moved to
``deee3e1`` while ``make signoff`` ran the project's own checks, which do
not read the testbench. The release bars, with ``tb/pending`` empty, ran the slice on
``f36e557`` and the top on ``deee3e1``, each a full sign-off in the same
clone::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff handoff-checks`` then failed in the same clone: every port
slack of the top's hand-off SDC in shift mode at the typical corner differed
from the flow's by 17.5 ps, over the check's 10 ps. The hand-off SDC's clock
arrival took the flip-flop nearest its script's own mean latency, while the
flow's constraints count from the register that sign-off's
``at_mean_arrival`` names, whose mean also takes the lockup latches. In
shift mode the mean falls between the core and the lane trees, and at the
typical corner the two choices were 17.5 ps apart (late arrival 1.734
against 1.752 ns). Release 1.3's layout had kept them within 7.7 ps. The
script now takes the reference register from ``at_mean_arrival`` itself
(``309abb2``), and ``make handoff handoff-checks handoff-checks-bad
spare-map repair-cells layout-check scan-enable`` passed in the same clone:
the abstracts as in their DEFs, the top's pins at release 1.0's places and
the slice's at release 1.2's, the timing models, 20 netlist read-backs with
every endpoint constrained and the port slacks within 0.5 ps of the flow's,
every bad case rejected. The spare map written from this build replaces the
committed one, since the top's groups were placed anew (the same 36 groups
and bands). The floorplan and scan check passed on the placed and routed
DEFs of both levels, every standard cell within 174.6 um (top) and 152.8 um
(slice) of a spare group on the routed DEFs.

Causes and mends
----------------

A line torn by a buffer overflow with the camera then stopped was never
ended. The elastic buffer marked a drop only on the next word that it
wrote, the receiver writes no idle words, and the deskew unit aborted a
line on LOST only when all four lanes held a word. A lane that lost the
tail of the last line therefore never delivered a word that ended it, and
the retire scheduler kept a flush behind that line. The buffer now writes a
LOST entry of its own once it has room when no word follows a drop, with
the marker flag cleared, and the deskew unit aborts on a LOST head word at
once, popping it unless it is a marker (``3f7ac35``).

A FLUSH that took effect after a line's markers had popped, but before the
line's first group reached the weight unit's decision stage (about 30
cycles later), went first, and the line was held for the whole flush and
torn. The scheduler now counts the lines between the deskew unit and the
decision stage and, at a flush request, how many of them the flush must let
pass; it holds back only the later lines (``440f480``). A line dropped
before its first set is always the youngest of the count, so it lowers the
flush's share only when every counted line is ahead of the flush.

A marker whose D0.0 symbol was an invalid code was taken as a marker,
because an invalid symbol decodes as byte 00 without a K flag and the
receiver did not look at the code error. A code error now keeps a word from
being a marker (``9674a17``). An idle needs four K flags, which need valid
codes, so the idle rule was already right.

A core reset alone cleared ``LANES.INVERT`` in the register unit, and the
running receivers followed it. Each receiver now takes its bit in the third
cycle after its lane reset and holds it until the next (``c2ca911``).
``LANES`` reads 0 after a core reset, as every core register does.

Testbench
---------

Each mend has a test of its own in the top's bench, appended to an existing
run, since the bench has its twelve runs. Each fails on release 1.3's RTL
(commit ``6540946``) and passes on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Test (run)
     - On release 1.3's RTL
     - On the mended RTL
   * - ``flush_torn`` (``flush_ring,flush_torn``)
     - ``flush behind a line torn at a ring deadline still running 4023
       cycles after its write: DROPPED_LINES 0, PIXELS_IN 744``
     - the flush ends within 2,063 cycles, the torn line is counted once
       and gives 232 of 512 pixels, every voxel of rows 10 to 16 checked
   * - ``flush_popped`` (``saturate,flush_popped``)
     - ``line torn by a FLUSH in effect 22 edges after its last marker,
       once its markers had popped, ENABLE 1: 232 of its 1024 pixels
       taken``
     - the line whole and then the flush, at six write times from 22 to 29
       edges after the last marker, with ``ENABLE`` kept and cleared
   * - ``marker_code`` (``lanes,lane_counters,marker_code``)
     - ``marker with FAULT_FGHJ_ZEROS in symbol 2 on lane 0 taken as a
       marker: DROPPED_LINES 0, expected 1``
     - six lines dropped and counted (fghj 0000, fghj 1111 and crossed
       columns, in symbols 2 and 3), ``LANE_ERRORS`` 0 on every lane
   * - ``reset_invert`` (``reset_core,offset_after_reset,reset_invert``)
     - ``lines after a core reset alone differ from the model in 256 of the
       582 voxels with data, with lane 1 inverted and LANE_ERRORS1 0``
     - ``LANES`` reads 0 after the reset, and the seven rows after
       ``READY`` decode as sent

The release 1.3 column is run ``bench-3`` (the bench with the four tests on
commit ``6540946``), the mended column run ``bench-m3`` (the same bench on
the mended RTL); both ran ``signoff run signoff/lualaba_vrs.toml --only
design,bench``. Each input of ``flush_popped`` and each marker form of
``marker_code`` was also seen to fail alone on release 1.3's RTL, and every
new test gave the same verdict over six to ten seeds on each RTL. The bench
cannot predict how many pixels the torn line delivers, so ``flush_torn``
reads them from ``PIXELS_IN`` and holds them to whole groups of at least the
sixteen buffered sets. ``flush_popped`` places its writes from the pop
latency of this bench's lanes, 20 or 21 edges after the last marker edge,
seen with a temporary probe in a scratch copy that was not kept.

At ``PIXELS_PER_CYCLE`` = 2, in copies built outside the repository, the four
tests fail on release 1.3's RTL and pass on the mended RTL when run alone
(the torn line then gives 212 pixels). Ten of the twelve existing runs fail
at P = 2 on both RTLs, because they send lines at the lanes' full rate of
427 Mpixel/s, which 256 Mpixel/s cannot take; only ``registers,register_map``
and ``saturate,flush_popped`` pass there. The new tests pace their lines
with an idle word after every payload word below P = 4.

The four tests add about 300 us of simulated time. The twelve runs took
47 s together in run ``fn1`` (bench, coverage and mutants of the top on
``0c593ea``, beside other runs) and 37 s in the release bars' run, against
45 s without the new tests on the same RTL in the early sign-off; sign-off
notes a bench over 40 s, which makes gate-level simulation and mutants
slow, and the time follows the machine's load.

Mutants
-------

Run ``fn1`` kept six survivors of the top's draw (27 of 30, 17 of 20 in
control): release 1.2's five and a new one, lane 0's receiver taking its
inversion only after its count has ended (survivor 104), since no run
inverted lane 0 for certain. ``marker_code`` now inverts lane 0. The
mutant, applied by hand to lane 0 alone in a scratch copy, fails
``marker_code`` at its first checked beat (run ``mut104``). The release
run's mutant check, with that bench, still kept survivor 104: the mutant
inverts the enable of ``invert_held`` alone, so the count runs on and lane
0's receiver follows ``LANES`` after its third cycle, as release 1.3's did,
which only a core reset alone with lane 0 inverted shows. ``reset_invert``
now inverts lanes 0 and 1 (``deee3e1``), and that form of the mutant,
applied by hand to lane 0 alone, fails ``reset_invert`` (run ``mut104b``).
The release bars' run on ``deee3e1`` keeps release 1.2's five survivors
alone (27 of 30, and 18 of 20 in control): three removed resets on registers
that are loaded before they are read, the saturation gate's enable stuck at
1 and the scheduler's redundant ``flushing`` term, whose reasons the README
gives. The slice's bench and draw are release 1.3's, with its six survivors.

Early runs
----------

With the mended RTL and the bench before the new tests, every one of the
twelve runs passed, and only the pending row's item failed, since nothing
failed under it (run ``bench-mended-1``). Before the release run, the
mended RTL of ``c2ca911`` was laid out and
signed off in a clone of its own (run ``release-1.4-early``). The slice
passed with 30 checks; the top failed only its bench, whose pending row then
had nothing to fail, and its record: the cell area had moved 2.05% from
release 1.1's recorded figure (1.1685e6 against 1.145e6 um2) and the
excepted endpoints from 478 to 480. ``signoff run --only
placement,exceptions --record`` on that layout wrote the two figures
(``f36e557``). The release run's layouts equal the early run's byte for
byte (``final.def`` and ``final.v`` of both levels).

Before and after
----------------

Release 1.3's figures are those of its run ``release-1.3``; release 1.4's
come from this run's sign-off and ``make checks``.

================================================  ====================  ====================  ====================
Figure                                            Release 1.3           Release 1.4           Goal
================================================  ====================  ====================  ====================
Power of the block (workload, typical)            165.04 mW             164.64 mW             at most 170 mW
Top cell area                                     1,161,454 um2         1,168,468 um2         at most 1,170,000
Slice power / cell area                           27.49 mW /            the same              28.0 mW /
                                                  270,353 um2                                 279,000 um2
Top setup, slow / hold, fast (sign-off)           +0.602 / +0.153 ns    +0.519 / +0.143 ns    slack >= 0
Slice setup, slow / hold, fast (sign-off)         +0.268 / +0.154 ns    +0.268 / +0.154 ns    slack >= 0
Flat setup, slow / hold, fast (func)              +0.325 / +0.128 ns    +0.248 / +0.140 ns    slack >= 0
Flat hold, fast (shift)                           +0.111 ns             +0.140 ns             slack >= 0
Gating setup, slow / hold, fast (flat)            +0.975 / +0.314 ns    +0.497 / +0.314 ns    slack >= 0
core_clk insertion / skew over the block (slow)   3.587 / 0.418 ns      3.130 / 0.439 ns      5.1 / 0.8 ns
Lane clocks, insertion / skew (slow)              1.41 to 1.78 /        1.44 to 1.89 /        2.7 / 0.5 ns
                                                  0.17 ns               0.16 ns
Clock gates / lead at slow (min to max, median)   489 / 0.319 to        488 / 0.219 to        about 0.3 ns
                                                  0.633, 0.456 ns       0.691, 0.458 ns
Gray buses, worst delay / spread (slow)           1.757 / 0.254 ns      1.254 / 0.130 ns      3.5 / 0.8 ns
Static IR drop, top / slice                       0.064% / 0.043%       0.074% / 0.043%       2% / 1%
Top cells synthesized / placed and routed         44,800 / 58,370       44,984 / 59,047
================================================  ====================  ====================  ====================

Checks
------

``make signoff`` ran the project's own checks after both sign-offs
(``checks checks-bad equiv equiv-bad``), all passing:

- the four-state reset run on the RTL and on the routed top with its routed
  slices (2,333 core cycles each, none with an unknown output);
- scan shift through every chain of both levels: 1,494 scan flip-flops on
  the slice's chains and 11,223 on the top's, whose chains have 2,140 to
  2,165 shift stages with the slices;
- flat timing of the top with the four slices in both modes at both corners
  (figures above), with the spare groups' open outputs counted as drivers
  without loads;
- the clock report and the Gray bus report (figures above, every scope and
  bus within its limits);
- each level's final netlist proved equal to its RTL, and the bad cases of
  every check rejected.

``make scan-enable`` failed, as it must, on the early layout with the
slice's slow parasitics taken away (run ``scan-enable-early``), and on the
release layout gave: ``scan enable: slow corner,
settled 9.008 ns after a scan_clk edge at the latest, setup included``,
the same as on the early run's layout.

The gate lead at slow widened from 0.319 to 0.633 ns in release 1.3 to 0.219
to 0.691 ns, with the median about the same (0.458 ns). The top's clock tree
was built anew on the new placement, and no lead limit of the plan is
checked in sign-off.

Sign-off report excerpts
------------------------

Check lines of the release bars' runs (the slice on ``f36e557``, the top on
``deee3e1``)::

   vrs_slice
   PASS  lock        3 of 3    PASS  design      14 of 14    PASS  size        2 of 2
   PASS  structure   6 of 6    PASS  placement   3 of 3    PASS  antenna     1 of 1
   PASS  crossings   2 of 2    PASS  equiv       6 of 6    PASS  routing     6 of 6
   PASS  electrical  19 of 19    PASS  parasitics  3 of 3    PASS  corners     12 of 12
   PASS  slack       42 of 42    PASS  lvs         10 of 10    PASS  drc         3 of 3
   PASS  grid        7 of 7    PASS  macros      7 of 7    PASS  clocks      10 of 10
   PASS  exceptions  3 of 3    PASS  constrained 19 of 19    PASS  sdc         22 of 22
   PASS  rtl         7 of 7    PASS  coverage    3 of 3    PASS  bench       14 of 14
   PASS  power       3 of 3    PASS  gatesim     22 of 22    PASS  ir          2 of 2
   PASS  mutants     2 of 2    PASS  goals       3 of 3    PASS  record      15 of 15

   lualaba_vrs
   PASS  lock        3 of 3    PASS  design      14 of 14    PASS  size        2 of 2
   PASS  structure   7 of 7    PASS  placement   3 of 3    PASS  equiv       6 of 6
   PASS  antenna     1 of 1    PASS  crossings   11 of 11    PASS  grid        7 of 7
   PASS  lvs         10 of 10    PASS  macros      7 of 7    PASS  coverage    3 of 3
   PASS  bench       20 of 20    PASS  drc         3 of 3    PASS  routing     6 of 6
   PASS  power       7 of 7    PASS  electrical  19 of 19    PASS  parasitics  3 of 3
   PASS  corners     12 of 12    PASS  slack       48 of 48    PASS  rtl         7 of 7
   PASS  gatesim     24 of 24    PASS  ir          2 of 2    PASS  exceptions  3 of 3
   PASS  constrained 19 of 19    PASS  clocks      22 of 22    PASS  sdc         27 of 27
   PASS  mutants     2 of 2    PASS  levels      1 of 1    PASS  goals       5 of 5
   PASS  record      17 of 17

Figures of the top: ``power_mw=164.64`` (the slices counted with 27.49 mW
each, the clock tree 13.51), ``cell_area_um2=1.1685e+06``,
``setup_slack_ns=0.519``, ``hold_slack_ns=0.143``, ``clock_skew_ns=0.396``,
``ir_drop_pct=0.074``, ``drc_violations=0``, ``router_violations=0``; of the
slice: ``power_mw=27.49``, ``cell_area_um2=270,353``,
``setup_slack_ns=0.268``, ``hold_slack_ns=0.154``. The notes that stand, as
in release 1.3: the top's DRC without the kit's extra rules and without
density; IR drop static with every supply pin fed; the RTL proof of the top leaves 404 of 34,790
points to 20,000 random cycles.


CI
--

``.ci/run`` by hand in a clean clone of ``53cb1cc`` with no HOME, on a
machine without other runs of the project (run ``ci-23``): 28 passed, 0
failed, in 1,062 s, with the steps in lanes as in release 1.3. Its routed
DEFs of both levels equal the release run's byte for byte, and the spare
map that it wrote equals the committed one.

Not run or open
---------------

Open against the plan, as in release 1.3: the clock gates' lead over their
registers (0.219 to 0.691 ns at slow, median 0.458 ns, where the plan asks about
0.3 ns). The top's cell area stands 1,532 um2 under its goal.
Not run: the kit's extra DRC rules and metal density at the top, and IR
drop with a bump or pad map. The README lists the weaknesses of this
release.
