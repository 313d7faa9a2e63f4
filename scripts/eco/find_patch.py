#!/usr/bin/env python3
"""Functional patch from a released netlist to a resynthesized one, in spare cells."""

import argparse
import itertools
import json
import random
import re
import sys

PATTERNS = 512
MAX_SUPPORT = 16
ANONYMOUS = re.compile(r"^_\d+_$")


# Liberty

def liberty_cells(paths):
    """Cell name to its pins: direction, function and whether it holds state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            cell = {"inputs": [], "outputs": {}, "sequential": bool(
                re.search(r"\b(ff|latch|ff_bank|latch_bank|memory)\s*\(", body))}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(2))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(2)] = function.group(1) if function else None
            cells[match.group(1)] = cell
    return cells


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if expression.strip() in ("0", "1"):
        return None, int(expression)
    return compile(expression.strip(), function, "eval"), None


# Netlist

TOKEN = re.compile(r"\\(\S+)\s|(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)|([A-Za-z_][\w$]*)(\[(\d+)(?::(\d+))?\])?|([{},])")


class Netlist:
    """A flat Yosys netlist: each net's driver and loads."""

    def __init__(self, path, cells):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        self.name = module.group(1)
        self.ranges = {}
        self.outputs = []
        self.inputs = []
        for match in re.finditer(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
            kind, msb, lsb, name = match.groups()
            name = name.lstrip("\\")
            if msb is not None:
                self.ranges[name] = (int(msb), int(lsb))
            bits = self.expand_name(name)
            if kind == "output":
                self.outputs += bits
            elif kind == "input":
                self.inputs += bits
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for bit in self.inputs:
            self.driver[bit] = ("leaf", "port:" + bit)
        body = text[module.end():]
        for match in re.finditer(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.M | re.S):
            cell_type, instance, connections = match.groups()
            if cell_type in ("module", "input", "output", "wire", "assign"):
                continue
            instance = instance.strip().lstrip("\\")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(((?:\\\S+\s|[^()])*)\)", connections):
                pins[pin.group(1)] = self.expand(pin.group(2))
            self.instances[instance] = (cell_type, pins)
            cell = cells.get(cell_type)
            for pin, bits in pins.items():
                output = cell is not None and pin in cell["outputs"]
                for position, bit in enumerate(bits):
                    if bit is None or bit.startswith("const"):
                        continue
                    index = len(bits) - 1 - position
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if output:
                        if not cell["sequential"] and cell["outputs"][pin] is not None:
                            self.driver[bit] = ("gate", instance, pin)
                        else:
                            self.driver[bit] = ("leaf", f"{instance}/{pin_name}")
                    elif cell is None:
                        raise SystemExit(f"{path}: no Liberty cell {cell_type} ({instance})")
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin_name))

    def expand_name(self, name, index=None, low=None):
        if index is not None:
            high = int(index)
            low = high if low is None else int(low)
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expand(self, expression):
        bits = []
        for match in TOKEN.finditer(expression + " "):
            escaped, width, base, digits, name, _, index, low = match.groups()[:8]
            if escaped:
                bits.append(escaped)
            elif width:
                value = int(digits.replace("_", "").replace("x", "0").replace("z", "0"),
                            {"b": 2, "h": 16, "d": 10}[base])
                bits += [f"const{(value >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
            elif name:
                bits += self.expand_name(name, index, low)
        return bits


class Simulator:
    """Bit-parallel values of every net, from values given to the leaves."""

    def __init__(self, netlist, cells, leaf_value, width):
        self.netlist = netlist
        self.cells = cells
        self.leaf_value = leaf_value
        self.mask = (1 << width) - 1
        self.values = {"const0": 0, "const1": self.mask}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.leaf_value("net:" + current)
                stack.pop()
                continue
            if driver[0] == "leaf":
                self.values[current] = self.leaf_value(driver[1])
                stack.pop()
                continue
            _, instance, pin = driver
            cell_type, pins = self.netlist.instances[instance]
            inputs = {name: pins[name][0] for name in self.cells[cell_type]["inputs"] if name in pins}
            missing = [bit for bit in inputs.values() if bit not in self.values]
            if missing:
                stack += missing
                continue
            self.values[current] = self.evaluate(cell_type, pin, {name: self.values[bit] for name, bit in inputs.items()})
            stack.pop()
        return self.values[net]

    def evaluate(self, cell_type, pin, inputs):
        key = (cell_type, pin)
        if key not in self.compiled:
            self.compiled[key] = python_function(self.cells[cell_type]["outputs"][pin])
        code, constant = self.compiled[key]
        if code is None:
            return self.mask if constant else 0
        return eval(code, {}, dict(inputs)) & self.mask


def random_leaves(seed):
    cache = {}

    def value(leaf):
        if leaf not in cache:
            cache[leaf] = random.Random(f"{seed}:{leaf}").getrandbits(PATTERNS)
        return cache[leaf]
    return value


def support(netlist, net):
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("const"):
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            leaves.add("net:" + current)
        elif driver[0] == "leaf":
            leaves.add(driver[1])
        else:
            cell_type, pins = netlist.instances[driver[1]]
            for name, bits in pins.items():
                if name != driver[2] and bits and bits[0] is not None:
                    if name in CELLS[cell_type]["inputs"]:
                        stack.append(bits[0])
    return leaves


def patched_leaf_name(leaf, alias):
    instance, _, pin = leaf.partition("/")
    return f"{alias[instance]}/{pin}" if instance in alias else leaf


def leaf_nets(netlist, leaves):
    nets = {}
    for net, driver in netlist.driver.items():
        leaf = driver[1] if driver[0] == "leaf" else None
        if leaf in leaves:
            nets.setdefault(leaf, []).append(net)
    for leaf in leaves:
        if leaf.startswith("net:"):
            nets.setdefault(leaf, []).append(leaf[4:])
    return nets


def closure(netlist, start_nets):
    """Gate outputs whose every input lies in the cone of the start nets."""
    inside = set(start_nets) | {"const0", "const1"}
    frontier = list(start_nets)
    while frontier:
        net = frontier.pop()
        for instance, _ in netlist.loads.get(net, []):
            cell_type, pins = netlist.instances[instance]
            cell = CELLS[cell_type]
            if cell["sequential"]:
                continue
            inputs = [pins[name][0] for name in cell["inputs"] if name in pins]
            if all(bit in inside for bit in inputs):
                for pin in cell["outputs"]:
                    out = pins.get(pin, [None])[0]
                    if out is not None and out not in inside and cell["outputs"][pin] is not None:
                        inside.add(out)
                        frontier.append(out)
    return inside - {"const0", "const1"}


def reference(netlist, net):
    driver = netlist.driver[net]
    if driver[0] == "gate":
        return {"inst": driver[1], "pin": driver[2], "net": net}
    if driver[1].startswith("port:"):
        return {"port": driver[1][5:], "net": net}
    instance, pin = driver[1].split("/", 1)
    return {"inst": instance, "pin": pin, "net": net}


def single_gates(spares, candidates, mask):
    """Every spare gate on every ordered choice of candidate nets, with its value."""
    for cell_type in spares:
        cell = CELLS[cell_type]
        pin = next(iter(cell["outputs"]))
        code, _ = python_function(cell["outputs"][pin])
        for inputs in itertools.permutations(list(candidates), len(cell["inputs"])):
            values = dict(zip(cell["inputs"], (candidates[name] for name in inputs)))
            yield cell_type, dict(zip(cell["inputs"], inputs)), eval(code, {}, values) & mask


def search(target, candidates, spares, width):
    """Patches of one spare gate, or a gate fed by another, equal to target."""
    mask = (1 << width) - 1
    found = [[{"cell": cell_type, "inputs": inputs}]
             for cell_type, inputs, value in single_gates(spares, candidates, mask) if value == target]
    if found:
        return found
    first_stage = {}
    for cell_type, inputs, value in single_gates(spares, candidates, mask):
        if value not in first_stage and value not in candidates.values():
            first_stage[value] = {"cell": cell_type, "inputs": inputs}
    for cell_type in spares:
        cell = CELLS[cell_type]
        if len(cell["inputs"]) > 2:
            continue
        pin = next(iter(cell["outputs"]))
        code, _ = python_function(cell["outputs"][pin])
        for value, gate in first_stage.items():
            pool = dict(candidates)
            pool["@0"] = value
            for inputs in itertools.permutations(list(pool), len(cell["inputs"])):
                if "@0" not in inputs:
                    continue
                values = dict(zip(cell["inputs"], (pool[name] for name in inputs)))
                if eval(code, {}, values) & mask == target:
                    found.append([gate, {"cell": cell_type, "inputs": dict(zip(cell["inputs"], inputs))}])
        if len(found) >= 20:
            break
    return found


def main():
    global CELLS
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    CELLS = liberty_cells(arguments.liberty)
    released = Netlist(arguments.released, CELLS)
    patched = Netlist(arguments.patched, CELLS)
    for cell_type in arguments.spares:
        if cell_type not in CELLS:
            raise SystemExit(f"no Liberty cell {cell_type}")

    # Registers that synthesis named differently in the two netlists are
    # paired by their next state. Those that lack a partner of their name, or
    # whose next state differs from it, are held at 0 in both, and the set
    # grows until it is closed; then each is paired with the register of
    # equal next state, its own name first, or keeps its name where none has
    # it (a real change). A wrong pairing shows later as a difference past
    # the support limit.
    def stateful(netlist, instance):
        cell = CELLS[netlist.instances[instance][0]]
        return cell["sequential"] or any(function is None for function in cell["outputs"].values())

    def next_state(simulator, netlist, instance):
        cell_type, pins = netlist.instances[instance]
        return tuple(simulator.value(bit) for pin in CELLS[cell_type]["inputs"]
                     if pin not in ("CLK", "RESET_B") for bit in pins.get(pin, []))

    registers_old = sorted(i for i in released.instances if stateful(released, i))
    registers_new = sorted(i for i in patched.instances if stateful(patched, i))
    common = sorted(set(registers_old) & set(registers_new))
    held_old = set(registers_old) - set(common)
    held_new = set(registers_new) - set(common)
    base = random_leaves("eco")
    while True:
        old = Simulator(released, CELLS, lambda leaf: 0 if leaf.split("/")[0] in held_old else base(leaf), PATTERNS)
        new = Simulator(patched, CELLS, lambda leaf: 0 if leaf.split("/")[0] in held_new else base(leaf), PATTERNS)
        state_old = {i: next_state(old, released, i) for i in registers_old}
        state_new = {i: next_state(new, patched, i) for i in registers_new}
        differing = {i for i in common if state_old[i] != state_new[i]}
        if differing <= held_old:
            break
        held_old |= differing
        held_new |= differing
    by_state = {}
    for instance in held_old:
        by_state.setdefault(state_old[instance], []).append(instance)
    alias = {}
    for instance in sorted(held_new):
        match = by_state.get(state_new[instance], [])
        if instance in match:
            match = [instance]
        if len(match) > 1:
            raise SystemExit(f"{instance}: {len(match)} registers of the released netlist have its next state")
        if match:
            alias[instance] = match[0]
        elif instance in released.instances:
            alias[instance] = instance
        else:
            raise SystemExit(f"{instance}: no register of the released netlist has its next state or its name")
    unpaired = held_old - set(alias.values())
    if unpaired:
        raise SystemExit("registers of the released netlist left unpaired: " + " ".join(sorted(unpaired)))
    renamed = {new_name: old_name for new_name, old_name in alias.items() if new_name != old_name}
    print(f"{len(renamed)} registers paired by next state: "
          + " ".join(f"{new_name}={old_name}" for new_name, old_name in sorted(renamed.items())))

    def patched_leaf(leaf):
        return base(patched_leaf_name(leaf, alias))

    # Inputs of every register, macro and clock gate, and every output port,
    # in both netlists under the same random leaves
    old = Simulator(released, CELLS, base, PATTERNS)
    new = Simulator(patched, CELLS, patched_leaf, PATTERNS)
    readers = []
    for instance, (cell_type, pins) in patched.instances.items():
        cell = CELLS[cell_type]
        if not cell["sequential"] and all(function is not None for function in cell["outputs"].values()):
            continue
        released_pins = released.instances[alias.get(instance, instance)][1]
        for pin in cell["inputs"]:
            for position, bit in enumerate(pins.get(pin, [])):
                readers.append(((instance, pin, position), released_pins[pin][position], bit))
    readers += [(("port", bit, 0), bit, bit) for bit in patched.outputs]
    points = {}
    for load, released_net, patched_net in readers:
        if old.value(released_net) != new.value(patched_net):
            points.setdefault((released_net, patched_net), []).append(load)
    print(f"{len(readers)} register, macro and port inputs compared on {PATTERNS} random states, "
          f"{sum(len(loads) for loads in points.values())} differ")
    if not points:
        raise SystemExit("the two netlists agree on every register, macro and port input")

    result = {"released": arguments.released, "patched": arguments.patched, "paired": renamed, "points": []}
    for (net, patched_net), differing_loads in sorted(points.items()):
        leaf_set = {patched_leaf_name(leaf, alias) for leaf in support(patched, patched_net)} | support(released, net)
        print(f"{net}: {len(leaf_set)} leaves: " + " ".join(sorted(leaf_set)))
        if len(leaf_set) > MAX_SUPPORT:
            raise SystemExit(f"{net}: support of {len(leaf_set)} leaves is past {MAX_SUPPORT}")

        # Exhaustive values over the support
        order = sorted(leaf_set)
        width = 1 << len(order)
        table = {}
        for index, leaf in enumerate(order):
            value = 0
            for row in range(width):
                if row >> index & 1:
                    value |= 1 << row
            table[leaf] = value
        exact_old = Simulator(released, CELLS, lambda leaf: table[leaf], width)
        exact_new = Simulator(patched, CELLS, lambda leaf: table[patched_leaf_name(leaf, alias)], width)
        target = exact_new.value(patched_net)
        if target == exact_old.value(net):
            raise SystemExit(f"{net}: equal over its whole support, random states disagreed")

        start = [bit for nets in leaf_nets(released, leaf_set).values() for bit in nets]
        region = closure(released, start) | set(start)
        candidates = {}
        for candidate in sorted(region):
            value = exact_old.value(candidate)
            if value not in candidates.values() and value not in (0, (1 << width) - 1):
                candidates[candidate] = value
        print(f"{net}: {len(candidates)} distinct functions in the released netlist over these leaves")
        patches = search(target, candidates, arguments.spares, width)
        if not patches:
            raise SystemExit(f"{net}: no patch of one or two spare gates")
        size = min(len(patch) for patch in patches)
        patches = [patch for patch in patches if len(patch) == size][:20]
        for patch in patches:
            for gate in patch:
                gate["inputs"] = {pin: ({"gate": 0} if source == "@0" else reference(released, source))
                                  for pin, source in gate["inputs"].items()}
        loads = []
        for instance, pin, position in differing_loads:
            if instance == "port":
                loads.append({"port": pin})
            else:
                width_of_pin = len(released.instances[instance][1][pin])
                name = pin if width_of_pin == 1 else f"{pin}[{width_of_pin - 1 - position}]"
                loads.append({"inst": instance, "pin": name})
        result["points"].append({"net": net, "patched_net": patched_net, "loads": loads, "patches": patches})
        print(f"{net}: {len(patches)} patches of {size} gate(s), first: " + json.dumps(patches[0]))

    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
