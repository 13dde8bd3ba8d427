# Dimapur-CTX

Dimapur-CTX is the latent context decoder of a camera SoC's learned image
codec. For every position of a 16 x 16 tile of 128 INT8 channels, decoded as
four slices of 32 channels in an anchor and a non-anchor pass, a 32-lane INT8
multiply-accumulate array runs a two-layer 1x1 network over the hyperprior and
the earlier slices and gives 32 means and 32 scale indices. The symbols
returned by the entropy decoder are added to the means, stored in twelve
256 x 256 SRAMs and sent out. The block is one flat ASAP7 macro at 1.0 GHz
(SS, 0.63 V, 100 C). This repository builds the base revision. The LRP
revision (latent residual prediction, define `CTX_LRP`) is specified and
modelled but its RTL unit is not written yet.

![Placed base revision: six SRAM columns, logic in the west, centre and east channels and the mid-height channel](doc/images/dimapur_ctx_place.png)

The picture is the placed design of run R02 (commit 352267b), before the
RTL timing fix.

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| longest slice, `bench_slice_cycles` | 60,000 cycles | 56,466 (table 56,320) | `signoff --only bench`, commit e8420aa |
| bench, coverage, mutants | pass | PASS; 99.8% lines and branches; 29/30 and 19/20 | `signoff --only bench,coverage,mutants`, commit e8420aa |
| cells at synthesis | 47,000 planned | 65,950 (planned size corrected to 66,000) | R01 |
| core_clk setup at SS, placed | WNS >= -50 ps before the tree | +16.7 ps, ideal clocks, chains stitched | R06 (commit e8420aa) |
| core_clk setup at SS, after the tree | >= 0 | +2.9 ps, on the RTL before the fix of R06 | R05 |
| xb_clk / reg_clk setup at SS, after the tree | >= 0 | +134.5 ps / +2,085.7 ps | R05 |
| hold at FF, after the tree | >= 0 | -2.2 ps, 9 endpoints (SS: +5.0 ps) | R05 |
| utilization, free core area | 51% at freeze | 51.0% floorplan, 52.6% placed | R02 |
| outline | about 1.5:1, long side east-west | 296.8 x 182.5 um die (1.63) | R02 |
| SLVT share | at most 28% of cells | 18.5% placed | R02 |
| static IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

## Build and test

The project needs these installed tools: OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`, with its ASAP7 platform), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off. `build/` holds every result and is rebuilt
by `make` from the committed files.

| Command | What it does |
|---|---|
| `make test` | the test command of CI: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state run, synthesis through placement with the floorplan check, and `signoff run --early` |
| `make bench` | the testbench on the RTL, every run |
| `make synth floorplan place` | the flow stages, each rerun only when its inputs' content changes |
| `make cts route final` | clock tree, routing, fill, final database and GDS |
| `make signoff` | every stage to GDS, the full sign-off run and the project's own checks |

## Status

Nothing is signed off. Closed: the specification, the reference model, the
base RTL, the testbench (11 runs, all passing), coverage and mutants (two
survivors that no test can reach, recorded in R03), the constraints of both
modes, the flow through placement with scan chains and its CI check, and
`signoff --early`. Open:

- the clock tree (R05, +2.9 ps at SS, 9 hold endpoints at FF) was built on
  the RTL before the timing fix of R06 and has not been rerun;
- routing, GDS and the full sign-off run have not yet run through on the
  design, so every layout, deck and final-netlist check stands in
  `signoff/pending`;
- the crossing entries of the sign-off configuration are not written;
- `lat_ready` and `sci_ready` feed logic directly instead of a register at
  the pin, and the worst placed path (+16.7 ps, R06) runs from `lat_ready`;
  a registered-ready handshake is still to be designed;
- the RTL assertions are not enabled in the bench build, and were run once
  with `--assert` outside the project's make targets;
- the LRP revision's RTL (`ctx_lrp`) is not written;
- the outline is not frozen, and its aspect is 1.63 rather than 1.5, because
  the mid-height channel is capped at 12.4 um;
- the utilization check does not yet report each channel separately.

CI takes about 45 minutes (R04), over the 20 minutes aimed at; global
placement is most of it.
