"""Schedule generator: column map, layer order, slice schedules and the AXI load image."""

import math
import sys
from dataclasses import dataclass
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import cycle_model

LAYERS = 24
SLICES = 6
SLICE_EDGES = 256
SLICE_COLUMNS = 64
UNMAPPED_SLICE = 7

# Windows that the 450-cycle iteration bound covers
BOUND_LAYER_EDGES = 11
BOUND_CLEAR_LAYERS = 2


@dataclass
class Entry:
    column: int
    shift: int
    position: int
    rank: int
    last: bool
    global_column: int

    @property
    def word(self):
        return (self.column | self.shift << 6 | self.position << 12 | self.rank << 17
                | int(self.last) << 23)


@dataclass
class Schedule:
    columns: int
    order: list
    column_map: list
    local: list
    slices: list

    def counts(self):
        """Edges per position and slice."""
        table = [[0] * SLICES for _ in range(LAYERS)]
        for slice_index, entries in enumerate(self.slices):
            for entry in entries:
                table[entry.position][slice_index] += 1
        return table


def column_rows(blocks, columns):
    rows = [[] for _ in range(columns)]
    for row, column, _ in blocks:
        rows[column].append(row)
    return rows


def layer_counts(rows, mapping):
    table = [[0] * SLICES for _ in range(LAYERS)]
    for column, used in enumerate(rows):
        if mapping[column] < SLICES:
            for row in used:
                table[row][mapping[column]] += 1
    return table


def fits(rows, mapping):
    edges = [0] * SLICES
    width = [0] * SLICES
    for column, slice_index in enumerate(mapping):
        if slice_index < SLICES:
            edges[slice_index] += len(rows[column])
            width[slice_index] += 1
    return max(edges) <= SLICE_EDGES and max(width) <= SLICE_COLUMNS


def evenly_spread(table):
    return all(max(counts) - min(counts) <= 1 for counts in table)


def spread_cost(table):
    return (sum(max(counts) for counts in table),
            sum(count * count for counts in table for count in counts))


def build_column_map(blocks, columns, exclude=()):
    """Slice of every block column.

    The interleave c mod 6 is kept when it fits and spreads every layer
    evenly. Otherwise columns are dealt heaviest first to the slice with the
    fewest edges, and swaps and moves that keep the edge balance then even
    out the layers.
    """
    rows = column_rows(blocks, columns)
    for column in exclude:
        if rows[column]:
            raise ValueError(f"column {column} has blocks and can't be left unmapped")

    interleave = [UNMAPPED_SLICE if c in exclude else c % SLICES for c in range(columns)]
    if fits(rows, interleave) and evenly_spread(layer_counts(rows, interleave)):
        return interleave

    # greedy deal
    mapping = [UNMAPPED_SLICE] * columns
    edges = [0] * SLICES
    width = [0] * SLICES
    table = [[0] * SLICES for _ in range(LAYERS)]
    for column in sorted((c for c in range(columns) if c not in exclude),
                         key=lambda c: (-len(rows[c]), c)):
        weight = len(rows[column])
        candidates = [s for s in range(SLICES)
                      if width[s] < SLICE_COLUMNS and edges[s] + weight <= SLICE_EDGES]
        if not candidates:
            raise ValueError("graph does not fit into six slices")
        best = min(candidates, key=lambda s: (edges[s], sum(table[r][s] for r in rows[column]),
                                              width[s], s))
        mapping[column] = best
        edges[best] += weight
        width[best] += 1
        for row in rows[column]:
            table[row][best] += 1

    improve_spread(rows, mapping, edges, width, table)
    return mapping


def improve_spread(rows, mapping, edges, width, table):
    low, high = min(edges), max(edges)
    mapped = [c for c in range(len(mapping)) if mapping[c] < SLICES]

    def change(moves):
        # moves are (column, source, target)
        touched = {row for column, _, _ in moves for row in rows[column]}
        before = spread_cost([table[row] for row in touched])
        trial = {row: list(table[row]) for row in touched}
        for column, source, target in moves:
            for row in rows[column]:
                trial[row][source] -= 1
                trial[row][target] += 1
        after = spread_cost(list(trial.values()))
        return (after[0] - before[0], after[1] - before[1])

    def apply(moves):
        for column, source, target in moves:
            mapping[column] = target
            edges[source] -= len(rows[column])
            edges[target] += len(rows[column])
            width[source] -= 1
            width[target] += 1
            for row in rows[column]:
                table[row][source] -= 1
                table[row][target] += 1

    for _ in range(50):
        improved = False
        for first_index, first in enumerate(mapped):
            for target in range(SLICES):
                source = mapping[first]
                if target == source:
                    continue
                weight = len(rows[first])
                if (width[target] < SLICE_COLUMNS and low <= edges[source] - weight
                        and edges[target] + weight <= high
                        and change([(first, source, target)]) < (0, 0)):
                    apply([(first, source, target)])
                    improved = True
            for second in mapped[first_index + 1:]:
                source, target = mapping[first], mapping[second]
                if source == target:
                    continue
                delta = len(rows[first]) - len(rows[second])
                if not (low <= edges[source] - delta <= high and low <= edges[target] + delta <= high):
                    continue
                moves = [(first, source, target), (second, target, source)]
                if change(moves) < (0, 0):
                    apply(moves)
                    improved = True
        if not improved:
            break


def build_layer_order(blocks):
    """Permutation of the 24 rows that keeps shared columns apart, the wrap included."""
    members = [set() for _ in range(LAYERS)]
    for row, column, _ in blocks:
        members[row].add(column)
    shared = [[len(members[a] & members[b]) for b in range(LAYERS)] for a in range(LAYERS)]

    def cost(order):
        return sum(4 * shared[order[p]][order[(p + 1) % LAYERS]]
                   + shared[order[p]][order[(p + 2) % LAYERS]] for p in range(LAYERS))

    strides = [k for k in range(1, LAYERS) if math.gcd(k, LAYERS) == 1]
    order = min(([(k * p) % LAYERS for p in range(LAYERS)] for k in strides), key=cost)
    best = cost(order)

    # swaps and reversals until nothing helps
    improved = True
    while improved:
        improved = False
        for first in range(LAYERS):
            for second in range(first + 1, LAYERS):
                for trial in (swapped(order, first, second), reversed_span(order, first, second)):
                    trial_cost = cost(trial)
                    if trial_cost < best:
                        order, best, improved = trial, trial_cost, True
    return order


def swapped(order, first, second):
    trial = list(order)
    trial[first], trial[second] = trial[second], trial[first]
    return trial


def reversed_span(order, first, second):
    return order[:first] + order[first:second + 1][::-1] + order[second + 1:]


def build_slice_schedule(slice_edges):
    """Entries of one slice in read order.

    slice_edges maps each position to its (local column, shift, global column)
    edges. A column that the slice's next processed layer also reads gets an
    early write rank, and a column that its previous layer wrote is read late.
    """
    positions = sorted(p for p, edges in slice_edges.items() if edges)
    entries = []
    for index, position in enumerate(positions):
        edges = sorted(slice_edges[position])
        previous = positions[index - 1]
        following = positions[(index + 1) % len(positions)]
        previous_columns = {e[0] for e in slice_edges[previous]} if previous != position else set()
        next_columns = {e[0] for e in slice_edges[following]} if following != position else set()

        read_order = ([e for e in edges if e[0] not in previous_columns]
                      + [e for e in edges if e[0] in previous_columns])
        write_order = ([e for e in edges if e[0] in next_columns]
                       + [e for e in read_order if e[0] not in next_columns])
        rank = {edge[0]: number for number, edge in enumerate(write_order)}
        for number, (local, shift, global_column) in enumerate(read_order):
            entries.append(Entry(local, shift, position, rank[local],
                                 number == len(read_order) - 1, global_column))
    return entries


def build(blocks, columns, order=None, column_map=None, exclude=(), bounded=False):
    """Full schedule for a graph; order and column_map may be given to force a case.

    With bounded set, a schedule that the iteration bound does not cover is
    refused.
    """
    if column_map is None:
        column_map = build_column_map(blocks, columns, exclude)
    if order is None:
        order = build_layer_order(blocks)
    if len(order) != LAYERS:
        raise ValueError("layer order needs 24 entries")

    local = [None] * columns
    width = [0] * 8
    for column in range(columns):
        local[column] = width[column_map[column]]
        width[column_map[column]] += 1

    per_slice = [{p: [] for p in range(LAYERS)} for _ in range(SLICES)]
    for row, column, shift in blocks:
        slice_index = column_map[column]
        if slice_index >= SLICES:
            raise ValueError(f"column {column} has blocks but no slice")
        for position in range(LAYERS):
            if order[position] == row:
                per_slice[slice_index][position].append((local[column], shift, column))

    schedule = Schedule(columns, list(order), list(column_map), local,
                        [build_slice_schedule(edges) for edges in per_slice])
    for slice_index, entries in enumerate(schedule.slices):
        if len(entries) > SLICE_EDGES or width[slice_index] > SLICE_COLUMNS:
            raise ValueError(f"slice {slice_index}: {len(entries)} edges, "
                             f"{width[slice_index]} columns")
    if bounded:
        reasons = bound_violations(schedule)
        if reasons:
            raise ValueError("outside the iteration bound: " + "; ".join(reasons[:4]))
    return schedule


def slice_layers(entries):
    """Columns of each position at which a slice has edges, in processing order."""
    by_position = {}
    for entry in entries:
        by_position.setdefault(entry.position, set()).add(entry.column)
    return [by_position[position] for position in sorted(by_position)]


def recurrences(schedule, distance):
    """Columns read again in the slice's processed layer that many layers later, the wrap included."""
    count = 0
    for entries in schedule.slices:
        layers = slice_layers(entries)
        for index, columns in enumerate(layers):
            count += len(columns & layers[(index + distance) % len(layers)])
    return count


def bound_violations(schedule):
    """Why the iteration bound does not cover a schedule; empty when it does.

    The bound holds for at most 11 edges a layer in each slice and for no
    column that a slice reads again within its next two processed layers.
    The wrap from the last position to the first counts, and a slice with
    one or two processed layers reads every column again within two.
    """
    reasons = []
    for position, counts in enumerate(schedule.counts()):
        for slice_index, count in enumerate(counts):
            if count > BOUND_LAYER_EDGES:
                reasons.append(f"{count} edges at position {position} in slice {slice_index}")
    for slice_index, entries in enumerate(schedule.slices):
        layers = slice_layers(entries)
        positions = sorted({entry.position for entry in entries})
        for index, columns in enumerate(layers):
            for distance in range(1, BOUND_CLEAR_LAYERS + 1):
                later = (index + distance) % len(layers)
                for column in sorted(columns & layers[later]):
                    reasons.append(f"slice {slice_index} reads local column {column} at positions "
                                   f"{positions[index]} and {positions[later]}")
    return reasons


def prior_words(values):
    row = 0
    for lane, value in enumerate(values):
        if not -16 <= value <= 15:
            raise ValueError(f"prior {value} out of range")
        row |= (int(value) & 0x1F) << (5 * lane)
    return [(row >> (32 * word)) & 0xFFFF_FFFF for word in range(10)]


def load_image(schedule, priors, iteration_limit):
    """Every AXI write, as (address, data), that sets the decoder up for the schedule."""
    writes = [(0x4, iteration_limit), (0x8, schedule.columns)]
    writes += [(0x80 + 4 * p, row) for p, row in enumerate(schedule.order)]
    writes += [(0x1000 + 4 * c, s) for c, s in enumerate(schedule.column_map)]
    for slice_index, entries in enumerate(schedule.slices):
        base = 0x10000 + 0x2000 * slice_index
        for column in range(schedule.columns):
            if schedule.column_map[column] == slice_index:
                for word, data in enumerate(prior_words(priors[column])):
                    writes.append((base + 64 * schedule.local[column] + 4 * word, data))
        writes += [(base + 0x1000 + 4 * e, entry.word) for e, entry in enumerate(entries)]
        writes.append((base + 0x1400, len(entries)))
    writes.append((0x0, 1))
    return writes


def report(schedule):
    table = schedule.counts()
    largest = max(max(counts) for counts in table)
    where = next((p, s) for p, counts in enumerate(table) for s, n in enumerate(counts)
                 if n == largest)
    edges = [len(entries) for entries in schedule.slices]
    width = [sum(1 for s in schedule.column_map if s == index) for index in range(SLICES)]
    recurring = [recurrences(schedule, distance) for distance in (1, 2, 3)]
    outside = bound_violations(schedule)
    cycles = cycle_model.iteration_cycles(schedule)
    return "\n".join([
        f"layer order            {' '.join(str(r) for r in schedule.order)}",
        f"edges per slice        {' '.join(str(n) for n in edges)}",
        f"columns per slice      {' '.join(str(n) for n in width)}",
        f"largest layer in slice {largest} (position {where[0]}, slice {where[1]})",
        f"recurring columns      {' '.join(str(n) for n in recurring)} (1, 2 and 3 layers on)",
        f"iteration bound        {'covered' if not outside else f'outside ({len(outside)} reasons)'}",
        f"cycles per iteration   {cycles:.1f} predicted",
    ])
