=====================================================================
R20 Interface figures checked against the RTL
=====================================================================

Run of 2026-12-29 on the RTL of commit 6d5ffe5, before the corrections
of the Interface Specification (sections 2, 3, 4 and 6) and of the
Specification (section 3.2) were committed. The RTL was not changed.

Three statements of the Interface Specification did not describe the
block, and several figures that a host needs to tell a wait from a hang
were not given:

- ``hp_ready`` and ``wl_ready`` are low in every other cycle before the
  last beat of a buffer or a set while no beat is offered, since the room
  test of ``ctx_hyper_load`` and ``ctx_weight_load`` counts the beat that
  may transfer whenever ready is high;
- ``reg_ack`` can still rise at the first or second ``reg_clk`` edge after
  ``reg_rst_n`` falls, since the port reset comes from a two-flop
  synchronizer and acts from the third edge;
- ``STATUS.PASS`` was said to stay 1 until the tile ends at base, while
  the walker's index is cleared when the next slice starts.

Method
======

Both bench builds were compiled as ``tb/bench.mk`` compiles them, with one
scratch monitor bound into ``dimapur_ctx`` in addition. The monitor is not
part of the repository. It counted the cycles from each tile start to the
first high ``sci_valid``, the index beats of a pass that transfer after
``PASS`` or ``LRP_PASS`` rises, and the ``reg_clk`` edges from the first
edge that samples ``reg_req`` high to the first edge that samples
``reg_ack`` high, for accesses with no reset while they were open. Eight
runs of each revision passed: ``workload``, ``registers``,
``backpressure``, ``ready_toggle``, ``collisions``, ``extremes``,
``reset_core`` and ``reset_reg``.

.. code-block:: text

   R20, both revisions, 8 bench runs each
   tile start to first high sci_valid        188 cycles in every tile (11 tiles a revision)
   anchor-pass index beats, besides the      1 to 3
     last, that transfer after PASS rises
   non-anchor index beats, besides the       1 (LRP revision)
     last, that transfer after LRP_PASS rises
   reg_clk edges from the rise of reg_req    5 in every run but reset_reg, 5 to 7 in
     to the rise of reg_ack                  reset_reg

In ``reset_reg`` the 23 accesses of 6 and 7 edges had their request raised
32.5 to 37.5 ns before the last rise of ``reg_rst_n``, so a port reset fell
within them, which the monitor's filter was meant to exclude. They were not
analysed further. Counted from the end of that reset, as the Interface
Specification counts, they took fewer edges.

The other figures were derived from the RTL:

- The walker's token queue holds 7 tokens and the issue register one, and a
  position of an anchor pass makes at least three tokens. When ``PASS``
  rises, at most three scale phases are queued and one index beat may wait
  in the scale-index register, so at most 4 index beats besides the last
  transfer after the rise. The documents give the bound of 8.
- ``WSET_OK`` is set at the second edge after the last weight beat
  transfers, ``LOAD_OPEN`` and ``HP_FULL`` change at the first, and
  ``BUSY`` falls at the first edge after the cycle in which the tile ends,
  so each field reads its new value by the third cycle.
- A register access whose request is launched is always executed, because
  the request stays high for at least one ``reg_clk`` cycle, five
  ``core_clk`` cycles. The last launch after a fall of ``reg_rst_n`` is at
  the second ``reg_clk`` edge, and the core executes it at the fourth
  ``core_clk`` edge after the request rises, or at the fifth when the
  request met the first edge in its setup window and the synchronizer
  resolved a cycle late. Either way it is executed within about 4 ns of the
  launch. That is about 0.5 ns before the third ``reg_clk`` edge at the
  pin, counting the register clock's insertion delay of about 0.4 ns at
  SS. A reset of the minimum length rises no
  earlier than that edge.
- ``reg_ack`` rises at the fifth to seventh ``reg_clk`` edge after
  ``reg_req`` rises, counting a synchronizer stage that resolves a cycle
  late on each crossing, which lies inside the 10 cycles given.
- The base revision's slice ends in the cycle of its last store pulse,
  whose plane write is at the edge that ends it. In the LRP revision the
  last-store flag is registered beside the plane write of the last
  corrected latent.

Not checked
===========

- The alternating ``hp_ready`` and ``wl_ready`` and the field latencies of
  ``STATUS`` were read from the RTL and not counted by the monitor.
- The simulation has no metastability, so the late resolution of a
  synchronizer stage enters the figures above only by reasoning.
- No run stopped ``reg_clk`` or ``xb_clk``. That the block carries on when
  they stop outside a reset was read from the RTL.
- The monitor and the runs are not repeatable from the repository, since
  the monitor was not committed.
