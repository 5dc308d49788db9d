Release 1.1
===========

The release run rebuilt both levels from a clean clone of commit ``96e2ae6``
with ``build/`` empty, and ran::

   make signoff
   signoff run signoff/lualaba_vrs.toml --record --out build/signoff_record/lualaba_vrs
   signoff run signoff/vrs_slice.toml --release --out build/signoff_release/vrs_slice
   signoff run signoff/lualaba_vrs.toml --release --out build/signoff_release/lualaba_vrs
   make checks checks-bad equiv equiv-bad
   make handoff handoff-checks

``make signoff`` built synthesis, the layout of both levels to GDS and their
views, and signed off each level::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL lualaba_vrs (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
      fail excepted_endpoints: 478, recorded as 482 (within 0.02)
      fail wire_length_um: 3.44e+06, recorded as 3.2401e+06 (within 6.48e+04)

Every check of the top passed but the comparison with the recorded figures:
the last flow change (``96e2ae6``, registers brought back beside their gates)
moved the wire length by 6%. ``make signoff`` stops there, so its own checks
were run on their own. A ``--release --record`` run is refused ("CI and
releases compare figures with the record; write it in a run of your own"),
so the record was written in a run of its own, and the release runs followed
(the ``--release`` run of the top started while the ``--record`` run was
ending, and read the record that it wrote):

   SIGNOFF PASS lualaba_vrs: 30 passed; not applicable: frozen, rebuilt, faults, record   (the --record run)
   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults       (--release)
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults             (--release)

The figures of the release runs equal those of the ``make signoff`` run, and
those of the level-by-level run of the same commit in the working checkout,
so the layout flow repeats from a clean clone. ``runs/signoff.csv`` is the
file that the ``--record`` run wrote.

The own checks on the same layouts (``make checks checks-bad equiv
equiv-bad``, 15 minutes): four-state reset run, scan shift through all eight
chains at both levels, Gray buses (worst 1.880 ns, spread 0.198 ns at slow),
clock trees (all 11 scopes within limits; core_clk 3.330 ns insertion and
0.457 ns skew over the block; lanes 1.611 to 1.870 ns), flat timing (func
slow setup +0.258 ns, hold +0.086 ns at fast in both modes, gating setup
+0.419 ns and hold +0.311 ns), the equivalence of both final netlists with
their RTL (the top from the ports' resets, 279 s), and every check's failure
on its bad input passed.

``make handoff handoff-checks`` built the 33 views and passed the abstract
checks, the top's pins against release 1.0 (every pin at its released
place) and the timing models, but ``check-netlists`` failed two of its 20
read-backs: in shift mode the hand-off SDC, counting from each clock's mean
arrival, gave port slacks 10.2 to 11 ps from the flow's at typ and fast
(tolerance 10 ps), because the mean falls between the core's and the lanes'
trees and the flow's constraints count from the register nearest it. A first
change, counting from the register nearest the late mean (``b03f025``), gave
up to 18 ps at slow and typ and was taken back (``3206463``). Counting from
the register whose latency, midway between early and late, lies nearest the
mean (``209504b``), the hand-off was built again in the same clean clone with
that commit's ``scripts/clock_arrival.tcl`` copied in (the rest of the clone
unchanged), and every check passed::

   netlists: PASS, 20 read-backs with every endpoint constrained and the port slacks of the flow

with the largest difference at 1.6 ps. ``make handoff-checks-bad`` then
showed each check failing on its bad input.

=============================  ===================  ====================
Figure                         vrs_slice            lualaba_vrs
=============================  ===================  ====================
Setup slack, func, slow        +0.372 ns            +0.520 ns
Hold slack, fast               +0.097 ns            +0.131 ns
Static IR drop                 0.046%               0.072%
Power                          27.74 mW             164.26 mW
Cell area                      273,470 um2          1,132,730 um2
Die                            1.39 mm2             8.00 mm2, 1.500:1
Cells, synthesized, placed     15,882, 20,166       44,961, 56,265
Mutants, all and control       90%, 85%             90%, 85%
=============================  ===================  ====================

The top's power by kind (``make power-breakdown`` on the sign-off report,
totals within 0.00%): sequential 34.06 mW, clock tree 12.33 mW,
combinational 6.91 mW, the four slices 110.96 mW.

Check lines of the top's release run::

   PASS  lock         3 of 3      PASS  slack        48 of 48    PASS  gatesim      24 of 24
   PASS  design       14 of 14    PASS  corners      12 of 12    PASS  power        7 of 7
   PASS  size         2 of 2      PASS  bench        20 of 20    PASS  routing      6 of 6
   PASS  structure    7 of 7      PASS  coverage     3 of 3      PASS  ir           2 of 2
   PASS  placement    3 of 3      PASS  clocks       22 of 22    PASS  rtl          7 of 7
   PASS  antenna      1 of 1      PASS  constrained  19 of 19    PASS  mutants      2 of 2
   PASS  grid         7 of 7      PASS  exceptions   3 of 3      PASS  lvs          10 of 10
   PASS  crossings    11 of 11    PASS  sdc          27 of 27    PASS  drc          3 of 3
   PASS  equiv        6 of 6      PASS  macros       7 of 7      PASS  levels       1 of 1
   PASS  parasitics   3 of 3      PASS  electrical   19 of 19    PASS  goals        5 of 5
   PASS  record       17 of 17    N/A   rebuilt, frozen, faults

Not run in this record: CI on the release commit (``.ci/run`` passed all 23
steps by hand on ``924af43``, an earlier commit of this work), and a second
clean ``make signoff`` after the record was written.

Clean run of the release commit (run ``release-1.1-final``)
------------------------------------------------------------

On 2026-12-23 the release was run again from a clean clone of commit
``580f4a1``, the commit after the record above, on a machine whose cache
folder was empty, with ``build/`` linked to an empty folder and
``tb/pending`` empty::

   make signoff                                                                    (34 minutes)
   signoff run signoff/vrs_slice.toml --release --out build/signoff_release/vrs_slice
   signoff run signoff/lualaba_vrs.toml --release --out build/signoff_release/lualaba_vrs
   make handoff handoff-checks handoff-checks-bad                                  (beside the release runs, 11 minutes)

``make signoff`` built synthesis, both layouts to GDS and their views, signed
off each level against the record of ``runs/signoff.csv`` and ran the own
checks, equivalence and their bad cases; it ended without an error::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``record`` check passed 17 of 17 items, so the figures of the
record run repeat from a clean clone. The release runs::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults       (--release)
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults             (--release)

Every sign-off figure equals the table above (top: power 164.26 mW, cell
area 1.1327e6 um2, wire length 3.44e6 um, setup +0.52041 ns, hold
+0.13088 ns, 478 excepted endpoints; slice: 27.741 mW, setup +0.37232 ns,
hold +0.097137 ns). The own checks gave the same tables as before: flat
timing func slow setup +0.258 ns, hold +0.086 ns at fast in both modes,
gating +0.419 / +0.311 ns, 0 driver pins with loads but without parasitics;
clock trees 3.330 ns insertion and 0.457 ns skew over the block, lanes 1.611
to 1.870 ns, gate leads 0.363 to 1.455 ns at slow; Gray buses worst 1.880 ns,
spread 0.198 ns; both final netlists equal to their RTL (slice 4 s, top 75
s). The hand-off checks passed (``netlists: PASS, 20 read-backs``, largest
difference 1.6 ps) and each bad case failed as it must. The routed top holds
7,711 ``rebuffer``, 1,836 ``hold`` and 1,192 antenna diode cells, as before.

The slice's timing views were read for the trap of several corners loaded in
one session: each view is written in a session of its own, and the largest
clock-to-output of the fast view is 2.735 ns against 6.906 ns in the slow one
(0.363 against 0.916 ns for the smallest); ``check-models`` requires every
clock-to-output to fall from the slow view to the fast one.

Repair cells by the net they serve (``make repair-cells`` on this run's
routed top, ``scripts/repair_cells.py``; a tree of repair buffers counts as
one net, from its first driver to its last sinks)::

   Class            rebuffer  fanout   hold  antenna diode
   wide net             4834     287      0      4     (more than 64 last sinks)
   scan link              16       0      7      0
   bundle                 18       4      0      7     (sinks in two or more slices)
   block edge             72       0    315   1173     (a slice pin is the driver or a sink)
   port                    0       0     83      0
   band crossing         562     181     21      0
   between units         460     133    593      0
   in one unit          1749     402    817      0
   no sink                 0       0      0      8
   total                7711    1007   1836   1192

The wide nets are fanout trees: ``scan_en`` (11,390 sinks; 2,201 rebuffer
and 32 fanout cells), the core reset after its test-mode bypass mux (8,216
sinks over 4.6 mm; 1,424 and 163), one tie-high net (2,318 sinks; 394
rebuffers: a constant buffered as a tree) and enables and valid bits of the
weight unit, the unpacker and the normalizer. The eight antenna diodes with
no sink sit on eight tie cells named after the slices that drive nothing
else. Neither finding was changed in this release; both are listed in the
README.

Not run in this record: ``.ci/run`` by hand on ``580f4a1``; the CI run made
when that commit landed passed in 1,529 s.

Gate copies of two leaves, and the release run of that layout (run ``release-1.1-r2``)
--------------------------------------------------------------------------------------

The gate lead of the layout above, up to 1.455 ns at slow where the plan asks
about 0.3 ns, follows the leaf buffers that a gate drives (the clock report's
gate table of run ``release-1.1-final``: medians 0.42, 0.70 and 0.88 ns with
two, four and eight leaves). Commit ``8d6271e`` copies a gate beyond two
leaves. Runs in the working checkout, on the slice of run
``release-1.1-final``:

- top layout with two leaves a gate (305 copies, 486 gates): leads 0.328 to
  0.646 ns at slow; full sign-off ``SIGNOFF FAIL lualaba_vrs: 29 passed;
  failed: clocks, record``, the clocks check on 8 clock pins at 256.75 ps of
  slew at typ (at most 150) behind one copy that drove four registers 295 um
  apart itself;
- with a gate driving registers itself only within 100 um (``8d6271e``):
  ``--only clocks,slack,electrical,power`` passed 4 of 4 (165.85 mW), then
  ``--record`` in a run of its own, ``SIGNOFF PASS lualaba_vrs: 30 passed``
  (record not applicable); ``runs/signoff.csv`` is the file it wrote;
- the top's own netlist proof against the RTL gave no answer (exit 2 after
  747 s; 846 registers without a partner, most of them gate copies). The
  check now proves the netlist equal to its copies-merged form register by
  register, with copies taken as clones of their gates, and that form
  against the RTL (``73001ba``): both exit 0, 15 s together.

A clean clone of ``b56a0cb`` with ``build/`` empty then ran::

   make signoff                                                                    (34 minutes)
   signoff run signoff/vrs_slice.toml --release --out build/signoff_release/vrs_slice
   signoff run signoff/lualaba_vrs.toml --release --out build/signoff_release/lualaba_vrs
   make handoff handoff-checks handoff-checks-bad
   make repair-cells power-breakdown

and gave::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults       (make signoff)
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults             (make signoff)
   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults       (--release)
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults             (--release)

``make signoff`` ended with exit 0, its own checks and bad cases passing
(the top's two-step proof and ``equiv-copies-bad`` among them), and the
hand-off checks passed (20 read-backs, largest difference 3.2 ps) with each
bad case rejected. ``.ci/run`` on ``b56a0cb``, in another clean clone with
an empty HOME and beside this run, passed 25 of 25 steps.

=====================================  ===================  ====================
Figure                                 vrs_slice            lualaba_vrs
=====================================  ===================  ====================
Setup slack, func, slow                +0.372 ns            +0.581 ns
Hold slack, fast                       +0.097 ns            +0.143 ns
Static IR drop                         0.046%               0.071%
Power                                  27.74 mW             165.85 mW
Cell area                              273,470 um2          1,144,992 um2
Cells, synthesized, placed             15,882, 20,166       44,961, 56,682
Mutants, all and control               90%, 85%             90%, 85%
=====================================  ===================  ====================

The top's own power (``make power-breakdown``, totals within 0.00%):
sequential 34.07 mW, clock tree 13.93 mW (12.33 mW in the first layout),
combinational 6.90 mW, the four slices 110.96 mW. Own checks: flat timing
func slow setup +0.258 ns (the reset recovery path into ``u_slice0``), hold
+0.086 ns at fast in both modes, gating +0.441 / +0.311 ns, 0 driver pins
without parasitics; clock trees core_clk 2.974 ns insertion and 0.262 ns
skew over the block, slice 0.152 ns, lanes 1.434 to 1.572 ns with skew at
most 0.140 ns, 486 gates with one buffer level, leads 0.316 to 0.656 ns at
slow and 0.135 to 0.247 ns at fast; Gray buses worst 1.458 ns, spread
0.132 ns at slow.

Repair cells (``make repair-cells``)::

   Class            rebuffer  fanout   hold  antenna diode
   wide net             4841     362      0      4
   scan link              13       0      5      0
   bundle                 17       5      0      7
   block edge             72       0    349   1173
   port                    1       0     89      0
   band crossing         555     180     29      0
   between units         458     138    608      0
   in one unit          1680     406    773      0
   no sink                 0       0      0      8
   total                7637    1091   1853   1192

The wide-net trees: ``scan_en`` 2,214 rebuffers, the core reset 1,405, the
tie-high net on the reset pins of 2,308 flip-flops without a reset 394.

Check lines of the top's ``--release`` run of ``b56a0cb``::

   PASS  lock         3 of 3      PASS  design       14 of 14    PASS  size         2 of 2
   PASS  placement    3 of 3      PASS  structure    7 of 7      PASS  antenna      1 of 1
   PASS  grid         7 of 7      PASS  crossings    11 of 11    PASS  equiv        6 of 6
   PASS  macros       7 of 7      PASS  bench        20 of 20    PASS  parasitics   3 of 3
   PASS  electrical   19 of 19    PASS  corners      12 of 12    PASS  slack        48 of 48
   PASS  coverage     3 of 3      PASS  exceptions   3 of 3      PASS  constrained  19 of 19
   PASS  clocks       22 of 22    PASS  sdc          27 of 27    PASS  routing      6 of 6
   PASS  gatesim      24 of 24    PASS  power        7 of 7      PASS  ir           2 of 2
   PASS  mutants      2 of 2      PASS  rtl          7 of 7      PASS  lvs          10 of 10
   PASS  drc          3 of 3      PASS  levels       1 of 1      PASS  goals        5 of 5
   PASS  record       17 of 17    N/A   rebuilt, frozen, faults
   figures: power_mw=165.85 cell_area_um2=1.145e+06 wire_length_um=3.4882e+06 setup_slack_ns=0.58105
            hold_slack_ns=0.14311 timed_endpoints=65477 excepted_endpoints=482

Sign-off's DRC notes at both levels say that density was not checked, and at
the top that the kit's extra rules were not run (``decks.extra_rules`` is
false above 10,000 cells); the slice ran 862 rules, the top 590.

After the release commit, two scripts changed without a new layout:
``scripts/repair_cells.py`` (``e6106e8``: units read from the DEF, no span
printed as 0 at a port; the counts above unchanged on the same DEF) and
``tools/equiv.sh`` (``1587ca8``: one job filler and proof runner, and a run
without a verdict failing with exit 4). ``make equiv-slice equiv-top
equiv-bad equiv-copies-bad`` passed on the layouts of ``b56a0cb`` in the
working checkout after the second change.
