#!/usr/bin/env python3
"""Write the top smoke jobs' stream and their expected output beats from the model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from kab_model import block  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Two passes of two groups with the causal diagonal in block 0, and right
    # behind it a one-pass job with other constants.
    jobs = [
        block.random_job(seed=7, kv_blocks=2, groups=2, causal=True, q0=40),
        block.random_job(seed=8, kv_blocks=1, groups=2, c=12.0, scale=0.25, causal=False),
    ]

    # One line a beat: TLAST, then the 256-bit beat.
    with open(os.path.join(args.out, "stream.hex"), "w") as stream:
        for job in jobs:
            for packet in block.job_packets(job):
                for beat, last in zip(packet.beats, packet.tlast()):
                    stream.write(f"{int(last):x}{beat:064x}\n")

    # One line a beat: out_first, then the 64-bit beat.
    beats = 0
    with open(os.path.join(args.out, "beats.hex"), "w") as expected:
        for job in jobs:
            for index, beat in enumerate(block.expected_beats(job)):
                expected.write(f"{int(index == 0):x}{beat:016x}\n")
                beats += 1
    print(f"make_smoke_case: {beats} beats")


if __name__ == "__main__":
    main()
