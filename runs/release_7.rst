Run release_7: release 1.7
==========================

``make signoff`` in a clean clone at the pinned 8 threads: synthesis to GDS, then
``scripts/signoff_checks.sh``. The clone was made at d33db98, and while the flow ran it was
fast-forwarded to the release commit 6781f6d, before the sign-off step began. The commits between
them change the shift constraints, documents and ``runs/signoff.csv``, none of which the flow
reads to build a database: the shift constraints are read only by the flow's placement check,
whose session keeps no constraint in the database it writes. The machine was shared with editing
and, from the sign-off step on, with ``signoff run --release`` on the same build.

Same databases
--------------

The clean build gave the same databases as run framing_1 (SHA-1)::

   3_place.odb  ea0fd8ad9959
   4_cts.odb    c600a7ab0b74
   5_route.odb  fd98da42226b
   6_final.odb  68ef90bc672a

The record rows of framing_1 therefore describe this build, and the figures of
``runs/framing_1.rst`` hold for it.

Sign-off
--------

In the run, ``scripts/signoff_checks.sh`` gave::

   SIGNOFF PASS src_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` compared the run with framing_1's rows and passed 18 of 18. ``lock`` is not applicable
in a clone outside the project's folder. Every project check passed: GDS layers (nothing above
M7), the clock at TT (``clk`` port registers at most 236.6 ps, skew 29.5 ps against the plan's
30 ps), the scan shift (9,135 chained flops in order, 96 spare flops outside the chains), the
spares (48 whole clusters, the farthest of 83,504 cells 28.30 um from ``g34``), IR at the
specification's macro power (35.2 mW, 1.37% VDD and 1.34% VSS) and at the listed power (2.12%,
2.09%), the floorplan (46.51% of the core at the floorplan), the SLVT share (7.4% of 84,800
placed standard cells) and the probes (latency 10 cycles, reset X check).

``signoff run signoff/src_top.toml --release`` on the same build::

   SIGNOFF PASS src_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff lock`` in the project's folder: LOCK PASS. Afterwards on this build: ``make views
VIEW_RUN=release_7``, ``make integration-tables`` from the ``--release`` report, ``make
input-hold`` and ``make layout-units`` (the README picture).

Checked apart from the run
--------------------------

To show that the fast-forward changed nothing the flow builds, ``make place NUM_CORES=8`` ran
again in a clean clone of ae00c9d, whose constraints are the release commit's. Its
``3_place.odb`` is ea0fd8ad9959, the same as this run's and framing_1's. Every later stage reads
only that database and the flow's own constraints, which did not change.

