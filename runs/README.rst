.. =============================================================================
.. README.rst
.. Table of implementation runs
.. =============================================================================

==========
Run table
==========

1 Runs
======

Each run that decided something is listed below, with a record of its own where it
needed one. Setup and hold are the worst slack at the slow and fast corner in func_a,
from the mode's own constraints (the flow constraints for place_rebuffer_chains and
cts_balanced), with ideal clocks before the clock tree. For the routed runs they come
from the sign-off run, hold from the worst mode and corner, and the setup of
route_second excludes the scan inputs. The global-route figures of grt_repair_trials
use the flow constraints. The burn-down of the classes that route_third left open is
in closure_burndown.rst. DRC counts the Metal1 spacing
faults of the kit's deck. Area is the synthesized standard-cell area without
the SRAMs, or the area after scan replacement and repair where the stage placed cells.
Every run used 8 threads, but route_fifth to route_ninth, sram_clock_trial and
power_trials, which used 6. route_tenth is release 1.3, the first layout with spare
cells (spares_map.rst). change_dev and the ovr runs are the metal-only change of the
overrange flags, on planted spares and then on route_tenth's database, with 4 threads
for the change stage; ovr_third is release 1.4, whose build from a fresh clone of its
release commit gave the same databases as route_tenth and ovr_third
(ovr_change.rst, section 4); ovr_first and ovr_second were stopped at their first sign-off
failures, so their hold was not read. power_trials are the four trials t1 to t4 of
power_recovery.rst, from the placement of route_seventh to global route; the row gives
t4. The global route of sram_clock_trial stopped in its last incremental
round on congestion, after setup repair to +0.051 ns on its own parasitics. The
grade runs are timed at 7.1429 ns: grade_trial's figures are those of its global
route, the figures of grade_second to grade_fifth those of their tree repair (placement
parasitics), where each was judged or stopped, and grade_sixth's and grade_seventh's
those of their tical_g560 sign-off runs at 7.1429 ns (grade_runs.rst). grade_seventh is
release 1.5, built from a fresh clone. The tree_trials start from grade_seventh's
placement with 4 threads, and their row gives trial A, the one kept, at global route
(flow constraints). The power runs are timed at 7.1429 ns as well: power_first and
power_third by their tical_g560 sign-off runs, power_second and leaf_copies at global
route (flow constraints, 4 threads for leaf_copies). power_first failed sign-off in
gatesim only, and power_third, built from a fresh clone, was release 1.6's first
candidate layout, not released (power_runs.rst). The gap_trials row gives trial A at
global route (flow constraints, 7 threads), gate_removal its global route at 6 threads,
and power_fourth, built from a fresh clone of 6ab31f3, its tical_g560 sign-off run; it
was not released for its core skew (power_runs.rst, section 4). power_fifth, built from
a fresh clone of 48cef34, gives the flow's figures after its second routed repair round
(flow constraints at 7.1429 ns) and the area of its tical sign-off run; its tical_g560
sign-off had not ended when these records were written, and the layout was not
released. rate_switch, built from a fresh clone of e535bc6, is release 1.6; its row
gives the tical_g560 sign-off run at 7.1429 ns (rate_switch.rst).

=====================  ================  ========  =========  =======  ========  =====  ===========  ==========================
Run                    Stage reached     WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Area (um2)   Record
=====================  ================  ========  =========  =======  ========  =====  ===========  ==========================
synth_first            synthesis         n/a       n/a        n/a      n/a       n/a    646,257      synth_first.rst
floorplan_narrow_core  floorplan (stop)  n/a       n/a        n/a      n/a       n/a    616,375      floorplan_narrow_core.rst
pdn_metal5_channels    power grid        n/a       n/a        n/a      n/a       n/a    616,375      pdn_metal5_channels.rst
place_rebuffer_chains  placement         -2.31     -103.8     +0.050   n/a       n/a    n/a          place_rebuffer_chains.rst
place_four_mult        placement         -0.404    -80.0      +0.050   n/a       n/a    616,375      place_four_mult.rst
place_split_sums       placement         -0.072    -2.3       +0.050   n/a       n/a    608,120      place_split_sums.rst
congestion_first       global route      n/a       n/a        n/a      591       n/a    757,461      congestion_first.rst
congestion_tables_r0   global route      -0.04     -0.65      +0.050   0         n/a    n/a          congestion_tables_r0.rst
cts_balanced           clock tree        -1.04     -211.3     +0.050   n/a       n/a    n/a          cts_structure.rst
route_first            sign-off          -6.54     -435.8     -1.968   0         153k   859,210      route_first.rst
route_second           sign-off          -1.635    -317.1     +0.011   0         153k   877,048      route_second.rst
route_third            sign-off          -1.417    -265.1     +0.040   0         0      886,350      route_third.rst
pdn_metal5_core        power grid        n/a       n/a        n/a      0         n/a    n/a          pdn_metal5_core.rst
switch_phase_attempts  clock tree trims  n/a       n/a        n/a      n/a       n/a    n/a          switch_phase_attempts.rst
grt_repair_trials      global route      -0.30     -6.59      +0.090   0         n/a    n/a          grt_repair_trials.rst
route_fourth           sign-off          -0.347    -1.198     +0.033   0         0      930,227      route_fourth.rst
route_fifth            sign-off          -0.039    -0.134     +0.050   0         0      955,639      route_fifth.rst
route_sixth            sign-off          +0.114    0.000      +0.040   0         0      982,998      route_sixth.rst
sram_clock_trial       global route      +0.051    n/a        n/a      stop      n/a    n/a          route_seventh.rst
route_seventh          sign-off          +0.027    0.000      +0.043   0         0      961,030      route_seventh.rst
power_trials           global route      -0.01     n/a        +0.08    0         n/a    n/a          power_recovery.rst
route_eighth           sign-off          +0.023    0.000      +0.028   0         0      894,670      route_eighth.rst
route_ninth            sign-off          +0.023    0.000      +0.011   0         0      897,687      route_ninth.rst
route_tenth            sign-off          +0.046    0.000      +0.023   0         0      908,617      route_tenth.rst
change_dev             metal-only ECO    n/a       n/a        n/a      n/a       0      n/a          change_dev.rst
ovr_first              metal-only ECO    -1.317    n/a        n/a      n/a       n/a     908,617      ovr_change.rst
ovr_second             metal-only ECO    -0.291    n/a        n/a      n/a       n/a     908,617      ovr_change.rst
ovr_third              metal-only ECO    +0.046    0.000      +0.023   n/a       0      908,617      ovr_change.rst
grade_trial            global route      -0.702    -34.0      +0.100   0         n/a    n/a          grade_trial.rst
grade_second           global route      -1.457    n/a        n/a      stop      n/a    n/a          grade_runs.rst
grade_third            global route      -0.708    -22.2      +0.100   3         n/a    n/a          grade_runs.rst
grade_fourth           global route      -0.355    -13.4      -0.030   stop      n/a    n/a          grade_runs.rst
grade_fifth            tree repair       -0.177    n/a        -2.561   n/a       n/a    n/a          grade_runs.rst
grade_sixth            sign-off          +0.141    0.000      +0.040   0         0      954,908      grade_runs.rst
grade_seventh          sign-off          +0.014    0.000      +0.065   0         0      955,273      grade_runs.rst
tree_trials            global route      +0.04     0.00       +0.10    0         n/a    n/a          tree_trials.rst
power_first            sign-off          +0.127    0.000      +0.048   0         0      959,164      power_runs.rst
power_second           global route      +0.10     0.00       +0.10    0         n/a    n/a          power_runs.rst
leaf_copies            global route      +0.17     0.00       +0.10    0         n/a    n/a          power_runs.rst
power_third            sign-off          +0.054    0.000      +0.034   0         0      945,408      power_runs.rst
gap_trials             global route      -0.04     -0.04      +0.10    0         n/a    n/a          power_runs.rst
gate_removal           global route      +0.10     0.00       +0.10    0         n/a    n/a          power_runs.rst
power_fourth           sign-off          +0.238    0.000      +0.071   0         0      934,004      power_runs.rst
power_fifth            routed repair     +0.136    0.000      +0.054   0         0      932,092      power_runs.rst
rate_switch            sign-off          +0.226    0.000      +0.046   0         0      930,359      rate_switch.rst
=====================  ================  ========  =========  =======  ========  =====  ===========  ==========================

2 Latest routed layout
======================

The figures of run grade_seventh (release 1.5) for every mode and corner, its clock
trees, drop and power are in exit_criteria_grade_seventh.rst (level tical, 8.0 ns)
and exit_criteria_grade_seventh_g560.rst (level tical_g560, 7.1429 ns), generated from
its sign-off reports. The power by class of run grade_sixth, the development layout
before it, is in power_grade_sixth.rst. Those of run route_tenth (release 1.3) are in
exit_criteria_route_tenth.rst and power_route_tenth.rst. Those of runs route_ninth
(release 1.2) and route_seventh (release 1.1), route_sixth, route_fifth and
route_fourth are in exit_criteria_route_ninth.rst, exit_criteria_route_seventh.rst,
exit_criteria_route_sixth.rst, exit_criteria_route_fifth.rst and
exit_criteria_route_fourth.rst.
