import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import crfd_model as model

CASES = os.path.join(ROOT, "build", "unit")
VALUE_MIN = model.VALUE_MIN
VALUE_MAX = model.VALUE_MAX


# one line a record, most significant field first, every field whole hex digits
def record(fields):
    text = ""
    for width, value in fields:
        assert width % 4 == 0
        text += "%0*x" % (width // 4, value & ((1 << width) - 1))
    return text


def write(name, lines):
    with open(os.path.join(CASES, name), "w") as handle:
        for line in lines:
            handle.write(line + "\n")
    print("%s: %d records" % (name, len(lines)))


def clamp(value):
    return max(VALUE_MIN, min(VALUE_MAX, value))


# lse2

def lse2_record(a, b, max_mode):
    y = model.lse2(a, b, max_mode)
    return record([(16, a), (16, b), (4, max_mode), (16, y), (4, 1 if b > a else 0)])


def lse2_pairs(rng):
    pairs = []

    # every distance around the table, from several bases and both orders
    bases = [0, -1, 1, 1000, -1000, 20000, -20000, VALUE_MIN, VALUE_MAX - 200, VALUE_MAX - 11]
    for base in bases:
        for distance in range(0, 200):
            pairs.append((base, base + distance))
            pairs.append((base + distance, base))

    # saturation at the top and the extreme distances
    for a in range(VALUE_MAX - 12, VALUE_MAX + 1):
        for b in range(VALUE_MAX - 60, VALUE_MAX + 1):
            pairs.append((a, b))
    for a, b in [(VALUE_MIN, VALUE_MAX), (VALUE_MAX, VALUE_MIN), (VALUE_MIN, VALUE_MIN),
                 (VALUE_MAX, VALUE_MAX), (0, 0), (-1, -1), (VALUE_MIN, VALUE_MIN + 55),
                 (VALUE_MIN, VALUE_MIN + 56), (VALUE_MIN, VALUE_MIN + 127),
                 (VALUE_MIN, VALUE_MIN + 128), (VALUE_MIN, 0), (0, VALUE_MIN), (-1, 0)]:
        pairs.append((a, b))

    # near pairs anywhere, then pairs anywhere
    for _ in range(12000):
        a = rng.randint(VALUE_MIN, VALUE_MAX)
        b = clamp(a + rng.randint(-140, 140))
        pairs.append((a, b))
    for _ in range(6000):
        pairs.append((rng.randint(VALUE_MIN, VALUE_MAX), rng.randint(VALUE_MIN, VALUE_MAX)))

    return [(clamp(a), clamp(b)) for a, b in pairs]


def lse2_vectors(rng):
    lines = []
    for a, b in lse2_pairs(rng):
        lines.append(lse2_record(a, b, 0))
        lines.append(lse2_record(a, b, 1))
    return lines


# lane

def lane_record(max_mode, state, stay_value, move_values, stay_score, move_scores, offset):
    moves = [clamp(move_values[i] + move_scores[i]) for i in range(4)]
    stay = clamp(stay_value + stay_score)
    if max_mode:
        total, pointer = model.viterbi_node(state, moves, stay)
    else:
        total, pointer = model.combine(moves, stay), 0
    value = clamp(total - offset)
    terms = 0
    for k, term in enumerate([stay] + moves):
        terms |= (term & 0xFFFF) << (16 * k)
    packed_values = 0
    packed_scores = 0
    for i in range(4):
        packed_values |= (move_values[i] & 0xFFFF) << (16 * i)
        packed_scores |= (move_scores[i] & 0xFF) << (8 * i)
    return record([(4, max_mode), (8, state), (16, stay_value), (64, packed_values),
                   (12, stay_score), (32, packed_scores), (16, offset),
                   (80, terms), (16, value), (4, pointer)])


def lane_vectors(rng):
    lines = []

    # every tie pattern of five terms over three values, for every state
    for state in range(64):
        for code in range(3 ** 5):
            digits = [(code // 3 ** k) % 3 for k in range(5)]
            base = rng.choice([0, -300, 500, VALUE_MAX - 2])
            stay_score = rng.randint(-200, 200)
            move_scores = [rng.randint(-128, 127) for _ in range(4)]
            stay_value = base + digits[0] - stay_score
            move_values = [base + digits[1 + i] - move_scores[i] for i in range(4)]
            if not all(VALUE_MIN <= v <= VALUE_MAX for v in [stay_value] + move_values):
                stay_score = 0
                move_scores = [0] * 4
                stay_value = base + digits[0]
                move_values = [base + digits[1 + i] for i in range(4)]
            offset = rng.randint(-2000, 2000)
            lines.append(lane_record(1, state, stay_value, move_values,
                                     stay_score, move_scores, offset))
            if rng.random() < 0.25:
                lines.append(lane_record(0, state, stay_value, move_values,
                                         stay_score, move_scores, offset))

    # random operands, near each other or anywhere, with saturation at both ends
    for _ in range(8000):
        state = rng.randrange(64)
        kind = rng.random()
        if kind < 0.5:
            center = rng.randint(-3000, 3000)
            values = [center + rng.randint(-100, 100) for _ in range(5)]
        elif kind < 0.8:
            values = [rng.randint(VALUE_MIN, VALUE_MAX) for _ in range(5)]
        else:
            edge = rng.choice([VALUE_MIN, VALUE_MAX])
            values = [clamp(edge + rng.randint(-150, 150)) for _ in range(5)]
        stay_score = rng.randint(-256, 254)
        move_scores = [rng.randint(-128, 127) for _ in range(4)]
        offset = rng.choice([rng.randint(VALUE_MIN, VALUE_MAX), rng.randint(-200, 200)])
        max_mode = rng.randrange(2)
        lines.append(lane_record(max_mode, state, values[0], values[1:], stay_score,
                                 move_scores, offset))

    rng.shuffle(lines)
    return lines


# posterior

def window_records(slot, t, terms_t, forward_previous, rng):
    inputs = []
    for g in range(4):
        packed_terms = 0
        packed_forward = 0
        for lane in range(16):
            p = 16 * g + lane
            for c in range(5):
                packed_terms |= (terms_t[p][c] & 0xFFFF) << (16 * (5 * lane + c))
            if t == 0:
                forward = rng.randint(VALUE_MIN, VALUE_MAX)
            else:
                forward = forward_previous[p]
            packed_forward |= (forward & 0xFFFF) << (16 * lane)
        inputs.append(record([(4, slot), (8, t), (4, g), (1280, packed_terms),
                              (256, packed_forward)]))
    previous = forward_previous if t > 0 else [0] * 64
    _, classes = model.class_reduce(model.posterior_terms(previous, terms_t))
    quality = 0
    for c, q in enumerate(model.qualities(classes)):
        quality |= q << (8 * c)
    output = record([(4, slot), (8, t), (40, quality)])
    return inputs, output


def chunk_windows(rng, length, spread):
    scores = [[[rng.randint(-spread, min(spread, 127)) for _ in range(5)] for _ in range(64)]
              for _ in range(length)]
    for t in range(length):
        s = rng.randrange(64)
        scores[t][s][rng.randrange(5)] = rng.randint(40, 100)
    chunk = model.chunk_intermediates(scores, rng.randint(-20, 20))
    windows = []
    for t in range(length - 1, -1, -1):
        previous = chunk["A"][t - 1] if t > 0 else None
        windows.append((t, chunk["n"][t], previous))
    return windows


def random_windows(rng, count):
    windows = []
    for _ in range(count):
        t = rng.choice([0, rng.randrange(128)])
        kind = rng.random()
        if kind < 0.4:
            # one class lifted, for qualities over the whole range
            lifted = rng.randrange(5)
            lift = rng.randint(0, 250)
            terms = [[rng.randint(-100, 100) + (lift if c == lifted else 0) for c in range(5)]
                     for _ in range(64)]
            forward = [rng.randint(-400, 400) for _ in range(64)]
        elif kind < 0.7:
            terms = [[rng.randint(VALUE_MIN, VALUE_MAX) for _ in range(5)] for _ in range(64)]
            forward = [rng.randint(VALUE_MIN, VALUE_MAX) for _ in range(64)]
        else:
            edge = rng.choice([VALUE_MIN, VALUE_MAX])
            terms = [[clamp(edge + rng.randint(-300, 300)) for _ in range(5)] for _ in range(64)]
            forward = [clamp(edge + rng.randint(-300, 300)) for _ in range(64)]
        windows.append((t, terms, forward))
    return windows


def posterior_vectors(rng):
    streams = [[], []]
    for slot in range(2):
        for length, spread in [(9, 30), (6, 128), (5, 10)]:
            streams[slot].extend(chunk_windows(rng, length, spread))
        streams[slot].extend(random_windows(rng, 70))

    # interleave the two slots at random, keeping each slot's order
    inputs = []
    outputs = []
    while streams[0] or streams[1]:
        slot = rng.randrange(2) if streams[0] and streams[1] else (0 if streams[0] else 1)
        t, terms, forward = streams[slot].pop(0)
        window_inputs, output = window_records(slot, t, terms, forward, rng)
        inputs.extend(window_inputs)
        outputs.append(output)
    return inputs, outputs


def main():
    os.makedirs(CASES, exist_ok=True)
    write("unit_lse2.hex", lse2_vectors(random.Random(1)))
    write("unit_lane.hex", lane_vectors(random.Random(2)))
    inputs, outputs = posterior_vectors(random.Random(3))
    write("unit_posterior_in.hex", inputs)
    write("unit_posterior_out.hex", outputs)


if __name__ == "__main__":
    main()
