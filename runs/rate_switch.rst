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

=================  ==========  ==================================================================
Run                Repaired    Unguarded copy, first failure
=================  ==========  ==================================================================
rate_return        PASS        cor_valid for clk_smp_a edge 312 with the word of clk_smp_b edge 240
rate_return g560   PASS        cor_data for clk_smp_b edge 11572 not that of edges 11560 to 11562
rate_burst         PASS        cor_valid for clk_smp_a edge 412 with the word of clk_smp_b edge 320
rate_burst g560    PASS        cor_valid for clk_smp_b edge 675 with the word of clk_smp_a edge 927
capture_rate       PASS        record sample 1 is clk_smp_a edge 7428, sample 0 clk_smp_b edge 5941
capture_rate g560  PASS        record sample 1 is clk_smp_a edge 8068, sample 0 clk_smp_b edge 5761
capture_reset      PASS        record sample 1 is clk_smp_a edge 3965, sample 0 clk_smp_b edge 3170
capture_reset g560 PASS        record sample 1 is clk_smp_a edge 4216, sample 0 clk_smp_b edge 3010
control_skew       PASS        correct_enable high at a clk_smp_a edge after the change to rate B
control_skew g560  PASS        correct_enable high at a clk_smp_a edge after the change to rate B
=================  ==========  ==================================================================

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
