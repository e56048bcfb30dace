#!/usr/bin/env python3
"""Collect the hand-off views of each level and write their manifest."""
import argparse
import datetime
import hashlib
import json
import os
import shutil
import sys


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--changes", type=int, required=True,
                        help="lines of git status --porcelain when the views were collected")
    parser.add_argument("--entries", nargs="+", required=True,
                        help="level, kind, corner or mode, source, name; five words an entry")
    parser.add_argument("--note", nargs=2, action="append", default=[], metavar=("LEVEL:KIND", "TEXT"))
    args = parser.parse_args()

    if len(args.entries) % 5:
        sys.exit("handoff: the entries do not come in fives")
    entries = [args.entries[index:index + 5] for index in range(0, len(args.entries), 5)]
    notes = {}
    for key, text in args.note:
        notes.setdefault(key, []).append(text)

    missing = [source for _, _, _, source, _ in entries if not os.path.isfile(source)]
    if missing:
        sys.exit("handoff: missing " + " ".join(missing))

    # Old views go first, so that the folder holds this build's alone.
    levels = sorted({level for level, *_ in entries})
    for level in levels:
        shutil.rmtree(os.path.join(args.out, level), ignore_errors=True)
        os.makedirs(os.path.join(args.out, level))

    files = []
    for level, kind, corner, source, name in entries:
        path = os.path.join(level, name)
        target = os.path.join(args.out, path)
        shutil.copyfile(source, target)
        files.append({
            "path": path,
            "level": level,
            "kind": kind,
            "corner": "" if corner == "-" else corner,
            "source": source,
            "bytes": os.path.getsize(target),
            "sha256": sha256(target),
            "note": " ".join(notes.get(f"{level}:{kind}", []) + notes.get(f"*:{kind}", [])),
        })

    manifest = {
        "commit": args.commit,
        "clean": args.changes == 0,
        "changed_paths": args.changes,
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
        "files": files,
    }
    with open(os.path.join(args.out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")

    state = "clean" if manifest["clean"] else f"not clean, {args.changes} paths changed or untracked"
    lines = [
        "Kamsack-ABE hand-off views",
        f"commit {args.commit} ({state}), written {manifest['written']}",
        "",
        f"{'file':<34} {'level':<12} {'kind':<8} {'corner':<9} {'bytes':>11}  sha256",
    ]
    for entry in files:
        lines.append(f"{entry['path']:<34} {entry['level']:<12} {entry['kind']:<8} {entry['corner'] or '-':<9} "
                     f"{entry['bytes']:>11}  {entry['sha256']}")
    seen = set()
    lines.append("")
    for entry in files:
        key = (entry["level"], entry["kind"])
        if entry["note"] and key not in seen:
            seen.add(key)
            lines.append(f"{entry['level']} {entry['kind']}: {entry['note']}")
    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
