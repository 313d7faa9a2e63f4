#!/usr/bin/env python3
"""Fails where the core reset reaches a pclk register outside its own domain

Usage: check_reset_domains.py NETLIST LIBERTY FIRST_STAGE
"""
import re
import sys
from itertools import product

# The core reset asserts with rst_n on every net that depends on it and at
# every register or macro output whose clear, preset or input it reaches.
# Enables and synchronous clears are mapped into the data input. Only
# FIRST_STAGE, the first stage of the core reset's pclk synchronizer, may
# take it there.
CORE_RESET = "rst_n"
CLOCK = "pclk"
# functional mode
HELD = {"test_mode": 0, "scan_en": 0}


def fail(message):
    print(f"FAIL {message}")
    print("check_reset_domains: FAIL, the check could not run")
    sys.exit(1)


# Liberty
def liberty_groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position, brace)
            if opening >= 0:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        yield match.group(1).strip(), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            node = ("not", unary())
        elif peek() == "(":
            take()
            node = either()
            take()
        else:
            word = take()
            node = ("const", int(word)) if word in ("0", "1") else ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


def read_liberty(path, wanted):
    text = open(path).read()
    cells = {}
    for name, body in liberty_groups(text, "cell"):
        if name not in wanted:
            continue
        cell = {"inputs": [], "outputs": {}, "ff": None, "clock_gate": None}
        for pin, pin_body in liberty_groups(body, "pin"):
            direction = attribute(pin_body, "direction")
            if direction == "input":
                cell["inputs"].append(pin)
                if attribute(pin_body, "clock_gate_clock_pin") == "true":
                    cell["clock_gate"] = pin
            elif direction == "output":
                function = attribute(pin_body, "function")
                cell["outputs"][pin] = parse_expression(function) if function else None
        for _, ff_body in liberty_groups(body, "ff"):
            cell["ff"] = {
                "clock": pins_of(parse_expression(attribute(ff_body, "clocked_on"))),
                "data": pins_of(parse_expression(attribute(ff_body, "next_state"))),
                "async": set().union(*(pins_of(parse_expression(attribute(ff_body, key)))
                                       for key in ("clear", "preset") if attribute(ff_body, key))),
            }
        cells[name] = cell
    return cells


# Netlist
NET = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-Fxz]+"


def nets_in(expression):
    return [token.replace(" ", "") for token in re.findall(NET, expression)]


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    for cell, name, connections in re.findall(
            r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: nets_in(expression)
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections)}
        instances.append((cell, name.lstrip("\\"), pins))
    assigns = [(nets_in(left), nets_in(right)) for left, right in re.findall(r"\bassign\s+(.*?)=(.*?);", body, re.S)]
    return ports, instances, assigns


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1])
        sys.exit(2)
    netlist, liberty, first_stage = sys.argv[1:]
    try:
        ports, instances, assigns = read_netlist(netlist)
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    if not instances:
        fail(f"no cells in {netlist}")
    try:
        cells = read_liberty(liberty, {cell for cell, _, _ in instances})
    except (OSError, ValueError) as error:
        fail(f"cannot read {liberty}: {error}")
    for port in (CORE_RESET, CLOCK):
        if ports.get(port) != "input":
            fail(f"no input port {port}")

    # drivers and loads
    driver = {}
    loads = {}
    for net, direction in ports.items():
        if direction == "input":
            driver[net] = ("port", net)
    for index, (cell, name, pins) in enumerate(instances):
        library = cells.get(cell)
        for pin, nets in pins.items():
            if library and pin in library["outputs"]:
                for net in nets:
                    driver[net] = ("cell", index, pin)
            else:
                for net in nets:
                    loads.setdefault(net, []).append((index, pin))
    for left, right in assigns:
        for target, source in zip(left, right):
            driver[target] = ("assign", source)
            loads.setdefault(source, []).append(("assign", target))
    # macro pins that nothing else drives are the macro's outputs
    macro_outputs = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell in cells:
            continue
        for pin, nets in pins.items():
            for net in nets:
                if net not in driver and not re.match(r"\d+'", net):
                    driver[net] = ("macro", index, pin)
                    macro_outputs.setdefault(index, []).append(net)

    # constants of functional mode
    value = {net: held for net, held in HELD.items() if net in ports}

    def net_value(net):
        literal = re.match(r"\d+'([bhd])([0-9a-fA-F]+)$", net)
        if literal:
            return int(literal.group(2), 16) & 1
        return value.get(net)

    tables = {}
    for cell, library in cells.items():
        for pin, tree in library["outputs"].items():
            if tree is None or library["ff"] or library["clock_gate"]:
                continue
            inputs = sorted(pins_of(tree))
            tables[(cell, pin)] = (inputs, {bits: evaluate(tree, dict(zip(inputs, bits)))
                                            for bits in product((0, 1), repeat=len(inputs))})

    def pin_values(index):
        cell, _, pins = instances[index]
        return {pin: net_value(nets[0]) if nets else None for pin, nets in pins.items()}

    def dependence(index, pin):
        """Constant output, or the inputs the output depends on in functional mode"""
        inputs, table = tables[(instances[index][0], pin)]
        known = pin_values(index)
        free = [name for name in inputs if known.get(name) is None]
        outcomes = set()
        relevant = set()
        for bits in product((0, 1), repeat=len(free)):
            assignment = dict(known)
            assignment.update(zip(free, bits))
            result = table[tuple(assignment[name] for name in inputs)]
            outcomes.add(result)
            for position, name in enumerate(free):
                flipped = dict(assignment)
                flipped[name] = 1 - bits[position]
                if table[tuple(flipped[other] for other in inputs)] != result:
                    relevant.add(name)
        return (outcomes.pop() if len(outcomes) == 1 else None), relevant

    changed = True
    while changed:
        changed = False
        for index, (cell, name, pins) in enumerate(instances):
            for pin in cells.get(cell, {"outputs": {}})["outputs"]:
                if (cell, pin) not in tables:
                    continue
                constant, _ = dependence(index, pin)
                for net in pins.get(pin, []):
                    if constant is not None and value.get(net) is None:
                        value[net] = constant
                        changed = True
        for left, right in assigns:
            for target, source in zip(left, right):
                if net_value(source) is not None and value.get(target) is None:
                    value[target] = net_value(source)
                    changed = True

    relevant_inputs = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin in cells.get(cell, {"outputs": {}})["outputs"]:
            if (cell, pin) in tables:
                relevant_inputs[(index, pin)] = dependence(index, pin)[1]

    # nets that assert asynchronously with the core reset
    origin = {CORE_RESET: CORE_RESET}
    pending = [CORE_RESET]
    while pending:
        net = pending.pop()
        for load in loads.get(net, []):
            if load[0] == "assign":
                outputs = [(load[1], origin[net])]
            else:
                index, pin = load
                cell, name, pins = instances[index]
                library = cells.get(cell)
                outputs = []
                if library is None:
                    outputs = [(target, name) for target in macro_outputs.get(index, [])]
                elif library["ff"]:
                    if pin in library["ff"]["async"] and net_value(net) is None:
                        outputs = [(target, name) for output in library["outputs"] for target in pins.get(output, [])]
                elif library["clock_gate"]:
                    outputs = []
                else:
                    for output in library["outputs"]:
                        if pin in relevant_inputs.get((index, output), ()):
                            outputs += [(target, origin[net]) for target in pins.get(output, [])]
            for target, source in outputs:
                if target not in origin:
                    origin[target] = source
                    pending.append(target)

    # clock of each register
    def clock_root(net, depth=0):
        while depth < 64:
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            if source[0] == "assign":
                net = source[1]
            elif source[0] == "cell":
                index, pin = source[1], source[2]
                cell, _, pins = instances[index]
                library = cells[cell]
                if library["clock_gate"]:
                    net = pins[library["clock_gate"]][0]
                else:
                    relevant = relevant_inputs.get((index, pin), set())
                    if len(relevant) != 1:
                        return None
                    net = pins[relevant.pop()][0]
            else:
                return None
            depth += 1
        return None

    def data_leaves(nets):
        """Register outputs, ports and macro outputs behind the given nets"""
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net_value(net) is not None:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None:
                continue
            if source[0] == "assign":
                stack.append(source[1])
                continue
            if source[0] == "cell":
                index, pin = source[1], source[2]
                cell, _, pins = instances[index]
                if (index, pin) in relevant_inputs:
                    stack += [pins[name][0] for name in relevant_inputs[(index, pin)] if pins.get(name)]
                    continue
            leaves.add(net)
        return leaves

    def source_name(net):
        source = driver.get(net)
        if source and source[0] in ("cell", "macro"):
            return instances[source[1]][1]
        return net

    registers = 0
    own_domain = 0
    unclocked = []
    violations = []
    first_stage_found = False
    for index, (cell, name, pins) in enumerate(instances):
        library = cells.get(cell)
        if not library or not library["ff"]:
            continue
        clock_pins = library["ff"]["clock"]
        roots = {clock_root(pins[pin][0]) for pin in clock_pins if pins.get(pin)}
        if None in roots or not roots:
            unclocked.append(name)
            continue
        if roots != {CLOCK}:
            continue
        registers += 1
        resets = [pins[pin][0] for pin in library["ff"]["async"] if pins.get(pin) and net_value(pins[pin][0]) is None]
        if any(net in origin for net in resets):
            own_domain += 1
            continue
        data = [pins[pin][0] for pin in library["ff"]["data"] if pins.get(pin)]
        reached = sorted(source_name(net) for net in data_leaves(data) if net in origin)
        if not reached:
            continue
        reset_name = ", ".join(sorted(source_name(net).split("$")[0] for net in data_leaves(resets))) or "none"
        name = name.split("$")[0]
        reached = [source.split("$")[0] for source in reached]
        if name == first_stage:
            first_stage_found = True
            print(f"first stage {name} (asynchronous reset {reset_name}) takes {', '.join(reached)}")
            continue
        violations.append(f"{name} (asynchronous reset {reset_name}) takes {', '.join(reached)} "
                          f"through its data input")

    print(f"{registers} registers clocked by {CLOCK}, {own_domain} of them reset by the core reset")
    status = 0
    if unclocked:
        print(f"FAIL no clock port found for {len(unclocked)} registers, for example {unclocked[0]}")
        status = 1
    if registers == 0:
        print(f"FAIL no register clocked by {CLOCK}")
        status = 1
    if not first_stage_found:
        print(f"FAIL no register {first_stage} takes the core reset")
        status = 1
    for line in violations:
        print(f"FAIL {line}")
    if violations:
        status = 1
        print(f"check_reset_domains: FAIL, {len(violations)} {CLOCK} registers outside the core reset's domain "
              f"take it through their logic")
    elif status:
        print("check_reset_domains: FAIL")
    else:
        print(f"check_reset_domains: PASS, only {first_stage} takes the core reset into {CLOCK} logic")
    sys.exit(status)


if __name__ == "__main__":
    main()
