#!/usr/bin/env python3
# Reference model self-test

import math
import random
import sys

import bvp_model as bvp

failures = 0
passes = 0


def check(name, condition, detail=""):
    global failures, passes
    if condition:
        passes += 1
        print(f"pass  {name}")
    else:
        failures += 1
        print(f"FAIL  {name} {detail}")


def pooled_cell(points, config):
    statistics = bvp.Statistics()
    cells, _ = bvp.model_frames([bvp.Frame([bvp.Pillar(points)], config)], statistics)
    return cells[points[0].column].data, statistics


def channel(data, c):
    return (data >> (16 * c)) & 0xFFFF


def float_mean(points, config, c):
    scores = [bvp.score(p.features, config) for p in points]
    top = max(scores)
    weights = [2.0 ** ((s - top) / 16) for s in scores]
    return sum(w * p.features[c] for w, p in zip(weights, points)) / sum(weights)


# Mantissa table
check("mantissa table", all(bvp.MANTISSA[r] == round(2 ** (14 + r / 16)) for r in range(16)))

# Identical features give the feature value
for value in (100, -100, 1, -1, 127, -128, 37):
    config = bvp.Config(weights=(3,) * 16, bias=-5, rows=1)
    points = [bvp.Point((value,) * 16, 0, 7)] * 9
    data, _ = pooled_cell(points, config)
    check(f"identical features {value}", all(bvp.bf16_to_float(channel(data, c)) == value for c in range(16)),
          f"{data:064x}")

# Points 1 to 11 below the maximum: channel 15 steers the score, channels 0 to 14 stay equal
for below in range(1, 12):
    weights = (0,) * 15 + (16,)
    config = bvp.Config(weights=weights, bias=0, rows=1)
    top = bvp.Point((100,) * 15 + (64,), 0, 3)
    low = bvp.Point((100,) * 15 + (64 - below,), 0, 3)
    points = [top] * 4 + [low] + [top] * 4
    data, _ = pooled_cell(points, config)
    same = all(bvp.bf16_to_float(channel(data, c)) == 100.0 for c in range(15))
    reference = float_mean(points, config, 15)
    error = abs(bvp.bf16_to_float(channel(data, 15)) - reference) / abs(reference)
    check(f"one point {below} below the maximum", same and error < 2 ** -7,
          f"{data:064x} error {error}")

# Merge saturation: the 17-point pillar of the merge rule
scores = [0] * 8 + [5, 11, 11, 13, 14, 14, 15, 15] + [143]
config = bvp.Config(weights=(0, 1) + (0,) * 14, bias=16, rows=1)
points = [bvp.Point((-128, s - 16) + (0,) * 14, 0, 0) for s in scores]
first = bvp.pool_segment(points[:16], config, (0, 0))
second = bvp.pool_segment(points[16:], config, (0, 0))
raw, total, _ = bvp.merge_unsaturated(first, second)
check("merge saturation raw channel", raw[0] == -2097211 and total < 1 << 14, f"{raw[0]} {total}")
merged = bvp.merge(first, second)
check("merge saturation clamps", merged.channels[0] == -(1 << 21), f"{merged.channels[0]}")
check("merge is symmetric", bvp.merge(second, first).channels == merged.channels)
data, statistics = pooled_cell(points, config)
check("saturating pillar through the model", statistics.saturations == 1 and statistics.segments == 2)
check("saturated channel in the cell", channel(data, 0) == bvp.bf16_channel(-(1 << 21), merged.sum),
      f"{channel(data, 0):04x}")

# Merge carry: two full segments of equal exponent
config = bvp.Config(weights=(0,) * 16, bias=0, rows=1)
points = [bvp.Point((50,) * 16, 0, 0)] * 32
a = bvp.pool_segment(points[:16], config, (0, 0))
b = bvp.pool_segment(points[16:], config, (0, 0))
m = bvp.merge(a, b)
check("merge carry", m.exponent == a.exponent + 1 and (1 << 13) <= m.sum < (1 << 14))

# BF16 corners
check("bf16 zero", bvp.bf16_channel(0, 9000) == 0)
check("bf16 one", bvp.bf16_channel(8192, 8192) == 0x3F80)
check("bf16 minus one", bvp.bf16_channel(-8192, 8192) == 0xBF80)
check("bf16 largest rounds to 256", bvp.bf16_channel((1 << 21) - 1, 1 << 13) == 0x4380)
check("bf16 most negative", bvp.bf16_channel(-(1 << 21), 1 << 13) == 0xC380)
# R of 16383 is 4096, so the product is 2 ** 12
check("bf16 smallest", bvp.bf16_channel(1, (1 << 14) - 1) == (12 - 26 + 127) << 7)
check("bf16 reciprocal range", bvp.reciprocal(1 << 13) == 8192 and bvp.reciprocal((1 << 14) - 1) == 4096)
# A product of nine ones rounds up into the next binade
total = 8192
for a_value in range(1, 4096):
    product = a_value * bvp.reciprocal(total)
    if product.bit_length() >= 9 and (product >> (product.bit_length() - 9)) == 0x1FF:
        break
value = bvp.bf16_channel(a_value, total)
exponent_field = (value >> 7) & 0xFF
check("bf16 mantissa overflow", value & 0x7F == 0 and exponent_field == product.bit_length() - 26 + 127,
      f"{value:04x}")
# Round half up
check("bf16 ties round up",
      bvp.bf16_channel(0b110000001, 1 << 13) == ((21 - 26 + 127) << 7) | 0x41,
      f"{bvp.bf16_channel(0b110000001, 1 << 13):04x}")
check("bf16 small product padded", bvp.bf16_channel(3, 1 << 13) == ((14 - 26 + 127) << 7) | 0x40)

# Random pillars against floating point
random.seed(5)
worst = 0.0
for trial in range(300):
    weights = tuple(random.randint(-4, 4) for _ in range(16))
    config = bvp.Config(weights=weights, bias=random.randint(-200, 200), rows=1)
    count = random.randint(1, 40)
    base = [random.randint(-128, 127) for _ in range(16)]
    points = [bvp.Point(tuple(max(-128, min(127, x + random.randint(-20, 20))) for x in base), 0, 9)
              for _ in range(count)]
    data, _ = pooled_cell(points, config)
    for c in range(16):
        reference = float_mean(points, config, c)
        got = bvp.bf16_to_float(channel(data, c))
        scale = max(abs(x.features[c]) for x in points) + 1
        worst = max(worst, abs(got - reference) / scale)
check("random pillars within 2% of full scale", worst < 0.02, f"worst {worst}")

# Window, dropping and rows
config = bvp.Config(weights=(1,) * 16, rows=2, origin_row=100, origin_column=4000)
pillars = [
    bvp.Pillar([bvp.Point((1,) * 16, 99, 4000)] * 3),
    bvp.Pillar([bvp.Point((2,) * 16, 100, 3999)] * 2),
    bvp.Pillar([bvp.Point((3,) * 16, 100, 4000)] * 5),
    bvp.Pillar([bvp.Point((4,) * 16, 101, 159)] * 1),
    bvp.Pillar([bvp.Point((5,) * 16, 101, 160)] * 4),
    bvp.Pillar([bvp.Point((6,) * 16, 102, 0)] * 7, last_flag=False),
]
cells, statistics = bvp.model_frames([bvp.Frame(pillars, config)])
check("dropped points", statistics.dropped_points == 3 + 2 + 4 + 7, f"{statistics.dropped_points}")
check("frame size", len(cells) == 512 and cells[-1].frame_end and cells[255].row_end and not cells[255].frame_end)
check("cell at origin", cells[0].data != 0 and bvp.bf16_to_float(channel(cells[0].data, 0)) == 3.0)
check("cell at wrapped column", bvp.bf16_to_float(channel(cells[256 + 255].data, 0)) == 4.0)
check("empty cells are zero", all(c.data == 0 for i, c in enumerate(cells) if i not in (0, 511)))

# Empty frame gives rows of zeros
cells, _ = bvp.model_frames([bvp.Frame([], bvp.Config(rows=3))])
check("empty frame", len(cells) == 768 and all(c.data == 0 for c in cells) and cells[-1].frame_end)

# Segment cutting at 16 points
config = bvp.Config(rows=1)
for count, segments in ((16, 1), (17, 2), (32, 2), (33, 3), (300, 19)):
    _, statistics = bvp.model_frames([bvp.Frame([bvp.Pillar([bvp.Point((1,) * 16, 0, 0)] * count)], config)])
    check(f"{count} points give {segments} segments", statistics.segments == segments)

# Beat encoding round trip
random.seed(8)
points = [bvp.Point(tuple(random.randint(-128, 127) for _ in range(16)), random.randint(0, 4095),
                    random.randint(0, 4095)) for _ in range(4)]
beat = 0
for slot, point in enumerate(points):
    beat |= bvp.encode_slot(point, slot == 3, slot == 3) << (160 * slot)
frames = bvp.frames_from_beats([beat], [config])
check("beat round trip", frames[0].pillars[0].points == points)

# Extreme scores keep every field in range
config = bvp.Config(weights=(127,) * 16, bias=32767, rows=1)
points = [bvp.Point((127,) * 16, 0, 0), bvp.Point((-128,) * 16, 0, 0)] * 12
data, _ = pooled_cell(points, config)
check("extreme scores", data != 0)
config = bvp.Config(weights=(-128,) * 16, bias=-32768, rows=1)
data, _ = pooled_cell(points, config)
check("extreme negative scores", data != 0)

print(f"{passes} passed, {failures} failed")
sys.exit(1 if failures else 0)
