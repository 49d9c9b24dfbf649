#!/usr/bin/env python3
"""Floorplan plan of a level"""

import argparse
import os
import pathlib
import re
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

ROW = 0.27
SITE = 0.054

# partition target and the scan flops that replace plain ones after floorplan
PARTITION_UTILIZATION = 0.52
SCAN_GROWTH = {"DFFHQNx1": 0.3645 - 0.2916, "DFFHQNx2": 0.37908 - 0.30618, "DFFHQNx3": 0.39366 - 0.32076}

# ring blocks of 2 x 2 macros set the pitch of the partitions
RING_CHANNEL = 14.0
RING_BLOCK_GAP = 3.5
PARTITION_CHANNEL = 6.0
PARTITION_MARGIN = (1.08, 1.08)

# top bands
TOP_MARGIN = 2.16
SOUTH_BAND_Y = 6.0
WEST_GAP = 4.0
BAND_GAP = 8.0
RING_ROW_GAP = 2.0
BAY_WIDTH = 56.0
BAY_HEIGHT = 100.0
TOP_UTILIZATION = 0.55
ASPECT = 1.8

MACROS = ["fakeram7_256x256", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64",
          "fakeregfile_32x46"]


def snap(value, grid, up=True):
    steps = value / grid
    steps = int(steps) + (1 if up and steps != int(steps) else 0)
    return round(steps * grid, 4)


def lef_size(path, name):
    text = pathlib.Path(path).read_text()
    match = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"plan: no SIZE for {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def liberty_area(path):
    match = re.search(r"area\s*:\s*([\d.]+)", pathlib.Path(path).read_text())
    return float(match.group(1)) if match else 0.0


def synth_figures(project, level, blocks=None):
    base = project / "build" / level
    stat = base / f"reports/asap7/{level}/base/synth_stat.txt"
    netlist = base / f"results/asap7/{level}/base/1_2_yosys.v"
    if not stat.is_file() or not netlist.is_file():
        sys.exit(f"plan: synthesis of {level} not found under {base}")
    match = re.search(r"Chip area for top module '\\\S+': ([\d.]+)", stat.read_text())
    if not match:
        sys.exit(f"plan: no chip area in {stat}")
    area = float(match.group(1))
    text = netlist.read_text()

    # leave out the macros and hardened blocks, whose places are planned
    for name, liberty in (blocks or {}).items():
        count = len(re.findall(r"^\s*" + name + r"\s", text, re.M))
        area -= count * liberty_area(liberty)
    growth = 0.0
    flops = 0
    for cell, delta in SCAN_GROWTH.items():
        count = len(re.findall(r"^\s*" + cell + r"_ASAP7_75t_\w+\s", text, re.M))
        flops += count
        growth += count * delta
    return area, flops, growth


def partition_width():
    ram_width, _ = lef_size(PLATFORM / "lef/fakeram7_256x256.lef", "fakeram7_256x256")
    pitch = 2 * ram_width + RING_CHANNEL + RING_BLOCK_GAP
    return snap(pitch - PARTITION_CHANNEL, SITE, up=False), pitch


def plan_partition(project):
    area, flops, growth = synth_figures(project, "ofe_antenna")
    width, pitch = partition_width()
    margin_x, margin_y = PARTITION_MARGIN
    core_width = width - 2 * margin_x
    core_area = (area + growth) / PARTITION_UTILIZATION
    core_height = snap(core_area / core_width, ROW)
    height = round(core_height + 2 * margin_y, 4)
    print(f"plan ofe_antenna: cells {area:.1f} um2, {flops} flops (+{growth:.1f} um2 as scan flops)")
    print(f"plan ofe_antenna: die {width} x {height} um, core {core_width:.3f} x {core_height} um "
          f"at {100 * (area + growth) / (core_width * core_height):.1f}% (pitch {pitch} um)")
    return {
        "die": (0, 0, width, height),
        "core": (margin_x, margin_y, width - margin_x, height - margin_y),
    }


def plan_top(project):
    partition_views = project / "build/ofe_antenna/results/asap7/ofe_antenna/base"
    blocks = {name: PLATFORM / f"lib/NLDM/{name}.lib" for name in MACROS}
    blocks["ofe_antenna"] = partition_views / "ofe_antenna_typ.lib"
    area, flops, growth = synth_figures(project, "ofe_top", blocks)
    partition_lef = partition_views / "ofe_antenna.lef"
    part_w, part_h = lef_size(partition_lef, "ofe_antenna")
    sizes = {name: lef_size(PLATFORM / f"lef/{name}.lef", name) for name in MACROS}
    counts = {"fakeram7_256x256": 32, "fakeram_256x64": 8, "fakeram7_128x64": 1,
              "fakeregfile_64x64": 2, "fakeregfile_32x46": 1}
    macro_area = sum(counts[name] * sizes[name][0] * sizes[name][1] for name in MACROS)

    _, pitch = partition_width()
    ram_w, ram_h = sizes["fakeram7_256x256"]
    fft_h = sizes["fakeram_256x64"][1]

    # west to east: margin, partitions, output bay
    south_x = TOP_MARGIN + WEST_GAP
    partitions_end = south_x + 8 * pitch - (pitch - part_w)
    bay_x = snap(partitions_end + WEST_GAP, SITE)
    width = snap(bay_x + BAY_WIDTH + TOP_MARGIN, 1.0)

    # south to north: partitions, rings, north band
    ring_y = snap(SOUTH_BAND_Y + part_h + BAND_GAP, ROW)
    ring_top = ring_y + 2 * ram_h + RING_ROW_GAP
    north_y = snap(ring_top + BAND_GAP, ROW)

    # the north band holds the logic that does not fit beside the rings
    cell_area = area + growth
    core_width = width - 2 * TOP_MARGIN
    blocked = 8 * part_w * part_h + macro_area
    needed = (cell_area / TOP_UTILIZATION + blocked) / core_width + 2 * TOP_MARGIN
    height = max(north_y + fft_h + 20.0, needed, width / ASPECT)
    height = snap(height, 1.0)

    core = (TOP_MARGIN, TOP_MARGIN, width - TOP_MARGIN, height - TOP_MARGIN)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - blocked
    print(f"plan ofe_top: cells {area:.1f} um2, {flops} flops (+{growth:.1f} um2 as scan flops)")
    print(f"plan ofe_top: partition {part_w} x {part_h} um at pitch {pitch} um, macros {macro_area:.0f} um2")
    print(f"plan ofe_top: die {width} x {height} um ({width / height:.2f}:1), "
          f"free core {free:.0f} um2, top cells at {100 * cell_area / free:.1f}%")
    return {
        "die": (0, 0, width, height),
        "core": core,
        "pitch": pitch,
        "south_x": south_x,
        "south_y": SOUTH_BAND_Y,
        "ring_y": ring_y,
        "ring_channel": RING_CHANNEL,
        "ring_row_gap": RING_ROW_GAP,
        "north_y": north_y,
        "bay": (bay_x, 0, width, BAY_HEIGHT),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["ofe_antenna", "ofe_top"])
    parser.add_argument("--project", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    project = pathlib.Path(args.project).resolve()
    plan = plan_partition(project) if args.level == "ofe_antenna" else plan_top(project)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "plan.tcl", "w") as tcl:
        for key, value in plan.items():
            text = " ".join(f"{v:g}" for v in value) if isinstance(value, tuple) else f"{value:g}"
            tcl.write(f"set ::plan({key}) {{{text}}}\n")
    die = " ".join(f"{v:g}" for v in plan["die"])
    core = " ".join(f"{v:g}" for v in plan["core"])
    (out / "plan.mk").write_text(f"DIE_AREA='{die}' CORE_AREA='{core}'\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
