Run release_5: release 1.5
===========================

``make signoff`` in a clean clone of exactly commit 7f95f41, whose ``runs/signoff.csv`` holds the
rows of run spare_3's ``--record`` run, at the pinned 8 threads: synthesis to GDS, then
``scripts/signoff_checks.sh``. The machine was shared with editing only until the checks, then
with ``make views``, the ``--release`` run, ``make input-hold`` and ``make layout-units``.

Same databases
--------------

The clean build gave the same databases as run spare_3, whose placement and earlier stages were
run release_4's (SHA-1)::

   3_place.odb  aae1e3a3dd49
   4_cts.odb    bcf1f18e1a7b
   5_route.odb  090bcf6ed438
   6_final.odb  c9c22cdcd852

The global-route database differs in its bytes from spare_3's, as it did between earlier runs
with equal routed databases. The record rows of spare_3 describe this build exactly, and the
figures of ``runs/spare_1.rst`` hold for it.

Sign-off
--------

In the run, ``scripts/signoff_checks.sh`` gave::

   SIGNOFF PASS src_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` compared the run with spare_3's rows and passed. ``lock`` is not applicable in a
clone outside the project's folder

and every project check passed: GDS layers (nothing above M7), the clock at TT (port-register
insertion at most 241.2 ps, skew 27.8 ps against the plan's 30 ps), the scan shift (9,134 chained
flops in order, 96 spare flops outside the chains), the spares (48 whole clusters of 27 cells,
147.7 um2, the farthest of 84,689 standard cells 29.34 um from cluster ``g02``), IR at the
specification's macro power (35.3 mW, 1.53% VDD, 1.67% VSS) and at the listed power (2.12%,
2.09%), the floorplan (the held die, 46.60% of the core at the floorplan), the SLVT share (6.1%)
and the probes (latency 10 cycles, reset X check).

``signoff run signoff/src_top.toml --release`` on the same build::

   SIGNOFF PASS src_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff lock`` in the project's folder: LOCK PASS. Afterwards on this build: ``make views
VIEW_RUN=release_5``, ``make integration-tables`` from the ``--release`` report, ``make
layout-units`` (the README picture) and ``make input-hold`` (least FF hold from the inputs +10.24 ps,
``hwdata[0]`` into ``u_ahb.interrupt_enable[0]``; the west inputs +14.65 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (release_4)
     - Release 1.5 (release_5)
   * - Power on the workload at TT
     - 46.89 mW
     - 47.24 mW
   * - Setup, ``func`` at SS
     - +35.5 ps
     - +18.3 ps
   * - Hold at FF
     - +4.6 ps
     - +5.8 ps
   * - Clock edges at TT
     - 54.7 ps
     - 52.2 ps
   * - Static drop, VDD and VSS
     - 2.12%, 2.12%
     - 2.13%, 2.10%
   * - Standard-cell area
     - 10,948 um2
     - 11,083 um2
   * - Placed cells, hold buffers
     - 84,918, 5,171
     - 85,985, 4,863
   * - Spare clusters, farthest standard cell
     - none
     - 48, 29.34 um

Not run
-------

* A second clean run of the final commit.
* A metal-only fix on this layout, which the spares are for.
