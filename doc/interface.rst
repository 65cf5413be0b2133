.. =============================================================================
.. interface.rst
.. Ports, registers and behaviour at the boundary
.. =============================================================================

=================================
Snowfall-TICAL interface
=================================

1 Ports
=======

The block has the ports below. Lane k of a bus occupies the k-th field counted from
bit 0, so lane 0 is in the least significant bits.

==============  ====  =====  =========  ===============================================
Port            Dir   Width  Clock      Description
==============  ====  =====  =========  ===============================================
clk_smp_a       in    1                 sample clock A, 125 MHz
clk_smp_b       in    1                 sample clock B, 100 MHz, asynchronous to A
adc_data        in    48     clk_core   four 12-bit signed samples, lane k in 12k+11:12k
adc_ovr         in    4      clk_core   overrange bit of each lane
cor_data        out   56     clk_core   four 14-bit signed corrected samples (12.2)
cor_ovr         out   4      clk_core   overrange bit of each corrected sample
cor_valid       out   1      clk_core   cor_data and cor_ovr carry a corrected word
clk_cfg         in    1                 configuration clock, 40 MHz, asynchronous
rst_cfg_n       in    1      async      configuration domain reset, active low
rst_core_n      in    1      async      core domain reset, active low
reg_req         in    1      clk_cfg    register request, held until reg_ack
reg_we          in    1      clk_cfg    1 for a write
reg_addr        in    16     clk_cfg    word address
reg_wdata       in    32     clk_cfg    write data
reg_ack         out   1      clk_cfg    one-cycle acknowledge
reg_rdata       out   32     clk_cfg    read data, valid while reg_ack is high
reg_irq         out   1      clk_cfg    interrupt, active high level
clk_test        in    1                 test clock, 25 MHz
test_mode       in    1      static     selects clk_test for both trees
scan_en         in    1      clk_test   scan shift enable
scan_in         in    8      clk_test   scan chain inputs
scan_out        out   8      clk_test   scan chain outputs
==============  ====  =====  =========  ===============================================

clk_core is the sample clock that the rate register selects, clk_smp_a after reset.
adc_data, adc_ovr and the cor outputs are timed to it. cor_data and cor_ovr are zero
whenever cor_valid is low.

2 Sample interface
==================

The input register takes adc_data and adc_ovr on every rising edge of clk_core. A word
presented for edge j appears on cor_data for edge j + 11 when it is valid. A word is
valid when the correction is active in the cycle that the input register takes it.
The correction is active when all of the following hold:

* CONTROL.CORRECT_ENABLE is set, as seen in clk_core through a synchronizer,
* the rate register equals CONTROL.RATE_SELECT, as seen in clk_core,
* the clock switch has finished, so clk_core runs from the selected sample clock and
  clock_ready is set (section 6),
* the core domain is out of reset.

The correction is therefore inactive from a core reset or a rate change until the
switch has finished, and the first valid word after that is a fully corrected word.
The latency does not depend on the mode.

A change of CORRECT_ENABLE passes two synchronizer stages, the core copy of the enable
and the input register's valid flag. A rising enable also passes a one-cycle delay
after the synchronizer, so that it is never seen ahead of a rate change written in
the same CONTROL write. The clk_core edge whose word is the first taken with the new
enable is given below, counted from the clk_cfg edge that loads CONTROL.

=========================  ==============  ====================================
Change                     clk_core edge   When the synchronizer resolves late
=========================  ==============  ====================================
CORRECT_ENABLE rising      5th             6th
CORRECT_ENABLE falling     4th             5th
=========================  ==============  ====================================

A rising enable also waits until clock_ready is set and RATE_PENDING is clear, as seen
in clk_core.

3 Register port
===============

3.1 Handshake
-------------

The port is synchronous to clk_cfg. The host raises reg_req with reg_we, reg_addr and
reg_wdata, and holds all four until reg_ack is high for one cycle. reg_rdata is valid
in that cycle and zero otherwise. reg_req may stay high in the cycle after reg_ack to
start the next transfer, which then takes the values present in that cycle.

Registers in the configuration domain (addresses 0x0000 to 0x00FF) raise reg_ack in
the cycle after the clk_cfg edge that first samples reg_req high. Every other address
lies in the core domain. Such a transfer crosses to clk_core with a request and
acknowledge handshake and held data, and the core domain spends one clk_core cycle
decoding the address before the access (two for a SUM read, whose lane and index are
registered before the sum is selected). A table access or a record read takes four
more clk_core cycles for the SRAM.

When the core domain is free, reg_ack of a core-domain transfer is registered a fixed
number of clk_cfg edges after the edge that first samples its request, as listed
below. The figures hold with clk_smp_a at 8.0 ns or 7.1429 ns, clk_smp_b at 10.0 ns
and clk_cfg at 25.0 ns, for a request first sampled four or more edges after the edge
that registered the previous reg_ack.

===================================  ======  ======
Access                               Rate A  Rate B
===================================  ======  ======
other core register, read or write   4       4
SUM read                             4       5
SINE or COSINE access, RECORD read   5       6
===================================  ======  ======

Each synchronizer that resolves one edge late can add one edge. A request sampled
sooner, down to one held on from the cycle after reg_ack, waits for the handshake of
the previous transfer to return to idle and takes up to one edge more at rate A and
two at rate B. A transfer waits longer while clock_ready is low, which is through the
end of a core reset and during a rate switch (section 6), and while the resource it
addresses is in use (section 5).

Addresses that hold no register read as zero, and writes to them are ignored. Both are
acknowledged. Bits of a register that are not listed read as zero and ignore writes.

3.2 Configuration registers
---------------------------

The configuration registers are listed below.

=======  ==============  ====  =======================================================
Address  Name            Type  Contents
=======  ==============  ====  =======================================================
0x0000   ID              RO    0x54494341
0x0001   CONTROL         RW    bit 0 CORRECT_ENABLE, bit 1 RATE_SELECT (0 A, 1 B)
0x0002   STATUS          RO    bit 0 CORE_READY, bit 1 RATE_ACTIVE,
                               bit 2 CORRECT_ACTIVE, bit 3 RATE_PENDING
=======  ==============  ====  =======================================================

CONTROL resets to zero. STATUS shows core-domain state through synchronizers, so it
lags by up to three clk_cfg cycles. CORE_READY is the core domain's clock_ready, which
is set while the core domain is out of reset and no rate switch is in progress
(section 6). RATE_ACTIVE is the rate register. CORRECT_ACTIVE is the
condition of section 2. RATE_PENDING is set while RATE_SELECT and the rate register
differ.

3.3 Core registers
------------------

The core registers are listed below. The lane number k runs from 0 to 3.

==================  ============  ====  ===============================================
Address             Name          Type  Contents
==================  ============  ====  ===============================================
0x0100              COMMAND       WO    bit 0 CAPTURE, bit 1 SWEEP, bit 2 APPLY,
                                        bit 3 CLEAR_SUMS, bits 11:8 SWEEP_LANES
0x0101              CORE_STATUS   RW    bit 0 CAPTURE_BUSY, bit 1 SWEEP_BUSY,
                                        bit 2 APPLY_BUSY (read only);
                                        bit 4 CAPTURE_DONE, bit 5 SWEEP_DONE,
                                        bit 6 COMMAND_ERROR, bits 11:8
                                        OVERRANGE 3 to 0 (write 1 to clear),
                                        reset 0
0x0102              IRQ_ENABLE    RW    bits 6:4, as CORE_STATUS, reset 0
0x0103              TIMESTAMP     RO    clk_core count at the first captured
                                        sample, reset 0
0x0104              THETA0        RW    NCO start phase, 32 bits, reset 0
0x0105              OMEGA         RW    NCO step per full-rate sample, 32 bits,
                                        reset 0
0x0110 + 4k         OFFSET k      RW    bits 15:0, 12.4 signed, reset 0
0x0111 + 4k         GAIN k        RW    bits 15:0, 1.15 unsigned, reset 0x8000
0x0112 + 4k         DELAY k       RW    bits 15:0, 1.15 signed, reset 0
0x0120 + 4k         ESTIMATE_A k  RW    bits 15:0, 12.4 signed, reset 0
0x0121 + 4k         ESTIMATE_B k  RW    bits 15:0, 12.4 signed, reset 0
0x0122 + 4k         ESTIMATE_C k  RW    bits 15:0, 12.4 signed, reset 0
0x0200 + 32k + 2i   SUM k, i      RO    bits 31:0 of sum i of lane k (i = 0 to 13),
                                        reset 0
0x0201 + 32k + 2i   SUM k, i      RO    bits 39:32, sign-extended to 32 bits,
                                        reset 0
0x0400 + i          SINE i        RW    bits 15:0, table word i (i = 0 to 255)
0x0500 + i          COSINE i      RW    bits 15:0, table word i (i = 0 to 255)
0x1000 + 1024k + w  RECORD k, w   RO    record word w of lane k (w = 0 to 1,023),
                                        bits 15:13 and 31:29 read as zero, the
                                        other bits undefined until the first
                                        capture
==================  ============  ====  ===============================================

COMMAND reads as zero. A write to it must set exactly one of bits 3:0, and a SWEEP
must name at least one lane. Otherwise the write is refused, which sets COMMAND_ERROR
and changes nothing else. Section 5 lists the other refusals. Register values, sum
formats, table use and the record layout are given in the specification, sections 2
to 4.

reg_irq is high while any bit of CORE_STATUS[6:4] is set together with the same bit of
IRQ_ENABLE. It follows a change of either after one clk_core cycle, in which the
interrupt is registered, and then two clk_cfg edges of a two-flop synchronizer. It is
low while the configuration domain is in reset.

The OVERRANGE flags are part of release 1.4 and later, and read as zero before it.
Bit 8 + k is set in the clk_core cycle after a word leaves on cor_data with cor_ovr[k]
high, and stays set until the host writes CORE_STATUS with bit 8 + k set. cor_ovr is
zero while cor_valid is low, so a word without cor_valid sets nothing. The core reset
clears the flags and the configuration reset leaves them. They raise no interrupt, and
IRQ_ENABLE has no bit for them.

4 Resets
========

4.1 Lengths and order
---------------------

Both resets assert asynchronously and are released through synchronizers. Their
minimum lengths are given below. A shorter pulse may or may not reset the domain.

============  =========  ==========================================================
Reset         Minimum    Reason
============  =========  ==========================================================
rst_core_n    100 ns     the switch stops clk_core within three cycles of the
                         slowest running sample clock before the core flops clear
rst_cfg_n     100 ns     four clk_cfg cycles to clear the synchronizers
============  =========  ==========================================================

At power-up both resets must be asserted together, for at least their minimum
lengths, while clk_smp_a, clk_smp_b and clk_cfg run. In functional modes the core
reset first stops clk_core at the switch and only then clears the core flops, so that
no SRAM is clocked while its address or enable changes asynchronously. The SRAM
contents (tables and records) therefore survive a core reset.

4.2 Core reset alone
--------------------

A core reset alone returns every clk_core register to its reset value: coefficients,
estimates, THETA0, OMEGA, the sums, CORE_STATUS, IRQ_ENABLE, TIMESTAMP and the rate
register (rate A). A capture or sweep in progress is abandoned without a done flag.
clk_core stops within three cycles of the selected sample clock after rst_core_n is
asserted. Words that leave before it stops are correct, and cor_valid is low from then
until the correction is active again. The configuration domain is not
touched, so CONTROL keeps its value. After the reset the rate register follows
RATE_SELECT again by the normal rule of section 6, and the correction becomes active
once the switch has finished. A block that ran at rate B with correction enabled
therefore resumes at rate B. A core-domain register transfer that the core domain
has not yet made when the reset asserts waits, and is carried out once the reset has
ended. One that the core domain made before its flops cleared may be acknowledged
while rst_core_n is still asserted, and the reset then clears its effect like any
other register value. A transfer whose acknowledge arrives after rst_core_n has been
released has therefore taken effect, and one acknowledged earlier has not survived
the reset, except a table write, which the SRAM keeps.

4.3 Configuration reset alone
-----------------------------

A configuration reset alone clears CONTROL, so the correction is disabled and rate A
is requested. Words already in the pipeline leave with cor_valid set, because the rate
register loads only once the pipeline has drained. reg_ack stays low and no request
is taken while the reset is asserted. A core-domain transfer that has already reached
clk_core is completed there with its address and data intact, because the registers
that hold them are not cleared by this reset, and its acknowledge is dropped. After
the reset the port takes no new core-domain request until the core side is seen idle.

The reset also stops clk_conf, which restarts through the falling-edge synchronizer
and the switch enable before the reset synchronizer releases. With the core side
idle, the port first samples reg_req at the rising clk_cfg edge below, counted from
the rise of rst_cfg_n. The edge depends on the level of clk_cfg at that rise.

=======================  ============  ============
Address                  clk_cfg high  clk_cfg low
=======================  ============  ============
configuration register   6th           7th
core domain              7th           8th
=======================  ============  ============

5 Concurrent requests
=====================

The outcome wherever two requests meet on one address or resource is listed below.
Every case is decided by the rule in the table, not by timing.

=========================================  ==============================================
Requests                                   Outcome
=========================================  ==============================================
CAPTURE while a capture or sweep runs      refused, COMMAND_ERROR set
SWEEP while a capture or sweep runs        refused, COMMAND_ERROR set
CAPTURE while RATE_PENDING is set, as      refused, COMMAND_ERROR set
seen in clk_core
CLEAR_SUMS while a sweep runs              refused, COMMAND_ERROR set
APPLY while samples flow                   accepted; one word boundary for all lanes
                                           and all stages (specification, section 2.3)
APPLY while APPLY_BUSY is set              the write waits until APPLY_BUSY clears
coefficient write while samples flow       accepted into the shadow register only
coefficient write while APPLY_BUSY is set  waits until APPLY_BUSY clears
table access while a sweep runs            waits until the sweep ends
record access while a capture or sweep     waits until both have ended
runs
SUM read while a sweep runs                waits until the cycle after SWEEP_DONE,
                                           when the held sum has the last add
THETA0, OMEGA or estimate write during a   waits until the sweep ends
sweep
RATE_SELECT change while correction is     accepted in CONTROL; the rate register
active, or from the cycle in which a       follows once the correction is inactive, the
CAPTURE is accepted until the capture      pipeline has drained and CAPTURE_BUSY has
ends                                       cleared
RATE_SELECT change during an unfinished    accepted in CONTROL; the next switch starts
switch                                     only after that switch has ended
CAPTURE from the clk_core edge that loads  waits until the switch is seen finished, then
the rate register until the switch is      accepted at the new rate; records 2,048
seen finished                              consecutive words of that clock
CORRECT_ENABLE set during a rate switch    the correction becomes active only after the
                                           last switch has finished
CORE_STATUS write 1 to clear in the cycle  the event wins and the bit stays set, for
that the same event sets the bit           bits 6:4 and the OVERRANGE bits alike
any core-domain access through the end of  waits until clock_ready is set
a core reset, or from the clk_core edge
that loads the rate register until the
switch is seen finished
any access during a configuration reset    not acknowledged; the host retries after it
=========================================  ==============================================

The rules for the host are short. It changes RATE_SELECT only while CORRECT_ENABLE is
clear and no capture runs, and it waits for CAPTURE_DONE or SWEEP_DONE before it uses
the result. A transfer that a configuration reset cut off may or may not have been
made, so after such a reset the host reads CORE_STATUS before it repeats a command.

6 Rate switch
=============

The rate register in clk_core loads RATE_SELECT, as seen through a synchronizer, only
while the correction is inactive, no valid word is in the pipeline and no switch is
in progress. It also holds from the cycle in which a CAPTURE is accepted until the
capture ends. Once the register has loaded, the clock switch stops clk_core after the
falling edge of the old clock and restarts it from the new one. The switch has
finished when the switch enables seen in clk_core are those of the loaded rate.

clock_ready falls at the clk_core edge that loads the rate register and rises again
once the switch is seen finished, and every core-domain access waits while it is low.
Section 5 gives the outcome of a CAPTURE, a rate change or an enable that meets a
switch.

Both sample clocks must run during a rate switch. Correct output returns within 64
cycles of the switch once the correction is enabled. The shortest clk_core phase seen
across a switch is at least 4.0 ns.

7 Test mode
===========

test_mode selects clk_test for both clock trees and bypasses the reset synchronizers,
so both resets act directly from their ports. It may change only while both resets are
asserted. Entering test mode needs only clk_test to run, and leaving it needs only the
clock that the rate register selects. scan_en shifts the eight scan chains from
scan_in to scan_out on clk_test. scan_out is low whenever scan_en is low, and reg_ack,
reg_rdata, reg_irq, cor_data, cor_ovr and cor_valid are low whenever scan_en is high,
because the chains pass through their registers.
