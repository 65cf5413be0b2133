.. =============================================================================
.. grt_repair_trials.rst
.. Global-route repair with buffering, three trials
.. =============================================================================

=====================================================
Run grt_repair_trials: repair on global-route wires
=====================================================

1 Runs
======

The global-route stage was run three times on one clock-tree database, the first
build with the registered fit-sum decode (commit 43ed015), each time with 8 threads
and the flow constraints. The stage now balances the clock leaves again on
global-route parasitics and repairs setup with buffering but without buffer
removal, which crashed the router in run route_first.

2 Results
=========

The first trial stopped in the leaf balance, before the placer had built its grid:

.. code-block:: text

   balance: round 0, registers from 2.222 to 2.945 ns, 1048 leaf nets before 2.645 ns
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

A detailed_placement of the legal design ahead of the balance cured it. The second
trial ran the repairs outside the router's incremental mode, so the nets of new
buffers had no routes when their parasitics were read. Setup repair then put 45
buf_1 in series on the path from u_fit.u_sums.add_now[2] to a sum register:

.. code-block:: text

   _096948_/Y (sg13g2_nand2b_2)     0.193    4.360
   rebuffer29271/X (sg13g2_buf_1)   0.175    4.535
   ...
   rebuffer29216/X (sg13g2_buf_1)   0.117    9.995
   -0.390   slack (VIOLATED)

The third trial ran the balance and every repair inside ``global_route
-start_incremental``, which routes the changed nets before their parasitics are read.

=============================  ===========  ===========  ===========
Figure at global route         trial 2      trial 3      route_fourth
=============================  ===========  ===========  ===========
setup WNS, flow constraints    -0.35 ns     -0.30 ns     -0.16 ns
setup TNS, flow constraints    -12.62 ns    -6.59 ns     -0.69 ns
hold WNS                       +0.10 ns     +0.09 ns     +0.06 ns
setup buffers inserted         334          279          167
register clock arrivals, slow  2.61-2.92    2.61-2.92    2.48-2.78
=============================  ===========  ===========  ===========

The column route_fourth is the global-route stage of that run, with the carry-select
adders and the held outline (runs/route_fourth.rst).

3 Worst paths by group
======================

The worst func_a slow path of each group is given below for the sign-off layout of
run route_third (extracted) and for trial 3 (global route), from flow/report_paths.tcl.
Launch and capture are the clock arrivals, data runs from the launch clock pin to the
D pin, and span is the half perimeter of each net's pins summed along the path.

.. code-block:: text

   route_third, extracted
   group                   slack   launch  capture     data fanout   span_um
   overrange_to_sums      -1.417    2.593    2.308    8.668      8    3179.5
   command_to_sums        -1.378    2.526    2.306    8.693      8    2939.2
   banks_to_sums          -0.568    2.639    2.308    7.772      8    2365.1
   terms_to_sums          -0.256    2.306    2.306    7.774      8    2588.5
   overrange_to_read      -1.415    2.593    2.267    8.559      8    3230.4
   banks_to_read          -0.259    2.690    2.267    7.305      6    1666.8

   trial 3, global route
   group                   slack   launch  capture     data fanout   span_um
   decode_to_sums         -0.264    2.658    2.371    7.502      8    2680.2
   banks_to_sums           0.193    2.678    2.416    7.095      8    1952.2
   terms_to_sums           0.042    2.733    2.371    7.122      8    2248.3
   command_to_read         3.195    2.689    2.406   11.937      8    4643.2
   banks_to_read           0.062    2.690    2.406    7.037      5    1705.1

The overrange and command paths no longer reach the adders. The command path to the
read data is a two-cycle path, and the remaining depth is the carry chain of each
20-bit adder, which the next build splits (commit acf723b).

4 Not checked
=============

The trials were judged at global route only and were not routed.
