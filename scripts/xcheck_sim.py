#!/usr/bin/env python3
"""Four-state reset simulation of ofe_top in Icarus."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

CELL_MODELS = """\
// Behavioural models of the kit cells that the wrappers instantiate

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module INVx2_ASAP7_75t_L (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""

# Icarus 13 loses the genvar m in the read_data connection once it has met
# m in the conditional write_data expression before it. Swapping the two
# named connections in a work copy avoids the bug without changing the design.
RING_BEFORE = (
    "      .write_data ({write_sample, m < 2 ? pack_low : pack_high}),\n"
    "      .read_data  (bank_data[m])\n"
)
RING_AFTER = (
    "      .read_data  (bank_data[m]),\n"
    "      .write_data ({write_sample, m < 2 ? pack_low : pack_high})\n"
)


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


def run(command, log):
    print("+", " ".join(str(part) for part in command))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=1200)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out")
        handle.write(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="/var/cache/garrya-ofe/h2/xcheck")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg, e.g. skip_reset")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # Collect the design files
    design = json.loads((PROJECT / "designs/ofe_top.json").read_text())
    sources = []
    for name in design["files"]:
        path = PROJECT / name
        if not path.is_file():
            fail(f"missing {name}")
        if path.name == "ofe_ring.sv":
            text = path.read_text()
            if text.count(RING_BEFORE) != 1:
                fail("ofe_ring.sv no longer holds the bank connection that the Icarus work copy swaps")
            path = work / "ofe_ring.sv"
            path.write_text(text.replace(RING_BEFORE, RING_AFTER))
            print(f"work copy of {name} with the bank ports swapped: {path}")
        sources.append(path)
    macros = sorted((PROJECT / "macros").glob("*.v"))
    if not macros:
        fail("no macro models under macros/")
    cells = work / "cells.v"
    cells.write_text(CELL_MODELS)
    bench = PROJECT / "tests/unit/ofe_xcheck_tb.sv"
    if not bench.is_file():
        fail("missing tests/unit/ofe_xcheck_tb.sv")

    # Compile
    image = work / "ofe_xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", image, "-s", "ofe_xcheck_tb",
               *sources, *macros, cells, bench]
    result = run(command, work / "compile.log")
    # Icarus only widens the sensitivity of always_comb for these, so they are counted, not shown
    widened = "constant selects in always_* processes are not fully supported"
    lines = result.stdout.splitlines()
    others = [line for line in lines if widened not in line]
    print(f"compile: exit {result.returncode}, {len(lines) - len(others)} widened sensitivity notes")
    for line in others[:20]:
        print("  " + line)
    if result.returncode != 0 or not image.is_file():
        fail(f"Icarus could not compile the design, see {work / 'compile.log'}")

    # Simulate
    plusargs = [f"+cycles={options.cycles}", f"+seed={options.seed}"]
    plusargs += ["+" + arg.lstrip("+") for arg in options.plusarg]
    result = run(["vvp", "-n", image, *plusargs], work / "sim.log")
    print(result.stdout, end="")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("XCHECK ")]
    if result.returncode != 0 or len(verdicts) != 1:
        fail(f"the simulation ended without a verdict (exit {result.returncode})")
    sys.exit(0 if verdicts[0].startswith("XCHECK PASS") else 1)


if __name__ == "__main__":
    main()
