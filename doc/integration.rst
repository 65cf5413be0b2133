.. =============================================================================
.. integration.rst
.. Integration notes for the chip team
.. =============================================================================

==================================
Snowfall-TICAL integration notes
==================================

1 Block
=======

Snowfall-TICAL is delivered as one hard macro, ``tical``, in IHP SG13G2. It holds ten
SRAM macros of the kit and runs from one supply pair, VDD at 1.2 V nominal and VSS.
The delivered layout is that of run rate_switch, release 1.6, and every figure in
these notes comes from it unless a row names another run. The outline, pins and
TopMetal1 stripes have not changed since run route_third; the stripes of section 3
were counted in the DEF of run route_fifth. Every sign-off figure of run rate_switch
for each mode and corner is in runs/exit_criteria_rate_switch.rst (125 MHz) and
runs/exit_criteria_rate_switch_g560.rst (140 MHz), and the open items are in
signoff/pending.

The outline of the block is given below.

==========================  ======================  =============
Quantity                    Value                   Run
==========================  ======================  =============
Die size                    1968.48 x 1312.32 um    route_fifth
Die area                    2.583 mm2               route_fifth
Signal layers               Metal1 to Metal5        route_fifth
Supply pin layer            TopMetal1               route_fifth
Layers free for the chip    TopMetal2               route_fifth
==========================  ======================  =============

2 Pins
======

Every signal pin is a 0.40 x 0.40 um square on the die edge. Pins on the west and
east edges are on Metal3, and pins on the south edge are on Metal2. The north edge
has no pins. Positions are pin centres, measured along the edge from the die origin
(south-west corner), and the exact shapes are in the abstract LEF.

2.1 West edge
-------------

The sample clocks and the converter's data enter on the west edge, close to the
south-west corner, where the converter's clock generator ends.

==============  =====  ======  =================  ========================================
Port            Pins   Layer   y (um)             Note
==============  =====  ======  =================  ========================================
clk_smp_a       1      Metal3  17.22
clk_smp_b       1      Metal3  23.52
adc_data        48     Metal3  41.16 to 403.20    bit 0 lowest, adc_ovr interleaved
adc_ovr         4      Metal3  128.10 to 410.34   each after the 12 bits of its lane
==============  =====  ======  =================  ========================================

2.2 South edge
--------------

Test, reset and register port pins are on the south edge.

==============  =====  ======  =================  ========================================
Port            Pins   Layer   x (um)             Note
==============  =====  ======  =================  ========================================
clk_test        1      Metal2  39.84
clk_cfg         1      Metal2  49.44
test_mode       1      Metal2  59.04
scan_en         1      Metal2  68.64
scan_in         8      Metal2  78.24 to 144.96    bit 0 lowest
scan_out        8      Metal2  154.56 to 221.76   bit 0 lowest
rst_core_n      1      Metal2  231.36
rst_cfg_n       1      Metal2  240.96
reg_req         1      Metal2  885.60
reg_we          1      Metal2  889.44
reg_ack         1      Metal2  893.28
reg_irq         1      Metal2  897.12
reg_addr        16     Metal2  900.96 to 958.56   bit 0 lowest
reg_wdata       32     Metal2  962.40 to 1200.48  interleaved with reg_rdata, bit 0 lowest
reg_rdata       32     Metal2  966.24 to 1204.32  interleaved with reg_wdata, bit 0 lowest
==============  =====  ======  =================  ========================================

2.3 East edge
-------------

The corrected samples leave on the east edge.

==============  =====  ======  =================  ========================================
Port            Pins   Layer   y (um)             Note
==============  =====  ======  =================  ========================================
cor_data        56     Metal3  41.16 to 399.00    bit 0 lowest, cor_ovr interleaved
cor_ovr         4      Metal3  127.68 to 405.30   each after the 14 bits of its lane
cor_valid       1      Metal3  411.60
==============  =====  ======  =================  ========================================

3 Supply and keep-outs
======================

The supply pins are the block's TopMetal1 stripes, which run north to south. The chip
connects to them with its own TopMetal2 straps, which run east to west across the
block. The stripes are listed below.

=====  =======  ===========  =========  =================  ============  =============
Net    Stripes  Width (um)   Pitch      x of first, last   y span (um)   Run
=====  =======  ===========  =========  =================  ============  =============
VDD    38       2.20         50.40 um   47.40, 1912.20     11.1 to 1301  route_fifth
VSS    39       2.20         50.40 um   22.20, 1937.40     10.7 to 1301  route_fifth
=====  =======  ===========  =========  =================  ============  =============

The static drop analysis feeds the block only where a chip strap crosses a stripe of
its net, and it takes each feed point as an ideal source. It assumes one TopMetal2
strap of each net every 150 um, centred on the rows below and connected to every
stripe of its net that it crosses. The points are written by scripts/power_sources.tcl
into signoff/tical.sources.toml.

=====  ==========================================  ==============  =============
Net    Strap centre y (um)                         Feed points     Run
=====  ==========================================  ==============  =============
VDD    48.84 + 150 k, k = 0 to 8                   342             route_third
VSS    123.84 + 150 k, k = 0 to 7                  312             route_third
=====  ==========================================  ==============  =============

The drop figure of section 8 holds only for straps at these rows or closer, and it
leaves out the drop in the chip's own grid. Metal1 to Metal5 are obstructed over the whole die in the
abstract LEF, so the chip must not route on them across the block. TopMetal1 carries
the block's stripes, and the chip must use it over the block only to reach them. The
abstract LEF leaves TopMetal1 between the stripes open, so this rule is not enforced
by the router and must be kept by the floorplan. TopMetal2 is free for the chip.

4 Clocks
========

4.1 Insertion delay
-------------------

The insertion delay is the delay from a clock pin to the clock pins of the registers
and SRAMs it drives. The converter's launch of adc_data is matched against the delay
to the input registers, and the capture of cor_data against the delay to the output
registers. Each sample clock drives the core tree (clk_core) through the clock switch,
clk_cfg drives the configuration tree, and clk_test drives both trees in shift. The
insertion delays of run rate_switch, from its routed database and
extracted parasitics (make clock-report), are given below in ns, with early and late
derate applied.

======  =======  =========  ====  ==========  =====
Mode    Corner   Pin        Tree  Min to max  Skew
======  =======  =========  ====  ==========  =====
func_a  slow     clk_smp_a  core  1.98, 2.64  0.437
func_a  slow     clk_cfg    conf  2.21, 2.56  0.115
func_a  typical  clk_smp_a  core  1.25, 1.68  0.289
func_a  typical  clk_cfg    conf  1.39, 1.61  0.074
func_a  fast     clk_smp_a  core  0.85, 1.14  0.195
func_a  fast     clk_cfg    conf  0.95, 1.09  0.042
func_b  slow     clk_smp_b  core  1.99, 2.64  0.437
func_b  slow     clk_cfg    conf  2.21, 2.56  0.115
func_b  typical  clk_smp_b  core  1.25, 1.68  0.289
func_b  typical  clk_cfg    conf  1.39, 1.61  0.074
func_b  fast     clk_smp_b  core  0.85, 1.14  0.195
func_b  fast     clk_cfg    conf  0.95, 1.09  0.042
shift   slow     clk_test   both  1.96, 2.61  0.437
shift   typical  clk_test   both  1.24, 1.66  0.289
shift   fast     clk_test   both  0.85, 1.13  0.195
======  =======  =========  ====  ==========  =====

The SRAM clock pins sit in the core tree's window, at 2.05 to 2.47 ns (slow) and
0.86 to 1.05 ns (fast) in func_a, and the registers that drive cor_* at its early
end (section 5). The skew is the spread of the delay over every sink of a tree,
registers and SRAM clock pins alike, taken once over the late arrivals and once over
the early ones. The typical figures
come from the same report, on parasitics from flow/extract.tcl.

4.2 Port registers
------------------

The delay to the registers that take or drive a port matters most at the chip level.
make port-registers gives its mean and the largest departure from the mean over those
registers for run rate_switch, in ns, from the routed database and extracted
parasitics. The registers are those in the fanout of the data inputs and the fanin of
the data outputs; clock gates are left out.

======  =======  =========  =========  =====  =========
Mode    Corner   Pin        Registers  Mean   Departure
======  =======  =========  =========  =====  =========
func_a  slow     clk_smp_a  113        2.278  0.216
func_a  typical  clk_smp_a  113        1.446  0.137
func_a  fast     clk_smp_a  113        0.988  0.088
func_b  slow     clk_smp_b  113        2.278  0.216
func_b  typical  clk_smp_b  113        1.447  0.137
func_b  fast     clk_smp_b  113        0.988  0.088
func_a  slow     clk_cfg    86         2.523  0.071
func_a  typical  clk_cfg    86         1.586  0.046
func_a  fast     clk_cfg    86         1.075  0.027
shift   slow     clk_test   119        2.441  0.168
shift   typical  clk_test   119        1.547  0.095
shift   fast     clk_test   119        1.055  0.057
======  =======  =========  =========  =====  =========

Since release 1.5 the registers that drive cor_* are clocked early on purpose, so the
departure over all clk_smp_a port registers is 0.216 ns; taken by side, the input
registers' departure is 0.130 ns and the output registers' 0.007 ns (func_a, slow).

Every clock pin must see the edge of an sg13g2_buf_4 or a stronger driver, because
the figures above and the timing views assume that slew (about 0.09 ns at the slow
corner for clk_smp_a).

5 Port timing
=============

The port budgets below count from the clock edge at the block pin. They are the
budgets of the mode constraint files (sdc/tical_func_a.sdc and the others).

==============================  =============  =============  =============
Ports                           func_a         func_b         shift
==============================  =============  =============  =============
adc_data, adc_ovr input delay   3.6 ns         4.5 ns         10.0 ns
cor_* output delay              3.6 ns         4.5 ns         10.0 ns
reg_* input and output delay    10.0 ns        10.0 ns        10.0 ns
scan_in input delay             static         static         10.0 ns
scan_out output delay           10.0 ns        10.0 ns        10.0 ns
==============================  =============  =============  =============

The sample ports are timed to the selected sample clock, the register port to clk_cfg
and every port to clk_test in shift. Every input is driven by the equivalent of
sg13g2_buf_4 and every output sees 20 fF. The resets, and scan_in in the functional
modes, where scan_en is held low, are bounded to one period of clk_smp_a from their
pins and have no hold relation.

The block serves two grades with one layout. At the specification's 125 MHz,
clk_smp_a has 8.0 ns and every bound on a crossing or an asynchronous input is 8.0 ns.
At the converter's 560 MS/s grade, clk_smp_a has 7.1429 ns (140 MHz) in every mode,
and every such bound is 7.1429 ns. The port budgets in the table above are the same
at both grades, because the converter's launch and the acquisition memory's capture
do not scale with the rate. The hand-off holds one set of mode constraint files for
each grade (sdc/125 and sdc/140), with the period written in.

At the grade, the registers that drive cor_data, cor_ovr and cor_valid stand beside
their pins at the east edge and are clocked from a subtree of their own at the early
end of the core tree's window, because the 3.6 ns outside leave little of the shorter
period for insertion. They are clocked 2.106 ns after clk_smp_a at the latest, before
derate, at the slow corner in func_a (2.211 ns with the 5% late derate), while the
other core sinks lie at 2.045 ns (early derate) to 2.636 ns (late derate).

The sign-off timing meets every port budget at every corner. The worst output,
cor_ovr[0], has +0.253 ns of setup slack at 7.1429 ns and +1.110 ns at 8.0 ns in
func_a at the slow corner (runs/exit_criteria_rate_switch_g560.rst and
runs/exit_criteria_rate_switch.rst). While scan_en is high, cor_data, cor_ovr,
cor_valid, reg_ack, reg_rdata and reg_irq are held low.

6 Resets and rate switch
========================

Both resets assert asynchronously and must be held for at least the lengths below.

============  =========  ==========================================================
Reset         Minimum    Clocks that must run while it is asserted
============  =========  ==========================================================
rst_core_n    100 ns     clk_smp_a and clk_smp_b in the functional modes
rst_cfg_n     100 ns     clk_cfg
============  =========  ==========================================================

At power-up both resets are asserted together, for at least 100 ns, while clk_smp_a,
clk_smp_b and clk_cfg run. test_mode may change only while both resets are asserted.
A core reset stops clk_core at the switch before it clears the core registers, so the
SRAM contents survive it.

A rate switch is requested by writing CONTROL.RATE_SELECT. The host changes it only
while CONTROL.CORRECT_ENABLE is clear and no capture runs, and both sample clocks must
run during the switch. The switch simulation (make switch-sim) on the routed netlist
of run rate_switch, with an ideal 50 % duty cycle at the sample clock pins, gives the
figures below at zero delay and with slow and fast SDF, each run two seeds of 50 + 50
switches and 20 core resets. The runs open every clock gate by register writes, a
capture and a sweep after every core reset, so that every register clock pin is
clocked.

=========================================  ===========  ==========  ========  ========
Quantity                                   Requirement  Zero delay  Slow SDF  Fast SDF
=========================================  ===========  ==========  ========  ========
clk_core cycles, RATE_SELECT write to      64 at most   32          32        32
correct output
clk_core cycles, switch end to correct     64 at most   15          15        15
output
clk_core cycles, core reset release to     none         22          22        22
correct output
Shortest clk_core phase at the switch      4.0 ns       4.000 ns    3.968 ns  3.987 ns
output
Shortest clk_core phase at the registers   4.0 ns       4.000 ns    3.922 ns  3.965 ns
Shortest clk_core phase at the SRAMs       4.0 ns       4.000 ns    3.946 ns  3.971 ns
=========================================  ===========  ==========  ========  ========

With SDF the shortest phases are the same in steady rate A as across switches: the
switch adds no phase shorter than the steady ones, and the misses are the duty
distortion of the switch and the tree. The clock tree shortens the high phase at some
registers and the low phase at others, by up to 82 ps at the slow corner in the static
figure (make clock-phase-125, func_a slow: 3.984 ns at the switch output, 3.918 ns at
the registers and 3.963 ns at the SRAMs), so a sample clock whose duty cycle differs
from 50 % at the pin shortens one of the phases further. The 847 register clock pins
behind the host-access and command gates saw phases only between switches, so for the
switch itself only the static figure covers them. The full report is the hand-off file
switch_report.txt.

7 Scan
======

The block has eight scan chains. Shift runs with test_mode and scan_en high, and every
scan register takes scan_in data on the rising edge of clk_test (25 MHz). scan_out is
the last register of its chain gated by scan_en, so it is low whenever scan_en is
low. The chains of the delivered layout (release 1.6, run rate_switch) are given below.

=====  ==========  ===========  ==========  =========
Chain  Input       Output       Tree        Registers
=====  ==========  ===========  ==========  =========
0      scan_in[0]  scan_out[0]  core        937
1      scan_in[1]  scan_out[1]  core        938
2      scan_in[2]  scan_out[2]  core        938
3      scan_in[3]  scan_out[3]  core        938
4      scan_in[4]  scan_out[4]  core        938
5      scan_in[5]  scan_out[5]  core        938
6      scan_in[6]  scan_out[6]  core        938
7      scan_in[7]  scan_out[7]  conf        121
=====  ==========  ===========  ==========  =========

A full load takes 938 shift cycles, which is 37.5 us at 25 MHz. The spare registers
are part of the core chains. 17 flops of the clock control are left out of the
chains: the eight enables of the two clock switches, the six flops of the run
synchronizers of clk_smp_a, clk_smp_b and clk_cfg, the falling-edge rate copy and the
two flops that find the first capture edge after a shift. The order of every chain is
in the hand-off file tical_scan.txt.

8 Power and supply drop
=======================

The power and static drop of run rate_switch are given below. Power is taken at the
typical corner with the switching activity of a simulation: the workload in func_a, at
both grades, and in func_b the rate B sweep of test=stream_sweep_b, which corrects the
stream and sweeps all four records, counted from 220 to 420 us.

==================  ==========  ===============  ===================================
Mode                Power       Static drop      Note
==================  ==========  ===============  ===================================
func_a, 125 MHz     52.63 mW    VDD 1.01 mV      SRAMs 2.93 mW
                                VSS 1.54 mV
func_a, 140 MHz     58.94 mW    VDD 1.13 mV      SRAMs 3.16 mW
                                VSS 1.72 mV
func_b              51.91 mW                     SRAMs 2.79 mW, make power-func-b,
                                                 no drop analysed
shift               not run                      not asked for
==================  ==========  ===============  ===================================

The drop is taken with the feed points of section 3 and is 0.144 % of the supply at
most. The SRAM figures are the sums over the ten macros in the sign-off run's power
report. Release 1.1 drew 62.1 mW in func_a and 58.2 mW in func_b
(runs/power_recovery.rst).

9 Hand-off views
================

``make handoff`` writes the views into build/handoff together with a manifest
(MANIFEST) of every file with its size, its sha256 checksum, the commit of the
checkout and the checksums of the routed database, chain file and switch report they
were made from. The views are listed below.

====================================  ===============================================
File                                  Contents
====================================  ===============================================
tical.gds                             layout with fill, SRAMs included
tical.lef                             abstract with pins, supply pins and obstructions
tical.v                               netlist without fill, decap and antenna cells
tical_physical.v                      netlist with every cell and its supply pins
tical_<corner>.spef                   parasitics of the slow, typical and fast corners
tical_<corner>.sdf                    cell and wire delays of each corner
sdc/tical_<mode>.sdc                  constraints of func_a, func_b and shift
lib/tical_<mode>_<corner>.lib         timing model of each mode at each corner
lib/tical_<mode>_<corner>_early.lib   early view of each model, the min library
tical_scan.txt                        chains, lengths, order and scan ports
switch_report.txt                     shortest clk_core phases across rate switches
====================================  ===============================================

The parasitics of the three corners are one extraction of the kit's rule set with
the capacitance scaled by 1.12 (slow), 1.00 (typical) and 0.88 (fast) and the
resistance as extracted, the scaling of the sign-off run. Each corner is extracted
from the final database in a session of its own (flow/extract.tcl), because a second
extraction in one session scales its capacitance relative to the first. Up to
release 1.2 the slow and fast files took resistance and capacitance 11% up and
down, and the fast file's capacitance came out at 0.80 of the rule set's.

Each timing model is written from the routed block in a session that holds only its
own corner, because a model written with both corners loaded takes the slow
clock-to-output delays for the fast view. The driving cell of the clock ports is
left out while the model is written, because the model would count its delay into
every arc and the chip's clock driver adds it again. The clock ports are given the
slew of that driving cell instead.

A Liberty arc holds one delay for each transition, and each model's clock-to-output
arcs carry the latest path to the port. Where an earlier path reaches the same port,
as on reg_rdata through another input of its last gate, hold at the chip read from the
model alone is up to 31 ps optimistic (func_a slow, run route_sixth). Each model
therefore comes with an early view, the same model with every clock-to-output table
moved, at each load and transition, by the block's own difference between its latest
and earliest arrival at the port (up to 29 ps in func_a slow). Read the pair as the
max and min libraries of the block, for example in OpenSTA::

    read_liberty -max lib/tical_func_a_slow.lib
    read_liberty -min lib/tical_func_a_slow_early.lib

The input setup and hold arcs are the same in both files.

``make view-check`` times the ports of every model, with its early view as the min
library, inside an empty wrapper and compares the slack of each port with the flat timing of the routed block, at the
model's own mode and corner, one corner a session. The mode's constraints apply on
both sides. A model passes when no port slack departs from the flat slack by more
than 30 ps, which is below the 50 ps hold uncertainty of the constraints. The check also times both sides without
derates, which separates faults of the model from the derates. Its report is
build/handoff/view_check.txt, and ``make view-check-fault`` shows that it fails on a
copy of the func_a slow model with the cor_valid arc moved by 0.3 ns, on one with the
rst_cfg_n arcs moved, and on a copy of its early view with the reg_rdata[28] arcs moved.
On run rate_switch every model passed with its early view, the worst port within
8.0 ps (reg_wdata[30] hold, shift slow). The flat side cuts every path through an antenna diode
input, a pin with no check that a bound set with -from alone would otherwise end a
path at (scan_in[4] in func_a and func_b, 0.563 ns worse than its register path).

10 Open items
=============

The items below are open for run rate_switch. Each names the figure that misses.

=============================  ======================================================
Item                           State
=============================  ======================================================
Switch phase                   static 3.984 ns at the switch output, 3.918 ns at the
                               registers and 3.963 ns at the SRAMs (func_a slow,
                               8.0 ns), against 4.0 ns; with slow SDF the switch
                               simulation gives 3.968, 3.922 and 3.946 ns
DRC and LVS                    clean, with the SRAMs checked as black boxes and
                               density not checked
=============================  ======================================================
