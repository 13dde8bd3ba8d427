===================================
R05 Clock tree and timing repair
===================================

Run: ``make cts`` with flow/cts.tcl of commit 42fedca, on the
placed and stitched design of the RTL of commit 54381ac, eight threads. The
functional pass took 946 s and the shift pass 463 s.

The SRAM clock pins were taken off the macro tree and hung on the register
tree after it was built. The SDC was read again with ``clock_tree_built`` set,
and setup and hold were repaired at the slow and the fast corner. The slack
of each stage, from the run's own report, is shown below (ps).

.. code-block:: text

   Slack after 4_cts_tree (ps)
     slow   core_clk        -131.6      -408.7      5    -115.6    -73910.4   2127
     fast   core_clk         111.9         0.0      0     -84.9    -88080.5   4499
   Slack after 4_cts_func (ps)
     slow   core_clk           2.9         0.0      0       5.0         0.0      0
     slow   xb_clk           134.5         0.0      0      22.3         0.0      0
     slow   reg_clk         2085.7         0.0      0      33.1         0.0      0
     fast   core_clk         173.3         0.0      0      -2.2       -10.2      9
   Slack after 4_cts_shift (ps)
     slow   core_clk        3428.7         0.0      0       9.9         0.0      0
     fast   core_clk        4491.5         0.0      0       3.1         0.0      0

The table compares the placed and the repaired design.

=======================  ==============  ==================
Figure                   Placed (R04)    After the tree
=======================  ==============  ==================
core_clk setup, SS       -147.5 ps       +2.9 ps
core_clk hold, FF        --              -2.2 ps, 9 endpoints
xb_clk setup, SS         +177.5 ps       +134.5 ps
=======================  ==============  ==================

Setup repair cleared the 78 failing endpoints of the placed design, which
shows that the miss at placement was within reach of sizing and buffering.
Nine hold endpoints at FF remain, to be taken in an ECO on the routed
database. Global routing of this database had not finished at the time of
writing (the router was still in its extra iterations to remove overflow),
so congestion over the macro columns (design review R4) is not recorded yet.
