=========================================
Run place_split_sums: first placed block
=========================================

1 Run
=====

The flow ran from synthesis through placement on the RTL of commit bdfa339
(four fit multipliers, each fit sum split into two 20-bit halves) on
2026-12-23, with ``make place`` and ``make timing-report``. Clocks are ideal,
parasitics are placement estimates, and the scan chains are not stitched.
The placed layout is shown in ``tical_placed.png``.

2 Size
======

The logic cells after removal of the ABC buffers are counted by unit in the
table below.

========== ======== ======= =============
unit        cells    flops   area (um2)
========== ======== ======= =============
u_clocks        76      33       1,974
u_correct   18,330   1,637     242,348
u_capture      623     319      19,195
u_fit       18,250   3,097     288,568
u_regs       2,385     679      48,234
total       39,664   5,765     608,120
========== ======== ======= =============

The die is 1,968.48 x 1,312.32 um, and the core 1,949.28 x 1,288.98 um at
51.82% at start. After scan replacement (5,688 scan flops) and repair the
block holds 48,284 cells in 757,461 um2, which with the SRAMs (694,013 um2)
is 57.8% of the core.

3 Timing
========

Each mode was read with its own constraints and one corner per session. The
table gives the placed figures.

======== ======== ============ ============ ===========
mode      corner   setup WNS    setup TNS    hold WNS
======== ======== ============ ============ ===========
func_a    slow       -0.072       -2.303       0.129
func_a    fast        3.228        0.000       0.050
func_b    slow        1.878        0.000       0.129
func_b    fast        4.245        0.000       0.050
shift     slow        3.429        0.000       0.198
shift     fast        5.958        0.000       0.050
======== ======== ============ ============ ===========

The func_a target of -0.4 ns at placement is met. The worst paths start at
``u_regs.u_cmd.q[37]``:

.. code-block:: text

   slack  depth unit     endpoint
  -0.072     45 u_regs   u_regs.u_core_rdata.q[13]$_DFF_PN0_/D
  -0.062     48 u_fit    u_fit.u_sums.g_lane[0].g_sum[11].value[40]$_DFF_PN0_/D
  -0.060     54 u_fit    u_fit.u_sums.g_lane[1].g_sum[10].value[19]$_DFF_PN0_/D

The register fans out to all 56 sums of u_fit, and 1.9 ns of the 8.5 ns path
are its buffer tree. The path to ``u_core_rdata`` then passes a chain of
about twenty alternating nand2 and nor2 cells, a ripple structure in the
readback. Depth counts every cell on the path, repair buffers included.

4 Checks
========

``make check-floorplan`` passed all 68 items. ``make ci-flow`` passed in all
three modes, noting 5,688 scan data pins without a driver. The global
placement's routing congestion estimate ended at 1.10 (RUDY, target not
reached), which is no global route.

5 Not checked
=============

No clock tree, routing, DRC, IR drop or extraction was run. Timing uses
ideal clocks, so the 2.6 ns insertion of the block plan is not in these
figures. Scan chains, scan-out timing and hold across the two trees in shift
wait for stitching.
