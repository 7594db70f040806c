Scalable refinement coder
=========================

The scalable refinement coder (``src_top``) is the enhancement-layer entropy coder of the NVR
transcoding SoC. For each 32x32 window it makes two passes, one for each enhancement layer.
A pass reads the window's base levels four per cycle, reconstructs them with the base step,
requantizes them onto the enhancement step, forms the refinement residual against the incoming
enhancement coefficient and codes the residual with context-adaptive binary arithmetic coding.
The block is one flat level on ASAP7 with a seven-layer stack (M1 to M7). It contains ten SRAM
macros and is sized for about 50,000 placed instances.

This document is the specification. The ports, registers and every ordering rule that is
visible outside the block are given in the *Interface* document. The reference model in
``model/`` implements this document bit for bit.

Rate
----

One window holds 1,536 levels: 1,024 luma and 256 each of Cb and Cr. At four coefficients per
cycle a pass takes 384 cycles and a window 768, which is 1.33 Gpixel/s at 1.0 GHz. The chip
needs 995 Mpixel/s, one window every 1,029 ns, so the block keeps up down to 2.99 coefficients
per cycle. The sustained workload below must reach 3.5 coefficients per cycle (878 cycles a
window).

Data flow
---------

Base levels arrive on ``base_`` and are written into the fill bank. Enhancement coefficients
arrive on ``enh_`` in pass order, 384 beats for layer 1 and then 384 beats for layer 2 of the
same window. Each accepted enhancement beat (a group of four coefficients) is paired with the
base word of the same index read from the pass's base bank.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Function
   * - Input registers
     - ``src_in_skid``
     - 2
     - skid registers for ``base_`` and ``enh_`` at the west pins
   * - Sequencer
     - ``src_seq``
     - 1
     - window and pass order, bank roles, framing checks, stream flags, pipeline stall
   * - Bank
     - ``src_bank``
     - 3
     - three 128x64 macros, a row register per macro, read-data and spill registers
   * - Lane
     - ``src_lane``
     - 4
     - reconstruction, requantization, coefficient quantization, residual
   * - Context select
     - ``src_ctx_sel``
     - 1
     - context class of each coefficient from its prediction and coded neighbors
   * - Coefficient router
     - ``src_bin_route``
     - 1
     - sends each coefficient to its sub-stream's engine queue
   * - Engine
     - ``src_bac``
     - ``ENGINES``
     - coefficient queue, binarization, two context sets, coding loop, word output
   * - Context store
     - ``src_ctx_store``
     - 1
     - saves and loads context sets through the 256x128 macro
   * - Packer
     - ``src_packer``
     - 1
     - pass header and sub-stream words onto ``bs_``
   * - AHB slave
     - ``src_ahb_regs``
     - 1
     - AHB-Lite slave and register file in the ``hclk`` domain
   * - Crossing
     - ``src_cdc``
     - 1
     - parameter apply handshake, status snapshot handshake, active parameter set
   * - Wrappers
     - ``src_sram_128x64``, ``src_sram_256x128``, ``src_clock_gate``, ``src_sync``, ``src_reset_sync``
     -
     - kit macros and cells

``ENGINES`` is a constant in ``src_pkg`` with the range 4 to 6. Each engine codes one bin per
cycle. Its value is set from the first synthesis and the model, as recorded in the run records.

Window layout
-------------

A window is 384 words of four 16-bit levels. Word ``w`` holds the levels of one row at four
consecutive columns, with the level of column ``x0 + j`` in bits ``16j+15:16j``.

.. list-table::
   :header-rows: 1

   * - Words
     - Component
     - Row ``y``
     - First column ``x0``
   * - 0 to 255
     - luma (32x32)
     - ``w / 8``
     - ``4 (w mod 8)``
   * - 256 to 319
     - Cb (16x16)
     - ``(w - 256) / 4``
     - ``4 ((w - 256) mod 4)``
   * - 320 to 383
     - Cr (16x16)
     - ``(w - 320) / 4``
     - ``4 ((w - 320) mod 4)``

The enhancement beat ``w`` of a pass carries the four signed 16-bit coefficients of the same
positions in the same bit order.

Quantization
------------

Every stream ``s`` has three quantization parameters in the register file: ``qp_base`` for the
base layer, ``qp_l1`` for layer 1 and ``qp_l2`` for layer 2, each 0 to 51. Pass 1 uses the base
step ``qb = qp_base`` and the enhancement step ``qe = qp_l1``. Pass 2 uses ``qb = qp_l1`` and
``qe = qp_l2``. With the tables

* ``S = {40, 45, 51, 57, 64, 72}`` (reconstruction scale)
* ``Q = {26214, 23302, 20560, 18396, 16384, 14564}`` (quantization scale)

each lane computes for base level ``b`` and coefficient ``c``:

* reconstruction ``t = clip16((((b * S[qb mod 6]) << (qb / 6)) + 32) >> 6)``
* prediction ``p = quant(t, qe)``
* enhancement level ``e = quant(c, qe)``
* residual ``r = e - p`` (17 bits, from -65535 to 65535)

where ``quant(v, q) = sign(v) * clip((|v| * Q[q mod 6] + 2^(13 + q/6)) >> (14 + q/6))``, the
magnitude is clipped to 32767 for a positive and 32768 for a negative value, ``>>`` is an
arithmetic shift and ``clip16`` saturates to -32768 to 32767. In pass 1 the enhancement level
``e`` is written back as the base level of pass 2.

Sub-streams and contexts
------------------------

The coefficient at column ``x`` and row ``y`` of its component belongs to sub-stream
``(x + y) mod ENGINES``, and engine ``k`` codes sub-stream ``k``. The four coefficients of a
group lie at consecutive columns of one row, so they always go to four different engines.

The context class of a coefficient is formed from its prediction and its coded neighbors:

* ``a = min(|p|, 3)``
* ``n`` = the number of nonzero residuals among the left neighbor ``(x - 1, y)`` and the upper
  neighbor ``(x, y - 1)`` of the same component and pass, where a position outside the
  component counts as zero

Each engine holds 16 contexts of a 6-bit state and an MPS bit.

.. list-table::
   :header-rows: 1

   * - Bin
     - Present when
     - Value
     - Coding
   * - significance
     - always
     - ``r != 0``
     - context ``3a + n``
   * - sign
     - ``r != 0``
     - ``r < 0``
     - bypass
   * - greater than one
     - ``r != 0``
     - ``|r| > 1``
     - context ``12 + a``
   * - remainder
     - ``|r| > 1``
     - order-0 Exp-Golomb of ``|r| - 2``
     - bypass

A coefficient's bins are coded in the order of the table. The order-0 Exp-Golomb code of ``v`` is ``k`` ones, one zero and the ``k`` low bits of
``v + 1`` (most significant first), where ``k = floor(log2(v + 1))``. A coefficient therefore
costs 1 bin when ``r = 0``, 3 when ``|r| = 1`` and at most 34 (``k = 15``).

Arithmetic coding
-----------------

The coder is the multiplication-free binary arithmetic coder of H.264 and HEVC with a 9-bit
range and the 64-state probability tables of those standards (``rangeTabLPS`` and
``transIdxLps``). An engine keeps ``range`` (9 bits, starting at 510) and ``low`` (10 bits,
starting at 0). Every bin takes one engine cycle.

For a regular bin on a context with state ``s`` and MPS ``m``:

* ``rlps = rangeTabLPS[s][(range >> 6) & 3]`` and ``rmps = range - rlps``
* if the bin equals ``m``: ``range = rmps``, ``add = 0``, ``s = min(s + 1, 62)``
* otherwise: ``range = rlps``, ``add = rmps``, ``m`` is inverted when ``s = 0``, and
  ``s = transIdxLps[s]``
* ``d`` is the number of left shifts that bring ``range`` into 256 to 511, and
  ``range = range << d``
* ``T = (low + add) << d``

A bypass bin ``b`` leaves ``range`` alone, with ``d = 1`` and ``T = (low << 1) + b * range``.
The terminating bin at the end of a pass uses ``range = range - 2``, ``add = range``, ``d = 7``
and ``T = (low + add) << 7``. After each bin ``low = T mod 1024`` and the value
``V = T >> 10`` (``d + 1`` bits) is passed to the bit output.

Consecutive bins on one context see the updated state, so the loop of range subdivision,
renormalization and context update closes in one cycle.

Bit output
----------

The bit output keeps an accumulator ``acc`` of ``f`` bits and one carry position above them.
After each bin ``acc = (acc << d) + V`` and ``f = f + d``, so the top bit of ``V`` carries into
the bits already accumulated. When ``f`` reaches 56, the 57 bits ``u = acc >> (f - 56)`` form
a unit (a carry bit and 56 data bits), ``acc`` keeps its low ``f - 56`` bits and ``f`` falls by
56. A unit is released only when it can take no further carry:

* a unit of 56 ones without carry is counted and held
* any other unit adds its carry bit to the held unit, which is then sent, followed by the counted
  units of ones (which become zeros if the carry was set), and the new unit's data bits are held

The first bit of every sub-stream is the code value's bit of weight 1/2, which is always 0, and
is sent like any other. At the end of a pass the engine codes the terminating bin and then the
three flush bits ``low[9]``, ``low[8]`` and 1 (``d = 3`` with no carry). What remains in
``acc`` is padded with zeros to 56 bits and taken as a unit, the held unit and the counted units
are sent, and the last unit sent is marked final. When nothing remains, no unit is taken. Each unit travels as one bitstream word.

A decoder reads each sub-stream's payload bits in order, discards the first bit, loads the
9-bit offset and then follows the standard decoding process. Padding and the bits of later
words are never needed to decode a pass.

Bitstream words
---------------

Every pass starts with a header word, followed by the words of its sub-streams. Words of one
sub-stream are in order, and words of different sub-streams may interleave in any order. Every
word of a pass is sent before any word of the next pass, and ``bs_last`` marks the last word of
the pass, which is the final word of one of its sub-streams.

.. list-table::
   :header-rows: 1

   * - Bits
     - Header word
     - Data word
   * - 63:61
     - 7
     - sub-stream ``k``
   * - 60
     - 0
     - final word of this sub-stream in this pass
   * - 59:56
     - stream ``s``
     - 0
   * - 55:0
     - ``{layer, init, ENGINES[2:0], window[15:0], 35'b0}``
     - 56 payload bits, the first at bit 55

``layer`` is 0 for pass 1 and 1 for pass 2. ``init`` is 1 when the window started from the
initial context states. ``window`` counts windows from 0 after the core reset, in the order of
their first base beat.

Context sets
------------

The 256x128 macro holds one saved context set in each word at address
``{s[3:0], layer, k[2:0]}``, context ``i`` in bits ``8i+6:8i`` (state in the low six bits, MPS
above, bit ``8i+7`` zero). The initial state of every context is state 0 with MPS 0.

A flag for each stream records that its saved sets are valid. The flags are cleared by the core
reset. When the first base beat of a window is accepted, the window is marked ``init`` if
``base_init`` is high or the stream's flag is clear, and the flag is then set. An ``init`` window
starts both passes from the initial states. Otherwise pass 1 and pass 2 start from the sets that
the stream's previous window left for layer 0 and layer 1.

Every engine has an active and a shadow set. It takes the first bin of a new pass from the
shadow set, which then becomes active. The set of the finished pass is written to the macro,
and the new shadow set is loaded for the pass after next. A load of a word always follows the
save of the same word that was issued before it, because each engine's saves and loads are
served in order. An engine waits for its shadow set when the load is not complete at the start
of a pass.

Pipeline and latency
--------------------

A group is accepted at edge E0 and written into its engines' queues at E10. With no stall in
between, the latency is exactly 10 cycles. The specification's bound is 10.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - E0
     - accept
     - group captured in the enhancement input register, row address loaded
   * - E1
     - bank read
     - base macro samples the address
   * - E2
     - read data
     - 64-bit word registered beside its macro
   * - E3
     - bank select
     - the pass's bank column selected and carried to the lanes
   * - E4, E5
     - reconstruct
     - product, shift, rounding and clip
   * - E6, E7
     - requantize
     - prediction and enhancement level
   * - E8
     - residual
     - residual registered, pass 1 write-back data loaded
   * - E9
     - context
     - context class of each coefficient, routed to its engine
   * - E10
     - engine
     - each coefficient written into its engine's queue

Every stage advances together. The pipeline stalls, and ``enh_ready`` falls, when the group at
E9 would find one of its engines' queues without room. A stall holds every stage, so it adds
its own length to the latency. A base macro is read only on an advancing edge. The word it
returns is captured in the read-data register at the next advancing edge, or in a spill
register when that edge stalls, and the read-data register then loads from the spill register
at the next advance.

Each queue holds 8 coefficients (residual, context class, end-of-pass mark). The engine expands
its head entry into bins, one a cycle, so a long remainder never wedges a queue. The group
carrying word 383 of a pass marks its four coefficients as the pass's last, and every other
engine receives an entry that only ends the pass.

Each window's three quantization parameters are taken from the active parameter set when its
first pass 1 group is accepted, and carried with every group of the window. An apply therefore
takes effect from the first window that starts after it, and a window never mixes two sets.

Memories and banks
------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Instance
     - Use
   * - fakeram7_128x64
     - 9
     - ``u_bank_<b>/u_mem_<m>/u_macro``
     - word ``w`` of a window in macro ``w / 128``, row ``w mod 128``
   * - fakeram_256x128
     - 1
     - ``u_ctx_store/u_mem/u_macro``
     - saved context sets

Window ``n`` is filled into bank ``2n mod 3``. Its pass 1 reads that bank and writes the
enhancement levels into bank ``(2n + 1) mod 3``, which its pass 2 reads. The fill of window
``n + 1`` runs during window ``n``. A fill starts only when its bank is free, that is when the
last read of the pass 2 that used it has been issued, and a pass 1 starts only when its window's
fill is complete. The write-back of pass 1's word ``w`` happens one cycle after E8, and pass 2's
first reads fall in macro 0 while pass 1's last writes fall in macro 2, so a macro never reads
and writes in one cycle. Each macro has its own row register because of that overlap.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 10 ps
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 ps, 10 ps

The two clocks are asynchronous, and every crossing is inside ``src_cdc`` and ``src_sync``.
Either clock may run slower than its rated period. Snapshots keep their 16-cycle spacing while
``clk`` is at least as fast as ``hclk``.
``rst_n`` is sampled by a two-stage synchronizer in both directions, so the core reset is
asserted and released on ``clk`` edges. All core registers, port handshakes included, are reset
synchronously from it. ``hresetn`` is synchronous to ``hclk`` and resets the AHB slave directly.
In ``test_mode`` the synchronizer is bypassed and ``rst_n`` drives the core reset. The
registers that hold data across a crossing (the hold set and the status snapshot) have no
reset, so a reset on the other side can never tear them.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` and
``test_mode`` are 1, and every clock gate passes the clock. Scan is full scan in 16 chains,
chains 0 to 14 on ``clk`` and chain 15 on ``hclk``, stitched by location after placement, with
the synchronizers' flip-flops left out. Clock gates are ASAP7 ICG cells with SE on ``scan_en``.

Sustained workload
------------------

The workload is 16 streams of back-to-back windows with every input valid and ``bs_ready``
high. Coefficients are drawn from a Laplacian distribution whose standard deviation falls with
frequency, ``256 * 2^(-(x+y)/3)`` for luma and ``128 * 2^(-(x+y)/2)`` for chroma, clipped to
16 bits. The base levels are ``quant(c, qp_base)``. Both passes carry the same coefficient ``c``. The quantization parameters are six apart
per layer (``qp_base = 32``, ``qp_l1 = 26``, ``qp_l2 = 20``), so each enhancement step is half
the previous one. The distribution and parameters describe a typical operating point and were
fixed before any throughput was measured.

The model reports, for this workload and for a column-heavy window, the average bins per
coefficient, the busiest engine's bins per pass and the coefficients per cycle from a
cycle-by-cycle model of the queues for ``ENGINES`` of 4, 5 and 6.

Floorplan
---------

The outline is the die, 1.6 times as wide as it is tall, at 48% starting utilization of the
netlist frozen for release 1.2. That netlist had 15,541 um2 of cells and macros after scan
replacement, which gave a core of 228.7 by 141.2 um with 2 um margins and a die of 232.848 by
145.530 um (33,886 um2, 1.600:1). The chip holds the outline, so the die stays at that size
whatever the netlist (``flow/outline.tcl``); the gated netlist of release 1.4 fills less of the
same core, and the floorplan check reports its utilization beside the 48%.
Inputs enter on the west edge (``base_`` on the north half, ``enh_`` on the south half), the
bitstream leaves on the east edge and the AHB port, clocks, resets and scan ports sit on the
south edge, the AHB pins in the middle third.

.. list-table::
   :header-rows: 1

   * - Region
     - x (share of the core width)
     - Content
   * - west band
     - 0 to 6%
     - input skid registers
   * - bank region
     - 6 to 53%
     - three bank columns, each three 128x64 macros in MY with their pins facing east
   * - lane region
     - 53 to 68%
     - lanes, context select, coefficient router
   * - engine region
     - 68 to 87%
     - engines, with the context macro in R0 against the north edge
   * - packer
     - 87 to 100%
     - packer and output registers

The bank columns stand 35 um apart. A macro is 16.7 um wide, which leaves an 18 um channel east of
each column for its row, read-data, spill and write registers and the hold buffers that the macro
pins need. The stacks are centred, so the fill bus runs east in the band above them and the
enhancement bus and the pass 1 write-back in the band below.

The port budgets leave 570 ps inside the block for the west inputs and 470 ps for the bitstream
outputs, after 30 ps of uncertainty. Both ends are registered next to their pins (the skid
registers and the packer's output register), so no port path crosses the die.

Power grid
----------

M1 and M2 carry the follow-pin rails. M5 has straps of 0.12 um at a 5.4 um pitch, which cross
every macro and reach its M4 supply pins. M6 has horizontal pairs and M7 vertical pairs of
0.544 um straps, the widest that the kit allows on those layers. The M6 pairs stand at a 10.8 um
pitch and take 18.5 of 169 tracks (11% of M6), and the M7 pairs at a 6.4 um pitch take 18.5 of
100 tracks (18.5% of M7), both under the 20% share that the grid may take. The signals need
little of M7: global routing of run release_2 used 0.6% of M7 and 10.9% of M6 (closure_4: 0.6% and 11.0%). The chip feeds each
rail on the M7 straps every 30 um in x and y. The static drop limit is 3% of 0.70 V, 21 mV on
each rail, with 1.5 mW for each 128x64 macro and 4 mW for the 256x128 macro.

In run full_2 the grid had 0.288 um M6 pairs and 0.544 um M7 pairs, both at 10.8 um. Its drop
built up over the bank region, where nine macros draw most of the current, in the M6 and M7
mesh between the feed points: the macros' supply pins and the cells beside them sank alike, to
22.5 mV with each macro's own Liberty power. The present mesh has 1.9 times the M6 metal and
1.7 times the M7 metal.

Seven-layer technology
----------------------

``scripts/make_platform.py`` builds the platform under ``build/`` from the installed ASAP7
platform. It removes M8, M9, V7, V8 and V9, and every via and via rule that uses them, from the
technology LEF, the routing layer set, the extraction rules and the KLayout layer map. It also
removes the Pad layer, which lies above M9 and reaches the stack only through V9. With V9 gone,
Pad would follow M7 with no cut layer between them and connect to nothing. Kept in a trial
platform, it was read and routed (nothing was drawn on it), but the flow's extraction, whose
rules end at M7, stopped with a segmentation fault (``runs/closure_1.rst``). Everything else is
as the kit gives it, so the kit's decks still apply.

Power
-----

Sign-off puts release 1.3 at 54.3 mW on the workload at TT (run power_1, from run release_3's
instance power). The ten macros take 29.4 mW of it and stay, because the kit's SRAM Liberty
charges the whole dynamic energy (1.345 pJ an edge) to the clock pin in every cycle, whatever
``ce_in`` says. A compiled SRAM deselected by its chip enable draws little, so gating the macro
clocks would lower the model's figure and not the silicon's. The goal of 50.0 mW therefore
leaves the standard cells 20.6 mW, 4.3 mW below their 24.9 mW.

.. list-table::
   :header-rows: 1

   * - Share of release 1.3
     - mW
     - Step of release 1.4
   * - clock tree, of it 6.7 in 718 BUFx12 leaves of about 13 registers
     - 9.1
     - leaves behind closed gates
   * - registers, of them 7,055 on the free-running clock at about 1.1 uW each
     - 10.1
     - clock gates on the groups that load in under a tenth of the cycles
   * - logic, hold buffers 0.11 of it
     - 5.7
     - fewer enable multiplexers
   * - macros
     - 29.4
     - none

Clock gates take every ``clk`` register group of at least 8 flops whose enable is rare, through
``src_clock_gate`` with SE on ``scan_en``. An enable from a long path is formed a cycle earlier,
since a gate sits above the leaf buffers and sees its clock sooner than the registers behind it.
A group with a synchronous reset keeps its gate open during the reset and still tests its load
condition, so that a gate opened by the reset never loads a register once the reset is gone.
No ``hclk`` register is gated, because the QP shadow registers and their neighbours sample the
AHB ports directly. The loads per cycle below were counted on the workload in RTL simulation.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops per gate
     - Gates
     - Loads a cycle
   * - coefficient queue entries, a gate an entry
     - 31
     - 40
     - 9.2%
   * - contexts, a gate per pair in each slot
     - 14
     - 80
     - 5.1% (the slot's gate opened in 40.2%)
   * - unit FIFO entries
     - 59
     - 10
     - 0.38%
   * - held and output words, sender state
     - 56, 57, 26
     - 15
     - 0.76% to 1.6%
   * - context store buffers, addresses and pointers
     - 40 to 124
     - 5
     - 0.12% to 2.5%
   * - packer window slots
     - 21
     - 8
     - 0.01%
   * - sequencer window registers, parameters, window count
     - 16 to 69
     - 4
     - 0.12% to 2.4%
   * - bank spill words
     - 64
     - 3
     - 1.35%

The registers of the coding loop, the lanes, the tags and the banks' read and write words change
in more than a third of cycles and stay on the free-running clock. So does the packer's output
word: its registers drive the ``bs_data`` pins, whose budget counts from the mean register
arrival, and a gate's subtree came out up to 45 ps away from it in the first tree of the gated
netlist.

Clock tree
----------

``clk`` enters at the middle of the south edge. The macros' clock pins hang on the register tree,
so the bank read path and the write-back see the same latency as the registers around them. The
aim is 300 ps of insertion delay and 30 ps of skew among the port registers at TT. ``hclk`` has
its own tree for the AHB slave and the ``hclk`` side of the crossings.

The tree is BUFx12 throughout, with the builder's own leaves of about 13 registers, which took
6.7 of release 1.3's 9.1 mW of tree power, most of it their own internal power. BUFx4 leaves over
up to 30 registers cut that on placement estimates, but once routed their clock edges reached
158 ps at TT against sign-off's 60 ps (run power_3), so the gates, not the leaves, carry the
tree's saving. Each clock gate is moved to the middle of its registers before the
tree is built, so that its subtree starts inside its cluster.

The builder hangs the gates on a tree of their own and builds each gate's subtree afterwards, so
a gated group can be clocked well before or after the registers on the register tree. In the
first tree of the gated netlist the groups' mean arrivals lay from 29 ps before to 46 ps after
the ungated registers' mean, and the context store's gated write data took its clock 85 ps
before the arbiter that feeds it. After the tree, when the gated registers as a whole trail the
ungated ones by more than 5 ps, the root of the register tree takes one BUFx12 of delay a round.
Then a gate whose registers lead by more than 10 ps gets up to three BUFx2 delays in front of its
clock pin, and one whose registers trail by more than 20 ps takes its clock from one level higher
where that brings them closer (``flow/gate_balance.tcl``).

The tree builder divides the die evenly, so a last-level buffer over a crowded region drives
more leaves over longer wires, and its registers come late. After the tree, the flow estimates
the port registers' clock arrivals and gives each last-level buffer whose port registers arrive
more than 8 ps after their mean (at the slow corner) a twin that takes half of its leaves
(``flow/clock_balance.tcl``). The SRAM clock pins, which hang on register leaves, are judged
against the same mean, because every SRAM input has 50 ps of hold time and a late macro clock
costs a chain of hold buffers on each input. ``make clock-tt-grt`` reads the same figures as ``make clock-tt`` on
the globally routed database, before detailed routing.

Spare cells
-----------

From release 1.5 the block carries spare cells, so that a fix found late can be made in M1 to M7
and their vias alone, with every cell and fill cell where it was. The spares are grouped in 48
clusters of 27 LVT cells each:

.. list-table::
   :header-rows: 1
   :widths: 20 10 40

   * - Function
     - Cells
     - Master
   * - scan flip-flop
     - 2
     - the chained flops' master, SDFHx1
   * - NAND2, NOR2
     - 4 each
     - the smallest usable cell, x1
   * - AOI22, OAI22
     - 2 each
     - the smallest usable cell, x1
   * - XNOR2
     - 2
     - the smallest usable cell, XNOR2x2
   * - inverter
     - 6
     - INVx2
   * - buffer
     - 2
     - BUFx4
   * - delay cell
     - 2
     - the smallest usable buffer, BUFx2, which the hold repair inserts
   * - TIELO
     - 1
     - TIELOx1

The masters are found by matching Liberty functions among the cells that the flow may use. A
cluster is about 3.1 um2, and the 1,296 spares take about 148 um2. One TIELO ties every data
input of its cluster, the flops' D, SI and SE included, and every output is left open. The flops
are clocked from the start by their unit's clock (``hclk`` for the two clusters at ``u_ahb``,
``clk`` for the others), so the tree builder gives them ungated leaves and the timing checks see
clocked registers. They are in no scan chain. There is no spare clock gate: a gate whose enable
must change is forced open through a spare NOR2 and inverter on its enable.

Forty clusters sit at the centres of an 8 by 5 grid over the core (cells of about 28.6 by 28.2
um), and two more at the cell centroid of each of ``u_ahb``, ``u_seq``, ``u_packer`` and
``u_ctx_store``. A point on a macro or its halo moves to the nearest place on free rows. A cell
at the corner of four grid cells is about 28.4 um from each centre along the wires, and the
clusters pushed off the macros leave the cells between two SRAMs a little farther, so the aim is
that every standard cell lies within 30 um of a cluster's centre in x plus y.

``flow/spares.tcl`` inserts them after the resizer and before detailed placement, which
legalizes them among the logic. Every spare but the flops, and every tie net, is dont_touch, so
no repair, resizing or threshold swap changes them. The flops are left free of it, since a
dont_touch flop would stop the tree builder, and nothing else reaches them, because they are on
no timing path.

Metal-only change, release 1.6
------------------------------

Release 1.6 is the first change made with the spares. Software could learn that the core had been
reset on its own (by the chip's watchdog, say) only by polling ``STATUS`` bit 2, and must then write
the parameters and apply them again. ``CTRL`` bit 3 now lets that bit raise ``irq``, and the ``ID``
revision becomes 2. The change is built into release 1.5's final layout in metal alone, as it
would be after tape-out, with every cell and fill cell of release 1.5 where it was and unchanged.
The interface document gives the registers and their timing.

For release 1.6 the frozen design stayed at release 1.5, so that ``make signoff`` at 2b707a0
rebuilds release 1.5's final database and signs it off first. The change is a patch in ``eco/`` (the RTL of ``src_ahb_regs``, the bench's new
run and the ``ID`` and ``CTRL`` expectations that move), which make applies to a copy under
``build/eco/src``, and a stage on release 1.5's final database in the flow variant ``eco``.
``signoff/src_top_eco.toml`` judges the result against the same locked limits and the power goal,
with ``[frozen]`` against release 1.5's final database (ports, base layers, pins and outline kept,
no cell added, removed, moved or resized). Release 1.7 folds the patch into the RTL and lays the
block out again, so the stage and the patches below stay in ``eco/`` and run at 2b707a0 only.

The logic needs 18 gates and one flip-flop. ``hrdata`` and ``irq`` are combinational from the
registers, so the new terms go between each old driver and the output buffer of ``hrdata[3]``,
``hrdata[4]``, ``hrdata[5]`` and ``irq``, and the old driver stays loaded by the new gate.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Function
     - Gates
     - Taps
   * - ``CTRL`` bit 3 register
     - spare flop; NOR2, AOI22, NAND2 and two inverters for load, hold and synchronous reset
     - ``CTRL`` write enable (inverted), ``hwdata[3]``, ``hresetn``
   * - read selects of ``ID`` and ``CTRL``
     - NAND2, inverter, two NOR2
     - address bits 9:2 zero, address bits 1 and 0 (inverted)
   * - ``hrdata[3]``
     - AOI22 and inverter: old value or ``CTRL`` read with bit 3
     - old driver
   * - ``hrdata[4]``, ``hrdata[5]``
     - inverter and NOR2; NOR2 and inverter: bit 4 cleared and bit 5 set at ``ID``
     - old drivers
   * - ``irq``
     - two NOR2 and an inverter: old value or ``STATUS`` bit 2 with ``CTRL`` bit 3
     - old driver, ``core_reset_seen``

Synthesis spreads the address decode over shared gates, so no net carries ``CTRL``'s or ``ID``'s
read select by itself. The stage finds its taps by function: it evaluates every net within eight
gates of the data-phase address and write registers over all 2,048 values of those 11 registers,
with the Liberty function of each cell, and takes a net whose truth table is the one wanted.
``hresetn`` and ``hwdata[3]`` are taken from their ports' buffer trees. Among nets of one function
it takes the one with few loads near the spare, because a tapped net is routed again whole.
Spares come from the two clusters at ``u_ahb`` first, then from the nearest others within 60 um;
the stage stops and names the missing function if none is left.

The new register is a spare scan flop on ``hclk``. It joins the ``hclk`` chain nearest to it, at
a hop whose two flops are on ungated ``hclk`` leaves like its own: its SI takes the predecessor's
output, its SE goes on the successor's ``scan_en`` net, and its QN drives the successor's SI, which
adds one inversion for every later flop of that chain and for its ``scan_out``. The stage writes
the chain report of the change and the list of spares used (``eco/used_spares.tsv``), which the
spare check and the scan shift check read.

Only the touched nets are routed, and every other wire is held. In a scratch copy of the edited
database every other net is made special, its wiring turned into special shapes, and its old
global-route guides are cleared; the global and detailed routers then see fixed metal and route
the touched nets alone. Their wiring is copied back into the edited database operation by
operation, and the stage fails if any net outside the touched list differs from release 1.5's.
No step adds, removes, moves, resizes or swaps a cell: there is no repair, threshold swap, antenna
diode or filler insertion. The flow's final report and GDS steps follow. Equivalence pairs
registers by name, so ``eco/match_names.py`` gives the patched synthesis the layout's names: the
new register takes the used spare flop's instance name.
