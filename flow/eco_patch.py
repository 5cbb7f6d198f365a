# Functional patch from a resynthesized netlist

import argparse
import fnmatch
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
MAX_NEAREST_PINS = 64
# Equal base nets listed after the chosen one on a base pin line of the patch
EQUAL_NETS_LISTED = 8
# Operator and operand count of each block of a word: densities of 1/2, 1/4, 3/4, 1/8, 7/8, 1/16, 15/16, 1/32, 31/32
DENSITIES = [("and", 1)] * 7 + [("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 4), ("or", 4), ("and", 5), ("or", 5), ("and", 1)]


def stage(text):
    print("[eco_patch] " + text, flush=True)


# Liberty
def read_liberty(paths):
    """Cells of the Liberty files: output functions, input pins and whether the cell holds state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = {"inputs": [], "outputs": {}, "state": False}
                    cells[found.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    pin = found.group(2)
                    continue
                if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                    cell["state"] = True
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                if found and pin is not None:
                    if found.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    elif found.group(1) == "input":
                        cell["inputs"].append(pin)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"\s*;', line)
                if found and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = found.group(1)
    for cell in cells.values():
        if any(function is None or re.search(r'\bIQ', function) for function in cell["outputs"].values()):
            cell["state"] = True
    return cells


def compile_function(text):
    """A Liberty function as a Python function of a dictionary of pin values."""
    if text.strip() in ("0", "1"):
        value = MASK if text.strip() == "1" else 0
        return lambda pins: value
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'pins["\1"]', expression)
    code = compile(expression, text, "eval")
    return lambda pins: eval(code, {}, {"pins": pins}) & MASK


# Netlist
class Netlist:
    """A flat gate-level netlist: instances, their pin connections, and nets by name."""

    def __init__(self, path, cells, exclude=()):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.vectors = {}
        self.aliases = []
        self.read(path)
        self.excluded = [name for name in self.instances if any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude)]
        for name in self.excluded:
            del self.instances[name]
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("", name)
            else:
                self.loads[name].append(("", name))

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        base = pin.split("[")[0]
        return cell is not None and base in cell["outputs"]

    def expand(self, text):
        """Bit nets of a connection, most significant first."""
        text = text.strip()
        if text.startswith("{"):
            bits = []
            for part in split_top(text[1:-1]):
                bits += self.expand(part)
            return bits
        found = re.fullmatch(r"(\d+)'[bh]([0-9a-fA-F]+)", text)
        if found:
            width = int(found.group(1))
            value = int(found.group(2), 2 if "'b" in text else 16)
            return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        name = normal(text)
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                found = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                names = [normal(name) for name in split_top(found.group(5))]
                for name in names:
                    if found.group(2):
                        self.vectors[name] = (int(found.group(3)), int(found.group(4)))
                    if keyword in ("input", "output"):
                        if found.group(2):
                            for bit in self.expand(name):
                                self.ports[bit] = keyword
                        else:
                            self.ports[name] = keyword
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.expand(left), self.expand(right)):
                    self.aliases.append((target, source))
                continue
            found = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise ValueError("unparsed statement: " + statement[:120])
            master, name, body = found.group(1), normal(found.group(2)), found.group(3)
            pins = {}
            for connection in split_top(body):
                connection = connection.strip()
                if not connection:
                    continue
                matched = re.match(r"\.([\w$]+)\s*\((.*)\)\s*$", connection, re.S)
                if not matched:
                    raise ValueError("unparsed connection in %s: %s" % (name, connection))
                pin, net = matched.group(1), matched.group(2).strip()
                if not net:
                    continue
                bits = self.expand(net)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            self.instances[name] = (master, pins)
        for index, (target, source) in enumerate(self.aliases):
            self.instances["$alias%d" % index] = ("$buffer", {"A": source, "X": target})


def normal(text):
    """A name without its Verilog escape."""
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_outside(text, separator, nested):
    """Split at a separator outside escaped names, and outside brackets when nested is set."""
    parts = []
    depth = 0
    current = []
    escaped = False
    for character in text:
        if escaped:
            escaped = not character.isspace()
        elif character == "\\":
            escaped = True
        elif nested and character in "({":
            depth += 1
        elif nested and character in ")}":
            depth -= 1
        elif character == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
            continue
        current.append(character)
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def split_statements(text):
    return split_outside(text, ";", False)


def split_top(text):
    return split_outside(text, ",", True)


# Simulation
def random_word(key, seed):
    """Random bits for a source, the same in both netlists, with the density of ones varying along the word."""
    digest = hashlib.sha256(("%s|%s" % (seed, key)).encode()).digest()
    generator = random.Random(int.from_bytes(digest, "little"))
    size = WIDTH // len(DENSITIES)
    value = 0
    for block, (operator, count) in enumerate(DENSITIES):
        bits = generator.getrandbits(size)
        for _ in range(count - 1):
            other = generator.getrandbits(size)
            bits = bits & other if operator == "and" else bits | other
        value |= bits << (block * size)
    return value


def simulate(netlist, seed, functions):
    """Signatures of every net; state outputs and undriven nets are random, keyed by name."""
    values = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            values[name] = random_word("port:" + name, seed)
    values["1'b0"] = 0
    values["1'b1"] = MASK

    def source_value(instance, pin):
        cell = netlist.cells.get(netlist.instances[instance][0])
        function = cell["outputs"].get(pin) if cell else None
        if function == "IQ":
            return random_word("state:" + instance, seed)
        if function in ("IQ_N", "IQN"):
            return ~random_word("state:" + instance, seed) & MASK
        return random_word("state:%s/%s" % (instance, pin), seed)

    order = []
    visiting = set()
    for start in list(netlist.drivers):
        if start in values:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                values[net] = random_word("undriven:" + net, seed)
                continue
            instance, pin = driver
            master, pins = netlist.instances[instance]
            if master == "$buffer":
                inputs = [pins["A"]]
            else:
                cell = netlist.cells.get(master)
                if cell is None or cell["state"]:
                    values[net] = source_value(instance, pin)
                    continue
                inputs = [pins[name] for name in cell["inputs"] if name in pins]
            if expanded:
                visiting.discard(net)
                if master == "$buffer":
                    values[net] = values[pins["A"]]
                else:
                    arguments = {name: values.get(pins.get(name), 0) for name in netlist.cells[master]["inputs"]}
                    for output, output_net in pins.items():
                        if output in netlist.cells[master]["outputs"] and output_net not in values:
                            values[output_net] = functions[(master, output)](arguments)
                continue
            if net in visiting:
                raise ValueError("combinational loop through " + net)
            visiting.add(net)
            stack.append((net, True))
            for input_net in inputs:
                if input_net not in values:
                    stack.append((input_net, False))
    return values


def compile_functions(cells):
    functions = {}
    for master, cell in cells.items():
        for pin, text in cell["outputs"].items():
            if text is not None and not cell["state"]:
                functions[(master, pin)] = compile_function(text)
    return functions


# Nets that some start nets reach through buffers and combinational cells, the start nets included
def combinational_cone(netlist, cells, starts):
    cone = set()
    frontier = list(starts)
    while frontier:
        net = frontier.pop()
        if net in cone:
            continue
        cone.add(net)
        for instance, load_pin in netlist.loads[net]:
            if instance == "":
                continue
            master, pins = netlist.instances[instance]
            if master == "$buffer":
                frontier.append(pins["X"])
                continue
            cell = cells.get(master)
            if cell is None or cell["state"]:
                continue
            frontier += [pins[output] for output in cell["outputs"] if output in pins]
    return cone


# Registers and their compared pins
def state_instances(netlist):
    """Instances that hold state or are black boxes: flip-flops, clock gates, macros."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if master == "$buffer":
            continue
        cell = netlist.cells.get(master)
        if cell is None or cell["state"]:
            found[name] = master
    return found


CLOCK_PINS = {"CLK", "GATE_CLK", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}
INVERTER = "sky130_fd_sc_hd__inv_1"
LEVEL_DELAY = 0.3
REMAP_SCRIPTS = ["strash; map", "strash; dch; map", "strash; dch -f; map -B 0.9", "strash; balance; map",
                 "strash; dc2; map",
                 "strash; balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; refactor -z; rewrite -z; balance; map"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base database")
    parser.add_argument("--new", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="base nets: name, kind, x, y, pins")
    parser.add_argument("--out", required=True, help="patch to write")
    parser.add_argument("--prefix", default="functional_eco")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds or rewires, not compared")
    parser.add_argument("--arrivals", help="base nets with their latest rise and fall arrival at the slow corner")
    parser.add_argument("--abc", default="yosys-abc", help="ABC program that maps the copied logic again")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cells that the new mapping may not use")
    parser.add_argument("--work", help="folder for the mapping's files")
    parser.add_argument("--exclude", nargs="*", default=[],
                        help="base instances that the patch neither reuses nor compares (spare cells)")
    parser.add_argument("--only-cells", nargs="*", default=[],
                        help="the only cells that the mapping may use (a metal-only change: the spare types)")
    parser.add_argument("--inverter", default=INVERTER, help="inverter of an inverted base net")
    parser.add_argument("--select", nargs="*", default=[],
                        help="late base nets that only select, at the outputs, between cofactors of the rest")
    parser.add_argument("--select-cell", default="sky130_fd_sc_hd__mux2_1", help="the select's cell, with A0, A1, S and X")
    arguments = parser.parse_args()
    if (arguments.only_cells or arguments.select) and not arguments.arrivals:
        raise SystemExit("[eco_patch] --only-cells and --select need the mapping again, so --arrivals")

    cells = read_liberty(arguments.liberty)
    functions = compile_functions(cells)
    stage("%d Liberty cells read" % len(cells))
    base = Netlist(arguments.base, cells, arguments.exclude)
    new = Netlist(arguments.new, cells)
    stage("base netlist %d instances (%d excluded), new netlist %d instances" % (
        len(base.instances), len(base.excluded), len(new.instances)))

    # Signatures of both netlists from the same sources
    base_values = simulate(base, 1, functions)
    new_values = simulate(new, 1, functions)
    stage("simulated %d patterns" % WIDTH)

    # Compare every state input and output port
    base_state = state_instances(base)
    new_state = state_instances(new)
    missing = sorted(set(base_state) - set(new_state))
    missing = [name for name in missing if cells.get(base_state[name], {}).get("outputs")]

    # The tree stage's copies of a clock gate share its inputs, and stand for the gate
    def gate_copy(name):
        found = re.fullmatch(r"(.*)_copy_\d+", name)
        return found is not None and found.group(1) in new_state

    missing = [name for name in missing if not gate_copy(name)]
    added = sorted(set(new_state) - set(base_state))
    changed = []
    for name in sorted(set(new_state) & set(base_state)):
        new_pins = new.instances[name][1]
        base_pins = base.instances[name][1]
        for pin, net in new_pins.items():
            if pin in CLOCK_PINS or pin in SCAN_PINS or new.is_output(new_state[name], pin):
                continue
            if pin not in base_pins:
                raise SystemExit("[eco_patch] %s has no pin %s in the base" % (name, pin))
            if new_values[net] != base_values[base_pins[pin]]:
                changed.append((name, pin, net))
    for port, direction in new.ports.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if direction == "output" and new_values[port] != base_values.get(port):
            raise SystemExit("[eco_patch] output port %s changes function, which this patch does not handle" % port)
    if missing:
        raise SystemExit("[eco_patch] %d base registers are gone from the new netlist, such as %s" % (len(missing), missing[:3]))
    stage("%d new state instances, %d changed inputs of existing ones" % (len(added), len(changed)))
    for name in added:
        stage("new %s (%s)" % (name, new_state[name]))
    for name, pin, net in changed:
        stage("changed %s/%s" % (name, pin))
    if any(new_state[name] not in cells for name in added):
        raise SystemExit("[eco_patch] a new black box cannot be patched in")

    # Base nets: database name, kind, position and pin count
    net_info = {}
    database_names = {}
    with open(arguments.nets) as handle:
        for line in handle:
            name, kind, x, y, pins = line.split()
            plain = name.replace("\\", "")
            net_info[plain] = (kind, float(x), float(y), int(pins))
            database_names[plain] = name

    def is_buffer(master):
        cell = cells.get(master)
        return master == "$buffer" or (cell is not None and not cell["state"] and list(cell["outputs"].values()) == ["(A)"])

    # Give a base net a new driver where it feeds, through buffers, only changed pins of one new function
    targets = {(name, pin): net for name, pin, net in changed}

    def only_targets(net, function_net, seen):
        for instance, load_pin in base.loads[net]:
            if instance == "":
                return False
            if is_buffer(base.instances[instance][0]):
                output = base.instances[instance][1]["X"]
                if output in seen or not only_targets(output, function_net, seen | {output}):
                    return False
            elif new_values[targets.get((instance, load_pin), function_net)] != new_values[function_net] \
                    or (instance, load_pin) not in targets:
                return False
        return True

    redrive = {}
    reconnect = []
    for (name, pin), function_net in targets.items():
        root = base.instances[name][1][pin]
        while True:
            driver = base.drivers.get(root)
            if driver is None or driver[0] == "" or not is_buffer(base.instances[driver[0]][0]):
                break
            upper = base.instances[driver[0]][1]["A"]
            if not only_targets(upper, function_net, {upper}):
                break
            root = upper
        driver = base.drivers.get(root)
        master = base.instances[driver[0]][0] if driver and driver[0] else ""
        if master in cells and not cells[master]["state"] and only_targets(root, function_net, {root}):
            redrive[root] = function_net
        else:
            reconnect.append((name, pin, function_net))
    stage("%d base nets get a new driver, %d pins are connected again" % (len(redrive), len(reconnect)))

    # Base nets that the redriven nets feed change function, so the patch cannot reuse them
    changing = combinational_cone(base, cells, list(redrive))

    # Index the base nets that the patch may reuse: signals, not ports, clocks or supplies
    index = defaultdict(list)
    for net, value in base_values.items():
        if net in changing or net not in base.drivers or net_info.get(net, ("",))[0] != "SIGNAL":
            continue
        index[value].append(net)

    # Nets of the new netlist that a select reaches, which the patch copies down to the select itself
    # The select then reaches the copied logic only as the base's copy of its port, nearest the logic.
    for net in arguments.select:
        if net not in new.ports and net not in new.drivers:
            raise SystemExit("[eco_patch] select %s is no net of the new netlist" % net)
    select_cone = combinational_cone(new, cells, arguments.select)
    arguments.select_nets = set()
    for name in arguments.select:
        if not index.get(new_values[name]):
            raise SystemExit("[eco_patch] select %s has no copy among the base's signal nets" % name)
        arguments.select_nets |= set(index[new_values[name]])
    if arguments.select:
        stage("%d nets of the new netlist depend on %s" % (len(select_cone), " ".join(arguments.select)))

    # Copy the new logic down to nets that the base already has
    patch = []
    memo = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return "%s_%s_%d" % (arguments.prefix, kind, counter[0])

    def copy_cell(instance, outputs=None):
        master, pins = new.instances[instance]
        flop = instance in added
        entry = {"name": instance if flop else new_name("cell"), "master": master, "pins": {}, "flop": flop, "copied": True}
        patch.append(entry)
        cell = cells[master]
        for output in cell["outputs"]:
            if output in pins:
                entry["pins"][output] = (outputs or {}).get(pins[output]) or ("net", new_name("net"))
                memo[pins[output]] = entry["pins"][output]
        for pin in cell["inputs"]:
            if pin not in pins:
                continue
            if flop and pin in CLOCK_PINS:
                entry["pins"][pin] = ("clock", clock_port(new, pins[pin]))
            else:
                entry["pins"][pin] = map_net(pins[pin])

    def map_net(net):
        if net in memo:
            return memo[net]
        driver = new.drivers.get(net)
        if driver is not None and driver[0] in added:
            copy_cell(driver[0])
            return memo[net]
        value = new_values[net]
        if net in arguments.select:
            memo[net] = ("base", index[value])
            return memo[net]
        if index.get(value) and net not in select_cone:
            memo[net] = ("base", index[value])
            return memo[net]
        if index.get(~value & MASK) and net not in select_cone:
            entry = {"name": new_name("cell"), "master": arguments.inverter, "pins": {}, "flop": False, "copied": False}
            entry["pins"]["A"] = ("base", index[~value & MASK])
            entry["pins"]["Y"] = ("net", new_name("net"))
            patch.append(entry)
            memo[net] = entry["pins"]["Y"]
            return memo[net]
        if driver is None or driver[0] == "":
            raise SystemExit("[eco_patch] %s has no match in the base and no gate to copy" % net)
        if new.instances[driver[0]][0] == "$buffer":
            memo[net] = map_net(new.instances[driver[0]][1]["A"])
            return memo[net]
        copy_cell(driver[0])
        return memo[net]

    # Copy the gate of each redriven net's new function first, so that it drives the base net
    for root, function_net in redrive.items():
        driver = new.drivers.get(function_net)
        if driver is None or driver[0] == "" or new.instances[driver[0]][0] == "$buffer":
            raise SystemExit("[eco_patch] the new function of %s has no gate of its own" % root)
        copy_cell(driver[0], {function_net: ("base", [root])})
    reconnections = [(name, pin, map_net(function_net)) for name, pin, function_net in reconnect]
    for name in added:
        if name not in [entry["name"] for entry in patch]:
            copy_cell(name)

    # Place the new cells at the middle of their connections
    # Of equal base nets, each pin takes the one nearest its cell.
    anchors = [net_info[root][1:3] for root in redrive]
    anchors += [net_info[base.instances[name][1][pin]][1:3] for name, pin, mapped in reconnections]
    if not anchors:
        raise SystemExit("[eco_patch] nothing to anchor the new cells to")
    start = (sum(x for x, y in anchors) / len(anchors), sum(y for x, y in anchors) / len(anchors))

    # Map the copied logic again with the base's arrival times at its inputs
    if arguments.arrivals:
        patch = remap(patch, reconnections, net_info, start, arguments, new_name)
    positions = {entry["name"]: start for entry in patch}
    fixed = defaultdict(list)
    for name, pin, mapped in reconnections:
        if mapped[0] == "net":
            fixed[mapped[1]].append(net_info[base.instances[name][1][pin]][1:3])
    users = defaultdict(list)
    for entry in patch:
        for connection in entry["pins"].values():
            if connection[0] == "net":
                users[connection[1]].append(entry["name"])

    def nearest(candidates, point):
        return min(candidates, key=lambda net: abs(net_info[net][1] - point[0]) + abs(net_info[net][2] - point[1]))

    for iteration in range(100):
        moved = 0.0
        for entry in patch:
            here = positions[entry["name"]]
            points = []
            for connection in entry["pins"].values():
                if connection[0] == "base":
                    net = nearest(connection[1], here)
                    if net_info[net][3] <= MAX_NEAREST_PINS:
                        points.append(net_info[net][1:3])
                elif connection[0] == "net":
                    points += [positions[user] for user in users[connection[1]] if user != entry["name"]]
                    points += fixed[connection[1]]
            if points:
                target = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
                moved += abs(target[0] - here[0]) + abs(target[1] - here[1])
                positions[entry["name"]] = target
        if moved < 0.1:
            break
    stage("placed the new cells in %d rounds" % (iteration + 1))

    # Resolve each pin to one net: the nearest of equal base nets, or a new net
    # The other equal base nets, nearest first, follow on the pin's line, so that a stage that puts
    # the cell elsewhere can take the one nearest its final place.
    connections = []
    others = {}
    for entry in patch:
        here = positions[entry["name"]]
        for pin, (kind, target) in sorted(entry["pins"].items()):
            connections.append((entry["name"], pin, kind, nearest(target, here) if kind == "base" else target))
            if kind == "base" and len(target) > 1:
                ranked = sorted(target, key=lambda net: abs(net_info[net][1] - here[0]) + abs(net_info[net][2] - here[1]))
                others[(entry["name"], pin)] = ranked[1:1 + EQUAL_NETS_LISTED]
    released = [base.drivers[root] for root in redrive]
    for name, pin, (kind, target) in reconnections:
        connections.append((name, pin, "reconnect_" + kind, nearest(target, net_info[base.instances[name][1][pin]][1:3]) if kind == "base" else target))

    # Check the patched base against the new netlist on fresh patterns
    patched_values = verify(base, new, cells, functions, patch, released, connections, arguments.inserted)

    # Keep only the listed nets that stay equal to the chosen one in the patched base on those patterns
    chosen = {(name, pin): target for name, pin, kind, target in connections if kind == "base"}
    dropped = 0
    for key, nets in others.items():
        kept = [net for net in nets if patched_values.get(net) == patched_values.get(chosen[key])]
        dropped += len(nets) - len(kept)
        others[key] = kept
    stage("%d equal base nets listed on %d pins, %d dropped as unequal in the patched base" % (
        sum(len(nets) for nets in others.values()), len(others), dropped))

    # Write the patch
    with open(arguments.out, "w") as handle:
        handle.write("# Functional patch of %s on %s, written by flow/eco_patch.py\n" % (arguments.new, arguments.base))
        for entry in patch:
            x, y = positions[entry["name"]]
            handle.write("%s %s %s %.3f %.3f\n" % ("flop" if entry["flop"] else "cell", odb_name(entry["name"]), entry["master"], x, y))
        for instance, pin in released:
            handle.write("release %s %s %s\n" % (odb_name(instance), pin, database_names[base.instances[instance][1][pin]]))
        for name, pin, kind, target in connections:
            if kind.endswith("base"):
                target = database_names[target]
            if kind.startswith("reconnect_"):
                handle.write("reconnect %s %s %s %s\n" % (odb_name(name), pin, kind[len("reconnect_"):], target))
            else:
                alternatives = "".join(" " + database_names[net] for net in others.get((name, pin), []))
                handle.write("%s %s %s %s%s\n" % (kind, odb_name(name), pin, target, alternatives))
    copied = sum(1 for entry in patch if entry["copied"] and not entry["flop"])
    inverters = sum(1 for entry in patch if not entry["copied"])
    stage("%d flip-flops, %d copied gates and %d inverters in %s" % (len(added), copied, inverters, arguments.out))


def remap(patch, reconnections, net_info, start, arguments, new_name):
    """The patch with its gates mapped again by ABC for the latest arrival at its outputs."""
    arrivals = {}
    with open(arguments.arrivals) as handle:
        for line in handle:
            name, rise, fall = line.split()
            try:
                arrivals[name.replace("\\", "")] = max(float(rise), float(fall))
            except ValueError:
                continue
    gates = [entry for entry in patch if not entry["flop"]]
    flops = [entry for entry in patch if entry["flop"]]
    cells = read_liberty([arguments.liberty[0]])

    # Signals of the copied logic: base nets by their nearest candidate, and new nets
    signals = {}

    def signal(connection):
        kind, target = connection
        key = (kind, tuple(target) if kind == "base" else target)
        if key not in signals:
            signals[key] = "s%d" % len(signals)
        return signals[key]

    driven = set()
    for entry in gates:
        for pin, connection in entry["pins"].items():
            if pin in cells[entry["master"]]["outputs"]:
                driven.add(signal(connection))
    used = set()
    for entry in gates:
        for pin, connection in entry["pins"].items():
            if pin not in cells[entry["master"]]["outputs"]:
                used.add(signal(connection))
    consumed = set()
    for entry in flops:
        for pin, connection in entry["pins"].items():
            if connection[0] in ("net", "base"):
                consumed.add(signal(connection))
    for name, pin, mapped in reconnections:
        consumed.add(signal(mapped))
    outputs = sorted(name for name in driven if name in consumed or
                     any(key[0] == "base" and value == name for key, value in signals.items()))
    inputs = sorted(used - driven)
    by_name = {value: key for key, value in signals.items()}

    def arrival(name):
        kind, target = by_name[name]
        if kind == "base":
            nearest = min(target, key=lambda net: abs(net_info[net][1] - start[0]) + abs(net_info[net][2] - start[1]))
            return arrivals.get(nearest, 0.0)
        return arrivals.get(target, 0.0)

    # Order the gates from the inputs
    work = arguments.work or "."
    blif = "%s/remap_in.blif" % work
    ordered = []
    written = set(inputs)
    pending = list(gates)
    while pending:
        ready = [entry for entry in pending if all(
            signal(connection) in written for pin, connection in entry["pins"].items()
            if pin not in cells[entry["master"]]["outputs"])]
        if not ready:
            raise SystemExit("[eco_patch] the copied logic has a loop")
        for entry in ready:
            ordered.append(entry)
            written |= {signal(connection) for pin, connection in entry["pins"].items()
                        if pin in cells[entry["master"]]["outputs"]}
            pending.remove(entry)
    latest = max(arrival(name) for name in inputs)
    stage("%d gates with %d inputs and %d outputs to map again, latest input at %.3f ns" % (len(gates), len(inputs), len(outputs), latest))

    # The cells that the mapping may use
    library = read_liberty([arguments.liberty[0]])

    def allowed(master):
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.dont_use):
            return False
        return not arguments.only_cells or any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.only_cells)

    excluded = " ".join("-X %s" % name for name in sorted(library) if not allowed(name))

    # Cofactor the outputs on a late select input, so that it only selects between logic of the other inputs
    # Each output that the select reaches is written twice, with the select at 0 and at 1, and joins its
    # two cofactors in the select cell after mapping.
    selects = [name for name in inputs if by_name[name][0] == "base" and set(by_name[name][1]) & arguments.select_nets]
    if arguments.select and len(selects) != 1:
        for name in sorted(inputs, key=arrival, reverse=True)[:12]:
            stage("input %s at %.3f ns: %s" % (name, arrival(name), " ".join(sorted(by_name[name][1])[:4])))
        raise SystemExit("[eco_patch] the select nets %s reach the copied logic as %d inputs, not one" % (arguments.select, len(selects)))
    select = selects[0] if selects else None
    reached = set()
    if select:
        reached.add(select)
        for entry in ordered:
            sources = {signal(connection) for pin, connection in entry["pins"].items() if pin not in cells[entry["master"]]["outputs"]}
            if sources & reached:
                reached |= {signal(connection) for pin, connection in entry["pins"].items() if pin in cells[entry["master"]]["outputs"]}
        stage("%s selects at %d of %d outputs" % (" ".join(arguments.select), len([name for name in outputs if name in reached]), len(outputs)))
    copies = ["c0", "c1"] if select else [""]

    def copy_name(name, copy):
        if name in inputs and name != select:
            return name
        if name == select:
            return "const_" + copy
        return name + "__" + copy if copy else name

    # A gate as the rows of its truth table, so that constants can join the logic
    def cover(entry, copy):
        cell = cells[entry["master"]]
        inputs_of = [pin for pin in cell["inputs"] if pin in entry["pins"]]
        text = ""
        for output in cell["outputs"]:
            if output not in entry["pins"]:
                continue
            function = compile_function(cell["outputs"][output])
            rows = []
            for value in range(1 << len(inputs_of)):
                pins = {pin: MASK if value >> bit & 1 else 0 for bit, pin in enumerate(inputs_of)}
                if function(pins) & 1:
                    rows.append("".join("1" if value >> bit & 1 else "0" for bit in range(len(inputs_of))) + " 1")
            names = [copy_name(signal(entry["pins"][pin]), copy) for pin in inputs_of + [output]]
            text += ".names %s\n%s" % (" ".join(names), "".join(row + "\n" for row in rows))
        return text

    blif_outputs = []
    for name in outputs:
        blif_outputs += [copy_name(name, copy) for copy in (copies if name in reached else copies[:1])]
    with open(blif, "w") as handle:
        blif_inputs = [name for name in inputs if name != select]
        handle.write(".model patch\n.inputs %s\n.outputs %s\n" % (" ".join(blif_inputs), " ".join(blif_outputs)))
        for name in blif_inputs:
            handle.write(".input_arrival %s %.0f %.0f\n" % (name, 1000 * arrival(name), 1000 * arrival(name)))
        if select:
            handle.write(".names const_c0\n.names const_c1\n1\n")
        for copy in copies:
            for entry in ordered:
                handle.write(cover(entry, copy))
        handle.write(".end\n")

    # The mapped outputs back to the patch's signals, with the select cells
    def joined(entries):
        renamed = {copy_name(name, copies[0]): name for name in outputs if name not in reached}
        result = [(master, {pin: renamed.get(net, net) for pin, net in pins.items()}) for master, pins in entries]
        for name in outputs:
            if name in reached:
                result.append((arguments.select_cell, {"A0": copy_name(name, "c0"), "A1": copy_name(name, "c1"), "S": select, "X": name}))
        return result

    # Map with a few scripts and keep the result whose outputs settle first
    # ABC ignores the arrival times in the file, so each result is judged here by its inputs' arrival
    # and a fixed delay for each level of gates.
    def settle(entries):
        times = {name: arrival(name) for name in inputs}
        pending = list(entries)
        while pending:
            progress = False
            for master, pins in list(pending):
                sources = [net for pin, net in pins.items() if pin not in library[master]["outputs"]]
                if all(net in times for net in sources):
                    for pin, net in pins.items():
                        if pin in library[master]["outputs"]:
                            times[net] = max([times[source] for source in sources] + [0.0]) + LEVEL_DELAY
                    pending.remove((master, pins))
                    progress = True
            if not progress:
                return float("inf")
        return max(times.get(name, float("inf")) for name in outputs)

    # The copied gates compete only where they use allowed cells and need no select
    original = [(entry["master"], {pin: signal(connection) for pin, connection in entry["pins"].items()}) for entry in gates]
    best = (float("inf"), len(original), "none", None)
    if not select and all(allowed(master) for master, pins in original):
        best = (settle(original), len(original), "copied", original)
        stage("copied gates: outputs settle at %.3f ns by levels, %d gates" % best[:2])
    for number, commands in enumerate(REMAP_SCRIPTS):
        mapped_blif = "%s/remap_out_%d.blif" % (work, number)
        script = "read_lib -w %s %s; read_blif %s; %s; topo; write_blif %s" % (
            excluded, arguments.liberty[0], blif, commands, mapped_blif)
        result = subprocess.run([arguments.abc, "-c", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(mapped_blif):
            raise SystemExit("[eco_patch] ABC failed: " + result.stdout[-2000:] + result.stderr[-2000:])
        entries = []
        for statement in open(mapped_blif).read().replace("\\\n", " ").split("\n"):
            words = statement.split()
            if words and words[0] == ".gate":
                entries.append((words[1], dict(word.split("=", 1) for word in words[2:])))
            elif words and words[0] == ".names":
                entries = None
                break
        if entries is None:
            stage("%s: a constant or a copy at an output, not taken" % commands)
            continue
        if not all(allowed(master) for master, pins in entries):
            raise SystemExit("[eco_patch] ABC used a cell outside the allowed ones")
        entries = joined(entries)
        candidate = (settle(entries), len(entries), commands, entries)
        stage("%s: outputs settle at %.3f ns by levels, %d gates" % (commands, candidate[0], candidate[1]))
        if candidate[:2] < best[:2]:
            best = candidate
    if best[3] is None:
        raise SystemExit("[eco_patch] no mapping of the copied logic was taken")
    if best[2] == "copied":
        return patch
    entries = best[3]
    names = {}
    result_patch = list(flops)
    for master, pins in entries:
        entry = {"name": new_name("cell"), "master": master, "pins": {}, "flop": False, "copied": True}
        for pin, name in pins.items():
            if name in by_name:
                kind, target = by_name[name]
                entry["pins"][pin] = (kind, list(target) if kind == "base" else target)
            else:
                if name not in names:
                    names[name] = ("net", new_name("net"))
                entry["pins"][pin] = names[name]
        result_patch.append(entry)
    stage("mapped again by %s to %d gates, from %d" % (best[2], len(entries), len(gates)))
    return result_patch


def verify(base, new, cells, functions, patch, released, connections, inserted):
    """Fail unless the patched base computes every state input and output port as the new netlist does."""
    patched = Netlist.__new__(Netlist)
    patched.cells = cells
    patched.ports = base.ports
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}
    for instance, pin in released:
        patched.instances[instance][1][pin] = None
    for entry in patch:
        patched.instances[entry["name"]] = (entry["master"], {})
    for name, pin, kind, target in connections:
        if kind != "clock":
            patched.instances[name][1][pin] = target
    patched.drivers = {}
    patched.loads = defaultdict(list)
    for name, (master, pins) in patched.instances.items():
        for pin, net in pins.items():
            if net is not None and patched.is_output(master, pin):
                patched.drivers[net] = (name, pin)
    for name, direction in patched.ports.items():
        if direction == "input":
            patched.drivers[name] = ("", name)
    patched_values = simulate(patched, 2, functions)
    new_values = simulate(new, 2, functions)
    mismatches = []
    patched_state = state_instances(patched)
    for name, master in state_instances(new).items():
        if name not in patched_state:
            mismatches.append(name + " is missing")
            continue
        for pin, net in new.instances[name][1].items():
            if pin in CLOCK_PINS or pin in SCAN_PINS or new.is_output(master, pin):
                continue
            other = patched.instances[name][1].get(pin)
            if other is None or patched_values.get(other) != new_values[net]:
                mismatches.append("%s/%s" % (name, pin))
    for port, direction in new.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
            if patched_values.get(port) != new_values[port]:
                mismatches.append(port)
    if mismatches:
        raise SystemExit("[eco_patch] the patched base differs from the new netlist at %d points, such as %s" % (len(mismatches), mismatches[:5]))
    stage("patched base equals the new netlist at every register input and output port on %d fresh patterns" % WIDTH)
    return patched_values


def clock_port(netlist, net):
    """The input port that a clock net comes from, through buffers and inverters."""
    while net not in netlist.ports:
        driver = netlist.drivers.get(net)
        if driver is None:
            raise SystemExit("[eco_patch] clock net %s has no driver" % net)
        master, pins = netlist.instances[driver[0]]
        if master != "$buffer" and not re.search(r"__(clk)?(buf|inv)_", master):
            raise SystemExit("[eco_patch] a new flip-flop is clocked through %s (%s), which this patch does not handle" % (driver[0], master))
        net = pins["A"]
    return net


def odb_name(name):
    """The database's form of a name that synthesis wrote: brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")




if __name__ == "__main__":
    main()
