Run 03: parent gates and the first tree
=======================================

The tree builder moved the parent clock gates, which the pre-tree hook had put
on the trunk where their branches leave it, back towards their loads. Channel
0's gate went from (1053, 722) to (812, 287) um, so its whole branch hung from
the end of a long wire. The gates are now legalized on the trunk and held FIRM
before the tree is built.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency range, estimate (ns)
   * - gates moved by the builder
     - 1.33 to 1.90
   * - gates held on the trunk
     - 1.29 to 1.86

A later netlist raised the routed insertion delay at the slow corner to
2.378 ns: the trunk ran through seven small buffers (``sg13g2_buf_4``,
``sg13g2_buf_2``) before the first gate, 1.3 ns from ``clk`` to
``u_frame.u_copy_gate``. Restricting the tree to ``sg13g2_buf_8``,
``sg13g2_buf_16``, ``sg13g2_inv_8`` and ``sg13g2_inv_16`` gave the lowest
estimated latency of the buffer sets tried.

.. list-table::
   :header-rows: 1

   * - Tree cells
     - Largest latency, estimate (ns)
   * - default
     - 2.24
   * - root buffer ``buf_16``
     - 2.09
   * - ``buf_4``, ``buf_8``, ``buf_16``
     - 2.05
   * - ``buf_8``, ``buf_16``
     - 1.92
   * - ``buf_16``
     - 1.89
   * - ``buf_8``, ``buf_16``, ``inv_8``, ``inv_16``
     - 1.86

Routed, the insertion delay fell from 2.378 to 1.908 ns at the slow corner and
from 0.941 to 0.807 ns at the fast corner (``scripts/insertion_delay.tcl``).
