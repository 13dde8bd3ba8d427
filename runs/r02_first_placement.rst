=====================================
R02 First placement at 1.0 GHz
=====================================

Run: ``make place`` on commit 352267b (RTL of commit 54381ac), eight
threads, about 27 minutes from synthesis to the timing report. Timing is at
SS with ideal clocks, the 5% OCV derates, the 10% SRAM derate, scan flops and
the uncertainties of the limits.

The floorplan script sized the outline by the 51% rule from 9,863 um2 of
cells with scan flops. At a strict 1.5:1 the larger cell area made the
mid-height gap 21 um, and the density picture showed that gap 20 to 40% full
while the centre and east channels ran at 80 to 90%. The gap is therefore
capped at 12.4 um and the rest goes into the channels, which gives an aspect
of 1.63.

The figures of the run are listed below.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
die                             296.784 x 182.520 um
core                            294.624 x 180.360 um
channels west, centre, east     11.99, 54.76, 28.38 um
utilization, free core area     51.0% at the floorplan, 52.6% placed
SLVT share                      18.5% of cells placed
core_clk WNS / TNS              -142.2 ps / -2,284.8 ps, 63 endpoints
xb_clk WNS                      +184.8 ps
reg_clk WNS                     +429.1 ps
floorplan check                 CHECK PASS in func and shift
==============================  ===========================================

The worst paths were:

.. code-block:: text

   u_hyper_load/read_buffer -> u_operand_fetch/hp_word[*]        -142 ps, 7 endpoints
   u_weight_load/write_enable -> wd_in of banks 0, 1 and 2       -115 ps, 48 endpoints
   u_mac_array/group_activation -> lane product_q                 -33 ps, 8 endpoints

Diagnosis: one select flop drives the 2:1 mux of both hyperprior read words
into the 256-bit serializer, and the placer pulls the serializer toward the
array, so the SRAM read data crosses five wire buffers. The shared weight
write word's select fans out to 47 loads and then drives two banks through
one net. The lane multiply is marginal in one cycle. The miss is beyond the 5%
bound (-50 ps), so the RTL registers the hyperprior read word at the west
channel edge and the write word next to the banks before the flow goes on.

Three flow faults were found and fixed in this run: ``scan_en`` was left
unbuffered because the functional mode holds it at 0 (62 ns slew on 13,045
loads), 57 port buffers landed over macros until ``buffer_ports`` was moved
ahead of the final global placement, and repair buffers lacked supply
connections until ``global_connect`` followed repair. The scan chains were not
stitched in this run.
