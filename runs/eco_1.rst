Run eco_1: window-done interrupt as a functional ECO on release 1.2
====================================================================

The ECO stages of commit 32c9234 on run release_2's final database (release 1.2, built from a
clean clone of bd75a71), in the project's folder at 8 threads: ``make eco-synth eco-points
eco-place eco-route eco-final``, then ``signoff run signoff/src_top_eco.toml`` and the project's
checks with ``VARIANT=eco``. Two trials came first; their faults and fixes are below. The stages
took 5 minutes for the patched synthesis, 2 for the first ``equiv``, 2 for the cone edits and
placement, 12 for the detailed route of the whole block and 5 for fill, report and GDS.

What was brought in
-------------------

The first ``equiv`` of release 1.2's layout against the patched synthesis first listed 145
registers of the five engines as different, besides the real changes. Yosys numbers the 25
flops that FSM recoding makes in the engines (``_161205_`` to ``_161229_`` in release 1.2,
``_160885_`` on in the patched netlist), so they had no partner. ``eco/match_names.py`` gives
them the frozen names in netlist order, and with that the check left only the change::

   fail outputs: 3 of 103 outputs differ from the synthesised netlist: hrdata[4], irq, hrdata[2]
   note: 18 registers of the synthesised netlist have no partner: u_ahb.interrupt_enable[2],
         u_ahb.previous_windows[0], ... and 13 more

``eco/cones.py`` traced the fan-in of those 21 points in the patched netlist back to registers
and ports, and ``eco/window_done.tcl`` applied it::

   cones: 214 cells for 18 registers and 3 outputs; boundary {'flop': 70, 'new_flop': 18, 'port': 3}
   ECO patch: 232 cells added (18 registers), 51 removed, 51 nets removed
   [INFO FLW-0172] ECO: 234 cells added (2 by repair), 51 removed, 0 start cells moved or resized, 363 nets to route

The 214 cone cells are mostly the two read-data bits' multiplexers over the sixteen ``QP``
registers; the 51 removed cells are the old cones of ``hrdata[2]``, ``hrdata[4]`` and ``irq``.
The 18 new registers are scan flops (``SDFHx1``), each on the clock leaf and scan enable net of
the nearest ``u_ahb`` flop, and they follow the old end of chain 15 ahead of its ``scan_out``
buffer, so the chain grew from 648 to 666 flops and no other chain changed. The legalizer moved
new cells by 6 um at most, with every start cell locked. Two ``BUFx2`` hold buffers went in
front of ``u_ahb.interrupt_enable[2]/D``, fed from ``hwdata[2]`` (-0.4 ps before, +20.1 ps after
on the placement estimate). Every other new endpoint had at least +14.4 ps (``u_ahb.previous_windows[2]/SI``).

Trials and fixes
----------------

* ``repair_design`` and ``repair_timing -hold`` stopped on nets of the patch that start cells
  drive (RSZ-3006, RSZ-3009), because the start cells were dont_touch. They also timed the whole
  block on the router's estimates, which read -29.7 ps of hold at the bank macros where sign-off
  reads +5.0 ps. The stage now leaves repair_design out and mends hold itself, buffer by buffer,
  on the new registers' D, SI and SE pins.
* The first full build failed ``grid`` (246,296 fill supply pins on no net) and ``ir``: the
  dont_touch marks on every start net, VDD and VSS included, were written into the database, and
  the final report's ``global_connect`` skipped both supplies (ODB-0379). The stage now puts back
  the start's own marks (none) before the route.
* ``crossings`` found the new path from ``u_cdc.snapshot_data`` to ``u_ahb.previous_windows`` and
  ``u_ahb.window_done``, which joins the qualified snapshot crossing in the ECO's configuration.
* ``mutants`` stopped on ``src_top`` under ``mutants.keep`` (the top cannot be kept) and on four
  modules that only kept modules instantiate. With those out, the draw of 30 and 20 landed in the
  patched slave (and the top's glue), and the bench of 32c9234 caught 24 of 30 and 18 of 20,
  against 26 and 14. The survivors were old behaviour of the slave that release 1.2's draw never
  reached: reads of unmapped addresses next to ``APPLY``, the ``QP`` clamp at 51, writes of one
  ``QP`` register, ``APPLY`` written with bit 0 clear, a read stretched by ``hready``, and the
  enhancement error count past 64 with snapshots an odd number of cycles apart. The bench gained
  checks of each (runs ``registers`` and ``framing``, commit b78d1ac). ``signoff run
  --only design,bench,coverage,mutants,gatesim`` on that bench, on this build: 30 of 30 and
  20 of 20 caught, coverage 99.3% of lines and 99.0% of branches, gate runs passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release_2)
     - ECO (eco_1)
   * - Setup, ``func`` at SS
     - +37.0 ps
     - +36.8 ps
   * - Hold, every mode at FF
     - +5.0 ps
     - +6.2 ps
   * - Cells added, removed, resized, moved (``frozen``)
     - 
     - 234, 51, 0, 0
   * - Nets rerouted (``frozen``)
     - 
     - 623 (363 whose pins changed, the rest moved by the router)
   * - Chain 15
     - 648 flops
     - 666 flops

Not checked in this run: the clean ``make signoff`` of both levels (run release_3), the
``--release`` bars, and ``record``, which needs the ECO's rows in ``runs/signoff.csv``.
