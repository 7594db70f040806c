Integration notes
=================

``src_top`` is one flat hard block on ASAP7 with its own clock trees, ten SRAM macros and a
power grid that ends on M7 straps. It uses M1 to M7 and leaves no track over it to the chip.
The ports and the register map are in the *Interface* document. Every figure below comes from
run release_7 (release 1.7), and the included tables are generated from its views and its
sign-off report (``make integration-tables``).

Changes in release 1.7
----------------------

Release 1.7 is a new layout of release 1.6's function, with release 1.6's outline and every port
on the same side, layer and edge region. For the chip this changes:

* the framing error bits: the error counters wrap, and the *Interface* document, section
  Registers, gives when a bit is set. ``ID`` still reads revision 2;
* ``rst_n`` in ``shift``, which reaches every core register directly there and is held to
  1.0 ns of wire to each of them, with hold checked against ``clk`` (section Port budgets);
* every view, written again from the new layout. The cells and their places differ from
  release 1.6, all 48 spare clusters are unused, and the chains hold 9,135 flip-flops in a new
  order, 667 of them in chain 15. The register of ``CTRL`` bit 3 is an ordinary flip-flop there;
* the pin positions. The pin placer sets each pin within its side's region from the new cell
  placement, so positions along the edge and the order within a side differ from release 1.6
  (for example ``base_data`` from 32.172 to 42.924 um became 32.364 to 41.772 um, and
  ``base_sid`` now comes before ``base_valid`` and ``base_last``). The chip must take them from
  the pin table in section Placement and pins or from the LEF;
* the power and the clock insertion in the tables below.

Changes in release 1.6
----------------------

Release 1.6 adds a core reset interrupt to release 1.5 as a change in metal on its final layout.
The outline, pins, pin order and every cell and fill cell of release 1.5 stay where they were,
so a chip that planned with release 1.5 keeps its floorplan, grid and pin connections. Nineteen
spare cells of the clusters at ``u_ahb`` were wired to make the change. For the chip this
changes:

* the register map: ``CTRL`` bit 3 enables ``STATUS`` bit 2 (core reset since the last apply)
  onto ``irq``, and ``ID`` reads 0x5352_0120 + ENGINES (revision 2). The *Interface* document,
  section Registers, gives the rules;
* ``irq``, which is now also high while ``STATUS`` bit 2 and ``CTRL`` bit 3 are both set. Software
  that leaves ``CTRL`` bit 3 at 0 sees release 1.5's ``irq``. The output stays a level from
  ``hclk`` registers through logic, within the AHB output budget;
* scan chain 15 on ``hclk``, which grows from 666 to 667 flip-flops. The spare flip-flop that
  holds ``CTRL`` bit 3 follows position 617, so positions 1 to 617 are as before, and every later
  flip-flop and ``scan_out[15]`` sees one inversion more. The other chains are unchanged;
* the clock tables, in which the new flip-flop counts as an ``hclk`` port register (342 in
  place of 341) and the ``hclk`` insertion moves by at most 0.5 ps. ``clk`` reads as before. The
  integration constraints name other reference registers for both clocks, and the least input
  hold margin goes from +10.24 to +10.15 ps;
* the views, which were written again from the change's database. The netlists, parasitics,
  timing models, constraints, GDS and chain report hold the change, while the abstract is the
  same file as release 1.5's.

Changes in release 1.5
----------------------

Release 1.5 has release 1.4's function, register map, outline, pins, pin order and scan chains,
and carries 48 clusters of spare cells for metal-only fixes (section Spare cells). It is a new
layout, so every view is written again. For the chip this changes:

* the power: 47.2 mW on the workload at TT in place of 46.9 mW, with the spares' clock pins and
  leakage;
* the clock insertion in the clock tables, since the register tree's root takes one more
  buffer and the 96 spare flops are clock sinks on register leaves;
* the netlist and the physical views, which hold the 1,296 spares;
* the order of the flip-flops within each chain, which follows the new tree's leaves. The chains
  hold the same flip-flops as in release 1.4, with the same lengths, and no spare is in a chain.

Changes in release 1.4
----------------------

Release 1.4 has release 1.3's function, register map, outline, pins and pin order, and draws
less power. It is a new layout, so every view is written again. For the chip this changes:

* the power: 46.9 mW on the workload at TT in place of 54.3 mW, so the current per rail
  and the drop in the tables below are lower;
* the clock structure: 168 clock gates (13 in release 1.3) take the register groups that load
  in few cycles, each with SE on ``scan_en``, so ``scan_en`` must stay 0 in functional use as
  before, and the clock insertion in the clock tables is release 1.4's;
* the scan chains, which were stitched again from the new placement: the same 16 chains and
  ports, 9,134 flip-flops, chain 15 on ``hclk``, in the order of the new chain report.

Changes in release 1.3
----------------------

Release 1.3 adds a window-done interrupt to release 1.2 as a functional ECO on its final layout.
The outline, pins, pin order and every cell of release 1.2 stay in place, so a chip that planned
with release 1.2 keeps its floorplan, grid and pin connections. For the chip this changes:

* the register map: ``STATUS`` bit 4 (window done, write 1 to clear), ``CTRL`` bit 2 (its
  interrupt enable) and ``ID``, which reads 0x5352_0115 (bits 7:4 read 1). The *Interface*
  document, section Registers, gives the rules;
* ``irq``, which is now high while any of ``STATUS`` bits 0, 1 and 4 is set and enabled. It
  stays a level from ``hclk`` registers through logic, within the AHB output budget;
* scan chain 15 on ``hclk``, which grows from 648 to 666 flip-flops. The 18 new flip-flops
  follow the old end of the chain, so positions 1 to 648 are as before and the other chains are
  unchanged;
* the timing views, netlists and parasitics, which were written again from the ECO's database.

Placement and pins
------------------

The sides follow the data flow of the chip. Base levels and enhancement coefficients come from
the base-layer coder and the transform on the west (``base_`` on the north half of the edge,
``enh_`` on the south half), and the bitstream leaves east towards the stream muxer. The AHB
port, both clocks, both resets and the scan ports are on the south edge, the AHB pins in the
middle third. The west and east pins are on M4 and the south pins on M5. The table is read from
the LEF abstract of the hand-off.

.. include:: integration_pins.rst

Routing
-------

The block routes on M1 to M7. The abstract has an obstruction over the whole outline on every
layer from M1 to M7, so the chip routes around the block and never over it. Pins are reached
at the edge, on their own layer.

Clocks
------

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

``clk`` and ``hclk`` are asynchronous to each other, and every crossing is inside the block.
The chip balances its own clocks against the block's insertion delay below. It is measured on
the final layout with the hand-off SPEF and the ``func`` constraints, derates off, and with the
clock pin driven by a ``BUFx2_ASAP7_75t_L`` as the port drivers assume (that buffer's delay is
included). Macros are not counted as registers. The port registers are those that a data port
reaches or that drive an output port directly.

.. include:: integration_clocks.rst

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears alone
     - First cycle after release
   * - ``rst_n`` (asynchronous, active low)
     - 16 ``clk`` cycles and at least 4 ``hclk`` cycles, both clocks running
     - the core: pipeline, queues, engines, packer, windows in flight, stream flags, active
       parameter set (to the ``QP`` reset value) and status counters. Macro contents are kept
       but no longer used. ``STATUS`` bit 2 is set. A pending apply completes once the core
       leaves reset.
     - the core reset is released on the second or third ``clk`` edge after ``rst_n`` rises,
       and ``base_ready`` may rise at the first edge after that; ``enh_ready`` follows once a
       window has been filled
   * - ``hresetn`` (synchronous to ``hclk``, active low)
     - 8 ``hclk`` cycles
     - the AHB slave: shadow registers, ``CTRL``, ``STATUS`` and the request side of both
       handshakes. The core and the hold set are untouched.
     - a transfer is taken in the first ``hclk`` cycle after ``hresetn`` rises

The core reset is asserted on the second or third ``clk`` edge after ``rst_n`` falls.
``base_ready``, ``enh_ready`` and ``bs_valid`` are low from that edge on. A beat taken before it
counts as transferred. With both resets, both handshakes end idle. In ``test_mode`` the
synchronizer is bypassed and ``rst_n`` drives the core reset directly.

Port budgets
------------

The budgets are counted from the mean arrival of the port's clock at the block's registers
(in the integration constraints, a reference register chosen at TT). An input must be stable
at the pin by the input delay after that arrival. An output is valid at the pin by the period
less the output delay, and the chip's path from the pin to its own register must fit in the
output delay. The minimum delays are 0 ps, so the chip's own hold paths must not be faster than
the block's clock arrival. The block's own hold margin at its inputs is small: in run release_7
the least is +9.38 ps at FF, on the west edge from ``base_data[55]`` into
``u_base_skid.out_data[55]`` (``make input-hold``, with sign-off's parasitics). The AHB inputs' delays count from the
``hclk`` register nearest the mean arrival, so a change to the set of ``hclk`` registers can
move all of them by about a picosecond.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in
     - ``func`` out
     - ``shift`` in and out
   * - ``base_*``, ``enh_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - 3.0 ns
   * - ``bs_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - 3.0 ns
   * - ``scan_in[0:14]``, ``scan_out[0:14]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 300 ps
     - 300 ps
     - 3.0 ns
   * - AHB ports, ``hresetn``, ``irq``
     - ``hclk``
     - 1.0 ns
     - 1.0 ns
     - 3.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 750 ps
     - 750 ps
     - 3.0 ns
   * - ``rst_n``
     - ``clk``
     - 0 ps, and at most 1.0 ns of wire inside the block
     -
     - 0 ps, at most 1.0 ns of wire to every register, hold checked

Every input is assumed driven by ``BUFx2_ASAP7_75t_L`` and every output loaded by 3 fF. These
drivers and loads are in the block's sign-off only. The timing views and the integration
constraints leave them out, so the chip's own drivers and loads are not counted twice. The
timing views include the block's derates (5% on cells and nets, 10% on the SRAM macros).

Power
-----

The chip feeds each rail on the block's M7 straps at least every 30 um in x and y, at the
points that the block's IR analysis uses. The block draws the current below from its feed
points on the workload, and its worst static drop uses the share shown of the 21 mV limit (3%
of 0.70 V). What is left is what the chip's own grid may add up to the feed points. The first
table is sign-off's ``power`` and ``ir`` of run release_7, and the chip should plan
with it.

.. include:: integration_power.rst

On the workload at TT the block draws 47.1 mW in sign-off, 67.3 mA a rail at 0.70 V, with each
128x64 macro at its Liberty power (2.82 mW, above the specification's 1.5 mW) and the 256x128 at
the specification's 4 mW. The worst drop, 2.13% on VDD and 2.11% on VSS, is at the 128x64 macro
``u_bank_2.u_mem_1``. The second table is the project's own check on the same instance power:
with the specification's macro power the block draws 35.2 mW and drops 1.37% and 1.34%.
The chip should size its supply for sign-off's figure. The 168 clock gates close the clocks of
registers that hold their value, so the block's current follows its traffic more than release
1.3's did; the figures are those of the sustained workload.

Test
----

Scan is full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
clocked by ``clk`` and chain 15 by ``hclk``. In ``shift`` both clocks run at 100 MHz and
``scan_en`` and ``test_mode`` are 1. ``scan_en`` selects the scan input of every scan flip-flop
and opens every clock gate. ``test_mode`` bypasses the reset synchronizer, so ``rst_n`` drives
the core reset directly. Both must be 0 in functional use. ``scan_en`` and ``test_mode`` change
only between shift and capture, and the tester spaces them by whole shift periods.

The scan flip-flops have an inverting output, so data is inverted once at every flip-flop. The
chain report of the hand-off gives, line by line, the chain, the position from ``scan_in``, the
number of inversions up to that flip-flop's output, and the flip-flop. The chains were ordered
by clock leaf after the clock tree was built.

.. include:: integration_scan.rst

Spare cells
-----------

From release 1.5 the block carries 48 clusters of spare cells, so that a fix found after
release can be made in M1 to M7 and their vias alone. Each cluster holds 27 LVT cells:

.. list-table::
   :header-rows: 1

   * - Function
     - Master
     - Cells
   * - ``sdff``
     - SDFHx1_ASAP7_75t_L, the chained flops' scan flip-flop
     - 2
   * - ``nand2``, ``nor2``
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 4 each
   * - ``aoi22``, ``oai22``
     - AOI22x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L
     - 2 each
   * - ``xnor2``
     - XNOR2x2_ASAP7_75t_L
     - 2
   * - ``inv``
     - INVx2_ASAP7_75t_L
     - 6
   * - ``buf``
     - BUFx4_ASAP7_75t_L
     - 2
   * - ``dly``
     - BUFx2_ASAP7_75t_L, the hold buffers' master
     - 2
   * - ``tielo``
     - TIELOx1_ASAP7_75t_L
     - 1

A spare is named ``spare_<cluster>_<function>_<n>``, with n from 0, and its cluster's tie net
``spare_<cluster>_lo``. The clusters ``g00`` to ``g74`` sit at the centres of an 8 by 5 grid
over the core, column first from the south-west, and ``ahb0``, ``ahb1``, ``seq0``, ``seq1``,
``packer0``, ``packer1``, ``ctx0`` and ``ctx1`` at the cell centroids of the control units.
In an unused spare every data input, the flops' D, SI and SE included, is on the tie net, and
every output is open. The flops of ``ahb0`` and ``ahb1`` are clocked by ``hclk`` and the others
by ``clk``, each from an ungated register leaf of the tree. Unused spare flops are in no scan
chain, and the chain report does not list them. Every spare but the flops is dont_touch in the
database.

.. include:: integration_spares.rst

A metal-only fix on this layout:

* cuts the inputs that it uses from the tie net and wires them to the function, and drives the
  changed logic from the spare's output;
* puts a used flip-flop into scan by wiring SE to ``scan_en`` and splicing its SI and output
  into the nearest chain, which the chain report then shows;
* forces a clock gate whose enable must change open through a spare NOR2 and inverter on its
  enable, since there is no spare clock gate;
* mends a hold miss on a new path with the delay cells and inverters of the nearest cluster;
* routes the changed nets and redoes the metal fill.

Such a fix skips every step that adds, moves, resizes or swaps a cell, the flow's threshold
swaps included, so the base layers stay as they are. Sign-off's ``frozen`` check with
``base_layers`` kept, against this release's final database, confirms it.

Release 1.6 made its core reset interrupt this way on release 1.5's layout, with 19 spares of
``ahb0`` and ``ahb1``. The *Releases* document describes that change, and its stage runs at
2b707a0.

Hand-off views
--------------

``make views`` writes every view from the final database, one OpenROAD session per step and
corner, and a manifest (``MANIFEST.tsv``) with each file's size and SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``src_top.gds``
     - layout, M1 to M7. The SRAM cells are empty, because the kit's macros are black boxes
       with no layout, so the chip merges no SRAM layout either.
   * - ``src_top.lef``
     - abstract: pins on their layers at the edge, M7 supply straps, obstructions over the whole
       outline on M1 to M7
   * - ``src_top.v``
     - final netlist without taps, fillers and decaps, and without supply pins
   * - ``src_top_physical_pg.v``
     - final netlist with every placed cell, taps, fillers and decaps included, and supply pins
   * - ``src_top_func_slow.lib``, ``src_top_func_typ.lib``, ``src_top_func_fast.lib``
     - timing models of ``func`` at SS, TT and FF
   * - ``src_top_shift_slow.lib``, ``src_top_shift_typ.lib``, ``src_top_shift_fast.lib``
     - timing models of ``shift``, which the chip needs to time its scan connections, since
       ``func`` holds ``scan_en`` at 0 and so has no arc from ``scan_in``
   * - ``src_top.spef``
     - parasitics of the final layout, for every corner
   * - ``src_top_func.sdc``, ``src_top_shift.sdc``
     - constraints of each mode without the port drivers and loads. They read without the
       SDC procedures of the sign-off command, because the reference register is written in.
   * - ``src_top_scan_chains.txt``
     - scan chain report
   * - ``make_platform.py``
     - technology script that makes the seven-layer platform

Each timing model is written in a session that holds only its own corner's cell views, because
with several corners loaded the fast model takes the slow corner's clock-to-output. Sign-off
extracts once, with the kit's extraction rules and the kit's via resistances, and times SS, TT
and FF with that one SPEF. Its three files are the same extraction. The hand-off SPEF repeats
it on the final database and equals sign-off's apart from the date line. The flow's own SPEF
differs from both (reduced rules, no via resistance) and is not handed off.

The chip builds the seven-layer platform from its own kit installation with
``python3 make_platform.py --source <kit>/platforms/asap7 --output <folder>``. The script
removes M8, M9, Pad and their cuts, vias and via rules, and stops if the kit differs from what
it expects. The chip itself can keep M8 and M9 above the block for its own grid and routing.

Estimates
---------

* The SRAM timing is the kit's single typical view, used at every corner with a 10% derate.
* The SRAMs are black boxes in the GDS. Their layout, and the DRC and LVS inside them, come
  from the memory supplier.
* DRC in sign-off covers the tool's sample of windows, not the whole layout.
* The power and static drop rest on the workload's instance power and on the macros' power from
  the kit's Liberty views and the specification, not on a memory supplier's figures.
