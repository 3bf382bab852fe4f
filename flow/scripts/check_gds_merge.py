#!/usr/bin/env python3
"""Check that a block's GDS is merged whole into the GDS of the level above."""

import argparse
import sys

import klayout.db as db


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block_gds")
    parser.add_argument("top_gds")
    parser.add_argument("--cell", required=True, help="the block's cell name")
    parser.add_argument("--instances", type=int, required=True,
                        help="placements of the block in the top cell")
    args = parser.parse_args()

    block = db.Layout()
    block.read(args.block_gds)
    top = db.Layout()
    top.read(args.top_gds)
    problems = []

    block_cell = block.cell(args.cell)
    if block_cell is None:
        sys.exit(f"merge check: {args.block_gds} has no cell {args.cell}")
    merged = top.cell(args.cell)
    if merged is None:
        sys.exit(f"merge check: {args.top_gds} has no cell {args.cell}")

    # The block's own shapes, layer by layer
    expected = own_shapes(block, block_cell)
    found = own_shapes(top, merged)
    for layer in sorted(set(expected) | set(found)):
        if expected.get(layer, 0) != found.get(layer, 0):
            problems.append(f"layer {layer[0]}/{layer[1]}: {expected.get(layer, 0)} shapes in the block, "
                            f"{found.get(layer, 0)} in the top's copy")

    # Every cell below the block, and none of them left empty in the top
    below = {block.cell(index).name for index in block_cell.called_cells()}
    merged_below = {top.cell(index).name for index in merged.called_cells()}
    for name in sorted(below - merged_below):
        problems.append(f"cell {name} is missing below the top's {args.cell}")
    for name in sorted(below & merged_below):
        if not block.cell(name).is_empty() and top.cell(name).is_empty():
            problems.append(f"cell {name} is empty in the top")

    # Placements in the top cell
    top_cells = top.top_cells()
    placed = sum(1 for inst in top_cells[0].each_inst() if inst.cell.name == args.cell) if len(top_cells) == 1 else 0
    if len(top_cells) != 1:
        problems.append(f"the top GDS has {len(top_cells)} top cells")
    elif placed != args.instances:
        problems.append(f"{top_cells[0].name} places {args.cell} {placed} times, not {args.instances}")

    for problem in problems[:20]:
        print(f"merge check: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"merge check: {verdict}: {args.cell} ({sum(expected.values())} shapes of its own, "
          f"{len(below)} cells below) in {args.top_gds}, placed {placed} times")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
