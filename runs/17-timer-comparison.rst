Run 17: result output paths in the layout tool's timer and OpenROAD's
=====================================================================

Run 12 found the layout tool reading the result outputs 0.14 ns worse than
OpenROAD on the routed release 1.0 layout, in setup and in hold alike. Here
both timers read the release 3.0 placed design, the same DEF, Liberty and
``constraints/func.sdc`` at 7.14 ns, each with the wire estimate that the flow
gives it, and the worst result output path is compared arc by arc at the slow
corner (``make timer-compare``, tools/README.rst names the tools). The layout
tool reads the constraints as OpenROAD wrote them, so that both count from the
same reference pin once the tree is built.

Placed design, clocks ideal
---------------------------

The worst setup path runs to ``res_data[1]``, the worst hold path to
``res_data[47]``. Both sessions read the platform's cell Liberty (revision
0.1.3) and the kit's bank Liberty (1.0.0), the same files that the sign-off
reads. The kit's cell revision 0.1.4 is read by neither. Layer RC, pin and net
capacitance along the path and the 20 fF port load are the same in both, and
each applies the 5% derates to every arc.

.. list-table::
   :header-rows: 1

   * - Arc
     - OpenROAD (ns)
     - Layout tool (ns)
   * - ``output_data[1]`` CLK to Q (``sg13g2_sdfrbpq_1``)
     - 0.6197
     - 0.6199
   * - wire to ``output2802/A``
     - 0.0238
     - 0.0238
   * - ``output2802`` A to X (``sg13g2_buf_1``)
     - 0.3557
     - 0.3557
   * - wire to ``res_data[1]``
     - 0.0021
     - 0.0021
   * - clock (ideal), uncertainty, output delay
     - 0, -0.26, -4.3
     - 0, -0.26, -4.3
   * - setup slack
     - 1.5788
     - 1.5785
   * - hold slack (``res_data[47]``)
     - 0.4795
     - 0.4795

No arc differs by more than 0.3 ps. The ideal output paths give no clue to the
0.14 ns of run 12.

Tree built
----------

The flow's clock tree stage was run on the 3.0 placed database in a separate
build, and the result read with clocks propagated. OpenROAD sources
``func.sdc`` after the tree as the sign-off does, and its budgets count from
``u_results.g_entry[1].entry_data[20]`` (``make timer-compare
TIMER_DEF=... TIMER_CLOCKS=propagated``):

.. list-table::
   :header-rows: 1

   * - Part of the setup path to ``res_data[59]``
     - OpenROAD (ns)
     - Layout tool (ns)
   * - launch clock, port to ``output_data[59]/CLK``
     - 2.1004
     - 2.1008
   * - data arcs
     - 1.0208
     - 1.0212
   * - capture clock at the reference pin
     - 9.2877 (derate 1.05)
     - 9.0835 (derate 0.95)
   * - clock reconvergence pessimism
     - 0
     - +0.1468
   * - setup slack
     - 1.6065
     - 1.5483
   * - hold slack (``res_data[22]``)
     - 0.4608
     - 0.4030
   * - both slacks without derates
     - 1.6529, 0.4876
     - 1.6525, 0.4877

Every launch clock and data arc agrees within 0.4 ps but two. OpenROAD
counts the wire from the clock port to its first buffer into the port's arc,
the layout tool gives it an arc of its own (7.3 ps), and the sum is the same.

The cause is the reference pin of the output delays. For an output delay with
``-reference_pin``, OpenSTA takes the reference pin's clock arrival on the
same side as the data, late for setup and early for hold, with no
reconvergence credit (``VisitPathEnds::visitOutputDelayEnd``). The layout tool
takes it on the capture side, early for setup and late for hold, and credits
the clock path that the launching register and the reference pin share. Its
reading of each output is worse in setup and in hold by the same amount,
which is the spread of the reference pin's arrival less that credit, and so
depends on how much of the tree the two registers share:

.. list-table::
   :header-rows: 1

   * - Tree, corner
     - Reference pin
     - Late less early (ns)
     - Credit (ns)
     - Setup, hold (ns)
   * - flow's tree before the change, slow
     - ``u_results.g_entry[1].entry_data[20]``
     - 0.204
     - 0.147
     - -0.058, -0.058
   * - flow's tree with OpenROAD's estimate, slow
     - ``u_engine.u_divider.seed_numerator_low[7]``
     - 0.195
     - 0.039
     - -0.157, -0.157
   * - flow's tree with OpenROAD's estimate, fast
     - ``u_engine.u_divider.error_high[10]``
     - 0.096
     - 0.019
     - -0.076, -0.077

Run 12's figures moved by 0.144 and 0.142 ns, setup and hold, as this rule
gives. Release 1.0 was not timed again.

The flow's wire estimate
------------------------

In the flow the two timers did not share an estimate. Once
``set_routing_layers`` is given, as ``flow/fastroute.tcl`` does, the layout
tool prices clock trunks by the layers they will be routed on, not by
``set_wire_rc -clock``, and leads estimated wires round the layers that the
banks close. OpenROAD estimates every net from ``set_wire_rc`` and
``set_layer_rc`` alone. On the placed design the input net of ``ev_valid[2]``
read 0.162 pF in the layout tool and 0.097 pF in OpenROAD, 0.41 ns of slack.

The flow now gives the layout tool OpenROAD's estimate (``tools/estimates.tcl``,
through ``LAYER_PARASITICS_FILE``, which the flow's placed and global-route
checks read too):

.. list-table::
   :header-rows: 1

   * - Endpoints or path more than 5 ps apart
     - Before
     - After
   * - placed design, setup slack of 23,583 endpoints
     - 8,951, up to 413 ps
     - 7,644, up to 8.2 ps
   * - tree built, setup slack of 23,583 endpoints
     - 16,700
     - 7,825
   * - tree built, output paths without derates, setup and hold
     - -14.7 and +18.5 ps
     - -0.4 and +0.1 ps
   * - tree built, output paths with derates, setup and hold
     - -68.6 and -35.8 ps
     - -58.2 and -57.8 ps

The endpoints left are recovery checks behind the reset muxes and clock gate
enables, where the layout tool reads up to 8.2 ps better. At a mux such as
``_29127_`` OpenSTA gives the output the slowest edge of all its inputs (0.0876
ns from the select), the layout tool that of the path's own input (0.0745 ns).
No output path passes such a mux.

What remains open
-----------------

No setting changes the reference pin rule of either timer, so the flow reads
every result output 0.06 to 0.16 ns worse than the sign-off at slow and 0.03
to 0.08 ns worse at fast. The rule cannot be mended in the flow's constraints.
The flow times slow and fast in one session, and only a reference pin follows
the tree at both corners. A delay folded into a number fits one corner, and
derates taken off the clock paths would change every register path. The
error is on the safe side. With OpenROAD's estimate, the clock tree stage
repaired output hold at fast to its 0.1 ns margin (0.1008 ns in its own
reading), where OpenROAD reads 0.1778 ns.

The reference pins that the two timers choose lay 1.5 ps apart in mean
arrival on the tree of this run's start.

OpenROAD's estimate is not closer to the sign-off than the layout tool's own.
On a routed copy of this run's start, the latest clock pin arrived at 1.956 ns
with extracted parasitics (the kit's rules, capacitance 12% up), at 2.327 ns
with OpenROAD's estimate and at 1.978 ns with the layout tool's. Setup slack of
the endpoints was off the extracted figures by 0.109 and 0.101 ns on average,
either way.
The estimate was chosen so that the flow repairs what OpenROAD reads. The
whole flow was not run with it in this run; the release 3.0 layout of run 18
is. The clock tree stage inserted 571 hold
buffers with it and 430 without, and ended at +0.175 ns setup and +0.100 ns
hold in its own reading (+0.169 and +0.100 without). ``make ci-flow`` with it
placed the design at -0.154 ns setup in OpenROAD's reading (-0.152 ns on the
placement that this run started from), the floorplan check reported its one
open item, and the early sign-off at 140 MHz passed. The power difference of
run 12 was not looked into.
