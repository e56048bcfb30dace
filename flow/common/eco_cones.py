#!/usr/bin/env python3
"""Find the registers that a functional patch changes and the gates that feed them.

Both netlists are flat and synthesized by the same script. A register is
changed when it is new, or when the function at its inputs differs from the
base netlist's. Synthesis restructures logic far from the patch, so the
functions are compared by simulating both netlists on the same random values
at every register output, port and macro pin (PATTERNS at once, as the bits
of one integer), which sizing, buffering and restructuring leave alone. A
register that differs on no pattern is taken as unchanged; the equivalence
run of the finished layout against the patched sources proves that choice. The fan-in cones of the changed registers are then
written out as an edit list for the layout's ECO stage.
"""
import argparse
import gzip
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CELL_FUNCTION = re.compile(r"^(.*?)(x[p0-9]+)?_ASAP7_75t_(R|L|SL)$")
CLOCK_PINS = {"CLK"}


def read_lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|\[[0-9:]+\]|[().,;]|\S")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the ports by direction."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    instances = {}
    ports = {"input": set(), "output": set()}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            rest = statement.strip()[len(words[0]):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[words[0]].add(f"{unescape(name.strip())}[{bit}]")
            else:
                for name in rest.split(","):
                    ports[words[0]].add(unescape(name.strip()))
            continue
        if words[0] in ("module", "endmodule", "wire", "assign"):
            if words[0] == "assign":
                sys.exit(f"eco_cones: {path} has an assign, which this reader does not take")
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            if statement.strip().startswith("endmodule"):
                continue
            sys.exit(f"eco_cones: unparsed statement in {path}: {statement.strip()[:120]}")
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", body):
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit) if bit else None
            else:
                pins[pin] = unescape(expression) if expression else None
        instances[name] = (master, pins)
    return instances, ports


class Netlist:
    def __init__(self, path, directions, functions):
        self.instances, self.ports = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                sys.exit(f"eco_cones: no LEF macro {master} for {name}")
            for pin, net in pins.items():
                if net and directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.values = {}

    def is_leaf(self, master):
        return SEQUENTIAL.match(master) or not CELL_FUNCTION.match(master)

    def inputs(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if self.directions[master].get(pin) == "INPUT"]

    def value(self, net):
        """The net's value on every pattern, as the bits of one integer."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current is None or current not in self.driver:
                self.values[current] = random_bits(("net", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            if self.is_leaf(master):
                self.values[current] = random_bits(("pin", name, pin))
                stack.pop()
                continue
            inputs = self.inputs(name)
            waiting = [input_net for _, input_net in inputs if input_net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                sys.exit(f"eco_cones: no function for {master} pin {pin}")
            operands = {pin_name: self.values[input_net] for pin_name, input_net in inputs}
            self.values[current] = function(operands) & MASK
            stack.pop()
        return self.values[net]

    def register_signature(self, name):
        return tuple((pin, self.value(net)) for pin, net in self.inputs(name) if pin not in CLOCK_PINS)


PATTERNS = 256
MASK = (1 << PATTERNS) - 1


def tcl_word(value):
    """A Tcl word for a dict, list or string, braced so that names stay literal."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        sys.exit(f"eco_cones: {text!r} can't be braced")
    return "{" + text + "}"


def cell_function(master):
    match = CELL_FUNCTION.match(master)
    return match.group(1) if match else master


def random_bits(key):
    digest = b"".join(hashlib.sha256(repr((key, part)).encode()).digest() for part in range(PATTERNS // 256))
    return int.from_bytes(digest, "little") & MASK


def read_liberty_functions(paths):
    """Each cell's output functions, as Python functions of a dict of pin values."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            body_start = cell_match.end()
            next_cell = text.find("cell (", body_start)
            body = text[body_start:next_cell if next_cell > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"(?<!_)function\s*:\s*\"([^\"]*)\"", pin_body.split(" pin (")[0])
                if not direction or direction.group(1) != "output" or not function:
                    continue
                expression = function.group(1)
                python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: f"pins['{word.group(1)}']", expression)
                python = python.replace("!", "~").replace("*", "&").replace("+", "|")
                if expression.strip() in ("0", "1"):
                    python = "MASK" if expression.strip() == "1" else "0"
                functions[(cell, pin_match.group(1))] = eval(f"lambda pins: {python}", {"MASK": MASK})
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched design's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco12_")
    parser.add_argument("--out", required=True, help="edit list, a Tcl script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    base = Netlist(args.base, directions, functions)
    patched = Netlist(args.patched, directions, functions)
    if base.ports != patched.ports:
        sys.exit("eco_cones: the patch changes the ports, which an ECO on the layout cannot take")

    registers = [name for name, (master, _) in patched.instances.items() if SEQUENTIAL.match(master)]
    new_registers = [name for name in registers if name not in base.instances]
    removed_registers = [name for name, (master, _) in base.instances.items()
                         if SEQUENTIAL.match(master) and name not in patched.instances]
    changed = []
    for name in registers:
        if name in new_registers:
            continue
        if cell_function(base.instances[name][0]) != cell_function(patched.instances[name][0]):
            changed.append(name)
        elif base.register_signature(name) != patched.register_signature(name):
            changed.append(name)
    if removed_registers:
        sys.exit(f"eco_cones: the patch removes registers, which this stage does not take: {removed_registers[:5]}")
    if any(SEQUENTIAL.match(patched.instances[name][0]).group(1) == "ICG" for name in new_registers + changed):
        sys.exit("eco_cones: the patch adds or changes a clock gate, which this stage does not take")

    # fan-in cones of the new and changed registers, in the patched netlist
    gates = {}
    leaves = set()
    stack = []
    for name in new_registers + changed:
        stack.extend(net for pin, net in patched.inputs(name) if pin not in CLOCK_PINS)
    while stack:
        net = stack.pop()
        if net is None or net not in patched.driver:
            if net is not None:
                leaves.add(("port", net))
            continue
        name, pin = patched.driver[net]
        master, pins = patched.instances[name]
        if patched.is_leaf(master):
            leaves.add(("pin", name, pin))
            continue
        if name in gates:
            continue
        gates[name] = master
        stack.extend(input_net for _, input_net in patched.inputs(name))

    # Nets inside the cone get new names. A net that a leaf drives keeps its
    # place in the database, found there by the leaf's instance and pin.
    net_names = {}

    def database_net(net):
        if net in patched.driver:
            name, pin = patched.driver[net]
            if name in gates or name in new_registers:
                if net not in net_names:
                    net_names[net] = f"{args.prefix}net_{len(net_names)}"
                return {"new": net_names[net]}
            return {"instance": name, "pin": pin}
        return {"port": net}

    edits = {"new_registers": [], "changed_registers": [], "gates": []}
    for name in sorted(gates):
        master, pins = patched.instances[name]
        connections = {pin: database_net(net) for pin, net in sorted(pins.items()) if net}
        edits["gates"].append({"name": args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_"),
                               "master": master, "pins": connections})
    clock_gate = {}
    for name in sorted(new_registers):
        master, pins = patched.instances[name]
        clock_driver = patched.driver.get(pins["CLK"])
        clock_gate[name] = clock_driver[0] if clock_driver else None
        if clock_gate[name] is None or not SEQUENTIAL.match(patched.instances[clock_gate[name]][0]).group(1) == "ICG":
            sys.exit(f"eco_cones: new register {name} is not behind a clock gate")
        connections = {pin: database_net(net) for pin, net in sorted(pins.items()) if net and pin != "CLK"}
        edits["new_registers"].append({"name": name, "master": master, "clock_gate": clock_gate[name],
                                       "pins": connections})
    for name in sorted(changed):
        master, pins = patched.instances[name]
        connections = {pin: database_net(net) for pin, net in sorted(pins.items())
                       if net and pin != "CLK" and directions[master].get(pin) == "INPUT"}
        edits["changed_registers"].append({"name": name, "master": master, "pins": connections})

    with open(args.out, "w") as handle:
        handle.write(f"# generated by flow/common/eco_cones.py from {args.patched}\n")
        handle.write(f"set edits {tcl_word(edits)}\n")
    with open(args.report, "w") as handle:
        handle.write(f"new registers      {len(new_registers)}\n")
        handle.write(f"changed registers  {len(changed)}\n")
        handle.write(f"cone gates         {len(gates)}\n")
        handle.write(f"cone leaves        {len(leaves)}\n")
        for name in sorted(changed):
            handle.write(f"changed {name}\n")
        for name in sorted(new_registers):
            handle.write(f"new {name} behind {clock_gate[name]}\n")
    print(open(args.report).read().split("changed ")[0] if changed else open(args.report).read(), end="")


if __name__ == "__main__":
    main()
