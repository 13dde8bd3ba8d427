====================================
R08 Global and detailed routing
====================================

Run: flow/route.tcl of commit 6d2bd9c (the stage of ``make route``), on the
clock tree database of R07. Global routing and its repair ran on eight
threads, detailed routing on twelve.

Global routing
==============

Global routing converged with no overflow after four extra iterations, in
1 minute 52 seconds. The router's report and the congestion map between
macro edges (design review R4) follow.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              524366        261923           49.95%             0 /  0 /  0
   M3              738558        383246           51.89%             0 /  0 /  0
   M4              625159        275305           44.04%             0 /  0 /  0
   M5              939547        266864           28.40%             0 /  0 /  0
   M6             1313777        385996           29.38%             0 /  0 /  0
   M7             1303779        114509            8.78%             0 /  0 /  0
   Total          5445186       1687843           31.00%             0 /  0 /  0

   Global route congestion (%, mean / peak) between macro edges, west to east
      x0 (um)    x1 (um)           south         middle          north
         1.08      34.33    88.9 / 100.0   80.6 / 100.0   80.9 /  97.2
        34.33      46.32    80.3 / 100.0   84.0 / 100.0   72.5 / 100.0
        46.32      79.57    87.6 / 100.0   84.8 / 100.0   79.9 /  94.1
        79.57     112.82    86.6 / 100.0   83.5 / 100.0   79.6 / 100.0
       112.82     168.98    60.2 /  97.1   83.1 / 100.0   60.1 /  94.4
       168.98     202.23    86.1 /  94.3   79.3 / 100.0   85.0 /  97.1
       202.23     235.48    85.9 /  94.3   75.2 /  97.1   84.7 /  97.1
       235.48     264.72    63.8 /  97.2   75.5 /  97.3   68.3 / 100.0
       264.72     297.97    88.0 /  97.1   69.4 / 100.0   77.8 / 100.0

Columns B to E are the places from 46.32 to 112.82 um and from 168.98 to
235.48 um. Over them only M5 to M7 are free, so the map reads 80 to 88% on
average with gcells at 100%, against about 60% in the centre channel, yet no
gcell overflows. The bus of R4 fits on M6 as planned.

Repair on global routes
=======================

.. code-block:: text

   Slack after 5_route_global (ps)
     slow   core_clk          -6.1        -8.4      2      -2.9        -2.9      1
     fast   core_clk         199.5         0.0      0     -13.7      -751.9    178
     fast   xb_clk           320.2         0.0      0      -9.3       -71.8     24
   Slack after 5_route_repaired (ps)
     slow   core_clk           1.0         0.0      0      10.6         0.0      0
     slow   xb_clk           169.3         0.0      0      26.6         0.0      0
     slow   reg_clk         2102.9         0.0      0      39.4         0.0      0
     fast   core_clk         199.5         0.0      0       4.2         0.0      0
     fast   xb_clk           320.2         0.0      0       3.1         0.0      0
     fast   reg_clk         2224.1         0.0      0       5.6         0.0      0

Repair resized two cells for setup and added 431 hold buffers.

Detailed routing
================

Detailed routing on M2 to M7 took 35.5 minutes for its first iteration and
38.5 for its second, with a peak of 33.4 GB. The violations fell as follows
over iterations 0 to 20:

.. code-block:: text

   33209 7427 6664 1161 565 450 314 312 265 111 92 46 46 7 7 7 2 2 2 2 2

From iteration 16 on, two shorts on M3 remained in every iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   Viol/Layer          M3
   Short                2

The first iteration left mostly M2 violations (8,034 end-of-line keep-outs,
4,598 rechecks and 3,095 shorts of 33,209), which the first three
iterations cleared. Twelve threads ran the first iteration only about 20%
faster than eight had on the earlier placement (35.5 against 42 minutes).

The router was still at iteration 43 with the same two shorts when the
session's time ran out, so this run gave no routed database, and it was
stopped. What failed or went unchecked: no 5_route.odb, so no fill, final
database, GDS, extracted timing or sign-off figures of the layout. The
shorts' places were not read, since the router writes its report only at
the end. The routing stage now stops at iteration 24 (commit after this
record) and keeps the database after global-route repair, so that the next
run can resume from it.
