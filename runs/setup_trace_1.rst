Run setup_trace_1: the setup drop of release 1.5
================================================

Sign-off's worst setup slack in ``func`` at SS fell from +35.5 ps in release 1.4 (run release_4)
to +18.3 ps in release 1.5 (run release_5). Release 1.5's worst path runs from the input
``bs_ready`` into ``u_packer.bs_data[56]``. In release 1.4 the same path had +40.6 ps, and the
worst path came from the same input into ``u_packer.window_read[0]``. The netlists carry the same
cell names on this path, so we compared it stage by stage on the two final databases.

Each side was timed in its own OpenROAD session with its ``6_final.odb``, the SS parasitics that
its sign-off extracted, the SS Liberty files of its platform copy and the project's ``func`` and
port constraints. Both sessions gave sign-off's figures to 0.01 ps (release 1.4 worst +35.55 ps,
release 1.5 +18.34 ps on this path). The build folders of both runs were only read.

Where the slack went
--------------------

The path lost 22.3 ps. Of that, 14.4 ps is clock and 9.3 ps is the input net, while the logic
after the input buffer gained 1.8 ps:

.. list-table::
   :header-rows: 1

   * - Part of the path (ps)
     - Release 1.4
     - Release 1.5
     - Slack change
   * - Launch, clock pin of the input's reference register
     - 355.3
     - 363.7
     - -8.4
   * - Input delay of ``bs_ready``
     - 500.0
     - 500.0
     - 0
   * - Port driver and net ``bs_ready``
     - 25.6
     - 32.6
     - -7.0
   * - ``input106`` (BUFx2)
     - 34.8
     - 37.2
     - -2.4
   * - Eight cells and their wires after ``input106``
     - 303.6
     - 301.8
     - +1.8
   * - Capture clock at ``u_packer.bs_data[56]``
     - 308.8
     - 302.7
     - -6.1
   * - Setup time
     - 18.8
     - 19.2
     - -0.4
   * - Slack
     - +40.6
     - +18.3
     - -22.3

The launch and the input net are common to every path from ``bs_ready``, and together they cost
17.7 ps, close to the 17.2 ps that the worst slack lost.

Cause
-----

The launch came 8.4 ps later. The port file counts each ``clk`` input's delay from the register
nearest the mean arrival of all ``clk`` registers. That mean (midway between early and late) rose
from 331.2 to 339.8 ps, so the reference moved from ``u_lane_2.coefficient_carry_6[19]`` at 355.3
ps to ``g_bac[2].u_bac.held[18]`` at 363.7 ps. The 4,827 gated registers moved 12.3 ps later and
the 3,645 ungated ones 3.7 ps, and the 92 spare flops sit at 337.3 ps. In release 1.4 the gated
mean was 0.5 ps ahead of the ungated mean. In release 1.5 it trails it by 8.1 ps, close to what
release 1.5's gate balance aims at (the middle of its window, 5 ps behind on placement estimates).
The gated registers are more than half of the set that the port budgets count from, so every
``clk`` input now launches later. The register tree's root delay ``clk_regs_delay_1`` (25.3 ps)
stands where the tree builder put a second delay buffer in release 1.4, and the root's output
arrives within 1.5 ps of release 1.4's.

The capture came 6.1 ps earlier. The tree down to ``clkbuf_3_4_0_clk_regs`` arrives 2.9 ps later
than in release 1.4, close to the 3.7 ps by which the ungated registers moved as a whole. The two
levels below are 9.0 ps faster. The flop's level-5 buffer ``clkbuf_5_18_0_clk_regs`` was rebuilt
10.9 um away, at (117.7, 67.6) um, and drives 7 leaves with 76 flops (10.4 fF) in place of 14
leaves with 148 flops (24.3 fF). Its stage fell from 36.8 to 32.7 ps, and its sharper edge (21.2 ps
at the leaf's input, against 35.7 ps) took the leaf from 33.5 to 28.8 ps. The leaf itself is in the
same place within 1 um (``clkbuf_leaf_220_clk_regs`` at (123.6, 73.3) um, now
``clkbuf_leaf_229_clk_regs`` at (122.9, 73.6) um), with 8 flops and no spare in either. The tree
builder grouped the sinks anew with the 92 spare flops added (6 of them under
``clkbuf_3_4_0_clk_regs``), and release 1.5's balancing steps ran after it, so which of these moved
this branch is not known. The capture flop now comes 55.0 ps ahead of the ungated registers' mean
late arrival, against 45.1 ps in release 1.4. Against that mean, the launch moved 4.5 ps later and
the capture 9.9 ps earlier.

The input net cost 9.3 ps. ``bs_ready`` enters on the east edge at (232.8, 72.2) um and runs 39.4
um on M6 to ``input106`` in both releases, with the same layers and vias. In release 1.5
``input106`` sits one row lower and 0.6 um further west (0.86 um, x plus y), legalized beside spare
cluster ``g62``, whose nearest cell is 2.1 um away. The router kept the M6 run beside the pin's
row, so it moved from the track at y = 71.952 um to the one at 71.696 um. There it runs between the
M6 runs of the output ``bs_data[56]`` and of ``_003059_``, where in release 1.4 it had one close
neighbour, ``net290``. The net rose from 7.77 to 10.15 fF in sign-off's SPEF. The timer takes
coupling as grounded load, so the port's BUFx2 took 7.0 ps longer, and its slower edge at
``input106`` (72.4 ps against 56.5 ps) cost 2.4 ps more.

The cells after ``input106`` are within 0.43 um of their places in release 1.4, although they lie
1.5 to 7.9 um from the centres of clusters ``g42`` and ``g62``. The largest wire of the path,
``place8095``'s 62 um net to ``_132053_``, took 2.9 ps less (27.8 to 24.9 ps).

Stages
------

Each row gives the wire into the cell plus the cell's own delay, in ps. Places are cell centres
in um. The capture flop is at (130.92, 71.42) in both releases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Place, release 1.4
     - Place, release 1.5
     - Release 1.4
     - Release 1.5
   * - ``bs_ready`` port, BUFx2 driving cell and net
     - port (232.81, 72.20)
     - same
     - 25.6 (8.29 fF)
     - 32.6 (10.67 fF)
   * - ``input106`` BUFx2
     - (193.08, 71.95)
     - (192.48, 71.69)
     - 0.0 + 34.8
     - 0.0 + 37.2
   * - ``_131470_`` NOR2x1
     - (191.92, 71.42)
     - same
     - 0.4 + 15.1
     - 0.4 + 15.2
   * - ``_131471_`` OR2x2
     - (191.59, 71.42)
     - same
     - 0.0 + 34.8
     - 0.0 + 35.2
   * - ``_131472_`` AO21x1
     - (190.13, 71.69)
     - (190.13, 71.42)
     - 0.2 + 41.2
     - 0.3 + 41.4
   * - ``_131965_`` NAND2x1 (SLVT)
     - (192.08, 71.69)
     - (192.24, 71.42)
     - 0.3 + 31.3
     - 0.4 + 31.8
   * - ``_132000_`` INVx1
     - (194.10, 71.14)
     - same
     - 0.8 + 26.8
     - 0.7 + 27.4
   * - ``place8095`` BUFx5, 22 loads
     - (194.40, 71.14)
     - same
     - 0.1 + 47.0
     - 0.1 + 46.9
   * - ``_132053_`` AO32x1
     - (132.08, 71.14)
     - same
     - 27.8 + 53.2
     - 24.9 + 52.1
   * - ``_132054_`` AND2x2
     - (131.76, 71.42)
     - (131.71, 71.14)
     - 0.1 + 24.5
     - 0.0 + 24.7
   * - Wire to the flop's D pin
     -
     -
     - 0.1
     - 0.1
   * - ``clk`` port to the output of ``clkbuf_3_4_0_clk_regs``, seven stages
     - (124.42, 62.51)
     - (125.55, 61.70)
     - 237.6
     - 240.5
   * - ``clkbuf_5_18_0_clk_regs``
     - (113.08, 73.84), 14 leaves
     - (117.72, 67.64), 7 leaves
     - 1.6 + 35.2
     - 2.6 + 30.0
   * - Leaf buffer
     - ``clkbuf_leaf_220_clk_regs`` (123.61, 73.31)
     - ``clkbuf_leaf_229_clk_regs`` (122.90, 73.58)
     - 2.0 + 31.5
     - 1.2 + 27.6
   * - Wire to the flop's clock pin
     -
     -
     - 0.8
     - 0.6

Report lines
------------

The capture clock's last two levels, release 1.4 then release 1.5 (fanout, load in fF, slew,
delay, arrival in ps)::

   14   24.269   35.338   35.222 1274.402 ^ clkbuf_5_18_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    8    7.476   17.517   31.484 1307.902 ^ clkbuf_leaf_220_clk_regs/Y (BUFx12_ASAP7_75t_L)
    7   10.394   20.917   30.041 1273.222 ^ clkbuf_5_18_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    8    7.669   17.030   27.613 1302.054 ^ clkbuf_leaf_229_clk_regs/Y (BUFx12_ASAP7_75t_L)

The input port, release 1.4 then release 1.5::

    1    8.289   55.828   25.628  880.927 ^ bs_ready (in)
    1   10.673   71.252   32.573  896.225 ^ bs_ready (in)

From ``build/path_compare/compare.txt``::

   mean_clk_arrival_ps       331.218   339.787
   mean_middle_ungated_ps    331.504   335.221
   mean_middle_gated_ps      331.001   343.282
   reference_late_ps         355.300   363.652
   before: bs_ready ground 2.60, coupled 5.16, net290 4.02, net275 1.08, ...
   after: bs_ready ground 1.89, coupled 8.26, bs_data[56] 4.76, _003059_ 3.06, net290 0.34, ...

Fix for the next rebuild
------------------------

The clock's share needs new tree cells and the input net's share a new place or route, so the
metal-only release 1.6 leaves both as they are. Release 1.6 routes only the nets of its own
change, so ``bs_ready`` keeps its route there too. For the next rebuild:

* Gate balance should aim at the ungated registers' mean rather than 5 ps behind it. With the
  gated mean on the ungated one at SS, the mean of all ``clk`` registers, and with it the launch
  of every ``clk`` input, would come about 4.5 ps earlier.
* The tree's balancing step moves only late port-register branches. A register that captures an
  input loses as much of the input's budget as its clock leads the mean, because the budget
  counts from the mean, and ``bs_data[56]``'s clock leads the ungated mean by 55 ps. Any delay put
  there must be checked against the output paths of the same registers.
* ``bs_ready``'s input buffer should sit near its port, or the net should take the tree's
  double-spacing rule, which would take off most of the 3.1 fF of added coupling.

Run and not run
---------------

Run, as two OpenROAD sessions at 4 threads one after the other (93 s)::

   make path-compare COMPARE_BEFORE=<release_4 build> COMPARE_AFTER=<release_5 build>

The comparison stops when the stages of either report do not sum to its arrival, capture clock
and slack within 0.01 ps. It was seen failing on a copy of the reports with one leaf delay and
one cell delay altered by 2 ps, and on a build folder without its platform copy.

Not run or not checked:

* No rebuild, so the effect of the spares (92 more sinks, legalization) is not separated from
  release 1.5's flow changes (the root delay, the gate balance's aim, the SRAM pins in the
  balancing step). Run spare_2 (+23.1 ps) was not traced.
* Only ``func`` at SS. TT and FF, and the hold effect of any of the fixes above, were not
  looked at.
* The other paths from ``bs_ready`` share the launch and the input net, but their capture flops
  were not traced.
* None of the fixes was tried.
