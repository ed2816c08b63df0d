import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gen_cases import Xorshift32  # noqa: E402
from tof_hist_model import (  # noqa: E402
    BIN_COUNTS, BINS, CHANNELS, COUNT_MAX, SUM_BITS, Frame, MaskPath, Settings, bubble_filter, calibration_table,
    calibration_words, channel_peak_words, corrected_count, fine_position, peak_word, peaks_by_definition,
    peaks_streaming, pileup_correction, reciprocal, seed_table, therm_position, timestamp, word_bin,
)


def test_bubble_filter_edges():
    assert bubble_filter(0x80000000) == 0x80000000
    assert therm_position(0x80000000) == 31
    assert bubble_filter(0x40000000) == 0
    assert bubble_filter(0x00000001) == 0x00000001
    assert bubble_filter(0x00000002) == 0
    assert bubble_filter(0b110) == 0b110
    assert bubble_filter(0b1101) == 0b1111
    assert bubble_filter(0xC0000000) == 0xC0000000
    assert bubble_filter(0x60000000) == 0x60000000
    assert bubble_filter(0b1011) == 0b0111
    assert therm_position(0b1011) == 2
    assert therm_position(0x8000000F) == 31


def test_encoder_all_zero():
    assert fine_position(0) == 0
    assert therm_position(0) == 0
    assert therm_position(1) == 0


@pytest.mark.parametrize("bins", BIN_COUNTS)
def test_window_boundaries(bins):
    # window 1000 is coarse 7 with fine 104 (tap 26), bins are 4 quarter taps wide, so the
    # first late timestamp is 32 coarse counts up for every 1,024 bins
    frame = Frame(Settings(shots=100, window=1000, binexp=2, bins=bins))
    first_bin_therm = (1 << 27) - 1
    below_therm = (1 << 26) - 1
    late_coarse = 7 + bins // 32
    frame.event(0, below_therm, 7)
    frame.event(0, first_bin_therm, 7)
    frame.event(0, below_therm, late_coarse)
    frame.event(0, first_bin_therm, late_coarse)
    assert frame.early[0] == 1 and frame.late[0] == 1
    assert frame.histograms[0][0] == 1 and frame.histograms[0][bins - 1] == 1
    assert sum(frame.histograms[0]) == 2


@pytest.mark.parametrize("bins", BIN_COUNTS)
def test_late_start_by_binexp(bins):
    # with table 0 tap t has timestamp 4t, and the held late start must give the bins
    # that the distance from WINDOW gives at every width
    window = 5000
    for binexp in range(16):
        edge = (window + (bins << binexp)) // 4
        frame = Frame(Settings(window=window, binexp=binexp, bins=bins))
        taps = sorted({tap for tap in (window // 4, edge - 1, edge, edge + 1, 65535) if window // 4 <= tap < 65536})
        for tap in taps:
            frame.event(1, (2 << (tap & 31)) - 1, tap >> 5)
        late = sum(1 for tap in taps if (4 * tap - window) >> binexp >= bins)
        assert frame.late[1] == late and sum(frame.histograms[1]) == len(taps) - late
        assert late == 0 or binexp < (18 - (bins.bit_length() - 1))


def test_late_start_held_at_binexp_15():
    # 1,024 << 15 is 2^25, far past the timestamp: nothing is late, and the largest
    # timestamp, coarse 2047 with fine 127, lands in bin (2^18 - 1 - WINDOW) >> 15
    window = (1 << 17) + 5
    settings = Settings(window=window, binexp=15, bins=1024, calibration=calibration_table(1))
    assert settings.late_start() == 1 << 18
    frame = Frame(settings)
    for channel in range(CHANNELS):
        frame.event(channel, 0xFFFFFFFF, 2047)
    assert frame.late == [0] * CHANNELS
    target = ((1 << 18) - 1 - window) >> 15
    assert target == 3
    assert all(histogram[target] == 1 for histogram in frame.histograms)


def test_first_late_timestamp_at_binexp_0():
    # with table 1 every channel has fine 127 at position 31 and 0 at position 0, so
    # coarse k + 1 follows coarse k with fine 127 at a distance of one quarter tap
    window = 128 * 3
    frame = Frame(Settings(window=window, binexp=0, bins=1024, calibration=calibration_table(1)))
    frame.event(2, 0xFFFFFFFF, 10)
    frame.event(2, 1, 11)
    frame.event(2, 1, 3)
    assert frame.histograms[2][1023] == 1 and frame.histograms[2][0] == 1 and frame.late[2] == 1


def test_calibration_frame_uses_fine_position():
    frame = Frame(Settings(window=1 << 17), calib=True)
    frame.event(3, (1 << 6) - 1, 2047)
    assert frame.histograms[3][5] == 1 and frame.early[3] == 0 and frame.late[3] == 0


def test_seed_table_ends():
    table = seed_table()
    assert len(table) == 256 and table[0] == 65408 and table[-1] == 32800


def test_round_half_even():
    # D = 29127 gives m = 58254, i = 199, R0 = 36833 and R1 = 9 * 2^16, so with
    # h * N = 2^17 * odd the remainder below s = 34 is exactly one half
    assert reciprocal(58254) == 589824
    assert corrected_count(4, 32768, 29127) == 4
    assert corrected_count(12, 32768, 29127) == 14
    assert corrected_count(20, 32768, 29127) == 22


def test_saturation():
    frame = Frame(Settings(shots=65535))
    for _ in range(65537):
        frame.event(5, 0xFFFF, 0)
    assert frame.histograms[5][15 * 4] == 65535
    assert corrected_count(65535, 65535, 1) == 65535


def test_tie_between_before_and_after():
    outputs = [0] * 20
    outputs[2] = 5
    outputs[10] = 9
    outputs[15] = 5
    assert peaks_by_definition(outputs, 3) == (10, 2)
    assert peaks_streaming(outputs, 3) == (10, 2)
    outputs[15] = 6
    assert peaks_by_definition(outputs, 3) == (10, 15)
    assert peaks_streaming(outputs, 3) == (10, 15)


def test_no_positive_output():
    outputs = [0, -3, 0, -1]
    assert peaks_by_definition(outputs, 1) == (None, None)
    assert peaks_streaming(outputs, 1) == (None, None)


def test_peak_word_layout():
    assert peak_word(7, 1, 1, 0, 511, 0x1234) == 0xFDFF000000001234
    assert peak_word(7, 1, 1, 0, 1023, 0x1234) == 0xFDFF800000001234
    assert peak_word(3, 0, 0, 0, 512, 7) == 0x6800800000000007
    assert [word_bin(peak_word(1, 0, 0, 0, target, 1)) for target in (0, 511, 512, 1023)] == [0, 511, 512, 1023]
    assert peak_word(2, 0, 0, 0, None, 0) == 0x4000000000000000
    assert peak_word(7, 1, 1, 1, 511, 0x1234) == 0xFFFF000000001234
    assert peak_word(2, 0, 0, 1, None, 0) == 0x4200000000000000
    assert peak_word(0, 0, 0, 1, 3, -1) == 0x0A030000FFFFFFFF


def flags(words):
    return [word >> 57 & 1 for word in words]


def test_saturated_flag_at_exactly_65535():
    settings = Settings(shots=COUNT_MAX)
    histogram = [0] * BINS
    histogram[5] = COUNT_MAX
    words = channel_peak_words(1, histogram, 0, settings)
    assert flags(words) == [1, 1]
    assert words[0] >> 59 & 1 and words[0] >> 48 & 0x1FF == 5
    histogram[5] = COUNT_MAX - 1
    assert flags(channel_peak_words(1, histogram, 0, settings)) == [0, 0]


@pytest.mark.parametrize("bins", BIN_COUNTS)
def test_saturated_flag_on_the_last_bin(bins):
    settings = Settings(shots=COUNT_MAX, bins=bins)
    histogram = [0] * bins
    histogram[bins - 1] = COUNT_MAX
    histogram[100] = 1000
    words = channel_peak_words(6, histogram, 0, settings)
    assert flags(words) == [1, 1]
    assert [word_bin(word) for word in words] == [bins - 1, 100]


@pytest.mark.parametrize("bins", BIN_COUNTS)
def test_pileup_sum_of_a_saturated_channel(bins):
    # EARLY and every bin at 65,535: the last bin's S is bins x 65,535, below 2^26
    frame = Frame(Settings(shots=COUNT_MAX, bins=bins))
    frame.fill(4)
    frame.early[4] = COUNT_MAX
    last_sum = COUNT_MAX + sum(frame.histograms[4][:-1])
    assert last_sum == bins * COUNT_MAX < 1 << SUM_BITS
    counts, clamped = pileup_correction(frame.histograms[4], frame.early[4], COUNT_MAX)
    assert clamped and counts == [COUNT_MAX] * bins
    words = frame.result_words()[8:10]
    assert flags(words) == [1, 1] and all(word >> 58 & 1 for word in words)
    assert [word_bin(word) for word in words] == [0, 8] and all(word & 0xFFFFFFFF == COUNT_MAX for word in words)


def test_pileup_sum_bound_is_checked():
    with pytest.raises(AssertionError):
        pileup_correction([COUNT_MAX] * 1025, COUNT_MAX, COUNT_MAX)


def test_saturated_flag_past_65535():
    # position 3 is fine time 12, so coarse 1 makes timestamp and bin 140
    frame = Frame(Settings(shots=COUNT_MAX, window=0, binexp=0))
    for _ in range(COUNT_MAX + 300):
        frame.event(2, (1 << 4) - 1, 1)
    frame.event(3, (1 << 4) - 1, 1)
    assert frame.histograms[2][140] == COUNT_MAX and frame.histograms[3][140] == 1
    words = frame.result_words()
    assert flags(words) == [0, 0, 0, 0, 1, 1, 0, 0] + [0] * 8


def test_saturated_flag_without_a_peak():
    # no weight is positive, so no filter output is, and neither peak is found
    settings = Settings(shots=COUNT_MAX, weights=[0, -1, -2, 0])
    histogram = [0] * BINS
    histogram[40] = COUNT_MAX
    words = channel_peak_words(4, histogram, 0, settings)
    assert words == [peak_word(4, 0, 1, 1, None, 0), peak_word(4, 1, 1, 1, None, 0)]
    assert words[0] == 0x8600000000000000 and words[1] == 0x9600000000000000


def test_saturated_flag_reads_raw_counts():
    # the corrected count of the last bin clamps at 65,535 while no raw count reaches it
    settings = Settings(shots=COUNT_MAX)
    histogram = [0] * BINS
    histogram[0] = 60000
    histogram[BINS - 1] = 6000
    counts, clamped = pileup_correction(histogram, 0, settings.shots)
    assert counts[BINS - 1] == COUNT_MAX and not clamped
    assert flags(channel_peak_words(0, histogram, 0, settings)) == [0, 0]


def test_saturated_flag_per_channel():
    frame = Frame(Settings(shots=COUNT_MAX))
    frame.histograms[1][5] = COUNT_MAX
    frame.histograms[6][BINS - 1] = COUNT_MAX
    for channel in range(CHANNELS):
        frame.histograms[channel][200] = 100 + channel
    assert flags(frame.result_words()[0::2]) == [0, 1, 0, 0, 0, 0, 1, 0]
    assert flags(frame.result_words()[1::2]) == [0, 1, 0, 0, 0, 0, 1, 0]


def test_calibration_bit_57_is_count_bit_9():
    histogram = [0] * BINS
    histogram[3] = COUNT_MAX
    histogram[7] = 512
    histogram[11] = 1024
    histogram[15] = 1023
    histogram[18] = 0x3FF
    words = calibration_words(histogram)
    assert [word >> 57 & 1 for word in words] == [1, 1, 0, 1, 0, 0, 0, 0]
    assert words[0] == 0xFFFF << 48 and words[4] == 0x3FF << 32


def test_xorshift32():
    generator = Xorshift32(1)
    assert [generator.draw() for _ in range(3)] == [270369, 67634689, 2647435461]


def test_divider_faults():
    # D = 39943 has m * R0 = 1 mod 2^13, so E one too large reaches Eh
    assert reciprocal(39943) == 860214
    assert reciprocal(39943, error_offset=1) == 860217
    assert reciprocal(51211, [seed ^ 1 for seed in seed_table()]) == reciprocal(51211) + 2
    assert corrected_count(40089, 40123, 39943, error_offset=1) == corrected_count(40089, 40123, 39943) + 1


@pytest.mark.parametrize("bins", BIN_COUNTS)
def test_masked_channel_words_are_empty(bins):
    frame = Frame(Settings(shots=100, window=0, binexp=0, bins=bins), mask=0x08)
    for _ in range(50):
        frame.event(3, (1 << 4) - 1, 1)
        frame.event(4, (1 << 4) - 1, 1)
    assert frame.histograms[3] == [0] * bins and frame.dropped[3] == 50
    assert frame.histograms[4][140] == 50 and frame.dropped[4] == 0
    words = frame.result_words()
    assert words[6:8] == [peak_word(3, 0, 0, 0, None, 0), peak_word(3, 1, 0, 0, None, 0)]
    assert words[8] >> 59 & 1
    assert frame.status_words()[3] == 50 << 32 | 1 << 48 and frame.status_words()[4] == 0


def test_masked_channel_in_a_calibration_frame():
    frame = Frame(Settings(), calib=True, mask=0x81)
    for channel in range(CHANNELS):
        frame.event(channel, (1 << 6) - 1, 0)
    words = frame.result_words()
    assert words[0:8] == [0] * 8 and words[56:64] == [0] * 8
    assert words[9] == 1 << 16


# Channel 3 has an event on every edge, and the frame opens on edge 10. The write takes
# effect on the given edge and sets channel 3's mask bit; the result is the acceptance of
# the events sampled on edges 10 to 15.
def opening_acceptance(write_edge, path=None):
    path = path or MaskPath()
    opening_edge = 10
    accepted = []
    for cycle in range(20):
        opening = cycle == opening_edge
        window = cycle > opening_edge
        if cycle >= opening_edge and len(accepted) < 6:
            accepted.append(path.accepted(3, True, window, opening))
        path.edge(opening, 0x0801 if cycle + 1 == write_edge else None)
    return accepted


def test_mask_written_before_or_on_the_opening_edge():
    assert opening_acceptance(5) == [False] * 6
    assert opening_acceptance(9) == [False] * 6
    assert opening_acceptance(10) == [False] * 6


def test_mask_written_after_the_opening_edge():
    assert opening_acceptance(11) == [True] * 6
    assert opening_acceptance(13) == [True] * 6
    path = MaskPath()
    opening_acceptance(11, path)
    assert path.ctrl_mask == 0x08 and path.frame_copy == 0


def test_acceptance_from_the_copy_admits_the_opening_event():
    # after reset CTRL = 0x0801 with channel 3 on every edge: the copy still holds 0
    assert opening_acceptance(5, MaskPath(copy_for_acceptance=True)) == [True] + [False] * 5
