.. =============================================================================
.. spares_map.rst
.. Spare groups of release 1.3
.. =============================================================================

==========================
Spare groups, release 1.3
==========================

1 Map
=====

The map below was written by ``make spare-map`` (scripts/spare_map.tcl) from the final
database of run route_tenth. Each character stands for 40 x 40 um of the core, north
at the top: # for an SRAM, the group's number (0 to 9, then A to Z and a to z) where its cells lie, and a
dot for standard cells. The nine groups within 150 um of the south edge hold two
configuration registers as well.

.. code-block:: text

   .................................................
   jj.######################kk######################
   ...######################..######################
   ...######################..######################
   ...######################..######################
   ii.######################..######################
   ..........................................gg...hh
   .................................................
   ..ZZ....aa....bb....cc....dd....ee....ff...######
   ...........................................######
   ...........................................######
   ........................................YY.......
   ...........................................######
   ..RR....SS....TT....UU....VV....WW....XX...######
   ...........................................######
   .................................................
   .....KK....LL....MM..........NN....OO.....PP...QQ
   ...######################..######################
   ...######################..######################
   II.######################JJ######################
   ...######################..######################
   ...######################..######################
   .................................................
   .................................................
   ..AA....BB....CC....DD....EE....FF....GG....HH...
   .................................................
   .................................................
   ...............................................99
   .................................................
   .................................................
   ..11....22....33....44....55....66....77....88...
   .................................................
   ...............................................00

2 Groups
========

The groups are listed below with the south-west corner of their cells and their cell
count: 16 cells and two ties, or 20 with the two configuration registers.

.. code-block:: text

   group 0  g00  x  1895.5  y    30.2  20 cells
   group 1  g01  x   105.6  y   113.4  20 cells
   group 2  g02  x   345.6  y   113.4  20 cells
   group 3  g03  x   585.6  y   113.4  20 cells
   group 4  g04  x   825.6  y   113.4  20 cells
   group 5  g05  x  1065.6  y   113.4  20 cells
   group 6  g06  x  1305.6  y   113.4  20 cells
   group 7  g07  x  1545.6  y   113.4  20 cells
   group 8  g08  x  1785.6  y   113.4  20 cells
   group 9  g09  x  1895.5  y   234.4  18 cells
   group A  g10  x   105.6  y   336.4  18 cells
   group B  g11  x   345.6  y   336.4  18 cells
   group C  g12  x   585.6  y   336.4  18 cells
   group D  g13  x   825.6  y   336.4  18 cells
   group E  g14  x  1065.6  y   336.4  18 cells
   group F  g15  x  1305.6  y   336.4  18 cells
   group G  g16  x  1545.6  y   336.4  18 cells
   group H  g17  x  1785.6  y   336.4  18 cells
   group I  g18  x    15.4  y   555.7  18 cells
   group J  g19  x  1015.2  y   555.7  18 cells
   group K  g20  x   215.5  y   676.6  18 cells
   group L  g21  x   455.5  y   676.6  18 cells
   group M  g22  x   695.5  y   676.6  18 cells
   group N  g23  x  1175.5  y   676.6  18 cells
   group O  g24  x  1415.5  y   676.6  18 cells
   group P  g25  x  1695.4  y   676.6  18 cells
   group Q  g26  x  1895.5  y   676.6  18 cells
   group R  g27  x   105.6  y   774.9  18 cells
   group S  g28  x   345.6  y   774.9  18 cells
   group T  g29  x   585.6  y   774.9  18 cells
   group U  g30  x   825.6  y   774.9  18 cells
   group V  g31  x  1065.6  y   774.9  18 cells
   group W  g32  x  1305.6  y   774.9  18 cells
   group X  g33  x  1545.6  y   774.9  18 cells
   group Y  g34  x  1635.4  y   854.3  18 cells
   group Z  g35  x   105.6  y   994.1  18 cells
   group a  g36  x   345.6  y   994.1  18 cells
   group b  g37  x   585.6  y   994.1  18 cells
   group c  g38  x   825.6  y   994.1  18 cells
   group d  g39  x  1065.6  y   994.1  18 cells
   group e  g40  x  1305.6  y   994.1  18 cells
   group f  g41  x  1545.6  y   994.1  18 cells
   group g  g42  x  1715.5  y  1054.6  18 cells
   group h  g43  x  1895.5  y  1054.6  18 cells
   group i  g44  x    15.4  y  1115.1  18 cells
   group j  g45  x    15.4  y  1273.9  18 cells
   group k  g46  x  1015.2  y  1273.9  18 cells
