Project checks
==============

``signoff`` judges the block against its limits. The checks below cover what it does not
measure, and the last column of the table gives the bad input on which each was seen to fail.
``make ci`` runs the checks that need no final layout. ``make signoff`` runs the checks of the
final layout after sign-off (GDS layers, clock at TT, scan shift, IR drop, floorplan, SLVT share
and the probes). The power, mutant, view, table and input-hold checks are run by hand on a
build. Release 1.6's metal stage and the checks made for it stay in ``eco/`` and ``scripts/`` and
run at commit 2b707a0, whose Makefile has their targets.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - What it checks
     - Target
     - Seen failing on
   * - ``scripts/latency_probe.sh``
     - latency from accept to queue write, 10 cycles (review item R11)
     - ``make probes``
     - a deliberately broken input, once, not recorded
   * - ``scripts/reset_x.sh``
     - no control output unknown after reset, in Icarus on the RTL as Yosys elaborates it
     - ``make probes``
     - an RTL copy whose interrupt enable and framing error bits lose their resets
   * - ``scripts/check_floorplan.tcl``
     - the die held to the outline of release 1.2, utilization at most 48.5%, keep-outs, pin
       sides, macro orientation, scan chains and layers
     - ``make check-floorplan``
     - the floorplan of run full_2, whose die is 1.584:1 (record closure_1), and a held outline
       0.07 um taller than the die
   * - ``scripts/check_vt.py``
     - SLVT share of the placed standard cells, with filler, decap and tap cells left out of
       both counts
     - ``make check-vt``, its test in ``make unit``
     - small netlists in ``tests/check_vt``, among them 40% SLVT logic that fill and tap cells
       bring down to 20% of all instances, which the count of release 1.6 passed
   * - ``scripts/scan_shift.sh``
     - shifts patterns through all 16 chains, then reads the output of each flip-flop by name
       and compares the order with the chain report. The spare flops are counted apart from the
       chained ones, must not be named in the chain report, and must read 1 on QN after the shift.
       With a used-spare list (``SPARE_USED``), a spare flop whose row reads "scan chain N after
       P" must stand right after P in chain N of the report, one inversion on, and is read as a
       chained flop, so that its inversion is expected on every later flop and on ``scan_out``
     - ``make scan-shift``, ``make scan-shift-final``
     - a chain report with 20 flops of chain 0 reversed, 18 mismatches (``make
       scan-shift-bad``), a chain report that names a spare flop, a tree database with one
       spare flop's CLK open (QN 0), and release 1.6's chain report without its used flop
       ``spare_ahb0_sdff_0`` (``make scan-shift-used-bad`` at 2b707a0). A test copy of release 1.5 with a
       spare flop spliced into chain 15, whose report left its inversion off the later flops,
       failed on all 731 bits of that chain
   * - ``scripts/check_spares.tcl``
     - the 48 spare clusters, each whole, with one LVT master for each function (the chains'
       flop, the hold buffers' master, the smallest allowed cell of the Liberty function). The
       inputs are on the cluster's tie net alone, the outputs drive nothing, no spare is in a
       chain, the flops hang on an ungated register leaf of their clock port and the other spares
       are dont_touch. Every placed standard cell lies within 30 um (x plus y) of a cluster centre.
       With a used-spare list, each listed spare must exist with its listed master and be wired,
       with no input open or on a tie net and its output loaded, and a listed flop must still hang
       on an ungated leaf. The other spares are held to the rules above, and the farthest cell is
       also reported for the clusters that have no used spare
     - ``make check-spares``, a step of ``make signoff``
     - copies with a spare input moved to a logic net, cluster g34 removed and a spare flop's CLK
       open, each failing for its own reason (``make check-spares-bad``), the placed database,
       whose flops hang on the ``clk`` port before the tree, and release 1.6's list on release
       1.5's final database, where each of the 19 listed spares fails on its tie net and nothing
       else fails (``make check-spares-used-bad`` at 2b707a0)
   * - ``scripts/check_gds_layers.py``
     - counts the shapes of the GDS on each layer of the kit's stack and fails on any above M7
     - ``make check-gds-layers``, its test in ``make unit``
     - small layouts with a shape on V7, M8 or M9, or none on M1 (``tests/gds_layers``)
   * - ``scripts/ir_spec_power.sh``
     - static IR drop with the specified macro power or the listed power, the kit's layer and
       via resistances, at sign-off's feed points
     - ``make ir-spec``, ``make ir-listed``
     - macro power ten times higher, a missing database, an empty power file, and a database
       without its 256x128 macro (``make ir-spec-bad``)
   * - ``tests/bank_rw``
     - bound into each bank for all bench runs. No macro is read in the cycle of its write,
       and the read-data register keeps its word.
     - ``make unit``, ``make rand-reset``
     - an RTL copy whose pass 1 writes back into the bank it reads (``make bank-rw-bad``)
   * - ``tests/bank_rw/run_bench.sh`` with ``RESET_INIT=random``
     - all bench runs with ``+verilator+rand+reset+2``, Verilator seeds 1 and 42, with the
       bank checks bound in
     - ``make rand-reset``
     - a copy whose ``src_seq`` checks start at once as in release 1.3, 24 of 24 runs failing
       on the assertion (``make rand-reset-bad``)
   * - ``scripts/power_estimate.tcl``, ``scripts/power_groups.py``
     - workload power of a database before routing, and its split by class, unit and register
       group on a sign-off report
     - ``make power-stage``, ``make power-groups``
     - a missing activity file, an activity file that annotates no pin, an empty power table
   * - ``tests/checks``
     - bound into every clock gate for all runs of ``tests/bank_rw/run_bench.sh``, with the bank
       checks: a gated clock rises only at a rising edge of ``clk`` or ``hclk``, always of the
       same one, and a run in which no gate rises fails
     - ``make unit``, ``make rand-reset``
     - a copy whose gate of queue entry 5 in ``g_bac[0]`` takes the inverted clock, as mutant 7
       does (``make gated-clock-bad``, 12 of 12 runs failing)
   * - ``tests/mutants``
     - SymbiYosys proofs that the ``spill_valid`` and synchronizer mutants change nothing that
       the design passes on, on the current RTL, and the front-end bench's window-lag runs
       against the ``window_sids`` mutant
     - ``make mutant-proofs``
     - each proof has a task without the stimulus rule, which must find the difference, and the
       window-lag runs must fail on the mutant's copy of ``src_seq``; a missing ``sby`` or an
       undecided proof fails
   * - ``scripts/views_manifest.py``, ``scripts/write_views.tcl``
     - each required view present and not empty, the LEF covering M1 to M7 with obstructions
     - ``make views``
     - an empty view folder, an empty LEF, a LEF without its full obstructions
   * - ``scripts/clock_tt.tcl``
     - insertion delay and skew of the port registers at TT against the aim of 300 ps and
       30 ps in the specification, from extraction or from the global route
     - ``make clock-tt``, ``make clock-tt-grt``
     - a missing parasitics file
   * - ``scripts/views_tables.py``
     - the tables of the integration notes from the views and the release's sign-off report.
       It stops unless ``power`` and ``ir`` passed and each of their items reads.
     - ``make integration-tables``, its test in ``make unit``
     - the report of closure_4, whose ``power`` and ``ir`` were open, and the report shapes of
       ``tests/views_tables``
   * - ``scripts/spare_table.py``
     - the spare cluster table of the integration notes. It stops unless every cluster has its 27
       cells, and with a used-spare list it counts the used spares of each cluster apart and stops
       on a spare listed in a cluster that the spare check did not report
     - ``make integration-tables``, its test in ``make unit``
     - a cluster of 26 cells and a spare listed in an unknown cluster (``tests/eco_table``)
   * - ``tb/src_tb.patch``
     - the project's runs on top of the locked bench: ``core_reset_irq`` (``CTRL`` bit 3, ``irq``
       on a core reset and its clear by an apply, ``hresetn`` inside a core reset, ``ID``
       revision 2) and ``framing_wrap`` (255 framing errors on a port, the bit cleared, then the
       256th, which must set the bit and ``irq`` with the count wrapped to 0)
     - ``make bench``, ``make unit``, ``make rand-reset``, sign-off ``bench`` and ``gatesim``
     - ``framing_wrap`` on a copy of the RTL whose counters stop at 255 and set the bit only on a
       rise, failing on ``STATUS`` and ``irq`` after the 256th error on both ports (``make
       framing-wrap-bad``), and ``core_reset_irq`` on release 1.5's AHB slave (``make
       eco-bench-bad`` at 2b707a0)
   * - ``scripts/input_hold.tcl``
     - least FF hold slack on paths from the inputs with sign-off's parasitics, for the
       integration notes
     - ``make input-hold``
     - a missing database

Continuous integration
----------------------

``make ci`` runs two groups side by side (``scripts/ci.sh``). The checks without layout are:

* the model's self-tests and a check that the committed cases are current (``model-test``)
* ``signoff run signoff/src_top.toml --only lock,design,bench,coverage,mutants``, which runs the
  bench, line and branch coverage at 90% and the mutants on the delivered RTL (``bench``)
* the latency probe and the four-state reset simulation (``probes``)
* the unit benches, the bank checks and the tests of the GDS layer check, the SLVT share
  check and the table generators (``unit``)
* all bench runs with random initial values (``rand-reset``)

The flow runs through placement (``place``). It stops on an unconstrained endpoint, an SDC
query that matches nothing, an illegal macro or an unconnected supply pin. The floorplan and
scan check, the SLVT share, the scan shift simulation on the placed netlist and ``signoff run
--early`` on the placed database follow it.

The aim is 20 minutes. Each run below started from a clean clone with ``NUM_CORES=4``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Machine shared with
     - Minutes
     - Passed
   * - 2d6d3c7
     - nothing recorded
     - 18
     - 9 of 9
   * - fb317af
     - the release run of 1.0
     - 29
     - 9 of 9
   * - b506044
     - run closure_3
     - 17
     - 9 of 9
   * - f7b576d
     - run closure_4
     - 17
     - 9 of 9
   * - a5e6a87
     - run release_2 and its sign-off runs
     - 25
     - 9 of 9
   * - b78d1ac
     - run release_3
     - 23
     - 11 of 11, with the ECO's bench and unit benches
   * - ba12af8
     - run release_3
     - 23
     - 11 of 11, with the ECO's bench and unit benches
   * - 4d6654c
     - runs power_3 and release_3b
     - 17
     - 10 of 10, with ``make rand-reset`` in place of the ECO's benches
   * - bce6e0c
     - no other run
     - 18
     - 10 of 10
   * - 61c2f74
     - runs spare_2 and spare_3 and a sign-off run
     - 29
     - 10 of 10, with the spares in placement
   * - f74a2b2
     - no other run
     - 17
     - 10 of 10
   * - a4237df
     - no other run
     - 16
     - 12 of 12, with release 1.6's patched bench and unit benches
   * - 3b23ebc
     - run framing_1's detailed routing
     - 22
     - 10 of 10, release 1.7's RTL
   * - 05bdcf0
     - no other run
     - 24
     - 10 of 10

Open items and known weaknesses
-------------------------------

The pending list ``tb/pending`` is locked with the bench, and the project may add only 'tool:'
rows to it. It holds the locked template row alone, "*  a bench item may stand open here with
its figure and cause", which matches no failing item, so nothing stands open in sign-off. The
items below are not sign-off failures, but we list them so that they are not lost.

Power and clock tree
~~~~~~~~~~~~~~~~~~~~

* Release 1.4 has no power-recovery step after the tree. The trial in run power_1
  (``repair_timing -recover_power`` with RVT allowed) saved 0.09 mW and took the worst setup
  slack from +25.4 to +12.7 ps, below the flow's 25 ps margin, so it was left out.
* Gate balance first delays the register tree's root by one BUFx12 a round while the gated
  registers as a whole trail the ungated mean by more than 5 ps, then moves the clock of a late
  gate one level up where that helps, and delays an early gate by up to three buffers. In
  release 1.5's build (run spare_3) the gated groups' mean arrivals lay from 16.1 ps after to
  9.4 ps before the ungated mean, with one root delay of 23.5 ps. One BUFx12 is a coarse step,
  so 108 gates took delay buffers (release 1.4: 61).
* The hold buffers were classed in run hold_buffers_1. Release 1.5's build has 4,863 (release
  1.4: 5,171, release 1.2: 3,036). The macro inputs fell from 2,488 to 2,073 with the SRAM clock
  pins in the tree's balancing step, and the scan hops between gated groups rose from 1,835 to
  1,940. Release 1.7's build has 4,256. Keeping each gate's leaves together in the chain order
  was not tried.
* The clock edges reach 43.2 ps at TT against sign-off's 60 ps in release 1.7 (release 1.5:
  52.2 ps, release 1.4: 54.7 ps). The BUFx4 leaves that saved most of the tree's power missed that
  bar once routed.
* Setup at SS fell from +35.5 ps in release 1.4 to +18.3 ps in release 1.5. Run setup_trace_1
  traced the worst path, ``bs_ready`` into ``u_packer.bs_data[56]``, which had +40.6 ps in
  release 1.4. Its launch came 8.4 ps later, because the gated registers now trail the ungated
  ones by 8.1 ps at SS and the input budgets count from the mean of all ``clk`` registers. Its
  capture came 6.1 ps earlier, because the flop's level-5 tree buffer was rebuilt with half the
  load. The input net took 9.3 ps more, because its 39 um M6 run moved four tracks south
  to lie between two signal nets (7.77 to 10.15 fF). Each part needs new tree cells, a new place
  or a new route. Release 1.7's rebuild reads +41.7 ps on another path
  (``u_ctx_store.last_grant[0]`` into ``u_ctx_store.memory_write_data[0]``) with none of the
  candidates tried: a gate balance aimed at the ungated mean (about 4.5 ps on every ``clk``
  input), the early port-register branches on input paths, and ``bs_ready``'s buffer at its port
  or double spacing on its net.
* The tree's balancing step judges lateness on placement estimates. These read the
  port-register skew of closure_4's tree as 26 ps where extraction gave 34.2 ps. Its 8 ps
  threshold was set from closure_4's tree, and on another placement it may take other buffers
  or none. ``make clock-tt-grt`` shows the effect before detailed routing.
* The figures before routing come from ``make power-stage``. It takes the activity that
  sign-off's ``power`` check simulates on the stage's netlist before that check stops at
  extraction. On the tree database of release 1.2 it read 54.43 mW against 54.30 mW in sign-off
  on the final layout.
* The power and the drop rest on the Liberty power of the 128x64 macros (2.82 mW each on the
  workload), which is above the specified 1.5 mW. The sign-off drop is therefore taken at a
  heavier load than specified, and ``make ir-spec`` gives the drop at the specified figure. The
  macros' views are the kit's, not a memory supplier's.

Timing
~~~~~~

* Hold at FF is +5.8 ps in sign-off (release_7), into the 128x64 macro input
  ``u_bank_2.u_mem_0.u_macro/wd_in[63]``. Paths from the inputs have +9.4 ps or more
  (``base_data[55]``, ``make input-hold``). The flow keeps a hold margin of 12 ps
  on its global-route estimate, and 22 ps on paths from the west and scan inputs, where the
  estimate was up to 19.3 ps above the extraction in closure_3. In run power_3 that margin left
  one miss after routing (-0.78 ps in the flow's extraction), which the hold swaps of the ECO
  stage mended. In release_4 the stage found none.
* In ``shift``, ``rst_n`` has no outside budget. A 3 ns ``clk`` budget, as the other shift
  inputs have, failed by 2.83 ns at SS on its path into the ``hclk`` side's core reset
  synchronizer, because the input delay counts into the crossing's 1 ns bound and the locked
  limits allow no longer bound (run framing_1). It keeps its hold checks and the 1 ns bound from
  the port to every register.
* The script that read -2.09 ps of hold on ``base_data[18]`` in closure_3, where sign-off read
  +0.19 ps, was not traced. On release_2, ``make input-hold`` reads the same worst hold slack
  as sign-off (+5.05 ps).

Size and layout
~~~~~~~~~~~~~~~

* The block is about 70% over its planned instance count of 50,000, at about 85,000. The
  throughput target needs five engines, since four give 3.30 coefficients per cycle in the
  model. The record of run place_1 gives the counts.
* The pin placer sets each pin within its side's region from the cell placement, so a new
  layout moves the pins along their edges. Release 1.7's positions and the order within a side
  differ from release 1.6's. Holding them between layouts would need a flow change that was not
  made.
* The engines' registers spread over most of the die rather than the engine region of the
  specification, because the flat netlist has no placement regions. The layout picture in the
  README shows it.
* The clean-clone run of commit 21e330e once gave a global-route database different from run
  full_2's. The global-route database of closure_5 also differs in its bytes from closure_4's,
  although the routed databases are the same. What differs was not traced.
* The sign-off DRC runs on a sample of 72 of the die's 360 windows. ASAP7 has no LVS deck, so
  the tool traces the GDS's metal to the cells' pins. The kit gives the SRAM macros no layout,
  so they are black boxes in the GDS. Their timing views are typical only, and paths through
  them are estimates.
* The platform script removes the ``Pad`` layer along with M8, M9 and their vias. The
  specification (*Scalable refinement coder*), section Seven-layer technology, gives the
  reason.

Spare cells
~~~~~~~~~~~

* The farthest standard cell of release 1.7's build lies 28.30 um from a cluster centre
  (``g34``) against the aim of 30 um. In release 1.5's build it was 29.34 um, in the gap between
  two bank macros of the west column, so a placement has little room there.
* The spare check tests that every cell is covered, not where each cluster sits, so a unit
  cluster placed far from its unit would pass it. Its clock item requires the flop's driver to
  carry the tree builder's leaf name, and the scan check finds the spare flops by their
  ``spare_`` names.
* Release 1.6, on release 1.5's layout, is the only fix made with the spares so far. It used 19 cells of ``ahb0`` and ``ahb1``
  and needed no delay cell, no spare of another cluster and no forced-open clock gate, so those
  parts of the procedure in the *Integration notes*, section Spare cells, are still untried.
* With a used-spare list the 30 um limit is still judged from every cluster centre, because a
  metal-only change moves no cell. The farthest cell from the clusters left whole (29.34 um in
  run release_6, from the 46 whole clusters) is reported but held to no limit.
  A listed spare counts as tied when any input is on a net driven by a TIEHI or TIELO, so a
  change that ties a spare input to a constant will fail the check.

Metal-only change of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage and its checks run at 2b707a0. What they leave out stands for that release:

* The stage routes the touched nets with the pin access points of release 1.5's database
  (``detailed_route -no_pin_access``), because the router crashed while it wrote its own points
  back (signal 11 in ``dbITerm::setAccessPoint``). A used spare's pins are therefore reached only
  through the points computed when release 1.5 was routed. The routes were clean in the router
  and in sign-off, but the crash itself was not traced.
* ``equiv`` compares with ``scan_en`` and ``test_mode`` at 0 and leaves the ``scan_out`` ports
  out, so the splice into chain 15 is checked by the scan shift check alone.
* The new wiring has no antenna check. Sign-off's ``antenna`` finds no rules in this kit, and
  the stage runs no ``check_antennas`` (run metal_1, trial 6).
* The stage has no hold step. No new path needed one: ``make eco-paths`` gives at least
  +14.6 ps at FF in both modes. A later change that needs one would be shown by that target and
  by sign-off's ``slack``, and would need the step written.
* The stage chooses its taps and spares by rules written for this change (address decode by
  truth table, ports' buffer trees, the clusters at ``u_ahb`` first). A later change in another
  unit needs its own stage.

Verification
~~~~~~~~~~~~

* Three of the 30 drawn mutants survive, and one of the 20 in control (sign-off's draw on the
  current RTL, 27 of 30 and 19 of 20, two more proved equivalent). The bench is locked and
  takes only the project's patch of whole runs, and sign-off's design check refuses a ``bind``
  in the bench's files as a reach inside the design (``bench/inside``), so the answers below are
  the project's own checks and do not raise sign-off's count:

  - Survivor 1 inverts the clear of ``spill_valid``. ``make mutant-proofs`` proves on the current
    ``src_bank``, clock gate included, that the word the lanes take never differs. The proof
    assumes, without proving it from ``src_seq``, that the lanes take a bank's word two advancing
    edges after its read and that a read is issued only on an advancing edge.
  - Survivor 8 inverts the clock of one queue entry's gate, which in a zero-delay simulation only
    moves that entry's load to the falling edge. The clock check in ``tests/checks`` fails on it.
    It runs with the project's bench script on the RTL alone, because sign-off flattens the
    netlists for ``gatesim`` and writes the cells inline, so nothing is left to bind to.
  - Survivor 15, the reset synchronizer's stuck reset, is proved as before
    (``tests/mutants/sync``).
  - Survivor 106 (control) clears bank 0's entry of ``window_sids`` at every window start, and is
    not equivalent. A window in bank 0 whose first enhancement beat waits while the next window
    starts filling is coded with stream 0's parameters. The bench's cases give every stream the
    same parameters, except ``lowqp``, whose bank 0 window is stream 0, so the bench cannot see
    it. The front-end bench's window-lag runs (``+window_lag=N``, seeds 7 and 8) catch it. Cases
    that give a bank 0 window a stream of its own parameters might let the patched bench catch
    it, which was not tried.
  - The mutant copies that the proofs and the window-lag runs use are made from the RTL by
    ``tests/mutants/run_proofs.sh`` to match sign-off's drawn mutants, not taken from sign-off's
    mutated netlist.

* No bench run drives an ``hclk`` slow enough to reach the framing error bits' limit at a slow
  ``hclk`` (*Interface* document, section Registers).
* ``ID`` reads revision 2 in releases 1.6 and 1.7, so software cannot tell the wrapping counters
  of release 1.7 from the saturating ones of release 1.6.
* A gated group with a synchronous reset still tests its load condition behind the gate. A gate
  opened by the reset would otherwise load the registers in the cycle the reset is released. At
  the top level the core reset comes from a flip-flop, so those five branches are not reached
  and stand uncovered.
* Two of the bench's checks go past the *Interface* document. One is a read whose data phase is
  stretched by ``hready``, which is AHB-Lite's rule. The other is a framing section at a slower
  ``hclk`` of 2.8 ns, because two of the drawn mutants show only with snapshots an odd number of
  cycles apart.
* The latency probe was seen to fail once on a broken input that was not recorded, and no make
  target repeats that failure.
* The recorded failures of ``make clock-tt`` and ``make input-hold`` are on a missing input
  file only, not on a wrong figure.
* For release 1.4 we did not run a second clean run of the final commit, or a bench run of the
  netlists outside sign-off's ``gatesim``.

CI time
~~~~~~~

* Five earlier timed CI runs were over the 20-minute aim (29, 25, 23, 23 and 22 minutes), each
  while a release or trial run shared the machine.
* The CI times are from runs on a machine that was shared as the table says, so they vary with
  the load beside them.
* Release 1.7's CI takes 24 minutes with no other run (05bdcf0), over the 20-minute aim. The
  flow through placement sets the time: ``make place`` took 1,248 s, 10 minutes of it in global
  placement at 4 threads, against 843 s for release 1.6's placement at a4237df. The cause of the
  longer global placement was not traced.
