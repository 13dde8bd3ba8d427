===================================
R01 First synthesis at full size
===================================

Run: ``make synth`` on commit 54381ac (base revision, LANES = 32), ORFS
synthesis at the slow corner with LVT, RVT and SLVT cells, an empty adder
map and ``-noabc``, hierarchy kept.

The synthesized netlist holds 65,950 cells, 12 of them SRAMs, with 13,045
flip-flops and 90 clock gates. Its cell area outside the SRAMs is 8,419 um2,
and 9,863 um2 once every flip-flop is replaced by its scan twin at the
floorplan stage. The report lines are:

.. code-block:: text

   65950    41935 cells
   Chip area for top module '\dimapur_ctx': 41935.000080
     of which used for sequential elements: 3803.922000 (9.07%)

The count against the plan is shown in the table below.

==========================  ============  ==============
Figure                      Plan          First synthesis
==========================  ============  ==============
cells, SRAMs included       47,000        65,950
cell area, no scan          6,500 um2     8,419 um2
MAC lanes                   --            18,400 cells
==========================  ============  ==============

The count is 40% over the plan. Most of the excess is registers that the
pipeline needs at 1.0 GHz: the weight word is registered in the bank channel,
in the centre and in every lane, the latent update holds the symbol and mean
words of the positions in flight, and the crossing bus holds 1,056 flops. The
array stays at 32 lanes (design review R2), so the planned size is corrected
in the specification instead. The size check's limit (1.5 times the locked
94,000 cells) is not at risk.
