Run closure_5: closure_4's layout under the corrected macro power
==================================================================

``make signoff`` in a clean clone of commit 98da892, at the pinned 8 threads: 84 minutes from
synthesis to the end of ``signoff-checks``. The flow is df38e65's (run closure_4); the commit
changes only ``signoff/src_top.limits.toml``, to the locked limits in which ``power.macro_mw``
no longer names ``fakeram7_128x64``, and empties ``signoff/pending`` of the two 'tool:' rows for
``power`` and ``ir``. ``runs/signoff.csv`` was closure_4's.

Databases
---------

The flow's SHA-1 of every stage equals closure_4's (``1_synth`` e81b76167e54, ``3_5_place_dp``
4134030cab8f, ``4_1_cts`` 33c0fe13fc1d, ``5_2_route`` 404c7cc4952c, ``6_final`` 7d9bb1b2a874),
except ``5_1_grt.odb`` (closure_4 638bc69196f6, closure_5 2f3d67f7927b). The detailed route read
from the two global-route databases is the same, so the bytes that differ did not reach the
layout; what they are was not traced.

Sign-off
--------

.. code-block:: text

   make signoff (record of closure_4)
   SIGNOFF FAIL src_top (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  power        4 of 4 items passed
           total: 54.3 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.2004 % (at most 3), 15.4 mV at u_bank_2.u_mem_1.u_macro (95.462, 71.28)
           drop/VSS: 2.1599 % (at most 3), 15.1 mV at u_bank_2.u_mem_1.u_macro (95.462, 70.896)
   FAIL  record       16 of 17 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

With the 128x64 macros at their Liberty power, ``power`` and ``ir`` ran and passed, which is
what the two 'tool:' rows had said the command could not do. The only failure is the record,
which closure_4 had written while ``power`` did not run, so it has no ``power_mw``. Every other
check passed as in closure_4 (setup +40.3 ps at SS, hold +4.9 ps at FF).

The project's IR check on the same power file agrees with sign-off's ``ir`` where it takes the
same macro power: ``make ir-listed`` (each macro at its Liberty power, and the 256x128 at its
Liberty power alone) gives 15.3 mV (2.19%) on VDD and 15.0 mV (2.14%) on VSS at the same macro;
``make ir-spec`` (the specification's 1.5 and 4 mW) gives 10.1 mV (1.44%) and 11.6 mV (1.66%).

Own checks
----------

.. code-block:: text

   PASS gds-layers, clock-tt, scan-shift, ir-spec, ir-listed, floorplan, slvt-share, probes

``clock-tt`` reads the same 34.2 ps of port-register skew at TT as closure_4, since the layout is
the same. Run release_2 takes the fix of the tree.
