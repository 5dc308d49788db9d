First routed slice
==================

This run takes ``vrs_slice`` from the synthesized netlist of commit
``b341e0a`` through clock tree, routing, fill and GDS, with the layout scripts
of the working tree that follows it. You repeat it with::

   make -o build/vrs_slice/synth.v -o build/lualaba_vrs/synth.v layout-slice
   signoff run signoff/vrs_slice.toml --early build/vrs_slice/layout/6_place.def
   signoff run signoff/vrs_slice.toml --only slack,electrical,clocks

The slice routes with no router violation and meets setup and hold at every
corner. The whole level, floorplan to GDS with the abstract and three timing
models, takes about 20 s on 4 threads.

Results by stage
----------------

Setup is at the slow corner and hold at the fast one, from estimated wires up
to global route and from extracted wires at the end. Area counts cells and the
four SRAMs, without fill. Overflow counts the gcell edges over the capacity
that the global router is given.

================ ========== ========= ========= ========= ===== ======== ========
Stage            WNS (ns)   TNS (ns)  Hold (ns) Overflow  DRC   Cells    Area um2
================ ========== ========= ========= ========= ===== ======== ========
Placement        -0.036     -0.062                              17,796   840,104
Clock tree       0.160      0.000     0.100                     18,534   853,233
Shift mode                            0.100                     18,534   853,233
Global route     0.135      0.000     0.058     0               18,881   855,063
Routed, final    0.085      0.000     0.071               0     18,881   855,063
================ ========== ========= ========= ========= ===== ======== ========

Sign-off's own extraction, run on ``final.def`` with ``--only
slack,electrical,clocks``, gave::

   PASS  slack        42 of 42 items passed, 19 s
   PASS  electrical   19 of 19 items passed, 19 s
   PASS  clocks       10 of 10 items passed, 40 s
   figures: period_ns=7.81 setup_slack_ns=0.38181 hold_slack_ns=0.06194

The early check on ``6_place.def`` passed ``lock``, ``sdc``,
``constrained`` and ``exceptions`` (SIGNOFF PARTIAL).

Clock tree
----------

The tree of ``core_clk`` has 386 buffers for 1,331 registers. At the slow
corner, with the late derate, the registers are clocked 1.23 to 1.38 ns after
the pin (0.14 ns apart), and sign-off reads a latency of 1.29 ns, a skew of
0.12 ns and a clock slew of 53 ps. Each SRAM clock hangs on the ungated leaf that feeds its bank's read
gate, through one or two ``sg13g2_buf_1``, so ports A and B run free as the
RTL has them:

======== ============== ============ ================ =================
Bank     Delay cells    Lead at tree Lead routed (ns) SRAM clock (ns)
======== ============== ============ ================ =================
0        1              0.275        0.322            0.90
1        2              0.223        0.251            1.00
2        2              0.233        0.249            1.00
3        1              0.248        0.296            0.92
======== ============== ============ ================ =================

The routed leads are without derates. With the lead, the read path from
``A_CLK`` to ``rd_data`` has 0.38 ns of slack at the slow corner. Hold at the
SRAM inputs was repaired to a margin of 0.1 ns, and after routing the closest
(``B_DIN``) meets it by 0.07 ns at the fast corner and 0.17 ns at the slow one.

What failed and what changed
----------------------------

The early check on the placed DEF stopped at ``ODB-0421``, because the DEF
named the via rule ``viaTop1Array`` of the kit's technology LEF, and sign-off
reads the flow platform's, which calls it ``viagen56``. The layout now reads
the platform's technology LEF, as sign-off does, and the check passes.

The first SRAM tap climbed from the read registers to the first net with
0.2 ns of lead, which was the output of the read gate. That would have stopped
both SRAM clocks whenever the read gate was closed, port B included. The tap
now lies above the last clock gate of the branch, and delay cells bring the
lead back into 0.2 to 0.3 ns. A cell that would take the lead under 0.2 ns is
taken back, which leaves bank 0 at 0.322 ns after routing, 0.02 ns over the
plan.

The first final report showed a setup slack of 0.455 ns and a hold slack of
-0.533 ns, with no wires at all: the router's timer ignores
``extract_parasitics`` until the SPEF is written and read back. The final stage
now does that. Its setup is 0.3 ns more pessimistic than sign-off's, and its
hold agrees within 0.01 ns.

Sign-off's electrical check failed ``port_buffers`` on 93 inputs that met
logic with no buffer. Placement now runs ``buffer_ports`` before its repair
(206 input and 75 output buffers), and a buffer follows the clock port.

What was not checked
--------------------

DRC, LVS, the antenna deck, the power grid and static IR drop were not run on
this GDS, nor equivalence of ``final.v`` to the RTL. The timing models of the
slice were written from this routed database, one corner a session, and the
top of the same run is described in its own record.
