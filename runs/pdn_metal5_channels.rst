=============================================
Run pdn_metal5_channels: core Metal5 stripes
=============================================

1 Run
=====

The block plan (section 5.4) places Metal5 stripes east-west over the whole
core, besides Metal1 rails and TopMetal1 stripes. The first grid script
connected Metal1 to TopMetal1 and Metal5 to TopMetal1, with Metal5 stripes
2 um wide every 40 um. It ran on a development netlist on 2026-12-23.

2 Result
========

With Metal5 stripes at an arbitrary offset, pdngen did not finish within
30 minutes (6.9 GB) at "Inserting grid: core". With the stripes moved onto
rails of their own net, it stopped at once:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (9.6000, 14.9000) - (1901.2800, 30.4600) on Metal1 for nets: VDD
   ... 66 such channels, one between every two Metal5 stripes
   [ERROR PDN-0179] Unable to repair all channels.

Connecting Metal1 to Metal5 instead gave one channel over the whole core,
because both layers run east-west and meet only where they overlap.

3 Fix
=====

The core grid is Metal1 rails stacked to TopMetal1 stripes (2.2 um every
50.4 um), which are the block's pins. Metal5 stripes (2 um every 20 um) run
east-west over each SRAM only, where they cross its Metal4 supply pins and
join TopMetal1. pdngen then takes 3 s.

4 Open
======

The grid departs from the block plan, which has Metal5 stripes across the
whole core. Static drop has not been analysed yet, and the plan's 3% limit
must be shown with the chip's TopMetal2 straps as the only sources.
