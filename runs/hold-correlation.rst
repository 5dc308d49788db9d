Hold correlation of the routed top
==================================

The routed timing ECO stage repairs hold to a margin over the flow's own
extraction, which is not sign-off's. Release 1.1 set that margin to 0.05 ns in
functional mode and 0.1 ns in shift mode without measuring how far the two
extractions differ. These runs measure it on two routed tops of release 1.1
that sign-off timed, and derive the margins for the ECO of release 1.2:

- the released layout, from the clean run of commit ``b56a0cb`` (run
  ``release-1.1-r2``, two leaf buffers a clock gate). ``make`` rebuilds this
  layout byte for byte (its final DEF equals the one in
  ``build/lualaba_vrs/layout``), and the ECO starts from it;
- the earlier layout of commit ``580f4a1`` (run ``release-1.1-final``, eight
  leaf buffers a gate), which gave the first figures.

Method
------

``make hold-correlation`` times every hold, removal and output hold endpoint
of the top at the slow and fast corners in both modes, in router sessions set
up as the timing ECO stage sets them up (the same libraries, slice views,
constraints and router settings). Each mode is timed three times: on
``9_eco.odb`` with the flow's extraction, which is what the stage sees, on
``final.odb`` with the same extraction, and on ``final.odb`` with sign-off's
SPEF files. ``scripts/hold_correlation.py`` then subtracts sign-off's own slack
of each endpoint, from its timing facts, and takes the margin of each mode as
the largest difference where the flow reads hold better, over both corners,
rounded up to 10 ps.

The comparison holds only on the layout that sign-off timed, so the target
first requires the layout's final DEF to equal sign-off's exported DEF byte
for byte. Give the layout folder of the signed-off run as ``HOLD_LAYOUT``.
Each session stops where a driver lacks parasitics, and the comparison stops
where an endpoint is on one side only or a file cannot be read.

Results
-------

Differences are the flow's slack minus sign-off's, in ns. On the released
layout of ``b56a0cb`` (``make hold-correlation
HOLD_SIGNOFF=<clean build>/signoff/lualaba_vrs``, 46 s), over 32,649
endpoints in functional mode and 32,731 in shift mode:

====== ====== ====== ======== ====== ====== ====== ======= ========= =========
Mode   Corner Flow   Sign-off Median 99%    99.9%  Largest Over 0.05 Over 0.10
              worst  worst
====== ====== ====== ======== ====== ====== ====== ======= ========= =========
func   fast   0.133  0.143    -0.005 0.037  0.067  0.116   93        2
func   slow   0.337  0.425    -0.055 -0.004 0.034  0.099   2         0
shift  fast   0.133  0.143    -0.007 0.036  0.067  0.116   91        2
shift  slow   0.337  0.425    -0.056 -0.004 0.034  0.099   2         0
====== ====== ====== ======== ====== ====== ====== ======= ========= =========

The largest difference is at the same endpoint in both modes::

   func fast: 0.116 at u_normalizer.vox_data[9]$_DFF_PP0_/SCD (hold), flow 0.573, sign-off 0.457
   func slow: 0.099 at u_weight.slot[89]$_DFF_PP0_/SCD (hold), flow 1.110, sign-off 1.011

On the earlier layout of ``580f4a1``, over 32,356 endpoints in functional
mode and 32,438 in shift mode:

====== ====== ====== ======== ====== ====== ====== ======= ========= =========
Mode   Corner Flow   Sign-off Median 99%    99.9%  Largest Over 0.05 Over 0.10
              worst  worst
====== ====== ====== ======== ====== ====== ====== ======= ========= =========
func   fast   0.131  0.131    -0.004 0.045  0.072  0.109   216       2
func   slow   0.391  0.423    -0.053 -0.004 0.015  0.068   4         0
shift  fast   0.131  0.131    -0.006 0.043  0.072  0.109   206       2
shift  slow   0.375  0.424    -0.054 -0.004 0.018  0.068   4         0
====== ====== ====== ======== ====== ====== ====== ======= ========= =========

The largest difference is at the same endpoint in both modes::

   func fast: 0.109 at u_weight.g_copy[1].copy_value[34]$_DFF_PP0_/D (hold), flow 0.527, sign-off 0.419
   func slow: 0.068 at u_weight.g_copy[0].copy_frac[29]$_DFF_PP0_/D (hold), flow 1.009, sign-off 0.941

Fill changes no slack (``9_eco.odb`` and ``final.odb`` agree to the
picosecond). With sign-off's SPEF in the flow's session, the parasitics alone
account for up to 0.158 ns (functional) and 0.180 ns (shift) of the flow's
advantage at the fast corner. The rest of the session, the libraries and the
corners timed together, moves the other way, by a median of 0.020 ns.

Cause
-----

The flow extracts one set of nominal wires and times both corners on it.
Sign-off scales its capacitance to 0.88 at the fast corner and 1.12 at slow.
At the fast corner the flow therefore sees long data wires slower than
sign-off does, and reads their hold as better. On the earlier layout's worst endpoint the net
after ``rebuffer4592`` carries 0.315 pF in the flow and 0.272 pF in sign-off,
and its data arrives 0.038 ns later in the flow. The endpoints that differ by
more than 0.05 ns are those at the end of long wires: 139 of the 216 sit in
the weight unit's bundle copies and 63 in the normalizer. At the slow corner
the same scaling works the other way, and the flow is pessimistic for nearly
every endpoint.

Margins
-------

================================= =========== ===========
Margin of the timing ECO          Functional  Shift
================================= =========== ===========
Release 1.1 setting               0.05 ns     0.10 ns
Largest difference, ``b56a0cb``   0.116 ns    0.116 ns
Largest difference, ``580f4a1``   0.109 ns    0.109 ns
Release 1.2 ECO                   0.12 ns     0.12 ns
================================= =========== ===========

The fast corner binds in both modes. An endpoint that the stage repairs ends
at the margin, and sign-off then reads the margin less that endpoint's
difference. The ECO's new paths and the repair buffers on them can land in any
part of the distribution, since the largest differences come from long
wires and not from any one kind of path. The margin must therefore cover the
largest difference measured on the layout that the ECO starts from, 0.116 ns,
which rounds up to 0.12 ns in both modes. On that layout the flow's worst hold
is 0.133 ns at the fast corner, so the margin adds no functional repair before
the patch.

For a guarantee, release 1.1's own layouts would have needed the same margin.
On the released layout its 0.05 ns left 93 functional endpoints whose
difference is larger, and its 0.1 ns left two in shift mode. Sign-off still
passed with 0.143 ns because none of those endpoints was near the margin: among
the endpoints with less than 0.3 ns of flow slack at the fast corner, the
largest difference is 0.019 ns (0.055 ns on the earlier layout).

Checks and what stays open
--------------------------

The target was seen to fail on each kind of bad input:

- Given the released layout with the earlier layout's sign-off results, the
  DEF check stopped it (56,043 nets against 55,628, and 398 cells from the
  shift ECO against 493). Read against that sign-off's SPEF anyway, the
  session stopped with ``12018 drivers ... have no parasitics or only some``.
- With a fast SPEF missing, the session stopped with
  ``hold correlation: no parasitics ...``.
- ``make hold-correlation-bad`` cuts sign-off's functional fast facts in the
  middle of a slack line, and the comparison stops with ``cannot read``.

The margins rest on two layouts of the same netlist, and were checked on the
ECO's layout once sign-off had timed it (run ``release-1.2``, ``make
hold-correlation HOLD_LAYOUT=<clean build>/eco/lualaba_vrs/layout
HOLD_SIGNOFF=<clean build>/signoff/lualaba_vrs_eco``, 36 s): over 32,680
functional and 32,762 shift endpoints, the flow reads hold at most 0.116 ns
better than sign-off at fast (0.098 ns at slow), at the same endpoint as on
the released layout, so the ECO's 0.12 ns covers it. That run's lines on the
"measured layout's margin" compare with release 1.1's settings, which the
target reads, not with the ECO's.
