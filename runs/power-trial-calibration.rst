Trial power calibration on release 1.0
======================================

The trial power run was held to release 1.0's sign-off power check (typical
corner, ``workload`` run), whose top cells draw 75.76 mW. The trial ran on
release 1.0's synthesized top with the build of that release, on the
sources of ``8ecf418``. The first three set-ups missed, each for a cause that
the trial now handles.

With the functional SDC read, the timer did not take the clock pins'
activity from the simulation. It propagated the clock mux's output at the
rate that the mux's unbuffered slew allows, and the annotation on that pin
made no difference::

   u_core_clock_mux.u_cell/X 1.32661e+07 0.500 user slew 103.438782

A register that holds its value then drew 0.36 uW instead of about 5.5 uW.
The trial now defines no clocks, annotates the clock ports like the other
inputs, and assigns the routed trees' mean slews to the clock nets and to
the nets of more than 16 loads.

The RTL run, which names only the registers, left the timer to propagate
the activity through the logic. That gave 12.28 mW of combinational power
against 4.60 mW from a simulation of the netlist, so the trial simulates the
netlist, at about 6 minutes a run.

The plain flip-flops of the synthesized netlist drew 64.13 mW against 51.43
mW at sign-off, yet the elastic buffers' gated entries drew 0.72 mW against
1.62 mW. One register alone, with its data low and its clock at 128 MHz,
gives the cause::

   6.750072e-06 0.000000e+00 4.762565e-10 6.750548e-06 f1   (sg13g2_dfrbpq_1)
   5.488382e-06 0.000000e+00 6.561890e-10 5.489038e-06 f2   (sg13g2_sdfrbpq_1)

The scan twin draws less at its clock pin, and more through its scan data
pin, which follows a neighbour in the chain. The trial now swaps every
flip-flop for its scan twin and chains each clock domain's flip-flops by
name. The gated entries then draw 1.603 mW and a holding register 5.491 uW.

=========================================  ==========  =====  =============  =========
Set-up (mW, before calibration)            Sequential  Clock  Combinational  Top cells
=========================================  ==========  =====  =============  =========
Sign-off, routed                           51.43       16.47  7.86           75.76
RTL run, plain flip-flops                  67.01       16.39  12.28          95.68
Netlist run, plain flip-flops              64.13       16.39  4.60           85.12
Netlist run, scan twins                    50.06       16.39  4.69           71.14
=========================================  ==========  =====  =============  =========

The clock column holds the estimated trees (16.35 mW) and the clock gates
and muxes. The last set-up sets the factors in ``flow/power/calibration.json``:
1.028 for sequential and 1.674 for combinational power. With the plain
flip-flops, doubling the clock slew to 0.09 ns lowered the sequential power
by 1.3%, and a data slew of 0.05 ns in place of 0.138 ns changed nothing, so
the assigned slews are not a large term.

Not checked: the calibration has been compared only with the release it
comes from. Release 1.0 has gates on the lane clocks alone, so the tree
estimate for registers gated on ``core_clk`` has no routed case behind it.
Sign-off reads the flow platform's copy of the typical cell Liberty
(revision 0.1.3) and the trial the kit's (revision 0.1.4); with plain
flip-flops the two gave 64.0 and 64.1 mW of sequential power.
