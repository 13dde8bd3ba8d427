============================================
Dimapur-CTX interface specification
============================================

Dimapur-CTX takes in a hyperprior and a weight set, sends scale indices to the
entropy decoder, takes back its symbols and sends out the decoded latents.
These five streams are valid/ready ports on ``core_clk``. A host controls the
block through a request/acknowledge register port on ``reg_clk``, and a
528-bit bus on ``xb_clk`` passes through the block without meeting its logic.
The three clocks are asynchronous to each other. Both revisions have the same
ports and register map. Where the LRP revision differs, the text says so.

1. Ports
========

1.1 Budgets
-----------

Each output is driven by a register next to its pin, and each input reaches
registers next to its pin. The budget of a port is the input or output delay
that the SoC uses outside the block, counted from the mean clock arrival at
the port registers, with a minimum delay of 0. The block keeps the period
less the budget and the setup uncertainty (Specification, section 6.1) for
its part of the path. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` cell, and
each port carries a 5 fF load.

The part of each path left inside the block is derived in the table below.

=====================  ==========  ==============================
Interface              Clock       Left inside the block
=====================  ==========  ==============================
hyperprior in          core_clk    1,000 - 450 - 30 = 520 ps
weight load, rst_n     core_clk    1,000 - 500 - 30 = 470 ps
scale indices out      core_clk    1,000 - 400 - 30 = 570 ps
symbols in             core_clk    1,000 - 400 - 30 = 570 ps
latents out            core_clk    1,000 - 550 - 30 = 420 ps
crossing bus           xb_clk      1,250 - 625 - 40 = 585 ps
register port          reg_clk     5,000 - 2,500 - 150 = 2,350 ps
all ports, shift       all three   10,000 - 4,000 - 150 = 5,850 ps
=====================  ==========  ==============================

In the ``func`` mode the scan ports of chains 0 to 5 take the ``rst_n``
budget, chain 6 the crossing bus budget and chain 7 the register port budget.

1.2 Clocks, resets and test
---------------------------

The clock, reset and test pins are listed below.

=============  ===  =====  ========  ======  ===========================================
Signal         Dir  Width  Clock     Budget  Description
=============  ===  =====  ========  ======  ===========================================
``clk``        in   1      core_clk          core clock, 1.0 GHz
``rst_n``      in   1      core_clk  500 ps  core reset, active low (section 6.1)
``xb_clk``     in   1      xb_clk            crossing bus clock, 800 MHz
``reg_clk``    in   1      reg_clk           register port clock, 200 MHz
``reg_rst_n``  in   1      reg_clk   2.5 ns  register port reset, active low (section
                                             6.2)
``scan_en``    in   1      all               shift enable, held at 0 in the ``func`` mode
``scan_in``    in   8      by chain          chain inputs (section 7)
``scan_out``   out  8      by chain          chain outputs, tied low before scan
                                             insertion
=============  ===  =====  ========  ======  ===========================================

1.3 Hyperprior in
-----------------

The hyperprior port carries one position of 32 channels a beat, channel
``c`` in bits ``8 c + 7`` to ``8 c`` as a two's complement value.

============  ===  =====  ========  ======  =================================
Signal        Dir  Width  Clock     Budget  Description
============  ===  =====  ========  ======  =================================
``hp_valid``  in   1      core_clk  450 ps  beat valid
``hp_ready``  out  1      core_clk  450 ps  beat accepted
``hp_data``   in   256    core_clk  450 ps  32 hyperprior values of position
                                            ``p``
============  ===  =====  ========  ======  =================================

1.4 Weight load
---------------

The weight port carries a quarter of a 256-bit weight word a beat. Beat
``k`` of a word carries its bits ``64 k + 63`` to ``64 k``, and lane ``j`` of
the word holds its weight in bits ``8 j + 7`` to ``8 j``.

============  ===  =====  ========  ======  =================================
Signal        Dir  Width  Clock     Budget  Description
============  ===  =====  ========  ======  =================================
``wl_valid``  in   1      core_clk  500 ps  beat valid
``wl_ready``  out  1      core_clk  500 ps  beat accepted
``wl_data``   in   64     core_clk  500 ps  a quarter weight word
============  ===  =====  ========  ======  =================================

1.5 Scale indices out
---------------------

The scale-index port carries the 32 indices of one position a beat, lane
``c`` in bits ``6 c + 5`` to ``6 c`` as an unsigned value from 0 to 63.

=============  ===  =====  ========  ======  ================================
Signal         Dir  Width  Clock     Budget  Description
=============  ===  =====  ========  ======  ================================
``sci_valid``  out  1      core_clk  400 ps  beat valid
``sci_ready``  in   1      core_clk  400 ps  beat accepted
``sci_data``   out  192    core_clk  400 ps  32 scale indices of 6 bits
=============  ===  =====  ========  ======  ================================

1.6 Symbols in
--------------

The symbol port carries the 32 symbols of one position a beat, lane ``c`` in
bits ``8 c + 7`` to ``8 c`` as a two's complement value.

=============  ===  =====  ========  ======  ================================
Signal         Dir  Width  Clock     Budget  Description
=============  ===  =====  ========  ======  ================================
``sym_valid``  in   1      core_clk  400 ps  beat valid
``sym_ready``  out  1      core_clk  400 ps  beat accepted
``sym_data``   in   256    core_clk  400 ps  32 symbols
=============  ===  =====  ========  ======  ================================

1.7 Latents out
---------------

The latent port carries the 32 latents of one position a beat, lane ``c`` in
bits ``8 c + 7`` to ``8 c`` as a two's complement value.

=============  ===  =====  ========  ======  ================================
Signal         Dir  Width  Clock     Budget  Description
=============  ===  =====  ========  ======  ================================
``lat_valid``  out  1      core_clk  550 ps  beat valid
``lat_ready``  in   1      core_clk  550 ps  beat accepted
``lat_data``   out  256    core_clk  550 ps  32 latents
=============  ===  =====  ========  ======  ================================

1.8 Crossing bus
----------------

The crossing bus has data pins only.

==========  ===  =====  ======  ======  ======================================
Signal      Dir  Width  Clock   Budget  Description
==========  ===  =====  ======  ======  ======================================
``xb_in``   in   528    xb_clk  625 ps  bus from the west edge
``xb_out``  out  528    xb_clk  625 ps  bus to the east edge, two cycles later
==========  ===  =====  ======  ======  ======================================

1.9 Register port
-----------------

The register port is listed below, without its reset (section 1.2).

=============  ===  =====  =======  ======  =====================================
Signal         Dir  Width  Clock    Budget  Description
=============  ===  =====  =======  ======  =====================================
``reg_req``    in   1      reg_clk  2.5 ns  access request
``reg_we``     in   1      reg_clk  2.5 ns  1 for a write, 0 for a read
``reg_addr``   in   8      reg_clk  2.5 ns  byte address, bits 1 and 0 ignored
``reg_wdata``  in   32     reg_clk  2.5 ns  write data
``reg_rdata``  out  32     reg_clk  2.5 ns  read data
``reg_ack``    out  1      reg_clk  2.5 ns  access acknowledge
=============  ===  =====  =======  ======  =====================================

2. Streaming ports
==================

2.1 Handshake
-------------

The hyperprior, weight, scale-index, symbol and latent ports follow one
valid/ready rule. A beat transfers at a rising edge of ``core_clk`` at which
valid and ready are both high. A source that raises valid holds it high, and
holds its data unchanged, until the beat transfers. A sink may raise or lower
ready in any cycle and may wait for valid before raising it. A source does
not wait for ready before raising valid. Any port may be held back for any
number of cycles.

The block's valid and ready outputs come from registers and do not depend on
a valid or ready input of the same cycle. A core reset is the only
exception. It withdraws a beat that the block offers (section 6.4), and from
the fall of ``rst_n`` until the ports open again a source of the host may
lower valid or change its data.

2.2 Hyperprior in
-----------------

A tile's hyperprior is 256 beats, one for each position ``p`` in ascending
order. The block has two hyperprior buffers. They are filled alternately,
starting with buffer 0 after a core reset, and tiles use them in the order in
which they were filled. ``hp_ready`` is high while the buffer being filled
has room, so the hyperprior of tile ``n + 1`` can be loaded while tile ``n``
runs. Once 255 beats of a buffer have transferred, ``hp_ready`` is high in
every other cycle until the 256th beat transfers. When both buffers hold a
hyperprior that no finished tile has used, ``hp_ready`` stays low until a
tile that uses one of them ends, and is high again from the second cycle
after that tile ends. ``hp_ready`` is a register, so it stays low for two
cycles after the 256th beat of each buffer.

2.3 Weight load
---------------

A weight load is opened by writing 1 to ``CTRL.LOAD``. The write clears
``STATUS.WSET_OK`` and ``WCOUNT`` and restarts the load at its first word.
``wl_ready`` is high while a load is open and no tile runs, and four beats
make one word. Once all but the last beat of a set have transferred,
``wl_ready`` is high in every other cycle until the last beat transfers.
Words are taken in the order of the table below, which follows the weight
map of the Specification, section 2.5.

=======  ===========  ===========  ================
Order    Bank         Words        Revision
=======  ===========  ===========  ================
1        0            0 to 159     both
2        1            0 to 191     both
3        2            0 to 223     both
4        3            0 to 255     both
5        4            0 to 255     both
6        5            0 to 255     LRP only
=======  ===========  ===========  ================

A set is 1,088 words (4,352 beats) at base and 1,344 words (5,376 beats) in
the LRP revision. The load closes after its last word, and no beat beyond it
is accepted. ``STATUS.WSET_OK`` is set in the cycle after the last word is
written, and ``WCOUNT`` then reads the number of words in the set.

The host sends no weight beat from the rise of ``reg_req`` for a
``CTRL.LOAD`` write until ``reg_ack`` rises. A beat that arrives while the
write takes effect may be dropped or may be counted in either load.

2.4 Scale indices and symbols
-----------------------------

For each position, in decode order (section 3), the block sends one beat of
32 scale indices on ``sci`` and expects one beat of 32 symbols on ``sym`` in
return, in the same order. Symbols carry no tag and are matched to positions
by order alone. The entropy decoder may hold up to 8 positions, and the block
sends no further index beat while 8 positions wait for their symbols.

``sym_ready`` is high while at least one position waits for its symbols,
except in the cases below and those of section 2.6, and low otherwise. It is
low in the cycle after a symbol beat transfers, so the block takes at
most one symbol beat in two cycles. In the base revision ``sym_ready`` is
also held low while the latents output is full (section 2.5). In the LRP
revision it does not depend on ``lat_ready``.

Counting the edge at which a symbol beat transfers as edge 0, the position's
latents are written to their slice plane at edge 2 in both revisions. In the
base revision, when no earlier latent beat is waiting, ``lat_valid`` is high
with those latents from edge 2, so they are presented in the third cycle.
Both lie within the 4 cycles that the requirements allow. In the LRP revision
latents leave only in the LRP pass (section 2.5).

2.5 Latents out
---------------

In the base revision the block sends one latent beat for each position, in
decode order, as soon as the position's latents are stored. In the LRP
revision it sends them, corrected, during the LRP pass of each slice in
ascending ``p``. A tile gives 1,024 latent beats in both revisions.

In the base revision, while ``lat_ready`` is low the block keeps storing
latents until it holds 4 beats that have not been taken, and then holds
``sym_ready`` low. In the LRP revision at most 4 corrected positions are in
flight, and the LRP pass waits while 4 have not been taken. Latent
back-pressure then stalls the array but not the symbol port.

2.6 Output stages
-----------------

``lat_ready`` and ``sci_ready`` each reach one clock gate and one register
beside their own pins, each through one gate whose other inputs come from
registers. Beyond the registers that those clock gates drive, they reach no
counter, no queue pointer and no register of the pass sequencer. ``lat_data``
and ``sci_data`` are register outputs with no logic after them.

The loads of each ready input are listed below.

=============  ==============================  ==========================================
Input          Load                            Function
=============  ==============================  ==========================================
``lat_ready``  clock gate of ``lat_data``,     opens when ``lat_ready`` is high,
               ``lat_valid`` and the four      ``lat_valid`` is low or a port reset is
               head pointer copies             on; ``lat_data`` then takes the queue
                                               head
``lat_ready``  transfer flag                   set in the cycle after a latent beat
                                               transfers
``sci_ready``  clock gate of ``sci_valid``     opens when ``sci_ready`` is high,
                                               ``sci_valid`` is low or a port reset is
                                               on; ``sci_valid`` then rises only for a
                                               newly filled ``sci_data``
``sci_ready``  transfer flag                   set in the cycle after an index beat
                                               transfers
=============  ==============================  ==========================================

The rest of the block sees the transfers only through the two transfer flags,
one cycle late. The latents transfer flag releases the queue entry that the
output register took, decrements the latents count that holds back
``sym_ready`` at base, frees an LRP place of the sequencer in the LRP
revision, and, together with a flag registered beside it, tells the sequencer
that the tile's last latent beat has transferred. The index transfer flag
frees the scale-index register for the next scale phase and counts the
position as waiting for its symbols.

The entries behind each port are listed below.

==============  ================================  ====================================
Port            Entries                           Loaded
==============  ================================  ====================================
latents         output register and a queue of    queue: every word to be sent, one
                3 entries, 4 beats                cycle before its plane write;
                                                  output register: the queue head
scale indices   one register (``sci_data``)       filled in place, one index a lane,
                                                  and held until the beat transfers
==============  ================================  ====================================

The latents stage is the output register together with the queue head. A
word enters the queue at the edge at which it is registered for its plane
write, so a word that arrives while the output register and the queue
are empty is on the pins from the edge of its plane write. The output
register selects the head with four copies of a one-hot head pointer, one
for each 64-bit group of ``lat_data``. The copies are clocked with
``lat_data`` and step on each time it takes a beat, so each select register
drives 64 bits with no logic in between. The entry taken by the output
register is released in the next cycle, by the transfer flag or, if the
output register was empty, by a flag registered beside it. A word stored in
that cycle may take the released entry.

The scale-index port keeps its single register. ``sci_ready`` never reloads
it, because it is filled in place over the 32 lanes of a scale phase, and the
sequencer starts the next scale phase only after the transfer flag has freed
it.

Each ready path runs from the pin through its input buffer, one gate and the
buffer tree of its loads to a register input or a clock gate enable. After the
input delay and the 30 ps setup uncertainty, this path has 420 ps for
``lat_ready`` and 570 ps for ``sci_ready`` at SS.

With ``lat_ready`` held high, the output register reloads in every cycle, so
one latent beat transfers in every cycle for as long as the queue holds beats.
With ``sci_ready`` held high, an index beat transfers in the first cycle in
which ``sci_valid`` is high.

Because the counts behind the symbol port see each transfer one cycle late,
``sym_ready`` at base can stay low for one cycle more after a beat leaves a
full latents queue. When no other position waits for its symbols,
``sym_ready`` rises in the second cycle after the index beat transfers,
unless a full latents output holds it low at base (section 2.4). The 4-cycle
limits of section 2.4 are unchanged.

2.7 Crossing bus
----------------

``xb_out`` is ``xb_in`` delayed by exactly two ``xb_clk`` cycles. The bus has
no handshake and no reset, and it shares no logic with the rest of the block,
so neither reset affects it.

3. Tile start and decode order
==============================

A tile starts in the first cycle in which all of these hold:

* ``CTRL.RUN`` is 1 and ``STATUS.WSET_OK`` is 1
* no weight load is open
* the next hyperprior buffer in fill order holds a complete hyperprior,
  which it does from the second cycle after its 256th beat transfers
* no tile runs, or the running tile ends in that cycle

The ``SHIFT`` register is copied to its shadow at the start, and the tile
uses the copy. ``STATUS.BUSY`` is 1 from the cycle after the start, and
``sci_valid`` is first high, with the tile's first index beat, in the 188th
cycle after the cycle in which the tile starts.

A tile decodes slices 0 to 3, each as an anchor pass and then a non-anchor
pass, with the positions of a pass in ascending ``p`` (Specification, section
2.1). This gives 1,024 index beats and 1,024 symbol beats. In the LRP
revision each slice's non-anchor pass is followed by its LRP pass. The tile
ends in the cycle after its last latent beat transfers, and the next tile can
start in that cycle.

4. Registers
============

4.1 Access
----------

The register port uses a four-phase handshake on ``reg_clk``. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid and
holds all four until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, ``reg_ack`` falls at
the second ``reg_clk`` edge after it, and a new request starts only after
``reg_ack`` has fallen. ``reg_ack`` rises within 10 ``reg_clk`` cycles after
``reg_req`` rises, counted from the end of a register port reset or from the
resumption after a core reset (section 6.1) where that is later. The port
takes one access at a time, so two accesses cannot meet at one register.

An access is executed once, in the core domain, between the rise of
``reg_req`` and the rise of ``reg_ack``. A read returns the register as it
stood in one ``core_clk`` cycle. After a write, ``reg_rdata`` holds the value
that the register had before the write. An access to an address not listed
below reads 0, writes nothing and is acknowledged.

4.2 Register map
----------------

The registers are 32 bits wide. Each register returns to its reset value on
a core reset, and a register port reset leaves them unchanged.

======  ==============  ======  ============  ===================================
Offset  Name            Access  Reset         Contents
======  ==============  ======  ============  ===================================
0x00    ``CTRL``        RW      0x0000_0000   run and load control
0x04    ``STATUS``      RO      0x0000_0000   load and decode state, with bit 16
                                              set in the LRP revision
0x08    ``SHIFT``       RW      0x0000_0000   requantization shifts
0x0C    ``WCOUNT``      RO      0x0000_0000   words loaded since the load opened
0x10    ``TILES``       RO      0x0000_0000   tiles completed
0x14    ``SLICE_LAST``  RO      0x0000_0000   cycles of the last slice
0x18    ``SLICE_MAX``   RO      0x0000_0000   cycles of the longest slice
0x1C    ``ID``          RO      see 4.3       block and revision
======  ==============  ======  ============  ===================================

4.3 Fields
----------

The fields and the side effects of each access are listed below. Bits not
listed are reserved, read 0 and ignore writes.

==============  =====  ================  ======  ==============================================
Register        Bits   Field             Access  Description
==============  =====  ================  ======  ==============================================
``CTRL``        0      ``RUN``           RW      tiles may start while 1 (section 3)
``CTRL``        1      ``LOAD``          W1      writing 1 opens a weight load and clears
                                                 ``STATUS.WSET_OK`` and ``WCOUNT``. Writing
                                                 0 has no effect, and the bit reads 0.
``STATUS``      0      ``WSET_OK``       RO      a complete weight set has been written since
                                                 the last load opened
``STATUS``      1      ``LOAD_OPEN``     RO      a weight load is open
``STATUS``      2      ``BUSY``          RO      a tile runs
``STATUS``      3      ``HP_FULL[0]``    RO      buffer 0 holds a hyperprior that no finished
                                                 tile has used
``STATUS``      4      ``HP_FULL[1]``    RO      the same for buffer 1
``STATUS``      9:8    ``SLICE``         RO      slice of the running tile, 0 while idle
``STATUS``      10     ``PASS``          RO      1 in the non-anchor pass
``STATUS``      11     ``LRP_PASS``      RO      1 in the LRP pass (LRP revision)
``STATUS``      16     ``LRP``           RO      1 in the LRP revision
``SHIFT``       4:0    ``SHIFT_HIDDEN``  RW      shift of the hidden values
``SHIFT``       12:8   ``SHIFT_MEAN``    RW      shift of the means
``SHIFT``       20:16  ``SHIFT_SCALE``   RW      shift of the scale indices
``SHIFT``       28:24  ``SHIFT_LRP``     RW      shift of the LRP sums
``WCOUNT``      10:0   ``WCOUNT``        RO      words written to the banks since the load
                                                 opened
``TILES``       31:0   ``TILES``         RO      tiles completed since the core reset, modulo
                                                 2^32
``SLICE_LAST``  16:0   ``SLICE_LAST``    RO      cycles of the last completed slice,
                                                 saturating at 131,071
``SLICE_MAX``   16:0   ``SLICE_MAX``     RO      the most cycles of any slice since the core
                                                 reset, saturating at 131,071
``ID``          31:0   ``ID``            RO      0x4354_5801 at base, 0x4354_5802 in the LRP
                                                 revision
==============  =====  ================  ======  ==============================================

``WSET_OK``, ``LOAD_OPEN``, ``HP_FULL`` and ``BUSY`` change by the third
cycle after the beat that changes them transfers. ``STATUS.PASS`` turns to 1
when the sequencer starts fetching the operands of the non-anchor pass, at
most 8 index beats before the last index beat of the anchor pass, and to 0
when the next slice starts or the tile ends. In the LRP revision ``PASS``
turns to 0 and ``LRP_PASS`` to 1 when the sequencer starts fetching for the
LRP pass, at most 8 index beats before the last index beat of the non-anchor
pass, and ``LRP_PASS`` turns to 0 when the next slice starts or the tile
ends.

The four shifts are the values ``n`` of the rounding shift in the
Specification, section 2.2, from 0 to 31. A tile uses the values copied at
its start, so a write takes effect at the next tile start. The slice counts
are defined in the Specification, section 3.2.

5. Requests that meet
=====================

Where two requests can meet on one register, memory or port, the outcome is
fixed as given below, or the order is stated to be free. Cases that the
schedule rules out are listed too, with the assertion that guards them.
Resets are covered in section 6.

5.1 Register accesses and hardware updates
------------------------------------------

A register write is executed in one ``core_clk`` cycle, called cycle E
below, and ``CTRL.LOAD`` takes effect in cycle E + 1. The host cannot choose
cycle E, so where the outcome depends on it the order is free from the
host's side. The outcomes are listed below.

===============================================  ==============================================
Case                                             Outcome
===============================================  ==============================================
``SHIFT`` written in the cycle a tile starts     The tile uses the old value, and the new one
                                                 applies from the next tile start.
``SHIFT`` written while a tile runs              A read returns the new value at once. The
                                                 tile keeps its copy, and the new value
                                                 applies from the next tile start.
``CTRL.RUN`` cleared in the cycle a tile         The tile starts and completes. No later tile
starts                                           starts.
``CTRL.RUN`` cleared while a tile runs           The tile completes. No later tile starts.
``CTRL.LOAD`` written while a tile runs          ``WSET_OK`` and ``WCOUNT`` clear and the load
                                                 opens. The tile completes with the old
                                                 weights, beats wait until it ends, and the
                                                 next tile waits for the new set.
``CTRL.LOAD`` written when a tile can start      A tile that starts in cycle E or E + 1 runs
                                                 with the old set. If it starts in E + 1,
                                                 ``wl_ready`` is high in its first cycle, and a
                                                 beat taken then is kept as the first beat of
                                                 the new load. No bank is written before the
                                                 tile ends. One write of ``RUN`` and ``LOAD``
                                                 together while idle, with a complete set and
                                                 a full buffer, gives the E + 1 case.
``CTRL.LOAD`` written while a load is open       The load restarts at bank 0 word 0, and
                                                 ``WCOUNT`` at 0.
``CTRL.LOAD`` written as the last word of a      The new load wins, and ``WSET_OK`` stays 0.
load completes
Read of ``STATUS`` or a counter in the cycle     The read returns the value before the change.
it changes                                       All ``STATUS`` fields are sampled in the same
                                                 cycle.
Write to a read-only register                    Ignored. The access is acknowledged.
===============================================  ==============================================

5.2 Tiles, loads and streams
----------------------------

The outcomes at the tile boundary and at the streaming ports are listed
below.

===============================================  ==============================================
Case                                             Outcome
===============================================  ==============================================
Open weight load and waiting tile at a tile      The load goes first, since the ``CTRL.LOAD``
end                                              write cleared ``WSET_OK``. The tile starts
                                                 once the new set is complete.
Next hyperprior completed in the cycle the       The next tile starts in the cycle after the
running tile ends                                tile end instead of in it.
Hyperprior beat while both buffers are in use    Waits with ``hp_ready`` low until a tile that
                                                 uses one of them ends.
Hyperprior beat into the buffer a tile reads     Ruled out, since beats go only to a buffer
                                                 that no tile uses (``ctx_operand_fetch``).
Weight beat with no load open or while a tile    Waits with ``wl_ready`` low, apart from the
runs                                             E + 1 case of section 5.1.
Symbol beat while no position waits              Waits with ``sym_ready`` low until an index
                                                 beat has been sent.
Symbol beat in the cycle after a symbol beat     Waits one cycle.
Index beat while 8 positions wait                Not offered until a symbol beat transfers.
Latents held back, base revision                 Up to 4 beats are stored and held, then
                                                 ``sym_ready`` stays low.
Latents held back, LRP revision                  The LRP pass waits with 4 positions in
                                                 flight. Symbols are still taken and stored.
===============================================  ==============================================

5.3 Memories
------------

Requests inside the block meet on the single-port SRAMs. Their outcomes
decide what is seen at the ports and are listed below.

===============================================  ==============================================
Case                                             Outcome
===============================================  ==============================================
Symbol store and operand read of one slice       The store goes first, and the read waits for
plane in one cycle                               a cycle with no write to that plane. The
                                                 operand fetch keeps one word ahead, so the
                                                 array does not stall on it.
Symbol store and LRP store (LRP revision)        The symbol store goes first and the LRP store
                                                 waits a cycle, so the symbol is still stored
                                                 at edge 2 (section 2.4).
Neighbor or LRP read of a position whose         The read waits until the position's latents
symbols have not returned                        are stored.
Start-value read of plane 3 against a write or   The start-value read waits.
an operand read of plane 3
Scratch write and latent store on plane 3        Ruled out. Scratch is written in slice 1 and
                                                 plane 3 latents in slice 3
                                                 (``ctx_operand_fetch``).
Scratch word overwritten before it is read       Ruled out (``ctx_pass_sequencer``,
                                                 Specification, section 3.3).
Scratch write and weight read of one bank        Ruled out. Scratch is written during layer-2
                                                 steps, which read only bank 4
                                                 (``ctx_weight_fetch``).
Start-value read and weight read of one bank     Ruled out. Start values come from banks 0 to
                                                 2, and slice 3 reads banks 3 and 4
                                                 (``ctx_weight_fetch``).
Weight load write and any bank read              Ruled out. Loads write only while no tile
                                                 runs (``ctx_weight_fetch``).
===============================================  ==============================================

6. Resets
=========

6.1 Core reset
--------------

A core reset (``rst_n`` low) clears the core domain. The tile in progress is
abandoned, both hyperprior buffers are marked empty, a partly loaded
hyperprior is discarded, an open weight load is closed and all registers
return to their reset values. The SRAM contents are kept, but the cleared
flags make them unusable, so after a core reset the host loads a full weight
set and a new hyperprior before the next tile. A hyperprior load cut by the
reset starts again at its first beat.

The core sees ``rst_n`` by two paths. A two-flop synchronizer on
``core_clk`` closes the streaming ports, and a handshake through ``reg_clk``
starts the internal reset only after the register port has stopped
acknowledging. A beat can still transfer at any ``core_clk`` edge up to and
including the third after ``rst_n`` falls (the fourth if the fall lands in
the synchronizer's setup window). From the next edge until the internal
reset ends, ``hp_ready``, ``wl_ready``, ``sym_ready``, ``sci_valid`` and
``lat_valid`` are low, and a beat that transferred before is lost with the
rest of the core state. The ports open again in the cycle after the internal
reset ends, 13 to 20 ns after ``rst_n`` rises, or up to 25 ns when a
synchronizer stage resolves a cycle late.

The entropy decoder must be reset with the block. On each core reset it
discards all indices and symbols that it holds and lowers ``sym_valid`` before
the next index beat. Symbols carry no tag, so a symbol kept across the reset
would be paired with the first new position.

The port side of the register bridge sees ``rst_n`` low within 3 ``reg_clk``
cycles. From then until it sees the internal reset end, it starts
no access and raises no ``reg_ack``. The internal reset starts only after that
point, so no ``reg_ack`` rises inside it. ``reg_clk`` must run during either
reset and may stop at other times. ``xb_clk`` may stop at any time. The
outcome of an access depends on where it stands, as listed below.

===============================================  ==============================================
Access                                           Outcome
===============================================  ==============================================
``reg_ack`` rose before the port side saw        Executed before the reset, which clears what
``rst_n`` low                                    it wrote. ``reg_ack`` and ``reg_rdata`` stay
                                                 until ``reg_req`` falls.
``reg_ack`` not yet risen when the port side     Held, and executed once after the internal
saw ``rst_n`` low                                reset ends. If the core had already executed
                                                 it, the reset clears that effect. A read
                                                 returns the value after the reset.
``reg_req`` raised while the core is in reset    Held, and executed once after the internal
                                                 reset ends.
===============================================  ==============================================

The host tells the first two cases apart by the time of ``reg_ack``. An
acknowledge that rises after ``rst_n`` has risen belongs to an access
executed after the reset, and an earlier one to an access executed before
it. Register accesses resume at most 3 ``reg_clk`` cycles after the
streaming ports open.

6.2 Register port reset
-----------------------

A register port reset (``reg_rst_n`` low) clears the port side of the
bridge. ``reg_ack`` and ``reg_rdata`` are 0 from the third ``reg_clk`` edge
after ``reg_rst_n`` falls until the first access after the reset completes.
An access in flight when ``reg_rst_n`` falls is abandoned. Its ``reg_ack``
can still rise at the first or second ``reg_clk`` edge after the fall, and it
falls at the third. The access is executed once or not at all, and which of
the two is free. Outside a core reset, this is settled before ``reg_rst_n``
rises. The host lowers ``reg_req`` while ``reg_rst_n`` is low, because a
request still high after the reset is taken as a new access. The core domain,
its registers, the decode, the streaming ports and the crossing bus are not
affected.

6.3 Minimum lengths
-------------------

Each reset must stay low for at least its minimum, with ``core_clk`` and
``reg_clk`` running. The ``rst_n`` minimum covers the whole reset handshake
in its worst case, as derived below.

=========================================  ==========  ==============
Step                                       Clock       Worst case
=========================================  ==========  ==============
port side sees ``rst_n`` low               reg_clk     3 cycles, 15 ns
reset request registered                   reg_clk     1 cycle, 5 ns
core side sees the request                 core_clk    3 cycles, 3 ns
internal reset registered                  core_clk    1 cycle, 1 ns
port side sees the internal reset          reg_clk     3 cycles, 15 ns
=========================================  ==========  ==============

The steps take 39 ns, so the minimum low time of ``rst_n`` is 8 ``reg_clk``
cycles (40 ns). The minimum low time of ``reg_rst_n`` is 3 ``reg_clk`` cycles
(15 ns), which covers its two-flop synchronizer and one cycle of reset.

6.4 Ports through a reset
-------------------------

The state of each port during each reset is listed below. "Closed" means the
ready or valid output is low from the fourth ``core_clk`` edge after ``rst_n``
falls until the internal reset ends (section 6.1).

=============  ==================================================  ==========================
Port           ``rst_n`` low                                       ``reg_rst_n`` low
=============  ==================================================  ==========================
``hp_*``       closed, and the partly filled buffer is discarded   no effect
``wl_*``       closed, and the open load is closed                 no effect
``sci_*``      closed, and a beat offered but not taken is         no effect
               withdrawn
``sym_*``      closed, and the entropy decoder discards its        no effect
               positions
``lat_*``      closed, and stored beats not yet taken are          no effect
               discarded
``xb_*``       no effect                                           no effect
``reg_*``      no new access and no ``reg_ack`` while the port     access abandoned,
               side sees the core in reset (section 6.1)           ``reg_ack`` and
                                                                   ``reg_rdata`` as in
                                                                   section 6.2
=============  ==================================================  ==========================

6.5 Resets together and the first access
----------------------------------------

Both resets may be applied together, in either order, overlapping or not,
and from any state. An access in flight then meets each reset as described
above and is executed at most once after the later reset ends. After either
reset ends, a request raised in the first ``reg_clk`` cycle is accepted,
waits for the internal reset if one is still running, and is executed once.
The streaming ports need no idle cycles after they open. ``hp_ready`` rises
with the ports, ``wl_ready`` once ``CTRL.LOAD`` has been written and
``sym_ready`` once an index beat has been sent.

7. Scan
=======

In the ``shift`` mode ``scan_en`` is 1 and the three clock pins are driven in
phase. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 5
hold the ``core_clk`` registers, chain 6 the ``xb_clk`` registers and chain 7
the ``reg_clk`` registers. A chain inverts data at each scan flip-flop
output, and the chain order and lengths are given by the layout's scan
report.
