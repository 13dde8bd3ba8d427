# Dimapur-CTX

Dimapur-CTX is the latent context decoder of a camera SoC's learned image
codec. For every position of a 16 x 16 tile of 128 INT8 channels, decoded as
four slices of 32 channels in an anchor and a non-anchor pass, a 32-lane INT8
multiply-accumulate array runs a two-layer 1x1 network over the hyperprior and
the earlier slices and gives 32 means and 32 scale indices. The symbols
returned by the entropy decoder are added to the means, stored in twelve
256 x 256 SRAMs and sent out. The block is one flat ASAP7 macro at 1.0 GHz
(SS, 0.63 V, 100 C). It comes in two revisions from one RTL tree: the base,
and LRP (latent residual prediction, Verilog define `CTX_LRP`), which share
the outline, pins, macro places and power grid. Both revisions are built by
the same flow, one after the other, by `make signoff`.

The design is not signed off in its present form. Run R11 signed off the
base revision (SIGNOFF PASS) in the earlier 1.638:1 outline; the outline has
since been reopened for the 1.5:1 aspect, and the ready inputs and the
latents output stage have changed in the RTL. In the present outline
(1.47:1, with a 23.16 um mid-height gap, run R14) a clean build of commit
2b25dd7 on an empty build folder (R19) took the base revision through
detailed routing (1 violation after 24 iterations), the ECO stage (0
router violations, setup +5.2 ps at SS and hold +1.5 ps at FF) and fill
to its final database and GDS. Its sign-off run (R19d) gives SIGNOFF
FAIL with 26 checks passed: 274 pins over the slew limit at SS, on
scan-enable pins of the latents queue, one input port without a buffer,
and a core_clk port skew of 55.3 ps against 50 ps. The LRP
revision is placed with its clock tree; its global-route stage did not
end (R19a).

![Placed base revision in the 1.5:1 outline: twelve SRAMs in six columns, logic in the west, centre and east channels and in the mid-height gap](doc/images/dimapur_ctx_place.png)

The picture is the placed base revision of run R14e (flow of commit
26f73f8; the clean build of commit 1585ee0, R16e, differs only in the two
ready inputs' port buffers). The placed LRP revision is in
`doc/images/dimapur_ctx_lrp_place.png` (R16b, flow of commit 85ff969). The final
layout of the base revision in the present outline is in
`doc/images/dimapur_ctx_final.png` and its global-route congestion map in
`doc/images/dimapur_ctx_congestion.png` (R19, commit 2b25dd7).

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`, and
`runs/runs.csv` lists them. Figures of the SRAMs rest on their typical-only
model and are estimates. The first table gives the present design, the RTL
of commit c6719af in the outline of commit 82b4ba8, with the flow of the
commits named in each run (R14e: 26f73f8 for placement, 82b4ba8 for the
clock tree; R15a: 8d2618e for global routing of the base revision; R15c:
3b885c3 for the clock nets' routes and the base revision's global routing;
R16b: 85ff969 for the LRP revision's placement and tree; R16c: 6b8566e
for the clock-first flow's global and detailed routing; R16d: the LRP probe
of the port-buffer placement of commit 1585ee0; R16e: a clean checkout
of commit 1585ee0 through the clock tree of both revisions; R17c: that
checkout continued with the flow of commits c06f5e4 and b5112f0, global
routing of both revisions and detailed routing of the base revision).

| Target | Limit | Base | LRP | Run |
|---|---|---|---|---|
| longest slice (`bench_slice_cycles`) | 60,000 / 75,000 cycles | 56,467 | 72,837 | `signoff --only design,bench`, RTL of c6719af |
| coverage, lines and branches | 90% | 99.83% / 99.80% | 99.84% / 99.82% | `signoff --only coverage`, RTL of c6719af |
| mutants, all and control | 26 of 30, 14 of 20 | 29/30, 19/20 | 29/30, 19/20 | `signoff --only mutants`, RTL of c6719af |
| cells at synthesis | locked `cells` 94,000; the size check allows 1.5 times it (141,000). The specification's corrected plan is 66,000. | 65,441 | 69,623 | synthesis of commit c6719af (floorplan log) |
| die area (`die_area_um2` goal) | at most 55,000 um2 | 54,994.1 um2 | same outline | floorplan log, commit 82b4ba8 |
| outline | 1.45:1 to 1.55:1 (own check), long side east-west | die 284.472 x 193.320 um (1.472), core 282.312 x 191.160 um on 708 rows, mid-height gap 23.16 um | same | floorplan log; `make check-floorplan` |
| starting utilization | 51% rule (base); the gap was widened after the rule | 49.53% | 52.39% | floorplan logs, R14 |
| utilization, placed | 48 to 60% (own check) | 50.7% | 53.4% | floorplan check, R14e and R16e (base), R16b (LRP) |
| utilization per channel, placed | at most 65% | west 47.2%, centre 52.9%, east 50.7%, mid-height gap 56.0% | west 42.7%, centre 58.0%, east 53.3%, mid-height gap 57.3% (gap regions filled to 60%) | floorplan check, R14e and R16e (base), R16b (LRP) |
| utilization per channel, after the tree | at most 65% at final | west 53.4%, centre 57.2%, east 56.5%, gap 62.0% | west 50.0%, centre 62.8%, east 59.4%, gap 63.9% (66.7% with the regions filled to 70%, R15b) | floorplan check run by hand on `4_cts.odb`, R16e (base), R16b (LRP) |
| core_clk setup at SS, placed, ideal clocks | none before the tree's repair | -90.3 ps (19 endpoints, MAC lane products) | +53.8 ps | placement logs, R16e (base), R16b (LRP) |
| ready inputs | registers only, one gate | `lat_ready`, `sci_ready`: 2 endpoints, 1 gate each | same | synthesized netlists of commits b0a79b2 and c6719af |
| core_clk register skew at SS, after the tree | under 80 ps (aim) | 65.4 ps | **124.1 ps** (89.6 ps at TT) | clock report, R16e (base), R16b (LRP) |
| clock-pin slew at TT, after the tree | at most 60 ps | 45.3 ps | 47.5 ps | clock report, R16e (base), R16b (LRP) |
| SRAM clock advance at SS | 40 +- 12 ps (aim) | 31.8 to 44.7 ps | 28.5 to 45.0 ps | clock report, R16e (base), R16b (LRP) |
| hold buffers, func + shift | under 1,500 (aim) | tree **2,322 + 178 = 2,500** (port paths 1,277), global-route repair 126 (R18e; 97 in R17c; 108 with the clock nets routed first, R16c; 806 with the R14e tree, R15a) | tree **2,703 + 133 = 2,836** (port paths 1,252); the global-route repair did not meet hold (R17c) | clock report, R16e (base), R16b (LRP); global-route logs |
| core_clk setup at SS after the tree's repair | >= 0 | +3.7 ps (-7.2 ps, `lat_ready` to the latents gate copies, before the port buffers stood at their pins, R14e) | +4.7 ps (-25.7 ps before the port buffers stood at their pins, R16b) | R16e (both), R14e (base), R16b (LRP) tree stage |
| core_clk hold at FF after the tree's repair | >= 0 | +1.3 ps | +2.9 ps (-3.8 ps on 1 endpoint, R16b) | R16e (both), R16b (LRP) tree stage |
| global route | no overflow | 0 overflows after 20 overflow iterations (32.6 min); before repair, setup -274.7 ps at SS and hold -48.6 ps at FF (503 endpoints); after the setup repair the clock nets are routed alone and 29 detoured ones take their routes alone (2,142 um shorter): hold at FF -14.7 ps (22 endpoints) before the hold repair | 0 overflows after 38 overflow iterations (2 h 2 min on one thread); before repair, setup -336.3 ps at SS and hold -104.3 ps at FF (1,344 endpoints); 1,091 slew buffers, setup met at SS (+6.1 ps); the clock routes and the hold repair were still running at the landing | R18e `make groute`, flow of commit a090ca6 (congestion maps of R17c: `doc/images/r17c_base_congestion.png`, `doc/images/r17c_lrp_congestion.png`) |
| timing after the repair on global routes | >= 0 | **setup -42.1 ps at SS** (6 endpoints, MAC lane products), hold +5.0 ps at FF, +5.6 ps at SS; 612 slew buffers, 8 setup buffers, 126 hold buffers | not measured: the stage did not end (R19a; R17c: hold -36.2 ps at FF after its repair, RSZ-0064) | R18e and R19a `make groute` (base, the same figures), R17c (LRP) |
| detailed route | 0 violations | one call of the router on the R18e global routes: 36,571 / 8,020 / 6,946 / 734 / 399 ... 22 / 4 / 3 / **1** violation after iterations 0 to 24 (6,594 s at 12 threads, peak 33.6 GB), one M3 short to VSS; **0** after the ECO route | not run | R19b `make route`, R19c `make eco` (base), commit 2b25dd7 |
| timing of the final database, func | >= 0 | setup +5.2 ps at SS, hold +1.5 ps at FF (+13.5 ps at SS); xb_clk +55.6 / +4.7 ps; shift hold +1.5 ps at FF (ECO swap report) | not run | R19c `6_final.log` and `5_eco_swap_fast_shift.log` (base), commit 2b25dd7 |
| cells, final (without fill and taps) | 1.5 x 94,000 | 78,422 | not run | R19c ECO swap report |
| SLVT share | at most 28% of cells | 16.3% (ECO stage count; `check-vt` not run) | not run | R19c |
| sign-off, electrical | no pin over the Liberty slew limit, a buffer at every port | **FAIL**: 274 pins over 0.32 ns at SS (181 TT, 193 FF), worst 0.672 ns on the scan-enable pins of `u_latent_update/g_mean[*].entry[18]`; `sym_data[250]` meets logic with no buffer | not run | R19d `signoff run --record` |
| sign-off, port skew at SS | at most 50 ps | **FAIL**: 55.3 ps, 8 of 1,053 port registers | not run | R19d |
| sign-off, other checks | SIGNOFF PASS | 26 checks pass: setup +5.2 ps, hold +2.1 ps, DRC 0 (116 of 580 windows), LVS, IR drop 2.64% VSS and 2.01% VDD, 136.77 mW (IR drop and power are estimates) | not run | R19d |
| core_clk register skew at SS on the routed clock | under 80 ps (aim) | not measured on the R17c routes (77.5 ps and SRAM advance 29.7 to 59.3 ps on the clock-first routes of R15c) | not run | clock report on the R15c global-route database |
| shared outline | identical | floorplans of both revisions compare equal (outline, 1,960 rows, 2,189 pins, 12 macros, 14,044 straps) | | `scripts/check_shared_outline.py` on the R14d floorplans |

Not yet measured in the new outline: the LRP revision after the tree, and
the base revision's own checks on its final database (scan shift,
crossing bus, SLVT share, final floorplan, clock report). Run R11 measured them in the earlier outline, on the
RTL before the ready-input change: SIGNOFF PASS with setup +6.2 ps at SS
and hold +2.0 ps at FF in both modes, 79,031 cells, about 7,500 of them
hold buffers, DRC 0 (114 of 570 windows drawn), static IR drop 2.44% and
134.5 mW on the workload (both estimates), SLVT share 17.2%
(`runs/r11_eco_swaps_signoff.rst`). `runs/signoff.csv` holds the figures of R19d.

## Build and test

The project needs these installed tools: OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`, with its ASAP7 platform), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off. Only its SIGNOFF PASS is signed off.
`build/` holds every result and is rebuilt by `make` from the committed
files; each stage runs again only when its inputs' content changes.

| Command | What it does |
|---|---|
| `make -k -j5 test` | the test command of CI, which `.ci/run` runs as separate parts side by side: model tests, `signoff run --only lock,design,bench,coverage,mutants` (base) and `--only design,bench` (LRP), the four-state run, synthesis through global placement with the floorplan check in each mode, and `signoff run --early` |
| `make synth floorplan place` | the flow stages up to placement, base revision |
| `make lrp-place` | the same stages for the LRP revision, in `build/dimapur_ctx_lrp` |
| `make cts groute route eco final` | clock tree with scan regrouping and the clock report; global routing of every net with its repair on global-route parasitics, the detoured clock nets taking their routes alone (`5_route_global.odb`); detailed routing in one call of the router (`5_route.odb`); the ECO on the routed database; fill, final database, GDS and the hand-off views |
| `make views` | LEF abstract, Liberty at SS, TT and FF (one corner a session), mode SDCs, netlist, SPEF and GDS in `build/<revision>/views` |
| `make signoff` | both revisions, one after the other: every stage to GDS and views, the project's own checks and the full `signoff run`; then the shared-outline check |
| `make bench` | the testbench on the RTL of both revisions, with the symbol-store checker at the plane pins |
| `make test-lrp` | the LRP revision's design, bench, coverage and mutants |

## Project checks

These are the project's own checks, run by `make signoff` (and partly by
`make test`). Each was seen to fail once on a bad input, as listed.

| Check | Target | Seen to fail on |
|---|---|---|
| `scripts/xstate_sim.sh`: four-state Icarus run, no control output unknown after reset | `check-xstate` | a deliberately broken input (commit ff1518e) |
| `scripts/assert_bench.sh`: the bench of each revision built with `--assert` | `check-assert` | an RTL copy with a firing assertion; a missing tool; broken copies of the latents stage (commits b0a79b2, c6719af) |
| `tests/store/ctx_store_check.sv`: a returned symbol written to its plane within 4 cycles, both revisions | `bench` | plane writes seen 3 cycles late (`+fault=plane_late`) |
| `scripts/scan_shift_sim.py`: a pattern through every scan chain of the final netlist | `check-scan` | a broken chain (commit ff1518e) |
| `scripts/check_xbus_stages.tcl`: exactly two register stages on the crossing bus | `check-xbus` | a deliberately broken input (commit ff1518e) |
| `scripts/check_vt_mix.tcl`: SLVT share at most 28% of cells | `check-vt` | a deliberately broken input (commit ff1518e) |
| `scripts/check_floorplan.tcl`: constraints, macros and orientation, halos, taps, utilization overall and per channel including the mid-height gap, outline aspect 1.45 to 1.55, placement, pin edges | `check-floorplan` (placed), `check-final` (final) | a west channel filled to 114.3%; a north-south die; a 1.60:1 die (`make check-band`, tests/floorplan/test_band.sh) |
| `scripts/check_shared_outline.py`: both revisions' final databases have the same die and core, pins, macros and straps | `check-outline` | a moved pin, a moved macro, a missing database (`make test-outline`) |
| `scripts/clock_report.tcl`: insertion range, register skew, SRAM advance and hold buffers by cause, per domain, mode and corner | `clock-report` (tree), `check-clock` (final) | a database without a clock tree |

The SDC sets no clock-path slew limit, so no own clock slew check is needed;
`signoff`'s clocks and electrical checks judge the tree's slew against
Liberty.

## Status

Closed since run R11:

- the outline, reopened for the aspect (review row P1): 1.47:1 with a
  23.16 um mid-height gap, die 54,994.1 um2, with the floorplan check's
  band at 1.45 to 1.55;
- the pins of both revisions frozen in one generated file, so that both
  floorplans compare equal;
- the change "ready inputs reach registers only" (P3, P8): each ready input
  reaches one clock gate and one flop through one gate, and the latents
  stage uses the output register and the queue head, with registered
  selects copied per 64 bits, so no entry was added on either port (P7);
- the bench's four-cycle checks in each revision (P9), the ready toggling
  run, reset sweeps across register transfers and minimum-length resets;
- the hand-off views and the shared-outline check, written and tried on the
  R11 database;
- the interface and specification documents rewritten as datasheets;
  their statements of `hp_ready` and `wl_ready` before the last beat and of
  `reg_ack` after a register port reset corrected, and the latencies and
  bounds that a host needs added, checked by bench runs with a scratch
  monitor and by reading the RTL (R20, commit b32a6f0);
- the cell limit stated as locked (P5);
- the channel fill of both revisions at placement and after the tree:
  every channel and the gap under 65% (base at most 56.0% placed and
  62.0% after the tree, R16e; LRP at most 58.0% and 63.9%, with its gap
  regions filled to 60%, R16b);
- the LRP fill register beside the LRP output word in the gap of F, which
  took 256 wires out of the east channel (R15b: two-iteration global-route
  overflow 3,946 to 2,731, placed worst slack -308.7 to -163.6 ps);
- CI time: since commit 8493d9e the global placement of CI runs with
  jemalloc as its allocator (the same database, 476 s against 632 s) and
  the early run takes six cores. The CI run of the landing of commit
  6d5ffe5 passed in 631 s, against 1,422 s for commit 2b25dd7 and the
  20-minute aim;
- the synthesis race that failed the CI run of commit 0f9f395: the stock
  flow's sub-make ran two Yosys at once under CI's parallel make; it runs
  serially since commit 677692b (R17a);
- the detailed-routing convergence of the base revision: with every net
  in one global route again (commit c06f5e4; the clock-first flow of R16
  is removed), its first pass left 700 violations after iteration 3,
  against 9,714 with the clock-first flow (R16c) and 1,161 in R09 (R17c);
- the clock-pin slew of the tree at TT (45.3 ps base, R16e; 47.5 ps LRP,
  R16b; limit 60 ps) and the base revision's register skew (65.4 ps, aim
  80 ps, R16e);
- the ready inputs' port buffers stand at their pins (commit 1585ee0,
  P3): after the tree `lat_ready` meets setup with 3.7 ps (base) and
  4.7 ps (LRP) to spare (R16e), against -7.2 and -25.7 ps.

Open:

- sign-off of the base revision: the R19d run on the R19c final database
  fails its electrical check (274 pins over the 0.32 ns slew limit at SS
  on scan-enable pins of the latents queue, and `sym_data[250]` without
  a port buffer), and its clocks check (core_clk port skew 55.3 ps
  against 50 ps); the three are listed in `signoff/pending`. The detailed
  route left one M3 short to VSS, which the ECO route cleared;
- the LRP revision after the tree: its global-route stage repeats R18e
  to the setup repair, then its incremental route of 6,583 nets ran for
  more than four hours on one thread without ending (R19a);
- the route stage's own slack table after its extraction gives setup
  +420.0 ps and hold -10.0 ps on every endpoint, the figures of a path
  without delay (R19b); the ECO stage's timing of the same database is
  real, and the table's cause is not traced;
- the clock nets' detours in one global route: since commit a090ca6 the
  stage routes the clock nets alone after its setup repair and gives the
  29 detoured ones of the base revision their routes alone (R18e). The
  router's segment reader drops the usage of the routes it reads, so the
  hold repair's nets (370 in R18e) are routed without the others' usage;
  with the clock routes changed before the repair (commit 9f3cc55) the
  4,027 nets so routed took the detailed route from 35,381 / 7,472 to
  62,638 / 24,102 violations after iterations 0 and 1 (R18d). The LRP
  revision's stage with this flow was still running at the landing;
- the SRAM clock advance and register skew on the routed clock: 29.7 to
  59.3 ps in R15c, outside 40 +- 12 ps, not measured on later routes
  (`check-clock` was not run on the R19c database);
- the channels after the tree keep little margin for the repairs to come:
  the LRP gap holds 63.9% and its centre channel 62.8% (R16b), the base
  gap 62.0% (R16e), against 65% at final;
- `make signoff` from a clean checkout for both revisions (P4), with the
  project's checks on each final database, none of which ran on R19c;
- the clock tree's aims (P2, P6): the LRP revision's core_clk register
  skew at SS is 124.1 ps against 80 ps (R16b, R19a), set by the late
  gated registers (498.6 to 622.7 ps of insertion at SS against 511.0 to
  565.7 ps for the ungated ones); the base revision has as many wide
  eight-register gate copies and 65.4 ps, so the cause is not known; the tree's hold buffers number 2,500 (base, R16e) and 2,836
  (LRP, R16b) against 1,500, about half of them on port paths, and the
  repair on global routes adds 126 (base, R18e);
- the symbol-store checker runs in `make bench` and `make signoff`, not in
  the sign-off bench, since that bench may not reach inside the design;

CI (`.ci/run`) runs the parts of `make test` side by side, each with its
own log: the flow through global placement with the floorplan check in each
mode and `signoff run --early`, the function tests of each revision, the
four-state run and the model tests.

The figures above come from the runs named in each row: R14 to R14e for
the outline, the base placement and clock tree (flow of commits 82b4ba8 to
26f73f8), R15a to R15c for global routing and the LRP placement and tree
(flow of commits 8d2618e to 3b885c3, `runs/r15_clock_detours_lrp_fill.rst`),
R16 for the clock-first flow's routing and the clean build through the tree
(flow of commits 85ff969 to 1585ee0, `runs/r16_clock_wires_lrp_gap.rst`),
R17 for one global route of every net and the base revision's detailed
routing (flow of commits c06f5e4 and b5112f0, `runs/r17_one_global_route.rst`),
R18 for the clock nets' own global routes and the one-call detailed route
(flow of commits cba1358, 9f3cc55 and a090ca6, `runs/r18_clock_routes_alone.rst`),
R19 for the clean build of commit 2b25dd7 to the base revision's final
database and its sign-off run (`runs/r19_clean_build_eco.rst`),
the sign-off runs of the RTL of commit c6719af, and R11 (flow of commit
2d883a6) where the text says so.
