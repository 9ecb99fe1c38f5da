import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import acq_model as model

# GPS C/A PRN 1 on the register step of the code generator. Stage i of the
# textbook registers is bit i - 1 here, so G1 = 1 + x^3 + x^10 taps bits 2 and 9
# and G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10 taps bits 1, 2, 5, 7, 8 and 9.
# The generator has no phase selector, so the G2 fill is the G2 state 5 chips
# before all ones, whose first 10 outputs are the PRN 1 chips XOR the G1 ones.
PRN1 = dict(g1_taps=0x204, g2_taps=0x3A6, g1_fill=0x3FF, g2_fill=0x0DF)

LANES = 32
MARGIN_LINES = 2000
END_OF_LIST = "ffffffffff"
NOT_USED = 0xFFFFFFFF


@dataclass
class Signal:
    amplitude: float
    phase: int                  # half chips at decimated period 0
    offset_bins: float          # carrier above NCO_FREQ in bins (1/1024 cycle per period)
    carrier_phase: float = 0.0
    start_line: int = 0
    stop_line: int = None


@dataclass
class Case:
    name: str
    config: model.Config
    signals: list
    noise: float
    seed: int
    files: tuple = ("adc", "regs", "grid", "peaks", "expect", "timing")
    checks: list = field(default_factory=list)

    @property
    def snapshots(self):
        return 2 if self.config.verify_en else 1

    @property
    def lines(self):
        return (self.snapshots * model.SNAPSHOT_SAMPLES << self.config.decim) + MARGIN_LINES


# STIMULUS

def make_stream(case):
    config = case.config
    lines = case.lines
    line = np.arange(lines)
    period = line >> config.decim
    values = model.code_values(config)
    cycles_per_line = 1.0 / (1 << config.decim)
    nco_cycles = ((config.nco_freq + 2**31) % 2**32 - 2**31) / 2.0**32
    samples = np.zeros(lines, dtype=complex)

    for signal in case.signals:
        stop = lines if signal.stop_line is None else signal.stop_line
        active = (line >= signal.start_line) & (line < stop)
        chip = values[(signal.phase + period) % config.half_chips]
        frequency = (nco_cycles + signal.offset_bins / 1024.0) * cycles_per_line
        carrier = np.exp(1j * (2 * np.pi * frequency * line + signal.carrier_phase))
        samples += active * signal.amplitude * chip * carrier

    # The legacy generator is used because numpy keeps its stream fixed across
    # releases, so the committed files can be regenerated bit for bit.
    rng = np.random.RandomState(case.seed)
    noise_i = rng.standard_normal(lines)
    noise_q = rng.standard_normal(lines)
    samples += case.noise * (noise_i + 1j * noise_q)
    adc_i = np.clip(np.rint(samples.real), -128, 127).astype(np.int64)
    adc_q = np.clip(np.rint(samples.imag), -128, 127).astype(np.int64)
    valid = np.ones(lines, dtype=np.int64)
    return valid, adc_i, adc_q


# CASE FILES

class Output:
    def __init__(self, check):
        self.check = check
        self.stale = []

    # With --check nothing is written, and every file whose content differs
    # from the generator's is reported.
    def write(self, path, lines):
        text = "".join(line + "\n" for line in lines)
        if self.check:
            if not path.exists() or path.read_text() != text:
                self.stale.append(path)
            return
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def expected_reads(case, result):
    config = case.config
    reads = [
        (model.ADDR_ID, model.id_register(config.lanes)),
        (model.ADDR_STATUS, result.status & model.STATUS_EVENT_MASK),
        (model.ADDR_SEARCH_DROP, result.search_drop),
        (model.ADDR_VERIFY_DROP, result.verify_drop),
        (model.ADDR_PEAK_COUNT, len(result.peaks)),
        (model.ADDR_LOCK_PHASE, result.lock_phase),
        (model.ADDR_LOCK_INFO, result.lock_info()),
    ]
    return reads


def timing_words(case, result):
    config = case.config
    verify_line = NOT_USED
    ts_difference = NOT_USED
    if config.verify_en and result.peaks:
        verify_line = model.SNAPSHOT_SAMPLES << config.decim
        ts_difference = (result.verify_ts - result.search_ts) & model.TIMESTAMP_MASK
    return [config.lanes, 0, verify_line, ts_difference, config.decim, case.lines]


def write_case(case, result, stream, folder, output):
    valid, adc_i, adc_q = stream

    if "adc" in case.files:
        words = (valid << 16) | ((adc_i & 0xFF) << 8) | (adc_q & 0xFF)
        output.write(folder / "adc.hex", [f"{word:05x}" for word in words])
    if "regs" in case.files:
        writes = [f"{address:02x}{data:08x}" for address, data in case.config.register_writes()]
        output.write(folder / "regs.hex", writes + [END_OF_LIST])
    if "grid" in case.files:
        output.write(folder / "grid.hex", [f"{int(cell):04x}" for cell in result.grid.reshape(-1)])
    if "peaks" in case.files:
        entries = [peak.register() for peak in result.peaks]
        entries += [0] * (model.PEAK_ENTRIES - len(entries))
        output.write(folder / "peaks.hex", [f"{len(result.peaks):08x}"] + [f"{word:08x}" for word in entries])
    if "expect" in case.files:
        reads = [f"{address:02x}{data:08x}" for address, data in expected_reads(case, result)]
        output.write(folder / "expect.hex", reads + [END_OF_LIST])
    if "timing" in case.files:
        output.write(folder / "timing.hex", [f"{word:08x}" for word in timing_words(case, result)])


# CASES

def build_cases():
    cases = []

    # workload
    config = model.Config(lanes=LANES, nco_freq=0x02000000, code_base=600, dwell=4, mag_shift=1,
                          threshold=3200, **PRN1)
    signal = Signal(10, 877, 5.35, 0.7)
    workload = Case("workload", config, [signal], 20.0, 1)
    workload.checks = [
        ("peak 0 at row 277 bin 5", lambda r: (r.peaks[0].row, r.peaks[0].bin) == (277, 5)),
        ("more than 8 cells flagged", lambda r: len(r.flagged) > 8),
    ]
    cases.append(workload)

    # lock and nolock, with a decoy in the search snapshot only
    # The decoy's bin 14 leaves the FFT in an odd output slot (7), which moves
    # the verification of candidate 1 by an odd number of cycles against a decoy
    # in an even slot.
    config = model.Config(lanes=LANES, nco_freq=(-0x02000000) & 0xFFFFFFFF, code_base=1800, dwell=4,
                          mag_shift=1, threshold=3600, verify_threshold=5000,
                          verify_en=True, **PRN1)
    true_signal = Signal(10, 2043, -3.0, 1.9)
    decoy = Signal(13, 100, -2.0, 0.3, stop_line=model.SNAPSHOT_SAMPLES)
    lock = Case("lock", config, [true_signal, decoy], 20.0, 2)
    lock.checks = [
        ("decoy is candidate 0", lambda r: (r.peaks[0].row, r.peaks[0].bin) == (346, 14)),
        ("decoy in an odd FFT output slot", lambda r: (r.peaks[0].bin & 8) != 0),
        ("lock on candidate 1", lambda r: r.locked and r.lock_cand == 1),
        ("lock phase is 2043 + 4096 mod 2046", lambda r: r.lock_phase == (2043 + 4096) % 2046),
        ("lock bin 13", lambda r: r.lock_bin == 13),
    ]
    cases.append(lock)

    blocked = Signal(10, 2043, -3.0, 1.9, stop_line=model.SNAPSHOT_SAMPLES)
    nolock = Case("nolock", config, [blocked, decoy], 20.0, 2)
    nolock.checks = [
        ("eight candidates", lambda r: len(r.peaks) == 8),
        ("no lock", lambda r: not r.locked and r.status & model.STATUS_NO_LOCK),
    ]
    cases.append(nolock)

    # lastpass
    config = model.Config(lanes=LANES, nco_freq=0x01234567, code_len=300, code_base=500, dwell=2,
                          mag_shift=0, threshold=20000, **PRN1)
    signal = Signal(40, 395, -2.0, 2.1)
    last_pass_start = (config.passes - 1) * config.lanes
    lastpass = Case("lastpass", config, [signal], 12.0, 4)
    lastpass.checks = [
        ("peak 0 at row 495 bin 14", lambda r: (r.peaks[0].row, r.peaks[0].bin) == (495, 14)),
        ("peak 0 saturated", lambda r: r.peaks[0].value == model.CELL_MAX),
        ("peak 0 in the last pass", lambda r: r.peaks[0].row >= last_pass_start),
    ]
    cases.append(lastpass)

    # decim
    config = model.Config(lanes=LANES, decim=2, qshift=4, nco_freq=0x04000000, code_base=0, dwell=1,
                          mag_shift=2, threshold=1100, **PRN1)
    signal = Signal(6, 100, 3.0, 0.4)
    decim = Case("decim", config, [signal], 20.0, 5)
    decim.checks = [
        ("peak 0 at row 100 bin 3", lambda r: (r.peaks[0].row, r.peaks[0].bin) == (100, 3)),
    ]
    cases.append(decim)

    # lanes24, model only
    config = model.Config(lanes=24, nco_freq=0x00800000, code_base=100, dwell=2,
                          mag_shift=0, threshold=9000, **PRN1)
    visible = Signal(10, 608, 1.0, 0.2)
    masked = Signal(14, 620, 1.0, 1.2)
    lanes24 = Case("lanes24", config, [visible, masked], 20.0, 6, files=("grid", "peaks"))
    lanes24.checks = [
        ("peak 0 at row 508 bin 1", lambda r: (r.peaks[0].row, r.peaks[0].bin) == (508, 1)),
        ("no peak on rows 0 to 15", lambda r: all(peak.row >= 16 for peak in r.peaks)),
    ]
    cases.append(lanes24)

    return cases


def run_case(case):
    stream = make_stream(case)
    result = model.run(case.config, *stream)
    failed = [text for text, check in case.checks if not check(result)]
    return stream, result, failed


def describe(case, result):
    peaks = ", ".join(f"{peak.value}@{peak.row}/{peak.bin}" for peak in result.peaks)
    text = f"{case.name}: {len(result.flagged)} flagged, peaks {peaks}"
    if case.config.verify_en:
        if result.locked:
            text += (f"; LOCK cand {result.lock_cand} phase {result.lock_phase}"
                     f" bin {result.lock_bin} mag {result.lock_mag}")
        else:
            text += "; NO_LOCK"
        text += f"; verify cells {result.verify_cells}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    output = Output(arguments.check)
    errors = 0
    for case in build_cases():
        if arguments.cases and case.name not in arguments.cases:
            continue
        stream, result, failed = run_case(case)
        print(describe(case, result))
        for text in failed:
            print(f"  case intent not met: {text}")
        errors += len(failed)
        write_case(case, result, stream, out / case.name, output)

    for path in output.stale:
        print(f"stale: {path}")
    return 1 if errors or output.stale else 0


if __name__ == "__main__":
    sys.exit(main())
