# Bludenz-BVP reference model

from dataclasses import dataclass, field
from typing import List, Optional, Tuple

CHANNELS = 16
COLUMNS_PER_ROW = 256
SEGMENT_POINTS = 16
GRID_MODULUS = 4096

MANTISSA = (16384, 17109, 17867, 18658, 19484, 20347, 21247, 22188,
            23170, 24196, 25268, 26386, 27554, 28774, 30048, 31379)

RESET_CONFIG_ROWS = 256


class ModelRangeError(Exception):
    pass


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ModelRangeError(f"{name} = {value} outside [{low}, {high}]")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass
class Config:
    weights: Tuple[int, ...] = (0,) * CHANNELS
    bias: int = 0
    origin_row: int = 0
    origin_column: int = 0
    rows: int = RESET_CONFIG_ROWS

    def registers(self):
        words = {}
        for index in range(4):
            word = 0
            for byte in range(4):
                word |= (self.weights[4 * index + byte] & 0xFF) << (8 * byte)
            words[0x10 + 4 * index] = word
        words[0x20] = self.bias & 0xFFFF
        words[0x24] = (self.origin_row & 0xFFF) | ((self.origin_column & 0xFFF) << 16)
        words[0x28] = (self.rows - 1) & 0xFF
        return words


@dataclass
class Point:
    features: Tuple[int, ...]
    row: int
    column: int


@dataclass
class Pillar:
    points: List[Point]
    # The final pillar of a frame may lack its last flag, because the frame end closes it
    last_flag: bool = True


@dataclass
class Frame:
    pillars: List[Pillar]
    config: Config


@dataclass
class LaneResult:
    channels: List[int]
    sum: int
    exponent: int
    cell: Tuple[int, int]


@dataclass
class Cell:
    data: int
    row_end: int
    frame_end: int


@dataclass
class Statistics:
    points: int = 0
    kept_points: int = 0
    dropped_points: int = 0
    segments: int = 0
    merges: int = 0
    saturations: int = 0
    frames: int = 0
    occupied_cells: int = 0


# Score and weight

def score(features, config):
    total = sum(w * f for w, f in zip(config.weights, features)) + config.bias
    check_range("score", total, -(1 << 20), (1 << 20) - 1)
    return total


def exponent_and_fraction(s):
    return s >> 4, s & 15


# Pass 1: running maximum and sum

def running_max_and_sum(scores):
    maximum = None
    total = 0
    for s in scores:
        e, r = exponent_and_fraction(s)
        m = MANTISSA[r]
        if maximum is None:
            maximum, total = e, m
        elif e > maximum:
            total = (total >> (e - maximum)) + m
            maximum = e
        else:
            total = total + (m >> (maximum - e))
        check_range("running sum", total, 1 << 14, (1 << 20) - 1)
    check_range("maximum", maximum, -(1 << 16), (1 << 16) - 1)
    return maximum, total


# Pass 2, normalization and lane result

def pool_segment(points, config, cell):
    scores = [score(p.features, config) for p in points]
    maximum, total = running_max_and_sum(scores)

    accumulators = [0] * CHANNELS
    weight_sum = 0
    for s, p in zip(scores, points):
        e, r = exponent_and_fraction(s)
        v = MANTISSA[r] >> (maximum - e)
        weight_sum += v
        for c in range(CHANNELS):
            accumulators[c] += v * p.features[c]
    for a in accumulators:
        check_range("accumulator", a, -(1 << 27), (1 << 27) - 1)
    if weight_sum > total:
        raise ModelRangeError("pass-2 weights exceed the running sum")

    k = 0
    while (total >> k) >= (1 << 14):
        k += 1
    check_range("normalization shift", k, 1, 6)
    channels = [a >> k for a in accumulators]
    for c in channels:
        check_range("lane channel", c, -(1 << 21), (1 << 21) - 1)
    result = LaneResult(channels, total >> k, maximum + k, cell)
    check_range("lane sum", result.sum, 1 << 13, (1 << 14) - 1)
    check_range("lane exponent", result.exponent, -(1 << 16), (1 << 16) - 1)
    return result


# Merge of two results of one cell

def merge_unsaturated(a, b):
    """Returns the merged entry before saturation, with the raw channel sums."""
    if a.exponent >= b.exponent:
        big, small = a, b
    else:
        big, small = b, a
    d = big.exponent - small.exponent
    total = big.sum + (small.sum >> d)
    channels = [cb + (cs >> d) for cb, cs in zip(big.channels, small.channels)]
    return channels, total, big.exponent


def merge(a, b, statistics=None):
    channels, total, exponent = merge_unsaturated(a, b)
    if total >= (1 << 14):
        total >>= 1
        channels = [c >> 1 for c in channels]
        exponent += 1
    else:
        saturated = [min(max(c, -(1 << 21)), (1 << 21) - 1) for c in channels]
        if statistics is not None and saturated != channels:
            statistics.saturations += 1
        channels = saturated
    for c in channels:
        check_range("merged channel", c, -(1 << 21), (1 << 21) - 1)
    check_range("merged sum", total, 1 << 13, (1 << 14) - 1)
    check_range("merged exponent", exponent, -(1 << 16), (1 << 16) - 1)
    return LaneResult(channels, total, exponent, a.cell)


# Readout and BF16 rounding

def reciprocal(total):
    check_range("stored sum", total, 1 << 13, (1 << 14) - 1)
    return (1 << 26) // total


def bf16_channel(channel, total):
    product = abs(channel) * reciprocal(total)
    if product == 0:
        return 0
    leading = product.bit_length() - 1
    if leading >= 8:
        top_nine = product >> (leading - 8)
    else:
        top_nine = product << (8 - leading)
    mantissa = (top_nine >> 1) + (top_nine & 1)
    if mantissa == 256:
        mantissa = 128
        leading += 1
    biased = leading - 26 + 127
    check_range("BF16 exponent", biased, 1, 254)
    sign = 1 if channel < 0 else 0
    return (sign << 15) | (biased << 7) | (mantissa & 0x7F)


def cell_data(entry):
    data = 0
    for c, channel in enumerate(entry.channels):
        data |= bf16_channel(channel, entry.sum) << (16 * c)
    return data


def bf16_to_float(value):
    sign = -1.0 if value >> 15 else 1.0
    biased = (value >> 7) & 0xFF
    fraction = value & 0x7F
    if biased == 0:
        return sign * fraction * 2.0 ** -133
    return sign * (1 + fraction / 128) * 2.0 ** (biased - 127)


# Distributor: window test and segments

def local_cell(point, config):
    local_row = (point.row - config.origin_row) % GRID_MODULUS
    local_column = (point.column - config.origin_column) % GRID_MODULUS
    return local_row, local_column


def frame_segments(frame, statistics):
    config = frame.config
    for pillar in frame.pillars:
        count = len(pillar.points)
        statistics.points += count
        local_row, local_column = local_cell(pillar.points[0], config)
        if local_row >= config.rows or local_column >= COLUMNS_PER_ROW:
            statistics.dropped_points += count
            continue
        statistics.kept_points += count
        for start in range(0, count, SEGMENT_POINTS):
            statistics.segments += 1
            yield (local_row, local_column), pillar.points[start:start + SEGMENT_POINTS]


# Row builder: merge in dealing order and read out

def frame_cells(frame, statistics):
    entries = {}
    order = []
    held = None
    for cell, points in frame_segments(frame, statistics):
        result = pool_segment(points, frame.config, cell)
        if held is not None and held.cell == cell:
            held = merge(held, result, statistics)
            statistics.merges += 1
            continue
        if held is not None:
            if cell <= held.cell or cell in entries:
                raise ValueError(f"cell {cell} after {held.cell}: pillars are not in raster order")
            entries[held.cell] = held
        held = result
        order.append(cell)
    if held is not None:
        entries[held.cell] = held
    statistics.occupied_cells += len(entries)

    cells = []
    rows = frame.config.rows
    for row in range(rows):
        for column in range(COLUMNS_PER_ROW):
            entry = entries.get((row, column))
            data = cell_data(entry) if entry is not None else 0
            row_end = int(column == COLUMNS_PER_ROW - 1)
            frame_end = int(row_end and row == rows - 1)
            cells.append(Cell(data, row_end, frame_end))
    statistics.frames += 1
    return cells


def model_frames(frames, statistics=None):
    if statistics is None:
        statistics = Statistics()
    cells = []
    for frame in frames:
        cells.extend(frame_cells(frame, statistics))
    return cells, statistics


# Point stream: beats of four slots

SLOT_BITS = 160
SLOTS = 4


def encode_slot(point, last, frame_end, valid=True):
    word = 0
    for c in range(CHANNELS):
        word |= (point.features[c] & 0xFF) << (8 * c)
    word |= (point.row & 0xFFF) << 128
    word |= (point.column & 0xFFF) << 140
    word |= int(last) << 152
    word |= int(valid) << 153
    word |= int(frame_end) << 154
    return word


def decode_slot(word):
    features = tuple(signed(word >> (8 * c), 8) for c in range(CHANNELS))
    point = Point(features, (word >> 128) & 0xFFF, (word >> 140) & 0xFFF)
    return point, (word >> 152) & 1, (word >> 153) & 1, (word >> 154) & 1


def frames_from_beats(beats, configs):
    """Decodes a beat stream as the block sees it; configs gives each frame's configuration."""
    frames = []
    pillars = []
    current = []
    for beat in beats:
        frame_end = False
        for slot in range(SLOTS):
            point, last, valid, end = decode_slot(beat >> (SLOT_BITS * slot))
            frame_end = frame_end or bool(end)
            if not valid:
                continue
            current.append(point)
            if last:
                pillars.append(Pillar(current, True))
                current = []
        if frame_end:
            if current:
                pillars.append(Pillar(current, False))
                current = []
            frames.append(Frame(pillars, configs[len(frames)]))
            pillars = []
    if current or pillars:
        raise ValueError("beat stream ends inside a frame")
    return frames
