.. =============================================================================
.. power_recovery.rst
.. Where the func_a workload power goes, and what the clock-tree stage changed
.. =============================================================================

=======================================================
Power recovery of release 1.2: where the power goes
=======================================================

1 Method
========

``make power-breakdown`` runs scripts/power_breakdown.tcl in OpenROAD's OpenSTA on the
routed database and its typical parasitics (flow/extract.tcl), at the typical corner,
with the per-pin activity that the sign-off run writes for its power check (func_a,
test=workload, 362,670 ns, every one of 194,219 pins annotated; the power check of
the sign-off configuration uses the same window and corner). It writes the power of
every instance, then holds every register and SRAM pin but the clock still and takes
their power again, which gives the clock pin's own share (an SRAM held deselected:
its idle clock power, counted for the share of cycles in which it is not selected).
scripts/power_table.py sorts the instances into classes; a combinational cell, buffer
or inverter belongs to the unit whose registers, SRAM inputs or output ports it
reaches forward through logic. The SRAM views are read with their clock-to-output arc
as combinational, as OpenSTA otherwise gives the 1,009 pins on the SRAM output nets no
workload activity (the arc carries no power).

``make power-breakdown-fault`` drops every register pin from the activity table, and
the breakdown then stops, as it must (on route_seventh: 36,093 of 194,219 pins without
workload activity).

On the layout of run route_seventh the table gives 62.056 mW, the sign-off figure
(62.0553 mW, runs/signoff.csv) to within 0.001 mW: the same timer, parasitics,
activity and loads. The table is runs/power_route_seventh.rst; the class totals are
in runs/power_route_seventh.tsv.

2 Where the power goes
======================

=======================================  =======  =========  ======================================
Class (run route_seventh)                mW       share      cells
=======================================  =======  =========  ======================================
clock network, all                       35.60    57.4 %
- leaf balance buffers                   8.58     13.8 %     5,131 buf_2
- leaf (cluster) buffers                 8.37     13.5 %     676 buf_16, internal power 7.18 mW
- tree buffers                           5.55     8.9 %      904, all buf_16 but the register root
- dummy loads of the tree builder        1.21     2.0 %      633 buffers and inverters, no load
- SRAM clock delay buffers               0.30     0.5 %      90 buf_2
- clock gates, trunks, switches          0.32     0.5 %      62 gates, 12 trunk cells, 15 cells
- register clock pins                    10.90    17.6 %     6,019 registers
- SRAM clock pins while idle             0.36     0.6 %      10 SRAMs
registers, data side                     9.99     16.1 %     u_correct 5.59 mW
combinational logic                      9.65     15.6 %     u_correct 6.55, multipliers 1.78 mW
buffers and inverters                    4.24     6.8 %      repair buffers 2.70 (6,702), synthesis
                                                             inverters 0.92 (4,190), hold 0.62 (2,209)
SRAM accesses                            2.57     4.1 %      tables 0.65 each, records 0.16 each
leakage (in the rows above)              0.016
=======================================  =======  =========  ======================================

The clock network draws more than half of the power, and 23.7 mW of it in buffers
that the function does not need in that number:

- **Leaf balance.** The tree builder makes one tree for the 2,269 registers outside the
  clock gates and one behind each of the 62 gates, and leaves them up to 1.0 ns apart
  (the register tree early). The leaf balance of 1.1 put a buf_2 in front of each early
  leaf cluster, one a round: the registers outside the gates sat behind 3 to 5 of them
  in series, and those behind gates behind 1 to 5 (scripts run on the routed database:
  381 registers with none, 704 with one, 1,304 with two, 839 with three, 1,126 with four,
  1,587 with five, 78 with six to eight).
- **Leaf buffers.** The tree builder drove every cluster of up to eight registers from
  a buf_16 (its characterisation buffer), 20 uW each on the register tree, almost all
  of it the cell's internal power (0.08 pJ a transition).
- **Dummy loads.** 633 cells that the tree builder adds to even the load of its branches.

Clock gates (table in runs/power_route_seventh.rst): 3,682 of 6,019 registers (61.2 %)
sit behind 62 clock gates; 2,337 have none. The fit stages' gates are open 18.1 % of the
cycles, the sum banks' 4.5 %, the capture's 2.3 to 4.5 %, the correction coefficient
gates and the lane registers' gates under 0.01 %. A register outside a gate draws
4.4 uW at its clock pin; behind a gate 0.1 to 0.8 uW.

SRAM enables: the records are selected in 3.4 % of the time (write enable high 4.5 %),
the sine and cosine tables in 36.7 %.
The enables are raised only for an access (read from rtl/tical_capture.sv, the record
enables, and rtl/tical_fit.sv, the table enables), so chip select and write enable are
already limited to real accesses. The SRAMs draw 2.57 mW on accesses and 0.36 mW on
their clock pins while idle.

3 What a fix could save, and its cost
=====================================

=================================  ==========  ==============================================================
Class                              could save  cost in timing, area and phase
=================================  ==========  ==============================================================
leaf balance buffers               6 to 7 mW   Delay a whole early subtree at its root with one buffer
                                               instead of each leaf cluster; a few hundred buffers instead of
                                               5,131. Skew is set by the same windows. Area: 4.0 um2 a buf_2
                                               saved. Phase: each stage shifts the duty by 1 to 8 ps.
leaf buffers                       3 to 4 mW   buf_8 leaves: half the internal power, rise and fall as even
                                               as buf_16 (within 8 ps at the slow corner), 20 ps more delay;
                                               buf_4 would save a quarter more but delays the rising edge
                                               25 ps more than the falling one, which shortens the high phase
                                               that is already under 4.0 ns.
dummy loads                        1.2 mW      none in timing once the balance works on arrivals; less area.

buffers with one load              1 to 2 mW   a tree buffer left driving a single buffer a few micrometres
                                               away is a buf_16 or buf_8 where a buf_2 does.
tree buffers (upper levels)        about 1 mW  buf_8 in place of buf_16 on the upper levels: 0.2 ns more
                                               insertion delay, against 2.82 of the 3.0 ns limit. Not taken.
SRAM clock delay                   0.1 mW      a later tap; the subtree balance takes part of the delay.
register clock pins, ungated       2.5 mW      gate the 328 multiplier registers (fit stages open 18 %) and
                                               the 319 select copies of the sum adders: an RTL change on the
                                               worst func_a path (+0.027 ns). Not taken in this release.
SRAM idle clock                    0.36 mW     a clock gate per SRAM: ten more gated trees with their own
                                               skew and hold work. Not taken.
correction path                    none        u_correct works on every sample; its registers and logic
                                               (12.1 mW) load new data each cycle.
hold buffers                       0.6 mW      2,209 delay cells; they follow the clock arrivals and are
                                               rebuilt by the repair on the new tree.
repair buffers                     (2.7 mW)    fanout and slew repair of placement (5,150 buf_1); not judged
                                               here.
=================================  ==========  ==============================================================

4 Fixes taken
=============

All went into one run, route_eighth (commit c83cd41), from the placement of
route_seventh, which the flow rebuilt byte for byte since no input of the stages up to
placement changed in content.

=========================================  ==================================================
Change                                     Where
=========================================  ==================================================
subtree balance: an early subtree is       flow/tical_repair.tcl (tical_balance_subtrees),
delayed at its root by one buf_8, from     called by flow/cts.tcl before the SRAM delay and
the top of each tree down, before the      the leaf balance, and by flow/route_global.tcl
SRAM delay and the leaf balance take the   before its leaf balance
rest
buf_8 leaf cluster drivers                 flow/cts.tcl (-sink_clustering_buffer)
no dummy loads                             flow/cts.tcl (-dont_use_dummy_load)
a tree or delay buffer that drives one     flow/tical_repair.tcl (tical_clock_downsize), at
buffer within 30 um becomes a buf_2        the end of flow/cts.tcl and after the last repair
                                           of flow/route_global.tcl
=========================================  ==================================================

Not taken: RTL gating of the multiplier and select-copy registers, buf_8 on the upper
tree levels, an SRAM clock gate (section 3 gives the reasons). No RTL changed, so the
freeze table of the README has no new row.

Trials from the placement of route_seventh to the end of global route (6 threads,
scripts/power_breakdown.tcl with TICAL_POWER_ESTIMATE=1: placement parasitics, and the
workload activity of route_seventh propagated to the cells that it does not name).
The estimate of route_seventh's own global-route database is 62.48 mW.

=====  ===========================================  ========  ========  ============  ============
Trial  Change over the one before                   Balance   Estimate  Setup at      Hold at
                                                    cells     (mW)      global route  global route
=====  ===========================================  ========  ========  ============  ============
1.1    (route_seventh)                              5,131     62.48     +0.04 ns      +0.10 ns
t1     subtree balance (need 0.10 ns), buf_8        1,061     not run   +0.04 ns      +0.10 ns
       leaves
t2     no dummy loads                               1,059     53.06     +0.03 ns      +0.10 ns
t3     subtree need 0.05 ns                         584       52.27     -0.04 ns      +0.10 ns
t4     single-load buffers to buf_2                 521       50.25     -0.01 ns      +0.08 ns
=====  ===========================================  ========  ========  ============  ============

The first form of the single-load step ran inside the global-route stage's repair and
stopped it with EST-0104 (inconsistent parasitics state) in repair_design, both with
dbInst::swapMaster and with replace_cell; a test on the same database showed that
estimate_parasitics passes after replace_cell but the next repair_design fails. The
step therefore runs after the stage's last repair.

5 Results
=========

Two runs from fresh clones, both at 6 threads: route_eighth (c83cd41, the form above)
and route_ninth (2167e39), which keeps the global-route balance to the end of that
stage, keeps the register tree's root a buf_4, and gives the routed repair a second
round on its margins (runs/route_eighth.rst, section 6, gives the causes). Release 1.2
is the layout of route_ninth.

Power by class group, func_a workload, typical corner, on each layout's own sign-off
activity (make power-breakdown; the sign-off figure equals the table's total in each
run). The tables by class are runs/power_route_eighth.rst and runs/power_route_ninth.rst.

=========================================  ==============  ==============  ==============
Class                                      route_seventh   route_eighth    route_ninth
=========================================  ==============  ==============  ==============
leaf balance buffers                       8.583           0.817           1.431
leaf (cluster) buffers                     8.365           4.929           4.808
tree buffers                               5.553           3.205           3.516
dummy loads                                1.212           0               0
subtree delay buffers                      0               1.779           1.854
SRAM clock delay buffers                   0.303           0.211           0.209
clock gates, trunks, switches              0.324           0.316           0.318
register clock pins                        10.900          11.031          10.994
SRAM clock pins, idle                      0.359           0.359           0.359
**clock network**                          **35.599**      **22.648**      **23.488**
registers, data side                       9.994           9.998           9.993
combinational logic                        9.651           9.623           9.623
buffers and inverters (hold included)      4.244           4.243           4.252
SRAM accesses                              2.568           2.568           2.568
**total (mW)**                             **62.056**      **49.080**      **49.925**
func_b, rate B sweep (make power-func-b)   58.18           47.42           48.13
=========================================  ==============  ==============  ==============

The saving is in the clock network alone (-12.1 mW in route_ninth, -19.6 % of the
total); registers, logic, buffers and SRAMs are within 0.03 mW of release 1.1, since the
netlist and placement are the same. route_ninth draws 0.85 mW more than route_eighth:
its global-route balance is not followed by the single-load step (161 more leaf
balance cells, and tree buffers left as buf_16 where they drive one buffer).
route_eighth, which continued trial t4, came out 1.2 mW under t4's estimate at global
route (50.25 mW); release 1.1's estimate was 0.4 mW above its routed figure.

Standard-cell area by class in um2 (make area-report; fill and taps left out), and the
utilization of the held core (1,949.28 x 1,288.98 um) with the SRAMs:

=========================================  ==============  ==============  ==============
Class                                      route_seventh   route_eighth    route_ninth
=========================================  ==============  ==============  ==============
logic                                      324,308         324,297         324,266
registers                                  382,087         382,085         382,080
clock (trees, balance, delays, trunks,     129,222         61,717          66,219
gates)
buffers and inverters (repair, ports,      80,885          81,098          80,754
SRAM pins, synthesis)
hold delay cells                           36,056          36,823          35,729
antenna diodes, ties, scan gates           8,470           8,650           8,639
**cells**                                  **961,030**     **894,670**     **897,687**
utilization with the SRAMs                 65.87 %         63.23 %         63.35 %
=========================================  ==============  ==============  ==============

The area that the clock trees gave back (63,000 um2) is left empty: the outline, pins
and placement are those of release 1.1.

Slack did not gain from the change. The clock trees changed only the clock arrivals;
the routed repair of route_eighth ended at +0.045 ns on its own parasitics and
+0.023 ns at sign-off, and the second round of route_ninth took the routed repair to
+0.048 ns and sign-off to +0.023 ns again (u_fit.lane_4[1] to a sum row of the first
fit multiplier), 4 ps under release 1.1's +0.027 ns. The sign-off slow corner reads
the wires' capacitance 12 % up and 5 % derate on every cell, and came out 22 to 25 ps
under the flow's own figure in all three runs. func_b slow setup fell from +0.376 to
+0.270 ns (the rate switch's enable path), hold from +0.043 to +0.011 ns (shift, fast,
into a status synchronizer on the configuration tree), and the clock pin slew rose
from 105.6 to 125.5 ps at u_fit.host_wdata[0]; each stays within its limit, and the
README lists them.
