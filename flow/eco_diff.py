#!/usr/bin/env python3
"""Finds the logic that a functional change needs in a released netlist.

Usage: eco_diff.py RELEASED.json PATCHED.json LIBERTY_DIR EDITS.txt

Both netlists are flat Yosys JSON (flow/eco_netlists.ys). The released one is the routed database's, the patched
one the patched RTL synthesized with the release's settings. Registers keep their names in both.
"""
import glob
import gzip
import json
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}
INSERTED_OUTPUTS = re.compile(r"scan_out(\[\d+\])?$")  # the chains exist only in the released netlist


# LIBERTY FUNCTIONS
def read_liberty(folder):
    cells = {}
    paths = sorted(glob.glob(f"{folder}/asap7sc7p5t_*_SS_nldm_2*.lib*"))
    if not paths:
        sys.exit(f"eco_diff: no Liberty in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError(f"eco_diff: cannot read function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLISTS
class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            data = json.load(handle)
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top") or len(data["modules"]) == 1]
        module = data["modules"][tops[0]] if tops else None
        if module is None:
            sys.exit(f"eco_diff: no top module in {path}")
        self.library = library
        self.names = {}
        for name, entry in module["netnames"].items():
            for index, bit in enumerate(entry["bits"]):
                label = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
                if isinstance(bit, int) and (bit not in self.names or entry.get("hide_name", 0) == 0):
                    if bit not in self.names or self.names[bit].startswith("$"):
                        self.names[bit] = label
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
                (self.inputs if port["direction"] == "input" else self.outputs)[label] = bit
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind not in library:
                sys.exit(f"eco_diff: cell {name} of unknown type {kind}")
            pins = {pin: bits[0] for pin, bits in cell["connections"].items() if bits}
            self.cells[name] = (kind, pins)
            for pin, bit in pins.items():
                direction = library[kind]["pins"].get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[bit] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(bit, []).append((name, pin))

    def sequential(self, name):
        return self.library[self.cells[name][0]]["sequential"]

    def simulate(self, seed_values):
        values = {"0": 0, "1": MASK, "x": 0, "z": 0}
        for label, bit in self.inputs.items():
            values[bit] = seed_values(("input", label))
        for name, (kind, pins) in self.cells.items():
            if self.sequential(name):
                for pin, bit in pins.items():
                    if self.library[kind]["pins"].get(pin, (None,))[0] == "output":
                        values[bit] = seed_values(("state", name, pin))
        functions = {}
        order = []
        state = {}

        def visit(name):
            stack = [(name, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    if state[current] == 1:
                        pass
                    continue
                state[current] = 1
                stack.append((current, True))
                kind, pins = self.cells[current]
                for pin, bit in pins.items():
                    if self.library[kind]["pins"].get(pin, (None,))[0] != "input":
                        continue
                    source = self.driver.get(bit)
                    if source and not self.sequential(source[0]) and not state.get(source[0]):
                        stack.append((source[0], False))

        for name in sorted(self.cells):
            if not self.sequential(name):
                visit(name)
        for name in order:
            kind, pins = self.cells[name]
            cell = self.library[kind]
            inputs = {pin: values.get(bit, 0) for pin, bit in pins.items() if cell["pins"].get(pin, (None,))[0] == "input"}
            for pin, bit in pins.items():
                direction, function = cell["pins"].get(pin, (None, None))
                if direction != "output":
                    continue
                if function is None:
                    values[bit] = seed_values(("state", name, pin))
                    continue
                if function not in functions:
                    functions[function] = compile_function(function)
                values[bit] = evaluate(functions[function], inputs)
        return values


def is_buffer(library, kind):
    pins = library[kind]["pins"]
    outputs = [function for direction, function in pins.values() if direction == "output"]
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    return len(outputs) == 1 and len(inputs) == 1 and outputs[0] == inputs[0]


def main():
    released_path, patched_path, liberty_dir, edits_path = sys.argv[1:5]
    library = read_liberty(liberty_dir)
    released = Netlist(released_path, library)
    patched = Netlist(patched_path, library)

    # RANDOM STIMULUS
    # Inputs and register outputs of the same name get the same random words in both netlists. The scan controls are
    # held low, so that the released netlist's scan flops compare by their functional data input.
    cache = {}

    def seed_values(key):
        if key[0] == "input" and key[1] in HELD_INPUTS:
            return MASK if HELD_INPUTS[key[1]] else 0
        if key not in cache:
            cache[key] = random.Random(repr(key)).getrandbits(WIDTH)
        return cache[key]

    released_values = released.simulate(seed_values)
    patched_values = patched.simulate(seed_values)

    # CHANGED REGISTERS
    changed = []
    registers = sorted(name for name in patched.cells if patched.sequential(name))
    missing = [name for name in registers if name not in released.cells]
    if missing:
        sys.exit(f"eco_diff: {len(missing)} registers of the patched netlist are not in the released one, "
                 f"first {missing[0]}")
    for name in registers:
        data = patched.cells[name][1].get("D")
        if data is None:
            continue
        released_data = released.cells[name][1].get("D")
        if patched_values.get(data) != released_values.get(released_data):
            changed.append(name)
    changed_outputs = [label for label, bit in patched.outputs.items()
                       if label in released.outputs and not INSERTED_OUTPUTS.match(label) and patched_values.get(bit) != released_values.get(released.outputs[label])]
    print(f"eco_diff: {len(registers)} registers compared, {len(changed)} changed: {' '.join(changed)}")
    if changed_outputs:
        sys.exit(f"eco_diff: outputs changed too, which this script does not patch: {' '.join(changed_outputs)}")
    if not changed:
        sys.exit("eco_diff: the patched netlist equals the released one")

    # NETS OF THE RELEASE BY FUNCTION
    by_value = {}
    for bit, value in released_values.items():
        if isinstance(bit, int) and bit in released.driver:
            by_value.setdefault(value, []).append(bit)

    def fanout_free_cone(bit):
        cone = set()
        frontier = [bit]
        while frontier:
            current = frontier.pop()
            source = released.driver.get(current)
            if not source or released.sequential(source[0]) or source[0] in cone:
                continue
            loads = released.loads.get(current, [])
            if current != bit and any(load[0] not in cone for load in loads):
                continue
            cone.add(source[0])
            kind, pins = released.cells[source[0]]
            for pin, input_bit in pins.items():
                if library[kind]["pins"].get(pin, (None,))[0] == "input":
                    frontier.append(input_bit)
        return cone

    # PATCH CONES
    # Each changed register's new data cone is copied from the patched netlist, down to the first nets whose
    # function the release already has. Buffers are passed through, since the release has its own.
    edits = []
    new_cells = {}
    new_nets = {}
    reuse = {}
    for register in changed:
        prefix = register.rsplit("/", 1)[0] + "/" if "/" in register else ""
        released_data = released.cells[register][1]["D"]
        root_bit = released_data
        while True:
            source = released.driver.get(root_bit)
            if not source or not is_buffer(library, released.cells[source[0]][0]):
                break
            root_bit = released.cells[source[0]][1][[pin for pin in released.cells[source[0]][1]
                                                      if library[released.cells[source[0]][0]]["pins"][pin][0] == "input"][0]]
        old_cone = fanout_free_cone(root_bit)

        # A net of the old cone serves too, and then keeps its cells, but a net outside it is taken first.
        def existing(bit):
            candidates = by_value.get(patched_values.get(bit), [])
            if not candidates:
                return None

            def rank(candidate):
                cell = released.driver[candidate][0]
                return (cell in old_cone,
                        not released.sequential(cell),
                        released.cells[cell][0].startswith("HB"),
                        len(released.loads.get(candidate, [])),
                        released.names.get(candidate, ""))
            return min(candidates, key=rank)

        def realize(bit):
            if bit in ("0", "1"):
                return f"const {bit}"
            found = existing(bit)
            if found is not None:
                reuse[bit] = released.names[found]
                return f"net {released.names[found]}"
            if bit in new_nets:
                return f"new {new_nets[bit]}"
            source = patched.driver.get(bit)
            if source is None:
                sys.exit(f"eco_diff: net {patched.names.get(bit, bit)} has no driver and no match in the release")
            name, pin = source
            kind, pins = patched.cells[name]
            if patched.sequential(name):
                sys.exit(f"eco_diff: register output {name}/{pin} has no match in the release")
            if is_buffer(library, kind):
                input_pin = [p for p in pins if library[kind]["pins"][p][0] == "input"][0]
                return realize(pins[input_pin])
            index = len(new_nets)
            cell_name = f"{prefix}eco_{index}"
            net_name = f"{prefix}eco_net_{index}"
            new_nets[bit] = net_name
            new_cells[cell_name] = None
            connections = []
            for input_pin, input_bit in sorted(pins.items()):
                if library[kind]["pins"][input_pin][0] == "input":
                    connections.append((input_pin, realize(input_bit)))
            new_cells[cell_name] = (kind, pin, net_name, connections)
            return f"new {net_name}"

        root = realize(patched.cells[register][1]["D"])
        edits.append(("drive", released.names[root_bit], root, register))
        print(f"eco_diff: {register}: data net {released.names[released_data]}, cone root {released.names[root_bit]}, "
              f"{len(old_cone)} cells in its fanout-free cone")

    with open(edits_path, "w") as out:
        for cell_name, (kind, pin, net_name, connections) in new_cells.items():
            out.write(f"cell {cell_name} {kind} {pin} {net_name}\n")
            for input_pin, source in connections:
                out.write(f"pin {cell_name} {input_pin} {source}\n")
        for kind, net_name, source, register in edits:
            out.write(f"{kind} {net_name} {source} {register}\n")
    print(f"eco_diff: {len(new_cells)} new cells, {len(reuse)} nets of the release reused")
    for cell_name, (kind, pin, net_name, connections) in new_cells.items():
        print(f"  {cell_name} {kind} {pin} -> {net_name}: " + ", ".join(f"{p}={s}" for p, s in connections))


if __name__ == "__main__":
    main()
