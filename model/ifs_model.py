from dataclasses import dataclass, field

LANES = 2
BLOCK = 16
WINDOW = 23
TAPS = 8

# AV1 Subpel_Filters rows 0 (regular), 1 (smooth) and 2 (sharp)
SUBPEL_FILTERS = (
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (0, 2, -6, 126, 8, -2, 0, 0),
        (0, 2, -10, 122, 18, -4, 0, 0),
        (0, 2, -12, 116, 28, -8, 2, 0),
        (0, 2, -14, 110, 38, -10, 2, 0),
        (0, 2, -14, 102, 48, -12, 2, 0),
        (0, 2, -16, 94, 58, -12, 2, 0),
        (0, 2, -14, 84, 66, -12, 2, 0),
        (0, 2, -14, 76, 76, -14, 2, 0),
        (0, 2, -12, 66, 84, -14, 2, 0),
        (0, 2, -12, 58, 94, -16, 2, 0),
        (0, 2, -12, 48, 102, -14, 2, 0),
        (0, 2, -10, 38, 110, -14, 2, 0),
        (0, 2, -8, 28, 116, -12, 2, 0),
        (0, 0, -4, 18, 122, -10, 2, 0),
        (0, 0, -2, 8, 126, -6, 2, 0),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (0, 2, 28, 62, 34, 2, 0, 0),
        (0, 0, 26, 62, 36, 4, 0, 0),
        (0, 0, 22, 62, 40, 4, 0, 0),
        (0, 0, 20, 60, 42, 6, 0, 0),
        (0, 0, 18, 58, 44, 8, 0, 0),
        (0, 0, 16, 56, 46, 10, 0, 0),
        (0, -2, 16, 54, 48, 12, 0, 0),
        (0, -2, 14, 52, 52, 14, -2, 0),
        (0, 0, 12, 48, 54, 16, -2, 0),
        (0, 0, 10, 46, 56, 16, 0, 0),
        (0, 0, 8, 44, 58, 18, 0, 0),
        (0, 0, 6, 42, 60, 20, 0, 0),
        (0, 0, 4, 40, 62, 22, 0, 0),
        (0, 0, 4, 36, 62, 26, 0, 0),
        (0, 0, 2, 34, 62, 28, 2, 0),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (-2, 2, -6, 126, 8, -2, 2, 0),
        (-2, 6, -12, 124, 16, -6, 4, -2),
        (-2, 8, -18, 120, 26, -10, 6, -2),
        (-4, 10, -22, 116, 38, -14, 6, -2),
        (-4, 10, -22, 108, 48, -18, 8, -2),
        (-4, 10, -24, 100, 60, -20, 8, -2),
        (-4, 10, -24, 90, 70, -22, 10, -2),
        (-4, 12, -24, 80, 80, -24, 12, -4),
        (-2, 10, -22, 70, 90, -24, 10, -4),
        (-2, 8, -20, 60, 100, -24, 10, -4),
        (-2, 8, -18, 48, 108, -22, 10, -4),
        (-2, 6, -14, 38, 116, -22, 10, -4),
        (-2, 6, -10, 26, 120, -18, 8, -2),
        (-2, 4, -6, 16, 124, -12, 6, -2),
        (0, 2, -2, 8, 126, -6, 2, -2),
    ),
)

# AV1 Quant_Dist_Lookup
QUANT_DIST_LOOKUP = ((9, 7), (11, 5), (12, 4), (13, 3))

# 10-bit compound rounding
INTER_ROUND0 = 3
INTER_ROUND1 = 7
INTER_POST_ROUND = 4

TYPE_AVERAGE = 0
TYPE_DISTANCE = 1
TYPE_WEDGE = 2
TYPE_DIFFERENCE = 3

COST_MAX = 0xFFFFFFFF
SATD_MAX = 1047552

# REGISTER RING
NODE = 0x12
REG_LAMBDA = 0x00
REG_LANE_ENABLE = 0x01
REG_PASS_COUNT = 0x02
REG_FLAGS = 0x03
RESET_LAMBDA = 0x0040


def reset_lane_enable(lanes=LANES):
    return (1 << lanes) - 1


# ARITHMETIC

def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def clip1(value):
    return min(max(value, 0), 1023)


def filter_taps(code, phase):
    row = 0 if code == 3 else code
    return SUBPEL_FILTERS[row][phase]


def predict(window, filter_x, filter_y, phase_x, phase_y):
    taps_x = filter_taps(filter_x, phase_x)
    taps_y = filter_taps(filter_y, phase_y)
    inter = []
    for r in range(WINDOW):
        row = window[r]
        inter.append([round2(sum(taps_x[t] * row[x + t] for t in range(TAPS)), INTER_ROUND0)
                      for x in range(BLOCK)])
    pred = []
    for y in range(BLOCK):
        pred.append([round2(sum(taps_y[t] * inter[y + t][x] for t in range(TAPS)), INTER_ROUND1)
                     for x in range(BLOCK)])
    return pred


def difference_weight(p0, p1):
    return min(64, 38 + round2(abs(p0 - p1), 2 + INTER_POST_ROUND) // 16)


def blend_sample(p0, p1, kind, invert=0, dist_index=0, mask=0):
    if kind == TYPE_AVERAGE:
        return clip1(round2(p0 + p1, 1 + INTER_POST_ROUND))
    if kind == TYPE_DISTANCE:
        w0 = QUANT_DIST_LOOKUP[dist_index][invert]
        w1 = QUANT_DIST_LOOKUP[dist_index][1 - invert]
        return clip1(round2(w0 * p0 + w1 * p1, 4 + INTER_POST_ROUND))
    m = mask if kind == TYPE_WEDGE else difference_weight(p0, p1)
    if invert:
        m = 64 - m
    return clip1(round2(m * p0 + (64 - m) * p1, 6 + INTER_POST_ROUND))


def blend(pred0, pred1, kind, invert=0, dist_index=0, mask=None):
    out = []
    for y in range(BLOCK):
        out.append([blend_sample(pred0[y][x], pred1[y][x], kind, invert, dist_index,
                                 mask[y][x] if mask is not None else 0)
                    for x in range(BLOCK)])
    return out


def hadamard4(values):
    a, b, c, d = values
    s0 = a + b
    s1 = a - b
    s2 = c + d
    s3 = c - d
    return [s0 + s2, s1 + s3, s0 - s2, s1 - s3]


def satd4x4(block):
    rows = [hadamard4(row) for row in block]
    total = 0
    for x in range(4):
        total += sum(abs(v) for v in hadamard4([rows[y][x] for y in range(4)]))
    return total


def satd(source, blended):
    total = 0
    for by in range(0, BLOCK, 4):
        for bx in range(0, BLOCK, 4):
            residual = [[source[by + y][bx + x] - blended[by + y][bx + x] for x in range(4)]
                        for y in range(4)]
            total += satd4x4(residual)
    return total


def cost(satd_value, lam, rate):
    return min(256 * satd_value + lam * rate, COST_MAX)


# PASS

@dataclass
class Header:
    new_block: int = 0
    tag: int = 0
    filter_y: int = 0
    filter_x: int = 0
    phase_y1: int = 0
    phase_x1: int = 0
    phase_y0: int = 0
    phase_x0: int = 0


@dataclass
class Lane:
    kind: int = TYPE_AVERAGE
    rate: int = 0
    dist_index: int = 0
    invert: int = 0
    slot: int = 0


@dataclass
class PassResult:
    tag: int
    costs: list
    forced: list
    winner: int
    satd: list = field(default_factory=list)


def wedge_macros(lanes):
    # None for a lane that reads no mask, and for a third wedge lane
    macros = []
    wedges = 0
    for lane in lanes:
        if lane.kind == TYPE_WEDGE:
            macros.append(wedges if wedges < 2 else None)
            wedges += 1
        else:
            macros.append(None)
    return macros


def third_wedge(lanes):
    return sum(1 for lane in lanes if lane.kind == TYPE_WEDGE) > 2


def evaluate_pass(windows, source, header, lanes, masks, lam, lane_enable):
    pred0 = predict(windows[0], header.filter_x, header.filter_y, header.phase_x0, header.phase_y0)
    pred1 = predict(windows[1], header.filter_x, header.filter_y, header.phase_x1, header.phase_y1)
    macros = wedge_macros(lanes)
    costs = []
    forced = []
    satds = []
    for index, lane in enumerate(lanes):
        wedge_lost = lane.kind == TYPE_WEDGE and macros[index] is None
        if not (lane_enable >> index) & 1 or wedge_lost:
            costs.append(COST_MAX)
            forced.append(1)
            satds.append(None)
            continue
        mask = masks[macros[index]][lane.slot] if lane.kind == TYPE_WEDGE else None
        blended = blend(pred0, pred1, lane.kind, lane.invert, lane.dist_index, mask)
        value = satd(source, blended)
        satds.append(value)
        costs.append(cost(value, lam, lane.rate))
        forced.append(0)
    winner = min(range(len(lanes)), key=lambda k: (costs[k], forced[k], k))
    return PassResult(header.tag, costs, forced, winner, satds)


# RESULT BEATS

def result_beats(result):
    beats = []
    count = len(result.costs)
    for lane in range(count):
        word = result.tag << 48
        word |= result.forced[lane] << 41
        word |= int(lane == count - 1) << 40
        word |= result.winner << 34
        word |= lane << 32
        word |= result.costs[lane]
        beats.append(word)
    return beats


def parse_result_beat(word):
    return {
        "tag": (word >> 48) & 0xFF,
        "forced": (word >> 41) & 1,
        "last": (word >> 40) & 1,
        "winner": (word >> 34) & 3,
        "lane": (word >> 32) & 3,
        "cost": word & 0xFFFFFFFF,
    }


# STREAM PACKING

def read_order():
    order = []
    for k in range(BLOCK * BLOCK):
        strip = k // 64
        order.append(((k // 4) % 16, 4 * strip + (k % 4)))
    return order


READ_ORDER = read_order()


def window_beats(window, ref_index, filler=None):
    beats = []
    for r in range(WINDOW):
        for half in range(2):
            columns = window[r][12 * half:12 * half + 12]
            data = 0
            for j, sample in enumerate(columns):
                data |= (sample & 0x3FF) << (10 * j)
            if filler is not None:
                used = 120 if half == 0 else 110
                data |= (filler(len(beats)) << used) & ((1 << 128) - (1 << used))
            beats.append((data, int(len(beats) == 2 * WINDOW - 1), ref_index))
    return beats


def window_from_beats(beats):
    window = []
    for r in range(WINDOW):
        row = []
        for half in range(2):
            data = beats[2 * r + half][0]
            for j in range(12 if half == 0 else 11):
                row.append((data >> (10 * j)) & 0x3FF)
        window.append(row)
    return window


SOURCE_BEATS = 43
SOURCE_FIELDS = (0, 10, 20, 32, 42, 52)


def source_beats(block, filler=None):
    samples = [block[y][x] for (y, x) in READ_ORDER]
    beats = []
    for b in range(SOURCE_BEATS):
        data = 0
        used = 0
        for j in range(6):
            k = 6 * b + j
            used |= 0x3FF << SOURCE_FIELDS[j]
            if k < len(samples):
                data |= (samples[k] & 0x3FF) << SOURCE_FIELDS[j]
            elif filler is not None:
                data |= (filler(b) & 0x3FF) << SOURCE_FIELDS[j]
        if filler is not None:
            data |= filler(b + 1000) & ~used & ((1 << 64) - 1)
        beats.append((data, int(b == SOURCE_BEATS - 1)))
    return beats


def source_from_beats(beats):
    samples = []
    for data, _ in beats:
        for j in range(6):
            samples.append((data >> SOURCE_FIELDS[j]) & 0x3FF)
    block = [[0] * BLOCK for _ in range(BLOCK)]
    for k, (y, x) in enumerate(READ_ORDER):
        block[y][x] = samples[k]
    return block


MASK_BEATS = 32


def mask_beats(mask, macro, slot):
    values = [mask[y][x] for (y, x) in READ_ORDER]
    dest = (macro << 3) | slot
    beats = []
    for b in range(MASK_BEATS):
        data = 0
        for j in range(8):
            data |= values[8 * b + j] << (8 * j)
        beats.append((data, int(b == MASK_BEATS - 1), dest))
    return beats


def mask_from_beats(beats):
    values = []
    for data, _, _ in beats:
        for j in range(8):
            values.append((data >> (8 * j)) & 0xFF)
    mask = [[0] * BLOCK for _ in range(BLOCK)]
    for k, (y, x) in enumerate(READ_ORDER):
        mask[y][x] = values[k]
    return mask


# COMMAND WORDS

HEADER_USED = (1 << 63) | (1 << 62) | (0xFF << 48) | 0xFFFFF
LANE_USED = (1 << 63) | 0xFFFFFF


def header_word(header, filler=0):
    word = 1 << 63
    word |= header.new_block << 62
    word |= header.tag << 48
    word |= header.filter_y << 18
    word |= header.filter_x << 16
    word |= header.phase_y1 << 12
    word |= header.phase_x1 << 8
    word |= header.phase_y0 << 4
    word |= header.phase_x0
    return word | (filler & ~HEADER_USED & ((1 << 64) - 1))


def lane_word(lane, filler=0):
    word = lane.dist_index << 22
    word |= lane.invert << 21
    word |= lane.slot << 18
    word |= lane.kind << 16
    word |= lane.rate
    return word | (filler & ~LANE_USED & ((1 << 64) - 1))


def parse_header(word):
    return Header(
        new_block=(word >> 62) & 1,
        tag=(word >> 48) & 0xFF,
        filter_y=(word >> 18) & 3,
        filter_x=(word >> 16) & 3,
        phase_y1=(word >> 12) & 15,
        phase_x1=(word >> 8) & 15,
        phase_y0=(word >> 4) & 15,
        phase_x0=word & 15,
    )


def parse_lane(word):
    return Lane(
        kind=(word >> 16) & 3,
        rate=word & 0xFFFF,
        dist_index=(word >> 22) & 3,
        invert=(word >> 21) & 1,
        slot=(word >> 18) & 7,
    )


# RING WORDS

def ring_command(write, address, node=NODE):
    return (int(write) << 15) | ((node & 0x7F) << 8) | (address & 0xFF)


class RingRegisters:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.lam = RESET_LAMBDA
        self.lane_enable = reset_lane_enable(self.lanes)

    def access(self, write, address, data):
        if write and address == REG_LAMBDA:
            self.lam = data & 0xFFFF
        elif write and address == REG_LANE_ENABLE:
            self.lane_enable = data & reset_lane_enable(self.lanes)
        if address == REG_LAMBDA:
            return self.lam
        if address == REG_LANE_ENABLE:
            return self.lane_enable
        return None
