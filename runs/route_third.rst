.. =============================================================================
.. route_third.rst
.. Third routed layout, rows cut under the SRAMs
.. =============================================================================

==============================================
Run route_third: sign-off layout
==============================================

1 Run
=====

The flow of commit dc8657d ran from the floorplan to the finished database with 8
threads (``make finish``): the rows under the SRAMs cut, and a buffer at every port.
The whole sign-off run followed with ``--record`` (runs/signoff.csv), and the
project's clock report, reset and scan simulations ran on its netlist. The clock-switch
simulation was not run again on this layout; its figures are those of run
route_second.

2 Results
=========

The sign-off run ended as follows:

.. code-block:: text

   SIGNOFF FAIL tical (not signed off): 24 passed; failed: drc, lvs; open: gatesim,
   slack, electrical

DRC and LVS failed only on their pending rows, under which nothing failed any more:
the kit's DRC deck and LVS found the layout clean, and the rows were removed.

The LVS faults at the SRAM edges are gone with the rails through the SRAMs, and every
port has its buffer. The figures below compare the run with route_second.

=============================  ==================  ==================
Figure                         route_second        route_third
=============================  ==================  ==================
setup, func_a slow, internal   -1.635 ns           -1.417 ns
setup endpoints missed         671                 554
scan_in to first register      -6.70 ns            -6.60 ns
hold, worst corner             +0.011 ns           +0.040 ns
insertion delay, slow          2.601 ns            2.771 ns
core skew, slow                0.682 ns            0.619 ns
DRC (Metal1 spacing)           153,457             0
LVS macro edge faults          225,257             0
ports without a buffer         99                  0
=============================  ==================  ==================

3 Remaining misses
==================

Static IR drop was 0.135% and power 57.7 mW. The clock report gave a core skew of
0.619 ns at the slow corner (0.6 ns limit) and insertion up to 2.771 ns.

The worst internal setup path starts at u_fit.overrange_5 at func_a slow. The sine
table's A_DIN and A_ADDR slews reach 1.011 ns against 0.595 ns, and five SRAM outputs
carry up to 70.5 fF against 64 fF; repair judged them on placement estimates. The
testbench's shift run still fails on the routed netlist as in route_second.
