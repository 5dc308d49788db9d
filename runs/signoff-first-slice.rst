First sign-off of the slice
===========================

Two whole ``signoff run signoff/vrs_slice.toml`` runs were made on the routed
slice. The first failed three checks, and the second, after one layout fix and
one testbench fix, gave ``SIGNOFF PASS vrs_slice: 28 passed``.

First run
---------

The first run (RTL of commit ``ca1efc5``, layout of commit ``11dcd88``)
passed 26 checks and failed ``gatesim``, ``drc`` and ``record``::

   FAIL  drc          3 of 6 items passed, 780 s
         fail rule/NBL.c: 12 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
           at (2082.51, 308.91) in vrs_slice, (1396.59, 308.91) in vrs_slice, (710.66, 308.91) ...
         fail rule/NBL.d: 12 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
         fail rule/NW.b1: 6 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
   FAIL  gatesim      0 of 20 items passed, 335 s
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: vrs_elastic_buffer.sv:209:
           Assertion failed in lualaba_vrs_tb.dut.g_lane[0].u_buffer.no_write_when_full

Every DRC marker lies on a seam between two SRAMs, at x = 710.66, 1396.59
and 2082.51 um. The floorplan had abutted the macros, because the slice came
out small enough to reach 62% utilization without gaps, and the macros' buried
n-layers and wells then stand closer than the kit allows. The floorplan now
keeps the SRAMs at least 4.8 um apart (commit ``973a409``).

The gate-level runs failed in the first cycles, in assertions of the top's
RTL, which these runs simulate around the slice's netlist. Started from
random or all-ones state, the synchronized resets keep their old value until
the first clock edges, and the assertions judged that state. The testbench
now holds the design's assertions off for the first 120 ns, while every reset
is asserted (commit ``b643583``). ``record`` failed only because
``runs/signoff.csv`` had no row yet.

Second run
----------

The second run (commit ``973a409`` with the testbench of ``b643583``) passed
every check and wrote ``runs/signoff.csv``::

   PASS  gatesim      20 of 20 items passed, 330 s
   PASS  drc          3 of 3 items passed, 799 s
   SIGNOFF PASS vrs_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=====================================  ===========  ===========
Figure                                 First run    Second run
=====================================  ===========  ===========
Setup slack, func, slow (ns)           0.382        0.279
Hold slack, func, fast (ns)            0.062        0.057
Setup slack, shift, slow (ns)                       31.50
Clock latency, skew (ns)                            1.358, 0.110
Power on the workload (mW)             19.4         19.7
Static IR drop (% of 1.2 V)            0.093        0.036
Utilization (%)                        63.5         63.7
Router violations                      0            0
DRC markers                            30           0
=====================================  ===========  ===========

The utilization counts cells and macros over the core after the clock tree and
repairs, which add about 1.5 points to the placed 62.1%. Not run at this level:
flat timing with the top, which the slice's own views stand in for at the top.

Third run
---------

The scan stitch stage was changed for the top (a tie net kept the name of a
scan output port), and the slice's layout was rebuilt with it at commit
``75c2098``. A third whole run on that layout gave the same figures and
``SIGNOFF PASS vrs_slice: 28 passed``; it is the run that the top's
``levels`` check reads.
