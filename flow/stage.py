#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs and its command are unchanged."""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def digest(inputs, command):
    total = hashlib.sha256()
    total.update(" ".join(command).encode())
    for path in inputs:
        total.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--fail-on", default="", help="regular expression; a matching log line fails the stage")
    if "--" not in sys.argv:
        sys.exit("stage.py: the command follows --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing inputs: {' '.join(missing)}")
    stamp = os.path.join(args.build, "stamps", args.name + ".sha256")
    log = os.path.join(args.build, "logs", args.name + ".log")
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    os.makedirs(os.path.dirname(log), exist_ok=True)

    wanted = digest(args.inputs, command)
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in args.outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: inputs unchanged, kept")
                return
    if os.path.isfile(stamp):
        os.remove(stamp)

    print(f"{args.name}: {' '.join(command)}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    faults = [line for line in lines if args.fail_on and re.search(args.fail_on, line)]
    if result.returncode != 0 or faults:
        print("\n".join(lines[-30:] if result.returncode != 0 else faults[:30]))
        sys.exit(f"{args.name}: failed (exit {result.returncode}, {len(faults)} fatal messages), see {log}")
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: did not write {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {time.time() - start:.0f} s, log {log}")


if __name__ == "__main__":
    main()
