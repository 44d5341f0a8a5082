#!/usr/bin/env python3
# Dealing rate of the point distributor

import argparse
import random

from cycle_estimate import (BEAT_BUS_PER_LANE, COLUMNS_PER_ROW, CREDIT_COUNT, CREDIT_PULSE, DEALER_REGISTER,
                            LANES, QUEUE_WRITE, SEGMENT_POINTS)


def queue_arrival(lane):
    """Cycles from a dealt beat to its points in the lane's queue count."""
    return DEALER_REGISTER + BEAT_BUS_PER_LANE * (lane + 1) + QUEUE_WRITE


# Cycles from a pop to its credit in the dealer's count
CREDIT_RETURN = CREDIT_PULSE + CREDIT_COUNT


def cut(sizes):
    """Beats of four slots from pillars packed without gaps, as the cutter marks them."""
    last_flags = [index == size - 1 for size in sizes for index in range(size)]
    beats = []
    segment_open = False
    count = 0
    for first in range(0, len(last_flags), 4):
        keep, start, end = [], [], []
        for last in last_flags[first:first + 4]:
            keep.append(True)
            start.append(not segment_open)
            count = count + 1 if segment_open else 1
            ends = last or count == SEGMENT_POINTS
            end.append(ends)
            segment_open = not ends
        while len(keep) < 4:
            keep.append(False)
            start.append(False)
            end.append(False)
        beats.append((keep, start, end))
    return beats


def ranking(credits):
    """Lanes by point credits, most first, lower index on a tie."""
    return sorted(range(LANES), key=lambda lane: (-credits[lane], lane))


def deal(beat, ranked, open_lane, segment_open):
    """Lane of each slot: the open segment's lane ranks last, and a new
    segment still open after the beat takes the first lane."""
    keep, start, end = beat
    if segment_open:
        ranked = [lane for lane in ranked if lane != open_lane] + [open_lane]
    starts = [slot for slot in range(4) if start[slot]]
    taken = [slot for slot in range(4) if keep[slot] or end[slot]]
    last_open = bool(starts) and not end[taken[-1]]
    picks = {}
    for order, slot in enumerate(starts):
        if last_open:
            picks[slot] = 0 if slot == starts[-1] else order + 1
        else:
            picks[slot] = order
    lanes = []
    lane = open_lane
    for slot in range(4):
        if start[slot]:
            lane = ranked[picks[slot]]
        lanes.append(lane)
    return lanes


def rate(beats, queue_entries):
    """Points per 1,000 cycles from the first dealt beat to the last."""
    credits = [queue_entries] * LANES
    ranked = list(range(LANES))
    queued = [0] * LANES
    arrivals = [dict() for _ in range(LANES)]
    returns = [dict() for _ in range(LANES)]
    open_lane, segment_open = 0, False
    cycle, index, first, last = 0, 0, None, None
    while index < len(beats):
        keep, start, end = beats[index]
        lanes = deal(beats[index], ranked, open_lane, segment_open)
        use = [0] * LANES
        for slot in range(4):
            if keep[slot] or end[slot]:
                use[lanes[slot]] += 1
        dealt = all(use[lane] <= credits[lane] for lane in range(LANES))
        if dealt:
            first = cycle if first is None else first
            last = cycle
            for lane in range(LANES):
                if use[lane]:
                    due = cycle + queue_arrival(lane)
                    arrivals[lane][due] = arrivals[lane].get(due, 0) + use[lane]
                    credits[lane] -= use[lane]
            open_lane = lanes[3]
            for slot in range(4):
                if keep[slot] or end[slot]:
                    segment_open = not end[slot]
            index += 1
        cycle += 1
        for lane in range(LANES):
            queued[lane] += arrivals[lane].pop(cycle, 0)
            if queued[lane]:
                queued[lane] -= 1
                returns[lane][cycle + CREDIT_RETURN] = 1
            credits[lane] += returns[lane].pop(cycle, 0)
        ranked = ranking(credits)
    points = sum(sum(keep) for keep, _, _ in beats)
    return points * 1000 // (last - first + 1)


def main():
    parser = argparse.ArgumentParser(description="Least dealing rate over pillar sizes")
    parser.add_argument("--entries", type=int, nargs="+", default=[24, 28, 32])
    arguments = parser.parse_args()
    sizes = list(range(4, 301))
    for entries in arguments.entries:
        print(f"queue of {entries} entries")
        rates = {size: rate(cut([size] * max(64, 20000 // size)), entries) for size in sizes}
        worst = min((figure, size) for size, figure in rates.items())
        below = [size for size, figure in rates.items() if figure < 3980]
        print(f"  every pillar of p points, p = 4 to 300: least {worst[0]} at p = {worst[1]}, "
              f"{len(below)} sizes below 3980")
        for low, high in ((1, 8), (1, 7)):
            draws = []
            for seed in range(4):
                generator = random.Random(seed)
                draws.append(rate(cut([generator.randint(low, high) for _ in range(12 * COLUMNS_PER_ROW)]),
                                  entries))
            print(f"  pillars of {low} to {high} points, 12 rows, four draws: {min(draws)} to {max(draws)}")


if __name__ == "__main__":
    main()
