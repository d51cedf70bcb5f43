import math

STATES = 64
CLASSES = 5
GROUPS = 4
LANES = 16
VALUE_MIN = -32768
VALUE_MAX = 32767


# arithmetic

def sat16(value):
    return max(VALUE_MIN, min(VALUE_MAX, value))


def table_entry(distance):
    if distance >= 128:
        return 0
    return math.floor(16.0 * math.log1p(math.exp(-distance / 16.0)) + 0.5)


LSE_TABLE = [table_entry(d) for d in range(128)]


def lse_correction(distance):
    return LSE_TABLE[distance] if distance < 128 else 0


def lse2(a, b, max_mode=False):
    if max_mode:
        return max(a, b)
    return sat16(max(a, b) + lse_correction(abs(a - b)))


def combine(moves, stay, max_mode=False):
    left = lse2(moves[0], moves[1], max_mode)
    right = lse2(moves[2], moves[3], max_mode)
    middle = lse2(left, right, max_mode)
    return lse2(middle, stay, max_mode)


def lse_tree(values):
    level = list(values)
    while len(level) > 1:
        level = [lse2(level[i], level[i + 1]) for i in range(0, len(level), 2)]
    return level[0]


# states and transitions

def predecessor(state, x):
    return 16 * x + (state >> 2)


def successor(state, base):
    return 4 * (state & 15) + base


def edge_scores(scores, bias):
    edges = []
    for column in scores:
        edges.append([[row[0] + bias] + list(row[1:5]) for row in column])
    return edges


# viterbi node

def viterbi_node(state, moves, stay):
    left = 1 if moves[1] > moves[0] else 0
    right = 3 if moves[3] > moves[2] else 2
    x = right if moves[right] > moves[left] else left
    best = moves[x]
    if stay > best or (stay == best and state <= predecessor(state, x)):
        return stay, 0
    return best, 1 + x


# forward and viterbi passes

def forward_column(previous, offset, edges_t, max_mode=False):
    column = []
    pointers = []
    for s in range(STATES):
        moves = [sat16(previous[predecessor(s, x)] + edges_t[s][1 + x]) for x in range(4)]
        stay = sat16(previous[s] + edges_t[s][0])
        if max_mode:
            value, pointer = viterbi_node(s, moves, stay)
        else:
            value, pointer = combine(moves, stay), 0
        column.append(sat16(value - offset))
        pointers.append(pointer)
    return column, pointers


def forward(edges):
    columns = []
    previous = [0] * STATES
    for edges_t in edges:
        column, _ = forward_column(previous, previous[0], edges_t)
        columns.append(column)
        previous = column
    return columns


def viterbi(edges):
    columns = []
    pointers = []
    previous = [0] * STATES
    for edges_t in edges:
        column, pointer_column = forward_column(previous, previous[0], edges_t, max_mode=True)
        columns.append(column)
        pointers.append(pointer_column)
        previous = column
    return columns, pointers


# backward pass

def backward_terms(column, edges_t):
    terms = []
    for p in range(STATES):
        q = 4 * (p & 15)
        k = 1 + (p >> 4)
        stay = sat16(column[p] + edges_t[p][0])
        moves = [sat16(column[q + b] + edges_t[q + b][k]) for b in range(4)]
        terms.append([stay] + moves)
    return terms


def backward(edges):
    length = len(edges)
    columns = [None] * length
    terms = [None] * length
    column = [0] * STATES
    for t in range(length - 1, -1, -1):
        columns[t] = column
        terms[t] = backward_terms(column, edges[t])
        offset = column[0]
        column = [sat16(combine(n[1:5], n[0]) - offset) for n in terms[t]]
    return columns, terms


# posteriors and quality

def posterior_terms(forward_previous, terms_t):
    return [[sat16(forward_previous[p] + n) for n in terms_t[p]] for p in range(STATES)]


def class_reduce(weights_t):
    group_values = []
    for j in range(GROUPS):
        block = weights_t[16 * j:16 * j + 16]
        group_values.append([lse_tree([w[c] for w in block]) for c in range(CLASSES)])
    classes = []
    for c in range(CLASSES):
        g = [group_values[j][c] for j in range(GROUPS)]
        classes.append(lse2(lse2(lse2(g[0], g[1]), g[2]), g[3]))
    return group_values, classes


def normalizer(classes):
    return lse2(lse2(lse2(classes[1], classes[2]), lse2(classes[3], classes[4])), classes[0])


def rest(classes, c):
    others = [classes[o] for o in range(CLASSES) if o != c]
    return lse2(lse2(others[0], others[1]), lse2(others[2], others[3]))


def qualities(classes):
    total = normalizer(classes)
    return [min(255, max(0, total - rest(classes, c))) for c in range(CLASSES)]


# traceback

def start_state(last_column):
    best = max(last_column)
    return last_column.index(best)


def traceback(last_column, pointers):
    state = start_state(last_column)
    decoded = [0] * len(pointers)
    for t in range(len(pointers) - 1, -1, -1):
        k = pointers[t][state]
        if k == 0:
            decoded[t] = 0
        else:
            decoded[t] = 1 + (state & 3)
            state = 16 * (k - 1) + (state >> 2)
    return decoded


# results and beats

def result_field(quality, decoded_class):
    if decoded_class == 0:
        move, base = 0, 0
    else:
        move, base = 1, decoded_class - 1
    return (quality << 3) | (base << 1) | move


def result_beats(fields, stream, slot):
    beats = []
    length = len(fields)
    for first in range(0, length, 4):
        group = fields[first:first + 4]
        word = (1 << 62) | (stream << 55) | (slot << 54)
        word |= (1 if first + 4 >= length else 0) << 53
        word |= (len(group) - 1) << 51
        word |= first << 44
        for i, field in enumerate(group):
            word |= field << (11 * i)
        beats.append(word)
    return beats


# bank words

def forward_word(column, bank):
    word = 0
    for j in range(8):
        word |= (column[8 * bank + j] & 0xFFFF) << (16 * j)
    return word


def quality_word(quality):
    word = 0
    for c in range(CLASSES):
        word |= quality[c] << (8 * c)
    return word


def pointer_word(pointer_column, j, earlier_column=None):
    word = 0
    for i in range(16):
        word |= pointer_column[16 * j + i] << (3 * i)
        if earlier_column is not None:
            word |= earlier_column[16 * j + i] << (48 + 3 * i)
    return word


def class_word(decoded_class, earlier_class=None):
    word = decoded_class
    if earlier_class is not None:
        word |= earlier_class << 3
    return word


def bank_address(slot, t):
    return (slot << 7) | t


# pointer and class words hold a pair at odd t, and the last timestep alone when it is even
def paired_timesteps(length):
    return [t for t in range(length) if t % 2 == 1 or t == length - 1]


def bank_writes(chunk, slot):
    writes = {"P1": [], "P2": [], "P3": [], "traceback": []}
    length = len(chunk["A"])
    for t in range(length):
        address = bank_address(slot, t)
        for bank in range(8):
            writes["P1"].append((bank, address, forward_word(chunk["A"][t], bank)))
    for t in paired_timesteps(length):
        address = bank_address(slot, t)
        earlier = chunk["ptr"][t - 1] if t % 2 == 1 else None
        for j in range(GROUPS):
            writes["P3"].append((2 * j, address, pointer_word(chunk["ptr"][t], j, earlier)))
    for t in range(length - 1, -1, -1):
        writes["P2"].append((1, bank_address(slot, t), quality_word(chunk["quality"][t])))
    for t in reversed(paired_timesteps(length)):
        earlier = chunk["classes"][t - 1] if t % 2 == 1 else None
        writes["traceback"].append((3, bank_address(slot, t), class_word(chunk["classes"][t], earlier)))
    return writes


# score beats

def score_beat(column, group):
    word = 0
    for lane in range(LANES):
        row = column[16 * group + lane]
        for k in range(CLASSES):
            word |= (row[k] & 0xFF) << (40 * lane + 8 * k)
    return word


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def unpack_beat(word):
    rows = []
    for lane in range(LANES):
        field = word >> (40 * lane)
        rows.append([signed_byte((field >> (8 * k)) & 0xFF) for k in range(CLASSES)])
    return rows


# chunk

def check_chunk(scores, bias):
    if not 1 <= len(scores) <= 128:
        raise ValueError("chunk length %d outside 1..128" % len(scores))
    if not -128 <= bias <= 127:
        raise ValueError("stay bias %d outside a signed byte" % bias)
    for column in scores:
        if len(column) != STATES or any(len(row) != CLASSES for row in column):
            raise ValueError("scores must be T x 64 x 5")
        for row in column:
            for score in row:
                if not -128 <= score <= 127:
                    raise ValueError("score %d outside a signed byte" % score)


def chunk_intermediates(scores, bias):
    check_chunk(scores, bias)
    edges = edge_scores(scores, bias)
    length = len(edges)
    forward_columns = forward(edges)
    backward_columns, terms = backward(edges)

    weights, groups, classes_q, totals, rests, quality = [], [], [], [], [], []
    for t in range(length):
        previous = forward_columns[t - 1] if t > 0 else [0] * STATES
        w = posterior_terms(previous, terms[t])
        g, q = class_reduce(w)
        weights.append(w)
        groups.append(g)
        classes_q.append(q)
        totals.append(normalizer(q))
        rests.append([rest(q, c) for c in range(CLASSES)])
        quality.append(qualities(q))

    viterbi_columns, pointers = viterbi(edges)
    decoded = traceback(viterbi_columns[-1], pointers)
    fields = [result_field(quality[t][decoded[t]], decoded[t]) for t in range(length)]

    return {
        "e": edges,
        "A": forward_columns,
        "B": backward_columns,
        "n": terms,
        "w": weights,
        "G": groups,
        "Q": classes_q,
        "Z": totals,
        "R": rests,
        "quality": quality,
        "V": viterbi_columns,
        "ptr": pointers,
        "start": start_state(viterbi_columns[-1]),
        "classes": decoded,
        "results": fields,
    }


def chunk_beats(scores, bias, stream, slot):
    chunk = chunk_intermediates(scores, bias)
    return result_beats(chunk["results"], stream, slot)
