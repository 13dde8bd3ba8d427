==================================================================
R11 ECO by threshold-voltage swaps, a small reroute, and sign-off
==================================================================

Runs, all from the routed database of R09 (flow/route.tcl of commit
38c1099, unchanged since), eight threads for every OpenROAD session and
twelve for detailed routing:

- R11 ECO: the recipe of ``5_eco.odb`` in flow/backend.mk. Extraction and
  the first swap session ran under ``make eco`` (flow of commit 7700256,
  before its commit); the repair and route sessions ran by hand with the
  recipe's commands (``build/run_eco_R11.sh``, not committed) after a change
  to the clock move, on the cached swap output; the four swap sessions
  after the reroute ran by hand with the recipe's commands of commit
  2d883a6, on the cached reroute. The stage key was recomputed each time
  after the scripts changed, so ``make`` takes the cached results as
  current.
- R11 final: ``make final`` (fill, final database, GDS, timing views),
  ``make -k check-scan check-xbus check-vt check-final``, and
  ``signoff run signoff/dimapur_ctx.toml -j 10 --record``.

One difference from a clean rebuild stands: the first swap session ran
before the slew guard of the hold passes was added to flow/eco_swap.tcl
(commit 7b013fb). A rebuild from a clean checkout runs the committed
script there too and may choose other hold swaps; it has not been run.

Diagnosis
=========

R10b's ECO added 663 cells and rerouted 1,291 nets, and its detailed
routing stood at 965 violations. Two facts led to another approach:

- The three threshold-voltage flavours of an ASAP7 cell share outline and
  pin shapes, so a swap changes no wire. A trial on the R09 routed database
  (every driver of a net over the slew limit swapped to SLVT) took the pins
  over 320 ps at SS from 138 to 36, with timing unchanged.
- The remaining hold misses at FF lay on paths with hundreds of ps of setup
  slack, and the setup misses on paths with hold slack to spare, so one
  flavour up or down on their cells meets both.

The clock items of R10a had one cause: the tree builder left registers on
nets that also feed leaf clock buffers (u_xbus_pipe/stage1[232] on a
level-3 xb_clk net; g_mean[2].entry[17] on net18624, which a repair
buffer drives 30 to 70 um west of its sinks; five such registers gave
the five clock pins over 60 ps of slew).

Fix (flow/eco_swap.tcl, flow/eco.tcl, flow/backend.mk)
======================================================

1. Swaps, functional mode, on the routed database and its parasitics,
   the slow corner and its parasitics read before the SDC as sign-off
   does (run by ``make eco``, 294 s):

   .. code-block:: text

      After routing, func mode (ps)
        slow  max  WNS     -35.1  TNS     -138.3  failing     6
        fast  min  WNS      -9.3  TNS     -274.4  failing   123
        pins over their slew limit: 138
      Slew: 39 drivers, 39 swapped to SLVT
      After all swaps, func mode (ps)
        slow  max  WNS       5.6  TNS        0.0  failing     0
        fast  min  WNS       2.0  TNS        0.0  failing     0
        pins over their slew limit: 36
      Swaps: 319 (slew 39 setup 15 hold 265)

2. Repair session, functional mode (323 s): eight registers moved off
   inner clock nets, four of them to a new leaf buffer beside them since
   the nearest leaf was 30 to 78 um away; then buffers for what swaps left:

   .. code-block:: text

      Clock pin u_xbus_pipe/stage1[232]$_DFF_P_/CLK gets the new leaf buffer clkbuf_eco_leaf_4 on clknet_3_1_0_xb_clk
      Clock pin u_latent_update/g_mean[2].entry[17]$_DFF_P_/CLK moves from net18624 to clknet_leaf_15_u_latent_update\/mean_clk\[2\], 12.312 um from clkbuf_leaf_15_u_latent_update\/mean_clk\[2\]
      Registers moved off inner clock nets: 8
      [INFO RSZ-0038] Inserted 45 buffers in 32 nets.
      [INFO RSZ-0098] No setup violations found
      [INFO RSZ-0032] Inserted 2 hold buffers.
      Cells added: 51, resized: 1, swapped: 0, nets to reroute: 101

3. Route session, shift mode (7,238 s, peak 35.6 GB): no shift-mode hold
   miss, the three cells at the two supply shorts moved by 2.16 um, and
   detailed routing of 103 nets:

   .. code-block:: text

      iteration   0     1     2     3     4     5     6     7     8
      violations  2033  703   615   26    14    14    2     2     0
      Detailed route violations after the ECO: 0

   Iterations 0 and 1 took 39 and 34 minutes (the router's first
   iteration visits the whole die), the rest 1 to 9 minutes each. The 216
   M1 and about 360 M2 spacing markers that stood still in R10b from
   iteration 0 were here too, and went at iteration 3; R10b's retry after
   DRT-1231 had restarted the router before it reached that point.

4. The reroute moved clock wires as well, and the extracted table showed
   hold at FF at -16.7 ps on 64 endpoints in the shift mode (setup +7.2 ps
   at SS). Swap sessions on the rerouted database, functional mode first
   (158 s), then the shift mode (176 s):

   .. code-block:: text

      Hold pass 1: 114 swaps kept
      Hold pass 2: 1 swaps kept
        fast  min  WNS      -9.2  TNS      -67.1  failing    19
      Clock swap clkbuf_leaf_9_u_latent_update/mean_clk[2] BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: endpoint -9.2 -> -3.6 ps, hold debt 113.6 -> 98.0 ps
      Clock swap u_latent_update/g_mean[2].u_mean_gate/u_icg ICGx4_ASAP7_75t_L -> ICGx4_ASAP7_75t_SL: endpoint -0.2 -> 3.2 ps, hold debt 31.0 -> 2.3 ps
      After all swaps, func mode (ps)
        slow  max  WNS       7.2  TNS        0.0  failing     0
        fast  min  WNS       2.0  TNS        0.0  failing     0
        pins over their slew limit: 0
      Swaps: 125 (slew 1 hold 115 clock 9)
      After all swaps, shift mode (ps)
        slow  max  WNS    2048.1  TNS        0.0  failing     0
        fast  min  WNS       2.0  TNS        0.0  failing     0
      Swaps: 0 ()

   The 19 endpoints left after the data-path passes all lay below the
   gated clock u_latent_update/mean_clk[2], whose leaf buffers take a
   slow edge from net18624 (89.7 ps through one leaf at FF); every data
   cell on them was RVT already, with over 400 ps of setup slack. Nine
   clock cells of that subtree went faster, one launching leaf slower.

   Two traps met on the way and fixed in the script: path objects go stale
   once a cell is swapped (an assertion in the property code), so
   endpoints are kept by name; and a hold swap undid a slew swap, so a hold
   swap that takes a net over 300 ps is undone.

5. Final database (``make final``, 266 s), its own table on the final
   parasitics:

   .. code-block:: text

      corner group        setup WNS   setup TNS   fail  hold WNS    hold TNS   fail
      slow   core_clk           6.2         0.0      0      13.3         0.0      0
      slow   xb_clk            99.9         0.0      0      30.2         0.0      0
      slow   reg_clk         2089.3         0.0      0      38.5         0.0      0
      fast   core_clk         191.2         0.0      0       2.0         0.0      0
      fast   xb_clk           309.3         0.0      0       4.0         0.0      0
      fast   reg_clk         2225.5         0.0      0       6.0         0.0      0

6. The first sign-off run on that database found hold at FF of -0.66 ps
   on six endpoints in both modes (u_mac_array/g_lane[9].u_lane/product_q[8]
   to acc_q[8]; -1.4 ps in all) where the two-corner session had seen
   +2.4 ps. The path reports differ in one edge: sign-off's path rises
   through u_mac_array/g_lane[9].u_lane/_1565_ (XOR2x2, 20.2 ps), the
   flow's falls (23.7 ps). With the slow libraries loaded as well, the fast
   corner misses some arcs of the XOR, XNOR and half-adder cells, whose
   timing groups differ between the libraries' versions (STA-1111 at every
   read). The same database timed with the fast corner alone gave
   sign-off's -0.66 ps; timing order (fast corner first) and the clock
   gates' ``when`` condition did not change it. A last hold session with the
   fast corner alone (``SWAP_FAST=1``, commit 2d883a6), which slows no
   cell with under 50 ps of setup slack at SS, met it with 26 swaps
   (+2.0 ps); the shift mode's needed none. That run was stopped, and
   ``make final`` rebuilt the final database (setup +6.2 ps at SS, hold
   +2.0 ps at FF in its own two-corner table).

Sign-off
========

``signoff run signoff/dimapur_ctx.toml -j 10 --record`` on the final
database of commit 2d883a6, with ``signoff/pending`` empty:

It ended ``SIGNOFF PASS`` after 2,697 s (45 minutes on ten jobs):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 625 s
   PASS  electrical   13 of 13 items passed, 674 s
   PASS  slack        36 of 36 items passed, 679 s
   PASS  power        5 of 5 items passed, 1474 s
   PASS  gatesim      22 of 22 items passed, 1567 s
   PASS  ir           2 of 2 items passed, 1683 s
   PASS  routing      6 of 6 items passed, 1764 s
   PASS  mutants      2 of 2 items passed, 2278 s
   PASS  drc          3 of 3 items passed, 2330 s
   PASS  clocks       22 of 22 items passed, 2694 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dimapur_ctx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other groups (lock, placement, size, design, structure, grid, bench,
coverage, equiv, crossings, macros, parasitics, corners, rtl, exceptions,
constrained, sdc, goals) passed as well. Figures from its report:

.. code-block:: text

   setup slack   func SS +6.152 ps, TT +128.2 ps, FF +191.0 ps; shift SS +2,048.1 ps
   hold slack    func and shift FF +1.986 ps, TT +9.459 ps, SS +13.268 ps
   slew          0 pins over in either mode at any corner; worst place18246/A 315.1 ps at SS (at most 320)
   clocks        register clock-pin slew at TT at most 45.868 ps (at most 60)
                 port skew func SS: xb_clk 52.1 ps (at most 62.5), core_clk 44.1 ps (at most 50)
   routing       router_violations 0; wire 983,580 um, 914,581 vias
   drc           0 violations; the deck ran on 114 of the die's 570 windows
   power         134.5 mW on the workload, 94.0 mW of it the SRAMs' own (estimate)
   ir            2.44% (17.1 mV), static (estimate)
   cells         79,031 placed, 11,405.5 um2 of cell area

Its notes, as printed: the deck ran on 114 of 570 windows; ASAP7 has no
LVS deck, so the GDS's metal and vias were traced to the cells' pins and
no device was extracted; the SRAMs are black boxes taken as their LEF
pins; one set of RC rules serves every corner; equivalence compares with
scan_en = 0; power and IR drop are estimates on the SRAMs' Liberty.

The project's own checks on the same database (``make -k check-scan
check-xbus check-vt check-final``):

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 13620 flops, 2169 shift cycles at 10 ns
   XBUS STAGES PASS: 528 bits, each from its xb_in bit through 2 of 1056 flip-flops on xb_clk
   VT MIX PASS: SLVT 13587 of 79031 cells, 17.2% (limit 28.0%)
   check_floorplan.tcl on 6_final.odb: CHECK PASS in the functional and the shift mode

What was not run
================

- ``make signoff`` from a clean checkout: the cached build stands for it,
  with the one difference named at the top.
- The LRP revision beyond its placement (R09).
- The signoff runs stopped in this session (the first, on the database
  before the fast-only hold session, and a second that ran into stale
  pending rows) gave no verdict; their groups that had finished agree with
  the figures above except for the six hold endpoints.
