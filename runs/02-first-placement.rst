Run 02: first placement
=======================

The first global placement of the full netlist, with scan flops swapped in and
the placer not driven by timing, gave a setup WNS of -3.47 ns at the slow
corner (ideal clocks, derates and uncertainty in). The worst paths ran from
``u_reg_file.access_addr`` through the register read multiplexer to
``u_reg_file.read_data``, and through ``u_engine.u_search`` from the delayed
prefix maximum to the before-peak candidate. Both were spread over the central
band with long nets.

With timing-driven global placement the same netlist placed at +0.775 ns, and
the worst path became ``u_engine.u_divider.out_meta[1]`` to
``u_engine.u_filter.pair_sum[47]``. The bank read path (``rd_data[0]``) had
+1.23 ns. Hold at placement was -0.24 ns with ideal clocks, left to repair
after the tree.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
   * - not timing-driven
     - -3.47
     - not recorded
   * - timing-driven
     - +0.775
     - 0
