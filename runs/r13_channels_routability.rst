=====================================================================
R13 Channel fill, gap regions and routability in the 1.5:1 outline
=====================================================================

Runs of 2026-12-26 on the outline, pins and RTL of R12 (RTL of commit
c6719af), every flow stage at eight threads, several side by side on the
15 cores, so wall times are upper bounds:

- placement trials without timing-driven passes, in scratch folders, from
  each revision's floorplan database, each with the committed
  flow/regions.tcl or a copy of it (three threads a session);
- R13a: ``make place``, ``make cts`` (base) and ``make lrp-place`` with the
  gap regions sized to their registers at 80% fill (commit eab37b5 as
  first written);
- global-route probes: two overflow iterations with congestion allowed, on
  the R13a clock-tree database (base) or on a placement without timing
  passes followed by electrical repair, with the routing layers of
  flow/route.tcl;
- R13b: the hyperprior serializer moved to the gap of column A (commit
  eab37b5), ``make place`` and ``make cts`` (base) and ``make lrp-place``,
  then the LRP revision again at 70% region fill in a separate work tree;
- R13c: ``make place`` on the flow of commit d8ed72c (regions at 70%
  fill), base; the LRP revision's 70% placement of R13b is the same
  flow's, and its folder was copied into the build. Its tree showed a
  clock gate at 122.1 ps of clock-pin slew at TT.
- R13d: the tree with the clock-pin slew pass repeated after the balance
  (commit 18efd6c), base.
- R13e: the tree with the pass on gates and SRAMs before the balance
  (commit 58cf7c6), then ``make groute`` (commit cd2d6c3's split of the
  routing stage), both revisions side by side.

No detailed route or sign-off run was made on the new outline in this run.

Centre channel
==============

R12 found that the centre channel filled to about 65% whatever its width.
The cause is in the global placer's log of R12h (LRP):

.. code-block:: text

   [INFO GPL-0014] Region name: top-level.
   [INFO GPL-0017] Fixed instances area:        36949.044 um^2
   [INFO GPL-0018] Movable instances area:      10336.724 um^2
   [INFO GPL-0019] Utilization:                    62.959 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.6300.

Each gap region counts as taken, in full, for every cell outside it: the
six regions took 2,548 um2 of rows for 1,197 um2 of registers (LRP). The
top-level utilization rose from 60.8% without them to 63.0%, over the
0.60 target, and the placer raised the target to 0.63, so the densest
channel filled to the raised target. In the base revision the top level
stood at 59.7%, just under the target, and its centre reached 65.0%.

Trials without timing-driven passes (LRP, centre channel as the floorplan
check measures it):

.. list-table::
   :header-rows: 1

   * - Trial
     - Centre
     - Gap
     - Result
   * - R12 regions, target 0.60
     - 66.5%
     - 50.6%
     - the placer's own density, over the limit
   * - same, final overflow 0.05 in place of 0.10
     - 67.9%
     - 49.8%
     - no better: the centre fills to the target, not to the overflow
   * - a partial placement blockage over the centre (max density 55%)
     - -
     - -
     - global placement diverged (GPL-0305); with regions present the
       placer gave them negative target densities
   * - padding on the MAC array's cells (set_placement_padding)
     - -
     - -
     - the global placer ignores it (movable area unchanged, 11,375.4 um2)
   * - regions sized to their registers at 80% fill
     - 58.1%
     - 61.6%
     - top-level utilization 59.8%, target kept at 0.60

The regions now take the width their registers need at the region fill,
on the side of the gap that faces the column's pins (flow/regions.tcl).

Gap regions and global routing
==============================

The first timing-driven placement with sized regions (R13a) passed the
floorplan check in the base revision (centre 54.5%, gap 60.8%), and its
clock tree gave -42.2 ps of setup at SS after repair. A global-route probe
on that tree with heavier adjustments (M2 0.50, M3 0.40, M4 0.20) gave
13,351 overflows after two iterations, 7,843 horizontal and 5,504
vertical, nearly all between x = 20 and 60 um and y = 40 and 140 um: the
mouth of the west channel at mid height. The nets there were mainly the
hyperprior buffer's read data (``hyper_rdata``) and ``u_operand_fetch``:
the hyperprior serializer stood in the gap of column B, so the 512 read
wires from column A's pins crossed the west channel at mid height.

With the serializer's registers in the gap of column A, beside those pins,
the same placement without timing passes and the flow's adjustments gave:

.. code-block:: text

   two-iteration probe, base          overflow   horizontal   vertical
     serializer in the gap of B         10,326        9,562        764
     serializer in the gap of A          3,852        3,635        217

The rest of the overflow lies in the mid-height band, at the east edge of
the gap of column C and the west edge of that of D (the bank read
registers), and by the east channel.

Region fill
===========

R13b placed both revisions with the serializer in column A and the regions
at 80% fill. The LRP revision's centre held 55.7% but its gap reached
65.7%, over the limit: the rest of the gap took the MAC lanes' cells that
the centre could not (206 um2 in the gap of B, 100 in C, 104 in D). At 70%
fill the regions keep more of the gap for their own registers:

.. code-block:: text

   placed, floorplan check       west    centre   east    gap     all
   base, regions at 80%          47.1    54.8     52.2    60.3    54.7   PASS
   LRP, regions at 80%           55.4    55.7     54.7    65.7    57.6   FAIL
   LRP, regions at 70%           55.2    56.7     55.0    63.3    57.6   PASS

   setup at SS, placed, ideal clocks (core_clk WNS)
   base, regions at 80%          -10.1 ps (4 endpoints)
   LRP, regions at 80%          -160.7 ps (11)
   LRP, regions at 70%          -157.3 ps (13), MAC lane product paths

The LRP revision's placed misses are inside the MAC lanes (activation or
weight register to product register), which the tree's repair mends; the
plane-read select path of R12h is no longer among them.

Clock tree
==========

.. code-block:: text

   make cts                          base R13a    base R13b    base R13d    base R13e    LRP R13c     LRP R13e
   core_clk register skew at SS      69.6         58.1         100.5        81.9         59.1         97.5   ps (aim 80)
   clock-pin slew at TT, max         69.8 (SS)    62.2         46.2         46.2         122.1        44.6   ps (limit 60)
   SRAM clock advance at SS          23.0-44.7    25.2-43.8    15.7-42.6    21.3-43.6    30.0-43.2    29.1-45.6 (40 +- 12)
   port registers from the mean, SS  40.5         34.4         45.6         35.3         33.3         32.4   ps (limit 50)
   hold buffers, func               4,575        3,870        3,927        3,816        4,424        4,288
   hold buffers, shift                769          410          248          240          365          320
   setup at SS after repair         -42.2 (6)    -20.2 (5)     -4.2 (2)    +2.8         -19.5 (6)    -36.0 (6) ps
   hold at FF after repair           +3.7         +3.3         +3.9         +1.1         +1.2         +1.6  ps

R13c's LRP tree had one clock pin over the limit: the west weight gate
(``u_weight_fetch/u_west_gate/u_icg``) on a leaf net 72 um from its buffer.
R13d repeated the leaf slew pass on every register, gate and SRAM clock pin
after the balance; the gate's subtree then came 53.6 ps early, since the
slow input had been part of its delay, and the skew rose to 100.5 ps.
R13e runs the pass on gates and SRAMs before the balance and once more on
the final tree (nine and seven buffers there); the LRP revision's skew is
97.5 ps, with a gated subtree 31.5 ps late, so the last pass still moves
subtrees after the balance.

The constraints are now read again once the tree is finished (flow/cts.tcl),
so that the reference pins of the port budgets are chosen on the finished
tree as sign-off chooses them. In R13a the chosen pin still stood 20.9 ps
ahead of the register mean at FF, since one pin serves every corner; the
input-port hold buffers (2,157 in the functional mode) did not fall. Most
hold buffers remain on input-port paths, whose input delay counts from the
mean arrival without the shared clock path's credit, on scan links between
clock leaves, and on SRAM inputs.

Global routing (R13e)
=====================

``make groute`` ran on both trees, side by side, with the layer adjustments
of flow/route.tcl (M2 and M3 0.20, M4 0.15, M5 0.20, M6 and M7 0.10) and up
to 100 overflow iterations. Neither converged in this run:

.. code-block:: text

   revision   overflow iterations   wall time    result
   base       38                    about 92 min stopped, not converged
   LRP        17                    about 47 min stopped, not converged

The router's overflow iterations ran on one thread (110% CPU at eight
threads), each slower than the one before: 1.5 minutes at first and 3.5
after the twentieth. The router prints no overflow between iterations, so
the trend is not known; the two-iteration probes above give the only
figures (base, before the tree: 3,852 overflows, 3,635 of them horizontal,
mostly on M2 and M6 in the mid-height band). A probe of the R13e base tree
with 15 iterations and congestion allowed, started to map the overflow that
remains, was stopped with the run before it wrote its report.

Shorter probes of the same R13e base tree show why the router loops. After
its first overflow iterations it disables the non-default rule (double
spacing) of one clock net at a time, each followed by another round of
iterations (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for
net: clknet_0_clk``, then ``clknet_1_1_0_clk`` and so on; 22 nets in the
first seven minutes of a two-iteration probe). The tree builder left 588 of
the 2,508 clock nets with such a rule (257 rules, one per tree it built).
With the rules taken off every net before routing, a two-iteration probe
of the same database ended at:

.. code-block:: text

   Layer   Resource   Demand    Usage    Max H / Max V / Total Overflow
   M2        515989   243606   47.21%     6 / 1 / 1117
   M3        734170   365079   49.73%     1 / 3 / 28
   M4        619113   277740   44.86%     5 / 0 / 385
   M5        931826   292696   31.41%     1 / 3 / 28
   M6       1310285   532743   40.66%     6 / 0 / 533
   M7       1298499   235134   18.11%     1 / 2 / 13
   Total    5409882  1946998   35.99%    20 / 9 / 2104

2,023 of the 2,104 overflows are horizontal, in the mid-height band. With
the rules kept, the same probe had not ended its first round when it was
stopped. Whether the rules should go from the leaf-level nets, or the tree
be built without them, is not yet decided: neither has been run through
the flow.

The mid-height band is where the regions hold the bank read registers
(514 in each of the gaps of C and D, 11.7 um wide), the hyperprior
serializer (gap of A) and the latent words (gaps of E and F): their buses
arrive from the SRAM pins and leave east and west through a band 21 um
tall, in which only M2, M4 and M6 run east-west and M2 serves the cells'
pins too. R11's outline (12.4 um gap, no regions) routed globally in three
iterations.

A mistake
=========

A floorplan check of the LRP build was started without the LRP define and
rebuilt that folder from the base netlist; the LRP figures of R13a were
lost with it, and the LRP revision was placed again (R13b). Two ``make``
runs in one build folder at once also stopped one of them at its stage
key (a removed ``synth.key.new``); the base tree of R13b was built again.

Still open
==========

- Global routing of the new outline does not converge (R13e). The router
  spends its rounds taking the tree's non-default rules off one clock net
  at a time (588 nets carry one); without them a two-iteration probe ends
  at 2,104 overflows, nearly all horizontal in the mid-height band. The
  next steps: the tree's rules limited to its trunk or dropped, then the
  band's overflow (the gap regions' density, the bank read registers'
  place, the band's layer adjustments), judged at global route.
- Detailed routing, the ECO stage, the final databases, the project checks
  on them and sign-off of both revisions. The routing stage is split into
  global routing (5_route_global.odb) and two detailed-routing passes
  (5_route_first.odb after three iterations, then 5_route.odb), each saved,
  since a detailed route took 3.9 hours in R09.
- The clock tree's aims: register skew under 80 ps (81.9 base, 97.5 LRP),
  the SRAM advance within 40 +- 12 ps (base 21.3 to 43.6), and fewer than
  1,500 hold buffers (4,056 and 4,608). The last leaf slew pass still moves
  gated subtrees after the balance (LRP), and about 2,100 hold buffers in
  each revision sit on input-port paths.
- The LRP revision misses setup at SS by 36.0 ps after the tree's repair.
- The floorplan check on the final databases: cells added after placement
  take every channel up (4 to 10 points in R11), and the LRP gap starts at
  63.3% of the 65% limit.
- CI took 1,429 s on a clean clone of commit 58cf7c6 with an empty HOME,
  with a global route and a probe beside it, over the 20-minute aim; the
  flow part (synthesis and global placement, 914 s to the legalized global
  placement) is its critical path.
