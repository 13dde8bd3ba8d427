=======================================
R04 CI command on a clean clone
=======================================

Run: ``bash .ci/run`` in a fresh clone of commit b44b0b2 with an empty build
folder and HOME, eight threads for the flow. It took about 45 minutes and
exited 0.

This was the first placement with the scan chains stitched after global
placement. The figures are listed below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
model tests                        63 passed
function checks                    design, bench, coverage, mutants PASS
four-state run                     XSTATE PASS, control outputs known
core_clk WNS / TNS at SS, placed   -147.5 ps / -2,703.2 ps, 78 endpoints
xb_clk, reg_clk WNS                +177.5 ps, +429.1 ps
utilization, free core area        52.6%
floorplan check                    CHECK PASS, func and shift
signoff --early                    placement (taps), exceptions, constrained,
                                   sdc PASS; 73,923 timed endpoints
chains                             six core chains of 1,977 or 1,978 flops,
                                   xb 1,056, reg 126; every link inverts
=================================  ==========================================

Stitching moved core_clk from -142.2 to -147.5 ps and added 15 failing
endpoints. The stitched scan nets add wiring in the dense centre channel,
which the placer had not seen before. The worst paths are
those of R02. The lock check reads N/A in a clone with no locked limits beside
it; CI has them.
