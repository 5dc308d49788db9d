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

Not run: the kit's extra DRC rules at the top, and IR drop with a bump or
pad map.
