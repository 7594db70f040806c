Run release_3: release 1.2 rebuilt and the window-done ECO on it, release 1.3
==============================================================================

``make signoff`` in a clean clone of commit 32c9234, at the pinned 8 threads, sharing the
machine with the sign-off runs of eco_1 and a CI run. The flow of release 1.2 took 68 minutes from
synthesis to GDS, the ECO stages 25 (patched synthesis 4, first ``equiv`` 2, cone edits and
placement 2, detailed route 13, fill, report and GDS 5), and the checks of both levels followed.

Same databases
--------------

Release 1.2's final database is the same as run release_2's (SHA-1 of ``6_final.odb``
83e339b39437), as the flow's inputs are bd75a71's. The ECO stage found the same points and wrote
the same cone edits as in eco_1, and its databases equal eco_1's: ``5_route.odb`` 6d8f10e7fc0b and
``6_final.odb`` 4be9b023cda1. The GDS differs only in its header's date. So eco_1's figures in
``runs/eco_1.rst`` (cones, cells added and removed, hold buffers, nets rerouted) hold for this
build::

   [INFO FLW-0172] ECO: 234 cells added (2 by repair), 51 removed, 0 start cells moved or resized, 363 nets to route

Sign-off
--------

In the run, ``scripts/signoff_checks.sh`` gave for release 1.2 SIGNOFF PASS (28 passed, ``lock``
not applicable outside the project's folder) and every own check passed. For the ECO, every own
check passed (GDS layers, clock at TT 23.7 ps of skew, the scan shift through all 16 chains with
9,157 flops in order, IR at the specification's macro power 1.44% and 1.64%, floorplan and
chains, SLVT share 5.8%, probes on the patched RTL), and sign-off ended SIGNOFF FAIL with 27
passed and two failed, both expected at 32c9234::

   FAIL  mutants      12 of 13 items passed, 235 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for src_top_eco: run once with --record, and commit it

The bench's new checks (b78d1ac) and the ECO's record rows (ba12af8, from ``--record`` on eco_1's
build, whose databases are these) followed. The clone was brought to ba12af8, whose changes to
the build inputs are the testbench patch alone, ``make eco-src`` applied it, and ``signoff run
signoff/src_top_eco.toml --release`` on the same build ended::

   SIGNOFF PASS src_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Mutants 30 of 30 and 20 of 20, coverage 99.3% of lines and 99.0% of branches, ``frozen`` with 51
changes allowed under ``except``, goals met (0 cells moved, 234 added against at most 250).
``signoff lock`` in the project's folder: LOCK PASS. Afterwards on this build: ``make views
VARIANT=eco VIEW_RUN=release_3``, ``make integration-tables`` from the ``--release`` report,
``make layout-units VARIANT=eco`` and ``make input-hold`` (least FF hold from the inputs +8.6 ps,
``hwdata[1]``, against +10.8 ps in release 1.2; not traced).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, ``func`` at SS
     - +37.0 ps
     - +36.8 ps
   * - Hold, every mode at FF
     - +5.0 ps
     - +6.2 ps
   * - Worst slew
     - 271 ps
     - 271 ps
   * - Port skew at SS
     - 15.9 ps
     - 15.4 ps
   * - Power on the workload at TT
     - 54.3 mW
     - 54.3 mW
   * - Static drop, VDD
     - 2.20%
     - 2.20%
   * - Placed cells (macros included)
     - 86,924
     - 87,107
   * - Standard-cell area
     - 11,165 um2
     - 11,185 um2
   * - Wire
     - 481,797 um
     - 483,273 um
   * - Chain 15
     - 648 flops
     - 666 flops
   * - ``frozen``: added, removed, resized, moved, nets rerouted
     -
     - 234, 51, 0, 0, 623

Not run: ``--release`` on release 1.2's configuration in this run (it passed in release_2 on the
same database), a second clean run of the final commit, and a bench run of the ECO netlists
outside sign-off's ``gatesim``. The in-run ECO sign-off used the bench of 32c9234.
