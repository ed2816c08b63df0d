Run 15: release 2.0, the 140 MHz grade
======================================

Release 2.0 is a new layout from synthesis of the release 1.1 function with
``clk`` at 7.14 ns, on the frozen outline and pins. Run 14 gave the paths that
7.14 ns breaks. This record gives the changes that followed, in the order
they were made, with the worst paths before and after each class of fix, and
the sign-off of the one layout at both grades.

Logic depth, in the RTL
-----------------------

Each change came from the timing of run 14 and keeps the results bit for bit.
Bench, coverage and mutants were run after each.

.. list-table::
   :header-rows: 1

   * - Change
     - Before (run 14)
     - Cost
   * - Register stage behind the register read select (stage 1 holds each
       table's entry, stage 2 selects)
     - ``u_reg_file.read_data`` -0.344 ns (1.0 layout), -0.515 ns (placed)
     - acknowledge one ``clk`` edge later, 90 flops
   * - ``res_ready`` only selects between next values computed for both of
       its levels, and reaches no gate enable
     - ``u_results.held`` -0.093 ns, ``u_output_gate`` +0.132 ns
     - none in cycles
   * - ``ev_valid`` off the channel gate; the F0 registers take a gate of
       their own beside them
     - channel gate enable +0.032 ns
     - 8 gates
   * - Divider: ``R0 * Eh`` as two products summed in a new stage, ``P * R1``
       as four products in a new stage, rounding registered ahead of the
       increment, ``T`` and ``P`` from byte products
     - ``refined_reciprocal`` -0.324, ``partial_low`` -0.298,
       ``trial_product`` -0.236, ``partial_high`` -0.215 ns
     - 3 cycles of readout
   * - Filter products registered ahead of the pair sums
     - ``pair_sum`` -0.259 ns (1.0 layout), +0.113 ns (placed)
     - 1 cycle of readout
   * - Peak search tap chosen one bin ahead; ``EARLY`` count and the
       ``S``/``N`` compare one stage earlier
     - ``before_score`` -0.071, ``before_bin`` -0.011, ``running_sum``
       +0.258 ns
     - none in cycles

``readout_cycles`` rose from 4,125 to 4,129 (limit 4,160, and at most 4,133
for the power workload's ratio, DR-19). Synthesis at 7.14 ns gave 33,914
cells and 7,616 registers, against 32,981 and 7,069 for the release 1.1 RTL.

The placed-design check read the worst setup slack before the clock tree
(ideal clocks, scan flops, gates, derates, uncertainty):

.. list-table::
   :header-rows: 1

   * - RTL
     - Placed setup slack
     - Worst endpoints
   * - release 1.1
     - -0.618 ns (fails the 5% bound, -0.357 ns)
     - ``u_reg_file.read_data``
   * - with the register file and port changes
     - -0.153 ns
     - ``g_channel[*].u_update.rd_data`` (bank read, ideal clocks)
   * - with the engine changes as well
     - -0.155 ns
     - the same

What is left before the tree is the bank read, which the clock tree pays for.

The bank read, in the clock tree
--------------------------------

Each bank's ``A_CLK`` is taken off its leaf after the tree is built and hung
on a ``sg13g2_buf_16`` of its own, fed from the lowest net up the ungated tree
that keeps the polarity, has a free load and gives the read 0.15 ns of
estimated slack (``flow/post_cts.tcl``). ``B_CLK`` stays on the leaf that the
tree builder gives it. The advance that each bank needs is derived from the
Liberty and the branches built: clock-to-output with the derate (6.71 to
6.73 ns at slow at the banks' loads), the read-data wire (under 1 ps, the
registers sit at the pins), the read register's setup (0.32 ns for the scan
flop), 0.26 ns of uncertainty and the derate on the registers' branch below
the split (0.11 to 0.13 ns), less the period. That gives 0.27 to 0.30 ns at
slow, below the plan's estimate of 0.45 ns, which took 7.0 ns of access and
0.24 ns of setup. At typical and fast the figure is negative.

Ports
-----

The port cones at slow in the sign-off's timing of the final layout:
``res_ready`` keeps +0.47 ns (to ``u_results.write_pointer``), ``ev_valid``
+1.10 ns to its F0 gate (1.42 ns with the derate and 0.21 ns of setup, that
gate clocked 0.65 ns before the mean), ``ev_therm`` +2.00 ns, ``ev_coarse``
+1.77 ns and ``ev_shot`` +2.37 ns.

Power and the channel gate
--------------------------

The first change to the event inputs kept ``ev_valid`` off every gate by
opening the channel gate and the F0 registers for the whole open frame. On
the first routed layout the power check failed::

    two_channel_mw       12.468   49.2% of full load, limit 40%  FAIL

The six quiet channels clocked their whole trees. The F0 registers then got a
gate of their own on the root clock, opened by ``ev_valid`` in an open frame,
and the channel gate went back to opening for work in flight only. Two
channels then read 35.1% and idle 8.6%, with the path from ``ev_valid`` to the
new gate at +1.10 ns.

Scan and hold
-------------

The first sign-off of the layout failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

``scan_in[7]`` drove the first flop of its chain, a synchronizer's second
stage, directly after placement, and a buffer put in after placement was taken
out by the repair of the clock tree step. The scan enable step now puts a
buffer, held against removal, beside the first load of any unbuffered scan
input.

A later sign-off passed with hold at the fast corner in shift mode of
+0.004 ns, on ``scan_in[6]`` to the first flop of chain 6, where the flow's
extraction read it higher and its routed repair acted only on negative slack.
The shift pass of that repair now acts below 0.05 ns and repairs to 0.05 ns;
it put in 197 buffers. With the flow's own margin of 0.1 ns the same pass had
put 1,304 hold buffers on 50 endpoints that the sign-off passed, and was not
kept.

Sign-off of the release layout
-------------------------------

The layout of commit ``78af264`` (design and flow inputs as released) was
signed off at both grades, each run with ``--record``::

    SIGNOFF PASS tof_hist_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tof_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at 7.14 ns is a bank read at the slow corner, +0.151 ns
(``g_channel[7].u_update.u_ram.u_sram`` to ``rd_data``, 6.70 ns of
clock-to-output, the capture clock 0.25 ns after ``A_CLK``). The engine's
worst path keeps +0.17 ns, into the divider's new ``term_low_low`` stage. The sign-off's ``rtl`` check settles 281 of 24,418
compare points of the divider's products by 20,000 random cycles rather than
by proof. The own checks passed on the same layout: insertion delay and bank
advance at the three corners, scan shift with the 2.0 lengths, reset check on
the RTL and the netlist, power at each grade's clock, floorplan rules on the
routed design (54.47% at the start, inside 53% within 1.5 points), view check (port groups within
8 ps of flat timing) and FRAMES wrap.

.. list-table:: Bank clocks, ns (make insertion-delay)
   :header-rows: 1

   * - Channel
     - Needed at slow
     - ``A_CLK`` ahead, slow
     - typical
     - fast
     - Read slack, slow
   * - 0
     - 0.304
     - 0.611
     - 0.388
     - 0.253
     - 0.307
   * - 1
     - 0.291
     - 0.503
     - 0.320
     - 0.207
     - 0.212
   * - 2
     - 0.287
     - 0.482
     - 0.306
     - 0.196
     - 0.201
   * - 3
     - 0.290
     - 0.516
     - 0.327
     - 0.209
     - 0.227
   * - 4
     - 0.293
     - 0.504
     - 0.320
     - 0.204
     - 0.212
   * - 5
     - 0.300
     - 0.454
     - 0.296
     - 0.200
     - 0.158
   * - 6
     - 0.286
     - 0.462
     - 0.305
     - 0.206
     - 0.179
   * - 7
     - 0.277
     - 0.407
     - 0.264
     - 0.174
     - 0.135

The smallest advance is 0.407 ns at slow, 0.264 ns at typical and 0.174 ns at
fast, all on channel 7; at typical and fast the needed figure is negative.
With every figure raised by 0.5 ns the check fails seven of eight banks
(``make insertion-delay-cases``), for instance::

    FAIL bank g_channel[1].u_update.u_ram.u_sram: A_CLK is 0.489 ns ahead of its read registers, needs 0.781 ns

The loops ending at ``B_DIN`` keep 2.16 ns of setup slack at slow.

The 2.0 LEF against the 1.0 LEF, compared once: the same ``SIZE`` (2069.76 by
1304.10 um), the same 520 pins in the same order, and with the antenna lines
left out every pin's text (direction, use, layer, rectangle) is equal. Only
the antenna figures differ, since the wires behind the pins are new.

Against release 1.0
-------------------

Release 1.0 figures are from its release sign-off (runs/11-release.rst) and
own checks, at 8.70 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, 115 MHz
     - Release 2.0, 140 MHz
     - Release 2.0, 115 MHz
   * - Cells, synthesized / logic / placed
     - 32,802 / 31,662 / 41,571
     - 33,906 / 32,545 / 42,514
     - the same
   * - Flops, behind clock gates
     - 7,057, 99.5%
     - 7,616, 99.5%
     - the same
   * - Setup, func, slow / typical / fast
     - +1.216 / +2.495 / +3.078 ns
     - +0.151 / +1.284 / +1.746 ns
     - +1.711 / +2.844 / +3.306 ns
   * - Hold, func, slow / typical / fast
     - +0.314 / +0.160 / +0.076 ns
     - +0.330 / +0.186 / +0.074 ns
     - the same
   * - Setup, shift, slow / typical / fast
     - +19.298 / +20.307 / +20.874 ns
     - +19.918 / +20.659 / +21.060 ns
     - the same
   * - Hold, shift, slow / typical / fast
     - +0.199 / +0.108 / +0.048 ns
     - +0.300 / +0.176 / +0.074 ns
     - the same
   * - Insertion delay, slow / typical / fast
     - 1.998 / 1.237 / 0.800 ns
     - 1.859 / 1.155 / 0.762 ns
     - the same
   * - Clock skew, port skew, clock slew
     - 0.203 ns, 0.062 ns, 56 ps
     - 0.189 ns, 0.078 ns, 52 ps
     - the same
   * - Power, full load
     - 21.637 mW
     - 25.776 mW
     - 21.165 mW
   * - Two channels
     - 33.5%
     - 35.0%
     - 35.0%
   * - Idle
     - 5.3%
     - 8.5%
     - 8.6%
   * - IR drop, sign-off
     - 1.03 mV (0.09%) at 48.99 mW
     - 0.65 mV (0.05%) at 58.26 mW
     - 0.53 mV (0.04%) at 48.16 mW
   * - ``readout_cycles``
     - 4,125
     - 4,129
     - 4,129

Idle rose because each channel's input registers now take a gate on the root
clock, which idle clocks. Not run on this layout: the kit's extra DRC rules
and its density rules.

Starting utilization
--------------------

The floorplan rule counts the synthesized cells at their placed sizes and the
banks over the core. On the routed design that is 54.47%, inside 53% within
1.5 points, but the placed design, whose cells repair has not yet resized at
the clock tree step, reads 54.53%, and CI's floorplan check failed on it::

    FAIL starting utilization 54.5%, target 53% within 1.5 points

The outline stays the one frozen for release 1.0 (53.0% then), so that the
chip places either grade in one site; the 559 scan flops that the 140 MHz
pipeline adds take about 1.3 points of it. The item stands in ``tb/pending``,
which the placed-design check reads, so that it reports the fault as open;
the check of the routed design reads no open items and passes.

Clean clone and release runs
----------------------------

On a clean clone of commit ``042d6bc`` with ``build/`` empty, ``make
signoff`` rebuilt the layout with a DEF equal byte for byte to that of the
runs above, and ended in::

    SIGNOFF PASS tof_hist_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

with insertion delay, scan shift, the reset checks, power at both grades, the
floorplan rules of the routed design, the view check, FRAMES wrap and the
worst paths passing, in 44 minutes (exit 0). With the sources of ``82253d2``
(the open item listed) on the same layout, both ``--release`` runs ended in
the same verdicts, ``SIGNOFF PASS tof_hist_140: 30 passed`` and ``SIGNOFF
PASS tof_hist: 30 passed``, and ``make check-floorplan check-floorplan-final``
reported the open item on the placed design and passed on the routed one.
``.ci/run`` on a clean clone of ``82253d2`` with an empty HOME passed all ten
steps in 4.9 minutes.
