====================================
R06 RTL fix of the worst placed paths
====================================

Run: ``make place`` with the RTL and flow of commit e8420aa, eight threads, after two earlier attempts.

Run R04 placed core_clk at -147.5 ps. Its worst paths are named in R02. Three
changes were made to the RTL, each at the cause of one path:

* each hyperprior buffer has its own 256-bit serializer beside its pins,
  loaded straight from its read data, so the buffer select no longer steers a
  256-bit mux spread over the column;
* the weight write word and its enable are registered next to the banks, so
  one select no longer fans out to 47 loads and two banks;
* every lane registers its own copy of the activation byte, so the multiply
  starts from a flop beside it.

A first attempt that moved the hyperprior mux without the per-buffer
serializers made placement worse (-511.8 ps, 148 endpoints, and xb_clk
-312.1 ps, from a denser west channel) and was discarded.

The figures before and after are compared below.

============================  ==============  ==============
Figure                        R04             R06
============================  ==============  ==============
core_clk WNS at SS, placed    -147.5 ps       +16.7 ps
core_clk TNS                  -2,703.2 ps     0
failing endpoints             78              0
xb_clk WNS                    +177.5 ps       +164.0 ps
reg_clk WNS                   +429.1 ps       +428.7 ps
cells at synthesis            65,950          66,361
longest slice                 56,471          56,466
============================  ==============  ==============

``signoff run --only lock,design,bench,coverage,mutants`` passed on the new
RTL: coverage 99.8% of lines and branches, mutants 29 of 30 and 19 of 20,
with the two survivors of R03. The clock tree of R05 was built on the RTL
before this fix and has not been rerun.
