.. =============================================================================
.. closure_burndown.rst
.. Violation classes of the routed block, cause, fix and figures
.. =============================================================================

======================
Closure burn-down
======================

1 Classes
=========

Each class that the sign-off run of route_third left open is listed below with its
cause, the fix and the figure before and after. Before is run route_third, after is
run route_sixth, with runs route_fourth and route_fifth named where they decided the
fix. Records:
route_third.rst, grt_repair_trials.rst, pdn_metal5_core.rst,
switch_phase_attempts.rst, route_fourth.rst, eco_routed.rst, route_fifth.rst and
route_sixth.rst.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 15 15

   * - Class
     - Cause
     - Fix
     - Before
     - After
   * - setup, func_a slow
     - The add enable of the sum banks left u_fit.overrange_5 through three gates before it fanned out to every bank; the host lane shared the adders' bank mux; each 20-bit sum half and the derivative taps were long carry chains; registers behind the bank gates were clocked 0.33 ns before their launch registers on placement-balanced trees; repair outside the incremental router strung buf_1 chains.
     - Add, lane and bank enables registered a cycle ahead; own host read mux; carry-select adders and carry-save taps; register read and lane words as two-cycle paths after a decode state; leaves balanced again at global route; repair inside the incremental router. After route_fourth: the selected sum held beside the banks with its carry taken before the register, and the routed repair stage in the flow. After route_fifth: lane, turn and read selects registered in copies per 8-bit slice, a second global-route repair after the antennas, and routed repair to 0.08 ns.
     - -1.417 ns, 546 endpoints
     - +0.114 ns; route_fifth -0.039 ns, 5 endpoints (a lane register's six-level buffer tree into the sum banks); route_fourth -0.347 ns, 10 endpoints; global route -0.07 ns (flow constraints) before detailed routing, from -0.33 ns in route_fifth
   * - scan_in in func_a and func_b
     - The functional constraints timed scan_in as a clk_test input with 10 ns outside, against the 8 ns crossing bound.
     - scan_in bounded like the resets in the functional modes (set_max_delay 8 ns, no hold), shift timing unchanged.
     - -6.60 ns, 8 endpoints
     - met
   * - core skew
     - Leaf balance judged on placement estimates; the fanout split added a level after the balance.
     - Tree buffers copied instead of split, before the balance; balance again on global-route parasitics.
     - 0.619 ns
     - 0.367 ns (make clock-report, slow, every mode); route_fifth 0.328 ns, route_fourth 0.407 ns
   * - stage budget
     - A 1.66 mm trunk of five buf_16 and four levels behind the bank gates.
     - Budget restated in the specification (section 7.1) to the 3.0 ns total.
     - trunk 0.603 ns, tree 1.640 ns
     - trunk 0.610 ns (0.75), tree and leaf 1.905 ns (1.90, 5 ps over), total 2.777 ns (func_a slow); route_fifth 0.603, 1.822 and 2.653 ns
   * - SRAM pin slew and load
     - Long wires at the macro pins, repaired on placement estimates.
     - A buffer at every switching SRAM input and behind every used A_DOUT; repair at global route with 20% slew and load margins.
     - 1.011 ns slew, 70.5 fF
     - none over
   * - capacitance, other
     - One repair buffer on a long net (route_fourth); a register on a long net, which the routed repair's mend found but looked up without the escaped name (route_fifth, build b); a register whose net took the repair's own hold buffers, judged on placement estimates (route_sixth, build a, 309.8 fF).
     - Mend of the routed repair takes the misses on extracted wires and the escaped name; a second repair round on the first round's extracted wires.
     - none
     - none; route_fourth 307.7 fF against 300 fF
   * - clock pin slew, typical
     - Balance buf_4 placed at the centre of early pins up to 700 um apart on one leaf net.
     - Early pins grouped within 80 um, a buffer each; clock drivers over 0.2 ns slew at slow take the next buffer size.
     - within 150 ps
     - within 150 ps; route_fourth 161.5 ps, 14 pins
   * - gatesim test=shift
     - Scan flops drive reg_rdata and cor_data directly while scan_en shifts.
     - reg_ack, reg_rdata and reg_irq held low while scan_en is high; then cor_data, cor_ovr and cor_valid as well; the bench's scan_out check, which contradicted the interface document, now applies while scan_en is low only.
     - fails on reg_rdata
     - passes (route_fifth and route_sixth release runs); route_fourth fails on cor_data
   * - Metal5 core stripes
     - Metal1 and Metal5 run the same way, so a rail under a stripe lost its via stack and pdngen reported it as an unrepaired channel (PDN-0179).
     - Stripes on rails of their own net, joined by split via stacks.
     - Metal5 over the SRAMs only
     - over the whole core, DRC and LVS clean
   * - static IR drop
     - The sources were not read by the sign-off configuration, which then fed the whole TopMetal1 stripes.
     - The generated feed points are included in signoff/tical.toml.
     - 0.135% (whole stripes)
     - 0.096% VDD, 0.116% VSS (feed points only); route_fifth 0.117% and 0.122%
   * - die area
     - The floorplan sized the die from the synthesized area of each run.
     - Outline held at the RTL freeze.
     - 2,644,104 um2 in a trial build
     - 2,583,276 um2
   * - clock-switch phase
     - Duty distortion of the NAND3 and the trunk against the clock gates and balance cells.
     - Three trims tried, none reaches 4.0 ns.
     - 3.897 ns (SDF slow, 3 switches)
     - route_fifth 3.904 ns switch output, 3.877 ns registers (SDF slow, 100 switches each way); route_sixth static 3.914 and 3.886 ns; route_seventh in section 2
   * - routed repair stage
     - Incremental detailed routing among the old wires stalls; buffering on router routes fails (RSZ-0074).
     - Sizing only, extraction in a child session, full reroute along the guides; setup and hold repaired to 0.08 ns, and a second round when a slew or load miss is left.
     - crashes
     - runs in the flow: setup -0.123 to +0.111 ns, loads 1 to 0 over two rounds (route_sixth); route_fifth -0.446 to -0.039 ns
   * - hold
     - none
     - hold margin 0.10 ns kept
     - +0.040 ns
     - +0.040 ns (shift fast); route_fifth +0.050 ns, route_fourth +0.033 ns

2 Release 1.1
=============

A reading of release 1.0 found the classes below. Before is run route_sixth, after is
run route_seventh (runs/route_seventh.rst).

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 15 15

   * - Class
     - Cause
     - Fix
     - Before
     - After
   * - skew over every sink
     - The clock report let an SRAM clock pin raise only the late end of the skew, and the tree builder hung the SRAMs beside the clock gates, ahead of the registers.
     - Every sink counts at both ends; each SRAM clock pin gets a buf_2 chain in the clock-tree stage and is held at the early end of the window.
     - 1.336 ns (slow, counted over every sink)
     - 0.433 ns slow, 0.284 ns typical, 0.169 ns fast
   * - clock-switch phase
     - Duty distortion of the NAND3 and the trunk against the clock gates and balance cells; the best trims were not in the flow.
     - buf_2 balance cells, buf_4 as the first core trunk stage and as the register tree root, in the clock-tree stage.
     - SDF slow 3.903, 3.882 and 3.833 ns (switch output, registers, SRAMs)
     - SDF slow 3.972, 3.941 and 3.946 ns; static 3.988 and 3.920 ns; open
   * - switch simulation coverage
     - The switch bench never opened the clock gates, so 3,633 register clock pins saw no phase.
     - Register writes, a capture and a sweep after every core reset open every gate.
     - 2,269 of 5,902 pins
     - 5,902 of 5,902 pins, 5,123 inside a switch window
   * - func_b power
     - No run swept at rate B.
     - test=stream_sweep_b sweeps all four records at rate B; power counted over the sweep.
     - 39.88 mW (stream only)
     - 58.18 mW
   * - own checks in make signoff
     - The content stamps' parallel sub-makes shared one temporary file name.
     - A temporary file per shell.
     - clock-report failed on a missing stamp file
     - fails only on the listed phase items

