Verification
============

The block is verified by one self-checking testbench, ``tof_hist_tb``, written
from the interface document and the specification, and by a reference model in
Python that computes the expected result words of generated cases. The bench
runs under Verilator, as sign-off runs it, and under the four-state simulator.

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
   * - 30, 31
     - 0

After the header, frame f (0 to F - 1) has 8 status words, word c holding
``EARLY[c]`` in bits 15:0 and ``LATE[c]`` in bits 31:16 as read after the
frame, followed by the frame's result words in order.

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
     - calibration frames after peak frames and back, against the model
   * - ``test=regs``
     - every register's reset value, writes and reads across the crossing,
       refused writes, sticky flags, ``DROPPED`` and ``STRAY_SHOTS``
       saturating at 65,535
   * - ``test=hits``
     - back-to-back, two-apart and three-apart hits on one bin, isolated
       events on every channel, saturation at 65,535
   * - ``test=stall``
     - ``res_ready`` held low and random; back-to-back continuous frames with
       a peak in channel 7 at bin 511
   * - ``test=peaks``
     - separation 1 and 31, a second peak exactly at the separation, a
       channel with no qualifying bin, pileup clamp, and a divider case whose
       words change if a seed's low bit or E is off by one
   * - ``test=frames``
     - events on the opening edge and the last tail edge, settings taken at
       the opening, window and bin boundaries, ``START`` written while armed
       and during the readout, which starts exactly one more frame, three
       shots with no tail, and stray shots while armed, on the opening edge
       and in the tail
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-traffic and in each cycle of a read and a write
       across the crossing, an access in the first cycle after it
   * - ``test=reset_reg``
     - ``reg_rst_n`` alone in each ``reg_clk`` and ``clk`` cycle of a write,
       an access in the first cycle after it
   * - ``test=reset_both``
     - both resets at their minimum length, alone and together, from a random
       start state

The bench stages each cycle's stimulus and a single process writes the event
ports half a nanosecond after each falling edge. When the stimulus thread and a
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
them, and scan is held off in functional mode.

These rules of the interface document are not exercised by any bench run: a
``STATUS`` flag written 1 on the edge on which it is set again, a ``CAL``
write within 16 cycles of an event on its entry, a ``WEIGHT`` write during a
readout, ``FRAMES`` wrapping at 16 bits, and the saturation of ``EARLY`` and
``LATE`` at 65,535. Scan is checked by the scan shift simulation on the
netlist, not by the bench, which holds ``scan_en`` and ``test_mode`` at 0.
