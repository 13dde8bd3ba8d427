=====================================================================
R17 One global route for every net; the CI synthesis race
=====================================================================

Runs of 2026-12-27 on the RTL of commit c6719af:

- R17a: the CI run of commit 0f9f395, which failed in synthesis, and its
  reproduction in a clone of that commit;
- R17b: a reading of the R16c detailed-route report (base revision,
  9,714 violations after iteration 3), by a scratch script of this
  session (not committed);
- R17c: the clean build of review row P4 continued with the flow of
  commit c06f5e4, which routes every net globally in one run again:
  ``make groute`` of both revisions and ``make route`` of the base
  revision, in the clone of R16e (``git pull`` from commit 1585ee0; the
  stages through the tree kept their keys, since no input of theirs
  changed);
- R17d: ``.ci/run`` on a clean clone of commit c06f5e4 with HOME set to an
  empty folder.

Global routing ran on one thread in its overflow iterations and eight in
its repair, detailed routing at twelve threads, with the LRP revision's
global route beside the base revision's stages, so wall times are upper
bounds.


CI synthesis race (R17a)
========================

The CI run of commit 0f9f395 failed after 419 s in its flow part:

.. code-block:: text

   R17a, CI of 0f9f395, flow part
   End of script. Logfile hash: a6234eebb4, time: 231.19s, user: 47.25s, system: 2.71s
   make[1]: Target 'synth' not remade because of errors.
   make: *** [Makefile:77: build/dimapur_ctx/synth/results/1_2_yosys.v] Error 2

The project's synthesis target calls the stock flow's make, which inherits
CI's ``-j 3``. The stock flow's rule names ``1_2_yosys.v`` and
``1_2_yosys.sdc`` as two targets of one recipe without grouping them, so a
parallel make runs the recipe once for each. ``make -k -j 3 -O synth`` in a
clone of commit 0f9f395 showed two Yosys processes running
``synth.tcl`` at once on the same result files; the earlier CI runs had
passed with the same race. Commit 677692b runs the stock flow's sub-make
with ``-j1``. The same command then ran one Yosys, in 230.3 s, and wrote
a ``1_synth.odb`` whose hash begins 00175522638d0e69f585, as before.

``.ci/run`` on a clean clone of commit c06f5e4, with HOME set to an empty
folder and the two global routes of R17c beside it (R17d):

.. code-block:: text

   part           result  seconds
   flow           pass       1173
   function       pass        411
   function-lrp   pass         76
   xstate         pass          1
   model          pass          4
   total 1173 s (19 min 36 s of wall time)

The same on a clean clone of commit 68777be, with the LRP revision's
global-route stage beside it: passed in 1,148 s (19 min 10 s; flow
1,148 s, function 322 s, function-lrp 61 s, xstate 1 s, model 3 s).


Where the clock-first flow's router failed (R17b)
=================================================

R16c's first detailed-routing pass left 9,714 violations after iteration
3, against 6,895 after iteration 2 with every net routed globally together
on the same placement (R15a). Of the 9,714, 292 (3.0%) name a clock net.
By place (violations per 20 x 20 um square; x east, y north, in um):

.. code-block:: text

   R16c base, 5_route_first_drc.rpt
   y\x      0    20    40    60    80   100   120   140   160   180   200   220   240   260
   120      0   490     1     0     0     0     2     3     0     0     0    29     0     0
   100     43  1027   465     0    17  1169     7     8    11     0    30   220   111     0
    80     70  1240  1967     0    20   500     6     5   488     0    12    51   647     0
    60      0   538    72     0     0    91     0     1     2     0     0     0     0     0
    40      0   270     0     0     0     3     5     1     1     0     0     0     0     0
   (rows 0 to 20 and 140 to 180: 70 in all)

   by type: end-of-line keep-out 3,704, short 2,945, metal spacing 1,284,
            end-of-line spacing 759, cut spacing 714
   by layer: M3 2,755, M4 2,176, M2 1,837, M5 1,395, M6 533, vias 836

The violations stand in the mid-height gap (y 80 to 120 um) where it meets
the channels and the macro edges: the west channel (x 34 to 46 um) and
column A's east edge, column C's east edge at the centre channel
(x 113 um), column D's west edge (x 166 um), and the east channel
(x 233 to 250 um). The clock nets are few among them, so the clock-first
flow hurt the other nets' routes rather than the clock nets' own. How it
did so was not read further: the clock wires stood in the global route as
obstructions, and the other nets' guides were drawn around them.

Commit c06f5e4 returns to one global route of every net (the flow of
R15a, commit 8d2618e) and removes the clock-route stage, the SPEF merge and
its test. The cost is known from R15a: the clock nets' detours in the
overflow iterations move hold at FF before repair, and the repair adds
hold buffers for them.


Base revision, one global route (R17c)
======================================

``make groute`` of the base revision on the R16e tree:

.. code-block:: text

   R17c, base, make groute (flow c06f5e4), 3,386.1 s, peak 3.1 GB
     global route        0 overflows after 20 overflow iterations, 27 min 40 s,
                         1,387,133 um of wire
     Slack after 5_route_global (ps)
       slow core_clk     setup -274.7 (20 endpoints)   hold -35.6 (43)
       slow xb_clk       setup -104.6 (4)              hold +4.7
       fast core_clk     setup +114.3                  hold -48.6 (503)
       fast xb_clk       setup +242.0                  hold -19.8 (6)
     repair_design       374 slew and 1 capacitance violations: 612 buffers in 375 nets,
                         88 cells resized
     repair_timing       16 setup endpoints: 8 buffers, 75 resized (46 by threshold voltage);
                         775 hold endpoints (5 ps margin): 97 hold buffers
     Slack after 5_route_repaired (ps)
       slow core_clk     setup -32.0 (3 endpoints, TNS -74.0)   hold +4.8
       slow xb_clk       setup +162.4                           hold +13.5
       slow reg_clk      setup +2,009.5                         hold +38.3
       fast core_clk     setup +188.9                           hold +3.4
       fast xb_clk       setup +316.6                           hold +5.4
       fast reg_clk      setup +2,182.0                         hold +9.4

The setup misses left are ``u_mac_array/g_lane[6]`` product paths
(-32.0 and -24.6 ps) and ``scan_in[0]`` to a hyperprior write register
(-17.4 ps), the same kinds as R15a's; they are left to the ECO stage's
repair on extracted parasitics. The hold repair spent most of its 780
iterations on one lane 9 accumulator register (-17.6 ps), which it met at
the end.

.. code-block:: text

   base, global route and repair     R15a (R14e tree)   R15c (clocks first)   R17c (R16e tree)
   before repair, setup at SS        -307.3 ps (34)     -369.8 ps (59)        -274.7 ps (20)
   before repair, hold at FF         -51.0 ps (388)     -14.8 ps (18)         -48.6 ps (503)
   slew buffers                      622                705                   612
   hold buffers of the stage         806                108                   97
   after repair, setup at SS         -39.9 ps (8)       -30.4 ps (8)          -32.0 ps (3)
   after repair, hold at FF          +0.6 ps            +4.9 ps               +3.4 ps
   stage wall time                   57.4 min           45.7 + 22.8 min       56.4 min

The congestion map by column (mean / peak, %) is the one of R16c within
a point in every place:

.. code-block:: text

   R17c base, 5_route_congestion_map.txt
      x0 (um)    x1 (um)           south         middle          north
         1.08      34.33    87.8 / 100.0   74.0 / 100.0   85.7 / 100.0
        34.33      46.32    79.0 / 100.0   81.7 / 100.0   74.0 / 100.0
        46.32      79.57    88.9 / 100.0   69.3 / 100.0   85.1 / 100.0
        79.57     112.82    88.0 / 100.0   78.6 / 100.0   87.4 / 100.0
       112.82     166.06    58.7 /  91.9   73.8 / 100.0   63.6 / 100.0
       166.06     199.31    87.9 / 100.0   68.3 / 100.0   89.4 / 100.0
       199.31     232.56    87.2 /  97.1   74.6 / 100.0   88.0 /  97.1
       232.56     250.14    69.3 /  97.1   86.1 / 100.0   74.5 / 100.0
       250.14     283.39    85.0 /  97.3   72.2 / 100.0   82.3 / 100.0

Base revision, detailed routing (R17c)
======================================

``make route`` then ran the first pass (iterations 0 to 3, twelve
threads) on that database, beside the LRP revision's global route:

.. code-block:: text

   base detailed route, violations after each iteration (elapsed minutes)
   iteration                  0               1               2               3
   R09 (earlier outline)      33,209          7,427           6,664           1,161
   R15a (R14e, one route)     34,899 (31.6)   7,548 (36.4)    6,895 (22.8)    stopped
   R16c (clock guides kept)   63,515 (33.0)   24,386 (34.3)   22,127 (24.7)   9,714 (22.4)
   R17c (R16e, one route)     35,381 (28.4)   7,472 (31.9)    6,435 (19.9)    700 (10.5)

   R17c first pass: pin access 5.4 min, routing 1 h 30.6 min,
   stage 5,881.8 s, peak 34.1 GB

The 700 violations left (38 on clock nets; M3 252, M2 192, M4 165) stand
where R16c's did, in the mid-height gap at the west channel
(x 40 to 60 um, y 80 to 100 um: 235) and at the east channel
(x 240 to 260 um: 123), at a tenth of R16c's count.

The second pass stopped in its first iteration, 11 minutes into the
stage:

.. code-block:: text

   R17c second pass (flow of commit c06f5e4)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
   [ERROR DRT-1231] Pin u_latent_update/g_mean\[7\].entry\[208\]$_DFF_P_/D does not have access point
   Error: droute.tcl, 45 DRT-1231
   Elapsed 685.84 s, peak memory 31202968 KB

The register's D pin is on a net that the first pass had routed; the
second call of the router computes pin access again with the first pass's
wires in place. Commit b5112f0 handles the error as the ECO stage does:
the wires of each net named in the log are destroyed, their guides kept,
and the router runs again, at most three times. The first pass's stage
key was recomputed by hand after that commit, which changed only the
handling of this error (its first pass had met none), and its database
kept, so that the second pass ran again from it: a hand step in this
clean build, which review row P4 does not allow in the closing run.

LRP revision, one global route (R17c)
=====================================

``make groute`` of the LRP revision on the R16e tree, beside the base
revision's stages:

.. code-block:: text

   R17c, LRP, make groute (flow c06f5e4)
     global route        0 overflows after 38 overflow iterations, 1 h 51 min 40 s
                         on one thread, 1,547,382 um of wire
     Slack after 5_route_global (ps)
       slow core_clk     setup -336.3 (61 endpoints)   hold -114.7 (560)
       slow xb_clk       setup -67.0 (3)               hold -57.0 (1)
       fast core_clk     setup +129.0                  hold -104.3 (1,344)
       fast xb_clk       setup +152.4                  hold -74.5 (179)
     repair_design       640 slew violations: 1,091 buffers in 639 nets, 250 cells resized
     repair_timing       setup: 1 buffer inserted and 1 removed, 11 resized (10 by
                         threshold voltage): +6.1 ps at SS before the hold repair
                         hold: 1,857 endpoints (5 ps margin), 1,970 iterations, of which
                         about 1,500 on u_latent_update/mean_head[195] at -41.3 ps;
                         [WARNING RSZ-0064] Unable to repair all hold checks within margin.
                         WNS -36.2 ps, TNS -2,020.1 ps at the end of the repair

The stage's incremental route after the repair's legalization had not
ended an hour later, when this record was written, so its slack table and
database are not in this record. With the clock nets routed first (R16c,
R16b tree) hold at FF before the repair missed by 44.5 ps on 141
endpoints and by 1.0 ps on one after it; with every net in one route it
misses by 104.3 ps on 1,344 before the repair, and the repair could not
meet it. The LRP revision's clock nets are detoured more than the base
revision's (hold at FF -48.6 ps on 503 before its repair): its global
route needed 38 overflow iterations against 20. The cause in each
clock net was not read. This is open: one global route converges in
detailed routing (base revision, above) but leaves the LRP revision's
hold to the ECO stage, while the clock-first flow met hold but not
detailed routing.

LRP congestion by column (mean / peak, %):

.. code-block:: text

   R17c LRP, 5_route_congestion_map.txt
      x0 (um)    x1 (um)           south         middle          north
         1.08      34.33    87.5 / 100.0   74.2 / 100.0   84.3 / 100.0
        34.33      46.32    77.8 / 100.0   82.5 / 100.0   74.7 / 100.0
        46.32      79.57    87.3 / 100.0   63.4 / 100.0   87.4 / 100.0
        79.57     112.82    87.1 / 100.0   68.8 / 100.0   87.3 / 100.0
       112.82     166.06    61.3 /  91.9   80.1 / 100.0   64.9 / 100.0
       166.06     199.31    88.6 / 100.0   74.2 / 100.0   89.4 / 100.0
       199.31     232.56    87.8 /  97.1   81.3 / 100.0   91.3 / 100.0
       232.56     250.14    75.2 / 100.0   88.0 / 100.0   80.6 / 100.0
       250.14     283.39    87.3 / 100.0   69.8 / 100.0   84.2 / 100.0

The congestion maps of both revisions are in
``doc/images/r17c_base_congestion.png`` and
``doc/images/r17c_lrp_congestion.png``.

The second pass after commit b5112f0 (attempt numbers are the stage's own):

.. code-block:: text

   R17c base, second pass from 5_route_first.odb (700 violations)
   attempt 1   iteration 0, 11 min in: DRT-1231 on u_latent_update/g_mean[7].entry[208] D
   attempt 2   pin access again (5 min); iteration 0, 13 min in: DRT-1231 on
               u_weight_fetch/g_bank_word[0].word[105] SE
   attempt 3   iteration 0: 968 violations (20.8 min); iteration 1: 922 (20.6 min);
               iteration 2, 7 min in: DRT-1231 on the SRAM pin u_slice_plane0/u_ram/wd_in[218]
   attempt 4   iteration 0: 1,582 violations (19.9 min); iteration 1 running when the
               session stopped, nearly two hours after the pass started

Each start of the router on the first pass's wires computes pin access
again and runs a full iteration over every region, whatever is left to
mend; three of four starts met a pin without an access point, each on a
different net, and violations rose from 700 to 1,582. Commit cba1358
returns to one call of the router from the global routes to its 24th
iteration, as in R09, where the late iterations work only where
violations are left. That form has not been run in the new outline; it
needs about four hours at twelve threads, with nothing else of that size
beside it (peak 34.8 GB here).

The router's single-step commands (``detailed_route -single_step_dr``,
``drt::detailed_route_step_drt``, ``drt::step_end``) were found in the
installed OpenROAD and not tried; they might let a saved database resume
at a late iteration's settings.

Open after R17
==============

- A detailed route of either revision to its end, in one call (commit
  cba1358).
- The LRP revision's hold after one global route (above), and its
  global-route stage, which had not ended at the stop.
- The ECO stage, final databases and sign-off of both revisions in the new
  outline; the closing clean run of review row P4, which the hand step
  above and the flow changes of this session leave to be made again.
