=====================================================================
R18 Clock nets on their own global routes; one-call detailed routing
=====================================================================

Runs of 2026-12-28 on the RTL of commit c6719af:

- R18a: probes on the base revision's R17c databases by scratch scripts
  of this session (not committed): the clock nets' global routes in the
  full route against their routes alone, and the global router's
  segment files read back;
- R18b: the detailed route of R17c's global routes in one call of the
  router (flow of commit cba1358), in the clean clone of R17c;
- R18c: ``make groute`` of both revisions with commit 9f3cc55, which
  routes the clock nets alone first and gives the detoured ones their
  own routes before the repair, in the same clone (``git pull``; the
  stages through the tree kept their keys);
- R18d: ``make route`` of the base revision on the R18c global routes;
- R18e: ``make groute`` of both revisions with commit a090ca6, which
  gives the clock nets their own routes after the setup repair;
- R18f: ``make route`` of the base revision on the R18e global routes.

Global routing ran on one thread in its overflow iterations and eight in
its repair, detailed routing at twelve threads; the runs shared the
machine, so wall times are upper bounds.


Clock-net detours in the full global route (R18a)
=================================================

The base revision's R17c global-route database (after its repair) was
read, its global routes written with ``write_global_route_segments``, and
the clock nets routed again alone (``grt::add_net_to_route`` for the 2,493
clock nets, the stage's layer ranges and adjustments, 61 s). Per clock
net, the full route's length against the route alone:

.. code-block:: text

   R18a, base, R17c global routes      clock nets   extra length
   longer by more than 10 um                   37       2,273 um
   longer by more than 20 um                   29       2,156 um
   longer by more than 40 um                   22       1,948 um
   longer by more than 80 um                   13       1,504 um
   shorter than alone by more than 5 um         0

   worst nets                                     full (um)   alone (um)
   clknet_leaf_2_clk                                278.7        98.6
   xb_clk_root_net                                  293.6       140.8
   clknet_0_clock_gate_copy_72_net                  148.2        26.8
   clknet_1_1__leaf_clock_gate_copy_89_net          168.7        49.0
   clknet_3_4_0_xb_clk                              255.9       137.4

``clknet_0_clock_gate_copy_72_net`` (two loads, 26.8 um apart) carried
23.2 fF of wire on its full route and 4.9 fF on its route alone. The
detoured nets lie mostly in the mid-height gap between x = 150 and
240 um, where their layers (M6 and M7 for the tree's inner nets) are full.
In the LRP revision's R17c route, whose hold before repair was -104.3 ps at
FF, the worst hold path's capture clock ran through two such nets
(42.9 fF and 35.9 fF of load behind two BUFx24 drivers, 92 ps and 86 ps of
stage delay at FF).

Read back with ``read_global_route_segments``, a segment file changes the
parasitics as expected, and the guides written to the database are the
ones read. The reader, however, sets up the router's nets anew without the
usage of the routes it reads: an incremental route after it reported a
demand of 0 on every layer. The nets that a later repair changes are then
routed as on an empty grid. This is a weakness of the flow of commit
9f3cc55, listed in its comment and below (R18c).

.. code-block:: text

   R18a, base, from the R16e tree (full route as in R17c)    hold FF     setup SS
   full global route, as routed                              -48.6 ps    -274.7 ps
   the 29 nets detoured by more than 20 um and 20%
   given their routes alone                                  -12.4 ps    -295.2 ps
   xb_clk                                                    -19.8 -> +7.0 ps (hold FF),
                                                             -104.6 -> -42.5 ps (setup SS)


R17c's global routes in one router call (R18b)
==============================================

``make route`` with commit cba1358 (one call of the router, 24 iterations
at most) on the R17c global routes of the base revision:

.. code-block:: text

   R18b, base, violations after each iteration (minutes)
   iteration    0        1       2       3      4      5      6      7      8
   violations   35,381   7,472   6,435   700    220    170    139    109    52
   minutes      30.2     35.7    23.5    11.6   4.2    2.3    4.7    2.7    2.1

The first four iterations repeat R17c's first pass exactly (the same
thread count). The run was stopped in iteration 9, after 2 h 7 min, when
the R18c global routes of the same revision were ready; its database was
not written. The router's late iterations took two to five minutes each,
so the one-call stage is about two and a half hours rather than the four
of R09.


Clock nets on their own routes before the repair (R18c, R18d)
=============================================================

Commit 9f3cc55 routes the clock nets alone in a session of their own
(80 s for the base revision's 2,493 clock nets, 92 s for the LRP
revision's 2,660), then routes every net as before and gives each clock
net whose route is more than 20 um and 20% longer its route alone, ahead
of the repair. The base revision:

.. code-block:: text

   R18c, base, make groute (flow 9f3cc55), 81 + 2,665 s, peak 3.0 GB
     global route         0 overflows after 20 overflow iterations, 1,387,133 um
                          (the same route as R17c)
     clock nets given their route alone   29 of 2,493, 2,157 um shorter
     Slack after 5_route_global (ps), the clock nets on their own routes
       slow core_clk      setup -295.2 (20 endpoints)   hold -10.7 (15)
       slow xb_clk        setup -42.5 (3)               hold +17.8
       fast core_clk      setup +96.0                   hold -12.4 (26, TNS -150.0)
       fast xb_clk        setup +233.7                  hold +7.0
     repair_design        612 buffers in 375 nets, 88 resized (as R17c)
     repair_timing        setup: 16 endpoints met (+0.4 ps) with 9 buffers and
                          69 resized; hold: 128 endpoints, 59 hold buffers, 19 resized
     incremental route    4,027 nets rerouted; the router's report gave a demand of
                          266,086 (4.8%) on every layer together, the usage of the
                          rerouted nets alone
     Slack after 5_route_repaired (ps)
       slow core_clk      setup -60.0 (4 endpoints, lane 6 products)   hold +7.5
       fast core_clk      setup +159.0                                 hold +4.2
       slow xb_clk        setup +70.9                                  hold +17.7

Hold before repair and the hold buffers of the stage (59 against 97)
improved as in R18a. The incremental route after the repair rerouted the
4,027 nets of the repair and of the legalization as on an empty grid
(R18a), and the detailed route of these global routes (R18d) left
62,638 and 24,102 violations after iterations 0 and 1 (30.7 and
37.7 min), against 35,381 and 7,472 for R17c's routes (R18b), and close
to the clock-first flow's 63,515 and 24,386 (R16c). It was stopped
there. Commit a090ca6 therefore keeps the full route's
usage through the slew, capacitance and setup repair and changes the
clock routes only after it, in the same session; the hold repair's nets
are the only ones routed after the routes are read back.

The LRP revision's R18c stage was stopped in its global route (overflow
iteration 39) to start again with commit a090ca6.


Clock nets on their own routes after the setup repair (R18e)
============================================================

Commit a090ca6 keeps one session: the full global route and its slew,
capacitance and setup repair with the router's usage of every route, then
the clock nets routed alone (6 s), the detoured ones given their routes
alone, the cells on clock nets held in place, and the hold repair:

.. code-block:: text

   R18e, base, make groute (flow a090ca6), 2,933.3 s, peak 3.0 GB
     global route          0 overflows after 20 overflow iterations, 32 min 35 s
                           (the route of R17c: before repair setup -274.7 ps at SS,
                           hold -48.6 ps at FF on 503 endpoints)
     repair_design         612 buffers in 375 nets, 88 resized (as R17c)
     repair_timing -setup  16 endpoints met (+0.02 ps): 8 buffers, 75 resized
                           (46 by threshold voltage), 6 pin swaps
     incremental route     3,703 nets rerouted with every route's usage
                           (demand 2,097,336, 38.1%; 0 overflows)
     clock nets alone      29 of 2,493 given their route alone, 2,142 um shorter
     Slack after 5_route_clock_alone (ps)
       slow core_clk       setup -25.9 (5 endpoints)   hold -13.0 (18)
       fast core_clk       setup +192.0                hold -14.7 (22, TNS -164.5)
       fast xb_clk         setup +275.4                hold -5.2 (2)
     repair_timing -hold   124 endpoints: 126 hold buffers, 19 resized
     incremental route     370 nets rerouted without the others' usage
     Slack after 5_route_repaired (ps)
       slow core_clk       setup -42.1 (6 endpoints, TNS -115.1)   hold +5.6
       slow xb_clk         setup +117.9                            hold +17.7
       slow reg_clk        setup +2,010.3                          hold +38.3
       fast core_clk       setup +161.6                            hold +5.0
       fast xb_clk         setup +275.4                            hold +7.0
       fast reg_clk        setup +2,182.5                          hold +9.4

The 29 nets are the same as in R18a; 12 are inner nets of the ungated
register tree (``clk_regs``), 10 lie below clock-gate copies in the
mid-height gap, and 5 are ``xb_clk`` nets. The list is in the stage's
report ``5_route_clock_detours.rpt``.

.. code-block:: text

   base, global route and repair   R17c (one route)   R18c (9f3cc55)    R18e (a090ca6)
   nets routed without usage       0                  4,027             370
   hold buffers of the stage       97                 59                126
   after repair, setup at SS       -32.0 ps (3)       -60.0 ps (4)      -42.1 ps (6)
   after repair, hold at FF        +3.4 ps            +4.2 ps           +5.0 ps
   core_clk / xb_clk hold at FF
   before the hold repair          -48.6 / -19.8 ps   -12.4 / +7.0 ps   -14.7 / -5.2 ps
                                   (R17c and R18c before any repair, R18e after the setup repair)
   stage wall time                 56.4 min           45.8 min          48.9 min

The setup misses left are MAC lane products as before, left to the ECO
stage's repair on extracted parasitics.


Base revision, detailed routing of the R18e global routes (R18f)
================================================================

``make route`` (one call of the router, commit a090ca6) on the R18e
global routes, twelve threads, beside the LRP revision's global-route
stage:

.. code-block:: text

   base detailed route, violations after each iteration (minutes)
   iteration                        0                1                2
   R18b (R17c's global routes)      35,381 (30.2)    7,472 (35.7)     6,435 (23.5)
   R18d (9f3cc55, 4,027 nets
         routed without usage)      62,638 (30.7)    24,102 (37.7)    stopped
   R18f (a090ca6, 370 nets)         36,571 (33.8)    8,020 (31.9)     6,946 (19.5)
   R16c (clock-first flow)          63,515 (33.0)    24,386 (34.3)    22,127 (24.7)

   R18f pin access 5.9 min; peak 33.3 GB after iteration 1

The run was still going at the landing of this session; its later
iterations, its database and its wall time are not in this record.


LRP revision, global route of commit a090ca6 (R18e)
===================================================

.. code-block:: text

   R18e, LRP, make groute (flow a090ca6)
     global route    0 overflows after 38 overflow iterations, 2 h 2 min 15 s
                     (the same route and slack as R17c's)
     Slack after 5_route_global (ps)
       slow core_clk   setup -336.3 (61 endpoints)   hold -114.7 (560)
       fast core_clk   setup +129.0                  hold -104.3 (1,344)
       fast xb_clk     setup +152.4                  hold -74.5 (179)

The repair then inserted 1,091 slew buffers in 639 nets (250 resized)
and met setup at SS (+6.1 ps, ``clock_gate_copy_129/ENA``) with one buffer
and 11 resized cells, and the incremental route rerouted 6,583 nets with
every route's usage. At the landing the stage was past that point; the
clock nets' own routes, its hold repair and its database are not in this
record.


What is open after R18
======================

- The base revision's detailed route of the R18e global routes to its
  end, then the ECO stage (about two hours of ECO routing at 35.6 GB in
  R11), the final database and sign-off.
- The LRP revision's global-route stage with commit a090ca6 to its end:
  whether the clock nets' own routes bring its hold within the repair's
  reach, as in the base revision.
- The segment reader's loss of usage: the hold repair's nets are routed
  as on an empty grid. A reader that keeps the usage, or a way to give the
  clock nets their own routes inside the router, would remove it; neither
  was found in the router's commands.
