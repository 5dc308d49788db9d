Sign-off of the revised top
===========================

The revised top was run through the whole ``signoff run
signoff/lualaba_vrs.toml`` twice, on routed tops described in
``runs/layout-revision.rst``, with the revised slice as its hardened block.

First run
---------

The first run, at commit ``8248335``, on a layout with the RTL of
``a7c0f0a``, passed 29 checks and failed two::

   FAIL  levels       0 of 1 items passed, 0 s
         fail vrs_slice: build/signoff/vrs_slice/report.json says FAIL
   FAIL  record       8 of 17 items passed, 0 s
         fail cell_area_um2: 1.2113e+06, recorded as 9.8412e+05 (within 1.97e+04)
         fail die_area_um2: 8.0008e+06, recorded as 7.6758e+06 (within 1.54e+05)
         ...

The slice's own run had failed on its mutants (see
``runs/signoff-revision-slice.rst``), and the recorded figures were those of
the first full pass, before the revision grew the top by 10,000 cells and
the die to 1.5:1.

Second run
----------

The second run, at commit ``08b3a59`` with ``--record``, after the slice
passed, gave::

   SIGNOFF PASS lualaba_vrs: 30 passed; not applicable: frozen, rebuilt, faults, record

============================== =============================================
Figure                         Value
============================== =============================================
Setup slack, func, slow        +0.846 ns
Hold slack, fast               +0.082 ns
Setup slack, shift, slow       +15.205 ns
Clock latency, skew, port skew 3.107 ns, 0.229 ns, 0.129 ns
Static IR drop                 0.070% (limit 2%), fed at every supply pin
Power, workload run            186.7 mW (slices 111.0 mW)
Die                            3464.16 x 2309.58 um, 8.00 mm2, 1.500:1
                               (goal 8.30 mm2)
Cells, synthesized and placed  53,488 and 66,298; 112,162 logic cells over
                               all levels, as sign-off counts them
Router violations, DRC         0, 0 (main rules; extra rules not run)
Lines, branches                99.8%, 99.8%
Mutants, all and control       96.7%, 95.0%
============================== =============================================

The clocks check holds every ``core_clk`` port register within 300 ps of
their mean, the north band's among them (port skew 0.129 ns). The run took
about 15 minutes on 12 cores. The two mutant survivors are described in
``runs/bench-revision.rst``.
