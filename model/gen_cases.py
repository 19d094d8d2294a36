#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ifs_model as m  # noqa: E402

GENERATOR = "model/gen_cases.py"

# STREAM AND CONTROL CODES
STREAM = {"ctl": 0x00, "ref": 0x01, "src": 0x02, "mask": 0x03, "cmd": 0x04, "res": 0x05, "ring": 0x06}
END_MARK = 0xFF

OP_PHASE = 0x01
OP_WAIT_INDEX = 0x02
OP_EXPECT_INDEX = 0x03
OP_WAIT_NS = 0x04
OP_WAIT_CYCLES = 0x05
OP_RST_ASSERT = 0x06
OP_RST_RELEASE = 0x07
OP_RING_RST_ASSERT = 0x08
OP_RING_RST_RELEASE = 0x09
OP_RES_LIMIT = 0x0A
OP_WAIT_RES_VALID = 0x0B
OP_GAPS = 0x0C
OP_SEED = 0x0D
OP_FIGURE = 0x0E
OP_LANES = 0x0F
OP_TIMEOUT = 0x10
OP_END = 0x11
OP_BURSTS = 0x12
OP_RES_MODE = 0x13

FIGURE_PASS_CYCLES = 1
FIGURE_PASS_CYCLES_SINGLE = 2

RES_ALT = 0x01
RES_FIRST = 0x02
RING_CHECK = 0x01
RING_MAY_DROP = 0x02
RING_IN_RESET = 0x04

NO_LIMIT = 0xFFFFFFFF
RING_SETTLE_NS = 100
PASS_CYCLES = 184
MASK_ORDER_DELAYS = range(0, 180, 3)
SHORT_RESET_DELAYS = range(0, 200, 8)


# SCENE CONTENT

class Scene:
    def __init__(self, rng):
        self.level = rng.uniform(300, 700)
        self.waves = [(rng.uniform(20, 120), rng.uniform(0.01, 0.12), rng.uniform(0.01, 0.12),
                       rng.uniform(0, 2 * math.pi)) for _ in range(4)]
        self.edges = [(rng.uniform(-200, 200), rng.uniform(0, math.pi), rng.uniform(0, 256),
                       rng.uniform(0.3, 2.0)) for _ in range(3)]
        self.texture = [(rng.uniform(5, 25), rng.uniform(0.4, 1.2), rng.uniform(0.4, 1.2),
                         rng.uniform(0, 2 * math.pi)) for _ in range(2)]

    def value(self, y, x):
        v = self.level
        for amp, fy, fx, ph in self.waves + self.texture:
            v += amp * math.sin(fy * y + fx * x + ph)
        for step, angle, offset, width in self.edges:
            d = math.cos(angle) * x + math.sin(angle) * y - offset
            v += step * math.tanh(d / width)
        return v


def quantize(value):
    return m.clip1(int(round(value)))


class Content:
    def __init__(self, rng, noise=4.0):
        self.rng = rng
        self.scene = Scene(rng)
        self.noise = noise

    def block(self, by, bx, mv0, mv1):
        source = [[quantize(self.scene.value(by + y, bx + x) + self.rng.gauss(0, self.noise))
                   for x in range(16)] for y in range(16)]
        windows = []
        phases = []
        for my, mx in (mv0, mv1):
            y0 = by + (my >> 4)
            x0 = bx + (mx >> 4)
            window = [[quantize(self.scene.value(y0 - 3 + r - my / 16, x0 - 3 + c - mx / 16)
                                + self.rng.gauss(0, self.noise))
                       for c in range(23)] for r in range(23)]
            windows.append(window)
            phases.append((my & 15, mx & 15))
        return windows, source, phases

    def random_block(self):
        by = self.rng.randrange(0, 400)
        bx = self.rng.randrange(0, 400)
        mv0 = (self.rng.randrange(-96, 96), self.rng.randrange(-96, 96))
        mv1 = (self.rng.randrange(-96, 96), self.rng.randrange(-96, 96))
        return self.block(by, bx, mv0, mv1)


def wedge_mask(angle, offset, slope):
    theta = math.pi * angle / 8
    mask = []
    for y in range(16):
        row = []
        for x in range(16):
            d = math.cos(theta) * (x - 7.5) + math.sin(theta) * (y - 7.5) - offset
            row.append(min(64, max(0, int(round(32 + slope * d)))))
        mask.append(row)
    return mask


def wedge_codebook():
    return [wedge_mask(k % 8, (k // 8) * 2.0 - 1.0, 6 + 4 * (k % 3)) for k in range(16)]


def flat_mask(value):
    return [[value] * 16 for _ in range(16)]


def random_mask(rng):
    return [[rng.randrange(0, 65) for _ in range(16)] for _ in range(16)]


# SHARP HALF-SAMPLE EXTREMES

SHARP_POSITIVE = {1, 3, 4, 6}


def extreme_window(high):
    # sharp/sharp at phase 8 gives 36,956 (high) or -20,588 (low) where y and x are 0 or 8
    window = []
    for r in range(23):
        row = []
        for c in range(23):
            same = ((r % 8) in SHARP_POSITIVE) == ((c % 8) in SHARP_POSITIVE)
            row.append(1023 if same == high else 0)
        window.append(row)
    return window


# DIFFERENCE WEIGHT EDGES

# low ten bits of p0 - p1 around the carry of Round2(|d|, 6) / 16, for each sign
EDGE_NEGATIVE = range(24, 48)
EDGE_POSITIVE = range(976, 1008)


def difference_edge_windows(rng, header):
    # Reference 0 is read at phase 0, so pred_0 is 16 x its window sample, which is then
    # picked so that p0 - p1 lands next to the carry in every sample.
    window1 = [[rng.randrange(200, 824) for _ in range(23)] for _ in range(23)]
    pred1 = m.predict(window1, header.filter_x, header.filter_y, header.phase_x1, header.phase_y1)
    window0 = [[rng.randrange(1024) for _ in range(23)] for _ in range(23)]
    for y in range(16):
        for x in range(16):
            choices = []
            for turns in range(4):
                choices += [low - 1024 * (turns + 1) for low in EDGE_NEGATIVE]
                choices += [low + 1024 * turns for low in EDGE_POSITIVE]
            choices = [(pred1[y][x] + d) // 16 for d in choices if (pred1[y][x] + d) % 16 == 0]
            window0[y + 3][x + 3] = rng.choice([value for value in choices if 0 <= value <= 1023])
    return [window0, window1]


# CASE BUILDER

class Block:
    def __init__(self, windows, source):
        self.windows = windows
        self.source = source


class Pass:
    def __init__(self, block, header, lanes, masks, values, alt_values, group):
        self.block = block
        self.header = header
        self.lanes = lanes
        self.masks = masks
        self.values = values
        self.alt_values = alt_values
        self.group = group
        self.segment = 0
        self.res_start = 0

    def result(self, values):
        lam, enable = values
        return m.evaluate_pass(self.block.windows, self.block.source, self.header, self.lanes,
                               self.masks, lam, enable)


class Case:
    def __init__(self, name, seed, lanes=m.LANES):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.lanes = lanes
        self.streams = {key: [] for key in STREAM if key != "ctl"}
        self.control = []
        self.phase = 0
        self.segment = 0
        self.ring_segment = 0
        self.ring = m.RingRegisters(lanes)
        self.values = (self.ring.lam, self.ring.lane_enable)
        self.alt_values = None
        self.group = 0
        self.slots = [dict(), dict()]
        self.unbound = []
        self.pending = []
        self.current = None
        self.passes = []
        self.res_count = 0
        self.segment_passes = 0
        self.tag = 0
        self.control_op(OP_LANES, lanes)
        self.control_op(OP_SEED, seed & 0xFFFFFFFF or 1)

    # entries
    def add(self, stream, flags, payload, aux=0):
        self.streams[stream].append((self.segment if stream != "ring" else self.ring_segment,
                                     self.phase, flags, aux, payload))

    def index(self, stream):
        if stream == "res":
            return self.res_count
        return len(self.streams[stream])

    def control_op(self, op, arg=0, aux=0):
        self.control.append((op, aux, arg))

    # control
    def next_phase(self):
        self.phase += 1
        self.control_op(OP_PHASE, self.phase)

    def wait_index(self, stream, index):
        self.control_op(OP_WAIT_INDEX, index, STREAM[stream])

    def expect_index(self, stream, index):
        self.control_op(OP_EXPECT_INDEX, index, STREAM[stream])

    def wait_ns(self, ns):
        self.control_op(OP_WAIT_NS, ns)

    def wait_cycles(self, cycles):
        self.control_op(OP_WAIT_CYCLES, cycles)

    def gaps(self, ref=0, src=0, mask=0, cmd=0, res=0, ring=0):
        value = ref | src << 8 | mask << 16 | cmd << 24 | res << 32 | ring << 40
        self.control_op(OP_GAPS, value)

    def bursts(self, ref=1, src=1, mask=1, cmd=1, res=1, ring=1):
        value = ref | src << 10 | mask << 20 | cmd << 30 | res << 40 | ring << 50
        self.control_op(OP_BURSTS, value)

    def res_mode(self, mode):
        self.control_op(OP_RES_MODE, mode)

    def timeout(self, idle_cycles, total_cycles):
        self.control_op(OP_TIMEOUT, idle_cycles | total_cycles << 32)

    def figure(self, mode, index):
        self.control_op(OP_FIGURE, index, mode)

    def res_limit(self, index):
        self.control_op(OP_RES_LIMIT, index)

    def wait_res_valid(self):
        self.control_op(OP_WAIT_RES_VALID)

    def core_reset_assert(self):
        self.control_op(OP_RST_ASSERT)
        self.segment += 1
        # passes that waited on a mask are discarded, so any mask gives their (unchecked) results
        for record, macro, slot in self.unbound:
            record.masks[macro][slot] = flat_mask(0)
        self.unbound = []
        self.slots = [dict(), dict()]
        self.pending = []
        self.current = None
        self.segment_passes = 0

    def core_reset_release(self):
        self.control_op(OP_RST_RELEASE)
        self.values = (self.ring.lam, self.ring.lane_enable)

    def ring_reset_assert(self):
        self.control_op(OP_RING_RST_ASSERT)
        self.ring_segment += 1
        self.ring.reset()

    def ring_reset_release(self):
        self.control_op(OP_RING_RST_RELEASE)

    def end(self):
        self.control_op(OP_END)

    # streams
    def new_block(self, windows, source):
        block = Block(windows, source)
        self.pending.append(block)
        return block

    def split_phase(self, beat, split, base):
        """split = (beats, phases) puts beat k >= beats[i] at phase phases[i]."""
        self.phase = base
        if split is not None:
            for beats, phase in zip(*split):
                if beat >= beats:
                    self.phase = phase

    def send_window(self, block, ref_index, filler=False, split=None):
        fill = (lambda k: self.rng.getrandbits(128)) if filler else None
        base = self.phase
        for k, (data, last, user) in enumerate(m.window_beats(block.windows[ref_index], ref_index, fill)):
            self.split_phase(k, split, base)
            self.add("ref", last | user << 1, data)
        self.phase = base

    def send_source(self, block, filler=False, split=None):
        fill = (lambda k: self.rng.getrandbits(64)) if filler else None
        base = self.phase
        for k, (data, last) in enumerate(m.source_beats(block.source, fill)):
            self.split_phase(k, split, base)
            self.add("src", last, data)
        self.phase = base

    def send_block(self, block, order=(0, 1), filler=False):
        for ref_index in order:
            self.send_window(block, ref_index, filler)
        self.send_source(block, filler)

    def send_mask(self, macro, slot, mask, split=None, idle=0, beat_idle=0):
        """idle: cycles with mask_tvalid low between the previous mask transfer and this mask.
        beat_idle: the same before each later beat of the mask."""
        base = self.phase
        for k, (data, last, dest) in enumerate(m.mask_beats(mask, macro, slot)):
            self.split_phase(k, split, base)
            self.add("mask", last | dest << 1, data, idle if k == 0 else beat_idle)
        self.phase = base
        self.slots[macro][slot] = mask
        waiting = []
        for record, wanted_macro, wanted_slot in self.unbound:
            if (wanted_macro, wanted_slot) == (macro, slot):
                record.masks[macro][slot] = mask
            else:
                waiting.append((record, wanted_macro, wanted_slot))
        self.unbound = waiting

    def command(self, header, lanes, filler=False):
        if len(lanes) != self.lanes:
            raise ValueError(f"{self.name}: a command of {len(lanes)} lanes for a {self.lanes}-lane bench")
        self.tag = (self.tag + 1) & 0xFF
        header.tag = self.tag
        fill = self.rng.getrandbits(64) if filler else 0
        self.add("cmd", 0, m.header_word(header, fill))
        for lane in lanes:
            fill = self.rng.getrandbits(64) if filler else 0
            self.add("cmd", 0, m.lane_word(lane, fill))
        if header.new_block or self.current is None:
            self.current = self.pending.pop(0)
        masks = [dict(), dict()]
        record = Pass(self.current, header, lanes, masks, self.values, self.alt_values, self.group)
        for lane, macro in zip(lanes, m.wedge_macros(lanes)):
            if macro is None:
                continue
            if lane.slot in self.slots[macro]:
                masks[macro][lane.slot] = self.slots[macro][lane.slot]
            else:
                self.unbound.append((record, macro, lane.slot))
        record.segment = self.segment
        record.res_start = self.res_count
        self.passes.append(record)
        self.res_count += self.lanes
        self.segment_passes += 1
        return record

    def stray_lane(self, lane):
        self.add("cmd", 0, m.lane_word(lane))

    def truncated_command(self, header, lanes):
        self.add("cmd", 0, m.header_word(header))
        for lane in lanes:
            self.add("cmd", 0, m.lane_word(lane))

    # ring
    def ring_word(self, word, expect, flags=RING_CHECK):
        self.add("ring", flags, word | expect << 16)

    def ring_access(self, write, address, data=0, node=m.NODE, expect=None, check=True, probe=False):
        command = m.ring_command(write, address, node)
        self.ring_word(command, command, RING_CHECK | (RING_MAY_DROP if probe else 0))
        if node != m.NODE:
            self.ring_word(data, data)
            return
        value = self.ring.access(write, address, data)
        if value is None:
            value = expect if expect is not None else 0
        self.ring_word(data, value, RING_CHECK if check else 0)

    def ring_write(self, address, data, **kwargs):
        self.ring_access(True, address, data, **kwargs)

    def ring_read(self, address, **kwargs):
        self.ring_access(False, address, **kwargs)

    def ring_dropped_word(self, word):
        self.ring_word(word, word, RING_IN_RESET)

    def wait_ring(self):
        self.wait_index("ring", self.index("ring"))

    def change_ring(self, writes):
        self.next_phase()
        for address, data in writes:
            self.ring_write(address, data)
        self.settle_ring_values()

    def settle_ring_values(self):
        # commands of the new phase start 100 ns after the last ring word left
        self.wait_ring()
        self.wait_ns(RING_SETTLE_NS)
        self.next_phase()
        self.values = (self.ring.lam, self.ring.lane_enable)
        self.alt_values = None

    def ambiguous_from(self, first_pass):
        # these passes may start before or after the new values arrive
        self.group += 1
        self.alt_values = (self.ring.lam, self.ring.lane_enable)
        for record in self.passes[first_pass:]:
            if record.segment == self.segment:
                record.alt_values = self.alt_values
                record.group = self.group

    def pass_count(self):
        return self.segment_passes & 0xFFFF

    # output
    def result_entries(self):
        entries = []
        for record in self.passes:
            primary = m.result_beats(record.result(record.values))
            if record.alt_values is not None and record.alt_values != record.values:
                alternative = m.result_beats(record.result(record.alt_values))
                flags = RES_ALT
            else:
                alternative = [0] * len(primary)
                flags = 0
            for k, (beat, alt) in enumerate(zip(primary, alternative)):
                entries.append((record.segment, record.group, flags | (RES_FIRST if k == 0 else 0),
                                0, beat | alt << 64))
        return entries

    def render(self):
        lines = [f"// generated by {GENERATOR} (case {self.name}, seed {self.seed})"]
        lines.append("// stream_segment_phase_flags_aux_payload")
        lines.append("// control")
        for op, aux, arg in self.control:
            lines.append(entry_line(STREAM["ctl"], 0, 0, op, aux, arg))
        sections = [(key, self.streams[key]) for key in ("ref", "src", "mask", "cmd", "ring")]
        sections.append(("res", self.result_entries()))
        for key, entries in sections:
            lines.append(f"// {key}")
            for segment, phase, flags, aux, payload in entries:
                lines.append(entry_line(STREAM[key], segment, phase, flags, aux, payload))
        lines.append(entry_line(END_MARK, 0, 0, 0, 0, 0))
        return "\n".join(lines) + "\n"


def entry_line(stream, segment, phase, flags, aux, payload):
    high = (payload >> 64) & ((1 << 64) - 1)
    low = payload & ((1 << 64) - 1)
    return f"{stream:02x}_{segment:02x}_{phase:04x}_{flags:02x}_{aux:06x}_{high:016x}_{low:016x}"


# LANE CHOICES

def blend_lane(rng, kind):
    if kind == m.TYPE_AVERAGE:
        return m.Lane(m.TYPE_AVERAGE, rng.randrange(40, 400))
    return m.Lane(m.TYPE_DISTANCE, rng.randrange(200, 900), dist_index=rng.randrange(4),
                  invert=rng.randrange(2))


def encoder_lanes(rng, pass_index, codebook_slots=8):
    # The last lane is a wedge on even passes and a difference lane on odd ones. The first lane
    # alternates so that four passes in a row pair average and distance weights with both.
    first = int(pass_index % 4 in (1, 2))
    kinds = (m.TYPE_AVERAGE, m.TYPE_DISTANCE)
    lanes = [blend_lane(rng, kinds[(first + k) % 2]) for k in range(m.LANES - 1)]
    if pass_index % 2 == 0:
        lanes.append(m.Lane(m.TYPE_WEDGE, rng.randrange(600, 2000), invert=rng.randrange(2),
                            slot=rng.randrange(codebook_slots)))
    else:
        lanes.append(m.Lane(m.TYPE_DIFFERENCE, rng.randrange(300, 1200), invert=rng.randrange(2)))
    return lanes


def random_lanes(rng, lanes=m.LANES, slots=tuple(range(8))):
    chosen = []
    wedges = 0
    for _ in range(lanes):
        kind = rng.randrange(4)
        if kind == m.TYPE_WEDGE and wedges == 2:
            kind = m.TYPE_DIFFERENCE
        wedges += kind == m.TYPE_WEDGE
        chosen.append(m.Lane(kind, rng.randrange(0, 4000), dist_index=rng.randrange(4),
                             invert=rng.randrange(2), slot=slots[rng.randrange(len(slots))]))
    return chosen


ENCODER_FILTERS = ((0, 0), (1, 1), (2, 2), (0, 2), (2, 0), (1, 0))


def encoder_header(new_block, pass_index, phases):
    filter_y, filter_x = ENCODER_FILTERS[pass_index % len(ENCODER_FILTERS)]
    (y0, x0), (y1, x1) = phases
    return m.Header(new_block=new_block, filter_y=filter_y, filter_x=filter_x,
                    phase_y1=y1, phase_x1=x1, phase_y0=y0, phase_x0=x0)


def load_codebook(case, masks, per_macro=8):
    for k, mask in enumerate(masks):
        case.send_mask(k // per_macro, k % per_macro, mask)


# CASES

def case_throughput(name, seed, blocks, passes_per_block, figure_mode):
    case = Case(name, seed)
    rng = case.rng
    content = Content(rng)
    case.timeout(4000, blocks * passes_per_block * 600 + 20000)
    load_codebook(case, wedge_codebook())
    pass_index = 0
    for b in range(blocks):
        windows, source, phases = content.random_block()
        block = case.new_block(windows, source)
        case.send_block(block)
        for p in range(passes_per_block):
            header = encoder_header(int(p == 0), pass_index + p, phases)
            case.command(header, encoder_lanes(rng, pass_index + p))
        pass_index += passes_per_block
    case.figure(figure_mode, passes_per_block * case.lanes)
    case.end()
    return case


def case_stalls(name, seed, gap_level, bursts, res_mode, withheld):
    case = Case(name, seed)
    rng = case.rng
    content = Content(rng)
    case.timeout(6000, 300000)
    load_codebook(case, [random_mask(rng) if k % 3 == 0 else wedge_mask(k % 8, 0.5, 5 + k)
                         for k in range(16)])

    # a pass that runs out of source, then results that back up into the pipeline
    windows, source, phases = content.random_block()
    block = case.new_block(windows, source)
    case.send_window(block, 1)
    case.send_window(block, 0)
    case.send_source(block, split=([12], [case.phase + 1]))
    for p in range(4):
        case.command(encoder_header(int(p == 0), p, phases), random_lanes(rng))
    case.res_limit(case.lanes)
    case.wait_index("src", 12)
    case.wait_index("cmd", 1 + case.lanes)
    case.wait_cycles(150)
    case.next_phase()
    case.wait_index("res", case.lanes)
    case.wait_cycles(800)
    case.expect_index("res", case.lanes)
    case.res_limit(NO_LIMIT)
    case.wait_index("res", case.index("res"))

    # single passes that run out of source near their end, with the next windows waiting
    case.next_phase()
    blocks = []
    for beats in withheld:
        windows, source, phases = content.random_block()
        block = case.new_block(windows, source)
        case.send_window(block, 1)
        case.send_window(block, 0)
        case.command(encoder_header(1, len(blocks), phases), random_lanes(rng))
        blocks.append(block)
    base = case.phase
    for k, (block, beats) in enumerate(zip(blocks, withheld)):
        case.phase = base + k
        case.send_source(block, split=([beats], [base + k + 1]))
        blocks[k] = case.index("src") - m.SOURCE_BEATS + beats
    case.phase = base
    for start in blocks:
        case.wait_index("src", start)
        case.wait_cycles(260)
        case.next_phase()
    case.wait_index("res", case.index("res"))

    # random gaps everywhere
    case.next_phase()
    case.gaps(ref=gap_level, src=gap_level, mask=gap_level, cmd=gap_level, res=gap_level + 20,
              ring=gap_level)
    case.bursts(**bursts)
    case.res_mode(res_mode)
    for b in range(10):
        windows, source, _ = content.random_block()
        block = case.new_block(windows, source)
        case.send_block(block, order=(0, 1) if rng.randrange(2) else (1, 0), filler=True)
        for p in range(rng.randrange(1, 4)):
            header = m.Header(new_block=int(p == 0), filter_y=rng.randrange(4), filter_x=rng.randrange(4),
                              phase_y1=rng.randrange(16), phase_x1=rng.randrange(16),
                              phase_y0=rng.randrange(16), phase_x0=rng.randrange(16))
            case.command(header, random_lanes(rng), filler=True)
        if b % 3 == 1:
            case.ring_access(rng.randrange(2), rng.randrange(256), rng.getrandbits(16),
                             node=rng.choice((0x00, 0x11, 0x13, 0x52, 0x7F)))
            case.ring_read(m.REG_LAMBDA)
    case.end()
    return case


def case_sustained(name, seed, blocks, passes_per_block, gap_level, bursts):
    case = Case(name, seed)
    rng = case.rng
    content = Content(rng)
    case.timeout(6000, blocks * passes_per_block * 1500 + 20000)
    case.gaps(ref=gap_level, src=gap_level, mask=gap_level, cmd=gap_level, res=gap_level, ring=gap_level)
    case.bursts(**bursts)
    codebook = wedge_codebook()
    load_codebook(case, codebook)
    block_phases = []
    for b in range(blocks):
        windows, source, phases = content.random_block()
        case.send_block(case.new_block(windows, source), order=(0, 1) if rng.randrange(2) else (1, 0),
                        filler=True)
        block_phases.append(phases)

    # Sub-block b reads slot pair b mod 4 of both macros. Its masks are reloaded only after
    # every command of sub-block b - 4 was accepted, and its commands are offered only after
    # the reload was accepted, so no command can meet a reload of its own slot.
    pairs = [(2 * (b % 4), 2 * (b % 4) + 1) for b in range(blocks)]
    command_end = []
    for b in range(blocks):
        if b >= 4:
            case.wait_index("cmd", command_end[b - 4])
            case.next_phase()
            for macro in range(2):
                for slot in pairs[b]:
                    case.send_mask(macro, slot, random_mask(rng) if rng.randrange(3) == 0
                                   else codebook[rng.randrange(16)])
            case.wait_index("mask", case.index("mask"))
            case.next_phase()
        for p in range(passes_per_block):
            header = encoder_header(int(p == 0), passes_per_block * b + p, block_phases[b])
            case.command(header, random_lanes(rng, slots=pairs[b]), filler=True)
        command_end.append(case.index("cmd"))
        if b % 4 == 2:
            case.ring_read(m.REG_LAMBDA)

    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())
    case.end()
    return case


def case_corners(name, seed):
    case = Case(name, seed)
    rng = case.rng
    content = Content(rng)
    case.timeout(4000, 300000)

    # masks: flat, codebook and random
    case.send_mask(0, 0, flat_mask(64))
    case.send_mask(0, 1, flat_mask(0))
    case.send_mask(0, 2, wedge_mask(3, 0.0, 8))
    case.send_mask(0, 3, random_mask(rng))
    case.send_mask(1, 0, flat_mask(0))
    case.send_mask(1, 1, flat_mask(64))
    case.send_mask(1, 2, wedge_mask(6, 1.0, 12))
    case.send_mask(1, 3, random_mask(rng))
    case.ring_read(m.REG_FLAGS, expect=0)

    # every filter pair, all sixteen phases of each field, every type
    pairs = [(fy, fx) for fy in range(3) for fx in range(3)]
    pairs += [(3, 0), (0, 3), (3, 1), (1, 3), (3, 2), (2, 3), (3, 3)]
    phase_fields = [rng.sample(range(16), 16) for _ in range(4)]
    type_cycle = [(kind, invert) for kind in range(4) for invert in range(2)]
    block_sizes = (3, 3, 3, 3, 2, 2)
    number = 0
    for size in block_sizes:
        windows, source, _ = content.random_block()
        block = case.new_block(windows, source)
        case.send_block(block, order=(1, 0) if number % 2 else (0, 1), filler=True)
        for p in range(size):
            filter_y, filter_x = pairs[number]
            header = m.Header(new_block=int(p == 0), filter_y=filter_y, filter_x=filter_x,
                              phase_y1=phase_fields[0][number], phase_x1=phase_fields[1][number],
                              phase_y0=phase_fields[2][number], phase_x0=phase_fields[3][number])
            lanes = []
            for lane in range(case.lanes):
                # each lane walks the whole cycle, one step ahead of the lane before it
                kind, invert = type_cycle[(number + lane) % len(type_cycle)]
                slot = rng.randrange(4) if kind == m.TYPE_WEDGE else rng.randrange(4, 8)
                lanes.append(m.Lane(kind, rng.randrange(0, 3000), dist_index=(number + 2 * lane) % 4,
                                    invert=invert, slot=slot))
            case.command(header, lanes, filler=True)
            number += 1

    # sharp half-sample extremes
    high = extreme_window(True)
    low = extreme_window(False)
    extreme_source = [[rng.choice((0, 1023, rng.randrange(1024))) for _ in range(16)] for _ in range(16)]
    sharp = dict(filter_y=2, filter_x=2, phase_y1=8, phase_x1=8, phase_y0=8, phase_x0=8)
    extreme_lanes = [
        [m.Lane(m.TYPE_AVERAGE, 10), m.Lane(m.TYPE_DISTANCE, 20, dist_index=3)],
        [m.Lane(m.TYPE_WEDGE, 10, slot=0), m.Lane(m.TYPE_WEDGE, 20, slot=0)],
        [m.Lane(m.TYPE_DIFFERENCE, 10), m.Lane(m.TYPE_DISTANCE, 20, dist_index=3, invert=1)],
        [m.Lane(m.TYPE_DIFFERENCE, 10, invert=1), m.Lane(m.TYPE_WEDGE, 20, slot=2)],
    ]
    for k, pair in enumerate(((high, high), (high, low), (low, high), (low, low))):
        block = case.new_block(list(pair), extreme_source)
        case.send_block(block, order=(0, 1) if k % 2 else (1, 0))
        for p, lanes in enumerate(extreme_lanes):
            case.command(m.Header(new_block=int(p == 0), **sharp), lanes)

    # difference weights next to their rounding carry
    edge = m.Header(new_block=1, filter_y=0, filter_x=2, phase_y1=7, phase_x1=3, phase_y0=0, phase_x0=0)
    block = case.new_block(difference_edge_windows(rng, edge), content.random_block()[1])
    case.send_block(block)
    case.command(edge, [m.Lane(m.TYPE_DIFFERENCE, 100), m.Lane(m.TYPE_DIFFERENCE, 200, invert=1)])
    case.command(m.Header(**{**edge.__dict__, "new_block": 0}),
                 [m.Lane(m.TYPE_DIFFERENCE, 300, invert=1), m.Lane(m.TYPE_DIFFERENCE, 400)])

    # ties, a lone wedge lane in lane 1, stray and cut commands
    windows, source, phases = content.random_block()
    block = case.new_block(windows, source)
    case.send_block(block)
    header = encoder_header(1, 0, phases)
    case.stray_lane(m.Lane(m.TYPE_WEDGE, 5, slot=7))
    case.truncated_command(encoder_header(1, 1, phases), [m.Lane(m.TYPE_AVERAGE, 1)] * (case.lanes - 1))
    case.command(header, [m.Lane(m.TYPE_AVERAGE, 100) for _ in range(case.lanes)])
    case.command(encoder_header(0, 1, phases), [m.Lane(m.TYPE_AVERAGE, 900), m.Lane(m.TYPE_AVERAGE, 100)])
    case.command(encoder_header(0, 2, phases), [m.Lane(m.TYPE_WEDGE, 0, slot=1), m.Lane(m.TYPE_WEDGE, 0, slot=0)])
    case.command(encoder_header(0, 3, phases), [m.Lane(m.TYPE_AVERAGE, 0), m.Lane(m.TYPE_WEDGE, 0, slot=1)])
    case.command(encoder_header(0, 4, phases),
                 [m.Lane(m.TYPE_WEDGE, 300, slot=2), m.Lane(m.TYPE_WEDGE, 200, slot=3, invert=1)])
    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_FLAGS, expect=0)
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())

    # saturated costs
    case.ring_write(m.REG_LAMBDA, 0xFFFF)
    case.settle_ring_values()
    windows, source, phases = content.random_block()
    block = case.new_block(windows, source)
    case.send_block(block)
    probe = m.Header(new_block=1, filter_y=1, filter_x=0, phase_y0=phases[0][0], phase_x0=phases[0][1],
                     phase_y1=phases[1][0], phase_x1=phases[1][1])
    probe_lanes = [m.Lane(m.TYPE_DISTANCE, dist_index=1), m.Lane(m.TYPE_DIFFERENCE)]
    satds = m.evaluate_pass(block.windows, block.source, probe, probe_lanes, None, 0xFFFF,
                            m.reset_lane_enable()).satd
    edge = [min((m.COST_MAX - 256 * s) // 0xFFFF, 0xFFFF) for s in satds]
    more = m.Header(**{**probe.__dict__, "new_block": 0})
    case.command(probe, [m.Lane(l.kind, 0xFFFF, l.dist_index) for l in probe_lanes])
    case.command(more, [m.Lane(l.kind, edge[k], l.dist_index) for k, l in enumerate(probe_lanes)])
    case.command(m.Header(**more.__dict__),
                 [m.Lane(l.kind, min(edge[k] + 1, 0xFFFF), l.dist_index) for k, l in enumerate(probe_lanes)])
    case.command(m.Header(**more.__dict__),
                 [m.Lane(m.TYPE_DISTANCE, 0xFFFF, 1), m.Lane(m.TYPE_DIFFERENCE, edge[1])])
    case.command(m.Header(**more.__dict__),
                 [m.Lane(m.TYPE_DISTANCE, edge[0], 1), m.Lane(m.TYPE_DIFFERENCE, 0xFFFF)])
    case.command(m.Header(**more.__dict__), [m.Lane(m.TYPE_DISTANCE, 0, 1), m.Lane(m.TYPE_DIFFERENCE, 0)])

    # a saturated lane ties with a disabled one and wins
    case.wait_index("res", case.index("res"))
    case.change_ring([(m.REG_LANE_ENABLE, 0b10)])
    case.command(m.Header(**more.__dict__), [m.Lane(m.TYPE_DISTANCE, 0xFFFF, 1), m.Lane(m.TYPE_DIFFERENCE, 0xFFFF)])

    # disabled lanes, and a disabled wedge lane on an empty slot that keeps its place
    for enable in (0b01, 0b00, 0b10, 0b11):
        case.wait_index("res", case.index("res"))
        writes = [(m.REG_LANE_ENABLE, enable)]
        if enable == 0b01:
            writes.append((m.REG_LAMBDA, 0x0040))
        case.change_ring(writes)
        windows, source, phases = content.random_block()
        block = case.new_block(windows, source)
        case.send_block(block)
        case.command(encoder_header(1, enable, phases), encoder_lanes(rng, enable, 4))
        case.command(encoder_header(0, enable + 1, phases),
                     [m.Lane(m.TYPE_WEDGE, 50, slot=2 if enable & 1 else 5),
                      m.Lane(m.TYPE_WEDGE, 60, slot=3 if enable & 2 else 6)])
    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())
    case.end()
    return case


def case_masks(name, seed):
    case = Case(name, seed)
    rng = case.rng
    content = Content(rng)
    case.timeout(4000, 200000)
    base = wedge_codebook()
    def wedge_pair(slot0, slot1, new_block):
        lanes = [m.Lane(m.TYPE_WEDGE, rng.randrange(100, 900), slot=slot0, invert=rng.randrange(2)),
                 m.Lane(m.TYPE_WEDGE, rng.randrange(100, 900), slot=slot1, invert=rng.randrange(2))]
        return m.Header(new_block=new_block, filter_y=rng.randrange(3), filter_x=rng.randrange(3),
                        phase_y0=rng.randrange(16), phase_x0=rng.randrange(16),
                        phase_y1=rng.randrange(16), phase_x1=rng.randrange(16)), lanes

    case.send_mask(0, 0, base[0])
    case.send_mask(1, 0, base[1])
    case.send_mask(0, 4, base[4])
    case.send_mask(1, 4, base[12])

    # command accepted while its slot is empty
    windows, source, _ = content.random_block()
    block = case.new_block(windows, source)
    case.send_block(block)
    header, lanes = wedge_pair(2, 0, 1)
    case.command(header, lanes)
    case.wait_index("cmd", case.index("cmd"))
    case.wait_cycles(400)
    case.expect_index("res", 0)
    case.next_phase()
    case.send_mask(0, 2, base[2])
    case.wait_index("res", case.index("res"))

    # command accepted after beat 16 of its mask
    header, lanes = wedge_pair(0, 3, 0)
    case.next_phase()
    first = case.phase
    case.send_mask(1, 3, base[3], split=([17], [first + 2]))
    case.wait_index("mask", case.index("mask") - 15)
    case.next_phase()
    case.command(header, lanes)
    case.wait_index("cmd", case.index("cmd"))
    case.wait_cycles(300)
    case.expect_index("res", case.index("res") - case.lanes)
    case.next_phase()
    case.wait_index("res", case.index("res"))

    # three passes on one slot of each macro while their reloads wait, then a pass on the reloads
    for slot in range(8):
        for macro in range(2):
            if slot not in case.slots[macro]:
                case.send_mask(macro, slot, base[(slot + 8 * macro + 5) % 16])
    for slot in range(8):
        if slot == 0:
            windows, source, _ = content.random_block()
            block = case.new_block(windows, source)
            case.send_block(block, order=(1, 0))
        for p in range(3):
            header, lanes = wedge_pair(slot, slot, int(slot == 0 and p == 0))
            case.command(header, lanes)
        case.wait_index("cmd", case.index("cmd"))
        case.next_phase()
        reload_start = case.index("mask")
        case.send_mask(0, slot, base[(slot + 3) % 16])
        case.send_mask(1, slot, base[(slot + 11) % 16])
        case.wait_cycles(20)
        case.expect_index("mask", reload_start)
        case.wait_index("mask", reload_start + m.MASK_BEATS + 1)
        case.next_phase()
        header, lanes = wedge_pair(slot, slot, 0)
        case.command(header, lanes)
        case.wait_index("res", case.index("res"))

    # the reload after use is taken at once
    case.next_phase()
    case.send_mask(1, 4, base[10])
    case.wait_index("mask", case.index("mask"))
    case.next_phase()
    header, lanes = wedge_pair(0, 4, 0)
    case.command(header, lanes)

    # a waiting next sub-block must not hold back the last result of this one
    windows, source, _ = content.random_block()
    held = case.new_block(windows, source)
    header, lanes = wedge_pair(2, 3, 1)
    case.command(header, lanes)
    case.send_window(held, 0)
    case.send_source(held)
    case.wait_index("res", case.index("res") - case.lanes)
    case.wait_cycles(200)
    case.expect_index("res", case.index("res") - case.lanes)
    case.next_phase()
    case.send_window(held, 1)
    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())

    # the sign-off allows twelve bench runs, so the reload hold cases follow in this run
    mask_hold(case, content, range(0, 185, 5))
    mask_reload_order(case, content, MASK_ORDER_DELAYS)
    case.end()
    return case


def case_core_reset(name, seed):
    case = Case(name, seed)
    rng = case.rng
    content = Content(rng)
    case.timeout(4000, 200000)
    codebook = wedge_codebook()
    load_codebook(case, codebook[:4] + codebook[8:12], 4)

    # sub-block A runs, B is prefetched, a third window and a mask reload are held
    a_windows, a_source, a_phases = content.random_block()
    block_a = case.new_block(a_windows, a_source)
    case.send_block(block_a)
    b_windows, b_source, b_phases = content.random_block()
    block_b = case.new_block(b_windows, b_source)
    case.send_block(block_b, order=(1, 0))
    c_windows, c_source, _ = content.random_block()
    case.send_window(case.new_block(c_windows, c_source), 0)
    for p in range(3):
        lanes = encoder_lanes(rng, 0)
        lanes[-1].slot = 1
        case.command(encoder_header(int(p == 0), p, a_phases), lanes)
    case.send_mask(0, 1, codebook[5])
    case.command(encoder_header(1, 1, b_phases), encoder_lanes(rng, 1))
    case.res_limit(case.lanes + 1)
    case.wait_index("res", case.lanes + 1)
    case.wait_res_valid()
    case.wait_index("ref", 4 * m.WINDOW * 2)
    case.wait_index("src", 2 * m.SOURCE_BEATS)
    case.wait_cycles(30)
    case.core_reset_assert()

    # ring values written while the core is in reset must reach it, after one write here and two at
    # the next reset, so that a crossing that counts writes is caught either way
    case.next_phase()
    case.ring_write(m.REG_LAMBDA, 0x0155)
    case.wait_ring()
    case.wait_ns(RING_SETTLE_NS)
    case.res_limit(NO_LIMIT)
    case.core_reset_release()

    # restart at sub-block D, then reset in the middle of a window, a source block and a mask of E
    case.stray_lane(m.Lane(m.TYPE_AVERAGE, 7))
    load_codebook(case, codebook[4:8] + codebook[12:16], 4)
    d_windows, d_source, d_phases = content.random_block()
    block_d = case.new_block(d_windows, d_source)
    case.send_block(block_d)
    for p in range(3):
        case.command(encoder_header(int(p == 0), p, d_phases), encoder_lanes(rng, p, 4))
    e_windows, e_source, _ = content.random_block()
    block_e = case.new_block(e_windows, e_source)
    cut_phase = case.phase + 1
    window_start = case.index("ref")
    source_start = case.index("src")
    mask_start = case.index("mask")
    case.send_window(block_e, 1, split=([20], [cut_phase]))
    case.send_window(block_e, 0, split=([0], [cut_phase]))
    case.send_source(block_e, split=([11], [cut_phase]))
    case.send_mask(1, 6, codebook[2], split=([9], [cut_phase]))
    case.wait_index("res", case.index("res"))
    case.wait_index("ref", window_start + 20)
    case.wait_index("src", source_start + 11)
    case.wait_index("mask", mask_start + 9)
    case.wait_cycles(10)
    case.core_reset_assert()
    case.next_phase()
    case.ring_write(m.REG_LAMBDA, 0x00AA)
    case.ring_write(m.REG_LANE_ENABLE, 0b10)
    case.wait_ring()
    case.wait_ns(RING_SETTLE_NS)
    case.core_reset_release()

    # the first command after the reset starts a new sub-block without NEW_BLOCK
    case.send_mask(1, 6, codebook[2])
    case.send_mask(0, 3, codebook[3])
    f_windows, f_source, f_phases = content.random_block()
    block_f = case.new_block(f_windows, f_source)
    case.send_block(block_f, order=(1, 0))
    case.command(encoder_header(0, 0, f_phases),
                 [m.Lane(m.TYPE_WEDGE, 300, slot=3), m.Lane(m.TYPE_WEDGE, 400, slot=6)])
    case.command(encoder_header(0, 2, f_phases), encoder_lanes(rng, 1, 4))
    g_windows, g_source, g_phases = content.random_block()
    block_g = case.new_block(g_windows, g_source)
    case.send_block(block_g)
    lanes = encoder_lanes(rng, 2)
    lanes[-1].slot = 3
    case.command(encoder_header(1, 3, g_phases), lanes)
    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())
    case.ring_read(m.REG_LAMBDA)
    case.ring_read(m.REG_LANE_ENABLE)
    short_reset_in_pass(case, content, SHORT_RESET_DELAYS)
    case.end()
    return case


def case_ring_reset(name, seed):
    case = Case(name, seed)
    rng = case.rng
    content = Content(rng)
    case.timeout(4000, 200000)
    load_codebook(case, wedge_codebook())

    case.ring_write(m.REG_LAMBDA, 0x0123)
    case.ring_write(m.REG_LANE_ENABLE, 0b10)
    case.settle_ring_values()
    first_pass = len(case.passes)
    for b in range(3):
        windows, source, phases = content.random_block()
        block = case.new_block(windows, source)
        case.send_block(block)
        for p in range(2):
            case.command(encoder_header(int(p == 0), p, phases), encoder_lanes(rng, p))

    # cut a packet in half and reset the ring while passes run
    case.wait_index("res", case.passes[first_pass + 1].res_start + 1)
    case.next_phase()
    case.ring_word(m.ring_command(True, m.REG_LAMBDA), m.ring_command(True, m.REG_LAMBDA))
    case.wait_ring()
    case.ring_reset_assert()
    case.ambiguous_from(first_pass + 2)
    case.next_phase()
    case.ring_dropped_word(m.ring_command(False, m.REG_LAMBDA, 0x11))
    case.wait_ring()
    case.wait_ns(15)
    case.ring_reset_release()
    case.ring_read(m.REG_LAMBDA, probe=True)
    case.ring_read(m.REG_LANE_ENABLE)
    case.ring_read(m.REG_FLAGS, expect=0)
    case.settle_ring_values()
    for b in range(2):
        windows, source, phases = content.random_block()
        block = case.new_block(windows, source)
        case.send_block(block)
        for p in range(2):
            case.command(encoder_header(int(p == 0), p + 2, phases), encoder_lanes(rng, p))

    # values written after the reset
    case.wait_index("res", case.index("res"))
    case.change_ring([(m.REG_LAMBDA, 0x0300), (m.REG_LANE_ENABLE, 0b01)])
    windows, source, phases = content.random_block()
    block = case.new_block(windows, source)
    case.send_block(block)
    case.command(encoder_header(1, 0, phases), encoder_lanes(rng, 0))
    case.command(encoder_header(0, 1, phases), encoder_lanes(rng, 1))
    case.wait_index("res", case.index("res"))
    case.next_phase()
    case.ring_read(m.REG_LAMBDA)
    case.ring_read(m.REG_LANE_ENABLE)
    case.end()
    return case


def case_ring(name, seed):
    case = Case(name, seed)
    rng = case.rng
    content = Content(rng)
    case.gaps(ring=90)
    case.timeout(4000, 200000)
    load_codebook(case, wedge_codebook())

    # registers, other nodes and unknown addresses
    for address in (m.REG_LAMBDA, m.REG_LANE_ENABLE, m.REG_PASS_COUNT, m.REG_FLAGS):
        case.ring_read(address, expect=0)
    for node in (0x00, 0x11, 0x13, 0x52, 0x7F, 0x02, 0x10):
        case.ring_access(rng.randrange(2), rng.randrange(4), rng.getrandbits(16), node=node)
    for address in (0x04, 0x10, 0x80, 0xFF):
        case.ring_read(address, expect=0)
    case.ring_write(0x05, 0xBEEF, expect=0)
    case.ring_read(0x05, expect=0)
    case.ring_write(m.REG_PASS_COUNT, 0x1234, expect=0)
    case.ring_write(m.REG_FLAGS, 0x0001, expect=0)
    case.ring_write(m.REG_LANE_ENABLE, 0xFFFF)
    case.ring_read(m.REG_LANE_ENABLE)
    case.ring_write(m.REG_LAMBDA, 0x0040)
    case.settle_ring_values()

    # a lambda write while passes run
    first_pass = len(case.passes)
    for b in range(2):
        windows, source, phases = content.random_block()
        block = case.new_block(windows, source)
        case.send_block(block)
        for p in range(3):
            case.command(encoder_header(int(p == 0), p, phases), encoder_lanes(rng, p))
    case.wait_index("res", case.passes[first_pass + 1].res_start + 1)
    case.next_phase()
    case.ring_write(m.REG_LAMBDA, 0x0500)
    case.ring_read(m.REG_PASS_COUNT, check=False)
    case.ring_access(True, m.REG_LAMBDA, 0x4321, node=0x13)
    case.ambiguous_from(first_pass + 2)
    case.settle_ring_values()
    windows, source, phases = content.random_block()
    block = case.new_block(windows, source)
    case.send_block(block)
    for p in range(3):
        case.command(encoder_header(int(p == 0), p, phases), encoder_lanes(rng, p))
    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())
    case.ring_read(m.REG_FLAGS, expect=0)
    case.ring_read(m.REG_LAMBDA)

    # a lane enable write while passes run
    first_pass = len(case.passes)
    windows, source, phases = content.random_block()
    block = case.new_block(windows, source)
    case.send_block(block)
    for p in range(3):
        case.command(encoder_header(int(p == 0), p + 3, phases), encoder_lanes(rng, p))
    case.wait_index("res", case.passes[first_pass].res_start + 1)
    case.next_phase()
    case.ring_write(m.REG_LANE_ENABLE, 0b01)
    case.ambiguous_from(first_pass + 1)
    case.settle_ring_values()
    windows, source, phases = content.random_block()
    block = case.new_block(windows, source)
    case.send_block(block)
    for p in range(2):
        case.command(encoder_header(int(p == 0), p, phases), encoder_lanes(rng, p))

    # every lane disabled, then all back
    case.wait_index("res", case.index("res"))
    case.change_ring([(m.REG_LANE_ENABLE, 0)])
    case.command(encoder_header(0, 2, phases), encoder_lanes(rng, 0))
    case.wait_index("res", case.index("res"))
    case.change_ring([(m.REG_LANE_ENABLE, 0b11)])
    case.command(encoder_header(0, 3, phases), encoder_lanes(rng, 1))
    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())
    case.ring_read(m.REG_LANE_ENABLE)
    case.end()
    return case


def case_tie_saturated(name, seed):
    case = Case(name, seed)
    rng = case.rng
    # Heavy noise keeps every SATD far above 512, where a rate of 0xFFFF at LAMBDA 0xFFFF saturates.
    content = Content(rng, noise=40.0)
    case.timeout(4000, 60000)
    case.send_mask(0, 0, wedge_mask(5, 0.0, 8))
    saturating = [
        [m.Lane(m.TYPE_AVERAGE, 0xFFFF), m.Lane(m.TYPE_DIFFERENCE, 0xFFFF, invert=1)],
        [m.Lane(m.TYPE_DISTANCE, 0xFFFF, dist_index=2), m.Lane(m.TYPE_WEDGE, 0xFFFF, slot=0)],
    ]

    # both lanes saturate, so the lower index wins
    case.change_ring([(m.REG_LAMBDA, 0xFFFF)])
    windows, source, phases = content.random_block()
    block = case.new_block(windows, source)
    case.send_block(block)
    for p, lanes in enumerate(saturating):
        case.command(encoder_header(int(p == 0), p, phases), lanes)

    # lane 0 disabled, so the saturated lane 1 wins
    case.wait_index("res", case.index("res"))
    case.change_ring([(m.REG_LANE_ENABLE, 0b10)])
    windows, source, phases = content.random_block()
    block = case.new_block(windows, source)
    case.send_block(block, order=(1, 0))
    for p, lanes in enumerate(saturating):
        case.command(encoder_header(int(p == 0), p + 2, phases), lanes)

    # lane 1 disabled, so the saturated lane 0 wins
    case.wait_index("res", case.index("res"))
    case.change_ring([(m.REG_LANE_ENABLE, 0b01)])
    case.command(encoder_header(0, 4, phases), saturating[0])
    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())
    case.end()
    return case


def case_tie_forced(name, seed):
    case = Case(name, seed)
    rng = case.rng
    content = Content(rng)
    case.timeout(4000, 60000)
    load_codebook(case, wedge_codebook()[:4], 2)

    # every lane forced, so lane 0 wins
    case.change_ring([(m.REG_LANE_ENABLE, 0)])
    windows, source, phases = content.random_block()
    block = case.new_block(windows, source)
    case.send_block(block)
    for p in range(2):
        case.command(encoder_header(int(p == 0), p, phases), encoder_lanes(rng, p, 2))

    # both lanes back, with normal costs
    case.wait_index("res", case.index("res"))
    case.change_ring([(m.REG_LANE_ENABLE, 0b11)])
    case.command(encoder_header(0, 2, phases), encoder_lanes(rng, 2, 2))
    case.command(encoder_header(0, 3, phases), [m.Lane(m.TYPE_AVERAGE, 4000), m.Lane(m.TYPE_DIFFERENCE, 100)])
    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())
    case.ring_read(m.REG_LANE_ENABLE)
    case.end()
    return case


def unrelated_block(content):
    # Reference 1 comes from another place, so the mask decides which prediction each sample follows.
    windows, source, phases = content.random_block()
    other_windows, _, other_phases = content.random_block()
    return [windows[0], other_windows[1]], source, (phases[0], other_phases[1])


def mask_pair(rng):
    first = wedge_mask(rng.randrange(8), rng.uniform(-3.0, 3.0), rng.choice((6, 10, 14)))
    return first, [[64 - value for value in row] for row in first]


def require_mask_matters(record, macro, slot, other):
    # a pass that read the other mask must give other results, or the case could pass by chance
    used = record.masks[macro][slot]
    expected = m.result_beats(record.result(record.values))
    record.masks[macro][slot] = other
    wrong = m.result_beats(record.result(record.values))
    record.masks[macro][slot] = used
    if wrong == expected:
        raise ValueError(f"pass with tag {record.header.tag}: the same results with either mask of "
                         f"macro {macro} slot {slot}")


def mask_hold(case, content, delays):
    rng = case.rng
    pass_index = 0

    # a core reset empties every slot
    case.core_reset_assert()
    case.wait_cycles(4)
    case.core_reset_release()

    def rate():
        return rng.randrange(100, 900)

    def header(new_block, phases):
        nonlocal pass_index
        pass_index += 1
        return encoder_header(new_block, pass_index, phases)

    # A command waits for its windows while two masks for its empty slot come back to back. The
    # second mask must wait until the pass has read the first, and a second pass then reads it.
    def back_to_back(macro, lanes):
        windows, source, phases = unrelated_block(content)
        block = case.new_block(windows, source)
        waiting = case.command(header(1, phases), lanes)
        case.wait_index("cmd", case.index("cmd"))
        case.next_phase()
        first_end = case.index("mask") + m.MASK_BEATS
        first, second = mask_pair(rng)
        case.send_mask(macro, 4, first)
        case.send_mask(macro, 4, second)
        require_mask_matters(waiting, macro, 4, second)
        case.wait_cycles(300)
        case.expect_index("mask", first_end)
        case.next_phase()
        case.send_block(block)
        case.wait_index("mask", case.index("mask"))
        case.next_phase()
        case.command(header(0, phases), lanes)
        case.wait_index("res", case.index("res"))
        case.next_phase()

    # Two masks for slot 4 come a set delay after the second command was taken, while the first
    # pass runs, so that its mask reads can hold back the write of the first mask's last beats.
    # Each delay gets its own core reset, which empties slot 4 again, and LANE_ENABLE is written
    # while the core is in reset.
    def reload_during_pass(delay, enable, idle, slot_2_mask, first_lanes, second_lanes):
        case.core_reset_assert()
        case.next_phase()
        case.ring_write(m.REG_LANE_ENABLE, enable)
        case.wait_ring()
        case.wait_ns(RING_SETTLE_NS)
        case.core_reset_release()
        if slot_2_mask:
            case.send_mask(0, 2, wedge_mask(rng.randrange(8), 0.0, 8))
        windows, source, phases = unrelated_block(content)
        block = case.new_block(windows, source)
        case.send_block(block)
        case.command(header(1, phases), first_lanes)
        waiting = case.command(header(0, phases), second_lanes)
        case.wait_index("cmd", case.index("cmd"))
        case.wait_cycles(delay)
        case.next_phase()
        first_end = case.index("mask") + m.MASK_BEATS
        first, second = mask_pair(rng)
        case.send_mask(0, 4, first)
        case.send_mask(0, 4, second, idle=idle)
        require_mask_matters(waiting, 0, 4, second)
        case.wait_index("mask", first_end)
        case.wait_cycles(20)
        case.expect_index("mask", first_end)
        case.wait_index("mask", case.index("mask"))
        case.wait_index("res", case.index("res"))

    back_to_back(0, [m.Lane(m.TYPE_DIFFERENCE, rate()), m.Lane(m.TYPE_WEDGE, rate(), slot=4)])

    # With lane 0 disabled its wedge slot is empty and not waited for, so lane 1 reads mask macro 1.
    case.change_ring([(m.REG_LANE_ENABLE, 0b10)])
    back_to_back(1, [m.Lane(m.TYPE_WEDGE, rate(), slot=7), m.Lane(m.TYPE_WEDGE, rate(), slot=4)])

    # Masks back to back while the running pass holds slot 2, then one cycle apart while the
    # running pass holds no slot, because its wedge lane 0 is disabled.
    for delay in delays:
        reload_during_pass(delay, 0b11, 0, True,
                           [m.Lane(m.TYPE_WEDGE, rate(), slot=2), m.Lane(m.TYPE_DIFFERENCE, rate())],
                           [m.Lane(m.TYPE_WEDGE, rate(), slot=4), m.Lane(m.TYPE_AVERAGE, rate())])
        reload_during_pass(delay, 0b10, 1, False,
                           [m.Lane(m.TYPE_WEDGE, rate(), slot=2), m.Lane(m.TYPE_DIFFERENCE, rate())],
                           [m.Lane(m.TYPE_AVERAGE, rate()), m.Lane(m.TYPE_WEDGE, rate(), slot=4)])
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())


def mask_reload_order(case, content, delays):
    rng = case.rng
    pass_index = 0

    # a core reset empties every slot, and LANE_ENABLE is written during it
    case.core_reset_assert()
    case.next_phase()
    case.ring_write(m.REG_LANE_ENABLE, 0b10)
    case.wait_ring()
    case.wait_ns(RING_SETTLE_NS)
    case.core_reset_release()

    windows, source, phases = unrelated_block(content)
    block = case.new_block(windows, source)
    case.send_block(block)
    case.wait_index("ref", case.index("ref"))
    case.wait_index("src", case.index("src"))
    case.next_phase()

    def rate():
        return rng.randrange(100, 900)

    def header(new_block):
        nonlocal pass_index
        pass_index += 1
        return encoder_header(new_block, pass_index, phases)

    # Lane 0 is disabled, so its empty wedge slot is not waited for, while the pass still reads
    # mask macro 0.
    def reading_pass(new_block):
        case.command(header(new_block), [m.Lane(m.TYPE_WEDGE, rate(), slot=2), m.Lane(m.TYPE_AVERAGE, rate())])

    # Mask A for slot 4 comes a set delay after the reading pass started, and mask B for the same
    # slot follows at once, with seven idle cycles before each of its later beats. A command that
    # reads slot 4 is sent when B's first beat has been taken, and the next reading pass behind it.
    # That pass is taken only when the command has started, which must not happen before B's last
    # beat.
    reading_pass(1)
    case.wait_index("cmd", case.index("cmd"))
    lead = 0
    for delay in delays:
        case.wait_cycles(lead + delay)
        case.next_phase()
        first_end = case.index("mask") + m.MASK_BEATS
        first, second = mask_pair(rng)
        case.send_mask(0, 4, first)
        case.send_mask(0, 4, second, beat_idle=7)
        case.wait_index("mask", first_end + 1)
        case.next_phase()
        waiting = case.command(header(0), [m.Lane(m.TYPE_AVERAGE, rate()), m.Lane(m.TYPE_WEDGE, rate(), slot=4)])
        require_mask_matters(waiting, 0, 4, first)
        behind = case.index("cmd")
        reading_pass(0)
        case.wait_index("mask", first_end + m.MASK_BEATS - 1)
        case.expect_index("cmd", behind)
        case.wait_index("cmd", case.index("cmd"))
        lead = PASS_CYCLES
    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())


def short_reset_in_pass(case, content, delays):
    # Core reset pulses of about one cycle (rst_n low for 1.24 cycles, shorter than the two cycles
    # that the interface gives the same outcome as a long pulse) while a pass runs. After each
    # pulse, sub-block A goes into source half 0 and sub-block B into half 1, one pass each, and
    # the next pulse comes a set delay after A's first result beat was taken, while B's pass runs
    # on half 1. Every pulse is followed at once by the restart traffic, so the first sub-block
    # after it loads half 0 while anything left over from the cut pass drains. The lanes wait for
    # no mask, since a reset empties every slot.
    rng = case.rng
    pass_index = 0

    def lanes():
        return [blend_lane(rng, rng.choice((m.TYPE_AVERAGE, m.TYPE_DISTANCE))),
                m.Lane(m.TYPE_DIFFERENCE, rng.randrange(300, 1200), invert=rng.randrange(2))]

    def sub_block():
        nonlocal pass_index
        windows, source, phases = content.random_block()
        block = case.new_block(windows, source)
        case.send_block(block)
        pass_index += 1
        return case.command(encoder_header(1, pass_index, phases), lanes())

    case.change_ring([(m.REG_LANE_ENABLE, 0b11)])
    for delay in delays:
        case.core_reset_assert()
        case.core_reset_release()
        case.next_phase()
        first = sub_block()
        sub_block()
        case.wait_index("ref", case.index("ref"))
        case.wait_index("src", case.index("src"))
        case.wait_index("cmd", case.index("cmd"))
        case.wait_index("res", first.res_start + 1)
        case.wait_cycles(delay)
    case.core_reset_assert()
    case.core_reset_release()
    case.next_phase()
    sub_block()
    sub_block()
    case.wait_index("res", case.index("res"))
    case.wait_ns(RING_SETTLE_NS)
    case.next_phase()
    case.ring_read(m.REG_PASS_COUNT, expect=case.pass_count())


CASES = {
    "workload": lambda: case_throughput("workload", 101, 12, 3, FIGURE_PASS_CYCLES),
    "single": lambda: case_throughput("single", 102, 28, 1, FIGURE_PASS_CYCLES_SINGLE),
    "stalls_1": lambda: case_stalls("stalls_1", 1, 90, dict(ref=4, src=4, mask=4, cmd=4, res=4, ring=4), 1,
                                    (33, 35, 37, 39, 41)),
    "stalls_2": lambda: case_stalls("stalls_2", 2, 40,
                                    dict(ref=40, src=120, mask=30, cmd=60, res=400, ring=8), 0,
                                    (34, 36, 38, 40, 42)),
    "sustained_3": lambda: case_sustained("sustained_3", 3, 12, 3, 24,
                                          dict(ref=80, src=300, mask=80, cmd=80, res=400, ring=12)),
    "corners": lambda: case_corners("corners", 103),
    "masks": lambda: case_masks("masks", 104),
    "core_reset": lambda: case_core_reset("core_reset", 105),
    "ring_reset": lambda: case_ring_reset("ring_reset", 106),
    "ring": lambda: case_ring("ring", 107),
    "tie_saturated": lambda: case_tie_saturated("tie_saturated", 108),
    "tie_forced": lambda: case_tie_forced("tie_forced", 109),
}


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        case = CASES[name]()
        (out / f"{name}.hex").write_text(case.render())
        print(f"{name}: {len(case.passes)} passes, {sum(len(v) for v in case.streams.values())} beats")


if __name__ == "__main__":
    main()
