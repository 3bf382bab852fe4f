"""Unit tests of the reference model, the schedule generator and the committed cases."""

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import case_files, cycle_model, qldpc_model, schedule  # noqa: E402
from tests import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ["full", "small", "limit1", "flip", "clip", "recur", "unbalanced", "empty", "ahead", "bound",
              "counts", "heavy", "overtake", "shuffle"]
IDENTITY = list(range(24))


def record_layers(blocks, priors, rows, limit, order=IDENTITY):
    seen = []

    def trace(iteration, position, **arrays):
        seen.append((iteration, position, arrays))

    result = qldpc_model.decode(blocks, priors, order, limit, rows, trace=trace)
    return result, seen


def quiet_priors(columns, value=9):
    return np.full((columns, 64), value)


# Model against hand-computed examples

def test_single_edge_takes_min2_of_identity():
    # one edge: min2 stays 31, so the message is 31 - 7 = 24
    priors = quiet_priors(1)
    priors[0, 0] = 5
    rows = [1] + [0] * 23
    result, seen = record_layers([(0, 0, 0)], priors, rows, 5)
    first, second = seen[0][2], seen[1][2]
    assert first["new_message"][0, 0] == -24 and first["new_posterior"][0, 0] == -19
    assert first["new_message"][0, 1] == 24 and first["new_posterior"][0, 1] == 33
    assert second["q"][0, 0] == 5 and second["new_posterior"][0, 0] == -19
    assert result.converged and result.iterations == 2
    assert result.decisions == [1]


def test_one_layer_two_edges_with_shift():
    # lane 0 sees mechanism 0 of column 0 (+6) and mechanism 1 of column 1 (-3)
    priors = quiet_priors(2)
    priors[0, 0] = 6
    priors[1, 1] = -3
    _, seen = record_layers([(0, 0, 0), (0, 1, 1)], priors, [0] * 24, 1)
    arrays = seen[0][2]
    assert list(arrays["read"][:, 0]) == [6, -3]
    assert list(arrays["new_message"][:, 0]) == [-3, 5]
    assert list(arrays["new_posterior"][:, 0]) == [3, 2]
    assert arrays["flips"][1, 0]


def test_second_layer_reads_first_layer_write():
    priors = quiet_priors(3)
    priors[0, 7] = 4
    priors[1, 7] = 2
    blocks = [(0, 0, 0), (0, 1, 0), (1, 0, 0), (1, 2, 0)]
    _, seen = record_layers(blocks, priors, [0] * 24, 1)
    layer0, layer1 = seen[0][2], seen[1][2]
    assert layer0["new_posterior"][0, 7] == 4 + 2
    assert layer1["read"][0, 7] == 6
    assert layer1["new_posterior"][0, 7] == 6 + (9 - 2)


def test_layer_order_selects_syndrome_row():
    # position 0 names row 5, and row 0 is never visited
    priors = quiet_priors(1)
    order = [5] + [24] * 23
    rows = [0] * 24
    rows[5] = 1
    result = qldpc_model.decode([(5, 0, 0)], priors, order, 3, rows)
    assert result.converged and result.decisions == [1]
    rows[5], rows[0] = 0, 1
    assert qldpc_model.decode([(5, 0, 0)], priors, order, 3, rows).converged


def test_saturation_is_symmetric():
    blocks = [(row, column, 0) for row in range(24) for column in range(2)]
    for prior, bound in ((15, 127), (-16, -127)):
        _, seen = record_layers(blocks, quiet_priors(2, prior), [0] * 24, 1)
        trail = [arrays["new_posterior"][0, 0] for _, _, arrays in seen[:7]]
        step = [27, 48, 72, 96, 120, 127, 127] if prior > 0 else [-28, -49, -73, -97, -121, -127, -127]
        assert trail == step
        assert all(np.abs(arrays["new_posterior"]).max() <= 127 for _, _, arrays in seen)
        assert seen[-1][2]["new_posterior"][0, 0] == bound


def test_sum_of_minus_128_clips():
    # five single-edge layers each add -24 to a prior of -8
    blocks = [(row, 0, 0) for row in range(5)]
    _, seen = record_layers(blocks, quiet_priors(1, -8), [2**64 - 1] * 5 + [0] * 19, 1)
    arrays = seen[4][2]
    assert arrays["q"][0, 0] == -104 and arrays["new_message"][0, 0] == -24
    assert arrays["new_posterior"][0, 0] == -127


def test_q_saturates():
    blocks = [(row, column, 0) for row in range(24) for column in range(2)]
    rows = [0] * 23 + [1]
    _, seen = record_layers(blocks, quiet_priors(2, 15), rows, 2)
    clipped = 0
    for _, _, arrays in seen:
        raw = arrays["read"] - arrays["old_message"]
        assert np.array_equal(arrays["q"], np.clip(raw, -127, 127))
        clipped += int((raw > 127).sum())
    assert clipped > 0


def test_normalization_of_every_magnitude():
    # lane k: column 0 holds k, column 1 a large value, so column 1 gets min1 = min(k, 31)
    table = [0, 1, 2, 3, 3, 4, 5, 6, 6, 7, 8, 9, 9, 10, 11, 12,
             12, 13, 14, 15, 15, 16, 17, 18, 18, 19, 20, 21, 21, 22, 23, 24]
    priors = np.array([np.arange(64), np.full(64, 100)])
    layers = [[(0, 0), (1, 0)]] + [[] for _ in range(23)]
    seen = []
    qldpc_model.decode_positions(layers, priors, np.zeros((24, 64), dtype=np.int64), 1,
                                 trace=lambda *_, **arrays: seen.append(arrays))
    message = seen[0]["new_message"][1]
    assert list(message[:32]) == table
    assert all(message[32:] == 24)


def test_ties_give_every_edge_min1():
    priors = quiet_priors(3)
    priors[:, 0] = [4, 4, 9]
    blocks = [(0, 0, 0), (0, 1, 0), (0, 2, 0)]
    _, seen = record_layers(blocks, priors, [0] * 24, 1)
    assert list(seen[0][2]["new_message"][:, 0]) == [3, 3, 3]

    # the order of a layer's edges never matters
    rng = np.random.default_rng(1)
    priors = rng.integers(-16, 16, size=(3, 64))
    rows = rng.integers(0, 2, size=(24, 64))
    layers = [[(0, 5), (1, 9), (2, 0)], [(1, 3), (2, 7)]] + [[] for _ in range(22)]
    shuffled = [[(2, 0), (0, 5), (1, 9)], [(2, 7), (1, 3)]] + [[] for _ in range(22)]
    assert (qldpc_model.decode_positions(layers, priors, rows, 6)
            == qldpc_model.decode_positions(shuffled, priors, rows, 6))


def test_unreached_syndrome_bit_runs_to_limit():
    rows = [0] * 24
    rows[3] = 1 << 9
    result = qldpc_model.decode([(0, 0, 0)], quiet_priors(1), IDENTITY, 7, rows)
    assert not result.converged and result.iterations == 7


def test_flip_in_satisfied_iteration_blocks_convergence():
    design = qldpc_model.apply_load(case_files.read_load(CASES / "flip" / "load.hex"))
    frame = case_files.read_syndromes(CASES / "flip" / "synd.hex")[0]
    rows = np.array([qldpc_model.word_to_bits(word) for word in frame])
    history = {}

    def trace(iteration, position, read, old_message, q, new_posterior, flips, check_bits, **_):
        state = history.setdefault(iteration, {"satisfied": True, "events": []})
        state["satisfied"] &= bool(np.array_equal(qldpc_model.sign_bit(read).sum(0) % 2, check_bits))
        for edge, lane in zip(*np.nonzero(flips)):
            state["events"].append((read[edge, lane], old_message[edge, lane], q[edge, lane],
                                    new_posterior[edge, lane]))

    result = qldpc_model.decode_positions(design.layers, design.priors, rows[design.order], 10, trace)
    flipped = [t for t, state in history.items()
               if state["satisfied"] and any(e[:3] == (-2, -5, 3) and e[3] >= 0 for e in state["events"])]
    assert flipped
    assert result.converged and result.iterations > flipped[0]


# Generator

def uniform_graph():
    rng = np.random.default_rng(7)
    return [((c // 16 + i) % 24, c, int(rng.integers(64))) for c in range(384) for i in range(4)]


def unbalanced_graph():
    rng = np.random.default_rng(8)
    return [((c // 16 + i) % 24, c, int(rng.integers(64)))
            for c in range(384) for i in range(5 if c % 2 == 0 else 3)]


def check_invariants(plan, blocks):
    assert sorted(plan.order) == IDENTITY
    for slice_index, entries in enumerate(plan.slices):
        assert len(entries) <= 256
        members = [c for c in range(plan.columns) if plan.column_map[c] == slice_index]
        assert len(members) <= 64
        assert [plan.local[c] for c in members] == list(range(len(members)))
        positions = [entry.position for entry in entries]
        assert positions == sorted(positions)
        for position in set(positions):
            group = [entry for entry in entries if entry.position == position]
            assert sorted(entry.rank for entry in group) == list(range(len(group)))
            assert [entry.last for entry in group] == [False] * (len(group) - 1) + [True]
    edges = sorted((plan.order[e.position], e.global_column, e.shift)
                   for entries in plan.slices for e in entries)
    assert edges == sorted(blocks)


def test_uniform_graph_gets_interleave():
    blocks = uniform_graph()
    plan = schedule.build(blocks, 384)
    check_invariants(plan, blocks)
    assert plan.column_map == [c % 6 for c in range(384)]
    assert max(max(counts) for counts in plan.counts()) == 11


def test_unbalanced_graph_is_balanced():
    blocks = unbalanced_graph()
    interleave_edges = [sum(1 for _, c, _ in blocks if c % 6 == s) for s in range(6)]
    assert max(interleave_edges) == 320
    plan = schedule.build(blocks, 384)
    check_invariants(plan, blocks)
    assert max(max(counts) for counts in plan.counts()) == 11


def test_random_graph_invariants():
    rng = np.random.default_rng(9)
    blocks = [(int(r), c, int(rng.integers(64))) for c in range(100)
              for r in rng.choice(24, size=int(rng.integers(2, 7)), replace=False)]
    plan = schedule.build(blocks, 100)
    check_invariants(plan, blocks)
    counts = plan.counts()
    for position, row in enumerate(plan.order):
        layer = sum(1 for r, _, _ in blocks if r == row)
        assert max(counts[position]) <= -(-layer // 6) + 1


def test_layer_order_avoids_neighbours():
    plan = schedule.build(uniform_graph(), 384)
    for position in range(24):
        distance = (plan.order[(position + 1) % 24] - plan.order[position]) % 24
        assert 4 <= distance <= 20


def test_shared_columns_written_early_read_late():
    plan = schedule.build([(4, 0, 1), (4, 1, 2), (5, 0, 3), (5, 2, 4), (6, 0, 5), (6, 3, 6)], 4,
                          order=IDENTITY, column_map=[0, 0, 0, 0])
    entries = plan.slices[0]
    by_position = {p: [e for e in entries if e.position == p] for p in (4, 5, 6)}
    # position 6 precedes position 4 of the next iteration
    assert [e.column for e in by_position[4]] == [1, 0] and by_position[4][1].rank == 0
    assert [e.column for e in by_position[5]] == [2, 0] and by_position[5][1].rank == 0
    assert [e.column for e in by_position[6]] == [3, 0] and by_position[6][1].rank == 0


def test_unmapped_column_must_be_empty():
    with pytest.raises(ValueError):
        schedule.build([(0, 0, 0), (0, 1, 0)], 2, exclude=(1,))


def test_word_layouts():
    entry = schedule.Entry(column=5, shift=63, position=23, rank=10, last=True, global_column=0)
    assert entry.word == 5 | 63 << 6 | 23 << 12 | 10 << 17 | 1 << 23
    values = [0] * 64
    values[0], values[6], values[63] = -1, -16, 15
    words = schedule.prior_words(values)
    assert words[0] == 0x1F and words[1] == 1 << 2 and words[9] == 15 << 27


def test_predicted_iteration_of_full_window():
    cycles = cycle_model.iteration_cycles(schedule.build(uniform_graph(), 384))
    assert 250 <= cycles <= 320


# Iteration bound

def bound_graph():
    rng = np.random.default_rng(10)
    return [((gen_cases.bound_bases(c % 6)[c // 6] + 3 * i) % 24, c, int(rng.integers(64)))
            for c in range(384) for i in range(4)]


def moved(blocks, column, source, target):
    return [(target if (row, c) == (source, column) else row, c, shift) for row, c, shift in blocks]


def test_bound_covers_full_windows():
    for blocks in (uniform_graph(), bound_graph()):
        plan = schedule.build(blocks, 384, bounded=True)
        assert schedule.bound_violations(plan) == []
        assert max(max(counts) for counts in plan.counts()) == 11


def test_bound_case_is_at_the_limit():
    plan = schedule.build(bound_graph(), 384)
    assert [schedule.recurrences(plan, distance) for distance in (1, 2, 3)] == [0, 0, 1152]
    assert all(sorted(counts) == [10, 10, 11, 11, 11, 11] for counts in plan.counts())
    # column 0 covers rows 0, 3, 6 and 9 in slice 0
    closer = moved(bound_graph(), 0, 9, 8)
    reasons = schedule.bound_violations(schedule.build(closer, 384, order=IDENTITY))
    assert reasons == ["slice 0 reads local column 0 at positions 6 and 8"]
    with pytest.raises(ValueError, match="outside the iteration bound"):
        schedule.build(closer, 384, order=IDENTITY, bounded=True)


def test_bound_refuses_twelve_edges():
    # twelve columns in row 0, and rows 4, 8 and 16 so that no slice reads a column twice
    blocks = [(0, c, 0) for c in range(12)] + [(8, 12, 0), (16, 13, 0), (8, 14, 0), (16, 15, 0), (4, 16, 0)]
    plan = schedule.build(blocks, 17, order=IDENTITY, column_map=[0] * 14 + [1] * 3)
    assert schedule.bound_violations(plan) == ["12 edges at position 0 in slice 0"]
    plan = schedule.build(blocks, 17, order=IDENTITY, column_map=[0] * 11 + [1] + [0] * 2 + [1] * 3)
    assert schedule.bound_violations(plan) == []


def test_bound_counts_the_wrap():
    # column 0 and one column of weight 1 in every row, all in slice 0
    filler = [(row, row + 1, 0) for row in range(24)]

    def reasons(rows):
        blocks = [(row, 0, 0) for row in rows] + filler
        plan = schedule.build(blocks, 25, order=IDENTITY, column_map=[0] * 25)
        return schedule.bound_violations(plan)

    assert reasons([22, 1]) == []
    assert reasons([23, 1]) == ["slice 0 reads local column 0 at positions 23 and 1"]
    assert reasons([23, 0]) == ["slice 0 reads local column 0 at positions 23 and 0"]

    # a slice that reads a column at its only position reads it again in the next iteration
    plan = schedule.build([(5, 0, 0)] + filler, 25, order=IDENTITY, column_map=[1] + [0] * 24)
    assert schedule.bound_violations(plan) == ["slice 1 reads local column 0 at positions 5 and 5"] * 2


def test_random_full_window_is_outside_bound():
    blocks = gen_cases.random_graph(np.random.default_rng(0), 384, 4, 4)
    plan = schedule.build(blocks, 384)
    assert len(blocks) == 1536 and schedule.bound_violations(plan)
    assert [schedule.recurrences(plan, distance) for distance in (1, 2)] == [110, 194]
    assert cycle_model.iteration_cycles(plan) == 549


# Committed cases

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_decodes_to_expect(name):
    folder = CASES / name
    assert (folder / "case.txt").read_text().strip()
    for file_name in ("load.hex", "windows.hex", "synd.hex", "expect.hex"):
        assert (folder / file_name).read_text().startswith(case_files.GENERATED)
    assert qldpc_model.check_case(folder) == []
    writes = case_files.read_load(folder / "load.hex")
    assert writes[-1] == (0x0, 1)


def test_cases_are_current(tmp_path, capsys):
    gen_cases.main(["--out", str(tmp_path)])
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*")
                       if path.is_file() and path.parent != CASES)
    assert written == committed
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name
