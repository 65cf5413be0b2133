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
route_second excludes the scan inputs (section 2). DRC counts the Metal1 spacing
faults of the kit's deck. Area is the synthesized standard-cell area without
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
cts_balanced           clock tree        -1.04     -211.3     +0.050   n/a       n/a    n/a          cts_structure.rst
route_first            sign-off          -6.54     -435.8     -1.968   0         153k   859,210      route_first.rst
route_second           sign-off          -1.635    -317.1     +0.011   0         153k   877,048      route_second.rst
route_third            sign-off          -1.417    -265.1     +0.040   0         0      886,350      route_third.rst
=====================  ================  ========  =========  =======  ========  =====  ===========  ==========================

2 Latest routed layout
======================

The routed run route_second gives the figures below for every mode and
corner, from the sign-off timing group run again with the committed constraints. In
func_a and func_b every corner misses on scan_in to the first register of each chain
(8 endpoints), and func_a at the slow corner also on 671 internal endpoints.

======  ======  ====================================  =============
Mode    Corner  Setup WNS (ns)                        Hold WNS (ns)
======  ======  ====================================  =============
func_a  slow    -6.697 (scan_in), -1.635 internal     +0.100
func_a  typ     -4.804 (scan_in)                      +0.050
func_a  fast    -3.815 (scan_in)                      +0.011
func_b  slow    -6.697 (scan_in)                      +0.100
func_b  typ     -4.804 (scan_in)                      +0.050
func_b  fast    -3.815 (scan_in)                      +0.011
shift   slow    +6.664                                +0.100
shift   typ     +7.069                                +0.050
shift   fast    +7.296                                +0.011
======  ======  ====================================  =============
