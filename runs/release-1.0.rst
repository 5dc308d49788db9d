Release 1.0
===========

The release run rebuilt both levels from a clean clone of commit ``9e5af12``
with ``build/`` empty, and ran::

   make signoff
   make handoff handoff-checks handoff-checks-bad
   signoff run signoff/vrs_slice.toml --release --out build/signoff_release/vrs_slice
   signoff run signoff/lualaba_vrs.toml --release --out build/signoff_release/lualaba_vrs

``make signoff`` took 31 minutes: synthesis, layout of both levels to GDS,
their views, the whole sign-off of each level, the own checks and their bad
cases, and equivalence. It gave::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults

and every own check passed: four-state reset run, scan shift through all
eight chains at both levels, Gray buses, clock trees, flat timing in both
modes at both corners, equivalence of both final netlists with the RTL, and
each check's failure on its bad input. ``make handoff`` and the view checks
then took 2 minutes 19 seconds and rebuilt no layout. ``signoff/pending`` was
empty, so both levels were also run with the release bars:

::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults

With the release bars sign-off leaves out the kit's extra DRC rules at both
levels ("a release of over 10,000 cells"); the slice passed them in the
``make signoff`` run before. The two release runs took about 31 minutes
together on 12 cores.

Every figure equals the one of the level-by-level runs
``signoff-revision-slice`` and ``signoff-revision-top``, so the layout flow
repeats exactly from a clean checkout:

============================== ===================== =====================
Figure                         vrs_slice             lualaba_vrs
============================== ===================== =====================
Setup slack, func, slow        +0.372 ns             +0.846 ns
Hold slack, fast               +0.097 ns             +0.082 ns
Setup slack, shift, slow       +31.597 ns            +15.205 ns
Static IR drop                 0.046%                0.070%
Power                          27.7 mW               186.7 mW
Die                            1.39 mm2              8.00 mm2, 1.500:1
Cells, synthesized, placed     15,882, 20,166        53,488, 66,298
Mutants, all and control       90%, 85%              96.7%, 95.0%
Flat timing, setup and hold    \-                    +0.258 ns, +0.026 ns
Gray buses, worst and spread   \-                    1.087 ns, 0.408 ns
core_clk insertion and skew    1.50 ns, 0.15 ns      3.19 ns, 0.26 ns
============================== ===================== =====================

Hand-off views (bytes), from ``build/handoff/MANIFEST``:

============================== ============= ==============
View                           vrs_slice     lualaba_vrs
============================== ============= ==============
GDS                            25,575,944    109,712,266
LEF abstract                   150,778       177,802
Netlist                        4,456,078     15,295,357
Netlist with supplies          5,988,624     19,655,101
SPEF slow, typical, fast       25,972,161    95,632,608
                               each          each
Liberty, 2 modes x 3 corners   1.04 MB each  1.23 to 1.24 MB each
SDC common, func, shift        1,448, 663,   425, 4,554,
                               701           1,325
Gray bus report                \-            1,531
============================== ============= ==============

Report excerpts
---------------

The check lines of the two ``make signoff`` runs, with the notes on what a
check left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  placement    3 of 3 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 15 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  crossings    2 of 2 items passed, 30 s
   PASS  parasitics   3 of 3 items passed, 33 s
   PASS  corners      12 of 12 items passed, 35 s
   PASS  electrical   19 of 19 items passed, 35 s
   PASS  slack        42 of 42 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  macros       7 of 7 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  bench        14 of 14 items passed, 134 s
   PASS  routing      6 of 6 items passed, 140 s
   PASS  exceptions   3 of 3 items passed, 179 s
   PASS  constrained  19 of 19 items passed, 179 s
   PASS  clocks       10 of 10 items passed, 179 s
   PASS  sdc          22 of 22 items passed, 179 s
   PASS  lvs          10 of 10 items passed, 204 s
   PASS  gatesim      22 of 22 items passed, 219 s
   PASS  power        3 of 3 items passed, 243 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          7 of 7 items passed, 254 s
           note: not a full proof: 125 of 5797 compare points rest on 20000 random cycles (g_bank[0].u_bank.sum_a
   PASS  ir           2 of 2 items passed, 262 s
           note: static, with ideal supplies: VDD over its 71 pin shapes on TopMetal1; VSS over its 71 pin shapes
   PASS  mutants      2 of 2 items passed, 276 s
   PASS  drc          3 of 3 items passed, 692 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 66 s
   PASS  crossings    11 of 11 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  bench        20 of 20 items passed, 112 s
   PASS  parasitics   3 of 3 items passed, 120 s
   PASS  electrical   19 of 19 items passed, 123 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  corners      12 of 12 items passed, 135 s
   PASS  slack        48 of 48 items passed, 139 s
   PASS  macros       7 of 7 items passed, 150 s
   PASS  exceptions   3 of 3 items passed, 302 s
   PASS  clocks       22 of 22 items passed, 303 s
   PASS  constrained  19 of 19 items passed, 303 s
   PASS  sdc          27 of 27 items passed, 307 s
   PASS  coverage     3 of 3 items passed, 335 s
   PASS  gatesim      24 of 24 items passed, 367 s
   PASS  power        7 of 7 items passed, 392 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 481 s
           note: static, with ideal supplies: VDD over its 57 pin shapes on TopMetal2; VSS over its 59 pin shapes
   PASS  routing      6 of 6 items passed, 507 s
   PASS  rtl          7 of 7 items passed, 614 s
           note: not a full proof: 178 of 34700 compare points rest on 20000 random cycles (u_sweep.product_high[
   PASS  mutants      2 of 2 items passed, 619 s
   PASS  lvs          10 of 10 items passed, 630 s
   PASS  drc          3 of 3 items passed, 647 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults

Not run: the kit's extra DRC rules at the top, and IR drop with a bump or
pad map.
