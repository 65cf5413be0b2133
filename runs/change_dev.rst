.. =============================================================================
.. change_dev.rst
.. Metal-only change stage on the development base
.. =============================================================================

===================================================
Run change_dev: metal-only change on planted spares
===================================================

1 Runs
======

The release 1.3 database with its spare cells was not yet available, so the stage
(flow/change.tcl) was developed on a copy of release 1.2's final layout
(the final database of run route_ninth). tests/cases/plant_spares.tcl
replaced fill by six spare groups on a three by two grid of the core, each with a
buf_4, a nand2_2, two inv_2, two antennanp, a tielo and a tiehi, named as in release
1.3. It writes a seed patch that ties the spare inputs to spare_gNN_lo, and the stage
itself routed those ties, which gave the development base. tests/cases/change_dev.patch
then rewired spares into the logic: a buffer and two inverters into register D pins
about 0.9 and 0.8 mm away, a nand2 and an inverter near a register, a diode on a base
net and a tie output left open. Each rewiring keeps the logic.

Every run used 4 threads, with another flow job of 8 threads on the same machine. The
commands were:

.. code-block:: text

   make change-dev CHANGE_DEV_SOURCE=<route_ninth build>/flow/final/tical.odb
   make change-patch-fault CHANGE_DEV_SOURCE=...
   make change-fault CHANGE_DEV_SOURCE=...

2 Results
=========

Both stage runs passed every check. The figures below come from their change.rpt.

===============================  ==============  ==============
Figure                           Seed (ties)     Change
===============================  ==============  ==============
Patch statements                 54              21
Nets touched (new)               12 (12)         13 (5)
Wire length added                292.7 um        3,616.3 um
Longest new wire                 69.4 um         955.7 um
Spare diodes connected           0               3
Router DRC violations            0               0
Antenna violations, block        0               0
Clearance violations             0               0
Untouched nets identical         56,330          56,334
Components identical             136,701         136,701
Fill cells, base and result      80,568          80,568
Route (scratch session)          21 s            98 s
Stage total                      49 s            127 s
===============================  ==============  ==============

make change-dev took 185 s with the netlist and the GDS (def2stream, no orphan cells).
The first detailed route of the change left eco_dev_buf and _061821_ over their antenna
ratios; they took spare diodes at 254.5 um and 29.2 um, and _061821_ a second one at
29.6 um in the next round.

.. code-block:: text

   eco_dev_buf        new  3  0  0.00  955.74  955.74  15  0  Metal2=40.86 Metal3=911.10 Metal4=3.78
   eco_dev_inv_out    new  2  0  0.00  793.56  793.56   8  0  Metal2=17.22 Metal3=76.68 Metal4=1.26 Metal5=698.40
   connect spare_g05_diode_0 A _061821_ # round 1, 29.2 um
   connect spare_g01_diode_1 A eco_dev_buf # round 1, 254.5 um

The new wiring comes within 0.215 um of the clock net clknet_0_u_regs.u_theta0.gated_clk,
inside its CTS_NDR_65 spacing of 0.42 um and outside the layer rule. The report lists
it and passes.

3 Findings
==========

The stage met the faults below on the way, in this order.

- A held net made special with its regular wire kept is ignored by the detailed
  router, which reads only special wiring for special nets (Metal2 region query 38,315
  shapes, the supply grid alone). The stale guides of the base also stopped it with
  DRT-0218. The held nets are therefore written into a scratch DEF as special wiring,
  and the scratch session reads no guides.
- The wire decoder's RECT operands cannot be read from Tcl or Python (getRect takes
  output references), so the held wiring and the router's new wiring are parsed from
  DEF text by flow/change_def.py. Its shapes were compared once with the database's
  own, 732,433 segments and vias, with no difference.
- Planted spares under base Metal2 gave 16 shorts that no pass could clear, and the
  router's stubborn-tile passes took minutes each (30 min to pass 60). The planting now
  keeps Metal1 and Metal2 clear, and the route stops after 30 passes.
- The router extends every special wire by half its width at both ends. With the held
  wires written as drawn, a Metal2 end 0.1 um too long gave a false 0.18 um spacing at a
  register D pin that 30 passes did not clear. The held wires are now written short by
  that much, and the new wiring is measured again on the exact shapes (clearance).
- dbWire getLength comes back as a pointer in Tcl, so lengths are summed from the
  segments.

Each check was seen to fail on a bad input. make change-fault removed a filler, grew
one untouched wire and laid a touched net over it after the splice; the stage failed
and named all three:

.. code-block:: text

   FAIL component FILLER_85_3973 is gone
   FAIL untouched net net932 differs: now - net932 ( u_capture.u_record_2_0.u_sram A_BM[8] ) ...
   FAIL short net932 _004452_ on Metal2 (232.040, 1108.280)
   change-fault: filler FILLER_85_3973, wire of net932 and the short found, stage failed as it must

make change-patch-fault refused all 14 bad patch lines of
tests/cases/change_bad_patches.txt with their own messages and accepted the
development patch. A release list (net20296, the neighbour of the false spacing
above) was tried once: the net was routed again, listed as released, and the other
56,333 nets stayed identical.

4 Unchecked
===========

- No KLayout DRC or LVS was run on the result; sign-off does that. The clearance check
  covers minimum spacing and shorts of the new wiring against other nets' wiring, not
  against cell pins, obstructions or the supply grid, which the router checks itself.
- The release 1.3 layout, whose spares were placed before routing, was not available.
  A spare output that base wiring covers can leave the router without access; the
  stage then fails and names the blocking nets, which can be released by name.
- The scratch design carries no nondefault rules for held nets, so the clock trees'
  wider spacing is not kept, only listed.
- An antenna violation that no free spare diode mends fails the stage; changing
  layers is not automated.
- The dev patch keeps the logic, but no equivalence check was run on the netlist.
