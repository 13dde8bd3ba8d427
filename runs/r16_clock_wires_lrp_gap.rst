=====================================================================
R16 Clock wires at detailed routing, the LRP gap after the tree
=====================================================================

Runs of 2026-12-27 on the RTL of commit c6719af, every flow stage at eight
threads (detailed and clock routing at twelve), with probes of one to three
threads and a clean build at eight beside them on the 15 cores, so wall times are upper bounds:

- R16a: ``make route`` of the base revision on the R15c global-route
  database (flow of commit 3b885c3, clock nets routed first and kept as
  wires);
- R16b: the LRP revision's gap regions filled to 60% (commit 85ff969):
  ``make place`` at three threads in a scratch folder, then ``make cts``
  at eight threads in another, whose databases were installed in the LRP
  build folder with their stage keys;
- R16c: the clock nets' wires removed before detailed routing (commit
  6b8566e): ``make groute`` and ``make route`` of the base revision, and
  ``make croute groute`` of the LRP revision on the R16b tree;
- R16d: a probe of the ready inputs' port buffers placed at their pins,
  LRP revision, in a scratch folder at two threads, before commit 1585ee0
  put the same code in the flow;
- R16e: a clone of commit 1585ee0 with an empty build folder, ``make cts``
  of the base revision and then of the LRP revision.


Detailed routing on kept clock wires (R16a)
===========================================

``make route`` on the R15c global-route database, whose 1,837 clock nets
still had the wires of ``make croute``, ran the router's first iteration
and then stopped in its post-processing:

.. code-block:: text

   R16a, base, detailed route pass 1 (12 threads)
       Completing 100% with 200875 violations.
   Error: clknet_5_10__leaf_clk_regs 7 pin not visited #guides = 78
   Error: clknet_5_7__leaf_clk_regs 8 pin not visited #guides = 98
   ... (92 clock nets)
   Error: checkConnectivity break, net clknet_0_clock_gate_copy_112_net
   [ERROR DRT-0206] checkConnectivity error.
   Elapsed 3122.58 s, peak memory 31632624 KB

The global-route stage's repair changes cells after the clock nets are
routed: the stage's own count, added by commit 6b8566e and run on the same
inputs in R16c, is 26 registers on routed clock nets resized by the repair
and none moved. The incremental global route skips nets that have
wires, so those nets kept wires and guides drawn for the old pins; 20 more
clock nets lost their wires in the incremental route and were routed again
globally. Against 34,899 violations after the first iteration with every
net routed together (R15a), the kept clock wires probably also stood in
the way of the other nets' pin access (not checked).

Two fixes were tried on the global-route stage:

- the cells on routed clock nets marked dont_touch through the repair: the
  electrical repair stopped on the first register load that needed a
  buffer before it (``[ERROR RSZ-3006] Failed to insert buffer before
  loads``, after 1,857 s of the stage), so this was dropped;
- commit 6b8566e: the clock nets keep their wires through the global route,
  where they are obstructions, and through the repair, where they give
  the extracted parasitics of R15c; at the end of the stage every clock
  net's wire is removed and its guides are kept, so detailed routing
  routes the clock nets with the other nets along the corridors of their
  own route. The stage fails if a clock net has no guides.

Base revision, clock wires removed (R16c)
=========================================

``make groute`` with commit 6b8566e on the R15c clock routes repeated
R15c's figures exactly (same inputs, same thread count):

.. code-block:: text

   R16c, base, make groute (flow 6b8566e), 3,028.7 s, peak 3.6 GB
     global route                0 overflows after 20 overflow iterations
     repair                      705 slew buffers in 412 nets, 112 + 37 resized,
                                 3 setup buffers, 108 hold buffers
     cells on routed clock nets  26 resized, 0 moved or added
     clock nets with wires       1,837 of 1,857 (20 rerouted globally)
     Slack after 5_route_repaired (ps)
       slow core_clk   setup -30.4 (8 endpoints)   hold +9.6
       fast core_clk   setup +176.8                hold +4.9
     clock nets left to detailed routing, on their own guides: 1,837

``make route`` then ran the first pass of detailed routing on it
(iterations 0 to 3, twelve threads, 7,417 s for the stage, peak 34.8 GB),
beside the LRP revision's global route and a clean checkout's placement:

.. code-block:: text

   base detailed route, violations after each iteration (elapsed minutes)
   iteration                  0               1               2               3
   R09 (earlier outline)      33,209          7,427           6,664           1,161
   R15a (clocks detoured)     34,899 (31.6)   7,548 (36.4)    6,895 (22.8)    stopped
   R16c (clock guides kept)   63,515 (33.0)   24,386 (34.3)   22,127 (24.7)   9,714 (22.4)

   R16c after iteration 3     M2     V2     M3     V3     M4     V4     M5     M6    M7
   Short                      604     66   1150     14    625     22    329    173    64
   eolKeepOut                 786      0    773      0   1205      0    706    192    42
   Metal Spacing              163      0    545      0    140      0    238    136    61
   CutSpcTbl (V3, V4, V5, V6)        291, 302, 91, 30

The router no longer stops, but it converges more slowly than with every
net routed together: after iteration 3 it holds about eight times the
violations of R09. The clock nets' guides come from a route that saw no
other net, and the global route of the other nets counted only the clock
wires' shapes; a likely cause, not yet checked, is the clock nets' leaf
connections to the clock pins of the 10,489 cells on the clock nets, on
M2 and M3, in routing
cells that the global router counted as free. The second pass
(iterations 0 to 21 again on the first pass's wires) was running
when the session ended; it starts again from ``5_route_first.odb``.

LRP gap after the tree (R16b)
=============================

After the tree the LRP gap held 66.7% of its rows (R15b), over the 65%
limit. By column, the gap's cell area in R15b was (kinds told from cell
names and masters by a scratch script of this session, not committed):

.. code-block:: text

   R15b LRP 4_cts.odb, cell area in the gap by kind (um2; rows 736.2 um2 a column)
   col  util   flop  logic  clock  hold  repair  portbuf  icg  tap
   A    70.7%  319.4   96.3   17.8  72.5   10.1      0.1  0.6  3.6
   B    58.1%  144.2  260.4   11.2   0.5    8.6      0.1  0.0  2.4
   C    61.1%  252.1  172.7   16.2   1.0    5.6      0.2  0.6  1.2
   D    68.9%  286.5  151.4   48.3   3.7   14.5      0.7  0.6  1.2
   E    70.4%  342.8  110.4   43.1   3.7   12.6      2.0  1.5  2.4
   F    71.1%  385.9   69.0   29.3   0.9    2.3     30.0  0.9  4.8
   all  66.7%  1730.8 860.1  165.9  82.3   53.7     33.2  4.3 15.8

The gap regions hold 1,236 um2 of registers at 70% fill, and the placer
fills the rest of the gap to about 55%, so widening the regions lowers the
gap's fill. Commit 85ff969 fills the LRP revision's regions to 60%; the
base revision's regions are unchanged (checked: the same six widths). The
placement was made at three threads and again at eight; the two
``3_place.odb`` files are byte-identical.

.. code-block:: text

   LRP (R15b: regions at 70%; R16b: at 60%)      R15b          R16b
   region widths A..F (um)                        12.10 7.56 12.10 12.10 18.14 17.87
                                                                 14.09 8.80 14.09 14.09 21.11 20.84
   placed: west / centre / east / gap             48.7 / 55.8 / 51.0 / 60.8%   42.7 / 58.0 / 53.3 / 57.3%
   placed setup WNS at SS, ideal clocks           -163.6 ps     +53.8 ps
   after the tree: west / centre / east / gap     56.1 / 60.5 / 57.0 / 66.7%   50.0 / 62.8 / 59.4 / 63.9%
   after the tree: setup SS / hold FF             -11.8 / +0.8 ps              -25.7 / -3.8 ps (1 endpoint)
   core_clk register skew SS / TT / FF            89.7 ps at SS                124.1 / 89.6 / 75.7 ps
   clock-pin slew at TT                           43.1 ps       47.5 ps
   SRAM advance at SS                             27.5 to 45.1 ps              28.5 to 45.0 ps (within 40 +- 12)
   port registers against the mean, core_clk      38.4 ps       49.3 ps (limit 50)
   hold buffers, tree func + shift                2,489 + 247   2,703 + 133 = 2,836 (port 1,209)
   stage times (8 threads)                        place 1,025 s, tree 855 + 175 s
                                                                place 1,180 s, tree 985 s

Every channel and the gap are now under 65% after the tree; the gap and
the centre channel keep 1.1 and 2.2 points of margin for the global-route
repair and the ECO.

The register skew at SS rose from 89.7 to 124.1 ps. The latest registers
belong to small gated groups of eight registers whose clock gate drives
them without a buffer over long wires: ``u_latent_update/g_mean[3]``'s gate
at (77.2, 105.3) um clocks its eight registers between 566.2 and 622.7 ps,
and seven copies of one gate at x = 113.5 um clock theirs between 527.5
and 591 ps; the earliest are the 8- to 64-register groups of the latents
stage's gate copies at the east edge (498.6 to 523.5 ps). The tree's
balancing matches each gated group's mean, not its spread. This limits
the skew aim (review row P2), and is open.

The worst setup path after the tree is ``lat_ready`` to the latents
stage's clock-gate copies (-25.7 ps), whose port buffer the placer put at
(194.8, 94.5) um, beside the latents queue, 135 um from the pin at
(284.4, 149.6) um: the pin's driver then drives 32.2 fF (95.1 ps).

Ready inputs' port buffers at their pins (R16d)
================================================

A probe moved the port buffers of ``lat_ready`` and ``sci_ready`` after
global placement to the row nearest to their pins (35.0 and 1.3 um away;
``lat_ready`` faces a macro of column F) and ran the rest of ``make place``
and ``make cts`` of the LRP revision at two threads. Commit 1585ee0 puts
this in the flow for both revisions:

.. code-block:: text

   LRP tree stage                 R16b (placed buffers)   R16d (buffers at the pins)
   setup WNS at SS, core_clk      -25.7 ps (6 endpoints)  +4.7 ps (lat_ready paths, 0 failing)
   hold WNS at FF, core_clk       -3.8 ps (1)             +2.9 ps
   gap after the tree             63.9%                   63.9%
   hold buffers func + shift      2,703 + 133             2,704 + 132

LRP revision, clock nets first (R16c)
=====================================

``make croute groute`` of the LRP revision on the R16b tree (flow of commit
6b8566e):

.. code-block:: text

   R16c, LRP
     make croute        1,971 clock nets routed, 0 violations, 1,304.9 s, peak 20.7 GB
     global route       0 overflows after 37 overflow iterations (49 in the R15b probe),
                        1 h 54.5 min on one thread of a shared machine
     before repair      setup -324.0 ps at SS (68 endpoints), hold -44.5 ps at FF (141)
     repair             1,171 slew buffers in 677 nets, 247 + 8 resized, 335 hold buffers
     cells on routed clock nets resized 48, moved or added 0;
                        clock nets with wires 1,928 of 1,971 after the incremental route
     Slack after 5_route_repaired (ps)
       slow core_clk   setup -31.8 (5 endpoints, lat_ready to clock_gate_copy_129/ENA)   hold +12.5
       fast core_clk   setup +126.4                                                      hold -1.0 (1)
     stage              8,829.4 s, peak 3.8 GB

The worst setup path is the ``lat_ready`` path of the R16b placement, whose
port buffer the flow now places at the pin (R16d). The congestion map is in
``doc/images/dimapur_ctx_lrp_congestion.png``.

A first LRP global route of this session, on the R15b tree, was stopped by
mistake at its 21st overflow iteration, together with a base stage that
was being restarted; it gave no figures.

Clean checkout through the tree (R16e)
======================================

A clone of commit 1585ee0 with an empty build folder ran ``make cts`` of
the base revision and then of the LRP revision, at eight threads beside
the detailed route:

.. code-block:: text

   R16e, base, stage wall times: synthesis 235.0 s, floorplan 21.3 s,
   placement 1,015.3 s, tree 964.0 + 191.6 s (shift mode)
     placed: 50.7%; west 47.2, centre 52.9, east 50.7, gap 56.0%
     port buffers: lat_ready 35.0 um and sci_ready 1.3 um from their pins
     after the tree: west 53.4, centre 57.2, east 56.5, gap 62.0%
     setup at SS +3.7 ps, hold at FF +1.3 ps (core_clk; -7.2 / +1.3 in R14e)
     core_clk register skew 65.4 ps at SS, 53.5 ps at TT; clock-pin slew 45.3 ps at TT
     SRAM advance 31.8 to 44.7 ps; hold buffers 2,322 + 178 = 2,500
       (register 512, scan 573, SRAM 138, port 1,277)
   R16e, LRP, stage wall times: synthesis 233.1 s, floorplan 24.4 s,
   placement 1,039.8 s, tree 993.3 + 154.5 s (shift mode)
     setup at SS +4.7 ps, hold at FF +2.9 ps (core_clk)
     core_clk register skew 124.1 ps at SS, 89.6 ps at TT; clock-pin slew 47.5 ps at TT
     SRAM advance 28.5 to 45.0 ps; hold buffers 2,836
     3_place.odb and 4_cts.odb byte-identical to the R16d probe's, made at two threads

The placed databases of the base revision equal R14e's in every figure but
the two port buffers' places. ``make croute`` of the base revision then
routed its 1,857 clock nets with no violation in 1,497.5 s (peak 20.1 GB),
beside a CI run, and the LRP revision's its 1,971 clock nets with no
violation in 1,366.7 s (peak 21.2 GB). This build is
the start of the closing run of review row P4, and continues from its last
stage.

A clean clone of commit 4ac3e59 passed ``.ci/run`` with HOME set to an
empty folder in 24 min 11 s of wall time, the flow part taking 1,449 s,
with the base revision's clock routing running beside it.

Hold buffers and the aim of 1,500
=================================

Of the base tree's 2,500 hold buffers, 1,277 are on port paths: every
input's minimum delay is 0 ps after the reference register's clock, and
the port registers' clock may stand up to 50 ps from the mean latency
(the clock report's port-register limit; the base tree uses 35.7 ps of
it, the LRP tree 49.3 ps). Another 573 are on scan links. This sets
the floor of the hold-buffer count while the port budget stands; the aim
of review row P2 is not reached.
