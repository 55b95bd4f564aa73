#!/usr/bin/env python3
"""Functional patch of the routed top from the revision's synthesized netlist.

Both netlists are simulated on the same random values of their registers, input ports and block
outputs, which have the same names in both. A register, clock gate enable, block input or output port
whose next value differs between them is a changed root. Its cone is copied from the synthesized netlist
into the layout, down to the first nets whose values a layout net already has, and the root is joined to
the copy. Writes the patch as odb commands, and a table of what it found.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERN_WORDS = 1024
WIDTH = 64 * PATTERN_WORDS
ALL = (1 << WIDTH) - 1


# Liberty: pin directions and output functions of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            kind = "comb"
            if re.search(r"\bff\s*\(|\blatch\s*\(|clock_gating_integrated_cell", body):
                kind = "seq"
            pins = {}
            groups = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body))
            bus_direction = {}
            for group_index, group in enumerate(groups):
                group_end = groups[group_index + 1].start() if group_index + 1 < len(groups) else len(body)
                group_body = body[group.end():group_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", group_body)
                function = re.search(r'(?<![\w_])function\s*:\s*"([^"]*)"', group_body)
                if group.group(1) == "bus":
                    if direction:
                        bus_direction[group.group(2)] = direction.group(1)
                    continue
                pin = group.group(2)
                if direction:
                    pin_direction = direction.group(1)
                else:
                    pin_direction = bus_direction.get(pin.split("[")[0], "input")
                pins[pin] = (pin_direction, function.group(1) if function else None)
            if name not in cells:
                cells[name] = {"kind": kind, "pins": pins}
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    if python.strip() == "1":
        return lambda v: ALL
    if python.strip() == "0":
        return lambda v: 0
    code = compile(python, "<function>", "eval")
    return lambda v: eval(code, {}, {"v": v}) & ALL


# Structural Verilog of one flat module
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.read(path)
        self.connect()

    def read(self, path):
        with open(path) as handle:
            words = tokens(handle.read())
        position = 0

        def bits(name):
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]

        def expression():
            nonlocal position
            word = words[position]
            if word == "{":
                position += 1
                result = []
                while words[position] != "}":
                    if words[position] == ",":
                        position += 1
                        continue
                    result += expression()
                position += 1
                return result
            position += 1
            if "'" in word:
                size, value = word.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                return ["1'b1" if (number >> i) & 1 else "1'b0" for i in reversed(range(int(size)))]
            name = clean(word)
            if position < len(words) and words[position] == "[":
                index = words[position + 1]
                if words[position + 2] == ":":
                    high, low = int(index), int(words[position + 3])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{name}[{i}]" for i in range(high, low + step, step)]
                position += 3
                return [f"{name}[{index}]"]
            return bits(name)

        while position < len(words):
            word = words[position]
            if word in ("module",):
                while words[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        name = clean(words[position])
                        if width:
                            self.widths[name] = width
                        if word in ("input", "output"):
                            self.ports[name] = word
                    position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif word == "endmodule":
                position += 1
            else:
                master = word
                name = clean(words[position + 1])
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    assert words[position] == ".", (path, words[position - 3:position + 3])
                    pin = clean(words[position + 1])
                    position += 3
                    if words[position] == ")":
                        nets = []
                    else:
                        nets = expression()
                    position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                position += 2
                self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                sys.exit(f"patch: no Liberty cell for {master} ({name})")
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                direction = cell["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            for bit in self.port_bits(port):
                if direction == "output":
                    self.loads[self.resolve(bit)].append(("port", bit))

    def port_bits(self, port):
        if port in self.widths:
            high, low = self.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{i}]" for i in range(high, low + step, step)]
        return [port]

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        if master.startswith("TIE"):
            return "comb"
        if cell["kind"] == "seq":
            return "seq"
        if any(function is None for direction, function in cell["pins"].values() if direction == "output"):
            return "block"
        return cell["kind"]


def register_key(name):
    return name.split("$")[0]


# Random values of the start points, the same in both netlists
class Values:
    def __init__(self, seed):
        self.seed = seed
        self.table = {}

    def __call__(self, key):
        if key not in self.table:
            generator = random.Random(f"{self.seed}:{key}")
            self.table[key] = generator.getrandbits(WIDTH)
        return self.table[key]


def simulate(netlist, values, extra_leaves=None):
    signature = {"1'b0": 0, "1'b1": ALL}
    for port, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.port_bits(port):
                signature[netlist.resolve(bit)] = values(("port", bit))
    functions = {}
    order = []
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        for pin, net in pins.items():
            direction, function = netlist.cells[master]["pins"].get(pin, ("input", None))
            if direction != "output":
                continue
            if kind == "seq":
                signature[net] = values(("register", register_key(name), pin))
            elif kind == "block":
                signature[net] = values(("block", name, pin))
            else:
                functions[net] = (name, compile_function(function))
    if extra_leaves:
        signature.update(extra_leaves)

    # Depth-first evaluation of the combinational nets
    for start in list(functions):
        if start in signature:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in signature:
                stack.pop()
                continue
            if net not in functions:
                signature[net] = 0
                stack.pop()
                continue
            name, function = functions[net]
            master, pins = netlist.instances[name]
            missing = [pins[pin] for pin, (direction, _) in netlist.cells[master]["pins"].items()
                       if direction != "output" and pin in pins and pins[pin] not in signature]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: signature[pins[pin]] if pin in pins else 0
                      for pin, (direction, _) in netlist.cells[master]["pins"].items() if direction != "output"}
            signature[net] = function(inputs)
            stack.pop()
    return signature


def roots(netlist):
    """Every point whose value the registers take or the ports show: name -> (instance, pin) or port."""
    table = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "seq" and master.startswith("ICG"):
            table[("gate", name, "ENA")] = (name, "ENA", pins.get("ENA"))
        elif kind == "seq":
            for pin, net in pins.items():
                if pin == "D":
                    table[("register", register_key(name), pin)] = (name, pin, net)
        elif kind == "block":
            for pin, net in pins.items():
                direction, _ = netlist.cells[master]["pins"].get(pin, ("input", None))
                if direction == "input":
                    table[("block", name, pin)] = (name, pin, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist.port_bits(port):
                table[("port", bit)] = ("port", bit, netlist.resolve(bit))
    return table


def gated_registers(netlist, gate, through_buffers):
    found = set()
    master, pins = netlist.instances[gate]
    stack = [pins.get("GCLK")]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                continue
            kind = netlist.kind(name)
            if kind == "seq" and pin == "CLK" and not netlist.instances[name][0].startswith("ICG"):
                found.add(register_key(name))
            elif through_buffers and kind == "comb":
                for out_pin, out_net in netlist.instances[name][1].items():
                    if netlist.cells[netlist.instances[name][0]]["pins"].get(out_pin, ("input",))[0] == "output":
                        stack.append(out_net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="launch_eco")
    parser.add_argument("--reuse", action="store_true",
                        help="let cells left without a load take the place of copied cells of their kind")
    parser.add_argument("--scan", nargs="*", default=[],
                        help="output ports and block input pins that scan stitching rewired, as patterns")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    layout = Netlist(arguments.layout, cells)
    synth = Netlist(arguments.synth, cells)

    # Clock gates pair by the registers that they clock.
    layout_gates = {name for name in layout.instances if layout.instances[name][0].startswith("ICG")}
    layout_gate_loads = {name: gated_registers(layout, name, True) for name in layout_gates}
    gate_pairs = {}
    for name in synth.instances:
        if not synth.instances[name][0].startswith("ICG"):
            continue
        loads = gated_registers(synth, name, False)
        best, best_overlap = None, 0
        for candidate, candidate_loads in layout_gate_loads.items():
            overlap = len(loads & candidate_loads)
            if overlap > best_overlap:
                best, best_overlap = candidate, overlap
        gate_pairs[name] = best

    def root_key(netlist, key):
        if key[0] == "gate":
            partner = gate_pairs.get(key[1])
            return ("gate", partner, "ENA") if partner else None
        return key

    values = Values(1)
    layout_signature = simulate(layout, values)
    synth_signature = simulate(synth, values)

    layout_roots = roots(layout)
    synth_roots = roots(synth)

    # Scan stitching drives the scan outputs and the blocks' scan inputs, which the RTL ties.
    def stitched(key):
        point = key[1] if key[0] == "port" else f"{key[1]}/{key[2]}" if key[0] == "block" else None
        return point is not None and any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.scan)

    changed = []
    new_registers = []
    for key, (name, pin, net) in sorted(synth_roots.items(), key=lambda item: str(item[0])):
        if stitched(key):
            continue
        layout_key = root_key(synth, key)
        if layout_key is None or layout_key not in layout_roots:
            if key[0] == "register" and pin == "D":
                new_registers.append(name)
                continue
            sys.exit(f"patch: {key} of the synthesized netlist has no partner in the layout")
        layout_name, layout_pin, layout_net = layout_roots[layout_key]
        if synth_signature.get(net, 0) != layout_signature.get(layout_net, 0):
            changed.append((key, name, pin, net, layout_name, layout_pin))
    gone = [key for key in layout_roots if key[0] == "register" and key[2] == "D"
            and key not in synth_roots]
    if gone:
        sys.exit(f"patch: registers of the layout that the synthesized netlist lacks: {gone[:5]}")

    # Layout nets by value; a net with a buffer as driver is taken only where nothing else has the value.
    by_value = {}
    for net, value in layout_signature.items():
        if net in ("1'b0", "1'b1") or value in (0, ALL):
            continue
        # A port's own net comes last, so that new gates sit behind the port's buffer like the old ones.
        driver = layout.driver.get(net)
        rank = 3
        if driver and driver[0] in layout.instances:
            function = cells[layout.instances[driver[0]][0]]["pins"][driver[1]][1]
            rank = 2 if function in ("A", "(A)") else 0
        current = by_value.get(value)
        if current is None or (rank, net) < current:
            by_value[value] = (rank, net)

    new_register_nets = {}
    for name in new_registers:
        master, pins = synth.instances[name]
        new_register_nets[pins["QN"]] = f"{arguments.prefix}_{register_key(name)}_QN".replace(".", "_").replace("[", "_").replace("]", "")

    created = []
    realized = {}
    counter = [0]

    def realize(net):
        if net in realized:
            return realized[net]
        if net in ("1'b0", "1'b1"):
            sys.exit("patch: constant in a changed cone")
        if net in new_register_nets:
            realized[net] = new_register_nets[net]
            return realized[net]
        value = synth_signature.get(net, 0)
        driver = synth.driver.get(net)
        kind = synth.kind(driver[0]) if driver and driver[0] in synth.instances else None
        if kind in ("seq", "block") or (net in synth.aliases.values() and driver is None) or driver is None:
            if value in by_value:
                realized[net] = by_value[value][1]
                return realized[net]
            sys.exit(f"patch: leaf {net} has no layout net")
        if value in by_value and value not in (0, ALL):
            realized[net] = by_value[value][1]
            return realized[net]
        master, pins = synth.instances[driver[0]]
        counter[0] += 1
        instance = f"{arguments.prefix}_{counter[0]}"
        output = f"{arguments.prefix}_net_{counter[0]}"
        realized[net] = output
        connections = {}
        for pin, pin_net in pins.items():
            direction = cells[master]["pins"].get(pin, ("input", None))[0]
            connections[pin] = output if direction == "output" and pin_net == net else (
                None if direction == "output" else realize(pin_net))
        created.append((instance, master, connections, driver[0]))
        return output

    joins = []
    for key, name, pin, net, layout_name, layout_pin in changed:
        joins.append((layout_name, layout_pin, realize(net), key))
    flops = []
    for name in new_registers:
        master, pins = synth.instances[name]
        d_net = realize(pins["D"])
        clock = pins["CLK"]
        siblings = [other for other, other_pin in synth.loads.get(clock, [])
                    if other != name and other_pin == "CLK" and other not in new_registers
                    and register_key(other) in {register_key(n) for n in layout.instances}]
        if not siblings:
            sys.exit(f"patch: new register {name} has no clocked sibling in the layout")

        def shared(other):
            a, b = register_key(name), register_key(other)
            length = 0
            while length < min(len(a), len(b)) and a[length] == b[length]:
                length += 1
            return (-length, other)

        sibling = sorted(siblings, key=shared)[0]
        layout_sibling = next(n for n in layout.instances if register_key(n) == register_key(sibling))
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            sys.exit(f"patch: new register {name} is a {master}")
        flops.append((name, f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", d_net,
                      new_register_nets[pins["QN"]], layout_sibling))

    # Cells of the layout that the joins leave without a load
    used = set()
    for instance, master, connections, source in created:
        for pin, net in connections.items():
            if net is not None:
                used.add(net)
    for name, master, d_net, qn_net, sibling in flops:
        used.add(d_net)
    rejoined = {(layout_name, layout_pin) for layout_name, layout_pin, net, key in joins}
    load_count = {net: len([load for load in loads if (load[0], load[1]) not in rejoined])
                  for net, loads in layout.loads.items()}
    for net in used:
        load_count[net] = load_count.get(net, 0) + 1
    removed = set()
    work = [layout.resolve(layout.instances[n][1][p]) for n, p in rejoined if p in layout.instances[n][1]]
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net not in layout.driver:
            continue
        name = layout.driver[net][0]
        if name in removed or name not in layout.instances or layout.kind(name) != "comb":
            continue
        master, pins = layout.instances[name]
        outputs = [n for p, n in pins.items() if cells[master]["pins"].get(p, ("input",))[0] == "output"]
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        removed.add(name)
        for pin, pin_net in pins.items():
            if cells[master]["pins"].get(pin, ("input",))[0] != "output":
                load_count[pin_net] = load_count.get(pin_net, 0) - 1
                work.append(pin_net)

    # Cells that the joins leave without a load take the place of new cells of the same kind, the same
    # size first and then another threshold, so that fewer cells are added and removed.
    def footprint(master):
        return re.sub(r"_ASAP7_75t_\w+$", "", master)

    pool = defaultdict(list)
    for name in sorted(removed) if arguments.reuse else []:
        pool[layout.instances[name][0]].append(name)
    reused = {}
    for instance, master, connections, source in created:
        if pool[master]:
            reused[instance] = pool[master].pop(0)
    for instance, master, connections, source in created:
        if instance in reused:
            continue
        for other in sorted(pool):
            if pool[other] and footprint(other) == footprint(master):
                reused[instance] = pool[other].pop(0)
                break
    for name in reused.values():
        removed.discard(name)
    layout_master = {name: layout.instances[name][0] for name in reused.values()}

    # The patched layout against the synthesized netlist, on values of another seed
    for instance, master, connections, source in created:
        name = reused.get(instance, instance)
        layout.instances[name] = (master, {pin: net for pin, net in connections.items() if net is not None})
    for name, master, d_net, qn_net, sibling in flops:
        layout.instances[name] = (master, {"D": d_net, "QN": qn_net})
    for layout_name, layout_pin, net, key in joins:
        layout.instances[layout_name][1][layout_pin] = net
    for name in removed:
        del layout.instances[name]
    layout.connect()
    check_values = Values(2)
    patched_signature = simulate(layout, check_values)
    synth_signature = simulate(synth, check_values)
    patched_roots = roots(layout)
    mismatches = []
    for key, (name, pin, net) in synth_roots.items():
        if stitched(key):
            continue
        layout_key = root_key(synth, key)
        if layout_key not in patched_roots:
            mismatches.append(f"{key}: no root in the patched layout")
        elif synth_signature.get(net, 0) != patched_signature.get(patched_roots[layout_key][2], 0):
            mismatches.append(f"{key}: values differ")
    if mismatches:
        sys.exit("patch: the patched layout differs from the synthesized netlist at " + "; ".join(mismatches[:10]))
    print(f"patch: {len(synth_roots)} roots of the patched layout agree with the synthesized netlist on a second seed")

    # Tcl
    def quoted(text):
        return "{" + text + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/launch/patch_cones.py from the layout's and the synthesized netlists\n")
        out.write("set patch_block [ord::get_db_block]\nset patch_db [ord::get_db]\n")
        out.write("proc patch_net {name} {\n  global patch_block\n  set net [$patch_block findNet $name]\n"
                  "  if {$net eq \"NULL\"} { set net [odb::dbNet_create $patch_block $name] }\n  return $net\n}\n")
        out.write("proc patch_join {inst pin net} {\n  global patch_block\n"
                  "  set iterm [[$patch_block findInst $inst] findITerm $pin]\n"
                  "  if {[$iterm getNet] ne \"NULL\"} { lappend ::patch_old_nets [$iterm getNet]; $iterm disconnect }\n"
                  "  $iterm connect [patch_net $net]\n}\n")
        out.write("set patch_added {}\nset patch_flops {}\nset patch_joined {}\nset patch_old_nets {}\n")
        out.write("set patch_reused {}\n")
        out.write("proc patch_reuse {name master} {\n  global patch_block patch_db\n"
                  "  set inst [$patch_block findInst $name]\n"
                  "  foreach iterm [$inst getITerms] {\n"
                  "    if {[[$iterm getMTerm] getSigType] ne \"SIGNAL\" || [$iterm getNet] eq \"NULL\"} continue\n"
                  "    lappend ::patch_old_nets [$iterm getNet]\n    $iterm disconnect\n  }\n"
                  "  if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [$patch_db findMaster $master] }\n"
                  "  lappend ::patch_reused $name\n}\n")
        for instance, master, connections, source in created:
            name = reused.get(instance, instance)
            if instance in reused:
                out.write(f"patch_reuse {quoted(name)} {master}\n")
            else:
                out.write(f"odb::dbInst_create $patch_block [$patch_db findMaster {master}] {quoted(name)}\n")
                out.write(f"lappend patch_added {quoted(name)}\n")
            for pin, net in connections.items():
                if net is not None:
                    out.write(f"patch_join {quoted(name)} {pin} {quoted(net)}\n")
        for name, master, d_net, qn_net, sibling in flops:
            # Bus bits in register names are escaped in the database, as synthesis wrote them.
            instance = name.replace("[", "\\[").replace("]", "\\]")
            out.write(f"odb::dbInst_create $patch_block [$patch_db findMaster {master}] {quoted(instance)}\n")
            out.write(f"lappend patch_flops [list {quoted(instance)} {quoted(sibling)}]\n")
            out.write(f"patch_join {quoted(instance)} D {quoted(d_net)}\n")
            out.write(f"patch_join {quoted(instance)} QN {quoted(qn_net)}\n")
            out.write(f"[[$patch_block findInst {quoted(instance)}] findITerm CLK] connect "
                      f"[[[$patch_block findInst {quoted(sibling)}] findITerm CLK] getNet]\n")
        for layout_name, layout_pin, net, key in joins:
            if layout_name == "port":
                sys.exit(f"patch: output port {layout_pin} changed, which the patch does not handle")
            out.write(f"patch_join {quoted(layout_name)} {layout_pin} {quoted(net)}\n")
            out.write(f"lappend patch_joined [list {quoted(layout_name)} {layout_pin}]\n")

    created_master = {instance: master for instance, master, connections, source in created}
    with open(arguments.report, "w") as out:
        out.write(f"changed roots {len(changed)}\n")
        for key, name, pin, net, layout_name, layout_pin in changed:
            out.write(f"  root {layout_name}/{layout_pin}\n")
        out.write(f"new registers {len(new_registers)}\n")
        for name, master, d_net, qn_net, sibling in flops:
            out.write(f"  register {name} {master} clock of {sibling}\n")
        out.write(f"cells left without a load {len(removed) + len(reused)}, of which {len(reused)} take the place of copied cells"
                  f" ({len([i for i in reused if created_master[i] != layout_master[reused[i]]])} of them in another threshold)\n")
        out.write(f"cells copied {len(created)}, of which {len(created) - len(reused)} added\n")
        by_master = defaultdict(int)
        for instance, master, connections, source in created:
            by_master[master] += 1
        for master in sorted(by_master):
            out.write(f"  {master} {by_master[master]}\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
