# Claytonia-DDC cycle-level model

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddc_arith as arith
import timing

CLK_FIRST_EDGE = 1000
CLK_PERIOD = 889
RING_FIRST_EDGE = 2700
RING_PERIOD = 5000

ADOPT_CYCLES = 3
STATUS_NAMES = ("offset_clamped", "fft_saturated", "load_lost", "out_saturated")
DEFAULT_SETTINGS = {"run": 1, "loop_enable": 1, "load_init": 0, "nco_enable": 1,
                    "ifbin": 64, "init": 0, "pshift": 4, "ishift": 8}

BIN_SHIFT = 27
PHASE_STEP_FACTOR = 7
PHASE_MODULO = 1 << arith.PHASE_BITS


class CoincidenceError(Exception):
    pass


def clk_time(k, period=CLK_PERIOD):
    return CLK_FIRST_EDGE + period * k


def ring_time(j):
    return RING_FIRST_EDGE + RING_PERIOD * j


def settings_from_registers(registers):
    control = registers[0]
    return {"run": control & 1, "loop_enable": (control >> 1) & 1, "load_init": (control >> 2) & 1,
            "nco_enable": (control >> 3) & 1, "ifbin": registers[1] & 127,
            "init": arith.to_signed((registers[3] << 8) | registers[2], 16),
            "pshift": registers[4] & 15, "ishift": (registers[4] >> 4) & 15}


def clamp(value, low, high):
    return min(max(value, low), high)


def clamp_integrator(value, ifbin):
    return clamp(value, (31 - ifbin) << BIN_SHIFT, (97 - ifbin) << BIN_SHIFT)


def readback(integrator):
    return clamp(integrator >> 19, -32768, 32767)


class StickyStatus:
    """Sticky status bits of the clk domain; events may carry an uncertain landing window."""

    def __init__(self):
        self.windows = {name: [] for name in STATUS_NAMES if name != "load_lost"}

    def event(self, name, first, last=None):
        self.windows[name].append((first, first if last is None else last, False))

    def capture(self, edge):
        captured = {}
        for name, windows in self.windows.items():
            certain = False
            unknown = False
            kept = []
            for first, last, carried in windows:
                if last < edge:
                    if carried:
                        unknown = True
                    else:
                        certain = True
                elif first < edge:
                    unknown = True
                    kept.append((first, last, True))
                else:
                    kept.append((first, last, carried))
            self.windows[name] = kept
            captured[name] = 1 if certain else (None if unknown else 0)
        return captured


class Block:
    def __init__(self, index, centre, offset, quarter, time_i, time_q):
        self.index = index
        self.centre = centre
        self.offset = offset
        self.quarter = quarter
        self.time_i = time_i
        self.time_q = time_q


class ClkDomain:
    def __init__(self, stimulus, width, spectrum_cache, trace=None):
        self.trace = trace
        self.stimulus = stimulus
        self.width = width
        self.spectrum_cache = spectrum_cache
        self.sync_reset = [None, None]
        self.sync_request = [0, 0]
        self.sync_ring_reset = [1, 1]
        self.defined = False
        self.log = []
        self.status_hold = {"bits": {name: 0 for name in STATUS_NAMES}, "readback": 0}
        self.reset_registers()

    # Crossing sources seen by the ring side
    def in_reset(self):
        return 1 if self.sync_reset[1] is None else 1 - self.sync_reset[1]

    def view(self):
        return {"ack": self.ack, "reset": self.in_reset(), "status": self.status_hold}

    def reset_registers(self):
        self.cycle = None
        self.epoch_start = None
        self.counter = 47
        self.active = dict(DEFAULT_SETTINGS)
        self.holding = dict(DEFAULT_SETTINGS)
        self.pending = 0
        self.sticky = StickyStatus()
        # Status holding registers have no reset: a status captured before a clk reset still returns intact
        self.ack = 0
        self.request_reference = self.sync_request[1]
        self.window = ADOPT_CYCLES
        self.error_word = 0
        self.error_valid = 0
        self.integral_error = 0
        self.proportional_error = 0
        self.error_valid_delayed = 0
        self.integrator = 0
        self.proportional = 0
        self.offset = 0
        self.offset_pipe = [0, 0]
        self.quarter = 0
        self.blocks = {}
        self.frequency = 0
        self.phase = 0
        self.previous_centre = None
        self.phases = {}
        self.run_block = 0
        self.rounded = (0, 0, 0, 0)
        self.output = (0, 0, 0, 0)

    def sample_of(self, edge):
        position = edge - timing.L_OUT
        return position // arith.FRAME, arith.KEEP_FIRST + position % arith.FRAME

    def read_start(self, block_index):
        centre, block_offset = arith.window_centre(self.active["ifbin"], self.offset_pipe[1])
        first = self.epoch_start + arith.FRAME * block_index
        words = self.stimulus["adc_data"][first:first + arith.BLOCK_WORDS]
        if len(words) < arith.BLOCK_WORDS:
            raise ValueError("block {} needs ADC lines beyond the stimulus".format(block_index))
        key = words.tobytes()
        if key not in self.spectrum_cache:
            samples = arith.adc_unpack(words)
            self.spectrum_cache[key] = arith.block_spectrum(samples, self.width)
        bins_re, bins_im, bins_flag = self.spectrum_cache[key]
        y_re, y_im, _ = arith.real_split(bins_re, bins_im, bins_flag, centre, self.quarter, self.width)
        window = arith.window_bins(centre)
        flagged = bins_flag[window] | bins_flag[(128 - window) % 128]
        _, _, saturated = arith.real_split(bins_re, bins_im, np.zeros_like(bins_flag), centre, self.quarter, self.width)
        pos_re, pos_im, ifft_events = arith.ifft64(y_re, y_im, self.width)
        out_re, sat_re = arith.to_output10(pos_re, self.width)
        out_im, sat_im = arith.to_output10(pos_im, self.width)
        time_i = arith.positions_to_bins(out_re, 6)
        time_q = arith.positions_to_bins(out_im, 6)
        edge = self.cycle
        for cycle in range(32):
            if flagged[cycle] or flagged[cycle + 32]:
                self.sticky.event("fft_saturated", edge + cycle + timing.FLAGGED_WORD_STICKY)
            if saturated[cycle] or saturated[cycle + 32]:
                self.sticky.event("fft_saturated", edge + cycle + timing.SPLIT_SAT_STICKY)
        if ifft_events or np.any(sat_re | sat_im):
            first_edge, last_edge = timing.IFFT_SAT_STICKY
            self.sticky.event("out_saturated", edge + first_edge, edge + last_edge)
        self.blocks[block_index] = Block(block_index, centre, block_offset, self.quarter, time_i, time_q)
        self.blocks.pop(block_index - 4, None)
        self.log.append((self.epoch_start + edge, "block {} read start c={} o={} q={}".format(
            block_index, centre, block_offset, self.quarter)))
        self.quarter = (self.quarter + centre) % 4

    def edge(self, k, ring):
        stimulus = self.stimulus
        reset_before = None if self.sync_reset[1] is None else 1 - self.sync_reset[1]
        request_before = self.sync_request[1]
        ring_reset_before = self.sync_ring_reset[1]
        self.sync_reset = [int(stimulus["rst_n"][k]), self.sync_reset[0]]
        self.sync_request = [ring["request"], self.sync_request[0]]
        self.sync_ring_reset = [ring["reset"], self.sync_ring_reset[0]]

        if reset_before is None:
            return (0, 0, 0, 0, 0)
        if reset_before:
            if not self.defined or self.cycle is not None:
                self.log.append((k, "clk reset"))
            self.defined = True
            self.reset_registers()
            self.request_reference = request_before
            return (1, 0, 0, 0, 0)

        if self.cycle is None:
            self.cycle = 0
            self.epoch_start = k
            self.log.append((k, "clk cycle 0"))
        else:
            self.cycle += 1
        edge = self.cycle
        active = self.active

        # Transfer handshake
        apply = self.counter == 47 and self.pending
        next_active = dict(self.holding) if apply else active
        ifbin_next = next_active["ifbin"]
        capture = False
        if ring_reset_before:
            self.request_reference = request_before
            self.window = ADOPT_CYCLES
        elif self.window > 0:
            self.request_reference = request_before
            self.window -= 1
        elif request_before != self.request_reference:
            capture = True
            self.request_reference = request_before

        integrator_before = self.integrator
        proportional_before = self.proportional
        offset_before = self.offset
        offset_pipe_before = list(self.offset_pipe)

        if capture:
            bits = self.sticky.capture(edge)
            bits["load_lost"] = 0
            self.status_hold = {"bits": bits, "readback": readback(integrator_before)}
            holding = settings_from_registers(ring["shadow"])
            # A second capture before the boundary keeps the first one's initial load, unless it brings its own
            if self.pending and not apply and self.holding["load_init"] and not holding["load_init"]:
                holding["load_init"] = 1
                holding["init"] = self.holding["init"]
            self.holding = holding
            self.pending = 1
            self.ack ^= 1
            self.log.append((k, "capture {}".format(self.holding)))
        elif apply:
            self.pending = 0
        if apply:
            self.log.append((k, "apply"))

        # Block read start
        if edge >= timing.SPLIT_START and (edge - timing.SPLIT_START) % arith.FRAME == 0:
            self.read_start((edge - timing.SPLIT_START) // arith.FRAME)

        # NCO frequency and phase, E3 and E4
        frequency_before = self.frequency
        sample_edge = edge + 7
        if sample_edge >= timing.L_OUT:
            block_index, _ = self.sample_of(sample_edge)
            block = self.blocks[block_index]
            previous = block.centre if self.previous_centre is None else self.previous_centre
            step = PHASE_STEP_FACTOR * (block.centre - previous)
            self.frequency = ((integrator_before >> 11) + proportional_before
                              - (block.offset + step) * arith.BIN_PHASE) % PHASE_MODULO
            self.previous_centre = block.centre
            if self.trace is not None:
                loop_frequency = (integrator_before >> 11) + proportional_before
                self.trace[self.epoch_start + sample_edge] = (block_index, self.sample_of(sample_edge)[1],
                                                              block.centre, block.offset, loop_frequency)
        sample_edge = edge + 6
        if sample_edge >= timing.L_OUT:
            if active["nco_enable"]:
                self.phase = (self.phase + frequency_before) % PHASE_MODULO
            else:
                self.phase = 0
            self.phases[sample_edge] = self.phase

        # Rotator rounding stage E9 and output flops E10
        self.output = self.rounded
        sample_edge = edge + 1
        if sample_edge >= timing.L_OUT:
            block_index, position = self.sample_of(sample_edge)
            if position == arith.KEEP_FIRST:
                self.run_block = active["run"]
            block = self.blocks[block_index]
            phase = self.phases.pop(sample_edge)
            out_i, out_q, saturated = arith.rotate(block.time_i[position], block.time_q[position], phase)
            if saturated:
                self.sticky.event("out_saturated", sample_edge + timing.ROTATOR_SAT_STICKY)
            if self.run_block:
                self.rounded = (1, int(position == arith.KEEP_FIRST), out_i, out_q)
            else:
                self.rounded = (0, 0, 0, 0)

        # Loop E1 and E2
        integral_error_before = self.integral_error
        proportional_error_before = self.proportional_error
        error_valid_delayed_before = self.error_valid_delayed
        if self.error_valid:
            if active["loop_enable"]:
                self.integral_error = self.error_word << (15 - active["ishift"])
                self.proportional_error = (self.error_word << 4) >> active["pshift"]
            else:
                self.integral_error = 0
                self.proportional_error = 0
        self.error_valid_delayed = self.error_valid
        if apply and next_active["load_init"]:
            self.integrator = clamp_integrator(next_active["init"] << 19, ifbin_next)
            self.proportional = 0
        else:
            increment = integral_error_before if error_valid_delayed_before else 0
            self.integrator = clamp_integrator(integrator_before + increment, ifbin_next)
            if not active["loop_enable"]:
                self.proportional = 0
            elif error_valid_delayed_before:
                self.proportional = proportional_error_before

        # Bin offset E3 with hysteresis, pipeline E4 and E5
        difference = integrator_before - (offset_before << BIN_SHIFT)
        if abs(difference) >= 3 << 25:
            raw = (integrator_before + (1 << 26)) >> BIN_SHIFT
            low, high = 32 - ifbin_next, 96 - ifbin_next
            self.offset = clamp(raw, low, high)
            if raw != self.offset:
                self.sticky.event("offset_clamped", edge + timing.OFFSET_CLAMPED_STICKY)
        self.offset_pipe = [offset_before, offset_pipe_before[0]]

        # Pin flops E0 and frame counter
        self.error_word = int(stimulus["cr_err"][k])
        self.error_valid = int(stimulus["cr_err_valid"][k])
        self.counter = edge % arith.FRAME
        self.active = next_active
        valid, marker, out_i, out_q = self.output
        return (1, valid, marker, out_i, out_q)


class RingDomain:
    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.sync_reset = [None, None]
        self.sync_ack = [0, 0]
        self.sync_clk_reset = [1, 1]
        self.defined = False
        self.log = []
        self.status_hold = {"bits": {name: 0 for name in STATUS_NAMES}, "readback": 0}
        self.reset_registers()

    def in_reset(self):
        return 1 if self.sync_reset[1] is None else 1 - self.sync_reset[1]

    def view(self):
        return {"request": self.request, "reset": self.in_reset(), "shadow": list(self.shadow)}

    def reset_registers(self):
        self.registers = [0] * 8
        self.unknown = [False] * 8
        self.dout = 0
        self.dout_unknown = False
        self.shadow = [0] * 5
        self.request = 0
        self.outstanding = 0
        self.load_lost = 0
        self.ack_reference = self.sync_ack[1]
        self.window = ADOPT_CYCLES

    def edge(self, j, clk):
        stimulus = self.stimulus
        reset_before = None if self.sync_reset[1] is None else 1 - self.sync_reset[1]
        ack_before = self.sync_ack[1]
        clk_reset_before = self.sync_clk_reset[1]
        self.sync_reset = [int(stimulus["ring_rst_n"][j]), self.sync_reset[0]]
        self.sync_ack = [clk["ack"], self.sync_ack[0]]
        self.sync_clk_reset = [clk["reset"], self.sync_clk_reset[0]]

        if reset_before is None:
            return (0, 0)
        if reset_before:
            self.defined = True
            self.reset_registers()
            self.ack_reference = ack_before
            return (1, 0)

        shift = int(stimulus["ring_shift"][j])
        load = int(stimulus["ring_load"][j])
        lost = False
        blocked = bool(clk_reset_before) or self.window > 0
        if clk_reset_before:
            self.ack_reference = ack_before
            self.window = ADOPT_CYCLES
            if self.outstanding:
                self.outstanding = 0
                lost = True
                self.log.append((j, "transfer abandoned"))
        elif self.window > 0:
            self.ack_reference = ack_before
            self.window -= 1
        registers = list(self.registers)
        unknown = list(self.unknown)

        # Status return
        copy = not blocked and ack_before != self.ack_reference and not shift
        if copy:
            status = clk["status"]
            bits = dict(status["bits"])
            bits["load_lost"] = self.load_lost
            byte = sum(bits[name] << index for index, name in enumerate(STATUS_NAMES) if bits[name])
            self.registers[5] = byte
            self.unknown[5] = any(bits[name] is None for name in STATUS_NAMES)
            self.registers[6] = status["readback"] & 255
            self.registers[7] = (status["readback"] >> 8) & 255
            self.unknown[6] = False
            self.unknown[7] = False
            self.ack_reference = ack_before
            self.outstanding = 0
            self.log.append((j, "status R5={:02x} R6={:02x} R7={:02x}{}".format(
                byte, self.registers[6], self.registers[7], " (R5 unknown)" if self.unknown[5] else "")))

        # Load request, also taken at the status edge because the transfer completes there
        if load:
            if not blocked and not self.outstanding:
                self.shadow = registers[:5]
                self.request ^= 1
                self.outstanding = 1
                self.log.append((j, "load taken {}".format(" ".join("{:02x}".format(r) for r in registers[:5]))))
            else:
                lost = True
                self.log.append((j, "load lost"))
        self.load_lost = (0 if copy else self.load_lost) | int(lost)

        # Shift
        if shift:
            self.dout = registers[7]
            self.dout_unknown = unknown[7]
            self.registers = [int(stimulus["ring_din"][j])] + registers[:7]
            self.unknown = [False] + unknown[:7]
        return (0 if self.dout_unknown else 1, self.dout)


def simulate(stimulus, width=9, spectrum_cache=None, check_coincidence=True, trace=None, clk_period=CLK_PERIOD):
    """Plays a stimulus on the clk and ring time bases, the clk period in ps; returns expected clk and ring lines
    and a log."""
    stimulus = {name: np.asarray(values) for name, values in stimulus.items()}
    stimulus["adc_data"] = stimulus["adc_data"].astype(np.uint32)
    stimulus["cr_err"] = stimulus["cr_err"].astype(np.int64)
    clk_lines = len(stimulus["rst_n"])
    ring_lines = len(stimulus["ring_rst_n"])
    clk_domain = ClkDomain(stimulus, width, {} if spectrum_cache is None else spectrum_cache, trace)
    ring_domain = RingDomain(stimulus)
    clk_out = np.zeros((clk_lines, 5), dtype=np.int64)
    ring_out = np.zeros((ring_lines, 2), dtype=np.int64)
    k = 0
    j = 0
    while k < clk_lines or j < ring_lines:
        next_clk = clk_time(k, clk_period) if k < clk_lines else None
        next_ring = ring_time(j) if j < ring_lines else None
        if next_ring is None or (next_clk is not None and next_clk < next_ring):
            clk_out[k] = clk_domain.edge(k, ring_domain.view())
            k += 1
        elif next_clk is None or next_ring < next_clk:
            ring_out[j] = ring_domain.edge(j, clk_domain.view())
            j += 1
        else:
            clk_view = clk_domain.view()
            ring_view = ring_domain.view()
            clk_out[k] = clk_domain.edge(k, ring_view)
            ring_out[j] = ring_domain.edge(j, clk_view)
            clk_after = clk_domain.view()
            ring_after = ring_domain.view()
            changed = [name for name in ("ack", "reset") if clk_after[name] != clk_view[name]]
            changed += ["ring " + name for name in ("request", "reset") if ring_after[name] != ring_view[name]]
            if changed and check_coincidence:
                raise CoincidenceError("clk edge {} and ring edge {} coincide at {} ps while {} changes".format(
                    k, j, next_clk, ", ".join(changed)))
            k += 1
            j += 1
    log = sorted([(clk_time(edge, clk_period), "clk {}: {}".format(edge, text)) for edge, text in clk_domain.log]
                 + [(ring_time(edge), "ring {}: {}".format(edge, text)) for edge, text in ring_domain.log])
    return {"clk": clk_out, "ring": ring_out, "log": log}


def demo_stimulus(clk_lines=3000, seed=5):
    """Reset, a tone at bin 70.3, and one ring load that sets IF bin 70 and an initial frequency of 0.3 bin."""
    rng = np.random.default_rng(seed)
    ring_lines = (clk_time(clk_lines - 1) - RING_FIRST_EDGE) // RING_PERIOD
    samples = np.arange(4 * clk_lines)
    tone = np.round(90 * np.cos(2 * np.pi * 70.3 * samples / 256) + rng.normal(0, 2, samples.size))
    tone = np.clip(tone, -128, 127).astype(np.int64) & 255
    words = tone.reshape(-1, 4)
    adc = (words[:, 0] | (words[:, 1] << 8) | (words[:, 2] << 16) | (words[:, 3] << 24)).astype(np.uint32)
    rst_n = np.ones(clk_lines, dtype=np.int64)
    rst_n[:30] = 0
    cr_err = np.zeros(clk_lines, dtype=np.int64)
    cr_err_valid = np.zeros(clk_lines, dtype=np.int64)
    for line in range(200, clk_lines, 48):
        cr_err_valid[line] = 1
        cr_err[line] = 0x100 if (line // 48) % 2 else -0x100
    ring_rst_n = np.ones(ring_lines, dtype=np.int64)
    ring_rst_n[:5] = 0
    ring_load = np.zeros(ring_lines, dtype=np.int64)
    ring_shift = np.zeros(ring_lines, dtype=np.int64)
    ring_din = np.zeros(ring_lines, dtype=np.int64)
    config = [0x00, 0x00, 0x00, 0x84, 0x00, 77, 70, 0x0F]
    for index, byte in enumerate(config):
        ring_shift[20 + index] = 1
        ring_din[20 + index] = byte
    ring_load[30] = 1
    for index in range(9):
        ring_shift[60 + index] = 1
    return {"rst_n": rst_n, "adc_data": adc, "cr_err": cr_err, "cr_err_valid": cr_err_valid,
            "ring_rst_n": ring_rst_n, "ring_load": ring_load, "ring_shift": ring_shift, "ring_din": ring_din}


def main():
    print("ddc_model: demonstration run, SPLIT_START={} L_OUT={}".format(timing.SPLIT_START, timing.L_OUT))
    result = simulate(demo_stimulus())
    for time, text in result["log"]:
        print("  {:>9} ps  {}".format(time, text))
    clk = result["clk"]
    valid = clk[:, 1] == 1
    print("ddc_model: {} clk lines, {} valid samples, first at line {}".format(
        len(clk), int(valid.sum()), int(np.argmax(valid)) if valid.any() else -1))
    samples = clk[valid, 3] + 1j * clk[valid, 4]
    if samples.size > 96:
        tail = samples[-96:]
        print("ddc_model: last 96 samples mean |v| {:.1f}, mean phase step {:.4f} cycle".format(
            np.mean(np.abs(tail)), np.mean(np.angle(tail[1:] * np.conj(tail[:-1]))) / (2 * np.pi)))
    ring = result["ring"]
    print("ddc_model: ring_dout bytes seen:", " ".join("{:02x}".format(v) for v in ring[:, 1][ring[:, 1] != 0][:12]))


if __name__ == "__main__":
    main()
