Run 01: filter taps from the first synthesis
============================================

The first synthesis of the full RTL was repeated with ``FILTER_TAPS`` at 4, 6,
8 and 12 (slow corner, registers kept, logic cells without buffers and ties).

.. list-table::
   :header-rows: 1

   * - ``FILTER_TAPS``
     - Logic cells
   * - 4
     - 31,600
   * - 6
     - 33,052
   * - 8
     - 34,348
   * - 12
     - 37,086

Each tap costs about 640 cells (a 16 by 8 multiplier and its adder), and the
peak engine is half of the block (about 17,000 cells at 8 taps, of which the
divider is 8,100). Four taps come nearest the planned 32,000 cells, so the
top's default is 4. The figures rest on the RTL of that day; the later RTL
synthesizes to 31,555 logic cells with 4 taps (sign-off size check).
