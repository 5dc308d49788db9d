Parasitics for each corner
==========================

The first pass timed both corners with one extraction. For the hand-off
views and the project's own timing, each corner first got its own
extraction with the kit's corner rule files (maximum RC at slow, nominal at
typical, minimum at fast), on the build of commit ``bbc743d``. The top's next
layout, placed and routed on slice timing models made that way, stopped at
global route::

   global route: setup WNS -5.970 ns, TNS -46.645 ns, hold WNS 0.074 ns
   Error: route.tcl, 82 setup misses by more than 0.15 ns at global route

Every failing path ended at a slice input whose setup arc had grown from
3.54 ns to 10.63 ns (``cfg_split[0]``, slow model). The routed slice's total
wire capacitance was 167.9 pF with the flow's calibrated rule set, which
sign-off also uses, and 394.5, 443.8 and 494.2 pF with the kit's minimum,
nominal and maximum sets, which count coupling differently. The corner sets
therefore do not describe the same wires at 2.6 times the capacitance.

Each corner is now extracted with the calibrated set, and its capacitance
and resistance units are scaled by the kit's maximum or minimum over nominal
(1.114 and 1.227 at slow, 0.889 and 0.773 at fast, ``flow/layout/kit.tcl``).
The same slice input then has a 3.86 ns setup arc at slow and 1.28 ns at fast.
Sign-off's own extraction scales capacitance alone, by 1.12 and 0.88, so the
project's timing is a little more pessimistic than sign-off's where
resistance matters: the flat shift hold at fast first read -0.017 ns on
this basis (see ``runs/layout-revision.rst``).
