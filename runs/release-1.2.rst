Release 1.2
===========

Release 1.2 adds ``PHASE_OFFSET`` to release 1.1 as a functional ECO on its
routed top. The release run rebuilt release 1.1 and the ECO from a clean clone
of commit ``208e0ea`` with ``build/`` empty, and ran::

   make signoff
   signoff run signoff/vrs_slice.toml --release --out build/signoff_release/vrs_slice
   signoff run signoff/lualaba_vrs.toml --release --out build/signoff_release/lualaba_vrs
   signoff run signoff/lualaba_vrs_eco.toml --release --out build/signoff_release/lualaba_vrs_eco
   make handoff handoff-checks handoff-checks-bad

``make signoff`` (78 minutes, exit 0) synthesized and laid out both levels
of release 1.1, built the ECO on a copy of release 1.1's routed top, and
signed off the three configurations::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lualaba_vrs_eco: 32 passed; not applicable: rebuilt, faults

Both tops' figures matched ``runs/signoff.csv``. The ECO's record had been
written in the working checkout (``88d7e0b``) by a run of its own, with its
power written again once the slice's own run had judged the slice; the clean
run gave the same figures. Release 1.1's top was rebuilt byte for byte in its
DEF against the signed-off build of ``b56a0cb``. The own checks all passed:
release 1.1's (``checks checks-bad equiv equiv-bad``) and, on the ECO, the
cone count and its bad case, ``checks-eco checks-eco-bad``, ``equiv-eco
equiv-eco-bad`` and ``trace-eco trace-eco-bad``. ``eco-sources-bad`` came
after the release commit (``0afbf77``) and ran in CI.

From the ECO's sign-off and ``make checks-eco``:

- setup +0.476 ns at slow (the sine path, the block's worst), hold +0.143 ns
  at fast in both modes; flat timing func slow +0.107 ns, hold +0.086 ns at
  fast in both modes, gating +0.441 ns (setup, slow) and +0.311 ns (hold,
  fast);
- the new gate's lead 0.528 to 0.537 ns at slow and 0.204 to 0.207 ns at
  fast, with 164 ps of clock slew at slow and 102 ps at typ, one buffer
  level; core_clk skew 0.152 ns in a slice, 0.310 ns over the block, lanes
  at most 0.140 ns; Gray buses at worst 1.458 ns with 0.132 ns of spread;
- all 11,203 scan registers on the eight chains, chain 4 of 1,402 shifting
  through with the ten new flip-flops; the four-state runs of the patched RTL
  and of the routed ECO top pass; the ECO's abstract equals release 1.1's in
  outline and every pin;
- ``frozen``: 1,564 cells added, 1,265 removed, 0 resized, 0 moved and 3,498
  nets rerouted, within the goals (1,800, 1,400, 0 moved, 3,600).

The release bars, with ``tb/pending`` empty, in the same clone::

   SIGNOFF PASS vrs_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lualaba_vrs: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lualaba_vrs_eco: 32 passed; not applicable: rebuilt, faults

``make handoff handoff-checks handoff-checks-bad`` passed: 33 views, the
top's made from the ECO's database; both abstracts as in their DEFs; the
top's pins against release 1.0 (365 pins, 3464.160 x 2309.580 um, every pin
at its released place); the timing models; every netlist read back with
each mode's constraints; and the port slacks of the stand-alone SDCs within
3.3 ps of the flow's at every corner (tolerance 10 ps). Each bad case was
rejected. The ECO's abstract equals release 1.1's in outline and every pin
(``eco-abstract`` in ``make checks-eco``).

CI
--

``.ci/run`` was run by hand in clean clones with an empty HOME:

=========  ======================================  ========  ===============
Commit     Result                                  Time      ECO layout job
=========  ======================================  ========  ===============
26c5ce7    34 passed, 1 failed (hand-off)          2,281 s   1,501 s
59b0939    35 passed                               1,932 s   1,014 s
0afbf77    36 passed                               1,839 s   1,139 s
3e900b3    36 passed                               1,705 s   992 s
=========  ======================================  ========  ===============

In the first run the ECO job ran after release 1.1's layout beside the own
checks, and the hand-off, whose top now comes from the ECO, ran in the main
line before the ECO's views existed and stopped on their missing
parasitics. CI now runs release 1.2's bench and mutants in the background
from the start, and the ECO's layout and views, the hand-off and its checks,
the ECO's proof and the port traces in a second job after release 1.1's
layout. The main line's own checks end at about 1,700 s, and the ECO job
sets the end. CI took 25.5 minutes for release 1.1, and 30.7 and 28.4 minutes in the last two runs.

Form of the lookup
------------------

The timing chose the form before the specification and the model were
patched. The patched top was synthesized with the add in the phase-to-
``sine_reg`` cycle and timed at slow with ideal clocks and no wires, beside
release 1.1's netlist, and release 1.1's routed path was timed with
propagated clocks:

==============================================================  ==========
Path to ``u_sweep.sine_reg``                                     Figure
==============================================================  ==========
Release 1.1, synthesis                                          4.377 ns
With the add, synthesis (slack +2.469 ns)                       4.863 ns
Release 1.1's routed top, setup slack at slow                   +1.095 ns
==============================================================  ==========

The add costs 0.49 ns, and about +0.4 ns was left for the routed path, so
the add stayed in the cycle and the index was not registered a cycle early.
The release run's figures on that path are below.

The ECO
-------

The patched top was synthesized with release 1.1's script (44,800 cells
against 44,961). The cone count found 26 changed registers
(``u_sweep.sine_reg``, 16 bits, and ``u_regs.read_data[9:0]``) and ten new
flip-flops with their clock gate, confirmed by equivalence with release 1.1's
netlist: with the new registers tied low the two netlists are equal register
by register, and tied high exactly the 26 differ. The changed cones hold
1,401 cells (12,131 um2), and 1,265 cells of the routed release (11,008 um2)
are left without loads.

The ECO script copied the cones into a copy of release 1.1's ``9_eco``
database, swept the dead cells, swapped the ten flip-flops to scan
flip-flops and spliced them into chain 4, between ``u_regs.pixels_in[5]`` and
``u_regs.pixels_in[0]`` (1,392 registers before, 1,402 after; the other seven
chains unchanged). The gate ``u_sweep.u_offset_gate`` takes its clock from
``clknet_leaf_34__2001_``, beside ``u_regs.u_row_scale_gate``, and drives two
leaf buffers of five flip-flops. Every release cell was locked while the new
cells were placed and held while the new paths were repaired. Each stage
against release 1.1's ``9_eco``, from the ECO's stage reports (timing in
functional mode on the flow's extraction, and on estimates for
``eco_patch``):

=============  =====  =======  =======  =====  ===============  ==============  =============
Stage          Added  Removed  Resized  Moved  Nets rerouted    Setup, slow     Hold, fast
                                               (flow's count)   (flow)          (flow)
=============  =====  =======  =======  =====  ===============  ==============  =============
eco_patch      1,555  1,265    0        0      373              +0.209 ns       +0.133 ns
eco_route      1,564  1,265    0        0      670              +0.259 ns       +0.133 ns
9_eco_shift    1,564  1,265    0        0      670              +0.259 ns       +0.133 ns
9_eco          1,564  1,265    0        0      670              +0.259 ns       +0.133 ns
final          1,564  1,265    0        0      670              +0.259 ns       +0.133 ns
=============  =====  =======  =======  =====  ===============  ==============  =============

The sine path read -2.874 ns at placement, +0.638 ns after the repair to
0.65 ns, +0.711 ns at global route, +0.099 ns once routed and +0.423 ns after
the routed repair to 0.4 ns. The timing ECO stage found every hold check met
by its margin of 0.12 ns in both modes and added nothing. The router left no
violation and no antenna violation. Sign-off's ``frozen`` check counts a
net as rerouted where any of its wiring changed, so it finds 3,498 nets
against the flow's 670.

A first build, without the routed repair and with the placement repair at no
margin, read +0.094 ns on the sine path in the flow and +0.084 ns in sign-off,
but -0.233 ns in the project's flat timing check. Its leaf nets also carried
the names of their leaf buffers, which sign-off's netlist reader refused.
Both were mended before the release run.

Runs in the working checkout
----------------------------

- The first ECO (``9b9f10f``, hold margins 0.11 ns, then 0.12 ns at
  ``36d8409``) read +0.094 ns of setup on the sine path in the flow. Its
  leaf nets carried the names of their leaf buffers, and sign-off's
  ``frozen`` check could not read the netlist until they were renamed
  (``514b830``). On the renamed build, sign-off's slack passed with +0.084 ns
  on that path, but the project's flat timing check failed with
  -0.233 ns (func, slow). That whole sign-off run also stopped ``lvs`` with an
  error: the slice's GDS had been streamed again after release 1.1's layout
  was rebuilt by date (below), with a new time stamp in its header, so no
  run of the slice's own had judged that file. The run was stopped by hand in
  DRC, the slice was signed off again on its new GDS (``SIGNOFF PASS
  vrs_slice: 30 passed``), and the ECO was mended first.
- A trial with the placement repair at 0.65 ns alone read +0.711 ns at
  global route and +0.099 ns routed. The routed repair to 0.4 ns
  (``d25a0b1``) brought the flow to +0.423 ns on the path and flat timing to
  +0.107 ns.
- The ``frozen`` trials started from release 1.1's pre-fill DEF and from its
  final DEF alike: sign-off counts fill as neither added nor removed. A name
  under ``except`` that matches no change fails the check's ``listed`` item,
  so the tapped clock net and the spliced scan nets, which no kept item
  compares, stand in a comment.
- During the work one check target still named release 1.1's abstract as a
  prerequisite, and make rebuilt release 1.1's slice and top from the
  floorplan by date, since the checkout is newer than the kept build. The
  target was stopped, ``make layout layout-views`` finished the layout, and
  every DEF was byte for byte that of the signed-off build of ``b56a0cb``.
  The prerequisite was removed.
- The ECO's record was written by a ``--record`` run of its own. Because the
  slice's run was not finished when that run began, its ``lvs`` and
  ``levels`` failed and its power counted the slices as 0 mW (55.18 mW).
  ``--only lvs,levels`` then passed, and ``--only levels,power --record``
  wrote 166.15 mW.

Sign-off excerpts
-----------------

From the ECO's report of the release run::

   slack    PASS  setup/func/slow_1p08V_125C: 0.47645 ns (at least 0), u_sweep.phase_offset[3]$_DFF_PP0_/Q to u_sweep.sine_reg[5]$_DFF_PP0_/D
   slack    PASS  hold/func/fast_1p32V_m40C: 0.14311 ns (at least 0), g_lane[1].u_buffer.g_entry[6].entry[32]$_DFF_P_/Q to ...
   frozen   PASS  placement: 0 changes          (note: placement: frozen.except allows 1265 changes)
   frozen   PASS  clock_tree: 0 changes         (note: clock_tree: frozen.except allows 13 changes)
   frozen   PASS  listed: 0 frozen.except names that match no change
   goals    PASS  cells_added: 1564 (at most 1800)
   goals    PASS  cells_removed: 1265 (at most 1400)
   goals    PASS  nets_rerouted: 3498 (at most 3600)
   goals    PASS  power_mw: 166.15 (at most 170)
   goals    PASS  cell_area_um2: 1.1486e+06 (at most 1.17e+06)
   equiv    PASS  registers: 11203 of 11203 registers' next states proved equal to the synthesised netlist
   ir       PASS  drop/VDD: 0.070833 % (at most 2), 0.85 mV at clkbuf_12_3__f__2001_ (3335.76, 2034.15)

Before and after
----------------

============================================  ============  ============
Figure                                        Release 1.1   Release 1.2
============================================  ============  ============
Power of the block (typical, workload)        165.85 mW     166.15 mW
Top's own cells                               54.9 mW       55.18 mW
Top cell area                                 1,144,992     1,148,611
                                              um2           um2
Top setup, slow / hold, fast (sign-off)       +0.581 /      +0.476 /
                                              +0.143 ns     +0.143 ns
Flat setup, slow / hold, fast (func)          +0.258 /      +0.107 /
                                              +0.086 ns     +0.086 ns
core_clk skew over the block (slow)           0.262 ns      0.310 ns
Cells added / removed / resized / moved       \-            1,564 / 1,265
                                                            / 0 / 0
Nets rerouted (sign-off)                      \-            3,498
============================================  ============  ============

The goals of ``signoff/lualaba_vrs_eco.toml``, set from the cone count
before the first ECO run, are at most 1,800 cells added, 1,400 removed, 0
moved and 3,600 nets rerouted.

Tests and proofs
----------------

The patched bench passes its 12 runs (a run may name several tests, since
sign-off allows twelve runs). It checks the offset against the patched model
across a quadrant, across the end of the period, at 1023 and at random
values, a write in the middle of a line, the exact cycle from which a write
reaches the lookup, a write in the first cycle after a core reset, a read-back
of every word address, and each lane's error counter counted, read back and
cleared. Mutants on the patched design: 27 of 30 and 18 of 20. The lane 1
clear mutant of release 1.1 is now caught; the five survivors are the same
as before, with a reason each in the bench why no port sees them.

Every run of the locked bench on the patched RTL gives release 1.1's port
trace in every cycle (``make trace-eco``), and a copy whose offset leaves
reset at 0x155 is rejected. The proof of the patched RTL against release
1.1, with writes to 0x74 taken as reads (``make equiv-eco-release``), gave no
answer: exit 2 after 782 s, 1,776 points undecided. The ECO's final netlist
is equal to the patched RTL in sign-off (equiv and rtl) and in the project's
proof (``make equiv-eco``, exit 0 in 15 s; a netlist with two offset bits'
data swapped is rejected).

Not run or not checked
----------------------

The kit's extra DRC rules and metal density at the tops, as for release 1.1.
No mutant of the draw fell in the new offset logic, and no other draw was
run. After the release run, the hold correlation on the ECO's own layout gave
the same largest difference as on release 1.1's, 0.116 ns at fast
(``runs/hold-correlation.rst``).
