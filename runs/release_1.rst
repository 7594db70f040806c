Run release_1: make signoff from a clean clone, release 1.0
============================================================

``make signoff`` in a clean clone of commit cd10cc6, empty ``HOME``, at the pinned 8 threads:
107 minutes from synthesis to the end of ``signoff-checks``. Before its sign-off step the clone
was brought to commit 34b22f6, which changed only ``signoff/pending`` and the design review.
Afterwards the clone was brought to 8438854 (the renewed ``runs/signoff.csv``, the pending rows
below and a fix of the IR check's wrapper), and ``signoff run``, ``signoff run --release``,
``make ir-spec ir-listed``, ``make views VIEW_RUN=release_1``, ``make integration-tables
VIEW_RUN=release_1`` and ``make layout-units`` ran on the same build.

Repeatability
-------------

Run closure_2 took closure_1's placement and ran the flow of cd10cc6 from the tree on in a work
area of its own at 6 threads. Its databases equal release_1's at every stage (the flow's SHA-1):

.. list-table::
   :header-rows: 1

   * - Stage
     - release_1
     - closure_1 or closure_2
   * - ``1_synth`` (full_2's synthesis)
     - e81b76167e54
     - e81b76167e54
   * - ``2_4_floorplan_pdn``, ``3_5_place_dp``
     - 1a6701ef148f, 63431109ee49
     - 1a6701ef148f, 63431109ee49 (closure_1)
   * - ``4_1_cts``, ``5_1_grt``
     - d2eb7b9a70c5, 6b8ebb2cd34f
     - d2eb7b9a70c5, 6b8ebb2cd34f (closure_2)
   * - ``5_2_route``, ``6_1_fill``
     - 17ffc03bf5ce, 14efc1e3f8b5
     - 17ffc03bf5ce, 14efc1e3f8b5 (closure_2)

The detailed route's thread count is the same (8 in both runs where it ran at 8; closure_2 ran
the router at 6 threads and still matched, so the router did not depend on it here).
``runs/signoff.csv`` was renewed with ``signoff run --record`` on closure_2's database, which is
release_1's.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan
     - die 232.848 x 145.530 um (1.600:1, 33,886 um2), 48.12% at the floorplan
   * - tree
     - one register moved off a branch net to a leaf; 8 unloaded scan buffers listed;
       2,746 hold buffers
   * - global route
     - the 8 buffers removed; no overflow; repair to +25.3 ps setup and +12.0 ps hold on the
       estimate; 84 more hold buffers
   * - detailed route
     - 0 violations, 476,614 um of wire
   * - ECO
     - flow's extracted setup -39.9 ps before, +33.8 ps after 12 swaps to SLVT (8 of them hold
       buffers on the ``enh_valid`` paths); 86,030 nets keep their wires

Sign-off
--------

The run's own ``signoff run`` ended SIGNOFF FAIL, 23 passed; failed: slack, electrical, record;
open: power, ir (``record`` failed because ``runs/signoff.csv`` was still full_2's):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 91 pins over; worst _089842_/B 0.4331 ns (at most 0.32), _089843_/A2 0.433 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.006714 ns (at least 0), enh_valid to u_enh_skid.spare_data[1]$_SDFFE_PN0P_/D; 8 of 19078 endpoints miss, by 0.04246 ns in all
   OPEN  power        error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero
   OPEN  ir           (the same)

Every other check passed: placement, size, structure, design, grid, bench, equiv, coverage,
crossings, macros, parasitics, corners, lvs, exceptions, constrained, clocks (port skew 22.3 ps),
sdc, gatesim (22 runs), mutants, routing, drc (sample), rtl and goals (die area and ratio). Hold
is +3.5 ps at FF. ``lock`` is not applicable in a clone outside the project's folder.

Both timing failures are one net. ``enh_valid`` enters on the west edge, passes logic placed near
x 127 um (``_089697_``, ``place7424``) and returns to the west edge, where ``place7422``
(``BUFx24``) drives 122 loads of the enhancement skid (``net7405``). Sign-off's extraction gives
the far loads 433 ps of slew, and the NAND gates there take 200 ps. The flow's repairs saw the
net on estimates and left it whole, and the flow's own extraction after the ECO read +33.8 ps on
this path. Both rows stand in ``signoff/pending``; the next step is a fanout limit in the flow's
constraints, not run.

Own checks
----------

.. code-block:: text

   PASS gds-layers     check_gds_layers: PASS: no shape above M7
   PASS clock-tt       CLOCK clk insertion max 224.5 ps against the aim of 300 ps: meets
                       CLOCK clk skew 24.2 ps against the aim of 30 ps: meets
   PASS scan-shift     order: 9139 flops read, 0 mismatches PASS (16 chains)
   PASS floorplan      utilization at floorplan: 48.12%; die: 232.848 x 145.530 um, ratio 1.6000
   PASS slvt-share     cells 213420  LVT 200570  RVT 402  SLVT 12448  SLVT share 5.8%
   PASS probes         LATENCY PASS, RESET_X PASS
   IR VDD 10.400 1.486 ... within; IR VSS 12.200 1.743 ... within; IR PASS   (make ir-spec)

In the run itself ``ir-spec`` and ``ir-listed`` printed their results but failed, because the
wrapper opened its log in a folder that did not exist yet (fixed in 8438854, then run again).

After the pending rows and the record
-------------------------------------

On the same build, with the clone at 8438854:

.. code-block:: text

   signoff run signoff/src_top.toml
   SIGNOFF OPEN src_top (not signed off): 24 passed; open: power, ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/src_top.toml --release
   SIGNOFF FAIL src_top (not signed off): 24 passed; failed: power, ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   make ir-spec     IR VDD 10.400 1.486 ... within; IR VSS 12.200 1.743 ... within; IR PASS
   make ir-listed   IR VDD 15.400 2.200 (u_bank_2.u_mem_1.u_macro/VDD) within; IR VSS 15.100 2.157 within; IR PASS

The release bars fail on the four open rows: the design is not signed off, and release 1.0 goes
ahead from this database with them listed. ``make integration-tables`` first stopped on the
missing ``ir-listed`` log (``views_tables: FAIL: ... not a complete IR check log``) and passed
once the IR checks had run again.

Views
-----

``make views VIEW_RUN=release_1`` wrote 15 files into ``build/views`` (``MANIFEST.tsv``):

.. code-block:: text

   name                     bytes       sha256 (first 16)
   make_platform.py         9165        fe5e367ca21e1ac7
   src_top.gds              116869904   98f3cb40f04aedd4
   src_top.lef              53393       b41afe18db64ee48
   src_top.spef             141498612   1814831e61181004
   src_top.v                10161554    9e631666a04588ad
   src_top_func.sdc         4640        d47efc612ee4edc2
   src_top_func_fast.lib    239086      a44a443f0d3c72c5
   src_top_func_slow.lib    239744      8f3bd6df994b90e3
   src_top_func_typ.lib     239359      3538b5c0293f9438
   src_top_physical_pg.v    21104235    496404d47d61a7dc
   src_top_scan_chains.txt  521593      1890fc4e0dd480e3
   src_top_shift.sdc        3853        2ac3fa5e57fc0457
   src_top_shift_fast.lib   233900      d0bbf8760dbbd127
   src_top_shift_slow.lib   234540      479f185fece99cf0
   src_top_shift_typ.lib    234167      ffaf32bdd7070585

``runs/layout.png`` is ``make layout-units`` on this run's final database.

Not checked: the views were not read back into a chip-level flow, and ``make views`` was not run
a second time to compare hashes.
