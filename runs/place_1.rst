Run place_1: first synthesis and placement
==========================================

We took the full RTL with ``ENGINES`` = 5 through synthesis, floorplan and placement on the
seven-layer platform (``make place``, 8 threads). The netlist came from the RTL of commit
c00c9fa, which is the RTL of 16b2bb1 except for the neighbor-row fix in ``src_ctx_sel`` and the
ungated QP shadow registers. Neither moves the figures below by more than a few cells.

Size and the choice of ENGINES
------------------------------

Synthesis mapped 84,357 cells (9,146 flip-flops, 29 clock gates, ten macros) with 14,568 um2 of
cell and macro area, and placement ended with 85,136 kit cells. The specification asks for the
``ENGINES`` value nearest 50,000 placed instances unless the sustained workload then falls
below 3.5 coefficients per cycle. The queue model gives:

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Workload b
     - Busiest engine's bins
     - Coefficients per cycle
   * - 4
     - 1.176
     - 492
     - 3.30
   * - 5
     - 1.176
     - 395
     - 3.80
   * - 6
     - 1.176
     - 328
     - 3.98

Four engines would come nearest 50,000 instances but miss 3.5, so we took 5, the smallest that
reaches it. The bench measures 3.765 on the RTL. The block is then about 85,000 instances, well
over the planned 50,000. Most of it is the five engines (about 9,600 cells each) and the four
lanes (about 5,200 generic cells each). Synthesis runs with ``-noabc``, which skips the generic ABC
pass of Yosys's ``synth`` before the flow maps the netlist with its own ABC script. A later
synthesis of the frozen RTL without it gave 85,998 cells (14,666 um2) against 85,649, so the
option saves cells here (``runs/closure_1.rst``).

Floorplan
---------

The die is 230.7 by 145.7 um (1.58:1) with the core at 48.2% utilization. The bank columns
stand at x 16.4, 51.4 and 86.3 um in orientation MY, each three macros from y 36.7 to 105.8 um,
and the context macro in R0 at x 157.1 um against the north edge. ``make check-floorplan``
passed: orientations, keep-outs, pin sides, 16 chains (566 or 567 flops on each ``clk`` chain,
648 on the ``hclk`` chain) and routing layers M1 to M7 only. The SLVT share is 5.7%.

Timing at placement
-------------------

``make report-place`` gives a worst setup slack of +40.8 ps and no negative slack. The ten worst
endpoints are all within 51 ps of failing, on three kinds of path:

.. code-block:: text

   Startpoint: enh_valid (input port clocked by clk)
   Endpoint: u_seq.filled[1]$_SDFF_PN0_
                         400.0  400.0 ^ input external delay
                          85.9  485.9 ^ enh_valid (in)
                                894.9   data arrival time
                                 40.8   slack (MET)
   Startpoint: bs_ready (input port clocked by clk)
   Endpoint: u_packer.bs_data[40]$_SDFFE_PN0P_         48.6   slack (MET)
   Startpoint: u_ctx_store.last_grant[0]$_SDFFE_PN0P_
   Endpoint: u_ctx_store.memory_write_data[14]$_DFFE_PP_   48.9   slack (MET)

The input ports spend 400 ps outside, so the paths from ``enh_valid`` through the sequencer's
fill bookkeeping and from ``bs_ready`` through the packer's output mux are the first to watch
after the clock tree, whose insertion delay moves the port budgets. The engine loop and the lanes
are not among the ten worst. Hold at -15.4 ps is before the clock tree and its repair.

What was not run
----------------

No clock tree, routing, parasitic extraction or sign-off timing. The figures rest on typical-only
SRAM views with a 10% derate and are estimates.

Rerun on the fixed RTL (place_2)
--------------------------------

The CI flow on commit 5dd0e82, whose RTL has the neighbor-row fix and the ungated shadow
registers, synthesized 85,649 cells (13 clock gates instead of 29) and placed 86,328 kit cells
with a 6.3% SLVT share. The worst setup slack at SS fell to +23.3 ps, on the same
``enh_valid`` to ``u_seq.filled[1]`` path, and nothing fails.
