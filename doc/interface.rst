Interface
=========

This document gives what is seen at the ports and registers of ``src_top``. Together with the
specification it is enough to verify the block. All data interfaces are valid/ready: a transfer
happens on a rising ``clk`` edge at which valid and ready are both high. Once valid is high it
stays high with stable data until the transfer, and ready may change at any edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous
   * - ``base_valid``, ``base_ready``
     - in, out
     - 1
     - west
     - base level stream
   * - ``base_data``
     - in
     - 64
     - west
     - four base levels, level ``4w + j`` in bits ``16j+15:16j``
   * - ``base_sid``, ``base_init``
     - in
     - 4, 1
     - west
     - stream and initial-context request, sampled with a window's first beat
   * - ``base_last``
     - in
     - 1
     - west
     - high on beat 383 of a window
   * - ``enh_valid``, ``enh_ready``
     - in, out
     - 1
     - west
     - enhancement coefficient stream
   * - ``enh_data``
     - in
     - 64
     - west
     - four signed coefficients in the same bit order
   * - ``enh_last``
     - in
     - 1
     - west
     - high on beat 383 of each pass
   * - ``bs_valid``, ``bs_ready``
     - out, in
     - 1
     - east
     - bitstream
   * - ``bs_data``, ``bs_last``
     - out
     - 64, 1
     - east
     - header and sub-stream words, ``bs_last`` on a pass's last word
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - south
     - AHB clock and reset (active low, synchronous to ``hclk``)
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - out
     - 1, 1, 32, 1
     - south
     - AHB-Lite slave outputs and interrupt
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - south
     - scan chains

Streams
-------

The base port carries windows of 384 beats. ``base_sid`` and ``base_init`` are sampled with the
first beat of a window. The enhancement port carries, for each window in the order of the base
windows, 384 beats of pass 1 followed by 384 beats of pass 2. The block counts beats itself.
``base_last`` and ``enh_last`` are checked against beat 383, and a mismatch in either direction
is a framing error, which increments the error counter of its port and changes nothing else.
An error is counted when its beat leaves the input register, so an enhancement error can wait
there while the pipeline stalls.

``base_ready`` is high when the fill bank can take the beat. A window's first beat waits until
its bank is free, which is when the pass 2 that last read that bank has issued its last read.
``enh_ready`` is high when the pipeline can take a group. A pass 1 group waits until its
window's fill is complete, so a pass 1 beat offered before all 384 base beats of its window have
been taken stays waiting. Nothing is ever dropped, and both ports may be held off for any time.

The bitstream port sends, for each pass in order, one header word and then the pass's data
words (the *Bitstream words* section of the specification). ``bs_valid`` holds its word until
``bs_ready`` takes it, and ``bs_ready`` may stay low for any time.

Registers
---------

The AHB-Lite slave answers every access with zero wait states and an OKAY response. Only word
accesses are defined; ``hsize`` and the low address bits are ignored. Unmapped addresses read 0
and ignore writes. A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5352_0120 + ENGINES
     - block identity, ``ENGINES`` in bits 3:0, revision in bits 7:4 (2 from release 1.6, 1 in
       releases 1.3 to 1.5, 0 before)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 interrupt enable for base framing errors, bit 1 for enhancement framing errors,
       bit 2 for window done (from release 1.3), bit 3 for core reset (from release 1.6)
   * - 0x008
     - ``APPLY``
     - W, R
     - 0
     - write 1 to bit 0 to apply; reads bit 0 as apply pending
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 base framing error, bit 1 enhancement framing error, bit 4 window done (from
       release 1.3), each write 1 to clear; bit 2 core reset since the last apply, bit 3 apply
       pending
   * - 0x010
     - ``WINDOWS``
     - RO
     - 0
     - bits 15:0 windows completed, bits 23:16 base framing errors, bits 31:24 enhancement
       framing errors, as of the last status snapshot; reads 0 after ``hresetn`` until the first
       snapshot, within 16 ``hclk`` cycles
   * - 0x040 + 4s
     - ``QP[s]``
     - RW
     - 0x0014_1A20
     - shadow parameters of stream ``s`` (0 to 15): ``qp_base`` bits 5:0, ``qp_l1`` bits 13:8,
       ``qp_l2`` bits 21:16, other bits read 0

Bits that no field names read 0 and ignore writes. A QP field written above 51 is stored as 51. From release 1.6, ``irq`` is high while any of
``STATUS`` bits 0, 1, 2 and 4 is set and enabled by ``CTRL`` bits 0, 1, 3 and 2 respectively:

.. code-block:: text

   irq = STATUS[0] & CTRL[0] | STATUS[1] & CTRL[1] | STATUS[2] & CTRL[3] | STATUS[4] & CTRL[2]

``irq`` is a combination of register outputs, so it follows a change of ``CTRL`` or ``STATUS``
on the same ``hclk`` edge. Snapshots repeat continuously, at least every 16 ``hclk`` cycles while
``clk`` is at least as fast as ``hclk``. The 8-bit error counters wrap, and a framing error bit is
set when a snapshot shows a count other than the previous snapshot's. A multiple of 256 errors
between two snapshots leaves the count unchanged and sets no bit, which cannot happen while the
``hclk`` period is below 15 ``clk`` periods. The window done bit is set when a snapshot shows a
windows count other than the previous snapshot's, so software learns that windows have been coded
without polling ``WINDOWS``. The 16-bit count wraps, and a snapshot that shows 0 after 0xFFFF
sets the bit like any other change.

The previous counts are taken as 0 while the core is in reset, because the core's counters
restart from 0. A core reset therefore never sets ``STATUS`` bit 0, 1 or 4 by itself, and the
first window coded after it does. The first snapshot after ``hresetn`` only records the counts
and sets no bit, so software reads ``WINDOWS`` after an ``hresetn`` to learn what was coded
meanwhile. When a write of 1 to a write-1-to-clear bit meets a snapshot that sets the bit in the
same ``hclk`` cycle, the bit stays set.

``STATUS`` bit 2 is set while the core is in reset, on the third ``hclk`` edge after the core
reset is asserted. It is cleared when an apply completes, on the same edge as the pending bit 3,
and a write of 1 leaves it set. Software therefore clears the core reset interrupt by an apply
and masks it with ``CTRL`` bit 3. An apply that is pending when the core reset comes completes
only after the core has left reset, so it clears the bit as well.

Releases 1.0 to 1.6 hold each error counter at 255 and set a framing error bit only when a
snapshot shows a higher count, so no error after the 255th sets it. Releases 1.3 to 1.5 read
``ID`` as 0x5352_0110 + ENGINES. There ``CTRL`` bit 3 reads 0 and
ignores writes, and ``STATUS`` bit 2 never raises ``irq``, which is high while any of ``STATUS``
bits 0, 1 and 4 is set and enabled by ``CTRL`` bits 0, 1 and 2. Releases 1.0 to 1.2 have no
window done bit: ``STATUS`` bit 4 and ``CTRL`` bit 2 read 0 there, and ``ID`` reads
0x5352_0100 + ENGINES.

Parameter apply
---------------

Software writes the shadow ``QP`` registers and then writes 1 to ``APPLY``. The apply copies
the shadow registers into the hold set in the same cycle and sets the pending bit. The hold set
stays frozen until the apply ends, so software may write the shadow registers meanwhile; those
writes take effect at the next apply. The core copies the hold set into its active set in one
``clk`` cycle and acknowledges, and the pending bit clears once the acknowledgement has returned.
A window takes its parameters from the active set when its first pass 1 group is accepted.

Where requests meet, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - shadow write while an apply is pending
     - shadow register written, hold set unchanged
   * - apply written while one is pending
     - ignored; software waits for the pending bit to clear
   * - apply copy on the edge at which a window's first group is accepted
     - the window takes the values before the copy
   * - shadow write and ``APPLY`` write in consecutive cycles
     - the apply copies the shadow value written before it
   * - save and load of one context word
     - the load returns the saved set (saves and loads of an engine are served in order)
   * - fill of a bank while a pass reads another
     - always; a bank is filled only when no pass reads it
   * - ``base_init`` on a stream whose flag is set
     - the window starts from the initial states, and its sets are saved as usual
   * - first window of a stream after the core reset
     - starts from the initial states, with ``init`` set in its headers
   * - ``CTRL`` write on the ``hclk`` edge at which a core reset sets ``STATUS`` bit 2
     - both take effect on that edge, and ``irq`` follows the written bit 3 from it: it rises with
       bit 2 if bit 3 is written 1, and stays low if it is written 0
   * - write of 1 to ``STATUS`` bit 2 on that edge
     - ignored, the bit is set
   * - apply that would complete on the edge at which a core reset sets ``STATUS`` bit 2
     - the core reset wins: bit 2 is set and the apply stays pending. The apply is repeated
       once the core has left reset, and its completion clears bit 2 and ``irq`` falls with it
   * - apply that completes one edge or more before a core reset sets ``STATUS`` bit 2
     - the apply completes, and bit 2 is set afterwards and stays set until the next apply

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_n`` alone
     - the core is reset: pipeline, queues, engines, packer, windows in flight, stream flags,
       active parameter set (to the ``QP`` reset value) and status counters; the bank and context
       macro contents are kept but no longer used. ``STATUS`` bit 2 is set in the ``hclk``
       domain. A pending apply completes once the core leaves reset. Bit 2 stays set after the
       reset, so with ``CTRL`` bit 3 set ``irq`` is still high in the first cycle after the core
       reset ends.
     - 16 ``clk`` cycles, and at least 4 ``hclk`` cycles
   * - ``hresetn`` alone
     - the AHB slave is reset: shadow registers, ``CTRL``, ``STATUS`` and the request side of
       both handshakes. The core and the hold set are untouched. An apply in flight either
       completes whole in the core or has no effect; the core never copies a half-changed set.
       ``irq`` is low from the first ``hclk`` edge of the reset and in the first cycle after it,
       because ``CTRL`` is clear.
     - 8 ``hclk`` cycles
   * - both
     - both of the above; both handshakes end idle. ``irq`` is low in the first cycle after
       ``hresetn`` rises.
     - both of the above

Both resets need their clocks running. The core reset is asserted on the second or third ``clk``
edge after ``rst_n`` falls and released on the second or third after it rises. ``base_ready``,
``enh_ready`` and ``bs_valid`` are low from the first ``clk`` edge at which the core reset is
asserted, that is two to three ``clk`` cycles after ``rst_n`` falls, and a beat taken before
that edge counts as transferred. They stay low during the reset. After the core reset is
released, ``base_ready`` may rise at the first edge and ``enh_ready`` once a window has been
filled. ``hresetn`` is taken directly, so the slave takes a transfer in the first ``hclk`` cycle
after ``hresetn`` rises.

``hresetn`` also clears the two-flop synchronizer that brings the core reset into the ``hclk``
domain. When ``hresetn`` alone ends while the core is still in reset, ``STATUS`` bit 2 is set
again only after that synchronizer has refilled. Counting the first ``hclk`` edge at which
``hresetn`` is sampled high as edge 1, the synchronizer fills on edges 1 and 2 and bit 2 is set
on edge 3. The table gives what is read by a transfer taken at each edge, and ``irq`` after the
edge when the transfer taken at edge 1 writes ``CTRL`` bit 3:

.. list-table::
   :header-rows: 1

   * - ``hclk`` edge
     - ``STATUS`` read
     - ``irq``
   * - 1, the end of the first cycle after ``hresetn`` rises
     - 0x0
     - low
   * - 2, at which the ``CTRL`` write takes effect
     - 0x0
     - low
   * - 3
     - 0x4
     - high

``irq`` therefore rises on edge 3 at the earliest, however early ``CTRL`` bit 3 is written.
