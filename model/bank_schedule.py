#!/usr/bin/env python3
import sys

BANKS = 4
PHASES = 4
WORDS = 16

# SCHEDULES
# Frame type u = index (mod 4) of the row word written in the frame. Chord c forward-reads
# word u - c - FORWARD_OFFSET and pops word u - c - POP_OFFSET (mod 16). Its backward scan is in
# local frame j = u - c - POP_OFFSET (mod 8) and reads the word pair ORDER[j] of the row.
# The offsets of 3 and 4 chords are the RTL's: chord c runs its own word count at u + 4 - c.
# Accesses: W row write, Fc forward read, Ec and Oc the even and odd backward word of chord c.

NATURAL_ORDER = [(0, 1), (2, 3), (4, 5), (6, 7), (8, 9), (10, 11), (12, 13), (14, 15)]
FIVE_CHORD_ORDER = [(0, 1), (2, 5), (6, 3), (4, 7), (8, 9), (10, 13), (14, 11), (12, 15)]

FOUR_CHORD_FRAME = [
    ["W"],
    ["F0", "F1", "F2", "F3"],
    ["E0", "E1", "O2", "O3"],
    ["O0", "O1", "E2", "E3"],
]

FIVE_CHORD_EVEN_FRAME = [
    ["W", "E0", "O2", "O4"],
    ["F0", "F1", "F2", "F3"],
    ["O0", "E1", "E3", "F4"],
    ["O1", "E2", "O3", "E4"],
]

FIVE_CHORD_ODD_FRAME = [
    ["W", "E0", "E3", "O4"],
    ["F0", "F1", "F2", "F3"],
    ["O0", "E1", "O2", "F4"],
    ["O1", "E2", "O3", "E4"],
]


def without_chords(frame, chords):
    return [[name for name in names if name == "W" or int(name[1:]) < chords] for names in frame]


SCHEDULES = {
    3: {
        "forward_offset": -4,
        "pop_offset": -4,
        "order": NATURAL_ORDER,
        "frames": [without_chords(FOUR_CHORD_FRAME, 3)] * 4,
    },
    4: {
        "forward_offset": -4,
        "pop_offset": -4,
        "order": NATURAL_ORDER,
        "frames": [FOUR_CHORD_FRAME] * 4,
    },
    5: {
        "forward_offset": 1,
        "pop_offset": 3,
        "order": FIVE_CHORD_ORDER,
        "frames": [FIVE_CHORD_EVEN_FRAME, FIVE_CHORD_ODD_FRAME] * 2,
    },
}

# Extrema banks of one chord, as in the RTL: push of the pair read a frame earlier, pop, and
# read-back of the row below
EXTREMA_PUSH_PHASE = 1
EXTREMA_POP_PHASE = 2
EXTREMA_READBACK_PHASE = 3
PUSH_DELAY_FRAMES = 1


def access_bank(name, u, chords, schedule):
    # Bank that an access label must use in frame u (u taken mod 16).
    if name == "W":
        return u % BANKS
    kind = name[0]
    chord = int(name[1:])
    if chord >= chords:
        raise ValueError("chord %d does not exist" % chord)
    if kind == "F":
        return (u - chord - schedule["forward_offset"]) % WORDS % BANKS
    local = (u - chord - schedule["pop_offset"]) % 8
    even_word, odd_word = schedule["order"][local]
    if kind == "E":
        return even_word % BANKS
    if kind == "O":
        return odd_word % BANKS
    raise ValueError("unknown access %s" % name)


def check_order(order):
    errors = []
    words = [w for pair in order for w in pair]
    if sorted(words) != list(range(WORDS)):
        errors.append("backward order does not read every word of a row once")
    for j, (even_word, odd_word) in enumerate(order):
        if even_word % 2 != 0 or odd_word % 2 != 1:
            errors.append("frame %d of the backward order is not one even and one odd word" % j)
    return errors


def check_input_banks(chords, schedule):
    errors = []
    expected = ["W"] + ["%s%d" % (k, c) for c in range(chords) for k in "FEO"]
    for u in range(WORDS):
        frame = schedule["frames"][u % 4]
        labels = [name for phase in frame for name in phase]
        if sorted(labels) != sorted(expected):
            errors.append("u=%d: frame does not hold exactly one W and one F, E, O per chord" % u)
            continue
        if "W" not in frame[0]:
            errors.append("u=%d: row write is not in phase 0" % u)
        per_bank = [0] * BANKS
        for phase, names in enumerate(frame):
            busy = {}
            chords_seen = set()
            for name in names:
                bank = access_bank(name, u, chords, schedule)
                per_bank[bank] += 1
                if bank in busy:
                    errors.append("u=%d phase %d: bank %d has %s and %s" % (u, phase, bank, busy[bank], name))
                busy[bank] = name
                if name != "W":
                    if name[1:] in chords_seen:
                        errors.append("u=%d phase %d: chord %s has two accesses" % (u, phase, name[1:]))
                    chords_seen.add(name[1:])
        for bank, count in enumerate(per_bank):
            if count > PHASES:
                errors.append("u=%d: bank %d has %d accesses in a frame" % (u, bank, count))
    return errors


def check_extrema_banks(chords, schedule):
    # One chord's two extrema banks over a frame: slot parity equals word parity.
    errors = []
    for c in range(chords):
        for u in range(WORDS):
            popped_word = (u - c - schedule["pop_offset"]) % WORDS
            local = (u - c - schedule["pop_offset"] - PUSH_DELAY_FRAMES) % 8
            pushed = schedule["order"][local]
            use = {}
            requests = [(EXTREMA_POP_PHASE, popped_word % 2, "pop")]
            requests += [(EXTREMA_READBACK_PHASE, w % 2, "read-back") for w in pushed]
            requests += [(EXTREMA_PUSH_PHASE, w % 2, "push") for w in pushed]
            for phase, bank, what in requests:
                if (phase, bank) in use:
                    errors.append("chord %d u=%d: extrema bank %d has %s and %s in phase %d" % (c, u, bank, use[(phase, bank)], what, phase))
                use[(phase, bank)] = what
    return errors


def check_windows(chords, schedule):
    # Times in steps for one chord and block height h, frame 0 = the block's first pop.
    errors = []
    worst_push_after_pop = None
    worst_pop_after_push = None
    position = {}
    for j, pair in enumerate(schedule["order"]):
        for w in pair:
            position[w] = j
    for h in range(1, 32, 2):
        for k in range(h):
            for w in range(WORDS):
                # previous block, slot of its row k, popped in forward order
                pop_old = 4 * (-16 * h + 16 * k + w) + EXTREMA_POP_PHASE
                # new block row h-1-k reuses that slot, read in reverse row order
                new_row = h - 1 - k
                read_frame = -8 * h + 8 * (h - 1 - new_row) + position[w]
                push_new = 4 * (read_frame + PUSH_DELAY_FRAMES) + EXTREMA_PUSH_PHASE
                margin = push_new - pop_old
                if margin <= 0:
                    errors.append("h=%d: push of row %d word %d at %d is not after the pop at %d" % (h, new_row, w, push_new, pop_old))
                if worst_push_after_pop is None or margin < worst_push_after_pop:
                    worst_push_after_pop = margin
                pop_new = 4 * (16 * new_row + w) + EXTREMA_POP_PHASE
                margin = pop_new - push_new
                if margin <= 0:
                    errors.append("h=%d: pop of row %d word %d comes before its push" % (h, new_row, w))
                if worst_pop_after_push is None or margin < worst_pop_after_push:
                    worst_pop_after_push = margin
    return errors, worst_push_after_pop, worst_pop_after_push


def check_row_availability(chords, schedule):
    # Input row r word w is written in frame 16r + w + 1. With R = h + 1 rows of column lag,
    # output row y word w of chord c is popped in frame 16(y + R) + 1 + w + c + pop_offset.
    errors = []
    worst = None
    position = {}
    for j, pair in enumerate(schedule["order"]):
        for w in pair:
            position[w] = j
    for h in range(1, 32, 2):
        a = (h - 1) // 2
        rows = h + 1
        for c in range(chords):
            for n in range(3):
                first_pop = 16 * (n * h + a + rows) + 1 + c + schedule["pop_offset"]
                start = first_pop - 8 * h
                for q in range(h):
                    row = n * h + h - 1 - q
                    for w in range(WORDS):
                        read = start + 8 * q + position[w]
                        written = 16 * row + w + 1
                        if read <= written:
                            errors.append("h=%d chord %d: row %d word %d read in frame %d, written in %d" % (h, c, row, w, read, written))
                        if worst is None or read - written < worst:
                            worst = read - written
                for y in range(n * h, n * h + h):
                    for w in range(WORDS):
                        forward = 16 * (y + rows) + 1 + w + c + schedule["forward_offset"]
                        written = 16 * (y + a) + w + 1
                        if forward <= written:
                            errors.append("h=%d chord %d: forward read of row %d before its write" % (h, c, y + a))
    return errors, worst


def print_table(chords, schedule):
    print("CHORDS = %d, forward offset %d, pop offset %d" % (chords, schedule["forward_offset"], schedule["pop_offset"]))
    print("backward word pairs by local frame: %s" % " ".join("%d/%d" % pair for pair in schedule["order"]))
    print("  u  phase | bank 0 | bank 1 | bank 2 | bank 3")
    for u in range(4):
        frame = schedule["frames"][u]
        for phase, names in enumerate(frame):
            cells = ["."] * BANKS
            for name in names:
                bank = access_bank(name, u, chords, schedule)
                cells[bank] = name if cells[bank] == "." else cells[bank] + "+" + name
            print("  %d  %d     | %-6s | %-6s | %-6s | %-6s" % (u, phase, cells[0], cells[1], cells[2], cells[3]))
    print()


def main():
    failed = False
    for chords in (3, 4, 5):
        schedule = SCHEDULES[chords]
        print_table(chords, schedule)
        errors = check_order(schedule["order"])
        errors += check_input_banks(chords, schedule)
        errors += check_extrema_banks(chords, schedule)
        window_errors, push_margin, pop_margin = check_windows(chords, schedule)
        errors += window_errors
        row_errors, row_margin = check_row_availability(chords, schedule)
        errors += row_errors
        print("CHORDS = %d: push after pop by at least %d steps, pop after push by at least %d steps" % (chords, push_margin, pop_margin))
        print("CHORDS = %d: a backward read follows the write of its word by at least %d frames (R = h + 1)" % (chords, row_margin))
        if chords in (3, 4):
            # the four-chord table must not depend on the pipeline offsets that the RTL picks
            for forward_offset in range(4):
                for pop_offset in range(8):
                    trial = dict(schedule, forward_offset=forward_offset, pop_offset=pop_offset)
                    if check_input_banks(chords, trial):
                        errors.append("CHORDS = %d fails with forward offset %d, pop offset %d" % (chords, forward_offset, pop_offset))
        for line in errors[:20]:
            print("ERROR: " + line)
        if errors:
            print("CHORDS = %d: FAIL (%d errors)" % (chords, len(errors)))
            failed = True
        else:
            print("CHORDS = %d: PASS" % chords)
        print()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
