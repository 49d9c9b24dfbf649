#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs has changed"""

import argparse
import glob
import hashlib
import pathlib
import re
import subprocess
import sys
import time


def digest(files, extra):
    total = hashlib.sha256()
    for text in extra:
        total.update(text.encode())
        total.update(b"\0")
    for name in sorted(set(files)):
        path = pathlib.Path(name)
        total.update(name.encode())
        total.update(b"\0")
        if path.is_file():
            total.update(hashlib.sha256(path.read_bytes()).digest())
        else:
            total.update(b"missing")
    return total.hexdigest()


def rtl_closure(folder, top):
    # One module a file, named after the module: follow instantiations down
    folder = pathlib.Path(folder)
    found = [folder / "ofe_pkg.sv"]
    pending = [top]
    seen = set()
    while pending:
        module = pending.pop()
        path = folder / f"{module}.sv"
        if module in seen or not path.is_file():
            continue
        seen.add(module)
        found.append(path)
        text = re.sub(r"//.*", "", path.read_text())
        for name in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M):
            if (folder / f"{name}.sv").is_file():
                pending.append(name)
    return [str(path) for path in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--result", action="append", default=[])
    parser.add_argument("--clear", action="append", default=[])
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("--rtl-dir")
    parser.add_argument("--rtl-top")
    parser.add_argument("--check-results", action="store_true")
    args = parser.parse_args()

    if args.rtl_top:
        args.input += rtl_closure(args.rtl_dir, args.rtl_top)

    stamp = pathlib.Path(args.stamp)
    # Leave the thread count out of the digest, because it is a setting of
    # the machine and not of the design, so another count reuses the stage.
    commands = [re.sub(r"\bNUM_CORES=\S+", "", text) for text in args.run]
    value = digest(args.input, args.extra + commands)

    # skip when results exist and the inputs are unchanged
    missing = [name for name in args.result if not pathlib.Path(name).is_file()]
    recorded = stamp.read_text().split() if stamp.is_file() else []
    # With --check-results, a stage whose results another stage has since
    # overwritten runs again (the partition's placed and routed views share
    # their file names)
    overwritten = args.check_results and recorded[1:2] != [digest(args.result, [])]
    if not missing and recorded[:1] == [value] and not overwritten:
        print(f"{args.name}: up to date ({value[:12]})", flush=True)
        return 0
    reason = f"result missing ({missing[0]})" if missing else "results overwritten" if overwritten and recorded[:1] == [value] else "inputs changed"
    print(f"{args.name}: {reason}, running", flush=True)

    # clear this stage's results and its stamp
    stamp.unlink(missing_ok=True)
    for pattern in args.clear:
        for name in glob.glob(pattern):
            pathlib.Path(name).unlink()

    start = time.time()
    for command in args.run:
        print(f"{args.name}: {command}", flush=True)
        if subprocess.run(command, shell=True).returncode != 0:
            print(f"{args.name}: FAILED after {time.time() - start:.0f} s", flush=True)
            return 1

    # Record the results' digest too, so that a later stage that reads this
    # stamp runs again when a rerun gives other results from the same inputs
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value + "\n" + digest(args.result, []) + "\n")
    print(f"{args.name}: done in {time.time() - start:.0f} s ({value[:12]})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
