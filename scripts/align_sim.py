#!/usr/bin/env python3
"""Frame alignment tests of ofe_top in Verilator."""

import argparse
import concurrent.futures
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tests/unit/ofe_align_tb.sv"
DEPTH_PATTERN = "DESKEW_DEPTH = 48"
THREADS = 4
BUILD_TIMEOUT = 900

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

# Test name, plusargs and the depths it runs at. The bring-up case needs a
# lead of at least 9 lane cycles, which the tolerance at depth 16 cannot hold.
# The short prefix cases commit a symbol-0 prefix below the limit of their
# depth, with a lead of lane 0 that kept antenna 0 out at depth 48 while such
# a commit was still accepted. The seeds of the late lane cases each bring a
# left-out lane to hold in the 4 cycles from the first frame start, at a
# different offset. In the late rejoin cases lane 0 leads lanes 1 to 6 by
# the tolerance less half a lane cycle (wide) or by 2 lane cycles (narrow),
# and lane 7 comes back after a reset with its markers the given tenths of a
# lane cycle after the tolerance from lane 0. In the pair cases lane 6 comes
# back first and lane 7 a frame later.
TESTS = [
    ("rejoin_lead7", ["+test=rejoin", "+lead=7"], (16, 48)),
    ("return", ["+test=return"], (16, 48)),
    ("rejoin_lead20", ["+test=rejoin", "+lead=20"], (48,)),
    ("rejoin_lead40", ["+test=rejoin", "+lead=40"], (48,)),
    ("bringup_lead9", ["+test=bringup", "+lead=9"], (48,)),
    ("bringup_lead24", ["+test=bringup", "+lead=24"], (48,)),
    ("bringup_lead40", ["+test=bringup", "+lead=40"], (48,)),
    ("short_prefix12_lead10", ["+test=short_prefix", "+prefix=12", "+lead=10"], (48,)),
    ("short_prefix8_lead7", ["+test=short_prefix", "+prefix=8", "+lead=7"], (16,)),
    *[(f"late_lanes_seed{seed}", ["+test=late_lanes", f"+seed={seed}"], (16, 48)) for seed in (1, 2, 3, 4)],
    *[(f"lone_lead_seed{seed}", ["+test=lone_lead", f"+seed={seed}"], (16, 48)) for seed in (0, 5, 11)],
    *[(f"late_rejoin_{spread}_{name}", ["+test=late_rejoin", f"+spread={spread}", *plusargs], (16, 48))
      for spread in ("wide", "narrow")
      for name, plusargs in (("within", ["+back=-5"]), ("beyond", ["+back=15"]),
                             ("pair", ["+back6=10", "+back=35"]), ("pair_close", ["+back6=30", "+back=35"]))],
]

# Listed misses: runs that fail on the current RTL, with the checks that
# fail. Such a run counts as a miss only when exactly these checks fail and
# the run ends normally. Any other failure, or a pass, fails the script, so
# the list must follow the design.
LISTED_MISSES = {}


def log(message):
    sys.stdout.write(message + "\n")
    sys.stdout.flush()


def fail(message):
    log(f"ALIGN_SIM FAIL: {message}")
    sys.exit(1)


def design_files(rtl):
    # Take the file list of the tree that holds the RTL, so an older tree
    # builds from its own list.
    design = rtl.parent / "designs/ofe_top.json"
    if not design.is_file():
        design = PROJECT / "designs/ofe_top.json"
    names = json.loads(design.read_text())["files"]
    macros = rtl.parent / "macros"
    if not macros.is_dir():
        macros = PROJECT / "macros"
    return names, sorted(macros.glob("*.v"))


def prepare(rtl, work, depth):
    # Copy the RTL and set the depth
    source = work / "rtl"
    if source.exists():
        shutil.rmtree(source)
    shutil.copytree(rtl, source)
    package = source / "ofe_pkg.sv"
    text = package.read_text()
    if text.count(DEPTH_PATTERN) != 1:
        raise RuntimeError(f"'{DEPTH_PATTERN}' not found exactly once in {rtl / 'ofe_pkg.sv'}")
    package.write_text(text.replace(DEPTH_PATTERN, f"DESKEW_DEPTH = {depth}"))

    names, macros = design_files(rtl)
    if not macros:
        raise RuntimeError("no macro models found")
    files = []
    for name in names:
        path = source / Path(name).name
        if not path.is_file():
            raise RuntimeError(f"{name} of the design list is missing from {rtl}")
        files.append(path)
    cells = work / "cells.v"
    cells.write_text(CELL_MODELS)
    return files + macros + [cells, BENCH]


def build(rtl, work, depth, threads, rebuild):
    work = work / f"depth{depth}"
    work.mkdir(parents=True, exist_ok=True)
    files = prepare(rtl, work, depth)
    binary = work / "obj/Vofe_align_tb"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "ofe_align_tb",
               "--timescale", "1ps/100fs", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2", "-Mdir", str(work / "obj"),
               *map(str, files)]

    # Skip the build when nothing it reads has changed, whatever its threads
    digest = hashlib.sha256(" ".join(command[:3] + command[5:]).encode())
    for path in files:
        digest.update(path.read_bytes())
    stamp = work / "build.stamp"
    if not rebuild and binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        log(f"depth {depth}: build up to date in {work}")
        return binary, 0.0

    log(f"depth {depth}: building in {work}")
    stamp.unlink(missing_ok=True)
    binary.unlink(missing_ok=True)
    started = time.monotonic()
    with open(work / "build.log", "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"Verilator build of depth {depth} timed out after {BUILD_TIMEOUT} s")
    seconds = time.monotonic() - started
    if result.returncode != 0 or not binary.is_file():
        tail = (work / "build.log").read_text().splitlines()[-15:]
        raise RuntimeError(f"Verilator build of depth {depth} failed (exit {result.returncode}), "
                           f"see {work / 'build.log'}:\n  " + "\n  ".join(tail))
    stamp.write_text(digest.hexdigest())
    log(f"depth {depth}: built in {seconds:.1f} s")
    return binary, seconds


def simulate(binary, depth, name, plusargs, timeout):
    work = binary.parent.parent
    sim_log = work / f"{name}.log"
    started = time.monotonic()
    try:
        result = subprocess.run([str(binary), *plusargs], cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output = result.stdout
        problem = None if result.returncode == 0 else f"simulator exit {result.returncode}"
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        problem = f"timed out after {timeout} s"
    seconds = time.monotonic() - started
    sim_log.write_text(output)

    # Judge the log: a plan, one line per planned check and one verdict
    lines = output.splitlines()
    checks = [line for line in lines if re.match(r"(PASS|FAIL) ", line)]
    verdicts = [line for line in lines if line.startswith("ALIGN ")]
    plans = [int(match.group(1)) for line in lines if (match := re.match(r"plan \S+: (\d+) checks", line))]
    if problem is None and len(plans) != 1:
        problem = "no check plan in the log"
    if problem is None and len(checks) != plans[0]:
        problem = f"{len(checks)} check lines, {plans[0]} planned"
    if problem is None and len(verdicts) != 1:
        problem = "no single verdict in the log"
    passed = problem is None and verdicts[0].startswith("ALIGN PASS") and all(c.startswith("PASS") for c in checks)
    return {"depth": depth, "name": name, "passed": passed, "problem": problem, "checks": checks,
            "seconds": seconds, "log": sim_log}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(PROJECT / "rtl"), help="RTL folder to test")
    parser.add_argument("--work", default=str(PROJECT / "build/checks/align"), help="folder for the builds")
    parser.add_argument("--depth", type=int, action="append", help="depth to run (16 and 48 unless given)")
    parser.add_argument("--only", action="append", help="run only tests whose name contains this")
    parser.add_argument("--timeout", type=float, default=180, help="seconds allowed for one simulation")
    parser.add_argument("--rebuild", action="store_true", help="build even when the sources are unchanged")
    options = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found on PATH")
    if not BENCH.is_file():
        fail(f"missing {BENCH}")
    rtl = Path(options.rtl).resolve()
    if not (rtl / "ofe_pkg.sv").is_file():
        fail(f"no ofe_pkg.sv in {rtl}")
    depths = options.depth or [16, 48]

    # Keep one build folder per RTL tree, so that trees do not evict each other
    tag = hashlib.sha256(str(rtl).encode()).hexdigest()[:8]
    work = Path(options.work).resolve() / f"{rtl.parent.name}_{tag}"
    log(f"RTL {rtl}, depths {', '.join(map(str, depths))}, builds in {work}")
    started = time.monotonic()

    # Build the depths side by side, sharing the thread budget
    threads = max(1, THREADS // len(depths))
    binaries = {}
    build_seconds = {}
    with concurrent.futures.ThreadPoolExecutor(len(depths)) as pool:
        futures = {depth: pool.submit(build, rtl, work, depth, threads, options.rebuild) for depth in depths}
        for depth, future in futures.items():
            try:
                binaries[depth], build_seconds[depth] = future.result()
            except RuntimeError as error:
                fail(str(error))

    # Run every test, at most four at a time
    jobs = [(depth, name, plusargs) for name, plusargs, allowed in TESTS for depth in depths if depth in allowed
            and (not options.only or any(word in name for word in options.only))]
    if not jobs:
        fail("no test selected")
    results = []
    with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
        futures = [pool.submit(simulate, binaries[depth], depth, name, plusargs, options.timeout)
                   for depth, name, plusargs in jobs]
        for depth, name, plusargs in jobs:
            log(f"depth {depth}: {name} queued ({' '.join(plusargs)})")
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            verdict = "PASS" if result["passed"] else "FAIL"
            failed = sum(check.startswith("FAIL") for check in result["checks"])
            log(f"depth {result['depth']}: {result['name']} {verdict}, {len(result['checks']) - failed} of "
                f"{len(result['checks'])} checks passed, {result['seconds']:.1f} s, log {result['log']}")
            if result["problem"]:
                log(f"  {result['problem']}")
            for check in result["checks"]:
                if check.startswith("FAIL"):
                    log(f"  {check}")

    # Sum up
    log("")
    log(f"{'depth':>5}  {'test':<30} {'result':<6} {'seconds':>7}")
    order = {(depth, name): index for index, (depth, name, _) in enumerate(jobs)}
    for result in sorted(results, key=lambda item: order[(item["depth"], item["name"])]):
        log(f"{result['depth']:>5}  {result['name']:<30} {'PASS' if result['passed'] else 'FAIL':<6} "
            f"{result['seconds']:>7.1f}")
    builds = ", ".join(f"depth {depth} {seconds:.1f} s" for depth, seconds in build_seconds.items())
    log(f"builds: {builds}; total {time.monotonic() - started:.1f} s")

    # Hold the listed misses to their failing checks
    misses = []
    failures = []
    for result in results:
        listed = LISTED_MISSES.get(result["name"])
        failing = sorted(check.split(":")[0][len("FAIL "):] for check in result["checks"] if check.startswith("FAIL"))
        if listed is None:
            if not result["passed"]:
                failures.append(result)
        elif not result["passed"] and not result["problem"] and failing == sorted(listed):
            misses.append(result)
        else:
            log(f"depth {result['depth']}: {result['name']} is a listed miss but "
                f"{'passed' if result['passed'] else 'failed otherwise: ' + ', '.join(failing)}")
            failures.append(result)
    for result in misses:
        log(f"depth {result['depth']}: {result['name']} MISS (listed): {', '.join(LISTED_MISSES[result['name']])}")
    if failures:
        log(f"ALIGN_SIM FAIL: {len(failures)} of {len(results)} runs failed")
        sys.exit(1)
    log(f"ALIGN_SIM PASS: {len(results) - len(misses)} runs passed, {len(misses)} listed misses")


if __name__ == "__main__":
    main()
