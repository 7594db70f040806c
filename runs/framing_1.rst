Run framing_1: the delivered RTL laid out again
===============================================

The trial build of release 1.7: the framing error counters that wrap, release 1.6's core reset
interrupt folded into ``rtl/``, and the flow's constraints with ``rst_n``'s hold check. The flow
ran to GDS at the pinned 8 threads in a clean clone of a101115. Its sign-off and project checks
ran from the project's folder on that build, at the commits named below.

Flow
----

The flow's own figures after its ECO stage, from the flow's extraction::

   [INFO RSZ-0032] Inserted 2791 hold buffers.          (after the tree)
   [INFO RSZ-0032] Inserted 154 hold buffers.           (global route)
   [INFO FLW-0154] ECO: 0 cells swapped to another threshold voltage; setup 34.13 ps, hold 2.45 ps

The router ended with no violation, and the ECO stage found nothing to mend. The final database
has 84,810 placed instances (taps and fill aside, the ten macros included), 4,256 of them hold
buffers (release 1.6: 85,985 and 4,863). Synthesis gave 80,204 cells (80,607).

First sign-off: ``rst_n`` in ``shift``
--------------------------------------

With ``rst_n`` timed in ``shift`` as a ``clk`` input (3 ns outside each way), sign-off failed on one
endpoint at every corner::

   FAIL  slack        33 of 36 items passed, 256 s
     fail setup/shift/SS: -2.8327 ns (at least 0), rst_n to u_cdc.u_core_reset_sync.stage_1$_SDFF_PN0_/D

With ``test_mode`` at 1, ``rst_n`` drives the core reset directly, and the ``hclk`` side's core
reset synchronizer samples it, so the path is a ``clk`` to ``hclk`` crossing with a 1 ns bound.
OpenSTA counts the input delay into a path delay from a port, so the 3 ns budget alone breaks
the bound, while the path inside the block takes 0.47 ns. The locked limits allow no longer
``set_max_delay`` than 1 ns. ``rst_n`` now takes the 1 ns bound from the port on every path, with
no outside budget, and keeps its hold checks (commit 87142d3). A run of ``sdc``, ``constrained``,
``exceptions``, ``crossings`` and ``slack`` then passed all five, with the note "timed by
set_max_delay alone, with no port budget: rst_n".

Sign-off with ``--record``
--------------------------

At 87142d3, on this build::

   PASS  slack        36 of 36 items passed, 202 s
   SIGNOFF PASS src_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows of ``runs/signoff.csv`` are this run's (commit 6781f6d). In ``shift`` the least setup
slack is +100.3 ps at SS, from ``rst_n`` into ``u_bank_0.spill_q[21]`` under the 1 ns bound. The
project's checks of the final layout passed at d33db98 on the same build: GDS layers, the clock
at TT (``clk`` port registers 236.6 ps at most, skew 29.5 ps), the scan shift (9,135 chained flops
in order, 96 spare flops outside the chains), the spares (48 whole clusters, the farthest of
83,504 cells 28.30 um from ``g34``), the floorplan (46.51% at the floorplan) and the SLVT share
(7.4%, 6,244 of 84,800 standard cells, with 124,258 filler, decap and tap cells not counted).

Compared with release 1.6
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (release_6)
     - framing_1
   * - Power on the workload at TT
     - 47.24 mW
     - 47.11 mW
   * - Setup, ``func`` at SS
     - +18.3 ps
     - +41.7 ps
   * - Hold at FF
     - +5.8 ps
     - +5.8 ps
   * - Clock edges at TT
     - 52.2 ps
     - 43.2 ps
   * - Static drop, VDD and VSS
     - 2.13%, 2.10%
     - 2.13%, 2.11%
   * - Standard-cell area
     - 11,083 um2
     - 10,999 um2
   * - Wire length
     - 472,966 um
     - 461,713 um

The worst ``func`` setup path moved from ``bs_ready`` into ``u_packer.bs_data[56]`` to
``u_ctx_store.last_grant[0]`` into ``u_ctx_store.memory_write_data[0]``. No setting of the flow
changed, so the gain comes from a new placement and tree and was not traced further.
