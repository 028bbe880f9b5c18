# Downconverter quality figures

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddc_arith as arith
import ddc_model
import timing

RESET_LINES = 30
CYCLE0_LINE = RESET_LINES + 2
CONFIG_RING_LINE = 12
SKIP_BLOCKS = 6
# Phase runs at the delivered FFT width unless --phase-width names another
PHASE_WIDTH = 9


def ring_lines(clk_lines):
    return (ddc_model.clk_time(clk_lines - 1) - ddc_model.RING_FIRST_EDGE) // ddc_model.RING_PERIOD


def config_bytes(run=1, loop=1, load_init=0, nco=1, ifbin=64, init=0, pshift=4, ishift=8):
    control = run | (loop << 1) | (load_init << 2) | (nco << 3)
    init &= 0xFFFF
    return [0, 0, 0, pshift | (ishift << 4), init >> 8, init & 255, ifbin, control]


def adc_words(samples):
    clipped = np.clip(np.round(samples), -128, 127).astype(np.int64) & 255
    clipped = clipped.reshape(-1, 4)
    return (clipped[:, 0] | (clipped[:, 1] << 8) | (clipped[:, 2] << 16) | (clipped[:, 3] << 24)).astype(np.uint32)


def run_chain(samples, width, settings, error_words=()):
    """Plays ADC samples (sample 0 = first sample of word 0) through the cycle model after one configuration."""
    clk_lines = CYCLE0_LINE + len(samples) // 4
    words = np.zeros(clk_lines, dtype=np.uint32)
    words[CYCLE0_LINE:] = adc_words(samples)
    count = ring_lines(clk_lines)
    stimulus = {
        "rst_n": np.r_[np.zeros(RESET_LINES, dtype=np.int64), np.ones(clk_lines - RESET_LINES, dtype=np.int64)],
        "adc_data": words,
        "cr_err": np.zeros(clk_lines, dtype=np.int64),
        "cr_err_valid": np.zeros(clk_lines, dtype=np.int64),
        "ring_rst_n": np.r_[np.zeros(5, dtype=np.int64), np.ones(count - 5, dtype=np.int64)],
        "ring_load": np.zeros(count, dtype=np.int64),
        "ring_shift": np.zeros(count, dtype=np.int64),
        "ring_din": np.zeros(count, dtype=np.int64),
    }
    for index, byte in enumerate(config_bytes(**settings)):
        stimulus["ring_shift"][CONFIG_RING_LINE + index] = 1
        stimulus["ring_din"][CONFIG_RING_LINE + index] = byte
    stimulus["ring_load"][CONFIG_RING_LINE + 8] = 1
    for cycle, value in error_words:
        stimulus["cr_err"][CYCLE0_LINE + cycle] = value
        stimulus["cr_err_valid"][CYCLE0_LINE + cycle] = 1
    trace = {}
    result = ddc_model.simulate(stimulus, width, trace=trace)
    lines = sorted(line for line in trace if line < clk_lines)
    clk = result["clk"]
    output = np.array([clk[line, 3] + 1j * clk[line, 4] for line in lines])
    blocks = np.array([trace[line][0] for line in lines])
    positions = np.array([trace[line][1] for line in lines])
    centres = np.array([trace[line][2] for line in lines])
    loop_frequency = np.array([trace[line][4] for line in lines]) / float(arith.BIN_PHASE)
    times = 192 * blocks + 4 * positions
    return {"output": output, "time": times, "block": blocks, "position": positions, "centre": centres,
            "loop_frequency": loop_frequency, "log": result["log"]}


def ideal_downconverter(samples, frequency, times):
    """Mix by exp(-2 pi i F n / 256), brick-wall low pass to +-32 bins, sample at the given input times."""
    count = len(samples)
    n = np.arange(count)
    mixed = np.asarray(samples, dtype=float) * np.exp(-2j * np.pi * frequency * n / 256.0)
    spectrum = np.fft.fft(mixed)
    cycles = np.fft.fftfreq(count)
    spectrum[np.abs(cycles) >= 32.0 / 256.0] = 0.0
    filtered = np.fft.ifft(spectrum)
    return 8.0 * filtered[times]


def float_block_chain(samples, frequency, result):
    """Same block algorithm in floating point: 256-point FFT, window at c, quarter turns, exact NCO."""
    output = np.empty(len(result["time"]), dtype=complex)
    cache = {}
    quarter = {}
    for index, (block, position, centre) in enumerate(zip(result["block"], result["position"], result["centre"])):
        if block not in cache:
            spectrum = np.fft.fft(samples[192 * block:192 * block + 256]) / 32.0
            window = spectrum[arith.window_bins(centre)]
            cache[block] = np.fft.ifft(window) * 64
            quarter[block] = (centre * block) % 4
        value = cache[block][position] * 1j ** quarter[block]
        output[index] = value * np.exp(-2j * np.pi * (frequency - centre) * result["time"][index] / 256.0)
    return output


def fit_gain(output, reference):
    gain = np.vdot(reference, output) / np.vdot(reference, reference)
    error = output - gain * reference
    return gain, error


def snr_db(output, reference):
    gain, error = fit_gain(output, reference)
    return 10 * np.log10(np.sum(np.abs(gain * reference) ** 2) / np.sum(np.abs(error) ** 2)), gain


def rrc_taps(beta, span, per_symbol):
    t = np.arange(-span * per_symbol, span * per_symbol + 1) / float(per_symbol)
    taps = np.empty(t.size)
    for index, x in enumerate(t):
        if abs(x) < 1e-12:
            taps[index] = 1 - beta + 4 * beta / np.pi
        elif abs(abs(x) - 1 / (4 * beta)) < 1e-12:
            taps[index] = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * beta))
                                                + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
        else:
            taps[index] = (np.sin(np.pi * x * (1 - beta)) + 4 * beta * x * np.cos(np.pi * x * (1 + beta))) / \
                (np.pi * x * (1 - (4 * beta * x) ** 2))
    return taps / np.sqrt(np.sum(taps ** 2))


def qam16(count, per_symbol, rng):
    symbols = count // per_symbol + 20
    levels = np.array([-3, -1, 1, 3])
    data = rng.choice(levels, symbols) + 1j * rng.choice(levels, symbols)
    upsampled = np.zeros(symbols * per_symbol, dtype=complex)
    upsampled[::per_symbol] = data
    shaped = np.convolve(upsampled, rrc_taps(0.25, 8, per_symbol), mode="same")[:count]
    return shaped / np.sqrt(np.mean(np.abs(shaped) ** 2))


def steady(result):
    return result["block"] >= SKIP_BLOCKS


# (a) SNR against a floating-point downconverter

def part_snr():
    print("quality: (a) SNR of the chain against a floating-point downconverter")
    count = 4 * 48 * 70
    n = np.arange(count)
    rng = np.random.default_rng(21)
    init = 77
    frequency = 64 + init / 256.0
    signals = {
        "tone 127": 127.0 * np.cos(2 * np.pi * frequency * n / 256.0 + 0.4),
        "16-QAM rms 32": 32.0 * np.sqrt(2) * np.real(qam16(count, 16, rng) * np.exp(2j * np.pi * (frequency + 1.3) * n / 256.0)),
    }
    rows = []
    for name, analog in signals.items():
        quantized = np.clip(np.round(analog), -127, 127)
        for width in (9, 10, 11, 12):
            result = run_chain(quantized, width, {"loop": 0, "load_init": 1, "init": init})
            keep = steady(result)
            reference = ideal_downconverter(quantized, frequency, result["time"][keep])
            value, gain = snr_db(result["output"][keep], reference)
            block_reference = float_block_chain(quantized, frequency, result)[keep]
            arithmetic, _ = snr_db(result["output"][keep], block_reference)
            rows.append((name, width, value, arithmetic))
            print("  {:14s} W={:2d}  SNR {:6.2f} dB against the ideal downconverter, {:6.2f} dB against the "
                  "floating-point block algorithm, gain {:.4f} ({} samples)".format(
                      name, width, value, arithmetic, abs(gain), keep.sum()))
    return rows


# (b) block ends against an ideal downconverter

def part_block_ends():
    print("quality: (b) error per sample position, carrier half a bin above c, NCO at 0.5 bin")
    count = 4 * 48 * 60
    n = np.arange(count)
    frequency = 64.5
    quantized = np.clip(np.round(100.0 * np.cos(2 * np.pi * frequency * n / 256.0 + 1.1)), -127, 127)
    width = 10
    result = run_chain(quantized, width, {"loop": 0, "load_init": 1, "init": 128})
    keep = steady(result)
    reference = ideal_downconverter(quantized, frequency, result["time"][keep])
    gain, error = fit_gain(result["output"][keep], reference)
    positions = result["position"][keep]
    level = np.mean(np.abs(gain * reference))

    # Compare every position of the block output before the NCO
    spectra_blocks = []
    block_count = (count - 256) // 192
    quarter = 0
    rows = []
    raw_error = {m: [] for m in range(64)}
    for block in range(block_count):
        samples = quantized[192 * block:192 * block + 256].astype(np.int64)
        bins_re, bins_im, bins_flag = arith.block_spectrum(samples, width)
        time_i, time_q, _, _ = arith.block_baseband(bins_re, bins_im, bins_flag, 64, quarter, width)
        quarter = (quarter + 64) % 4
        times = 192 * block + 4 * np.arange(64)
        raw = (time_i + 1j * time_q) * np.exp(-2j * np.pi * 0.5 * times / 256.0)
        ideal = ideal_downconverter(quantized, frequency, times)
        if block >= SKIP_BLOCKS and block < block_count - 2:
            spectra_blocks.append((raw, ideal))
    raw_all = np.concatenate([raw for raw, _ in spectra_blocks])
    ideal_all = np.concatenate([ideal for _, ideal in spectra_blocks])
    raw_gain, _ = fit_gain(raw_all, ideal_all)
    for raw, ideal in spectra_blocks:
        for m in range(64):
            raw_error[m].append(abs(raw[m] - raw_gain * ideal[m]))
    print("  output level {:.1f} LSB; errors in LSB (rms over blocks)".format(level))
    print("  {:>4} {:>14} {:>14}".format("m", "raw IFFT", "chain output"))
    for m in range(64):
        chain = error[positions == m]
        chain_text = "{:14.2f}".format(np.sqrt(np.mean(np.abs(chain) ** 2))) if chain.size else "{:>14}".format("dropped")
        raw_rms = np.sqrt(np.mean(np.square(raw_error[m])))
        rows.append((m, raw_rms, float(np.sqrt(np.mean(np.abs(chain) ** 2))) if chain.size else None))
        if m in (0, 1, 2, 4, 6, 7, 8, 9, 12, 16, 24, 31, 32, 40, 47, 51, 54, 55, 56, 57, 59, 61, 62, 63):
            print("  {:>4} {:14.2f} {}".format(m, raw_rms, chain_text))
    kept = [row[2] for row in rows if row[2] is not None]
    print("  kept samples 8..55: worst rms error {:.2f} LSB, {:.1f} dB below the carrier".format(
        max(kept), 20 * np.log10(level / max(kept))))
    return rows, level


# (c) phase continuity across bin steps

def phase_run(tone, delay, word, ishift, width):
    blocks = 120
    count = 4 * 48 * blocks
    n = np.arange(count)
    quantized = np.clip(np.round(100.0 * np.cos(2 * np.pi * tone * n / 256.0 + 0.7)), -127, 127)
    schedule = [word] * 12 + [-word] * 24 + [word] * 12
    # Keep every start inside one frame, so that the four delays step at four different block numbers mod 4
    errors = [(48 * (8 + delay + 2 * index) + 30 + 5 * delay, value) for index, value in enumerate(schedule)]
    result = run_chain(quantized, width, {"ishift": ishift, "pshift": 15}, errors)
    output = result["output"]
    advance = np.angle(output[1:] * np.conj(output[:-1]))
    expected = 2 * np.pi * (tone - 64 - result["loop_frequency"][1:]) / 64.0
    jump = np.degrees(np.angle(np.exp(1j * (advance - expected))))
    valid = result["block"][1:] >= SKIP_BLOCKS
    centres = result["centre"]
    steps = (centres[1:] != centres[:-1]) & valid
    boundaries = (result["position"][1:] == arith.KEEP_FIRST) & valid & ~steps
    return result, jump, valid, steps, boundaries


def part_phase(width):
    print("quality: (c) output phase across bin steps at W={}, ramps up and down at each block number mod 4".format(width))
    ishift = 0
    word = int(round(0.125 * (1 << (12 + ishift))))
    rows = []
    for tone in (64.0, 64.25, 64.4):
        residues = {"up": set(), "down": set()}
        at_steps = 0.0
        at_boundaries = 0.0
        anywhere = 0.0
        count = 0
        for delay in range(4):
            result, jump, valid, steps, boundaries = phase_run(tone, delay, word, ishift, width)
            centres = result["centre"]
            for index in np.nonzero(steps)[0]:
                direction = "up" if centres[index + 1] > centres[index] else "down"
                residues[direction].add(int(result["block"][index + 1] % 4))
                count += 1
            at_steps = max(at_steps, float(np.max(np.abs(jump[steps]), initial=0.0)))
            at_boundaries = max(at_boundaries, float(np.max(np.abs(jump[boundaries]), initial=0.0)))
            anywhere = max(anywhere, float(np.max(np.abs(jump[valid]))))
        rows.append((tone, at_steps, at_boundaries, anywhere, count, residues))
        print("  tone {:6.2f} bins: {} bin steps (mod 4 up {}, down {}); largest jump {:.3f} deg at a step, "
              "{:.3f} deg at other block starts, {:.3f} deg anywhere".format(
                  tone, count, sorted(residues["up"]), sorted(residues["down"]), at_steps, at_boundaries, anywhere))
    return rows


def main():
    if "--break-step" in sys.argv:
        print("quality: phase step disabled to show that the continuity check fails")
        ddc_model.PHASE_STEP_FACTOR = 0
    print("quality: SPLIT_START={} L_OUT={}".format(timing.SPLIT_START, timing.L_OUT))
    snr_rows = part_snr()
    end_rows, level = part_block_ends()
    phase_width = int(sys.argv[sys.argv.index("--phase-width") + 1]) if "--phase-width" in sys.argv else PHASE_WIDTH
    phase_rows = part_phase(phase_width)
    print()
    print("quality: summary")
    print("  {:34s} {:>8} {:>8} {:>8} {:>8}".format("SNR (dB)", "W=9", "W=10", "W=11", "W=12"))
    for name in dict.fromkeys(row[0] for row in snr_rows):
        print("  {:34s} ".format(name + ", ideal") + " ".join("{:8.2f}".format(row[2]) for row in snr_rows if row[0] == name))
        print("  {:34s} ".format(name + ", block algorithm") + " ".join("{:8.2f}".format(row[3]) for row in snr_rows if row[0] == name))
    kept = [row[2] for row in end_rows if row[2] is not None]
    ends = [row[1] for row in end_rows if row[0] < 8 or row[0] > 55]
    print("  block ends: kept samples worst {:.2f} LSB rms, dropped samples up to {:.2f} LSB rms (level {:.0f} LSB)".format(
        max(kept), max(ends), level))
    for tone, at_steps, at_boundaries, anywhere, count, residues in phase_rows:
        print("  phase, tone {:6.2f}: {:.3f} deg at {} bin steps, {:.3f} deg at other block starts, {:.3f} deg anywhere".format(
            tone, at_steps, count, at_boundaries, anywhere))

    # Check the step on the bin-centred tone, and off-bin steps against ordinary block starts
    centred = phase_rows[0]
    failed = centred[1] >= 1.0 or any(len(row[5][direction]) < 4 for row in phase_rows for direction in ("up", "down"))
    failed = failed or any(row[1] > row[2] + 0.5 for row in phase_rows[1:])
    if failed:
        print("quality: FAIL, phase jump at a bin step")
        sys.exit(1)
    print("quality: done")


if __name__ == "__main__":
    main()
