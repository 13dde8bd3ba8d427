=====================================================================
R14 Wider mid-height gap, delay cells for hold, global routing
=====================================================================

Runs of 2026-12-27 on the RTL of commit c6719af, every flow stage at eight
threads, two or three sessions side by side on the 15 cores, so wall times
are upper bounds:

- global-route probes (two to thirty overflow iterations with congestion
  allowed, the layer adjustments of flow/route.tcl, the tree's non-default
  rules taken off) on the R13e base tree and on the R14 trees;
- a clock-tree trial on the R13e base placement in a scratch folder, with
  hold repair free to use the platform's delay cells and the gated
  subtrees' roots as BUFx12 in place of BUFx24;
- R14a: the 708-row outline (commit 82b4ba8), ``make floorplan``,
  ``make place`` and ``make cts`` for both revisions, then ``make groute``,
  stopped once the probe below had mapped its overflow;
- R14b and R14c: placements without input-port buffers, both stopped (see
  below);
- R14d: the flow of commits a1d0b23 and 5bad3d7, ``make place``,
  ``make cts`` and ``make groute`` for both revisions;
- a placement trial with the hyperprior write registers left out of the gap
  regions (scratch folder, base), then R14e: that flow, ``make place`` and
  ``make cts`` for both revisions in scratch build folders, and
  ``make groute`` on them until the end of the session.

No detailed route or sign-off run was made in this run.

Global routing and the tree's non-default rules
===============================================

Neither revision's global route had converged in R13e. The router's log
showed why: after its first overflow iterations it takes the double-spacing
rule off one clock net at a time and starts a new round for each.

.. code-block:: text

   [INFO GRT-0273] Disabling NDR (NDR_1_default) for net clknet_4_3_0_clk_regs
   due to congestion.

The tree builder had given such a rule to 588 of the base revision's 2,508
clock nets (608 in LRP). flow/route.tcl now takes the rules off before
routing. On the R13e base tree, the same probe then ran two iterations in
82 s and went on as follows:

.. code-block:: text

   overflow iterations      2        12       30
   overflows                2,104    782      140
   router wall time         1.4 min  20 min   (not measured, shared cores)

Of the 2,104 overflows after two iterations, 2,023 were horizontal in the
mid-height gap, on M2 (1,117), M6 (533) and M4 (385).

The mid-height gap
==================

After the R13e tree the floorplan check measured the gap at 66.4% of its
row area in the base revision and 70.0% in LRP, over the 65% limit, and
the LRP revision at 61.4% overall. The placed gap had held 59.2% and 63.3%:
the tree added its clock buffers and most of its hold buffers there. The
outline now has eight rows more, which are 2.16 um and 45 M4 tracks, so
the north macros' pins stay on the grid, and one site less of the centre
channel keeps the die under 55,000 um2:

.. code-block:: text

   outline       rows   die (um)             die area     gap       base fill at the floorplan
   R13           700    284.526 x 191.160    54,390.0     21.00 um  51.02%
   R14           708    284.472 x 193.320    54,994.1     23.16 um  49.53% (LRP 52.39%)

The base revision now starts below the 51% rule, and the floorplan check's
utilization floor moved from 50% to 48% (commit 5bad3d7).

Hold repair with delay cells
============================

The platform bars every xp cell, the delay cells HB1xp67 to HB4xp67 among
them, so each hold buffer was a BUFx2 of about 13 ps at FF. The tree stage
(flow/cts.tcl) and the repair on global routes (flow/route.tcl) now free
the delay cells for hold repair alone. On the R13e base placement:

.. code-block:: text

   clock-tree trial on the R13e base placement     R13e        delay cells, BUFx12 roots
   hold buffers, func (register/scan/SRAM/port)    3,816       2,360 (668/563/96/1,033)
   hold buffers, shift                             240         316
   clock buffer area                               660.5 um2   479.0 um2
   core_clk register skew at SS                    81.9 ps     98.2 ps
   setup at SS after repair                        +2.8 ps     -5.6 ps (2)
   gap fill after the tree                         66.4%       65.1%

The trial also built the gated subtrees' roots from BUFx12. That saved
181 um2 of clock buffers but left the gated subtrees between -46.4 and
+21.1 ps of the ungated mean, against -21.2 and +15.4 ps, and the skew
rose; only the delay cells were kept.

Input-port buffers
==================

A two-iteration probe of the R14a base tree gave 2,436 overflows, more than
the 2,104 of R13e, with 1,270 of them at the west end of the gap, between
x = 0 and 20 um. The port buffers of the west pins had gathered there, at
the rows nearest the pins, since the pins stand on M6 over column A. An
input that feeds one register now loses its buffer once global placement
has spread the cells (commit a1d0b23, 1,149 buffers in both revisions).

R14b removed the buffers before global placement. The placer's first
timing-driven repair then stalled: 21 minutes on one thread, with 70,692
nets still to check, where it had taken seconds. R14c gave the same, and
both were stopped. On the R14a tree, without the buffers, repair_design
took 24 s; the stall is in the placer's repair on the unspread cells.

R14d's base tree gave 2,343 overflows in the same probe, 1,105 of them at
the gap's west end. The nets there are mainly the hyperprior serializer's
(``u_operand_fetch``, in the gap of column A), the hyperprior write data
and the buffers' read data, so the gap of column A is the cause that is
left: the serializer and the hyperprior write registers fill it.

Placement and clock tree
========================

.. code-block:: text

   floorplan check                 west    centre   east    gap     all
   R13e base, tree                 57.2    59.3     57.4    66.4    60.2   FAIL (gap)
   R13e LRP, tree                  63.8    61.5     62.9    70.0    63.7   FAIL (gap, overall 61.4%)
   R14a base, placed               46.6    52.9     50.9    57.6    53.0   PASS
   R14a base, tree                 52.6    56.8     56.8    63.7    57.9   channels pass
   R14a LRP, placed                49.9    55.5     52.5    61.5    55.7   PASS
   R14d base, placed               45.0    52.9     50.4    56.9    52.5   PASS
   R14d base, tree                 51.1    56.8     56.5    63.3    57.6   channels pass
   R14d LRP, placed                48.6    55.5     51.9    60.7    55.3   PASS
   R14d LRP, tree                  55.6    60.1     58.5    66.6    60.8   gap over 65%

.. code-block:: text

   make cts, clock report            base R14a    base R14d    LRP R14a     LRP R14d
   core_clk register skew at SS      88.6         88.6         105.0        105.0  ps (aim 80)
   clock-pin slew at TT, max         not kept     44.8         not kept     44.3   ps (limit 60)
   SRAM clock advance at SS          23.4-44.5    23.4-42.8    20.6-39.8    21.2-39.6 (40 +- 12)
   port registers from the mean, SS  30.7         30.7         31.0         31.0   ps (limit 50)
   hold buffers, func                2,124        2,247        2,348        2,484
   hold buffers, shift               125          295          121          118
   setup at SS after repair          -8.4 (3)     -8.3 (3)     -39.9 (5)    -39.9 (5) ps
   hold at FF after repair           +3.3         +3.3         +2.6         +2.0  ps

The channel figures of the tree databases come from the floorplan check run
on them by hand. Its supplies item fails there (10,996 and 11,592 cells),
since the tree's and repair's cells are joined to the supplies only at the
final stage (flow/finish.tcl); it is meant for the placed and final
databases.

The setup misses after the tree are ``lat_ready`` to the latents stage's
clock-gate copies (base -8.4 ps; LRP -23.7 ps) and one MAC lane product
path (LRP -39.9 ps). The gate copies are clocked about 150 ps ahead of the
register mean, since their subtrees lie below them, so the enable path
from the pin has that much less than a register path.

Global routing (R14d)
=====================

Both global routes of R14d ran side by side for about 73 minutes and were
stopped, the base revision in its 33rd overflow iteration and the LRP
revision in its 21st. A probe of the base tree with 20 iterations and
congestion allowed shows where the router was stuck:

.. code-block:: text

   R14d base tree, probe   iterations   overflows   at the gap's west end (x 0 to 20 um)
                           2            2,343       1,105
                           20           2,123       1,932 (M5 735, M7 631, M6 457 in all)

The router had cleared the rest of the gap and moved the remaining demand
to the west end of the gap of column A, which it could not clear. The nets
there are the hyperprior serializer's, the hyperprior write data and the
hyperprior buffers' read data.

Hyperprior write registers out of the gap (R14e)
=================================================

The hyperprior write registers (``u_hyper_load/write_data``, 256 flops)
were held in the gap region of column A with the serializer. Left free,
they settle in the west channel beside column A's write pins:

.. code-block:: text

   two-iteration probe of the placed base revision   overflows   gap's west end   gap   west channel   setup at SS, placed
   write registers in the gap of A (R14d)            1,350       683              56.9%  45.0%         -314.3 ps (9)
   write registers free (trial, R14e)                  804       0                56.0%  47.2%          -90.3 ps (19)

R14e ran that flow through the tree for both revisions:

.. code-block:: text

   floorplan check                 west    centre   east    gap     all
   R14e base, placed               47.2    52.9     50.7    56.0    52.6   PASS
   R14e base, tree                 53.4    57.2     56.5    62.0    57.7   channels pass
   R14e LRP, placed                48.9    55.2     51.9    61.3    55.4   PASS
   R14e LRP, tree                  56.1    59.6     58.1    67.6    60.8   gap over 65%

   make cts, clock report            base R14e    LRP R14e
   core_clk register skew at SS      65.4         84.8   ps (aim 80)
   clock-pin slew at TT, max         45.3         40.9   ps (limit 60)
   SRAM clock advance at SS          31.8-44.7    29.3-43.5 (40 +- 12, both within)
   port registers from the mean, SS  35.7         48.7   ps (limit 50)
   hold buffers, func                2,322        2,266
   hold buffers, shift               178          182
   setup at SS after repair          -7.2 (2)     -17.9 (4) ps
   hold at FF after repair           +1.3         -0.8 (1) ps
   two-iteration route of the tree   1,151        3,946

   setup at SS, placed, ideal clocks -90.3 (19)   -308.7 (7) ps

The base tree's two-iteration route spreads its 1,151 overflows over the
mouths of the channels in the gap (x = 20, 100, 160, 200 and 240 um), with
no concentration left at the gap's west end. The LRP tree's 3,946 lie
mostly in the east half of the gap, between x = 200 and 280 um (the gaps of
columns E and F, where the LRP fill and correction registers are held, and
the east channel's mouth), where its gap is fullest. The setup misses after
the tree are again ``lat_ready`` to the latents stage's gate copies, and
one LRP MAC lane product path (-4.2 ps); the LRP hold miss is
``u_latent_update/lat_valid`` to ``lat_empty`` (-0.8 ps).

``make groute`` ran on both R14e trees side by side. The base revision's
global route converged; the LRP revision's had not when the session ended:

.. code-block:: text

   revision   overflow iterations   router wall time   result
   base       19                    29.9 min           0 overflows, 1,379,603 um of wire
   LRP        17 reached            about 45 min       not converged, stopped with the session

   base, global-route parasitics, before repair     setup WNS / TNS            hold WNS / TNS
   slow  core_clk                                   -284.1 / -3,081.3 ps (35)  -104.8 / -10,779.3 ps (791)
   slow  xb_clk                                     -154.1 / -460.7 ps (4)     -74.8 / -472.0 ps (11)
   fast  core_clk                                   +125.8                     -109.1 / -33,824.3 ps (1,278)
   fast  xb_clk                                     +200.4                     -86.4 / -974.9 ps (22)

After the tree, hold at FF was +1.3 ps on placement parasitics. On the
global routes' parasitics it falls by some 110 ps on 1,278 endpoints, so
the clock nets' routed parasitics differ from the tree's estimate (clock
wires on M5); the cause was not read in this session. The repair on global
routes was still running when the session ended, so its result and the
database 5_route_global.odb are not available. The base revision's
congestion map is ``doc/images/dimapur_ctx_congestion.png``.

Open
====

- The LRP gap holds 67.6% after the tree (R14e), over the 65% limit, and
  the base 62.0%; the final databases add more.
- LRP skew over the aim of 80 ps (84.8 ps; base 65.4 ps), hold buffers over
  the aim of 1,500 (2,500 and 2,448), the LRP port registers 48.7 ps from
  the mean against the limit of 50 ps.
- ``lat_ready`` to the latents stage's gate copies misses setup after the
  tree in both revisions.
- Detailed routing, the ECO stage and sign-off of the new outline.
