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
the outline, pins, macro places and power grid. This repository takes the base
revision to GDS; the LRP revision is built and checked up to its fit in the
frozen outline.

![Placed base revision of the frozen RTL: six SRAM columns, logic in the west, centre and east channels and the mid-height channel](doc/images/dimapur_ctx_place.png)

The picture is the placed design of the frozen RTL (commit 1051fd7, the
placement of run R07). The global-route congestion map of run R08 is in
`doc/images/dimapur_ctx_congestion.png`, the detailed routes of run R09
(before the ECO stage) in `doc/images/dimapur_ctx_route.png`, the final
database of the dirty pass R10a (fill on the routed database, before the
ECO) in `doc/images/dimapur_ctx_final_r10a.png`, and the placed LRP revision
in the same outline in `doc/images/dimapur_ctx_lrp_place.png`.

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`, and
`runs/runs.csv` lists them. Figures of the SRAMs rest on their typical-only
model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| longest slice, base (`bench_slice_cycles`) | 60,000 cycles | 56,466 | `signoff --only bench`, commit 1051fd7 |
| longest slice, LRP | 75,000 cycles | 72,836 | `signoff --only bench` (LRP), commit e34f8a1 |
| coverage, lines and branches | 90% | base 99.82% / 99.80%; LRP 99.84% / 99.82% | `make test-function` (base) and `signoff --only coverage` (LRP), commit 2d560d9 |
| mutants | 26 of 30, 14 of 20 | base 29/30, 19/20; LRP 29/30, 19/20 | `make test-function` (base) and `signoff --only mutants` (LRP), commit 2d560d9 |
| cells at synthesis, base | 1.5 x 66,000 | 66,404 (`synth_cells`) | `signoff --only size` on the R07 database |
| core_clk setup at SS, placed | -- | +63.0 ps, ideal clocks | R07 (placement) |
| core_clk setup / hold, after the tree | >= 0 | +8.7 ps at SS / +0.5 ps at FF | R07 |
| xb_clk / reg_clk setup at SS, after the tree | >= 0 | +156.0 ps / +2,124.3 ps | R07 |
| hold, shift mode, after the tree | >= 0 | xb_clk -7.8 ps at FF, 17 endpoints | R07 |
| setup / hold after repair on global routes | >= 0 | +1.0 ps at SS / +3.1 ps at FF | R08 |
| global-route overflow | 0 | 0 (4 extra iterations) | R08, repeated exactly in R09 |
| detailed-route violations | 0 | 2 (M3 shorts against VDD) after iteration 24 | R09 (`make route`, commit 38c1099) |
| setup, sign-off, routed database before the ECO | >= 0 | -35.1 ps at SS (6 port paths from lat_ready and sci_ready); shift mode +2,047.7 ps | R10a (`signoff run`, full) |
| hold, sign-off, routed database before the ECO | >= 0 | -9.3 ps at FF (145 endpoints), both modes; +12.7 ps at SS | R10a |
| slew, sign-off, before the ECO | 320 ps | 138 pins over at SS (worst 403.9 ps) | R10a |
| clock-pin slew at TT / port-register skew | 60 ps / 62.5 ps (xb_clk) | 105.7 ps (5 pins) / 80.3 ps at SS (1 register) | R10a |
| power on the workload (estimate) | -- | 134.5 mW, of it 94.0 mW the SRAMs' own | R10a |
| static IR drop (estimate) | 3% per rail | 2.44% (17.1 mV) | R10a |
| DRC | clean | 0 violations (114 of 570 windows) | R10a |
| LVS | clean | the two router shorts only | R10a |
| utilization, free core area | 51% at freeze | 51.01% floorplan | R07 (floorplan log) |
| utilization, placed | 50 to 60% (own check) | 52.5% | `make check-floorplan`, R07 placement |
| utilization per channel, placed | at most 65% | west 39.1%, centre 59.0%, east 55.6%, mid-height 45.4% | `make check-floorplan`, R07 placement |
| outline at freeze | about 1.5:1, long side east-west | die 299.052 x 182.520 um, 54,583.0 um2 (1.638) | floorplan log, commit 9457b3c; `make check-floorplan` |
| LRP fill in the frozen outline | about 55% | 53.85% floorplan; 55.1% placed, channels at most 62.2% | `make lrp-fit`, commit 5d0b000; `make place check-floorplan` on the LRP build, commit 5371c34 (R09) |
| LRP core_clk setup at SS, placed | -- | +118.4 ps, ideal clocks | LRP placement log, R09 |
| SLVT share | at most 28% of cells | 17.2% (13,553 of 78,980 cells) | `make check-vt` script on the R10a final database |
| scan shift, crossing-bus stages, final floorplan checks | pass | PASS (8 chains, 13,620 flops; 528 bits through 2 stages; both modes) | own scripts on the R10a final database |
| crossings, structure, equivalence, RTL match, gate-level runs, SDC, exceptions | pass | PASS | R10a (`signoff run`, full) |

## Build and test

The project needs these installed tools: OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`, with its ASAP7 platform), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off. Only its SIGNOFF PASS is signed off.
`build/` holds every result and is rebuilt by `make` from the committed
files; each stage runs again only when its inputs' content changes.

| Command | What it does |
|---|---|
| `make test` | the test command of CI: model tests, `signoff run --only lock,design,bench,coverage,mutants` (base) and `--only design,bench` (LRP), the four-state run, synthesis through placement with the floorplan check, and `signoff run --early` |
| `make synth floorplan place` | the flow stages up to placement |
| `make cts route eco final` | clock tree with scan regrouping, routing, the ECO on the routed database (slew, setup and hold in the functional mode, hold in the shift mode, cells moved off supply shorts, one reroute of every changed net), fill, final database, GDS and timing views |
| `make signoff` | every stage to GDS, the project's own checks and the full `signoff run` |
| `make lrp-fit` | the LRP revision synthesized and floorplanned in the frozen outline |
| `make test-lrp` | the LRP revision's design, bench, coverage and mutants |
| `make bench` | the testbench on the RTL of both revisions |

## Project checks

These are the project's own checks, run by `make signoff` (and partly by
`make test`). Each was seen to fail once on a bad input, as listed.

| Check | Target | Seen to fail on |
|---|---|---|
| `scripts/xstate_sim.sh`: four-state Icarus run, no control output unknown after reset | `check-xstate` | a deliberately broken input (commit ff1518e) |
| `scripts/assert_bench.sh`: the bench of each revision built with `--assert` | `check-assert` | an RTL copy with a firing assertion; a missing tool |
| `scripts/scan_shift_sim.py`: a pattern through every scan chain of the final netlist | `check-scan` | a broken chain (commit ff1518e) |
| `scripts/check_xbus_stages.tcl`: exactly two register stages on the crossing bus | `check-xbus` | a deliberately broken input (commit ff1518e) |
| `scripts/check_vt_mix.tcl`: SLVT share at most 28% of cells | `check-vt` | a deliberately broken input (commit ff1518e) |
| `scripts/check_floorplan.tcl`: constraints, macros and orientation, halos, taps, utilization overall and per channel, outline aspect, placement, pin edges | `check-floorplan` (placed), `check-final` (final) | a west channel filled to 114.3%; a 320 um wide die (aspect 1.753); a north-south die |

The SDC sets no clock-path slew limit, so no own clock slew check is needed;
`signoff`'s clocks and electrical checks judge the tree's slew against
Liberty.

## Status

Nothing is signed off. The RTL is frozen (Specification, section 9): the
base at commit 1051fd7, with one later change for a sign-off report
(commit 016b3c4, a keep attribute that leaves the netlist's logic and the
floorplan unchanged), and the LRP revision at e34f8a1. The outline is frozen
in `flow/floorplan.tcl`.

Closed: the specification, the reference model, the RTL of both revisions,
the testbench (11 runs in each revision), coverage and mutants of both, the
constraints of both modes, the flow through placement with its CI check and
`signoff --early`, the clock tree with scan chains regrouped by tree leaf,
global routing without overflow, and the crossing entries of the sign-off
configuration.

The first full pass to GDS ran (R10a): a final database, GDS and timing
views from the routed database without the ECO, and the full `signoff run`
in both modes at SS, TT and FF, which ended SIGNOFF FAIL. DRC found no
violation, static IR drop is 2.44%, and equivalence, RTL match, structure,
crossings, gate-level runs, SDC, exceptions and the project's own checks
pass. What fails is open below.

Open, each with its row in `signoff/pending`:

- setup at SS: -35.1 ps on 6 port paths from `lat_ready` and `sci_ready`,
  which still feed logic directly rather than a register at the pin (R10a);
- hold at FF: -9.3 ps on 145 endpoints in both modes (R10a);
- slew: 138 pins over 320 ps at SS, 25 at TT and 26 at FF (R10a);
- the two M3 shorts against VDD left by detailed routing (R09), which LVS
  also finds; both lie at row boundaries, which points to the grid's
  via stacks at the rails (not confirmed in the layout);
- clocks: one xb_clk port register hangs on a level-3 tree net and arrives
  80.3 ps before the mean at SS (at most 62.5 ps), and five register clock
  pins on a 128 um net of a repair buffer have 105.7 ps of slew at TT (at
  most 60 ps). A clock ECO that gives such registers a leaf buffer is not
  written yet;
- the sign-off record (runs/signoff.csv), written by the first full run with
  `--record` on a database without misses.

The ECO stage (`make eco`) repairs slew, setup and hold in the functional
mode and hold in the shift mode, on sign-off's reference pin for the port
budgets, moves the cells at the two shorts, and detail-routes every changed
net once. In run R10b its repairs matched sign-off's view (setup -35.1 ps
to +17.5 ps on the port paths, 99 slew nets, 506 hold buffers, no shift
miss left), but its detailed routing stood at 965 violations for four
iterations and was stopped, so it gave no final database. The next step is
to make these repairs on global routes in the routing stage, before
detailed routing (runs record R10).

Also open, with no sign-off row:

- the outline's aspect is 1.64, near the top of the 1.35 to 1.65 band of
  the project's check, because the mid-height channel is held at 12 um;
- the LRP revision is placed in the frozen outline (R09, every
  floorplan check passes) but has no clock tree or routes yet;
- the ungated register tree and the gated subtrees are balanced coarsely
  (221 ps of skew at SS), which costs about 7,500 hold buffers (R07).

Installed Verilator 5.046 builds immediate assertions by default, so the
sign-off bench already checks the RTL assertions; `make check-assert` builds
the bench with `--assert` explicitly.

CI (`.ci/run`, which runs `make test`) last passed in 1,888 s; `.ci/run` on a
clean clone of commit b21564d, with an empty HOME, passed in 1,588 s on this
machine.

The figures above come from the runs named in each row, on the RTL of
commit 016b3c4 (the rtl check) or earlier commits named in the row, and the
runs R07, R08, R09 (flow of commit 5371c34) and R10 (flow of commit
e4eca6d for the dirty pass R10a).
