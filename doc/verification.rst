Verification
============

The block is verified by one self-checking testbench, ``tof_hist_tb``, written
from the interface document and the specification, and by a reference model in
Python that computes the expected result words of generated cases. The bench
runs under Verilator, as sign-off runs it, and the mutant checks run their
bench runs in the four-state simulator.

Generated cases
---------------

A generated case is a sequence of frames whose events come from a
pseudo-random generator that the model and the bench both implement. The model
writes the case's settings and its expected results into
``tests/cases/NAME.hex``. The bench reads that file with ``$readmemh``, drives
the frames and compares every result word.

Case file
~~~~~~~~~

One 64-bit word per line in hexadecimal. Words 0 to 31 are the header.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - 0x5358484953540001
   * - 1
     - number of frames F
   * - 2
     - ``SHOTS``
   * - 3
     - ``TAIL``
   * - 4
     - ``WINDOW``
   * - 5
     - ``BINEXP``
   * - 6
     - ``SEPARATION``
   * - 7
     - bit 0: ``CALIB`` of frame 0. Bit 1: ``CALIB`` alternates between frames
       (frame f uses bit 0 XOR (f mod 2))
   * - 8
     - generator seed (32 bits, not 0)
   * - 9
     - shot period P in cycles (1 or more)
   * - 10
     - event rates in per mille, channels 0 to 3, 16 bits each, channel 0 in
       bits 15:0
   * - 11
     - event rates, channels 4 to 7
   * - 12
     - first return: bits 15:0 start time t1 (taps), 31:16 width w1 (1 or
       more), 47:32 share k1 (per mille)
   * - 13
     - second return: same fields (t2, w2, k2)
   * - 14
     - background: bits 15:0 start tb, 31:16 span sb (1 or more)
   * - 15
     - bits 15:0 time shift per channel index (taps), 31:16 bubble rate per
       1,024 events
   * - 16 to 27
     - ``WEIGHT[0]`` to ``WEIGHT[11]`` in bits 7:0 (weights at or beyond
       ``FILTER_TAPS`` are not written)
   * - 28
     - calibration table: 0 for the reset table, 1 for
       ``CAL[c][j]`` = min(127, 4j + (j * j * (c + 1)) div 64)
   * - 29
     - result words per frame (16 for peak frames, 64 for calibration frames;
       0 when frames alternate, each frame then having its own count)
   * - 30
     - number of result sets S of a frame with a register write, else 0
   * - 31
     - register write during the frame, else 0: bits 9:0 address, 23:16
       value, 47:32 the frame cycle on which the bench starts the write

After the header, frame f (0 to F - 1) has 8 status words, word c holding
``EARLY[c]`` in bits 15:0 and ``LATE[c]`` in bits 31:16 as read after the
frame, followed by the frame's result words in order.

A case with a register write has one peak frame, and its status words are
followed by S result sets instead of one. Each set is a word with the first
split that gives it in bits 15:0 and the last in bits 31:16, followed by the
16 result words. The generator merges the splits that give the same words,
and stops when such splits do not form a range.

Generator
~~~~~~~~~

The generator is xorshift32 on a 32-bit state x, starting at the seed. Each
draw updates x by x ^= x << 13, x ^= x >> 17, x ^= x << 5 (all modulo 2^32) and
returns the new x.

Cycle 0 of a frame is the edge on which the bench presents the opening shot.
Shots are presented on cycles 0, P, 2P, ... to (N - 1)P, and events only on
cycles 0 to (N - 1)P + ``TAIL``, so that every presented event is accepted.
On each of those cycles, for channels 0 to 7 in order:

#. r = draw mod 1000. The channel has an event when r is below its rate.
#. For an event, u = draw mod 1000. The time t in taps is t1 + (draw mod w1)
   when u < k1, t2 + (draw mod w2) when k1 <= u < k1 + k2, and
   tb + (draw mod sb) otherwise. Then t = (t + c * shift) mod 65,536.
#. ``ev_coarse`` = t >> 5, and with q = t mod 32, ``ev_therm`` has bits 0 to
   q set.
#. b = draw mod 1024. When b is below the bubble rate, ``ev_therm`` bit
   (draw mod 32) is inverted.

The generator's state runs on across the frames of a case. Channels without an
event have ``ev_valid`` low and their other inputs at 0.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - eight channels at full rate, peak frames, every word against the
       model; prints ``FIGURE event_rate_permille`` and
       ``FIGURE readout_cycles``
   * - ``test=two_channel``
     - channels 0 and 1 at full rate, six quiet, against the model
   * - ``test=idle``
     - clock running with no frame and no events, then stray events between
       frames: drop counters, no bank changes
   * - ``test=calib``
     - calibration frames after peak frames and back, against the model;
       release 1.1: bit 57 of calibration words as count bit 9 (case
       ``calib_saturated``)
   * - ``test=regs``
     - every register's reset value, writes and reads across the crossing,
       refused writes, sticky flags set and cleared by consecutive accesses,
       ``DROPPED`` and ``STRAY_SHOTS`` saturating at 65,535, a ``CAL`` write
       during events on its entry (case ``cal_live``)
   * - ``test=hits``
     - back-to-back, two-apart and three-apart hits on one bin, isolated
       events on every channel, saturation at 65,535
   * - ``test=stall``
     - ``res_ready`` held low and random; back-to-back continuous frames with
       a peak in channel 7 at bin 511; release 1.1: the saturation flag
       scanned back to back and with a stall at every channel boundary (case
       ``saturated_pipeline``)
   * - ``test=peaks``
     - separation 1 and 31, a second peak exactly at the separation, a
       channel with no qualifying bin, pileup clamp, a divider case whose
       words change if a seed's low bit or E is off by one, and a ``WEIGHT``
       write during the readout (case ``weight_live``); release 1.1: bins
       driven past 65,535 with and without a peak (case ``saturated_bins``),
       then frames with no bin saturated
   * - ``test=frames``
     - events on the opening edge and the last tail edge, settings taken at
       the opening, window and bin boundaries, ``START`` written while armed
       and during the readout, which starts exactly one more frame, three
       shots with no tail, stray shots while armed, on the opening edge
       and in the tail, ``FRAMES`` during and after held readouts, and
       ``EARLY`` and ``LATE`` saturating at 65,535 (case ``saturation``)
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-traffic and in each cycle of a read and a write
       across the crossing, an access in the first cycle after it; release
       1.1: ``rst_n`` in the readout of a frame with saturated channels, then
       a frame with none
   * - ``test=reset_reg``
     - ``reg_rst_n`` alone in each ``reg_clk`` and ``clk`` cycle of a write,
       an access in the first cycle after it
   * - ``test=reset_both``
     - both resets at their minimum length, alone and together, from a random
       start state

The bench stages each cycle's stimulus and a single process writes the event
ports on each falling edge (Run time below). When the stimulus thread and a
second process both wrote the ports, the compiled gate-level simulation lost
the clears and events repeated on the netlists, though the RTL passed.

The reference model holds its two forms of the peak search equal on every
channel, and ``model/check_arith.py`` checks the reciprocal's error bound over
every mantissa. The generated divider case is found by a search in the
generator, which also shows that a seed table with bit 0 inverted or an E off
by one changes its result words.

Two control mutants of the mutant check survive: the valid bits
``refined_valid`` and ``seed_valid`` of the divider without their reset. No
port shows them, because the engine's clock gate is open during reset, the
bits load the reset-held valid of the stage before them, and the reset
synchronizer holds the core in reset for two more edges after ``rst_n``
rises, so both bits are 0 when the reset ends. Only a scan load could show
them, and scan is held off in functional mode. Every stage valid of the
divider and the filter behaves the same, and the drawing of all mutants on
the 140 MHz pipeline hits one more of them, ``product_valid`` of the filter.

The same drawing also leaves the filter's product stage gate stuck open
(28 of 30 caught, and 18 of 20 control mutants). The stage then loads on
cycles without a bin as well, but the pair stage takes its products only with
a valid bin, and the history reloads the same value, because the divider
holds its last output and that output carries the last-bin mark between
channels. No stimulus can show the difference, which is one of clock power
only.

Scan is checked by the scan shift simulation on the netlist, not by the bench,
which holds ``scan_en`` and ``test_mode`` at 0.

The bench does not check the edge figures that the interface gives in Frames
and Register transfers: the edges on which a peak or a calibration frame
completes, on which counts, clears and frame states land, and on which the
first shot after a ``START`` can open a frame. The completing edges of both
kinds of frame were seen in a simulation outside the bench, which is not
committed.

Writes during a frame
~~~~~~~~~~~~~~~~~~~~~

A ``CAL`` or ``WEIGHT`` write during a frame may reach the events or bins
around it in either order, so the bench accepts any split between the old and
the new value that the interface allows, and the model gives the result words
of each.

For a ``CAL`` write the split k is the number of events on the written entry
that are mapped with the old value. In ``cal_live`` channels 2 and 5 have an
event on fine position 6 in each of 416 cycles, and the bench starts a write
of ``CAL[2][6]`` from 24 to 120 on frame cycle 200, which moves that entry's
events from bin 104 to bin 200. Events sampled up to the edge on which the
bench raised ``reg_req`` must take the old value, and events sampled more than
16 cycles after ``reg_ack`` the new, which bounds k. The case lists k for the
events up to 100 cycles after the write starts, and the bench fails when its
bounds reach beyond that list.

For a ``WEIGHT`` write the split is the first bin of the readout, counted over
the channels in order, whose filter output takes the new weight. In
``weight_live`` ``WEIGHT[1]`` is written from 96 to -100 about 2,048 cycles
into the readout, and the frame state is read as readout on both sides of the
write. Reads then remain, so at least the last bin takes the new weight, and
a write that is not used in the frame at all fails. Sparse histograms keep the
4,096 splits to 18 sets of words. Channel 7 has events in bins 510 and 511, so
that the last split gives other words than the old weights.

After either frame the bench reads ``LIVE_TABLE`` set and the written value
back, and restores the old value.

Saturation flag
~~~~~~~~~~~~~~~

The flag came with release 1.1, whose model, bench and cases are now the main
ones. Bit 57 of both words of a peak frame's channel is set when a raw bin of
the channel holds 65,535 at the readout. The model sets it from the raw
histogram, and the bench's own peak words set it when the bench's count of a
bin reaches 65,535. Three cases check it in four runs, against the model in
all 64 bits of every word. A bin reaches 65,535 only from 65,535 accepted
events, at most one a cycle, so each of their frames has ``SHOTS`` = 65,535 with one shot a
cycle. The first return is one tap wide and takes every event, so each channel
fills one bin, and a channel at rate 1,000 has an event on every accepted
cycle. With a shift of -136 taps, which wraps the channels' times around
65,536 taps, ``WINDOW`` = 156 and ``BINEXP`` = 9, channels 0 to 7 fall in bins
6, 5, 3, 2, 1, 0, 511 and 510.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Checks
   * - ``saturated_pipeline``
     - ``stall``
     - No tail, so channels 1 and 6 at rate 1,000 hold exactly 65,535 in bins
       5 and 511 and every other bin stays below: bit 57 reads 0, 1, 0, 0, 0,
       0, 1, 0 over channels 0 to 7 in both words. Two continuous frames:
       frame 0 is scanned back to back with ``res_ready`` low, its 16 words
       fill the FIFO, and in frame 1 ``res_ready`` takes two words every 640
       cycles, so each channel starts only after the one before it has left
       the pipeline. A mark that does not travel with its bins lands in
       frame 0 on the channel before the saturated one, where the next
       channel's bins follow at once, and frame 1 shows whether a mark is
       lost when the pipeline drains between channels.
   * - ``saturated_bins``
     - ``peaks``, ``reset_core``
     - A tail of 300 drives channels 0, 2 and 6 past 65,535. With weights 0,
       0, 0, 1 the filter output of bin b is the corrected count of bin
       b - 3, so channels 0 and 2 find a peak and channels 6 and 7 (bins 511
       and 510) find none: channel 6 has bit 57 set with ``found`` 0 in both
       words. In ``peaks`` the cases that follow have no bin at 65,535 and no
       flag. In ``reset_core``, ``rst_n`` falls 200 cycles after the words of
       channels 0 and 1 have left, while channel 2 is read after its saturated
       bin; those words are compared, and the case ``no_second`` that follows
       the reset has no flag.
   * - ``calib_saturated``
     - ``calib``
     - A calibration frame in which channel c has its events on fine position
       4c + 3, the top slot of the channel's word c: 65,535 on channel
       0, 611, 825, 939 and 1,947 on channels 1, 2, 3 and 6, all with count
       bit 9 set, and 1,270, 264 and 39,352 on channels 4, 5 and 7, with it
       clear. Bit 57 of the calibration words is count bit 9, never the flag.

Each of these checks failed on a damaged copy of the changed RTL: the flag
taken straight from the compare, peak 2 not copying bit 57, calibration
words taking the flag, and the sticky flag not cleared by the first-bin mark
or not reset. On the release 1.1 RTL the sign-off's mutants caught 30 of 30
and 18 of 20 in control logic; the two survivors are the divider valid bits of
release 1.0 (runs/13-release-1-1.rst). On the release 2.0 RTL they catch 28 of
30 and 18 of 20, with coverage at 805 of 805 lines and 298 of 299 branches
(runs/15-release-2-0.rst); the survivors are those described above.

Flags and counters
~~~~~~~~~~~~~~~~~~

A write of 1 to a ``STATUS`` flag on the edge on which the flag is set again
cannot be made through the register port. Both flags are set only by register
writes (0 to ``SHOTS`` or ``SEPARATION``, ``CAL`` or ``WEIGHT`` while a frame
runs), and the core performs one access at a time, each to one address, so a
clear and a set never fall on one edge. The ``regs`` run checks what the port
can produce: a clear as the access right after a setting write, a setting
write right after a clear, and a clear of one flag while the other is set, for
both flags.

``FRAMES`` wraps after 65,536 frames, about 270 million cycles of the whole
block. The ``frames`` run checks that the count holds during a readout, rises
once the last word of a peak frame is in the FIFO though none has been taken,
holds while ``res_ready`` stops a calibration readout, and counts each frame
once. The wrap itself is checked on ``frame_ctrl`` alone by
``tests/frames/frames_wrap_tb.sv`` (``make frames-wrap``). Its readout side
answers at once, so each frame of one shot and no tail takes 12 cycles, and
``frames`` is compared with the count of completed frames on every cycle
through 65,540 frames, about 3 s in the simulator. ``make frames-wrap-cases``
runs it on a copy whose count saturates at 65,535, on which it must fail.

In ``saturation`` (65,535 shots, one a cycle, and a tail of 200) channel 0
stops early and channel 7 arrives late on each of the 65,735 cycles.
``EARLY[0]`` and ``LATE[7]`` must read 65,535, the other channels the model's
counts, and channel 0's peak words carry the clamp mark, because its saturated
``EARLY`` leaves no shot.

Bank access
-----------

The bench checks the bank access rule of the specification (section Update
unit, Bank access rule (release 2.1)) at the pins of every bank. It came with
release 2.1 and is part of the main sources from release 3.0. The check
sits in ``tb/bank_model.sv``, a simulation model of
``RM_IHPSG13_2P_512x16_c2_bm_bist`` that instantiates the kit's functional
core and adds a monitor on its pins. The model stands in for the kit's macro
model. Sign-off takes it as the macro's model (``[[macro]]`` with ``model``),
and the simulator runs list it in place of the kit's macro file, beside the
kit's core file. It works unchanged on the RTL and on a netlist, because both
instantiate the macro by name. The model reads ``rst_n``, ``scan_en`` and
``test_mode`` from the bench's package ``bank_access``, since a model cannot
name the bench's signals and sign-off refuses a ``bind`` from the bench into
the design.

Checks
~~~~~~

A bank is checked from the edge after its sweep, the 512 port B writes to bins
0 to 511 in order that follow the last edge with ``rst_n`` low, provided
``scan_en`` and ``test_mode`` have stayed low since that reset. Either test
input high stops the checks until the next reset and sweep. Every port B
write after the sweep belongs to the port A read of its address two edges
earlier (read, capture, write), so the monitor also sees which reads were
withheld.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Access rule
     - ``A_MEN`` is high on an edge on which ``B_MEN`` and ``B_WEN`` are high
       at the same address
   * - Write of each read
     - port B writes another address than port A held two edges earlier, or
       does not write two edges after a read
   * - Withheld read
     - port A withholds a read whose write follows, on an edge on which port B
       does not write that address with an update count
   * - Readout after the drain
     - the first readout read after update writes comes less than five edges
       after the last of them

A failure is reported with ``$error``, giving the channel, the macro instance,
the address and the time. The compiled simulation stops there, and the
four-state simulation goes on and exits 1. At the end of every run the bench
prints a line per bank and fails unless eight models have registered, each
bank has been checked after at least one sweep, and no check has failed.

Suppressed reads
~~~~~~~~~~~~~~~~

An update write carries a count of 1 or more, a readout clear or sweep write
carries 0. A read is suppressed on an edge where ``A_MEN`` is low, port B
writes the address on ``A_ADDR`` with an update count, and port B writes that
address again two edges later, which shows that the event was read in the
pipeline. Reads are the checked edges with ``A_MEN`` high. The same bench on
the release 2.0 RTL, in the four-state simulator, which runs on after a
failure, gives on every bank of all 12 runs reads equal to the release 2.1
reads plus the suppressed reads, and conflicts equal to the suppressed reads,
so the count is exact. The compiled simulation at 7.14 ns gives, summed over
the banks:

.. list-table::
   :header-rows: 1

   * - Run
     - Reads
     - Suppressed
     - Share of release 2.0 reads
   * - ``workload``
     - 960,020
     - 36,656
     - 3.68%
   * - ``two_channel``
     - 124,273
     - 3,309
     - 2.59%
   * - ``idle``
     - 8,382
     - 2
     - 0.02%
   * - ``calib``
     - 94,645
     - 90,520
     - 48.89%
   * - ``regs``
     - 12,294
     - 826
     - 6.30%
   * - ``hits``
     - 201,346
     - 674,128
     - 77.00%
   * - ``stall``
     - 160,963
     - 565,360
     - 77.84%
   * - ``peaks``
     - 122,271
     - 600,902
     - 83.09%
   * - ``frames``
     - 100,331
     - 2,782
     - 2.70%
   * - ``reset_core``
     - 90,103
     - 274,440
     - 75.28%
   * - ``reset_reg``
     - 11,599
     - 39
     - 0.34%
   * - ``reset_both``
     - 66,588
     - 5,701
     - 7.89%

The power check runs ``workload``, ``two_channel`` and ``idle``. Their counts
are whole runs, and are the same at 8.70 ns. The two reset runs differ by a
few reads between periods, because their resets fall on other edges.

Cases
~~~~~

Two generated cases run in ``hits`` and are checked against the model in every
result bit. ``WINDOW`` = 400 and ``BINEXP`` = 2 put t taps in bin t - 100, and
a shift of 48 or 64 taps keeps the channels apart.

.. list-table::
   :header-rows: 1

   * - Case
     - Events
     - Checks
   * - ``access_patterns``
     - A peak frame and a calibration frame of 2,065 cycles. Each channel
       hits bins at 10, 13 and 4 to 7 (plus its shift), at rates from 1,000
       down to 200 per mille.
     - Per frame, over the channels, the generator requires 100 of each
       pattern on one bin. Frame 0 has 2,876 hits on the next edge, 435 two
       edges apart with none between, 1,205 with another bin between, 207
       three edges apart with none between and 377 with two other bins
       between (frame 1: 2,792, 464, 1,213, 186 and 330).
   * - ``access_drain``
     - One peak frame of 65,535 shots and a tail of 300. Every channel hits
       one bin, and channels 0, 1, 3 and 5 do so on all 65,835 accepted
       cycles, channel 0 in bin 0.
     - Bin 0 of channel 0 reaches 65,535 and its last update write meets
       the drain. The bench prints the distance to bank 0's first readout
       read, 5 edges on the RTL and on the synthesized netlist.

``reset_both`` ends with a scan sequence. ``test_mode`` and ``scan_en`` are
held high for 600 cycles with random ``scan_in``, with ``scan_en`` low on one
capture edge among them, and both resets, the sweep and ``access_patterns``
against the model follow. The run fails if a bank is checked during scan or
before the sweep ends, or is not checked after it.

Release 2.0 and mutants
~~~~~~~~~~~~~~~~~~~~~~~

On the release 2.0 RTL every run fails at the first conflict. The compiled
``workload`` run stops with::

   [61129000] %Error: bank_model.sv:126: Assertion failed in tof_hist_tb.dut.g_channel[7].u_update.u_ram.u_sram.u_check.fault: bank 7 (tof_hist_tb.dut.g_channel[7].u_update.u_ram.u_sram): port A reads address 327 on the edge on which port B writes it at 61129.1 ns

``make access-mutants`` applies each line of ``tests/cases/access_mutants.txt``
(a sed edit, and the runs that must each fail) to a copy of the RTL, after the
same runs have passed on the unchanged copy. It fails on an edit that changes
nothing and on a survivor, which ``make access-mutants-cases`` shows with
``tests/cases/access_mutants_bad.txt``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - First failing line
   * - ``read_conflict`` = 0
     - ``hits``, ``workload``
     - Access rule, bank 0 address 1 at 9,391.6 ns, and bank 7 address 327
   * - Read gate enabled by ``ram_read_enable``
     - ``hits``
     - Write of each read, bank 1 writes address 9 after a read of 8
   * - ``read_conflict`` without ``wr_valid``
     - ``hits``
     - Withheld read, bank 1 address 8

The last two also change result words of the directed frames in ``hits``, and,
with the pin checks other than the access rule removed, of
``access_patterns``. The first leaves every word as in release 2.0, which only
the access rule shows.

The synthesized netlist of the release 2.1 RTL passes all 12 runs in
sign-off's gate-level simulation from three random starts and from all ones,
with the counts of the RTL. The netlist of release 2.0 fails ``hits`` at the
first conflict in the four-state simulator.

The 12 compiled runs take 29.4 s together against 26.2 s for the release 2.0
bench, the fastest of three rounds on a shared machine. ``hits`` grows from
1.5 s to 3.2 s and ``reset_both`` from 1.5 s to 1.9 s, and the longest run is
``peaks`` at 3.4 s. The mutant check took 43 s in the four-state simulator
on the 2.1 release commit.

Channel mask
------------

The channel mask came with release 3.1 and is part of the main RTL, model,
bench and cases from release 4.0. The model takes the mask of each frame, and
the status word of channel c carries the channel's mask bit in bit 48 and its
``DROPPED`` count in bits 47:32. Both are 0 in every case that has no mask.
Eight generated cases (``mask_one``, ``mask_all``, ``mask_calib``,
``mask_walk``, ``mask_frames``, ``mask_restart``, ``mask_reset`` and
``mask_after_reset``) are run by three sequences, which follow the sequences
of three runs after both resets, since the sign-off takes at most 12 runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Mask checks after the run's own
   * - ``test=calib``
     - one channel masked at full rate (its ``DROPPED`` equals its events,
       its result words those of an empty histogram, the other seven
       unchanged), every channel masked, a calibration frame with a mask, a
       mask set and cleared mid-frame, which takes effect at the next frame,
       and read-back of every mask bit
   * - ``test=frames``
     - a mask set and cleared by the write that starts a frame and between
       continuous frames, with the write landing between frames, mid-frame,
       on the edge before the opening, on the opening edge and on the edge
       after it (DR-26), and a ``CTRL`` write with ``START`` set that lands
       after a queued start was taken, which starts exactly one more frame
       (DR-28)
   * - ``test=reset_reg``
     - ``rst_n`` alone with a mask set (the mask reads 0 after it),
       ``reg_rst_n`` alone (the mask keeps its value), and a ``CTRL`` access
       in the first cycle after each reset

To land a write on a known ``clk`` edge, the bench raises the register
request from one process on each falling edge of ``reg_clk``. With the request raised from the access tasks, the compiled
simulation started every access one ``reg_clk`` edge later than the four-state
simulation. Both now agree, and every run of 3.0 passes in both.

On the 3.0 RTL each mask case fails, for example ``mask_frames, masks written
on the opening edge frame 0: EARLY[0] reads 3, the case has 0``, and ``regs``
and ``reset_both`` fail on the read-back of bits 15:8. The sustained workload
still gives 1,000 per mille and 4,129 readout cycles on 3.1.

``make mask-mutants`` runs the 13 mutants of ``tests/cases/mask_mutants.txt``,
and each fails the runs its line names: a mask bit stuck at 0 or
at 1 in ``CTRL`` and in the frame path, acceptance taken from the frame copy,
the copy loading one edge late, the load multiplexer held one edge too long,
the opening taking the mask of the edge before, a masked event not counted in
``DROPPED``, read-back of the wrong bit, a mask that ``rst_n`` does not clear,
and a mask written only with ``START`` or by every register write. The last
two timing mutants are killed only by the writes on the opening edge and the
edge after it.

The bench cannot see that a masked channel's clock gate stays closed, which
shows in power alone, and it holds ``CALIB`` unchanged in the writes on the
opening edge. ``make mask-gate`` runs ``test=calib`` on the routed netlist and
reads the activity of the window in which ``mask_one`` sends channel 3's
events at full rate with the channel masked (DR-33). It finds the channel's
update gate, the clock gate whose enable the mask register
``u_frame.mask_copy[3]`` reaches and whose flops reach the bank, and requires
its gated clock to stay still and the bank to take no write but the readout
clear, while every unmasked channel's update gate opens. The input registers
and the drop counter clock on, as designed. ``make mask-gate-cases`` fails it
on a copy of the netlist whose update gate takes the accept window without
the mask.

Power and spare gates
---------------------

The power check (``make power``, at each grade with ``CHECK_GRADE``) gives full load, two
channels and idle at the typical corner over the bench's windows, and breaks
each window down by group from each cell's power: clock tree buffers with
their nets, clock gates, register clock pins, register data and internal
power, logic by unit, the event ports with their buffers and input
registers, hold buffers at the bank inputs and the spares. Register clock
pins are each flop's internal power in a second report of the window in
which every flop pin but the clock has no toggles. The groups must add up to
the window's total within 0.1%, and the sign-off's own split is printed
beside them. ``make power-cases`` fails it on a netlist without clock gate
cells (``power-gates-case``), on a window that does not add up and on a
missing sign-off report (``power-breakdown-cases``).

``make spare-gates`` simulates copies of the routed netlist with every spare
flop's data input high in functional mode. With every gate tied low no spare
flop loads, and with one gate's enable moved to its tie-high exactly that
gate's flops load. ``make spare-gates-cases`` fails it with one gate tied open
and with one spare flop clocked past its gate. The insertion delay script
holds each spare flop's clock arrival within 100 ps of the mean arrival of
the functional flops of its clock within 150 um (or its 32 nearest) at every
corner (DR-31), and ``make insertion-delay-cases`` fails it with a spare
flop clocked from a bank's clock net.

Timed gate-level simulation
---------------------------

The glitch share of the power figures comes from a timed simulation of the
routed netlist (``make glitch``, run 20). It runs in the harness of
``tests/glitch``, which wraps the bench and its bank model without changing
them and adds three modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``tof_hist``
     - the netlist's top, renamed ``tof_hist_routed``, with its data and
       control inputs delayed by ``INPUT_DELAY_NS`` and its clocks not
   * - ``bank_timed``
     - the bench's bank model with its read data delayed by the access time
       ``BANK_RISE_NS`` and ``BANK_FALL_NS``
   * - ``glitch_window``
     - the verdict of the bench's checks over the window
       (``+window_from_ns``, ``+window_to_ns``)

Each delay must be given, and a missing one stops the run. The input delay
is the typical insertion delay of ``clk`` (1.18 ns), and the access time is
the mean of the banks' typical ``A_CLK`` to ``A_DOUT`` arcs in the SDF. The
clock of each bank runs 0.28 to 0.48 ns ahead of that of its read registers at the
typical corner (``make insertion-delay``), so a bank model without its access time lets the read registers take
the word of the read issued on the same edge.

The timed run takes the typical SDF written from the sign-off's typical
extraction. The zero-delay run takes no SDF, with the same harness, delays
and window, which is the power check's full-load window taken from a whole
bench run in the harness. Activity counts only when the window's verdict
passes in both runs. The verdict fails on any bench or bank access error up
to the window's end, on a result word of the first frame that differs from
the case (the bench compares the words only after the second frame), and on
a window without events, bank reads or checked register reads. A timing
check violation inside the window fails the comparison too, except at the
first stage of a synchronizer.

``make glitch-cases`` runs the timed window with an access time of zero and
requires the window's verdict to fail.

The 1,024-bin build
-------------------

The derivative ``tof_hist_1k`` runs the same bench and bank model, compiled
with ``TOF_HIST_1K``, in the twelve runs of its design description. The define
gives the bench 1,024 bins, and with them the clear of 1,024 cycles after
``rst_n``, the readout limit of 8,256 cycles (8 of drain, 8,192 reads and 56 of
pipeline and FIFO), the histogram arrays, bin bit 9 in bit 47 of every peak
word it forms or compares, and the case folder ``tests/cases/bins_1024``. The
bank model takes the name ``RM_IHPSG13_2P_1024x16_c2_bm_bist`` and 10 address
bits, and arms its checks after the sweep of 1,024 words. Both builds report
eight banks. The checks of the 512-bin runs apply unchanged, and those runs
print the same lines and take the same result words as before the derivative,
at 7.14 ns and at 8.70 ns.

Cases
~~~~~

``python3 model/gen_cases.py`` writes both sets of cases, ``--bins 1024`` the
derivative's alone, and ``python3 model/gen_cases.py --check`` compares the
committed files of both sets with a fresh run, as continuous integration does.
The check fails on a changed word, a missing file and a generated file that the
generator no longer writes (``model/test_gen_cases.py``). The 1,024-bin files
begin with ``// generated by model/gen_cases.py --bins 1024, do not edit``.

Header word 15 lists, in bits 39:32, the channels whose banks hold 65,535 in
every bin before the case's only frame, and in bits 47:40 those whose banks
hold the count in bits 63:48. The bench has the bank model load these counts
while the block is idle, because 65,535 in every bin of one bank would take
some 67 million events. The three fields are 0 in every 512-bin case.

The 512-bin cases are generated again with 1,024 bins. Those below are changed
so that they still check what they were made for.

.. list-table::
   :header-rows: 1

   * - Case
     - With 1,024 bins
   * - ``workload``, ``two_channel``, ``idle``
     - ``BINEXP`` 3, so that bins of 2 taps cover the 2,048 taps of the
       512-bin build and the early and late counts stay. The workload runs one
       frame.
   * - ``stall``
     - Channel 7's first return in bin 1,023
   * - ``weight_live``
     - Channel 7's second return in bins 1,022 and 1,023, and the ``WEIGHT``
       write 4,096 cycles into the readout
   * - ``saturated_pipeline``, ``saturated_bins``
     - ``BINEXP`` 8, which puts channels 1 and 6 in bins 10 and 1,023
   * - ``saturation``
     - Replaced by ``saturated_channel``

The new cases are checked against the model in every result bit.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Checks
   * - ``saturated_channel``
     - ``frames``
     - The saturation frame with every bin of channels 0, 3 and 7 at 65,535
       and of channel 4 at 40,000. ``EARLY[0]`` saturates, so the sum S of
       channel 0's last bin is 1,024 x 65,535 = 67,107,840, the largest sum,
       which fits its 26 bits. With weights -1 and 1 an output is positive only where
       a corrected count falls below the one before it, which no filled bin
       does while S is right, and a sum of 25 bits gives channel 4 a peak in
       bin 839.
   * - ``last_bin``
     - ``frames``
     - ``WINDOW`` 384, ``BINEXP`` 0 and table 1. Tap 351 (coarse 10, fine 127)
       falls in bin 1,023, which is peak 1 of every channel, and tap 352 is
       the first late timestamp.
   * - ``binexp_15``
     - ``frames``
     - ``WINDOW`` 2^17 + 5. The late start is held at 2^18, no event is late,
       and tap 65,535, the largest timestamp 2^18 - 1, lands in bin 3, which is
       peak 1 of every channel.
   * - ``wrap_hits``
     - ``hits``
     - Hits on bins 1,023 and 0 on consecutive edges in both orders, and on
       1,023 then 511 and 512 then 0, each at least 100 times in the frame
   * - ``peak2_end``
     - ``peaks``
     - Peak 1 of channel c in bin 300 + c and peak 2 in bin 1,016 + c
   * - ``after_sweep``
     - ``reset_core``, ``reset_both``
     - Four quiet channels, which a count left over from before the sweep
       would give a peak

In ``reset_core`` (``rst_n`` alone) and ``reset_both`` (both resets together)
the reset falls in a peak frame whose events have reached bins 512 to 1,023 of
every bank. ``STATUS`` is read in the first ``reg_clk`` cycle after the release
and must show the clear. Events sampled on the first and second ``clk`` edges
after the release must be ignored, and one 768 cycles into the clear counted
in ``DROPPED``. The clear must last 1,024 to 1,064 cycles, every bank's monitor
must see one more full sweep, and ``after_sweep`` follows.

In ``hits`` the frame after the isolated events waits for idle. A calibration
frame's last word leaves while the readout still clears the rest of channel 7,
which takes about 990 cycles with 1,024 bins, and a start written then with
``CONTINUOUS`` set would stay pending behind the next frame.

The checks failed on copies of the RTL with one change each:

.. list-table::
   :header-rows: 1

   * - Change
     - First failing check
   * - Window span of 25 bits
     - ``binexp_15``, ``LATE[0]`` reads 2,003, the case has 0
   * - Bin bit 9 left out of bit 47
     - ``saturated_channel``, ``last_bin``, ``wrap_hits`` and ``peaks_sep1``
   * - ``read_conflict`` on bin bits 8:0
     - ``wrap_hits``, withheld read of bank 3
   * - ``match_newer`` on bin bits 8:0
     - ``wrap_hits``, the words of every channel
   * - Sum S of 25 bits
     - ``saturated_channel``, channel 4 finds a peak in bin 839
   * - Sweep address of 9 bits, or a clear of 512 cycles
     - ``no_second`` in ``reset_core``, and in ``regs`` the clear ends early

Power runs
~~~~~~~~~~

The workload's frame has 65,535 shots at one a cycle and a tail of 600 cycles,
8.04 times the readout of 8,225 cycles, and prints ``FIGURE
event_rate_permille 1000`` and ``FIGURE readout_cycles 8225``. The window of
``workload``, ``two_channel`` and ``idle`` is 74,391 cycles (66,135 and the
readout limit of 8,256), so it holds the whole readout. A workload of one frame
keeps its result words in place until its window ends, where the timed window
harness reads them.

Run time
~~~~~~~~

Both builds write the event ports and the register request on the falling edge
of their clock, in the inactive region after the bench's tasks have staged
them. Written half a nanosecond after the edge, as before, each took a time
step of its own. The 512-bin runs print the same lines either way and took
39.6 s together before, 30.5 s after, the fastest of three rounds each. The
1,024-bin runs simulate 2,142,905 cycles against 1,700,611, most of the
difference in readouts of 8,192 reads.

.. list-table:: Compiled runs in seconds, the fastest of six to nine rounds on a shared machine
   :header-rows: 1

   * - Run
     - 512 bins, 7.14 ns
     - 1,024 bins, 8.70 ns
   * - ``workload``
     - 2.59
     - 1.40
   * - ``two_channel``
     - 1.23
     - 1.36
   * - ``idle``
     - 1.30
     - 1.65
   * - ``calib``
     - 3.25
     - 4.80
   * - ``regs``
     - 2.13
     - 2.33
   * - ``hits``
     - 2.82
     - 3.39
   * - ``stall``
     - 2.80
     - 3.32
   * - ``peaks``
     - 3.01
     - 3.78
   * - ``frames``
     - 4.15
     - 7.57
   * - ``reset_core``
     - 2.05
     - 2.86
   * - ``reset_reg``
     - 1.24
     - 1.51
   * - ``reset_both``
     - 1.57
     - 2.46
   * - Together
     - 28.1
     - 36.4

The divider's zero skip
~~~~~~~~~~~~~~~~~~~~~~~

The 1,024-bin divider clocks each stage's data registers only for bins with a
count (specification, Power of the 1,024-bin build). Every 1,024-bin bench
run passes through it: the two-channel run reads six channels of empty bins,
and every run's channels hold empty bins between their peaks, each followed or
preceded by bins with counts, so stale stage data would reach the filter and
the words that the bench compares with the model. The 1,024-bin bench, its
coverage and the sign-off's mutants passed on the changed RTL (run 21); the
mutants' survivors are those of the first layout, and no draw mutated the
zero flags. A flag stuck at 0, or a data gate that ignores it, changes power
alone and no port can show it. An equivalence run of the changed divider
against the 512-bin divider, outputs compared after reset, ended without a
verdict after 835 s (the checker found no relation between the stale data
registers and the golden's), so the skip rests on the bench and not on a
proof. The 512-bin netlist equals release 4.0's byte for byte.

Checks of the 125 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is signed off at 8.00 ns (``signoff/tof_hist_1k_125.toml``) and
at 8.70 ns (``signoff/tof_hist_1k.toml``) on one layout. Both keep the bench
at its 8.70 ns default, because at 8.00 ns ``reg_clk`` is five core periods
and every ``reg_clk`` edge would meet ``clk`` at one phase, so the register
port's crossings would be exercised at that phase only (DR-45). The power runs
alone take each grade's period.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Case that must fail
   * - ``make release-def``
     - the rebuilt DEF equals its release's byte for byte: 4.0's
       ``f0398abc`` for the 512-bin build, 6.0's ``93907ebb`` for the
       derivative
     - a copy with one byte changed (``release-def-cases``); the
       derivative's layout settings given to the 512-bin build must change
       its placed DEF (``main-def-settings-case``)
   * - ``make check-floorplan-final``
     - every cell of the derivative within 200 um of a spare cluster, in the
       bands and in the channels
     - release 5.0's channel clusters put back into a copy of the DEF
       (``spare-reach-cases``); 5.0's own DEF fails at 253.2 um
   * - ``make views-compare``
     - every view but the GDS equals release 6.0's byte for byte, and so do
       the abstract beyond antenna figures and the models' pins and arcs
       (those of release 5.0 for the derivative, 3.1 for the 512-bin build)
     - an abstract with ``res_valid`` moved (``views-compare-cases``)
   * - ``make insertion-delay``
     - each bank ahead of its read registers by its need at the level's
       period, at every corner, and the spare flops' arrival
     - every figure raised by 1.5 ns more than the grade's period exceeds
       8.00 ns (``insertion-delay-cases``)
   * - ``make glitch``, ``make mask-gate``
     - the glitch share of the full-load window at 125 MHz, and the masked
       channel's update gate closed, on the derivative
     - banks without access time, an update gate without the mask
       (``glitch-cases``, ``mask-gate-cases``)
   * - ``make path-classes``
     - setup endpoints near failing by class, with the cause of each class's
       worst paths
     - a report or endpoint list cut short, a missing report
       (``path-classes-cases``)

The glitch harness and the mask gate take the level's defines and cases, and
the glitch's timed run takes the layout's typical insertion delay, 1.319 ns.
On the 6.0 layout the timed full-load window toggles 12.8% more than the
zero-delay one and its standard cells take 5.4% more power (run 22).

Checks at each grade
~~~~~~~~~~~~~~~~~~~~

``make own-checks`` runs a level's own checks in runs side by side: those
that do not depend on the clock period once, and those that do at each of
the level's grades (``GRADE_CHECKS`` and ``GRADE_CASES`` in its file), each
grade's run with its cases. ``CHECK_GRADE`` selects the grade of a single
check (``make LEVEL=tof_hist_1k CHECK_GRADE=115 insertion-delay``). A check
at a grade times ``clk`` at that grade's period, which the Makefile exports as
``CORE_PERIOD`` for the constraints, and reads that grade's sign-off output, so the 512-bin build's 115 MHz checks read
``build/signoff/tof_hist``. Beyond the first grade the view check reads the
functional constraints with that grade's period, which ``make views`` writes
as ``NAME_func_GRADE.sdc`` (``scripts/grade_sdc.py``). No grade's run stands
in for another's.

.. list-table::
   :header-rows: 1

   * - Check
     - What the period changes
   * - ``insertion-delay``
     - each bank's needed advance and its port B setup slack
   * - ``power``, ``ir-estimate``
     - the bench's clock and the constraints, and so every window's power
       and the activity behind the drop
   * - ``view-check``
     - the functional constraints of the model and of the flat timing
   * - ``worst-paths``, ``bank-pins``
     - the parasitics and effective constraints, read from the grade's
       sign-off
   * - ``mask-gate``, ``glitch``
     - the bench's clock, against ``reg_clk`` at 40 ns, so the two clocks'
       edges meet at other phases

The checks run once do not read the core period: the floorplan rules and
the view digests read the layout and the view files, and scan shift, the
reset check, the spare gates, ``FRAMES`` wrapping and the mutant runs
simulate without delays at clocks of their own.
