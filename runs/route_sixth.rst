.. =============================================================================
.. route_sixth.rst
.. Sixth routed layout: select copies, second global-route repair
.. =============================================================================

=====================================
Run route_sixth: select copies
=====================================

1 Cause
=======

The five func_a slow misses of run route_fifth (-0.039 ns) all started at one lane
register of the sum banks. It drove 82 bank mux selects, and repair had hung them on a
six-level tree of buf_1 and buf_2 that took 2.2 ns before the first mux. The next
group, the sum read, started at the lane bit of the command register, which drove 574
mux selects through ten levels (4.8 ns). The data logic behind both trees fits the
period with room.

.. code-block:: text

   u_fit.u_sums.g_current[13].lane[0]$_DFF_PN0_/Q   2.8018
   place19498/X (sg13g2_buf_1)                        4.9927   six buffer levels
   u_fit.u_sums.g_lane[3].g_sum[12].value[37]/D       9.7041   slack -0.0391

   u_regs.u_cmd.q[38]$_DFF_PN0_/Q                     3.0104
   place18205/X (sg13g2_buf_1)                        7.8310   ten buffer levels
   u_fit.u_sums.read_data[12]/D                       9.6392   slack -0.0247

The global-route repair of route_fifth also ended at +0.051 ns on its own estimates,
while the same design read -0.33 ns once the antenna repair had rerouted it.

2 Fixes
=======

=========  ===================================================================================
Commit     Change
=========  ===================================================================================
5073f4b    Each sum registers its own copies of its group's lane, one per 8-bit slice of the
           bank mux, and each paired adder its turn select in the same way. The sum read
           registers its lane and index in copies per slice before the held sum, and a sum
           read waits one more access cycle for it (assertion in tical_regs, which fails
           when the wait is removed). 267 copies replace 12 registers, and synthesis
           keeps the copies apart.
cc8309c    Global route: a second setup and hold repair on the routes after the antenna
           repair.
e6340f3    Routed repair: a second round on the first round's extracted wires when a slew
           or load miss is left (section 4).
6d6afdb    Routed repair: setup margin of 0.08 ns, and a second round that makes timing
           worse is discarded (section 4).
=========  ===================================================================================

The bench passed 18 of 18 runs on 5073f4b, and CI passed on cc8309c and on 98af9de.

3 Global route and detailed route
=================================

A fresh clone of cc8309c ran make signoff with 6 threads (build a). A clone of 5073f4b,
which lacks the second global-route repair, ran beside it as the control and was
stopped after global route. Both were the same up to the first repair round. The run
of build a was stopped once at the start of detailed routing and resumed by make from
the saved global-route database in the same folder.

===========================================  ===========  ===========
Global route, flow constraints               5073f4b      cc8309c
===========================================  ===========  ===========
before repair                                -0.91 ns     -0.91 ns
first round, its own estimate                +0.050 ns    +0.050 ns
after the antenna repair                     -0.28 ns     -0.28 ns
second round                                 n/a          -0.07 ns
end of the stage, TNS                        -10.32 ns    -0.50 ns
overflow                                     0            0
===========================================  ===========  ===========

The worst global-route paths of build a run from the lane copies through the add into
bit 39 of a sum, and from a read copy into the held sum (-0.066 ns). Detailed routing
ended without violations after 33 minutes.

4 Routed repair
===============

The routed repair of build a took setup from -0.123 to +0.037 ns and fast hold from
-0.046 to +0.074 ns (extracted, slow RC x 1.11), but left one load miss that it had
made itself. Its hold buffers went onto the net of u_capture.write_pending, which it
judged on placement estimates, and sign-off read 309.8 fF against 300 fF on that flop.
The sign-off run of build a (make signoff, 6 threads) gave SIGNOFF FAIL on electrical
(that pin), on slack (only the pending row of the setup miss, which nothing failed
under any more, +0.022 ns) and on record (the figures of route_fifth), with 26 checks
passing.

The stage now runs a second round on its own extracted wires when a slew or load miss
is left (commit e6340f3). Its first trial, on build a's repaired database, changed
four cells and moved setup from +0.037 to -0.023 ns through the full reroute from the
kept guides, and the stage refused it:

.. code-block:: text

   Error: eco.tcl, 587 eco: timing worse after the ECO: slow setup_wns
   0.036957105088940526 -> -0.02318145740978966

Setup is now repaired to 0.08 ns, the margin that hold already had for the reroute,
and a refused second round leaves the first round's database (commit 6d6afdb).
Build c is a fresh clone of 6d6afdb with build a's databases and stamps up to the
detailed route copied in. make signoff ran both rounds, the finish, SDF, the own checks
and the sign-off run.

=========================  ==========  ==========  ==========
Routed repair, build c     Before      Round 1     Round 2
=========================  ==========  ==========  ==========
slow setup WNS             -0.123 ns   +0.076 ns   +0.111 ns
fast hold WNS              -0.046 ns   +0.069 ns   +0.078 ns
slow load misses           1           1           0
cells added, resized       n/a         19, 14      6, 2
detailed route, minutes    n/a         20          21
=========================  ==========  ==========  ==========

5 Sign-off
==========

The sign-off run inside make signoff on build c (6 threads) passed. Its record check
compared against runs/signoff.csv as written, before that run reached it, by
``signoff run --record`` on the figure checks of the same layout (bench, size,
placement, routing, power, slack, constrained, exceptions, goals), since a release
run refuses to write the record itself:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run
   of your own

The release run, ``signoff run signoff/tical.toml --release`` (5 threads, 22 minutes),
then passed as well:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

lock was not applicable because the clone had no locked limits beside it; CI compares
them.

===============================  ==================  ==================
Figure                           route_fifth         route_sixth
===============================  ==================  ==================
setup, func_a slow               -0.039 ns, 5        +0.114 ns
setup, func_b and shift          +0.645 ns           +0.632 ns
hold, worst mode and corner      +0.050 ns           +0.040 ns (shift fast)
insertion delay, slow            2.662 ns            2.777 ns
core skew, slow                  0.328 ns            0.367 ns
loads and slews                  met                 met
synthesized cells                87,147              88,813 (43,427 logic)
standard-cell area               955,639 um2         982,998 um2
utilization at start             53.00%              53.61%
power, func_a workload           59.7 mW             66.6 mW
power, func_b stream             not analysed        39.9 mW
static IR drop, VDD and VSS      0.117%, 0.122%      0.096%, 0.116%
DRC, LVS                         clean               clean
mutants, all and control         27/30, 17/20        28/30, 17/20
coverage, lines                  99.6%               99.6%
===============================  ==================  ==================

The power rose by 6.9 mW. The lane copies load every cycle as the lanes rotate; the
share of the rise that they take was not measured.

6 Own checks
============

make signoff ran its own checks beside the sign-off run. check-floorplan, clock-report,
reset-sim and scan-sim passed. Chains are 843 registers long (844 for chain 6), and the
configuration chain 103. clock-report gives 2.777 ns of insertion and 0.367 ns of core
skew at the slow corner. Its stage table shows the core tree and leaf stage at 1.905 ns
against the restated 1.90 ns, and the configuration trunk at 0.973 ns, which the
specification holds to the total alone. The total of 2.777 ns is within 3.0 ns.
clock-phase failed as before (3.914 ns at the switch output, 3.886 ns at the
registers, func_a slow).

make switch-sim ran five shards per run on five jobs (seeds 1 to 5, 20 switches each
way and 8 core resets a shard) and completed every switch. It fails on the phases
under 4.0 ns, as in route_fifth. make signoff therefore exits with an error on
clock-phase and switch-sim, the two open items, after the sign-off run passed. It took
2 h 30 min from the routed repair.

===========================================  ==========  ==========  ===========
Quantity                                     Zero delay  SDF slow    SDF fast
===========================================  ==========  ==========  ===========
switches completed, each way                 100         100         100
shortest clk_core phase, switch output       4.000 ns    3.903 ns    3.953 ns
shortest clk_core phase, registers           4.000 ns    3.882 ns    3.933 ns
shortest clk_core phase, SRAM clock pins     4.000 ns    3.833 ns    3.917 ns
cycles, switch end to correct output         15          15          15
cycles, RATE_SELECT write to correct output  31          31          31
===========================================  ==========  ==========  ===========

make handoff-views then wrote every view with its manifest (19 files, the switch
report of this run included); with the early views and the typical corner of
section 7 it writes 33.

make power-func-b gave 39.9 mW, and make exit-table the table of
exit_criteria_route_sixth.rst. make port-registers passed.

7 View check
============

make view-check on build c with the views of commit ffa83be: the fast and shift views
pass. The func_a and func_b slow views fail on three reg_rdata hold checks by 0.0302
to 0.0309 ns against the 0.030 ns tolerance, at about 3.3 ns of hold slack. On build
a's layout the same check passed with +0.0300 ns at reg_rdata[30].

Cause, from the paths of reg_rdata[28] (func_a slow, flat and model timed by
scripts/view_check.tcl with report_checks added): the model has one table per
transition for its clock-to-output arc, and write_timing_model fills it from the
latest path to the port. The flat block's earliest falling path reaches the port
3.4054 ns after the clock pin, its latest 3.4379 ns, through another input of the
last gate, and the model gives 3.4379 ns to both setup and hold. A Liberty arc cannot
hold both, so the hand-off now carries an early view of each model beside it
(flow/views.tcl): the same model with each clock-to-output table moved, at each load of
the table and for each transition, by the block's own difference between its latest
and earliest arrival at the port. A top reads it as the min library. The view check
reads the pair the same way (read_liberty -max and -min).

With the early views, make view-check and make view-check-fault on build c's layout
(views written again from the route_sixth database, hand-off folder outside the build):

===========  ========================  =======================  =======
view         worst difference, before  worst difference, now    verdict
===========  ========================  =======================  =======
func_a slow  +0.0309 ns reg_rdata[28]  +0.0101 ns reg_wdata[9]  PASS
func_a fast  +0.0113 ns reg_rdata[29]  +0.0031 ns reg_wdata[9]  PASS
func_b slow  +0.0309 ns reg_rdata[28]  +0.0101 ns reg_wdata[9]  PASS
func_b fast  +0.0113 ns reg_rdata[29]  +0.0031 ns reg_wdata[9]  PASS
shift slow   +0.0102 ns reg_wdata[9]   +0.0102 ns reg_wdata[9]  PASS
shift fast   +0.0030 ns reg_wdata[9]   +0.0030 ns reg_wdata[9]  PASS
===========  ========================  =======================  =======

The early views move 380 clock-to-output tables of 95 ports in func_a slow, by up to
0.0291 ns. make view-check-fault fails, as it must, on the model with the cor_valid
arcs 0.3 ns early (setup), on the model with the rst_cfg_n arcs 0.3 ns early (setup
from the clock edge) and on the early view with the reg_rdata[28] arcs 0.3 ns late
(hold, +0.3020 ns).

Typical corner, written afterwards on the same layout: flow/extract.tcl gives the
typical parasitics (factor 1.00 on the kit's rule set); given the slow corner it
reproduced the flow's tical_slow.spef byte for byte after the header. make
handoff-views then wrote 33 files (SPEF, SDF, three models and three early views at
the typical corner added), and make view-check passed at every corner: typical worst
+0.0058 ns in func_a and func_b and +0.0057 ns in shift (reg_wdata[9] hold); the slow
and fast figures are those above. make clock-report and make port-registers passed
with the typical corner added, their slow and fast lines unchanged; the typical
figures are in doc/integration.rst and exit_criteria_route_sixth.rst.

8 Times
=======

Build a started from an empty build folder at 20:50 and reached the end of detailed
routing at 21:55, global route included (27 minutes from synthesis). Build c's
routed repair took 31 minutes for the first round and 41 for the second, finish and
SDF 2 minutes, the sign-off run inside make signoff 32 minutes and its own checks
about 75 minutes beside it. No single make
signoff ran from an empty build folder of the last flow commit to the end: build c
took build a's databases up to the detailed route, whose inputs the later commits do
not change.

9 Mutants
=========

The mutation run starts every mutant from all ones, and a mutant whose flop is never
reset keeps clocking its input. The shift run of the bench now cuts a sweep with a
joint reset at three points one clk_core cycle apart, releases it in shift and reads
CORE_STATUS and the lane 0 sums back as zero (commit 45211b9). That catches the
missing reset of u_fit.u_sums.bank_add (28 of 30 caught, from 27). The other five
survivors were worked through against the interface document and no port-level test
was found for them:

- u_regs.g_status_sync[0].u_sync.sync_stage2 never reset: clk_conf keeps running for
  at least one edge into a configuration reset and copies the cleared first stage.
  Only a reset released in shift with clk_test stopped keeps a 1, and then only the
  first read differs, by the one-edge lag that the status register allows.
- 'hit_coef | apply_command' in u_regs.access_wait stuck at 0 or 1: APPLY_BUSY lasts
  7 cycles after an APPLY, and the next core access cannot start before the 8th edge,
  so the wait never holds. Either mutant moves only an acknowledge by one cycle, which
  the interface does not fix.
- u_regs.table_access and u_fit.host_pending never reset: a functional core reset
  reloads both from inputs held in reset for two clk_core edges. Released in shift,
  the stale bit starts one read of SINE word 0 that ends before the port can wait on
  it, and no table word or output changes.

The shift run's reset points avoid a record read two cycles before clk_core stops,
where read_load in tical_capture still compares with that read. From an all-ones or
random start, the unmutated RTL also fails read_hold at 4.3 us in test=shift during
power-up; the mutation run reads the design without assertions and is not affected.

10 Clean rebuild
================

A fresh clone of commit ffa83be (tag v1.0) ran ``make signoff THREADS=6`` from an
empty build folder. The hand-off trials of section 7 and one CI run shared the
machine meanwhile; the thread count of the run was 6 throughout. It started at 02:08
and ended at 05:50 (3 h 42 min 13 s):

=====================================  =====  ==========
Stage                                  End    Duration
=====================================  =====  ==========
synthesis to placement                 02:14  6 min
clock tree and its repair              02:23  9 min
global route                           02:33  10 min
detailed route                         03:08  35 min
routed repair, first round             03:42  34 min
routed repair, second round            04:23  41 min
finish, GDS and SDF                    04:25  2 min
sign-off run (beside the own checks)   04:57  32 min
own checks, switch-sim last            05:50  85 min
=====================================  =====  ==========

The repair rounds gave the figures of section 4 (-0.123, +0.076 and +0.111 ns slow
setup, loads 1, 1 and 0). The final DEF, the netlist and the slow parasitics are
identical to those of build c (compared without their date lines), and the GDS differs only in the dates of its library
and cell headers (record by record, 7,180,634 records each). The sign-off run gave
SIGNOFF PASS with 29 checks passing and the same 127 figures in report.json as
build c's (only the RTL simulation's run time differs). check-floorplan,
clock-report, reset-sim and scan-sim passed; clock-phase and switch-sim failed with
the same figures as section 6 (the switch summary and the clock report equal build
c's), so make signoff exits with status 2, as it does on those two open items.

The clone was then pulled to commit 356242a, whose changes touch no stage input (the
stamps held, and no stage ran again), and ran ``make handoff view-check-fault
clock-report port-registers`` in 8 min 35 s: 33 views with a manifest naming commit
356242a and no changed file, the view check passing at every mode and corner (worst
+0.0102 ns), the three planted views failing as they must, and the clock report and
port registers passing at the three corners.
make power-func-b and make exit-table in the same folder then gave the table of
exit_criteria_route_sixth.rst line for line (66.55 mW in func_a, 39.88 mW in func_b).
``signoff run signoff/tical.toml --release -j 5`` on the rebuilt layout at commit
356242a gave SIGNOFF PASS, 29 checks passed; not applicable: lock (no locked limits
beside the clone; CI compares them), frozen, rebuilt, levels, faults (21 min).
