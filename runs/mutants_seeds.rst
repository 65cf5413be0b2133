.. =============================================================================
.. mutants_seeds.rst
.. Mutant draws of further seeds and the add decode reset
.. =============================================================================

==========================================================
Mutant runs: further seeds and the reset of the add decode
==========================================================

1 Runs
======

Each run below is the mutant check of level tical with signoff 1.6d,
``signoff run signoff/tical.toml --only lock,design,bench,coverage,mutants -j 4``,
with ``--seed N`` where a seed is given, one run at a time. Runs xseed8 to xseed11
used ``-j 3``, because a proof ran beside them on the fourth core. Every run passed
lock, design, bench (18 of 18 items), coverage and mutants. The runs without the
extra bench drew from commit b4b1c17, the RTL of release 1.5. The runs with it drew
from commit f0d0876, which adds the fit engine's clock gates (README, freeze table),
with tests/bench/tical_extra_tb.sv declared as an [[extra_bench]] of
signoff/tical.toml. The counts are the mutants caught of those counted, after the
set-aside and equivalent ones were drawn again.

============  ========  ========  ===========  ==========  ===========  ========
Run           Seed      Commit    Extra bench  All         Control      Time (s)
============  ========  ========  ===========  ==========  ===========  ========
base          default   b4b1c17   no           28 of 30    17 of 20     287
seed1         1         b4b1c17   no           28 of 30    19 of 20     244
seed2         2         b4b1c17   no           28 of 30    18 of 20     199
seed3         3         b4b1c17   no           28 of 30    16 of 20     291
seed4         4         b4b1c17   no           28 of 30    18 of 20     251
seed5         5         b4b1c17   no           30 of 30    14 of 20     306
seed6         6         b4b1c17   no           29 of 30    17 of 20     277
seed7         7         b4b1c17   no           27 of 30    15 of 20     320
extra_base    default   f0d0876   yes          28 of 30    17 of 20     338
extra_seed4   4         f0d0876   yes          28 of 30    18 of 20     278
extra_seed7   7         f0d0876   yes          28 of 30    16 of 20     327
xseed8        8         f0d0876   yes          29 of 30    18 of 20     295
xseed9        9         f0d0876   yes          29 of 30    17 of 20     300
xseed10       10        f0d0876   yes          27 of 30    16 of 20     365
xseed11       11        f0d0876   yes          29 of 30    19 of 20     304
============  ========  ========  ===========  ==========  ===========  ========

2 Reset of the add decode (mutant 27)
=====================================

Mutant 27 of the default draw leaves the reset out of u_fit.u_sums.bank_add, the add
decode that is registered a cycle ahead of bank_write and opens the bank gates. The
runs of b4b1c17 did not catch it and set it aside by rule:

.. code-block:: text

   note: all: set aside by rule, without proof, and redrawn: 10, 14, 27. Each changes
         only a RAM's idle pins, unused reads or order of words, or scan mode

In the functional modes the core flops clear only once clk_core has stopped, and
their reset is released through a synchronizer that takes two clk_core edges while
the flops are still held. bank_add reloads its input at those edges, which the
cleared stage registers hold at zero, so the decode leaves the reset clear. In test
mode the synchronizers are bypassed, and a reset released while clk_test is stopped
leaves bank_add as it stood at the last clk_core edge of the sweep. bank_write then
opens the bank gate at the second edge after the release. The adder operand and
addend registers are cleared by the same reset and load only when a group adds, and
group_add comes from cleared stage registers, so that write stores zero into a
cleared bank. The shift run's joint reset in a sweep therefore no longer sees the
mutant, as it did in run route_sixth, before the operands were registered beside the
adders (commit 3da6a03).

An output changes only when the first clk_core edge after the release comes with
scan_en high. That edge opens every clock gate, the addend registers take their
terms (term 0 of the count is the constant one), and the stale decode writes the sum
at the next edge. A bounded proof (SymbiYosys, multiclock, smtbmc with yices) of
tical_fit_sums against a copy without the reset, with the add decode driven from
registers that the same reset clears, found this sequence in six steps with scan_en
free. With scan_en held low the same proof found no difference through step 13, where
its 15 minutes ran out, and an unbounded proof (abc pdr) did not decide in 30 minutes.
Both proofs ran on f0d0876, and neither they nor the copy are kept in the
repository.

The extra bench's run test=shift_edge makes that sequence at the top. It captures a
record without overrange words, passes once through test mode so that the clk_test
enable of the core switch is clear, and then cuts a lane 0 sweep with a joint reset
at three points one clk_core cycle apart. Each reset is released in test mode with
clk_test stopped, scan_en is high over the third clk_test edge (the first that reaches
clk_core, after the switch's two falling-edge enable stages) and low after it, and
all 14 sums of lane 0 must read zero. make extra-bench-fault builds the bench on a
copy of tical_fit_sums.sv from tests/cases/bank_add_no_reset.py, without assertions
and from all ones as the mutation run starts, and passes only when the run fails on
the sums. On f0d0876 it gave:

.. code-block:: text

   BENCH FAIL shift_edge at 50052.7 ns: SUM 0,7 bits 31:0 read 0x00000001 after a shift edge at point 1
   BENCH FAIL shift_edge at 61652.7 ns: SUM 0,0 bits 31:0 read 0x00000001 after a shift edge at point 2
   PASS extra-bench-fault: the shift edge run failed on bank_add never reset

The same bench on the RTL of b4b1c17 with the planted copy failed at the same two
points. It passed on the unchanged RTL of both commits from zeros, from all ones and
from random starts (three on b4b1c17, one on f0d0876). In run extra_base the mutant
is caught:

.. code-block:: text

   27,all,caught,tical_extra_tb.test=shift_edge,rtl/tical_fit_sums.sv:75: u_fit.u_sums.bank_add is never reset

The verdicts of mutant 27 are listed below.

============  ========  ===========================================
Run           Commit    Mutant 27
============  ========  ===========================================
base          b4b1c17   set aside by rule (scan mode)
extra_base    f0d0876   caught, tical_extra_tb test=shift_edge
============  ========  ===========================================

The run holds only for the RTL, where scan_en opens the clock gates and shifts
nothing. On a netlist the same edge shifts the chains, so the bench is not a gate
simulation, and an extra bench does not run at gatesim or at a release. The single
shift edge relies on the switch's two enable stages, and the reset points step by
one period of clk_smp_a, so they cover the three cycles of a sample at rate A alone.

3 Draws on the overrange flags
==============================

The flag lines are the overrange register of tical_regs.sv, its set and
write-1-to-clear term (lines 503 to 509 at b4b1c17, 506 to 512 at f0d0876), and its
join into the read data (line 650 at b4b1c17, 653 at f0d0876). The sideband that
sets them is listed apart: raw_ovr, stage_ovr and cor_ovr in tical_correct.sv and
the scan_en gate of cor_ovr in tical.sv. The draws on both are listed below, seeds 1
to 7 from b4b1c17 and seeds 8 to 11 from f0d0876.

============  ===============================================  =====================================  =========
Seed          Flag lines                                       Sideband                               Survivors
                                                                                                      on either
============  ===============================================  =====================================  =========
default       none                                             5 (tical.sv:119, cor_ovr[2]            none
                                                               inverted), 26 (stage_ovr[31] stuck
                                                               at 0), both caught by test=stream_a
1             none                                             9 (tical.sv:119, scan_en inverted in   none
                                                               '~scan_en'), caught by test=stream_a
2             none                                             none                                   none
3             none                                             none                                   none
4             26 (line 508, bit 2 of the clear term stuck at   none                                   none
              1), caught by test=reset_min +seed=3
5             none                                             none                                   none
6             none                                             none                                   none
7             24 (line 508, 'write_go & hit_status' stuck at   30 (raw_ovr[2] stuck at 1), caught     none
              0), caught by test=overrange                     by test=stream_a
8             none                                             none                                   none
9             none                                             11 (tical.sv:119, cor_ovr[3] stuck at  none
                                                               0), caught by test=stream_a
10            none                                             12 (tical.sv:119, cor_ovr[2] stuck at  none
                                                               1), caught by test=stream_a
11            none                                             12 (tical.sv:119, '~scan_en'           none
                                                               inverted), caught by test=stream_a
============  ===============================================  =====================================  =========

No mutant on the flag lines survived, so the extra bench holds no flag test. Two
draws lay beside them. Seed 11 drew mutant 6 on line 650 of f0d0876, the record
select of the read-data case that the flags join, caught by test=rate_switch. Seed
10 drew mutant 90, '~overrange_10' stuck at 1 in the fit engine's group_add, which
skips overrange samples in a sweep and does not reach the flags. It survived. The
bank write follows group_add_next, and group_add only loads the operand registers,
so the mutant adds an operand load for an overrange sample. It was not analysed
further.

Seeds 4 and 7 were run again on f0d0876 with the extra bench declared (runs
extra_seed4 and extra_seed7). Both drew the same flag mutants, numbered 25 and 24
and now on line 511, and the same runs caught them:

.. code-block:: text

   25,all,caught,"test=reset_min,seed=3","rtl/tical_regs.sv:511: bit 2 of '{4{write_go & hit_status}} & cmd_wdata[11:8]' stuck at 1 in '~({4{write_go & hit_status}} & cmd_wdata[11:8])', in the logic of u_regs.overrange (Yosys's $not, pin A, bit 2 of 4)"
   24,all,caught,test=overrange,"rtl/tical_regs.sv:511: 'write_go & hit_status' stuck at 0, in the logic of u_regs.overrange"

4 Not checked
=============

- Only the default seed and seeds 1 to 11 were drawn. The draws met the flag
  register's set and clear term twice, and never its reset or its join into the read
  data.
- That mutant 27 changes no output with scan_en held low rests on the RTL and on a
  bounded proof of 13 steps, not on a complete proof. The sign-off rule that sets it
  aside was not read beyond its note.
- test=shift_edge checks the sums of lane 0 only, and CORE_STATUS is not read in
  test mode.
- Level tical_g560 declares no extra bench and was not run.
