#!/usr/bin/env python3
"""Floorplan check of a placed database"""

import argparse
import fnmatch
import os
import subprocess
import sys
import tempfile

# Rules of each level. Utilization is of the standard cells over the core
# left free by macros, after placement has added its buffers and taps. The
# partition's window ends at its 58% target, and the tree and hold buffers
# add about 5 points after placement.
RULES = {
    "ofe_antenna": {
        "utilization": (48.0, 58.0),
        "max_layer": "M5",
        "supply_layer": "M5",
        "south": ["lane_*"],
        "north": ["core_clk", "core_rst_n", "align_*", "sym_*", "ring_*", "status_*", "scan_*"],
    },
    "ofe_top": {
        "utilization": (5.0, 70.0),
        "max_layer": "M7",
        "supply_layer": "M7",
        "south": ["lane*", "out_*", "core_clk", "scan_clk"],
        "north": ["cfg_*", "core_rst_n", "scan_mode", "scan_en", "scan_in", "scan_out"],
        "max_channel": 10.0,
        "partitions": 8,
    },
}
# Outlines frozen at RTL freeze, width and height in um
OUTLINES = {
    "ofe_antenna": (77.976, 78.03),
    "ofe_top": (735.0, 409.0),
}
HALO = 2.0
ORIENTATIONS = {"R0", "MX", "MY", "R180"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(CHECK_OUT) w]
proc um { value } { return [expr { $value / $::dbu }] }
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
puts $out "max_layer [$block getMaxRoutingLayer]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind [$master getType]
  if { [string match TAPCELL* [$master getName]] } { set kind TAP }
  puts $out "inst [$inst getName] [$master getName] $kind [$inst getOrient] [$inst getPlacementStatus] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } { continue }
  set top ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
        puts $out "strap [$net getName] [$layer getName]"
      }
    }
  }
}
close $out
"""


def load(odb):
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "dump.tcl")
        out = os.path.join(work, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, CHECK_ODB=odb, CHECK_OUT=out)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=env, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(out):
            sys.exit(f"check_floorplan: cannot read {odb}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(out) as handle:
            lines = [line.split() for line in handle]

    design = {"insts": [], "pins": [], "straps": set()}
    for fields in lines:
        if fields[0] in ("die", "core"):
            design[fields[0]] = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "max_layer":
            level = int(fields[1]) if len(fields) > 1 and fields[1].isdigit() else 0
            design["max_layer"] = f"M{level}" if level > 0 else ""
        elif fields[0] == "inst":
            name, master, kind, orient, status = fields[1:6]
            box = tuple(float(value) for value in fields[6:10])
            design["insts"].append((name, master, kind, orient, status, box))
        elif fields[0] == "pin":
            name, kind, layer = fields[1:4]
            box = tuple(float(value) for value in fields[4:8])
            design["pins"].append((name, kind, layer, box))
        elif fields[0] == "strap":
            design["straps"].add(fields[2])
    return design


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(level, design):
    rules = RULES[level]
    failures = []
    die = design["die"]
    core = design["core"]
    macros = [inst for inst in design["insts"] if inst[2] == "BLOCK"]
    cells = [inst for inst in design["insts"] if inst[2] not in ("BLOCK",)]

    # frozen outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    frozen = OUTLINES[level]
    print(f"  outline: {width:.3f} x {height:.3f} um, frozen {frozen[0]} x {frozen[1]} um")
    if abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001:
        failures.append(f"outline {width:.3f} x {height:.3f} um is not the frozen {frozen[0]} x {frozen[1]} um")

    # placement status
    unplaced = [inst[0] for inst in design["insts"] if inst[4] in ("NONE", "UNPLACED")]
    print(f"  instances: {len(cells)} cells, {len(macros)} macros, {len(unplaced)} unplaced")
    if unplaced:
        failures.append(f"{len(unplaced)} instances unplaced, e.g. {unplaced[0]}")

    # utilization of the free core
    macro_area = sum(area(inst[5]) for inst in macros)
    cell_area = sum(area(inst[5]) for inst in cells)
    utilization = 100.0 * cell_area / (area(core) - macro_area)
    low, high = rules["utilization"]
    print(f"  utilization: {utilization:.1f}% (allowed {low:.0f} to {high:.0f}%)")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low:.0f} to {high:.0f}%")

    # keep-outs: no cell inside a macro's halo
    intruders = []
    for macro in macros:
        x0, y0, x1, y1 = macro[5]
        halo = (x0 - HALO + 0.01, y0 - HALO + 0.01, x1 + HALO - 0.01, y1 + HALO - 0.01)
        for cell in cells:
            if overlaps(cell[5], halo):
                intruders.append((cell[0], macro[0]))
    print(f"  halos: {len(intruders)} cells within {HALO} um of a macro")
    if intruders:
        failures.append(f"{len(intruders)} cells inside macro halos, e.g. {intruders[0][0]} at {intruders[0][1]}")

    # macros inside the core, apart from each other
    for index, macro in enumerate(macros):
        box = macro[5]
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            failures.append(f"macro {macro[0]} leaves the core")
        for other in macros[index + 1:]:
            if overlaps(box, other[5]):
                failures.append(f"macros {macro[0]} and {other[0]} overlap")

    # orientation, and SRAM pin edges that face another SRAM's pins
    bad = [macro for macro in macros if macro[3] not in ORIENTATIONS]
    print(f"  orientation: {len(bad)} macros outside {sorted(ORIENTATIONS)}")
    for macro in bad:
        failures.append(f"macro {macro[0]} has orientation {macro[3]}")
    rings = [macro for macro in macros if macro[1] == "fakeram7_256x256"]
    lonely = []
    for ram in rings:
        facing_west = ram[3] in ("R0", "MX")
        edge = ram[5][0] if facing_west else ram[5][2]
        partner = False
        for other in rings:
            other_west = other[3] in ("R0", "MX")
            other_edge = other[5][0] if other_west else other[5][2]
            if other is ram or other_west == facing_west:
                continue
            gap = (edge - other_edge) if facing_west else (other_edge - edge)
            if 0.0 < gap <= 30.0 and abs(other[5][1] - ram[5][1]) < 1.0:
                partner = True
        if not partner:
            lonely.append(ram[0])
    if rings:
        print(f"  ring channels: {len(rings) - len(lonely)} of {len(rings)} ring macros face a partner")
    for name in lonely:
        failures.append(f"ring macro {name} has no partner across a channel")

    # pin sides and layers
    wrong_side = []
    max_index = LAYERS.index(rules["max_layer"])
    for name, kind, layer, box in design["pins"]:
        if kind in ("POWER", "GROUND"):
            if layer != rules["supply_layer"]:
                failures.append(f"supply pin {name} on {layer}, not {rules['supply_layer']}")
            continue
        if LAYERS.index(layer) > max_index:
            failures.append(f"pin {name} on {layer}, above {rules['max_layer']}")
        base = name.split("[")[0]
        side = None
        for edge in ("south", "north"):
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in rules[edge]):
                side = edge
        if side == "south" and box[1] > die[1] + 0.01:
            wrong_side.append(name)
        if side == "north" and box[3] < die[3] - 0.01:
            wrong_side.append(name)
        if side is None:
            failures.append(f"pin {name} has no side in the rules")
    print(f"  pins: {len(design['pins'])} shapes, {len(wrong_side)} on the wrong edge")
    if wrong_side:
        failures.append(f"{len(wrong_side)} pins on the wrong edge, e.g. {wrong_side[0]}")

    # routing layers of signals and supplies
    if design.get("max_layer") and design["max_layer"] != rules["max_layer"]:
        failures.append(f"routing stops at {design['max_layer']}, not {rules['max_layer']}")
    above = sorted(layer for layer in design["straps"] if LAYERS.index(layer) > max_index)
    print(f"  layers: signals to {design.get('max_layer') or '?'}, supply straps on {sorted(design['straps'])}")
    if above:
        failures.append(f"supply straps above {rules['max_layer']}: {above}")

    # partitions along the south edge with narrow channels
    if "partitions" in rules:
        parts = sorted((macro for macro in macros if macro[1] == "ofe_antenna"), key=lambda m: m[5][0])
        if len(parts) != rules["partitions"]:
            failures.append(f"{len(parts)} partitions, not {rules['partitions']}")
        gaps = [right[5][0] - left[5][2] for left, right in zip(parts, parts[1:])]
        if gaps:
            print(f"  channels: {min(gaps):.2f} to {max(gaps):.2f} um between partitions")
        for left, right, gap in zip(parts, parts[1:], gaps):
            if not 0.0 <= gap <= rules["max_channel"]:
                failures.append(f"channel {gap:.2f} um between {left[0]} and {right[0]}")
        for part in parts:
            if part[5][1] > core[1] + 10.0:
                failures.append(f"partition {part[0]} is not in the south band")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(RULES))
    parser.add_argument("odb")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} in {args.odb}")
    failures = check(args.level, load(args.odb))
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"check_floorplan: {args.level} {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
