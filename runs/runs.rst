Runs
====

One row per run that reached a stage. Setup and hold are at SS (0.63 V, 100 C) with 5% OCV and
30 ps uncertainty, from the flow's own timer; before the clock tree the clocks are ideal and the
parasitics are placement estimates. Before routing, the area is that of the standard cells and
macros at placement. From full_1 on it is the standard-cell area without taps and fill cells
(the final report's cell classes; for closure_3 and closure_4 recomputed from it), and the placed
cells are every placed instance but taps and fill, the ten macros included, where the record
gives them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Placed cells
     - Record
   * - place_1
     - c00c9fa (RTL), 16b2bb1 (flow)
     - global and detailed placement
     - +40.8
     - 0
     - -15.4 (ideal clocks, before repair)
     - not routed
     - not routed
     - 15,312 (cells and macros) at 48%
     - 85,136 kit cells
     - ``place_1.rst``
   * - place_2
     - 5dd0e82
     - global and detailed placement (CI flow, 6 threads)
     - +23.3
     - 0
     - -15.3 (ideal clocks, before repair)
     - not routed
     - not routed
     - 15,427 (cells and macros) at 48%
     - not recorded
     - ``place_1.rst`` (same floorplan; the RTL fixes of 16b2bb1)
   * - route_1
     - c00c9fa (RTL), flow of this record
     - detailed routing, no fill or GDS
     - +3.8 (extracted)
     - 0
     - +9.1 at FF
     - 0
     - 0 (router)
     - +4.8% hold buffers over place_1
     - not recorded
     - ``route_1.rst``
   * - full_1
     - f829f77 (flow), db88b7c (RTL)
     - GDS and a full sign-off run; the flow's scan order changed the logic (370 registers)
     - +0.1 (extracted); sign-off +7.1
     - 0
     - +9.0 at FF; sign-off +9.0
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,548; 513,128 um of wire
     - 86,283 instances at placement, 4,937 taps among them
     - ``full_1.rst``
   * - full_2
     - 21e330e (flow), db88b7c (RTL)
     - GDS and a full sign-off run (tree onwards from full_1's placement)
     - -13.9 (extracted); sign-off -5.0
     - -16.1; sign-off one endpoint
     - +12.3 at FF; sign-off +12.4
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,574; 477,251 um of wire
     - 92,225 (sign-off's placement count, which the record does not break down)
     - ``full_2.rst``
   * - closure_1
     - 4473499 (flow), db88b7c (RTL)
     - GDS and a full sign-off run: 1.6:1 outline, new grid and margins, first VT-swap ECO
     - -8.6 (extracted), +9.3 after the ECO; sign-off +40.1
     - 0 after the ECO
     - +4.5 at FF; sign-off +4.1
     - 0
     - 0 (router); sign-off drc failed (stacked vias written by the ECO's session)
     - 11,111; 476,661 um of wire
     - not recorded
     - ``closure_1.rst``
   * - closure_2
     - cd10cc6 (flow), db88b7c (RTL)
     - tree to GDS from closure_1's placement, 6 threads; sign-off with ``--record``
     - -39.9 (extracted), +33.8 after the ECO; sign-off -6.7
     - sign-off -42.5 on 8 endpoints
     - +4.0 at FF; sign-off +3.5
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,109; 476,614 um of wire
     - 85,856 (as release_1)
     - ``release_1.rst`` (same databases)
   * - release_1
     - cd10cc6 (flow), db88b7c (RTL)
     - ``make signoff`` from a clean clone, 8 threads, 107 min; views
     - as closure_2; sign-off -6.7 (open)
     - sign-off -42.5 on 8 endpoints
     - sign-off +3.5 at FF
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,109; 476,614 um of wire
     - 85,856
     - ``release_1.rst``
   * - closure_3
     - b506044 (flow), db88b7c (RTL)
     - ``make signoff`` from a clean clone, 8 threads, 76 min; fanout limit of 32 in the flow;
       views
     - +17.7 (extracted), no ECO swap needed; sign-off +26.0
     - 0
     - +1.1 at FF; sign-off +0.19
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,160; 481,540 um of wire
     - 86,863
     - ``closure_3.rst``
   * - closure_4
     - df38e65 (flow), db88b7c (RTL)
     - ``make signoff`` from a clean clone, 8 threads, 71 min; 10 ps hold allowance on the west
       and scan inputs in the flow; views; release 1.1
     - +33.1 (extracted), no ECO swap needed; sign-off +40.3
     - 0
     - sign-off +4.9 at FF (a shift path; the inputs +7.5 or more)
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,173; 481,732 um of wire
     - 87,042
     - ``closure_4.rst``
   * - closure_5
     - 98da892 (limits), df38e65 (flow), db88b7c (RTL)
     - ``make signoff`` from a clean clone, 8 threads, 84 min; the corrected macro power in the
       sign-off limits, closure_4's flow
     - as closure_4; sign-off +40.3
     - 0
     - sign-off +4.9 at FF
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,173; 481,732 um of wire (the same layout as closure_4)
     - 87,042
     - ``closure_5.rst``
   * - release_2
     - bd75a71 (flow), db88b7c (RTL)
     - ``make signoff`` from a clean clone, 8 threads, 99 min; clock tree balancing step; views;
       release 1.2, sign-off ``--release`` SIGNOFF PASS
     - +28.5 (extracted), no ECO swap needed; sign-off +37.0
     - 0
     - sign-off +5.0 at FF (a scan path; the inputs +10.8 or more)
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,165; 481,797 um of wire
     - 86,924
     - ``release_2.rst``
   * - eco_1
     - 32c9234 (ECO stages) on release_2's database
     - release 1.3 ECO stages to GDS in the project's folder, 8 threads, 26 min; sign-off of the
       ECO configuration: every check but ``mutants`` (24 of 30 before the bench's new checks)
       and ``record``
     - sign-off +36.8
     - 0
     - sign-off +6.2 at FF
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,185; 483,273 um of wire
     - 87,107 (234 added, 51 removed, 0 moved)
     - ``eco_1.rst``
   * - release_3
     - 32c9234 (flow and ECO stages); sign-off with the bench of ba12af8
     - ``make signoff`` from a clean clone, 8 threads: release 1.2 in 68 min (same ``6_final`` as
       release_2), the ECO in 25 min (same databases as eco_1); release 1.3, ECO sign-off
       ``--release`` SIGNOFF PASS
     - sign-off +36.8
     - 0
     - sign-off +6.2 at FF (the inputs +8.6 or more)
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,185; 483,273 um of wire
     - 87,107
     - ``release_3.rst``
   * - power_1
     - release_3's sign-off report (1484ca8)
     - power split by class, unit and register group; tree trials on release 1.2's placement
     -
     -
     -
     -
     -
     -
     -
     - ``power_1.rst``
   * - release_3b
     - 1484ca8
     - ``make signoff`` from a clean clone, 8 threads: release 1.2 in 54 min, the ECO in 23 min,
       same databases as release_3; both configurations SIGNOFF PASS in the run
     - sign-off +36.8
     - 0
     - sign-off +6.2 at FF (the inputs +8.6 or more)
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,185; 483,273 um of wire
     - 87,107
     - ``release_3b.rst``
   * - power_2
     - c120b09
     - ``make signoff`` from a clean clone, stopped in the tree stage's repair: 321 setup misses
       after the tree, worst -204 ps, on the context store's arbiter, the unit FIFO's push and the
       packer's outputs
     - -204 after the tree (repair at -80 when stopped)
     - -33,118
     - not reached
     - not routed
     - not routed
     - 14,155 (synthesis)
     - 80,237 synthesized
     - ``power_2.rst``

   * - power_3
     - 842a873, from the tree on 4d6654c; ECO stage of b44d6c3
     - ``make signoff`` from a clean clone, 8 threads, to GDS; sign-off stopped after 23 checks:
       ``clocks`` (158 ps edges at TT with BUFx4 leaves) and ``crossings`` failed, the rest passed;
       44.04 mW
     - +26.2 (flow, extracted)
     - 0
     - +2.5 at FF after the ECO's hold swaps (flow, extracted)
     - 0
     - 0 (router)
     - 10,832 at the tree
     - 84,428 at the tree
     - ``power_3.rst``
   * - power_4
     - 7249c03, from power_3's placement
     - ``make cts route eco final`` in power_3's clone, 8 threads, the builder's own leaves;
       ``signoff run --record`` SIGNOFF PASS, 27 passed; 46.89 mW
     - sign-off +35.5
     - 0
     - sign-off +4.6 at FF
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 10,948; 473,481 um of wire
     - 84,918
     - ``power_4.rst``
   * - release_4
     - 7249c03 (flow), checks on a453955 (record rows)
     - the steps of ``make signoff`` from a clean clone, 8 threads; same databases as power_4;
       release 1.4, SIGNOFF PASS in the run and ``--release`` SIGNOFF PASS, 28 passed each
     - sign-off +35.5
     - 0
     - sign-off +4.6 at FF (the inputs +9.9 or more)
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 10,948; 473,481 um of wire
     - 84,918
     - ``release_4.rst``
   * - hold_buffers_1
     - 56fb211, from release_4's placement
     - classes of release 1.2's and 1.4's hold buffers; ``make cts`` at 4 threads with the SRAM
       clock pins in the tree's balancing step, 4,611 hold buffers at the tree (5,063)
     - +25.2 at the tree
     - 0
     - +10.0 at FF at the tree
     - not routed
     - not routed
     - not recorded
     - not recorded
     - ``hold_buffers_1.rst``
   * - spare_1
     - c533df5, from release_4's resized placement
     - spares placed, tree (4,786 hold buffers inserted, gated groups up to 79 ps late), stopped
       in detailed routing
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - not recorded
     - ``spare_1.rst``
   * - spare_2
     - e085df5, spare_1's placement
     - ``make cts route eco final``, 8 threads, register-tree root delay; ``signoff run`` SIGNOFF
       PASS, 29 passed, 47.22 mW
     - sign-off +23.1
     - 0
     - sign-off +7.2 at FF
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,090.5; 473,348 um of wire
     - 86,099
     - ``spare_1.rst``
   * - spare_3
     - 5b2b0cf, spare_1's placement
     - ``make cts route eco final``, 8 threads, SRAM clock pins in the tree's balancing step;
       ``signoff run --record`` SIGNOFF PASS, 28 passed, 47.24 mW; every project check passed
     - sign-off +18.3
     - 0
     - sign-off +5.8 at FF
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,082.6; 472,606 um of wire
     - 85,985
     - ``spare_1.rst``
   * - release_5
     - 7f95f41
     - ``make signoff`` in a clean clone of exactly the release commit, 8 threads; same databases
       as spare_3; release 1.5, SIGNOFF PASS in the run and ``--release`` SIGNOFF PASS, 28
       passed each, every project check passing
     - sign-off +18.3
     - 0
     - sign-off +5.8 at FF (the inputs +10.2 or more)
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,082.6; 472,606 um of wire
     - 85,985
     - ``release_5.rst``
   * - setup_trace_1
     - 5103991, on the final databases of release_4 and release_5
     - the worst setup path at SS of release 1.5 (``bs_ready`` to ``u_packer.bs_data[56]``)
       against release 1.4, stage by stage (``make path-compare``): launch 8.4 ps later, capture
       6.1 ps earlier, input net 9.3 ps slower
     - sign-off +18.3; the same path +40.6 in release 1.4
     -
     -
     -
     -
     -
     -
     - ``setup_trace_1.rst``
   * - metal_1
     - aecb78c to 2b707a0, on release_5's final database
     - release 1.6's change in metal (``make eco-metal``), 8 trials: 1 to 7 stopped on names, the
       decoder, the router's options, stale guides, a corner-spacing violation against a 28-load
       tap and the router's crash writing pin access points; trial 8 to GDS, ``src_top_eco``
       SIGNOFF PASS with ``--record``, 29 passed
     - sign-off +18.3
     - 0
     - sign-off +5.8 at FF (new endpoints +14.6 or more)
     - 0
     - 0 (router, touched nets only); sign-off drc passed on its sample
     - 11,082.6; 472,966 um of wire (522 um new)
     - 85,985
     - ``metal_1.rst``
   * - release_6
     - 2b707a0
     - ``make signoff`` in a clean clone of exactly the release commit, 8 threads; release 1.5's
       databases and trial 8's change again (SHA-1); SIGNOFF PASS for ``src_top`` (28 passed) and
       ``src_top_eco`` (29 passed) in the run and with ``--release``, every project check passing
       on both layouts
     - sign-off +18.3
     - 0
     - sign-off +5.8 at FF
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 11,082.6; 472,966 um of wire
     - 85,985
     - ``release_6.rst``
   * - framing_1
     - a101115 (flow, clean clone), sign-off at 87142d3
     - the delivered RTL of release 1.7 to GDS, 8 threads; the first sign-off failed on ``rst_n``
       into the ``hclk`` core reset synchronizer in ``shift`` (-2.83 ns at SS), and after the
       constraint fix SIGNOFF PASS with ``--record``, 28 passed
     - sign-off +41.7
     - 0
     - sign-off +5.8 at FF
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 10,998.6; 461,713 um of wire
     - 84,810
     - ``framing_1.rst``
   * - release_7
     - 6781f6d (clone made at d33db98, fast-forwarded before sign-off)
     - ``make signoff`` in a clean clone, 8 threads; framing_1's databases again (SHA-1); SIGNOFF
       PASS (28 passed) in the run and with ``--release``, every project check passing
     - sign-off +41.7
     - 0
     - sign-off +5.8 at FF
     - 0
     - 0 (router); sign-off drc passed on its sample
     - 10,998.6; 461,713 um of wire
     - 84,810
     - ``release_7.rst``
