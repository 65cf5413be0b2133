.. =============================================================================
.. cts_structure.rst
.. Clock tree structure and its balance
.. =============================================================================

=================================================
Runs cts_first to cts_balanced: clock trees
=================================================

1 First tree
============

Run cts_first built the tree with a hand-placed trunk ahead of the tree builder,
on the placed database of the committed flow. The tree builder then skipped both
tap nets:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_conf" already has clock buffer clk_conf_trunk23137. Skipping...
   [WARNING CTS-0105] Net "clk_core" already has clock buffer clk_core_trunk23136. Skipping...

The trunk therefore goes in after the tree, on the wire from each switch to its
tree root. The next run showed the switch itself at the centre of the core: the
placer had drawn its gates to the middle of their 5,600 sinks, so the wires from
the clock pins and between the two gates cost 1.36 ns of the slow corner's clock
path (budget 0.50 ns for pin and switch).

.. code-block:: text

   0.239    0.239 ^ clk_smp_a (in)
   0.589    0.828 v u_clocks.u_core_switch.u_gate_0/Y (sg13g2_nand2_2)
   0.530    1.358 ^ u_clocks.u_core_switch.root.u_combine/Y (sg13g2_nand3_1)

The floorplan now fixes the gates of both switches beside the clock pins in the
southwest corner, and the pin order on the south edge puts clk_cfg beside clk_test.
Pin to switch output then took 0.35 ns.

2 Tree depth and balance
========================

With -distance_between_buffers 150 the register tree was 11 to 12 levels deep and
the mean register arrival 3.26 ns. At 300 it was 6 to 7 levels, and without the
option 4 to 5 levels. The NAND gate of the switch drove the first 400 um of trunk
wire in 0.31 ns, so the first trunk buffer now stands beside the switch.

The tree builder balances the register tree and the trees behind the 63 clock
gates only coarsely. The registers of one tree arrived from 1.97 to 2.95 ns, and the
clock report (scripts/clock_report.tcl) gave 0.743 ns of core skew at the slow
corner. The cts stage now delays each early leaf's registers behind a buffer until
all registers of both trees lie in a 0.45 ns window. A first version inserted the
buffer on the whole leaf net, which also delayed the tree below nets that feed both
registers and buffers, and the latest arrival rose from 3.10 to 4.44 ns in eight
rounds. The buffers now take only the early registers' clock pins.

The figures below are the slow corner's register arrivals with placement estimates
in the flow constraints (clk_smp_a for the core tree, clk_cfg for the configuration
tree), from the stage's own log.

========================  =========  ========  =======  ===================
Run                       Core mean  Earliest  Latest   Levels, core
========================  =========  ========  =======  ===================
cts_first (distance 150)  3.26 ns    n/a       n/a      11 to 12
cts_distance_300          2.75 ns    2.10 ns   3.10 ns  6 to 7
cts_no_distance           2.76 ns    2.12 ns   3.07 ns  4 to 5
cts_balanced              2.58 ns    2.44 ns   2.89 ns  4 to 5, one balance
========================  =========  ========  =======  ===================

3 Not checked
=============

These figures rest on placement estimates. The routed figures are in the clock
report of the final database (runs/README.rst).
