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

![Final layout of the base revision: twelve SRAMs in six columns, logic in the west, centre and east channels and the mid-height channel, routed on M2 to M7 under the M8 and M9 grid](doc/images/dimapur_ctx_final.png)

The picture is the final database of run R11 (flow of commit 2d883a6:
the routed database of R09 after the ECO stage, with fill), written by
`flow/finish.tcl`. The placed design of the frozen RTL (run R07) is in
`doc/images/dimapur_ctx_place.png`, the global-route congestion map of run
R08 in `doc/images/dimapur_ctx_congestion.png`, the detailed routes of run
R09 (before the ECO stage) in `doc/images/dimapur_ctx_route.png`, and the
placed LRP revision in the same outline in
`doc/images/dimapur_ctx_lrp_place.png`.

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
| detailed-route violations | 0 | 0 after the ECO's reroute (iteration 8; R09 had left 2 M3 shorts against VDD) | R11 (`make eco`) |
| setup, sign-off | >= 0 | +6.2 ps at SS in the functional mode (TT +128.2 ps, FF +191.0 ps); shift mode +2,048.1 ps at SS | R11 (`signoff run`, full) |
| hold, sign-off | >= 0 | +2.0 ps at FF in both modes; +13.3 ps at SS, +9.5 ps at TT | R11 |
| slew, sign-off | 320 ps | no pin over at SS, TT or FF (R10a: 138 at SS) | R11 |
| clock-pin slew at TT / port-register skew | 60 ps / 62.5 ps (xb_clk), 50 ps (core_clk) | 45.9 ps (worst register clock pin, none over) / 52.1 ps at SS (xb_clk), 44.1 ps (core_clk) | R11 |
| power on the workload (estimate) | -- | 134.5 mW, of it 94.0 mW the SRAMs' own | R11 |
| static IR drop (estimate) | 3% per rail | 2.44% (17.1 mV) | R11 |
| DRC | clean | 0 violations (the deck ran on 114 of the die's 570 windows; the SRAMs have no layout) | R11 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed; not applicable: frozen, antenna (no kit rules), rebuilt, levels, faults, record (first figures written to `runs/signoff.csv`) | R11 (`signoff run signoff/dimapur_ctx.toml -j 10 --record`) |
| LVS | clean | clean: the GDS's metal and vias traced to the cells' pins (the kit has no LVS deck, so no device was extracted; the SRAMs are black boxes taken as their LEF pins) | R11 |
| utilization, free core area | 51% at freeze | 51.01% floorplan | R07 (floorplan log) |
| utilization, placed | 50 to 60% (own check) | 52.5% | `make check-floorplan`, R07 placement |
| utilization per channel, placed | at most 65% | west 39.1%, centre 59.0%, east 55.6%, mid-height 45.4% | `make check-floorplan`, R07 placement |
| outline at freeze | about 1.5:1, long side east-west | die 299.052 x 182.520 um, 54,583.0 um2 (1.638) | floorplan log, commit 9457b3c; `make check-floorplan` |
| LRP fill in the frozen outline | about 55% | 53.85% floorplan; 55.1% placed, channels at most 62.2% | `make lrp-fit`, commit 5d0b000; `make place check-floorplan` on the LRP build, commit 5371c34 (R09) |
| LRP core_clk setup at SS, placed | -- | +118.4 ps, ideal clocks | LRP placement log, R09 |
| SLVT share | at most 28% of cells | 17.2% (13,587 of 79,031 cells) | `make check-vt` script on the R11 final database |
| scan shift, crossing-bus stages, final floorplan checks | pass | PASS (8 chains, 13,620 flops; 528 bits through 2 stages; both modes) | own scripts on the R11 final database |
| crossings, structure, equivalence, RTL match, gate-level runs, SDC, exceptions | pass | PASS | R11 (`signoff run`, full) |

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
| `make cts route eco final` | clock tree with scan regrouping, routing, the ECO on the routed database (threshold-voltage swaps for slew, setup and hold; registers moved off inner clock-tree nets; buffers for what swaps leave; cells moved off supply shorts; one reroute of every changed net; swaps again after it, last with the fast corner alone), fill, final database, GDS and timing views |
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

The base revision is signed off: `signoff run` ended SIGNOFF PASS on the final database of run R11 (flow of commit 2d883a6). The RTL is frozen (Specification, section 9): the
base at commit 1051fd7, with one later change for a sign-off report
(commit 016b3c4, a keep attribute that leaves the netlist's logic and the
floorplan unchanged), and the LRP revision at e34f8a1. The outline is frozen
in `flow/floorplan.tcl`.

Closed: the specification, the reference model, the RTL of both revisions,
the testbench (11 runs in each revision), coverage and mutants of both, the
constraints of both modes, the flow through placement with its CI check and
`signoff --early`, the clock tree with scan chains regrouped by tree leaf,
global routing without overflow, the crossing entries of the sign-off
configuration, and the base revision from the routed database to GDS
(run R11).

Run R11 took the routed database of R09 through the ECO stage, the final
database, GDS and timing views, the project's own checks and the full
`signoff run` in both modes at SS, TT and FF. The ECO works mostly by
threshold-voltage swaps, which change no wire: 319 swaps on the routed
database met setup (-35.1 to +5.6 ps at SS) and hold (-9.3 to +2.0 ps at
FF) and left 36 of 138 pins over the slew limit; eight registers that hung
on inner clock-tree nets moved to a leaf (four to a new leaf buffer beside
them); 47 buffers took the rest; the reroute of 103 nets ended with no
violation; and swap sessions on the rerouted database (the last with the
fast corner alone, as sign-off times hold) met hold again. The full `signoff run` then ended SIGNOFF PASS in 45 minutes on ten jobs: setup +6.2 ps at SS, hold +2.0 ps at FF in both modes, no slew or capacitance miss, no router violation, DRC and LVS clean, clock-pin slew at most 45.9 ps at TT and xb_clk port-register skew 52.1 ps at SS; its figures are recorded in `runs/signoff.csv`. Power and IR drop rest on the SRAMs' typical-only model and are estimates.

`signoff/pending` is empty: nothing is open under a sign-off check.

Also open, with no sign-off row:

- a rebuild from a clean checkout (`make signoff`) has not been run on the
  flow of R11. The first swap session of the cached build ran before the
  slew guard of the hold passes was added to `flow/eco_swap.tcl`; a clean
  rebuild runs the committed script there and may choose other hold swaps,
  and its detailed routing and later swaps then differ too (runs record
  R11);
- the outline's aspect is 1.64, near the top of the 1.35 to 1.65 band of
  the project's check, because the mid-height channel is held at 12 um;
- the LRP revision is placed in the frozen outline (R09, every
  floorplan check passes) but has no clock tree, routes or ECO yet;
- the ungated register tree and the gated subtrees are balanced coarsely
  (221 ps of skew at SS), which costs about 7,500 hold buffers (R07); the
  ECO sped up eight clock cells of the gated clock
  `u_latent_update/mean_clk[2]`, whose leaves take a slow edge from a
  repair buffer placed 30 to 70 um from them (R11);
- `lat_ready` and `sci_ready` still feed logic directly rather than a
  register at the pin; their port paths meet setup at SS by threshold
  swaps (R11), with little margin.

Installed Verilator 5.046 builds immediate assertions by default, so the
sign-off bench already checks the RTL assertions; `make check-assert` builds
the bench with `--assert` explicitly.

CI (`.ci/run`, which runs `make test`) passed on a clean clone of commit
7b013fb with HOME set to an empty folder, in 2,323 s on this machine while
a sign-off run shared it (1,588 s on an idle machine for commit b21564d).

The figures above come from the runs named in each row, on the RTL of
commit 016b3c4 (the rtl check) or earlier commits named in the row, and the
runs R07, R08, R09 (flow of commit 5371c34), R10 (flow of commit e4eca6d
for the dirty pass R10a) and R11 (flow of commit 2d883a6).
