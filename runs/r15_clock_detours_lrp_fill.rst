=====================================================================
R15 Clock-net detours in global routing, the LRP fill register
=====================================================================

Runs of 2026-12-27 on the RTL of commit c6719af, every flow stage at eight
threads (detailed routing at twelve), with probes of one to four threads
beside them on the 15 cores, so wall times are upper bounds:

- probes on the R14e base tree (flow of commit 26f73f8): the clock nets
  routed alone; full global routes with the inner clock nets on M5 to M7
  and on M6 to M7; a global route of the LRP tree with the CUGR router;
  the clock nets routed and detail-routed ahead of the other nets;
- R15a: the R14e stage databases of both revisions installed in the build
  folders (the same flow, the same inputs), then ``make groute`` of the
  base revision with the flow of commit 8d2618e, and ``make route`` on it;
- R15b: the LRP fill register moved to the gap of F (commit 0812577),
  ``make place`` and ``make cts`` of the LRP revision in a scratch build
  folder, a two-iteration and a full global-route probe of its tree, and
  ``make clock-report``;
- R15c: the flow of commits 702f2b6 and 3b885c3, clock nets routed first:
  ``make croute`` of both revisions and ``make groute`` of the base
  revision in scratch build folders, and the clock report on the base
  revision's global-route database; the LRP revision's ``make groute`` was
  still running when the session ended.


Clock nets detoured by the global router
========================================

R14e's base global route converged, but on its parasitics hold at FF fell
to -109.1 ps on 1,278 endpoints before the repair. The worst path runs
between two entries of the mean queue, and its capture clock had gained
two long wires:

.. code-block:: text

   base R14e tree, capture clock of u_latent_update/g_mean[5].entry[58]
   net                                   placement estimate   clock nets alone   full route, 19 iterations
                                         (M5 wire values)     (5 iterations)     (M4 to M7)
   clkbuf_2_2_0_clk                      9.39 fF              10.00 fF           32.43 fF
   clkbuf_0_clock_gate_copy_89_net       10.04 fF             10.76 fF           35.10 fF
   delay of the next stage at FF         18.3 / 2.6 ps        18.9 / 3.8 ps      69.2 / 80.3 ps
   hold slack of the path at FF          +28.9 ps             (data nets unrouted)   -109.1 ps

Routed alone, the clock nets keep their estimated length. The router's
overflow iterations rip up and reroute every net that crosses a full edge,
clock nets included, and its maze search ignores a net's layer range (it is
applied at layer assignment), so inner clock nets came out up to three
times longer. The router's source (read, not run) also gives the clock
range only to nets that reach no register clock pin; leaf nets take the
signal range.

Three full routes of the R14e base tree, the same in all but the inner
clock nets' layers, on global-route parasitics before any repair:

.. code-block:: text

   clock layers            M4 to M7 (R14e)    M5 to M7           M6 to M7
   overflow iterations     19                 18                 20
   setup WNS at SS         -284.1 ps          -350.7 ps          -307.3 ps
   hold WNS at FF          -109.1 ps          -87.3 ps           -51.0 ps
   hold endpoints at FF    1,278              913                388
   same two nets           32.43 / 35.10 fF   28.03 / 30.43 fF   17.88 / 29.83 fF

M6 and M7 have 40% less resistance per micron than M4 and M5, so the same
detours cost less, and the upper layers had more room. The flow now routes
the inner clock nets on M6 and M7 (commit 8d2618e, flow/route.tcl and the
ECO stage's incremental routes). The setup misses at SS are MAC lane paths
whose data nets were detoured in the same way (a 42 fF load and a 408 ps
slew on one lane register); repair_design mended them (below).

The detours themselves remain. A probe routed the clock nets alone,
detail-routed them (0 violations, 56 minutes on four threads, most of it in
pin access) and then global-routed the rest: the router skips nets that
have wires and takes their shapes off its capacity. That route converged
with 0 overflows after 20 iterations (74,259 nets, the 1,857 routed clock
nets skipped). The clock report on it, with the clock nets' extracted
parasitics:

.. code-block:: text

   clock nets routed first, extracted   SS               FF
   core_clk register latency            448.7 to 517.9   269.5 to 314.3 ps
   core_clk register skew               69.1 ps          44.8 ps
   gated subtrees against ungated mean  -40.2 to +22.2   -23.0 to +12.2 ps
   SRAM clock advance                   26.2 to 55.7 ps (outside 40 +- 12)
   same two nets                        5.57 / 8.95 fF

So the tree keeps its built shape when it is routed first (65.4 ps of
skew at the tree stage on the estimate), and the detours are gone; the
SRAM advance moves, since the SRAM clock nets' extracted delay differs
from the estimate. This is not yet in the flow, for three reasons the probe
showed: the global-route parasitics leave routed nets at zero wire load,
and reading the clock nets' SPEF after them left the other nets without
wire load too (setup read +154 ps at SS, which is not a measurement); the
repair's incremental route may remove the wires of nets whose cells move;
and the clock nets' detailed route costs a second pin-access pass (most of
the probe's 56 minutes). The probe's timing figures other than the clock
report are therefore not used.

A probe with the CUGR router (``global_route -use_cugr``) on the R14e LRP
tree ended after 43 s with 32,715 overflows, against 3,946 after two
FastRoute iterations, and was not pursued.

Base global route and repair (R15a)
===================================

``make groute`` on the R14e base tree with the flow of commit 8d2618e:

.. code-block:: text

   global route          0 overflows after 20 overflow iterations, 29.0 minutes,
                         1,383,853 um of wire; stage 57.4 minutes with its repair
   before repair         setup -307.3 ps at SS (34 endpoints), hold -51.0 ps at FF (388)
   repair_design         382 slew violations, 622 buffers, 101 cells resized
   repair_timing -setup  17 endpoints, 71 resized, 7 buffers: WNS +0.07 ps
   repair_timing -hold   671 endpoints (5 ps margin), 806 hold buffers in all
                         (register 550, scan 87, SRAM 18, port 151)
   after the incremental route and legalization:
                         setup -39.9 ps at SS (8 endpoints), hold +0.6 ps at FF

``lat_ready`` to the clock-gate copies, -7.2 ps after the tree, meets
setup after this repair. The setup misses left are MAC lane product paths
(-39.9, -24.0, -15.6 and -11.5 ps) and ``scan_in[0]`` to a hyperprior
write register (-28.1 ps). The worst runs through a delay cell (HB4xp67)
that hold repair placed on a net that later reached 15 fF, 236 ps at SS:
the incremental route after the hold repair moved those loads, and no
setup repair follows it in this stage. They are left to the ECO stage's
repair on extracted parasitics.

The clock report's count of hold buffers is now 2,322 + 178 from the tree
and 806 from this stage, 3,306 against the aim of 1,500 (P6). Before this repair hold at FF
missed on 388 endpoints, after the routed clock detours above.

Clock nets first (R15c)
=======================

The flow of commits 702f2b6 and 3b885c3 adds a stage between the tree and
global routing, ``make croute`` (flow/clock_route.tcl): the clock nets are
routed globally alone, then in detail, and saved with their wires. The
global-route stage (flow/route.tcl) routes the other nets around them and
times the design on the global-route estimate with the clock nets'
extracted parasitics merged in (flow/merge_spef.py). The cells on routed
clock nets are held in place while the repair's cells are legalized, so
that the incremental route leaves the clock wires alone.

.. code-block:: text

   make croute                base (R14e tree)        LRP (R15b tree)
   clock nets routed          1,857 of 2,493          2,046 of 2,726
   violations after it        0                       0
   wall time (12 threads)     22.8 min                25.9 min
   peak memory                20.2 GB                 20.9 GB

The clock nets that are not routed lie within one routing cell each; the
global route gives them their routes with the other nets.

The first global-route stage of the base revision stopped after its
31.5-minute route: the merge refused the clock nets, which the router had
left out of its estimate since they have wires (commit 3b885c3 adds them).

``make groute`` of the base revision with this flow, on the same tree:

.. code-block:: text

   base, global route and repair        R15a (8d2618e)          R15c (3b885c3)
   clock nets                           routed with the rest    routed first
   overflow iterations                  20 (29.0 min)           20 (29.5 min)
   wire of the global route             1,383,853 um            1,354,762 um (without the clock nets)
   before repair, setup at SS           -307.3 ps (34)          -369.8 ps (59)
   before repair, hold at FF            -51.0 ps (388)          -14.8 ps (18)
   after repair, setup at SS            -39.9 ps (8)            -30.4 ps (8)
   after repair, hold at FF             +0.6 ps                 +4.9 ps
   hold buffers of the stage            806                     108
   stage wall time                      57.4 min                45.7 min

Hold repair on global routes now needs 108 buffers, against 806, since
hold at FF before repair misses on 18 endpoints instead of 388. The setup
misses left after the repair are the same MAC lane product paths as in
R15a (lanes 19 and 6, -30.4 to -7.4 ps), whose data nets the router
detours at the centre channel; they are left to the ECO stage. During the
repair's incremental route 20 of the 1,857 routed clock nets lost their
wires although their cells were held in place (the router's source, read
and not run, also reroutes nets near overflow; which cause applied to each
net was not read). Those 20 are timed on global-route estimates, and
detailed routing routes them again. The clock report on this database:

.. code-block:: text

   R15c base, clock report on the global-route database      SS               FF
   (clock nets extracted, other nets from the global routes)
   core_clk register latency                                 448.7 to 526.2   269.5 to 314.3 ps
   core_clk register skew (aim 80 ps)                        77.5 ps          44.8 ps
   gated subtrees against the ungated mean                   -40.1 to +30.9 ps
   SRAM clock advance (40 +- 12 at SS)                       29.7 to 59.3 ps, outside
   hold buffers: tree func + shift, this stage               2,322 + 178, 108 (register 52, scan 33, port 23)

The SRAM clock advance, 31.8 to 44.7 ps on the tree's estimate, spreads on
the routed clock to 29.7 to 59.3 ps, outside the tolerance; the extracted
latencies of the SRAM clock pins and of the registers differ from the
estimate by different amounts. The cause was not read; the advance has to
be set on routed clock wires.

The R15c stage databases of the base revision were installed in the build
folder with their stage keys, and ``make route`` starts from them. The LRP
revision's global-route stage with this flow was started and had not
finished when the session ended.

Detailed routing of the R15a base database
==========================================

``make route`` started on the R15a global routes at twelve threads, its
first pass set to end after the router's iteration 3:

.. code-block:: text

   iteration           0         1         2         3
   violations after    34,899    7,548     6,895     (stopped)
   wall time           31.6 min  36.4 min  22.8 min
   peak memory         30.2 GB   33.0 GB   33.0 GB

It was stopped in iteration 3, 1 h 43 min after it started, to give the machine to the
clock-first flow below (R15c), which changes the clock nets' routes that
this run would have kept. R09, in the earlier outline, had 33,000
violations after iteration 0 as well.

LRP fill register in the gap of F (R15b)
========================================

The LRP fill register is a byte-wide shift register that loads the LRP
output word 256 bits at once. It was held in the gap of E and the word in
the gap of F, so the 256 load wires crossed the east channel at mid
height. A count of nets across vertical cuts of the gap band on the R14e
LRP tree gave 497 ``u_lrp`` nets at x = 240 um and 656 at x = 260 um (none
in the base revision). The fill register now stands with the word in the
gap of F, whose region may take 70% of the gap's width (commit 0812577);
the base revision's regions do not change, since its gap of F needs 6 um.

.. code-block:: text

   LRP revision                               R14e               R15b
   gap region E, F                            1,019 / 512 regs   771 / 760 regs
   placed worst slack at SS, ideal clocks     -308.7 ps          -163.6 ps
   placed channels: west, centre, east, gap   48.9 55.2 51.9 61.3   48.7 55.8 51.0 60.8 %
   after the tree: west, centre, east, gap    56.1 59.6 58.1 67.6   56.1 60.5 57.0 66.7 %
   setup at SS after the tree's repair        -17.9 ps           -11.8 ps (3, lat_ready)
   hold at FF after the tree's repair         -0.8 ps            +0.8 ps
   core_clk register skew at SS               84.8 ps            89.7 ps
   SRAM clock advance at SS (40 +- 12)        29.3 to 43.5 ps    27.5 to 45.1 ps
   port registers from the mean (limit 50)    48.7 ps            38.4 ps
   hold buffers, func + shift                 2,266 + 182        2,489 + 247
   two-iteration global-route probe           3,946 overflows    2,731 overflows
   full global route (M6 to M7 clock)         not converged      0 overflows after 49 iterations
   on its parasitics before repair            (not reached)      setup -385.4 ps SS, hold -81.1 ps FF (710)

The full route was a probe with the flow of commit 8d2618e (clock nets
detoured as above), on one thread beside the other runs: its 49 iterations
took 3 hours, against 20 and 29 minutes for the base revision, so the LRP
revision's congestion is still the slower of the two to clear. The
overflow left after two iterations lies at the east channel's mouth
(x 240 to 260 um, 916), the west channel's (x 20 to 40, 500) and the centre
channel's edges. The gap after the tree is still over 65%: of the 4,074
um2 of cells in the band across the core after the tree, the tree added
135 um2 of clock buffers in the gaps proper (273 BUFx12 leaf buffers, 145
BUFx24 subtree roots and first levels) and 805 hold delay cells (82 um2).

The R15b placement and tree were made by ``make`` in a scratch folder from
a work tree with the committed flow, and installed in the build folder
with their stage keys; the base revision's placement, whose regions the
change leaves as they were, was kept.

