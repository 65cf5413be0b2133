.. =============================================================================
.. integration.rst
.. Notes for the chip integrator
.. =============================================================================

==================================
Snowfall-TICAL integration notes
==================================

1 Block
=======

Snowfall-TICAL is delivered as one hard macro, ``tical``, with ten SRAMs inside. Its
supply pins are the TopMetal1 stripes of VDD and VSS, which run north to south.
TopMetal2 is free for the chip, whose TopMetal2 straps are expected to cross the block
at least every 150 um for each net, because the block's static IR-drop budget
assumes feeds at that pitch. Signals use Metal1 to Metal5 only.

2 Hand-off views
================

The Makefile builds the views below from a clean checkout.

===============================  ==========================================
View                             Contents
===============================  ==========================================
GDS                              full layout with fill
LEF                              abstract with pins and obstructions
Liberty                          one timing model per mode and corner
Verilog netlist                  the routed netlist with scan
SPEF                             parasitics at the slow and fast corners
SDC                              the three mode constraint files
switch report                    shortest clk_core phase across switches
===============================  ==========================================

3 Clocks and resets
===================

clk_smp_a and clk_smp_b enter at the southwest corner, where the converter's clock
generator ends. Both must run while a rate switch is made and during a core reset.
clk_cfg must run during a configuration reset. Insertion delay from any clock pin to
every flop and SRAM is at most 3.0 ns in every mode, to match the converter's launch.

Both resets assert asynchronously and must be held for at least 100 ns. At power-up
they are asserted together. test_mode changes only while both resets are asserted.

4 Port timing
=============

The port budgets below count from the clock at the block pin.

==============================  =============  =============
Ports                           func_a         func_b
==============================  =============  =============
adc_data, adc_ovr input delay   3.6 ns         4.5 ns
cor_* output delay              3.6 ns         4.5 ns
reg_* input and output delay    10.0 ns        10.0 ns
==============================  =============  =============

In shift mode every port has 10.0 ns of input or output delay against clk_test.
Every input is driven by the equivalent of sg13g2_buf_4, and every output sees 20 fF.

5 Host procedure
================

A calibration runs as follows.

1. Load SINE and COSINE with the quarter-wave tables of the specification,
   section 4.2. The tables keep their contents through a core reset.
2. Enable the reference tone and write THETA0, OMEGA and first estimates.
3. Write CLEAR_SUMS, then for each capture: CAPTURE, wait for CAPTURE_DONE, SWEEP with
   the lanes wanted, wait for SWEEP_DONE. Up to 16 captures may be accumulated.
4. Read the 14 sums of each lane, solve the Gauss-Newton step for A, B, C and the
   frequency of each lane, write new estimates and repeat from step 3 until the step
   is small.
5. From the fitted amplitude, offset and phase of each lane, compute the offset, gain
   and delay coefficients relative to the lane mean, write them and issue APPLY.

The Python reference model (model/host_fit.py) carries out steps 4 and 5. The tone
should lie below about a quarter of the full sample rate, where the derivative filter
of the correction path is accurate (specification, section 2.1).
