Runs spare_1 to spare_3: spare cells and the tree
=================================================

The three runs add the spare clusters of ``flow/spares.tcl`` to release 1.4's flow. Each starts
from release 1.4's resized placement (``3_4_place_resized.odb`` of run release_4, whose inputs
the spares do not touch), runs detailed placement with the spares, and then the tree, route,
ECO and final stages at the pinned 8 threads.

Placement
---------

The insertion matched every master by Liberty function among the usable LVT cells:

::

   Spare masters: nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L
     oai22 OAI22x1_ASAP7_75t_L xnor2 XNOR2x2_ASAP7_75t_L inv INVx2_ASAP7_75t_L
     buf BUFx4_ASAP7_75t_L dly BUFx2_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L sdff SDFHx1_ASAP7_75t_L
   [INFO FLW-0177] 48 spare clusters, 1296 cells, 147.67 um2

Twelve clusters moved off macros, their halos and the clusters placed before them, by 3.0 to
8.5 um. The first trial called
``global_connect`` after marking the spares dont_touch, and OpenROAD skips such instances
(ODB-0383), so their supply pins stayed open. The insertion now connects the supplies first and
stops if a spare's supply pin is not on its net. Two unit clusters first landed on the same place
when both were pushed off a macro, so each placed cluster now keeps the next ones off its box.

``make early`` on the first placed database with spares passed its 5 checks, so the spare flops
stand as clocked registers in both modes (SC1). On that placement the farthest standard cell was
29.07 um from a cluster centre, between two bank macros of the west column.

Run spare_1: the tree
---------------------

With 92 more sinks the builder made a register tree whose mean arrival came 19 ps earlier than
in release 1.4 (378.5 against 397.5 ps), while the gates' subtrees stayed where they were. Gate
balance then found 87 gates trailing by more than 20 ps and moved each one level up. Many of them
landed on the same upper nets, and one net took 66 pins::

   g_bac[2].u_bac.g_set[0].g_pair[6].u_gate.u_icg net delaynet_12_clk fanout 66
     CLK arr 349.8 slew 214.4  GCLK arr 399.9 slew 28.0
   Gate balance: gates' registers from 78.6 ps after to 8.8 ps before the ungated mean (378.5 ps)
   [INFO RSZ-0032] Inserted 4786 hold buffers.

The run was stopped in detailed routing.

Run spare_2: the register tree's root
-------------------------------------

``flow/gate_balance.tcl`` now weighs the gated registers as a whole first. When they trail the
ungated mean by more than 5 ps (the middle of the window of 20 ps behind to 10 ps ahead that each
gate is held to), the register tree's root takes one tree buffer of delay a round. A late gate's
move up is kept only where its registers then trail less. Spare flops no longer count in the
ungated mean, because they are on no timing path::

   Gate balance: gated registers trail the ungated mean by 9.4 ps
   Gate balance: gated registers trail the ungated mean by -14.1 ps
   Gate balance: round 1, 76 delay buffers
   Gate balance: round 2, 31 delay buffers
   Gate balance: round 3, 1 delay buffers
   Gate balance: gates' registers from 16.1 ps after to 9.4 ps before the ungated mean (401.9 ps)
   [INFO RSZ-0032] Inserted 2955 hold buffers.

One BUFx12 moved the register tree by 23.5 ps, so no gate moved up, and 108 gates took delay
buffers (release 1.4: 61). Sign-off on the final database ended SIGNOFF PASS with 29 passed, the
record check included against release 1.4's rows. ``make check-spares`` passed on its tree, routed
and final databases, with the farthest standard cell 29.34 um from a cluster.

Run spare_3: late SRAM clocks
-----------------------------

Run hold_buffers_1 traced most of release 1.4's added hold buffers to SRAM inputs behind late
register leaves, and ``flow/clock_balance.tcl`` now judges the SRAM clock pins against the port
registers' mean as well. Run spare_3 is spare_2's placement with both changes::

   Gate balance: gates' registers from 16.1 ps after to 9.4 ps before the ungated mean (401.9 ps)
   Clock balance: 335 port registers, mean arrival 404.7 ps, 10 SRAM clock pins, 7 late last-level buffers
   [INFO RSZ-0032] Inserted 2832 hold buffers.

``make report-cts`` read +25.3 ps setup at SS and +8.1 ps hold at FF on the tree, and the ECO
found the routed database at +27.8 ps setup and +3.7 ps hold on the flow's own extraction, with
nothing to swap. ``signoff run --record`` on its final database ended SIGNOFF PASS with 28
passed, and its rows are release 1.5's record. The project's checks of ``make signoff`` all
passed on it, run one by one: GDS layers, clock at TT (insertion 241.2 ps, skew 27.8 ps), scan
shift (9,134 chained flops, 96 spare flops outside the chains), spares (48 whole clusters,
farthest cell 29.34 um), IR at the specified macro power, IR at the listed power, floorplan
(46.60% at the floorplan), SLVT share (6.1%) and the probes.

Results
-------

Sign-off figures of the final databases (``signoff run``; the hold buffers are the ``hold*`` cells):

.. list-table::
   :header-rows: 1

   * - Figure
     - release_4
     - spare_2
     - spare_3
   * - Setup, ``func`` at SS (ps)
     - +35.5
     - +23.1
     - +18.3
   * - Hold at FF (ps)
     - +4.6
     - +7.2
     - +5.8
   * - Clock edges at TT (ps, limit 60)
     - 54.7
     - 45.1
     - 52.2
   * - Port skew (ps)
     - 20.1
     - 19.3
     - 18.5
   * - Power on the workload at TT (mW)
     - 46.89
     - 47.22
     - 47.24
   * - Clock network power (mW)
     - 6.30
     - 6.52
     - 6.54
   * - Placed cells, macros included
     - 84,918
     - 86,099
     - 85,985
   * - Standard-cell area (um2)
     - 10,948.3
     - 11,090.5
     - 11,082.6
   * - Hold buffers
     - 5,171
     - 4,976
     - 4,863
   * - Clock gate delay buffers, register-tree root delays
     - 61, 0
     - 109, 1
     - 109, 1

The spares add 1,296 cells and 147.7 um2. The clock network draws 0.24 mW more than in release
1.4, with the 96 spare flops' clock pins, 48 more gate delay buffers and the root delay. Setup at
SS lost 17 ps against release 1.4, and the worst path of spare_3 was not traced.

Not checked
-----------

* The spare_1 tree was not taken through routing.
* No run of spare_2's or spare_3's flow was repeated; the release run rebuilt spare_3's from a
  clean clone (run release_5).
* The insertion keeps a cluster clear only of macros, halos, blockages and the clusters before
  it, not of tap cells; detailed placement legalizes them.
