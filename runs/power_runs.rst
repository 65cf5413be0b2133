.. =============================================================================
.. power_runs.rst
.. Runs power_first to power_third, the clock network's power
.. =============================================================================

=========================================================
Runs power_first to power_third: clock-network power
=========================================================

1 Runs
======

Release 1.5 (run grade_seventh) drew 54.01 mW on the func_a workload at 125 MHz and
53.29 mW in func_b, against 50.82 mW and 48.74 mW for release 1.6 (specification,
section 11). The breakdown of grade_seventh (power_grade_seventh.rst and
power_grade_seventh_func_b.rst) lists every ungated register group with the share of
cycles that its load condition is low. It ranked the fit engine's multiplier stages,
factor registers, sum lane and turn copies and sum read registers first, 3.56 mW of
clock pin power on func_a, and found the tree buffers 2.14 mW over route_tenth
(tree_trials.rst, section 2, traces where they grew).

Each trial below names the class that it targets and the figure that judged it. A
gate is judged by the sign-off power of the routed layout, a tree change by the
breakdown's estimate mode after the global-route balance, with the activity of the
power_first layout's workload run, which names every new register and gate. Every
run used 8 threads but leaf_copies, which used 4.

============  ===============================  =======================  ==========================================
Run           Change                           Class targeted           Figure
============  ===============================  =======================  ==========================================
power_first   25 clock gates on the fit        register clock pins      sign-off power 53.42 mW at 125 MHz
              engine's groups (ae4d17f),                                (-0.59 mW): register clock pins -1.99,
              each enable registered beside                             leaf buffers -1.53, tree buffers +2.76,
              its gate; routed repair sizes                             leaf balance +0.50 mW
              weak drivers (42ccef5)
tree_trials   tree buf_16 that drive only      tree buffers             estimate 54.56 to 52.84 mW on
A             register clock pins become                                grade_seventh's placement
              buf_8 (0d61654)
power_second  power_first and tree A, from     tree buffers             estimate 53.81 to 52.49 mW at global
              power_first's placement                                   route (-1.33 mW); stopped in detailed
                                                                        routing for power_third
leaf_copies   power_second, and the gates      tree buffers behind      estimate 52.54 mW at global route
              that open in a third to half     gates                    (+0.05 mW against power_second): the
              of the cycles copied down to                              copies' own power takes what their
              groups of 16 registers                                    subtrees give back; not kept
power_third   power_second and the scan exit   (function)               see section 3
              clear (604ee92), fresh clone,
              empty build folder
============  ===============================  =======================  ==========================================

2 Gates on the fit engine (power_first)
=======================================

The RTL of ae4d17f puts the fit multipliers' sum, carry and product rows, the factor
registers, the sum adders' lane and turn copies and the sum read registers behind 25
new gates, each enable registered a cycle ahead beside its gate (specification,
section 4.5). A fresh clone built it at 8 threads from an empty build folder. At the
tree repair (4_2_repair.odb, placement parasitics, 7.1429 ns) the gating checks of
the new gates read at least +5.3 ns of setup and +0.276 ns of hold, and the worst of
all 109 gates was an existing register-port gate at +0.508 ns. The flow's last figures
after the second routed repair round were +0.127 ns of setup and +0.077 ns of hold at
the grade. The routed repair sized no weak driver, since no path was left under its
0.08 ns margin.

The sign-off run of level tical gave 53.42 mW, 0.59 mW under release 1.5. The
breakdown of the layout against grade_seventh shows where the saving went. Each new
gate carries its own subtree, which the tree builder ends in buf_16 and which runs
whenever the gate is open, about half of the cycles for the multipliers.

==========================  =========  =========
Class                       mW         Change
==========================  =========  =========
register clock pins         9.991      -1.990
clock leaf buffers          3.820      -1.526
clock tree buffers          8.595      +2.762
clock leaf balance buffers  1.568      +0.501
subtree delay buffers       1.373      -0.436
clock gates                 0.340      +0.118
all                         53.420     -0.587
==========================  =========  =========

The same sign-off run failed gatesim in one item: the locked bench's shift run on the
final netlist got no acknowledge for its THETA0 write after the shift. The shift had
left u_regs.port_state with both DONE and TABLE set and a random request pending, and
the port waited for a table access that was never issued. Release 1.5's netlist
passed only because its chain order left those flops at their reset values. Commit
604ee92 clears the port's handshake, the command strobes and the fit engine's sample
valids at the first capture edge after a shift, found by two flops that stay out of
the chains. A copy of the failing netlist with these flops cleared by hand passed the
shift run from seed1 and from all ones.

3 Release layout (power_third)
==============================

Figures follow from the run.
