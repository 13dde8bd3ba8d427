=================================================
R07 Clock tree on the fixed RTL, chains regrouped
=================================================

Run: flow/cts.tcl of commit 586deb7 (the stage of ``make cts``), on the
placement of the RTL of commit 1051fd7 and the constraints of commit 2e2349b,
eight threads. The functional pass took 608 s and the shift pass 184 s.

A first tree on this placement, with the chains in their placed order, gave
5,557 hold misses at FF before repair (worst -136.2 ps), and repair had
inserted over 14,500 hold buffers when it was stopped. A run that stopped
after the tree counted the misses by pin:

.. code-block:: text

   Hold violators at fast by pin: SI 3447 D 2547 wd_in 328 ENA 6 we_in 2

Most were scan links between flops on different branches of the tree. Leaf
buffers of the ungated register tree stand 70 to 120 um from their drivers,
and the gated subtrees arrive up to 150 ps earlier at FF, so a link from a
gated flop into an ungated one misses hold by as much. The fix regroups each
chain after the tree, so that flops of one leaf follow one another. A chain
keeps its flops, its ports and its synchronizer pairs, and leaves follow in
the mean placed position of their flops. On the same tree:

.. code-block:: text

   Scan links between clock leaves: 8847 before, 1286 after regrouping
   after: D 2510 SI 372 ENA 6 wd_in 308 we_in 2

The scan shift simulation of the regrouped chains passed (8 chains, 13,620
flops, 2,169 shift cycles). The second fault of the first tree was the
``lat_ready`` path into the latent queue's clock gates, -132.7 ps at SS,
removed in the RTL (commit 1051fd7). The third was ``rst_n`` into its reg_clk
synchronizer, -59.4 ps against the 1,000 ps crossing bound, now bounded by
one reg_clk period (commit 2e2349b).

The run's own slack tables follow (ps).

.. code-block:: text

   Slack after 4_cts_tree (ps)
     slow   core_clk          -5.5        -5.5      1     -75.6    -17625.1    678
     fast   core_clk         176.0         0.0      0     -87.9    -34488.9   1786
   Slack after 4_cts_func (ps)
     slow   core_clk           8.7         0.0      0       4.7         0.0      0
     slow   xb_clk           156.0         0.0      0      28.3         0.0      0
     slow   reg_clk         2124.3         0.0      0      37.4         0.0      0
     slow   path delay       763.6         0.0      0       0.0         0.0      0
     fast   core_clk         181.8         0.0      0       0.5         0.0      0
     fast   xb_clk           326.6         0.0      0       0.5         0.0      0
     fast   reg_clk         2237.2         0.0      0       5.4         0.0      0
   Slack after 4_cts_shift (ps)
     slow   core_clk        2345.3         0.0      0       8.7         0.0      0
     fast   core_clk        3925.0         0.0      0       2.8         0.0      0
     fast   xb_clk          4506.6         0.0      0      -7.8       -80.0     17

The table compares this run with R05, the tree on the RTL before the fixes.

==========================  ======================  ======================
Figure                      R05                     R07
==========================  ======================  ======================
core_clk setup, SS          +2.9 ps                 +8.7 ps
hold, FF, functional        -2.2 ps, 9 endpoints    +0.5 ps
hold misses before repair   4,499 (FF)              1,786 (FF)
hold buffers, functional    not recorded            5,908
hold buffers, shift         not recorded            1,630
xb_clk hold, FF, shift      not recorded            -7.8 ps, 17 endpoints
core_clk skew, SS           not recorded            221 ps
==========================  ======================  ======================

The ungated register tree and the gated subtrees are still balanced
coarsely (221 ps of skew at SS), which the hold buffers pay for. The
shift mode leaves 17 xb_clk endpoints at -7.8 ps at FF, which routing does
not repair, since it runs in the functional mode only. The SRAM clock taps
met their targets within 35 ps, and three SRAM inputs still missed hold at
FF before repair (worst ``u_hyper_buf0``, -28.5 ps).
