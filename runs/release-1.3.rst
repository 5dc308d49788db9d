Release 1.3
===========

Release 1.3 is a base-layer revision of the block: release 1.2's phase offset
folded into the RTL, spare groups at both levels, tie cells beside their
loads, and the routed hold margin that the hold correlation derived. Both
levels were laid out again from synthesis with the same names, outline and
pins. The release run rebuilt both levels from a clean clone of commit
``60884a9`` with ``build/`` empty, and ran::

   make signoff
   signoff run signoff/vrs_slice.toml --release --out build/signoff_release/vrs_slice
   signoff run signoff/lualaba_vrs.toml --release --out build/signoff_release/lualaba_vrs
   make handoff handoff-checks handoff-checks-bad spare-map

``make signoff`` (76 minutes, exit 0) synthesized and laid out both levels
and signed them off, then ran the project's own checks::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults

Both levels' figures matched ``runs/signoff.csv`` within 2%. Two of the
top's recorded figures had been renewed before this run: the first clean
``make signoff`` of release 1.3 (run ``release-1.3-r1``, commit ``84f4cb9``,
the same layout byte for byte) signed the slice off and failed the top on
its record alone (wire length 3.576e6 um against 3.488e6 recorded,
excepted endpoints 478 against 482), and a run of the routing and
exceptions checks with ``--record`` wrote the new figures (commit
``47b0ff2``). A second clean run, on ``905acf4``, was stopped before its own
checks, because the flat timing check could not run on the spare groups'
open outputs (mended in ``60884a9``; the failure showed first on the build of run ``release-1.3-r1``). The routed DEFs of this run equal those of ``84f4cb9``'s run byte for
byte.

The release bars, with ``tb/pending`` empty, in the same clone (the slice's
and the top's run side by side, the top's after the slice's ``make
signoff`` run had signed the slice off)::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff handoff-checks handoff-checks-bad spare-map repair-cells
layout-check`` then passed in the same clone (12 minutes): 33 views in
``build/handoff``; both abstracts as in their DEFs; the top's abstract
against release 1.0's (every pin at its released place, 3464.160 x
2309.580 um) and the slice's against release 1.2's (300 pins, 2806.080 x
495.180 um); the timing models; 20 netlist read-backs with every endpoint
constrained, the port slacks of the stand-alone SDCs within 7.7 ps of the
flow's (tolerance 10 ps); every bad case rejected. The spare map written
from this build equals the committed ``doc/spare_map.rst`` byte for byte;
the repair-cell report classed every repair cell at both levels with none
on a constant net; the floorplan and scan check passed on the placed and
routed DEFs of both levels.

Before and after
----------------

Release 1.2's figures are those of its run ``release-1.2`` (its top is the
ECO on release 1.1's routed top). Release 1.3's come from this run's
sign-off, ``make checks`` (flat timing, clock and Gray bus reports) and
``make repair-cells``; the cell counts by name are from the routed DEFs.

================================================  ====================  ====================  ====================
Figure                                            Release 1.2           Release 1.3           Goal
================================================  ====================  ====================  ====================
Power of the block (workload, typical)            166.15 mW             165.04 mW             at most 170 mW
Top's own cells / of which clock tree             55.18 / 13.94 mW      55.07 / 14.03 mW
Slice power                                       27.7 mW               27.49 mW              at most 28.0 mW
Top cell area                                     1,148,611 um2         1,161,454 um2         at most 1,170,000
Slice cell area                                   273,470 um2           270,353 um2           at most 279,000
Top setup, slow / hold, fast (sign-off)           +0.476 / +0.143 ns    +0.602 / +0.153 ns    slack >= 0
Slice setup, slow / hold, fast (sign-off)         +0.372 / +0.097 ns    +0.268 / +0.154 ns    slack >= 0
Flat setup, slow / hold, fast (func)              +0.107 / +0.086 ns    +0.325 / +0.128 ns    slack >= 0
Flat hold, fast (shift)                           +0.086 ns             +0.111 ns             slack >= 0
Gating setup, slow / hold, fast (flat)            +0.441 / +0.311 ns    +0.975 / +0.314 ns    slack >= 0
core_clk insertion / skew over the block (slow)   3.028 / 0.310 ns      3.587 / 0.418 ns      5.1 / 0.8 ns
core_clk skew in a slice (slow)                   0.152 ns              0.158 ns              0.5 ns
Lane clocks, insertion / skew (slow)              1.43 to 1.57 /        1.41 to 1.78 /        2.7 / 0.5 ns
                                                  0.14 ns               0.17 ns
Clock gates and copies / lead at slow             487 / 0.316 to        489 / 0.319 to
(min to max, median)                              0.656 ns              0.633 ns, 0.456 ns    about 0.3 ns
Gray buses, worst delay / spread (slow)           1.458 / 0.132 ns      1.757 / 0.254 ns      3.5 / 0.8 ns
Static IR drop, top / slice                       0.071% / 0.046%       0.064% / 0.043%       2% / 1%
Spare groups, top / slice                         none                  36 / 12, 301.2 um2    every band cell
                                                                          each                  within 200 um
Tie cells, top / slice (largest load)             33 / 1,024 (2,318)    771 / 228 (8)         at most 8 loads
Repair buffers on constant nets, top              394 (tie-high tree)   0                     none
Tie cells driving only a diode, top               8                     0                     none
Top rebuffer / fanout / hold / diodes             7,637 / 1,091 /       7,253 / 1,168 /
                                                  1,853 / 1,192         2,059 / 1,193
Hold margin of the routed ECO (func, shift)       0.05, 0.1 ns          0.12, 0.12 ns         0.12 ns
Slice utilization (sign-off)                      64.2%                 64.0%
Outline and pins                                  release 1.0's         top: release 1.0's    unchanged
                                                                        slice: release 1.2's
================================================  ====================  ====================  ====================

Release 1.2's repair cells are those of release 1.1's routed top (run
``release-1.1-r2``), which the ECO left in place; its tie cells are counted on
run ``fold-baseline``, release 1.1's flow on the folded RTL, whose tie
findings equal release 1.1's (``runs/release-1.3-work.rst``). Release 1.3's tie
cells include the spare groups' (180 in the top, 60 in a slice); the local
tie cells number 591 in the top and 168 in a slice, at most 5 and 8 loads.

Repair cells by class
---------------------

``make repair-cells`` on this run's routed levels; release 1.1's classes from
its record (release 1.1 had no constant class: its 394 rebuffers on the
tie-high net sat in the wide-net class, and its 8 diodes on the stray ties in
a class of their own)::

   Class (top)                rebuffer  fanout   hold  diodes   release 1.1: rebuffer fanout hold diodes
   constant                          0       0      0       0                  -        -      -     -
   constant (antenna diodes)         0       0      0       8                  -        -      -     8
   wide net                       4344     445      0       4               4841      362      0     4
   scan link                        14       0      4       0                 13        0      5     0
   bundle                           24       3      0       8                 17        5      0     7
   block edge                       62       0    330    1172                 72        0    349  1173
   port                              0       0    111       1                  1        0     89     0
   band crossing                   510     127     51       0                555      180     29     0
   between units                   530     130    524       0                458      138    608     0
   in one unit                    1769     463   1039       0               1680      406    773     0

   Class (slice)              rebuffer  fanout   hold  diodes
   constant                          0       0      0       0
   constant (antenna diodes)         0       0      0       0
   wide net                        617     142      0       0
   scan link                         0       0      2       0
   block edge                      170       0    378       0
   port                              0       0     32       7
   between units                   498     156    164       0
   in one unit                     867     177    332       0

The eight diodes on constant nets stand beside the tied ``slice_id`` inputs
of the slices, whose local tie cells also drive the slice pins; no tie cell
drives a diode alone. The top's hold cells rose from 1,853 to 2,059 with the
margin of 0.12 ns (the shift ECO of the release layout added 686 cells in
the top and 723 in the slice; the functional ECO none).

Sign-off report excerpts
------------------------

Check lines of the release runs::

   vrs_slice
   PASS  lock         3 of 3      PASS  design       14 of 14    PASS  size         2 of 2
   PASS  placement    3 of 3      PASS  antenna      1 of 1      PASS  structure    6 of 6
   PASS  equiv        6 of 6      PASS  grid         7 of 7      PASS  drc          3 of 3
   PASS  lvs          10 of 10    PASS  macros       7 of 7      PASS  bench        14 of 14
   PASS  crossings    2 of 2      PASS  parasitics   3 of 3      PASS  electrical   19 of 19
   PASS  corners      12 of 12    PASS  slack        42 of 42    PASS  routing      6 of 6
   PASS  coverage     3 of 3      PASS  exceptions   3 of 3      PASS  constrained  19 of 19
   PASS  clocks       10 of 10    PASS  sdc          22 of 22    PASS  rtl          7 of 7
   PASS  gatesim      22 of 22    PASS  power        3 of 3      PASS  ir           2 of 2
   PASS  mutants      2 of 2      PASS  goals        3 of 3      PASS  record       15 of 15

   lualaba_vrs
   PASS  lock         3 of 3      PASS  design       14 of 14    PASS  size         2 of 2
   PASS  structure    7 of 7      PASS  equiv        6 of 6      PASS  crossings    11 of 11
   PASS  grid         7 of 7      PASS  placement    3 of 3      PASS  antenna      1 of 1
   PASS  coverage     3 of 3      PASS  power        7 of 7      PASS  electrical   19 of 19
   PASS  parasitics   3 of 3      PASS  corners      12 of 12    PASS  slack        48 of 48
   PASS  bench        20 of 20    PASS  drc          3 of 3      PASS  routing      6 of 6
   PASS  macros       7 of 7      PASS  lvs          10 of 10    PASS  ir           2 of 2
   PASS  gatesim      24 of 24    PASS  exceptions   3 of 3      PASS  constrained  19 of 19
   PASS  clocks       22 of 22    PASS  sdc          27 of 27    PASS  rtl          7 of 7
   PASS  mutants      2 of 2      PASS  levels       1 of 1      PASS  goals        5 of 5
   PASS  record       17 of 17

Figures of the top's release run: ``power_mw=165.04`` (of which the slices
109.97, the clock tree 14.03), ``cell_area_um2=1.1615e+06``,
``setup_slack_ns=0.602``, ``hold_slack_ns=0.153``, ``clock_skew_ns=0.369``,
``ir_drop_pct=0.064``, ``drc_violations=0``, ``router_violations=0``; of the
slice's: ``power_mw=27.49``, ``cell_area_um2=270,353``,
``setup_slack_ns=0.268``, ``hold_slack_ns=0.154``. Sign-off's notes that
stand, as in release 1.2: the top's DRC without the kit's extra rules and
without density; the slice's power and IR drop inside the top taken from its
Liberty view; IR drop static with every supply pin fed; the RTL proof of the
slice leaves 124 of 5,797 points to 20,000 random cycles.


Checks
------

``make signoff`` ran the project's own checks after both sign-offs
(``checks checks-bad equiv equiv-bad``), all passing:

- the four-state reset run on the RTL (2,333 core cycles, none with an
  unknown output); the run on the routed top with its routed slices was not
  part of this make signoff, since it had left main with release 1.2's ECO
  checks in the fold: it came back in ``ff52479`` and ran on the build of
  run ``ci-20``, whose routed DEFs equal this run's byte for byte (2,333 core
  cycles, none with an unknown output; its bad case, the normalizer's read
  pointer out of reset, rejected; run ``fourstate-netlist-20``);
- scan shift through every chain of both levels: 1,494 scan flip-flops on the
  slice's eight chains and 11,203 on the top's, the spare flip-flops (24 in a
  slice, 72 in the top) left out by name and on no chain;
- flat timing of the top with the four slices in both modes at both corners
  (func: setup +0.325 ns at slow, hold +0.128 ns at fast; shift: hold
  +0.111 ns at fast; gating setup +0.975 ns and hold +0.314 ns), with the
  spare groups' 1,176 open outputs counted as drivers without loads;
- the clock report (11 scopes within their limits; gate lead above), the Gray
  bus report (8 buses under 3.5 ns and 0.8 ns);
- each level's final netlist proved equal to its RTL (the slice in 10 s, the
  top in two proofs in 40 s, the spare flip-flops without partners in the
  proofs that free the registers), and the bad cases of every check
  rejected.

``make layout-check`` (CI) passes the floorplan and scan check with the
spare-group parts on the placed and routed DEF of each level: 12 and 36
groups of 19 cells, 432 and 1,296 spare inputs on 60 and 180 tie nets of at
most eight loads, every standard cell within 152.8 um (slice) and 177.2 um
(top) of a group on the routed DEFs, 45 channel buffers of the top left out
by name.

CI
--

``.ci/run`` was first run by hand in a clean clone of ``e447b34`` (the
release commit's code with its documents) with no HOME (run ``ci-1.3``): 27
passed, 0 failed, in 3,380 s, with its steps one after another. Its first
step, the top's bench with its mutants (633 s), ran while this run's top
sign-off and hand-off were still running. The longest steps were the
hand-off checks (495 s), the own checks (420 s), the layout (285 s), the
hand-off (241 s), the equivalence proofs (218 s) and the slice's bench
(215 s), none of which used all 15 cores.

CI then ran its steps in lanes side by side (``scripts/ci.sh``): the
testbench lane from the start, and after the layout and its views the
equivalence, hand-off, own-check and report lanes. Each run below was
``.ci/run`` by hand in a clean clone with no HOME, on a machine without
other runs of the project except where said. The final netlists of
``ci-15`` and ``ci-16`` were compared and are byte for byte the same, as are
the routed DEFs of ``ci-19``, ``ci-20`` and the release run; the builds of
``ci-17`` and ``ci-18`` were removed before a comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lanes
     - Result
     - Time
   * - ``ci-15``
     - ``a880663``
     - testbench lane on 8 cores, both benches in it
     - 28 passed, 0 failed
     - 1,468 s
   * - ``ci-16``
     - ``3945a2b``
     - the slice's bench in a lane of its own on 4 cores
     - 27 passed, 1 failed (equivalence)
     - 1,476 s
   * - ``ci-17``
     - ``9655287``
     - testbench lane on 10 cores; equivalence lane at normal priority,
       hand-off, checks and report lanes at niceness 10
     - 28 passed, 0 failed
     - 968 s
   * - ``ci-18``
     - ``a6a47d9``
     - as ``ci-17`` (the commits between change records only)
     - 28 passed, 0 failed
     - 967 s
   * - ``ci-19``
     - ``d1ce26a``
     - as ``ci-17``, with two more bad cases in the checks lane
     - 28 passed, 0 failed
     - 1,168 s
   * - ``ci-20``
     - ``ef38b46``
     - as ``ci-19``, with a third bad case in the report lane
     - 28 passed, 0 failed
     - 965 s
   * - ``ci-21``
     - ``89b5a5d``
     - as ``ci-20``, with the four-state run on the routed top and its bad
       case in the checks lane
     - 28 passed, 0 failed
     - 956 s
   * - ``ci-22``
     - ``98c0040``
     - as ``ci-21``, a lane that dies counted as a failed step
     - 28 passed, 0 failed
     - 990 s

In ``ci-15`` every other lane had ended by 915 s while the top's bench and
mutants took 1,101 s on 8 cores. ``ci-16`` oversubscribed the machine (a
load near 11 on 15 cores): every step ran slower, and the bad case of the
gate-copy proof failed, because the prover's search took 440 s and its
diagnosis did not name the changed gate copy, which the case requires. The
same case alone on a quiet machine passed in that clone (183 s, the copy
named; run ``ci-16-copies``). ``ci-17`` gives the testbench lane 10 cores
and lowers the priority of the lanes with time to spare: the top's bench
and mutants took 723 s, the slice's 243 s, and the run 968 s (16 minutes)
against release 1.1's 26; the copy was named. ``ci-18`` repeated it on
the records commit that follows: 967 s, the copy named. ``ci-19`` and
``ci-20`` ran the checks that came after (the scan tracer on a flip-flop
renamed out of the spares, flat timing on a top without the parasitics of
200 loaded nets, the repair-cell report on a stray tie cell driving only a
diode): 1,168 s and 965 s. In ``ci-19`` every step from the layout on was
slower (the layout 352 s against 268 to 284 s in the other runs); beside it
ran only the repair-cell report and its bad cases on another build, single
threaded for about a minute, which does not account for it, and the cause
was not found. The 28th step, ``make ci-accounting``, runs the script on
stand-in commands and shows it counting a failed step and a step whose lane
died. The four-state run on the routed top (``ff52479``) passed in CI in
``ci-21`` and ``ci-22``, with its bad case rejected. The two benches' mutant survivors
in ``ci-17`` are the ones listed below. The gate-copy bad case stays
sensitive to load (README, weaknesses).

Mutants
-------

The locked benches keep the draws of release 1.2. The top's five survivors
are release 1.2's (three removed resets on registers that are loaded before
they are read, the saturation gate's enable stuck at 1, the scheduler's
redundant ``flushing`` term; the README gives each reason), and the slice's
six are the ones that the run record *Bench revision* explains (an address
bit of bank 3 inverted, bits 3 and 4 of the clear counter inverted,
``update1`` without reset, the write-valid term stuck at 1, a bundle without
weight turned into an update that adds zero). Sign-off's mutant check passes
at both levels (top 90% of all and 90% of control, slice 90% and 85%).

Not run or open
---------------

Open against the plan, with no sign-off check behind it: the clock gates'
lead over their registers, 0.319 to 0.633 ns at slow (median 0.456 ns),
where the plan asks about 0.3 ns; the one attempt at it (run
``gate-lead-1``, ``runs/release-1.3-work.rst``) was not kept, because the top
then missed its area goal by 9,404 um2. The README lists the weaknesses of
this release. Not run: the kit's extra DRC rules and metal density at the
top, and IR drop with a bump or pad map.
