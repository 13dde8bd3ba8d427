==============================================================
R10 A dirty pass to GDS, the ECO on sign-off's view, sign-off
==============================================================

Runs, all from the routed database of R09 (flow/route.tcl of commit
38c1099, unchanged since):

- R10a, dirty pass: flow/finish.tcl of commit e4eca6d with
  ``FINAL_INPUT=build/dimapur_ctx/5_route.odb`` (the routed database, no
  ECO), the GDS and both timing views by the recipes of flow/backend.mk,
  the project's own checks, and ``signoff run signoff/dimapur_ctx.toml -j 4``.
- R10b, ECO: the recipe of ``5_eco.odb`` in flow/backend.mk (commit
  71fe63a and its fix in the next commit) run by hand, since the cached
  placement database had been deleted (see below).
- R10c, final: flow/finish.tcl on the ECO's database, the GDS, the views,
  the project's checks and ``signoff run signoff/dimapur_ctx.toml --record``.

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
