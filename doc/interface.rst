Interface
=========

Sanxenxo-HIST (top module ``tof_hist``) takes one TDC event per channel per
cycle from eight channels, bins each event into its channel's histogram and,
at the end of each frame, reports the two strongest peaks of every channel on
a 64-bit result stream. This document gives everything that is seen at the
ports and registers, with enough detail to verify the block from it. The
arithmetic of the peak engine is given bit-exactly in the specification
(section Peak engine).

Clock edges are rising edges of ``clk`` unless ``reg_clk`` is named. An input
is *sampled* on an edge when it is captured by that edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 7.14 ns (140 MHz grade) or 8.70 ns (115 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 40 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``ev_valid``
     - in
     - 8
     - ``clk``
     - Event strobe, bit c for channel c
   * - ``ev_therm``
     - in
     - 256
     - ``clk``
     - Thermometer code of 32 delay-line taps, channel c at bits 32c+31..32c
   * - ``ev_coarse``
     - in
     - 88
     - ``clk``
     - Coarse count, channel c at bits 11c+10..11c
   * - ``ev_shot``
     - in
     - 1
     - ``clk``
     - Laser shot strobe
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result word available
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Result word
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result word taken
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Register request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - One-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``reg_clk``
     - Scan chain inputs (chain 7 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``reg_clk``
     - Scan chain outputs

Port timing is budgeted from the mean clock arrival at the registers: 3.5 ns
input delay on ``ev_*``, 4.3 ns output delay on ``res_valid`` and
``res_data``, and 18 ns each way on the register port. ``res_ready`` comes
from the same serializer as the result stream takes its output budget from,
so it is given the same 4.3 ns as an input delay. It drives the FIFO's pop
directly, because a registered copy would take a word twice when
``res_ready`` rises and drop one when it falls.

In functional mode ``scan_en`` and ``test_mode`` are held at 0 and
``scan_out`` is 0 in the RTL.

Frames
------

A frame is started by writing 1 to ``CTRL.START``. The block then waits
(*armed*) for the first edge that samples ``ev_shot`` high. That edge *opens*
the frame: the settings ``SHOTS``, ``TAIL``, ``WINDOW``, ``BINEXP``,
``SEPARATION``, ``CTRL.CALIB`` and, from release 3.1, ``CTRL.MASK`` are copied
for the frame, the per-frame counters ``EARLY`` and ``LATE`` are cleared on the
next edge, and the shot count becomes 1. With the block idle, a shot sampled on
the edge on which the ``START`` write takes effect is a stray shot, and one
sampled on any later edge can open the frame. Each further edge that samples
``ev_shot`` high adds one shot. The edge that samples the N-th shot
(N = ``SHOTS``) ends acquisition. It may be the opening edge itself when N is
1. The ``TAIL`` edges that follow it form the tail.

An event on channel c is the sampling of ``ev_valid[c]`` high together with
that channel's ``ev_therm`` and ``ev_coarse`` bits. An event is *accepted*
when it is sampled on the opening edge, on any edge up to and including the
edge of the N-th shot, or on a tail edge, and its channel is not masked for
the frame (Channel mask below). Every other event is dropped and counted in
``DROPPED[c]``. Shots sampled while no frame is armed or acquiring (including
during the tail) are counted in ``STRAY_SHOTS`` and have no other effect.

After the tail the block drains its pipeline for 8 cycles, reads every bin of
every channel (the readout, 4,096 cycles without stalls), and sends the
results. Each readout also clears the bins that it reads, so every frame starts
from empty histograms. When the last result word has entered the result FIFO,
and in a calibration frame once the last bin has been read, the frame is
complete: ``FRAMES`` increments, and the block returns to idle, or with
``CTRL.CONTINUOUS`` set it arms the next frame without a new start. With
``res_ready`` held high a peak frame completes two edges before the transfer
of its last word, 4,127 edges after the tail's last edge (8,223 in the
1,024-bin build). A calibration frame completes 4,110 edges after the tail's
last edge (8,206), 478 edges after the transfer of its last word (990). With
``CONTINUOUS`` set, a shot sampled on the next edge opens the next frame. A
``START`` written while a frame is running is kept and starts the next frame
once the block is idle. A second ``START`` before the first is taken has no
further effect.

Channel mask
~~~~~~~~~~~~

From release 3.1, ``CTRL`` bit 8 + c masks channel c. Every ``CTRL`` write
loads the mask, which is copied at each frame's opening. A channel masked for a
frame accepts none of its events, which are counted in ``DROPPED[c]``, and
sends the words of an empty histogram in their usual place: peak words with
``found``, ``clamped``, ``saturated``, ``bin`` and ``score`` at 0, and
calibration words of 0. Its histogram is cleared by the readout as usual.
Calibration frames are masked in the same way.

The mask that a frame takes depends on the edge on which the ``CTRL`` write
takes effect (Register transfers) against the frame's opening edge E:

.. list-table::
   :header-rows: 1

   * - Write takes effect
     - Mask of the frame opened on E
   * - Before E, or on E
     - The written mask, for every event of the frame including the one
       sampled on E
   * - On E + 1 or later in the frame
     - The mask held before the write. The written mask applies from the next
       opening

A mask written during a frame therefore takes effect at the next frame.

The time from the end of the tail to the transfer of the last result word is
called ``readout_cycles``. It is measured from the edge of the N-th shot plus
``TAIL`` edges to the edge that transfers the last word, with ``res_ready``
held high. It is at most 4,160 cycles: 8 of drain, 4,096 reads and at most 56
cycles of pipeline and FIFO. The block takes 4,129 cycles, 25 of them after
the last read.

Event processing
----------------

For an accepted event on channel c:

#. Bubble filter. With t the 32-bit thermometer code, the filtered code f has
   f[0] = t[0], f[31] = t[31], and for 1 <= i <= 30 f[i] is the majority of
   t[i-1], t[i] and t[i+1].
#. Fine position. p is the index of the most significant 1 of f, or 0 when f
   is all zero (0 to 31).
#. Calibration. The fine time is ``CAL[c][p]`` (7 bits, in quarter taps).
#. Timestamp. ts = {``ev_coarse`` of channel c, fine time}, 18 bits.
#. Window. When ts < ``WINDOW`` the event is an early stop and increments
   ``EARLY[c]``. Otherwise with d = (ts - ``WINDOW``) >> ``BINEXP``, d >= 512
   makes a late event that increments ``LATE[c]``, and d < 512 selects bin d.
#. In a calibration frame (``CTRL.CALIB`` copied at the frame's opening) the
   bin is p, and steps 3 to 5 do not apply. No event is early or late.

The selected bin of channel c's histogram is incremented, saturating at
65,535. Every accepted event is counted, including events on the same bin in
consecutive cycles. The histograms are not readable through the register port.

Results
-------

Result words leave in channel order. A word is transferred on each edge at
which ``res_valid`` and ``res_ready`` are both high. While ``res_valid`` is
high and ``res_ready`` is low, ``res_valid`` and ``res_data`` hold. The FIFO
holds 16 words. The readout of a channel starts only when the FIFO can take
all of that channel's words, so ``res_ready`` held low stalls the readout between
channels and never loses or repeats a word.

A peak frame sends two words per channel, peak 1 then peak 2.

.. list-table:: Peak word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:61
     - ``channel``
     - Channel number
   * - 60
     - ``second``
     - 0 for peak 1, 1 for peak 2
   * - 59
     - ``found``
     - 1 when the peak exists
   * - 58
     - ``clamped``
     - 1 when some bin of this channel had fewer than one shot left (D held at 1)
   * - 57
     - ``saturated``
     - 1 when some bin of this channel held 65,535 when the readout read it
       (release 1.1; 0 in release 1.0)
   * - 56:48
     - ``bin``
     - Bin of the peak, 0 when not found
   * - 47:32
     -
     - 0
   * - 31:0
     - ``score``
     - Matched-filter output at the peak, two's complement, sign-extended; 0 when not found

Both words of a channel carry the same ``clamped`` and ``saturated`` values,
whether or not the peaks are found. A bin saturates when it reaches 65,535,
including a bin that reached exactly 65,535 without losing an event, so
``saturated`` tells firmware that the channel's histogram may have clipped: a
strong return then flattens into a plateau, the corrected counts lose their
shape, and the reported bin may fall on the plateau's first bin. Release 1.0
sends 0 in bit 57 of every peak word.

Only bins with a positive filter output can be peaks. Peak 1 is the bin with
the largest filter output, the earliest bin on a tie, and is not found when no
output of the channel is positive. Peak 2 is the bin with the largest positive
filter output among the bins whose distance from peak 1 is at least
``SEPARATION``, the earliest bin on a tie. It is not found when peak 1 is not
found or no such bin has a positive output.

A calibration frame sends eight words per channel, word w (0 to 7) in order,
each holding four 16-bit counts of fine positions: bits 16j+15..16j hold the
count of fine position 4w + j. The counts are raw (no pileup correction).
Calibration words are the same in both releases: bit 57 is bit 9 of the count
of fine position 4w + 3.

Registers
---------

The register port has 32-bit words at 10-bit word addresses. Reads of
addresses that are not listed return 0, and writes to them or to read-only
fields are acknowledged and ignored. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - R/W
     - 0
     - Bit 0 ``START`` reads as the pending start (writing 1 starts a frame,
       and writing 0 has no effect).
       Bit 1 ``CONTINUOUS``. Bit 2 ``CALIB`` (calibration frames). Bits 15:8
       ``MASK``, bit 8 + c masks channel c (release 3.1)
   * - 0x001
     - ``STATUS``
     - R, W1C
     - 1
     - Bits 2:0 frame state (0 idle, 1 clear, 2 armed, 3 acquire, 4 tail,
       5 drain, 6 readout, 7 flush). Bit 8 ``REFUSED``: a write of 0 to
       ``SHOTS`` or ``SEPARATION`` was refused. Bit 9 ``LIVE_TABLE``: a
       ``CAL`` or ``WEIGHT`` write arrived while a frame was running (frame
       states armed to flush).
       Bits 8 and 9 are sticky and cleared by writing 1
   * - 0x002
     - ``FRAMES``
     - R
     - 0
     - Completed frames, 16 bits, wrapping
   * - 0x003
     - ``STRAY_SHOTS``
     - R, W clears
     - 0
     - Shots outside an armed or acquiring frame, 16 bits, saturating
   * - 0x004
     - ``SHOTS``
     - R/W
     - 1
     - Shots per frame N, 16 bits, 1 to 65,535. A write of 0 is refused
   * - 0x005
     - ``TAIL``
     - R/W
     - 64
     - Tail length in cycles, 16 bits
   * - 0x006
     - ``WINDOW``
     - R/W
     - 0
     - Window offset, 18 bits, in quarter taps
   * - 0x007
     - ``BINEXP``
     - R/W
     - 0
     - Bin width exponent, 4 bits (bin width 2^BINEXP quarter taps)
   * - 0x008
     - ``SEPARATION``
     - R/W
     - 8
     - Minimum distance of peak 2 from peak 1 in bins, 5 bits, 1 to 31.
       A write of 0 is refused
   * - 0x010 + c
     - ``EARLY[c]``
     - R
     - 0
     - Early stops of channel c in the current or last frame, 16 bits,
       saturating
   * - 0x018 + c
     - ``LATE[c]``
     - R
     - 0
     - Late events of channel c in the current or last frame, 16 bits,
       saturating
   * - 0x020 + c
     - ``DROPPED[c]``
     - R, W clears
     - 0
     - Events of channel c that were not accepted, outside an accepting frame
       or masked, 16 bits, saturating
   * - 0x040 + k
     - ``WEIGHT[k]``
     - R/W
     - 1 for k = 0, else 0
     - Matched filter weight k, signed 8 bits in bits 7:0, for k below
       ``FILTER_TAPS``, with k from 0 to 15. Other k read as 0, and writes
       to them are ignored and do not set ``LIVE_TABLE``
   * - 0x100 + 32c + j
     - ``CAL[c][j]``
     - R/W
     - 4j
     - Fine time of fine position j of channel c, 7 bits, in quarter taps

Settings written while a frame runs take effect at the next frame's opening,
since they are copied there. ``CAL`` and ``WEIGHT`` are used as they stand:
an event sampled within 16 ``clk`` cycles of the edge on which a ``CAL`` write
to its entry takes effect may be mapped with the old or the new entry. A
``WEIGHT`` write that takes effect before the drain ends applies to the whole
frame, and one from the end of the drain to the frame's last result word may
apply from any bin on. Either order is allowed, and ``STATUS.LIVE_TABLE``
records that it may have happened. Tables and weights
written while the block is idle apply in full to the next frame.

The block has ``FILTER_TAPS`` weights (4 as built, 4 to 12 allowed).

``CTRL`` must be written whole from a copy that firmware keeps, and never
read, modified and written back. Its bit 0 reads as a pending start, so a
read taken while a start is queued returns it set. If the running frame ends
before the write-back, the queued start is taken, and the write-back starts
one more frame. Bit 0 is set only in a write meant to start a frame.

Register transfers
------------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds all four until it samples ``reg_ack`` high. ``reg_ack``
is high for exactly one ``reg_clk`` cycle, and ``reg_rdata`` holds the read
data in that cycle (0 for a write). A request still high on the edge after the
acknowledge is a new request. With neither reset asserted, each access is
acknowledged within 12 ``reg_clk`` cycles of ``reg_req`` rising, or of the
acknowledge before it for a request kept high, and accesses
take effect in the order they are acknowledged. A write is acknowledged after
it has taken effect in the core, so a read that follows it returns the new
value.

The core acknowledges on the fifth ``clk`` edge from the first edge that
samples the request, one edge later than in release 1.0, because the read
select has a register stage. It performs the access on the fourth, the access
edge: a write takes effect on it, and a read returns the values held before
it. With the port idle, the first edge that samples the request is the first
``clk`` edge after the ``reg_clk`` edge that takes ``reg_req``, or the second
when the synchronizer adds an edge. Counting the ``reg_clk`` edge that first
samples ``reg_req`` high as the first, ``reg_ack`` is high after the fourth
edge with ``clk`` at 7.14 ns and after the fourth or fifth with ``clk`` at
8.70 ns (release 1.0: the fourth at both). Each of the two synchronizers can
add one edge.

A dropped event or stray shot counts on the edge after the one that samples
it, and an early or late event on the fourth edge after it. Each frame state
begins one edge after the edge given in Frames.

Requests that meet on one resource:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Writing ``DROPPED[c]`` or ``STRAY_SHOTS`` on the edge on which it
       counts, the edge after the one that samples the event or shot
     - The write wins: the counter reads 0
   * - Writing 1 to a ``STATUS`` flag on the edge on which the flag is set again
     - The flag stays set
   * - A ``CTRL`` write with ``START`` set while a start is pending
     - One frame starts
   * - A ``CTRL`` write with ``START`` set after the pending start was taken,
       such as a read ``CTRL`` written back
     - One more frame starts after the running one
   * - A settings or ``CTRL`` write on the edge that opens a frame
     - The frame takes the written value
   * - ``CTRL.CONTINUOUS`` cleared during a frame, up to the edge on which it
       completes
     - The frame completes and the block goes idle
   * - Reading ``EARLY``, ``LATE``, ``DROPPED`` or ``STRAY_SHOTS`` while it counts
     - The value held before the access edge
   * - An event and a ``CAL`` write on its entry, within 16 ``clk`` cycles of
       the edge on which the write takes effect
     - The old or the new entry; the order is free

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block, each in its own clock domain, through two flip-flops. ``test_mode``
makes the reset synchronizers transparent.

``rst_n`` resets the core. While it is low and for 2 ``clk`` cycles after it
rises, ``res_valid`` is 0, events are ignored and no result word leaves. All
registers return to their reset values and the result FIFO is emptied. After
the release the block writes zero to every bin (512 cycles, frame state
*clear*), since the SRAM contents are undefined at power-up, and then goes
idle. Events sampled during the clear are dropped and counted. ``START``
written during the clear starts a frame after it.

The register port sees ``rst_n`` through a two-flop synchronizer on
``reg_clk``. From the third ``reg_clk`` edge after ``rst_n`` falls until the
third edge after it rises, the port accepts no request and acknowledges
nothing. A request that is held during that time, accepted or not, is carried
out once after it and then acknowledged. An access whose acknowledge was
already crossing when ``rst_n`` fell may be acknowledged within the first two
``reg_clk`` edges. Its write had taken effect before the reset and is cleared
by it, and its read data is that of the access.

``reg_rst_n`` resets only the register port. While it is low and for 2
``reg_clk`` cycles after it rises, ``reg_ack`` is 0 and no request is
accepted. An access in progress is never acknowledged. A write in progress
takes effect once or not at all, and no other register changes. Reset values
of the core are kept. A request still high when the port leaves ``reg_rst_n``
is a new access: it is carried out and acknowledged, so a write cut by the
reset can take effect twice.

Each reset must be held low for at least 4 ``reg_clk`` periods (160 ns),
alone or together. For ``rst_n`` that covers the two-flop synchronizers in
both clock domains with a period to spare. For ``reg_rst_n`` it lets the core
see the request drop (two ``clk`` edges), lower its acknowledge, and lets that
reach the port before the port's synchronizer leaves reset, so that a stale
acknowledge cannot complete the next access.

Scan
----

Every flip-flop is a scan flip-flop. Chains 0 to 6 hold ``clk`` registers and
chain 7 the ``reg_clk`` registers. With ``scan_en`` high, each edge of the
chain's clock shifts one bit from ``scan_in[i]`` towards ``scan_out[i]``.
``test_mode`` high holds the reset synchronizers transparent, so the reset
pins follow ``rst_n`` and ``reg_rst_n`` directly. From release 3.0 the chains
also hold the spare flops (specification, Spare cells), which are shifted and
captured like the others. Release 4.0 has the mask's 16 registers in the logic
and a full set of 41 spare flops again, so its ``clk`` chains hold 16 flops
more than those of 3.1. The chains are stitched after placement, and their
lengths differ between releases:

.. csv-table:: Scan chain lengths in flip-flops
   :file: scan_chains.csv
   :header-rows: 1

Shift and capture clock the histogram banks with arbitrary enables and
addresses, so their contents are undefined after a scan test. The sweep that
follows the release of ``rst_n`` clears them, and no frame starts before it
ends.

The 1,024-bin build
-------------------

``tof_hist_1k`` has the ports, registers, resets and scan ports of the
512-bin build and behaves as that build but for the bin count. Its layout
serves two grades, 125 MHz (8.00 ns) and 115 MHz (8.70 ns), with the same
registers, latencies in cycles and firmware at both.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - 512-bin build
     - 1,024-bin build
   * - Bins per channel
     - 512, index 0 to 511
     - 1,024, index 0 to 1,023
   * - Late event
     - d >= 512
     - d >= 1,024
   * - Readout, without stalls
     - 4,096 cycles
     - 8,192 cycles
   * - ``readout_cycles``
     - at most 4,160 (4,129 taken)
     - at most 8,256
   * - Clearing after ``rst_n``
     - 512 cycles
     - 1,024 cycles
   * - Peak word ``bin``
     - bits 56:48
     - bits 56:48 hold bin[8:0], bit 47 holds bin[9]

Bit 47 is 0 in every word of the 512-bin build. The timestamp has 18 bits, so
at ``BINEXP`` 8 and above the first late value, ``WINDOW`` + 1,024 <<
``BINEXP``, lies beyond every timestamp and no event is late. ``SEPARATION``
keeps its range of 1 to 31 bins. Calibration frames use bins 0 to 31 and send
the same words as in the 512-bin build.
