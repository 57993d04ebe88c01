#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command line changed.

The build folder outlives the checkout, so file dates mean nothing here.
"""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stamp.py: no command given")

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp.py: missing input " + " ".join(missing))
    wanted = digest(args.inputs, command)
    have = open(args.stamp).read().strip() if os.path.isfile(args.stamp) else ""
    if have == wanted and all(os.path.isfile(path) for path in args.outputs):
        print(f"{args.stamp}: up to date")
        return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    print(f"{args.stamp}: running {' '.join(command)} > {args.log}", flush=True)
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        subprocess.run(["tail", "-n", "30", args.log])
        sys.exit(f"stamp.py: stage failed with exit code {result.returncode}, see {args.log}")
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp.py: stage wrote no " + " ".join(missing))
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
