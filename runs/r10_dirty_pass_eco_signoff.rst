==============================================================
R10 A dirty pass to GDS, the ECO on sign-off's view, sign-off
==============================================================

Runs, all from the routed database of R09 (flow/route.tcl of commit
38c1099, unchanged since):

- R10a, dirty pass: flow/finish.tcl of commit e4eca6d with
  ``FINAL_INPUT=build/dimapur_ctx/5_route.odb`` (the routed database, no
  ECO), the GDS and both timing views by the recipes of flow/backend.mk,
  the project's own checks, and ``signoff run signoff/dimapur_ctx.toml -j 4``.
- R10b, ECO: the recipe of ``5_eco.odb`` in flow/backend.mk (commits
  71fe63a and 9d7e0e8) run by hand, since the cached placement database
  had been deleted (see below). It was stopped in detailed routing, so no
  final database came from it.

Eight threads for every OpenROAD session, twelve for detailed routing.

R10a: the dirty pass
====================

The final database from the routed database took 251 s (peak 3.3 GB), the
GDS 20 s and each timing view about 100 s. The full sign-off run took
95 minutes on four jobs and ended ``SIGNOFF FAIL``. Its real misses (every
other failing group only had a pending row under which nothing failed any
more):

.. code-block:: text

   routing     rules/Short/M3: 2, VDD and net1073 at 8.469 90.990 um, VDD and u_operand_fetch/_00300_ at 8.433 90.450 um
   lvs         shorts: VDD to net1073 to u_operand_fetch/_00300_
   electrical  slew/func/SS: 138 pins over; worst u_weight_bank0/place12937/A 0.4039 ns (at most 0.32)
               slew/func/TT: 25 pins over; slew/func/FF: 26 pins over (worst u_weight_load/_1406_/B 0.344 ns); the same in shift
   slack       setup/func/SS: -0.035146 ns, lat_ready to u_sequencer/tile_end$_SDFF_PP0_/D; 6 of 30523 endpoints miss, by 0.1383 ns in all
               hold/func/FF and hold/shift/FF: -0.009314 ns, u_weight_fetch/weight_word[15]$_DFF_P_/QN to
               u_mac_array/g_lane[28].u_lane/start_q[13]$_DFF_P_/SI; 145 endpoints miss, by 0.3182 ns in all
   clocks      port_skew/func/SS/xb_clk: 0.080255 ns (at most 0.0625), u_xbus_pipe/stage1[232]$_DFF_P_/CLK at 0.2536, mean 0.3339
               port_skew/func/TT/xb_clk: 0.068101 ns
               slew/func/TT (and shift): 105.68 ps (at most 60), u_latent_update/g_mean[2].entry[17]$_DFF_P_/CLK; 5 of 13620 pins over
   record      runs/signoff.csv is not written (run without --record)

Passed or clean in this run: DRC (0 violations; the deck ran on 114 of
the die's 570 windows), equivalence, RTL match, structure, crossings in
both modes, gate-level runs, bench, coverage, mutants, SDC, constrained,
exceptions, placement, macros, grid, antenna (the kit has no antenna
rules), corners and parasitics. Its figures (estimates where the SRAMs'
typical-only model enters): power 134.5 mW on the workload (93.99 mW of it
the SRAMs' own, as Liberty states it), static IR drop 2.44% (17.1 mV),
setup -35.1 ps at SS, hold -9.3 ps at FF, 983,352 um of wire.

The project's own checks on the same database all passed:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 13620 flops, 2169 shift cycles at 10 ns
   XBUS STAGES PASS: 528 bits, each from its xb_in bit through 2 of 1056 flip-flops on xb_clk
   VT MIX PASS: SLVT 13553 of 78980 cells, 17.2% (limit 28.0%)
   check_floorplan.tcl on 6_final.odb: CHECK PASS in the functional and the shift mode

Diagnosis of the timing gap
===========================

The flow's own table on the same parasitics had shown +26.0 ps of setup at
SS and -24.7 ps of hold at FF (231 endpoints), sign-off -35.1 ps and
-9.3 ps (145). The SDC refers its port delays to the register clock pin
nearest the clock's mean arrival, which it measures when it is read.
Sign-off reads the parasitics first and times each corner in a session of
its own; the flow read the SDC first, with both corners and before any
parasitics, so it chose another reference pin. The worst setup path in
sign-off's report shows it: the reference pin
u_latent_update/sym_word[197]$_DFF_P_/CLK arrives at 479.8 ps at SS, the
capturing u_sequencer/tile_end at 402.0 ps.

The R09 diagnosis of the hold misses (a 25 ps gap between global-route
estimates and extraction) was therefore wrong in part: the -24.7 ps were
on port paths timed against the other reference pin.

Fix (commits 71fe63a and the next): flow/eco.tcl and flow/finish.tcl load
the first corner and its parasitics before the SDC. With that order the
ECO's own table equals sign-off's to the tenth of a picosecond:

.. code-block:: text

   Hold after routing, func mode (ps)
     corner clock       hold WNS   fail
     slow   core_clk        12.7      0
     fast   core_clk        -9.3    122
     fast   xb_clk          -4.4      1
   Setup after routing, func mode (ps)
     slow   core_clk       -35.1
     slow   xb_clk          99.3
     slow   reg_clk       2089.3

Layer RC must be set once all corners are defined: set before the second
corner, the estimator failed an assertion (a vector index) in the first
attempt, and set twice it failed another.

R10b: the ECO
=============

The recipe of ``5_eco.odb`` (flow/backend.mk) ran by hand on the cached
routed database. A first ``make eco`` had started the flow again from the
floorplan, since a change to flow/setup.tcl (since moved to flow/rc.tcl)
changed the keys of every stage, and it deleted the cached placement
database before it was stopped. ``make place`` later rebuilt that database
on eight threads (1,233 s), and the clock tree stage's key came out equal
to the one it had before, so the placement repeats exactly and the later
stages stay valid.

Extraction (flow/extract.tcl, cut resistance set per via layer) took 90 s.
The repair session in the functional mode (318 s, peak 3.4 GB):

.. code-block:: text

   [INFO RSZ-0034] Found 99 slew violations.
   [INFO RSZ-0039] Resized 17 instances.
   [INFO RSZ-0038] Inserted 157 buffers in 99 nets.
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
       final |   0 |   2 |   0 |   0 |   2 | +0.0% |   17.474 | ... | u_sequencer/tile_end$_SDFF_PP0_/D
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 459 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 506 hold buffers.
   Cells added: 663, resized: 19, nets to reroute: 1291

The route session in the shift mode found no hold miss left (every clock
at +5.0 ps or more at FF), moved the three cells at the two shorts by
2.16 um, and routed the 1,293 listed nets and the shorted ones in detail
(twelve threads):

.. code-block:: text

   call  iteration   0      1      2     3     4     5     6     7
   1     violations  5114   1065   (stopped: DRT-1231, u_weight_fetch/weight_word[85]$_DFF_P_/SE has no access point)
   2     violations  6090   2011   1886  996   967   965   965   965

Iteration 0 of each call took about 35 and 27 minutes, iteration 1 about
22, iterations 3 to 7 of the second call about 2 to 8 minutes each. The
retry for a pin without access point destroys the wires of the pin's
whole net, here a scan-enable net of more than 100 pins, and runs the
router again from its first iteration; this cost more than the repair
itself. From iteration 4 the count stood at 965 to 967 for four
iterations, so the run was stopped in iteration 8, about 2 h 50 min after the
router first started. The router writes its violation report only at its
end, so the kind and place of the 965 violations were not read.

Diagnosis and next step
=======================

Two ECO runs on the routed database (R09 and this one) cost as much as the
detailed route itself and did not converge in the time left. The repairs
that the ECO makes are now known to be right on sign-off's view (the
tables above), so the next run makes them on global routes in
flow/route.tcl, before detailed routing, with the SDC read after the first
corner's parasitics there too, and leaves the ECO only what detailed
routing leaves. Not run yet. The two clock items need a change to the
tree (a leaf buffer for a register hung on an upper tree net), also not
written yet.

What was not run
================

No final database, GDS or sign-off run came from the ECO, so the figures
of this record's tables are those of the dirty pass R10a. The full run was
made without ``--record``, so runs/signoff.csv is not written. The LRP
revision was not taken further than its placement (R09).
