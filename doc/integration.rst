====================================
Dimapur-CTX integration notes
====================================

1. Block
========

Dimapur-CTX is delivered as one hard macro with the top module
``dimapur_ctx``. The base and LRP revisions share the outline, the pins, the
macro placement and the power grid, so either can be placed at the same spot
of the SoC floorplan. The ports, handshakes and registers are given in the
Interface Specification.

2. Outline and pins
===================

The current outline (run R02, not yet frozen) is 296.784 x 182.520 um. The
pins are placed by edge as listed below, west and east on M6, north and south
on M5.

======  ====================================================================
Edge    Ports
======  ====================================================================
west    ``xb_clk``, ``xb_in``, ``hp_*``, ``wl_*``
east    ``xb_out``, ``lat_*``
north   ``sci_*`` over the centre, ``sym_*`` over the east of the block
south   ``reg_*``, ``clk``, ``rst_n``, ``scan_*``, over the centre channel
======  ====================================================================

Signal routing inside the block uses M1 to M7. M8 and M9 carry the power
mesh, and the supply pins are on M9.

3. Clocks and resets
====================

``clk``, ``xb_clk`` and ``reg_clk`` are asynchronous to each other. The top
must time the 528-bit crossing bus for exactly two register stages in this
block. In the shift mode the three clock pins must be driven in phase by one
10 ns test clock. ``reg_clk`` must run whenever ``rst_n`` is asserted, since
the core reset is completed through the register port's clock domain. The
minimum reset lengths are given in the Interface Specification, section 6.3.

4. System requirements
======================

The entropy decoder must be reset together with the block: on every core
reset it discards every index and symbol that it holds (Interface
Specification, section 6.1). After a core reset the host reloads a full
weight set and a new hyperprior before the next tile.

5. Hand-off views
=================

``make final`` writes the GDS, an abstract LEF, per-corner Liberty, the
netlist, SPEF and the SDC under ``build/dimapur_ctx/``. These views have not
yet been produced from a routed database of the current RTL, and the SRAM
timing behind them rests on a typical-only model, so any timing figure taken
from them is an estimate.
