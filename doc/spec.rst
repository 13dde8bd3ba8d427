==========================================
Dimapur-CTX latent context decoder
==========================================

1. Design
=========

Dimapur-CTX is the latent context decoder of the camera SoC's learned image
codec. It decodes tiles of 16 x 16 latent positions with 128 INT8 channels,
as four slices of 32 channels. For each position of a slice a two-layer 1x1
network gives 32 means and 32 scales. The scales go to the entropy decoder as
table indices, the returned symbols are added to the rounded means, and the
resulting latents are stored for later slices and sent out.

The block is one flat ASAP7 macro with twelve 256 x 256 SRAMs, clocked at
1.0 GHz at the slow corner. It is delivered in two revisions from one RTL
tree, both with the top module ``dimapur_ctx``. The LRP revision (Verilog
define ``CTX_LRP``) adds latent residual prediction and keeps the outline,
pins, macro placement and power grid of the base revision. The ports,
handshakes and registers are given in the Interface Specification.

2. Function
===========

2.1 Tile, slices and passes
---------------------------

Position ``p = 16 y + x`` addresses column ``x`` and row ``y`` of the tile,
with row 0 at the north edge. A position is an anchor when ``x + y`` is even.
The slices are decoded in ascending order, and each slice ``s`` (0 to 3) in
two passes:

* the anchor pass, over the 128 anchors in ascending ``p``
* the non-anchor pass, over the 128 other positions in ascending ``p``

This is the decode order. Latents, weights, hyperprior values and symbols are
signed 8-bit integers.

2.2 Network of one slice
------------------------

Each slice has one two-layer 1x1 network without bias terms. The inputs of
layer 1 at position ``p`` of slice ``s`` are listed below with their input
index ``i``.

=========================  ===================================  ==================
Input                      Index ``i``                          Present
=========================  ===================================  ==================
hyperprior channel c       ``c``                                always
slice t channel c, t < s   ``32 + 32 t + c``                    always
north neighbor channel c   ``32 + 32 s + c``                    non-anchor, y > 0
south neighbor channel c   ``32 + 32 s + 32 + c``               non-anchor, y < 15
west neighbor channel c    ``32 + 32 s + 64 + c``               non-anchor, x > 0
east neighbor channel c    ``32 + 32 s + 96 + c``               non-anchor, x < 15
=========================  ===================================  ==================

The neighbors are the slice-``s`` latents of positions ``(x, y-1)``,
``(x, y+1)``, ``(x-1, y)`` and ``(x+1, y)``. An input that is not present
contributes nothing and takes no cycle, and at an anchor the neighbor inputs
are not present. For output lane ``j`` (0 to 31) the layers compute the
following.

.. code-block:: text

   a1[j]  = sum over present i of  x[i] * W1[s][i][j]
   h[j]   = clamp(rq(a1[j], SHIFT_HIDDEN), 0, 127)
   am[j]  = sum over k = 0..31 of  h[k] * W2M[s][k][j]
   as[j]  = sum over k = 0..31 of  h[k] * W2S[s][k][j]
   mean[j]  = clamp(rq(am[j], SHIFT_MEAN), -128, 127)
   index[j] = clamp(rq(as[j], SHIFT_SCALE), 0, 63)

The requantization function is a rounding arithmetic right shift, rounding
half up, in exact integer arithmetic.

.. code-block:: text

   rq(a, n) = a                              for n = 0
   rq(a, n) = floor((a + 2^(n-1)) / 2^n)     for n = 1 to 31

The accumulator follows the convention of the fixed-point filter sections
(the arithmetic section of the wdsp IIR Second-Order Section and the
accumulator section of the wdsp FIR Filter). It carries guard bits for
growth, and the programmable shift, rounding and saturation are applied once,
at the output. The scale network is trained in the index domain, so the
scale-to-index mapping is the rounding shift and the clamp to the 64 entries
of the entropy decoder's scale table. The shifts are the fields of the
``SHIFT`` register as copied at tile start (Interface Specification, section
4.3).

2.3 Latent update
-----------------

For each position the block sends the 32 scale indices to the entropy
decoder and receives 32 symbols ``sym[j]`` in return, in the same order. The
latent is formed as shown below, written to slice plane ``s`` and, in the
base revision, sent out on the latents port.

.. code-block:: text

   latent[j] = clamp(sym[j] + mean[j], -128, 127)

2.4 Latent residual prediction (LRP revision)
---------------------------------------------

After the non-anchor pass of slice ``s`` the LRP revision runs an LRP pass
over all 256 positions in ascending ``p``. Its inputs are the hyperprior
(index ``c``) and the stored slice-``s`` latents (index ``32 + c``) of the
position, and it computes the following.

.. code-block:: text

   al[j]   = sum over i = 0..63 of  x[i] * WL[s][i][j]
   v[j]    = clamp(rq(al[j], SHIFT_LRP), -128, 127)
   corr[j] = sign(v[j]) * ht(|v[j]|)
   latent'[j] = clamp(latent[j] + corr[j], -128, 127)

The piecewise-linear half-tanh ``ht`` approximates ``16 tanh(m / 32)`` with
the integer segments below, for ``m`` from 0 to 128.

==============  ==========================
Range of m      ht(m)
==============  ==========================
0 to 16         ``m >> 1``
17 to 32        ``8 + ((m - 16) >> 2)``
33 to 64        ``12 + ((m - 32) >> 3)``
65 to 128       16
==============  ==========================

The corrected latent replaces the stored one before any later slice reads it.
In the LRP revision latents are sent out only by the LRP pass, corrected and
in ascending ``p``. The latent update stores them without sending them.

2.5 Weight map
--------------

The weights are held in six banks of 256 words. Word ``a`` of a bank holds
the weight of lane ``j`` in bits ``8 j + 7`` to ``8 j``. The map below is
fixed.

=========  ==========================================================  ==============
Bank       Contents                                                    Words used
=========  ==========================================================  ==============
0 to 3     ``W1[s][i][*]`` of slice ``s`` equal to the bank, at word   160 + 32 s
           ``i``
4          ``W2M[s][k][*]`` at word ``64 s + k`` and ``W2S[s][k][*]``  256
           at word ``64 s + 32 + k``
5          ``WL[s][i][*]`` at word ``64 s + i`` (LRP revision)         256
=========  ==========================================================  ==============

Banks 0 to 3 use 160 + 192 + 224 + 256 = 832 words and bank 4 uses 256, so a
complete weight set is 1,088 words at base. Bank 5 adds 256 words in the LRP
revision, for 1,344. Bank 5 is neither written nor read at base. The words
that the map leaves free are 160 to 255 of bank 0, 192 to 255 of bank 1 and
224 to 255 of bank 2 (192 words), and they serve as pre-accumulation scratch
(section 3.3). The order in which a set is loaded is given in the Interface
Specification, section 2.3.

3. Schedule
===========

3.1 Multiply-accumulate steps
-----------------------------

The array has ``LANES = 32`` lanes. In one step one input byte is broadcast
to all lanes and one weight word gives each lane its weight, so a layer
takes one step per present input. Layer 2 takes 32 steps for the means and 32
for the scales. A position therefore takes ``96 + 32 s`` steps at an anchor,
and ``224 + 32 s`` less 32 for each absent neighbor at a non-anchor. The
absent neighbors of the 128 non-anchors of a tile add up to 32, so a
non-anchor pass takes ``128 (224 + 32 s) - 1,024`` steps.

The lane count is fixed at 32. Each layer has 32 or 64 outputs and one input
byte is broadcast to all lanes, so a count from 24 to 31 would take two
rounds for each group of 32 outputs and double the slice time, rather than
scale it inversely.

The first synthesis at 32 lanes gave 65,950 cells with the SRAMs, and
8,419 um2 of cells before scan, against the 47,000 cells planned. The planned
size is corrected to 66,000 cells at base, and the lane count stays.

3.2 Cycle budget
----------------

The cycles of each slice follow from section 3.1. Pre-accumulation (section
3.3) moves 8,192 steps from slice 3 to slice 1, and the LRP pass adds
256 x 64 = 16,384 steps to each slice. The table gives the steps of each
slice.

=======  ================  ============  =============
Slice    Base, without     Base          LRP revision
         pre-accumulation
=======  ================  ============  =============
0        39,936            39,936        56,320
1        48,128            56,320        72,704
2        56,320            56,320        72,704
3        64,512            56,320        72,704
Tile     208,896           208,896       274,432
=======  ================  ============  =============

The limit is 60,000 cycles a slice at base and 75,000 with LRP, so the
longest slice keeps a margin of 6.1% at base and 3.1% with LRP. At 1.0 GHz a
12-megapixel photo of 183 tiles takes about 38 ms at base and 50 ms with LRP.

The array is busy in every cycle of a slice except at its first position, at
the pass boundaries and while it waits for the last symbols of the slice.
Measured slice cycles lie within 2% of the table when the entropy decoder
answers within 20 cycles and no port is held back. A slice is counted from
the cycle in which it starts to the cycle that ends with the edge at which
its last latent, corrected in the LRP revision, is written to its plane,
both included. Slice ``s + 1`` starts in the cycle after slice ``s`` ends,
and slice 0 when the tile starts.

3.3 Pre-accumulation
--------------------

Without pre-accumulation slice 3 would exceed its limit (section 3.2). Its
hyperprior and slice-0 inputs are known from slice 1 onwards, so during slice
1 the array also computes, for each of the 128 anchors ``q`` of the tile, the
partial sums below and stores them in scratch.

.. code-block:: text

   S[q][j] = sum over i = 0..63 of  x_q[i] * W1[3][i][j]

In the anchor pass of slice 3 the accumulator of anchor ``q`` starts from
``S[q][j]``, and the 64 steps are skipped. The sums are exact, so the results
are those of section 2 and only the cycle counts move. Each of the 128 jobs
is 64 steps, which gives the 8,192 steps of section 3.2.

A sum lies within 64 x 2^14 = 2^20 in magnitude and is stored as a 22-bit
two's complement value. Three words hold one anchor. Word ``k`` holds lanes
``11 k`` to ``11 k + 10`` (to 31 in word 2), with lane ``11 k + m`` in bits
``22 m + 21`` to ``22 m``.

Anchor ``q`` is the ``n``-th anchor in ascending ``p`` (``n`` from 0 to 127),
and its words are numbered ``w = 3 n' + k`` within its half of the scratch,
as placed in the table below.

==============  ==============================================================
Anchors         Scratch words ``w`` (``n' = n`` or ``n - 64``, ``w`` 0 to 191)
==============  ==============================================================
n = 0 to 63     slice plane 3, in the word of the ``w``-th non-anchor for
                ``w < 128`` and in the word of anchor ``64 + (w - 128)`` for
                ``w >= 128``
n = 64 to 127   bank 0 words 160 to 255 (``w`` 0 to 95), bank 1 words 192 to
                255 (``w`` 96 to 159), bank 2 words 224 to 255 (``w`` 160 to
                191)
==============  ==============================================================

Plane 3 holds nothing of the current tile before slice 3. In slice 3 a
non-anchor word is written only in the non-anchor pass, and the word of
anchor ``64 + m`` only after all of anchors 0 to 63 have started, so each
scratch word is read before it is overwritten. The scratch is the same in
both revisions.

4. Architecture
===============

4.1 Units
---------

Each unit is one module in one file, as listed below. All units run on
``core_clk`` except ``ctx_xbus_pipe`` and the port side of
``ctx_reg_bridge``.

==========================  ==================================================
Module                      Function
==========================  ==================================================
``ctx_pass_sequencer``      tile, slice, pass, position and step counters,
                            stored-position map, pre-accumulation jobs,
                            hyperprior buffer selection, tile start, slice
                            cycle counters
``ctx_operand_fetch``       word reads from the hyperprior buffers and slice
                            planes, neighbor gather, byte serializers
``ctx_weight_fetch``        bank select and word address, 6:1 word mux, equal
                            pipeline depth from every bank
``ctx_mac_array``           32 instances of ``ctx_mac_lane``, activation
                            fan-out
``ctx_mac_lane``            weight and activation registers, 8 x 8 signed
                            multiply, product register, 24-bit accumulator
``ctx_requant``             rounding shift, saturation, ReLU, mean and index
``ctx_latent_update``       mean queue, symbol plus mean, plane write, latents
                            out
``ctx_hyper_load``          hyperprior beats into the free buffer
``ctx_weight_load``         64-bit beats into 256-bit words of the banks
``ctx_regs``                register file, shadow copy at tile start
``ctx_reg_bridge``          register port (``reg_clk``) to the register file
                            (``core_clk``), reset handshake of both domains
``ctx_xbus_pipe``           two register stages of the crossing bus
                            (``xb_clk``)
``ctx_lrp``                 LRP pass, half-tanh and latent correction (LRP
                            revision)
``ctx_sram``                wrapper of ``fakeram7_256x256``
``ctx_clock_gate``          wrapper of the integrated clock-gate cell
``ctx_sync``                two-flop synchronizer
==========================  ==================================================

4.2 Pipeline
------------

The array is software-pipelined across positions. Layer 1 of position
``p + 1`` runs before layer 2 of position ``p``, so the requantization of the
hidden values does not stall the array. Within layer 1 the inputs are taken
in the order of their index (hyperprior, earlier slices, neighbors), so the
neighbor words of the current slice are read last.

A 256-bit map holds one bit for each position of the current slice. It is
cleared when the slice starts and set when the position's latents are
stored. Each read of the current slice's plane, by the neighbor gather and
by the LRP pass, waits until the position's bit is set. The planes of earlier
slices are complete when a slice starts.

The mean queue holds the means of up to 8 positions whose scale indices have
been sent and whose symbols have not yet returned, which sets the number of
positions that the entropy decoder may hold (Interface Specification,
section 2.4). A returned symbol is written to its plane within 4 cycles. A
plane write has priority over a plane read, and the operand fetch keeps one
word ahead, so the array does not stall on the conflict.

The accumulator holds the worst sum exactly. At most 256 products of
magnitude at most 2^14 give at most 2^22, so 24 bits with sign cannot
overflow.

4.3 Schedule within a slice
---------------------------

The array takes its steps position by position in decode order. Layer 1 of
position ``d`` comes first, then, in the anchor pass of slice 1 only, the
pre-accumulation job of anchor ``d``, and then layer 2 of position ``d - 1``.
A slice ends with layer 2 of its last position, and the pipeline runs through
the boundary between the passes without a gap. A job reads its own hyperprior
and slice-0 words.

A job's three scratch words are written during the following 64 layer-2
steps, which read only bank 4, so a scratch write does not meet a weight read
of its bank. Each lane has a 22-bit start register that is added on the first
layer-1 step of a pre-accumulated anchor. The start values of anchor
``n + 1`` are loaded, one lane a cycle, once anchor ``n`` has taken its own.
A scratch read of plane 3 yields to a plane write.

Since positions are stored in decode order, the stored-position map is kept
as the count of positions stored in the current slice. A mean-queue entry is
reserved when a position's layer 2 starts, and the array waits at that point
while 8 entries are reserved.

4.4 Timing structure
--------------------

Each path that the requirements name as a risk has the structural answer
given below.

==============================  ==============================================
Path                            Structure
==============================  ==============================================
input byte to 32 lanes          registered at the array and duplicated to four
                                groups of eight lanes
weight word from a bank         SRAM, register in the bank's channel, 6:1 mux
                                and register in the centre, lane register,
                                with the same depth for all banks
24-bit accumulate with clear    one cycle, behind a product register
SRAM read (218 ps typical)      a register at the channel edge
SRAM input hold (50 ps)         SRAM clock pins on the register tree, early by
                                a planned amount
crossing bus                    stage 1 at the west pins and stage 2 at the
                                east pins, about 180 um of M6 in a full
                                1.25 ns cycle
register port to core           the bridge only, with each crossing bounded
==============================  ==============================================

5. Memories
===========

The twelve SRAMs are single-port ``fakeram7_256x256`` macros behind the
``ctx_sram`` wrapper. A read returns its word in the cycle after the access.
The view is typical-only, so timing that rests on it is an estimate and is
derated by 10% at sign-off. The instances and their users are listed below.

==========================================  ============================  ==============================  ===============================
Instances                                   Contents                      Written by                      Read by
==========================================  ============================  ==============================  ===============================
``u_hyper_buf0``, ``u_hyper_buf1``          hyperprior of one tile each,  ``ctx_hyper_load``              operand fetch, LRP
                                            word ``p``
``u_weight_bank0`` to ``u_weight_bank5``    weights (section 2.5),        ``ctx_weight_load``, scratch    weight fetch, scratch reads
                                            scratch in banks 0 to 2       writes
``u_slice_plane0`` to ``u_slice_plane3``    latents of slice 0 to 3,      latent update, LRP, scratch     operand fetch, LRP, scratch
                                            word ``p``, scratch in        writes                          reads
                                            plane 3 before slice 3
==========================================  ============================  ==============================  ===============================

No reset clears an SRAM. A core reset clears the flags that mark the weights
and hyperprior buffers as valid (Interface Specification, section 6.1).

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The three clocks are asynchronous to each other, and data crosses only
between ``core_clk`` and ``reg_clk``, inside ``ctx_reg_bridge``. The clocks
are listed below. Setup is met at SS (0.63 V, 100 C), and hold at SS and FF.

============  =======  ========  =================  ============================
Clock         Port     Period    Uncertainty        Registers
                                 setup / hold
============  =======  ========  =================  ============================
``core_clk``  clk      1.000 ns  30 / 10 ps         all but the two groups below
``xb_clk``    xb_clk   1.250 ns  40 / 10 ps         1,056 in ``ctx_xbus_pipe``
``reg_clk``   reg_clk  5.000 ns  150 / 10 ps        port side of the bridge
============  =======  ========  =================  ============================

The port budgets and the part of each port path left inside the block are
given in the Interface Specification, section 1.1.

6.2 Resets
----------

Every flip-flop has a synchronous reset or none, since no ASAP7 scan
flip-flop has an asynchronous reset. ``rst_n`` resets the core domain and
``reg_rst_n`` the port side of the bridge, and the crossing bus has no reset.
Each reset input passes a two-flop synchronizer in its domain. ``rst_n``
also passes one into ``reg_clk``, and the bridge starts the internal core
reset only after the port side has stopped acknowledging. What each reset
does alone and together, and the minimum lengths, are given in the Interface
Specification, section 6.

6.3 Modes and scan
------------------

The block has two modes. ``func`` holds ``scan_en`` at 0 and runs the three
clocks at their periods. ``shift`` drives the three clock pins in phase
as one 10 ns clock, timed together with no clock groups, with ``scan_en`` at
1 and timed.

Scan is full, with eight chains that do not mix clocks (Interface
Specification, section 7). No chain ends on the first stage of a
synchronizer. Clock gates sit on the wide enabled registers, with their test
enable on ``scan_en``. The scan ports are declared in the RTL, with
``scan_out`` tied low until insertion.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle of about 1.5:1, long side east-west, sized at RTL
freeze so that the synthesized cells with scan and taps fill 51% of the core
area outside the macros. The LRP revision fills about 52% of the same
outline. The twelve macros of 33.25 x 84 um take 33,516 um2. The base
revision's cells with scan and taps take about 10,120 um2, which at 51% need
about 19,850 um2, so the core is about 53,370 um2, or about 283 x 189 um at
1.5:1. The frozen outline is given in section 9.

7.2 Macro columns and channels
------------------------------

The macros stand in six columns of two. The two macros of a column abut the
north and south core edges, and the gap between them is a channel that runs
east-west across the die at mid height. Macro pins are on one long edge, on
M4, and each macro faces a logic channel. In each column the south macro is
mirrored about the x axis, so that the read-data groups meet at mid height.
The columns and channels from west to east follow the data flow, as listed
below.

=====================  ========================================================  ===========
Place                  Contents                                                  Width
=====================  ========================================================  ===========
column A, faces east   ``u_hyper_buf0`` (south), ``u_hyper_buf1`` (north)        33.25 um
west channel           west port registers, hyperprior and weight load,          11.988 um
                       crossing stage 1, bank 4 and 5 read registers
column B, faces west   ``u_weight_bank4``, ``u_weight_bank5``                    33.25 um
column C, faces east   ``u_weight_bank0``, ``u_weight_bank1``                    33.25 um
centre channel         MAC array, weight mux, requantization, sequencer,         53.244 um
                       registers, bridge
column D, faces west   ``u_weight_bank2``, ``u_weight_bank3``                    33.25 um
column E, faces east   ``u_slice_plane0``, ``u_slice_plane1``                    33.25 um
east channel           plane access, neighbor gather, plane serializer, latent   17.580 um
                       update, LRP, east port registers, crossing stage 2
column F, faces west   ``u_slice_plane2``, ``u_slice_plane3``                    33.25 um
=====================  ========================================================  ===========

Row halos at the macro pin edges are at most 0.5 um, and the row ends beside
the macros are tap cells. Signal routing uses M1 to M7. Over the macros only
M5 to M7 are free, so the east-west wires there run on M6.

7.3 Pins
--------

The pins are placed by edge from the data flow, as listed below.

======  =====================================================================
Edge    Ports
======  =====================================================================
west    ``xb_in``, ``hp_*``, ``wl_*``
east    ``xb_out``, ``lat_*``
north   ``sci_*`` over the centre channel and columns C and D, ``sym_*`` over
        the east channel and columns E and F
south   ``reg_*``, ``clk``, ``rst_n``, ``scan_*``
======  =====================================================================

7.4 Power grid
--------------

The grid is a mesh of M8 (horizontal) and M9 (vertical) straps over the
standard-cell rails. Over each SRAM, M5 straps join its M4 supply stripes and
meet the M8 straps through via stacks. The stacks stand only under the M8
straps, so that the M6 tracks stay free for signals. The static drop is at
most 3% on each rail with 5 mW for each SRAM.

8. Verification
===============

The reference model gives, for a tile and a weight set, the scale indices,
means and latents of each position and the cycle count of each slice. The
self-checking testbench is written from this specification and the
Interface Specification, and it compares the block's ports with the model.

9. Frozen figures
=================

The RTL was frozen at commit 1051fd7 (base revision) and e34f8a1 (LRP
revision, which adds only code under ``CTX_LRP``). After the freeze an RTL
change needs a reason from a report, a review or a failing test, named in its
commit. Commit 016b3c4 (a keep attribute on each SRAM macro, for the sign-off
rtl check) is the only one so far, and it leaves the netlist's logic and the
floorplan unchanged.

The outline was frozen at RTL freeze from the 51% rule of section 7.1, and
reopened once for the aspect of about 1.5:1. At 1.5:1 the rule gives a core
of 282.366 x 189.000 um on 700 rows, whose mid-height channel of 21.0 um
held 66% (base) and 70% (LRP) of its row area once the clock tree and its
hold buffers were in. Eight rows more widen that channel to 23.16 um, and
one site less of the centre channel keeps the die under its limit of
55,000 um2. The outline is fixed in the floorplan script and given in the
following table.

=============================  ==================================================
Figure                         Value
=============================  ==================================================
die                            284.472 x 193.320 um, 54,994.1 um2 (aspect 1.47)
core                           282.312 x 191.160 um, 708 rows of 0.27 um
core area outside the macros   20,450.8 um2
west, centre, east channel     11.988, 53.244 and 17.580 um wide
mid-height channel             23.160 um
base fill at the floorplan     49.53% (cells with scan and taps)
LRP fill in the same outline   52.39%
=============================  ==================================================

The base fill is below the 51% of the rule because the mid-height channel
was widened after the rule had set the outline.
