=================================================
R09 Routing to the end and the ECO on the routes
=================================================

Run: ``make route`` on flow/route.tcl of commit 38c1099 (detailed routing
stops at iteration 24), from the clock tree database of R07, then
``make eco`` (flow/eco.tcl and flow/extract.tcl, added after this run's
routing) on the routed database. Global routing and its repair ran on eight
threads, detailed routing on twelve.

Global routing
==============

Global routing, its repair and the congestion map repeated R08 exactly (the
same thread count and inputs): no overflow after four extra iterations, the
same map over columns B to E, and after repair on global routes +1.0 ps of
setup at SS and +3.1 ps of hold at FF in the functional mode, with 431 hold
buffers.

Detailed routing
================

The router's violations and the time of each iteration (elapsed, twelve
threads; peak memory 34.5 GB for the whole stage):

.. code-block:: text

   iteration   0      1     2     3     4    5    6    7    8    9   10  11  12  13  14-24
   violations  33209  7427  6664  1161  565  450  314  312  265  111  92  46  46   7   2
   minutes     36.1   44.4  29.5  21.5  5.4  5.3  4.6  3.4  5.0  4.7 3.8 8.4 8.8 10.4 about 20 in all

From iteration 10 on, the router ran on one thread for most of each
iteration (cpu time equal to elapsed time). The whole stage took 3 hours
52 minutes (13,944 s). The same two M3 shorts as in R08 remained, both
against VDD, at the west edge of the mid-height channel:

.. code-block:: text

   violation type: Short
           srcs: net:u_operand_fetch/_00300_ net:VDD
           bbox = (8.4240, 90.4330) - (8.4420, 90.4670) on Layer M3
   violation type: Short
           srcs: net:net1073 net:VDD
           bbox = (8.4600, 90.9730) - (8.4780, 91.0070) on Layer M3

The stage's own slack table after detailed routing repeated the table on
global-route estimates, so it did not read the extracted parasitics; the
ECO reads them from a SPEF instead.

ECO on the routed database
==========================

Extraction drops the router's patches from the database in memory, so the
parasitics come from a session of their own (flow/extract.tcl, 87 s), and
each ECO session reads them for each corner. On extracted parasitics the
shift mode missed hold by more than the estimates had shown:

.. code-block:: text

   Hold after routing, shift mode (ps)
     corner clock       hold WNS   fail
     slow   core_clk        -0.8      1
     slow   xb_clk          20.3      0
     slow   reg_clk         28.0      0
     fast   core_clk       -24.7    235
     fast   xb_clk          -8.1      8
     fast   reg_clk          5.5      0

The shift session locked every placed cell, repaired hold with a 5 ps
margin (RSZ-0046: 701 endpoints; 714 new cells), legalized only the new
cells, destroyed the wires of the 1,422 nets that they touch and of the two
shorted nets, and routed them again.

The router's first iteration on the routed database took 34.6 minutes on
twelve threads (as long as iteration 0 of the full route), and left 3,218
violations around the rerouted nets; iteration 1 was running when the
session had to stop, and the run was stopped with it.

Diagnosis: an ECO on the routed database costs about as much as a full
detailed route here, so two ECO sessions (shift, then functional) would
take longer than the routing stage. The gap between estimates and
extraction (hold at FF in the shift mode about 25 ps worse) is the cause
of the repair, and it is the same in kind for the functional mode. The
fix for the next run is to repair hold for both modes on global routes in
flow/route.tcl, with a margin that covers that gap, so that the ECO is
left with the two shorts alone; this was not run yet.

LRP revision placed
===================

In the spare cores, the LRP revision (``make place check-floorplan
BUILD_DIR=build/dimapur_ctx_lrp VERILOG_DEFINES='-D CTX_LRP'``, flow of
commit 5371c34) was synthesized again (the keep attribute of commit
016b3c4) and placed in the frozen outline. Every floorplan check passed in
both modes:

.. code-block:: text

   pass  aspect: die 299.052 x 182.520 um, 54583.0 um2, aspect 1.638, long side east-west
   pass  utilization: 55.1% (11037 um2 of cells in 20031 um2 free; core 296.89 x 180.36 um)
     channel        x0 um     x1 um     y0 um     y1 um   cells um2    rows um2  util %
     west          34.330    46.318     1.080   181.440       859.6      1988.7    43.2
     centre       112.818   168.978     1.080   181.440      6184.4      9946.5    62.2
     east         235.478   264.722     1.080   181.440      3027.6      5105.1    59.3
     mid-height     1.080   297.972    85.080    97.440       965.5      2262.3    42.7
   pass  channels: every channel at most 65.0% of its row area

   clock        WNS (ps)     TNS (ps)    failing      (placement, ideal clocks)
   core_clk        118.4          0.0          0
   xb_clk           82.2          0.0          0
   reg_clk         722.4          0.0          0

The RTL-level checks ``make check-xstate check-assert`` also passed in this
session (eleven runs in each revision with assertions built in).

What was not run
================

No final database, GDS, timing views or full ``signoff run`` came from this
run: the ECO stage was still in its shift-mode detailed routing when the
session had to stop. The functional mode was not read on extracted routes.
The stage databases 5_route.odb, 5_route.spef and the ECO's inputs are kept
in the build cache, so ``make eco`` resumes from the routed database.
