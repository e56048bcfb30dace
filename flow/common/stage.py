#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

The stamp holds a hash of every input file and of the command. A stage whose
stamp matches and whose outputs all exist is skipped, whatever the files'
dates say.
"""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, command):
    total = hashlib.sha256()
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    total.update("\0".join(command).encode())
    return total.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args(sys.argv[1:split])
    if not command:
        sys.exit("stage: no command")

    os.makedirs(args.folder, exist_ok=True)
    stamp = os.path.join(args.folder, "stamp")
    log = os.path.join(args.folder, "log.txt")
    wanted = digest(args.inputs, command)
    outputs = [os.path.join(args.folder, name) for name in args.outputs]

    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.folder}: up to date")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.folder}: running, log in {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        subprocess.run(["tail", "-n", "20", log])
        sys.exit(f"{args.folder}: failed with exit code {result.returncode}")
    missing = [path for path in outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.folder}: the stage did not write {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
