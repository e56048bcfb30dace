#!/usr/bin/env python3
"""Turn a level's settings.toml into a Tcl dict and a make include."""
import argparse
import sys
import tomllib


def tcl_word(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    return "{" + text + "}" if text else "{}"


def make_word(value):
    if isinstance(value, list):
        return " ".join(str(item) for item in value)
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--make", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)

    tcl_lines = [f"# generated from {args.settings} by flow/common/settings.py", "set settings [dict create]"]
    make_lines = [f"# generated from {args.settings} by flow/common/settings.py"]
    for section, table in settings.items():
        if not isinstance(table, dict):
            sys.exit(f"{args.settings}: {section} is not a table")
        for key, value in table.items():
            tcl_lines.append(f"dict set settings {section} {key} {tcl_word(value)}")
            name = f"{args.prefix}_{section}_{key}".upper()
            make_lines.append(f"{name} := {make_word(value)}")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(tcl_lines) + "\n")
    with open(args.make, "w") as handle:
        handle.write("\n".join(make_lines) + "\n")


if __name__ == "__main__":
    main()
