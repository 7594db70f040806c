Run hold_buffers_1: the hold buffers of release 1.4
===================================================

Release 1.4's layout has 5,171 hold buffers, against 3,036 in release 1.2. We classed every one
with ``scripts/hold_classes.tcl`` (``make hold-classes``) on the final databases of both releases,
at FF with each database's own SPEF. A buffer is traced back through other hold buffers to the
first cell that is not one, and its endpoint and startpoint are those of the worst hold path
through it. The clock leaf of a register is the cell that drives its clock pin, and the register
counts as gated when a clock gate lies between that leaf and the port.

Classes
-------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Path
     - Start
     - Launch clock
     - Capture clock
     - Leaves
     - Release 1.2
     - Release 1.4
   * - macro input
     - func
     - register
     - gated
     - ungated
     - different
     - 0
     - 1,229
   * - macro input
     - func
     - register
     - ungated
     - ungated
     - different
     - 1,277
     - 1,246
   * - macro input
     - func
     - register
     - ungated
     - ungated
     - same
     - 53
     - 13
   * - SI
     - scan
     - register
     - gated
     - gated
     - different
     - 140
     - 904
   * - SI
     - scan
     - register
     - gated
     - ungated
     - different
     - 236
     - 421
   * - SI
     - scan
     - register
     - ungated
     - gated
     - different
     - 49
     - 269
   * - SI
     - scan
     - register
     - ungated
     - ungated
     - different
     - 398
     - 164
   * - SI
     - scan
     - input port
     - port
     - either
     - none
     - 66
     - 75
   * - D
     - func
     - register
     - ungated
     - gated
     - different
     - 225
     - 313
   * - D
     - func
     - register
     - gated
     - ungated
     - different
     - 120
     - 77
   * - D
     - func
     - register
     - gated
     - gated
     - different
     - 0
     - 42
   * - D
     - func
     - input port
     - port
     - ungated
     - none
     - 459
     - 407
   * - other (same leaf, ungated pairs)
     -
     -
     -
     -
     -
     - 13
     - 11
   * - Total
     -
     -
     -
     -
     -
     - 3,036
     - 5,171

No buffer ends on an output port. Two groups account for the increase of 2,135:

* Macro inputs, 1,330 to 2,488. The context macro alone went from 460 to 1,237 buffers on 122
  endpoints (about ten per ``wd_in`` bit), and ``u_bank_2.u_mem_2`` from 58 to 292. Every buffer
  of the new gated class is on the context macro, launched from ``memory_write_data`` and
  ``memory_address``, which now sit behind ``u_ctx_store.u_access_gate``.
* Scan paths, 893 to 1,835. Hops between registers behind two different gates went from 99 to
  847 buffers, and hops between the gated and the ungated trees from 285 to 690. The chain order
  has about as many leaf changes as in release 1.2 (2,477 against 2,267 after reordering), so
  each hop needs more delay, not more hops.

Inputs did not grow (525 to 482).

Cause
-----

The macros' inputs have 50 ps of hold time in their Liberty models, so a macro whose clock comes
late relative to the registers that feed it needs a long chain on every input. The macro clock
pins hang on the nearest register leaf after the tree is built (``flow/post_cts.tcl``), and in
release 1.4 two of them landed on leaves far from their last-level buffer
``clkbuf_5_24_0_clk_regs`` (``clkbuf_leaf_135_clk_regs`` about 90 um away and
``clkbuf_leaf_161_clk_regs`` about 50 um away). At FF on the tree database, with placement
estimates, the macro clock pins compared with the mean ungated register as follows:

.. list-table::
   :header-rows: 1

   * - Macro clock pin at FF (ps)
     - Release 1.2
     - Release 1.4
   * - mean ungated ``clk`` register
     - 196.6
     - 199.5
   * - ``u_ctx_store.u_mem.u_macro``
     - 207.7
     - 234.8
   * - ``u_bank_2.u_mem_2.u_macro``
     - 210.5
     - 239.6

The final database with its SPEF gives the same picture. On the context macro, the launch
register is clocked through the access gate's subtree and the macro through leaf 161, and the two
share only the clock port, so no reconvergence credit comes back::

   2.8  189.0 ^ u_ctx_store.memory_write_data[99]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  44.8  221.0 ^ clkbuf_leaf_161_clk_regs/Y (BUFx12_ASAP7_75t_L)
  19.1  240.1 ^ u_ctx_store.u_mem.u_macro/clk (fakeram_256x128)
   0.0  250.1   clock reconvergence pessimism
  50.0  300.1   library hold time

That path carries 11 hold buffers. Leaf 135 takes 64.3 ps at FF, and it also clocks registers in
the scan chains, so the same late branch shows up in the scan classes::

   0.9  184.4 ^ g_bac[0].u_bac.g_entry[2].queue_entry[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  64.3  240.5 ^ clkbuf_leaf_135_clk_regs/Y (BUFx12_ASAP7_75t_L)
   1.4  241.9 ^ g_bac[0].u_bac.write_pointer[2]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0  251.9   clock reconvergence pessimism

The other scan hops show the same structure. The gate tree and the register tree part at the
clock port, and gated subtrees part near the gates, so a hop that crosses from one gate's
registers to another's keeps the full ±5% derate on both clock paths. One such sample
(``g_bac[3]`` unit entries into ``u_ctx_store.response_set[28]``) saw the capture clock 32.5 ps
after the launch clock with only 11.2 ps of credit. ``flow/gate_balance.tcl`` aligns each gate's
mean at SS to within 15.6 ps, but it does not place the chains, and the leaf order of
``flow/scan_reorder.tcl`` takes no account of which gate a leaf belongs to.

Fix at the tree
---------------

We tried two changes on a copy of release 1.4's work folder, each running ``make cts
NUM_CORES=4`` from release 1.4's ``3_place.odb``. The hold margins were left as they are.

The first gave each macro clock pin its own copy of the nearest leaf buffer, placed at the pin.
It made things worse (5,102 hold buffers, FF clock latency spread 102.2 ps against 85.9 ps),
because the copy for ``u_bank_2.u_mem_2`` hung on the same far parent net as leaf 135 and came
out later still (290.3 ps late arrival). It was dropped.

The second change is kept in ``flow/clock_balance.tcl``. The macro clock pins join the port
registers in the search for late last-level buffers, against the same 8 ps over the port
registers' mean at SS, so a branch that clocks a late macro gets a twin and both buffers move to
the middle of their leaves::

   Clock balance: 335 port registers, mean arrival 400.6 ps, 10 SRAM clock pins, 6 late last-level buffers
   Clock balance: clkbuf_5_24_0_clk_regs, latest port register at 451.6 ps
   Clock balance: clkbuf_5_24_0_clk_regs keeps 5 leaves, clkbuf_5_24_0_clk_regs_twin takes 5

The gate balance read exactly as in release 1.4 (47, 14 and 0 delay buffers, gates from 15.6 ps
after to 9.8 ps before the ungated mean of 397.5 ps), and the chain order had the same leaf
changes (5,702 before, 2,477 after). ``make report-cts`` on both tree databases:

.. list-table::
   :header-rows: 1

   * - Figure at the tree
     - Release 1.4
     - With the fix
   * - Hold buffers
     - 5,063
     - 4,611
   * - Endpoints below the hold margin before repair
     - 2,463
     - 2,378
   * - Hold WNS and TNS before repair (ps)
     - -80.3, -21,832
     - -71.6, -17,498
   * - Setup WNS at SS (ps)
     - +24.4
     - +25.2
   * - Hold WNS at FF (ps)
     - +9.4
     - +10.0
   * - ``clk`` latency spread at FF (ps)
     - 85.9
     - 71.0
   * - ``clk`` latency spread at SS (ps)
     - 120.0
     - 106.0
   * - ``clk`` hold skew at FF (ps)
     - -106.5
     - -81.3
   * - Context and ``u_bank_2.u_mem_2`` clock pins at FF (ps)
     - 234.8, 239.6
     - 228.2, 216.5

The classes at the tree (``make hold-classes HOLD_STAGE=4_cts``, placement estimates at FF):

.. list-table::
   :header-rows: 1

   * - Class at the tree
     - Release 1.4
     - With the fix
   * - macro input, gated launch (context macro)
     - 1,243
     - 1,126
   * - macro input, ungated launch
     - 1,249
     - 1,027
   * - SI, both ends gated
     - 870
     - 871
   * - SI, one end gated
     - 670
     - 632
   * - SI, both ends ungated or from an input
     - 224
     - 210
   * - D from registers
     - 419
     - 381
   * - D from inputs
     - 388
     - 364
   * - Total
     - 5,063
     - 4,611

Most of the gain is on the bank macros (222 fewer). The context macro gained less (117), since its
clock came only 6.6 ps earlier and its write registers still sit on the gate tree. On the
buffered macro endpoints, the late capture clock less the early launch clock at FF fell from 65.3
to 56.6 ps on the context macro and from 50.9 to 40.0 ps on the bank macros. The scan classes
hardly moved.

The flow's own count of inserted hold buffers (``RSZ-0032``) reads 3,142 for release 1.4 and
2,933 for the fix. Both are lower than the number of ``hold*`` cells in the databases, so the
table counts the cells.

In release 1.5
--------------

Release 1.5's build (run spare_3, the record build, then run release_5) carries the fix, the
spare cells and the register-tree root delay of ``flow/gate_balance.tcl`` (run spare_1), so the
counts below are not the fix's alone. ``make hold-classes`` on its final database with its SPEF:

.. list-table::
   :header-rows: 1

   * - Class on the final database
     - Release 1.4
     - Release 1.5 build
   * - macro input, gated launch (context macro)
     - 1,229
     - 1,014
   * - macro input, ungated launch
     - 1,259
     - 1,059
   * - SI, all classes
     - 1,835
     - 1,940
   * - D from registers
     - 441
     - 454
   * - D from inputs
     - 407
     - 396
   * - Total
     - 5,171
     - 4,863

The macro inputs fell by 415 and the scan classes rose by 105, so the scan hops between gated
groups remain the largest class that is not addressed. Sign-off hold on that build is +5.8 ps at
FF (release 1.4: +4.6 ps).

Not checked
-----------

* The fix alone was not taken through routing. The release 1.5 figures above also carry the
  spares and the register-tree root delay.
* The tree's power and the port-register skew at TT (``make clock-tt``) were not measured. The
  fix adds four BUFx12 twins to the tree.
* The scan classes were not addressed. Keeping each gate's leaves together in the chain order is
  the next candidate, not yet tried.
* The unchanged flow was not run again as a baseline. The trial is compared with release 1.4's
  own ``4_cts.odb``, whose gate balance and chain order lines it repeats.
* The classes are taken from the worst hold path through each buffer after repair, so a buffer
  that serves several endpoints is counted once, under the worst one.
