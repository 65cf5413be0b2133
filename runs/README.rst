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
from the mode's own constraints (the flow constraints for place_rebuffer_chains), with
ideal clocks before the clock tree. Area is the synthesized standard-cell area without
the SRAMs, or the area after scan replacement and repair where the stage placed cells.
Every run used 8 threads.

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
=====================  ================  ========  =========  =======  ========  =====  ===========  ==========================

2 Latest placement
==================

The latest placed run (place_split_sums) gives the figures below for every mode and
corner, from ``make timing-report``.

======  ======  ==============  ==============  =============
Mode    Corner  Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)
======  ======  ==============  ==============  =============
func_a  slow    -0.072          -2.303          +0.129
func_a  fast    +3.228          0.000           +0.050
func_b  slow    +1.878          0.000           +0.129
func_b  fast    +4.245          0.000           +0.050
shift   slow    +3.429          0.000           +0.198
shift   fast    +5.958          0.000           +0.050
======  ======  ==============  ==============  =============
