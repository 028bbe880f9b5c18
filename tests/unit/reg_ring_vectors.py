#!/usr/bin/env python3
# Register ring test vectors

import argparse
import os
import random
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import ddc_model as model  # noqa: E402

# Time base in units of 100 fs, so that a ring offset off the 1 ps grid never meets a clk edge
CLK_START = 10000
CLK_PERIOD = 8890
RING_PERIOD = 50000


def start_edges():
    """Start edges of block 0 as the frame sequencer sets them."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'rtl', 'frame_sequencer.sv')
    with open(path) as handle:
        text = handle.read()
    return tuple(int(re.search(r'localparam int %s_START = (\d+);' % name, text).group(1))
                 for name in ('IB', 'SPLIT', 'OUT'))


START_EDGES = start_edges()

# Clk-side outputs in the order of the expected words
CLK_FIELDS = (('frame_end', 1), ('ib_start', 1), ('split_start', 1), ('out_start', 1), ('apply', 1),
              ('load_init', 1), ('run', 1), ('loop_enable', 1), ('nco_enable', 1), ('ifbin', 7),
              ('ifbin_next', 7), ('pshift', 4), ('ishift', 4))


class ClkSide:
    """Clk half of the transfer and the frame sequencer, from a random start state."""

    def __init__(self, rnd):
        bit = rnd.getrandbits
        self.rst_stage = [bit(1), bit(1)]
        self.request_stage = [bit(1), bit(1)]
        self.ring_reset_stage = [bit(1), bit(1)]
        self.count = bit(6) % 48
        self.frame = bit(4)
        self.strobes = (bit(1), bit(1), bit(1))
        self.request_seen = bit(1)
        self.window = bit(2)
        self.ack = bit(1)
        self.hold = (bit(4), bit(7), bit(16), bit(8))
        self.pending = bit(1)
        self.active = dict(run=bit(1), loop_enable=bit(1), nco_enable=bit(1), ifbin=bit(7), pshift=bit(4),
                           ishift=bit(4))
        self.sticky = bit(3)
        self.status_flags = bit(3)
        self.status_frequency = bit(16)

    def view(self):
        bits = {'offset_clamped': self.status_flags & 1, 'fft_saturated': (self.status_flags >> 1) & 1,
                'load_lost': 0, 'out_saturated': (self.status_flags >> 2) & 1}
        return {'ack': self.ack, 'reset': 1 - self.rst_stage[1],
                'status': {'bits': bits, 'readback': self.status_frequency}}

    def outputs(self):
        frame_end = int(self.count == 47)
        apply = int(self.pending and frame_end)
        control, ifbin, init, _ = self.hold
        values = dict(frame_end=frame_end, ib_start=self.strobes[0], split_start=self.strobes[1],
                      out_start=self.strobes[2], apply=apply, load_init=int(apply and (control >> 2) & 1),
                      init=init if apply else 0, ifbin_next=ifbin if apply else self.active['ifbin'])
        values.update(self.active)
        return values

    def edge(self, line, ring):
        rst = 1 - self.rst_stage[1]
        ring_reset = self.ring_reset_stage[1]
        request = self.request_stage[1]
        before = self.outputs()
        in_window = ring_reset or self.window != 0
        capture = request != self.request_seen and not in_window and not rst
        strobes = tuple(int(self.count == (start - 2) % 48 and self.frame >= (start - 2) // 48 + 1)
                        for start in START_EDGES)

        # synchronizers and reference
        self.rst_stage = [line['rst_n'], self.rst_stage[0]]
        self.request_stage = [ring['request'], self.request_stage[0]]
        self.ring_reset_stage = [ring['reset'], self.ring_reset_stage[0]]
        self.window = 3 if (rst or ring_reset) else max(self.window - 1, 0)
        self.request_seen = request

        # apply the holding registers as they were before the edge
        if before['apply'] and not rst:
            control, ifbin, _, gains = self.hold
            self.active = dict(run=control & 1, loop_enable=(control >> 1) & 1, nco_enable=(control >> 3) & 1,
                               ifbin=ifbin, pshift=gains & 15, ishift=gains >> 4)

        # capture into holding and status registers
        if capture:
            shadow = ring['shadow']
            control, _, init, _ = self.hold
            keep = self.pending and not before['frame_end'] and (control >> 2) & 1 and not (shadow[0] >> 2) & 1
            if not keep:
                init = shadow[2] | (shadow[3] << 8)
            self.hold = ((shadow[0] & 15) | (4 if keep else 0), shadow[1] & 127, init, shadow[4])
            self.status_flags = self.sticky
            self.status_frequency = line['freq']

        # reset
        if rst:
            self.count, self.frame, self.strobes = 47, 0, (0, 0, 0)
            self.ack, self.pending, self.sticky = 0, 0, 0
            self.active = dict(run=1, loop_enable=1, nco_enable=1, ifbin=64, pshift=4, ishift=8)
            return capture, 0
        self.frame = min(self.frame + 1, 15) if self.count == 47 else self.frame
        self.count = 0 if self.count == 47 else self.count + 1
        self.strobes = strobes
        self.ack ^= int(capture)
        self.pending = int(capture or (self.pending and not before['frame_end']))
        self.sticky = line['events'] if capture else (self.sticky | line['events'])
        return capture, before['apply']


class Timeline:
    """Stimulus of both domains on their own line grids."""

    def __init__(self, ring_offset, ring_lines, seed):
        self.rnd = random.Random(seed)
        self.ring_offset = ring_offset
        self.ring_lines = ring_lines
        self.clk_lines = (self.ring_time(ring_lines) - CLK_START) // CLK_PERIOD
        rnd = self.rnd
        self.ring = [dict(rst_n=1, load=0, shift=0, din=rnd.getrandbits(8)) for _ in range(ring_lines)]
        self.clk = []
        density = 0.0
        for k in range(self.clk_lines):
            if k % 700 == 0:
                density = rnd.choice((0.0, 0.002, 0.02, 0.3))
            events = sum(1 << b for b in range(3) if rnd.random() < density)
            self.clk.append(dict(rst_n=1, events=events, freq=rnd.getrandbits(16)))

    def ring_time(self, j):
        return self.ring_offset + RING_PERIOD * j

    def clk_time(self, k):
        return CLK_START + CLK_PERIOD * k

    def clk_line_after(self, time):
        return max(0, -(-(time - CLK_START) // CLK_PERIOD))

    def ring_line_after(self, time):
        return max(0, -(-(time - self.ring_offset) // RING_PERIOD))

    def ring_reset(self, j, length):
        for index in range(j, j + length):
            self.ring[index]['rst_n'] = 0

    def clk_reset(self, k, length):
        for index in range(k, k + length):
            self.clk[index]['rst_n'] = 0

    def shift(self, j, values):
        for index, value in enumerate(values):
            self.ring[j + index].update(shift=1, din=value)
        return j + len(values)

    def load(self, j, with_shift=0):
        self.ring[j]['load'] = 1
        if with_shift:
            self.ring[j]['shift'] = 1
        return j + 1

    def settings(self):
        return [self.rnd.getrandbits(8) for _ in range(8)]

    def transfer(self, j, wait=8, with_shift=0):
        j = self.shift(j, self.settings())
        j = self.load(j, with_shift)
        return j + wait


def build(ring_offset, seed, ring_lines=4600):
    timeline = Timeline(ring_offset, ring_lines, seed)
    rnd = timeline.rnd

    # power-up, both resets
    timeline.ring_reset(0, 6)
    timeline.clk_reset(0, timeline.clk_line_after(timeline.ring_time(8)))
    j = 12

    # plain transfers, the last with load and shift on one edge
    for _ in range(4):
        j = timeline.transfer(j, wait=rnd.randint(7, 12))
    j = timeline.transfer(j, wait=9, with_shift=1)

    # second load before the status has returned
    for gap in range(1, 9):
        j = timeline.shift(j, timeline.settings())
        timeline.load(j)
        timeline.load(j + gap)
        j += gap + 12

    # status return while the host shifts
    for hold in range(9):
        j = timeline.shift(j, timeline.settings())
        j = timeline.load(j)
        timeline.shift(j, [rnd.getrandbits(8) for _ in range(hold)])
        j += hold + 10

    # ring reset alone at each ring cycle of a transfer, then access at once
    for offset in range(-2, 10):
        j = timeline.shift(j, timeline.settings())
        start = j
        timeline.load(start)
        length = 4 + (offset & 1)
        timeline.ring_reset(start + offset, length)
        end = start + offset + length
        timeline.ring[end + offset % 4]['load'] = 1
        timeline.ring[end]['shift'] = 1
        if offset % 3 == 0:
            for index in range(end - 2, end + 8):
                timeline.ring[index]['shift'] = 1
            timeline.ring[end + 4]['load'] = 1
        j = max(j + 1, end) + 10
        j = timeline.transfer(j)

    # clk reset alone at each clk cycle of a transfer
    for offset in range(-4, 44):
        j = timeline.shift(j, timeline.settings())
        start = j
        timeline.load(start)
        k = timeline.clk_line_after(timeline.ring_time(start)) + offset
        length = 23 if offset % 2 else 30
        timeline.clk_reset(k, length)
        timeline.clk[k + length + 2]['events'] = 7
        j = max(j + 1, timeline.ring_line_after(timeline.clk_time(k + length)))
        timeline.load(j + 1 + offset % 5)
        if offset % 3 == 1:
            for index in range(j - 6, j + 8):
                timeline.ring[index]['shift'] = 1
        j += 12
        j = timeline.transfer(j)

    # both resets together
    for offset in range(-2, 8):
        j = timeline.shift(j, timeline.settings())
        start = j
        timeline.load(start)
        timeline.ring_reset(start + offset, 4)
        k = timeline.clk_line_after(timeline.ring_time(start + offset)) + offset % 3
        timeline.clk_reset(k, 23)
        j = start + max(offset, 0) + 6
        timeline.ring[j + offset % 8]['load'] = 1
        j += 10
        j = timeline.transfer(j)

    # random traffic with occasional resets
    if j > ring_lines - 200:
        raise ValueError('directed part needs %d ring lines' % j)
    while j < ring_lines - 30:
        line = timeline.ring[j]
        line['shift'] = int(rnd.random() < 0.5)
        line['load'] = int(rnd.random() < 0.15)
        if rnd.random() < 0.01:
            timeline.ring_reset(j, rnd.randint(4, 7))
        if rnd.random() < 0.01:
            timeline.clk_reset(timeline.clk_line_after(timeline.ring_time(j)) + rnd.randint(0, 5), rnd.randint(23, 40))
        j += 1
    return timeline


def ring_stimulus(timeline):
    return {'ring_rst_n': [line['rst_n'] for line in timeline.ring],
            'ring_load': [line['load'] for line in timeline.ring],
            'ring_shift': [line['shift'] for line in timeline.ring],
            'ring_din': [line['din'] for line in timeline.ring]}


def simulate(timeline, seed):
    """Plays both domains in edge order: the ring side is the model's, the clk side the one above."""
    clk = ClkSide(random.Random(seed))
    ring = model.RingDomain(ring_stimulus(timeline))
    clk_out, ring_out, events = [], [], []
    k = j = 0
    while k < timeline.clk_lines or j < timeline.ring_lines:
        clk_next = timeline.clk_time(k) if k < timeline.clk_lines else None
        ring_next = timeline.ring_time(j) if j < timeline.ring_lines else None
        if clk_next == ring_next:
            raise ValueError('clk edge %d meets ring edge %d' % (k, j))
        if ring_next is None or (clk_next is not None and clk_next < ring_next):
            capture, apply = clk.edge(timeline.clk[k], ring.view())
            if capture:
                events.append(('clk', k, 'capture'))
            if apply:
                events.append(('clk', k, 'apply'))
            clk_out.append(clk.outputs())
            k += 1
        else:
            ring_out.append(tuple(int(value) for value in ring.edge(j, clk.view())))
            j += 1
    events += [('ring', index, text.split(' R5')[0].split(' ')[0] + ' ' + text.split(' ')[1]) for index, text in ring.log]
    return clk_out, ring_out, events


def pack_clk(values):
    word = 0
    for name, bits in CLK_FIELDS:
        word = (word << bits) | values[name]
    return (word << 16) | values['init']


def model_protocol(timeline):
    """Captures and applies of the model's own clk domain on the same resets and ring traffic."""
    model.RING_FIRST_EDGE = timeline.ring_offset / 10.0
    stimulus = {'rst_n': np.array([line['rst_n'] for line in timeline.clk]),
                'adc_data': np.zeros(timeline.clk_lines, dtype=np.uint32),
                'cr_err': np.zeros(timeline.clk_lines, dtype=np.int64),
                'cr_err_valid': np.zeros(timeline.clk_lines, dtype=np.int64)}
    stimulus.update({name: np.array(values) for name, values in ring_stimulus(timeline).items()})
    result = model.simulate(stimulus)
    found = set()
    for _, text in result['log']:
        match = re.match(r'clk (\d+): (capture|apply)', text)
        if match:
            found.add(('clk', int(match.group(1)), match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--ring-offset', type=int, default=27005, help='first ring edge in units of 100 fs')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    if args.ring_offset % 10 == 0:
        parser.error('the ring offset must lie off the 1 ps grid')

    print('building stimulus, ring offset %.1f ps, seed %d' % (args.ring_offset / 10.0, args.seed))
    timeline = build(args.ring_offset, args.seed)

    # put events in the capture cycle itself for half of the captures
    _, _, events = simulate(timeline, 0)
    for domain, k, what in events:
        if what == 'capture' and timeline.rnd.random() < 0.5:
            for index in range(max(0, k - 150), k):
                timeline.clk[index]['events'] = 0
            timeline.clk[k]['events'] = timeline.rnd.randint(1, 7)

    # expected values from four random start states
    print('simulating %d clk and %d ring lines' % (timeline.clk_lines, timeline.ring_lines))
    runs = [simulate(timeline, seed) for seed in range(4)]
    clk_out, ring_out, events = runs[0]

    # check the clk-side protocol against the model
    print('checking captures and applies against the model')
    mine = {event for event in events if event[2] == 'capture'}
    mine |= {event for event in events if event[2] == 'apply' and timeline.clk[event[1] - 2]['rst_n']}
    theirs = model_protocol(timeline)
    if mine != theirs:
        for event in sorted(mine ^ theirs, key=lambda item: item[1])[:10]:
            print('  differs:', event, 'model' if event in theirs else 'reference')
        print('model disagrees on %d events' % len(mine ^ theirs))
        return 1
    print('model agrees on %d captures and applies' % len(mine))

    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, 'stim_clk.hex'), 'w') as handle:
        for line in timeline.clk:
            handle.write('%05x\n' % ((line['rst_n'] << 19) | (line['events'] << 16) | line['freq']))
    with open(os.path.join(args.folder, 'stim_ring.hex'), 'w') as handle:
        for line in timeline.ring:
            handle.write('%03x\n' % ((line['rst_n'] << 10) | (line['load'] << 9) | (line['shift'] << 8) | line['din']))
    with open(os.path.join(args.folder, 'exp_clk.hex'), 'w') as handle:
        for k in range(timeline.clk_lines):
            words = [pack_clk(run[0][k]) for run in runs]
            care = int(all(word == words[0] for word in words))
            handle.write('%013x\n' % ((care << 48) | words[0]))
    with open(os.path.join(args.folder, 'exp_ring.hex'), 'w') as handle:
        for j in range(timeline.ring_lines):
            care, value = ring_out[j]
            care = int(care and all(run[1][j] == ring_out[j] for run in runs))
            handle.write('%03x\n' % ((care << 8) | value))
    with open(os.path.join(args.folder, 'info.hex'), 'w') as handle:
        handle.write('%x\n%x\n%x\n' % (timeline.clk_lines, timeline.ring_lines, args.ring_offset))

    counts = {}
    for _, _, what in events:
        counts[what] = counts.get(what, 0) + 1
    print('vectors written to %s' % args.folder)
    print('events: %s' % ', '.join('%s %d' % (name, count) for name, count in sorted(counts.items())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
