Run release_6: release 1.6
===========================

``make signoff`` ran in a clean clone of exactly commit 2b707a0 at the pinned 8 threads. Its
``runs/signoff.csv`` holds the ``src_top_eco`` rows of metal_1's trial 8 and release 1.5's
``src_top`` rows. The run built release 1.5 from synthesis to GDS, then the change in metal on
its final database (``eco-synth``, ``eco-metal``, ``eco-names``, ``eco-final``), then
``scripts/signoff_checks.sh`` for base and eco. It took 2 hours 10 minutes, from 15:42 to 17:52
on the machine's clock. The machine was shared only with editing until the base checks. After
that, each layout's ``--release`` run ran beside the next checks.

Same databases
--------------

Release 1.5 was rebuilt exactly. The change gave trial 8's databases, and its list of touched
nets and used spares were trial 8's (SHA-1):

.. list-table::
   :header-rows: 1

   * - Database
     - release_5, metal_1 trial 8
     - release_6
   * - ``base/3_place.odb``
     - aae1e3a3dd49
     - aae1e3a3dd49
   * - ``base/4_cts.odb``
     - bcf1f18e1a7b
     - bcf1f18e1a7b
   * - ``base/5_route.odb``
     - 090bcf6ed438
     - 090bcf6ed438
   * - ``base/6_final.odb``
     - c9c22cdcd852
     - c9c22cdcd852
   * - ``eco/5_1_edit.odb``
     - 60a80bbeb20f
     - 60a80bbeb20f
   * - ``eco/6_final.odb``
     - 12ce6db28cd2
     - 12ce6db28cd2

The stage's log::

   ECO: 19 spares wired, 34 nets touched: ...
   ECO: 84873 nets held as special wiring in build/eco/metal/scratch_in.odb
   ECO: 84875 nets of the start keep their wiring; only the touched nets were routed

Sign-off
--------

In the run::

   SIGNOFF PASS src_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS src_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``record`` passed in both runs. For ``src_top`` it compared against release 1.5's rows, and for
``src_top_eco`` against trial 8's. In the change's run, ``frozen`` passed its four items (ports,
base layers, pins, outline) with 0 cells added, removed, moved or resized and 34 nets rerouted.
That is the stage's list of touched nets. ``goals`` passed 10 of 10, among them power at
47.24 mW. Every project check passed on both layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5 layout
     - Release 1.6 layout
   * - GDS layers
     - nothing above M7
     - nothing above M7
   * - Clock at TT, ``clk`` port registers
     - 241.2 ps, skew 27.8 ps
     - 241.2 ps, skew 27.8 ps
   * - Scan shift
     - 9,134 chained flops, 96 spares outside
     - 9,135 chained, chain 15 at 667 with ``spare_ahb0_sdff_0`` at position 618, 95 spares
       outside
   * - Spares
     - 48 whole clusters, farthest cell 29.34 um
     - 19 used in ``ahb0`` (15) and ``ahb1`` (4), 46 whole clusters, farthest cell 29.34 um from
       every cluster and from the whole ones
   * - IR at the specification's macro power
     - 1.53%, 1.67%
     - 1.53%, 1.67%
   * - IR at the listed macro power
     - 2.12%, 2.09%
     - 2.12%, 2.09%
   * - Floorplan, SLVT share, probes
     - pass, 6.1%, pass
     - pass (on the final database), 6.1%, pass on the patched RTL
   * - New endpoints (``make eco-paths``)
     - 
     - least hold +14.6 ps at FF in both modes (the SI after the used flop)

``--release`` on the same build::

   SIGNOFF PASS src_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS src_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``signoff lock`` in the project's folder gave LOCK PASS. After the run, the clone was moved to the
documents' commit, whose scripts make the tables, and the following ran on the same build:
``make views VARIANT=eco VIEW_RUN=release_6``, ``make integration-tables VARIANT=eco`` and
``make eco-tables`` from the ``--release`` report, and ``make input-hold`` on the change's layout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (release_5)
     - Release 1.6 (release_6)
   * - Spare cells wired
     - none
     - 19 of 1,296
   * - Nets rerouted
     - none
     - 34 (19 new)
   * - Spare clusters left whole
     - 48 of 48
     - 46 of 48
   * - Power on the workload at TT
     - 47.24 mW
     - 47.24 mW
   * - Setup, ``func`` at SS
     - +18.3 ps
     - +18.3 ps
   * - Hold at FF
     - +5.8 ps
     - +5.8 ps
   * - Clock edges at TT
     - 52.2 ps
     - 52.2 ps
   * - Static drop, VDD and VSS (sign-off)
     - 2.13%, 2.10%
     - 2.13%, 2.10%
   * - Placed cells, standard-cell area
     - 85,985, 11,082.6 um2
     - 85,985, 11,082.6 um2

Not checked: the new wiring has no antenna check, because sign-off's ``antenna`` has no rules
for this kit and the stage runs no ``check_antennas`` (run metal_1). DRC ran on sign-off's sample
of 72 of the 360 windows, as for every release.
