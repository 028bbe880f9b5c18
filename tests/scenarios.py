#!/usr/bin/env python3
# Top-level bench scenarios

"""Stimulus of every top-level bench run of claytonia_ddc.

scenarios() returns one dict per run with these keys:

    name            run and case folder name (tests/cases/<name>/)
    description     one line on what the run covers
    n_clk, n_ring   number of clk and ring_clk lines
    rst_n, adc_data, cr_err, cr_err_valid                   clk line arrays
    ring_rst_n, ring_load, ring_shift, ring_din             ring line arrays
    measured        clk lines whose error word is measured for the loop latency
    throughput      True for the run that measures output samples per cycle
    ring_checks     (ring line, byte) pairs that the model's ring_dout must hold, checked as the case is written

Clk line k is sampled at the clk edge at 1000 + P k ps, with P the clk period given to scenarios() (889 ps unless
stated), and ring line j at the ring_clk edge at 2700 + 5000 j ps.
A latency run may measure several error words. For the lines from measured word i up to the next measured word, the
alternative output is the model's output with word i alone left out, and info.hex lists every measured line from
line 3 on.
"""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))
import ddc_arith as arith
import timing
from gen_cases import FFT_WIDTH

NOMINAL_CLK_PS = 889
CLK_FIRST_PS = 1000
RING_PS = 5000
RING_FIRST_PS = 2700

# Resets
MIN_RESET_NS = 20
RESET_CLK_LINES = 30
RESET_RING_LINES = 5
MIN_RESET_RING_LINES = -(-MIN_RESET_NS * 1000 // RING_PS)

# Ring edges that coincide with a clk edge recur every COINCIDENCE_PERIOD ring cycles from COINCIDENT_RING_LINE, or
# never (None) when no clk edge can meet a ring edge. Loads and resets keep clear of them, so that no crossing
# depends on the order of two simultaneous edges.
COINCIDENCE_GUARD = 5


def set_clk_period(period_ps):
    """Times every scenario for a clk period in ps."""
    global CLK_PS, MIN_RESET_CLK_LINES, COINCIDENT_RING_LINE, COINCIDENCE_PERIOD
    CLK_PS = int(period_ps)
    MIN_RESET_CLK_LINES = -(-MIN_RESET_NS * 1000 // CLK_PS)
    if RESET_CLK_LINES < MIN_RESET_CLK_LINES:
        raise ValueError(f"a power-up reset of {RESET_CLK_LINES} clk lines is under {MIN_RESET_NS} ns at {CLK_PS} ps")
    COINCIDENCE_PERIOD = CLK_PS // math.gcd(RING_PS, CLK_PS)
    COINCIDENT_RING_LINE = next((j for j in range(COINCIDENCE_PERIOD)
                                 if (RING_FIRST_PS - CLK_FIRST_PS + RING_PS * j) % CLK_PS == 0), None)


set_clk_period(NOMINAL_CLK_PS)


def clk_time(k):
    return CLK_FIRST_PS + CLK_PS * k


def ring_time(j):
    return RING_FIRST_PS + RING_PS * j


def clk_after_ring(j):
    """First clk line whose edge comes after ring edge j."""
    return (ring_time(j) - CLK_FIRST_PS) // CLK_PS + 1


def ring_after_clk(k):
    """First ring line whose edge comes after clk edge k."""
    return max(0, (clk_time(k) - RING_FIRST_PS) // RING_PS + 1)


def near_coincidence(j, span=0):
    """True when ring lines j to j + span come within the guard of a coincident edge."""
    if COINCIDENT_RING_LINE is None:
        return False
    first = j - COINCIDENCE_GUARD
    last = j + span + COINCIDENCE_GUARD
    m = max(0, (first - COINCIDENT_RING_LINE) // COINCIDENCE_PERIOD)
    while COINCIDENT_RING_LINE + m * COINCIDENCE_PERIOD <= last:
        if COINCIDENT_RING_LINE + m * COINCIDENCE_PERIOD >= first:
            return True
        m += 1
    return False


def clear_of_coincidence(j, span):
    while near_coincidence(j, span):
        j += 1
    return j


def config_bytes(run=1, loop=1, load_init=0, nco=1, ifbin=64, init=0, pshift=4, ishift=8, spare=0, status=(0, 0, 0)):
    """Eight ring bytes in shift order, R7 first."""
    r0 = run | (loop << 1) | (load_init << 2) | (nco << 3) | ((spare & 0xF) << 4)
    init &= 0xFFFF
    r4 = (pshift & 0xF) | ((ishift & 0xF) << 4)
    r5, r6, r7 = status
    return [r7, r6, r5, r4, (init >> 8) & 0xFF, init & 0xFF, ifbin & 0x7F, r0]


def bins_to_init(bins):
    return int(round(bins * 256))


# Signals
def rrc_taps(beta, sps, span):
    t = np.arange(-span * sps, span * sps + 1) / sps
    taps = np.zeros(len(t))
    for n, x in enumerate(t):
        if abs(x) < 1e-9:
            taps[n] = 1.0 - beta + 4 * beta / np.pi
        elif abs(abs(x) - 1 / (4 * beta)) < 1e-9:
            taps[n] = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * beta))
                                           + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
        else:
            num = np.sin(np.pi * x * (1 - beta)) + 4 * beta * x * np.cos(np.pi * x * (1 + beta))
            taps[n] = num / (np.pi * x * (1 - (4 * beta * x) ** 2))
    return taps / np.sqrt(np.sum(taps ** 2))


def qam_baseband(n_samples, sps, order, rng, beta=0.25):
    """Unit-rms QAM baseband at the ADC sample rate."""
    side = int(round(np.sqrt(order)))
    levels = np.arange(side) * 2 - (side - 1)
    n_symbols = n_samples // sps + 16
    symbols = rng.choice(levels, n_symbols) + 1j * rng.choice(levels, n_symbols)
    upsampled = np.zeros(n_symbols * sps, dtype=complex)
    upsampled[::sps] = symbols
    shaped = np.convolve(upsampled, rrc_taps(beta, sps, 6), mode="same")[:n_samples]
    return shaped / np.sqrt(np.mean(np.abs(shaped) ** 2))


def carrier(freq_bins):
    """Unit complex carrier with a frequency in bins per ADC sample."""
    phase = 2 * np.pi * np.cumsum(np.asarray(freq_bins, dtype=float)) / 256.0
    return np.exp(1j * phase)


def words_from_samples(samples):
    """Clip to 8 bits and pack four samples a word, the oldest in bits 7:0."""
    clipped = np.clip(np.round(samples), -128, 127).astype(np.int64) & 0xFF
    clipped = clipped[: len(clipped) // 4 * 4].reshape(-1, 4)
    words = clipped[:, 0] | (clipped[:, 1] << 8) | (clipped[:, 2] << 16) | (clipped[:, 3] << 24)
    return words.astype(np.uint32)


def per_sample(freq_per_line):
    return np.repeat(np.asarray(freq_per_line, dtype=float), 4)


def ring_lines_to(last_clk_edge):
    """Ring lines whose output is read by the time the last clk line's output is read."""
    return (last_clk_edge + 400 - 2000 - RING_FIRST_PS) // RING_PS + 1


def fill(values, count, draw):
    """The first count values, with draw(n) giving any further n."""
    return values[:count] if count <= len(values) else np.concatenate([values, draw(count - len(values))])


class Case:
    """Stimulus of one run on the clk and ring line grids."""

    def __init__(self, name, n_clk, seed, description):
        self.name = name
        self.description = description

        # Keep the length in time that n_clk lines have at the nominal period, because ring_clk paces the ring
        # sequences at every clk period
        nominal_ring = ring_lines_to(CLK_FIRST_PS + NOMINAL_CLK_PS * (n_clk - 1))
        self.n_clk = -(-n_clk * NOMINAL_CLK_PS // CLK_PS)
        self.n_ring = ring_lines_to(clk_time(self.n_clk - 1))

        # Draw the random lines of the nominal length first, so that the case's later draws start from the same state
        # at any period. Lines beyond that length come from a second stream.
        self.rng = np.random.default_rng(seed)
        extra = np.random.default_rng([seed, CLK_PS])
        self.rst_n = np.ones(self.n_clk, dtype=np.uint8)
        self.adc_data = fill(self.rng.integers(0, 1 << 32, n_clk, dtype=np.uint64), self.n_clk,
                             lambda count: extra.integers(0, 1 << 32, count, dtype=np.uint64)).astype(np.uint32)
        self.cr_err = fill(self.rng.integers(-32768, 32768, n_clk), self.n_clk,
                           lambda count: extra.integers(-32768, 32768, count)).astype(np.int16)
        self.cr_err_valid = np.zeros(self.n_clk, dtype=np.uint8)
        self.ring_rst_n = np.ones(self.n_ring, dtype=np.uint8)
        self.ring_load = np.zeros(self.n_ring, dtype=np.uint8)
        self.ring_shift = np.zeros(self.n_ring, dtype=np.uint8)
        self.ring_din = fill(self.rng.integers(0, 256, nominal_ring), self.n_ring,
                             lambda count: extra.integers(0, 256, count)).astype(np.uint8)
        self.measured = []
        self.throughput = False
        self.ring_checks = []
        self.events = []

    # resets
    def clk_reset(self, k, length):
        self.rst_n[k:k + length] = 0
        self.events.append(("rst_n", ring_after_clk(k) - 1, ring_after_clk(k + length) + 1))
        return k + length + 2

    def ring_reset(self, j, length):
        self.ring_rst_n[j:j + length] = 0
        self.events.append(("ring_rst_n", j, j + length + 1))
        return j + length + 2

    def start(self):
        """Both resets at power-up; returns cycle 0 and the first free ring line."""
        cycle0 = self.clk_reset(0, RESET_CLK_LINES)
        self.ring_reset(0, RESET_RING_LINES)
        return cycle0, ring_after_clk(cycle0) + 8

    # ring host
    def shift(self, j, values):
        for value in values:
            self.ring_shift[j] = 1
            self.ring_din[j] = value & 0xFF
            j += 1
        return j

    def load(self, j, shift_value=None):
        self.ring_load[j] = 1
        self.events.append(("ring_load", j, j + 3))
        if shift_value is not None:
            self.ring_shift[j] = 1
            self.ring_din[j] = shift_value & 0xFF
        return j + 1

    def configure(self, j, **settings):
        """Shift a configuration in and load it; returns the line after the load."""
        j = self.shift(j, config_bytes(**settings))
        return self.load(j)

    # clk side
    def signal(self, first, last, samples):
        words = words_from_samples(samples)
        self.adc_data[first:last] = words[: last - first]

    def error_word(self, k, value):
        self.cr_err[k] = int(value)
        self.cr_err_valid[k] = 1

    def blocks(self, cycle0, first, count, position, spacing=48):
        """Clk lines of one error word a block, from block `first` at a frame position."""
        return [cycle0 + (first * 48) + position + n * spacing for n in range(count)]

    def check(self):
        for kind, first, last in self.events:
            if near_coincidence(first, last - first):
                raise ValueError(f"{self.name}: {kind} at ring lines {first}..{last} is near a coincident edge")
        if max(self.measured, default=0) >= self.n_clk:
            raise ValueError(f"{self.name}: measured word beyond the case")

    def as_dict(self):
        self.check()
        return {
            "name": self.name,
            "description": self.description,
            "n_clk": self.n_clk,
            "n_ring": self.n_ring,
            "rst_n": self.rst_n,
            "adc_data": self.adc_data,
            "cr_err": self.cr_err,
            "cr_err_valid": self.cr_err_valid,
            "ring_rst_n": self.ring_rst_n,
            "ring_load": self.ring_load,
            "ring_shift": self.ring_shift,
            "ring_din": self.ring_din,
            "measured": sorted(self.measured),
            "throughput": self.throughput,
            "ring_checks": list(self.ring_checks),
        }


def integrator_step(err, ishift):
    """Integrator change in bins for one error word."""
    return err * 2.0 ** (15 - ishift - 27)


def word_for_step(bins, ishift):
    return int(round(bins * 2.0 ** (27 + ishift - 15)))


def tracked_frequency(case, first, last, ishift, start_bins=0.0, low=-1e9, high=1e9):
    """Integrator estimate per clk line from the case's error words (no gains beyond the integral)."""
    freq = np.zeros(last - first)
    value = start_bins
    for k in range(first, last):
        if case.cr_err_valid[k] and case.rst_n[k]:
            value = min(high, max(low, value + integrator_step(int(case.cr_err[k]), ishift)))
        freq[k - first] = value
    return freq


# Runs
def workload():
    case = Case("workload", 7000, 101, "sustained 16-QAM near the carrier, tracked error words once per block")
    cycle0, j = case.start()
    j = clear_of_coincidence(j, 12)
    case.configure(j, load_init=1, init=bins_to_init(0.30), pshift=4, ishift=4)
    n = case.n_clk

    # carrier drifts upward through the run
    drift = 0.31 + 0.25 * np.arange(n) / n
    baseband = qam_baseband(4 * n, 8, 16, case.rng)
    samples = 38.0 * np.real(baseband * carrier(64 + per_sample(drift)))
    case.signal(0, n, samples)

    # error words from a simple tracker
    estimate = 0.30
    for k in case.blocks(cycle0, 4, (n - cycle0) // 48 - 5, 40):
        noise = case.rng.normal(0.0, 0.01)
        err = int(np.clip(round((drift[k] - estimate + noise) * 4096), -32767, 32767))
        case.error_word(k, err)
        estimate += integrator_step(err, 4)
    case.throughput = True
    return case


def latency():
    case = Case("latency", 2400, 102, "error-word steps of 0x4000 and -0x4000, loop latency against the alternative output")
    cycle0, _ = case.start()
    n = case.n_clk
    samples = 100.0 * np.real(carrier(np.full(4 * n, 64.2)))
    case.signal(0, n, samples)

    # small words once per block
    for k in case.blocks(cycle0, 1, 14, 30):
        case.error_word(k, case.rng.integers(-200, 200))

    # measured steps, each undone by a zero word
    k = 800
    for step in (0x4000, -0x4000, 0x4000, -0x4000, 0x4000, -0x4000):
        case.error_word(k, step)
        case.measured.append(k)
        case.error_word(k + 90, 0)
        k += 203
    return case


def ramp():
    case = Case("ramp", 10000, 103, "integrator ramps across bin boundaries up and down at every block number mod 4")
    cycle0, j = case.start()
    n = case.n_clk
    j = clear_of_coincidence(j, 12)
    case.configure(j, ishift=5)

    # first pass one word a block, a crossing every five blocks
    up = word_for_step(0.2, 5)
    steps = [up] * 16 + [-up] * 32 + [up] * 16
    lines = case.blocks(cycle0, 5, len(steps), 44)

    # second pass drifts through every frame position
    fine = word_for_step(0.15, 5)
    second = [fine] * 18 + [-fine] * 36 + [fine] * 18
    lines += case.blocks(cycle0, 5 + len(steps) + 2, len(second), 5, spacing=49)
    steps += second
    for k, err in zip(lines, steps):
        case.error_word(k, err)

    # third pass steps the offset with every word, one frame position further each time
    j = clear_of_coincidence(ring_after_clk(lines[-1] + 60), 12)
    j = case.configure(j, ishift=3)
    third = clk_after_ring(j)
    toggle = word_for_step(0.8, 3)
    for i in range(48):
        case.error_word(third + 200 + 49 * i, toggle if i % 2 == 0 else -toggle)

    # tone that follows the integrator
    freq = tracked_frequency(case, 0, third, 5)
    freq = np.concatenate([freq, tracked_frequency(case, third, n, 3, start_bins=freq[-1])]) + 0.1
    samples = 95.0 * np.real(carrier(64 + per_sample(freq)))
    case.signal(0, n, samples)
    if third + 200 + 49 * 48 > n - 300:
        raise ValueError("ramp: sequence longer than the case")
    return case


def clamp():
    case = Case("clamp", 6000, 104, "carrier swept past both offset clamps and back, IF bin changed under a clamped integrator")
    cycle0, j = case.start()
    n = case.n_clk
    j = clear_of_coincidence(j, 12)
    j = case.configure(j, ishift=1)
    limits = [(0, -33, 33)]

    # sweep past +32 and -32 bins at the default IF bin, stop at +30
    step = word_for_step(1.5, 1)
    sweep = [step] * 24 + [-step] * 48 + [step] * 42
    lines = case.blocks(cycle0, 4, len(sweep), 20, spacing=24)
    for k, err in zip(lines, sweep):
        case.error_word(k, err)

    # IF bin 90 clamps the integrator to +7 bins when applied
    j = clear_of_coincidence(ring_after_clk(lines[-1] + 60), 12)
    j = case.configure(j, ifbin=90, ishift=1)
    limits.append((clk_after_ring(j), -59, 7))
    k = clk_after_ring(j) + 150
    small = word_for_step(0.6, 1)
    sweep = [small] * 4 + [-small] * 30
    lines = [k + 24 * i for i in range(len(sweep))]
    for kk, err in zip(lines, sweep):
        case.error_word(kk, err)

    # IF bin 40 clamps it to -9 bins, then past the low edge and back
    j = clear_of_coincidence(ring_after_clk(lines[-1] + 60), 12)
    j = case.configure(j, ifbin=40, ishift=1)
    limits.append((clk_after_ring(j), -9, 57))
    k = clk_after_ring(j) + 150
    sweep = [-small] * 12 + [small] * 25
    lines = [k + 24 * i for i in range(len(sweep))]
    for kk, err in zip(lines, sweep):
        case.error_word(kk, err)

    # back to IF bin 64, status of the last stretch
    j = clear_of_coincidence(ring_after_clk(lines[-1] + 60), 12)
    j = case.configure(j, ishift=1)
    limits.append((clk_after_ring(j), -33, 33))
    case.shift(j + 8, case.rng.integers(0, 256, 9))

    # carrier at the IF bin plus the integrator, inside the band
    freq = np.zeros(n)
    for index, (line, low, high) in enumerate(limits):
        last = limits[index + 1][0] if index + 1 < len(limits) else n
        ifbin = {-33: 64, -59: 90, -9: 40}[low]
        start = freq[line - 1] - ifbin if line > 0 else 0.0
        track = tracked_frequency(case, line, last, 1, start_bins=min(high, max(low, start)), low=low, high=high)
        freq[line:last] = ifbin + track
    samples = 90.0 * np.real(carrier(per_sample(np.clip(freq, 8, 120) + 0.3)))
    case.signal(0, n, samples)
    if lines[-1] > n - 300:
        raise ValueError("clamp: sequence longer than the case")
    return case


def fullscale(width=FFT_WIDTH):
    case = Case("fullscale", 9100, 105, "clipping 16-QAM, an overdriven tone and two-level noise at every NCO table phase, "
                "saturation status, then blocks that saturate one stage alone or carry flagged bin words")
    cycle0, j = case.start()
    n = 5200

    # NCO steps 5 * 2^12 per sample, so every table address is hit
    j = clear_of_coincidence(j, 12)
    case.configure(j, loop=0, load_init=1, init=16 * 5)

    # clipping QAM, then an overdriven tone
    baseband = qam_baseband(4 * n, 8, 16, case.rng)
    qam = 75.0 * np.real(baseband * carrier(np.full(4 * n, 64.3125)))
    tone = 300.0 * np.real(carrier(np.full(4 * n, 64.3125))) + 60.0 * np.real(carrier(np.full(4 * n, 80.7)))
    samples = qam.copy()
    samples[4 * 2200:4 * 3000] = tone[4 * 2200:4 * 3000]

    # two-level full-scale noise saturates the FFT multipliers
    samples[4 * 3000:4 * 3600] = np.where(case.rng.integers(0, 2, 4 * 600) == 1, 127, -128)
    case.signal(0, n, samples)

    # error words that the disabled loop must ignore
    for k in range(cycle0, n, 37):
        case.error_word(k, case.rng.integers(-32768, 32768))

    # status after each stretch, then the NCO backwards
    j = clear_of_coincidence(ring_after_clk(2150), 12)
    j = case.configure(j, loop=0, load_init=1, init=16 * 5)
    j = clear_of_coincidence(ring_after_clk(3550), 12)
    j = case.configure(j, loop=0, load_init=1, init=-16 * 7)
    j = clear_of_coincidence(ring_after_clk(4900), 12)
    j = case.configure(j, loop=0, init=-16 * 7)
    case.shift(j + 8, case.rng.integers(0, 256, 9))

    # first IFFT butterfly and split alone, from a clk reset
    status_stretch(case, n, j + 20, width)
    return case


def ring():
    case = Case("ring", 7600, 106, "ring configuration in mid-traffic, readback, pass-through and every control bit")
    cycle0, j = case.start()
    n = case.n_clk
    baseband = qam_baseband(4 * n, 10, 4, case.rng)
    samples = 70.0 * np.real(baseband * carrier(np.full(4 * n, 64.2)))
    case.signal(0, n, samples)

    # error words two edges before every frame boundary, so each apply meets one at E2
    for k in range(cycle0 + 46, n, 48):
        case.error_word(k, case.rng.integers(-3000, 3000))

    # pass-through of chained bytes
    j = case.shift(j, case.rng.integers(0, 256, 24))
    j += 3

    def next_slot(j, span=30):
        return clear_of_coincidence(j, span)

    # plain configuration with unused bits
    j = next_slot(j)
    j = case.configure(j, ifbin=66, pshift=3, ishift=7, spare=0xA, status=(0x5A, 0xC3, 0x0F))
    j += 10

    # load on the last shift edge takes R0 to R4 from before it
    j = next_slot(j)
    j = case.shift(j, config_bytes(ifbin=62, init=0x1234, pshift=5, ishift=9, spare=0x5))
    j = case.load(j, shift_value=0x77)
    j += 10

    # second load before the status returns
    j = next_slot(j)
    j = case.configure(j, ifbin=63, pshift=2, ishift=6)
    j = case.load(j + 1)
    j += 10

    # status return waits while the host shifts
    j = next_slot(j)
    j = case.configure(j, ifbin=64, pshift=4, ishift=8, spare=0x3)
    j = case.shift(j, case.rng.integers(0, 256, 14))
    j += 10

    # run off for some blocks
    j = next_slot(j + 20)
    j = case.configure(j, run=0)
    j = next_slot(j + 40)
    j = case.configure(j, run=1)

    # NCO held at zero phase
    j = next_slot(j + 60)
    j = case.configure(j, nco=0)
    j = next_slot(j + 60)
    j = case.configure(j, nco=1)

    # loop disabled holds the integrator
    j = next_slot(j + 40)
    j = case.configure(j, loop=0, ifbin=65)
    j = next_slot(j + 50)
    j = case.configure(j, loop=1, ifbin=65)

    # initial frequency with and without load_init
    j = next_slot(j + 50)
    j = case.configure(j, load_init=1, init=bins_to_init(-1.5), ifbin=60)
    j = next_slot(j + 50)
    j = case.configure(j, load_init=0, init=bins_to_init(2.5), ifbin=60)
    j = next_slot(j + 50)
    j = case.configure(j, load_init=1, init=bins_to_init(1.25), ifbin=64, pshift=6, ishift=5)

    # readback of the last status and chained bytes
    j += 10
    j = case.shift(j, case.rng.integers(0, 256, 20))
    if j > case.n_ring:
        raise ValueError("ring: sequence longer than the case")
    return case


def reset_clk():
    case = Case("reset_clk", 9000, 107, "rst_n alone at every point of a transfer after odd and even numbers of loads")
    cycle0, j = case.start()
    n = case.n_clk
    samples = 90.0 * np.real(carrier(np.full(4 * n, 64.25)))
    case.signal(0, n, samples)
    for k in range(cycle0 + 17, n, 48):
        case.error_word(k, case.rng.integers(-4000, 4000))

    loads = 0
    offsets = [d for d in range(-5, 23) for _ in range(2)]
    for i, d in enumerate(offsets):
        j = clear_of_coincidence(j, 20)
        settings = dict(load_init=int(case.rng.integers(0, 2)), ifbin=int(case.rng.integers(60, 69)),
                        init=int(case.rng.integers(-300, 300)), pshift=int(case.rng.integers(2, 7)),
                        ishift=int(case.rng.integers(5, 11)))
        j = case.configure(j, **settings)
        loads += 1
        k = clk_after_ring(j - 1) + d
        length = MIN_RESET_CLK_LINES + (i % 6) * 2

        # words in the last reset cycles and at cycle 0
        cycle0 = case.clk_reset(k, length)
        case.error_word(cycle0 - 2, 0x7000)
        case.error_word(cycle0 - 1, -0x7000)
        case.error_word(cycle0, case.rng.integers(-4000, 4000))
        j = ring_after_clk(cycle0) + 1

        # long stretches let the output return on the defaults, then on a load
        if i in (17, 37):
            j = clear_of_coincidence(j + 60, 14)
            j = case.configure(j, ifbin=66, pshift=3, ishift=6)
            j += 50
    if clk_time(clk_after_ring(j)) > clk_time(n - 100):
        raise ValueError("reset_clk: sequence longer than the case")
    return case


def reset_ring():
    case = Case("reset_ring", 6600, 108, "ring_rst_n alone at every point of a transfer after odd and even numbers of loads")
    cycle0, j = case.start()
    n = case.n_clk
    baseband = qam_baseband(4 * n, 10, 4, case.rng)
    samples = 70.0 * np.real(baseband * carrier(np.full(4 * n, 63.8)))
    case.signal(0, n, samples)
    for k in range(cycle0 + 30, n, 48):
        case.error_word(k, case.rng.integers(-2000, 2000))

    plan = [(e, extra) for _ in range(2) for e in range(-1, 7) for extra in (0, 1)]
    for i, (e, extra) in enumerate(plan):
        j = clear_of_coincidence(j, 40)
        if extra:
            j = case.configure(j, ifbin=int(case.rng.integers(60, 69)), pshift=3, ishift=7)
            j += 8
        j = case.configure(j, load_init=i % 2, ifbin=int(case.rng.integers(60, 69)),
                           init=int(case.rng.integers(-200, 200)), pshift=int(case.rng.integers(2, 7)),
                           ishift=int(case.rng.integers(5, 11)))
        length = MIN_RESET_RING_LINES + i % 3
        j = case.ring_reset(j - 1 + e, length)

        # first ring cycle after the reset: a load that is not taken and a shift
        if i % 4 == 0:
            case.load(j)
        elif i % 4 == 1:
            case.shift(j, [0xA5])
        j += 6
    case.shift(j, case.rng.integers(0, 256, 10))
    if clk_after_ring(j) > n - 100:
        raise ValueError("reset_ring: sequence longer than the case")
    return case


def reset_both():
    case = Case("reset_both", 5200, 109, "both resets together at minimum length, accesses in the first cycle after each")
    cycle0, j = case.start()
    n = case.n_clk
    samples = 100.0 * np.real(carrier(np.full(4 * n, 64.45)))
    case.signal(0, n, samples)

    for e in range(-1, 6):
        j = clear_of_coincidence(j, 30)
        j = case.configure(j, load_init=1, init=bins_to_init(0.9), ifbin=65, pshift=3, ishift=6)
        reset_line = j - 1 + e
        ring_end = case.ring_reset(reset_line, MIN_RESET_RING_LINES)
        k = (ring_time(reset_line) - 2500 + 600 - CLK_FIRST_PS) // CLK_PS + 1
        cycle0 = case.clk_reset(k, MIN_RESET_CLK_LINES)

        # first-cycle accesses on both sides
        case.error_word(cycle0 - 1, 0x6000)
        case.error_word(cycle0, 0x0800)
        for kk in case.blocks(cycle0, 0, 9, 12):
            case.error_word(kk, case.rng.integers(-1500, 1500))
        case.load(ring_end)
        case.shift(ring_end, [0x3C])
        case.load(ring_end + 1)

        # first load after both windows, then traffic on it
        j = max(ring_end + 10, ring_after_clk(cycle0) + 10)
        j = clear_of_coincidence(j, 12)
        j = case.configure(j, load_init=1, init=bins_to_init(-0.6), ifbin=63, pshift=5, ishift=7)
        j = ring_after_clk(clk_after_ring(j) + 480)
    if clk_after_ring(j) > n:
        raise ValueError("reset_both: sequence longer than the case")
    return case


def integrator():
    case = Case("integrator", 6400, 110, "single-LSB error words at integral shift 15 and proportional shift 15, back to back")
    cycle0, j = case.start()
    n = case.n_clk
    samples = 100.0 * np.real(carrier(np.full(4 * n, 64.1)))
    case.signal(0, n, samples)

    j = clear_of_coincidence(j, 12)
    j = case.configure(j, load_init=1, init=0, pshift=15, ishift=15)
    k = clk_after_ring(j) + 100

    # every cycle +1, then every cycle -1
    for kk in range(k, k + 2200):
        case.error_word(kk, 1)
    k += 2400
    for kk in range(k, k + 1500):
        case.error_word(kk, -1)
    k += 1550

    # status with the frequency readback
    j = clear_of_coincidence(ring_after_clk(k), 12)
    j = case.configure(j, pshift=15, ishift=15)
    k = clk_after_ring(j) + 20

    # large words until the readback moves, then small mixed words
    for kk in range(k, k + 40):
        case.error_word(kk, 32767)
    for kk in range(k + 60, n - 400):
        case.error_word(kk, case.rng.integers(-3, 4))
    j = clear_of_coincidence(ring_after_clk(k + 200), 12)
    j = case.configure(j, pshift=14, ishift=12)
    j = clear_of_coincidence(j + 60, 12)
    j = case.configure(j, pshift=15, ishift=15)
    case.shift(j + 8, case.rng.integers(0, 256, 9))
    return case


# Load pairs at the minimum spacing as (frame position of the first capture, initial frequency of the first load in
# bins or None, initial frequency of the second load or None). A load sets load_init only when it has a frequency.
# Position 9 puts the second capture on or just after the next boundary edge at 889 ps.
LOAD_PAIR_TRIALS = [(1, 5.2, None), (2, -2.7, None), (3, 3.45, None), (4, -6.1, None),
                    (5, 1.3, None), (6, 7.8, None), (7, -4.35, None), (8, 2.05, None),
                    (1, 4.6, -1.9), (2, -3.3, 6.25), (3, 2.9, -5.55), (4, -0.8, 3.7),
                    (5, 6.7, -2.35), (6, -5.1, 1.15), (7, 3.3, -7.4), (8, -1.6, 4.85),
                    (3, None, None), (6, None, None), (9, 0.7, None), (9, -0.6, 2.4)]
LOAD_SPACING = 7
LOAD_PAIR_UNUSED_INIT = -3.0
LOAD_PAIR_WORD = 7 * 4096


def load_pair():
    case = Case("load_pair", 9400, 113, "two loads seven ring cycles apart, the first captured 1 to 9 clk edges after the "
                "edge at which settings apply, with and without load_init in each, one error word, readback")
    cycle0, j = case.start()
    n = case.n_clk
    samples = 60.0 * np.real(carrier(np.full(4 * n, 64.2)))
    case.signal(0, n, samples)

    # The frame position is the frame counter after the capture edge, so it counts clk edges from the boundary edge at
    # which pending settings apply (position 0). The second capture of a pair comes 39 or 40 edges after the first at
    # 889 ps, before the same boundary up to position 7 or 8, and 43 or 44 edges after it at 800 ps, up to position 3
    # or 4.
    def capture_edge(load_line):
        return clk_after_ring(load_line) + 2 - cycle0

    def first_line(position):
        line = j + 8
        while capture_edge(line) % arith.FRAME != position or near_coincidence(line - 8, 8 + LOAD_SPACING + 3):
            line += 1
        return line

    readback = 0
    pending = list(LOAD_PAIR_TRIALS)
    while pending:
        # Take the trial whose position comes first. The ring and clk phases repeat slowly at 800 ps, so a fixed order
        # would leave long gaps.
        lines = [first_line(trial[0]) for trial in pending]
        line = min(lines)
        position, first_bins, second_bins = pending.pop(lines.index(line))
        first = bins_to_init(LOAD_PAIR_UNUSED_INIT if first_bins is None else first_bins)
        # Without load_init the second load repeats the first one's frequency at even positions and carries another at
        # odd ones, which must not reach the integrator.
        if second_bins is not None:
            second = bins_to_init(second_bins)
        elif position % 2 == 0:
            second = first
        else:
            second = bins_to_init(LOAD_PAIR_UNUSED_INIT)

        # place the first load at the position
        case.shift(line - 8, config_bytes(load_init=int(first_bins is not None), init=first))
        case.load(line)

        # Shift R5 to R0 of the second load while the first one's status waits. The second load comes on the edge at
        # which that status returns, which is the earliest edge at which it is taken.
        second_line = case.shift(line + 1, config_bytes(load_init=int(second_bins is not None), init=second)[2:])
        case.load(second_line)
        first_edge = capture_edge(line)
        second_edge = capture_edge(second_line)
        boundary = (first_edge // arith.FRAME + 1) * arith.FRAME
        merged = second_edge < boundary

        # Send one error word after the first boundary, with the loop on from both loads. When the second load applies
        # a boundary later, a wrongly kept initial load would undo the word's step there.
        case.error_word(cycle0 + boundary + 10, LOAD_PAIR_WORD)
        step = LOAD_PAIR_WORD >> 12
        if second_bins is not None:
            readback = second + step if merged else second
        elif first_bins is not None:
            readback = first + step
        else:
            readback += step
        print(f"    load_pair: position {position}, loads at ring lines {line} and {second_line}, captures at edges "
              f"{first_edge} and {second_edge}, {'one boundary' if merged else 'two boundaries'}, "
              f"readback {readback} expected")

        # Load with the loop off and shift its status out. R7 and R6 must hold the readback and R5 must be clear, which
        # also shows that the second load was taken.
        j = clear_of_coincidence(ring_after_clk(clk_after_ring(second_line) + 200), 12)
        j = case.configure(j, loop=0, init=second) - 1 + LOAD_SPACING
        case.ring_checks += [(j, (readback >> 8) & 0xFF), (j + 1, readback & 0xFF), (j + 2, 0)]
        j = case.shift(j, case.rng.integers(0, 256, 3)) + 2

    if clk_after_ring(j) > n - 100:
        raise ValueError("load_pair: sequence longer than the case")
    return case


def nco_range():
    case = Case("nco_range", 5400, 111, "initial frequency of 20 bins, proportional shift 0 with full-scale words, init at the limits")
    cycle0, j = case.start()
    n = case.n_clk

    # +20 bins with the largest proportional term
    j = clear_of_coincidence(j, 12)
    j = case.configure(j, load_init=1, init=bins_to_init(20), pshift=0, ishift=15)
    first = clk_after_ring(j)
    extremes = [32767, -32768, 16384, -16384, 32767, 0, -32768, 1, -1]
    for i, k in enumerate(range(cycle0 + 100, 1500, 48)):
        case.error_word(k, extremes[i % len(extremes)])
    for k in range(cycle0 + 120, 1500, 48):
        case.error_word(k, case.rng.integers(-32768, 32768))

    # -20 bins
    j = clear_of_coincidence(ring_after_clk(1600), 12)
    j = case.configure(j, load_init=1, init=bins_to_init(-20), pshift=0, ishift=15)
    second = clk_after_ring(j)
    for k in range(second + 100, 2900, 41):
        case.error_word(k, case.rng.integers(-32768, 32768))

    # IF bin 100 clamps init +20 to -3 bins, IF bin 30 keeps it
    j = clear_of_coincidence(ring_after_clk(3000), 12)
    j = case.configure(j, load_init=1, init=bins_to_init(20), ifbin=100, pshift=1, ishift=15)
    third = clk_after_ring(j)
    j = clear_of_coincidence(ring_after_clk(3800), 12)
    j = case.configure(j, load_init=1, init=bins_to_init(20), ifbin=30, pshift=1, ishift=15)
    fourth = clk_after_ring(j)

    # init at both ends of its range
    j = clear_of_coincidence(ring_after_clk(4500), 12)
    j = case.configure(j, load_init=1, init=0x7FFF, ifbin=64, pshift=4, ishift=8)
    j = clear_of_coincidence(j + 40, 12)
    j = case.configure(j, load_init=1, init=-0x8000, ifbin=64, pshift=4, ishift=8)
    j = clear_of_coincidence(j + 40, 12)
    case.configure(j, ifbin=64)
    for k in range(third + 100, n - 200, 53):
        case.error_word(k, case.rng.integers(-32768, 32768))

    # carrier where each setting puts the window
    freq = np.full(n, 64.3)
    freq[first:second] = 84.3
    freq[second:third] = 44.3
    freq[third:fourth] = 97.0
    freq[fourth:] = 50.3
    samples = 95.0 * np.real(carrier(per_sample(freq)))
    case.signal(0, n, samples)
    return case


# Period-8 patterns for W = 9, so that the window of centre 64 holds bins 32 and 64 and exact zeros
# bins 64 and 32 are 123 and 148, and only their sum in the first IFFT butterfly passes 255
FIRST_BUTTERFLY_PATTERN = [127, 60, -60, -60, 0, -60, -60, 60]
# Bin 32 reaches 263 in the split and is limited there, bin 64 is 0. The block before holds the first quarter of the
# pattern and its IFFT output peaks at 249, so a stronger pattern would saturate the IFFT there.
SPLIT_PATTERN = [127, 96, 0, -96, -127, -96, 0, 96]


# Four full-scale pairs z[8 + 32 m] of signs +, -, +, - meet at position 40 of the first pass as (254, 254), and the
# twiddle of angle -45 degrees there saturates. The flag reaches every bin k = 2 mod 4, so the first flagged word of
# the window is read in cycle 2, while every bin stays below 9 and nothing else saturates.
def flag_pattern():
    samples = np.zeros(256, dtype=np.int64)
    for index, sign in enumerate((1, -1, 1, -1)):
        pair = 8 + 32 * index
        samples[2 * pair:2 * pair + 2] = 127 * sign
    return samples


FLAG_FIRST_CYCLE = 2


def ifft_saturations(y_re, y_im, width):
    """Saturation counts of the IFFT stages in graph order and of the output conversion, and the 10-bit samples."""
    re = np.asarray(y_re, dtype=np.int64)
    im = np.asarray(y_im, dtype=np.int64)
    flag = np.zeros(re.shape, dtype=bool)
    clip = arith.saturating(width)
    counts = []
    for length in (64, 16, 4):
        quarter = length // 4
        re, im, flag, sat = arith.butterfly(re, im, flag, 2 * quarter, clip)
        counts.append(int(np.count_nonzero(sat)))
        re, im = arith.trivial_rotation(re, im, length, +1)
        re, im, flag, sat = arith.butterfly(re, im, flag, quarter, clip)
        counts.append(int(np.count_nonzero(sat)))
        if quarter > 1:
            re, im, sat = arith.twiddle_stage(re, im, length, width, width, conjugate=True)
            counts.append(int(np.count_nonzero(sat)))
    re, sat_re = arith.to_output10(re, width)
    im, sat_im = arith.to_output10(im, width)
    counts.append(int(np.count_nonzero(sat_re | sat_im)))
    return counts, arith.positions_to_bins(re, 6), arith.positions_to_bins(im, 6)


def block_sources(words, width):
    """Status sources of one block at centre 64, q 0 and NCO phase 0: first read cycle with a flagged word (None
    without one), saturations in X, IFFT counts, rotator."""
    bins_re, bins_im, bins_flag = arith.block_spectrum(arith.adc_unpack(words), width)
    y_re, y_im, _ = arith.real_split(bins_re, bins_im, bins_flag, 64, 0, width)
    _, _, saturated = arith.real_split(bins_re, bins_im, np.zeros_like(bins_flag), 64, 0, width)
    window = arith.window_bins(64)
    flagged = bins_flag[window] | bins_flag[(128 - window) % 128]
    cycles = [cycle for cycle in range(32) if flagged[cycle] or flagged[cycle + 32]]
    counts, time_re, time_im = ifft_saturations(y_re, y_im, width)
    rotator = any(arith.rotate(time_re[m], time_im[m], 0)[2] for m in range(arith.KEEP_FIRST, arith.KEEP_LAST + 1))
    return cycles[0] if cycles else None, int(np.count_nonzero(saturated)), counts, rotator


# Status captures as (pattern, load placed exactly, capture edge after the block's read start)
# The flag captures fall on the edge at which the first flagged word is held and on the next one.
STATUS_PLAN = [("ifft", "first", 11), ("split", "first", 7), ("ifft", "second", 83), ("split", "second", 10),
               ("ifft", "first", 11), ("split", "second", 10),
               ("flag", "first", timing.FLAGGED_WORD_STICKY + FLAG_FIRST_CYCLE),
               ("flag", "second", timing.FLAGGED_WORD_STICKY + FLAG_FIRST_CYCLE + 1)]


def status_stretch(case, start, j, width, plan=None):
    """Reset the clk domain at line start, then isolated saturating blocks with captures at the event edges."""
    plan = STATUS_PLAN if plan is None else plan
    cycle0 = case.clk_reset(start, RESET_CLK_LINES)
    case.adc_data[start:] = 0
    case.cr_err_valid[start:] = 0
    j = max(j, ring_after_clk(cycle0) + 8)
    read_base = cycle0 + 150

    def capture_line(load_line):
        return clk_after_ring(load_line) + 2

    def free(load_line):
        return not near_coincidence(load_line - 8, 12)

    patterns = {"ifft": FIRST_BUTTERFLY_PATTERN, "split": SPLIT_PATTERN}
    window_first = {"ifft": timing.IFFT_SAT_STICKY[0], "split": timing.SPLIT_SAT_STICKY,
                    "flag": timing.FLAGGED_WORD_STICKY + FLAG_FIRST_CYCLE}
    earliest_block = 2
    kinds = {}
    next_load = j + 8
    for kind, exact, position in plan:
        j = next_load if exact == "first" else next_load + 15
        while True:
            first = j if exact == "first" else j - 15
            second = j + 15 if exact == "first" else j
            block, rest = divmod(capture_line(j) - read_base - position, 48)
            if (rest == 0 and block >= earliest_block and free(first) and free(second)
                    and (exact == "first" or capture_line(first) <= read_base + 48 * block + window_first[kind])
                    and (exact == "second" or capture_line(second) >= read_base + 48 * block + 84)):
                break
            j += 1

        # the block's own 256 samples carry the pattern, the rest stays at zero
        lines = np.arange(cycle0 + 48 * block, cycle0 + 48 * block + 64)
        if kind == "flag":
            samples = flag_pattern()
        else:
            samples = np.asarray(patterns[kind])[(4 * (lines - cycle0))[:, None] % 8 + np.arange(4)]
        case.signal(lines[0], lines[-1] + 1, samples.reshape(-1))
        kinds[block] = kind
        case.configure(first - 8)
        case.configure(second - 8)
        print(f"    {case.name}: {kind} block {block}, loads at ring lines {first} and {second}, captures at "
              f"{capture_line(first) - read_base - 48 * block:+d} and {capture_line(second) - read_base - 48 * block:+d}")
        earliest_block = block + 4
        next_load = second + 15
    j = next_load - 7
    case.shift(j, case.rng.integers(0, 256, 9))

    # only the intended source fires in any block
    last_block = (case.n_clk - cycle0 - 64) // 48
    for block in range(last_block + 1):
        words = case.adc_data[cycle0 + 48 * block:cycle0 + 48 * block + 64]
        flagged, split_events, counts, rotator = block_sources(words, width)
        kind = kinds.get(block)
        wanted = (FLAG_FIRST_CYCLE if kind == "flag" else None, 1 if kind == "split" else 0,
                  [1 if kind == "ifft" and index == 0 else 0 for index in range(len(counts))], False)
        if (flagged, split_events, counts, rotator) != wanted:
            raise ValueError(f"{case.name}: block {block} has its first flagged word in read cycle {flagged}, "
                             f"split {split_events}, IFFT {counts}, rotator {rotator}")
    if clk_after_ring(j + 9) > case.n_clk - 100:
        raise ValueError(f"{case.name}: status stretch longer than the case")


def scenarios(width=FFT_WIDTH, clk_period=NOMINAL_CLK_PS):
    set_clk_period(clk_period)
    cases = [workload(), latency(), ramp(), clamp(), fullscale(width), ring(), reset_clk(), reset_ring(), reset_both(),
             integrator(), nco_range(), load_pair()]
    return [case.as_dict() for case in cases]


if __name__ == "__main__":
    total = 0
    for scenario in scenarios():
        total += scenario["n_clk"]
        print(f"{scenario['name']:12s} {scenario['n_clk']:6d} clk {scenario['n_ring']:5d} ring "
              f"{int(scenario['ring_load'].sum()):3d} loads {int(scenario['cr_err_valid'].sum()):5d} words "
              f"{len(scenario['measured'])} measured  {scenario['description']}")
    print(f"{total} clk lines in all")
