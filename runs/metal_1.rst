Run metal_1: release 1.6's change in metal, trials 1 to 8
=========================================================

The trials run ``make eco-metal`` (``eco/core_reset_irq.py``) at 8 threads on run release_5's
final database, whose SHA-1 is c9c22cdcd852, in a build folder of their own. Trial 8 went on
through ``make eco-names eco-final``, ``signoff run signoff/src_top_eco.toml`` and the project's
checks of the eco variant. Each of the stage's trials took about 4 minutes before the route and
1 minute for it. The final report and GDS took 7 minutes.

Taps and spares
---------------

Trial 1 found no data-phase register, because the database keeps Yosys's escaped brackets in
instance names (``u_ahb.data_address\[0\]$_SDFFE_PN0P_``). The stage now compares names without
the backslashes. Trial 2 read the decoder's non-default rule wrongly, so the width now comes from
the layer rule that the decoder returns. From trial 2 on, the truth tables found every tap. No net
carries ``CTRL``'s or ``ID``'s read select alone, so both are decoded from the net for address
bits 9:2 zero (``_016718_``) and from address bits 1 and 0::

   ECO: 795 Liberty cells with an output function
   ECO: 64 distinct functions on 132 nets of the address decode
   ECO: scan: spare_ahb0_sdff_0 joins chain 15 after u_ahb.g_shadow\[10\].parameters\[4\]$_SDFFE_PN0P_
     (position 617), before u_ahb.g_shadow\[10\].parameters\[11\]$_SDFFE_PN0P_, SI on _001870_, 3.2 um of hops

The 19 gates took 15 spares of cluster ``ahb0`` and 4 of ``ahb1`` (the 7th NOR2 and inverter,
``eco/used_spares.tsv``), so no other cluster was touched.

The equivalence check on trial 4's edited database, before any route (``make eco-equiv-edit``,
with the named synthesis of ``make eco-names``), passed with nothing unproved. The patched
synthesis has one register more than release 1.5's and no renumbered one, so only
``u_ahb.interrupt_enable[3]`` was renamed, to ``spare_ahb0_sdff_0``::

   PASS  equiv        6 of 6 items passed, 39 s
           note: compared only with scan_en = 0, test_mode = 0

Route of the touched nets
-------------------------

* Trial 3: the detailed router refused ``-bottom_routing_layer`` (DRT-0509). The layers now come
  from ``flow/route_layers.tcl``, as in the flow.
* Trial 4: the router stopped on the held nets (``DRT-0218 Guide is not connected to design for
  net _053008_``), because release 1.5's global-route guides were still stored on them. The
  stage clears the guides of every held net in the scratch copy.
* Trial 5: the route ended with one corner-spacing violation on M2, between the new wiring of
  ``net10385`` and the held wiring of ``net10383``. It did not clear in 64 iterations.
  ``net10385`` was address bit 1 after two buffers, with 28 loads, and all of them had to be
  routed again for one more. The stage now weighs each load of a candidate tap as 3 um of
  distance. It then took the flops' own outputs for address bits 1 and 0 (4 and 3 loads), and
  ``hresetn`` and ``hwdata[3]`` right after their input buffers. The router stops at 30
  iterations.
* Trial 6: the route ended with no violation, and the session then died (``Signal 11``) before it
  wrote its database. ``check_antennas`` came next in the script, so it was taken out.
* Trial 7: the same crash, now inside the router, while it wrote the new pin access points back
  (``dbITerm::setAccessPoint`` under ``drt::io::Writer::updateDbAccessPoints``). With
  ``-no_pin_access`` the router takes the access points that release 1.5's database holds. On
  trial 7's scratch database alone, this went from 70 violations to 0 in three iterations and
  wrote its result.
* Trial 8: the route ended with no violation, and the splice and the held-net comparison passed::

   Total wire length = 522 um.  (M2 85, M3 336, M4 60, M5 13, M6 26; 747 vias)
   ECO: 84875 nets of the start keep their wiring; only the touched nets were routed
   ECO: wrote .../results/asap7/src_top/eco/5_route.odb

Sign-off of trial 8
-------------------

The first sign-off run failed only ``record``. ``runs/signoff.csv`` still held release 1.3's
``src_top_eco`` rows (54.3 mW, 85,488 cells). Those rows were removed, and
``signoff run signoff/src_top_eco.toml --record`` on the same build gave::

   PASS  frozen       4 of 4 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS src_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` reported 0 cells added, removed, moved or resized and 34 nets rerouted. That is the
stage's list of touched nets: 19 new nets, the 2 tie nets, and 13 nets of the start that gained
or lost a load. The bench of the patched tree caught 30 of 30 and 20 of 20 mutants, with 99.3% of
lines and 98.1% of branches covered.

Every project check of the eco variant passed on this build:

* spare check: 19 spares wired in 2 clusters, 46 clusters whole, farthest cell 29.34 um;
* scan shift: chain 15 at 667 flops;
* floorplan check on the final database;
* SLVT share 6.1%;
* clock-tt: 241.2 ps insertion, 27.8 ps skew;
* IR drop at the specification's macro power: 1.53% (VDD) and 1.67% (VSS);
* the latency and reset probes on the patched RTL.

``make eco-paths`` read the slack of every new or rewired endpoint with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold, FF, func (ps)
     - Hold, FF, shift (ps)
     - Setup, SS, func (ps)
   * - ``spare_ahb0_sdff_0/D``
     - +24.6
     - +23.6
     - +1,234
   * - ``spare_ahb0_sdff_0/SI``
     - +15.1
     - +15.1
     - +2,308
   * - SI of the next flop in chain 15
     - +14.6
     - +14.6
     - +2,298
   * - ``hrdata[3]``, ``hrdata[4]``, ``hrdata[5]``, ``irq``
     - +76.8 or more
     - +77.8 or more
     - +615 or more

No new path needed a delay cell, so the cluster's delay cells and buffers stay unused. The
stage has no hold step. Sign-off's hold check in both modes and ``make eco-paths`` show whether
one is needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (release_5)
     - Trial 8
   * - Power on the workload, TT
     - 47.24 mW
     - 47.24 mW
   * - Setup, SS
     - +18.3 ps
     - +18.3 ps
   * - Hold, FF
     - +5.8 ps
     - +5.8 ps
   * - Clock edges, TT
     - 52.2 ps
     - 52.2 ps
   * - IR drop (sign-off)
     - 2.13% / 2.10%
     - 2.13% / 2.10%
   * - Spares wired
     - 0
     - 19 of 1,296
   * - Nets rerouted
     - 0
     - 34

``make eco-metal-bad`` ran the stage with two faults. With every NOR2 spare taken away, it
stopped with ``no spare nor2 is left within 60 um of u_ahb``. With one held net's wiring cut
after the splice, it stopped with ``1 nets outside the touched list differ from the start:
['_000000_']``.

Not done: the new wiring has no antenna check. Sign-off's ``antenna`` finds no rules in this kit,
and ``check_antennas`` left the stage in trial 6. Whether it would run once the router is past
the crash was not tried.
