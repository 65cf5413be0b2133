.. =============================================================================
.. congestion_tables_r0.rst
.. Trial global route with both tables facing south
.. =============================================================================

================================================
Run congestion_tables_r0: table pins apart
================================================

1 Run
=====

This run tried the fix that run congestion_first called for, on a scratch copy of the
flow at commit efb7c8a. Two settings differed from the committed flow: the cosine
table was placed R0 instead of MX, so both tables face their pins south and only the
sine table's pins face the gap between them, and the gap grew from 40 um to 60 um.
The copy then ran ``make place`` and ``make congestion`` with 8 threads.

2 Result
========

The global route ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          155864         70302           45.10%             0 /  0 /  0
   Metal3          291433        135813           46.60%             0 /  0 /  0
   Metal4          399460         38772            9.71%             0 /  0 /  0
   Metal5          489833         65917           13.46%             0 /  0 /  0
   Total          1336590        310804           23.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3038760 um

The placement's repair ended at -0.04 ns of setup slack (TNS -0.65 ns) with the flow
constraints, against -0.07 ns (TNS -2.3 ns) before, and hold at +0.05 ns.

The figures before and after are listed below.

========================  ========  ==================  ================
Run                       Overflow  Wire length (um)    Table gap (um)
========================  ========  ==================  ================
congestion_first          591       3,029,472           40
congestion_tables_r0      0         3,038,760           60
========================  ========  ==================  ================

3 Next step
===========

The floorplan script takes both settings at the next change of the flow, and this run
is then repeated on the committed flow. Until then the committed floorplan still
places the tables facing each other.

4 Not checked
=============

The mode reports (``make timing-report``) and the floorplan target check were not run
on the scratch copy, and no detailed route was tried.
