============================================
Dimapur-CTX interface specification
============================================

1. Ports
========

The block has the ports below. Every port is registered next to its pin. Input
and output delays count from the mean clock arrival at the port registers.

================  ====  =====  ========  ========  ========================================
Port              Dir   Width  Clock     Budget    Function
================  ====  =====  ========  ========  ========================================
``clk``           in    1      --        --        core clock, 1.0 GHz
``rst_n``         in    1      core_clk  --        core reset, active low
``hp_valid``      in    1      core_clk  450 ps    hyperprior beat valid
``hp_ready``      out   1      core_clk  450 ps    hyperprior beat accepted
``hp_data``       in    256    core_clk  450 ps    one position's 32 hyperprior values
``wl_valid``      in    1      core_clk  500 ps    weight beat valid
``wl_ready``      out   1      core_clk  500 ps    weight beat accepted
``wl_data``       in    64     core_clk  500 ps    a quarter weight word
``sci_valid``     out   1      core_clk  400 ps    scale indices valid
``sci_ready``     in    1      core_clk  400 ps    scale indices accepted
``sci_data``      out   192    core_clk  400 ps    32 scale indices of 6 bits
``sym_valid``     in    1      core_clk  400 ps    symbols valid
``sym_ready``     out   1      core_clk  400 ps    symbols accepted
``sym_data``      in    256    core_clk  400 ps    32 symbols
``lat_valid``     out   1      core_clk  550 ps    latents valid
``lat_ready``     in    1      core_clk  550 ps    latents accepted
``lat_data``      out   256    core_clk  550 ps    32 latents
``xb_clk``        in    1      --        --        crossing bus clock, 800 MHz
``xb_in``         in    528    xb_clk    625 ps    crossing bus from the west
``xb_out``        out   528    xb_clk    625 ps    crossing bus to the east
``reg_clk``       in    1      --        --        register port clock, 200 MHz
``reg_rst_n``     in    1      reg_clk   --        register port reset, active low
``reg_req``       in    1      reg_clk   2.5 ns    access request
``reg_we``        in    1      reg_clk   2.5 ns    write when high
``reg_addr``      in    8      reg_clk   2.5 ns    byte address
``reg_wdata``     in    32     reg_clk   2.5 ns    write data
``reg_rdata``     out   32     reg_clk   2.5 ns    read data
``reg_ack``       out   1      reg_clk   2.5 ns    access acknowledge
``scan_en``       in    1      --        --        scan shift enable
``scan_in``       in    8      --        --        scan chain inputs
``scan_out``      out   8      --        --        scan chain outputs
================  ====  =====  ========  ========  ========================================

Vectors carry channel or lane ``c`` of a beat in bits ``8 c + 7`` to ``8 c``
(``6 c + 5`` to ``6 c`` on ``sci_data``), as two's complement values except
the unsigned scale indices.

2. Streaming ports
==================

2.1 Handshake
-------------

The hyperprior, weight, scale-index, symbol and latent ports use the same
valid/ready rule. A beat transfers in a cycle in which both signals are high
at the rising clock edge. A source that raises valid holds it and its data
unchanged until the beat transfers. A sink may raise and lower ready at any
time. Ready may wait for valid, and valid never waits for ready. Every port
may be held back for any number of cycles.

2.2 Hyperprior in
-----------------

A tile's hyperprior is 256 beats, one for each position in ascending ``p``.
The block has two hyperprior buffers. Beats fill the free buffer, and the
buffers are used in the order in which they were filled. ``hp_ready`` is high
while the buffer being filled has room. It is low while both buffers are full
or in use by a tile, so the hyperprior of tile ``n + 1`` can be loaded while
tile ``n`` runs and that of tile ``n + 2`` waits until tile ``n`` ends.

2.3 Weight load
---------------

A weight load is opened by writing 1 to ``CTRL.LOAD``. This clears
``STATUS.WSET_OK`` and the word counter at once. Beats are accepted while the
load is open and no tile is running, four beats to a word, beat ``k`` carrying
bits ``64 k + 63`` to ``64 k`` of the word. Words are taken in this order: bank
0 words 0 to 159, bank 1 words 0 to 191, bank 2 words 0 to 223, bank 3 words 0
to 255, bank 4 words 0 to 255 and, in the LRP revision, bank 5 words 0 to 255.
The load closes after the last word (1,088 words, or 1,344 with LRP), and
``STATUS.WSET_OK`` is set in the following cycle. The host writes
``CTRL.LOAD`` only while it sends no weight beat, because a beat in flight in
the cycle of the write is dropped. ``wl_ready`` is low whenever no load is open or
a tile is running.

2.4 Scale indices and symbols
-----------------------------

For every position in decode order (section 5 of this document) the block sends
one beat of 32 scale indices on ``sci`` and expects one beat of 32 symbols on
``sym`` in return, in the same order. Symbols carry no tag and are matched to
positions by order alone. The entropy decoder may accept up to 8 index beats
ahead of the symbols that it returns; the block sends no further index beat
while 8 positions wait for their symbols. ``sym_ready`` is high only while at
least one position waits for its symbols and, at base, the latents output
has room. In the LRP revision symbols are stored without being sent, so
``sym_ready`` does not depend on ``lat_ready``.

At base, with ``lat_ready`` high and no latent beat waiting, the latents of a
position are stored and presented on ``lat`` within 4 cycles after its symbol
beat transfers. The latents reach their plane in the second cycle and
``lat_valid`` rises in the third. ``sym_ready`` is low in the cycle after a
symbol beat transfers, so the block takes at most one symbol beat every two
cycles.

2.5 Latents out
---------------

At base the block sends one latent beat for every position, in decode order,
when the position's latents are stored. In the LRP revision it sends them,
corrected, during the LRP pass of each slice, in ascending ``p``. A tile gives
1,024 latent beats in both revisions. At base, while ``lat_ready`` is low the
block keeps storing latents until its output queue of 4 beats is full, and then
holds ``sym_ready`` low. In the LRP revision it holds at most 4 corrected
positions in flight, and the LRP pass waits while they are not taken.

2.6 Crossing bus
----------------

``xb_out`` is ``xb_in`` delayed by exactly two ``xb_clk`` cycles. The bus has
no handshake and no reset, and it does not interact with the rest of the block.

3. Decode order
===============

A tile starts when ``CTRL.RUN`` is 1, ``STATUS.WSET_OK`` is 1, no weight load is
open, the oldest filled hyperprior buffer is full and no tile is running. The
``SHIFT`` register is copied to its shadow at that moment. A tile decodes slice
0 to 3, each in an anchor pass and a non-anchor pass (Specification, section
2.1), which gives 1,024 index beats and 1,024 symbol beats. With LRP, each
slice's LRP pass follows its non-anchor pass. The tile ends when its last
latent beat has transferred, and the next tile can start in the following
cycle.

4. Registers
============

4.1 Access
----------

The register port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high.
The host then lowers ``reg_req``, and ``reg_ack`` falls. A new request starts
only after ``reg_ack`` has fallen. ``reg_addr`` bits 1 and 0 are ignored. An
access to an address not listed reads 0, writes nothing and is acknowledged.
An access is executed once, in the core domain, between the rise of
``reg_req`` and the rise of ``reg_ack``.

4.2 Register map
----------------

The registers are 32 bits wide. Reserved bits read 0 and ignore writes.

=======  ================  ======  ==================================================
Offset   Name              Access  Fields
=======  ================  ======  ==================================================
0x00     ``CTRL``          RW      bit 0 ``RUN``: tiles may start; bit 1 ``LOAD``:
                                   write 1 to open a weight load, reads 0
0x04     ``STATUS``        RO      bit 0 ``WSET_OK``; bit 1 ``LOAD_OPEN``; bit 2
                                   ``BUSY`` (tile running); bits 4:3 ``HP_FULL``
                                   (buffer 1, buffer 0); bits 9:8 ``SLICE``; bit 10
                                   ``PASS`` (1: non-anchor); bit 11 ``LRP_PASS``;
                                   bit 16 ``LRP`` (1 in the LRP revision)
0x08     ``SHIFT``         RW      bits 4:0 ``SHIFT_HIDDEN``; bits 12:8
                                   ``SHIFT_MEAN``; bits 20:16 ``SHIFT_SCALE``; bits
                                   28:24 ``SHIFT_LRP``
0x0C     ``WCOUNT``        RO      bits 10:0: words loaded since the load opened
0x10     ``TILES``         RO      tiles completed since the core reset
0x14     ``SLICE_LAST``    RO      bits 16:0: cycles of the last completed slice
0x18     ``SLICE_MAX``     RO      bits 16:0: the most cycles of any slice since the
                                   core reset
0x1C     ``ID``            RO      0x4354_5801 at base, 0x4354_5802 with LRP
=======  ================  ======  ==================================================

``STATUS.SLICE`` and ``STATUS.PASS`` read 0 while no tile runs. ``PASS``
turns to 1 when the operand fetch reaches the non-anchor pass, a few
positions ahead of the stores. ``WCOUNT`` counts words written to the banks.

Every register resets to 0 on a core reset, except ``ID``. ``SHIFT`` takes
effect at the next tile start; the running tile keeps the copy taken at its
start.

5. Conflicts and their outcome
==============================

Where two requests can meet on one address or resource, the outcome is fixed
as listed below, or the order is stated to be free.

=============================================  =================================================
Case                                           Outcome
=============================================  =================================================
``CTRL.LOAD`` written while a tile runs        ``WSET_OK`` clears at once. The running tile
                                               completes with the old weights. No beat is
                                               accepted until it ends, and no new tile starts
                                               until the new set is complete.
``CTRL.LOAD`` written while a load is open     The load restarts at bank 0 word 0.
weight load waiting at tile end, next          The load wins: the next tile waits for
hyperprior buffer full                         ``WSET_OK``, which the open load has cleared.
``SHIFT`` written while a tile runs            Takes effect at the next tile start.
``CTRL.RUN`` cleared while a tile runs         The tile completes; no new tile starts.
hyperprior beat while both buffers are         Not accepted (``hp_ready`` low) until the tile
full or in use                                 using the older buffer ends.
plane write against a fetch read of the        The write goes first; the read waits a cycle.
same plane in one cycle                        The array is not stalled.
neighbor or LRP read of a position whose       The read waits until the latents are stored.
symbols have not returned
scratch write against a weight read of the     The write waits for a cycle with no read.
same bank
register access against a core reset           See section 6.
=============================================  =================================================

6. Resets
=========

6.1 Core reset
--------------

A core reset (``rst_n`` low) clears the whole core domain. The tile in
progress is abandoned and its hyperprior, the other buffer's hyperprior, any
open weight load, ``STATUS.WSET_OK`` and every register are cleared. The SRAM
contents are not cleared, but the cleared flags make the weights and
hyperprior unusable, so the host loads a full weight set and a new hyperprior
after every core reset. ``rst_n`` is also synchronized into the core domain, so that the port
handshakes stop ahead of the internal reset. A beat can still transfer at
any ``core_clk`` edge up to and including the third after ``rst_n`` falls.
After that edge, and until the internal reset ends, ``hp_ready``,
``wl_ready`` and ``sym_ready`` are low and ``sci_valid`` and ``lat_valid`` are
low. A beat that transferred before is cleared by the reset.

The entropy decoder must be reset with the block: on every core reset it
discards every index and symbol that it holds and lowers ``sym_valid`` before
the next index beat. Symbols carry no tag, so a symbol kept across the reset
would be paired with the first new position.

The register port side sees the core reset through a two-flop synchronizer
on ``reg_clk``, so it sees a fall of ``rst_n`` within 3 ``reg_clk`` cycles.
From then until ``rst_n`` rises, ``reg_ack`` does not rise. The core's internal
reset starts only after the port side has seen ``rst_n`` low and stopped
acknowledging, so no access is acknowledged after the internal reset has
begun. An access acknowledged before that point was executed before the reset,
and the reset then clears what it wrote. An access that has no ``reg_ack`` when
the port side sees ``rst_n`` low is held, and executed once after the internal
core reset ends. ``reg_clk`` must run during a core reset.

6.2 Register port reset
-----------------------

A register port reset (``reg_rst_n`` low) clears the port side of the bridge.
The host raises ``reg_req`` only while ``reg_rst_n`` is high.
``reg_ack`` is low during the reset and until its synchronizer releases. An
access in flight when ``reg_rst_n`` falls is abandoned; it may have been
executed once or not at all, and the order is free. The core domain, the
decode and the crossing bus are not affected.

6.3 Minimum lengths
-------------------

Each reset must stay low for at least the time below, with its clocks running.

=============  ==========================  =====================================================
Reset          Minimum low time            Derivation
=============  ==========================  =====================================================
``rst_n``      8 ``reg_clk`` cycles        port side sees the fall: 3 ``reg_clk`` cycles; core
               (40 ns)                     sees that: 3 ``core_clk`` cycles; internal reset: 1
                                           cycle; cleared acknowledge reaches the port side: 3
                                           ``reg_clk`` cycles; 34 ns, rounded up
``reg_rst_n``  3 ``reg_clk`` cycles        two-flop synchronizer and one cycle of reset
               (15 ns)
=============  ==========================  =====================================================

Both resets may be applied together, in any order and from any state. After
either reset ends, a request in the first cycle is accepted: it waits for the
internal reset and is then executed once.

7. Scan
=======

In the ``shift`` mode ``scan_en`` is 1 and the three clock pins are driven in
phase. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 5
hold core registers, chain 6 the crossing bus registers and chain 7 the
register port registers. A chain inverts data at every scan flip-flop output,
and the chain order and lengths are given by the layout's scan report.
