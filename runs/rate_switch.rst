.. =============================================================================
.. rate_switch.rst
.. Run rate_switch, the rate switch guards
.. =============================================================================

=====================================
Run rate_switch: rate switch guards
=====================================

1 Cause and repair
==================

Three paths let work start while clk_core was still changing clocks, on the RTL up to
commit ddddc65.

* The rate register followed the synchronized RATE_SELECT in every cycle once the
  correction was inactive and the pipeline empty, so a rate change reversed within
  the switch's latency loaded the register back in the middle of the switch.
  clock_ready compared the enables seen in clk_core, which do not move while clk_core
  is stopped, with the returned rate, found them equal and let the correction start
  while clk_core ran from the other sample clock. A valid word was then corrected with
  derivative neighbours of the other clock.
* A CAPTURE was refused only while RATE_PENDING was set, which clears at the edge that
  loads the rate register, while the switch only starts there. A CAPTURE in its
  access cycle at that edge was accepted, and its record held one sample of the old
  clock and 2,047 of the new. rate_hold saw capture_busy alone, which rises a cycle
  after capture_start, so the register could also load in the cycle after a CAPTURE
  was accepted (a configuration reset during a CAPTURE transfer at rate B showed both).
* The two CONTROL bits pass two synchronizers. When the enable's resolved a cycle
  before the rate's, one write from {0, A} to {1, B} gave one valid word at rate A.

Commit e535bc6 holds the rate register from its load until the enables seen in
clk_core are those of the loaded rate (switch_busy), makes every core-domain access
wait while clock_ready is low, adds capture_start to rate_hold, and takes a rising
CORRECT_ENABLE one clk_core cycle after its synchronizer (enable_request_late). The
crossing entry of CONTROL in signoff/tical_shared.toml states how the pair is taken.
The locked bench passes on the repaired RTL (make bench, 18 of 18).

2 Tests
=======

The extra bench (tests/bench/tical_extra_tb.sv) drives a word on every rising edge of
either sample clock that names its clock and edge, so each valid word and each record
sample can be traced to the edge that took it. tests/bench/tical_clocks_tb.sv runs
tical_clocks alone with the two CONTROL bits reaching their synchronizers 1 to 5 ns
apart, in both orders, at 16 phases around a clk_core edge. The grade runs use
clk_smp_a at 7.142857 ns (200/28 ns), since at 7.1429 ns the two sample clocks drift
2.4 ns over a run and their edges can come too close for the named stream, which the
bench then reports as a failure. make rate-switch-fault applies
tests/cases/rate_switch_unguarded.patch, which takes out the four repairs, to a copy of
the RTL. The table below gives each run on the repaired RTL and its first failure on
the unguarded copy (make rate-switch-fault and make clocks-bench on main).

===================  ==========  ==================================================================
Run                  Repaired    Unguarded copy, first failure
===================  ==========  ==================================================================
rate_return          PASS        cor_valid for clk_smp_a edge 312 with the word of clk_smp_b edge 240
rate_return g560     PASS        cor_data for clk_smp_b edge 11572 not that of edges 11560 to 11562
rate_burst           PASS        cor_valid for clk_smp_a edge 412 with the word of clk_smp_b edge 320
rate_burst g560      PASS        cor_valid for clk_smp_b edge 675 with the word of clk_smp_a edge 927
capture_rate         PASS        record sample 1 is clk_smp_a edge 7428, sample 0 clk_smp_b edge 5941
capture_rate g560    PASS        record sample 1 is clk_smp_a edge 8068, sample 0 clk_smp_b edge 5761
capture_reset        PASS        record sample 1 is clk_smp_a edge 3965, sample 0 clk_smp_b edge 3170
capture_reset g560   PASS        record sample 1 is clk_smp_a edge 4216, sample 0 clk_smp_b edge 3010
control_skew         PASS        correct_enable high at a clk_smp_a edge after the change to rate B
control_skew g560    PASS        correct_enable high at a clk_smp_a edge after the change to rate B
===================  ==========  ==================================================================

With one repair taken out at a time, rate_return and rate_burst failed without the
switch hold, capture_rate and capture_reset without the access wait, capture_reset
alone without capture_start in rate_hold, and control_skew alone without the late
enable. The new runs add about 8 s to the extra bench. Coverage with them is 99.66% of
lines and 99.64% of branches (99.7% and 99.6% by the design's own bench alone), and
the mutant check passed in a CI run on a clean clone of cee5dd0 (460 s at 8 threads, beside the flow).

Only the first accepted CAPTURE at each rate runs to CAPTURE_DONE and is checked at
samples 0 to 5 and 2,040 to 2,047 of lanes 0 and 1, with the index step of 2,047 edges
between them. Every later accepted CAPTURE is ended by a core reset and only its
first eight samples are checked, to keep each run short. Every fault above shows at
the start of a record; a switch in the middle of a record is seen only in the whole
records. The phase between clk_smp_a and clk_smp_b is fixed in each run and is not
swept.

3 Layout
========

A fresh clone of e535bc6 beside the locked files, with an empty build folder, ran
`make finish sdf THREADS=8`. The scan stage stitched 6,686 registers, one more than
run power_fifth (enable_request_late), into seven core chains of 937 or 938 and one
configuration chain of 121, with 17 clock control flops out of the chains. The tree
repair ended at -0.06 ns of setup and +0.08 ns of hold at the grade. Global route left
no overflow and read the latest sink at 2.693 ns and the output registers at 2.323 to
2.335 ns on the final routes. Detailed routing left 0 violations. The first routed
repair round took slow setup at the grade from -0.458 to +0.059 ns and fast hold from
+0.045 to +0.077 ns (flow constraints, extracted parasitics), and the second round
ended at +0.226 and +0.081 ns.

The sign-off runs, pulled to cee5dd0 with no flow input changed, gave SIGNOFF PASS at
both levels, 29 passed with lock and crossings among them. The figures against run
power_fifth, the last layout before the guards, are given below (level tical at
125 MHz unless named).

=============================  ===========  ============
Figure                         power_fifth  rate_switch
=============================  ===========  ============
func_a slow setup, 8.0 ns      +1.093 ns    +1.083 ns
func_a slow setup, 7.1429 ns   not run      +0.226 ns
hold, worst mode and corner    +0.040 ns    +0.046 ns
func_a workload power          52.35 mW     52.63 mW
power at 140 MHz               not run      58.94 mW
func_b power                   51.59 mW     51.91 mW
core skew (slow)               0.476 ns     0.437 ns
insertion (slow)               2.652 ns     2.636 ns
output registers, underated    2.092 ns     2.106 ns
clock pin slew                 102.2 ps     103.5 ps
static IR drop                 0.099%       0.128%
cell area                      932,092 um2  930,359 um2
wire length                    2.886 m      2.908 m
=============================  ===========  ============

The crossing check took the CONTROL pair under its own synchroniser entry
(2 crossings). make check-floorplan, clock-report, clock-report-125, port-registers
and port-registers-125 passed, and clock-phase failed at both periods as listed
(signoff/pending). make reset-sim and make scan-sim, started beside both sign-off runs and
the switch simulation at a load of 16 on 15 cores, and again beside the release runs,
were killed by their 900 s time-out and count as failed. With NETLIST_SIM_TIMEOUT=3000
both passed: the eight chains shifted with the lengths of the order file and all
6,686 registers held the bits of their places, and no output was unknown after the
resets. make switch-sim passed at zero delay, both seeds, 50 + 50 switches and
20 core resets each, with correct output 15 cycles after the switch end, 32 after the
write and 22 after a core reset, and a shortest phase of 4.000 ns; 5,720 of 6,567
register clock pins saw phases across switches. make power-func-b gave 51.91 mW.

At 67fd0de, on the same build folder with no stage run again, make switch-sim
SWITCH_JOBS=6 ran the zero-delay, slow SDF and fast SDF runs to the end in 67 minutes
on an otherwise quiet machine. Zero delay passed with the figures above. Both SDF runs
completed every switch and core reset with the same worst cycle counts (15, 32 and 22)
and failed on the shortest phase alone:

=========  ==============  =========  =====
SDF        switch output   registers  SRAMs
=========  ==============  =========  =====
slow       3.968 ns        3.922 ns   3.946 ns
fast       3.987 ns        3.965 ns   3.971 ns
=========  ==============  =========  =====

Each figure is the same in steady rate A as across switches, so the switch adds no
phase shorter than the steady ones; the misses come from the duty distortion of the
switch and the tree. make -k handoff-views (-j 2, beside the switch runs) wrote every view but
the switch report, and make handoff (-j 4) then wrote the 36 files with their manifest;
the view check passed at every mode and corner, the worst port within 8.0 ps
(reg_wdata[30] hold, shift slow).

At bb564f1, which commits these records, signoff run --release -j 5 at both levels,
side by side in the same folder, each gave SIGNOFF PASS, 30 passed, in 29 minutes.
