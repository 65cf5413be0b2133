.. =============================================================================
.. specification.rst
.. Snowfall-TICAL block specification
.. =============================================================================

======================================
Snowfall-TICAL calibration engine
======================================

1 Design
========

Snowfall-TICAL corrects the four lanes of a time-interleaved 12-bit ADC running at
500 MS/s and measures their mismatch. Every clk_core cycle carries one sample per
lane. The correction path removes each lane's offset, gain error and sampling skew.
The capture unit records the injected reference tone, and the fit engine turns each
lane's record into the 14 normal-equation sums of a four-parameter sine fit. The host
reads the sums, solves the fit and writes back model estimates and lane coefficients
through the register port.

The block is hardened flat as one level, ``tical``, in IHP SG13G2 with ten SRAMs from
the PDK. Ports, registers and the behaviour seen at them are given in the interface
specification. This document gives the arithmetic, the clocking and the physical plan.

1.1 Units
---------

The RTL hierarchy under ``tical`` is listed below. Instance names are fixed, because
the floorplan and constraint scripts find cells by them.

===========  ===============  ================================================
Instance     Module           Function
===========  ===============  ================================================
u_clocks     tical_clocks     clock switches, rate register, reset sequencing
u_correct    tical_correct    four-lane offset, gain and skew correction
u_capture    tical_capture    raw sample records, eight record SRAMs
u_fit        tical_fit        NCO, sine model, multipliers, four sum banks
u_regs       tical_regs       register port, clock-domain handshake, registers
===========  ===============  ================================================

SRAMs, clock gates, clock switches and synchronizers stand behind the wrapper modules
tical_sram_record, tical_sram_table, tical_clock_gate, tical_clock_switch and
tical_sync.

1.2 Number formats
------------------

All samples and coefficients are two's complement unless marked unsigned. A format
written I.F has I integer bits including the sign and F fraction bits. The rounding
used throughout is round half up,

   rnd(v, k) = floor((v + 2^(k-1)) / 2^k)

which the RTL implements as an addition of 2^(k-1) followed by an arithmetic right
shift by k. sat(v, w) clamps v to the range of a w-bit signed number.

2 Correction path
=================

2.1 Operation
-------------

Lane k of word n is the full-rate sample m = 4n + k. The path is one pipeline for all
four lanes, because the differentiator works on the full-rate stream and reads
neighbouring lanes. Each lane k has an offset o_k (16 bits, 12.4), a gain g_k
(16 bits unsigned, 1.15, so 0x8000 is a gain of 1.0) and a fractional delay u_k
(16 bits, 1.15, in units of one full-rate sample).

The steps for sample m of lane k, with x the 12-bit input value, are:

==========  =====================================================  ============
Step        Operation                                              Result
==========  =====================================================  ============
offset      y = x * 16 - o_k                                       17 bits, 13.4
gain        z = rnd(y * g_k, 15), g_k zero-extended to 17 bits     18 bits, 14.4
derivative  d = 49 (z[m+1] - z[m-1]) - 10 (z[m+2] - z[m-2])        25 bits
            + (z[m+3] - z[m-3])
            e = rnd(d, 6)                                          19 bits, 15.4
delay       f = rnd(e * u_k, 15)                                   19 bits, 15.4
sum         w = sat(rnd(z + f, 2), 14)                             14 bits, 12.2
==========  =====================================================  ============

None of the intermediate results can overflow its width. The offset stage is 17 bits
wide so that x = -2048 with a positive offset does not wrap, and the gain is
zero-extended so that 0x8000 multiplies by +1.0.

The derivative filter is a fixed antisymmetric 7-tap FIR with taps 49/64, -10/64 and
1/64, built from shifts and adds. Its first moment is exactly 1/2 per side, so e is the
slope of z in units of one full-rate sample. The delay branch then gives
w = z + u_k e, the value of lane k's sample moved by u_k samples. A positive u_k
corrects a lane that samples early.

The overrange bit travels with its sample unchanged. Saturation of w does not set it.

The derivative filter is exact for slowly varying signals and falls short at high
input frequencies. Its gain relative to an ideal slope is listed below, and the skew
that remains after correction is one minus this gain times the uncorrected skew. The
figures come from the reference model's frequency response.

=========================  ======
Input frequency            Gain
=========================  ======
0.20 fs (100 MHz)          0.998
0.25 fs (125 MHz)          0.955
0.30 fs (150 MHz)          0.86
0.40 fs (200 MHz)          0.49
=========================  ======

The calibration tone should therefore lie below about 0.25 fs, where the measured skew
is also the skew that the path corrects.

2.2 Pipeline and latency
------------------------

The pipeline runs every cycle, whatever the correction enable, and its stages are
listed below.

==================  ======  ====================================================
Stage               Cycles  Contents
==================  ======  ====================================================
input register      1       adc_data and adc_ovr of all lanes, valid flag
offset              1       y for four lanes
gain                3       17 x 17 multiply, rounding
derivative          2       seven-tap FIR in carry-save form, add and round
delay               2       19 x 16 multiply, rounding
sum                 1       add, round, saturate
output register     1       cor_data, cor_ovr, cor_valid
==================  ======  ====================================================

A word presented on adc_data for rising edge j of clk_core appears on cor_data for
edge j + 11, so the correction latency is 11 cycles in both modes, against the
specification's limit of 14. The derivative of a word needs the next word. Its first
cycle reads all seven samples while the next word is still in the gain stage, so the
look-ahead costs no cycle.

A word is valid when the core copy of the correction enable is set in the cycle that
the input register takes it. The valid flag travels with the word and leaves as
cor_valid. cor_data and cor_ovr are zero while cor_valid is low. The first valid word
after the enable rises is corrected with real neighbours, because the pipeline always
carries the live input stream.

2.3 Coefficient update
----------------------

Coefficient writes go to shadow registers and have no effect until the APPLY command.
A read returns the shadow value. APPLY moves all twelve shadow values into the active
registers as one set. A COMMAND write executes at a clk_core edge like every other
core write, and the first word that the input register takes after the clock edge
that executes APPLY is processed with the new set in every stage, every earlier word
with the old set. The apply marker is registered at that edge and enters the input
register with the next word. It travels down the pipeline with that word and loads
each stage's active register as the word reaches it. The last coefficient that the
marker loads is the delay, six cycles after the offset, so APPLY_BUSY is set for the
seven cycles after APPLY, and writes to the coefficient registers wait while it is
set. A word next to the switch-over word keeps its own set in the derivative, so the
derivative of the words around the switch-over mixes old and new gain outputs.

3 Capture unit
==============

A CAPTURE command records 2,048 consecutive raw words from the input register, one
per cycle, starting with the first word after the command executes. Sample i of lane k
(i = 0 to 2,047) is stored as a 16-bit field holding the 12-bit value in bits 11:0,
the overrange bit in bit 12 and zero in bits 15:13. Record word w of lane k
(w = 0 to 1,023) holds sample 2w in bits 15:0 and sample 2w + 1 in bits 31:16. Each
lane owns two RM_IHPSG13_1P_512x32_c2_bm_bist SRAMs. Words 0 to 511 lie in half 0
(instance u_record_k_0) and words 512 to 1,023 in half 1 (u_record_k_1), so each lane
writes one word every two cycles. Bits 15:13 of every field read as zero. The other
bits are undefined until the first capture, because no reset clears the SRAMs.

A free-running 32-bit clk_core counter, cleared by the core reset, is latched into
TIMESTAMP in the cycle that sample 0 is taken. CAPTURE_BUSY is set for 2,049 cycles
from the command, and CAPTURE_DONE is set when it clears.

Record reads take two cycles. The SRAM is clocked with the read address at edge j, and
the read data register loads at edge j + 2. No other access reaches that SRAM at edge
j + 1, so the SRAM output holds and the path from the SRAM clock pin to the data
register is a true two-cycle path. An assertion in the RTL checks both conditions.

4 Fit engine
============

4.1 Sweep order
---------------

A SWEEP command names a lane mask. The engine processes the selected records in
ascending lane order, sample 0 to 2,047 of each, one sample every 12 / FIT_MULTIPLIERS
cycles (three cycles with the four multipliers of this block), with no gap between
lanes. Samples whose overrange bit is set are skipped: they advance the
NCO and the dither like any other sample but add nothing to any sum, the count
included.

4.2 Phase and table addressing
------------------------------

For lane k and record index n the full-rate time is t = 4n + k - 4096, a 13-bit
signed number. The phase is

   theta = (THETA0 + OMEGA * t) mod 2^32

which the NCO forms without a multiplier, starting each lane at
THETA0 - 4096 OMEGA + k OMEGA and adding 4 OMEGA per sample.

Each sample reads both tables twice, at theta and at 2 theta. To avoid a phase error
that depends on the lane, a pseudo-random dither covering the 22 discarded phase bits
is added before truncation. The dither comes from a 32-bit xorshift generator s,
loaded with 0x2545F491 at the start of each lane and advanced once per sample, skipped
samples included, before the sample uses it:

   s = s xor (s << 13);  s = s xor (s >> 17);  s = s xor (s << 5)

with all shifts logical on 32 bits. The two table addresses are

   p1 = ((theta + s[21:0]) mod 2^32) >> 22
   p2 = ((2 theta + s[31:10]) mod 2^32) >> 22

Each 10-bit address p splits into the quadrant q = p[9:8] and the index i = p[7:0].
With S = SINE[i] and C = COSINE[i] read as 16-bit signed numbers, the folded values
are given below. Negation is exact, so the results are 17-bit signed.

=========  ===========  ===========
Quadrant   cos value    sin value
=========  ===========  ===========
0          C            S
1          -S           C
2          -C           -S
3          S            -C
=========  ===========  ===========

The read at p1 gives c and s, and the read at p2 gives c2 and s2. Because the dither is
uniform over one table step, the truncated address is an unbiased estimate of the
phase, and the host loads SINE[i] = rnd(32767 sin(2 pi i / 1024)) and COSINE[i] the
matching cosine. Reloading the generator for every lane makes a lane's sums the same
whichever lanes a sweep names.

4.3 Model and sums
------------------

The model of lane k is A_k cos(theta) + B_k sin(theta) + C_k, with the estimates
A_k, B_k and C_k in 12.4 format (16 bits) and x the 12-bit sample value. Per sample
the engine forms:

==========  =================================================  =========
Term        Definition                                         Bound
==========  =================================================  =========
ac, bs      rnd(A_k c, 15), rnd(B_k s, 15)                     2^15
bc, as      rnd(B_k c, 15), rnd(A_k s, 15)                     2^15
q           bc - as                                            2^16
r           x * 16 - ac - bs - C_k                             2^17
g           rnd(t q, 12)                                       2^16
==========  =================================================  =========

r is the residual and g the model's slope with respect to the frequency. With the
operand ranges above, r lies between -131,071 and 131,056, so it always fits 18 bits
and needs no saturation. The 14 sums
of each lane are listed below in their register order. Each is a 40-bit two's
complement accumulator.

=====  ======  =====================================  ==========
Index  Name    Term added per sample                  Bound
=====  ======  =====================================  ==========
0      N       1                                      1
1      C       c                                      2^15
2      S       s                                      2^15
3      G       g                                      2^16
4      CC      rnd(32768 + c2, 1)                     2^15
5      CS      rnd(s2, 1)                             2^14
6      SS      rnd(32768 - c2, 1)                     2^15
7      CG      rnd(c g, 15)                           2^16
8      SG      rnd(s g, 15)                           2^16
9      GG      rnd(g g, 15)                           2^17
10     R       r                                      2^17
11     CR      rnd(c r, 15)                           2^17
12     SR      rnd(s r, 15)                           2^17
13     GR      rnd(g r, 15)                           2^18
=====  ======  =====================================  ==========

Sums 0 to 9 form the 10 entries of J'J and sums 10 to 13 the 4 entries of J'r, where
the Jacobian columns are c, s, 1 and g. The products cc, cs and ss come from the
2 theta reads, because cos^2 = (1 + cos 2theta) / 2 and so on, and need no multiplier.
The eleven true products (ac, bs, bc, as, tq, cr, sr, cg, sg, gg, gr) are 18 x 18 bit
signed multiplications or narrower. FIT_MULTIPLIERS multipliers of two pipeline stages
each share them in twelve slots per sample: six multipliers over two cycles, or four
over three cycles. With four multipliers the operands of a slot are registered ahead
of the multiplier, so a product is ready three cycles after its slot. The
specification accepts 4 to 12 multipliers after trial synthesis. The first synthesis
of the whole block gave 42,800 logic cells with six, against an estimate of about
32,000, and four save about 4,300 of them, so the block uses four. The RTL also builds
with six.

4.4 Sum banks and overflow
--------------------------

Every lane has its own bank of 14 sums, and the bank follows the lane of the sample
through the pipeline, so a four-lane sweep keeps the lanes apart. CLEAR_SUMS clears all
four banks. A bank only ever receives its own lane's samples, at most 2,048 per sweep.
Every term is at most 2^18 in magnitude, so after 16 sweeps (32,768 samples) a sum is
at most 2^33, and a sum can first wrap after 1,024 sweeps of its lane
(2^39 / (2^18 x 2,048)). The specification's case of 16 captures of four records can
therefore never overflow a 40-bit sum.

4.5 Clock gating
----------------

The fit engine's registers load only in the cycles that need them. Each stage register
group sits behind a clock gate, and the sum adders' lane copies and the sum read
copies, which loaded in every cycle up to release 1.5, are gated as listed below. Each
gate takes its enable from a register of its own beside it, loaded a cycle ahead,
because the gate's enable is checked against the gate's own clock, which arrives
earlier than the registers' clock, and a decoded enable failed that check twice in
this block. An enable may be high in more cycles than its group needs (the lane copies
also load for an overrange sample, which adds nothing), and an assertion holds each
enable high in every cycle that its group's value is used.

======================================  =========  ======  ======================================
Register group                          Registers  Gates   Enable, registered a cycle ahead
======================================  =========  ======  ======================================
sum lane copies                         168        4       the group adds in the next cycle
sum read lane and index copies          36         1       the command loaded in the last cycle
======================================  =========  ======  ======================================

The register counts are the RTL's, and synthesis removes the bits that nothing reads.
The multiplier factors, rows and products, the sum turn copies and the held sum load in
every cycle. Release 1.6's first candidate layout (run power_third) had 20 more gates
on them, and they were taken out again: the func_b window samples without pause, so
these gates stood open in every func_b cycle (the turn copies' gates in two of three),
and the subtrees that the tree builder hangs below a gate (319 buffers, their own leaf
clusters each with a balance buffer) drew 2.49 mW on func_b and 1.69 mW on func_a,
against 1.22 and 1.83 mW that the gating took off the registers' clock pins
(per-instance power of make power-breakdown on power_third). The correction path's
pipeline registers load in every cycle while correcting and are not gated.

4.6 Sweep time
--------------

Sweeping four records takes 4 x 2,048 x 3 = 24,576 cycles plus one pipeline fill of
16 cycles with four multipliers. The specification's limit of 16,500 cycles holds for
six multipliers and scales with their number, so the sweep time is judged as
sweep cycles x FIT_MULTIPLIERS / 6. The bench measures 24,590 cycles from the
acknowledge of the SWEEP write to SWEEP_DONE, which scales to 16,393.

5 Clocks, modes and resets
==========================

5.1 Clocks
----------

The clocks are named after their ports in every constraint file. The block is built
once and signed off at two grades on that layout: at the specification's 125 MHz
(level tical) and at 140 MHz for the converter's 560 MS/s grade (level tical_g560).
Only clk_smp_a differs between them.

=========  ============  ================  ========================================
Clock      Period        Uncertainty       Reaches
                         (hold / setup)
=========  ============  ================  ========================================
clk_smp_a  8.0 ns,       0.05 / 0.25 ns    core tree in func_a
           7.1429 ns
           at 140 MHz
clk_smp_b  10.0 ns       0.05 / 0.30 ns    core tree in func_b
clk_cfg    25.0 ns       0.05 / 0.25 ns    configuration tree in func_a and func_b
clk_test   40.0 ns       0.05 / 0.25 ns    both trees in shift
=========  ============  ================  ========================================

The grade's period is 200/28 ns, so that eight clk_cfg cycles hold a whole number of
clk_smp_a cycles. Every constraint file reads the period of clk_smp_a from
TICAL_PERIOD_A and the bound on every crossing and asynchronous input from
TICAL_MAX_DELAY. Both are 7.1429 ns in the flow, which closes the block at the grade,
and each level's sign-off configuration sets them for its modes (8.0 ns for tical).
The port budgets do not scale with the grade: the sample ports keep 3.6 ns outside at
rate A, because the converter's launch and the acquisition memory's capture are set
by their own circuits.

The core tree is driven by one three-way glitch-free switch, u_clocks.u_core_switch,
which selects clk_smp_a, clk_smp_b or clk_test. Its output is clk_core. The
configuration tree has a two-way switch of the same design, u_clocks.u_conf_switch,
for clk_cfg and clk_test, whose output is clk_conf.

Each switch input i has a NAND2 gate (u_gate_i, clock on pin A, enable on pin B), and
one NAND3 or NAND2 (u_combine) joins them. The two inverting stages cancel each
other's rise and fall difference, so the clk_core phases stay close to the input's.
The enable of input i comes from a pair of flops clocked on the falling edge of
input i. Their input is the selection of input i, held clear while any other enable
of the switch is set. An enable is therefore set only after every other one has been
seen clear, and it is cleared only on its own falling edge, so no output phase is
shortened by a normal switch.

5.2 Modes
---------

The three modes share one netlist and differ in the static inputs below, which the
constraints set by case analysis.

======  =========  =======  ===========  ====================
Mode    test_mode  scan_en  Core tree    Configuration tree
======  =========  =======  ===========  ====================
func_a  0          0        clk_smp_a    clk_cfg
func_b  0          0        clk_smp_b    clk_cfg
shift   1          1        clk_test     clk_test
======  =========  =======  ===========  ====================

test_mode clears the sample and configuration enables directly, and clears the test
enables directly when it falls. Entering shift therefore needs only clk_test, and
leaving it needs only the clock that the rate register selects.

A shift leaves random words in every flop of the chains. The register port's
handshake (request, acknowledge and their synchronizers, the port state, the read
acknowledge and the abandon flag), the core's command strobes and the fit engine's
sample valids are therefore cleared at the first capture edge after scan_en falls,
so that the port serves the host from the shifted state and no sweep runs on from
it. Two flops in u_clocks, one in each tree, hold scan_en from the edge before and
stay out of the chains, as the clock switch flops do.

5.3 Rate register
-----------------

The rate register lives in u_clocks on clk_core and resets to rate A. It loads the
synchronized RATE_SELECT only while the correction is inactive, no valid word is in
the pipeline and no switch is in progress (switch_busy). It also holds from the cycle
in which a CAPTURE is accepted until the capture ends (rate_hold). A switch is in
progress from the edge that loads the rate register until the enables seen in
clk_core are those of the loaded rate, so one switch ends before the next starts. The
switch has finished when the enable of the selected input is seen set, and every
other enable is seen clear, through synchronizers in clk_core.

clock_ready is registered from the comparison of the enables seen with those of the
rate about to be loaded. It falls at the edge that loads the rate register, rises
once the switch is seen finished, and is low after a core reset until the enables
have been seen. Every core-domain register access waits while it is low, so no access
executes on the old clock's last edges.

The correction is active only while the synchronized CORRECT_ENABLE is set, the rate
register equals the synchronized RATE_SELECT and clock_ready is set. Both CONTROL bits
load at one clk_cfg edge, and either synchronizer may resolve a cycle after the other.
A rising CORRECT_ENABLE is therefore taken one clk_core cycle after its synchronizer
(enable_request_late), so that it is never seen ahead of a rate change written in the
same CONTROL write. A falling one is taken at once.

After a core reset alone the rate register returns to A, the correction stays
inactive because the rate differs from RATE_SELECT, the pipeline is empty, and the
register loads the requested rate. The block then resumes at that rate.

5.4 Resets
----------

The reset sequence for each domain is listed below.

=========================  =========================================================
Reset                      Sequence
=========================  =========================================================
core, functional modes     rst_core_n is synchronized in clk_smp_a and clk_smp_b
                           (assert at once, release after two falling edges) and
                           clears each core switch enable on its falling edge. Once
                           every enable is clear and clk_core has stopped, the core
                           flops are cleared asynchronously. Release is through a
                           two-flop synchronizer in clk_core, once the clock runs
                           again.
configuration, functional  rst_cfg_n clears the configuration flops asynchronously
                           and is released through a two-flop synchronizer in
                           clk_conf. It clears the configuration switch enable on
                           the falling edge of clk_cfg.
register handshake         The request flag and the held address, data and write
                           flag of the core-domain handshake are cleared only while
                           both resets are asserted together, so that a transfer
                           in flight is never cut by a configuration reset alone.
shift                      The synchronizers are bypassed, and each reset acts
                           directly from its port.
=========================  =========================================================

Clearing the core flops only after clk_core has stopped keeps every SRAM from being
clocked while its address or enable changes asynchronously.

6 Floorplan
===========

6.1 Size
--------

The die is a 1.5 to 1 rectangle with its long side west to east. The core is sized for
52% utilization, taken as synthesized standard-cell area plus SRAM area over the core
area, at the first synthesis. The SRAM areas are listed below.

===============================  =====  ===================  ===========
Macro                            Count  Size (um)            Area (um2)
===============================  =====  ===================  ===========
RM_IHPSG13_1P_512x32_c2_bm_bist  8      416.64 x 191.34      637,759
RM_IHPSG13_1P_256x16_c2_bm_bist  2      236.80 x 118.78      56,254
total                                                        694,013
===============================  =====  ===================  ===========

With the planned 0.60 mm2 of cells the core is (0.60 + 0.69) / 0.52 = 2.48 mm2, about
1,930 x 1,290 um. The floorplan script computes the size from the synthesized area
and records it in the run.

6.2 Regions
-----------

The layout follows the data flow. Samples enter at the west, pass the correction band
eastward and leave at the east. The SRAMs block Metal1 to Metal4, and Metal5 runs
east to west, so no signal crosses an SRAM row north to south. The regions are listed
below from north to south.

=================  ==========================================================
Region             Contents
=================  ==========================================================
record row N       lanes 2 and 3 at the north edge, orientation R0, pins south
fit band           about 520 um; u_fit, the record read registers at the
                   pins, the table SRAMs stacked at the east end
record row M       lanes 0 and 1, orientation MX, pins north
correction band    u_correct, lanes in pin order, west to east
register block     u_regs at the south edge, centre
clock corner       u_clocks and the clock ports, southwest
=================  ==========================================================

A row holds four record SRAMs. The two SRAMs of a lane stand 20 um apart, and each row
has a west gap and a centre gap of at least 60 um, so a row is
4 x 416.64 + 2 x 20 + 2 x 60 = 1,827 um wide. It fits a core 1,827 um wide or more,
which 52% utilization gives from 0.46 mm2 of cells upward. The floorplan script places
the rows from the core's actual width and stops with an error if they do not fit.
Capture write data runs north through the west gap, and register traffic to the fit
engine through the centre gap.

The fit band was 480 um up to release 1.4. The fit engine's stages for the 560 MS/s
grade add about 650 registers, and at 480 um the placer spilled 329 of the fit
engine's registers south of record row M (99 before), whose wires to the band then
overflowed the vertical layers across the row (1,640 in a trial global route of ten
rounds). The band is therefore 520 um, and the correction band, whose unit lost 88
registers in its retiming, is 40 um lower.

6.3 Pins
--------

The pins are placed on the edges below.

==========================================  ==========================================
Ports                                       Edge
==========================================  ==========================================
adc_data, adc_ovr                           west, lane 0 southmost
cor_data, cor_ovr, cor_valid                east, lane 0 southmost
reg_req, reg_we, reg_addr, reg_wdata,       south, centre
reg_ack, reg_rdata, reg_irq
clk_cfg, rst_cfg_n, rst_core_n              south
clk_test, test_mode, scan_en, scan_in,      south, west part
scan_out
clk_smp_a, clk_smp_b                        south edge at the southwest corner
==========================================  ==========================================

7 Timing budgets
================

7.1 Clock trees
---------------

The switches sit at the southwest corner. A placed buf_16 trunk on Metal4 and Metal5
carries clk_core to the centre of its sinks, and a tree of at most five levels, clock
gates included, fans out from there. The specification limits insertion delay to
3.0 ns from any clock port to every flop and SRAM in every mode. The slow-corner budget
below sums to exactly that limit. The first budget (2.6 ns) gave the trunk 0.50 ns and
the tree 1.40 ns. The trunk needs five buf_16 over its 1.66 mm and took 0.72 ns, and
the gated sum banks need four levels behind their gates, so the tree took 1.85 ns (run
route_fourth). The stages are therefore restated, with the port and switch stages
brought down to what they take.

======================================  ========
Stage                                   Budget
======================================  ========
port to switch                          0.10 ns
switch, two inverting stages            0.25 ns
trunk, about 1.7 mm                     0.75 ns
tree and wire to the leaves             1.90 ns
======================================  ========

The configuration tree's trunk also carries the delay that matches it to the core
tree in shift, so only its total is held to the limit. At 3.0 ns of insertion the east
output margin of section 7.2 falls from 0.53 ns to 0.11 ns, and sign-off times those
outputs from the measured tree.

Skew is at most 0.6 ns within each tree, and in shift mode also across both trees, so
the configuration tree's root is delayed to match the core tree. Every sink counts at
both ends of the skew, flops and SRAM clock pins alike.

The tree builder hangs the SRAMs beside the clock gates, where they arrived 0.6 to
1.5 ns ahead of the registers at the slow corner (run route_sixth). Each SRAM clock pin
therefore gets a chain of buf_2 in front of it. The SRAMs are held at the early end of the window, because every step
later costs hold delay on each of their inputs (the address and data hold times of the
SRAMs are 0.85 and 0.91 ns at the slow corner).

The clk_core duty cycle is kept by the choice of cells. A buf_4 that drives a small
load delays the rising edge about 24 ps more than the falling edge at the slow corner,
while a buf_2 differs by about 3 ps and a buf_8 or buf_16 by about -7 ps. Every leaf
balance cell and every buffer left with a single near load is therefore a buf_2, and
the leaf cluster drivers and the subtree delay cells are buf_8. The first trunk stage,
which the switch's NAND3 drives, and the root of the register tree outside the clock
gates are buf_4, which shorten the high phase and so cancel the stretch of the NAND3
and of the clock gates.

The clock network drew 35.6 of the 62.1 mW of workload power in release 1.1, 8.6 mW of
it in 5,131 leaf balance cells, 8.4 mW in buf_16 leaf drivers and 1.2 mW in the tree
builder's dummy loads (runs/power_recovery.rst). The trees are therefore balanced at
the roots of early subtrees first, the leaves are driven by buf_8, and the tree
builder adds no dummy loads.

The trees are built in the order below, because the tree builder skips a net that a
buffer already drives and balances the trees behind the clock gates only coarsely.

1. The gates of both switches are fixed beside the clock pins before placement.
2. The tree builder runs on the two switch outputs and on every clock gate output,
   with clusters of eight sinks at most, each driven by a buf_8, and no dummy loads.
3. The trunk is inserted on the wire from each switch to its tree root, one buffer
   beside the switch and one buf_16 every 400 um after it, north first and then east.
   The first core trunk stage is a buf_4, and the first configuration stage a buf_16.
4. The root of the core register tree becomes a buf_4.
5. The configuration tree is delayed at its tap until its mean register arrival is
   within 0.1 ns of the core tree's.
6. A tree buffer with more than eight sinks is copied beside each further group of
   eight sinks, on the same input net, so that its branch gains no level. A tree
   buf_16 that then drives only register clock pins, at most eight within 200 um of
   half perimeter, becomes a buf_8. The tree builder clusters the sinks of large nets
   only, so the trees behind most clock gates end in such buffers.
7. Subtree balance: from the top of each tree down, a clock net whose sinks all lie
   at least 0.05 ns before the window (0.30 ns before the latest sink, 0.40 ns for an
   SRAM) and at least 0.25 ns before the latest sink gets a buf_8 at its root, which
   delays its whole subtree; a net without that room is passed to the nets below it.
   One buffer a net a round, until no net qualifies.
8. Each SRAM clock pin gets a buf_2 in front of it, one a round, until it lies within
   0.35 ns of the latest register.
9. Every leaf net whose registers arrive more than 0.30 ns before the latest sink of
   either tree gets a buf_2 in front of those registers, one a round, until every
   register lies inside that window. An SRAM clock pin gets one only when it lies
   more than 0.40 ns before the latest sink.
10. A tree or subtree delay buffer that drives a single buffer within 30 um becomes a
    buf_2; the register tree's root stays a buf_4.
11. After global routing, steps 7 and 9 run again to the same windows on the
    global-route parasitics, because the routed wires spread the arrivals that the
    steps before balanced on placement estimates by up to 0.72 ns. Step 10 does not
    run again there: run route_eighth ran it after that stage's last balance, which
    left the routed core skew at 0.579 ns and took the duty trim off the register
    tree's root.

12. The registers that drive the cor_* ports stand beside their ports and are clocked
    from a subtree of their own, clk_core_out, which a branch of buf_16 feeds from the
    first trunk stage along the correction band. Its early registers are balanced to
    within 0.12 ns, and the subtree is delayed at its root until its earliest
    register lies no more than 0.56 ns before the latest other sink of the core
    tree, after step 10 and again after global routing. At the grade the east
    outputs leave 2.24 ns of insertion before derate to these registers (section
    7.2; clock-report divides the late arrival by the mode's late derate and fails
    above it), while the skew limit counts them with every other sink, so the
    subtree takes the early end of the window and the rest of the tree sets where
    that end lies.

7.2 Paths
---------

The budgets below are derived at the slow corner with 5% derate and the mode's setup
uncertainty. Port budgets count from the clock at the port.

=================================  ===================================================  ========
Path                               Derivation                                           Margin
=================================  ===================================================  ========
record SRAM read, one cycle        8.0 - 6.38 x 1.05 - 0.25 - 0.10                      0.95 ns
record SRAM read, two cycles       16.0 - 6.38 x 1.05 - 0.25 - 0.10                     8.95 ns
table SRAM read                    8.0 - 4.99 x 1.05 - 0.25 - 0.10                      2.41 ns
east output, func_a                8.0 - 3.6 - 0.25 - (3.0 + 0.45 + 0.4) x 1.05         0.11 ns
west input, hold at fast corner    0 minimum input delay against about 1.4 ns           about
                                   of insertion                                         1.5 ns
                                                                                        padding
SRAM input, hold                   0.91 ns data and 0.85 ns address hold time against   padding
                                   the launch register's clock-to-output, with the
                                   SRAM clock up to the skew after that register's
=================================  ===================================================  ========

At the 560 MS/s grade the same derivations at 7.1429 ns give the budgets below. The
register-to-register margin of release 1.4 (+0.046 ns at 8.0 ns) falls short by about
0.81 ns there, so the fit engine gains pipeline stages and the other paths are
retimed within their cycles (section 7.3).

=================================  ===================================================  ========
Path at 7.1429 ns                  Derivation                                           Margin
=================================  ===================================================  ========
record SRAM read, two cycles       14.286 - 6.38 x 1.05 - 0.25 - 0.10                   7.24 ns
table SRAM read                    7.143 - 4.99 x 1.05 - 0.25 - 0.10                    1.55 ns
east output, func_a                7.143 - 3.6 - 0.25 - (I + 0.45 + 0.4) x 1.05         0 at
                                                                                        I = 2.29 ns
=================================  ===================================================  ========

The record read is constrained as a two-cycle path, because the SRAM output holds
until the next read of that SRAM and the read data register loads only two cycles
after the read (section 3).

The read margins are those at equal clock arrival. The SRAM clock pins lie at the
early end of the core tree's window, so a read gains up to the window's width. Their
inputs lose the same amount of hold margin, which the hold repair pads. On run
route_seventh the worst SRAM input hold slack is +0.19 ns at the slow corner and
+0.07 ns at the fast corner, the worst SRAM input setup slack +2.62 ns and the worst
read path +1.61 ns at the slow corner (func_a, routed database and extracted
parasitics), against +1.18 ns, +0.46 ns, +1.36 ns and +2.69 ns on run route_sixth.

8 Power grid
============

Metal1 follow-pins, Metal5 stripes running east to west and TopMetal1 stripes running
north to south carry VDD and VSS. The block's supply pins are its TopMetal1 stripes,
and TopMetal2 belongs to the chip. The chip's TopMetal2 straps are assumed to cross
the block every 150 um for each net, and the IR analysis feeds the grid at those
crossings alone. A Metal5 macro grid crosses each SRAM's Metal4 supply pins. The
specification limits static drop to 3% per rail.

The core's Metal5 stripes are given below. Each lies over a follow-pin rail of its
own net, because Metal1 and Metal5 run the same way and meet only there.

==========================  ===================================================
Item                        Value
==========================  ===================================================
Metal1 follow-pins          0.44 um
Metal5 stripes              1.20 um, one pair every 14 rows (52.92 um)
Metal5 VSS stripe           on the rail two rows above the core's south edge
Metal5 VDD stripe           seven rows above each VSS stripe
rail to Metal5 stripe       single-cut stacks every 10.08 um
TopMetal1 stripes           2.20 um every 50.40 um, offset 12.60 um
SRAM macro grid, Metal5     2.00 um every 20.00 um
==========================  ===================================================

Stripes narrower than 1.4 um need one cut per via on Metal5. A join with one via
array along the whole rail would have closed Metal2 to Metal4 to vertical routing.

9 Spare cells
=============

From release 1.3 the base layers hold groups of unused cells, so that a later
functional change can be made in the metal and via layers alone. The plan is set by
area and cell mix, not by any one change. Each group holds the cells below.

==================  =====  ===================================================
Cell                Count  Connection
==================  =====  ===================================================
sg13g2_inv_2        2      inputs on the group's tielo, output open
sg13g2_nand2_2      2      inputs on the group's tielo, output open
sg13g2_nor2_2       2      inputs on the group's tielo, output open
sg13g2_a21oi_2      1      inputs on the group's tielo, output open
sg13g2_o21ai_1      1      inputs on the group's tielo, output open
sg13g2_mux2_2       1      inputs on the group's tielo, output open
sg13g2_xor2_1       1      inputs on the group's tielo, output open
sg13g2_buf_4        2      input on the group's tielo, output open
sg13g2_antennanp    2      open
sg13g2_sdfrbp_1     2      core clock and reset, D on the tielo, in a chain
sg13g2_tielo        1      net spare_gNN_lo
sg13g2_tiehi        1      net spare_gNN_hi
==================  =====  ===================================================

Groups stand on a grid of 240 x 220 um over the standard-cell area. A grid point that
falls on a macro or its halo is dropped, and the site farthest from every group then
gets a group at the nearest free point, until every site lies within 150 um of a
group. Only the 20 um strip between the two table SRAMs stays farther, at up to
190 um. The flow places 47 groups with 864 cells, 2.0% of the 43,427 logic cells of
synthesis. Each group is placed and fixed before global placement, its gates, ties
and diodes in one row and its registers in the row below.

The spare registers are clocked from the core switch output, the root of the register
tree outside the clock gates (clk_core_regs after the tree is built), and reset by the
core reset, so that the tree builder clusters and balances them like any other
register. The nine groups within 150 um of the core's south edge hold two more
registers on the configuration switch output and the configuration reset. The
registers are made before the scan chains are stitched and join them. The spare stage
and the clock tree stage stop when a spare register's clock passes anything but
buffers and inverters on its way to its switch.

The spare gates, buffers, ties and diodes, and the tie nets, are dont_touch once
their supplies are joined, so that repair and buffer removal leave them in place. The
spare registers are not, because the tree builder stops on a dont_touch register. A
change connects spare inputs to the signals it needs, and may connect a spare
antenna diode to a long new net.

10 Overrange flags
==================

CORE_STATUS bits 11:8 are the four OVERRANGE flags (interface, section 3.3). Release
1.4 made them on release 1.3's spare cells by a change of the metal and via layers
alone. Release 1.5 is a new base-layer revision, so the flags are part of the RTL and
of its testbench from then on, with the same function and latencies.

10.1 Function
-------------

Each flag is a register in clk_core that the core reset clears. Its next state is the
lane's overrange output register ORed with the flag held while no write of one
clears it, so that a set wins over a clear in the same cycle. The flags join the read
data after the port's selection, ORed into bits 11:8 under the CORE_STATUS address
decode, because that is one gate on each bit of the read data register. The read and
write latencies of CORE_STATUS are those of every other core register.

The flags take cor_ovr from the output registers at the east edge, about 1 mm from the
register block. Those registers stay beside their ports (section 7.1, step 12), and
the wire to the flags has a whole period.

10.2 Metal-only changes
-----------------------

The spare groups of section 9 stay in the base layers for the next functional change.
The tools of eco/ compute such a change as a difference on the base netlist: the base
net at each changed register input is kept, only the new term is built from base nets
that a simulation finds and a proof confirms, and it is mapped onto the nearest free
spares. The patched base is proved equal to the synthesized patched RTL in function
mode. The change stage, flow/change.tcl, reads the routed base, routes only the nets
that gain or lose a pin with every other net's wiring held, mends antennas only with
spare diodes, and fails unless every untouched net, cell and filler is unchanged.
eco/README.md gives the targets.

On release 1.3's layout the release 1.4 change used 44 spares in 12 groups and
rerouted 74 nets, with no cell added, removed, resized or moved (run ovr_third,
runs/ovr_change.rst).

11 Power
========

Power is the sign-off figure of the routed layout at the typical corner, with the
activity of a netlist simulation. func_a runs the bench's workload at the period of
each level. func_b runs the rate B sweep at 100 MHz and counts 220 to 420 us of it,
inside the four-lane sweep with the correction active (make power-func-b).

The limits below apply to the layout of release 1.6. Release 1.5 drew 54.01 mW in
func_a at 125 MHz, 60.47 mW at 140 MHz and 53.29 mW in func_b, about half of it in the
clock network.

==============================  =========  =========================================
Workload                        Limit      Source
==============================  =========  =========================================
func_a at 125 MHz               50.82 mW   release 1.4
func_a at 140 MHz               56.9 mW    50.82 mW x 140 / 125
func_b, rate B sweep            48.74 mW   53.29 mW less the clock network's step
==============================  =========  =========================================

The func_b limit takes back only what the clock network added against release 1.4.
The breakdown of release 1.5's layout against release 1.4's on the func_b window
(runs/power_grade_seventh_func_b.rst) finds +4.554 mW in the clock network, of which
+2.956 mW is in tree buffers and +1.193 mW in register clock pins, against a total
step of +4.453 mW. The registers' data side grew 1.04 mW with the fit engine's added
stages, which load on every sample in that window, and logic and buffers fell 1.15 mW.
