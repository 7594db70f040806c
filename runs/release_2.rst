Run release_2: balanced clock tree, corrected macro power, release 1.2
=======================================================================

``make signoff`` in a clean clone of commit bd75a71, at the pinned 8 threads: 99 minutes from
synthesis to the end of ``signoff-checks`` (flow 74 minutes, of which detailed routing 38). Run
closure_5's sign-off checks, a trial of the tree step and a CI run shared the machine for part of
it; closure_4 took 71 minutes alone. The RTL is db88b7c's. The flow differs from closure_4's
(df38e65) in the tree step below; the sign-off limits are closure_5's (98da892), in which
``power.macro_mw`` names only the 256x128 macro. Afterwards, on the same build and each with its
own ``--out``: ``signoff run --record``, then ``signoff run --release``; ``make views
VIEW_RUN=release_2``, ``make integration-tables VIEW_RUN=release_2``, ``make layout-units`` and
the input hold measurement that ``make input-hold`` now runs. The committed integration tables
were written from this build by the generator of a5e6a87, which also reads sign-off's report
(``VIEW_SIGNOFF=build/signoff_release/report.json``).

Cause and fix of the port-register skew
---------------------------------------

In closure_4 the skew among the 340 ``clk`` port registers at TT was 34.2 ps against the plan's
aim of 30 ps. Tracing the clock paths of the latest and earliest port registers through the
extracted tree: down to the third level the branches arrived within 2.2 ps of each other, and
the spread grew over the last two levels. The south-west corner, where most of the enhancement
skid's 130 registers crowd, hangs on two last-level buffers with 19 and 13 leaves (median 10),
whose stages took 40 and 35 ps against 23 ps for a 9-leaf buffer in the east; their leaves also
carry 12 to 14 registers over longer wires. The port registers under them came at 225 to 235 ps,
the earliest (east) at 200 ps.

``flow/clock_balance.tcl``, sourced by ``flow/post_cts.tcl`` before the scan reorder and timing
repair, estimates the port registers' clock arrivals from placement at the flow's slow corner,
and gives each last-level buffer under which one arrives more than 8 ps after their mean a twin
on the same input, with half of its leaves split across the wider side of their spread. In this
run it took three buffers (the log of ``4_1_cts``)::

   Clock balance: 340 port registers, mean arrival 390.2 ps, 3 late last-level buffers
   Clock balance: clkbuf_6_48__f_clk_regs keeps 6 leaves, clkbuf_6_48__f_clk_regs_twin takes 6
   Clock balance: clkbuf_6_1__f_clk_regs keeps 6 leaves, clkbuf_6_1__f_clk_regs_twin takes 7
   Clock balance: clkbuf_6_0__f_clk_regs keeps 9 leaves, clkbuf_6_0__f_clk_regs_twin takes 10

Trials on closure_4's placement, tree to global route at 4 threads, judged with ``make
clock-tt-grt`` (TT, the global route's estimates): closure_4 itself 31.8 ps; a first rule that
split every last-level buffer of more than 16 leaves (two buffers) 29.2 ps, since the buffer of
13 leaves stayed; this rule 21.7 ps. Placement estimates did not rank the branches well enough
to judge by (26.0 ps for closure_4's tree), so trials were read at global route. Splitting every
buffer of more than 10 or 12 leaves was only tried as a what-if on closure_4's global route, in
which the new nets had placement estimates alone: it read 38.5 ps, with the early south-east
branches sped up too, and was not run through the flow.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to placement
     - the same databases as closure_4 and closure_5 (the flow's SHA-1 of ``1_synth``,
       ``2_4_floorplan_pdn`` and ``3_5_place_dp``: e81b76167e54, 1a6701ef148f, 4134030cab8f)
   * - tree
     - three twins; 2,961 hold buffers (closure_4: 3,022); ``4_1_cts`` 7ba1d4fb33ad, the same as
       the trial at 4 threads
   * - global route
     - no overflow (M6 10.9%, M7 0.6% used); 75 more hold buffers (closure_4: 137); port-register
       skew 21.7 ps at TT on the estimate
   * - detailed route
     - 0 violations, 481,797 um of wire
   * - ECO
     - flow's extracted setup +28.5 ps and hold +3.8 ps (with the 10 ps input allowance); no swap
       needed; 87,090 nets keep their wires
   * - final
     - 86,924 placed cells before fill, macros included (closure_4: 87,042), 3,036 of them hold
       buffers; 11,165 um2 of standard cells without taps and fill

Sign-off
--------

.. code-block:: text

   make signoff (in the run, with closure_4's record)
   SIGNOFF FAIL src_top (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

   slack       setup/func/SS  +0.037003 ns, u_ctx_store.last_grant[3] to u_ctx_store.memory_write_data[20]
               setup/shift/SS +0.10727 ns, rst_n to u_bank_1.read_data[63]
               hold/func/FF   +0.005047 ns, u_cdc.snapshot_data[1] to g_bac[3].u_bac.fill[4] (SI)
               hold/func/TT   +0.011672 ns; hold/func/SS +0.020492 ns
   electrical  slew/func/SS   0 pins over; worst 0.2706 ns (at most 0.32)
               capacitance    worst 17.18 fF at FF (at most 23.04)
   clocks      port_skew/func/SS/clk 0.015875 ns, TT 0.013976 ns (at most 0.05); clock slew at TT 40.7 ps (at most 60)
   power       total: 54.29 mW on the run test=workload, mode func, corner TT
   ir          drop/VDD: 2.2004 % (at most 3), 15.4 mV at u_bank_2.u_mem_1.u_macro (95.462, 71.28)
               drop/VSS: 2.1599 % (at most 3), 15.1 mV at u_bank_2.u_mem_1.u_macro (95.462, 70.896)

The record failed only because closure_4's ``runs/signoff.csv`` had no ``power_mw``. With the
record renewed on this build:

.. code-block:: text

   signoff run signoff/src_top.toml --record --out build/signoff_record
   SIGNOFF PASS src_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/src_top.toml --release --out build/signoff_release
   SIGNOFF PASS src_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's folder. In the project's folder at
commit bd75a71, ``signoff lock`` answered::

   pass files: 0 of 1 locked files are missing or changed
   LOCK PASS

Every check passed, among them coverage (99.3% of lines, 99.0% of branches), mutants (28 of 30,
20 of 20 in control), gatesim (22 runs), equiv, rtl, crossings, routing, drc (on the tool's sample
of windows), lvs (by tracing), clocks, electrical, power, ir and goals.

Own checks
----------

.. code-block:: text

   PASS gds-layers     check_gds_layers: PASS: no shape above M7
   PASS clock-tt       CLOCK clk insertion max 223.4 ps against the aim of 300 ps: meets
                       CLOCK clk skew 23.6 ps against the aim of 30 ps: meets
   PASS scan-shift     order: 9139 flops read, 0 mismatches PASS (16 chains)
   PASS ir-spec        IR VDD 10.100 1.443 ... within; IR VSS 11.509 1.644 ... within; IR PASS
   PASS ir-listed      IR VDD 15.300 2.186 (u_bank_2.u_mem_1.u_macro/VDD) within; IR VSS 15.000 2.143 within
   PASS floorplan      utilization at floorplan: 48.12%; die: 232.848 x 145.530 um, ratio 1.6000
   PASS slvt-share     cells 215075  LVT 202526  RVT 42  SLVT 12507  SLVT share 5.8%
   PASS probes         LATENCY PASS, RESET_X PASS

The port registers' clock now arrives at 199.8 to 223.4 ps at TT (mean 212.6 ps); the latest is
``u_base_skid.out_data[68]`` in the middle of the west edge, the earliest ``u_packer.window_done``
in the east. ``make input-hold`` (the least FF hold slack from an input, sign-off's parasitics)
reads +10.75 ps from ``hwdata[1]`` and +13.92 ps from ``base_data[49]``, and its worst hold
endpoint overall, +5.05 ps, equals sign-off's.

Views
-----

``make views VIEW_RUN=release_2`` wrote 15 files into ``build/views`` (``MANIFEST.tsv``):

.. code-block:: text

   name                     bytes        sha256 (first 16)
   make_platform.py         9165         fe5e367ca21e1ac7
   src_top.gds              117693002    8814befdc9d458d6
   src_top.lef              53393        b41afe18db64ee48
   src_top.spef             142722546    78f6aeb35fccc2b6
   src_top.v                10283206     0221a1840c668888
   src_top_func.sdc         4640         a4666ad730522586
   src_top_func_fast.lib    238999       1fc38de9b4d994f3
   src_top_func_slow.lib    239690       699baaff50003a86
   src_top_func_typ.lib     239306       0beeaf4c3ea462ad
   src_top_physical_pg.v    21296407     e655c221b9379026
   src_top_scan_chains.txt  521593       4aa244e0807a4f8f
   src_top_shift.sdc        3853         7e1031bd14d7a541
   src_top_shift_fast.lib   233815       2d20bacf8979c0fb
   src_top_shift_slow.lib   234486       2cdc89837f0d4a14
   src_top_shift_typ.lib    234114       c98f8534dff5b1a6

The release is signed off on this build: ``--release`` ended SIGNOFF PASS with nothing open.

Repeat on the documented commit
-------------------------------

``make signoff`` in a clean clone of commit bed4ebd, the commit that records this run (the same
RTL, constraints, flow and sign-off configuration as bd75a71, with ``runs/signoff.csv`` renewed
above), at 8 threads: 86 minutes, exit 0. Its databases equal release_2's at every stage (the
flow's SHA-1 of ``1_synth``, ``3_5_place_dp``, ``4_1_cts``, ``5_2_route``, ``5_route`` and
``6_final``: e81b76167e54, 4134030cab8f, 7ba1d4fb33ad, a049de2cd185, 33c501963359,
83e339b39437) but ``5_1_grt.odb``, whose bytes differ as between closure_4 and closure_5; the
GDS files differ in their header's date. Its own sign-off run, with the renewed record, ended::

   SIGNOFF PASS src_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and every own check passed (clock-tt 23.6 ps).
``signoff run signoff/src_top.toml --release`` on that build also ended SIGNOFF PASS (28 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults).
