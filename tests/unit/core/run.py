#!/usr/bin/env python3
"""Run the core unit benches in the simulator: python3 tests/unit/core/run.py [BENCH ...]."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.join("tests", "unit", "core")
BUILD = os.path.join("build", "core")
CASES = os.path.join(BUILD, "cases")

MODELS = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram7_64x256.v"]
CORE = ["rtl/kab_clock_gate.sv", "rtl/kab_sram_kv.sv", "rtl/kab_sram_qdo.sv", "rtl/kab_kv_buffer.sv",
        "rtl/kab_qdo_buffer.sv", "rtl/kab_fp32_div.sv", "rtl/kab_stager.sv", "rtl/kab_feeder.sv"]

BENCHES = {
    "divider": {
        "top": "divider_tb",
        "files": ["rtl/kab_clock_gate.sv", "rtl/kab_fp32_div.sv", f"{HERE}/divider_tb.sv"],
        "runs": [[]],
    },
    "core": {
        "top": "core_tb",
        "files": CORE + [f"{HERE}/core_tb.sv"],
        "runs": [
            ["+test=sustained", "+pace=fabric", "+credit=fixed"],
            ["+test=jobs", "+pace=fabric", "+credit=fixed"],
            ["+test=jobs", "+pace=random", "+credit=random"],
            ["+test=abort", "+pace=fabric", "+credit=fixed"],
            ["+test=abort", "+pace=full", "+credit=random"],
            ["+test=abort", "+pace=random", "+credit=random"],
            ["+test=orders", "+pace=full", "+credit=random"],
            ["+test=orders", "+pace=random", "+credit=fixed"],
            ["+test=reset", "+pace=full", "+credit=fixed", "+reset_at=700"],
            ["+test=reset", "+pace=fabric", "+credit=random", "+reset_at=2200"],
        ],
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.chdir(ROOT)

    generate = [sys.executable, f"{HERE}/gen_core_cases.py", "--out", CASES, "--seed", str(args.seed)]
    if subprocess.run(generate).returncode != 0:
        print("run: case generation failed", file=sys.stderr)
        return 1

    failed = []
    for name in args.benches:
        if name not in BENCHES:
            print(f"run: no bench {name}", file=sys.stderr)
            return 1
        bench = BENCHES[name]
        for index, plusargs in enumerate(bench["runs"]):
            label = "_".join([name] + [p.split("=")[1] for p in plusargs])
            command = [os.path.join("tools", "simulate"), "--top", bench["top"],
                       "--out", os.path.join(BUILD, label), "--seed", str(args.seed),
                       "--plusarg", f"+cases={CASES}"]
            for plusarg in plusargs:
                command += ["--plusarg", plusarg]
            command += ["rtl/kab_pkg.sv"] + MODELS + bench["files"]
            if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
                failed.append(label)
            print(f"{label}: {'FAIL' if label in failed else 'PASS'}")

    if failed:
        print(f"run: {len(failed)} run(s) failed: {' '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
