#!/usr/bin/env python3
"""Count a level's clock network by role, master and flavor from its DEF.

The network is traced from each clock port through buffers, inverters and
clock gates to the registers, macros and tiles. Each cell's leakage is its
Liberty value with no state condition, so the sums estimate what the power
report gives for its clock group.
"""
import argparse
import collections
import gzip
import re
import sys

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ROLES = [
    ("trunk", re.compile(r"^clock_trunk_")),
    ("tap", re.compile(r"^clock_tap_")),
    ("pad", re.compile(r"^clock_pad_")),
    ("delay", re.compile(r"^clock_delay_")),
    ("sram buffer", re.compile(r"^sram_clkbuf_")),
    ("leaf tree", re.compile(r"^clkbuf_")),
]


def read_def(path):
    masters = {}
    nets = {}
    ports = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ", "PINS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            if section == "COMPONENTS":
                fields = text.split()
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                head = text.split("+")[0]
                name = head.split()[1]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[name] = pins
            elif section == "PINS":
                fields = text.split()
                match = re.search(r"\+ NET (\S+)", text)
                ports[fields[1]] = match.group(1) if match else fields[1]
    if not masters or not nets:
        sys.exit(f"clock_cells: no components or nets in {path}")
    return masters, nets, ports


def read_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        depth = 0
        block = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*leakage_power\s*\(\s*\)", line):
                    block = {}
                    continue
                if block is not None:
                    if "value" in line:
                        block["value"] = float(line.split(":")[1].strip(" ;\n"))
                    elif "when" in line:
                        block["when"] = True
                    elif "related_pg_pin" in line:
                        block["pin"] = line.split(":")[1].strip(" ;\n")
                    elif "}" in line:
                        if "when" not in block and block.get("pin") == "VDD":
                            leakage[cell] = block["value"] * 1e-12
                        block = None
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the corner to price")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    masters, nets, ports = read_def(args.def_file)
    leakage = read_leakage(args.libs)

    drives = collections.defaultdict(list)
    for name, pins in nets.items():
        for inst, pin in pins:
            drives[(inst, pin)].append(name)
    loads = {name: [(inst, pin) for inst, pin in pins if inst != "PIN"] for name, pins in nets.items()}

    def is_clock_cell(master):
        return re.match(r"^(BUF|INV|ICG|CKINV|HB)", master) is not None

    cells = {}
    for port in args.clocks:
        net = ports.get(port)
        if net is None or net not in nets:
            sys.exit(f"clock_cells: no net on port {port}")
        queue = [net]
        seen = {net}
        while queue:
            current = queue.pop()
            for inst, pin in loads[current]:
                master = masters.get(inst)
                if master is None:
                    sys.exit(f"clock_cells: {inst} on {current} is not placed")
                if not is_clock_cell(master):
                    continue
                if master.startswith("ICG") and pin != "CLK":
                    continue
                cells[inst] = (master, port)
                output = "GCLK" if master.startswith("ICG") else "Y"
                for following in drives.get((inst, output), []):
                    if following not in seen:
                        seen.add(following)
                        queue.append(following)

    table = collections.Counter()
    power = collections.Counter()
    missing = set()
    for inst, (master, port) in cells.items():
        role = "clock gate" if master.startswith("ICG") else "other"
        for label, pattern in ROLES:
            if pattern.match(inst.replace("\\", "")):
                role = label
                break
        flavor = FLAVORS.get(master.rsplit("_", 1)[-1], "?")
        key = (port, role, master, flavor)
        table[key] += 1
        if master not in leakage:
            missing.add(master)
        power[key] += leakage.get(master, 0.0)
    if missing:
        sys.exit(f"clock_cells: no leakage for {' '.join(sorted(missing))}")

    print(f"{'clock':<11} {'role':<12} {'master':<22} {'flavor':<5} {'cells':>6} {'leakage ' + args.corner + ' uW':>16}")
    for key in sorted(table, key=lambda key: (key[0], key[1], -power[key])):
        port, role, master, flavor = key
        print(f"{port:<11} {role:<12} {master:<22} {flavor:<5} {table[key]:>6} {power[key] * 1e6:>16.1f}")
    print()
    for port in args.clocks:
        for flavor in ["RVT", "LVT", "SLVT"]:
            count = sum(value for key, value in table.items() if key[0] == port and key[3] == flavor)
            total = sum(value for key, value in power.items() if key[0] == port and key[3] == flavor)
            print(f"total {port} {flavor} {count} cells {total * 1e6:.1f} uW")
    print(f"total {sum(table.values())} cells {sum(power.values()) * 1e6:.1f} uW")


if __name__ == "__main__":
    main()
