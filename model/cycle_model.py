"""Cycle model of the slice read and update pipelines and the merge loop.

It leaves out the window start and readout, memory port conflicts, the
load bus, stop handling and any stall of the correction stream.
"""

# prior copy and schedule read-ahead
START = 64 + 3
READ_TO_RECORD = 7
MERGE_TO_RESULT = 5
UPDATE_TO_WRITE = 7
WRITE_TO_READ = 2
RECORD_GAP = 3
DECIDE = 4
SLOTS = 64
OUTSTANDING = 3
LAYERS = 24
SLICES = 6


def slot_wait(time, pending, in_layer):
    # an edge holds its variable-store slot from its read until its U0
    while in_layer + sum(1 for u0 in pending if u0 >= time) >= SLOTS:
        time += 1
    return time


def simulate(schedule, iterations=3):
    """Cycle at which the top decides on each iteration, counted from window start."""
    by_position = [[[] for _ in range(LAYERS)] for _ in range(SLICES)]
    for slice_index, entries in enumerate(schedule.slices):
        for entry in entries:
            by_position[slice_index][entry.position].append(entry)

    cursor = [START] * SLICES
    column_ready = [dict() for _ in range(SLICES)]
    pending = [[] for _ in range(SLICES)]
    spans = [[] for _ in range(SLICES)]
    last_capture = [-RECORD_GAP] * SLICES
    last_u0 = [0] * SLICES
    row_merged = [0] * 3
    centre_merged = 0
    decisions = []

    for iteration in range(iterations):
        writes_done = 0
        for position in range(LAYERS):
            # read side
            record = [0] * SLICES
            first_read = [None] * SLICES
            for s in range(SLICES):
                edges = by_position[s][position]
                time = cursor[s]
                if edges:
                    if len(spans[s]) >= OUTSTANDING:
                        time = max(time, spans[s][-OUTSTANDING][1] + 1)
                    pending[s] = [u0 for u0 in pending[s] if u0 >= time]
                    for count, entry in enumerate(edges):
                        time = max(time, column_ready[s].get(entry.column, 0))
                        time = slot_wait(time, pending[s], count)
                        if first_read[s] is None:
                            first_read[s] = time
                        time += 1
                    cursor[s] = time
                    ready = time - 1 + READ_TO_RECORD
                else:
                    ready = time + READ_TO_RECORD
                record[s] = max(ready, last_capture[s] + RECORD_GAP)

            # merge loop
            capture = [max(record[s] + 1, row_merged[s // 2]) for s in range(SLICES)]
            row_merged = [max(capture[2 * row], capture[2 * row + 1]) + 1 for row in range(3)]
            row_merged = [max(time, centre_merged) for time in row_merged]
            centre = max(max(row_merged) + 1, centre_merged + 1)
            if position == 0 and decisions:
                centre = max(centre, decisions[-1] - 1)
            centre_merged = centre
            result = centre + MERGE_TO_RESULT - 3
            last_capture = capture

            # update side
            for s in range(SLICES):
                edges = by_position[s][position]
                if not edges:
                    writes_done = max(writes_done, result)
                    continue
                start = max(result + 1, last_u0[s] + 1)
                for entry in edges:
                    u0 = start + entry.rank
                    column_ready[s][entry.column] = u0 + UPDATE_TO_WRITE + WRITE_TO_READ
                    pending[s].append(u0)
                last_u0[s] = start + len(edges) - 1
                spans[s].append((first_read[s], last_u0[s]))
                writes_done = max(writes_done, last_u0[s] + UPDATE_TO_WRITE)

        decisions.append(writes_done + DECIDE)
    return decisions


def iteration_cycles(schedule):
    """Cycles per iteration as the testbench measures them, from windows at limits 1 and 3."""
    decisions = simulate(schedule, 3)
    return (decisions[2] - decisions[0]) / 2
