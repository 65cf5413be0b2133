.. =============================================================================
.. clock_steps.rst
.. Clock pin slew and register phase, route_tenth to grade_seventh
.. =============================================================================

===================================================================
Run clock_steps: clock pin slew and register phase of release 1.5
===================================================================

Two clock figures of release 1.5 (layout grade_seventh) are worse than release 1.4's
(layout route_tenth), each within its own limit: the worst register clock pin slew at
the typical corner and the shortest register high phase of the switch simulation. Both
were traced on the final databases with OpenSTA, the typical SPEF for the slew and the
slow SPEF for the phases, the func_a constraints at 8.0 ns and propagated clocks. The
sign-off reports, the clock-phase reports and the switch simulation summaries of both
layouts were read beside them. No change was made or tried.

1 Clock pin slew
================

1.1 Cause
---------

The worst pin moved from the host table clock of the fit engine to the odd sample clock
of the capture unit. In both layouts it sits on a leaf net that a subtree delay buffer
(clk_delay*, an sg13g2_buf_8) drives in place of the leaf's buf_16. The delay step of
the clock repair inserts that buffer at the location of the net's driver, so the buf_8
drives the whole leaf net from there. The sign-off report names the pins:

::

    grade_seventh  144.96 ps (at most 150), u_capture.odd_sample[14]$_DFF_PN0_/CLK; 0 of 6695 pins over
    route_tenth    102.35 ps (at most 150), u_fit.host_wdata[7]$_DFF_PN0_/CLK; 0 of 6131 pins over

On grade_seventh the leaf buffer clkbuf_4_11__f_u_capture.odd_clk and its delay buffer
clk_delay21168 stand at (1455, 618) um, and the leaf's four registers lie 411 to 494 um
away (u_capture.odd_sample[14] at (1070, 509), [17] to [19] near (1280, 366)). On
route_tenth the same leaf is driven by its buf_16 at (1208, 652), beside its registers,
and reaches 36.1 ps. Coordinates are the pin positions of report_net. The two worst nets carry almost the same load, so the step comes
from the wire between the buffer and the far register, as the table below shows.

=========================================  ==========================  ==========================
Figure (typical corner)                    route_tenth                 grade_seventh
=========================================  ==========================  ==========================
worst pin                                  u_fit.host_wdata[7]         u_capture.odd_sample[14]
leaf net                                   clknet_2_1__leaf_u_fit      clknet_4_11__leaf_u_capture
                                           .host_clock                 .odd_clk
driver                                     clk_delay22711, buf_8       clk_delay21168, buf_8
loads                                      6 registers                 4 registers
wire capacitance                           0.141 pF                    0.149 pF
total capacitance                          0.159 pF                    0.160 pF
wire resistance, SPEF segments summed      727 ohm                     835 ohm
distance to the worst pin                  401 um                      494 um
slew at the driver output, rise / fall     93.6 / 80.9 ps              89.7 / 77.9 ps
slew at the worst pin, rise / fall         102.4 / 91.0 ps             145.0 / 138.0 ps
=========================================  ==========================  ==========================

The buf_8 output edge is the same in both layouts, and the wire adds 9 ps on route_tenth
and 55 ps on grade_seventh. The host table clock's leaf is driven by its own buf_16 on
grade_seventh (32.1 ps at u_fit.host_wdata[7]), so the pin that set the old figure no
longer has a delay buffer in front of it.

1.2 Fix
-------

A subtree delay buffer should be placed at the centre of the loads that it takes over
rather than at the driver, or a leaf net whose loads spread over more than about 200 um
should be delayed above its leaf buffer. Either keeps the buf_8 out of a long leaf wire.

1.3 Not checked
---------------

Whether the odd sample registers moved away from their leaf buffer after the tree was
built was not checked, since the database after clock tree synthesis was not read. The
other three registers of the same leaf reach 134.8 to 136.7 ps, so a fix must cover the
whole leaf and not only odd_sample[14].

2 Register phase
================

2.1 Cause
---------

The switch simulation (SDF, slow corner) gives the shortest register high phase as
3.920 ns on grade_seventh and 3.950 ns on route_tenth, with the switch output at
4.030 ns and 4.028 ns high, so the tree takes 110 ps and 78 ps off the high phase. Its summary does not name the register, so the registers were
taken from the static clock-phase report at the slow corner, which ranks the same
phase:

::

    grade_seventh  nominal  max registers high 3.908..4.053  shortest high at u_fit.cos_sin_5[9]
    route_tenth    nominal  max registers high 3.929..4.011  shortest high at u_fit.g_four.index_7[9]

Both are registers behind the fit engine's stage clock gates (u_fit.u_gate_stage_5 and
u_fit.g_four.u_gate_stage_7, each an sg13g2_slgcp_1 driving a buf_16 clone or tree
buffer). The high phase at each stage was taken as the fall arrival less the rise
arrival, with the input at 4.000 ns high. The table below follows u_fit.cos_sin_5[9] on
both layouts, from the switch output to the register.

==================================================  ===============  ===============
Stage, change of the high phase (slow corner)       route_tenth      grade_seventh
==================================================  ===============  ===============
switch output (u_combine), high phase               4.009 ns         4.015 ns
trunk and tree to the leaf buffer                   +10 ps           -4 ps
subtree delay buffers above the gate                +9 ps            -11 ps
leaf buffer above the gate                          +1 ps            -7 ps
clock gate (slgcp_1), output rise / fall slew       -56 ps,          -69 ps,
                                                    283 / 224 ps     382 / 306 ps
buffers behind the gate                             -18 ps           -21 ps
register clock pin, high phase                      3.955 ns         3.903 ns
==================================================  ===============  ===============

The high phase at this register is 52 ps shorter. The trunk and tree take 14 ps of it
(the first trunk buffer's output rises in 131 ps against 97 ps on route_tenth), of
which the switch output gives 6 ps back, and the rest comes from two places. The gate
stage loses 13 ps more because the slgcp_1 at (1172, 782) um drives a buf_16 clone 198 um away
(clk_clone_13 at (993, 801) um) instead of a buffer beside it, so its output rises in
382 ps against 306 ps falling, and the buffer after it switches later on the rising edge.
Above the gate, route_tenth passed through three subtree delay buffers with sharp and
nearly equal edges (rise and fall within 9 ps), each of which widened the high phase a
little, where grade_seventh has a single one (clk_delay18736) driving a heavy net with
207 ps rising and 175 ps falling edges. It and the leaf buffer after it take 18 ps off
the phase, 28 ps less than route_tenth's path above the gate. The same pattern holds
behind u_fit.g_four.u_gate_stage_7 (u_fit.g_four.index_7[9], 3.916 ns on grade_seventh
against 3.925 ns on route_tenth).

2.2 Fix
-------

The fit engine's stage gates should drive a buffer placed beside them, or be sized up
from slgcp_1, since a slow rising edge at a gate output shortens the high phase at
every register behind it. The subtree delay above a gate should keep rise and fall
within some 10 ps, as route_tenth's three delay buffers did.

2.3 Not checked
---------------

The switch simulation's 3.920 ns was not tied to a register pin, because the
simulation reports only the minimum over all pins. The step of 30 ps there against
22 ps in the static figures (3.903 ns and 3.925 ns at the registers named above, without
derate) was not reconciled, and the fast corner was not traced.
