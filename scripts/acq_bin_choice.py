#!/usr/bin/env python3
# Doppler sweep bin choice

import os

# one thread per worker
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS", "NUMEXPR_NUM_THREADS"):
    os.environ[name] = "1"

import math
import multiprocessing
import sys
import time

import numpy as np

SAMPLE_RATE = 163.68e6
WORD_SCALE = 2.0 ** 32 / SAMPLE_RATE
MASK = 0xFFFF_FFFF
CODE_CHIPS = 1024
CYCLES_PER_PERIOD = 8192
CHIPS_PER_BLOCK = 64
BLOCKS = 16
SAMPLES_PER_CHIP = 16
CORRELATORS = 32
CARR_NOM = 0x4000_0000
BIN_STEP = 1_574_402
BIN_HALF = BIN_STEP // 2
BIN_COUNT = 7
NOISE = 32
THRESHOLDS = (170, 185, 200, 255)
NOISELESS_THRESHOLDS = (255, 200, 96, 48)
WORKERS = 4
CHUNK = 25

# The sweep is armed well before its first epoch, so bin 0 has its own word from its first cycle.
SWEEP_START = 4 * CYCLES_PER_PERIOD
ARM_CYCLE = SWEEP_START - 1000

# The beat table uses the testbench's value of pi, so that each sample rounds as it does there.
BENCH_PI = 3.14159265358979

CODE_SEED = 1024
CHECK_SEED = 163680
NOISELESS_SEED = 6256
TRIAL_SEED = 60000

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "runs", "acq-bin-choice.txt")


def carrier_word(hertz):
    return math.floor(hertz * WORD_SCALE + 0.5)


def kilohertz(word):
    return word / WORD_SCALE / 1e3


def round_away(values):
    return np.where(values >= 0, np.floor(values + 0.5), -np.floor(-values + 0.5))


PULL_IN = carrier_word(37.5e3)

# mixer table
TABLE_ANGLE = 2 * np.pi * np.arange(256) / 256
MIX_COS = np.floor(31 * np.cos(TABLE_ANGLE) + 0.5).astype(np.int16)
MIX_NSIN = (-np.floor(31 * np.sin(TABLE_ANGLE) + 0.5)).astype(np.int16)
BEAT_COS = np.cos(2.0 * BENCH_PI * np.arange(4096) / 4096.0)

# partner code and its replicas, chip 1 read as -1
CODE = np.where(np.random.default_rng(CODE_SEED).integers(0, 2, CODE_CHIPS) == 1, -1, 1).astype(np.int16)
REPLICA = CODE[(np.arange(CODE_CHIPS)[None, :] - np.arange(CODE_CHIPS)[:, None]) % CODE_CHIPS].astype(np.int32)


class Signal:
    def __init__(self, amplitude, offset, phase, delay, data):
        self.amplitude = amplitude
        self.offset = offset
        self.word = (CARR_NOM + offset) & MASK
        self.phase = phase
        self.delay = delay
        self.data = np.asarray(data, dtype=np.int16)


class Sweep:
    def __init__(self, offsets, window, start):
        self.offsets = list(offsets)
        self.window = window
        self.start = start
        self.periods = -(-window // CORRELATORS)
        self.bin_cycles = self.periods * CYCLES_PER_PERIOD
        self.tested = (start + np.arange(window)) % CODE_CHIPS

        # replicas of the phases each period tests, gated slots left at zero
        slots = np.zeros((self.periods * CORRELATORS, CODE_CHIPS), np.int32)
        slots[:window] = REPLICA[self.tested]
        slots = slots.reshape(self.periods, CORRELATORS, BLOCKS, CHIPS_PER_BLOCK)
        self.replica_blocks = np.ascontiguousarray(slots.transpose(0, 2, 1, 3))

        # carrier word register, cycle by cycle
        end = self.first_cycle(len(self.offsets))
        words = np.full(end, CARR_NOM, np.uint64)
        words[ARM_CYCLE + 2:] = (CARR_NOM + self.offsets[0]) & MASK
        for number in range(1, len(self.offsets)):
            words[self.first_cycle(number) - 1:] = (CARR_NOM + self.offsets[number]) & MASK
        self.words = words
        self.word_sums = np.cumsum(words)
        self.cache = {}

    def first_cycle(self, number):
        return SWEEP_START + number * self.bin_cycles

    def bin_arrays(self, number):
        if number in self.cache:
            return self.cache[number]

        # baseband cycle t holds the pair taken at edge t - 6, mixed with the word of cycle t - 7
        first = self.first_cycle(number)
        cycle = np.arange(first, first + self.bin_cycles, dtype=np.int64)
        theta = (2 * self.word_sums[cycle - 8]) & MASK
        step = self.words[cycle - 7]
        sample_phase = np.stack((theta, (theta + step) & MASK), axis=1)
        index = (sample_phase >> np.uint64(24)).astype(np.intp)

        # port sample numbers and received chip counts
        port = 2 * (cycle - 7)
        count = np.stack((port, port + 1), axis=1).astype(np.uint32)
        chips = (cycle - 1) >> 3

        arrays = (MIX_COS[index], MIX_NSIN[index], count, chips)
        self.cache[number] = arrays
        return arrays


def port_samples(sweep, number, signal, noise):
    mix_cos, mix_nsin, count, chips = sweep.bin_arrays(number)
    samples = np.zeros(count.shape, np.int16)

    # beat, amplitude times chip times cosine rounded away from zero
    if signal is not None and signal.amplitude:
        table = round_away(signal.amplitude * BEAT_COS).astype(np.int16)
        phase = count * np.uint32(signal.word) + np.uint32(signal.phase)
        received = chips - signal.delay
        sign = CODE[received % CODE_CHIPS] * signal.data[(received // CODE_CHIPS) % len(signal.data)]
        samples = table[phase >> np.uint32(20)] * sign[:, None]

    if noise is not None:
        samples = samples + noise
    return np.clip(samples, -127, 127)


def bin_grid(sweep, number, signal, noise):
    mix_cos, mix_nsin, count, chips = sweep.bin_arrays(number)
    samples = port_samples(sweep, number, signal, noise)

    # mixer
    in_phase = (samples * mix_cos) >> 5
    quadrature = (samples * mix_nsin) >> 5

    # correlators, summed chip by chip first
    shape = (sweep.periods, BLOCKS, CHIPS_PER_BLOCK, SAMPLES_PER_CHIP)
    chip_i = in_phase.reshape(shape).sum(axis=3, dtype=np.int32)
    chip_q = quadrature.reshape(shape).sum(axis=3, dtype=np.int32)
    block_i = np.einsum("pbke,pbe->pbk", sweep.replica_blocks, chip_i).astype(np.int64)
    block_q = np.einsum("pbke,pbe->pbk", sweep.replica_blocks, chip_q).astype(np.int64)

    # squarer and grid
    power = (block_i >> 6) ** 2 + (block_q >> 6) ** 2
    grid = power.sum(axis=1)
    return grid.reshape(-1)[:sweep.window]


def peak_search(sweep, grid):
    position = int(np.argmax(grid))
    total = int(grid.sum())
    if total >= 2 ** 40:
        raise OverflowError("grid sum leaves 40 bits")
    return int(grid[position]), int(sweep.tested[position]), total // sweep.window


def noise_block(rng, sweep):
    return rng.integers(-NOISE, NOISE + 1, size=(sweep.bin_cycles, 2), dtype=np.int16)


# Direct evaluation for the self-check

def word_at(sweep, cycle):
    if cycle < ARM_CYCLE + 2:
        return CARR_NOM
    number = 0
    while number + 1 < len(sweep.offsets) and cycle >= sweep.first_cycle(number + 1) - 1:
        number += 1
    return (CARR_NOM + sweep.offsets[number]) & MASK


def round_half_away(value):
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


def direct_grid(sweep, phases_by_bin, signal, noises):
    code = [int(chip) for chip in CODE]
    data = [int(symbol) for symbol in signal.data]
    table_cos = [round_half_away(31 * math.cos(2 * math.pi * k / 256)) for k in range(256)]
    table_sin = [round_half_away(31 * math.sin(2 * math.pi * k / 256)) for k in range(256)]

    # period of each checked phase
    targets = {}
    for number, phases in phases_by_bin.items():
        for phase in phases:
            position = (phase - sweep.start) % CODE_CHIPS
            assert position < sweep.window
            period_start = sweep.first_cycle(number) + (position // CORRELATORS) * CYCLES_PER_PERIOD
            targets.setdefault(period_start, []).append((number, phase))
    last = max(targets) + CYCLES_PER_PERIOD

    grid = {}
    theta = 0
    active = None
    for cycle in range(8, last):
        theta = (theta + 2 * word_at(sweep, cycle - 8)) & MASK
        epoch = cycle % CYCLES_PER_PERIOD
        if epoch == 0:
            active = targets.get(cycle)
            sums = {key: [0, 0] for key in active} if active else None
        if not active:
            continue

        # port pair of cycle t - 7 and its mixing
        word = word_at(sweep, cycle - 7)
        port_cycle = cycle - 7
        number = active[0][0]
        row = cycle - sweep.first_cycle(number)
        total_i = 0
        total_q = 0
        for half in (0, 1):
            received = (port_cycle + 6) // 8 - signal.delay
            sign = code[received % CODE_CHIPS] * data[(received // CODE_CHIPS) % len(data)]
            index = ((signal.word * (2 * port_cycle + half) + signal.phase) & MASK) >> 20
            value = round_half_away(signal.amplitude * sign * math.cos(2.0 * BENCH_PI * index / 4096.0))
            sample = max(-127, min(127, value + int(noises[number][row, half])))
            k = ((theta + half * word) & MASK) >> 24
            total_i += (sample * table_cos[k]) >> 5
            total_q += (sample * -table_sin[k]) >> 5

        # correlate and dump each block
        for key in active:
            chip = code[((epoch >> 3) - key[1]) % CODE_CHIPS]
            sums[key][0] += chip * total_i
            sums[key][1] += chip * total_q
        if epoch % 512 == 511:
            for key in active:
                grid[key] = grid.get(key, 0) + (sums[key][0] >> 6) ** 2 + (sums[key][1] >> 6) ** 2
                sums[key] = [0, 0]
    return grid


def direct_peak(sweep, grid):
    peak = -1
    phase = None
    total = 0
    for position in range(sweep.window):
        value = int(grid[position])
        if value > peak:
            peak = value
            phase = (sweep.start + position) % CODE_CHIPS
        total = (total + value) % 2 ** 40
    return peak, phase, total // sweep.window


def self_check(report):
    rng = np.random.default_rng(CHECK_SEED)
    failures = []
    compared = 0
    cases = []

    # full window with noise at the threshold's level
    sweep = Sweep([-333 * BIN_STEP, 0], 1024, 0)
    delay = int(rng.integers(0, CODE_CHIPS))
    signal = Signal(8, carrier_word(17e3), int(rng.integers(0, 2 ** 32)), delay,
                    rng.choice([-1, 1], 256))
    phases = {0: [delay, 5], 1: [delay, (delay + 1) % CODE_CHIPS, 3, 17, 1023]}
    cases.append(("W 1024, amplitude 8, noise 32", sweep, signal, phases, 1))

    # short window wrapping past 1023, beat clipped at the port
    sweep = Sweep([0, BIN_STEP], 256, 900)
    delay = (900 + int(rng.integers(0, 256))) % CODE_CHIPS
    signal = Signal(110, BIN_STEP + carrier_word(-41e3), int(rng.integers(0, 2 ** 32)), delay,
                    rng.choice([-1, 1], 256))
    phases = {0: [delay, 0], 1: [delay, 900, 1023, 131]}
    cases.append(("W 256 from 900, amplitude 110, noise 32", sweep, signal, phases, 0))

    for title, sweep, signal, phases, nearest in cases:
        noises = {number: noise_block(rng, sweep) for number in phases}
        direct = direct_grid(sweep, phases, signal, noises)
        for number in phases:
            grid = bin_grid(sweep, number, signal, noises[number])
            for phase in phases[number]:
                fast = int(grid[(phase - sweep.start) % CODE_CHIPS])
                compared += 1
                if fast != direct[(number, phase)]:
                    failures.append(f"{title}: bin {number} phase {phase}: vectorized G {fast}, direct G {direct[(number, phase)]}")
            fast_peak = peak_search(sweep, grid)
            slow_peak = direct_peak(sweep, grid)
            if fast_peak != slow_peak:
                failures.append(f"{title}: bin {number}: peak search {fast_peak}, direct {slow_peak}")
            if number == nearest and fast_peak[1] != signal.delay:
                failures.append(f"{title}: bin {number} peaks at phase {fast_peak[1]}, the signal is at {signal.delay}")

    if failures:
        for line in failures:
            print("self-check FAILED: " + line, flush=True)
        sys.exit(1)
    report.append(f"Self-check passed: G of {compared} phases in 4 bins (two sweeps) equals a direct cycle-by-cycle")
    report.append("evaluation of the fixed-point arithmetic, and the peak search agrees in every bin.")
    print(report[-2] + " " + report[-1], flush=True)


# Trials

SETTINGS = []
SWEEPS = {}


def add_setting(name, window, amplitude, placement, trials):
    SETTINGS.append({"name": name, "key": len(SETTINGS), "window": window, "amplitude": amplitude,
                     "placement": placement, "trials": trials})


def draw_signal(rng, setting, sweep):
    offsets = sweep.offsets
    middle = offsets[len(offsets) // 2]
    if setting["placement"] == "centre":
        offset = middle + int(rng.integers(-BIN_HALF, BIN_HALF + 1))
    elif setting["placement"] == "anywhere":
        offset = int(rng.integers(offsets[0] - BIN_HALF, offsets[-1] + BIN_HALF + 1))
    else:
        offset = 0
    phase = int(rng.integers(0, 2 ** 32))
    delay = (sweep.start + int(rng.integers(0, sweep.window))) % CODE_CHIPS
    data = rng.choice([-1, 1], 256)
    return Signal(setting["amplitude"], offset, phase, delay, data)


def run_chunk(task):
    key, chunk, count = task
    setting = SETTINGS[key]
    sweep = SWEEPS[setting["window"]]
    rng = np.random.default_rng([TRIAL_SEED, key, chunk])
    bins = len(sweep.offsets)
    peaks = np.zeros((count, bins), np.int64)
    means = np.zeros((count, bins), np.int64)
    found = np.zeros((count, bins), np.int64)
    offsets = np.zeros(count, np.int64)
    delays = np.zeros(count, np.int64)
    for trial in range(count):
        signal = draw_signal(rng, setting, sweep)
        offsets[trial] = signal.offset
        delays[trial] = signal.delay
        for number in range(bins):
            grid = bin_grid(sweep, number, signal, noise_block(rng, sweep))
            peaks[trial, number], found[trial, number], means[trial, number] = peak_search(sweep, grid)
    return key, peaks, means, found, offsets, delays


def run_noiseless(task):
    amplitude, residual_hertz, phase, delay = task
    sweep = SWEEPS["noiseless"]
    signal = Signal(amplitude, carrier_word(residual_hertz), phase, delay, [1])
    return (amplitude, residual_hertz) + peak_search(sweep, bin_grid(sweep, 0, signal, None))


# Sweep rules

def old_rule(detected, peaks):
    for number in range(len(detected)):
        if detected[number]:
            return number
    return -1


def new_rule(detected, peaks):
    best = old_rule(detected, peaks)
    if best < 0:
        return best
    for number in range(best + 1, len(detected)):
        if not (detected[number] and peaks[number] > peaks[best]):
            break
        best = number
    return best


# The old rule stops at its bin, the new one at the bin after its best unless that was the last.
def bins_run(rule, chosen, bins):
    if chosen < 0:
        return bins
    if rule is old_rule:
        return chosen + 1
    return min(chosen + 2, bins)


def wilson(hits, trials):
    if trials == 0:
        return 0.0, 0.0, 0.0
    z = 1.959964
    rate = hits / trials
    centre = (rate + z * z / (2 * trials)) / (1 + z * z / trials)
    spread = z * math.sqrt(rate * (1 - rate) / trials + z * z / (4 * trials * trials)) / (1 + z * z / trials)
    return rate, max(0.0, centre - spread), min(1.0, centre + spread)


def rate_text(hits, trials):
    rate, low, high = wilson(hits, trials)
    return f"{hits:5d} {100 * rate:6.2f}% [{100 * low:6.2f},{100 * high:6.2f}]"


# Report sections

def noiseless_section(report, rows):
    report.append("")
    report.append("Noiseless bin")
    report.append("-------------")
    report.append("One bin (offset 0, bin 0 of its sweep, so no cycle carries another word), W = 1024, START = 0,")
    report.append(f"code delay {rows['delay']} chips, carrier phase word 0x{rows['phase']:08X}, no data modulation,")
    report.append("no noise. Ratio is floor(16 PEAK / MEAN). The R columns mark 16 PEAK >= R MEAN.")
    for amplitude in (100, 24):
        table = rows[amplitude]
        report.append("")
        report.append(f"Amplitude {amplitude}")
        report.append("")
        header = f"{'kHz':>6} {'PEAK':>9} {'MEAN':>7} {'16 PEAK':>10} {'ratio':>6} {'PHASE':>5} " + \
            " ".join(f"R{threshold:<3}" for threshold in NOISELESS_THRESHOLDS)
        report.append(header)
        for residual, peak, phase, mean in table:
            ratio = 16 * peak // mean if mean else -1
            marks = " ".join(f"{('yes' if 16 * peak >= threshold * mean else '-'):<4}"
                             for threshold in NOISELESS_THRESHOLDS)
            report.append(f"{residual / 1e3:6.0f} {peak:9d} {mean:7d} {16 * peak:10d} {ratio:6d} {phase:5d} {marks}")

    report.append("")
    report.append("Summary")
    report.append("")
    for amplitude in (100, 24):
        table = rows[amplitude]
        by_residual = {int(round(residual / 1e3)): (peak, mean, phase) for residual, peak, phase, mean in table}

        # detected ranges
        for threshold in NOISELESS_THRESHOLDS:
            hits = [k for k, (peak, mean, phase) in sorted(by_residual.items()) if 16 * peak >= threshold * mean]
            ranges = []
            for k in hits:
                if ranges and k - ranges[-1][1] == 5:
                    ranges[-1][1] = k
                else:
                    ranges.append([k, k])
            text = ", ".join(f"{low} to {high}" for low, high in ranges) if ranges else "none"
            side = [k for k in hits if abs(k) > 160]
            report.append(f"Amplitude {amplitude}, R {threshold}: detected at {text} kHz; "
                          f"beyond 160 kHz: {', '.join(map(str, side)) if side else 'none'}")

        # fall-off while the signal's own phase holds the peak
        delay = rows["delay"]
        for sign, side_name in ((1, "positive"), (-1, "negative")):
            held = 0
            while held < 400 and by_residual[sign * (held + 5)][2] == delay:
                held += 5
            rises = [k for k in range(0, held, 5) if by_residual[sign * (k + 5)][0] > by_residual[sign * k][0]]
            flats = [k for k in range(0, held, 5) if by_residual[sign * (k + 5)][0] == by_residual[sign * k][0]]
            steps = []
            if rises:
                steps.append("rises at the steps from " + ", ".join(f"{sign * k}" for k in rises) + " kHz")
            if flats:
                steps.append("holds at the steps from " + ", ".join(f"{sign * k}" for k in flats) + " kHz")
            verdict = ("; ".join(steps) + " and falls at every other step") if steps else "falls at every step"
            report.append(f"Amplitude {amplitude}, {side_name} residuals: PHASE is the signal's delay from 0 to "
                          f"{sign * held} kHz, where PEAK {verdict}")
            beyond = [k for k in range(held + 5, 405, 5) if by_residual[sign * k][2] == delay]
            if beyond:
                best = max(beyond, key=lambda k: by_residual[sign * k][0] * 16 // by_residual[sign * k][1])
                peak, mean, phase = by_residual[sign * best]
                report.append(f"Amplitude {amplitude}, {side_name} residuals: beyond that, PHASE is the delay again "
                              f"from {sign * beyond[0]} kHz, with the largest ratio {16 * peak // mean} at "
                              f"{sign * best} kHz; between, PEAK is another phase's cross-correlation")

        # key residuals
        report.append("")
        report.append(f"{'kHz':>6} {'PEAK +':>9} {'ratio +':>8} {'PHASE +':>8} {'PEAK -':>9} {'ratio -':>8} {'PHASE -':>8}")
        for k in (0, 30, 60, 90, 120, 150, 180, 240):
            plus = by_residual[k]
            minus = by_residual[-k]
            report.append(f"{k:6d} {plus[0]:9d} {16 * plus[0] // plus[1]:8d} {plus[2]:8d} "
                          f"{minus[0]:9d} {16 * minus[0] // minus[1]:8d} {minus[2]:8d}")
        report.append("")


def false_alarm_section(report, results, setting):
    peaks, means = results["peaks"], results["means"]
    sweeps, bins = peaks.shape
    report.append("")
    report.append(f"Noise-only bins, W = {setting['window']}: {sweeps} sweeps of {bins} bins, {sweeps * bins} bins")
    report.append("")
    report.append(f"{'R':>4} {'bins detected (rate, 95% interval)':>36} {'sweeps with a detection':>36}")
    for threshold in THRESHOLDS:
        detected = 16 * peaks >= threshold * means
        report.append(f"{threshold:4d} {rate_text(int(detected.sum()), sweeps * bins):>36} "
                      f"{rate_text(int(detected.any(axis=1).sum()), sweeps):>36}")
    ratio = 16 * peaks / means
    quantiles = np.quantile(ratio, [0.5, 0.9, 0.99, 0.999])
    report.append(f"16 PEAK / MEAN of a noise bin: median {quantiles[0]:.1f}, 90% {quantiles[1]:.1f}, "
                  f"99% {quantiles[2]:.1f}, 99.9% {quantiles[3]:.1f}, largest {ratio.max():.1f}")


def outcome_section(report, results, setting, sweep):
    peaks, means, found = results["peaks"], results["means"], results["found"]
    offsets, delays = results["offsets"], results["delays"]
    trials, bins = peaks.shape
    bin_offsets = np.array(sweep.offsets)
    placement = {"centre": "within +-30 kHz of the middle bin",
                 "anywhere": "anywhere over the sweep, +-30 kHz beyond its end bins"}[setting["placement"]]
    report.append("")
    report.append(f"{setting['name']}: W = {setting['window']}, amplitude {setting['amplitude']}, "
                  f"offset {placement}, {trials} trials")
    report.append("")
    report.append(f"{'R':>4} {'rule':>4} {'no detection':>29} {'within 30 kHz':>29} {'beyond 30 kHz':>29} "
                  f"{'1 bin':>5} {'2':>4} {'3+':>4} {'<=37.5k':>7} {'max kHz':>7} {'bins run':>8} {'PHASE off':>9}")
    for threshold in THRESHOLDS:
        detected = 16 * peaks >= threshold * means
        for rule_name, rule in (("old", old_rule), ("new", new_rule)):
            none = right = wrong = pull = phase_off = farthest = run = 0
            bins_off = [0, 0, 0]
            for trial in range(trials):
                chosen = rule(detected[trial], peaks[trial])
                run += bins_run(rule, chosen, bins)
                if chosen < 0:
                    none += 1
                    continue
                distance = abs(int(bin_offsets[chosen]) - int(offsets[trial]))
                farthest = max(farthest, distance)
                if distance <= PULL_IN:
                    pull += 1
                if distance <= BIN_HALF:
                    right += 1
                    if found[trial, chosen] != delays[trial]:
                        phase_off += 1
                else:
                    wrong += 1
                    bins_off[min(3, round(distance / BIN_STEP)) - 1] += 1
            report.append(f"{threshold:4d} {rule_name:>4} {rate_text(none, trials):>29} {rate_text(right, trials):>29} "
                          f"{rate_text(wrong, trials):>29} {bins_off[0]:5d} {bins_off[1]:4d} {bins_off[2]:4d} "
                          f"{pull:7d} {kilohertz(farthest):7.1f} {run / trials:8.2f} {phase_off:9d}")

    # agreement of the new rule's choice across thresholds
    choices = np.array([[new_rule(16 * peaks[trial] >= threshold * means[trial], peaks[trial]) for trial in range(trials)]
                        for threshold in THRESHOLDS])
    differing = int((choices != choices[:1]).any(axis=0).sum())
    report.append(f"New rule: {differing} of {trials} trials hand off at a bin that differs between the thresholds.")

    # detection of single bins by distance
    distance = np.abs(bin_offsets[None, :] - offsets[:, None]) / WORD_SCALE / 1e3
    edges = (0, 15, 30, 45, 60, 90, 120, 180, 1e9)
    report.append("")
    report.append("Bins detected by distance from the signal (kHz), rate over the bins in each class")
    report.append(f"{'R':>4} " + " ".join(f"{f'{low}-{high}' if high < 1e9 else f'{low}+':>11}"
                                          for low, high in zip(edges[:-1], edges[1:])))
    for threshold in THRESHOLDS:
        detected = 16 * peaks >= threshold * means
        cells = []
        for low, high in zip(edges[:-1], edges[1:]):
            mask = (distance >= low) & (distance < high)
            cells.append(f"{100 * detected[mask].mean():10.2f}%" if mask.any() else f"{'-':>11}")
        report.append(f"{threshold:4d} " + " ".join(cells))


def main():
    began = time.time()
    report = []
    self_check(report)

    # sweeps
    SWEEPS[1024] = Sweep([(number - BIN_COUNT // 2) * BIN_STEP for number in range(BIN_COUNT)], 1024, 0)
    SWEEPS[256] = Sweep(SWEEPS[1024].offsets, 256, 900)
    SWEEPS["noiseless"] = Sweep([0], 1024, 0)
    for sweep in SWEEPS.values():
        for number in range(len(sweep.offsets)):
            sweep.bin_arrays(number)

    for window in (1024, 256):
        add_setting(f"A8-centre-W{window}", window, 8, "centre", 2000)
        add_setting(f"A8-anywhere-W{window}", window, 8, "anywhere", 2000)
        add_setting(f"noise-W{window}", window, 0, "none", 600)
        for amplitude in (24, 48):
            add_setting(f"A{amplitude}-centre-W{window}", window, amplitude, "centre", 1000)
            add_setting(f"A{amplitude}-anywhere-W{window}", window, amplitude, "anywhere", 1000)

    # noiseless tasks
    rng = np.random.default_rng(NOISELESS_SEED)
    noiseless_phase = int(rng.integers(0, 2 ** 32))
    noiseless_delay = int(rng.integers(0, CODE_CHIPS))
    noiseless_tasks = [(amplitude, 1e3 * k, noiseless_phase, noiseless_delay)
                       for amplitude in (100, 24) for k in range(-400, 405, 5)]

    tasks = []
    for setting in SETTINGS:
        for chunk in range(-(-setting["trials"] // CHUNK)):
            tasks.append((setting["key"], chunk, min(CHUNK, setting["trials"] - chunk * CHUNK)))

    print(f"running {len(noiseless_tasks)} noiseless bins and {len(tasks)} chunks of trials on {WORKERS} workers",
          flush=True)
    context = multiprocessing.get_context("fork")
    with context.Pool(WORKERS) as pool:
        rows = {100: [], 24: [], "phase": noiseless_phase, "delay": noiseless_delay}
        for amplitude, residual, peak, phase, mean in pool.imap(run_noiseless, noiseless_tasks, chunksize=8):
            rows[amplitude].append((residual, peak, phase, mean))
        print(f"noiseless bins done, {time.time() - began:.0f} s", flush=True)

        parts = {setting["key"]: [] for setting in SETTINGS}
        done = {setting["key"]: 0 for setting in SETTINGS}
        for key, peaks, means, found, offsets, delays in pool.imap_unordered(run_chunk, tasks):
            parts[key].append((peaks, means, found, offsets, delays))
            done[key] += len(offsets)
            if done[key] % 250 == 0 or done[key] == SETTINGS[key]["trials"]:
                print(f"{SETTINGS[key]['name']}: {done[key]} of {SETTINGS[key]['trials']} trials, "
                      f"{time.time() - began:.0f} s", flush=True)

    results = {}
    for key, chunks in parts.items():
        results[key] = {name: np.concatenate([chunk[index] for chunk in chunks])
                        for index, name in enumerate(("peaks", "means", "found", "offsets", "delays"))}

    # tables
    noiseless_section(report, rows)
    report.append("")
    report.append("False alarms")
    report.append("------------")
    for setting in SETTINGS:
        if setting["placement"] == "none":
            false_alarm_section(report, results[setting["key"]], setting)
    report.append("")
    report.append("Sweeps of seven bins")
    report.append("--------------------")
    report.append("Old rule: hand off at the first detected bin. New rule: go on while each next bin is detected")
    report.append("with a PEAK above the best so far, and hand off at the best. Each rate is the count over the")
    report.append("trials with its Wilson 95% interval. The bin columns split the hand-offs beyond 30 kHz by their")
    report.append("distance in bin steps, <=37.5k counts hand-offs within the carrier loop's pull-in, max kHz is")
    report.append("the largest distance of a hand-off from the signal, bins run is the mean number of bins a sweep")
    report.append("correlates before it stops, and PHASE off counts hand-offs within 30 kHz whose PHASE is not the")
    report.append("signal's code delay.")
    for setting in SETTINGS:
        if setting["placement"] != "none":
            outcome_section(report, results[setting["key"]], setting, SWEEPS[setting["window"]])

    elapsed = time.time() - began
    header = [
        "Generated by scripts/acq_bin_choice.py. Do not edit.",
        f"Seeds: code {CODE_SEED}, self-check {CHECK_SEED}, noiseless phase {NOISELESS_SEED}, "
        f"trials {TRIAL_SEED} (numpy default_rng, one stream per setting and chunk of {CHUNK}).",
        "Trials: " + ", ".join(f"{setting['name']} {setting['trials']}" for setting in SETTINGS) + ".",
        f"Run time {elapsed:.0f} s on {WORKERS} worker processes, numpy {np.__version__}.",
        "",
        "Model",
        "-----",
        "Every sample is formed as the testbench forms it: amplitude times chip times data times the cosine",
        "of the beat phase, rounded away from zero, plus uniform noise of +-32 drawn afresh for every sample",
        "of every period, clipped to +-127. The carrier word is CARR_NOM (0x40000000) plus the signal's",
        "offset, with a random start phase per trial. The code is a random +-1 code of 1,024 chips, and the",
        "code delay is a whole number of chips drawn at random within the window. Data symbols are random,",
        "one per code period of the received code. The NCO phase and the carrier word are followed cycle by",
        "cycle from reset, so the first six baseband cycles of every bin after bin 0 carry the previous",
        "bin's offset. Mixer, correlators, squarer, grid and peak search follow the specification's fixed",
        "point exactly. Bins are 60 kHz apart (word step 1,574,402), the middle one at offset 0. With W = 256",
        "the window starts at phase 900 and wraps past 1023. Noise-only bins have no beat at all.",
        "",
    ]
    text = "\n".join(header + report) + "\n"
    print(text, flush=True)
    with open(OUTPUT, "w") as handle:
        handle.write(text)
    print(f"wrote {os.path.normpath(OUTPUT)}, {elapsed:.0f} s", flush=True)


if __name__ == "__main__":
    main()
