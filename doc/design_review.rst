.. =============================================================================
.. design_review.rst
.. Findings against the block plan and their cover
.. =============================================================================

==============================
Design review findings
==============================

1 Findings
==========

The block plan was reviewed before design work by reviewers who had no part in it and
read only the requirements and the plan. A second review of the plan followed, with
cases worked from the plan alone. Each finding below gives the failing case, its
severity, the fix (or the reason for none) and the test or run that covers it. Bench
runs are named by their plusarg (``test=NAME``). The state column gives the result of
the latest run of that cover, and a finding stays open until its cover has passed.

1.1 First review
----------------

The findings of the first review are listed below.

=====  ===========================================  ========  ============================================  ===========================================  ========
ID     Failing case                                 Severity  Fix                                           Cover                                        State
=====  ===========================================  ========  ============================================  ===========================================  ========
R1     Shift entered with the sample clocks         high      test_mode clears the sample and              test=shift (entry with sample clocks         see 2
       stopped: the core enable is cleared only              configuration enables directly and the       stopped, exit with clk_test stopped); the
       on a falling edge that never comes, and an            test enable when it falls; enables are       four-state reset simulation with clk_test
       unknown test enable leaves the tree unknown           reset by their domain's reset                idle
R2     A configuration reset alone in func_b        medium    the rate register loads only when the        test=reset_cfg (configuration reset in       see 2
       switches the clock while valid words are              correction path is drained                   mid-traffic in func_b, every valid word
       still in the 11-stage pipeline                                                                     checked against the model)
R3     An AND-OR switch gives a 3.96 ns low phase   medium    one three-way switch of two matched          clock-switch netlist simulation, 100         see 2
       at the slow corner, under the 4.0 ns limit            inverting stages; shortest phase reported    switches each way, zero delay and SDF at
                                                             from zero-delay and SDF simulations          slow and fast corners
R4     The asynchronous core reset clears the       medium    the reset reaches each switch enable         clock-switch simulation with rst_core_n      see 2
       switch enable mid-phase and leaves a high             through a synchronizer and acts on the       asserted at random points of the phase
       phase under 1 ns                                      falling edge
R5     A capture arriving during a sweep shares     medium    a capture or sweep command during either     test=collisions; the two-cycle read          see 2
       the single SRAM port, so the sweep reads              is refused and sets COMMAND_ERROR            assertion in u_capture
       new data with the old phase
R6     Record row M (1,906.6 um) does not fit a     high      20 um between the SRAMs of a lane, 60 um     the floorplan script's own row-fit check,    see 2
       1,874 um core                                         gaps (row 1,827 um); rows placed from the    seen to fail on a narrow core; the placed
                                                             actual core width, failing if they don't     design check in CI
R7     Insertion delay of 3.3 to 3.9 ns against     high      one switch of two inverting stages, a        insertion-delay script after the clock       see 2
       the 3.0 ns limit with two AND-OR switches             placed buf_16 trunk, a 2.6 ns budget by      tree in every mode and corner; east output
       and a stock trunk                                     stage                                        paths in sign-off timing
R8     The correction path budget ignored its       medium    u_correct budgeted at 12,500 cells;          cell count by unit at the first synthesis    see 2
       eight multipliers (block near 35,000)                 FIT_MULTIPLIERS set after first synthesis
R9     The fit band at 53% start density beside     medium    row M moved south, fit band about 480 um,    congestion map and global-route overflow     see 2
       about 600 SRAM pins, correction band at 24%           both bands near 40%                          of the first placed run
R10    The offset wraps at x = -2,048 with a        medium    17-bit offset stage, 17 x 17 multiply with   test=stream_a (both rails, offsets of        see 2
       positive offset; a gain of 1.0 (0x8000) is            the gain zero-extended                       either sign, gains 1.0 and near 2.0)
       read as -1.0
=====  ===========================================  ========  ============================================  ===========================================  ========

Two notes of that review are not faults. The sweep of four records was at exactly
16,500 cycles with a fill per lane, and one fill now serves the whole sweep (target
16,424 cycles, measured by test=workload). The west input hold padding at the fast
corner is about 1.5 ns, which the placement and clock-tree runs show.

1.2 Second review
-----------------

The cases of the second review are listed below. Each held for the plan as it stood.

=====  ===========================================  ========  ============================================  ===========================================  ========
ID     Failing case                                 Severity  Fix                                           Cover                                        State
=====  ===========================================  ========  ============================================  ===========================================  ========
S1     A core reset alone at rate B returns the     high      the correction is active only while the      test=reset_core (core reset alone at rate    see 2
       rate register to A, and with the enable               rate register equals the requested rate      B with correction enabled, correct output
       already seen set it never reloads B, so               and the switch has finished, so the          after it)
       100 MHz data is taken on the 125 MHz clock            register reloads B after the reset
S2     A four-lane sweep pools all lanes into one   high      one bank of 14 sums per lane, the bank tag   test=workload (56 sums against the golden    see 2
       set of sums, so opposite lane offsets                 travelling with each sample                  vectors); the model's calibration check
       cancel and the host sees no mismatch
S3     Phase truncation with a coherent tone        medium    a specified xorshift dither over the 22      the model's dither check; test=workload      see 2
       leaves a mean phase error that differs by             discarded phase bits before each table       (bit-exact dither in the sums)
       lane (about 1.8 ps of false skew)                     read
S4     A configuration reset just before a core     medium    the handshake's request flag and held        test=reset_cfg (a configuration reset in     see 2
       write clears the held address and data,               address and data are cleared only by both    each cycle of a core-domain write)
       so a partly cleared write lands                       resets together; new requests wait until
                                                             the core side is idle
S5     The asynchronous core reset clears SRAM      medium    the core reset stops clk_core at the         test=reset_core (tables survive a core       see 2
       address and enable flops while clk_core               switch first and clears the core flops       reset during a sweep)
       still runs, which can disturb a table                 only once every enable is clear
S6     A rate change during a capture yields a      medium    the rate register loads only with no         test=rate_switch (capture during a rate      see 2
       record of two rates reported as good                  capture running; CAPTURE is refused while    request, CAPTURE while RATE_PENDING)
                                                             a rate change is pending
=====  ===========================================  ========  ============================================  ===========================================  ========

2 State
=======

The state of each cover is kept in the README's table of targets and in the run
records. A finding whose cover has not yet run is open.
