Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
specification, and the bench run, check or flow run that covers it. Rows
R2-1 to R2-3 come from a second review of the plan, DR-12 to DR-15 from
the review of the release 1.1 change, DR-16 to DR-19 from the review of
the 140 MHz grade, DR-20 to DR-24 from the review of the release 2.1 change,
DR-25 to DR-27 from the review of release 3.0, DR-28 and DR-29 from the
review of release 3.1, DR-30 to DR-35 from the review of the release 4.0
plan, DR-36 to DR-41 from the review of the release 5.0 plan, the
1,024-bin build, and DR-42 to DR-45 from the review of the release 6.0
plan, the derivative's new layout for 125 MHz. The power, insertion-delay
and clock-arrival checks ran on the routed layout of the frozen design (run
08, sign-off of the frozen design).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A status read is acknowledged by the core at 26 ns, ``rst_n`` falls at
       50 ns, and the port still pulses ``reg_ack`` at 80 ns with cleared
       data while the reset is asserted.
     - high
     - ``rst_n`` is synchronized into ``reg_clk``. While the port sees it the
       port acknowledges nothing, and a held request is carried out once
       after it. The core's read data register has no reset.
     - bench ``test=reset_core``
   * - DR-2
     - Gating the engine on the readout state closes it on the last read,
       about 22 bins of channel 7 stay in the pipeline and its words never
       leave.
     - high
     - Every engine stage carries a valid bit, the engine's gate stays open
       until the frame's last push, flush ends on that push, and each bank
       read register loads on engine reads.
     - bench ``test=workload`` (channel 7 of every frame), ``test=stall``
   * - DR-3
     - About 400 clock gates that see the clock in idle cost 16 to 18% of
       full-load power against the 15% limit.
     - high
     - Two levels of gating with only the parent gates clocked in idle, and
       power frames whose acquisition is sixteen times their readout.
     - power check (``make power``): idle 5.3% of full load, 99.5% of flops
       gated (run 10); insertion delay check (``make insertion-delay``)
   * - DR-4
     - A 9-bit separation needs a delay line of 13,797 flops, and a distant
       separation can leave no qualifying bin.
     - medium
     - Separation 1 to 31 with a line of 31 outputs, and a found bit in each
       word. Only positive outputs qualify, so an empty channel reports no
       peaks.
     - bench ``test=peaks``
   * - DR-5
     - ``reg_rst_n`` while the core samples a write resets the port's address
       and data, and the core writes reset values.
     - medium
     - Address, data and direction are held in port registers without reset
       that load only on acceptance. A cut write takes effect once or not at
       all and is never acknowledged.
     - bench ``test=reset_reg``
   * - DR-6
     - Stray events between frames open the front-end gates and switch the
       front ends in idle.
     - medium
     - Front-end stages load only with ``ev_valid`` in an open frame, and
       outside a frame only the registered valid and the drop counter move.
       The drop counter's gate takes the root clock, so that a stray event
       does not open the channel gate.
     - bench ``test=idle``; power check with its breakdown by group, idle
       5.3% without and 13.2% with stray events, 6 uW of that in the front
       end past the input registers (run 09)
   * - DR-7
     - Counting ``readout_cycles`` from the end of acquisition includes the
       tail and gives 4,163 cycles against 4,160.
     - medium
     - The figure counts from the end of the tail.
     - bench ``test=workload`` (``FIGURE readout_cycles``)
   * - DR-8
     - Bank clock pins on the read register's leaf gate miss the read, the
       capture or the write of a lone event, and the leaf has 18 sinks.
     - medium
     - The bank clock pins take the ungated clock.
     - bench ``test=hits``; clock arrival check in ``make insertion-delay``
   * - DR-9
     - A shot count of 0 clamps every D to 1 and reports zero peaks.
     - low
     - N is 1 to 65,535, resets to 1, and a write of 0 is refused and
       flagged.
     - bench ``test=regs``
   * - DR-10
     - Idle was defined as whole frames, against the requirements' clock
       running with no frame.
     - low
     - Idle is a window of the same length with no frame open.
     - bench ``test=idle``; power check
   * - DR-11
     - The requirements give ``res_ready`` no budget.
     - low
     - No change: it takes the result stream's 4.3 ns as an input delay.
     - constraints, sign-off ``sdc``
   * - R2-1
     - Registering ``res_ready`` on entry shows one word twice when it rises
       and pops one untaken when it falls.
     - high
     - ``res_ready`` drives the FIFO's pop directly.
     - bench ``test=stall``
   * - R2-2
     - Channel gates that close at the end of the tail strand the last events
       in the pipeline, an event on the opening shot's edge loses its code,
       and the FIFO's gate closes before its words are popped.
     - high
     - Each channel gate is open while its channel has an event or read in
       flight, and while the frame is open to events (until release 1.1,
       only where an event arrived in an open frame), events on the opening
       edge count, and the FIFO is clocked while it holds a word.
     - bench ``test=frames``, ``test=hits`` and ``test=calib``
   * - R2-3
     - An asynchronous clear of the port's acknowledge synchronizer by
       ``rst_n`` near a ``reg_clk`` edge can pulse ``reg_ack`` while the
       request flop stays set, so the write repeats after the reset and its
       acknowledge completes the next access.
     - high
     - ``rst_n`` enters ``reg_clk`` through a two-flop synchronizer and acts
       there only as a synchronous clear and a hold on acceptance.
     - bench ``test=reset_core``; sign-off ``crossings``
   * - DR-12
     - Only channel 1 has a bin at 65,535. Channels are scanned back to back,
       and a channel's first word is formed about 13 edges after its last bin
       leaves the select stage, when channel 1's bins 0 to 11 have already
       passed the compare. A flag taken at the compare marks channel 0's words
       and not channel 1's. A stall between channels drains the pipeline
       first and hides it.
     - high
     - The compare result travels as a one-bit mark beside the clamp mark
       through the accumulate, divider and filter stages, is sticky in the
       peak search as ``clamped`` is, and peak 2's word copies it from peak
       1's.
     - release 1.1 bench ``test=stall`` (case ``saturated_pipeline``: channels
       1 and 6 at exactly 65,535, back to back and with ``res_ready`` low
       across every channel boundary, 0,1,0,0,0,0,1,0 in both words), also on
       the changed netlist in sign-off ``gatesim``
   * - DR-13
     - In a calibration frame fine position 3 of channel 0 counts 600. Word 0
       carries that count in bits 63:48, so bit 57 is its bit 9. A new FIFO
       column fed from the flag reads the count as 88, and a saturated
       position sets a false flag.
     - high
     - The FIFO stays as it is. Only the engine's word register bit 57
       changes: the flag in peak words, count bit 9 in calibration words.
     - release 1.1 bench ``test=calib`` (case ``calib_saturated``: bit-9
       counts at positions 4w + 3 and one saturated position, all 64 bits
       of every word against the model)
   * - DR-14
     - The flag reaches the port only through the data input of the existing
       word register for bit 57. Bringing in only the fan-in cones of new
       registers leaves that input as in 1.0, and the new flops drive
       nothing.
     - high
     - The cones to replace come from a register-by-register comparison of
       the 1.0 netlist with the changed synthesis, for every register or
       output found different, new or existing.
     - ``make rel-compare`` of the release commit (the comparison names
       ``u_engine.word[57]``); the changed netlist proved equal to the
       changed RTL before placement (``make rel-prove``) and in sign-off
       ``equiv`` and ``rtl``; the DR-12 case on the changed netlist
   * - DR-15
     - The integration notes give chains of 998 and 999 flops on ``clk``.
       Stitching new flops into their neighbours' chains lengthens some, so a
       test program built on the 1.0 table reads ``scan_out`` early.
     - medium
     - The chain lengths of both releases are stated in one table, which the
       interface, the specification and the integration notes show.
     - ``make scan-shift`` on each layout holds the traced lengths to that
       table, and fails on the other release's column
       (``make scan-shift-cases``)
   * - DR-16
     - A read of any bank at the slow corner and 7.14 ns. The derated access
       (about 7.00 ns), the read register's setup (about 0.24 ns) and 0.26 ns
       of uncertainty leave -0.36 ns before the read-data wire and the
       derate on the clock branches below their split. With the split about
       0.8 ns above the read registers, an advance of 0.35 ns is worth about
       0.29 ns, and every read-data bit of every bank fails by about 0.1 ns.
     - high
     - Each bank's ``A_CLK`` is ahead of its read registers' clock by a figure
       derived from the Liberty setup, the read-data wire and the branch
       delays below the split that is built, stated per bank in the
       specification. Derived from the Liberty at the banks' own loads (6.71
       to 6.73 ns of derated access, 0.32 ns of scan flop setup) it is 0.28
       to 0.30 ns at slow in the release layout, below the plan's estimate of
       about 0.45 ns; every bank is ahead by 0.41 ns or more.
     - sign-off ``slack`` (setup at slow on the bank read paths); the advance
       check of ``make insertion-delay`` at every corner, which fails a bank
       below its figure (``make insertion-delay-cases``)
   * - DR-17
     - Two events on one bin on consecutive cycles, the second taking the
       forwarded count. The loop (read register, forward select, saturating
       increment) ends at ``B_DIN``. With both bank clocks 0.45 ns earlier
       it gets about 7.14 - 0.26 - 0.45 - 0.06 = 6.37 ns less the ``B_DIN``
       setup, against 8.10 to 8.24 ns in 1.0, so a loop path with less than
       about 1.9 ns of 1.0 slack fails.
     - high
     - Only ``A_CLK`` is taken from the earlier point; ``B_CLK`` stays on the
       update registers' branch. The write then lands about 6.7 ns before
       the next read of the same address, which is held to the macro's
       collision timing between its ports, and hold repair at the port B
       pins stays off the loop's setup path.
     - sign-off ``slack`` (setup at slow on the paths ending at ``B_DIN``);
       bench ``test=hits`` on the final netlist in sign-off ``gatesim``; the
       collision figure in the specification's timing budget
   * - DR-18
     - ``res_ready`` at the slow corner. 7.14 - 4.3 - 0.26 = 2.58 ns takes no
       derate, but the sign-off adds 5% to the cone and moves the register's
       clock about 0.12 ns earlier, so a cone built to 2.58 ns fails by
       about 0.24 ns.
     - medium
     - The cone behind a 4.3 ns port is held to about 2.34 ns at nominal
       delay, and behind a 3.5 ns event input to about 3.10 ns, setup
       included.
     - sign-off ``slack`` on the port paths; the port rows of ``make
       worst-paths``
   * - DR-19
     - With a 4,126-cycle readout, sixteen readouts are 66,016 cycles, more
       than the 65,535 shots that a frame can carry.
     - none (no fault)
     - None needed. The workload counts acquisition with its tail: 65,535
       shots and 600 tail cycles are 66,135 cycles, 16.03 readouts of 4,126
       cycles, and the ratio holds while the readout stays at or below 4,133
       cycles with that tail.
     - the window and readout figures that ``make power`` prints
   * - DR-20
     - One channel takes events on bins X, Y, Z, X on four edges. Port B
       writes X on E+2, the event read of X on E+3 passes the new compare
       (``wr_bin`` is Y), and neither forward matches, so the count comes
       from the array, read 6.75 ns after the write at the slow corner with
       ``B_CLK`` up to 0.39 ns behind ``A_CLK``.
     - medium
     - Each bank's ``B_CLK`` moves onto its ``A_CLK`` net, so the read on the
       next edge comes one period after the write.
     - bench case ``access_patterns`` (test=hits, other bins between the
       hits); ``make insertion-delay`` with ``BANK_CLOCK_PINS=together``,
       seen failing on the release 2.0 layout (``make
       insertion-delay-cases``); sign-off setup on the port B pins of the
       release 2.1 layout
   * - DR-21
     - Channel 0 at full rate on bin 0 up to the last accepted cycle. If the
       drain were shorter than the front end and update depth, a last write
       of bin 0 would meet the readout's read of bin 0, which the new compare
       cannot see because ``event_valid`` is low in a readout.
     - medium
     - The specification derives from the front-end depth and the 8 drain
       cycles that bank 0's first readout read comes at least five edges
       after the last update write, so no update write meets a readout read.
     - bench case ``access_drain`` (test=hits), which measures 5 edges and
       fails below that
   * - DR-22
     - With ``scan_en`` high the gates are transparent and both ports are
       clocked on every shift edge with shifted enables and addresses, so a
       read and a write meet on one address about once in 512 edges.
     - low
     - The rule holds in functional operation after the reset sweep. The
       banks' contents are undefined after test until the next sweep, and the
       bench's check is armed the same way.
     - scan sequence at the end of test=reset_both (shift and capture, then
       reset, sweep and ``access_patterns`` with the check armed);
       ``make scan-shift`` on the release 2.1 layout
   * - DR-23
     - ``A_CLK`` is 0.00 to 0.39 ns ahead of ``B_CLK`` and 0.41 to 0.61 ns
       ahead of the update registers at the slow corner, so ``B_CLK`` already
       led those registers on some banks, against the reason given for
       leaving it on their branch.
     - low
     - With both pins on one net there is one arrival per bank, given with
       its corner, and the port B setup slack is reported per bank.
     - the bank table of ``make insertion-delay`` at every corner
   * - DR-24
     - If the enable cone missed setup and the flag were registered a cycle
       earlier, eight scan flops would join the chains, whose lengths the
       chip's test program reads from the integration notes.
     - low
     - The chain lengths would be given again in the interface,
       specification and integration notes. The cone met setup, so no flop
       was added and the lengths are those of release 2.0.
     - ``make scan-shift`` against the release 2.1 column of the chain table
   * - DR-25
     - The spare cells are added where a flow usually adds them, on the placed
       or routed design after the chains are stitched. Their 39 flops then
       belong to no chain, so scan never tests them, and placement and repair
       can move or resize any spare cell that is not held.
     - high
     - The spare cells are made after the floorplan step and before the
       chains are stitched, at fixed sites, and are held through stitching and
       placement. The gates stay held to the end. The flops are freed for the
       clock tree builder and held again once the tree is built.
     - ``make scan-shift`` through every chain with the spare flops counted
       (release 3.0 column of the chain table); the table of spare cells
       written from the routed layout, held to the specification's 445; the
       floorplan check's cases that fail on a layout with a spare cell missing
       or a spare flop unstitched (``make check-floorplan``, run in CI)
   * - DR-26
     - The first event of a frame is judged with the previous frame's mask.
       After reset, a write of ``CTRL`` = 0x0801 (start, channel 3 masked)
       with channel 3 firing every cycle lets the opening-edge event into bank
       3 if acceptance used the copy, so its result words differ and
       ``DROPPED[3]`` is one short.
     - high (release 3.1)
     - Acceptance takes the copy's load multiplexer output, so that every
       event of a frame is judged with that frame's mask.
     - 3.1 bench ``test=calib`` (case ``mask_one``, that write as the first
       after reset) and ``test=frames`` (case ``mask_frames``, every channel set
       and cleared at the openings of four continuous frames, with each mask
       written with the start, between frames, mid-frame, on the edge before
       the opening, on the opening edge and on the edge after it), against
       the model with ``DROPPED`` read after every frame; the mask mutants of
       acceptance from the copy and of the copy one edge late are killed
   * - DR-27
     - The placed 2.0 design started at 54.53% on the frozen outline, over the
       floorplan rule of 53% within 1.5 points. The spare cells add 6,345 um2,
       0.24 points of the core, so the placed 3.0 design
       starts further over the rule.
     - medium
     - The clusters are kept lean (15 cells, 190.5 um2), and area is looked
       for in the synthesized netlist.
     - ``make check-floorplan`` on the placed 3.0 design; the area table of
       the release 3.0 run record
   * - DR-28
     - A read-modify-write of ``CTRL`` can start a frame that was not asked
       for. In single-frame mode firmware queues frame k+1 by writing
       ``START`` while frame k is in readout, so ``CTRL`` bit 0 reads back 1.
       To mask channel 3 for frame k+1 it reads ``CTRL``, sets bit 11 and
       writes back 0x0801. If frame k ends between the read and the write (45
       to 56 ``clk`` cycles apart at 140 MHz), the pending start is taken,
       frame k+1 opens with channel 3 unmasked, and the write-back starts
       frame k+2, whose 16 result words (64 in calibration) nobody asked for.
     - medium (release 3.1)
     - The interface states the firmware rule. ``CTRL`` is written whole from
       a firmware copy and never read, modified and written back, because
       bit 0 reads as a pending start, and bit 0 is set only in a write meant
       to start a frame. The case is listed among the requests that meet on
       one resource.
     - 3.1 bench ``test=calib`` (case ``mask_restart``: the queued start is read
       back and written back with channel 3 masked after the frame that it
       started has opened, and exactly one more frame follows, with the
       mask), against the model
   * - DR-29
     - The flow's repair steps would add cells to a metal-only change. Its
       routing of a change inserts antenna diodes, and its repair sizes and
       buffers cells for setup, hold and slew, so any of them can add, resize
       or move a cell and change the base layers.
     - high (release 3.1)
     - The change routes only its own nets, with diode insertion and every
       sizing and buffering repair off. An antenna violation is fixed by
       layer assignment, a hold violation by a spare cell or an inverter
       pair, and a slew violation by a spare ``buf_4``, each named in the run
       record.
     - ``[frozen]`` with ``base_layers`` and zero bounds on cells added,
       removed, resized and moved in the sign-off of both grades (all 0 on
       the 3.1 layout); ``make gds-layers``, a layer by layer comparison of
       the 3.0 and 3.1 GDS (only Metal1 to Metal5 and Via1 to Via4 differ);
       ``make netlist-change`` (every pin of the fit changed and no other).
       The one setup miss of the first 3.1 layout (channel 0's clock gate
       enable, -0.265 ns) was fixed by the spare ``buf_4`` of cluster 12,
       and no antenna violation or hold miss arose (run 19)

   * - DR-30
     - Data gating cannot be paid for by sizing or hold buffers. The floorplan
       rule counts cells at the start of placement (53% within 1.5 points),
       and 3.0 left about 3,400 um2. The merged mask takes about 1,650 um2 and
       the spare gates with their ties about 320 um2. Gating the eight banks'
       write buses takes 1,450 to 1,810 um2 and goes over 54.5%, and at full
       load every bank writes every cycle, so it saves nothing in the measured
       windows.
     - medium (release 4.0)
     - Data gating only where the breakdown shows logic toggling without use.
       A measure that adds cells before placement is paid for by area taken
       from the synthesized netlist. The run record gives each measure's area
       and the headroom after it.
     - ``make check-floorplan`` on the 4.0 placement, and the table of
       measures with area and headroom (run 20)
   * - DR-31
     - Power recovery takes the room of later metal-only changes. Sizing
       down at 7.14 ns brings many paths near zero slack, and a change that
       takes a spare gate 200 um away adds 0.40 to 0.59 ns at the slow corner.
       Spare flops behind their own gates start and end no timed path, so the
       tree builder could leave their arrival 0.3 ns off their neighbours.
     - medium (release 4.0)
     - Recovery never takes a path's setup slack at 7.14 ns under +0.5 ns and
       leaves a path already under it alone. Each spare flop's clock arrives
       within 100 ps of the mean arrival of its region's functional flops at
       every corner.
     - Run 20 gives the slack histogram before and after the recovery trial,
       which saved 0.047 mW and was left out of the flow because held paths
       still moved across 0.5 ns with their neighbours' routes;
       ``make insertion-delay`` checks every spare flop's arrival, and
       ``make insertion-delay-cases`` fails on a spare flop clocked from a
       bank's clock net
   * - DR-32
     - The timed simulation for glitches races at the banks. The bank clock
       runs about 0.3 ns ahead of its read registers at typical, so a zero-delay
       bank model hands the read registers the word read on the same edge,
       and inputs driven less than the insertion delay after the port edge
       shift by a cycle.
     - medium (release 4.0)
     - The timed simulation runs in a harness of its own, with the bank's
       typical access time on its outputs and the inputs delayed by the
       typical insertion delay. Its activity counts only if the bench's
       checks pass over the window. The locked bench and bank model are
       unchanged.
     - ``make glitch``, which reports the window's checks beside the glitch
       share, and ``make glitch-cases``, which fails with the access time
       set to zero (run 20)
   * - DR-33
     - A check that no clock gate of a masked channel toggles fails on a
       correct design. The input registers sample every event before
       acceptance is decided, and ``DROPPED`` counts the masked events, so
       their gates open every cycle.
     - medium (release 4.0)
     - The check names the update gate, whose enable takes the masked accept
       window, and the bank's writes. The input registers and the drop
       counter clock as designed.
     - ``make mask-gate`` on the routed netlist (``mask_one``), and
       ``make mask-gate-cases``, which fails with the mask left out of the
       update gate's enable
   * - DR-34
     - Hold chains on the event ports cannot be cut by moving their clock.
       Their budgets count from the mean clock arrival at the port
       registers, and the launch is outside the block.
     - low (release 4.0)
     - The hold measure covers internal nets, the bank inputs above all. On
       the event ports only the spread of arrivals around the mean can
       change.
     - The table of measures (run 20)
   * - DR-35
     - 3.1's chains held 41 spare flops, 16 of them taken by the mask. 4.0 has
       the 16 mask flops in the logic and a full set of 41 spares, so the
       ``clk`` chains grow by 16 flops, and 3.1's lengths would be wrong for
       the tester.
     - low (release 4.0)
     - The specification, interface and integration notes give the 4.0 chain
       lengths.
     - ``make scan-shift`` through every chain of the 4.0 layout against the
       4.0 column of ``doc/scan_chains.csv``
   * - DR-36
     - The shared sign-off file, which every configuration includes, declared
       the 512x16 bank with the bench's bank model. The 1,024-bin build's
       1024x16 banks would get the kit's model without the access monitor,
       and every bench run would fail with no bank carrying it. An included
       entry cannot be overridden.
     - high (release 5.0)
     - The bank's entry moves into each build's own configuration. The bank
       model takes the build's define for its module name, address width
       and 1,024-cycle sweep.
     - The bench runs of both builds in CI (``lock,design,bench`` of each
       configuration), with the access monitor reporting eight banks in each
   * - DR-37
     - The power frames need acquisition at least sixteen times the readout.
       At 1,024 bins the readout takes 8,225 cycles and ``SHOTS`` stops at
       65,535, so the readout weighs twice as much in the window, and the
       two-channel ratio passes 40% if readout power is high enough.
     - medium (release 5.0)
     - The derivative's workload is stated with its reason, and the
       two-channel ratio is estimated from 4.0's power by frame phase before
       the first layout.
     - ``make power-phases`` on the 4.0 layout (estimate), and ``make
       LEVEL=tof_hist_1k power`` on the derivative's layout at 115 MHz, the
       two beside each other in run 21: 40.3% estimated, 40.8% on the first
       layout, 38.9% on the release layout after the divider's zero skip
   * - DR-38
     - The window span was formed as ``512 << BINEXP`` in 25 bits. With the
       bin count alone made a parameter, ``1,024 << 15`` wraps to 0, the
       first late timestamp equals ``WINDOW``, and every event at ``BINEXP``
       15 is late. The front end's 24-bit distance fails the same way.
     - medium (release 5.0)
     - Both widths follow the bin parameter (26 and 25 bits at 1,024 bins).
     - The derivative's window cases at ``BINEXP`` 0 and 15 against the
       model, with events on the first and last bins and the first late value
   * - DR-39
     - 8.70 ns less 0.26 ns and 7.51 ns x 1.05 leaves 0.55 ns before the read
       register's setup of about 0.31 ns, so only 0.24 to 0.56 ns remain over
       the 1024x16's read arcs, not 0.5 to 0.7 ns.
     - low (release 5.0)
     - The specification states the corrected figure and derives the advance
       at every corner. The read register stays within 50 um of the data pins.
     - ``make LEVEL=tof_hist_1k insertion-delay`` (advance per bank), the
       bank pin check and the sign-off's setup at the slow corner on the
       derivative's layout
   * - DR-40
     - Accepted events have no bound in a frame: 65,535 shots 2,000 cycles
       apart at full rate give about 131 million events on one channel, more
       than 2^26. The pileup sum fits its 26 bits only because each bin
       saturates.
     - low (release 5.0)
     - The specification derives the bound from bin saturation, with the
       early-stop count included (1,024 x 65,535 < 2^26).
     - The derivative's case with every bin of a channel saturated, against
       the model
   * - DR-41
     - The farthest sink lies about 440 um further from the pin. At 0.8 ps/um
       the 4.0 tree's 2.257 ns becomes about 2.62 ns against the 2.7 ns cap.
     - medium (release 5.0)
     - The trunk is planned before the first tree, with its layers, buffers,
       entry into the central band and expected insertion delay.
     - ``make LEVEL=tof_hist_1k insertion-delay`` at every corner, with the
       plan's estimate beside the measured figure in run 21 (release layout
       2.039 / 1.249 / 0.812 ns)
   * - DR-42
     - With the channel clusters of release 5.0, 40 um from their bank rows'
       ends at the central band, some channel cells lie more than 200 um
       from every cluster. The two clusters at the ends of a channel segment
       lie 437 to 488 um apart, and a cell at the side of the 126 um free
       width lies about 253 and 228 um from them (253.2 um on the release
       5.0 layout, run 21).
     - medium (release 6.0)
     - The ten channel clusters move to the middle of their bank rows
       (``SPARE_CHANNEL_OFFSETS`` = 193 193 in the derivative's level file),
       and the floorplan check holds the derivative's channel cells to
       200 um (``SPARE_CHANNEL_REACH``).
     - The floorplan check with spare coverage on the routed 6.0 layout
       (farthest cell 195.7 um in the channels and in the bands, 175.4 um
       beside the outer bank columns, run 22), ``make LEVEL=tof_hist_1k
       spare-reach-cases``, which must fail with 5.0's channel clusters put
       back into a copy of the DEF, and the same check failing at 253.2 um
       on 5.0's own DEF. The spare arrival rule passes on the same layout
       (``make LEVEL=tof_hist_1k insertion-delay``).
   * - DR-43
     - Nothing held the 512-bin layout to release 4.0 when a flow step of both
       builds changed. A placement region found by a query on the divider would
       match the 512-bin netlist as well, and ``make signoff`` would still
       pass on a 512-bin layout that is no longer 4.0's.
     - medium (release 6.0)
     - Every new step is a setting of the derivative's level file that the
       512-bin level leaves empty (``BANK_ADVANCE_ESTIMATE``,
       ``BANK_READ_MARGIN``, ``SPARE_CHANNEL_OFFSETS``, ``SPARE_GATE_LEAVES``,
       ``SPARE_TAP_REACH``, ``SPARE_TAP_GAIN``), and ``make signoff`` fails
       when a rebuilt DEF differs from its release's: ``f0398abc`` for the
       512-bin build and, from release 6.1, ``93907ebb`` for the derivative.
     - ``make release-def`` for both builds in ``make signoff``, with
       ``release-def-cases``, in which a DEF with one byte changed fails,
       and ``main-def-settings-case``, in which the derivative's settings
       given to the 512-bin build change the digest of its placement. Both
       layouts rebuilt from the 6.1 flow equal their releases' DEFs byte for
       byte (runs 22 and 23).
   * - DR-44
     - The plan's advance arithmetic and hold direction were wrong in three
       places. The need at 8.00 ns is that at 8.70 ns plus 0.70 ns, so
       -0.35 + 0.70 = +0.35 ns at the slow corner, and not less. The
       post-tree step's tap margin of 0.15 ns taps most banks again, not one.
       A bank clock ahead of the registers that launch its inputs gives the
       port A and port B pins more hold slack. It takes hold slack only at
       the read registers, which ``A_DOUT`` reaches at least 2.6 ns after
       the edge at the fast corner.
     - low (release 6.0)
     - The specification gives the corrected figures and direction
       (The 125 MHz grade of the 1,024-bin build).
     - The insertion delay check's need and advance per bank at every corner,
       and hold at the fast corner in the sign-off
   * - DR-45
     - At 8.00 ns every ``reg_clk`` edge (40 ns, five core periods) meets
       ``clk`` at one phase, so a bench run at 8.00 ns tries the register
       port's crossings at that phase alone.
     - low (release 6.0)
     - The bench's functional and crossing runs stay at its default of
       8.70 ns, because the 125 MHz sign-off configuration
       (``signoff/tof_hist_1k_125.toml``) keeps the derivative's design
       description. The record of the 125 MHz power runs states the fixed
       phase.
     - The sign-off's bench and crossing checks at 8.70 ns in both of the
       derivative's configurations, and the note on the power runs in run 22


The review of the release 1.1 change also left two checks for its layout. A new flop
whose clock gate has every leaf at the fanout limit of eight: behind the
refined stage's gate all nine leaves were full, so ``refined_saturated`` is
clocked from the gate's output net, about 0.09 ns before its neighbours, with
the block's largest clock slew (105 ps of 150). Hold on the new scan links:
every new flop's scan input and the scan input that follows it keep 0.113 ns
or more at the fast corner (``make rel-sinks`` of the release commit, run 13,
release 1.1). The 140 MHz grade is a new layout, whose chains and
clock tree are built afresh.
