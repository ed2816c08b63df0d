Run 24: clock latencies of the delivered layouts
================================================

The integration notes still gave the port registers' mean clock latency of the
3.0 layout (1.67, 1.07 and 0.72 ns on ``clk`` at slow, typical and fast,
within 78 ps of the mean), and the specification's clock tree section gave
3.0's insertion delays and a tree of strong cells only. The delivered 512-bin
layout is release 4.0's, whose tree has ``buf_2`` leaves, and the 1,024-bin
layout is release 6.0's. A chip that balances its TDC readout and serializer
to the 3.0 figures launches events earlier than the block's budgets assume, by
0.28 ns at slow and 0.13 ns at fast in the 512-bin build. The event inputs'
minimum input delay of 0 counts from the mean, so at the fast corner that
difference comes off their hold margin.

What was run
------------

On a new machine with ``build/`` empty, ``make layouts`` rebuilt both DEFs
byte for byte (``f0398abc``, ``93907ebb``) with their views. Then, on those
layouts:

* ``signoff run signoff/tof_hist_140.toml --only clocks`` and the same for
  ``tof_hist_1k_125``, each with its own output folder: 16 of 16 items passed
  on each (SIGNOFF PARTIAL, as for any ``--only`` run).
* ``make insertion-delay`` and ``make LEVEL=tof_hist_1k insertion-delay`` at
  the first grade: passed at every corner, with the figures of run 23.
* ``make clock-tree-cells`` on each build (new, ``scripts/clock_tree_cells.py``
  with the netlist and Liberty readers of the scan-shift check): the cells
  above every ``clk`` register and bank clock pin in the final netlist, and
  the cells between the ``clk`` pin and each bank's feeding net and read
  registers. ``make clock-tree-cells-cases`` shows it failing, on both builds,
  on a netlist whose bank 0 buffer is fed from an undriven net.

Lines from the clock report (``func`` mode, slow corner):

.. code-block:: text

   tof_hist_140     port_skew/func/slow_1p08V_125C/clk: 0.18377 ns (at most 0.5),
                    g_channel[4].u_frontend.valid_in$_DFF_PP0_/CLK at 2.135, mean 1.952
   tof_hist_140     port_skew/func/slow_1p08V_125C/reg_clk: 0.03917 ns (at most 1.2),
                    u_reg_port.request$_DFF_PP0_/CLK at 0.8557, mean 0.8949
   tof_hist_1k_125  port_skew/func/slow_1p08V_125C/clk: 0.13865 ns (at most 0.5),
                    g_channel[4].u_frontend.valid_in$_DFF_PP0_/CLK at 1.724, mean 1.863
   tof_hist_1k_125  port_skew/func/slow_1p08V_125C/reg_clk: 0.076676 ns (at most 1.2),
                    u_reg_port.u_core_rst_sync.stage2$_DFF_PP0_/CLK at 0.9742, mean 1.051

.. list-table:: Port registers' mean latency and largest distance from it, ns (sign-off ``clocks``)
   :header-rows: 1

   * - Corner
     - 3.0, ``clk``
     - 512 bins, ``clk``
     - 512 bins, ``reg_clk``
     - 1,024 bins, ``clk``
     - 1,024 bins, ``reg_clk``
   * - slow
     - 1.67
     - 1.952, 0.184
     - 0.895, 0.039
     - 1.863, 0.139
     - 1.051, 0.077
   * - typical
     - 1.07
     - 1.252, 0.103
     - 0.562, 0.037
     - 1.173, 0.084
     - 0.676, 0.059
   * - fast
     - 0.72
     - 0.849, 0.066
     - 0.374, 0.032
     - 0.781, 0.068
     - 0.462, 0.050

The ``shift`` mode gives the same means within 0.5 ps.

The tree
--------

.. list-table:: Cells of the ``clk`` tree in the final netlists (make clock-tree-cells)
   :header-rows: 1

   * - Cells
     - 512 bins
     - 1,024 bins
   * - Leaves (driving register clock pins): ``buf_2``, ``buf_4``, ``buf_1``, clock gates
     - 1,367, 68, 4, 22
     - 1,545, 72, 7, 32
   * - Above them: ``buf_2``, ``buf_4``, ``buf_8``, ``buf_16``, ``buf_1``
     - 110, 56, 133, 35, 0
     - 163, 62, 112, 34, 6
   * - Above them: ``inv_8``, ``inv_16``, clock gates
     - 174, 8, 413
     - 232, 9, 433

The ``buf_16`` count holds the eight bank buffers. The ``buf_1`` cells are the
spare gates' delays.

.. code-block:: text

   g_channel[0].u_update.u_ram.u_sram: feeding net clknet_7_1_0_clk, 10 cells below clk;
     16 read registers, 13 to 13 cells below; 3 to 3 levels apart
   g_channel[5].u_update.u_ram.u_sram: feeding net clknet_8_6__f_clk, 11 cells below clk;
     16 read registers, 13 to 13 cells below; 2 to 2 levels apart

The banks' feeding nets lie 9 to 11 cells below the pin in the 512-bin layout
and their read registers' clock pins 13 to 14, two to four levels apart. In
the 1,024-bin layout they lie 6 to 7 and 12 to 13, five to seven levels
apart.

A first count, by the flow's instance names, put every ``clkbuf_leaf`` cell
among the leaves (1,357 in the 512-bin layout, 100 of them stronger than
``buf_2``), but some of those drive clock gates, not registers. The counts
above take a leaf to be the cell that drives a register's clock pin.

Documents
---------

The integration notes' latency table now gives both builds, with the port
registers' means on both clocks, and their distance from the mean at each
corner. The specification's clock tree section gives the delivered cell list,
the feeding nets' levels and both builds' insertion delays. The same change
sets down in the interface and the specification the edges on which counts,
clears and frame states land, the frame's first and completing edges, and the
outcomes at the ports that the documents left open. No RTL, bench,
constraint, flow setting or layout changed, and no test was added for them.

Not run: the full sign-off and the own checks, since nothing that they judge
changed. Not checked again: the clock arrival at the reset synchronizers
given with the models' reset arcs in the integration notes (0.93 ns at slow
and 0.36 ns at fast).
