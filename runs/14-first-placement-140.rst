Run 14: the release 1.1 design at 7.14 ns, before any change
==============================================================

The 140 MHz grade starts from the release 1.1 RTL, now in the main sources,
with the core period at 7.14 ns and the flow's repair on the cell Liberty that
the sign-off reads (commit ``09aced2``). Two views of the design decided the
changes: the signed-off 1.0 layout timed again at 7.14 ns, and the first
placement of the 1.1 RTL at 7.14 ns.

The 1.0 layout at 7.14 ns
-------------------------

The sign-off's slow-corner parasitics and effective constraints of the 1.0
layout, with the period set to 7.14 ns, read -0.34 ns worst setup slack and
-15.76 ns in total. The failing groups and the nearest ones, one line per
register group (worst slack, endpoints):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack (ns)
     - Cause
   * - ``u_reg_file.read_data``
     - -0.344
     - read multiplexer, address decode with fanout buffering
   * - ``u_engine.u_divider.refined_reciprocal``
     - -0.324
     - Newton refinement, one multiply and shift in a stage
   * - ``u_engine.u_divider.partial_low``, ``partial_high``
     - -0.298, -0.215
     - the quotient's half products
   * - ``u_engine.u_filter.pair_sum``
     - -0.259
     - product and pair sum in one stage
   * - ``u_engine.u_divider.trial_product``
     - -0.236
     - ``m * R0``
   * - ``g_channel[*].u_update.rd_data``
     - -0.225 to -0.116
     - bank read, advance of 0.15 to 0.29 ns
   * - ``u_results.held``
     - -0.093
     - ``res_ready`` through nine cells to the FIFO count
   * - ``u_engine.u_search.before_score``, ``before_bin``
     - -0.071, -0.011
     - prefix compare and select
   * - ``u_engine.u_divider.quotient_full``
     - +0.022
     - quotient sum
   * - ``g_channel[*].u_frontend.u_channel_gate``
     - +0.032
     - ``ev_valid`` through two cells to a gate clocked 0.5 ns before the mean
   * - ``u_engine.u_divider.refined_product``
     - +0.068
     - ``h * N``
   * - ``u_results.u_output_gate``
     - +0.132
     - ``res_ready`` to a gate enable above the output register

Every path listed had less than 1.7 ns of slack at 8.70 ns. The recovery
paths of the core reset keep 0.92 ns.

First placement at 7.14 ns
--------------------------

The 1.1 RTL synthesized at 7.14 ns came to 32,981 cells and 7,069 registers,
with -1.26 ns worst slack on ideal clocks and fanout wires. Placed with scan
flops, clock gates, derates and uncertainty, and ideal clocks, the placed-design
check read::

    placed setup slack -0.618 ns at a period of 7.14 ns
    FAULT placed setup slack -0.618 ns, beyond 5% of the 7.14 ns period

The same placement timed in OpenROAD with wires estimated from the placement
(-0.52 ns, -22.1 ns total) gave these groups below +0.3 ns:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack (ns)
     - Cells on the worst path
   * - ``u_reg_file.read_data``
     - -0.515
     - 16, address decode buffered three times
   * - ``g_channel[*].u_update.rd_data``
     - -0.253
     - bank read on ideal clocks, no advance yet
   * - ``u_engine.u_filter.pair_sum``
     - +0.113
     - 30, from ``u_engine.u_divider.out_count[10]`` (fanout 6, 1.13 ns)
   * - ``u_engine.u_divider.partial_low``
     - +0.275
     - 27
   * - ``u_engine.u_divider.out_count``
     - +0.289
     -

The port paths do not show on ideal clocks, since their registers and gates
stand at the mean arrival there.

What followed
-------------

Causes in the logic were taken into the RTL: a register stage behind the
register file's read select, the divider's refinement over more stages, the
filter's products registered ahead of the pair sums, the peak search's tap
chosen one bin ahead, and the cones behind ``res_ready`` and the event inputs.
The bank read is a matter of the clock tree (the bank advance), and the fanout of
``out_count`` one of placement and repair. Run 15 gives the changes and their
results.
