from dataclasses import dataclass, field
from functools import lru_cache

CHANNELS = 8
BINS = 512
BIN_COUNTS = (512, 1024)
TAPS = 32
TIMESTAMP_BITS = 18
SUM_BITS = 26
FILTER_TAPS = 4
COUNT_MAX = 0xFFFF
SEED_BITS = 8
MAX_SEPARATION = 31
CALIBRATION_BINS = 32


# front end

def bubble_filter(therm):
    filtered = therm & 0x80000001
    for index in range(1, TAPS - 1):
        ones = (therm >> (index - 1) & 1) + (therm >> index & 1) + (therm >> (index + 1) & 1)
        if ones >= 2:
            filtered |= 1 << index
    return filtered


def fine_position(code):
    return code.bit_length() - 1 if code else 0


@lru_cache(maxsize=None)
def therm_position(therm):
    return fine_position(bubble_filter(therm))


def calibration_table(kind):
    if kind == 0:
        return [[4 * tap for tap in range(TAPS)] for channel in range(CHANNELS)]
    if kind == 1:
        return [[min(127, 4 * tap + tap * tap * (channel + 1) // 64) for tap in range(TAPS)]
                for channel in range(CHANNELS)]
    raise ValueError(f"unknown calibration table kind {kind}")


def timestamp(coarse, fine):
    assert 0 <= coarse < 1 << 11 and 0 <= fine < 1 << 7
    return coarse << 7 | fine


def saturating_increment(count):
    return min(count + 1, COUNT_MAX)


# pileup correction

def seed_table(bits=SEED_BITS):
    return [((1 << (bits + 18)) // ((1 << (bits + 1)) + 1 + 2 * index) + 1) // 2
            for index in range(1 << bits)]


SEED_TABLE = seed_table()


# The generator also runs the divider with faults in it, to find cases that show them.
@dataclass(frozen=True)
class Divider:
    seeds: tuple = tuple(SEED_TABLE)
    error_offset: int = 0


DIVIDER = Divider()


def reciprocal(mantissa, table=SEED_TABLE, error_offset=0):
    assert 1 << 15 <= mantissa < 1 << 16
    bits = len(table).bit_length() - 1
    seed = table[(mantissa >> (15 - bits)) & (len(table) - 1)]
    product = mantissa * seed
    assert product < 1 << 32
    error = ((1 << 32) - product + error_offset) & 0xFFFFFFFF
    refined = (seed * (error >> 13)) >> 14
    assert refined < 1 << 21
    return refined


def corrected_count(raw, shots, remaining, table=SEED_TABLE, error_offset=0):
    assert 0 <= raw <= COUNT_MAX and 1 <= shots <= COUNT_MAX and 1 <= remaining <= COUNT_MAX
    exponent = remaining.bit_length() - 1
    mantissa = remaining << (15 - exponent)
    product = raw * shots * reciprocal(mantissa, table, error_offset)
    assert product < 1 << 53

    shift = 20 + exponent
    quotient = product >> shift
    remainder = product & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return min(quotient, COUNT_MAX)


# The generator also runs the sum S with fewer bits, to find cases that show its top bit.
def pileup_correction(histogram, early, shots, divider=DIVIDER, sum_bits=SUM_BITS):
    stopped = early
    counts = []
    clamped = False
    for raw in histogram:
        assert stopped < 1 << SUM_BITS
        remaining = shots - stopped % (1 << sum_bits)
        if remaining < 1:
            remaining = 1
            clamped = True
        counts.append(corrected_count(raw, shots, remaining, divider.seeds, divider.error_offset))
        stopped += raw
    return counts, clamped


# matched filter

def matched_filter(counts, weights):
    limit = 1 << (23 + (len(weights) - 1).bit_length())
    outputs = []
    for index in range(len(counts)):
        total = sum(weight * counts[index - lag]
                    for lag, weight in enumerate(weights) if index - lag >= 0)
        assert -limit <= total < limit
        outputs.append(total)
    return outputs


# peak search

def best_bin(outputs, candidates):
    best = None
    for index in candidates:
        if outputs[index] > 0 and (best is None or outputs[index] > outputs[best]):
            best = index
    return best


def peaks_by_definition(outputs, separation):
    first = best_bin(outputs, range(len(outputs)))
    if first is None:
        return None, None
    second = best_bin(outputs, [index for index in range(len(outputs))
                                if abs(index - first) >= separation])
    return first, second


def peaks_streaming(outputs, separation):
    assert 1 <= separation <= MAX_SEPARATION
    first = prefix = before = after = None
    for index, value in enumerate(outputs):
        delayed = index - separation
        if delayed >= 0 and outputs[delayed] > 0 and (prefix is None or outputs[delayed] > outputs[prefix]):
            prefix = delayed

        if value > 0 and (first is None or value > outputs[first]):
            first = index
            before = prefix
            after = None
        elif (first is not None and value > 0 and index >= first + separation
              and (after is None or value > outputs[after])):
            after = index

    if before is not None and (after is None or outputs[before] >= outputs[after]):
        return first, before
    return first, after


def find_peaks(outputs, separation):
    defined = peaks_by_definition(outputs, separation)
    streamed = peaks_streaming(outputs, separation)
    assert defined == streamed, f"peak search disagrees: {defined} by definition, {streamed} streaming"
    return defined


# result words

# bin[8:0] sits in bits 56:48 and bin[9] in bit 47, which stays 0 with 512 bins
def peak_word(channel, second, clamped, saturated, peak_bin, score):
    word = channel << 61 | second << 60 | clamped << 58 | saturated << 57
    if peak_bin is not None:
        assert 0 <= peak_bin < max(BIN_COUNTS)
        word |= 1 << 59 | (peak_bin & 0x1FF) << 48 | (peak_bin >> 9) << 47 | (score & 0xFFFFFFFF)
    return word


def word_bin(word):
    return (word >> 48 & 0x1FF) | (word >> 47 & 1) << 9


# A bin saturates when it reaches 65,535, so a count of exactly 65,535 counts too. The raw
# counts are compared, ahead of the pileup correction.
def any_bin_saturated(histogram):
    return any(count == COUNT_MAX for count in histogram)


def calibration_words(histogram):
    return [sum(histogram[4 * word + slot] << (16 * slot) for slot in range(4))
            for word in range(CALIBRATION_BINS // 4)]


def channel_peak_words(channel, histogram, early, settings, divider=DIVIDER):
    counts, clamped = pileup_correction(histogram, early, settings.shots, divider)
    outputs = matched_filter(counts, settings.weights)
    first, second = find_peaks(outputs, settings.separation)
    words = []
    for index, peak in enumerate((first, second)):
        score = outputs[peak] if peak is not None else 0
        words.append(peak_word(channel, index, int(clamped), int(any_bin_saturated(histogram)), peak, score))
    return words


# frame

@dataclass
class Settings:
    shots: int = 1
    tail: int = 64
    window: int = 0
    binexp: int = 0
    separation: int = 8
    weights: list = field(default_factory=lambda: [1] + [0] * (FILTER_TAPS - 1))
    calibration: list = field(default_factory=lambda: calibration_table(0))
    bins: int = BINS

    def __post_init__(self):
        assert self.bins in BIN_COUNTS
        assert 1 <= self.shots <= COUNT_MAX
        assert 0 <= self.tail <= COUNT_MAX
        assert 0 <= self.window < 1 << 18
        assert 0 <= self.binexp < 16
        assert 1 <= self.separation <= MAX_SEPARATION
        assert len(self.weights) == FILTER_TAPS
        assert all(-128 <= weight <= 127 for weight in self.weights)
        assert len(self.calibration) == CHANNELS
        assert all(len(row) == TAPS and all(0 <= entry < 128 for entry in row)
                   for row in self.calibration)

    # From BINEXP 9 with 512 bins, and from 8 with 1,024, the bins reach past the 18-bit
    # timestamp, so the first late timestamp is held at 2^18 and no event is late.
    def late_start(self):
        return min(self.window + (self.bins << self.binexp), 1 << TIMESTAMP_BITS)


# A masked channel's events are dropped, and its histogram stays empty.
class Frame:
    def __init__(self, settings, calib=False, mask=0):
        assert 0 <= mask < 1 << CHANNELS
        self.settings = settings
        self.calib = calib
        self.mask = mask
        self.histograms = [[0] * settings.bins for _ in range(CHANNELS)]
        self.early = [0] * CHANNELS
        self.late = [0] * CHANNELS
        self.dropped = [0] * CHANNELS

    def masked(self, channel):
        return self.mask >> channel & 1

    def event(self, channel, therm, coarse):
        if self.masked(channel):
            self.dropped[channel] = saturating_increment(self.dropped[channel])
            return
        position = therm_position(therm)
        if self.calib:
            target = position
        else:
            stamp = timestamp(coarse, self.settings.calibration[channel][position])
            if stamp < self.settings.window:
                self.early[channel] = saturating_increment(self.early[channel])
                return
            if stamp >= self.settings.late_start():
                self.late[channel] = saturating_increment(self.late[channel])
                return
            target = (stamp - self.settings.window) >> self.settings.binexp
        histogram = self.histograms[channel]
        histogram[target] = saturating_increment(histogram[target])

    # every bin of the channel set to one count, as the bench loads the bank before the frame
    def fill(self, channel, count=COUNT_MAX):
        self.histograms[channel] = [count] * self.settings.bins

    def status_words(self):
        return [self.early[channel] | self.late[channel] << 16 | self.dropped[channel] << 32
                | self.masked(channel) << 48 for channel in range(CHANNELS)]

    def result_words(self, divider=DIVIDER):
        words = []
        for channel in range(CHANNELS):
            if self.calib:
                words += calibration_words(self.histograms[channel])
            else:
                words += channel_peak_words(channel, self.histograms[channel],
                                            self.early[channel], self.settings, divider)
        return words


# channel mask, edge by edge

# CTRL bits 15:8 load on the access edge of every CTRL write. The frame copy loads the
# frame mask on every edge, and acceptance takes the frame mask, the copy's load
# multiplexer, so the event sampled on the opening edge already sees the new mask.
class MaskPath:
    def __init__(self, copy_for_acceptance=False):
        self.ctrl_mask = 0
        self.frame_copy = 0
        self.copy_for_acceptance = copy_for_acceptance

    def frame_mask(self, opening):
        return self.ctrl_mask if opening else self.frame_copy

    # the event sampled on the edge that starts this cycle
    def accepted(self, channel, valid, window, opening):
        mask = self.frame_copy if self.copy_for_acceptance else self.frame_mask(opening)
        return bool(valid and (window or opening) and not mask >> channel & 1)

    # the edge that ends this cycle, with the CTRL write that takes effect on it
    def edge(self, opening, ctrl_write=None):
        self.frame_copy = self.frame_mask(opening)
        if ctrl_write is not None:
            self.ctrl_mask = ctrl_write >> 8 & 0xFF
