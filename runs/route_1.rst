Run route_1: clock tree, global and detailed routing
====================================================

We took the placed database of run place_1 (RTL of c00c9fa) through the clock tree, global
routing and detailed routing in a work area of its own (``make cts global-route detail-route
report-route`` with ``ORFS_WORK=build/orfs_route``, 8 threads). Fill, GDS and the final report
were not run, and no sign-off check has been made on this database. The RTL of this run still
has the neighbor-row fault that 16b2bb1 fixed, so the run judges the physical design only.

Clock tree
----------

The SRAM clock pins leave the clock net before the tree is built and join the nearest register
leaf buffer afterwards (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``), and clock wires are
estimated on M5. The tree has 645 leaf buffers of BUFx12 and a depth of 6 to 7.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 7618
   [INFO CTS-0100]  Leaf buffers 645
   Macro clock pin u_bank_0.u_mem_2.u_macro/clk on clknet_leaf_128_clk_regs, 2.8 um from its driver
   [INFO RSZ-0046] Found 7828 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10220 hold buffers.

Insertion delay on ``clk`` is 265 to 369 ps at SS after extraction, against the plan's 300 ps at
TT, and the reported latency spread is 104 ps. The clock gates sit on a shallower tree of their
own, which accounts for most of that spread. About 80% of the hold buffers are on scan shift
paths, because neighboring flops of a chain hang on different leaves.

Routing
-------

Global routing had no overflow on any layer, with M2 at 41.9% and M6 and M7 (shared with the
grid) at 12.1% and 0.6%. Detailed routing went from 20,538 violations to none in 33 minutes.

.. code-block:: text

   Total          4351786        805897           18.52%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 469935 um.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS (ps)
   * - after the tree, placement parasitics
     - -8.8 / -274.6
     - +40.9
     - +214.3
     - +16.5
   * - after global routing
     - -30.4 / -1,493.5
     - +31.9
     - +203.4
     - +19.9
   * - after detailed routing, extracted
     - +3.8 / 0
     - +22.8
     - +200.1
     - +9.1

The worst setup paths at global routing end on the scan-enable pins of ``hclk`` flops
(``u_cdc.hold_parameters[120]/SE``, -30.4 ps). The flow's SDC leaves ``scan_en`` free and times
it from ``clk``, so these are ``clk`` to ``hclk`` paths under the 1.0 ns crossing bound. The next
run gives ``scan_en`` and ``test_mode`` their own input delay against each clock, and orders each
chain within its clock leaf after the tree to remove most of the 10,400 hold buffers.

What was not run
----------------

Fill, GDS, the final report, the shift-mode timing and every sign-off check. The figures come from
the flow's own timer with typical-only SRAM views and are estimates.
