==============================================
Run floorplan_narrow_core: record row misfit
==============================================

1 Run
=====

This run answers review finding R6. The floorplan stage was started on the
four-multiplier netlist with the utilization target raised from 52% to 62%
(``make floorplan-narrow``, which sets TICAL_UTILIZATION=0.62). The core then
shrinks to 1,790.9 um, narrower than one record row.

2 Result
========

The stage stopped before placing any SRAM:

.. code-block:: text

   floorplan: die 1810.08 x 1206.72 um, core 1790.88 x 1183.14 um, utilization 61.84%
   Error: floorplan.tcl, 154 record row needs 1826.56 um but the core is 1790.88 um wide

A row is four SRAMs of 416.64 um, two lane gaps of 20 um and the west and
centre gaps of 60 um, which makes 1,826.56 um. At 52% the same netlist gives
a core of 1,955.0 um, and the 128.5 um left over goes to the west and centre
gaps.

3 Not checked
=============

The check covers the row width only. A core whose height cannot hold both
rows and the 480 um fit band is caught later, when ``place_sram`` finds an
SRAM outside the core.
