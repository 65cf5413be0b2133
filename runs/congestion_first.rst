.. =============================================================================
.. congestion_first.rst
.. Trial global route of the first placed block
.. =============================================================================

==============================================
Run congestion_first: trial global route
==============================================

1 Run
=====

``make congestion`` routed the placed database of run place_split_sums globally
(``flow/congestion.tcl``): Metal2 to Metal5 for signals, the flow's layer
adjustments (0.65, 0.50, 0.15, 0.15), 30 congestion iterations and ideal clock nets
routed as signals. It answers review finding R9, which asked for the congestion and
overflow of the first placed run.

2 Result
========

The router ended with 591 overflowing track segments, the worst gcell 3 over:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          156000         66948           42.92%             0 /  2 / 248
   Metal3          291442        134711           46.22%             3 /  0 / 150
   Metal4          399633         45136           11.29%             0 /  2 / 154
   Metal5          489841         63341           12.93%             3 /  0 / 39
   Total          1336916        310136           23.20%             6 /  4 / 591
   [INFO GRT-0018] Total wirelength: 3029472 um

All 544 overflow reports lie in one box, x 1,721 to 1,944 um and y 727 to 994 um,
which is the two table SRAMs at the east end of the fit band and the 40 um gap between
them. 529 of them are in gcells of zero capacity. The record rows, the fit band and
the correction band show no overflow, so the 480 um fit band and the row gaps of the
block plan route.

3 Diagnosis
===========

The cosine table is placed MX and the sine table R0, so both pin edges face the 40 um
gap between them, and about 90 nets leave through that gap and past the core's east
edge, where the SRAMs block Metal1 to Metal4.

4 Next step
===========

Before detailed routing the table placement must open this channel: a wider gap, or
the tables side by side with their pins facing the fit band. The table placement is
part of the floorplan script, which the next stage changes and this record's run is
repeated on.

5 Not checked
=============

Clock nets were not built, and no detailed route was tried.
