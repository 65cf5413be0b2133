.. =============================================================================
.. pdn_metal5_core.rst
.. Core Metal5 stripes joined to the rails
.. =============================================================================

==============================================
Run pdn_metal5_core: core Metal5 stripes
==============================================

1 Run
=====

Run pdn_metal5_channels left Metal5 out of the core grid because pdngen stopped with
PDN-0179. This run found the cause and put east-west Metal5 stripes over the whole
core in ``flow/pdn.tcl``. The grid script ran on copies of the scan, placed and
clock-tree databases of the sign-off layout (the placed copies with their grid
removed first), with 4 threads. No flow stage after the grid was run.

2 Cause
=======

Metal1 and Metal5 both run east-west, so a rail meets a Metal5 stripe only where the
stripe lies over it. pdngen leaves out every Metal1 to TopMetal1 stack whose Metal5 pad
would overlap a stripe or come within spacing of it, and its failed via report lists
each such stack:

.. code-block:: text

   violation type: Obstructed - core - Metal1 -> TopMetal1
       srcs: net:VSS
       bbox = (21.1000, 18.6800) - (23.3000, 19.1200) on Layer -

The rail under or beside every stripe is then left without any connection. pdngen
can only repair such a channel with stripes on a layer that crosses the rail, and
finds none, so every stripe gives one channel across the whole core:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (9.6000, 14.9000) - (1958.8800, 30.4600) on Metal1 for nets: VDD
   ... 88 such channels, stripes 2 um every 37.8 um
   [ERROR PDN-0179] Unable to repair all channels.

A Metal1 to Metal5 connection helps only if each stripe lies exactly over a rail of
its own net, and even then pdngen joins them with one via array along the whole rail
(``via1_2_1949280_440_1_4754``, 4,754 cuts). Its Metal2 to Metal4 bars cross the
core from edge to edge at every stripe. On the placed copy they took a quarter of the
Metal2 and Metal4 resources, and the global route ended with 28,820 overflows and
twice the wire length.

3 Fix
=====

The stripes are 1.2 um wide, VSS first two rows above the core edge and VDD seven rows
later, each repeating every 14 rows (52.92 um). Every stripe therefore lies on a rail
of its own net. That rail is joined to the stripe by single-cut stacks every 10.08 um
(split cuts), every other rail keeps its stack to TopMetal1, and each stripe joins
every TopMetal1 stripe it crosses. The width stays below 1.4 um, where Metal5 would
ask for two cuts per via. The SRAM grids are unchanged and cut the core stripes at
their halo, so no alignment between the two is needed. pdngen finishes in 4 s with
no warning. Its failed via report keeps 1,337 obstructed stacks, all on rails under
a stripe of their own net.

The stripes take 3.1% of the core area in metal. Counting the spacing to a wide
stripe, each stripe closes five Metal5 tracks, which is 7.6% of the Metal5 tracks
outside the SRAMs (10 of 126 tracks per pitch).

4 Results
=========

Connectivity was checked with ``check_power_grid`` on both nets of the placed and
clock-tree copies. Both report every shape connected and no unconnected instance,
with either grid. The SRAM grids keep their 5,952 Metal4 to Metal5 vias, and the
block keeps its 38 VDD and 39 VSS TopMetal1 pins.

Static drop was analysed with ``analyze_power_grid`` at the typical corner, func_a
constraints and an activity of 0.1 on every net. The only sources were the points
where the chip's TopMetal2 straps cross the TopMetal1 stripes (342 for VDD, 312 for
VSS), as in ``scripts/power_sources.tcl``. The worst drop per rail is listed below.

=================  =========  ====  =================  =================
Database           Power      Rail  Without Metal5     pdn_metal5_core
=================  =========  ====  =================  =================
clock trees        101 mW     VDD   3.83 mV (0.32%)    3.83 mV (0.32%)
clock trees        101 mW     VSS   3.89 mV (0.32%)    3.89 mV (0.32%)
placed             60.9 mW    VDD   26.5 mV (2.21%)    26.5 mV (2.21%)
placed             60.9 mW    VSS   25.0 mV (2.08%)    10.5 mV (0.87%)
=================  =========  ====  =================  =================

The stripes lower the average drop by about 8% (VDD 0.148 to 0.136 mV on the
clock-tree copy). The worst points stay where the stripes do not reach. With clock
trees they are rails east of the last VDD TopMetal1 stripe (x 1,949 um, y 294 um) and
below record row M in the centre gap. In the placed copy the clock switch gates still
drive the whole ideal clk_core net, and the VSS stripe over their rail cuts that drop
by more than half. The power is 1.75 times the sign-off figure of 57.7 mW, and the
drop scales with it.

The global route of the placed copy (flow layers and adjustments, 30 congestion
iterations) is compared below.

=======  ===================  ===================  =================
Layer    Resource before      Resource after       Usage before/after
=======  ===================  ===================  =================
Metal2   156,326              154,723              47.92% / 48.03%
Metal3   291,519              289,754              49.41% / 49.41%
Metal4   400,288              399,396              11.48% / 11.65%
Metal5   490,334              465,527              15.22% / 16.22%
=======  ===================  ===================  =================

Neither route overflowed, and the wire length went from 3,343,456 um to 3,344,659 um.
The same route with the unsplit join (section 2) is listed below for comparison.

.. code-block:: text

   Metal2          116948         92780           79.33%             1 /  8 / 17817
   Metal4          299518         79114           26.41%             1 /  8 / 8462
   Total          1171298        686997           58.65%            12 / 21 / 28820
   [INFO GRT-0018] Total wirelength: 6696907 um

5 Not checked
=============

The grid was not run through DRC or LVS, and no detailed route, clock tree or timing
run used it. The stripes' via rule and the 0.144 um2 pads of the split stacks follow
the LEF, but the kit's deck has not seen them. The IR figures come from uniform
activity, not from the sign-off activity, and neither electromigration nor the Metal5
density rule was checked.
