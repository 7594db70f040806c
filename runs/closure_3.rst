Run closure_3: fanout limit, make signoff from a clean clone
============================================================

``make signoff`` in a clean clone of commit b506044, at the pinned 8 threads: 76 minutes from
synthesis to the end of ``signoff-checks`` (flow 55 minutes, of which detailed routing 28). The
RTL is db88b7c's. Afterwards the clone was brought to commit 3eea3de, which removes the two
pending rows that this run closed, and ``signoff run --record``, ``signoff run``, ``signoff run
--release``, ``make views VIEW_RUN=closure_3``, ``make integration-tables VIEW_RUN=closure_3`` and
``make layout-units`` ran on the same build, each sign-off run with its own ``--out``.

Cause and fix
-------------

Run release_1 missed setup at SS by 6.7 ps and the 320 ps slew limit on 91 to 96 pins, all on
one net: ``net7405``, the load enable of the enhancement skid's spare registers, which drove 122
loads along the west edge from one ``BUFx24``. Sign-off's extraction gave its far loads 433 ps
of slew at SS; the flow's repairs had judged it on estimates and left it whole.

In this run the placement step split that enable into six buffered nets of 19 to 28 loads
(``place11703`` to ``place11708``, read on ``3_place.odb`` and again on ``5_1_grt.odb``), and no
signal net has more than 32 loads at global route. The fix is one line in
``constraints/src_top_flow.sdc``, ``set_max_fanout 32 [current_design]``, which only the flow
reads. It keeps the repairs after the tree and after global routing from merging such a tree
again: OpenROAD's buffer removal in ``repair_timing`` takes a buffer out only where the merged
net stays within the design's fanout limit, and without one it uses a default of its own. The
release_1 database no longer exists on this machine, so which repair merged the 122 loads there
was not traced.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan
     - die 232.848 x 145.530 um (1.600:1, 33,886 um2), 48.12% at the floorplan
   * - placement
     - 82,188 cells besides 4,913 taps; no signal net over 32 loads
   * - tree
     - 2,870 hold buffers; chain order 4,788 leaf changes before, 2,267 after
   * - global route
     - 6 unloaded scan buffers removed; no overflow (M6 11.1%, M7 0.7% used); 110 more hold
       buffers
   * - detailed route
     - 0 violations, 481,540 um of wire
   * - ECO
     - flow's extracted setup +17.7 ps and hold +1.1 ps before; no swap needed; 87,029 nets keep
       their wires; the flow's extraction shows no slew or load miss
   * - final
     - 86,863 placed cells before fill (release_1: 85,856), 2,980 of them hold buffers

Sign-off
--------

In the run itself, ``signoff run`` ended SIGNOFF FAIL (23 passed; failed: slack, electrical,
record; open: power, ir), because the two pending rows for setup and slew now had nothing under
them, and ``runs/signoff.csv`` still held release_1's slack. With the rows removed and the record
renewed:

.. code-block:: text

   signoff run signoff/src_top.toml --record
   SIGNOFF OPEN src_top (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   slack       setup/func/SS  +0.026027 ns, u_ctx_store.last_grant[3] to u_ctx_store.memory_write_data[20]
               setup/shift/SS +0.11153 ns, rst_n to u_bank_1.read_data[63]
               hold/func/FF   +0.000188 ns, base_data[18] to u_base_skid.out_data[18]
   electrical  slew/func/SS   0 pins over; worst 0.2552 ns (at most 0.32)
               capacitance    worst 17.41 fF at FF (at most 23.04)
   clocks      port_skew/func/SS/clk 0.024469 ns (at most 0.05); clock slew at TT 40.1 ps (at most 60)
   power, ir   error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a
               power above zero

The ``power`` and ``ir`` rows were tried again here with signoff 1.6d and stop as before; they
stay in ``signoff/pending`` as 'tool:' rows, with ``make ir-spec`` standing in. The other checks
passed: design, bench (11 runs), coverage (99.3% of lines, 99.0% of branches), mutants (28 of 30,
20 of 20 in control), gatesim (22 runs), size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, drc (on the tool's sample of 72 windows), lvs (by tracing), corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals. ``lock`` is not
applicable in a clone outside the project's folder.

On the same build, with the renewed record committed:

.. code-block:: text

   signoff run signoff/src_top.toml
   SIGNOFF OPEN src_top (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/src_top.toml --release
   SIGNOFF FAIL src_top (not signed off): 26 passed; failed: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars fail on the two 'tool:' rows alone. The hold margin of +0.19 ps left here was
taken up in run closure_4 (``closure_4.rst``), whose database release 1.1 uses.

Own checks
----------

.. code-block:: text

   PASS gds-layers     check_gds_layers: PASS: no shape above M7
   PASS clock-tt       CLOCK clk insertion max 233.6 ps against the aim of 300 ps: meets
                       CLOCK clk skew 33.5 ps against the aim of 30 ps: misses
   PASS scan-shift     order: 9139 flops read, 0 mismatches PASS (16 chains)
   PASS ir-spec        IR VDD 10.100 1.443 ... within; IR VSS 11.500 1.643 ... within; IR PASS
   PASS ir-listed      IR VDD 15.301 2.186 (u_bank_2.u_mem_1.u_macro/VDD) within; IR VSS 15.000 2.143 within
   PASS floorplan      utilization at floorplan: 48.12%; die: 232.848 x 145.530 um, ratio 1.6000
   PASS slvt-share     cells 215004  LVT 202487  RVT 42  SLVT 12475  SLVT share 5.8%
   PASS probes         LATENCY PASS, RESET_X PASS

``clock-tt`` reports an aim that it misses and does not fail on it. The skew among the 340
``clk`` port registers at TT is 33.5 ps against the plan's aim of 30 ps (release_1: 24.2 ps).
The earliest are in the east and middle of the die (``u_seq.port_parameters``,
``u_packer.window_done``, a few ``u_enh_skid`` registers placed near x 155 um) at 200 ps, the
latest the enhancement skid's registers at the west edge at 233.6 ps, on leaves far from the
root in the middle of the south edge. Sign-off's own port skew bar (50 ps from the mean) passes
with 22.2 ps at TT. Power on the workload at TT: 42.4 mW with the specification's macro power,
53.1 mW with each macro at its Liberty power (``ir_spec_power.log``).

Margins left
------------

* Setup at SS: +26.0 ps in sign-off, +17.7 ps in the flow's own extracted timing.
* Hold at FF: +0.19 ps in sign-off, on the input ``base_data[18]``, whose register is clocked 27 ps
  after the reference register that the input delay refers to (202.7 against 175.7 ps in the
  flow's extracted FF timing). The flow kept 12 ps on
  its estimate at global route and read +1.1 ps after extraction. In the flow's extracted FF
  timing 5 endpoints lie within 5 ps and 42 within 10 ps; 14 of those 42 paths have an SLVT cell
  that a swap to LVT could slow. Run closure_4 took this up in the flow's constraints instead.

Views
-----

``make views VIEW_RUN=closure_3`` wrote 15 files into ``build/views`` (``MANIFEST.tsv``):

.. code-block:: text

   name                     bytes        sha256 (first 16)
   make_platform.py         9165         fe5e367ca21e1ac7
   src_top.gds              117576622    d35d24ee59d534bb
   src_top.lef              53393        b41afe18db64ee48
   src_top.spef             142520083    f44a2f1443b0b318
   src_top.v                10278018     8bbc91eff7ef8243
   src_top_func.sdc         4660         57183e74fbaa906b
   src_top_func_fast.lib    239156       51d7fa4b2bf53be4
   src_top_func_slow.lib    239779       6780ae5dc0c92834
   src_top_func_typ.lib     239421       ac8217a522290398
   src_top_physical_pg.v    21288745     e28428ee2d3d9385
   src_top_scan_chains.txt  521593       4aa244e0807a4f8f
   src_top_shift.sdc        3851         6e84a2b89f3c1bf1
   src_top_shift_fast.lib   233968       361adac892b5b45a
   src_top_shift_slow.lib   234575       86f7a6411645648a
   src_top_shift_typ.lib    234229       b6714ef33c6b3d96

Each timing model was written in an OpenROAD session of its own, with only its corner's cell
views loaded and without the port driver file. ``doc/integration_*.rst`` and ``runs/layout.png``
were generated from this run's views and database.

Not checked: the views were not read back into a chip-level flow, and ``make views`` was not run
a second time to compare hashes. No second clean-clone run of b506044 was made, so this run's
databases were not compared with another's.
