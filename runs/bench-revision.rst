Benches of the revised design
=============================

These runs decided the shortest lossless grid-row period of the revised
retirement and brought the slice's mutant check over its bar. You repeat
them with::

   signoff run signoff/lualaba_vrs.toml --only lock,design,bench,coverage,mutants --out build/fn/top
   signoff run signoff/vrs_slice.toml --only lock,design,bench,coverage,mutants --out build/fn/slice

Top bench
---------

On the revised RTL of commit ``a7c0f0a`` the first pass of the old runs
failed two of ten: ``pitch2_beyond`` expected lost lines and got none (0
lines dropped, 0 stall cycles over 15 rows of 2,048 pixels), and
``saturate`` read ``SATURATIONS`` as 0x99 where it expected 0xbf, since a
pair now gives one saturation pulse for two updates. The bench now counts
saturations as a range, from the fewest pulses over every allowed pairing to
one a clamping update, and the old case runs as ``pitch2_flat``, lossless.

The sustained run ``workload`` moved to pitch 2 in both directions, SPLIT = 0
and 1,024-pixel lines, 25 rows, with every voxel compared and no stall
cycle. It still prints ``FIGURE mpixel_per_s 512.16``. The period was then
narrowed at SPLIT = 0 with two lines a grid row:

=============== ================= ============ ============
Line (pixels)   Row (pixels)      Stall cycles Lost lines
=============== ================= ============ ============
1,024           2,048             0            0
960             1,920             0            0
928             1,856             975 to 1,034 0
896             1,792             705          7
=============== ================= ============ ============

The 960-pixel case held for 80 rows at three seeds in a longer trial
(``+rows=80``), and runs as ``pitch2_limit`` over 30 rows; the 896-pixel case is run ``pitch2_beyond``. The
specification's cycle count gives 1,960 pixels at this pitch and split.

The mutant check of the top passed its bars. Two survivors remain:
``u_slice1.ret_valid`` without its reset, which the next clock clears while
the core reset is held for its minimum length, and the scheduler's
``flushing`` term in ``more_wait``, which no group can reach because a flush
starts only once no group of the line is upstream.

Slice bench
-----------

The slice was first tested where it stands, through the top's bench. Its
mutant check then failed::

   FAIL  mutants      1 of 2 items passed, 664 s
         fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 5 set aside)

Four of the six survivors need slice inputs that the weight unit never
sends (a fraction of exactly 0 on pixels 1 and 3) or operand patterns its
traffic never reaches (bit 5 of the weight carry-save row). The slice now
has its own bench with a bundle-level reference model: eleven runs, among
them a sustained pitch-2 workload for power, the clear with bundles arriving
during it, every forwarding sequence at gaps 0 to 4, pairs over every
carry-save bit, and every column case per split and slice ID.

=================== ================= =================
Check               Top's bench       Slice bench
=================== ================= =================
Lines, branches     tested above      221 of 221, 72 of 72
Mutants, all        24 of 30 (fail)   27 of 30
Mutants, control    passed            17 of 20
=================== ================= =================

The survivors of the slice bench change no output at the slice's ports, by
the arguments below, which were worked through by hand and are not proofs: an address bit of bank 3 inverted for
updates, steps and forwarding alike (the memory is only relabelled), bits 3
and 4 of the clear counter inverted (the sequence still visits all 512
addresses), ``update1`` without reset (a stale request meets the clear's
zero write), the write-valid term stuck at 1 (the SRAM rewrites its last
record with the same value), and a bundle that gives its column no weight
turned into an update that adds zero.

To drive bundles during the post-reset clear, the run ``clear`` switches the
slice's assertions off for that window, since the RTL asserts that no bundle
arrives then. This is a weakness of the run.

Protocol models
---------------

``make model`` at commit ``e215206`` passed all four checks in 3 minutes 45
seconds (``retire_credit`` 109,150 states, its full-rate run 23,614,
``bank_pipeline`` with old and new same-edge data 12.3 and 8.0 million). No
counterexample against the revised rules was found. Each check was seen to
fail on a fault planted for the purpose (for example a walk that ends at the
leading slice, or no lead bound), and these faulty copies are not kept.
