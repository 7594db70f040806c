Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Findings
R1 to R11 came from the review of the first plan, and S1 to S6 from a second review of the plan
and requirements. E1 to E5 came from working cases through the window-done change of release
1.3, P1 to P5 from the power plan of release 1.4, SC1 to SC5 from the spare-cell plan of release
1.5, and M1 to M5 from the plan of release 1.6's metal-only change on release 1.5's layout. F1
to F4 are faults found in release 1.6 after its sign-off, fixed in release 1.7. Each
row gives the failing case, its severity, the fix and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A residual of 9 needs 10 bins, more than an 8-bin queue holds, so a queue that must take a
       whole coefficient's bins never has room and the pipeline stalls for good.
     - high
     - Queues hold whole coefficients and the engine expands the head entry into bins.
     - ``maxres`` (34-bin coefficients against the model)
   * - R2
     - With engine ``i mod 4`` by word position, engine 0 takes column 0 of every component. A
       window whose only nonzero residuals are in column 0 has b = 1.08 but 512 bins on one
       engine, so 3.0 coefficients per cycle.
     - high
     - Sub-stream ``(x + y) mod ENGINES``. The model reports the busiest engine's bins.
     - model throughput report (``colheavy``), ``workload`` figure
   * - R3
     - A stall between E1 and E2 lost the macro's read data, and in pass 1 a wrong level was
       written back.
     - high
     - Reads only on an advancing edge, and a read-data register that keeps the word.
     - ``backpressure``
   * - R4
     - At a pass boundary pass 1 writes macro 2 of a bank while pass 2 reads macro 0, so a shared
       row register breaks one of them.
     - medium
     - One row register per macro.
     - every window of ``workload``, with the bank's read-during-write assertion in every bench
       run, and the macro pin check bound into every bank by ``tests/bank_rw/run_bench.sh``
   * - R5
     - A synchronized ``hresetn`` held the slave in reset two cycles after release and dropped a
       first-cycle write.
     - high
     - ``hresetn`` is taken directly as a synchronous reset.
     - ``first_access``
   * - R6
     - ``rst_n`` falling late in a cycle left ``base_ready`` high at the next edge, so the
       upstream counted a beat that the block discarded.
     - high
     - Ready and valid outputs are registered and reset from the synchronized core reset (see S6).
     - ``resets`` (protocol monitor)
   * - R7
     - After an odd number of applies, a reset of one side returned a toggle to 0 and the other
       side saw a spurious apply.
     - high
     - Level handshakes that return to idle on either reset, and a status bit for a core reset
       since the last apply.
     - ``reset_apply``
   * - R8
     - Shadow registers written during the wait for the copy were taken half.
     - high
     - An apply loads a hold set that stays frozen until the apply ends.
     - ``shadow_hold``
   * - R9
     - Windows run back to back, so no cycle was free to switch parameters.
     - high
     - Each window latches its parameters with its first group and carries them with every
       group (see S2).
     - ``apply_boundary``
   * - R10
     - With ``scan_en`` at 1 by case analysis the flow saw shift paths behind clock gates as
       unclocked and gave them no hold repair.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
     - ``shift`` hold at FF in the sign-off run
   * - R11
     - A latency endpoint at the bin register counted the wait behind a queued coefficient.
     - medium
     - The endpoint is the queue write at E10.
     - latency probe on the workload
   * - S1
     - With 4 engines, engine 3 still holds four 34-bin pass 1 coefficients while engine 0
       finishes pass 1 and fills a pass 2 word, which leaves before engine 3's last pass 1 word.
       A decoder that splits passes at ``bs_last`` then puts it into pass 1.
     - high
     - The packer takes an engine's words of the next pass only after every engine's final word
       of the current pass has been sent.
     - ``maxres``, ``backpressure``; packer unit test
   * - S2
     - Two applies inside one window: the second overwrites the idle set, which is the set the
       running window still uses.
     - high
     - The two core sets are replaced by one active set and a per-window latch of the window's
       three parameters, taken with its first group. An apply written while one is pending is
       ignored.
     - ``apply_boundary``, ``shadow_hold``
   * - S3
     - Groups 0 and 1 back to back with a stall on the edge after W1's read: the read-data
       register must keep W0 for E3, so W1 is lost.
     - high
     - A spill register per bank takes the macro output when a stall follows a read, and the
       read-data register loads from it at the next advance.
     - ``backpressure``
   * - S4
     - The closed-form rate ``min(4, ENGINES / b)`` ignores where the bins fall. With 6 engines
       and dense low-frequency luma the rate is about 3.0, not 3.64.
     - high
     - ``ENGINES`` and the queue depth are chosen from a cycle-by-cycle queue model of the
       sustained workload.
     - model throughput report, ``workload`` figure
   * - S5
     - ``hresetn`` reaching the hold set while the core copies it made the core copy cleared or
       changing values.
     - high
     - The hold set has no reset and is loaded only when both handshake sides are idle. An
       apply interrupted by ``hresetn`` completes whole or has no effect.
     - ``reset_apply``
   * - S6
     - ``rst_n`` falling 0.2 ns before an edge gated ``base_ready`` too late for the upstream's
       setup, so the two sides disagreed about a beat.
     - high
     - ``rst_n`` is synchronized on assertion as well as release, and the port handshakes are
       reset from the synchronized reset. The delay is stated in the *Interface* document.
     - ``resets`` (offsets inside the cycle)

Implementation findings
-----------------------

Sign-off of the routed runs found the following in the flow and in the sign-off configuration.
Each changed a flow script or the configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The die came from a core aspect ratio plus margins and was 1.584:1, outside 1.59 to 1.61.
     - medium
     - ``flow/outline.tcl`` computes die and core from the scan-swapped area, 48% and 1.6:1.
     - ``make check-floorplan``, sign-off ``goals``
   * - C2
     - The engine loop path missed setup by 5.0 ps after routing, while the flow's global-route
       estimate had it met: the estimate was 23 to 25 ps too hopeful on a net of 70 loads.
     - high
     - Repairs keep 25 ps of setup margin, measured endpoint by endpoint
       (``scripts/endpoint_slack.tcl``), and a VT-swap ECO mends what remains after routing.
     - sign-off ``slack``, ``runs/closure_1.rst``
   * - C3
     - A 20 ps hold margin put about 9,200 buffers on shift paths within one clock leaf.
     - medium
     - A 12 ps margin, the largest measured gap between the flow's estimate and sign-off near
       the margin.
     - sign-off ``slack`` (hold at FF), ``runs/closure_1.rst``
   * - C4
     - The chain order left buffers without a load; deleting them after the tree stopped the repair.
     - low
     - They are removed at the start of global routing, in a fresh session.
     - ``flow/remove_unloaded.tcl`` log, sign-off ``structure``
   * - C5
     - The static drop reached 22.5 mV in the bank region with each macro at its Liberty power.
     - high
     - M6 and M7 pairs of the widest legal strap, M7 at a 6.4 um pitch.
     - ``make ir-spec``, ``make ir-listed``
   * - C6
     - The database written from the ECO's timer session, after its master swaps, had lost the
       wires of the swapped cells' nets and gained 44,058 stacked V1 and V2 vias: sign-off found
       three nets open and V1 without its M2 enclosure.
     - high
     - The swaps are applied to a second copy of the routed database, which must keep every wire.
     - ``flow/eco.tcl`` (stage fails on a lost wire), sign-off ``routing`` and ``lvs``
   * - C7
     - The tree builder left one register on a branch that feeds 18 leaf buffers, with a 65.9 ps
       clock edge at TT (limit 60 ps).
     - medium
     - After the tree, such a register joins the nearest buffer of its net.
     - sign-off ``clocks``
   * - C8
     - The load enable of the enhancement skid reached the routed database as one net of 122
       loads from one ``BUFx24``, which the flow's estimates passed: sign-off read 433 ps of slew
       (limit 320 ps) and a setup miss of 6.7 ps through it (run release_1).
     - high
     - The flow's constraints limit every signal net to 32 loads, so that the repairs split such
       a net and no later repair merges it again.
     - sign-off ``slack`` and ``electrical``, ``runs/closure_3.rst``
   * - C9
     - Hold at FF was met by +0.19 ps on the input ``base_data[18]`` (run closure_3): on paths from
       the west and scan inputs the flow's global-route estimate was up to 19.3 ps above
       sign-off's extracted timing, more than the 12 ps hold margin.
     - medium
     - The flow's hold repair sees those inputs change 10 ps before the clock; sign-off keeps
       0 ps.
     - sign-off ``slack`` (hold at FF +4.9 ps, inputs +7.5 ps or more), ``runs/closure_4.rst``
   * - C10
     - Sign-off's ``power`` and ``ir`` stopped in runs closure_1 to closure_4 and release_1 with
       "power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero":
       the limits gave the 128x64 macro an added power of 0.0 mW, which the command does not take.
       The two checks stood as 'tool:' rows, although the command ran as documented.
     - high
     - The limits name only the 256x128 macro (1.2 mW added to its Liberty power, to reach the
       specification's 4 mW); the 128x64 keeps its Liberty power (2.82 mW on the workload), above
       the specification's 1.5 mW, so the drop is judged at a heavier load. The two rows are gone.
     - sign-off ``power`` and ``ir`` in runs closure_5 and release_2
   * - C11
     - The skew among the ``clk`` port registers at TT was 34.2 ps (run closure_4) against the
       plan's 30 ps: two last-level buffers of the tree over the crowded south-west corner drove
       13 and 19 leaves (median 10), and the enhancement skid's registers there came last.
     - low
     - After the tree, a last-level buffer whose port registers arrive more than 8 ps after their
       mean gets a twin that takes half its leaves (``flow/clock_balance.tcl``).
     - ``make clock-tt``, ``make clock-tt-grt``, ``runs/release_2.rst``
   * - E1
     - ``hrdata`` and ``irq`` are combinational from the registers, so the change alters output
       cones (``hrdata[4]`` at ``ID`` and ``STATUS``, ``hrdata[2]`` at ``CTRL``, ``irq``) as well as
       registers. An ECO that copies only the changed registers' cones leaves ``ID`` reading
       0x5352_0105, and ``equiv`` and the netlist bench fail.
     - high
     - The cones brought in are those of every point that a first ``equiv`` of release 1.2's
       layout against the patched synthesis leaves unproved (``make eco-points`` at 1484ca8): 18 new
       registers and the outputs ``hrdata[2]``, ``hrdata[4]`` and ``irq``.
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` on the ECO configuration, ``runs/eco_1.rst``
   * - E2
     - "Other than the previous snapshot" is undefined across resets. After ``rst_n`` alone the
       count restarts at 0, so a snapshot showing 0 after 5 would set bit 4 with no window coded.
       After ``hresetn`` alone, a window that ended just before it is lost if the first snapshot
       only records the count.
     - medium
     - The previous count is 0 while the core is in reset, so a core reset never sets bit 4, and
       the first snapshot after ``hresetn`` sets no bit; software reads ``WINDOWS`` after it. The
       interface document, section Registers, states both.
     - ``window_done`` (each reset alone in mid-traffic), unit bench ``tb_window_wrap``
   * - E3
     - The 16-bit count wraps only after 65,536 windows, at least 50 million ``clk`` cycles, far
       beyond the bench's time-outs in gate simulation and CI.
     - medium
     - The wrap is tested in a unit bench of the AHB slave that drives snapshots of 0xFFFE,
       0xFFFF and 0x0000. The top bench does not reach it.
     - unit bench ``tb_window_wrap`` (``make unit``)
   * - E4
     - ``frozen`` counts a removed cell as changed but not a start cell resized or rewired in
       place, and names under ``except`` that match no change fail. A repair that upsizes or
       shifts a start cell breaks the goal of no cell moved.
     - medium
     - Only the removed cells stand under ``except``, with the reason. Start cells are locked and
       marked dont_touch during the ECO, so repair only adds cells; the stage stops if a start
       cell moved or changed its master, and the record gives ``cells_resized`` and
       ``nets_rerouted``.
     - sign-off ``frozen`` and ``goals``, ``runs/eco_1.rst``
   * - E5
     - The mutant draw over the whole design is nearly release 1.2's, so the new set, clear,
       enable and ``irq`` terms may get no mutant at all.
     - low
     - The ECO configuration keeps every unchanged module (``mutants.keep``), so that the whole
       draw lands in the patched slave, judged at the same rates.
     - sign-off ``mutants`` on the ECO configuration
   * - P1
     - The floorplan sized the core at 48% of the netlist and the check allowed 48% +-0.5. Release
       1.3 has 15,543 um2 of cells and macros in a 32,300.9 um2 core (48.12%). Gating about 2,690
       flops removes about 350 um2 of multiplexers and adds about 40 um2 of clock gates: 47.1% in
       the same core, or a recomputed die of about 33,200 um2, below the locked minimum of 33,450.
     - high
     - The floorplan holds release 1.2's die (232.848 by 145.530 um), since the chip holds the
       outline. The floorplan check holds the die to it, reports the utilization beside the 48%
       the outline was set at, and fails above 48.5%.
     - ``make check-floorplan`` (CI and ``make signoff``), sign-off ``goals`` on the outline
   * - P2
     - The context slots and both parameter sets are gated already (about 1,696 flops), so gating
       them again saves nothing. The other ``clk`` groups (about 2,340 flops at about 1 fJ a cycle)
       save at most about 2.3 mW, half of the 4.3 mW needed.
     - medium
     - Those groups are struck. The contexts are gated in pairs inside each slot, and every step
       is sized from release_3's instance power before it is made, the clock tree's leaves
       included (6.7 mW of the 9.1 mW tree).
     - ``runs/power_1.rst`` and the attempt records
   * - P3
     - The QP shadow registers sample ``hwdata`` and ``hresetn`` straight from the bus, which the
       bench drives by nonblocking assignment on the rising ``hclk`` edge. A gate enabled by
       ``write_qp || !hresetn`` races them on RTL and in gate simulation.
     - medium
     - No ``hclk`` register is gated; the registers fed from the ports keep plain enables.
     - ``first_access``, ``resets`` and ``shadow_hold`` on RTL and both netlists (sign-off
       ``bench`` and ``gatesim``)
   * - P4
     - Chains are already stitched by placement and reordered by clock leaf, which cut hold
       buffers from 9,105 to 2,746; the new gates put groups on leaves of their own.
     - low
     - No gain is counted from hold buffers. Their 3,038 BUFx2 take 0.11 mW in release_3, so their
       endpoints were not traced.
     - ``runs/power_1.rst``
   * - P5
     - The README gave release 1.2's power as 54.3 mW with macros 29.4, clock 9.2 and leakage
       1.5 mW, but took the clock and leakage figures from run full_2 (70.7 mW, 92,225 cells,
       9,196 hold buffers).
     - low
     - The split comes from release_3's instance power (clock 9.16 mW and leakage 1.46 mW in
       sign-off's classes, which round to the same figures), and each figure in the README names
       its run.
     - ``runs/power_1.rst``, README
   * - SC1
     - Spare flops with their clock pins tied to the cluster's TIELO are about 96 unclocked
       register pins. The timing setup check reports each one, so ``signoff run --early`` in CI and
       ``constrained`` in sign-off fail in both modes.
     - high
     - The spare flops' clock pins are on their unit's clock port from insertion, with no
       dont_touch, and the tree builder puts them on ungated leaves.
     - ``make early`` on the first placed database with spares, the spare check's clock item
   * - SC2
     - Spare flops of the type that synthesis maps the registers to are not scan flops. The scan
       swap runs before the spares exist, so a fix that used one would add a register that no
       metal change can chain, and full scan would be lost.
     - medium
     - The spare flops take the master of the chained flops (SDFHx1), with SI and SE tied.
     - The spare check compares each spare flop's master with the chained flops'
   * - SC3
     - A fix that wires a spare flop's clock by hand to the nearest leaf may take a gated leaf
       (some gates open in under 10% of cycles) or a ``clk`` leaf for ``hclk`` logic at
       ``u_ahb``, with its arrival unbalanced.
     - medium
     - As SC1. The tree builder clocks the spares from ungated leaves of their unit's clock.
     - The spare check's clock item on the final database
   * - SC4
     - Hold at FF closes at +4.6 ps with 5,171 hold buffers, and the flow's last hold repair swaps
       thresholds, which a metal-only fix may not do. A cluster without delay cells has no means
       to mend a hold miss on a new path.
     - medium
     - Each cluster holds 2 delay cells of the hold repair's buffer type and 6 inverters. A
       metal-only fix skips every step that adds, moves, resizes or swaps a cell.
     - The spare check's contents item, which compares the delay cells' master with the hold
       buffers'
   * - SC5
     - On a 30 um grid a cell at the corner of four grid cells is about 28.5 um from every
       cluster in x plus y, so an aim of 25 um along the wires cannot be met.
     - low
     - The aim is 30 um along the wires on a grid of about 30 um, and the check reports the
       farthest standard cell.
     - The spare check's distance item
   * - M1
     - Release 1.6's RTL and bench, edited in place in ``rtl/`` and the bench, break three things.
       CI's lock check fails on the bench, CI places a netlist that no release layout uses, and
       release 1.5's layout, the start that ``[frozen]`` names, no longer passes ``rtl`` against
       the sources.
     - high
     - The frozen design stays at release 1.5. The change is a patch in ``eco/`` that is applied
       to a copy, and a script that edits the database. ``signoff/src_top_eco.toml`` judges the
       result, and ``make signoff`` signs off both configurations.
     - ``signoff lock`` and CI on every landing, the release run
   * - M2
     - The scan check stops when the chain report names a spare flop, and it expects every
       spare's output to read its tied value after the shift. Once a fix chains a spare flop, the
       check fails by construction.
     - high
     - The scan check and the spare check read one list of used spares. A used flop is checked as
       a chained flop, with the inversion downstream of it.
     - a chain report that leaves the used flop out, which must fail
   * - M3
     - ``equiv`` pairs registers by name. The new register is ``u_ahb.interrupt_enable[3]`` in the
       resynthesis but keeps a spare's instance name in the layout, and the engines' recoded
       registers come out renumbered (in release 1.3, 25 registers without a partner and 145
       reported different). A point left undecided fails.
     - high
     - A committed script gives the patched synthesis's registers the layout's names. The layout
       keeps its own names.
     - ``equiv`` in the first trial before routing, and in the release run
   * - M4
     - ``hresetn`` alone during a core reset also clears the core reset synchronizer on the
       ``hclk`` side, so STATUS bit 2 sets on the third ``hclk`` edge after ``hresetn`` rises, not
       on the next one. A bench written from a document that says "next cycle" fails on the RTL
       and on the netlist.
     - medium
     - The *Interface* document gives the cycle as the RTL has it, and ``irq`` rises no earlier
       than the bit.
     - ``hresetn`` at its shortest during a core reset, with reads in each of the first three
       cycles
   * - M5
     - In release 1.3's ECO, incremental routing moved 260 nets that the change did not touch,
       clock trunks among them. The new nets cross the ``clk`` and ``hclk`` entries from the south
       pins, and a clock branch that moves by a few ps cannot be mended with two delay cells when
       hold stands at +5.8 ps.
     - medium
     - Only the touched nets are routed, with every other wire held, and the stage fails if any
       other net differs.
     - ``[frozen]``'s ``nets_rerouted`` equal to the touched nets
   * - F1
     - After 255 framing errors on a port, no later error sets its ``STATUS`` bit or ``irq``. The
       error counters stop at 255, and a bit is set only when a snapshot's count is higher than
       the previous one. A wrapping counter alone does not help, since 0 after 255 is not higher.
     - high
     - The counters wrap, and a bit is set when a snapshot shows a count other than the previous
       snapshot's, as the window count already did.
     - ``framing_wrap`` (255 errors, the bit cleared, then the 256th, on each port), the wrap
       case of the ``tb_status`` unit bench, and ``make framing-wrap-bad`` on the old counters
   * - F2
     - In ``shift`` the ``rst_n`` exceptions of ``func`` (a 1 ns bound without clock latency and
       no hold check) stood with the synchronizer's reason. ``test_mode`` bypasses the
       synchronizer there, so ``rst_n`` drives the synchronous reset of every core register, and
       the false path removed all their hold checks.
     - medium
     - In ``shift``, ``rst_n`` keeps its hold checks against ``clk``, and its 1 ns bound holds
       from the port to every register, the ``hclk`` side's core reset synchronizer among them.
       A 3 ns ``clk`` budget, as the other shift inputs have, does not fit in that crossing's
       1 ns bound. The flow's constraints keep the hold check so that hold repair sees those
       paths.
     - sign-off ``slack`` in ``shift``, run release_7
   * - F3
     - The SLVT share counted filler, decap and tap cells, which are about 60% of the final
       netlist's instances in release 1.6, so the check would have passed up to about 73,600
       SLVT cells.
     - medium
     - Only placed standard cells are counted, and physical-only cells are reported apart.
     - ``tests/check_vt`` in ``make unit``, which fails on the old count
   * - F4
     - CI ran coverage and mutants only on release 1.5's configuration, because release 1.6's
       RTL was a patch applied at build time.
     - medium
     - The delivered RTL is ``rtl/``, so ``make bench`` in CI measures coverage and mutants on it.
     - ``make ci``
