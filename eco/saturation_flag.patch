diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4b6be3c..054d7c9 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,8 +9,9 @@ from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 from tof_hist_model import (  # noqa: E402
-    BINS, CHANNELS, DIVIDER, FILTER_TAPS, SEED_TABLE, Divider, Frame, Settings, calibration_table, corrected_count,
-    find_peaks, matched_filter, peak_word, pileup_correction, reciprocal, therm_position,
+    BINS, CHANNELS, COUNT_MAX, DIVIDER, FILTER_TAPS, SEED_TABLE, Divider, Frame, Settings, any_bin_saturated,
+    calibration_table, corrected_count, find_peaks, matched_filter, peak_word, pileup_correction, reciprocal,
+    therm_position,
 )
 
 MAGIC = 0x5358484953540001
@@ -157,15 +158,23 @@ def frame_events(case, generator):
             yield cycle, channel, therm, time >> 5
 
 
+# the raw histograms of each case's frames, as the last run of the exact divider left them
+HISTOGRAMS = {}
+
+
 def run_frames(case, divider=DIVIDER):
     settings = case.settings()
     generator = Xorshift32(case.seed)
     frames = []
+    histograms = []
     for frame in range(case.frames):
         model = Frame(settings, calib=bool(case.calib(frame)))
         for _, channel, therm, coarse in frame_events(case, generator):
             model.event(channel, therm, coarse)
         frames.append((model.status_words(), model.result_words(divider)))
+        histograms.append(model.histograms)
+    if divider == DIVIDER:
+        HISTOGRAMS[case.name] = histograms
     return frames
 
 
@@ -235,13 +244,15 @@ def weight_splits(case):
     channel_words = []
     for channel in range(CHANNELS):
         counts, clamped = pileup_correction(frame.histograms[channel], frame.early[channel], settings.shots)
+        full = any_bin_saturated(frame.histograms[channel])
         old = matched_filter(counts, settings.weights)
         new = matched_filter(counts, weights)
         words = []
         for split in range(BINS + 1):
             outputs = old[:split] + new[split:]
             peaks = find_peaks(outputs, settings.separation)
-            words.append(tuple(peak_word(channel, index, int(clamped), peak, outputs[peak] if peak is not None else 0)
+            words.append(tuple(peak_word(channel, index, int(clamped), int(full), peak,
+                                         outputs[peak] if peak is not None else 0)
                                for index, peak in enumerate(peaks)))
         channel_words.append(words)
 
@@ -290,7 +301,7 @@ def case_lines(case, frames):
 # peak word fields
 
 def peak_fields(word):
-    return {"found": word >> 59 & 1, "clamped": word >> 58 & 1, "bin": word >> 48 & 0x1FF}
+    return {"found": word >> 59 & 1, "clamped": word >> 58 & 1, "saturated": word >> 57 & 1, "bin": word >> 48 & 0x1FF}
 
 
 def peak_pairs(frames):
@@ -396,6 +407,56 @@ def weights_shown(case, frames):
         expect(alternatives[0][2] != alternatives[-1][2], case, "the new weight changes no result word")
 
 
+# Every peak frame of the case has the flags given over channels 0 to 7 in both words, and its
+# bins of exactly 65,535 are those listed, every other bin being below.
+def saturation_pattern(flags, full_bins):
+    def intent(case, frames):
+        for frame, histograms in enumerate(HISTOGRAMS[case.name]):
+            full = sorted((channel, index) for channel, histogram in enumerate(histograms)
+                          for index, count in enumerate(histogram) if count == COUNT_MAX)
+            expect(full == sorted(full_bins), case, f"frame {frame}: bins at 65,535 are {full}")
+        for channel, first, second in peak_pairs(frames):
+            expect(first["saturated"] == second["saturated"] == flags[channel], case,
+                   f"channel {channel}: flags {first['saturated']} and {second['saturated']}, not {flags[channel]}")
+    return intent
+
+
+# A channel with an event on every cycle, all in one bin, drives it past 65,535 and finds its
+# peak; another saturated channel finds none.
+def saturated_without_peak(case, frames):
+    cycles = (case.shots - 1) * case.period + case.tail + 1
+    expect(cycles > COUNT_MAX and case.first.share == 1000 and case.first.width == 1, case,
+           "no channel can be driven past 65,535")
+    pairs = list(peak_pairs(frames))
+    full_rate = [channel for channel, rate in enumerate(case.rates) if rate == 1000]
+    expect(any(first["saturated"] and first["found"] for channel, first, _ in pairs if channel in full_rate), case,
+           "no channel found a peak after it was driven past 65,535")
+    expect(any(first["saturated"] and not first["found"] and not second["found"] for _, first, second in pairs), case,
+           "no saturated channel without peaks")
+    expect(any(not first["saturated"] and first["found"] for _, first, _ in pairs), case,
+           "no channel with a peak and without the flag")
+    expect(any(not first["saturated"] and not first["found"] for channel, first, _ in pairs if case.rates[channel]),
+           case, "no channel with events but neither peak nor flag")
+
+
+# No bin of any frame reaches 65,535, so no word carries the flag.
+def no_saturation(case, frames):
+    for frame, histograms in enumerate(HISTOGRAMS[case.name]):
+        expect(not any(count == COUNT_MAX for histogram in histograms for count in histogram), case,
+               f"frame {frame} has a bin at 65,535")
+    expect(not any(first["saturated"] or second["saturated"] for _, first, second in peak_pairs(frames)), case,
+           "a peak word carries the flag")
+
+
+# Bit 57 of calibration word w is count bit 9 of fine position 4w + 3: the case has such counts
+# with bit 9 set below 1,024, nonzero ones with bit 9 clear, and one count at 65,535.
+def calibration_bit_57(case, frames):
+    counts = [word >> 48 for _, results in frames if len(results) == 8 * CHANNELS for word in results]
+    expect(any(512 <= count < 1024 for count in counts), case, "no count of 512 to 1,023 at a position 4w + 3")
+    expect(any(count and not count >> 9 & 1 for count in counts), case, "no nonzero count with bit 9 clear")
+    expect(COUNT_MAX in counts, case, "no position at 65,535")
+
+
 # cases
 
 PULSE = [48, 96, 64, -24]
@@ -434,13 +495,13 @@ CASES = [
             intent=[adjacent_second_peak]),
     replace(SHORT, name="peaks_sep31", separation=31, seed=0xBB67AE85, weights=DECAY,
             first=Return(100, 1, 600), second=Return(131, 1, 300), background=Return(0, 600),
-            intent=[gap_equals_separation]),
+            intent=[gap_equals_separation, no_saturation]),
     replace(SHORT, name="peak_at_sep", separation=8, seed=0x3C6EF372, weights=TRAIL,
             first=Return(200, 1, 700), second=Return(192, 1, 250), background=Return(0, 600),
             intent=[gap_equals_separation]),
     replace(SHORT, name="no_second", separation=2, seed=0xA54FF53A, weights=NOTCH,
             rates=[300, 500, 700, 900, 1000, 100, 0, 0],
-            first=Return(150, 1, 1000), intent=[lone_peaks]),
+            first=Return(150, 1, 1000), intent=[lone_peaks, no_saturation]),
     replace(SHORT, name="clamp", shots=200, tail=1000, seed=0x510E527F,
             rates=[1000, 1000, 800, 600, 100, 50, 20, 0],
             first=Return(40, 2, 300), second=Return(300, 1, 300), background=Return(0, 450),
@@ -448,7 +509,7 @@ CASES = [
     replace(SHORT, name="stall", frames=2, shots=2000, seed=0x9B05688C, weights=LEADING, shift=64,
             rates=[600] * CHANNELS,
             first=Return(63, 1, 500), second=Return(23, 4, 200), background=Return(0, 1100),
-            intent=[last_bin_peak]),
+            intent=[last_bin_peak, no_saturation]),
     # Channel 0 stops early and channel 7 arrives late on every cycle, more often than 65,535
     # times, and the channels between them fall early, into the bins or late by their shift.
     replace(WORKLOAD, name="saturation", frames=1, shots=65535, tail=200, window=1200, binexp=0, seed=0x428A2F98,
@@ -468,6 +529,31 @@ CASES = [
 ]
 
 
+# Saturated bins. Every event of a channel falls in one bin: the first return is one tap wide and
+# takes every event, the shift of -136 taps wraps the channels' times around 65,536 taps, and
+# bins of 512 quarter taps put channels 0 to 7 in bins 6, 5, 3, 2, 1, 0, 511 and 510.
+SATURATING = Case(
+    name="saturated_pipeline", frames=2, shots=65535, tail=0, window=156, binexp=9, separation=8,
+    rates=[700, 1000, 500, 300, 900, 100, 1000, 800], first=Return(815, 1, 1000), second=NOTHING,
+    background=NOTHING, weights=PULSE, seed=0x5BE0CD19, shift=65400,
+    intent=[saturation_pattern([0, 1, 0, 0, 0, 0, 1, 0], [(1, 5), (6, 511)])],
+)
+
+CASES += [
+    # Channels 1 and 6 fill bins 5 and 511 with exactly 65,535 events, one on each cycle of
+    # SHOTS = 65,535 and no tail, and every other bin stays below.
+    SATURATING,
+    # 65,835 events at rate 1,000 drive channels 0, 2 and 6 past 65,535. The filter output of
+    # bin b is the corrected count of bin b - 3, so bins 510 and 511 give no positive output
+    # and channels 6 and 7 find no peak.
+    replace(SATURATING, name="saturated_bins", frames=1, tail=300, seed=0x1F83D9AB,
+            rates=[1000, 400, 1000, 200, 0, 700, 1000, 600], weights=[0, 0, 0, 1], intent=[saturated_without_peak]),
+    # Channel c has its events on fine position 4c + 3, channel 0 on every cycle of 65,535.
+    replace(SATURATING, name="calib_saturated", frames=1, calib_first=1, window=0, binexp=0, seed=0x6A09E667,
+            rates=[1000, 9, 12, 15, 20, 4, 30, 600], first=Return(3, 1, 1000), shift=4, intent=[calibration_bit_57]),
+]
+
+
 # The error fault moves R1 only for the two odd mantissas with m * R0 = 1 mod 2^13, so
 # D must equal one of them and SHOTS must exceed 32,768. Every channel of this case has a
 # few early stops and then one bin, whose D is SHOTS less the early stops. The search
diff --git a/model/test_model.py b/model/test_model.py
index ffedf94..2747ee4 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,8 +4,9 @@ from pathlib import Path
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 from gen_cases import Xorshift32  # noqa: E402
 from tof_hist_model import (  # noqa: E402
-    BINS, Frame, Settings, bubble_filter, corrected_count, fine_position, peak_word,
-    peaks_by_definition, peaks_streaming, reciprocal, seed_table, therm_position,
+    BINS, CHANNELS, COUNT_MAX, Frame, Settings, bubble_filter, calibration_words, channel_peak_words,
+    corrected_count, fine_position, peak_word, peaks_by_definition, peaks_streaming, pileup_correction, reciprocal,
+    seed_table, therm_position,
 )
 
 
@@ -91,8 +92,90 @@ def test_no_positive_output():
 
 
 def test_peak_word_layout():
-    assert peak_word(7, 1, 1, 511, 0x1234) == 0xFDFF000000001234
-    assert peak_word(2, 0, 0, None, 0) == 0x4000000000000000
+    assert peak_word(7, 1, 1, 0, 511, 0x1234) == 0xFDFF000000001234
+    assert peak_word(2, 0, 0, 0, None, 0) == 0x4000000000000000
+    assert peak_word(7, 1, 1, 1, 511, 0x1234) == 0xFFFF000000001234
+    assert peak_word(2, 0, 0, 1, None, 0) == 0x4200000000000000
+    assert peak_word(0, 0, 0, 1, 3, -1) == 0x0A030000FFFFFFFF
+
+
+def flags(words):
+    return [word >> 57 & 1 for word in words]
+
+
+def test_saturated_flag_at_exactly_65535():
+    settings = Settings(shots=COUNT_MAX)
+    histogram = [0] * BINS
+    histogram[5] = COUNT_MAX
+    words = channel_peak_words(1, histogram, 0, settings)
+    assert flags(words) == [1, 1]
+    assert words[0] >> 59 & 1 and words[0] >> 48 & 0x1FF == 5
+    histogram[5] = COUNT_MAX - 1
+    assert flags(channel_peak_words(1, histogram, 0, settings)) == [0, 0]
+
+
+def test_saturated_flag_on_the_last_bin():
+    settings = Settings(shots=COUNT_MAX)
+    histogram = [0] * BINS
+    histogram[BINS - 1] = COUNT_MAX
+    histogram[100] = 1000
+    words = channel_peak_words(6, histogram, 0, settings)
+    assert flags(words) == [1, 1]
+    assert [word >> 48 & 0x1FF for word in words] == [BINS - 1, 100]
+
+
+def test_saturated_flag_past_65535():
+    # position 3 is fine time 12, so coarse 1 makes timestamp and bin 140
+    frame = Frame(Settings(shots=COUNT_MAX, window=0, binexp=0))
+    for _ in range(COUNT_MAX + 300):
+        frame.event(2, (1 << 4) - 1, 1)
+    frame.event(3, (1 << 4) - 1, 1)
+    assert frame.histograms[2][140] == COUNT_MAX and frame.histograms[3][140] == 1
+    words = frame.result_words()
+    assert flags(words) == [0, 0, 0, 0, 1, 1, 0, 0] + [0] * 8
+
+
+def test_saturated_flag_without_a_peak():
+    # no weight is positive, so no filter output is, and neither peak is found
+    settings = Settings(shots=COUNT_MAX, weights=[0, -1, -2, 0])
+    histogram = [0] * BINS
+    histogram[40] = COUNT_MAX
+    words = channel_peak_words(4, histogram, 0, settings)
+    assert words == [peak_word(4, 0, 1, 1, None, 0), peak_word(4, 1, 1, 1, None, 0)]
+    assert words[0] == 0x8600000000000000 and words[1] == 0x9600000000000000
+
+
+def test_saturated_flag_reads_raw_counts():
+    # the corrected count of the last bin clamps at 65,535 while no raw count reaches it
+    settings = Settings(shots=COUNT_MAX)
+    histogram = [0] * BINS
+    histogram[0] = 60000
+    histogram[BINS - 1] = 6000
+    counts, clamped = pileup_correction(histogram, 0, settings.shots)
+    assert counts[BINS - 1] == COUNT_MAX and not clamped
+    assert flags(channel_peak_words(0, histogram, 0, settings)) == [0, 0]
+
+
+def test_saturated_flag_per_channel():
+    frame = Frame(Settings(shots=COUNT_MAX))
+    frame.histograms[1][5] = COUNT_MAX
+    frame.histograms[6][BINS - 1] = COUNT_MAX
+    for channel in range(CHANNELS):
+        frame.histograms[channel][200] = 100 + channel
+    assert flags(frame.result_words()[0::2]) == [0, 1, 0, 0, 0, 0, 1, 0]
+    assert flags(frame.result_words()[1::2]) == [0, 1, 0, 0, 0, 0, 1, 0]
+
+
+def test_calibration_bit_57_is_count_bit_9():
+    histogram = [0] * BINS
+    histogram[3] = COUNT_MAX
+    histogram[7] = 512
+    histogram[11] = 1024
+    histogram[15] = 1023
+    histogram[18] = 0x3FF
+    words = calibration_words(histogram)
+    assert [word >> 57 & 1 for word in words] == [1, 1, 0, 1, 0, 0, 0, 0]
+    assert words[0] == 0xFFFF << 48 and words[4] == 0x3FF << 32
 
 
 def test_xorshift32():
diff --git a/model/tof_hist_model.py b/model/tof_hist_model.py
index 782eb72..732cbc5 100644
--- a/model/tof_hist_model.py
+++ b/model/tof_hist_model.py
@@ -174,13 +174,19 @@ def find_peaks(outputs, separation):
 
 # result words
 
-def peak_word(channel, second, clamped, peak_bin, score):
-    word = channel << 61 | second << 60 | clamped << 58
+def peak_word(channel, second, clamped, saturated, peak_bin, score):
+    word = channel << 61 | second << 60 | clamped << 58 | saturated << 57
     if peak_bin is not None:
         word |= 1 << 59 | peak_bin << 48 | (score & 0xFFFFFFFF)
     return word
 
 
+# A bin saturates when it reaches 65,535, so a count of exactly 65,535 counts too. The raw
+# counts are compared, ahead of the pileup correction.
+def any_bin_saturated(histogram):
+    return any(count == COUNT_MAX for count in histogram)
+
+
 def calibration_words(histogram):
     return [sum(histogram[4 * word + slot] << (16 * slot) for slot in range(4))
             for word in range(CALIBRATION_BINS // 4)]
@@ -193,7 +199,7 @@ def channel_peak_words(channel, histogram, early, settings, divider=DIVIDER):
     words = []
     for index, peak in enumerate((first, second)):
         score = outputs[peak] if peak is not None else 0
-        words.append(peak_word(channel, index, int(clamped), peak, score))
+        words.append(peak_word(channel, index, int(clamped), int(any_bin_saturated(histogram)), peak, score))
     return words
 
 
diff --git a/rtl/matched_filter.v b/rtl/matched_filter.v
index 3d790a2..190a9e5 100644
--- a/rtl/matched_filter.v
+++ b/rtl/matched_filter.v
@@ -8,11 +8,13 @@ module matched_filter #(
   input  wire                     in_valid,
   input  wire [13:0]              in_meta,
   input  wire                     in_clamp,
+  input  wire                     in_saturated,
   input  wire [15:0]              in_count,
   input  wire [FILTER_TAPS*8-1:0] weights,
   output reg                      out_valid,
   output reg  [13:0]              out_meta,
   output reg                      out_clamp,
+  output reg                      out_saturated,
   output reg  [SUM_WIDTH-1:0]     out_sum
 );
 
@@ -75,6 +77,7 @@ module matched_filter #(
 
   reg [13:0]         pair_meta;
   reg                pair_clamp;
+  reg                pair_saturated;
   reg [25*PAIRS-1:0] pair_sum;
 
   always @(posedge pair_clk or negedge rst_n) begin
@@ -82,11 +85,13 @@ module matched_filter #(
       history <= {16*(FILTER_TAPS-1){1'b0}};
       pair_meta <= 14'd0;
       pair_clamp <= 1'b0;
+      pair_saturated <= 1'b0;
       pair_sum <= {25*PAIRS{1'b0}};
     end else begin
       history <= in_last ? {16*(FILTER_TAPS-1){1'b0}} : window[16*(FILTER_TAPS-1)-1:0];
       pair_meta <= in_meta;
       pair_clamp <= in_clamp;
+      pair_saturated <= in_saturated;
       pair_sum <= pair_next;
     end
   end
@@ -105,10 +110,12 @@ module matched_filter #(
     if (!rst_n) begin
       out_meta <= 14'd0;
       out_clamp <= 1'b0;
+      out_saturated <= 1'b0;
       out_sum <= {SUM_WIDTH{1'b0}};
     end else begin
       out_meta <= pair_meta;
       out_clamp <= pair_clamp;
+      out_saturated <= pair_saturated;
       out_sum <= total;
     end
   end
diff --git a/rtl/peak_engine.v b/rtl/peak_engine.v
index 1b6f7ae..3519f00 100644
--- a/rtl/peak_engine.v
+++ b/rtl/peak_engine.v
@@ -257,6 +257,7 @@ module peak_engine #(
   reg [25:0] running_sum;
   reg [25:0] accumulate_sum;
   reg [15:0] accumulate_count;
+  reg        accumulate_saturated;
 
   wire [15:0] early_selected = early_count[16*select_chan +: 16];
   wire [25:0] sum_base = select_meta[1] ? {10'd0, early_selected} : running_sum;
@@ -267,11 +268,15 @@ module peak_engine #(
       accumulate_sum <= 26'd0;
       accumulate_count <= 16'd0;
       accumulate_meta <= 14'd0;
+      accumulate_saturated <= 1'b0;
     end else begin
       running_sum <= sum_base + {10'd0, select_count};
       accumulate_sum <= sum_base;
       accumulate_count <= select_count;
       accumulate_meta <= select_meta;
+      // a raw count of 65,535 marks the channel saturated; the mark travels beside the
+      // clamp mark, so that it stays with its own channel's bins
+      accumulate_saturated <= &select_count;
     end
   end
 
@@ -279,6 +284,7 @@ module peak_engine #(
   wire        corrected_valid;
   wire [13:0] corrected_meta;
   wire        corrected_clamp;
+  wire        corrected_saturated;
   wire [15:0] corrected_count;
 
   pileup_divider u_divider (
@@ -289,16 +295,19 @@ module peak_engine #(
     .in_meta(accumulate_meta),
     .in_sum(accumulate_sum),
     .in_count(accumulate_count),
+    .in_saturated(accumulate_saturated),
     .shots(shots),
     .out_valid(corrected_valid),
     .out_meta(corrected_meta),
     .out_clamp(corrected_clamp),
+    .out_saturated(corrected_saturated),
     .out_count(corrected_count)
   );
 
   wire                 filtered_valid;
   wire [13:0]          filtered_meta;
   wire                 filtered_clamp;
+  wire                 filtered_saturated;
   wire [SUM_WIDTH-1:0] filtered_sum;
 
   matched_filter #(
@@ -311,17 +320,20 @@ module peak_engine #(
     .in_valid(corrected_valid),
     .in_meta(corrected_meta),
     .in_clamp(corrected_clamp),
+    .in_saturated(corrected_saturated),
     .in_count(corrected_count),
     .weights(weights),
     .out_valid(filtered_valid),
     .out_meta(filtered_meta),
     .out_clamp(filtered_clamp),
+    .out_saturated(filtered_saturated),
     .out_sum(filtered_sum)
   );
 
   wire                   peak_done;
   wire [2:0]             peak_chan;
   wire                   peak_clamped;
+  wire                   peak_saturated;
   wire                   first_found;
   wire [8:0]             first_bin;
   wire [SCORE_WIDTH-1:0] first_score;
@@ -338,11 +350,13 @@ module peak_engine #(
     .in_valid(filtered_valid),
     .in_meta(filtered_meta),
     .in_clamp(filtered_clamp),
+    .in_saturated(filtered_saturated),
     .in_sum(filtered_sum),
     .separation(separation),
     .done(peak_done),
     .done_chan(peak_chan),
     .clamped(peak_clamped),
+    .saturated(peak_saturated),
     .first_found(first_found),
     .first_bin(first_bin),
     .first_score(first_score),
@@ -433,9 +447,9 @@ module peak_engine #(
     end
   end
 
-  wire [63:0] first_word = {peak_chan, 1'b0, first_found, peak_clamped, 1'b0, first_bin, 16'd0,
+  wire [63:0] first_word = {peak_chan, 1'b0, first_found, peak_clamped, peak_saturated, first_bin, 16'd0,
                             {(32-SCORE_WIDTH){1'b0}}, first_score};
-  wire [63:0] second_word = {word[63:61], 1'b1, held_found, word[58], 1'b0, held_bin, 16'd0,
+  wire [63:0] second_word = {word[63:61], 1'b1, held_found, word[58], word[57], held_bin, 16'd0,
                              {(32-SCORE_WIDTH){1'b0}}, held_score};
   wire [63:0] calib_word = {select_count, calib_slots};
 
diff --git a/rtl/peak_search.v b/rtl/peak_search.v
index f580862..68f70ce 100644
--- a/rtl/peak_search.v
+++ b/rtl/peak_search.v
@@ -7,11 +7,13 @@ module peak_search #(
   input  wire                 in_valid,
   input  wire [13:0]          in_meta,
   input  wire                 in_clamp,
+  input  wire                 in_saturated,
   input  wire [SUM_WIDTH-1:0] in_sum,
   input  wire [4:0]           separation,
   output reg                  done,
   output reg  [2:0]           done_chan,
   output reg                  clamped,
+  output reg                  saturated,
   output wire                 first_found,
   output wire [8:0]           first_bin,
   output wire [SUM_WIDTH-2:0] first_score,
@@ -114,6 +116,7 @@ module peak_search #(
       line_positive <= {LINE{1'b0}};
       line_score <= {SCORE_WIDTH*LINE{1'b0}};
       clamped <= 1'b0;
+      saturated <= 1'b0;
       done_chan <= 3'd0;
     end else begin
       prefix_found <= prefix_next_found;
@@ -144,6 +147,7 @@ module peak_search #(
       line_score <= {line_score[SCORE_WIDTH*(LINE-1)-1:0], score};
 
       clamped <= in_clamp | (clamped & !in_first);
+      saturated <= in_saturated | (saturated & !in_first);
       done_chan <= in_chan;
     end
   end
diff --git a/rtl/pileup_divider.v b/rtl/pileup_divider.v
index e5cb242..0cb8156 100644
--- a/rtl/pileup_divider.v
+++ b/rtl/pileup_divider.v
@@ -6,10 +6,12 @@ module pileup_divider (
   input  wire [13:0] in_meta,
   input  wire [25:0] in_sum,
   input  wire [15:0] in_count,
+  input  wire        in_saturated,
   input  wire [15:0] shots,
   output reg         out_valid,
   output reg  [13:0] out_meta,
   output reg         out_clamp,
+  output reg         out_saturated,
   output reg  [15:0] out_count
 );
 
@@ -129,6 +131,7 @@ module pileup_divider (
 
   reg [13:0] scaled_meta;
   reg        scaled_clamp;
+  reg        scaled_saturated;
   reg [15:0] scaled_count;
   reg [15:0] scaled_mantissa;
   reg [3:0]  scaled_exponent;
@@ -137,12 +140,14 @@ module pileup_divider (
     if (!rst_n) begin
       scaled_meta <= 14'd0;
       scaled_clamp <= 1'b0;
+      scaled_saturated <= 1'b0;
       scaled_count <= 16'd0;
       scaled_mantissa <= 16'd0;
       scaled_exponent <= 4'd0;
     end else begin
       scaled_meta <= in_meta;
       scaled_clamp <= exhausted;
+      scaled_saturated <= in_saturated;
       scaled_count <= in_count;
       scaled_mantissa <= divisor_mantissa;
       scaled_exponent <= divisor_exponent;
@@ -159,6 +164,7 @@ module pileup_divider (
 
   reg [13:0] seed_meta;
   reg        seed_clamp;
+  reg        seed_saturated;
   reg [15:0] seed_count;
   reg [15:0] seed_mantissa;
   reg [3:0]  seed_exponent;
@@ -168,6 +174,7 @@ module pileup_divider (
     if (!rst_n) begin
       seed_meta <= 14'd0;
       seed_clamp <= 1'b0;
+      seed_saturated <= 1'b0;
       seed_count <= 16'd0;
       seed_mantissa <= 16'd0;
       seed_exponent <= 4'd0;
@@ -175,6 +182,7 @@ module pileup_divider (
     end else begin
       seed_meta <= scaled_meta;
       seed_clamp <= scaled_clamp;
+      seed_saturated <= scaled_saturated;
       seed_count <= scaled_count;
       seed_mantissa <= scaled_mantissa;
       seed_exponent <= scaled_exponent;
@@ -185,6 +193,7 @@ module pileup_divider (
   // newton step, m * R0
   reg [13:0] trial_meta;
   reg        trial_clamp;
+  reg        trial_saturated;
   reg [15:0] trial_count;
   reg [3:0]  trial_exponent;
   reg [15:0] trial_reciprocal;
@@ -194,6 +203,7 @@ module pileup_divider (
     if (!rst_n) begin
       trial_meta <= 14'd0;
       trial_clamp <= 1'b0;
+      trial_saturated <= 1'b0;
       trial_count <= 16'd0;
       trial_exponent <= 4'd0;
       trial_reciprocal <= 16'd0;
@@ -201,6 +211,7 @@ module pileup_divider (
     end else begin
       trial_meta <= seed_meta;
       trial_clamp <= seed_clamp;
+      trial_saturated <= seed_saturated;
       trial_count <= seed_count;
       trial_exponent <= seed_exponent;
       trial_reciprocal <= seed_reciprocal;
@@ -216,6 +227,7 @@ module pileup_divider (
 
   reg [13:0] error_meta;
   reg        error_clamp;
+  reg        error_saturated;
   reg [15:0] error_count;
   reg [3:0]  error_exponent;
   reg [15:0] error_reciprocal;
@@ -225,6 +237,7 @@ module pileup_divider (
     if (!rst_n) begin
       error_meta <= 14'd0;
       error_clamp <= 1'b0;
+      error_saturated <= 1'b0;
       error_count <= 16'd0;
       error_exponent <= 4'd0;
       error_reciprocal <= 16'd0;
@@ -232,6 +245,7 @@ module pileup_divider (
     end else begin
       error_meta <= trial_meta;
       error_clamp <= trial_clamp;
+      error_saturated <= trial_saturated;
       error_count <= trial_count;
       error_exponent <= trial_exponent;
       error_reciprocal <= trial_reciprocal;
@@ -247,6 +261,7 @@ module pileup_divider (
 
   reg [13:0] refined_meta;
   reg        refined_clamp;
+  reg        refined_saturated;
   reg [3:0]  refined_exponent;
   reg [20:0] refined_reciprocal;
   reg [31:0] refined_product;
@@ -255,12 +270,14 @@ module pileup_divider (
     if (!rst_n) begin
       refined_meta <= 14'd0;
       refined_clamp <= 1'b0;
+      refined_saturated <= 1'b0;
       refined_exponent <= 4'd0;
       refined_reciprocal <= 21'd0;
       refined_product <= 32'd0;
     end else begin
       refined_meta <= error_meta;
       refined_clamp <= error_clamp;
+      refined_saturated <= error_saturated;
       refined_exponent <= error_exponent;
       refined_reciprocal <= refined_next;
       refined_product <= error_count * shots;
@@ -270,6 +287,7 @@ module pileup_divider (
   // Q = P * R1 in two halves of P
   reg [13:0] partial_meta;
   reg        partial_clamp;
+  reg        partial_saturated;
   reg [3:0]  partial_exponent;
   reg [36:0] partial_low;
   reg [36:0] partial_high;
@@ -278,12 +296,14 @@ module pileup_divider (
     if (!rst_n) begin
       partial_meta <= 14'd0;
       partial_clamp <= 1'b0;
+      partial_saturated <= 1'b0;
       partial_exponent <= 4'd0;
       partial_low <= 37'd0;
       partial_high <= 37'd0;
     end else begin
       partial_meta <= refined_meta;
       partial_clamp <= refined_clamp;
+      partial_saturated <= refined_saturated;
       partial_exponent <= refined_exponent;
       partial_low <= refined_product[15:0] * refined_reciprocal;
       partial_high <= refined_product[31:16] * refined_reciprocal;
@@ -292,6 +312,7 @@ module pileup_divider (
 
   reg [13:0] quotient_meta;
   reg        quotient_clamp;
+  reg        quotient_saturated;
   reg [3:0]  quotient_exponent;
   reg [52:0] quotient_full;
 
@@ -299,11 +320,13 @@ module pileup_divider (
     if (!rst_n) begin
       quotient_meta <= 14'd0;
       quotient_clamp <= 1'b0;
+      quotient_saturated <= 1'b0;
       quotient_exponent <= 4'd0;
       quotient_full <= 53'd0;
     end else begin
       quotient_meta <= partial_meta;
       quotient_clamp <= partial_clamp;
+      quotient_saturated <= partial_saturated;
       quotient_exponent <= partial_exponent;
       quotient_full <= {16'd0, partial_low} + {partial_high, 16'd0};
     end
@@ -323,10 +346,12 @@ module pileup_divider (
     if (!rst_n) begin
       out_meta <= 14'd0;
       out_clamp <= 1'b0;
+      out_saturated <= 1'b0;
       out_count <= 16'd0;
     end else begin
       out_meta <= quotient_meta;
       out_clamp <= quotient_clamp;
+      out_saturated <= quotient_saturated;
       out_count <= saturate ? 16'hffff : rounded[15:0];
     end
   end
diff --git a/tb/tof_hist_tb.sv b/tb/tof_hist_tb.sv
index e48dcdc..b8d0e6b 100644
--- a/tb/tof_hist_tb.sv
+++ b/tb/tof_hist_tb.sv
@@ -50,6 +50,8 @@ module tof_hist_tb;
   localparam int READY_TOGGLE = 2;
   localparam int READY_RANDOM = 3;
   localparam int READY_BURSTS = 4;
+  localparam int READY_PAIRS = 5;
+  localparam int PAIR_GAP = 640;
 
   logic clk = 1'b0;
   logic reg_clk = 1'b0;
@@ -139,6 +141,7 @@ module tof_hist_tb;
   int ready_left = 0;
   bit ready_level = 1'b1;
   logic [31:0] ready_state = 32'h1357_9bdf;
+  int pair_taken = 0;
   bit held_valid = 1'b0;
   logic [63:0] held_data = '0;
   logic [63:0] collected [0:4095];
@@ -402,8 +405,9 @@ module tof_hist_tb;
     endtask
 
     function string describe_peak(input logic [63:0] word);
-      return $sformatf("ch %0d %s found %0d clamped %0d bin %0d score %0d",
-                       word[63:61], word[60] ? "peak2" : "peak1", word[59], word[58], word[56:48], $signed(word[31:0]));
+      return $sformatf("ch %0d %s found %0d clamped %0d saturated %0d bin %0d score %0d",
+                       word[63:61], word[60] ? "peak2" : "peak1", word[59], word[58], word[57], word[56:48],
+                       $signed(word[31:0]));
     endfunction
 
     task compare_word(input int index, input logic [63:0] expected, input bit calibration, input string label);
@@ -636,13 +640,14 @@ module tof_hist_tb;
     endtask
 
     function logic [63:0] peak_word(input int channel, input bit second, input bit found, input bit clamped,
-                                              input int bin, input int score);
+                                              input bit saturated, input int bin, input int score);
       logic [63:0] word;
       word = '0;
       word[63:61] = 3'(channel);
       word[60] = second;
       word[59] = found;
       word[58] = clamped;
+      word[57] = saturated;
       if (found) begin
         word[56:48] = 9'(bin);
         word[31:0] = 32'(score);
@@ -658,6 +663,7 @@ module tof_hist_tb;
       int first;
       int second;
       bit clamped;
+      bit saturated;
       collect_words(16, 20000, label);
       for (int c = 0; c < 8; c++) begin
         stops = early_count[c] + binned_total[c];
@@ -665,6 +671,7 @@ module tof_hist_tb;
         for (int b = 0; b < 512; b++)
           if (bin_count[c][b] > largest) largest = bin_count[c][b];
         clamped = early_count[c] >= frame_shots;
+        saturated = largest >= 65535;
         if (!clamped && binned_total[c] > 0 && largest * stops * 5 >= 2 * (frame_shots - stops))
           fail($sformatf("%s: channel %0d is not sparse enough to predict", label, c));
         first = -1;
@@ -676,8 +683,10 @@ module tof_hist_tb;
             if (bin_count[c][b] > 0 && (b - first >= frame_separation || first - b >= frame_separation) &&
                 (second < 0 || bin_count[c][b] > bin_count[c][second]))
               second = b;
-        compare_word(2 * c, peak_word(c, 1'b0, first >= 0, clamped, first, first >= 0 ? bin_count[c][first] : 0), 1'b0, label);
-        compare_word(2 * c + 1, peak_word(c, 1'b1, second >= 0, clamped, second, second >= 0 ? bin_count[c][second] : 0), 1'b0, label);
+        compare_word(2 * c, peak_word(c, 1'b0, first >= 0, clamped, saturated, first,
+                                      first >= 0 ? bin_count[c][first] : 0), 1'b0, label);
+        compare_word(2 * c + 1, peak_word(c, 1'b1, second >= 0, clamped, saturated, second,
+                                          second >= 0 ? bin_count[c][second] : 0), 1'b0, label);
       end
     endtask
 
@@ -821,10 +830,12 @@ module tof_hist_tb;
     endfunction
 
     task load_case(input string name);
+      string folder;
       string path;
       int offset;
       case_name = name;
-      path = {"tests/cases/", name, ".hex"};
+      if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/";
+      path = {folder, name, ".hex"};
       for (int i = 0; i < CASE_SIZE; i++) case_words[i] = CASE_FILL;
       $readmemh(path, case_words);
       if (case_words[0] !== CASE_MAGIC) begin
@@ -1223,11 +1234,62 @@ module tof_hist_tb;
       watchdog_cycles = cycle + case_frames * (case_last_cycle() + 3 * READOUT_LIMIT) + 100000;
       drive_case(1'b0);
       check_case_words(3 * READOUT_LIMIT);
+
+      // bit 57 of calibration word w is bit 9 of the count of fine position 4w + 3, whether
+      // set below 1,024, clear, or set by a count of 65,535
+      load_case("calib_saturated");
+      require(case_frames == 1 && case_frame_calib(0), "calib_saturated: not one calibration frame");
+      require(calib_counts_at_3(16'd65535, 16'd65535) && calib_counts_at_3(16'd512, 16'd1023) && calib_counts_at_3(16'd1024, 16'd1535),
+              "calib_saturated: no count of 65,535, of 512 to 1,023 or of 1,024 to 1,535 at a position 4w + 3");
+      apply_case_settings();
+      watchdog_cycles = cycle + case_last_cycle() + 3 * READOUT_LIMIT + 100000;
+      drive_case(1'b0);
+      check_case_words(3 * READOUT_LIMIT);
+    endtask
+
+    // a count from low to high at some fine position 4w + 3 of the loaded case's first frame
+    function bit calib_counts_at_3(input logic [15:0] low, input logic [15:0] high);
+      for (int i = 0; i < 64; i++)
+        if (case_words[case_frame_offset[0] + 8 + i][63:48] >= low && case_words[case_frame_offset[0] + 8 + i][63:48] <= high)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // bit 57 of both words of each channel of every frame of the loaded case
+    function bit case_flags_are(input logic [7:0] flags);
+      for (int f = 0; f < case_frames; f++)
+        for (int c = 0; c < 8; c++)
+          if (case_words[case_frame_offset[f] + 8 + 2 * c][57] !== flags[c] ||
+              case_words[case_frame_offset[f] + 8 + 2 * c + 1][57] !== flags[c])
+            return 1'b0;
+      return 1'b1;
+    endfunction
+
+    // Channels 1 and 6 hold exactly 65,535 in bins 5 and 511. Frame 0 is scanned back to back
+    // while res_ready stays low, and its 16 words fill the FIFO. Frame 1's readout then finds
+    // the FIFO full, and res_ready takes two words every PAIR_GAP cycles, so each channel of
+    // frame 1 starts only after the one before it has left the pipeline.
+    task saturated_pipeline();
+      load_case("saturated_pipeline");
+      require(case_frames == 2 && !case_frame_calib(0) && !case_frame_calib(1), "saturated_pipeline: not two peak frames");
+      require(case_flags_are(8'b0100_0010), "saturated_pipeline: the case's flags are not 0, 1, 0, 0, 0, 0, 1, 0");
+      apply_case_settings();
+      watchdog_cycles = cycle + 2 * (case_last_cycle() + READOUT_LIMIT) + 40 * PAIR_GAP + 100000;
+      ready_mode = READY_LOW;
+      drive_case(1'b1);
+      read_state_expect(STATE_READOUT, "saturated_pipeline: frame 1's readout held by a full FIFO");
+      require(res_valid === 1'b1 && got_word.size() == 0, "saturated_pipeline: frame 0's words are not held in the FIFO");
+      pair_taken = 0;
+      ready_left = 0;
+      ready_mode = READY_PAIRS;
+      check_case_words(40 * PAIR_GAP);
+      ready_mode = READY_HIGH;
     endtask
 
     task test_stall();
       bit corner;
       wait_state(STATE_IDLE, 20000.0, "clear after reset");
+      saturated_pipeline();
       load_case("stall");
       require(case_frames >= 2, "stall: fewer than two frames");
       corner = 1'b0;
@@ -1273,6 +1335,15 @@ module tof_hist_tb;
           end
     endtask
 
+    // a channel of the loaded case whose words carry the flag, with its peak found or not
+    function bit case_has_flagged(input bit found);
+      for (int f = 0; f < case_frames; f++)
+        for (int c = 0; c < 8; c++)
+          if (case_words[case_frame_offset[f] + 8 + 2 * c][57] && case_words[case_frame_offset[f] + 8 + 2 * c][59] == found)
+            return 1'b1;
+      return 1'b0;
+    endfunction
+
     task test_peaks();
       int found_first;
       int found_second;
@@ -1282,7 +1353,12 @@ module tof_hist_tb;
       ready_mode = READY_RANDOM;
       watchdog_cycles = cycle + 2000000;
 
+      // bins driven past 65,535, with and without a peak, then frames with no bin saturated
+      run_peak_case("saturated_bins", found_first, found_second, clamped, at_separation);
+      require(case_has_flagged(1'b1) && case_has_flagged(1'b0), "saturated_bins: no flagged channel with and without a peak");
+
       run_peak_case("peaks_sep31", found_first, found_second, clamped, at_separation);
+      require(case_flags_are(8'h00), "peaks_sep31: a channel carries the flag");
       require(case_separation == 31, "peaks_sep31: SEPARATION is not 31");
       require(found_second > 0, "peaks_sep31: no second peak found");
 
@@ -2174,6 +2250,41 @@ module tof_hist_tb;
       check_counters(label);
     endtask
 
+    task saturated_readout_reset();
+      int start;
+      int received;
+      ready_mode = READY_HIGH;
+      load_case("saturated_bins");
+      require(case_words[case_frame_offset[0] + 8][57] && !case_words[case_frame_offset[0] + 10][57] &&
+              case_words[case_frame_offset[0] + 12][57], "saturated_bins: channels 0 to 2 are not flagged 1, 0, 1");
+      apply_case_settings();
+      watchdog_cycles = cycle + case_last_cycle() + 400000;
+      drive_case(1'b0);
+      start = cycle;
+      while (got_word.size() < 4 && cycle - start < 2 * READOUT_LIMIT) tick();
+      ticks(200);
+      core_reset_in_traffic();
+      received = got_word.size();
+      require(received >= 4 && received < 6, $sformatf("saturated_bins: %0d words before rst_n, expected 4 or 5", received));
+      collect_words(received, 10, "saturated_bins before rst_n");
+      for (int w = 0; w < received; w++)
+        compare_word(w, case_words[case_frame_offset[0] + 8 + w], 1'b0, "saturated_bins before rst_n");
+      reg_expect(ADDR_STATUS, STATE_CLEAR, "rst_n in the readout of a saturated frame");
+      wait_state(STATE_IDLE, 20000.0, "clear after rst_n in the readout of a saturated frame");
+      expect_reset_values("rst_n in the readout of a saturated frame", STATE_IDLE);
+
+      load_case("no_second");
+      require(case_flags_are(8'h00) && case_words[case_frame_offset[0] + 8][59] && case_words[case_frame_offset[0] + 12][59],
+              "no_second: a flag, or no peak on channels 0 and 2");
+      apply_case_settings();
+      drive_case(1'b0);
+      check_case_words(2 * READOUT_LIMIT);
+      write_unit_weights();
+      write_cal_table(0);
+      write_settings(1, 64, 0, 0, 8);
+      watchdog_cycles = cycle + 400000;
+    endtask
+
     function int reset_latency();
       return last_ack_edge - reg_raise_edge;
     endfunction
@@ -2228,6 +2339,11 @@ module tof_hist_tb;
       expect_reset_values("rst_n during readout", STATE_IDLE);
       check_block_works("after rst_n during readout", 1'b0);
 
+      // rst_n in the readout of a frame with saturated channels 0, 2 and 6: the words of
+      // channels 0 and 1 have left and channel 2's saturated bin has passed, then a frame with no
+      // bin saturated
+      saturated_readout_reset();
+
       // access right after rst_n, a start during the clear
       ready_mode = READY_HIGH;
       fork
@@ -2651,6 +2767,10 @@ module tof_hist_tb;
         ready_left--;
         next_ready = ready_level;
       end
+      READY_PAIRS: begin
+        next_ready = ready_left == 0;
+        if (ready_left > 0) ready_left--;
+      end
       default: next_ready = 1'b1;
     endcase
     if (monitoring) begin
@@ -2670,6 +2790,13 @@ module tof_hist_tb;
         if (res_valid === 1'b1 && next_ready) begin
           got_word.push_back(res_data);
           got_edge.push_back(cycle + 1);
+          if (ready_mode == READY_PAIRS) begin
+            pair_taken++;
+            if (pair_taken == 2) begin
+              pair_taken = 0;
+              ready_left = PAIR_GAP;
+            end
+          end
         end
         held_valid = (res_valid === 1'b1) && !next_ready;
         held_data = res_data;
diff --git a/tests/cases/calib_saturated.hex b/tests/cases/calib_saturated.hex
new file mode 100644
index 0000000..c9d29cb
--- /dev/null
+++ b/tests/cases/calib_saturated.hex
@@ -0,0 +1,105 @@
+// generated by model/gen_cases.py, do not edit
+5358484953540001
+0000000000000001
+000000000000ffff
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000008
+0000000000000001
+000000006a09e667
+0000000000000001
+000f000c000903e8
+0258001e00040014
+000003e800010003
+0000000000010000
+0000000000010000
+0000000000000004
+0000000000000030
+0000000000000060
+0000000000000040
+00000000000000e8
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000040
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+ffff000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0263000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0339000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+03ab000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+04f6000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0108000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+079b000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+99b8000000000000
diff --git a/tests/cases/saturated_bins.hex b/tests/cases/saturated_bins.hex
new file mode 100644
index 0000000..b0ae5db
--- /dev/null
+++ b/tests/cases/saturated_bins.hex
@@ -0,0 +1,57 @@
+// generated by model/gen_cases.py, do not edit
+5358484953540001
+0000000000000001
+000000000000ffff
+000000000000012c
+000000000000009c
+0000000000000009
+0000000000000008
+0000000000000000
+000000001f83d9ab
+0000000000000001
+00c803e8019003e8
+025803e802bc0000
+000003e80001032f
+0000000000010000
+0000000000010000
+000000000000ff78
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000001
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000010
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0e0900000000ffff
+1600000000000000
+280800000000667a
+3000000000000000
+4e0600000000ffff
+5600000000000000
+6805000000003437
+7000000000000000
+8000000000000000
+9000000000000000
+a80300000000b39c
+b000000000000000
+c200000000000000
+d200000000000000
+e000000000000000
+f000000000000000
diff --git a/tests/cases/saturated_pipeline.hex b/tests/cases/saturated_pipeline.hex
new file mode 100644
index 0000000..abe916b
--- /dev/null
+++ b/tests/cases/saturated_pipeline.hex
@@ -0,0 +1,81 @@
+// generated by model/gen_cases.py, do not edit
+5358484953540001
+0000000000000002
+000000000000ffff
+0000000000000000
+000000000000009c
+0000000000000009
+0000000000000008
+0000000000000000
+000000005be0cd19
+0000000000000001
+012c01f403e802bc
+032003e800640384
+000003e80001032f
+0000000000010000
+0000000000010000
+000000000000ff78
+0000000000000030
+0000000000000060
+0000000000000040
+00000000000000e8
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000010
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+08070000004310a0
+1000000000000000
+2e060000005fffa0
+3600000000000000
+48040000003031e0
+5000000000000000
+68030000001ce780
+7000000000000000
+8802000000565fe0
+9000000000000000
+a801000000099540
+b000000000000000
+cbff0000002fffd0
+d200000000000000
+e9ff0000004ccc20
+f000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+080700000042e100
+1000000000000000
+2e060000005fffa0
+3600000000000000
+4804000000303720
+5000000000000000
+68030000001c80c0
+7000000000000000
+8802000000565860
+9000000000000000
+a8010000000989a0
+b000000000000000
+cbff0000002fffd0
+d200000000000000
+e9ff0000004d08e0
+f000000000000000
