"""Bit-exact reference model of the layered normalized min-sum decoder."""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import case_files

BLOCK = 64
LAYERS = 24
SLICES = 6
MAX_COLUMNS = 384
MAG_MAX = 31


@dataclass
class Result:
    decisions: list
    converged: bool
    iterations: int


def sat8(value):
    return np.clip(value, -127, 127)


def sign_bit(value):
    return (value < 0).astype(np.int64)


def bits_to_word(bits):
    return sum(int(bit) << lane for lane, bit in enumerate(bits))


def word_to_bits(word):
    return np.array([(word >> lane) & 1 for lane in range(BLOCK)], dtype=np.int64)


def decode_positions(layers, priors, syndrome, limit, trace=None):
    """Decode with the edges given per layer position.

    layers[p] lists the (column, shift) edges read at position p, syndrome[p]
    holds the 64 syndrome bits that position uses. trace, if given, is called
    after every layer with the iteration, position and the per-edge arrays.
    """
    posterior = np.array(priors, dtype=np.int64).reshape(-1, BLOCK).copy()
    messages = [np.zeros((len(edges), BLOCK), dtype=np.int64) for edges in layers]
    converged = False

    for iteration in range(1, limit + 1):
        all_satisfied = True
        flipped = False

        for position, edges in enumerate(layers):
            check_bits = syndrome[position]
            if not edges:
                all_satisfied &= not check_bits.any()
                continue

            # read: rotate so that lane k meets check 64 r + k
            read = np.array([np.roll(posterior[column], -shift) for column, shift in edges])
            q = sat8(read - messages[position])
            magnitude = np.minimum(np.abs(q), MAG_MAX)
            decision = sign_bit(read)
            q_sign = sign_bit(q)

            min1 = np.full(BLOCK, MAG_MAX)
            min2 = np.full(BLOCK, MAG_MAX)
            min1_edge = np.zeros(BLOCK, dtype=np.int64)
            for index, value in enumerate(magnitude):
                smaller = value < min1
                min2 = np.where(smaller, min1, np.minimum(min2, value))
                min1_edge = np.where(smaller, index, min1_edge)
                min1 = np.where(smaller, value, min1)

            q_parity = q_sign.sum(axis=0) % 2
            decision_parity = decision.sum(axis=0) % 2
            all_satisfied &= bool(np.array_equal(decision_parity, check_bits))

            # update
            own = np.arange(len(edges))[:, None] == min1_edge[None, :]
            chosen = np.where(own, min2, min1)
            chosen = chosen - (chosen >> 2)
            negative = q_parity ^ check_bits ^ q_sign
            new_message = np.where(negative == 1, -chosen, chosen)
            new_posterior = sat8(q + new_message)
            flips = sign_bit(new_posterior) != decision
            flipped |= bool(flips.any())

            if trace is not None:
                trace(iteration, position, read=read, old_message=messages[position],
                      q=q, new_message=new_message, new_posterior=new_posterior,
                      check_bits=check_bits, flips=flips)

            # write back in the column's own lane order
            for index, (column, shift) in enumerate(edges):
                posterior[column] = np.roll(new_posterior[index], shift)
            messages[position] = new_message

        if all_satisfied and not flipped:
            converged = True
            break

    decisions = [bits_to_word(sign_bit(row)) for row in posterior]
    return Result(decisions, converged, iteration)


def syndrome_array(syndrome):
    rows = np.zeros((LAYERS, BLOCK), dtype=np.int64)
    for row, value in enumerate(syndrome):
        rows[row] = word_to_bits(value) if np.isscalar(value) else np.asarray(value)
    return rows


def decode(blocks, priors, order, limit, syndrome, trace=None):
    """Decode one window.

    blocks lists (row, column, shift), priors is a columns x 64 array of 5-bit
    values, order gives the syndrome row of each of the 24 positions (above 23
    for an all-zero row), and syndrome gives 24 rows as 64-bit words or bits.
    """
    seen = set()
    for row, column, shift in blocks:
        if (row, column) in seen:
            raise ValueError(f"two blocks at row {row}, column {column}")
        if not 0 <= shift < BLOCK or not 0 <= row < LAYERS:
            raise ValueError(f"block {row}, {column}, {shift} out of range")
        seen.add((row, column))
    if len(order) != LAYERS or not 1 <= limit <= 255:
        raise ValueError("layer order needs 24 entries and the limit 1 to 255")

    rows = syndrome_array(syndrome)
    layers = [[(column, shift) for row, column, shift in sorted(blocks, key=lambda block: block[1])
               if row == order[position]] for position in range(LAYERS)]
    position_bits = np.array([rows[row] if row < LAYERS else np.zeros(BLOCK, dtype=np.int64)
                              for row in order])
    return decode_positions(layers, priors, position_bits, limit, trace)


# Load image as the decoder sees it

@dataclass
class LoadedDesign:
    columns: int
    iteration_limit: int
    order: list
    column_map: list
    layers: list
    priors: np.ndarray
    enabled: bool


def sign_extend(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


def apply_load(writes):
    """Replay the AXI writes of a load image and return what a window decodes with."""
    registers = {"control": 0, "limit": 0x14, "columns": 0x180}
    order = list(range(LAYERS))
    column_map = {}
    assembly = [[0] * 10 for _ in range(SLICES)]
    prior_rows = [dict() for _ in range(SLICES)]
    schedule = [dict() for _ in range(SLICES)]
    edge_count = [0] * SLICES

    for address, data in writes:
        address &= 0x1FFFC
        if address == 0x0:
            registers["control"] = data & 1
        elif address == 0x4:
            registers["limit"] = max(data & 0xFF, 1)
        elif address == 0x8:
            registers["columns"] = min(max(data & 0x1FF, 1), MAX_COLUMNS)
        elif 0x80 <= address < 0x80 + 4 * LAYERS:
            order[(address - 0x80) // 4] = data & 0x1F
        elif 0x1000 <= address < 0x1000 + 4 * MAX_COLUMNS:
            column_map[(address - 0x1000) // 4] = data & 0x7
        elif 0x10000 <= address < 0x10000 + 0x2000 * SLICES:
            slice_index, offset = divmod(address - 0x10000, 0x2000)
            word_address = offset // 4
            if word_address < 1024:
                column, word = divmod(word_address, 16)
                if word > 9:
                    raise ValueError(f"prior word {word} of slice {slice_index}")
                assembly[slice_index][word] = data
                if word == 9:
                    prior_rows[slice_index][column] = list(assembly[slice_index])
            elif word_address < 1280:
                schedule[slice_index][word_address - 1024] = data
            elif word_address == 1280:
                edge_count[slice_index] = data
            else:
                raise ValueError(f"unused slice address {address:#x}")
        else:
            raise ValueError(f"unlisted address {address:#x}")

    columns = registers["columns"]
    missing = [c for c in range(columns) if c not in column_map]
    if missing:
        raise ValueError(f"column map not written for columns {missing[:8]}")
    global_of = [dict() for _ in range(SLICES)]
    priors = np.zeros((columns, BLOCK), dtype=np.int64)
    mapped = [column_map[c] for c in range(columns)]
    for column in range(columns):
        slice_index = mapped[column]
        if slice_index >= SLICES:
            continue
        local = len(global_of[slice_index])
        if local >= 64:
            raise ValueError(f"slice {slice_index} holds more than 64 columns")
        global_of[slice_index][local] = column
        if local not in prior_rows[slice_index]:
            raise ValueError(f"no prior row for column {column}")
        row = sum(word << (32 * index) for index, word in enumerate(prior_rows[slice_index][local]))
        priors[column] = [sign_extend(row >> (5 * lane) & 0x1F, 5) for lane in range(BLOCK)]

    layers = [[] for _ in range(LAYERS)]
    for slice_index in range(SLICES):
        count = edge_count[slice_index]
        if count > 256:
            raise ValueError(f"edge count {count} of slice {slice_index}")
        last_position = -1
        for entry in range(count):
            if entry not in schedule[slice_index]:
                raise ValueError(f"schedule entry {entry} of slice {slice_index} not written")
            value = schedule[slice_index][entry]
            local, shift, position = value & 0x3F, value >> 6 & 0x3F, value >> 12 & 0x1F
            if position < last_position or position >= LAYERS:
                raise ValueError(f"schedule of slice {slice_index} out of position order")
            if local not in global_of[slice_index]:
                raise ValueError(f"slice {slice_index} entry {entry} names an unused column")
            last_position = position
            layers[position].append((global_of[slice_index][local], shift))

    return LoadedDesign(columns, registers["limit"], order, mapped, layers, priors,
                        bool(registers["control"]))


def decode_loaded(design, frame, limit):
    rows = np.zeros((LAYERS, BLOCK), dtype=np.int64)
    for row, value in enumerate(frame[:LAYERS]):
        rows[row] = word_to_bits(value)
    position_bits = np.array([rows[row] if row < LAYERS else np.zeros(BLOCK, dtype=np.int64)
                              for row in design.order])
    result = decode_positions(design.layers, design.priors, position_bits, limit)
    beats = [0 if design.column_map[c] >= SLICES else result.decisions[c]
             for c in range(design.columns)]
    return beats, result.converged, result.iterations


def check_case(folder):
    """Decode every window of a case folder and return a list of mismatch messages."""
    folder = Path(folder)
    design = apply_load(case_files.read_load(folder / "load.hex"))
    limits = case_files.read_windows(folder / "windows.hex")
    frames = case_files.read_syndromes(folder / "synd.hex")
    expected = case_files.read_expect(folder / "expect.hex")
    problems = []
    if not design.enabled:
        problems.append("load image leaves decoding disabled")
    if limits and limits[0] != design.iteration_limit:
        problems.append(f"first window limit {limits[0]}, loaded limit {design.iteration_limit}")
    if not len(limits) == len(frames) == len(expected):
        problems.append(f"{len(limits)} windows, {len(frames)} syndrome frames, "
                        f"{len(expected)} correction frames")
    for window, (limit, frame, wanted) in enumerate(zip(limits, frames, expected)):
        got = decode_loaded(design, frame, max(limit, 1))
        if got != wanted:
            problems.append(f"window {window}: model converged={got[1]} iterations={got[2]}, "
                            f"expect converged={wanted[1]} iterations={wanted[2]}, "
                            f"{sum(a != b for a, b in zip(got[0], wanted[0]))} beats differ")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Decode test case folders and compare with expect.hex.")
    parser.add_argument("folders", nargs="+", type=Path)
    args = parser.parse_args(argv)
    failed = 0
    for folder in args.folders:
        problems = check_case(folder) if folder.is_dir() else ["not a case folder"]
        for problem in problems:
            print(f"{folder}: {problem}")
        print(f"{folder}: {'FAIL' if problems else 'ok'}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
