#!/usr/bin/env python3
"""Metal-only patch of the spare revision's top: the changed cones built from spare cells.

The cones are given as next-state expressions in a cone file. Each expression is first checked against
the revision's synthesized netlist on random values, so that a wrong cone file stops here. Where the
layout already has a net of a subexpression's value (or its complement), that net is used. The rest is
mapped onto two-input spare kinds, with the polarity of every net chosen so that the fewest cells are
used, and each cell is laid onto the free spare of a fitting kind nearest to its loads. The patched
layout is then simulated on a second seed: its changed cones against the synthesized netlist, and every
other register input and output port against the start. Writes the patch as odb commands and a table of
the cells used.
"""

import argparse
import ast
import itertools
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "launch"))
from patch_cones import ALL, WIDTH, Netlist, Values, read_liberty, register_key, roots, simulate  # noqa: E402


# Cone file
def read_cones(path):
    registers = []
    targets = []
    shared = []
    assumptions = []
    with open(path) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if line.startswith("register "):
            words = line.split()
            if len(words) != 5 or words[3] != "near":
                sys.exit(f"cones: line {number}: register NAME CLOCK near INSTANCE")
            registers.append({"name": words[1], "clock": words[2], "near": words[4]})
            continue
        if line.startswith("assume "):
            try:
                assumptions.append((ast.parse(line[7:].strip(), mode="eval").body, number))
            except SyntaxError as error:
                sys.exit(f"cones: line {number}: {error}")
            continue
        if line.startswith("let "):
            name, right = line[4:].split("=", 1)
            try:
                shared.append((name.strip(), ast.parse(right.strip(), mode="eval").body, number))
            except SyntaxError as error:
                sys.exit(f"cones: line {number}: {error}")
            continue
        if "=" not in line:
            sys.exit(f"cones: line {number}: not an assignment")
        left, right = line.split("=", 1)
        match = re.fullmatch(r"\s*D\(([^)]*)\)\s*", left)
        if not match:
            sys.exit(f"cones: line {number}: the target must be D(register)")
        try:
            tree = ast.parse(right.strip(), mode="eval").body
        except SyntaxError as error:
            sys.exit(f"cones: line {number}: {error}")
        targets.append((match.group(1).strip(), tree, number))
    return registers, shared, targets, assumptions


# Value of an assumption, a condition on register outputs and ports that the design never leaves, on one
# seed's random values. Patterns where it fails are left out of both comparisons.
def assumed(tree, values, number):
    if isinstance(tree, ast.BinOp) and isinstance(tree.op, (ast.BitAnd, ast.BitOr)):
        left = assumed(tree.left, values, number)
        right = assumed(tree.right, values, number)
        return left & right if isinstance(tree.op, ast.BitAnd) else left | right
    if isinstance(tree, ast.UnaryOp) and isinstance(tree.op, ast.Invert):
        return ~assumed(tree.operand, values, number) & ALL
    if (isinstance(tree, ast.Call) and isinstance(tree.func, ast.Name) and tree.func.id in ("Q", "PORT")
            and len(tree.args) == 1 and isinstance(tree.args[0], ast.Constant)):
        if tree.func.id == "Q":
            return ~values(("register", tree.args[0].value, "QN")) & ALL
        return values(("port", tree.args[0].value))
    sys.exit(f"cones: line {number}: an assumption takes only &, |, ~, Q() and PORT()")


def assumed_mask(assumptions, values):
    mask = ALL
    for tree, number in assumptions:
        mask &= assumed(tree, values, number)
    return mask


# Expression nodes: ("leaf", net, positive), ("and"|"or", [children]), ("not", child), ("strong", child)
class Builder:
    def __init__(self, layout, signature, new_values, by_value):
        self.layout = layout
        self.signature = signature
        self.new_values = new_values
        self.by_value = by_value
        self.shared = {}
        self.shared_ids = set()
        self.normal_memo = {}
        self.reuse_memo = {}
        self.register_d = {}
        self.register_qn = {}
        for name, (master, pins) in layout.instances.items():
            if layout.kind(name) == "seq" and "QN" in pins:
                key = register_key(name)
                self.register_qn[key] = pins["QN"]
                self.register_d[key] = pins.get("D")

    def value(self, node):
        kind = node[0]
        if kind == "leaf":
            value = self.leaf_value(node[1])
            return value if node[2] else ~value & ALL
        if kind == "not":
            return ~self.value(node[1]) & ALL
        if kind == "strong":
            return self.value(node[1])
        result = ALL if kind == "and" else 0
        for child in node[1]:
            result = result & self.value(child) if kind == "and" else result | self.value(child)
        return result

    def leaf_value(self, net):
        if net in self.new_values:
            return self.new_values[net]
        return self.signature[net]

    def convert(self, tree, number):
        if isinstance(tree, ast.BinOp) and isinstance(tree.op, (ast.BitAnd, ast.BitOr)):
            kind = "and" if isinstance(tree.op, ast.BitAnd) else "or"
            children = []
            for side in (tree.left, tree.right):
                child = self.convert(side, number)
                flatten = child[0] == kind and id(child) not in self.shared_ids
                children += child[1] if flatten else [child]
            return (kind, children)
        if isinstance(tree, ast.UnaryOp) and isinstance(tree.op, ast.Invert):
            return ("not", self.convert(tree.operand, number))
        if isinstance(tree, ast.Call) and isinstance(tree.func, ast.Name):
            function = tree.func.id
            if function == "strong":
                return ("strong", self.convert(tree.args[0], number))
            if function == "L":
                name = tree.args[0].value
                if name not in self.shared:
                    sys.exit(f"cones: line {number}: {name} is not defined above")
                return self.shared[name]
            if len(tree.args) != 1 or not isinstance(tree.args[0], ast.Constant):
                sys.exit(f"cones: line {number}: {function} takes one quoted name")
            name = tree.args[0].value
            if function == "Q":
                if name in self.new_registers:
                    return ("leaf", f"new:{name}", False)
                if name not in self.register_qn:
                    sys.exit(f"cones: line {number}: no register {name} in the layout")
                # The register's output or a buffered copy of it, whichever has the most setup slack, so
                # that the new load falls on the least critical net
                candidates = [tap for tap in self.taps.get(name, []) if tap[1] in self.signature]
                if not candidates:
                    return ("leaf", self.register_qn[name], False)
                # An inverted copy costs the cone an inverter where its other leaves are QN, so it must
                # bring more slack than that.
                slack, net, inverted = max(candidates, key=lambda tap: (tap[0] - (10 if tap[2] else 0),
                                                                         tap[1] == self.register_qn[name]))
                return ("leaf", net, inverted)
            if function == "OLD":
                if name not in self.register_d:
                    sys.exit(f"cones: line {number}: no register {name} in the layout")
                return ("leaf", self.register_d[name], True)
            if function == "PORT":
                if name not in self.signature:
                    sys.exit(f"cones: line {number}: no input port {name}")
                # A port meets a buffer before any logic, so the cone reads the net behind the port's
                # chain of buffers, where the port's other loads sit.
                net = self.layout.resolve(name)
                for step in range(8):
                    loads = [load for load in self.layout.loads.get(net, []) if load[0] in self.layout.instances]
                    if len(loads) != 1:
                        break
                    master, pins = self.layout.instances[loads[0][0]]
                    outputs = [pin_net for pin, pin_net in pins.items()
                               if self.layout.cells[master]["pins"].get(pin, ("input", None)) == ("output", "A")]
                    if len(outputs) != 1:
                        break
                    net = outputs[0]
                if net == self.layout.resolve(name):
                    sys.exit(f"cones: line {number}: port {name} meets no buffer")
                return ("leaf", net, True)
            sys.exit(f"cones: line {number}: unknown function {function}")
        sys.exit(f"cones: line {number}: only &, |, ~, Q(), OLD(), PORT() and strong() are allowed")

    # Push inversions down to the leaves.
    def normal(self, node, invert=False):
        key = (id(node), invert)
        if key not in self.normal_memo:
            self.normal_memo[key] = (self.normal_node(node, invert), node)
        return self.normal_memo[key][0]

    def normal_node(self, node, invert):
        kind = node[0]
        if kind == "leaf":
            return ("leaf", node[1], node[2] != invert)
        if kind == "not":
            return self.normal(node[1], not invert)
        if kind == "strong":
            return ("strong", self.normal(node[1], invert))
        if invert:
            kind = "or" if kind == "and" else "and"
        return (kind, [self.normal(child, invert) for child in node[1]])

    # An existing net for a node's value, or for that of a subset of its children
    def existing(self, value):
        if value in self.by_value:
            return ("leaf", self.by_value[value], True)
        if (~value & ALL) in self.by_value:
            return ("leaf", self.by_value[~value & ALL], False)
        return None

    def reuse(self, node):
        if id(node) not in self.reuse_memo:
            self.reuse_memo[id(node)] = (self.reuse_node(node), node)
        return self.reuse_memo[id(node)][0]

    def reuse_node(self, node):
        kind = node[0]
        if kind == "leaf":
            return node
        if kind == "strong":
            return ("strong", self.reuse(node[1]))
        found = self.existing(self.value(node))
        if found and not any(leaf[1].startswith("new:") for leaf in self.leaves(node)):
            return found
        children = [self.reuse(child) for child in node[1]]
        changed = True
        while changed and len(children) > 2:
            changed = False
            plain = [index for index, child in enumerate(children)
                     if not any(leaf[1].startswith("new:") for leaf in self.leaves(child))]
            for size in range(len(plain) - 1, 1, -1):
                for subset in itertools.combinations(plain, size):
                    value = self.value((kind, [children[i] for i in subset]))
                    found = self.existing(value)
                    if found:
                        children = [child for index, child in enumerate(children) if index not in subset] + [found]
                        changed = True
                        break
                if changed:
                    break
        return (kind, children)

    def leaves(self, node):
        if node[0] == "leaf":
            return [node]
        if node[0] in ("not", "strong"):
            return self.leaves(node[1])
        return [leaf for child in node[1] for leaf in self.leaves(child)]


# Two-input realizations: (operation, input polarities) -> [(family, output polarity, tied pin value)]
REALIZATIONS = {
    ("or", True): [("OR2", True, None), ("NOR2", False, None), ("OA21", True, 1)],
    ("or", False): [("NAND2", True, None), ("AND2", False, None), ("AO21", False, 0)],
    ("and", True): [("AND2", True, None), ("NAND2", False, None), ("AO21", True, 0)],
    ("and", False): [("NOR2", True, None), ("OR2", False, None), ("OA21", False, 1)],
}
INPUT_PINS = {"INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AND2": ["A", "B"],
              "OR2": ["A", "B"], "XOR2": ["A", "B"], "AO21": ["A1", "A2"], "OA21": ["A1", "A2"], "HB": ["A"]}
TIED_PIN = {"AO21": "B", "OA21": "B", "XOR2": "B"}

# A group holds two each of the inverting gates and one of the others, so at equal cell counts the
# mapping takes the inverting ones.
# Delay of one level of spare cells with its wire, as the pairing of terms counts it
level_ps = 150.0

WEIGHT = {"INV": 1.0, "NAND2": 1.0, "NOR2": 1.0, "AND2": 1.05, "OR2": 1.05, "AO21": 1.1, "OA21": 1.1}
OUTPUT_PIN = "Y"


def family(master):
    match = re.match(r"(INV|BUF|NAND2|NOR2|AND2|OR2|XOR2|AO21|OA21|HB1|SDFH|TIEHI|TIELO)", master)
    if not match:
        return None
    name = match.group(1)
    return "HB" if name == "HB1" else name


class Mapper:
    """Cost of a node in each polarity, and the cells that give it"""

    def __init__(self, weights, binary_memo=None, slacks=None):
        self.weights = weights
        self.slacks = slacks or {}
        self.memo = {}
        self.binary_memo = {} if binary_memo is None else binary_memo

    def slack(self, node):
        if node[0] == "leaf":
            return self.slacks.get(node[1], 1e4)
        if node[0] in ("and", "or"):
            return min(self.slack(child) for child in node[1]) - level_ps
        return 1e4

    def binary(self, node):
        if id(node) not in self.binary_memo:
            self.binary_memo[id(node)] = (self.binary_node(node), node)
        return self.binary_memo[id(node)][0]

    def binary_node(self, node):
        kind = node[0]
        if kind in ("and", "or") and len(node[1]) > 2:
            # Pairs are formed from the terms with the most slack first, so that a late term passes the
            # fewest cells; terms of one polarity pair first, so that a pair needs no inverter.
            items = [(self.slack(child), child[0] == "leaf" and not child[2], index, self.binary(child))
                     for index, child in enumerate(node[1])]
            counter = len(items)
            while len(items) > 2:
                items.sort(key=lambda item: (-item[0], item[1], item[2]))
                first, second = items[0], items[1]
                for other in items[2:]:
                    if other[1] == first[1] and second[1] != first[1] and abs(other[0] - second[0]) < 60:
                        second = other
                        break
                items.remove(first)
                items.remove(second)
                counter += 1
                items.append((min(first[0], second[0]) - level_ps, first[1], counter, (kind, [first[3], second[3]])))
            return (kind, [item[3] for item in items])
        if kind in ("and", "or"):
            return (kind, [self.binary(child) for child in node[1]])
        if kind == "strong":
            return ("strong", self.binary(node[1]))
        return node

    def cost(self, node, positive):
        key = (id(node), positive)
        if key in self.memo:
            return self.memo[key][0]
        kind = node[0]
        if kind == "leaf":
            result = (0, None) if node[2] == positive else (self.weights["INV"], ("INV", None))
        elif kind == "strong":
            result = (self.cost(node[1], True) + 1, ("BUF", None)) if positive else \
                (self.cost(node[1], True) + 1 + self.weights["INV"], ("INVOUT", None))
        else:
            best = None
            for inputs in (True, False):
                base = sum(self.cost(child, inputs) for child in node[1])
                for name, output, tied in REALIZATIONS[(kind, inputs)]:
                    total = base + self.weights[name] + (0 if output == positive else self.weights["INV"])
                    if best is None or total < best[0]:
                        best = (total, (name, inputs, output))
            result = best
        self.memo[key] = (result[0], result[1], node)
        return result[0]

    def choice(self, node, positive):
        self.cost(node, positive)
        return self.memo[(id(node), positive)][1]


class Gate:
    def __init__(self, families, inputs):
        self.families = families
        self.inputs = inputs
        self.realization = None
        self.tied_by_family = {}
        self.sources = None
        self.output = None
        self.spare = None
        self.loads = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--places", required=True, help="table of instance, x and y in um")
    parser.add_argument("--taps", required=True,
                        help="table of register, a net with its output or a buffered copy, inversion from QN, slack")
    parser.add_argument("--cones", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="metal_eco")
    parser.add_argument("--spare-prefix", default="spare_")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    layout = Netlist(arguments.layout, cells)
    synth = Netlist(arguments.synth, cells)
    places = {}
    with open(arguments.places) as handle:
        for line in handle:
            name, x, y = line.split()
            places[name.replace("\\[", "[").replace("\\]", "]")] = (float(x), float(y))

    taps = defaultdict(list)
    with open(arguments.taps) as handle:
        for line in handle:
            name, net, inverted, slack = line.split()
            key = register_key(name.replace("\\[", "[").replace("\\]", "]"))
            taps[key].append((float(slack) if slack not in ("INF", "inf") else 1e9, net, inverted == "1"))

    spares = defaultdict(list)
    for name, (master, pins) in layout.instances.items():
        if name.startswith(arguments.spare_prefix):
            kind = family(master)
            if kind is None:
                sys.exit(f"cones: spare {name} is a {master}, of no known kind")
            spares[kind].append(name)
    if not spares:
        sys.exit(f"cones: the layout has no spare cells named {arguments.spare_prefix}*")

    registers, shared, targets, assumptions = read_cones(arguments.cones)
    new_keys = {register["name"] for register in registers}
    synth_keys = {register_key(name): name for name in synth.instances if synth.kind(name) == "seq"}
    for key in new_keys:
        if key not in synth_keys:
            sys.exit(f"cones: new register {key} is not in the synthesized netlist")

    # Signatures of both netlists; the new registers' outputs take the synthesized netlist's values.
    def signatures(seed):
        values = Values(seed)
        synth_signature = simulate(synth, values)
        new_values = {f"new:{key}": values(("register", key, "QN")) for key in new_keys}
        layout_signature = simulate(layout, values)
        return values, synth_signature, layout_signature, new_values

    values, synth_signature, layout_signature, new_values = signatures(1)
    mask = assumed_mask(assumptions, values)
    if assumptions:
        print(f"cones: the assumptions hold on {bin(mask).count('1')} of {WIDTH} patterns")
    if bin(mask).count("1") < WIDTH // 4:
        sys.exit("cones: the assumptions leave fewer than a quarter of the patterns")
    by_value = {}
    for net, value in layout_signature.items():
        if net in ("1'b0", "1'b1") or value in (0, ALL) or net.startswith(arguments.prefix):
            continue
        # Only register outputs and ports are taken: a gate's net in the layout may lie on a critical path
        # or have a weak driver, and a new load with a long wire would slow it.
        driver = layout.driver.get(net)
        if driver and (driver[0].startswith(arguments.spare_prefix) or driver[0] not in layout.instances
                       or layout.kind(driver[0]) != "seq"):
            continue
        if value not in by_value or net < by_value[value]:
            by_value[value] = net

    builder = Builder(layout, layout_signature, new_values, by_value)
    builder.new_registers = new_keys
    builder.taps = taps
    for name, tree, number in shared:
        builder.shared[name] = builder.convert(tree, number)
        builder.shared_ids.add(id(builder.shared[name]))
    trees = []
    for key, tree, number in targets:
        node = builder.normal(builder.convert(tree, number))
        synth_d = synth.instances[synth_keys[key]][1].get("D") if key in synth_keys else None
        if synth_d is None:
            sys.exit(f"cones: line {number}: {key} has no D in the synthesized netlist")
        if (builder.value(node) ^ synth_signature[synth_d]) & mask:
            sys.exit(f"cones: line {number}: the cone of {key} differs from the synthesized netlist's")
        trees.append((key, builder.reuse(node), number))
    changed_roots = [key for key, tree, number in targets if key not in new_keys]
    for key in changed_roots:
        if key not in builder.register_d:
            sys.exit(f"cones: {key} is not a register of the layout")
    print(f"cones: {len(trees)} cones agree with the synthesized netlist")

    # A cell stays in the corridor of its target, within a reach of it; only a strong buffer's wire
    # crosses the strip.
    corridor_um = 40.0
    reach_um = 70.0
    critical_ps = 150.0
    tap_slack = {net: slack for entries in taps.values() for slack, net, inverted in entries}

    class Exhausted(Exception):
        pass

    def place_of(name):
        if name not in places:
            sys.exit(f"cones: no place for {name}")
        return places[name]

    def lay(weights):
        # Cells of each cone, with the polarity of every net chosen for the fewest cells
        binary_memo = {}
        mapper_holder = [Mapper(weights, binary_memo, tap_slack)]
        gates = []

        emitted = {}

        def emit(node, positive):
            key = (id(node), positive)
            if key not in emitted:
                emitted[key] = (emit_node(node, positive), node)
            return emitted[key][0]

        def emit_node(node, positive):
            kind = node[0]
            choice = mapper_holder[0].choice(node, positive)
            if kind == "leaf":
                if node[2] == positive:
                    return ("net", node[1])
                gate = inverter_gate(("net", node[1]))
                return ("gate", gate)
            if kind == "strong":
                source = emit(node[1], True)
                gate = Gate(["BUF"], [source])
                gate.sources = [leaf[1] for leaf in builder.leaves(node[1])]
                gates.append(gate)
                if positive:
                    return ("gate", gate)
                return ("gate", inverter_gate(("gate", gate)))
            name, inputs, output = choice
            children = [emit(child, inputs) for child in node[1]]
            options = [(n, o, t) for n, o, t in REALIZATIONS[(kind, inputs)] if o == output]
            gate = Gate([n for n, o, t in options], children)
            gate.tied_by_family = {n: t for n, o, t in options}
            gate.realization = (kind, inputs, output)
            gates.append(gate)
            if output == positive:
                return ("gate", gate)
            return ("gate", inverter_gate(("gate", gate)))

        def inverter_gate(source):
            gate = Gate(["INV", "XOR2"], [source])
            gate.tied_by_family = {"XOR2": 1}
            gates.append(gate)
            return gate

        # New registers on the spare flops nearest to the instance that each is to sit by

        def distance(a, b):
            return abs(a[0] - b[0]) + abs(a[1] - b[1])

        used = set()

        def take(families, target, crossing=False):
            best = None
            for kind in families:
                for name in spares.get(kind, []):
                    if name in used:
                        continue
                    if not crossing and abs(place_of(name)[1] - target[1]) > corridor_um:
                        continue
                    d = distance(place_of(name), target)
                    if d > reach_um:
                        continue
                    if best is None or d < best[0]:
                        best = (d, name, kind)
            if best is None:
                if os.environ.get("CONES_DEBUG"):
                    south = [g for g in gates if getattr(g, "spare", None) and place_of(g.spare)[1] < 80]
                    print("cones: placed in the south", len(south), "of", len(gates), "cells,",
                          sorted(defaultdict(int, {k: sum(1 for g in south if g.kind == k) for k in set(g.kind for g in south)}).items()))
                raise Exhausted(families, target)
            used.add(best[1])
            return best

        flop_of = {}
        for register in registers:
            anchors = [n for n in layout.instances if register_key(n) == register["near"]]
            if len(anchors) != 1:
                sys.exit(f"cones: register {register['near']}, by which {register['name']} is to sit, is not in the layout")
            d, name, kind = take(["SDFH"], place_of(anchors[0]))
            flop_of[register["name"]] = name
        register_place = {key: place_of(name) for key, name in flop_of.items()}
        for key in changed_roots:
            register_place[key] = place_of(next(n for n in layout.instances if register_key(n) == key))

        # Each cone in turn; a kind costs more the more of its corridor's supply the cones before have
        # planned, so that the cones share the kinds out.
        middle = (min(y for x, y in places.values()) + max(y for x, y in places.values())) / 2
        planned = defaultdict(int)
        supply = {}
        for side in ("south", "north"):
            anchors = [point for point in register_place.values() if (point[1] < middle) == (side == "south")]
            if not anchors:
                continue
            centre = (sum(x for x, y in anchors) / len(anchors), sum(y for x, y in anchors) / len(anchors))
            for family_name in WEIGHT:
                supply[(side, family_name)] = sum(
                    1 for name in spares.get(family_name, []) if abs(place_of(name)[1] - centre[1]) <= corridor_um
                    and abs(place_of(name)[0] - centre[0]) <= reach_um + 30)
        sources = {}
        for key, tree, number in trees:
            side = "south" if register_place[key][1] < middle else "north"
            tree_weights = {}
            for family_name, weight in weights.items():
                share = planned[(side, family_name)] / max(1, supply.get((side, family_name), 0))
                tree_weights[family_name] = weight * (1 + 0.5 * share * share)
            mapper_holder[0] = Mapper(tree_weights, binary_memo, tap_slack)
            before = len(gates)
            sources[key] = emit(mapper_holder[0].binary(tree), True)
            for gate in gates[before:]:
                planned[(side, gate.families[0])] += 1

        # Cells from the registers back to the leaves, each onto the nearest free spare to its loads
        for key, source in sources.items():
            if source[0] == "gate":
                source[1].loads.append(register_place[key])
        order = []
        seen = set()

        def visit(gate):
            if id(gate) in seen:
                return
            seen.add(id(gate))
            order.append(gate)

        frontier = [source[1] for source in sources.values() if source[0] == "gate"]
        while frontier:
            gate = frontier.pop(0)
            if id(gate) in seen:
                continue
            visit(gate)
            for item in gate.inputs:
                if item[0] == "gate":
                    frontier.append(item[1])
        # A strong buffer drives its long wire from beside its source, so it goes there.
        def source_place(net):
            if net.startswith("new:"):
                return register_place[net[4:]]
            driver = layout.driver.get(net)
            if driver and driver[0] in layout.instances:
                return place_of(driver[0])
            return places.get(net)

        # Other cells go between their loads and the fixed sources of their cone, so that a chain of new
        # cells runs from its sources to its loads without doubling back.
        def cone_sources(gate):
            places_found = []
            for item in gate.inputs:
                if item[0] == "gate":
                    places_found += cone_sources(item[1])
                else:
                    point = source_place(item[1])
                    if point:
                        places_found.append(point)
            return places_found

        def mean(points):
            return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

        # Where the kinds of a gate have run out within reach, the gate of the opposite output with an
        # inverter after it takes its place, if those are at hand.
        def split(gate, target):
            operation, inputs, output = gate.realization
            others = [(n, t) for n, o, t in REALIZATIONS[(operation, inputs)] if o != output]
            if not any(free(n, target) for n, t in others) or not (free("INV", target) or free("XOR2", target)):
                return False
            inner = Gate([n for n, t in others], gate.inputs)
            inner.tied_by_family = {n: t for n, t in others}
            inner.realization = (operation, inputs, not output)
            gates.append(inner)
            gate.families, gate.inputs, gate.tied_by_family, gate.realization = ["INV", "XOR2"], [("gate", inner)], {"XOR2": 1}, None
            order.insert(order.index(gate) + 1, inner)
            return True

        def free(kind, target):
            return any(name not in used and abs(place_of(name)[1] - target[1]) <= corridor_um
                       and distance(place_of(name), target) <= reach_um for name in spares.get(kind, []))

        # Cells that load a register output with little slack go first, each beside that register, so
        # that the new load adds no long wire to a critical net.
        def least_slack(gate):
            return min([tap_slack.get(item[1], 1e9) for item in gate.inputs if item[0] == "net"] or [1e9])

        for gate in sorted(order, key=least_slack):
            critical = [item[1] for item in gate.inputs if item[0] == "net" and tap_slack.get(item[1], 1e9) < critical_ps]
            points = [point for point in map(source_place, critical) if point]
            if not points or gate.sources:
                continue
            if getattr(gate, "realization", None) and not any(free(kind, mean(points)) for kind in gate.families):
                split(gate, mean(points))
            d, name, kind = take(gate.families, mean(points))
            gate.spare, gate.kind = name, kind

        index = 0
        while index < len(order):
            gate = order[index]
            index += 1
            if gate.spare is not None:
                gate.load_distance = max(distance(place_of(gate.spare), load) for load in gate.loads)
                for item in gate.inputs:
                    if item[0] == "gate":
                        item[1].loads.append(place_of(gate.spare))
                continue
            if gate.sources:
                target = mean([point for point in map(source_place, gate.sources) if point])
            else:
                load = mean(gate.loads)
                cone_points = cone_sources(gate)
                target = load if not cone_points else mean([load, mean(cone_points)])
            if getattr(gate, "realization", None) and not any(free(kind, target) for kind in gate.families):
                split(gate, target)
            d, name, kind = take(gate.families, target)
            gate.spare, gate.kind, gate.load_distance = name, kind, max(distance(place_of(name), load) for load in gate.loads)
            for item in gate.inputs:
                if item[0] == "gate":
                    item[1].loads.append(place_of(name))

        return order, sources, flop_of, register_place, gates

    # Where a kind runs out in a corridor, the mapping is made again with that kind costing more, so
    # that other realizations take its place.
    weights = dict(WEIGHT)
    for attempt in range(40):
        try:
            order, sources, flop_of, register_place, gates = lay(weights)
            break
        except Exhausted as error:
            if os.environ.get("CONES_DEBUG"):
                print("cones: attempt", attempt, "ran out of", error.args[0], "at", error.args[1])
            for family_name in error.args[0]:
                if family_name in weights:
                    weights[family_name] += 0.04
    else:
        sys.exit("cones: the spares of some kinds do not suffice in their corridor")
    print(f"cones: {len(gates)} cells, mapped in {attempt + 1} attempts")

    # Nets of the cells and the registers
    for index, gate in enumerate(order):
        gate.output = f"{arguments.prefix}_net_{index}"
    new_qn = {key: f"{arguments.prefix}_{flop_of[key]}_QN" for key in flop_of}

    def net_of(item):
        if item[0] == "gate":
            return item[1].output
        net = item[1]
        return new_qn[net[4:]] if net.startswith("new:") else net

    # The patched layout against the synthesized netlist, on values of another seed
    patched = dict(layout.instances)
    for gate in order:
        master = layout.instances[gate.spare][0]
        pins = dict(zip(INPUT_PINS[gate.kind], [net_of(item) for item in gate.inputs]))
        tied = gate.tied_by_family.get(gate.kind)
        if gate.kind in TIED_PIN and tied is not None:
            pins[TIED_PIN[gate.kind]] = "1'b1" if tied else "1'b0"
        pins[OUTPUT_PIN] = gate.output
        gate.pins = pins
        patched[gate.spare] = (master, pins)
    joins = []
    for key, source in sources.items():
        net = net_of(source)
        if key in flop_of:
            name = flop_of[key]
            master = layout.instances[name][0]
            patched[name] = (master, {"D": net, "QN": new_qn[key]})
        else:
            name = next(n for n in layout.instances if register_key(n) == key)
            master, pins = layout.instances[name]
            pins = dict(pins)
            pins["D"] = net
            patched[name] = (master, pins)
        joins.append((name, "D", net, key))
    check = Values(2)
    start_roots = roots(layout)
    start_check = simulate(layout, check)
    layout.instances = patched
    layout.connect()
    synth_check = simulate(synth, check)
    leaves = {new_qn[key]: check(("register", key, "QN")) for key in flop_of}
    patched_check = simulate(layout, check, leaves)
    check_mask = assumed_mask(assumptions, check)
    mismatches = []
    for key, tree, number in targets:
        name = flop_of.get(key) or next(n for n in layout.instances if register_key(n) == key)
        synth_d = synth.instances[synth_keys[key]][1]["D"]
        if (patched_check[layout.instances[name][1]["D"]] ^ synth_check[synth_d]) & check_mask:
            mismatches.append(key)
    # Every other point keeps the start's value. The start's and the synthesized netlist's logic may fill
    # unreachable states differently, so the patch is held to the start there, and the proof compares the
    # result with the RTL.
    target_keys = {key for key, tree, number in targets}
    for root, (name, pin, net) in roots(layout).items():
        if root[0] == "register" and (root[1].startswith(arguments.spare_prefix) or root[1] in new_keys
                                      or root[1] in target_keys):
            continue
        # Clock gates keep their function; they and the scan paths are left to the proof.
        if root not in start_roots or root[0] == "gate" or "scan" in root[-1]:
            continue
        if patched_check.get(net) != start_check.get(start_roots[root][2]):
            mismatches.append(str(root))
    if mismatches:
        sys.exit("cones: the patched layout differs from the synthesized netlist at " + "; ".join(mismatches[:10]))
    print("cones: the patched layout agrees with the synthesized netlist in its cones and with the start "
          "elsewhere, on a second seed")

    # Tcl
    def quoted(text):
        return "{" + text + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/metal/spare_cones.py from the layout, the synthesized netlist and the cone file\n")
        out.write("set patch_block [ord::get_db_block]\n")
        out.write("set patch_spares {}\nset patch_flops {}\nset patch_joined {}\nset patch_old_nets {}\n")
        for gate in order:
            out.write(f"lappend patch_spares [list {quoted(gate.spare)} {gate.kind}]\n")
            for pin, net in gate.pins.items():
                if net in ("1'b0", "1'b1"):
                    out.write(f"patch_tie {quoted(gate.spare)} {pin} {net[-1]}\n")
                else:
                    out.write(f"patch_join {quoted(gate.spare)} {pin} {quoted(net)}\n")
        for key, name in flop_of.items():
            clock = next(register["clock"] for register in registers if register["name"] == key)
            out.write(f"lappend patch_flops [list {quoted(name)} {quoted(key)} {clock}]\n")
            out.write(f"patch_join {quoted(name)} QN {quoted(new_qn[key])}\n")
        for name, pin, net, key in joins:
            out.write(f"patch_join {quoted(name)} {pin} {quoted(net)}\n")
            if key not in flop_of:
                out.write(f"lappend patch_joined [list {quoted(name)} {pin}]\n")

    with open(arguments.report, "w") as out:
        out.write(f"cones {len(targets)}, changed roots {len(changed_roots)}, new registers {len(flop_of)}\n")
        kinds = defaultdict(int)
        for gate in order:
            kinds[gate.kind] += 1
        kinds["SDFH"] = len(flop_of)
        out.write("spare cells used by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())) + "\n")
        for key, name in flop_of.items():
            x, y = place_of(name)
            out.write(f"register {key} on {name} at {x:.1f} {y:.1f}\n")
        for gate in order:
            x, y = place_of(gate.spare)
            out.write(f"cell {gate.spare} {gate.kind} at {x:.1f} {y:.1f}, farthest load {gate.load_distance:.1f} um\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
