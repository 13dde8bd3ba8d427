====================================
Dimapur-CTX integration notes
====================================

1. Block
========

Dimapur-CTX is delivered as one hard macro whose cell and top module are
``dimapur_ctx``. It comes in two revisions, base and LRP, which share the
outline, the pins, the macro placement and the power grid, so either can be
placed at the same spot of the SoC floorplan. ``make check-outline`` compares
the final databases of the two revisions: the die and core boxes and the
rows, every pin's direction, layer and shape, every macro's master, location,
orientation and halo, and the supply straps on M5, M8 and M9. It fails on any
difference. The ports, handshakes and registers are given in the Interface
Specification.

2. Outline and pins
===================

The pins stand on the die edges, west and east on M6 and north and south on
M5, each interface on the edge that the data flow gives it. Signal routing
inside the block uses M1 to M7, and M8 and M9 carry the power mesh. The
supply pins are the M9 straps.

The outline has an aspect of 1.47 and a die of 54,994.1 um2, under the
limit of 55,000 um2. The tables of this section are generated from a
database by ``make doc-outline RUN=name``, and are written again whenever
the outline or the pins change.

.. include:: integration_outline.inc

3. Clocks and port budgets
==========================

3.1 Clocks
----------

The three clocks are asynchronous to each other, and data crosses only
between ``core_clk`` and ``reg_clk``, inside the block. The insertion delay is
the latency from the clock pin to the registers and SRAM clock pins, as the
timing models give it (minimum and maximum clock tree path, rising edge). The
top balances its clock tree to the block's pins with these figures. They come
from the models written from the final database of run R11.

============  =======  ========  ===========  =============  =============  =============
Clock         Pin      Period    Uncertainty  Insertion SS   Insertion TT   Insertion FF
                                 setup/hold   (ps)           (ps)           (ps)
============  =======  ========  ===========  =============  =============  =============
``core_clk``  clk      1.000 ns  30 / 10 ps   345 to 494     271 to 402     227 to 355
``xb_clk``    xb_clk   1.250 ns  40 / 10 ps   246 to 337     192 to 274     161 to 238
``reg_clk``   reg_clk  5.000 ns  150 / 10 ps  412 to 423     308 to 317     250 to 258
============  =======  ========  ===========  =============  =============  =============

In the shift mode the tester drives the three clock pins in phase as one
10 ns clock, with 150 ps of setup and 10 ps of hold uncertainty. Setup is met
at SS (0.63 V, 100 C) and hold at SS and FF.

3.2 Port budgets
----------------

Every port is registered next to its pin. The budget is the share of the
cycle that belongs to the top: the latest input arrival, or the longest
output path outside the block, counted from the mean clock arrival at the
block's port registers. The block was signed off with a BUFx4_ASAP7_75t_R
driving every input and 5 fF on every port. The budgets are given below by
interface.

=====================  =====================================  ========  ==========  ==========
Interface              Ports                                  Clock     Functional  Shift
=====================  =====================================  ========  ==========  ==========
hyperprior in          ``hp_*``                               core_clk  450 ps      4.0 ns
weight load            ``wl_*``                               core_clk  500 ps      4.0 ns
scale indices out      ``sci_*``                              core_clk  400 ps      4.0 ns
symbols in             ``sym_*``                              core_clk  400 ps      4.0 ns
latents out            ``lat_*``                              core_clk  550 ps      4.0 ns
crossing bus           ``xb_in``, ``xb_out``                  xb_clk    625 ps      4.0 ns
register port          ``reg_*`` except ``reg_clk``           reg_clk   2.5 ns      4.0 ns
core reset             ``rst_n``                              core_clk  500 ps      4.0 ns
scan chains 0 to 5     ``scan_in[5:0]``, ``scan_out[5:0]``    core_clk  500 ps      4.0 ns
scan chain 6           ``scan_in[6]``, ``scan_out[6]``        xb_clk    625 ps      4.0 ns
scan chain 7           ``scan_in[7]``, ``scan_out[7]``        reg_clk   2.5 ns      4.0 ns
scan enable            ``scan_en``                            core_clk  held at 0   4.0 ns
=====================  =====================================  ========  ==========  ==========

``xb_out`` is ``xb_in`` delayed by exactly two ``xb_clk`` register stages,
which the top counts in the latency of the crossing bus. ``rst_n`` and
``reg_rst_n`` pass synchronizers inside the block, and their budgets only keep
the paths timed.

4. Resets
=========

``rst_n`` resets the core domain and ``reg_rst_n`` the register port side.
Each passes a two-flop synchronizer in its own domain, so either can be
asserted at any time. The minimum low times below are derived in the
Interface Specification, section 6.3.

=============  ===================================
Reset          Minimum low time
=============  ===================================
``rst_n``      8 ``reg_clk`` cycles (40 ns)
``reg_rst_n``  3 ``reg_clk`` cycles (15 ns)
=============  ===================================

Both resets may be applied together, in any order. The clocks that must run
during a reset, and those that may stop, are given in the Interface
Specification, sections 6.1 and 6.3.

5. Scan
=======

Scan is full, with eight chains that never mix clocks. In the ``func`` mode
``scan_en`` must be held at 0. In the ``shift`` mode ``scan_en`` is 1 and the
three clock pins are driven in phase at 100 MHz. Every scan flip-flop drives
the chain from its inverted output, so a chain of odd length inverts its
data. The chain lengths below are those of the scan report of run R11
(``scan_chains_cts.txt`` of the build).

======  ============  ===============  ================  ======  ============
Chain   Clock         Input            Output            Length  Data out
======  ============  ===============  ================  ======  ============
0 to 5  ``core_clk``  ``scan_in[n]``   ``scan_out[n]``   2,073   inverted
6       ``xb_clk``    ``scan_in[6]``   ``scan_out[6]``   1,056   not inverted
7       ``reg_clk``   ``scan_in[7]``   ``scan_out[7]``   126     not inverted
======  ============  ===============  ================  ======  ============

6. Supply and IR drop
=====================

``VDD`` and ``VSS`` are the M9 straps listed in section 2, at 0.7 V nominal.
The static drop inside the block was analysed with the grid fed at every M9
strap and 5 mW for each of the twelve SRAMs, against a limit of 3% of the
supply on each rail. Run R11 gave 2.44% (17.1 mV), an estimate, because the
SRAM power is assumed and their model is typical-only. The top must feed
every strap, and its own drop up to the straps adds to the block's, so the
SoC's drop budget is shared between the two levels. The power on the bench's
workload was 134.5 mW in run R11, of which 94.0 mW is the SRAMs' own, also an
estimate.

7. Hand-off views
=================

``make views`` writes the views of one revision under ``build/NAME/views/``,
where NAME is ``dimapur_ctx`` for the base revision and ``dimapur_ctx_lrp``
for the LRP revision (``make views BUILD_DIR=build/dimapur_ctx_lrp``).
``SHA256SUMS`` lists the files with their checksums. Each timing model and
each mode's SDC is written in an OpenROAD session of its own. The views are
listed in the following table.

=======================  ====================================================  ====================================
File                     Made by                                               Serves
=======================  ====================================================  ====================================
``NAME.gds``             the final DEF streamed by KLayout with the cells'     the top's GDS merge, DRC and LVS
                         layouts
``NAME.lef``             ``write_abstract_lef -bloat_occupied_layers``: the    floorplan and routing of the top
                         pins, and one obstruction over the whole block on
                         each layer in use (M1 to M9)
``NAME_CORNER.lib``      ``write_timing_model`` on the final database and its  timing of the top at SS, TT and FF
                         SPEF, one corner a session, under the functional SDC
                         without its ``set_driving_cell`` lines (CORNER is
                         ``ss``, ``tt`` or ``ff``)
``NAME.v``               the final netlist without fill and tap cells          flat timing and equivalence
``NAME.spef``            one OpenRCX extraction of the final database          flat timing at every corner
``NAME_MODE.sdc``        each mode's committed SDC, read on the final          flat timing and the port budgets
                         database and its SPEF at SS and written out again
                         (MODE is ``func`` or ``shift``)
=======================  ====================================================  ====================================

The views have the following limits.

* The GDS holds the twelve SRAMs as empty cells, since ``fakeram7_256x256``
  has no layout. The top must merge their layout.
* The LEF leaves no track free over the block, and the top reaches the
  supply only at the M9 pins. It carries no antenna figures.
* The timing models cover the functional mode only. The shift mode is timed
  flat with the netlist, the SPEF and ``NAME_shift.sdc``. Each input has one
  setup and one hold value, taken at an ideal input edge, and each output a
  table over its load. The models carry the clock tree's latency and no
  derate, so the top's own derates apply to them once. The SRAMs have a
  typical-only model in all three corners, and every figure that rests on it
  is an estimate. No port path passes an SRAM, since every port is
  registered next to its pin.
* The driving cell is left out of the models because ``write_timing_model``
  counts the clock port's driver into every arc, which hides hold at the top.
  On the database of run R11 it added about 10 ps at FF to the clock tree
  path and to every clock-to-output arc.
* Extraction has one rule set for the kit, so the one SPEF serves SS, TT and
  FF. Via resistance comes from the platform's estimates, set by
  ``flow/rc.tcl``.
* The mode SDCs give times in ps and capacitance in fF. Their port delays
  refer to the register that sign-off chooses at SS as nearest the mean clock
  arrival, and name it by its instance pin. For flat timing these names take
  the block's instance path at the top.

8. Duties of the top
====================

The top must do the following.

* Reset the entropy decoder with the block. On every core reset it discards
  every index and symbol that it holds and lowers ``sym_valid`` before the
  next index beat (Interface Specification, section 6.1). Symbols carry no
  tag, so a symbol kept across the reset would be paired with the first new
  position.
* Reload the weights after every core reset. The reset clears
  ``STATUS.WSET_OK`` but not the SRAMs, so the host opens a load with
  ``CTRL.LOAD``, sends a full weight set (1,088 words at base, 1,344 with
  LRP) and a new hyperprior, and starts the next tile only then (Interface
  Specification, sections 2.3 and 6.1).
* Keep the clocks running through each reset as the Interface
  Specification, sections 6.1 and 6.3, requires, and hold each reset low for
  at least its minimum time (section 4).
* Count exactly two ``xb_clk`` register stages on the crossing bus.
* Hold ``scan_en`` at 0 in the functional mode, and drive the three clock
  pins in phase in the shift mode.
* Balance its clock tree to the block's insertion delay and meet the port
  budgets of section 3.
* Feed every M9 strap of ``VDD`` and ``VSS`` within the share of the drop
  budget that the block leaves (section 6).
* Merge the SRAM layouts into the GDS.
