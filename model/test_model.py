import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crfd_model as model


def flat_chunk(length, value=0):
    return [[[value] * 5 for _ in range(model.STATES)] for _ in range(length)]


def float_lse(values):
    top = max(values)
    return top + 16.0 * math.log(sum(math.exp((v - top) / 16.0) for v in values))


# table and lse2

def test_table_points():
    assert model.lse_correction(0) == 11
    assert model.lse_correction(55) == 1
    assert model.lse_correction(56) == 0
    assert all(model.lse_correction(d) == 0 for d in range(56, 400))
    assert all(0 <= model.lse_correction(d) <= 15 for d in range(128))
    assert all(model.lse_correction(d) >= model.lse_correction(d + 1) for d in range(127))


def test_lse2_saturates():
    assert model.lse2(32767, 32767) == 32767
    assert model.lse2(32760, 32767) == 32767
    assert model.lse2(32750, 32750) == 32761
    assert model.lse2(-32768, -32768) == -32757
    assert model.lse2(-32768, 32767) == 32767
    assert model.lse2(5, 5, max_mode=True) == 5
    assert model.sat16(40000) == 32767 and model.sat16(-40000) == -32768


# viterbi tie rules

def test_stay_wins_tie_at_own_predecessor():
    for s in (0, 21, 42, 63):
        x = s >> 4
        assert model.predecessor(s, x) == s
        moves = [-50] * 4
        moves[x] = 30
        assert model.viterbi_node(s, moves, 30) == (30, 0)


def test_move_and_stay_ties_elsewhere():
    assert model.viterbi_node(21, [30, -5, -5, -5], 30) == (30, 1)
    assert model.viterbi_node(21, [-5, -5, 30, -5], 30) == (30, 0)
    assert model.viterbi_node(63, [-5, -5, 30, -5], 30) == (30, 3)
    assert model.viterbi_node(5, [9, 9, 9, 9], 3) == (9, 1)
    assert model.viterbi_node(5, [1, 9, 2, 9], 3) == (9, 2)
    assert model.viterbi_node(5, [1, 2, 9, 9], 3) == (9, 3)


def test_tie_rules_in_a_chunk():
    scores = flat_chunk(1, -40)
    for s in range(model.STATES):
        x = s >> 4
        scores[0][s][0] = 20 - 3
        scores[0][s][1 + x] = 20
    result = model.chunk_intermediates(scores, 3)
    for s in range(model.STATES):
        stay_wins = s <= model.predecessor(s, s >> 4)
        assert result["ptr"][0][s] == (0 if stay_wins else 1 + (s >> 4))
    assert [result["ptr"][0][s] for s in (0, 20, 21, 22, 42, 43, 63)] == [0, 0, 0, 2, 0, 3, 0]


# quality

def test_quality_example():
    for c in range(model.CLASSES):
        classes = [1000 - 78] * model.CLASSES
        classes[c] = 1000
        assert model.rest(classes, c) == 1000 - 56
        assert model.qualities(classes)[c] == 56


def test_quality_clamps():
    assert model.qualities([400, 0, 0, 0, 0])[0] == 255
    assert model.qualities([0, 400, 0, 0, 0])[0] == 0


# single timestep

def test_single_timestep_stay():
    scores = flat_chunk(1)
    scores[0][37][0] = 100
    result = model.chunk_intermediates(scores, 0)
    assert result["Q"][0] == [101, 66, 66, 66, 66]
    assert result["Z"][0] == 107
    assert result["quality"][0][0] == 19
    assert result["classes"] == [0]
    beat = (1 << 62) | (9 << 55) | (1 << 54) | (1 << 53) | (19 << 3)
    assert model.chunk_beats(scores, 0, 9, 1) == [beat]


def test_single_timestep_move():
    scores = flat_chunk(1)
    scores[0][37][2] = 100
    result = model.chunk_intermediates(scores, 0)
    assert result["Q"][0] == [66, 66, 100, 66, 66]
    assert result["Z"][0] == 106
    assert result["quality"][0][2] == 18
    assert result["ptr"][0][37] == 2 and result["start"] == 37
    beat = (1 << 62) | (3 << 55) | (1 << 53) | (18 << 3) | (1 << 1) | 1
    assert model.chunk_beats(scores, 0, 3, 0) == [beat]


def test_single_timestep_bias():
    scores = flat_chunk(1)
    for row in scores[0]:
        row[0] = -120
    scores[0][37][0] = 100 - 120
    assert model.chunk_intermediates(scores, 120)["Q"][0] == [101, 66, 66, 66, 66]


# traceback and beats

def test_start_state_takes_lowest_of_highest():
    assert model.start_state([5, 7, 7, 3]) == 1
    assert model.traceback([0] * model.STATES, [[0] * model.STATES]) == [0]


def test_result_beat_layout():
    fields = [(q << 3) | (b << 1) | 1 for q, b in ((200, 3), (1, 0), (77, 2), (255, 1), (9, 0))]
    beats = model.result_beats(fields, 0x55, 1)
    assert len(beats) == 2
    assert beats[0] >> 62 == 1 and beats[1] >> 62 == 1
    assert (beats[0] >> 55) & 0x7F == 0x55 and (beats[0] >> 54) & 1 == 1
    assert [(b >> 53) & 1 for b in beats] == [0, 1]
    assert [(b >> 51) & 3 for b in beats] == [3, 0]
    assert [(b >> 44) & 0x7F for b in beats] == [0, 4]
    assert [(beats[0] >> (11 * i)) & 0x7FF for i in range(4)] == fields[:4]
    assert beats[1] & ((1 << 44) - 1) == fields[4]


def test_bank_words():
    column = list(range(-32, 32))
    assert model.forward_word(column, 0) & 0xFFFF == 0xFFE0
    assert (model.forward_word(column, 7) >> 112) & 0xFFFF == 31
    assert (model.forward_word(column, 1) >> 32) & 0xFFFF == (10 - 32) & 0xFFFF
    assert model.quality_word([1, 2, 3, 4, 255]) == 0xFF04030201
    pointers = [s % 5 for s in range(model.STATES)]
    assert (model.pointer_word(pointers, 1) >> 45) & 7 == 31 % 5


# forward against backward

def exact_partition(edges):
    alpha = [0.0] * model.STATES
    for column in edges:
        alpha = [float_lse([alpha[model.predecessor(s, x)] + column[s][1 + x] for x in range(4)]
                           + [alpha[s] + column[s][0]]) for s in range(model.STATES)]
    return float_lse(alpha)


# every lse2 is within half an LSB of the exact sum and lse is 1-Lipschitz, so errors add up per level
def test_forward_backward_agree():
    rng = random.Random(17)
    for _ in range(6):
        length = rng.randint(1, 6)
        bias = rng.randint(-20, 20)
        scores = [[[rng.randint(-60, 60) for _ in range(5)] for _ in range(model.STATES)]
                  for _ in range(length)]
        result = model.chunk_intermediates(scores, bias)
        partition = exact_partition(result["e"])

        forward_offset = [0] * length
        for t in range(1, length):
            forward_offset[t] = forward_offset[t - 1] + result["A"][t - 1][0]
        backward_offset = [0] * length
        for t in range(length - 2, -1, -1):
            backward_offset[t] = backward_offset[t + 1] + result["B"][t + 1][0]

        for t in range(length):
            column = [a + b for a, b in zip(result["A"][t], result["B"][t])]
            estimate = float_lse(column) + forward_offset[t] + backward_offset[t]
            assert abs(estimate - partition) <= 1.5 * length

            previous_offset = forward_offset[t - 1] if t > 0 else 0
            total = result["Z"][t] + previous_offset + backward_offset[t]
            assert abs(total - partition) <= 0.5 * (3 * (length - 1) + 10)
