#!/usr/bin/env python3
"""Write the top smoke stream and its expected output beats from the model."""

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

    # Two passes of two groups with the causal diagonal in block 0, then a
    # job aborted by a chunk whose TLAST comes early, then a one-pass job
    # with other constants.
    first = block.random_job(seed=7, kv_blocks=2, groups=2, causal=True, q0=40)
    aborted = block.random_job(seed=9, kv_blocks=1, groups=2)
    last = block.random_job(seed=8, kv_blocks=1, groups=2, c=12.0, scale=0.25, causal=False)

    packets = block.job_packets(first)
    short_chunk = block.job_packets(aborted)[:2]
    short_chunk[1] = block.Packet(short_chunk[1].token, short_chunk[1].beats[:10])
    packets += short_chunk
    packets += block.job_packets(last)

    # One line a beat: TLAST, then the 256-bit beat.
    with open(os.path.join(args.out, "stream.hex"), "w") as stream:
        for packet in packets:
            for beat, tlast in zip(packet.beats, packet.tlast()):
                stream.write(f"{int(tlast):x}{beat:064x}\n")

    # One line a beat: flags, then the 64-bit beat. The flags are out_first
    # (1), out_error high at this beat (2) and out_error low at this beat (4).
    # Where the stager reads the abort against the first job's beats is not
    # fixed, so out_error is left free until the last job's first beat.
    beats = 0
    with open(os.path.join(args.out, "beats.hex"), "w") as expected:
        for job in (first, last):
            for index, beat in enumerate(block.expected_beats(job)):
                if job is first:
                    flags = int(index == 0)
                else:
                    flags = 1 | 2 if index == 0 else 4
                expected.write(f"{flags:x}{beat:016x}\n")
                beats += 1
    print(f"make_smoke_case: {beats} beats")


if __name__ == "__main__":
    main()
