.. =============================================================================
.. ovr_change.rst
.. Overrange flags made in metal on release 1.3
.. =============================================================================

======================================================================
Runs ovr_first to ovr_third: overrange flags in metal on release 1.3
======================================================================

1 Runs
======

The overrange flags (specification, section 10) were made three times on the final
database of run route_tenth, each with the layout patch of eco/ovr_flags/make_patch.py,
the change stage flow/change.tcl and a tical_ovr sign-off run. The base database, its
cells and every untouched net were the same in all three. Each change stage ran on 4
threads and each sign-off run on 6, beside other jobs.

==========  =======================================================  ===============  ===============
Run         Patch                                                    func_a slow      Result
                                                                     setup (ns)
==========  =======================================================  ===============  ===============
ovr_first   33 spares in 11 groups, base nets joined straight to     -1.317           slew 3.24 ns on
            far loads, taps only where the nearest load lay over                      16 pins
            400 um
ovr_second  a buffer beside the driver of every base net with a      -0.291           one endpoint
            load over 150 um, one repeater round                                      misses
ovr_third   the late clear term through two gates, each flag's       +0.046 (base)    see section 3
            logic in its register's group
==========  =======================================================  ===============  ===============

2 Causes and fixes
==================

In ovr_first the base drivers of the CORE_STATUS decode (_061416_, a nor3_1) and of its
write term (_079989_, a nand2_1) drove new loads up to 1 mm away. The slow corner's
slew reached 3.24 ns at spare_g05_nand2_1/B against 2.51 ns, and the clear path from
the command register to a flag missed by 1.317 ns. Every new load of a base net that
lies over 150 um from its driver now hangs on a spare buffer beside the driver. A
second repeater round had chased its own repeaters across the core (81 buffers), so
one round is kept.

In ovr_second one path missed by 0.291 ns: u_regs.u_cmd.q[46] through the decode to
_079989_, which arrives at 8.38 ns, then a tap and a repeater, an o21ai in group 6 and
a mux2 in group 15 to the flag register in group 14. The decode is 17 levels deep, and
each group holds a single o21ai and mux2, so the flag's logic was scattered 240 um
apart. The patch script now finds a late literal by its logic depth and builds the
flag as set | q & late | q & rest, so that the late term passes two gates (nand2 into
nand2, or a21oi into inv), maps those gates on the kinds that every group holds twice,
places the flags first, beside the late term's driver, with their logic in their own
groups, and taps _079989_ once without a repeater.

The change stage found spare pins under the base's Metal2 wiring as router shorts in
ovr_first (seven spares) and ovr_third (one). They are listed in
eco/ovr_flags/blocked_spares.txt, written by eco/ovr_flags/blocked_spares.tcl from the
router's report, and the patch is made without them.

3 Run ovr_third
===============

The patch uses 44 spares in 12 groups: 4 registers, 6 nand2, 4 nor2, 5 a21oi, 5 inv,
4 mux2 and 16 buf_4 (11 taps and 5 repeaters). The function-mode check proves the base
with the patch equal to the patched synthesis at every register, and fails on the patch
with two flag lanes swapped. The change stage touched 74 nets, 42 of them new, with 158
patch statements:

.. code-block:: text

   Diodes connected for antennas         1
   Router DRC violations                 0
   Antenna violations, block             0
   Clearance of new wiring            PASS
   Untouched wiring and cells         PASS

The tical_ovr sign-off run on this layout passed every check but the record, which
has no row for the level until it is recorded:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for tical_ovr: run once with --record, and commit it
   SIGNOFF FAIL tical_ovr (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check kept base_layers, clock_tree, ports, pins, pin_order and outline
against route_tenth's final database: cells added 0, removed 0, resized 0, moved 0,
and 74 nets rerouted. The figures against release 1.3 are listed below.

=================================  ==================  ==================
Figure                             route_tenth (1.3)   ovr_third
=================================  ==================  ==================
setup, func_a slow                 +0.0456 ns          +0.0456 ns
setup, func_b slow                 +0.461 ns           +0.460 ns
hold, worst mode and corner        +0.0234 ns          +0.0231 ns
hold, func_a fast                  +0.0633 ns          +0.0633 ns
power, func_a workload             50.82 mW            50.84 mW
clock pin slew, typical            102.4 ps            102.4 ps
static drop                        0.081%              0.081%
wire length                        2.8097 m            2.8234 m
registers                          6,019               6,023
mutants, all and control           28 of 30, 17 of 20  28 of 30, 17 of 20
lines                              99.61%              99.61%
=================================  ==================  ==================

The slack near the register block and the east outputs moved as below (make
reserve-report on each run's sign-off parasitics, the worst of each mode). Hold at the
fast corner moved by 2 ps at most, except at the read data bits, where it rose from
+0.398 to +0.453 ns.

====================================  =============  =============
Worst setup slack, slow (ns)          route_tenth    ovr_third
====================================  =============  =============
read data bits 11:8, func_a           +2.580         +1.772
read data bits 11:8, func_b           +4.530         +3.722
register block, func_a                +1.229         +1.204
east output registers, func_a         +0.692         +0.677
east output registers, func_b         +1.778         +1.762
====================================  =============  =============

The taps on cor_ovr cost the east outputs 15 ps. The flags' own endpoints meet setup by
+0.81 to +0.96 ns at the slow corner (an OpenSTA query on the sign-off database and
parasitics, not a sign-off figure).

The own checks on the changed layout (make signoff-ovr) gave:

.. code-block:: text

   signoff-ovr: make clock-report passed
   signoff-ovr: make port-registers passed
   signoff-ovr: make reset-sim passed
   signoff-ovr: make scan-sim passed
   signoff-ovr: make clock-phase failed
   signoff-ovr: make switch-sim failed

scan-sim first failed for want of the base's chain file in the folder where the
change was built, and passed once it was there (all 6,117 registers in order). The
clock-phase and switch-sim figures equal route_tenth's (static 3.991, 3.925 and
3.956 ns at the switch output, the registers and the SRAMs; with SDF 3.972, 3.950 and
3.937 ns slow, 3.988, 3.979 and 3.965 ns fast, 100 switches each way), since no clock
net was touched; both are the listed phase items, and the zero-delay switch run
passed.

``signoff run signoff/tical_ovr.toml --record -j 6`` then wrote the level's rows in
runs/signoff.csv and gave SIGNOFF PASS, 30 passed, not applicable: rebuilt, levels,
faults, record (28 min). make handoff-ovr (-j 6, 3 min 34 s) wrote the 33 views of the
changed layout with a manifest that names 56b8d46 with no changed file, and the view
check passed at every mode and corner, the worst port within 10.0 ps (reg_addr[14]
hold, shift slow).

4 Release 1.4 build
===================

A fresh clone of commit 5bb3a33 beside the locked files ran ``make signoff THREADS=8``
from an empty build folder, without a pull, from 03:22 to 06:17 (2 h 54 min), building
the base and then the change. The base's final database is the same file as
route_tenth's (equal SHA-256; the GDS equal but for its date records), and the change's
database the same file as ovr_third's. The make ovr-patch-same step made the layout
patch again from the rebuilt base, found it equal to eco/ovr_flags/layout.patch and
proved it equal to the patched synthesis.

.. code-block:: text

   SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ovr-patch-same: eco/ovr_flags/layout.patch is the patch of this base, and it proves equal
   change: PASS, 74 nets, change.rpt
   PASS  frozen       6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tical_ovr: 31 passed; not applicable: rebuilt, levels, faults

Every figure of both sign-off reports equals that of route_tenth and ovr_third; only
run times and folder names differ. The own checks on the changed layout gave the same
results as in ovr_third (clock-report, port-registers, reset-sim and scan-sim pass;
clock-phase and switch-sim fail with release 1.3's phase figures). make handoff-ovr
(-j 4, 3 min 56 s) wrote the 33 views with a manifest that names 5bb3a33 with no
changed or new file, and the view check passed, the worst port within 10.0 ps
(reg_addr[14] hold, shift slow).

At 6238285, the records commit, pulled into the clone with no stage run again, the
release runs of both levels passed side by side (-j 6 each, 06:26 to 06:46):

.. code-block:: text

   SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tical_ovr: 31 passed; not applicable: rebuilt, levels, faults

5 Open
======

- Each sign-off run of sections 1 to 3 ran beside other jobs on the machine; their
  times are not figures of the stages.
- The phase items of release 1.3 stand on the changed layout (README, open items).
