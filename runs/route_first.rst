.. =============================================================================
.. route_first.rst
.. First routed layout and its sign-off run
.. =============================================================================

==============================================
Run route_first: first routed layout
==============================================

1 Run
=====

The committed flow at commit b1cd538, with the later stage fixes below, ran from the
floorplan to the finished database with 8 threads (``make finish ECO=0``). The whole
sign-off run (``signoff run signoff/tical.toml -j 8``) then read it, and the
project's own scripts ran on its netlist and parasitics.

2 Tool faults met on the way
============================

Four faults of the tools stopped stages, each fixed or avoided as listed.

=================================================  ===========================================================
Fault                                              Fix
=================================================  ===========================================================
GRT-0228, edge usage 65498, in incremental         repair runs outside the incremental router, in the stock
global route around the repair                     flow's order
signal 11 in grt::GlobalRouter::removeNet when     no rebuffer chain is removed after global route; setup
a rebuffer chain is removed after global route     is repaired there by sizing only
DRT-0509, -bottom_routing_layer is deprecated      the layers come from set_routing_layers
signal 11 in grt::GlobalRouter::addDirtyNet, and   open: the routed repair stage (flow/eco.tcl) does not run,
RSZ-0074, in the routed repair                     and the flow finishes the routed database without it
=================================================  ===========================================================

The routed repair was tried three ways: repairs inside the incremental router
(RSZ-0074: the resizer estimates changed nets from incomplete global routes), repairs
before it (signal 11 in the router's callback from swapMaster), and with the router's
layer settings deferred (signal 11 from a pin swap). It stays in the flow as a stage
behind ECO=1.

3 Results
=========

The global route had no overflow (Metal2 48.8%, Metal3 49.7%, Metal4 13.6%, Metal5
18.5% usage). Detailed routing ended with 0 violations and 0 antenna violations
after one round of antenna repair. The sign-off run ended as follows:

.. code-block:: text

   SIGNOFF FAIL tical (not signed off): 18 passed; failed: gatesim, crossings, grid,
   power, ir, drc, lvs, parasitics, slack, clocks, electrical, record

The causes found are listed below with the change that followed for the next run.

=====================================  ================================================  ==========================================
Check                                  Cause                                             Change
=====================================  ================================================  ==========================================
drc M1.b, M1.e (153,457); lvs macro    Metal1 follow-pin rails ran up to the SRAM        5 um halo of the SRAM grid on the core
edges (225,257)                        edges and touched their own Metal1                grid
gatesim, power, ir                     scan_out showed the last register in function     scan_out is gated by scan_en
                                       mode, where the RTL ties it low
grid                                   trunk buffers were held dont_touch before         supplies joined before the hold
                                       global_connect
slack setup (func)                     scan_in to the first scan data pin timed in       false path from scan_in in func_a and
                                       function mode                                     func_b (scan_en held low)
slack hold (shift), -1.97 ns           scan_in to the configuration chain was timed      flow constraints time scan_in against
                                       against the core clock only                       clk_cfg too
slack hold (func), -0.06 ns            scan links between neighbours                     hold margin 0.05 to 0.10 ns
slack setup (func_a slow), 730         accumulate and readback paths, clock skew         open
endpoints
clocks slew, 27 pins 251 ps            balance buffers of sg13g2_buf_2                   sg13g2_buf_4
electrical fanout 16                   root buffers of gated trees                       split into groups of eight
crossings                              an entry named crossings that an earlier          entry narrowed
                                       entry took
parasitics, net _34091_                one net partly routed                             open
=====================================  ================================================  ==========================================

The clock report on this layout (extracted, slow corner) gave an insertion delay of
2.601 ns at most and a core skew of 0.697 ns; the placement estimate at the tree stage
had been 2.44 to 2.89 ns. The balance window fell from 0.45 to 0.30 ns for that
reason. At the fast corner the core skew was 0.305 ns.
