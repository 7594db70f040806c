Releases
========

Each release of ``src_top`` is a commit, and the repository holds no tags. The newest release
comes first, and each one names the run that built it. The run records in ``runs/`` hold the
logs.

Release 1.7
-----------

Release 1.7 is commit 6781f6d, and its build is run release_7, ``make signoff`` in a clean clone
that reached that commit before its sign-off step (the run record gives the details). The
commits after it change documents, run records and generated tables. It is a new layout of
release 1.6's function with the fixes below, so every view is written again, all 48 spare
clusters are whole, and the pins keep their sides, layers and regions but not their positions.

Changes
~~~~~~~

* The framing error counters wrap at 255, and a framing error bit of ``STATUS`` follows the
  rule of the *Interface* document, section Registers. In release 1.6 the counters stopped at
  255 and the bit was set only on a higher count, so no error after the 255th set it or raised
  ``irq``. ``ID`` still reads revision 2, since no register or field was added.
* Release 1.6's core reset interrupt is in ``rtl/``. The locked bench with ``tb/src_tb.patch``
  (``make bench-src``) is the project's bench, with the runs ``core_reset_irq`` and
  ``framing_wrap``. CI's ``make bench`` measures coverage and mutants on the delivered RTL.
* In ``shift``, where ``test_mode`` bypasses the reset synchronizer, ``rst_n`` keeps its hold
  checks against ``clk`` and its 1 ns bound from the port to every register. The flow's
  constraints keep its hold check.
* The SLVT share counts placed standard cells alone, without filler, decap and tap cells.

Build
~~~~~

``make signoff`` builds one layout from the RTL again. Release 1.6's metal stage, patches and
sign-off configuration stay in ``eco/`` and ``signoff/src_top_eco.toml``, and run at 2b707a0.

Compared with release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (release_6)
     - Release 1.7 (release_7)
   * - Power on the workload at TT (mW)
     - 47.24
     - 47.11
   * - Setup, ``func`` at SS (ps)
     - +18.3
     - +41.7
   * - Hold at FF (ps)
     - +5.8
     - +5.8
   * - Clock edges at TT (ps, limit 60)
     - 52.2
     - 43.2
   * - Static drop, VDD and VSS
     - 2.13%, 2.10%
     - 2.13%, 2.11%
   * - Placed instances, hold buffers
     - 85,985, 4,863
     - 84,810, 4,256
   * - Standard-cell area (um2)
     - 11,083
     - 10,999
   * - Wire length (um)
     - 472,966
     - 461,713
   * - SLVT share of placed standard cells
     - not counted so (6.1% of all instances with fill)
     - 7.4%
   * - Spare clusters left whole
     - 46 of 48
     - 48 of 48

Release 1.6
-----------

Release 1.6 is commit 2b707a0, and its build is run release_6, ``make signoff`` in a clean
clone of exactly that commit. The commits after it change documents, run records and the scripts
that make the generated tables. It adds a core reset interrupt to release 1.5 in metal alone. Every
cell and fill cell of release 1.5's final layout stays where it is and unchanged, and only M1 to
M7 and their vias differ.

Changes
~~~~~~~

* ``CTRL`` bit 3 enables ``STATUS`` bit 2 (core reset since the last apply) onto ``irq``, and
  ``ID`` reads 0x5352_0120 + ENGINES (revision 2). The *Interface* document, section Registers,
  gives the rules.
* Scan chain 15 takes the new flip-flop after position 617 and grows from 666 to 667 flip-flops.
* The bench has a ``core_reset_irq`` run, started after ``registers`` so that sign-off keeps its
  12 runs, and the ``ID`` and ``CTRL`` expectations of revision 2. CI also runs the patched bench
  and unit benches (``make eco-bench``, ``make eco-unit``).

Build
~~~~~

The frozen tree stays release 1.5: its RTL, bench, ``design.json`` and sign-off configuration are
unchanged, so ``make signoff`` first rebuilds release 1.5's final database and signs it off. The
change is a patch in ``eco/``, which ``make eco-src`` applies to a copy under ``build/eco/src``.
On release 1.5's final database, ``eco/core_reset_irq.py`` (``make eco-metal``):

* finds the taps of the new logic by simulating the address decode with the Liberty function of
  each cell, and takes ``hwdata[3]`` and ``hresetn`` from their buffer trees;
* wires 19 spares of the clusters ``ahb0`` and ``ahb1`` and writes them to
  ``eco/used_spares.tsv``, which the spare and scan checks read;
* splices the spare flip-flop ``spare_ahb0_sdff_0`` into chain 15;
* routes the 34 touched nets in a scratch copy where every other net is fixed special wiring,
  copies the routes back and stops if any other net differs from release 1.5's.

The flow's final report and GDS steps follow. ``signoff/src_top_eco.toml`` judges the result
against the same locked limits, with ``frozen`` against release 1.5's final database (ports, base
layers, pins and outline kept, no cell added, removed, moved or resized). The router takes the
start's pin access points, because it crashed when it wrote new ones.

Compared with release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (release_5)
     - Release 1.6 (release_6)
   * - Spare cells wired
     - none
     - 19 of 1,296 (15 in ``ahb0``, 4 in ``ahb1``)
   * - Nets rerouted (sign-off ``frozen``)
     - none
     - 34
   * - Cells added, removed, moved or resized
     - none
     - none
   * - Wire length (um)
     - 472,606
     - 472,966
   * - Power on the workload at TT (mW)
     - 47.24
     - 47.24
   * - Setup, ``func`` at SS (ps)
     - +18.3
     - +18.3
   * - Hold at FF (ps)
     - +5.8
     - +5.8
   * - Clock edges at TT (ps, limit 60)
     - 52.2
     - 52.2
   * - Static drop, VDD and VSS
     - 2.13%, 2.10%
     - 2.13%, 2.10%
   * - Spare clusters left whole
     - 48 of 48
     - 46 of 48

The new logic draws too little to show in sign-off's power, and none of its paths is among the
worst.

Record
~~~~~~

Run release_6 rebuilt release 1.5's databases and the trial's change byte for byte (SHA-1 of
``base/6_final.odb`` c9c22cdcd852, ``eco/6_final.odb`` 12ce6db28cd2). Both configurations gave
SIGNOFF PASS in the run (``src_top`` 28 passed, ``src_top_eco`` 29 passed) and with
``--release``, and every project check passed on both layouts. ``record`` compared the change
with the rows that ``--record`` wrote on trial 8 of run metal_1, after release 1.3's stale
``src_top_eco`` rows were removed. The records are ``runs/metal_1.rst`` and
``runs/release_6.rst``.

Release 1.5
-----------

Release 1.5 is commit 7f95f41, and its build is run release_5, ``make signoff`` in a clean clone
of exactly that commit. The commits after it change documents and run records only. It keeps
release 1.4's function, bench, outline, pins and clocks and carries spare cells, so that a fix
found late costs metal masks only.

Changes
~~~~~~~

* 48 clusters of 27 spare LVT cells (2 scan flip-flops, 4 NAND2, 4 NOR2, 2 AOI22, 2 OAI22,
  2 XNOR2, 6 inverters, 2 buffers, 2 delay cells and a TIELO), one in each cell of an 8 by 5
  grid and two at each control unit, placed by ``flow/spares.tcl`` before detailed placement.
  The *Integration notes*, section Spare cells, say where they are and how a fix uses them.
* The gate balance delays the register tree's root when the gated groups as a whole trail it,
  and keeps a late gate's move up only where it helps (run spare_1).
* The tree's balancing step judges the SRAM clock pins beside the port registers, which took
  the macro inputs' hold buffers from 2,488 to 2,073 (run hold_buffers_1).
* ``make check-spares`` is a step of ``make signoff``, and the scan check lists the spare flops
  apart from the chained ones.
* The clock gates carry a bound check in the project's bench runs, the spill proof runs on the
  current bank, and the front-end bench has window-lag runs. These answer three of the four
  surviving mutants outside sign-off's count (*Project checks*).

Compared with release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (release_4)
     - Release 1.5 (release_5)
   * - Placed cells, macros included
     - 84,918
     - 85,985, of them 1,296 spares
   * - Standard-cell area (um2)
     - 10,948.3
     - 11,082.6
   * - Utilization (sign-off), and at the floorplan
     - 48.75%, 46.60%
     - 49.16%, 46.60%
   * - Power on the workload at TT (mW)
     - 46.89
     - 47.24
   * - Setup, ``func`` at SS (ps)
     - +35.5
     - +18.3
   * - Hold at FF (ps)
     - +4.6
     - +5.8
   * - Hold buffers
     - 5,171
     - 4,863
   * - Clock edges at TT (ps, limit 60)
     - 54.7
     - 52.2

Sign-off's ``structure`` listed none of the spares' tied inputs or open outputs, so the sign-off
configuration allows nothing for them.

Record
~~~~~~

Run spare_3's ``signoff run --record`` ended SIGNOFF PASS with 28 passed, and its rows were
committed as 7f95f41. Run release_5 is ``make signoff`` in a clean clone of exactly that commit at
the pinned 8 threads. It gave the same placed, tree, routed and final databases as spare_3
(SHA-1), and its sign-off in the run ended SIGNOFF PASS with 28 passed, ``record`` included, with
every project check passing. ``--release`` on the same build also ended SIGNOFF PASS with 28
passed, and ``signoff lock`` in the project's folder gave LOCK PASS.

Release 1.4
-----------

Release 1.4 is commit a453955, and its build is run release_4. The commits after it change
documents and run records only. It keeps the function and outline of release 1.3 and draws less
power.

Changes
~~~~~~~

* The RTL carries the window-done change of release 1.3 directly, with the bench of release 1.3
  as it was locked. ``make signoff`` builds and signs off the one configuration
  ``signoff/src_top.toml``.
* 165 new clock gates take the register groups that load in under a tenth of the cycles. These
  are the coefficient queue and unit FIFO entries, the engines' held and output words and
  sender state, the contexts in pairs, the context store's buffers, the packer's window slots,
  the sequencer's window registers and the banks' spill words. The specification (*Scalable
  refinement coder*), section Power, sizes each group from the instance power of release 1.3
  in run power_1.
* Each clock gate is moved to the middle of its registers before the tree is built. After the
  tree, each gated subtree is brought towards the latency of the register tree by
  ``flow/gate_balance.tcl``.
* The ECO on the routed database mends the last hold misses by swapping cells towards their
  slower twins (SLVT to LVT, LVT to RVT), in the same way as it mends setup by swaps to SLVT.
* The floorplan holds the die of release 1.2 (232.848 by 145.530 um), because the chip holds
  the outline. The gated netlist fills 46.7% of the core.
* The checks in the RTL and the bank checker start with the first reset, so the bench can run
  with random initial values (``make rand-reset``).

The RTL synthesizes to 80,607 cells in sign-off's count (release 1.3: 85,488) and places as
84,918 cells before fill, macros included.

Power
~~~~~

The classes are sign-off's.

.. list-table::
   :header-rows: 1

   * - Workload power at TT (mW)
     - Release 1.3 (release_3)
     - Release 1.4 (release_4)
   * - Clock network
     - 9.16
     - 6.30
   * - Sequential
     - 10.12
     - 5.74
   * - Combinational
     - 5.63
     - 5.45
   * - Macros, with 1.2 mW added to the 256x128 by the limits
     - 29.40
     - 29.40
   * - Total, sign-off ``power``
     - 54.30
     - 46.89
   * - Leakage within the total
     - 1.46
     - 1.46

We reached this build through three attempts:

* run power_2, the first gated netlist, stopped after its tree left 321 setup misses
* run power_3 took the fixed netlist to sign-off with BUFx4 leaves, and its routed clock edges
  missed sign-off's bar of 60 ps
* run power_4 returned to the builder's own leaves and passed

The record of run power_1 also gives a power-recovery trial that was not taken into the flow.

Against release 1.2 (run release_2), the port-register insertion delay at TT went from 223.4 to
235.5 ps and the skew from 23.6 to 26.6 ps. The placed cells went from 86,914 to 84,918, with
5,171 hold buffers in place of 3,036.

Record
~~~~~~

Run release_4 is the steps of ``make signoff`` in a clean clone of commit 7249c03 at the pinned
8 threads: synthesis, scan, floorplan, placement, clock tree, routing, the ECO on the routed
database, fill and GDS. The clone was then brought to a453955, which adds the sign-off record,
and ``signoff run signoff/src_top.toml`` with the project's checks ended SIGNOFF PASS with 28
passed and every project check passing. ``--release`` on the same build also ended SIGNOFF PASS
with 28 passed, and ``signoff lock`` in the project's folder gave LOCK PASS. The databases equal
those of run power_4, whose ``--record`` run ended SIGNOFF PASS with 27 passed.

It is rebuilt in a clone of a453955 with ``make signoff``, ``make views VIEW_RUN=release_4`` and
``make integration-tables VIEW_RUN=release_4``. The last needs the IR logs named, because that
commit's default names other folders:

.. code-block:: sh

   VIEW_IR_LOGS="build/ir_spec_base/ir_spec_power.log build/ir_listed_base/ir_spec_power.log"

Release 1.3
-----------

Release 1.3 adds a window-done interrupt as a functional ECO on the final database of release
1.2. ``STATUS`` bit 4 holds the event, ``CTRL`` bit 2 its enable, and ``ID`` bits 7:4 read 1.
No cell of release 1.2 was moved or resized, and the ECO added 234 cells and removed 51 (runs
eco_1 and release_3).

It is rebuilt in a clone of commit 1484ca8, whose ECO stages are those of the window-done ECO.
There ``make signoff`` builds release 1.2's database, the ECO on it and both sign-offs, and
``make views VARIANT=eco VIEW_RUN=NAME VIEW_DIR=build/views_eco`` writes the ECO's views. Run
release_3b is that ``make signoff`` from a clean clone. It gave
the same databases as run release_3, and both configurations ended SIGNOFF PASS in the run. Its
record also names the cause of the lower input hold.

Release 1.2
-----------

Release 1.2 is commit bd75a71, and its build is run release_2. It differs from release 1.1 in
three places:

* the sign-off limits, in which the 128x64 macro keeps its Liberty power and the 256x128 gets
  1.2 mW on top to reach 4 mW, so ``power`` and ``ir`` run and pass
* the clock tree, in which late last-level buffers get a twin (``flow/clock_balance.tcl``), which
  took the port-register skew at TT from 34.2 to 23.6 ps
* the power table of the integration notes

Release 1.1
-----------

Release 1.1 is commit afa2c4e, built by run closure_4 with the flow of df38e65. It was not
signed off, because ``power`` and ``ir`` stood open as 'tool:' rows on the locked 0.0 mW. The
record of run closure_4 describes it.

Release 1.0
-----------

Release 1.0 is commit 9b0cb28, built by run release_1 with the flow of cd10cc6. Besides
``power`` and ``ir`` it had two more open rows, setup at SS (-6.7 ps) and slew (433 ps) on one
net of 122 loads. The record of run release_1 describes it.

RTL freeze
----------

The RTL was frozen at commit db88b7c. Every change since has its reason in a report, a review or
a failing test:

* the window-done interrupt of release 1.3
* the clock gates of release 1.4, sized from the power report of run power_1
* the checks of release 1.4 that start with the first reset, from the runs with random initial
  values
* the core reset interrupt of release 1.6, which is a patch applied to a copy of the RTL and
  leaves the frozen RTL as it was

Repeatability
-------------

The builds compare as follows, by the flow's SHA-1 of each database:

* release_1 gave the same databases as run closure_2 at every stage from placement to fill
* closure_3's synthesis and floorplan databases (``1_synth``, ``2_4_floorplan_pdn``) equal
  release_1's
* closure_4, in a clone of its own, equals closure_3 up to detailed placement, and from there
  on their constraints differ
* closure_5 (98da892, a change of sign-off limits only) equals closure_4 at every stage but the
  global-route database, whose bytes differ while the detailed route read from it is the same
* release_2 equals them up to detailed placement, and its tree equals that of a trial at 4
  threads on closure_4's placement
* release_3b equals release_3, and release_4 equals power_4
