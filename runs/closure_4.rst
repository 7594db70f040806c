Run closure_4: hold margin at the inputs, make signoff from a clean clone, release 1.1
======================================================================================

``make signoff`` in a clean clone of commit df38e65, at the pinned 8 threads: 71 minutes from
synthesis to the end of ``signoff-checks`` (flow 51 minutes, of which detailed routing 25). The
RTL is db88b7c's, and the flow differs from run closure_3's (b506044) in one change to
``constraints/src_top_flow.sdc``, below. ``signoff/pending`` and ``runs/signoff.csv`` were
closure_3's. Afterwards ``signoff run --record``, ``signoff run``, ``signoff run --release``,
``make views VIEW_RUN=closure_4``, ``make integration-tables VIEW_RUN=closure_4`` and ``make
layout-units`` ran on the same build, each sign-off run with its own ``--out``.

Cause and fix
-------------

Run closure_3 met hold at FF in sign-off by +0.19 ps, on the input ``base_data[18]`` into
``u_base_skid.out_data[18]``, with the flow's 12 ps hold margin. ``scripts/endpoint_slack.tcl``
timed every FF hold endpoint of closure_3 twice with the ``func`` constraints and the port file:
with the flow's global-route estimate on ``5_1_grt.odb`` and with sign-off's extracted SPEF on
the final database. ``scripts/slack_gap.py`` compared them:

.. code-block:: text

   endpoints 19193, within 30 ps of the flow's estimate: 10077
   worst slack: flow 6.12 ps, sign-off -2.09 ps
   flow minus sign-off (ps): median 0.8, 99% 5.1, 99.9% 11.0, largest 19.3

The largest gaps were on paths from inputs: 19.3 ps on ``base_data[12]``, 10.3 to 14.7 ps on
nine other ``base_data`` bits, 13.6 ps on ``scan_in[13]`` into ``u_cdc``; 12 of the 14 endpoints
below 6 ps in the script's sign-off timing were ``u_base_skid.out_data``. The script's sign-off side read -2.09 ps
on ``base_data[18]`` where the tool read +0.19 ps; the cause of that difference was not traced.

The fix keeps the 12 ps margin everywhere and lets the flow's hold repair see the west inputs
and the scan inputs change 10 ps before the clock (``set_input_delay -min -10`` in the flow's
constraints only; sign-off keeps 0 ps). These paths are then repaired to 22 ps on the estimate,
above the largest gap measured.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to placement
     - the same databases as closure_3 (the flow's SHA-1 of ``1_synth``, ``2_4_floorplan_pdn``
       and ``3_5_place_dp``: e81b76167e54, 1a6701ef148f, 4134030cab8f), in a separate clean
       clone: the change touches hold only, which placement does not repair
   * - tree
     - 3,022 hold buffers (closure_3: 2,870)
   * - global route
     - 6 unloaded scan buffers removed; no overflow (M6 11.0%, M7 0.6% used); 137 more hold
       buffers (closure_3: 110)
   * - detailed route
     - 0 violations, 481,732 um of wire
   * - ECO
     - flow's extracted setup +33.1 ps and hold +0.4 ps (with the 10 ps input allowance) before;
       no swap needed; 87,208 nets keep their wires
   * - final
     - 87,042 placed cells before fill (closure_3: 86,863), 3,159 of them hold buffers

Sign-off
--------

.. code-block:: text

   make signoff (in the run, pending and record of closure_3)
   SIGNOFF OPEN src_top (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   slack       setup/func/SS  +0.040271 ns, u_ctx_store.last_grant[3] to u_ctx_store.memory_write_data[20]
               setup/shift/SS +0.11409 ns, rst_n to u_bank_1.read_data[55]
               hold/func/FF   +0.004918 ns, g_bac[4].u_bac.acc[25] to u_bank_2.spill_q[45] (SI)
               hold/func/TT   +0.012353 ns; hold/func/SS +0.018703 ns
   electrical  slew/func/SS   0 pins over; worst 0.2674 ns (at most 0.32)
               capacitance    worst 17.48 fF at FF (at most 23.04)
   clocks      port_skew/func/SS/clk 0.025296 ns (at most 0.05); clock slew at TT 40.5 ps (at most 60)
   power, ir   error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a
               power above zero

The same measurement on closure_4 (sign-off's SPEF of this run) now reads, for the endpoints
that were worst in closure_3: ``base_data[18]`` +16.0 ps, ``base_data[30]`` +10.6 ps and
``scan_in[13]`` into ``u_cdc.active_parameters[230]`` +15.5 ps. Of all paths from inputs the
least is +7.5 ps, into ``u_base_skid.out_data[27]``, then +10.1 ps (another ``base_data`` bit) and +10.4 ps (into ``u_ahb``). The
worst hold endpoint is now a shift path inside the block, +4.9 ps at FF. The script's worst sign-off slack, 4.92 ps, equals
the tool's.

With the record renewed on this build:

.. code-block:: text

   signoff run signoff/src_top.toml --record
   SIGNOFF OPEN src_top (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/src_top.toml
   SIGNOFF OPEN src_top (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/src_top.toml --release
   SIGNOFF FAIL src_top (not signed off): 26 passed; failed: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``power`` and ``ir`` rows were tried again with signoff 1.6d and stop as before; they stay in
``signoff/pending`` as 'tool:' rows, with ``make ir-spec`` standing in (power on the workload at
TT: 42.4 mW with the specification's macro power, 53.1 mW with the macros' Liberty power). The
release bars fail on those two alone: the design is not signed off, and release 1.1 goes ahead
from this database with them listed. Every other check passed, among them coverage (99.3% of
lines, 99.0% of branches), mutants (28 of 30, 20 of 20 in control), gatesim (22 runs), equiv,
rtl, crossings, routing, drc (on the tool's sample of windows), lvs (by tracing), clocks,
electrical and goals. ``lock`` is not applicable in a clone outside the project's folder.

Own checks
----------

.. code-block:: text

   PASS gds-layers     check_gds_layers: PASS: no shape above M7
   PASS clock-tt       CLOCK clk insertion max 234.6 ps against the aim of 300 ps: meets
                       CLOCK clk skew 34.2 ps against the aim of 30 ps: misses
   PASS scan-shift     order: 9139 flops read, 0 mismatches PASS (16 chains)
   PASS ir-spec        IR VDD 10.100 1.443 ... within; IR VSS 11.628 1.661 ... within; IR PASS
   PASS ir-listed      IR VDD 15.300 2.186 (u_bank_2.u_mem_1.u_macro/VDD) within; IR VSS 15.000 2.143 within
   PASS floorplan      utilization at floorplan: 48.12%; die: 232.848 x 145.530 um, ratio 1.6000
   PASS slvt-share     cells 215180  LVT 202698  RVT 42  SLVT 12440  SLVT share 5.8%
   PASS probes         LATENCY PASS, RESET_X PASS

``clock-tt`` reports the aim that it misses and does not fail on it. The skew among the 340
``clk`` port registers at TT is 34.2 ps against the plan's aim of 30 ps (closure_3: 33.5 ps,
release_1: 24.2 ps): the earliest, ``u_packer.window_done`` in the east at 200.3 ps, the latest
the enhancement skid's registers at the west edge, on leaves far from the root in the middle of
the south edge, at 234.6 ps. Sign-off's own port skew bar (50 ps from the mean) passes with
22.8 ps at TT. The tree was not changed for it.

Views
-----

``make views VIEW_RUN=closure_4`` wrote 15 files into ``build/views`` (``MANIFEST.tsv``):

.. code-block:: text

   name                     bytes        sha256 (first 16)
   make_platform.py         9165         fe5e367ca21e1ac7
   src_top.gds              117738008    eb7fe0496a8b3d36
   src_top.lef              53393        b41afe18db64ee48
   src_top.spef             142810544    3909456917b455cf
   src_top.v                10292160     122fbfbdde5c90ef
   src_top_func.sdc         4629         4ae596316a8f58a2
   src_top_func_fast.lib    239030       7451887b8a75cd5a
   src_top_func_slow.lib    239705       e9b225ba62559ee5
   src_top_func_typ.lib     239324       0d6c173132fc72ce
   src_top_physical_pg.v    21308033     6b5770bc88db724f
   src_top_scan_chains.txt  521593       4aa244e0807a4f8f
   src_top_shift.sdc        3841         0bc126cbece3b2e0
   src_top_shift_fast.lib   233846       e8407b8a9352b2f7
   src_top_shift_slow.lib   234501       c8a74ac9cf12ad15
   src_top_shift_typ.lib    234132       5d32c078739d4c4f

Each timing model was written in an OpenROAD session of its own, with only its corner's cell
views loaded and without the port driver file. ``doc/integration_*.rst`` and ``runs/layout.png``
were generated from this run's views and database.

Not checked: the views were not read back into a chip-level flow, and ``make views`` was not run
a second time to compare hashes. From the tree on, no second run of df38e65 was compared with
this one.
