#!/usr/bin/env python3
"""M6 use over the slice's macro columns, from global route guides."""

import argparse
import re
import sys
from collections import defaultdict

BAND_UM = 10.0


def read_def(path):
    """Return DEF units, M6 tracks (start, count, step), M6 stripes and memory boxes."""
    units = None
    tracks = None
    stripes = []
    memories = []
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[:2] == ["TRACKS", "Y"] and words[-2] == "M6":
                tracks = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and len(words) > 2 and words[2].startswith("fake"):
                at = words.index("(")
                memories.append((words[1], words[2], int(words[at + 1]), int(words[at + 2])))
            elif section == "SPECIALNETS" and "M6" in words and "STRIPE" in words:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                width = int(words[words.index("M6") + 1])
                (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points[:2]]
                if y1 == y2:
                    stripes.append((min(x1, x2), max(x1, x2), y1 - width // 2, y1 + width // 2))
    if units is None or tracks is None:
        sys.exit("column_usage: no units or M6 tracks in the DEF")
    return units, tracks, stripes, memories


def read_sizes(lefs, units):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef_file:
            for line in lef_file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def read_guides(path):
    """Yield (net, x1, y1, x2, y2) for every M6 guide box."""
    net = None
    with open(path) as guide_file:
        for line in guide_file:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4] == "M6":
                yield (net, *map(int, words[:4]))


def columns_of(memories, sizes):
    """Group the memories into columns by their x origin and master."""
    columns = defaultdict(list)
    for name, master, x, y in memories:
        width, height = sizes[master]
        columns[x, master].append((name, x, y, x + width, y + height))
    result = []
    for (x, master), boxes in sorted(columns.items()):
        right = max(box[3] for box in boxes)
        low = min(box[2] for box in boxes)
        high = max(box[4] for box in boxes)
        label = boxes[0][0].split(".")[0]
        if len(boxes) > 1:
            label = re.sub(r"_\d+$", "", label)
        result.append((label, x, right, low, high))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("guides")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=60.0)
    parser.add_argument("--bands", action="store_true", help="print every band")
    args = parser.parse_args()

    units, (track_start, track_count, track_step), stripes, memories = read_def(args.def_file)
    sizes = read_sizes(args.lef, units)
    columns = columns_of(memories, sizes)
    band = round(BAND_UM * units)

    # M6 wires over the middle of each column, by band of height
    wires = defaultdict(set)
    for net, x1, y1, x2, y2 in read_guides(args.guides):
        for index, (label, left, right, low, high) in enumerate(columns):
            middle = (left + right) // 2
            center = (y1 + y2) // 2
            if x1 <= middle <= x2 and low <= center < high:
                # a box of a horizontal layer is one wire, one gcell tall
                wires[index, center // band].add((net, y1))

    # use against the free tracks, those clear of a supply stripe
    print(f"{'column':<12} {'x (um)':>14} {'wires':>6} {'free':>5} {'use':>5}   "
          f"{'worst band (um)':>15} {'use':>5}")
    worst = 0.0
    for index, (label, left, right, low, high) in enumerate(columns):
        middle = (left + right) // 2
        blocked = set()
        for x1, x2, y1, y2 in stripes:
            if x1 <= middle <= x2:
                for track in range(track_count):
                    y = track_start + track * track_step
                    if y1 - track_step // 2 < y < y2 + track_step // 2:
                        blocked.add(track)
        peak = (0.0, low, low)
        total_wires = 0
        total_free = 0
        for band_index in range(low // band, high // band + 1):
            top = min((band_index + 1) * band, high)
            bottom = max(band_index * band, low)
            free = sum(1 for track in range(track_count)
                       if bottom <= track_start + track * track_step < top and track not in blocked)
            if free == 0:
                continue
            used = len(wires[index, band_index])
            total_wires += used
            total_free += free
            use = 100.0 * used / free
            if args.bands:
                print(f"{label:<12} {'':>14} {used:6d} {free:5d} {use:4.0f}%   "
                      f"{bottom / units:7.0f} to {top / units:<4.0f}")
            if use > peak[0]:
                peak = (use, bottom, top)
        mean = 100.0 * total_wires / max(total_free, 1)
        worst = max(worst, peak[0])
        print(f"{label:<12} {left / units:5.1f} to {right / units:5.1f} {total_wires:6d} "
              f"{total_free:5d} {mean:4.0f}%   {peak[1] / units:7.0f} to {peak[2] / units:<4.0f} "
              f"{peak[0]:4.0f}%")
    print(f"column_usage: worst band {worst:.0f}% of free M6 tracks, limit {args.limit:.0f}%")


if __name__ == "__main__":
    main()
