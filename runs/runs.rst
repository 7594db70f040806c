Runs
====

One row per run that reached a stage. Setup and hold are at SS (0.63 V, 100 C) with 5% OCV and
30 ps uncertainty, from the flow's own timer; before the clock tree the clocks are ideal and the
parasitics are placement estimates. Areas are standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place_1
     - c00c9fa (RTL), 16b2bb1 (flow)
     - global and detailed placement
     - +40.8
     - 0
     - -15.4 (ideal clocks, before repair)
     - not routed
     - not routed
     - 15,312 at 48%
     - ``place_1.rst``
   * - place_2
     - 5dd0e82
     - global and detailed placement (CI flow, 6 threads)
     - +23.3
     - 0
     - -15.3 (ideal clocks, before repair)
     - not routed
     - not routed
     - 15,427 at 48%
     - ``place_1.rst`` (same floorplan; the RTL fixes of 16b2bb1)
   * - route_1
     - c00c9fa (RTL), flow of this record
     - detailed routing, no fill or GDS
     - +3.8 (extracted)
     - 0
     - +9.1 at FF
     - 0
     - 0 (router)
     - +4.8% hold buffers over place_1
     - ``route_1.rst``
