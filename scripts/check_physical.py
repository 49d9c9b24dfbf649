#!/usr/bin/env python3
"""Physical targets of a placed or routed database"""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import area, load  # noqa: E402

# Cells left out of the SLVT share, by LEF class. Taps are marked TAP by the
# floorplan check's dump.
NOT_COUNTED = {
    "CORE_SPACER": "fill and decap",
    "TAP": "tap",
    "CORE_WELLTAP": "tap",
    "CORE_TIEHIGH": "tie",
    "CORE_TIELOW": "tie",
}


def slvt_share(design, limit):
    counted = 0
    slvt = 0
    left_out = {}
    for name, master, kind, orient, status, box in design["insts"]:
        if kind == "BLOCK":
            continue
        if kind in NOT_COUNTED:
            group = NOT_COUNTED[kind]
            left_out[group] = left_out.get(group, 0) + 1
            continue
        counted += 1
        if "_SL" in master:
            slvt += 1
    if counted == 0:
        print("  SLVT share: FAIL no standard cells counted")
        return False
    share = 100.0 * slvt / counted
    passed = share <= limit
    excluded = ", ".join(f"{count} {group}" for group, count in sorted(left_out.items())) or "none"
    print(f"  SLVT share: {slvt} of {counted} cells, {share:.1f}% (limit {limit:.0f}%), "
          f"not counted: {excluded} {'PASS' if passed else 'FAIL'}")
    return passed


def utilization(design, limit):
    core = design["core"]
    cells = [inst for inst in design["insts"] if inst[2] not in ("BLOCK", "CORE_SPACER")]
    macros = [inst for inst in design["insts"] if inst[2] == "BLOCK"]
    if not cells or area(core) <= 0.0:
        print("  utilization: FAIL no cells or no core area")
        return False
    cell_area = sum(area(inst[5]) for inst in cells)
    figure = 100.0 * cell_area / area(core)
    passed = figure <= limit and not macros
    note = f", {len(macros)} macros in the core" if macros else ""
    print(f"  utilization: {cell_area:.1f} um2 of cells (fill and decap left out) in {area(core):.1f} um2 "
          f"of core, {figure:.1f}% (limit {limit:.0f}%){note} {'PASS' if passed else 'FAIL'}")
    return passed


def channels(design, pattern, limit):
    parts = [inst for inst in design["insts"] if inst[2] == "BLOCK" and fnmatch.fnmatchcase(inst[0], pattern)]
    if len(parts) < 2:
        print(f"  channels: FAIL {len(parts)} instances match {pattern}")
        return False

    # Pair each partition with its nearest neighbour to the right and above
    # whose span overlaps its own; the gap between them is the channel.
    gaps = []
    for part in parts:
        x0, y0, x1, y1 = part[5]
        right = [(other[5][0] - x1, other) for other in parts
                 if other is not part and other[5][0] >= x0 + 0.01 and other[5][1] < y1 and y0 < other[5][3]]
        above = [(other[5][1] - y1, other) for other in parts
                 if other is not part and other[5][1] >= y0 + 0.01 and other[5][0] < x1 and x0 < other[5][2]]
        for side in (right, above):
            if side:
                gap, other = min(side, key=lambda pair: pair[0])
                gaps.append((gap, part[0], other[0]))
    if not gaps:
        print(f"  channels: FAIL no two of the {len(parts)} partitions face each other")
        return False
    passed = True
    for gap, left, right in sorted(gaps, key=lambda item: item[1:]):
        fits = 0.0 <= gap <= limit
        passed = passed and fits
        print(f"    {left} to {right}: {gap:.2f} um {'PASS' if fits else 'FAIL'}")
    widest = max(gap for gap, left, right in gaps)
    narrowest = min(gap for gap, left, right in gaps)
    print(f"  channels: {len(gaps)} between {len(parts)} partitions, {narrowest:.2f} to {widest:.2f} um "
          f"(limit {limit:.1f} um) {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["ofe_antenna", "ofe_top"])
    parser.add_argument("odb")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of standard cells")
    parser.add_argument("--max-utilization", type=float, default=58.0, help="percent of the partition's core")
    parser.add_argument("--max-channel", type=float, default=10.0, help="um between partitions")
    parser.add_argument("--partitions", default="u_antenna*", help="instance names of the partitions at the top")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        sys.exit(f"check_physical: no database {args.odb}")
    print(f"check_physical: {args.level} in {args.odb}")
    design = load(args.odb)
    results = [slvt_share(design, args.max_slvt)]
    if args.level == "ofe_antenna":
        results.append(utilization(design, args.max_utilization))
    else:
        results.append(channels(design, args.partitions, args.max_channel))
    passed = all(results)
    print(f"check_physical: {args.level} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
