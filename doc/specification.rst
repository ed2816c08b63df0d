Specification
=============

Sanxenxo-HIST is the histogram and peak-detection back end of an eight-channel
SPAD direct time-of-flight receiver. Each channel delivers one TDC event per
cycle at most: a 32-tap thermometer code, an 11-bit coarse count and a valid
strobe. The block turns each event into a timestamp, counts it into a
512-bin histogram held in the channel's SRAM bank, and at the end of each
frame scans all banks through one peak engine. The engine corrects pileup,
applies a matched filter and finds the two strongest separated peaks of each
channel, which leave on a 64-bit valid/ready stream. Calibration frames
histogram the raw fine codes instead, so that firmware can rebuild the
code-density tables.

The block is flat, in IHP SG13G2, with its register port on ``reg_clk`` at
25 MHz, asynchronous to the core. One layout is signed off in two speed grades
of the core clock ``clk``: 140 MHz (7.14 ns) and 115 MHz (8.70 ns), at the
slow corner (1.08 V, 125 C). Releases 1.0 and 1.1 were built for 115 MHz
alone. Release 2.1 changed the 2.0 layout so that no bank word is read on the
edge that writes it (bank access rule). Release 3.0 lays that function out
anew with spare cells for changes after tape-out, and shows at the ports what
2.1 shows. Release 3.1 adds a channel mask in ``CTRL`` (Frame control), made
on the routed 3.0 layout with metal and via changes alone. What is seen at the
ports and registers is given in the interface document. This document gives
the internal design, the arithmetic bit-exactly, and the physical plan with
its derivations.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``event_frontend``
     - 8
     - Input registers, bubble filter, fine encoder, calibration table,
       timestamp, window and bin
   * - ``bank_update``
     - 8
     - Read-modify-write of the channel's bank, forwarding, readout read and
       clear, power-up sweep
   * - ``bank_ram``
     - 8
     - Wrapper of ``RM_IHPSG13_2P_512x16_c2_bm_bist``
   * - ``frame_ctrl``
     - 1
     - Frame states, shot and tail counts, settings copied at the opening,
       status counters
   * - ``peak_engine``
     - 1
     - Readout scan, gather, pileup correction, matched filter, peak search,
       result words
   * - ``result_stream``
     - 1
     - 16-word FIFO to the result port
   * - ``reg_port``
     - 1
     - ``reg_clk`` side of the register port
   * - ``reg_file``
     - 1
     - ``clk`` side: settings, tables, weights, status
   * - ``clock_gate``, ``sync_cell``, ``reset_sync``
     - many
     - Wrappers of the clock gate cell, two-flop synchronizers and reset
       synchronizers

SRAMs, clock gates and synchronizers are instantiated only through these
wrappers.

Front end
---------

The front end is four register stages. The F0 registers of ``ev_therm`` and
``ev_coarse`` load on every edge on which ``ev_valid`` is high while the frame
is armed, acquiring or in its tail. The later stages load only for an accepted
event. The registered valid bit feeds the drop counter and takes the root
clock. The channel's clock runs only while the channel has work, so a quiet
channel in an open frame clocks nothing past its registered valid, and between
frames nothing. The drop counter's gate sits on the root clock, so that a stray
event outside a frame clocks only the registered valid and the drop counter.

``ev_valid`` reaches the D input of the registered valid and the enable of
the F0 registers' own gate, which takes the root clock and sits beside them.
The channel gate takes its enable from registers only (the channel's stage
valids and the frame controller's opening). In release 1.0 ``ev_valid`` entered
the channel gate's enable. That gate sits high in the tree and sees the clock
about 0.5 ns before the registers' mean arrival, from which the 3.5 ns input
budget counts. Timed at 7.14 ns on the routed 1.0 layout, the path from
``ev_valid[7]`` through two buffers, a NAND2 and a NAND3 to that enable had
+0.032 ns of slack, against about +2 ns from ``ev_therm`` and ``ev_coarse`` to
their first flops. At 7.14 ns the plan gives an event input about 3.10 ns at
nominal delay to its first register, setup included, counted from the mean
arrival. A trial that kept ``ev_valid`` off every gate, with the channel clock
and the F0 registers running through the whole open frame, raised the
two-channel power to 49.2% of full load. In the release 2.0 layout the F0 gate sees the clock 0.65 ns before
the mean, and the worst path from ``ev_valid[0]`` through its input buffer, an
A21O and two inverters to that gate's enable takes 1.42 ns with the derate
and 0.21 ns of setup, so about 1.56 ns at nominal delay, and keeps 1.10 ns of
slack at the slow corner. ``ev_therm`` and ``ev_coarse`` keep about 1.8 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register holds
     - Logic before it
   * - F0
     - ``ev_valid``, ``ev_therm``, ``ev_coarse`` of the channel
     - none; their gate opens on ``ev_valid`` in an open frame (input
       registers at the south pins)
   * - F1
     - accepted flag, fine position p, coarse count
     - acceptance decision, bubble filter, most-significant-one encoder
   * - F2
     - accepted flag, timestamp
     - calibration table read (32 to 1 multiplexer of 7 bits)
   * - F3
     - valid, bin, early, late
     - window subtraction and shift, or p in a calibration frame

The acceptance decision uses the frame state of the edge that sampled the
event (F0), and the shot strobe of that same edge: an event is accepted in
acquire and tail, and in armed when the same edge sampled the opening shot.
From release 3.1 an event of a channel that is masked for the frame is not
accepted (Channel mask). Dropped events increment ``DROPPED[c]``. Early and
late events increment ``EARLY[c]`` and ``LATE[c]`` on the edge after F3 and do
not reach the bank.

Update unit
-----------

Each bank is read on port A and written on port B. An event's bin in the
arrival register (F3) drives port A's address, so the macro reads on the next
edge (the read edge r). The read register at the macro's data pins captures
the data on edge r+1, and the incremented count is driven onto port B's data
pins in the following cycle and written on edge r+2.

The macro's behaviour when one port reads an address on the edge on which the
other writes it is undefined, and a read before a write returns the old count.
An event read on edge r therefore sees the writes of the events read on edges
r-1 (written on r+1) and r-2 (written on r, the same edge) wrongly. The unit
keeps the two newest written counts, and uses the newest one whose bin matches
in place of the read data. The event's bin is compared with the bin written on
edge r as the event is read (the compare of the bank access rule below), and
with the bin written on edge r+1 in the next cycle. Both matches are registered
a cycle ahead of the select, so the loop that must close in one period is the
forward select, the 16-bit saturating increment and the setup of the write
data at the macro and of the newest-count register.

.. list-table::
   :header-rows: 1

   * - Case
     - Count used for the event read on edge r
   * - Event on edge r-1 with the same bin
     - Count written by it (newest)
   * - Else event on edge r-2 with the same bin
     - Count written by it
   * - Else
     - Read data

The increment saturates: 65,535 stays 65,535.

During a readout, port A reads the bin that the peak engine asks for, the read
register loads on the next edge, and port B writes zero to that bin two edges
after the read, so every readout leaves its bank clear. After ``rst_n`` is
released, port B writes zero to bins 0 to 511 of every bank in 512 cycles
(frame state *clear*) before a frame can start. Events are accepted only in
frames, so port A serves either events or the readout, never both.

Bank access rule (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's datasheet gives its two ports no conflict handling, and its Liberty
has no timing between ``A_CLK`` and ``B_CLK``. From release 2.1 on the block
therefore keeps to one rule in functional operation after the reset sweep:
port A never reads a word on an edge on which port B writes it, and both
clock pins of a bank are on one net, so that a word written on one edge and
read on the next is read one full period after the write, as in the macro's
single-clock use.

In release 2.0 the rule is broken in two ways. An event read on edge r of the
bin that port B writes with the count of the event read on r-2 reads and
writes one word on one edge. That happens on most edges at a strong return,
and in calibration frames, whose hits fall on 32 bins. And ``B_CLK`` trails
``A_CLK`` by up to 0.39 ns at the slow corner, so a read on the edge after a
write starts 6.75 to 7.14 ns after it, less than a period.

Release 2.1 drops the macro's ``A_MEN`` and ``A_REN`` on an edge where the
event read's bin equals the bin that port B writes with an update count:

.. code-block:: text

   read_conflict   = event_valid & wr_valid & (event_bin == wr_bin)
   ram_read_enable = (event_valid | read_valid) & ~read_conflict

Only the macro's enables drop. The read stage loads ``rd_bin`` and ``rd_valid``
and its gate opens as in release 2.0, and it registers ``read_conflict`` as the
forward select's older match (``match_older``). The forward select thus takes
such a count from the write stage (``match_older``, and ``match_newer`` when
the bin was also read on r-1), and the data that the macro holds from its last
read, which the capture stage then loads, is never selected. A readout read has
no older match, since no update write comes within four edges of it (table
below). Every count, and so every result bit, is that of release 2.0. The
compare takes registered bins and valids only (the arrival register and the
capture stage), five gate levels or so into the enable pins. Both clock pins
of each bank are on one net (Bank clocks below).

Which port B writes can meet which port A reads, from the frame controller's
sequence:

.. list-table::
   :header-rows: 1

   * - Port B writes
     - Port A reads that can meet them
     - Same word on one edge
   * - Update count of the event read on r-2 (frames and their drain)
     - Event reads (frames)
     - Yes, when both events hit one bin: the rule above removes it
   * - Update count of the last accepted events
     - The readout's first reads
     - No: four edges apart, see below
   * - Readout clear, two edges after the readout read of that bin
     - Readout reads
     - No: each bin is read once per readout, one bin an issue
   * - Sweep after reset
     - None: no frame or readout runs in the clear state
     - No

Let T be the edge on which the frame enters drain. The last accepted event
is sampled on T-1, the edge that starts the last cycle of acquire or tail. It
passes F1, F2 and F3 on T to T+2, is read on T+3, captured on T+4 and written
on T+5. With 8 drain cycles the controller raises ``readout_start`` on T+8.
The engine issues its first read in the next cycle at the earliest, registers
bin 0 of channel 0 on T+9, and bank 0 reads it on T+10 or later, at least five
edges after the last update write. Later channels read later.
A readout of one frame and the next frame's events are separated by the flush
state, which ends only when the last result word leaves the engine, many
edges after the last clear.

In scan shift and capture (``scan_en`` high, or ``test_mode``) the clock gates
are transparent and both ports are clocked on every edge with shifted enables
and addresses, so the rule does not hold there. The banks' contents are
undefined after test until the next reset sweep.

Frame control
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - To
   * - clear
     - the sweep has written bin 511
     - idle
   * - idle
     - a start is pending
     - armed
   * - armed
     - ``ev_shot`` is sampled high (the frame opens)
     - acquire, or tail when N = 1, or drain when N = 1 and ``TAIL`` = 0
   * - acquire
     - the N-th shot is sampled
     - tail, or drain when ``TAIL`` = 0
   * - tail
     - ``TAIL`` cycles have passed
     - drain
   * - drain
     - 8 cycles have passed
     - readout
   * - readout
     - the last of the 4,096 reads has been issued
     - flush
   * - flush
     - the frame's last result word has been pushed into the FIFO, and in a
       calibration frame the last bin has been read
     - armed with ``CONTINUOUS`` set, else idle

Drain covers the front end and update pipeline: an event sampled on the last
tail edge is written on the sixth edge after it (F1, F2, F3, read, capture,
write), and the first readout read comes later than that.

Settings are copied into frame registers on the opening edge. ``EARLY`` and
``LATE`` are cleared on the edge after it, so they count the current frame and
remain readable after it.

Channel mask
~~~~~~~~~~~~

Release 3.1 adds an eight-bit channel mask in ``CTRL`` bits 15:8, bit 8 + c
for channel c. The events of a channel that is masked for a frame are not
accepted. They are dropped and counted in ``DROPPED[c]`` like events outside a
frame, and the channel gate stays closed for them, while the input registers'
own gate still opens on ``ev_valid`` in an open frame. The channel's bank is
cleared by the sweep and by each readout and is read as usual, so its result
words leave in their place. Calibration frames are masked in the same way. In
release 3.0 the bits read as 0 and every event of an accepting frame is
accepted.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Loads
     - Reset
   * - ``ctrl_mask``
     - 8
     - ``CTRL`` bits 15:8 on every ``CTRL`` write, on its access edge, as
       ``CONTINUOUS`` and ``CALIB`` load
     - 0 by ``rst_n``, kept through ``reg_rst_n`` alone
   * - ``frame_copy``
     - 8
     - ``frame_mask`` on every ``clk`` edge
     - 0 by ``rst_n``

``ctrl_mask`` is read back in bits 15:8 of ``CTRL``. For channel c:

.. code-block:: text

   ctrl_mask_next[c] = ctrl_write ? access_wdata[8 + c] : ctrl_mask[c]
   frame_mask[c]     = opening ? ctrl_mask[c] : frame_copy[c]
   accepted[c]       = valid_in[c] & (accepting | opening) & ~frame_mask[c]

``opening`` is high in the cycle after the edge that samples the opening shot,
so the copy takes ``ctrl_mask`` on the edge that ends that cycle and holds it
until the next opening. The copy alone comes one edge too late for the event
sampled on the opening edge, which would then be judged with the previous
frame's mask (DR-26). Acceptance therefore takes the copy's load multiplexer,
which passes ``ctrl_mask`` in the opening cycle and the copy after it. A
``CTRL`` write that takes effect on the opening edge or earlier masks the
opening event and the rest of the frame alike, and one that takes effect on
any later edge of the frame applies from the next opening.

A masked channel has no accepted event, so ``EARLY[c]`` stays 0 and every raw
count is 0. Then S = 0 and D' = N, which is at least 1, so the clamp mark stays
clear, every corrected count and filter output is 0, no peak is found and no
bin holds 65,535. Each peak word of the channel therefore carries only its
channel and ``second`` bits, and each calibration word is 0.

Peak engine
-----------

Scan and gather
~~~~~~~~~~~~~~~

The engine scans channel 0 bins 0 to 511, then channel 1, to channel 7, one
bin per cycle, 4,096 reads per frame with no gap between channels unless the
FIFO lacks room. It starts channel c only when the FIFO's free words, less the
words still in the pipeline, are at least the words of one channel (2 in a
peak frame, 8 in a calibration frame). Read data passes from the bank's read
register through one gather register per bank column (channels 2k and 2k+1)
to the engine. Every engine stage carries a valid bit, the channel, the bin
and the first and last bin marks, and its operand registers hold when no bin
is valid.

Pipeline
~~~~~~~~

A bin moves one stage on every edge. Each engine stage has its own clock
gate, open while the stage before it holds a valid bin, and its registers are
ordinary flip-flops behind that gate. The bin's channel, bin and first and
last marks travel with it through every stage, and the clamp and saturation
marks from the stage that forms them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Logic before its register
   * - read, capture
     - bank
     - macro read, read register at the data pins
   * - gather
     - engine
     - column register, channel 2k or 2k + 1
   * - select
     - engine
     - column select, the channel's ``EARLY`` count
   * - accumulate
     - engine
     - S, the compare of S with N and D' = N - S (16 bits)
   * - scaled
     - divider
     - D, e and m
   * - seed
     - divider
     - seed table
   * - trial
     - divider
     - m times each byte of R0
   * - error
     - divider
     - T from its two byte products, Eh
   * - refined
     - divider
     - R0 times Eh[9:0] and times Eh[18:10], h times each byte of N
   * - reciprocal
     - divider
     - R1 from the two products, P from its two byte products
   * - term
     - divider
     - four terms, P[15:0] and P[31:16] times R1[10:0] and times R1[20:11]
   * - partial
     - divider
     - P[15:0] * R1 and P[31:16] * R1, each from two terms, the first from
       bit 16 up with the OR of its lower bits
   * - quotient
     - divider
     - Q from bit 19 up, with the OR of its lower bits
   * - round
     - divider
     - Q >> s, the rounding decision and the overflow above 16 bits
   * - out
     - divider
     - rounded and clamped corrected count
   * - product
     - filter
     - w(k) * x(b - k) for every tap
   * - pair
     - filter
     - sums of products 2j and 2j + 1
   * - sum
     - filter
     - y(b)
   * - search
     - search
     - P1, M, L, A, the delay line and its tap
   * - word
     - engine
     - result word

A channel's peak 1 word is in the word register 17 edges after the channel's
last bin leaves the select stage, and peak 2 follows on the next edge.

Stages for 140 MHz
~~~~~~~~~~~~~~~~~~

At 7.14 ns every path has 1.56 ns less than at 8.70 ns. Timed at 7.14 ns, the
routed 1.0 layout failed in the divider's refinement, the filter's pair sums
and the search's L candidate, and a placement of the 1.0 RTL at 7.14 ns left
less than 0.6 ns, about what the clock tree and routing take, on several more
engine paths. Each of these paths is a multiplier or a wide adder, so each was
cut in the RTL where the result cannot change. The table gives the slack of
the 1.0 RTL at 7.14 ns, routed or, where it still passed there, placed with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Change
     - Slack before
     - Cycles
   * - R0 * Eh is formed in two products in the refined stage, and R1 from
       their sum in a new reciprocal stage
     - -0.324 ns (R1)
     - +1
   * - Q is formed from four products of 16 by at most 11 bits, which a new
       term stage registers before the partial stage sums them in pairs
     - -0.298 and -0.215 ns (halves of Q)
     - +1
   * - The rounding decision is registered in a new round stage, ahead of
       the increment and clamp
     - +0.289 ns placed (corrected count)
     - +1
   * - The filter registers its products before the pair sums
     - -0.259 ns (pair sums), +0.113 ns placed
     - +1
   * - T and P are each formed from two byte products, summed in the next
       stage
     - -0.236 ns (T), +0.068 ns (P)
     - 0
   * - The search's tap is chosen on the bin before and registered, so that
       the compare of M starts from a register
     - -0.071 ns (L's score), -0.011 ns (L's bin)
     - 0
   * - The channel's ``EARLY`` count is taken in the select stage, and the
       accumulate stage forms the compare of S with N and D' ahead of the
       divider
     - +0.258 ns (S), +0.68 ns placed (m)
     - 0

The readout takes four cycles more than the 4,125 of release 1.0, 4,129 of the
4,160 allowed. The pair sums had a register with a fan-out of six and
1.1 ns of delay at their start, which is left to placement and repair.

The divider carries h to the refined stage, which forms the byte products of P,
so that P (32 bits) is held in the reciprocal stage alone. Below bit 19, Q
enters only the sticky part of the rounding, so the partial and quotient
stages keep the OR of those bits in place of the bits.

Pileup correction
~~~~~~~~~~~~~~~~~

For bin b of channel c with raw count h, N the frame's ``SHOTS`` and
S = ``EARLY[c]`` plus the raw counts of bins 0 to b-1 of the channel (26 bits,
no overflow), the shots not yet stopped are D' = N - S. When D' < 1, D = 1 and
the channel's ``clamped`` mark is set. Otherwise D = D' (1 to 65,535).

The quotient h * N / D is computed as follows. All values are unsigned
integers, ``>>`` truncates, and ``div`` is integer division.

#. e is the index of the most significant 1 of D (0 to 15), and
   m = D << (15 - e), so that m[15] = 1.
#. The seed is R0 = (2^26 div (513 + 2i) + 1) div 2 for i = m[14:7]. The 256
   entries are 16 bits, from 65,408 (i = 0) to 32,800 (i = 255).
#. T = m * R0 (32 bits) and E = 2^32 - T (32 bits, about 2^31).
#. Eh = E >> 13 (19 bits).
#. R1 = (R0 * Eh) >> 14. R1 approximates 2^35 / m and stays below 2^20.
#. P = h * N (32 bits).
#. Q = P * R1 (53 bits).
#. With s = 20 + e, q = Q >> s, and the remainder r = Q mod 2^s is rounded to
   nearest even: q is incremented when r > 2^(s-1), or when r = 2^(s-1) and
   q is odd.
#. The corrected count is q, clamped to 65,535.

R1 never exceeds 2^35 / m. Over all 32,768 values of m its largest relative
error is 8.32e-6, found by the exhaustive check of the reference model, so for
a quotient of at most 65,535 the corrected count differs from h * N / D by
less than 1.05 (0.55 from the reciprocal and 0.5 from rounding). The reference
model computes exactly these steps, and the RTL is held to it bit for bit.

A calibration frame skips the correction, the filter and the peak search.

Matched filter
~~~~~~~~~~~~~~

The filter output of bin b is y(b) = sum over k from 0 to ``FILTER_TAPS`` - 1
of w(k) * x(b - k), where x is the corrected count, w(k) is ``WEIGHT[k]`` as a
signed 8-bit number, and x(j) = 0 for j < 0, so that each channel starts with
an empty history. y is a two's complement number of
24 + clog2(``FILTER_TAPS``) bits (26 for 4 taps), which cannot overflow.

Peak search
~~~~~~~~~~~

Only bins with y > 0 take part. Peak 1 is the first bin with the largest y,
and peak 2 the first bin with the largest y among bins b with
\|b - peak 1\| >= ``SEPARATION``. Either is not found when no bin qualifies, and
peak 2 is not found when peak 1 is not. The engine finds both in one pass over
the bins with these running values, each empty at the channel's first bin:

* P1, the largest y so far and its bin (the first bin on a tie). Bin b becomes
  P1 when y(b) > 0 and P1 is empty or y(b) is larger than P1's.
* M, the largest positive y among bins 0 to b - ``SEPARATION`` and its bin
  (the first on a tie), from the outputs delayed by ``SEPARATION`` bins. A
  line holds the last 30 outputs, and a tap register takes, on each bin, the
  output that the next bin needs.
* L, the candidate before peak 1. When bin b becomes P1, L takes M and A is
  emptied.
* A, the candidate after peak 1. A bin b that does not become P1, with P1
  not empty, y(b) > 0 and b >= P1's bin + ``SEPARATION``, replaces A when A
  is empty or y(b) is larger than A's.

After bin 511, peak 2 is L when L is not empty and A is empty or L's y is at
least A's, otherwise A when it is not empty, otherwise not found. L wins a tie
because its bin is earlier.

Saturation flag
~~~~~~~~~~~~~~~

The engine compares each raw count at its select stage (the registered count
of the selected bank column, ahead of the pileup correction) with 65,535, on
valid bins of peak frames only, and registers the result in the accumulate
stage beside the count. The one-bit mark then travels beside the clamp mark
through the divider's eleven stages and the filter's three, so that it stays
with its own channel's bins: a channel's words are formed 17 edges after its
last bin leaves the select stage, while the next channel's first bins are
already in the pipeline. The peak search makes it sticky as it makes
``clamped``: the channel's first-bin mark clears it and loads the bin's mark,
and every later bin of the channel can only set it. Peak 1's word takes the
search's value in bit 57, and peak 2's word copies bit 57 from peak 1's word as
it copies bit 58. In a calibration frame the word register's bit 57 loads count
bit 9 of fine position 4w + 3, as in release 1.0, so the result FIFO and every
bit of the calibration words stay as they were. The compare reads registered
data and never the bank's output pins, so the bank read path keeps its slack.

The mark takes sixteen flip-flops (one in the accumulate stage, eleven in the
divider, three in the filter and one in the search), each a scan flip-flop
clocked by its neighbours' gate. The flag came with release 1.1 as a change on
the routed release 1.0 layout, with twelve of them, and is part of the release
2.0 layout.

Result words
~~~~~~~~~~~~

The peak words and calibration words are formed as the interface document
gives. In a calibration frame, bins 0 to 31 of each channel form the channel's
eight words, four bins each. The engine's gates stay open from the first read
of the readout until the frame's last word is pushed into the FIFO, and flush
ends on that push.

Result FIFO
-----------

The FIFO holds 16 words of 64 bits, with ``res_valid`` and ``res_data``
driven from registers. ``res_ready`` drives the pop directly. The FIFO's gate
stays open while it holds a word.

Every register that a pop changes (the word count ``held``, the output valid,
the output word and both pointers) has its next value formed twice, once for
``res_ready`` high and once for it low, and ``res_ready`` selects between the
two at the register's D input. It reaches no gate enable. The output
register's leaf gate opens whenever a push is pending or an entry holds a
word, and the register holds on its D side when it does not load.

In release 1.0 ``res_ready`` passed through the count's adder (held + push -
pop) and into the enable of the output register's gate, which sits below the
FIFO gate and so sees the clock ahead of the mean arrival. Timed at 7.14 ns on
the routed 1.0 layout, the adder path (eleven cells to ``held[4]``) missed by
0.093 ns, and the gate enable had +0.132 ns. The plan gives the cone from
``res_ready`` to its first register about 2.34 ns at nominal delay: 7.14 -
4.3 - 0.26 = 2.58 ns of period, less the 5% late derate on the cone and about
0.12 ns of early derate on the register's clock. On the synthesized netlist
(slow corner, ideal clocks, no wires) the cone is 1.23 ns with setup, to a bit
of the output word through three gates, two buffers of the 64-bit select and
the select itself, and 1.22 ns to ``held[4]``. No path from
``res_ready`` ends at a gate enable.

Register port
-------------

``reg_port`` runs on ``reg_clk``. It accepts a request when it is idle, the
core's acknowledge as seen through its synchronizer is low and the core is
not in reset. On acceptance it captures ``reg_we``, ``reg_addr`` and
``reg_wdata`` into registers that have no reset and load only then, and raises
its request level. ``reg_file`` sees the level through two flip-flops on
``clk``, performs the access once, and on the next edge captures the read
data into a register without reset and raises its acknowledge level. The port
sees that through two flip-flops on ``reg_clk``, pulses ``reg_ack`` with
``reg_rdata`` taken from the core's read-data register, and lowers its
request. The core lowers its acknowledge when it sees the request low, and the
port returns to idle when it sees the acknowledge low. The captured address, data and direction,
and the core's read data, are stable whenever the other side samples them, so
they cross as qualified data.

The read select has two register stages. On the access edge the first stage
takes the calibration entries of all eight channels at the table index (7 bits
each) and one value of the other registers, zero where the address lies outside
them (18 bits). The settings, status, weights and the early, late and drop
counts lie at separate addresses, so that value is the OR of their selects. On
the next edge the read-data register (18 bits, the port's upper bits are zero)
takes the OR of that value and the addressed channel's entry, or zero for a
write, and the acknowledge rises. The first stage is clocked through a gate
enabled by the access and the read-data register through one enabled by the
stage after it. A write takes effect on the access edge. No new access starts
until the acknowledge has risen and fallen.

In release 1.0 the whole select lay between the address register and the
read-data register. Timed at 7.14 ns, its worst path (``access_addr[7]``
through the address decode with its fan-out buffers and the table select into
``read_data[6]``, 16 cells) missed by 0.515 ns on the first placed run with
ideal clocks, and by 0.344 ns at 8 endpoints on the routed 1.0 layout. The
stage delays the acknowledge by one ``clk`` cycle. It now rises on the fifth
``clk`` edge from the first edge that samples the request level (the fourth in
release 1.0). The tables and counts sit in the front ends of the south band
and the register file in the north band, so the first stage takes the way out
and the second the way back. On the synthesized netlist, which has no wires,
the worst read path takes 2.92 ns with setup to the first stage and 1.85 ns to
``read_data``, against 3.06 ns in one stage in release 1.0.

``rst_n`` reaches the port through a two-flop synchronizer on ``reg_clk``
whose output is used there only as a synchronous clear of the acknowledge
synchronizer and as a hold on acceptance. The port's request level survives
``rst_n``, so a held request is carried out after it.

Clocks, resets and test
-----------------------

``clk`` and ``reg_clk`` are unrelated. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of one destination period with
``set_false_path -hold``. Each reset is synchronized in its own domain by
``reset_sync`` (asynchronous assertion, two-flop release), and ``test_mode``
makes the reset synchronizers transparent.

Clock gating
~~~~~~~~~~~~

At least 90% of the flip-flops sit behind a clock gate, at two levels.
``clock_gate`` wraps ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Parent gate
     - Open while
     - Leaf gates beneath it follow
   * - channel c (8)
     - an accepted event or a read of the channel is in flight, a frame
       opens, or an early or late count changes
     - the stage valid of each front-end stage after F0 and of each update
       stage, the early and late counts
   * - input registers c (8)
     - ``ev_valid`` is high while the frame is armed, acquiring or in its tail
     - none
   * - drop counter c (8)
     - channel c drops an event, or ``DROPPED[c]`` is written
     - none
   * - engine
     - from the first read of a readout to the frame's last push
     - stage valid
   * - FIFO
     - a push is pending or the FIFO holds a word
     - push for the entries, a push or a held entry for the output register
   * - register storage
     - a register write is being performed
     - the written register's address

The bank clock pins are not behind any stage gate: a read, its capture and its
write fall on three edges that no single stage valid covers. They take the
ungated clock. Idle clocks only the tree down to the parent gates, the frame
controller, the registered event valids, the handshake and the spare flops.

Scan
~~~~

Every flip-flop is a scan flip-flop. Chains 0 to 6 hold the ``clk`` registers
and chain 7 the ``reg_clk`` registers, so no chain mixes domains, and no chain
ends on a synchronizer's first stage. The SRAMs' BIST ports are tied off, and
``A_DLY`` and ``B_DLY`` are tied to 1.

The chains are stitched by location after placement. Release 1.1 puts each of
its twelve new flops into the chain of its neighbour, just ahead of it, so four
chains grow. From release 3.0 the chains also hold the spare flops (Spare
cells). Release 4.0 has the mask's 16 registers in the logic and a full set of
41 spare flops, so its ``clk`` chains hold 16 flops more than those of 3.1
(1,061 in chains 0 to 5 and 1,062 in chain 6). ``make scan-shift`` holds the
traced chains to this table.

.. csv-table:: Scan chain lengths in flip-flops
   :file: scan_chains.csv
   :header-rows: 1

Floorplan
---------

The core holds four bank columns. Column k has channel 2k in the lower bank
row and channel 2k + 1 in the upper row. The banks' signal pins all lie on one
long edge, so the lower row is mirrored (MX) and the upper row is not (R0),
and both rows face a central band. The event pins run along the south edge in
channel order from west to east, 44 to a channel, under their bank column,
with ``ev_shot`` in the middle. The result stream, the register port, the
clocks, the resets and the scan ports are on the north edge, with ``clk`` at
its middle.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Holds
     - Height
   * - south band
     - eight front ends with their calibration tables from bank column 1
       eastwards, the band under bank column 0 nearly empty but for a row
       of front-end cells at the event pins
     - 292 um
   * - lower bank row
     - banks of channels 0, 2, 4, 6, with front-end logic in the channels
       between columns 1 and 2 and between columns 2 and 3
     - 219.77 um
   * - central band
     - update units at their banks' pins, the divider (west), the engine's
       other stages, front-end logic, frame control and register file
       (middle), the filter (east)
     - 366 um
   * - upper bank row
     - banks of channels 1, 3, 5, 7, with register port and register file
       cells in the channel between columns 2 and 3
     - 219.77 um
   * - north band
     - result FIFO (west), peak search (east), register port
     - 183 um

The outer bands take the height that the bank rows leave in the proportion
240 to 300 to 150 um that the plan estimated before synthesis. Every bank has a
placement halo of 20 um, and the channels between bank columns are 88 um wide
for the crossing signals, the clock trunk and hold buffers. Only the bin,
valid and flags of each channel (about 12 signals) cross the lower bank row.

The outline follows from the synthesized netlist at 53% starting utilization,
counted as standard cells with their scan flops and the banks over the core.

The block was planned at about 32,000 cells. The synthesized netlist of the
release has 31,662 logic cells (sign-off size check, run 10). The limits set
the size at 64,000 cells, twice the estimate, as a ceiling that leaves room for
synthesis settings, which alone move the count by up to half.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Banks, 8 x 402.61 x 219.77 um
     - 707,853 um2
   * - Standard cells with scan flops
     - 685,000 um2
   * - Core at 53%, 1.6:1
     - 2050.56 x 1281.42 um (4,272 sites by 339 rows), 2,627,640 um2
   * - Die, with 9.60 and 11.34 um margins
     - 2069.76 x 1304.10 um

Spare cells
-----------

Spare cells allow a fault found after tape-out to be fixed in metal alone.
Only the metal and via masks change, and no cell is added, removed or moved.
Release 3.0 has 25 clusters spread over the three bands and a register block
beside the register file, 445 cells in all. They take 6,345 um2, 0.24 points
of the core.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - Register block
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 16
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 16
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 4
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 4
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 8
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 0
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - 8
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - 0
   * - ``buf4``
     - ``sg13g2_buf_4``
     - 1
     - 0
   * - ``tielo``
     - ``sg13g2_tielo``
     - 3
     - 14
   * - all
     -
     - 15 (190.5 um2)
     - 70

A cluster's buffer is meant for a long wire. The register block holds one
16-bit register with write enable and read-back.

.. list-table::
   :header-rows: 1

   * - Group
     - Band
     - Site
   * - ``spare_00`` to ``spare_07``
     - south
     - the middle of the event pins of channels 0 to 7, so each front end has
       one
   * - ``spare_23``, ``spare_24``
     - south
     - 25 um inside the west and east ends of the core, whose corners lie
       over 200 um from the front ends' clusters
   * - ``spare_08`` to ``spare_16``
     - central
     - evenly across the core, about 228 um apart
   * - ``spare_17`` to ``spare_22``
     - north
     - evenly across the core, about 342 um apart
   * - ``spare_rf``
     - central
     - halfway between the middle of the die, where the frame controller
       sits, and the register port's pins

Every site lies at the middle of its band's height, and a group's cells fill
the rows nearest it within a strip 36 um wide (60 um for the register block).
No spare cell is placed in a bank halo or in a channel between bank columns,
which stay free for the crossing signals and the clock trunk. Every point of
a band lies within 200 um of a cluster, and every point of a channel or of the
strips beside the outer bank columns within 300 um. The floorplan check holds
every placed cell to these distances.

Every gate input and every flop's data input is tied low by a tie cell of the
same group, which drives at most eight pins, and every output is left open.
The flops run on ``clk`` except the flop of ``spare_21``, the north cluster
nearest the register port, which is on ``reg_clk``. Their reset pins take the
synchronized reset of their domain, so that a flop taken into use starts at 0
like the registers it extends. Every spare flop is stitched by location into
the scan chain of its region (chain lengths under Scan), so scan tests it.

From release 4.0 the spare flops of each cluster and of the register block
are clocked through a spare clock gate of their own (``sg13g2_slgcp_1``,
named ``spare_gate_NN`` and ``spare_gate_rf``), placed among the group's
cells, so they take no clock in functional operation. Each gate has its own
tie-low on ``GATE`` and a free tie-high beside it, within 30 um, so a change
that takes a spare flop opens its gate by metal alone. ``SCE`` is on
``scan_en``, so the flops still shift, and ``CLK`` is on the domain clock
(``reg_clk`` for ``spare_gate_21``). A gate for each branch of the tree (a
band, or the central band's share of a bank column) was tried first. The
functional flops' arrivals differ by more than 0.2 ns along a band, so such a
gate left six of its flops 116 to 131 ps off their regions, and one gate per
group holds each flop to its own neighbours.

The functional constraints time the spare gates open, as a change leaves the
gate of a flop that it takes, so that the tree builder reaches the spare flops
and their clock is timed at every corner. A spare flop starts and ends no
timed path, so the builder may leave its arrival anywhere under the insertion
delay limit, and a change that takes it would inherit that skew with the tree
frozen. A spare flop's arrival must therefore lie within 100 ps of the mean
arrival of the functional flops of its clock within 150 um of it, or of its
32 nearest where the radius holds fewer, at every corner
(``make insertion-delay``). To hold it there, each gate's ``CLK`` moves on the
routed and extracted layout to the net of the ungated tree, within 300 um of
the gate, whose arrival brings the gate's flops nearest their regions, and
only the moved connections are routed again. A tap chosen when the tree is
built rests on placement estimates, which missed the routed arrivals by up to
110 ps.

The cells are named ``spare_NN_<kind>_<i>`` in cluster NN (00 to 24) and
``spare_rf_<kind>_<i>`` in the register block, with the kinds of the table
above. They are made after the floorplan and before the chains are stitched,
at fixed sites, and are held through stitching, placement and repair. The
gates stay held to the end. The flops are freed for the clock tree builder and
held again once the tree is built.

In release 3.0 the spare flops took the clock in idle. With the buffers that
served the spares alone (their clock leaves, reset fan-out and hold buffers on
their scan inputs), the spares took 0.514 mW at 140 MHz and 0.423 mW at
115 MHz, 18% of the idle figure, as measured by the power check on the 3.0
layout. The spare gates of release 4.0 bring it to 0.173 mW at 140 MHz, most
of it in the gates' own clock pins on the ungated tree (run 20).
The cluster, cell, kind and location of every spare cell, and each spare
flop's gate, are written from the routed layout to ``doc/spares.csv``
(``make spare-table``).

Metal-only changes
~~~~~~~~~~~~~~~~~~

Release 3.1 built the channel mask on the routed 3.0 layout from spare cells
alone. The fit, cell by cell, is in the specification of the 3.1 release
commit (``0c8a32f``). From release 4.0 the mask is synthesized with the rest
of the logic, and the spares are a full set again.

A change on the routed 4.0 layout is given as a list of pin changes (JSON,
``CHANGE_PINS``): each pin with the net it joins and the net it leaves, the
spares that it takes and its connections with their length between cell
centres. ``make change-final CHANGE=build/NAME`` makes the change on the routed
database, proves the changed netlist equal to the changed RTL
(``CHANGE_RTL``) and routes only the changed nets, on Metal3 to Metal5 with
antennas cured by metal bridges. A change that takes a spare flop moves its
gate's ``GATE`` pin from the tie-low to the tie-high beside it. The change's
layout is held to the routed layout by the checks below, each of which reads
both layouts as they stand.

.. list-table::
   :header-rows: 1

   * - Target
     - The changed layout must show
     - Seen to fail on
   * - ``gds-layers``
     - differences on the drawing, label, pin and text layers of Metal1 to
       Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1 and TopVia2 alone.
       The GDS files are compared cell by cell, and an instance that is added,
       removed or moved counts on every layer of its cell.
     - a GatPoly square, a ``nand2`` moved by one site
       (``gds-layers-cases``)
   * - ``netlist-change``
     - every listed pin change, and otherwise the routed netlist's cells,
       masters, ports and connections
     - a connection undone, an open spare output joined, a master changed
       (``netlist-change-cases``)
   * - ``check-floorplan-change``
     - the floorplan rules, where only the listed spares may leave the tie and
       open-output rule. They keep their sites, clock, reset and scan chain.
     - an unlisted spare connected, a taken flop's scan input open
       (``check-floorplan-used-cases``)
   * - ``spare-table-change``
     - connections on exactly the listed spares
     - a layout that connects none of them (``spare-table-cases``)
   * - ``changed-paths``, ``changed-nets``
     - setup and hold through each changed net in both modes at the slow and
       fast corners, on the change's sign-off parasitics, and each changed
       net's routed length against its length between cell centres
     - a changed net that the layout lacks (``changed-paths-cases``,
       ``changed-nets-cases``)

GDS time stamps and properties are not compared, since they make no mask.

Power grid
----------

Metal1 rails follow the rows and meet TopMetal1 straps (4 um wide, 75.6 um
pitch) through via stacks, and the block's supply pins are the TopMetal1
straps. Over each bank, Metal5 straps (2 um wide, 15.12 um pitch) cross the
bank's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, which run upright on Metal4,
and join the TopMetal1 straps. Metal5 is not laid over the standard cells,
where it would run along the rails and block their via stacks. TopMetal2 is
left to the chip. Static IR drop is at most 3% of 1.20 V (36 mV) on each rail
at the full-load workload.

Signals route on Metal2 to Metal5, with Metal1 inside the cells.

Clock tree
----------

``clk`` enters at the middle of the north edge. A strong buffer near the pin
drives one trunk down the channel between bank columns 1 and 2 to a buffer in
the central band, where the parent clock gates sit, each at the root of its
branch. The branches run to the four bank columns and both outer bands. The
trunk and branch nets (about 60) are routed on Metal4 and Metal5 at double
width and spacing. The tree builder takes ``sg13g2_buf_16``,
``sg13g2_buf_8``, ``sg13g2_inv_16`` and ``sg13g2_inv_8`` for the trunk and
branches and may size a branch down to ``sg13g2_buf_4`` or ``sg13g2_buf_2``.
The leaves are placed as ``sg13g2_buf_2``, which loads the tree far less than
a strong cell, and repair sizes fewer than one in twenty of them up to
``sg13g2_buf_4``. A few clock gates drive their flops without a leaf, and a
spare gate whose flops arrive early takes an ``sg13g2_buf_1`` as a delay
(Spare cells). The fanout limit of 8 holds on every tree net. ``reg_clk`` has
its own small tree. ``make clock-tree-cells`` counts the tree's cells and
each bank's levels in the final netlist.

Insertion delay is at most 2.7 ns from the ``clk`` port to every register and
macro clock pin at every corner. The farthest sink is about 2,300 um of wire
from the pin. About 1.9 ns of buffered trunk and branches and two gate levels
of about 0.3 ns each leave 0.2 ns, which is why the trunk is on the upper
layers at double width and the parent gates sit at the roots of their branches.

Bank clocks
~~~~~~~~~~~

Both clock pins of a bank, ``A_CLK`` and ``B_CLK``, are on one net of their
own (``bank_read_clock_N``), driven from the ungated tree by a buffer
(``bank_read_buffer_N``, ``sg13g2_buf_16``). The buffer is fed from the
lowest net above the bank's leaf that keeps the clock's sense, has fewer than
8 loads and gives the bank read 0.15 ns of setup slack at the placement
estimate, so that the bank runs ahead of its read registers by its derived
advance (Bank timing). It sits at that net's driver and drives the wire to
the bank. Repeaters left without a load are removed. The clock script builds
these nets as soon as the tree is built, and no later step moves them. The
feeding nets lie two to four levels above the read registers' clock pins in
the 512-bin layout and five to seven in the 1,024-bin layout (run 24).

With one net the macro sees one clock, as the RTL connects it, so a word
written on one edge is read on the next edge exactly one period later at
every corner. The update loop (``rd_data``, the forward select and the
saturating increment) ends at ``B_DIN`` and gives up the bank's advance,
which its slack covers. Release 2.0 kept ``B_CLK`` on its leaf for that loop,
and its port B pins had 1.57 ns of setup slack or more at the slow corner.
Release 2.1 moved ``B_CLK`` onto the ``A_CLK`` net on the routed layout, and
its port B pins kept 1.27 ns or more (``make insertion-delay`` on the views'
parasitics). In release 3.0 the clock script builds the one net, and the port
B pins keep 0.945 ns or more, at ``B_ADDR[0]`` of bank 1.

``make insertion-delay`` checks every bank at every corner. With
``BANK_CLOCK_PINS=together`` it fails a bank whose two clock pins arrive more
than 10 ps apart or are not on the clock network, it fails a bank that is not
ahead of its read registers by its advance, and it reports each bank's worst
setup slack at its ``B_DIN``, ``B_ADDR``, ``B_MEN`` and ``B_WEN`` pins.

The insertion delays of the delivered layouts at each corner, from the
earliest sink (a bank's clock pins) to the latest, are given in the
Integration document, Clocks and latency (run 24).

Timing budget
-------------

Ports are budgeted from the mean clock arrival at the registers. At 7.14 ns,
3.5 ns of input delay on the events leaves 3.38 ns less the setup uncertainty
already counted, and with the 5% derate on the cone and about 0.12 ns of early
derate on the register's clock an event input may take about 3.10 ns at
nominal delay to its first register, setup included. The 4.3 ns on the
result stream leaves about 2.34 ns so counted from ``res_ready`` to its first
register, and the same from the output register to ``res_data`` (DR-18).
In the release layout ``res_ready`` keeps +0.47 ns and ``ev_valid`` +1.10 ns
at the slow corner. Crossings between ``clk`` and ``reg_clk`` are bounded by
one period of the destination clock.

Bank timing
~~~~~~~~~~~

The tightest path by construction is the bank read, from ``A_CLK`` through
``A_DOUT`` to the update unit's ``rd_data``, which takes the clock through the
channel gate and the capture gate. With late arrivals at both clock pins,
derates included, the read meets setup at period T when ``A_CLK`` is ahead of
the register's clock pin by at least

::

   t_cq + t_wire + t_setup + t_u + d_branch - T

Here t_cq is ``A_CLK`` to ``A_DOUT`` with the 5% late derate, t_wire the
read-data wire, t_setup the register's setup from its Liberty, t_u the 0.26 ns
setup uncertainty, and d_branch the early-to-late spread of the register's
clock branch below the point where it leaves the bank's branch. The Liberty
gives ``A_CLK`` to ``A_DOUT`` as 6.36 to 6.67 ns at the slow corner over its
load and slew range. At the banks' own loads it is 6.71 to 6.73 ns with the
derate, the setup of the scan flip-flop is 0.32 to 0.33 ns, the register sits
beside the data pins (under 1 ps of wire) and d_branch is 0.11 to 0.13 ns. At
7.14 ns a bank therefore needs 0.28 to 0.30 ns at the slow corner, and less
than -2.5 ns at the typical and fast corners. ``make insertion-delay`` derives
the figure for every bank at each corner from its worst read path and fails a
bank whose ``A_CLK`` is not that far ahead.

The bank's Liberty has no timing between its two clocks, neither a
clock-to-clock nor a collision or separation constraint. Each port has setup,
hold and a minimum pulse width of 0.4 ns against its own clock only, and the
macro's datasheet states that the ports work independently with no conflict
handling. The block therefore keeps a read and a write of the same word apart
by itself. The bank access rule removes the read on the edge of the write, and
with both pins on one net a count written on one edge is read back one full
period later. In release 2.0, with ``B_CLK`` on its leaf and up to 0.39 ns
behind ``A_CLK``, that time was 6.75 to 7.14 ns at the slow corner (table
below).

.. list-table:: Bank clocks at the slow corner, 7.14 ns (typical and fast: how far ``A_CLK`` is ahead), make insertion-delay on the release 2.0 layout
   :header-rows: 1

   * - Channel
     - Needed
     - ``A_CLK`` ahead
     - Typical
     - Fast
     - Read slack
     - ``B_CLK`` after ``A_CLK``
     - Write to next read
   * - 0
     - 0.304 ns
     - 0.611 ns
     - 0.388 ns
     - 0.253 ns
     - 0.307 ns
     - 0.388 ns
     - 6.752 ns
   * - 1
     - 0.291 ns
     - 0.503 ns
     - 0.320 ns
     - 0.207 ns
     - 0.212 ns
     - 0.282 ns
     - 6.858 ns
   * - 2
     - 0.287 ns
     - 0.482 ns
     - 0.306 ns
     - 0.196 ns
     - 0.201 ns
     - 0.003 ns
     - 7.137 ns
   * - 3
     - 0.290 ns
     - 0.516 ns
     - 0.327 ns
     - 0.209 ns
     - 0.227 ns
     - 0.103 ns
     - 7.037 ns
   * - 4
     - 0.293 ns
     - 0.504 ns
     - 0.320 ns
     - 0.204 ns
     - 0.212 ns
     - 0.264 ns
     - 6.876 ns
   * - 5
     - 0.300 ns
     - 0.454 ns
     - 0.296 ns
     - 0.200 ns
     - 0.158 ns
     - 0.163 ns
     - 6.977 ns
   * - 6
     - 0.286 ns
     - 0.462 ns
     - 0.305 ns
     - 0.206 ns
     - 0.179 ns
     - 0.202 ns
     - 6.938 ns
   * - 7
     - 0.277 ns
     - 0.407 ns
     - 0.264 ns
     - 0.174 ns
     - 0.135 ns
     - 0.207 ns
     - 6.933 ns

Bank input pins need 0.3 ns (fast) to 0.85 ns (slow) of hold, which the flow
repairs with a hold margin of 0.1 ns. In release 2.0, with ``B_CLK`` on its
leaf 0.20 to 0.48 ns before the bank's ``rd_data`` registers at the slow
corner, the loop from ``rd_data`` through the forward select and the increment
to ``B_DIN`` kept 2.16 ns of setup slack, so the hold repair at the port B
pins had not reached its setup. In release 2.1 the port B address is the
tightest port B pin, with 1.32 ns at the slow corner on the sign-off's
parasitics (``make bank-pins``).

.. list-table:: Worst slack over the eight banks at their pins, 7.14 ns, the sign-off's parasitics of the release 2.0 layout
   :header-rows: 1

   * - Pins
     - Setup, slow
     - Hold, fast
     - Hold, slow
   * - ``A_ADDR``
     - 3.68 ns
     - 0.15 ns
     - 0.46 ns
   * - ``A_MEN``
     - 3.28 ns
     - 0.23 ns
     - 0.79 ns
   * - ``A_REN``
     - 3.67 ns
     - 0.22 ns
     - 0.75 ns
   * - ``B_ADDR``
     - 1.57 ns
     - 0.11 ns
     - 0.40 ns
   * - ``B_DIN``
     - 2.16 ns
     - 0.12 ns
     - 0.33 ns
   * - ``B_MEN``
     - 1.73 ns
     - 0.12 ns
     - 0.50 ns
   * - ``B_WEN``
     - 1.74 ns
     - 0.12 ns
     - 0.51 ns

Power
-----

Standard-cell power is measured at the typical corner from bench activity on
the final netlist, over three windows of equal length (70,295 cycles). Full
load is the workload run: whole frames with all eight channels carrying an
event on every cycle of acquisition and tail. Two channels is the same frame
with channels 0 and 1 at full rate and six quiet. Idle is the clock running
with no frame open and no events. Idle must be at most 15% and two channels at
most 40% of full load. Macro power is reported apart.

The frames use N = 65,535 shots at one a cycle and a tail of 600 cycles, so
acquisition with its tail (66,135 cycles) is 16.02 times the readout of 4,129
cycles. Shots
cannot exceed 65,535, so each channel's events exceed its shots by the 600
events of the tail, and the last bins of each channel clamp D at 1.

Idle clocks only the tree down to the parent gates, the frame controller, the
registered event valids, the handshake and the spare gates' clock pins.

Release 4.0 holds full load to at most 23.48 mW at 140 MHz and 19.28 mW at
115 MHz, and idle to at most 2.41 and 1.99 mW, 10% and 15% below release 3.1
(26.087 and 21.422 mW, 2.841 and 2.342 mW). The power check gives full load,
two channels and idle at both grades with their breakdown by group, the
spares' share of idle and the sign-off's own split (run 20: 22.889 and
18.793 mW full load, 2.273 and 1.873 mW idle).

The 1,024-bin build
-------------------

The derivative ``tof_hist_1k`` counts 1,024 bins per channel at the same bin
width, in ``RM_IHPSG13_2P_1024x16_c2_bm_bist`` banks (402.61 x 385.37 um,
pins on one long edge). It is built from the same RTL as the 512-bin build.
The top's parameter ``BIN_BITS`` gives the bin width (9 or 10), and the define
``TOF_HIST_1K`` in the derivative's design description sets it to 10. The
bench, the bank model and the reference model take the same define or
parameter, and the bank wrapper picks the macro from ``BIN_BITS``. From
release 6.0 one layout of the derivative is signed off at 125 MHz (8.00 ns)
and at 115 MHz (8.70 ns), and The 125 MHz grade of the 1,024-bin build gives
what the faster grade changes. The derivative has no 140 MHz grade, because
the 1024x16's read arc at the slow corner (7.21 to 7.51 ns) leaves no room
for the update loop's one-cycle read at 7.14 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - 512-bin build
     - 1,024-bin build
   * - Bin index
     - 9 bits
     - 10 bits
   * - Window span
     - 512 << ``BINEXP`` quarter taps, 25 bits
     - 1,024 << ``BINEXP`` quarter taps, 26 bits
   * - Front-end distance (bin taken from bit ``BINEXP``)
     - 24 bits
     - 25 bits
   * - Clearing sweep after reset
     - bins 0 to 511, 512 cycles
     - bins 0 to 1,023, 1,024 cycles
   * - Readout reads per frame
     - 4,096
     - 8,192
   * - ``readout_cycles``
     - at most 4,160 (4,129 taken)
     - at most 8,256: 8 of drain, 8,192 reads and 56 of pipeline and FIFO
   * - Peak word ``bin``
     - bits 56:48
     - bin[8:0] in bits 56:48 and bin[9] in bit 47
   * - Bank
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - ``RM_IHPSG13_2P_1024x16_c2_bm_bist``
   * - Core clock
     - 7.14 ns and 8.70 ns
     - 8.00 ns and 8.70 ns

Bit 47 of the peak word is 0 in the 512-bin build, so that build's words are
unchanged. ``SEPARATION`` keeps its range of 1 to 31 bins, and calibration
frames, tables, the filter, the pileup arithmetic, the registers, the channel
mask, the resets and the spare cells behave as in the 512-bin build. Every
other rule of this document holds with 1,024 in place of 512 bins.

The window span is sized from ``BIN_BITS`` because ``1,024 << 15`` = 2^25 does
not fit the 25 bits that hold ``512 << 15``. With those 25 bits the span
would wrap to 0 at ``BINEXP`` 15, the first late timestamp would equal
``WINDOW`` and every event would be late. The first late timestamp is
``WINDOW`` + 1,024 << ``BINEXP``, held at 2^18 when it passes the 18-bit
timestamp range, so that no event is late at ``BINEXP`` 8 to 15 (bin d is at
most (2^18 - 1 - ``WINDOW``) >> ``BINEXP``). The distance from ``WINDOW``
carries ``BINEXP`` + 10 bits, 25 at ``BINEXP`` 15.

The pileup sum S counts the early stops and the raw counts of the bins before
bin b. Accepted events have no bound within a frame: 65,535 shots with a long
tail at full rate give more than 2^26 events on one channel. S still fits its
26 bits, because every raw count and ``EARLY[c]`` saturate at 65,535. For the
last bin S holds ``EARLY[c]`` and the counts of bins 0 to 1,022, at most
1,024 x 65,535 = 67,107,840, below 2^26 = 67,108,864. The 512-bin build's sum
reaches at most 512 x 65,535 in the same 26 bits.

Clock tree of the 1,024-bin build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps the plan of the 512-bin build: ``clk`` enters at the middle of
the north edge, one trunk runs down the channel between bank columns 1 and 2,
which lies under the pin at the die's middle, and enters the central band at
its middle, where the parent gates sit at the roots of their branches. The
trunk and branch nets are routed on Metal4 and Metal5 at double width and
spacing, and the tree takes the cells and the two gate levels of the 512-bin
build.

The trunk is longer, because the upper bank row is 385.37 um tall. From the
pin to the middle of the central band it runs about 735 um, against about
600 um in the 512-bin build, and the farthest sink, a front end in a south
corner, lies about 2,720 um of wire from the pin, against 2,300 um. Release 4.0
reached 2.257 ns at the slow corner. At 0.8 ps/um the 420 um more give an
expected 2.59 ns, 0.11 ns under the 2.7 ns cap. The trunk down the channel is
one straight run of about 560 um between the north band and the central band,
with no sink on it, so its repeaters can be the strongest buffers at their
longest spacing, and about 0.1 ns of that estimate can be taken back there.
The plan therefore expects 2.45 to 2.6 ns at the slow corner, with the aim of
2.5 ns or less, and about 1.5 and 1.0 ns at the typical and fast corners.

Outline and floorplan of the 1,024-bin build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline follows from
its synthesized netlist by the 512-bin build's rule: 53% starting utilization
within 1.5 points, counted as the standard cells with their scan flops and the
spares, and the banks, over the core, at about 1.6:1. Synthesis at 8.70 ns
gives 33,716 cells, 32,235 of them logic cells (buffers and ties aside),
against 33,804 and 32,534 for the 512-bin build at 7.14 ns. The floorplan
check measured the cells at the start of placement on the placed design.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Banks, 8 x 402.61 x 385.37 um
     - 1,241,231 um2
   * - Standard cells with scan flops and spares, at the start of placement
     - 727,100 um2
   * - Core at 53%, 1.6:1
     - 2443.20 x 1527.12 um (5,090 sites by 404 rows), 3,731,062 um2
   * - Starting utilization
     - 52.76%
   * - Die, with 9.60 and 11.34 um margins
     - 2462.40 x 1549.80 um, 3,816,228 um2

The outline was derived on the RTL of commit 834b4fc. The delay line gating
of the peak search (Power of the 1,024-bin build) came after it, and the
derivative's RTL was frozen at commit 7f9d6a2, whose layout starts at 52.76%
as well. The divider's zero skip came after the first layout; the
derivative's RTL is frozen at commit cd79e0d, whose layout starts at 52.79%,
so the outline stands.

The floorplan script is that of the 512-bin build and takes the bank's size
from its LEF. The two bank rows leave 756.38 um for the three bands, which
take it in the proportion 240 to 300 to 150. With the 20 um halos the bands
are 244.60 um (south), 289.05 um (central) and 142.73 um (north) tall, and the
bank rows start at 275.94 and 990.36 um. The four bank columns leave five
channels of 166.2 to 166.7 um, almost twice the 88 um of the 512-bin build,
with 126 um free between the halos.

.. list-table::
   :header-rows: 1

   * - Band or channel, south to north
     - Holds
   * - south band
     - front ends with their calibration tables from bank column 1
       eastwards, the band under bank column 0 nearly empty but for a row
       of front-end cells at the event pins
   * - channels beside the lower bank row
     - the bin, valid and flags of the even channels on their way to the
       update units, with front-end logic in the channels between columns
       1 and 2 (and some frame control cells) and between columns 2 and 3
   * - central band
     - update units at their banks' pins, and from west to east the peak
       search, the filter and part of the divider, frame control and
       register file just east of the middle, and front-end logic under
       bank column 2. Under column 3 the band holds little besides the
       update units.
   * - channels beside the upper bank row
     - the result FIFO with the engine's other stages below it (between
       columns 0 and 1), the clock trunk with the divider (middle channel),
       and the divider with register port and register file cells at its
       foot (between columns 2 and 3)
   * - north band
     - result FIFO (west), the divider (east of the middle, from the
       middle channel to the west end of bank column 3), register port

The layout pictures of release 5.0 (run 21) and release 6.0
(``doc/layout_1k.png``, run 22) both show this arrangement. They differ in
the central band between the peak search and the middle, where the filter
lies west of the divider's cells in release 5.0 and east of them, reaching
the middle channel, in release 6.0.

The engine's stages are placed by the placer, not in data-flow order. The
engine needs about a third of the standard-cell area and the central band's
289 um cannot hold every stage, and placement regions that held stages
there cost 1.3 to 1.9 ns of setup at placement, because the divider's
registers held in the band left its logic behind. The front ends are not
held either, and release 6.1 removed the unused region step from the flow.
Holding all eight under their bank columns overflowed global routing out of
the south band (3,921 nets to cross its top edge against 2,003 tracks), and
holding those of channels 0 and 1 alone added 17% of wire (run 22). They are
drawn east by the nets that they share with one another and with the
register file and frame control in the middle of the die, so front end 0's
registers lie around x = 935 um while its event pins are under bank
column 0. The release 6.0 layout keeps this arrangement (run 22).
Every engine stage is registered one to the next, and at 8.70 ns the
release 5.0 layout kept its slack on these paths (run 21).

Spare cells of the 1,024-bin build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters follow the bands' rule of the 512-bin build, every standard cell
within 200 um of one. The central band's 289 um allow a pitch of
2 x (200^2 - 144.5^2)^0.5 = 277 um, so 2,443 um take 9 clusters, and the
north band's 143 um a pitch of 374 um, so 7. In the south band, with the
front ends' clusters at the middles of their event pins, a cell below a
channel between bank columns would lie about 220 um from them, so each of the
three inner channels gets one more in the south band below it. Bank rows of
385 um put the middle of a channel about 330 um from the nearest band
cluster, so each of the five channels gets one beside each bank row. That
makes 8 + 9 + 7 + 2 + 3 + 10 = 39 clusters and the register block
(``spare_00`` to ``spare_38``, ``spare_rf``), each behind its own gate. A
channel's cluster sits halfway along its bank row, 193 um from the row's end
at the central band (``SPARE_CHANNEL_OFFSETS``). Every cell in a channel or
beside the outer bank columns must lie within 200 um of a cluster, as in the
bands (``SPARE_CHANNEL_REACH``). The 512-bin build keeps 300 um there, since
its cells in the 88 um channels reach 298.6 um (release 4.0 layout, run 22).
On the release 6.0 layout the farthest cell lies 195.7 um from a cluster in
the bands and in the channels, and 175.4 um beside the outer bank columns
(run 22). In release 5.0 the
channel clusters sat 40 um from their rows' ends at the central band, among
the update units' clock leaves, and left channel cells up to 253.2 um from a
cluster under a limit of 300 um (run 21).

The spare gates' clock follows the 512-bin build's rule with these
differences, set in the level's file, because the channel and band-end
clusters lie far from any clock leaf with room for a load. Each spare gate
keeps the leaf that the tree builder gives it, and once the tree is built the
leaf's input moves to the tree net whose arrival brings the gate's flops
nearest their region (``SPARE_GATE_LEAVES``, ``flow/spare_leaves.tcl``). The
taps on the routed layout then move that leaf's input, not the gate's clock
pin, and only to a net that holds no other spare gate and has a load within
150 um, for at least 20 ps of estimated gain. The reach is short because a
leaf moved 230 um to a register-clock leaf came 0.23 ns earlier than
estimated. The taps aim at 50 ps, and are tried again from the routed timing
for up to four rounds. A late gate that no net in reach serves gets the
strength of ``sg13g2_buf_8`` on its net's driver.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Where
   * - ``spare_00`` to ``spare_07``
     - south band, at the middle of each channel's event pins
   * - ``spare_08`` to ``spare_16``
     - central band, evenly spaced
   * - ``spare_17`` to ``spare_23``
     - north band, evenly spaced; ``spare_22``, nearest the register port, clocks its flop from ``reg_clk``
   * - ``spare_24``, ``spare_25``
     - south band, west and east ends
   * - ``spare_26`` to ``spare_28``
     - south band, below the channels between bank columns
   * - ``spare_29`` to ``spare_38``
     - channels, halfway along the lower and the upper bank row, west to east

Bank timing of the 1,024-bin build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024x16 has the 512x16's setup and hold tables and the same pins, but a
longer read. Its Liberty gives ``A_CLK`` to ``A_DOUT`` as 7.21 to 7.51 ns at
the slow corner over its load and slew range (512x16: 6.36 to 6.67 ns), 4.31
to 4.52 ns at the typical corner and 2.65 to 2.78 ns at the fast corner. At a
read register beside the data pins (about 5 fF and a 0.19 ns clock slew) it is
7.28 ns at the slow corner, 7.64 ns with the 5% derate. With the register's
setup of about 0.33 ns, the 0.26 ns setup uncertainty and about 0.12 ns of
d_branch, the advance that a bank needs (Bank timing) is

.. list-table::
   :header-rows: 1

   * - Corner
     - t_cq, derated
     - Advance needed at 8.70 ns
   * - slow
     - 7.64 ns
     - -0.35 ns
   * - typical
     - 4.58 ns
     - about -3.6 ns
   * - fast
     - 2.82 ns
     - about -5.4 ns

At 8.70 ns the read therefore meets setup with ``A_CLK`` up to 0.35 ns behind
its read register at the slow corner, and over the Liberty's whole range it
keeps 0.24 to 0.56 ns before any advance. That margin is small, so the read
register stays within 50 um of the data pins and the bank clock keeps the
512-bin build's advance (Bank clocks). ``make insertion-delay`` derives the
need of each bank at each corner from its worst read path and checks the
advance, and the port B pins' setup, on the 1,024-bin layout as on the
512-bin one. The update loop from ``rd_data`` to ``B_DIN`` is that of the
512-bin build and keeps its period of 8.70 ns.

Power of the 1,024-bin build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is held to the power targets of the requirements at each
grade's clock, 125 and 115 MHz:
idle at most 15% and two channels at most 40% of full load, and at least 90%
of flops behind clock gates. Its workload is the 512-bin build's, 65,535 shots
at one a cycle and a tail of 600 cycles, with every channel at an event a
cycle for full load and channels 0 and 1 alone for two channels. ``SHOTS``
stops at 65,535, so acquisition can no longer be sixteen times the readout of
8,225 cycles, and each window holds the whole frame, 74,391 cycles.

The readout's power does not depend on the number of busy channels. Measured
by frame phase on the 512-bin layout (``make power-phases``) it is 24.8 mW at
full load and 19.6 mW with two channels, against 18.3 and 6.2 mW in
acquisition, most of it in the clock pins of the engine's flops. With the
readout twice as long, two channels come to an estimated 40.3% of full load.
In the 1,024-bin build the peak search's delay line of 30 outputs is therefore
clocked in groups of five, each only while ``SEPARATION`` reaches into it
(at ``SEPARATION`` 8, two groups). A group beyond the tap keeps stale outputs,
which are never read, and its first bin of a channel is cleared through the
groups before it. The 512-bin build keeps its line as in release 4.0.

On the first layout this left two channels at 40.8% of full load. By frame
phase the two-channel readout takes 16.6 mW, 8.4 mW of it in flop clock pins,
and the divider's 821 flops take 3.7 mW of those, clocked on every read
although six of the eight channels read only empty bins. The divider of the
1,024-bin build therefore clocks each stage's data registers only for a bin
whose count is not 0: the quotient of a count of 0 is 0 whatever the divisor.
A flag per stage travels with the bin's meta on the stage's clock, so the
valid, meta, clamp and saturation registers shift as before, and the output
stage writes a count of 0 for a flagged bin. The data registers of a stage
keep the values of the last bin with a count, which no later stage reads for a
flagged bin. The corrected counts, and with them every word, are those of the
512-bin divider, which keeps its clocks as in release 4.0; the change adds ten
flags and ten gates. On the release layout two channels take 38.9% of full
load (run 21).

The 125 MHz grade of the 1,024-bin build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 6.0 lays the derivative out anew for ``clk`` at 8.00 ns (125 MHz) and
signs the same layout off at 8.70 ns as well. Function, ports, pin positions,
banks, outline and RTL are those of release 5.0. The targets at 8.00 ns are
those of the requirements: 260 and 50 ps of uncertainty, 5% derates, scan
shift and ``reg_clk`` at 25 MHz, the port budgets in nanoseconds, insertion
delay at most 2.7 ns at every corner, and the power ratios with the workload
run at each grade's clock. The limits are
``signoff/tof_hist_1k_125.limits.toml``.

The update loop reads a bin in one cycle, so the 1024x16's read arc sets the
grade. At 8.00 ns a bank's clock must run ahead of its read registers by the
need at 8.70 ns plus the 0.70 ns taken from the period, -0.35 + 0.70 =
+0.35 ns at the slow corner; ``make insertion-delay`` derives +0.329 to
+0.373 ns per bank on the 6.0 layout. The post-tree step taps each bank for
0.30 ns of read slack on the placement's estimate (``BANK_READ_MARGIN``), and
the banks run 0.693 to 0.916 ns ahead at the slow corner (run 22). The advance
comes off port B, whose setup slack is at least 1.659 ns, and it gives the
port A and B inputs hold slack. It takes hold only at the read registers,
where ``A_DOUT`` comes at least 2.5 ns after the clock at the fast corner.

Before the tree the constraints give the banks 0.5 ns of latency ahead of
their clock (``BANK_ADVANCE_ESTIMATE``), the advance that the tree will give
them, so that the timing-driven placer does not spend its weight on the bank
reads. The latency is taken off once the tree is built.

.. list-table:: The 6.0 layout at both grades (run 22)
   :header-rows: 1

   * - Item
     - 125 MHz
     - 115 MHz
   * - Setup slack at the slow corner
     - +0.345 ns (bank 0's read)
     - +1.045 ns
   * - Hold slack at the fast corner, ``func`` / ``shift``
     - +0.098 / +0.076 ns
     - the same
   * - Insertion delay of ``clk``, slow / typical / fast
     - 2.141 / 1.319 / 0.851 ns
     - the same
   * - Full load, standard cells, typical corner
     - 21.127 mW
     - 19.430 mW
   * - Two channels against full load
     - 39.4% (8.320 mW)
     - 39.4% (7.654 mW)
   * - Idle against full load
     - 12.1% (2.546 mW)
     - 12.1% (2.344 mW)
   * - Flops behind clock gates
     - 99.3%
     - 99.3%

The workloads are those of the 1,024-bin build at each grade's clock: every
channel at an event a cycle for full load, channels 0 and 1 alone for two
channels, no frame for idle, each over 74,391 cycles. At 8.00 ns ``reg_clk``
is exactly five core periods, so every ``reg_clk`` edge meets ``clk`` at one
phase. The bench's functional and crossing runs therefore stay at its 8.70 ns
default in both sign-off configurations, and only the power runs take
8.00 ns. The scan chains are those of release 5.0: 1,071 flops in chain 0,
1,072 in chains 1 to 6 and 70 on ``reg_clk``.

Against release 5.0 the layout differs in the channel spare clusters, which
sit halfway along their bank rows, in each spare gate's kept leaf, in the bank
taps and in the pre-tree advance; the placement of the engine's stages is the
placer's, as in 5.0 (Outline and floorplan of the 1,024-bin build).
