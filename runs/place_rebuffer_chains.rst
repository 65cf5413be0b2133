=================================================
Run place_rebuffer_chains: setup repair chains
=================================================

1 Run
=====

Placement (``flow/place.tcl``) runs repair_design, legalization, setup repair
and hold repair with the slow and fast corners loaded together and the flow
constraints. The first placed run on 2026-12-23, on the RTL before commit
bdfa339, ended far below the setup
slack that repair_timing itself had reported.

2 Diagnosis
===========

The worst path in func_a at the slow corner ran from ``u_fit.g_six.overrange_6``
into the fit sums and spent 5.7 ns in 45 sg13g2_buf_1 cells in series, all
named ``rebuffer*``, each with a fanout of one:

.. code-block:: text

   0.180  3.041 ^ rebuffer22807/X (sg13g2_buf_1)
   0.144  3.184 ^ rebuffer22806/X (sg13g2_buf_1)
   ...
   0.110  8.554 ^ rebuffer22765/X (sg13g2_buf_1)
          8.854   data arrival time
         -1.511   slack (VIOLATED)

Setup repair builds such chains on side branches of high-fanout nets and then
fails on the paths through them.

3 Fix
=====

After the first setup repair the stage removes every rebuffer cell that is
driven by another rebuffer cell, naming each one to ``remove_buffers``, and
repairs setup again without buffering. The comparison below used the same
global placement of the final RTL (commit bdfa339) and the flow constraints.
The table gives the figures at the end of the stage.

================= =============== ============ ==========
variant            setup WNS (ns)  TNS (ns)     hold (ns)
================= =============== ============ ==========
chains kept           -2.31        -103.82       0.05
chains removed        -0.07          -2.31       0.05
================= =============== ============ ==========

The second run removed 473 chained cells. Both variants stood at -0.064 ns
after the first setup repair. With the chains kept the slack fell to
-2.31 ns over hold repair and legalization, and with them removed it ended
at -0.07 ns.

4 Open
======

Why hold repair and legalization cost the kept chains 2.2 ns has not been
traced further.
