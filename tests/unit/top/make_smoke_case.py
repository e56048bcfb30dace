#!/usr/bin/env python3
"""Write the top smoke job's stream and its expected output beats from the model."""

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

    # Two passes of two groups, with the causal diagonal inside block 0.
    job = block.random_job(seed=7, kv_blocks=2, groups=2, causal=True, q0=40)

    # One line a beat: TLAST, then the 256-bit beat.
    with open(os.path.join(args.out, "stream.hex"), "w") as stream:
        for packet in block.job_packets(job):
            for beat, last in zip(packet.beats, packet.tlast()):
                stream.write(f"{int(last):x}{beat:064x}\n")

    beats = block.expected_beats(job)
    with open(os.path.join(args.out, "beats.hex"), "w") as expected:
        for beat in beats:
            expected.write(f"{beat:016x}\n")
    print(f"make_smoke_case: {len(beats)} beats")


if __name__ == "__main__":
    main()
