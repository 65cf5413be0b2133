.. =============================================================================
.. eco_routed.rst
.. Timing repair on the routed database
.. =============================================================================

======================================
Run eco_routed: routed repair stage
======================================

1 Runs
======

flow/eco.tcl repairs the routed database (5_2_route.odb) on extracted parasitics and
routes the changed design again. It was run twelve times on the routed database of run
route_third and twice on that of run route_fourth, with 4 threads, always on copies and
outside the flow (ECO=0 was the default then).

2 Findings
==========

The stage met four faults of OpenROAD and got round three of them:

- extract_parasitics rewrites every wire of the database. The detailed router then
  read the old routing with about 392,000 violations, or stopped on DRT-1010
  (non-orthogonal wire). Extraction now runs in a child session on a copy.
- Buffering on the router's routes fails (RSZ-0074, route found to 1 of 2 pins) on
  more nets at each retry, so setup is repaired by sizing alone, and repair_design
  stops after four attempts with the reason in the report.
- repair_timing after repair_design crashed in sizing three times out of three, and
  once on two threads. On one thread, with repair_design last, it did not crash.
- An incremental detailed route among the old wires stalled at about 272 violations
  (879, 314, 276, then 272 through iteration 8) on route_third. It was not solved.
  The stage now destroys every signal wire and routes the whole block again along
  its guides, which converged.

3 Results
=========

The first run on route_fourth (flow constraints, extracted parasitics) is given below.

.. code-block:: text

   Corner Check            Before        After
   slow   setup_wns        -0.820       -0.051
   slow   setup_tns        -6.140       -0.055
   slow   hold_wns          0.107        0.103
   slow   cap                   1            0
   fast   hold_wns          0.054        0.054
   Cells resized                13
   Nets routed again            39
   DRC violations                0
   Antenna violations            7
   detailed_route           1821 s

The full reroute left seven antenna violations, which the stage did not repair then
and did not count as a failure. It now repairs antennas as the route stage does and
fails on any that remain. The second run, with that repair, on the same database:

.. code-block:: text

   Corner Check            Before        After
   slow   setup_wns        -0.820       -0.053
   slow   setup_tns        -6.140       -0.057
   slow   hold_wns          0.107        0.103
   slow   cap                   1            0
   fast   hold_wns          0.054        0.054
   Cells resized                13
   Nets routed again            39
   repair_design          stopped after 4 attempts on RSZ-0074
   DRC violations                0
   Antenna violations            0
   detailed_route           1562 s

The stage ended with exit status 0, a routed database without DRC or antenna
violations, and the repaired cap miss. The flow constraints time the command register
to the lane words in one cycle, so the setup figures above are not the sign-off mode's.
The repaired database was not put through sign-off and is not the layout of run
route_fourth. On this result the stage became part of the default flow (ECO ?= 1).

4 Open
======

A fault case of the stage (a slowed endpoint, a planted short) was not run.
