Sign-off of the revised slice
=============================

The revised slice was run through the whole ``signoff run
signoff/vrs_slice.toml`` twice, on the routed slice described in
``runs/layout-revision.rst`` (RTL of commit ``a7c0f0a``, scripts of
``c069462``). The layout did not change between the runs.

First run
---------

The first run, at commit ``ac9b7d1``, passed 28 checks and failed two::

   FAIL  mutants      1 of 2 items passed, 664 s
         fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 5 set aside)
   FAIL  record       ...
         fail timed_endpoints: 9622, recorded as 8628 (within 173)

The slice was tested through the top's bench, which never sends the inputs
that four of the survivors need. The slice got a bench of its own (see
``runs/bench-revision.rst``). The figures of the recorded first pass no longer
held for the revised RTL, so the second run was made with ``--record``.

Second run
----------

The second run, at commit ``c1401b0`` with ``--record``, gave::

   SIGNOFF PASS vrs_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================== =============================================
Figure                         Value
============================== =============================================
Setup slack, func, slow        +0.372 ns
Hold slack, func, fast         +0.097 ns
Setup slack, shift, slow       +31.597 ns
Clock latency, skew            1.356 ns, 0.136 ns
Static IR drop                 0.046% (limit 1%)
Power, own workload            27.7 mW (SRAMs 12.3 mW)
Die                            2806.08 x 495.18 um, 1.39 mm2 (goal 1.42)
Cells, synthesized and placed  15,882 and 20,166
Utilization                    64.2%
Router violations, DRC         0, 0 (with the kit's extra rules)
Lines, branches                100%, 100%
Mutants, all and control       90% (27 of 30), 85% (17 of 20)
============================== =============================================

The run took about 16 minutes on 8 cores, of which the DRC with the extra
rules took about 8. Power is that of the slice's own workload run, a
pitch-2 traffic pattern written by hand, and comes from a run without cell
delays.
