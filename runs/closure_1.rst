Run closure_1: outline at 1.6:1, grid for the drop, measured margins, VT-swap ECO
================================================================================

Flow at 4473499 (the ECO stage as first written), started from the synthesized netlist of the frozen RTL (the one of
run full_2) in a work area of its own, 8 threads: floorplan to GDS, the ECO stage, then
``signoff run signoff/src_top.toml -D orfs=build/orfs_c1`` and the project's own checks. The
locked limits of the RTL freeze were copied first: the scan ports now have a ``func`` budget,
``power.macro_mw`` is 0 for the 128x64 and 1.2 mW for the 256x128, and the outline joins the
goals (die area 33,450 to 34,150 um2, die width over height 1.59 to 1.61).

Outline
-------

The die of full_2 was 231.6 by 146.3 um (1.584:1) from a core aspect ratio plus margins.
``flow/outline.tcl`` now computes both areas ahead of ``initialize_floorplan`` from the
scan-swapped netlist:

.. code-block:: text

   [INFO FLW-0130] outline: cells and macros 15540.8 um2, core 228.744 x 141.210 um (48.11%),
   die 232.848 x 145.530 um = 33886.4 um2, ratio 1.6000

``make check-floorplan`` checks the die ratio (1.59 to 1.61) and 48 +-0.5% at floorplan. On
full_2's floorplan it fails as it should::

   utilization at floorplan: 48.10%
   die: 231.602 x 146.251 um, 33872.0 um2, ratio 1.5836
   FAIL: die ratio 1.5836 is outside 1.59 to 1.61

On this run it passes at 48.12% and 1.6000.

Margins from measured gaps
--------------------------

``scripts/endpoint_slack.tcl`` timed every endpoint of full_2 twice: with the flow's global-route
estimate on ``5_1_grt.odb`` (the flow's layer settings, a new global route in the session) and
with sign-off's extracted SPEF on the final database. ``scripts/slack_gap.py`` compares them:

.. code-block:: text

   setup (SS), endpoints within 50 ps of the estimate: 269
   worst slack: flow -0.41 ps, sign-off -4.96 ps
   flow minus sign-off (ps): median -22.0, 99% 22.9, 99.9% 24.7, largest 24.7
   hold (FF), endpoints within 30 ps of the estimate: 6462
   worst slack: flow 15.03 ps, sign-off 9.41 ps
   flow minus sign-off (ps): median 0.9, 99% 4.6, 99.9% 8.8, largest 11.4

The setup estimate is too hopeful by 23 to 25 ps only on the engine loop paths of ``g_bac[1]``
(``loop_row[35]``, ``[36]``, ``[22]``), and too gloomy on most others (the context store's write
data, -22 ps). The loop path of full_2 spent 141 ps in the clock-to-output of a weak
``SDFHx1`` (17.7 fF) and 171 ps in an ``OA211x2`` behind a ``BUFx10`` that drives 70 loads over a
22 by 15 um box: the time is in a wide, heavily loaded net, not in a loop spread over the die.
The repairs after the tree and after global routing now keep 25 ps of setup margin, and 12 ps
of hold margin in place of 20.

Setup ECO by VT swap
--------------------

The ECO stage of full_2 resized and moved cells, destroyed the wires of 688 nets and did not
converge in detailed routing. ``flow/eco.tcl`` now only swaps LVT cells on failing paths to
their SLVT twins (``repair_timing -sequence vt_swap``), which have the same footprint and pins,
so no cell moves and no wire changes; the stage fails if a cell moved, the netlist changed or FF
hold went below zero. On full_2's routed database (flow extraction, 4 threads)::

   ECO before: setup -13.86 ps, hold 12.34 ps
   [INFO FLW-0154] ECO: 3 cells swapped to their SLVT twin; setup 8.75 ps, hold 12.34 ps

Its first version stopped with a segmentation fault in ``dbInst::swapMaster``, whose callback
reaches the global router before it holds any routing; ``global_route -start_incremental``
ahead of the repair cured it.

Hold buffers and unloaded scan buffers
--------------------------------------

With the 12 ps hold margin the tree step inserted 2,746 hold buffers and global routing 92 more,
against 9,105 and 91 in full_2, and sign-off read FF hold +4.1 ps (full_2: +12.4 ps).

The chain order leaves the buffers that fed only old scan inputs without a load. Deleted in the
tree step's own session, they stopped the repair that follows (ORD-2018 in full_1, and in this
run's first attempt a segmentation fault in ``RepairDesign::repairDriver``). They are now listed
by ``scan_reorder.tcl`` and removed by ``flow/remove_unloaded.tcl`` at the start of the global
route step, in a fresh session::

   scan_reorder: 8 buffers left without load: place8625 place8586 ...
   [INFO FLW-0162] 8 buffers without load removed: place8625 place8586 ...

Static IR drop
--------------

``signoff run --only power,ir`` on full_2's databases with the new limits stopped at once::

   ERROR power        0 of 1 items passed, 432 s
           error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero

The tool refuses the locked 0.0, so ``power`` and ``ir`` stand in ``signoff/pending`` with a
'tool:' reason. Its power analysis still writes ``power/instances.tsv``. ``make ir-spec`` now
takes the kit's layer and via resistances (``setRC.tcl``: ohm per um of a minimum-width wire
times the width, ohm per cut), as sign-off does, and ``make ir-listed`` gives each macro its
Liberty power on the workload (2.82 mW for a 128x64), as the tool's analysis would with nothing
added. On full_2:

.. list-table::
   :header-rows: 1

   * - Grid
     - ir-spec VDD / VSS (mV)
     - ir-listed VDD / VSS (mV)
   * - full_2: M6 0.288 um and M7 0.544 um pairs at 10.8 um
     - 13.7 / 15.7
     - 22.5 / 23.0 (over 21)
   * - trial A: M6 0.72 um, M7 0.96 um pairs at 10.8 um
     - 9.1 / 12.7
     - 13.9 / 16.2
   * - B (adopted): M6 0.544 um at 10.8 um, M7 0.544 um at 6.4 um
     - 10.1 / 13.4
     - 15.0 / 15.4

The drop of full_2 built up over the bank region, in the M6 and M7 mesh between the feed points:
cells beside ``u_bank_1.u_mem_1`` sank 21 mV like its supply pin. The trials rebuilt the grid of
full_2's final database with ``pdngen`` and new feed points (``scripts/feed_points.tcl``), with
full_2's instance power. Trial A was set aside because the kit allows M6 and M7 widths of 0.032,
0.16, 0.288, 0.416 and 0.544 um only (``LEF58_WIDTHTABLE``); grid B reaches about the same metal
with the widest legal strap and a tighter M7 pitch. It takes 11% of M6 and 18.5% of M7; signals
used 10.8% of M6 and 0.5% of M7 in this run's global route, with no overflow.

``make ir-spec-bad`` runs the check on a copy of the final database without the 256x128 macro,
which must fail.

Flow hygiene
------------

* ``-noabc``: ORFS hands ``SYNTH_ARGS`` to Yosys's ``synth -run fine:``, whose generic ABC pass it
  skips. A synthesis of the frozen RTL without it gave 85,998 cells against 85,649, so it stays.
* Pad: with Pad kept in a trial platform, the stock ``gcd`` design was read and routed (the
  router drew nothing on Pad: ``Total wire length on LAYER Pad = 0 um``), but the final report's
  extraction stopped (``Signal 11`` in ``rcx::extMain::calcRes0``), since the rules end at M7.
  Pad stays removed, with the reason in the plan and the script.
* Runs that repeat: two global routes of full_2's ``4_cts.odb`` at 8 threads, side by side, wrote
  the same ``5_1_grt.odb`` (070ef729c08c), equal to the clean clone's. The full_2 database
  (f6ee938d5e5e) came from the same input with a log identical line for line apart from paths;
  its cause was not found and did not recur. ``make signoff`` now runs every stage at
  ``SIGNOFF_CORES = 8``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - full_2
     - closure_1
   * - die (um), ratio
     - 231.6 x 146.3, 1.584
     - 232.8 x 145.5, 1.600
   * - hold buffers (tree, global route)
     - 9,105 + 91
     - 2,746 + 92
   * - global route
     - no overflow, 18.6%
     - no overflow, 19.0%; repair to +25.3 ps setup, +12.0 ps hold
   * - detailed route
     - 0 violations, 477,251 um
     - 0 violations, 476,661 um, 29.7 min
   * - flow's extracted setup before and after the ECO
     - -13.9 ps (no ECO)
     - -8.6 ps, then +9.3 ps with 2 cells swapped to SLVT
   * - sign-off setup / hold (func)
     - -5.0 ps SS / +12.4 ps FF
     - +40.1 ps SS / +4.1 ps FF
   * - make ir-spec (VDD / VSS)
     - 13.7 / 15.7 mV
     - 10.4 / 12.2 mV (1.49% / 1.74%)
   * - make ir-listed (VDD / VSS)
     - 22.5 / 23.0 mV
     - 15.4 / 15.1 mV (2.20% / 2.16%)
   * - clock_tt: clk insertion, skew
     - 218.9 ps, 24.2 ps
     - 230.4 ps, 29.9 ps

Sign-off of this run (``signoff run ... -D orfs=build/orfs_c1``) ended SIGNOFF FAIL with 20
checks passed and ``power`` and ``ir`` open on their 'tool:' rows. Its failures:

.. code-block:: text

   FAIL  routing  fail opens: 3 of 86110 signal nets open: net7407 (place7424/Y ...), net7405, _021897_
   FAIL  lvs      fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS
   FAIL  drc      fail rule/V1.M2.EN.2: 22949 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  clocks   fail slew/func/TT: 65.869 ps (at most 60), u_lane_1.coefficient_magnitude_2[0]$_SDFFE_PN0P_/CLK
   FAIL  slack    nothing fails under the pending row src_top:slack:setup/func/SS: remove the row

The first three came from the ECO stage. ``place7424`` and ``place7422`` were its two swapped
cells, and the database that it wrote from the timer's session had lost the wires of their nets
and gained 44,058 stacked V1 and V2 vias (``VIA23 VIA12`` at one point), which
``5_3_fillcell.odb`` before it did not have. The KLayout stream of that database also joined
seven short M2 paths. The stage now takes its swaps to a second copy of the routed database,
which keeps every wire (86,058 nets) and has no stacked vias. The clock edge came from a register
that the tree builder left on a branch net with 18 leaf buffers. ``post_cts.tcl`` now moves such
a register to the nearest buffer of its net (one register in this placement).

The ECO stage was then run again with the fix on this run's routed database (the same two swaps,
86,058 nets keeping their wires) and the final step after it. ``signoff run --only
routing,drc,lvs,parasitics`` on that database passed all four: no open net, the GDS holds every
wire of the database, and the drc sample shows no V1 enclosure or corner spacing fault.
``make views`` was not run on this run; the release run repeats the whole flow with both fixes.
