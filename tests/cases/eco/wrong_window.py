#!/usr/bin/env python3
"""Copy of an ECO'd netlist whose window test reads one window bit in place of another.

The first gate that reads the register's output (scan links aside) is moved
to the other register's output, a deliberate fault for the equivalence run's
self-test.
"""
import argparse
import re
import sys


def output_net(text, register):
    match = re.search(rf"\S+\s+\\?{re.escape(register)}\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"wrong_window: no register {register}")
    pin = re.search(r"\.QN\((\\\S+\s|[^()\s]+)\)", match.group(1))
    if not pin:
        sys.exit(f"wrong_window: {register} has no QN net")
    return pin.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--instead", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    wanted = output_net(text, args.register)
    other = output_net(text, args.instead)
    pattern = re.compile(rf"\.(?!SI\b|QN\b)(\w+)\(\s*{re.escape(wanted)}\s*\)")
    match = pattern.search(text)
    if not match:
        sys.exit(f"wrong_window: nothing reads {wanted}")
    text = text[:match.start()] + f".{match.group(1)}({other} )" + text[match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"wrong_window: pin {match.group(1)} moved from {wanted} to {other}")


if __name__ == "__main__":
    main()
