from dataclasses import dataclass, field

import numpy as np

SNAPSHOT_SAMPLES = 4096
INTERVAL_SAMPLES = 1024
SEGMENT_SAMPLES = 64
SEGMENTS = 16
BINS = 16
ROWS = 512
PEAK_ENTRIES = 8
CELL_MAX = 65535
TIMESTAMP_MASK = 0xFFFFFFFF

ID_BASE = 0x0AC90002

# REGISTER ADDRESSES
ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_STATUS = 0x02
ADDR_ADC_CFG = 0x04
ADDR_NCO_FREQ = 0x05
ADDR_CODE_TAPS = 0x06
ADDR_CODE_FILL = 0x07
ADDR_CODE_LEN = 0x08
ADDR_CODE_BASE = 0x09
ADDR_SEARCH_CFG = 0x0A
ADDR_THRESHOLD = 0x0B
ADDR_VERIFY_THRESHOLD = 0x0C
ADDR_SEARCH_DROP = 0x11
ADDR_VERIFY_DROP = 0x13
ADDR_PEAK_COUNT = 0x14
ADDR_LOCK_PHASE = 0x20
ADDR_LOCK_INFO = 0x21

# STATUS EVENT BITS
STATUS_SEARCH_DONE = 1 << 0
STATUS_LOCK = 1 << 1
STATUS_NO_LOCK = 1 << 2
STATUS_DROP = 1 << 3
STATUS_EVENT_MASK = 0x1F

# NCO TABLE
NCO_COS_HALF = [7, 7, 6, 6, 5, 4, 3, 1, 0, -1, -3, -4, -5, -6, -6, -7]
NCO_SIN_HALF = [0, 1, 3, 4, 5, 6, 6, 7, 7, 7, 6, 6, 5, 4, 3, 1]
NCO_COS = np.array(NCO_COS_HALF + [-v for v in NCO_COS_HALF], dtype=np.int64)
NCO_SIN = np.array(NCO_SIN_HALF + [-v for v in NCO_SIN_HALF], dtype=np.int64)

# FFT TWIDDLES
TWIDDLE_COS = [1024, 946, 724, 392, 0, -392, -724, -946, -1024, -946]
TWIDDLE_SIN = [0, 392, 724, 946, 1024, 946, 724, 392, 0, -392]


def bit_reverse4(value):
    return int(f"{value:04b}"[::-1], 2)


SLOT_BINS = [bit_reverse4(slot) for slot in range(BINS)]


@dataclass
class Config:
    lanes: int = 32
    decim: int = 0
    qshift: int = 3
    nco_freq: int = 0
    g1_taps: int = 0
    g2_taps: int = 0
    g1_fill: int = 0
    g2_fill: int = 0
    code_len: int = 1023
    code_base: int = 0
    dwell: int = 4
    mag_shift: int = 0
    threshold: int = 0xFFFF
    verify_threshold: int = 0xFFFF
    verify_en: bool = False

    @property
    def half_chips(self):
        return 2 * self.code_len

    @property
    def passes(self):
        return -(-ROWS // self.lanes)

    # Odd LANES is allowed by the accepted range, so the centre lane is taken as
    # floor(LANES / 2). The hardware must round the same way.
    @property
    def centre_lane(self):
        return self.lanes // 2

    def register_writes(self):
        adc_cfg = (self.decim & 0x3) | ((self.qshift & 0x7) << 4)
        taps = (self.g1_taps & 0x3FF) | ((self.g2_taps & 0x3FF) << 16)
        fill = (self.g1_fill & 0x3FF) | ((self.g2_fill & 0x3FF) << 16)
        search_cfg = ((self.dwell - 1) & 0x3) | ((self.mag_shift & 0x7) << 4)
        ctrl = 0x1 | (0x4 if self.verify_en else 0)
        return [
            (ADDR_ADC_CFG, adc_cfg),
            (ADDR_NCO_FREQ, self.nco_freq & 0xFFFFFFFF),
            (ADDR_CODE_TAPS, taps),
            (ADDR_CODE_FILL, fill),
            (ADDR_CODE_LEN, self.code_len & 0x3FF),
            (ADDR_CODE_BASE, self.code_base & 0x7FF),
            (ADDR_SEARCH_CFG, search_cfg),
            (ADDR_THRESHOLD, self.threshold & 0xFFFF),
            (ADDR_VERIFY_THRESHOLD, self.verify_threshold & 0xFFFF),
            (ADDR_CTRL, ctrl),
        ]


# FRONT END

def decimate(valid, adc_i, adc_q, decim):
    ratio = 1 << decim
    periods = len(valid) // ratio
    used = periods * ratio
    period_valid = np.asarray(valid[:used], dtype=bool).reshape(periods, ratio).all(axis=1)
    sum_i = np.asarray(adc_i[:used], dtype=np.int64).reshape(periods, ratio).sum(axis=1)
    sum_q = np.asarray(adc_q[:used], dtype=np.int64).reshape(periods, ratio).sum(axis=1)
    return period_valid, sum_i, sum_q


def requantize(value, qshift):
    return np.clip(np.asarray(value, dtype=np.int64) >> qshift, -8, 7)


@dataclass
class Snapshot:
    words: np.ndarray
    timestamp: int
    drop: int


def capture_snapshots(period_valid, i4, q4, count):
    # Buffers are filled in turn with both of them free, which is the schedule of
    # every case here, so no sample is dropped between snapshots.
    snapshots = []
    start = None
    for period, is_valid in enumerate(period_valid):
        if not is_valid:
            start = None
            continue
        if start is None:
            start = period
        if period - start + 1 == SNAPSHOT_SAMPLES:
            span = slice(start, period + 1)
            snapshots.append(Snapshot(pack_samples(i4[span], q4[span]), start & TIMESTAMP_MASK, 0))
            start = None
            if len(snapshots) == count:
                break
    return snapshots


def pack_samples(i4, q4):
    nibbles = ((np.asarray(q4, dtype=np.int64) & 0xF) << 4) | (np.asarray(i4, dtype=np.int64) & 0xF)
    bytes_by_word = nibbles.reshape(-1, 4)
    words = np.zeros(len(bytes_by_word), dtype=np.int64)
    for k in range(4):
        words |= bytes_by_word[:, k] << (8 * k)
    return words


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    sample_bytes = np.stack([(words >> (8 * k)) & 0xFF for k in range(4)], axis=1).reshape(-1)
    i4 = sample_bytes & 0xF
    q4 = sample_bytes >> 4
    i4 = np.where(i4 >= 8, i4 - 16, i4)
    q4 = np.where(q4 >= 8, q4 - 16, q4)
    return i4, q4


# CARRIER WIPE

def wipe(i4, q4, nco_freq):
    sample = np.arange(len(i4), dtype=np.uint64)
    theta = (sample * np.uint64(nco_freq & 0xFFFFFFFF)) & np.uint64(0xFFFFFFFF)
    index = (theta >> np.uint64(27)).astype(np.int64)
    cos = NCO_COS[index]
    sin = NCO_SIN[index]
    wiped_i = i4 * cos + q4 * sin
    wiped_q = q4 * cos - i4 * sin
    return wiped_i, wiped_q


# CODE GENERATOR

def parity(value):
    return bin(value).count("1") & 1


def lfsr_step(state, taps):
    return ((state << 1) & 0x3FF) | parity(state & taps)


def gold_chips(g1_taps, g2_taps, g1_fill, g2_fill, length):
    chips = np.zeros(length, dtype=np.int64)
    g1 = g1_fill & 0x3FF
    g2 = g2_fill & 0x3FF
    for chip in range(length):
        chips[chip] = ((g1 >> 9) ^ (g2 >> 9)) & 1
        g1 = lfsr_step(g1, g1_taps)
        g2 = lfsr_step(g2, g2_taps)
    return chips


def half_chip_values(chips):
    return 1 - 2 * np.repeat(chips, 2)


def code_values(config):
    chips = gold_chips(config.g1_taps, config.g2_taps, config.g1_fill, config.g2_fill, config.code_len)
    return half_chip_values(chips)


def lane_replicas(values, base, lanes, samples):
    index = (base + np.arange(lanes)[:, None] + np.arange(samples)[None, :]) % len(values)
    return values[index]


# LANES AND PARTIAL SUMS

def partial_sums(replicas, wiped_i, wiped_q, dwell):
    lanes = replicas.shape[0]
    used = dwell * INTERVAL_SAMPLES
    shape = (lanes, dwell, SEGMENTS, SEGMENT_SAMPLES)
    sum_i = (replicas[:, :used] * wiped_i[None, :used]).reshape(shape).sum(axis=3)
    sum_q = (replicas[:, :used] * wiped_q[None, :used]).reshape(shape).sum(axis=3)
    return sum_i, sum_q


# FFT

def rotate_minus_i(real, imag, power):
    power %= 4
    if power == 0:
        return real, imag
    if power == 1:
        return imag, -real
    if power == 2:
        return -real, -imag
    return -imag, real


def fft16(x_real, x_imag):
    x_real = np.asarray(x_real, dtype=np.int64)
    x_imag = np.asarray(x_imag, dtype=np.int64)
    out_real = np.zeros_like(x_real)
    out_imag = np.zeros_like(x_imag)
    for k1 in range(2):
        sign = -1 if k1 else 1
        for k2 in range(2):
            y = []
            for n3 in range(4):
                # first stage, exact
                even_real = x_real[..., n3] + sign * x_real[..., n3 + 8]
                even_imag = x_imag[..., n3] + sign * x_imag[..., n3 + 8]
                odd_real = x_real[..., n3 + 4] + sign * x_real[..., n3 + 12]
                odd_imag = x_imag[..., n3 + 4] + sign * x_imag[..., n3 + 12]
                odd_real, odd_imag = rotate_minus_i(odd_real, odd_imag, k1 + 2 * k2)
                h_real = even_real + odd_real
                h_imag = even_imag + odd_imag

                # twiddle, the only rounded product
                e = n3 * (k1 + 2 * k2)
                c = TWIDDLE_COS[e]
                s = TWIDDLE_SIN[e]
                y_real = (h_real * c + h_imag * s + 512) >> 10
                y_imag = (h_imag * c - h_real * s + 512) >> 10
                y.append((y_real, y_imag))

            # last stage, exact
            for k3 in range(4):
                acc_real = np.zeros_like(y[0][0])
                acc_imag = np.zeros_like(y[0][1])
                for n3 in range(4):
                    term_real, term_imag = rotate_minus_i(y[n3][0], y[n3][1], n3 * k3)
                    acc_real = acc_real + term_real
                    acc_imag = acc_imag + term_imag
                out_real[..., k1 + 2 * k2 + 4 * k3] = acc_real
                out_imag[..., k1 + 2 * k2 + 4 * k3] = acc_imag
    return out_real, out_imag


# MAGNITUDE AND GRID

def magnitude(x_real, x_imag, mag_shift):
    a = np.abs(x_real)
    b = np.abs(x_imag)
    larger = np.maximum(a, b)
    smaller = np.minimum(a, b)
    return np.minimum((larger + (smaller >> 2) + (smaller >> 3)) >> mag_shift, CELL_MAX)


def accumulate(mags):
    cells = mags[:, 0, :].copy()
    for interval in range(1, mags.shape[1]):
        cells = np.minimum(cells + mags[:, interval, :], CELL_MAX)
    return cells


def run_pass(wiped_i, wiped_q, values, base, config):
    replicas = lane_replicas(values, base, config.lanes, config.dwell * INTERVAL_SAMPLES)
    sum_i, sum_q = partial_sums(replicas, wiped_i, wiped_q, config.dwell)
    x_real, x_imag = fft16(sum_i, sum_q)
    return accumulate(magnitude(x_real, x_imag, config.mag_shift))


# PEAK SORT

@dataclass
class Peak:
    value: int
    row: int
    bin: int

    def register(self):
        return (self.bin << 28) | (self.row << 16) | self.value


class PeakSort:
    def __init__(self):
        self.entries = []

    # A new cell goes behind every kept cell of equal or greater value, which
    # makes the kept list a stable descending sort of the offered cells.
    def offer(self, value, row, bin):
        position = len(self.entries)
        while position > 0 and self.entries[position - 1].value < value:
            position -= 1
        if position < PEAK_ENTRIES:
            self.entries.insert(position, Peak(int(value), int(row), int(bin)))
            del self.entries[PEAK_ENTRIES:]


# SEARCH AND VERIFICATION

@dataclass
class Result:
    grid: np.ndarray
    peaks: list
    flagged: list
    search_ts: int = 0
    search_drop: int = 0
    verify_ts: int = 0
    verify_drop: int = 0
    status: int = 0
    advance: int = 0
    lock_phase: int = 0
    lock_bin: int = 0
    lock_mag: int = 0
    lock_cand: int = 0
    lock_ts: int = 0
    verify_cells: list = field(default_factory=list)

    @property
    def locked(self):
        return bool(self.status & STATUS_LOCK)

    def lock_info(self):
        return (self.lock_cand << 24) | (self.lock_bin << 16) | self.lock_mag


def snapshot_wipe(snapshot, config):
    i4, q4 = unpack_samples(snapshot.words)
    return wipe(i4, q4, config.nco_freq)


def search(snapshot, config):
    wiped_i, wiped_q = snapshot_wipe(snapshot, config)
    values = code_values(config)
    grid = np.zeros((ROWS, BINS), dtype=np.int64)
    sorter = PeakSort()
    flagged = []

    for pass_index in range(config.passes):
        base = (config.code_base + pass_index * config.lanes) % config.half_chips
        cells = run_pass(wiped_i, wiped_q, values, base, config)
        for lane in range(config.lanes):
            row = pass_index * config.lanes + lane
            if row >= ROWS:
                continue
            grid[row] = cells[lane]
            for slot in range(BINS):
                bin = SLOT_BINS[slot]
                value = int(cells[lane, bin])
                if value >= config.threshold:
                    flagged.append(Peak(value, row, bin))
                    sorter.offer(value, row, bin)

    result = Result(grid=grid, peaks=sorter.entries, flagged=flagged)
    result.search_ts = snapshot.timestamp
    result.search_drop = snapshot.drop
    result.status = STATUS_SEARCH_DONE | (STATUS_DROP if snapshot.drop else 0)
    return result


def verify(result, snapshot, config):
    # Without a peak no verification buffer is taken, so VERIFY_TS, VERIFY_DROP
    # and the drop event keep what the search left.
    if not result.peaks:
        result.status |= STATUS_NO_LOCK
        return result

    result.verify_ts = snapshot.timestamp
    result.verify_drop = snapshot.drop
    if snapshot.drop:
        result.status |= STATUS_DROP
    wiped_i, wiped_q = snapshot_wipe(snapshot, config)
    values = code_values(config)
    modulus = config.half_chips
    result.advance = ((snapshot.timestamp - result.search_ts) & TIMESTAMP_MASK) % modulus

    for candidate, peak in enumerate(result.peaks):
        search_phase = (config.code_base + peak.row) % modulus
        advanced_phase = (search_phase + result.advance) % modulus
        base = (advanced_phase - config.centre_lane) % modulus
        cells = run_pass(wiped_i, wiped_q, values, base, config)
        result.grid[:config.lanes] = cells
        value = int(cells[config.centre_lane, peak.bin])
        result.verify_cells.append(value)
        if value >= config.verify_threshold:
            result.status |= STATUS_LOCK
            result.lock_phase = advanced_phase
            result.lock_bin = peak.bin
            result.lock_mag = value
            result.lock_cand = candidate
            result.lock_ts = snapshot.timestamp
            return result

    result.status |= STATUS_NO_LOCK
    return result


def run(config, valid, adc_i, adc_q):
    period_valid, sum_i, sum_q = decimate(valid, adc_i, adc_q, config.decim)
    i4 = requantize(sum_i, config.qshift)
    q4 = requantize(sum_q, config.qshift)
    needed = 2 if config.verify_en else 1
    snapshots = capture_snapshots(period_valid, i4, q4, needed)
    if len(snapshots) < needed:
        raise ValueError("stream too short for the snapshots the case needs")

    result = search(snapshots[0], config)
    if config.verify_en:
        verify(result, snapshots[1], config)
    return result


def id_register(lanes):
    return ID_BASE | (lanes << 8)
