import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crfd_model as model

HEADER = "// written by model/gen_vectors.py, do not edit by hand"
END_WORD = 0xFFFFFFFFFFFFFFFF
SPECIAL_STATES = (0, 21, 42, 63)

# malform codes, one plus the error flag bit they raise
BAD_LENGTH = 1
MISPLACED_LAST = 4
CONFIG_IN_PASS = 5


def clamp8(value):
    return max(-128, min(127, value))


def chunk(scores, bias=0, stream=0, slot=0, length=None, code=0):
    return {"scores": scores, "bias": bias, "stream": stream, "slot": slot,
            "length": len(scores) if length is None else length, "code": code}


# score patterns

def constant_scores(length, value):
    return [[[value] * 5 for _ in range(model.STATES)] for _ in range(length)]


def uniform_scores(rng, length):
    return [[[rng.randint(-128, 127) for _ in range(5)] for _ in range(model.STATES)]
            for _ in range(length)]


def structured_scores(rng, length, stay_chance=0.35):
    state = rng.randrange(model.STATES)
    columns = []
    for _ in range(length):
        column = [[clamp8(rng.randint(-60, 20) + rng.randint(-8, 8)) for _ in range(5)]
                  for _ in range(model.STATES)]
        if rng.random() < stay_chance:
            k = 0
        else:
            k = 1 + (state >> 4)
            state = model.successor(state, rng.randrange(4))

        # weak timesteps give the low qualities
        if rng.random() < 0.3:
            column[state][k] = rng.randint(-10, 40)
        else:
            column[state][k] = rng.randint(40, 100)
        columns.append(column)
    return columns


def alternating_scores(length):
    return [[[127 if (t + s + k) % 2 == 0 else -128 for k in range(5)]
             for s in range(model.STATES)] for t in range(length)]


def extreme_path_scores(rng, length):
    columns = structured_scores(rng, length)
    for column in columns:
        for row in column:
            for k in range(5):
                row[k] = 127 if row[k] >= 40 else -128
    return columns


# one strong stay against 64 moves of one class a little below, so the decoded stay gets quality 0
def faint_stay_scores():
    column = [[-128] * 5 for _ in range(model.STATES)]
    column[0][0] = 10
    for s in range(0, model.STATES, 4):
        column[s][1:5] = [9] * 4
    return [column]


def split_scores(length):
    return [[[-128 if s < 16 else 127 for _ in range(5)] for s in range(model.STATES)]
            for _ in range(length)]


def one_move_scores(rng, length, value=7, raised=10):
    columns = constant_scores(length, value)
    for column in columns:
        column[rng.randrange(model.STATES)][1 + rng.randrange(4)] = raised
    return columns


# every node peaks at one value, so that V stays flat and each pointer on the path comes from a tie rule
def tie_row(rng, state, action, x, top=20, low=-10):
    moves = [low] * 4
    stay = low
    if action == "stay" and state in SPECIAL_STATES:
        x = state >> 4
        stay = top
    elif action == "stay":
        x = rng.choice([m for m in range(4) if model.predecessor(state, m) >= state])
        stay = top
    elif state > model.predecessor(state, x):
        stay = top
    moves[x] = top
    if rng.random() < 0.5:
        moves[rng.randrange(x, 4)] = top
    return stay, moves


def random_row(rng, state, top=20, low=-10):
    moves = [low] * 4
    stay = low
    mode = rng.choice(["tie", "move", "stay", "moves", "all"])
    if mode in ("tie", "stay", "all"):
        stay = top
    if mode in ("tie", "move", "moves"):
        moves[rng.randrange(4)] = top
    if mode == "moves":
        moves[rng.randrange(4)] = top
    if mode == "all":
        moves = [top] * 4
    return stay, moves


def path_actions(rng, length):
    actions = [("stay", 0)] * 2
    for target in (21, 42, 63):
        for x in (target & 3, (target >> 2) & 3, target >> 4):
            actions.append(("move", x))
        actions.extend([("stay", 0)] * 2)
    while len(actions) < length:
        actions.append(("stay", 0) if rng.random() < 0.4 else ("move", rng.randrange(4)))
    return actions[:length]


def stay_move_tie_scores(rng, length, bias):
    actions = path_actions(rng, length)
    columns = [None] * length
    state = 0
    for t in range(length - 1, -1, -1):
        action, x = actions[length - 1 - t]
        column = []
        for s in range(model.STATES):
            if s == state:
                stay, moves = tie_row(rng, s, action, x)
            else:
                stay, moves = random_row(rng, s)
            column.append([stay - bias] + moves)
        columns[t] = column
        if action == "move":
            state = model.predecessor(state, x)
    return columns


def special_ties_on_path(scores, bias):
    result = model.chunk_intermediates(scores, bias)
    state = result["start"]
    seen = set()
    for t in range(len(scores) - 1, -1, -1):
        k = result["ptr"][t][state]
        row = result["e"][t][state]
        if k == 0 and state in SPECIAL_STATES and row[0] == row[1 + (state >> 4)]:
            seen.add(state)
        if k:
            state = 16 * (k - 1) + (state >> 2)
    return seen


# cases

def workload_case():
    rng = random.Random(101)
    return [chunk(structured_scores(rng, 128), rng.randint(-8, 8), 10 + i, i % 2) for i in range(8)]


def lengths_case():
    rng = random.Random(202)
    plan = [(128, 0), (64, 1), (128, 0), (1, 1), (1, 0), (128, 1), (37, 0), (5, 1),
            (128, 0), (2, 0), (77, 0), (128, 1), (2, 1), (77, 1)]
    entries = [chunk(structured_scores(rng, length), rng.randint(-8, 8), 20 + i, slot)
               for i, (length, slot) in enumerate(plan)]

    # the first pair shares stream 5, so only the slot bit tells its result beats apart
    for entry in entries[:2]:
        entry["stream"] = 5
    return entries


def backpressure_case():
    rng = random.Random(303)
    plan = [(128, 0), (100, 1), (1, 0), (1, 0), (128, 0)]
    return [chunk(structured_scores(rng, length), rng.randint(-8, 8), 40 + i, slot)
            for i, (length, slot) in enumerate(plan)]


def saturation_case():
    rng = random.Random(404)
    return [
        chunk(constant_scores(128, 127), 0, 50, 0),
        chunk(constant_scores(128, -128), 0, 51, 1),
        chunk(alternating_scores(128), 0, 52, 0),
        chunk(structured_scores(rng, 128), 127, 53, 1),
        chunk(extreme_path_scores(rng, 128), 0, 54, 0),
        chunk(constant_scores(3, 127), 127, 55, 1),
        chunk(constant_scores(3, -128), -128, 56, 0),
        chunk(alternating_scores(3), 127, 57, 1),
        chunk(split_scores(3), -128, 58, 0),
        chunk(faint_stay_scores(), 0, 59, 1),
    ]


def ties_case():
    rng = random.Random(505)
    entries = []
    for length in (128, 4, 1):
        entries.append(chunk(constant_scores(length, 7), 0, 60 + len(entries), len(entries) % 2))
        entries.append(chunk(one_move_scores(rng, length), 0, 60 + len(entries), len(entries) % 2))
        scores = stay_move_tie_scores(rng, length, 6)
        if length == 128 and special_ties_on_path(scores, 6) != set(SPECIAL_STATES):
            raise ValueError("tie chunk misses a special state")
        entries.append(chunk(scores, 6, 60 + len(entries), len(entries) % 2))
    return entries


def random_case():
    rng = random.Random(606)
    entries = []
    for _ in range(16):
        length = rng.randint(1, 128)
        if rng.random() < 0.5:
            scores = structured_scores(rng, length, stay_chance=rng.random())
        else:
            scores = uniform_scores(rng, length)
        entries.append(chunk(scores, rng.randint(-128, 127), rng.randrange(128), rng.randrange(2)))
    return entries


def errors_case():
    rng = random.Random(707)
    entries = []
    plan = [(1, 0, 0), (2, 1, 0), (3, 0, MISPLACED_LAST), (4, 0, 0), (5, 1, CONFIG_IN_PASS),
            (6, 1, 0), (0, 0, BAD_LENGTH), (7, 0, 0), (200, 1, BAD_LENGTH), (8, 1, 0),
            (4, 0, CONFIG_IN_PASS), (3, 0, 0), (2, 1, MISPLACED_LAST), (1, 1, 0)]
    for i, (length, slot, code) in enumerate(plan):
        scores = structured_scores(rng, length) if 1 <= length <= 128 else []
        entries.append(chunk(scores, rng.randint(-8, 8), 80 + i, slot, length=length, code=code))
    return entries


# a chunk that an abort cuts short, then whole chunks to send after it on the same slot
def aborts_case():
    rng = random.Random(808)
    return [chunk(structured_scores(rng, 6), rng.randint(-8, 8), 70, 0, code=CONFIG_IN_PASS),
            chunk(structured_scores(rng, 20), rng.randint(-8, 8), 71, 0),
            chunk(structured_scores(rng, 5), rng.randint(-8, 8), 72, 0)]


CASES = {
    "workload": workload_case,
    "lengths": lengths_case,
    "backpressure": backpressure_case,
    "saturation": saturation_case,
    "ties": ties_case,
    "random": random_case,
    "errors": errors_case,
    "aborts": aborts_case,
}


# files

def chunk_word(entry, score_index, expect_index):
    abort = 1 if entry["code"] else 0
    word = entry["length"] & 0xFF
    word |= (entry["bias"] & 0xFF) << 8
    word |= entry["stream"] << 16
    word |= entry["slot"] << 24
    word |= abort << 25
    word |= entry["code"] << 28
    word |= score_index << 32
    word |= expect_index << 48
    return word


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write(HEADER + "\n")
        for line in lines:
            handle.write(line + "\n")


def write_case(directory, name, entries):
    chunks, scores, expect = [], [], []
    for entry in entries:
        chunks.append("%016x" % chunk_word(entry, len(scores), len(expect)))
        for column in entry["scores"]:
            for group in range(model.GROUPS):
                scores.append("%0160x" % model.score_beat(column, group))
        if not entry["code"]:
            beats = model.chunk_beats(entry["scores"], entry["bias"], entry["stream"], entry["slot"])
            expect.extend("%016x" % beat for beat in beats)
    if len(scores) >= 1 << 16 or len(expect) >= 1 << 16:
        raise ValueError("case %s overflows the 16-bit beat indices" % name)
    chunks.append("%016x" % END_WORD)

    write_lines(os.path.join(directory, name + ".chunks.hex"), chunks)
    write_lines(os.path.join(directory, name + ".scores.hex"), scores)
    write_lines(os.path.join(directory, name + ".expect.hex"), expect)
    return len(entries), len(scores), len(expect)


def main(argv):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    directory = argv[1] if len(argv) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    for name, build in CASES.items():
        count, score_beats, result_beats = write_case(directory, name, build())
        print("%-13s %3d chunks %5d score beats %4d result beats" % (name, count, score_beats, result_beats))


if __name__ == "__main__":
    main(sys.argv)
