#!/usr/bin/env python3
# Cycle estimate for the lane queue and the credits

LANES = 4
QUEUE_ENTRIES = 32
SEGMENT_CREDITS = 28
SEGMENT_POINTS = 16
COLUMNS_PER_ROW = 256
RESULT_SLOTS = 8            # lane result buffer
ROW_INPUT_SLOTS = 3         # row builder's input, per lane
SERIALS = 128               # 7-bit serial numbers

# Register stages, in cycles
DEALER_REGISTER = 1
BEAT_BUS_PER_LANE = 1
QUEUE_WRITE = 1
CREDIT_PULSE = 1
CREDIT_COUNT = 1
SCORE_PIPELINE = 5          # multipliers, adder tree, bias, mantissa table
LOOP = 1
DESCRIPTOR = 1
PASS2_READ = 2              # register file read and the register beside the macros
PASS2_MULTIPLY = 2
NORMALIZE = 1
RESULT_BUFFER = 1
ROW_INPUT_REGISTER = 1
READOUT_PIPELINE = 6
SKID_AND_OUTPUT = 2


def credit_loop(lane):
    """Cycles from a credit spent at the dealer to the same credit usable again."""
    return (DEALER_REGISTER + BEAT_BUS_PER_LANE * (lane + 1) + QUEUE_WRITE
            + CREDIT_PULSE + CREDIT_COUNT)


def queue_need(points, lane):
    """Entries that keep a lane busy while one segment arrives four points a cycle."""
    arrival = -(-points // 4)
    burst = points - arrival
    return burst + credit_loop(lane)


def segment_in_flight(points, queue_wait):
    """Cycles from dealing a segment to its segment credit at the dealer."""
    pass1 = SCORE_PIPELINE + LOOP + points
    pass2 = DESCRIPTOR + PASS2_READ + points + PASS2_MULTIPLY + NORMALIZE
    return (DEALER_REGISTER + BEAT_BUS_PER_LANE * LANES + QUEUE_WRITE + queue_wait + pass1 + pass2
            + RESULT_BUFFER + ROW_INPUT_REGISTER + CREDIT_PULSE + CREDIT_COUNT)


def result_loop():
    """Cycles from a take at the row builder's input to a new result in the slot that it frees."""
    ready = ROW_INPUT_REGISTER
    acceptance = RESULT_BUFFER
    reservation = 1
    return ready + acceptance + reservation + PASS2_READ + PASS2_MULTIPLY + NORMALIZE + RESULT_BUFFER


def main():
    print("Credit loop")
    for lane in range(LANES):
        print(f"  lane {lane}: {credit_loop(lane)} cycles")
    need = queue_need(SEGMENT_POINTS, LANES - 1)
    print(f"  a {SEGMENT_POINTS}-point segment leaves {SEGMENT_POINTS - SEGMENT_POINTS // 4} points queued; "
          f"with the loop of lane {LANES - 1} the queue needs {need} of {QUEUE_ENTRIES} entries")

    # Each lane pops one point a cycle, so it starts a segment every `points` cycles
    print("Segment credits (one point a cycle in every lane, queue kept full)")
    worst = 0
    for points in (1, 2, 4, 5, 9, 16):
        queue_wait = QUEUE_ENTRIES
        flight = segment_in_flight(points, queue_wait)
        in_flight = flight / points
        rate = min(1.0, SEGMENT_CREDITS * points / flight)
        print(f"  {points:2d}-point segments: {flight} cycles in flight, {in_flight:4.1f} segments a lane, "
              f"{rate * LANES:4.2f} points a cycle with {SEGMENT_CREDITS} credits")
        if points >= 4:
            worst = max(worst, in_flight)
    long_flight = segment_in_flight(SEGMENT_POINTS, 0)
    print(f"  serial order: a {SEGMENT_POINTS}-point segment holds the credits of later results for "
          f"{long_flight} cycles, {long_flight / 4:.1f} four-point segments a lane")

    # Results leave in serial order, so a lane's finished results wait in its slots
    loop = result_loop()
    slots = RESULT_SLOTS + ROW_INPUT_SLOTS
    print("Result slots")
    print(f"  a take frees a slot that holds a new result {loop} cycles later; {slots} slots a lane "
          f"({RESULT_SLOTS} in the lane, {ROW_INPUT_SLOTS} in the row builder)")

    # A segment credit returns when the row builder's input takes the result,
    # so the serials in flight are bounded by the credits and that input
    in_flight = LANES * (SEGMENT_CREDITS + ROW_INPUT_SLOTS)
    print("Serials")
    print(f"  at most {in_flight} segments in flight ({LANES} lanes x ({SEGMENT_CREDITS} credits + "
          f"{ROW_INPUT_SLOTS} row builder slots)) of {SERIALS} serial values")
    assert in_flight < SERIALS, "serials in flight alias"

    # Rows alternate between the banks, so a row waits for its successor's first result
    print("Row completion (four points a pillar, every cell occupied)")
    first_result = segment_in_flight(4, 0) - CREDIT_PULSE - CREDIT_COUNT
    completion = first_result + READOUT_PIPELINE + SKID_AND_OUTPUT
    row_input = COLUMNS_PER_ROW * 4 // 4
    loss = completion / (row_input + completion)
    print(f"  row input {row_input} cycles, readout {COLUMNS_PER_ROW} cycles, completion {completion} cycles")
    print(f"  both banks busy: about {100 * loss:.0f}% lost, {4 * (1 - loss):.2f} points a cycle")


if __name__ == "__main__":
    main()
