.. =============================================================================
.. switch_phase_attempts.rst
.. clk_core duty distortion, three trims on the routed tree
.. =============================================================================

===================================================
Run switch_phase_attempts: clk_core duty distortion
===================================================

1 Cause
=======

clk_smp_a enters with 4.000 ns phases, and the path to the registers stretches the
high phase and shortens the low one. The distortion D is taken here as the high phase
less half the period, from the static rise and fall arrivals (scripts/clock_phase.tcl),
so a positive D is a short low phase. The exit criterion asks for no phase under
4.0 ns in func_a, which holds only with D exactly zero at every register.

The static stage-by-stage arrivals on the routed database (SPEF, func_a) show where D
comes from. The NAND3 of the switch pulls down through three series transistors and
drives the first trunk buf_16 with a slow edge, and the clock gates and the leaf
balance chains pull the other way, as the table below gives for two register paths.

==================================================  ===========  ===========
Stage (change of D along the path)                  slow (ps)    fast (ps)
==================================================  ===========  ===========
switch, u_gate_0 (nand2_2) and u_combine (nand3_1)  +81          +42
first trunk buf_16, driven by the NAND3             +55          +23
each further trunk or tree buf_16                   +1 to +7     +1 to +4
clock gate (sg13g2_slgcp_1)                         -39          -18
each balance buf_4 driving one buf_4                -24 to -28   -9 to -11
==================================================  ===========  ===========

The registers outside the clock gates therefore reach D = +179 ps at the slow corner
and those behind a gate and four balance cells +25 ps. No single correction at the
switch can bring both groups to zero, and the slow and fast corners scale each stage
by different ratios (1.9 for the NAND3, 2.4 for the first trunk buffer, 2.6 for a
balance buf_4).

2 Runs
======

Every attempt edited a copy of the routed database of run route_third in OpenROAD
(master swaps, or a new instance in place of an old one), estimated the parasitics
from placement and measured func_a and func_b at the slow and fast corners with
scripts/clock_phase.tcl, one mode and corner per session, with the constraints that
cut the enable arcs of the selected switch inputs. The baseline was measured the same
way, so the table compares like with like. On the baseline the placement estimate
differs from the extracted SPEF by at most 4 ps (func_a slow with SPEF: +81 ps at the
switch output, +25 to +179 ps at the registers). No attempt was routed or extracted,
and the clock report (skew and insertion) was not run on the edited copies.

2.1 Attempt a, matched inverting stages
---------------------------------------

The first four trunk buf_16 were replaced by inv_16 in place, giving two inverter
pairs with equal cells and short equal wires, in the hope that the rise and fall
delays of each pair cancel. The switch's nand2_2 gates were also tried as nand2_1 on
their own.

D grew to +293 ps at the slow corner. An inverter pair cancels only when both
inverters see the same input edge and the same load. The first inverter is driven by
the NAND3's slow falling edge, and an inv_16 then holds its output low longer than a
buf_16 does, so the pair adds to the NAND3's distortion. The smaller switch gates
moved D by 7 ps at most.

2.2 Attempt b, tree stages that cancel
--------------------------------------

The tree was sized per level against its own D: the 1,625 balance buf_4 of clk_core
became buf_2, which shorten the high phase less per stage, and the root of the
register tree outside the gates (``clkbuf_regs_1_``, net clk_core_regs) became a buf_4,
which takes about 40 ps (slow) off that tree against the gated trees. The spread of
D over the registers fell from 157 ps to 64 ps at the slow corner and from 53 ps to
23 ps at the fast corner, but the whole range stayed above zero (+92 to +156 ps), as
the switch and trunk were left as they were.

2.3 Attempt c, correction where the switch meets the trunk
----------------------------------------------------------

The first trunk buffer (clk_core_trunk24190) was made a buf_4. The NAND3 then drives
a much smaller input, D at the switch output falls from +83 to +9 ps, and the buf_4's
output edge into the second buf_16 removes most of the trunk's own +55 ps. The register
range moved down as a whole, from +21..+178 to -134..+24 ps at the slow corner, so the
short phase became the high phase behind the gates and balance chains.

2.4 Attempts b and c together
-----------------------------

With both trims the register range is -63..+2 ps at the slow corner and -22..+1 ps at
the fast corner, the best figure found. The clock-tree stage (flow/cts.tcl) has built
these trims into the tree since release 1.1 (runs/route_seventh.rst).
The range now sits below zero, and the next steps that the library offers overshoot:
a buf_8 as the first trunk stage moves every register by about +85 ps (slow), a buf_4
as the second by about -45 ps, and the register tree root at buf_8 or buf_16 raises
only the registers outside the gates.

3 Results
=========

The table gives D at the switch output and its range over the 5,585 register clock
pins of clk_core, in ps, from late arrivals with the mode's derates.

======  ======  ==============  ================  ===============  ==============  =============
Mode    Corner  Baseline        a                 b                c               b and c
======  ======  ==============  ================  ===============  ==============  =============
func_a  slow    +83, +21..+178  +219, +136..+293  +83, +92..+156   +9, -134..+24   +9, -63..+2
func_a  fast    +41, +19..+72   +106, +70..+122   +41, +46..+69    +4, -49..+3     +4, -22..+1
func_b  slow    +91, +30..+187  +227, +144..+301  +91, +101..+165  +17, -123..+34  +17, -52..+13
func_b  fast    +45, +24..+76   +110, +74..+126   +45, +50..+74    +8, -45..+8     +8, -18..+5
======  ======  ==============  ================  ===============  ==============  =============

In func_a the shortest phase follows from the largest magnitude of D. The table below
lists it at the switch output and at the registers.

======  ===============  ===============  ===============  ===============  ===============
Corner  Baseline         a                b                c                b and c
======  ===============  ===============  ===============  ===============  ===============
slow    3.917 / 3.822    3.781 / 3.707    3.917 / 3.844    3.991 / 3.866    3.991 / 3.937
fast    3.959 / 3.928    3.894 / 3.878    3.959 / 3.931    3.996 / 3.951    3.996 / 3.978
======  ===============  ===============  ===============  ===============  ===============

func_b has 5.0 ns half periods and passes in every case. No attempt reaches 4.0 ns in
func_a. With b and c the register rise arrivals span 2.654 to 3.010 ns at the slow
corner against 2.681 to 3.007 ns before, and 1.271 to 1.755 ns at the fast corner
against 1.308 to 1.779 ns (placement estimates), so their spread grows by 30 ps and
13 ps.

4 Simulation
============

The SDF netlist simulation (make switch-sim, two shards per corner, 100 switches each
way and 40 core resets per corner) ran on the routed netlist with SDF written from
the routed database and its SPEF. The b and c trims were simulated for four switches
each way only, on a netlist and SDF written from the edited copy with placement
parasitics. That netlist left out the antenna cells while its SDF kept their wires,
so the simulator reported 190 SDF errors on antenna pins, and the run counts only as a
check of the static figures. Both SDF files were written without constraints, as the
flow writes them, so the switch gates carry the slew of their enable inputs as well.
The table gives the shortest phase in steady rate A, with the static baseline from
SPEF and the static b and c figures from placement estimates.

========================  ============  ===============  ============  ===============
Run                       slow, root    slow, registers  fast, root    fast, registers
========================  ============  ===============  ============  ===============
baseline, SDF simulation  3.906 (low)   3.814 (low)      3.955 (low)   3.906 (low)
baseline, static          3.919 (low)   3.821 (low)      3.958 (low)   3.912 (low)
b and c, SDF simulation   3.972 (low)   3.978 (low)      3.988 (low)   3.989 (high)
b and c, static           3.991 (low)   3.937 (high)     3.996 (low)   3.978 (high)
========================  ============  ===============  ============  ===============

The simulation sees a phase only where the clock runs. A zero-delay run of 50 switches
each way with the seed of the first shard clocked 1,949 of the 5,585 register clock
pins, the same as a run of one switch, so the other 3,636 sit behind clock gates that
the testbench never opens. The shortest static high phases with b and c are at
registers behind clock gates and balance chains, which the simulation most likely
never clocked, so the two disagree there. The switch output is 13 to 19 ps
worse in the simulation at the slow corner, from the enable slew in the SDF.

5 Limits
========

Both phases of at least 4.0 ns from a 50% input need D exactly zero, at both corners,
at every register. What is left after b and c is the spread inside the gated trees
(about 55 ps at the slow corner), which comes from the number of balance cells on
each path, and the difference in scaling between the corners, which no fixed choice
of cells removes. A trim per balance chain would narrow the spread further but not to
zero, and every change of a cell's size also moves that branch's insertion delay and
the skew the balance step set. The criterion needs a tolerance on the phase, or on the
duty cycle at the pin, to be met by any tree of this kind.

6 Not done
==========

The edited databases were not routed or extracted, and the skew, hold and setup
figures after the trims were not checked here. The trims were not in the flow until
release 1.1.
The global-route stage balances the leaves again with buf_4, which the script does not
see when it is sourced at the end of the clock-tree stage, so the balance cells added
there keep their larger shortening of the high phase. The typical corner was not
measured, because the shared library setup has no typical view.
