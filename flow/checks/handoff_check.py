#!/usr/bin/env python3
"""Read the hand-off views back with the tools that consume them."""
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

import klayout.db as kdb

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


class Check:
    def __init__(self):
        self.failed = []
        self.unchecked = []

    def result(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}", flush=True)
        if not passed:
            self.failed.append(text)
        return passed

    def note(self, text):
        print(f"FAIL  {text}", flush=True)
        self.unchecked.append(text)


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


# manifest

def check_manifest(check, folder, levels, verify):
    path = os.path.join(folder, "manifest.json")
    with open(path) as handle:
        manifest = json.load(handle)
    if verify:
        check.result(re.fullmatch(r"[0-9a-f]{40}", manifest.get("commit", "")) is not None,
                 f"manifest names commit {manifest.get('commit')}, tree {'clean' if manifest.get('clean') else 'not clean'}")
    files = {}
    for entry in manifest["files"]:
        target = os.path.join(folder, entry["path"])
        if not verify:
            files[(entry["level"], entry["kind"], entry["corner"])] = target
            continue
        if not os.path.isfile(target):
            check.result(False, f"manifest: {entry['path']} is missing")
            continue
        actual = sha256(target)
        check.result(actual == entry["sha256"], f"manifest: {entry['path']} sha256 "
                     + ("matches" if actual == entry["sha256"] else f"{actual}, listed {entry['sha256']}"))
        files[(entry["level"], entry["kind"], entry["corner"])] = target

    # every view that a level hands off
    if not verify:
        return files
    wanted = [("gds", ""), ("lef", ""), ("netlist", ""), ("spef", "SS,TT,FF")]
    wanted += [("liberty", corner) for corner in CORNERS]
    wanted += [("sdc", f"{mode}/{corner}") for mode in MODES + ("views",) for corner in CORNERS]
    for level in levels:
        for kind, corner in wanted:
            if (level, kind, corner) not in files:
                check.result(False, f"manifest: no {kind} {corner} of {level}".replace("  ", " "))
    return files


# LEF against GDS and netlist

def run_tool(command, script, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(command) + [script], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def read_lef_back(check, router, tech_lef, lef, level, out):
    report = os.path.join(out, f"{level}_lef.txt")
    if os.path.exists(report):
        os.remove(report)
    code = run_tool(router, "flow/checks/handoff_lef.tcl",
                    {"CHECK_LEFS": f"{tech_lef} {lef}", "CHECK_MACRO": level, "CHECK_REPORT": report},
                    os.path.join(out, f"{level}_lef.log"))
    if code != 0 or not os.path.isfile(report):
        check.result(False, f"{level} LEF: the router could not read it (exit {code}, see {out}/{level}_lef.log)")
        return None
    macro = {"pins": {}}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "size":
                macro["size"] = (float(words[1]), float(words[2]))
            elif words[0] == "pin":
                name, direction, use = words[1:4]
                shapes = [(words[index], tuple(map(float, words[index + 1:index + 5])))
                          for index in range(4, len(words), 5)]
                macro["pins"][name] = {"direction": direction, "use": use, "shapes": shapes}
    if "size" not in macro or not macro["pins"]:
        check.result(False, f"{level} LEF: no size or pins in the router's report {report}")
        return None
    return macro


def layer_map(lyt):
    with open(lyt) as handle:
        text = handle.read()
    pins, labels = {}, {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        (pins if purpose == "PIN" else labels)[(int(layer), int(datatype))] = name
    if not pins or not labels:
        sys.exit(f"handoff check: no pin or label layers in {lyt}")
    return pins, labels


def read_gds(path, level, lyt):
    pin_layers, label_layers = layer_map(lyt)
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(level)
    if cell is None:
        return {"tops": tops}
    dbu = layout.dbu
    labels, pins = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in label_layers:
            for shape in cell.shapes(index).each(kdb.Shapes.STexts):
                point = shape.text_pos
                labels.append((shape.text_string, label_layers[key], point.x * dbu, point.y * dbu))
        if key in pin_layers:
            for shape in cell.shapes(index).each():
                box = shape.bbox().to_dtype(dbu)
                pins.append((pin_layers[key], (box.left, box.bottom, box.right, box.top)))
    box = cell.bbox().to_dtype(dbu)
    return {"tops": tops, "box": (box.left, box.bottom, box.right, box.top), "labels": labels, "pins": pins}


def netlist_ports(path, module):
    """Port bits and directions of one module of a Verilog netlist."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in names.replace(" ", "").split(","):
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
    return ports


def inside(x, y, box, slack=1e-3):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def check_lef(check, level, macro, gds, ports):
    if macro is None:
        return
    if level not in gds["tops"]:
        check.result(False, f"{level} GDS: top cell is {' '.join(gds['tops'])}, not {level}")
        return
    width, height = macro["size"]
    box = gds["box"]
    same = abs(box[0]) < 1e-3 and abs(box[1]) < 1e-3 and abs(box[2] - width) < 1e-3 and abs(box[3] - height) < 1e-3
    check.result(same, f"{level} LEF size {width} x {height} um, GDS top cell box {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g}")

    # pin names and layers against the GDS labels and pin shapes
    labelled = {}
    for name, layer, x, y in gds["labels"]:
        labelled.setdefault(name, []).append((layer, x, y))
    lef_names = set(macro["pins"])
    missing = sorted(lef_names - set(labelled))
    extra = sorted(set(labelled) - lef_names)
    check.result(not missing and not extra, f"{level} LEF pins against GDS labels: {len(lef_names)} pins, "
                 f"{len(missing)} without a label{': ' + ' '.join(missing[:5]) if missing else ''}, "
                 f"{len(extra)} labels without a pin{': ' + ' '.join(extra[:5]) if extra else ''}")

    gds_pins = {}
    for layer, shape in gds["pins"]:
        gds_pins.setdefault(layer, []).append(shape)
    astray, unmatched = [], []
    for name, pin in sorted(macro["pins"].items()):
        shapes = pin["shapes"]
        for layer, x, y in labelled.get(name, []):
            if not any(shape_layer == layer and inside(x, y, shape) for shape_layer, shape in shapes):
                astray.append(f"{name}@{layer}")
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, shape in shapes:
            if not any(all(abs(a - b) < 1e-3 for a, b in zip(shape, other)) for other in gds_pins.get(layer, [])):
                unmatched.append(f"{name}@{layer}")
    check.result(not astray, f"{level} GDS labels on a LEF shape of their pin and layer: "
                 f"{len(astray)} astray{': ' + ' '.join(astray[:5]) if astray else ''}")
    check.result(not unmatched, f"{level} LEF signal pin shapes drawn as GDS pin shapes on the same layer: "
                 f"{len(unmatched)} without{': ' + ' '.join(unmatched[:5]) if unmatched else ''}")

    # signal pins against the netlist's ports
    signals = {name: pin["direction"].lower() for name, pin in macro["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    turned = sorted(name for name in set(ports) & set(signals) if ports[name] != signals[name])
    check.result(not missing and not extra and not turned and ports,
                 f"{level} LEF signal pins against netlist ports: {len(ports)} ports, {len(missing)} without a pin"
                 f"{': ' + ' '.join(missing[:5]) if missing else ''}, {len(extra)} pins without a port"
                 f"{': ' + ' '.join(extra[:5]) if extra else ''}, {len(turned)} of another direction")


# timing

def read_summary(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        words = handle.read().split()
    values = dict(zip(words[::2], words[1::2]))
    try:
        return {key: float(value) for key, value in values.items()}
    except ValueError:
        return None


def time_session(timer, out, environment, tag):
    os.makedirs(out, exist_ok=True)
    summary = os.path.join(out, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    code = run_tool(timer, "flow/checks/handoff_timing.tcl", {"CHECK_OUT": out, **environment},
                    os.path.join(out, "timer.log"))
    figures = read_summary(summary)
    if code != 0 or figures is None or not {"setup_ps", "hold_ps"} <= set(figures):
        reason = ""
        with open(os.path.join(out, "timer.log"), errors="replace") as handle:
            for line in handle:
                if line.startswith("FAIL  handoff timing"):
                    reason = ", " + line.split(": ", 1)[-1].strip()
        return None, f"{tag}: the timer gave no figures (exit {code}{reason}, see {out}/timer.log)"
    return figures, None


def signoff_report(folder, level, def_path):
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        return None, f"no sign-off report of {level} at {path}"
    with open(path) as handle:
        report = json.load(handle)
    if report.get("not_run"):
        return None, f"the sign-off at {path} left out {' '.join(report['not_run'])}"
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    current = sha256(def_path)
    if current not in layouts.values():
        return report, (f"the sign-off at {path} ran on {' '.join(layouts) or 'no DEF'}, "
                        f"not on this layout ({def_path})")
    return report, None


def shortest_period(sdc):
    with open(sdc) as handle:
        periods = [float(value) for value in re.findall(r"create_clock\s.*-period\s+([0-9.]+)", handle.read())]
    if not periods:
        raise KeyError(f"no clock period in {sdc}")
    return min(periods)


def write_port_constraints(views_sdc, path, keep):
    """Zero delays on every port against every clock of the views constraints.

    With keep true, the views constraints stand but for their port delays, as
    the netlist is timed. Otherwise only clocks, loads and case analysis are
    taken, with the derates that apply to every cell.
    """
    with open(views_sdc) as handle:
        lines = handle.read().splitlines()
    clocks = []
    for line in lines:
        match = re.match(r"\s*create_clock\s+.*-name\s+(\S+)", line)
        if match:
            clocks.append(match.group(1))
    if not clocks:
        sys.exit(f"handoff check: no clock in {views_sdc}")
    if keep:
        body = [line for line in lines if not re.match(r"\s*set_(input|output)_delay\b", line)]
    else:
        body = [line for line in lines if re.match(
            r"\s*(create_clock|set_clock_uncertainty|set_case_analysis|set_load)\b", line)]
        # Derates on the model's own arcs, as a level above applies them.
        # Those on named cells are left out, since their cells lie inside.
        body += [line for line in lines if re.fullmatch(r"\s*set_timing_derate(\s+-\S+)*\s+[0-9.]+\s*", line)]
    body.append("set handoff_inputs {}")
    body.append("foreach port [all_inputs] { if {[get_full_name $port] ni {%s}} { lappend handoff_inputs $port } }"
                % " ".join(shlex.quote(name) for name in clocks))
    for index, clock in enumerate(clocks):
        add = " -add_delay" if index else ""
        body.append(f"set_input_delay 0 -clock {clock}{add} $handoff_inputs")
        body.append(f"set_output_delay 0 -clock {clock}{add} [all_outputs]")
    if len(clocks) > 1:
        body.append("set_clock_groups -asynchronous " + " ".join(f"-group {clock}" for clock in clocks))
    with open(path, "w") as handle:
        handle.write("\n".join(body) + "\n")


def write_wrapper(ports_of, module, path):
    """A top that holds the level's timing model alone, with the same ports."""
    buses = {}
    for name, direction in ports_of.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module handoff_model ({', '.join(buses)});"]
    for name, entry in buses.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{name};")
    lines.append(f"  {module} u_model ({', '.join(f'.{name}({name})' for name in buses)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_ports(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, setup, hold = line.split()
            slacks[name] = (float(setup), float(hold))
    return slacks


def finite(value):
    return abs(value) < 1e20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--router", required=True, help="command that reads a LEF script")
    parser.add_argument("--timer", nargs=2, action="append", required=True, metavar=("MODE", "COMMAND"),
                        help="command that runs a timing script in a mode; views is the models' mode")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--cell-libs", nargs=2, action="append", default=[], metavar=("CORNER", "LIBS"))
    parser.add_argument("--macro-libs", default="", help="views of macros that stand at every corner")
    parser.add_argument("--blocks", nargs=2, action="append", default=[], metavar=("LEVEL", "BLOCK"),
                        help="a hardened level under LEVEL, whose hand-off Liberty is read with it")
    parser.add_argument("--defs", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"))
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-period", type=float, required=True,
                        help="share of the shortest clock period that the tolerance grows to")
    parser.add_argument("--model-tolerance-ps", type=float, required=True)
    parser.add_argument("--model-levels", nargs="*", default=[])
    parser.add_argument("--model-exempt", nargs="*", default=[], metavar="PORT:SIDE",
                        help="port slacks that the model cannot carry, reported but not compared")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--parts", nargs="+", default=["manifest", "lef", "timing", "model"],
                        choices=["manifest", "lef", "timing", "model"])
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    check = Check()
    cell_libs = {corner: libs for corner, libs in args.cell_libs}
    blocks = {}
    for level, block in args.blocks:
        blocks.setdefault(level, []).append(block)
    defs = dict(args.defs)
    timers = dict(args.timer)
    table = []

    try:
        files = check_manifest(check, args.handoff, args.levels, "manifest" in args.parts)
    except (OSError, ValueError, KeyError) as fault:
        print(f"handoff check: could not read the manifest: {fault}")
        return 2

    def view(level, kind, corner=""):
        path = files.get((level, kind, corner))
        if path is None:
            raise FileNotFoundError(f"no {kind} {corner} of {level} in the manifest")
        return os.path.abspath(path)

    def libs_for(level, corner):
        libs = cell_libs[corner].split() + args.macro_libs.split()
        return " ".join(libs + [view(block, "liberty", corner) for block in blocks.get(level, [])])

    for level in args.levels:
        try:
            # LEF, GDS and netlist
            netlist = view(level, "netlist")
            ports = netlist_ports(netlist, level)
            if "lef" in args.parts:
                macro = read_lef_back(check, args.router, args.tech_lef, view(level, "lef"), level, args.out)
                gds = read_gds(view(level, "gds"), level, args.lyt)
                check_lef(check, level, macro, gds, ports)

            # worst setup at SS and hold at FF in each mode, against the sign-off
            report, reason = signoff_report(args.signoff, level, defs[level])
            if reason and "timing" in args.parts:
                check.note(f"{level}: not compared with the sign-off, since {reason}")
            for mode in MODES if "timing" in args.parts else ():
                period = shortest_period(view(level, "sdc", f"{mode}/SS"))
                for corner, side in (("SS", "setup"), ("FF", "hold")):
                    tolerance = args.tolerance_ps
                    if side == "setup":
                        tolerance = max(tolerance, args.tolerance_period * period)
                    tag = f"{level} {mode} {corner}"
                    figures, fault = time_session(timers[mode], os.path.join(args.out, f"{level}_{mode}_{corner}"), {
                        "CHECK_LEVEL": level, "CHECK_MODE": mode, "CHECK_CORNER": corner,
                        "CHECK_THREADS": args.threads, "CHECK_LIBS": libs_for(level, corner),
                        "CHECK_NETLIST": netlist, "CHECK_TOP": level, "CHECK_SPEF": view(level, "spef", "SS,TT,FF"),
                        "CHECK_SDC": view(level, "sdc", f"{mode}/{corner}"), "CHECK_PORTS": "0"}, tag)
                    if fault:
                        check.result(False, fault)
                        continue
                    ours = figures[f"{side}_ps"]
                    clean = figures["unannotated"] == 0 and figures["constraint_gaps"] == 0
                    check.result(clean, f"{tag}: {figures['unannotated']:.0f} drivers without parasitics, "
                                 f"{figures['constraint_gaps']:.0f} constraint gaps")
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    theirs = report["figures"].get(key) * 1000 if report and key in report.get("figures", {}) else None
                    row = {"level": level, "mode": mode, "corner": corner, "side": side, "read_back_ps": ours,
                           "signoff_ps": theirs, "compared": not reason and theirs is not None}
                    table.append(row)
                    if theirs is None:
                        text = f"{tag} worst {side} {ours:+.2f} ps, no sign-off figure"
                        if reason:
                            print(f"NOTE  {text}")
                        else:
                            check.result(False, f"{text} ({key} missing from the report)")
                    elif reason:
                        print(f"NOTE  {tag} worst {side} {ours:+.2f} ps, sign-off of another layout {theirs:+.2f} ps")
                    else:
                        check.result(abs(ours - theirs) <= tolerance,
                                     f"{tag} worst {side} {ours:+.2f} ps, sign-off {theirs:+.2f} ps "
                                     f"(within {tolerance:g} ps)")
                    if ours < 0:
                        check.result(False, f"{tag} worst {side} {ours:+.2f} ps is negative")

            # the timing models against the netlist, port by port
            if level not in args.model_levels or "model" not in args.parts:
                continue
            wrapper = os.path.join(args.out, f"{level}_model.v")
            write_wrapper(ports, level, wrapper)
            for corner in CORNERS:
                tag = f"{level} model {corner}"
                views_sdc = view(level, "sdc", f"views/{corner}")
                netlist_sdc = os.path.join(args.out, f"{level}_ports_netlist_{corner}.sdc")
                model_sdc = os.path.join(args.out, f"{level}_ports_model_{corner}.sdc")
                write_port_constraints(views_sdc, netlist_sdc, keep=True)
                write_port_constraints(views_sdc, model_sdc, keep=False)
                common = {"CHECK_LEVEL": level, "CHECK_MODE": "views", "CHECK_CORNER": corner,
                          "CHECK_THREADS": args.threads, "CHECK_PORTS": "1"}
                netlist_out = os.path.join(args.out, f"{level}_ports_netlist_{corner}")
                model_out = os.path.join(args.out, f"{level}_ports_model_{corner}")
                _, fault = time_session(timers["views"], netlist_out, {
                    **common, "CHECK_LIBS": libs_for(level, corner), "CHECK_NETLIST": netlist, "CHECK_TOP": level,
                    "CHECK_SPEF": view(level, "spef", "SS,TT,FF"), "CHECK_SDC": netlist_sdc}, tag)
                if not fault:
                    _, fault = time_session(timers["views"], model_out, {
                        **common, "CHECK_LIBS": view(level, "liberty", corner), "CHECK_NETLIST": wrapper,
                        "CHECK_TOP": "handoff_model", "CHECK_SPEF": "", "CHECK_SDC": model_sdc}, tag)
                if fault:
                    check.result(False, fault)
                    continue
                netlist_ports_slack = read_ports(os.path.join(netlist_out, "ports.txt"))
                model_ports_slack = read_ports(os.path.join(model_out, "ports.txt"))
                worst = {"setup": [], "hold": []}
                apart, one_sided, exempt = [], [], []
                for name, (setup, hold) in netlist_ports_slack.items():
                    other = model_ports_slack.get(name)
                    if other is None:
                        one_sided.append(name)
                        continue
                    for side, ours, theirs in (("setup", setup, other[0]), ("hold", hold, other[1])):
                        if f"{name}:{side}" in args.model_exempt:
                            exempt.append(f"{name} {side} {ours:+.1f}/{theirs:+.1f}")
                        elif finite(ours) != finite(theirs):
                            one_sided.append(f"{name} {side}")
                        elif finite(ours):
                            worst[side].append((ours, theirs))
                            if abs(ours - theirs) > args.model_tolerance_ps:
                                apart.append((abs(ours - theirs), f"{name} {side} {ours:+.1f}/{theirs:+.1f}"))
                apart.sort(reverse=True)
                if exempt:
                    print(f"NOTE  {tag}: not compared, netlist/model: {', '.join(exempt)}")
                compared = len(worst["setup"]) + len(worst["hold"])
                check.result(compared > 0 and not apart and not one_sided,
                             f"{tag}: {compared} port slacks of the model within {args.model_tolerance_ps:g} ps of "
                             f"the netlist's, {len(apart)} apart{': ' + ', '.join(text for _, text in apart[:4]) if apart else ''}"
                             f", {len(one_sided)} timed on one side only"
                             f"{': ' + ', '.join(one_sided[:4]) if one_sided else ''}")
                for side in ("setup", "hold"):
                    if worst[side]:
                        ours = min(pair[0] for pair in worst[side])
                        theirs = min(pair[1] for pair in worst[side])
                        table.append({"level": level, "mode": "views", "corner": corner, "side": f"port {side}",
                                      "read_back_ps": ours, "model_ps": theirs})
        except (OSError, FileNotFoundError, KeyError) as fault:
            check.result(False, f"{level}: {fault}")

    with open(os.path.join(args.out, "figures.json"), "w") as handle:
        json.dump({"table": table, "failed": check.failed, "unchecked": check.unchecked}, handle, indent=1)
    # A level that could not be compared with its sign-off is not a pass.
    if check.failed or check.unchecked:
        print(f"handoff check: {len(check.failed)} failed, {len(check.unchecked)} not compared")
        return 1
    print("handoff check: 0 failed, 0 not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
