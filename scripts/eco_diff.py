#!/usr/bin/env python3
# Functional patch between two netlists

import argparse
import fnmatch
import os
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(1000000)

# A bufinv inverts, so only these names count as buffers
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SEQUENTIAL = re.compile(r"__(s?e?df\w+|dl[xr]\w+|s?dlclkp)_\d+$")
TIE = re.compile(r"__conb_\d+$")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
SCAN_PINS = {"SCD", "SCE"}


def function_of(master):
    return re.sub(r"_\d+$", "", master.split("__")[-1])


def clock_pins(master):
    if master.endswith("dlclkp_1") or "dlclkp_" in master:
        return {"CLK"}
    return CLOCK_PINS


# Name of an escaped identifier as the layout database keeps it, brackets escaped, so that it
# stays one name and is not read as a bit of a bus
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


# Pin directions and bus widths from the LEF views
def read_lefs(paths):
    cells = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    cells[master] = {"pins": {}, "block": False}
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    cells[master]["block"] = True
                elif master and words[0] == "PIN":
                    pin = words[1]
                    cells[master]["pins"][pin] = "input"
                elif master and pin and words[0] == "DIRECTION":
                    cells[master]["pins"][pin] = "output" if words[1] == "OUTPUT" else words[1].lower()
                elif master and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    del cells[master]["pins"][pin]
                    pin = None
                elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.insts = {}
        self.alias = {}
        self.vectors = {}
        self.read(path)
        self.index()

    # Split a connection into bit names, an escaped name ending at white space
    def bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            inner = text[1:text.rindex("}")]
            items = re.findall(r"\\\S+|[^\s,]+", inner)
            result = []
            for item in items:
                result.extend(self.bits(item))
            return result
        if re.fullmatch(r"1'b[01]", text):
            return ["<const" + text[-1] + ">"]
        if text.startswith("\\"):
            return [escape(text[1:])]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", text)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if text in self.vectors:
            high, low = self.vectors[text]
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
        return [text]

    def read(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                match = re.fullmatch(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
                names = [name.strip() for name in match.group(5).split(",")]
                for name in names:
                    name = escape(name[1:]) if name.startswith("\\") else name
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        self.vectors[name] = (high, low)
                        members = self.bits(name)
                    else:
                        members = [name]
                    if keyword != "wire":
                        for member in members:
                            self.ports[member] = keyword
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    self.alias[target] = source
            else:
                match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
                if not match:
                    sys.exit(f"eco_diff: {path}: cannot read '{statement[:80]}'")
                master, name, pins = match.groups()
                name = escape(name[1:]) if name.startswith("\\") else name
                if master not in self.cells:
                    sys.exit(f"eco_diff: {path}: no LEF view of {master}")
                connections = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, flags=re.S):
                    if not value.strip():
                        continue
                    members = self.bits(value)
                    if len(members) == 1 and pin in self.cells[master]["pins"]:
                        connections[pin] = members[0]
                    else:
                        for offset, member in enumerate(members):
                            connections[f"{pin}[{len(members) - 1 - offset}]"] = member
                self.insts[name] = (master, connections)

    # Statements end at a semicolon outside an escaped name
    def statements(self, body):
        current = []
        escaped = False
        for char in body:
            if escaped:
                if char.isspace():
                    escaped = False
            elif char == "\\":
                escaped = True
            elif char == ";":
                yield " ".join("".join(current).split())
                current = []
                continue
            current.append(char)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            net = self.resolve(name)
            if direction == "input":
                self.driver[net] = ("<port>", name)
            else:
                self.loads[net].append(("<port>", name))
        for name, (master, connections) in self.insts.items():
            pins = self.cells[master]["pins"]
            for pin, net in list(connections.items()):
                net = self.resolve(net)
                connections[pin] = net
                if pins.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.insts[name][0]

    def is_anchor(self, name):
        master = self.master(name)
        return self.cells[master]["block"] or bool(SEQUENTIAL.search(master))

    def is_buffer(self, name):
        return bool(BUFFER.search(self.master(name)))

    def outputs(self, name):
        master, connections = self.insts[name]
        pins = self.cells[master]["pins"]
        return [pin for pin in connections if pins.get(pin) == "output"]


# Cell functions from the Liberty view, as Python expressions on integers used as bit vectors
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(f"({expression}) & MASK", f"{cell}/{pin}", "eval")
    return functions


# Values of every net over random patterns, with registers, macro outputs and input ports as
# free inputs that both netlists share by name. The patterns come in segments that hold a bit
# at 1 with a probability of 1/2, 1/16, 15/16, 1/4, 3/4, 1/256, 1/4096 and 255/256, so that wide
# decodes fire too and nearly all-zero and all-one states are seen. A net that is almost always
# 0 or 1 in them is not trusted to match another.
class Simulation:
    SEGMENT = 1 << 15
    PARTS = (("and", 1), ("and", 4), ("or", 4), ("and", 2), ("or", 2), ("and", 8), ("and", 12), ("or", 8))
    WIDTH = SEGMENT * len(PARTS)
    MASK = (1 << WIDTH) - 1

    def __init__(self, functions, seed):
        self.functions = functions
        self.seed = seed
        self.free = {}

    def free_value(self, key):
        if key not in self.free:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for index, (operation, count) in enumerate(self.PARTS):
                part = generator.getrandbits(self.SEGMENT)
                for _ in range(count - 1):
                    other = generator.getrandbits(self.SEGMENT)
                    part = part & other if operation == "and" else part | other
                value |= part << (index * self.SEGMENT)
            self.free[key] = value
        return self.free[key]

    def run(self, netlist):
        values = {}
        for net in netlist.driver:
            self.value(netlist, net, values)
        return values

    def value(self, netlist, net, values):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("<const"):
                values[current] = self.MASK if current[6] == "1" else 0
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "<port>":
                values[current] = self.free_value(("port", pin))
                stack.pop()
                continue
            master, connections = netlist.insts[name]
            if netlist.is_anchor(name):
                key = register_name(name)
                if pin == "Q_N":
                    values[current] = self.free_value(("anchor", key, "Q")) ^ self.MASK
                else:
                    values[current] = self.free_value(("anchor", key, pin))
                stack.pop()
                continue
            if TIE.search(master):
                values[current] = self.MASK if pin == "HI" else 0
                stack.pop()
                continue
            inputs = {other: item for other, item in connections.items() if other not in netlist.outputs(name)}
            waiting = [item for item in inputs.values() if item not in values]
            if waiting:
                if len(stack) > 10 * len(netlist.driver):
                    sys.exit(f"eco_diff: a combinational loop through {name}")
                stack.extend(waiting)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                sys.exit(f"eco_diff: no function for {master}/{pin}")
            scope = {other: values[item] for other, item in inputs.items()}
            scope["MASK"] = self.MASK
            values[current] = eval(function, {}, scope)
            stack.pop()
        return values[net]

    # Inputs that each net reads, as a Bloom mask of three bits a free input, and whether a net
    # that is almost always 0 or 1 lies in its cone. Values that agree on every pattern can still
    # differ where such a rare decode selects an input that one side reads and the other does not,
    # as a write enable does, so a match through a rare net also needs equal masks.
    SUPPORT_BITS = 4096

    def support_key(self, key):
        generator = random.Random(f"support:{key}")
        mask = 0
        for _ in range(3):
            mask |= 1 << generator.randrange(self.SUPPORT_BITS)
        return mask

    def supports(self, netlist, values):
        masks = {}
        rare = {}
        for net in netlist.driver:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in masks:
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                rare[current] = False
                if driver is None or current.startswith("<const"):
                    masks[current] = 0
                    stack.pop()
                    continue
                name, pin = driver
                if name == "<port>":
                    masks[current] = self.support_key(("port", pin))
                    stack.pop()
                    continue
                master, connections = netlist.insts[name]
                if netlist.is_anchor(name):
                    masks[current] = self.support_key(("anchor", register_name(name)))
                    stack.pop()
                    continue
                if TIE.search(master):
                    masks[current] = 0
                    stack.pop()
                    continue
                inputs = [item for other, item in connections.items() if other not in netlist.outputs(name)]
                waiting = [item for item in inputs if item not in masks]
                if waiting:
                    del rare[current]
                    stack.extend(waiting)
                    continue
                mask = 0
                for item in inputs:
                    mask |= masks[item]
                masks[current] = mask
                rare[current] = any(rare.get(item, False) for item in inputs) or not self.trusted(values.get(current, 0))
                stack.pop()
        return masks, rare

    def trusted(self, value):
        ones = value.bit_count()
        return 64 <= ones <= self.WIDTH - 64


class Patch:
    def __init__(self, new, base, functions, prefix, inserted, changed_units=()):
        self.inserted = inserted
        self.changed_units = changed_units
        self.new = new
        self.base = base
        self.prefix = prefix
        self.cells = {}
        self.nets = set()
        self.rewires = {}
        self.flops = {}
        self.impl_memo = {}
        self.base_anchors = self.anchors(base)
        self.new_anchors = self.anchors(new)
        simulation = Simulation(functions, 1)
        self.simulation = simulation
        self.new_values = simulation.run(new)
        self.base_values = simulation.run(base)
        self.new_supports, self.new_rare = simulation.supports(new, self.new_values)
        self.base_supports, _ = simulation.supports(base, self.base_values)
        self.base_by_value = {}
        self.base_by_any_value = {}
        for net, value in self.base_values.items():
            name, pin = base.driver[net]
            direct = name == "<port>" or not base.is_buffer(name)
            for table, key in ((self.base_by_value, (value, self.base_supports.get(net, 0))),
                               (self.base_by_any_value, value)):
                known = table.get(key)
                if known is None or (direct and not known[1]):
                    table[key] = (net, direct)

    def anchors(self, netlist):
        found = {}
        for name in netlist.insts:
            if netlist.is_anchor(name):
                key = register_name(name)
                if key in found:
                    sys.exit(f"eco_diff: two registers named {key} in {netlist.path}")
                found[key] = name
        return found

    # A base net that computes a new net, if one can be trusted
    def base_match(self, net):
        driver = self.new.driver.get(net)
        if driver and driver[0] != "<port>" and self.new.is_anchor(driver[0]):
            key = register_name(driver[0])
            if key not in self.base_anchors:
                return None
            base_name = self.base_anchors[key]
            return self.base.insts[base_name][1].get(driver[1])
        if driver and driver[0] == "<port>":
            return self.base.resolve(driver[1])
        value = self.new_values.get(net)
        if value is None or not self.simulation.trusted(value):
            return None
        if self.new_rare.get(net):
            known = self.base_by_value.get((value, self.new_supports.get(net, 0)))
        else:
            known = self.base_by_any_value.get(value)
        return known[0] if known else None

    # A new net made from base nets and copied gates
    def implement(self, net):
        if net in self.impl_memo:
            return self.impl_memo[net]
        match = self.base_match(net)
        if match is not None:
            self.impl_memo[net] = match
            return match
        name, pin = self.new.driver[net]
        if self.new.is_anchor(name):
            self.add_flop(name)
            return self.impl_memo[net]
        result = self.prefix + net
        self.impl_memo[net] = result
        self.nets.add(result)
        master, connections = self.new.insts[name]
        outputs = self.new.outputs(name)
        copy = {}
        for pin_name, pin_net in connections.items():
            if pin_name == pin:
                copy[pin_name] = result
            elif pin_name in outputs:
                copy[pin_name] = self.prefix + pin_net
                self.impl_memo[pin_net] = copy[pin_name]
                self.nets.add(copy[pin_name])
            else:
                copy[pin_name] = self.implement(pin_net)
        self.cells[self.prefix + name] = (master, copy)
        return result

    def add_flop(self, name):
        if name in self.flops:
            return
        master, connections = self.new.insts[name]
        self.flops[name] = None
        copy = {}
        for pin in self.new.outputs(name):
            net = connections[pin]
            self.impl_memo[net] = self.prefix + net if net in self.base.driver or net in self.base.loads else net
            self.nets.add(self.impl_memo[net])
            copy[pin] = self.impl_memo[net]
        for pin, net in connections.items():
            if pin in copy or pin in clock_pins(master):
                continue
            copy[pin] = self.implement(net)
        self.cells[name] = (master, copy)
        clock = connections.get("CLK", connections.get("GATE"))
        self.flops[name] = clock_root(self.new, clock)

    # Free inputs that a net depends on: register and macro outputs, and input ports
    def leaves(self, netlist, net):
        found = {}
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = netlist.driver.get(current)
            if driver is None:
                continue
            name, pin = driver
            if name == "<port>":
                found[("port", pin)] = current
            elif netlist.is_anchor(name):
                found[("anchor", register_name(name), pin)] = current
            else:
                stack.extend(net for other, net in netlist.insts[name][1].items() if other not in netlist.outputs(name))
        return found

    # Value of a base net with some free inputs taking other values
    def base_value(self, net, overrides, memo):
        if net in memo:
            return memo[net]
        driver = self.base.driver.get(net)
        if driver is None or driver[0] == "<port>" or self.base.is_anchor(driver[0]) or TIE.search(self.base.master(driver[0])):
            value = overrides.get(net, self.base_values.get(net, 0))
        else:
            name, pin = driver
            master, connections = self.base.insts[name]
            scope = {other: self.base_value(item, overrides, memo)
                     for other, item in connections.items() if other not in self.base.outputs(name)}
            scope["MASK"] = Simulation.MASK
            value = eval(self.simulation.functions[(master, pin)], {}, scope)
        memo[net] = value
        return value

    # A changed input whose base cone computes the new function once some register outputs are
    # replaced by others of the same bit index (a threshold by a guarded threshold, say). The
    # base gates are then kept and only their pins on those outputs are rewired.
    def substitute(self, net, base_net):
        new_leaves = self.leaves(self.new, net)
        base_leaves = self.leaves(self.base, base_net)
        added = {key: item for key, item in new_leaves.items()
                 if key[0] == "anchor" and key[1] not in self.base_anchors}
        dropped = defaultdict(list)
        for key, item in base_leaves.items():
            if key not in new_leaves:
                dropped[(re.search(r"(\[\d+\])?$", key[1]).group(0), key[-1])].append(item)
        if not added:
            return None
        replace = {}
        for key, item in added.items():
            options = dropped.get((re.search(r"(\[\d+\])?$", key[1]).group(0), key[-1]), [])
            if len(options) != 1:
                return None
            replace[options[0]] = item
        overrides = {item: self.new_values[target] for item, target in replace.items()}
        if self.base_value(base_net, overrides, {}) != self.new_values.get(net):
            return None

        # Gates of the cone that depend on a replaced output, past buffers and inverter pairs
        tainted = set()
        memo = {}

        def depends(item):
            source = skip_repeaters(self.base, item)
            if source in replace:
                return True
            if source in memo:
                return memo[source]
            memo[source] = False
            driver = self.base.driver.get(source)
            if driver is None or driver[0] == "<port>" or self.base.is_anchor(driver[0]):
                return False
            name = driver[0]
            result = False
            for pin, other in self.base.insts[name][1].items():
                if pin not in self.base.outputs(name) and depends(other):
                    result = True
            memo[source] = result
            if result:
                tainted.add(name)
            return result

        depends(base_net)
        return replace, tainted

    # Readers of a base gate's output, past buffers and inverters
    def base_readers(self, gate):
        readers = set()
        nets = [self.base.insts[gate][1][pin] for pin in self.base.outputs(gate)]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.base.loads.get(net, []):
                if load == "<port>":
                    readers.add((load, pin))
                elif self.base.is_buffer(load) or INVERTER.search(self.base.master(load)):
                    nets.extend(self.base.insts[load][1][out] for out in self.base.outputs(load))
                elif "diode" not in self.base.master(load):
                    readers.add((load, pin))
        return readers

    # Register and macro inputs of the new design that differ from the base
    def changed_roots(self):
        roots = {}
        for name, (master, connections) in self.new.insts.items():
            if not self.new.is_anchor(name):
                continue
            key = register_name(name)
            base_name = self.base_anchors.get(key)
            if base_name is None:
                self.add_flop(name)
                continue
            base_master, base_connections = self.base.insts[base_name]
            if function_of(master) != re.sub(r"^s(?=df)", "", function_of(base_master)):
                sys.exit(f"eco_diff: {key} changes from {base_master} to {master}, which this script does not patch")
            for pin, net in connections.items():
                if pin in self.new.outputs(name):
                    continue
                base_net = base_connections.get(pin)
                if pin in clock_pins(master):
                    if not same_clock(clock_root(self.new, net), clock_root(self.base, base_net)):
                        sys.exit(f"eco_diff: the clock of {key} changes, which this script does not patch")
                    continue
                strict = any(fnmatch.fnmatchcase(key, pattern) for pattern in self.changed_units)
                if base_net is None or self.new_values.get(net) != self.base_values.get(base_net) \
                        or (strict and self.new_supports.get(net) != self.base_supports.get(base_net)):
                    roots[(base_name, pin)] = (net, base_net)
        for port, direction in self.new.ports.items():
            if direction != "output" or any(fnmatch.fnmatchcase(port, pattern) for pattern in self.inserted):
                continue
            new_net = self.new.resolve(port)
            base_net = self.base.resolve(port)
            if self.new_values.get(new_net) != self.base_values.get(base_net):
                sys.exit(f"eco_diff: output {port} changes, which this script does not patch")
        return roots

    # Patch every changed input, rewiring operands except at the inputs in copied, which take a
    # copy of their new cone
    def build(self, copied=frozenset()):
        self.cells = {}
        self.nets = set()
        self.rewires = {}
        self.flops = {}
        self.impl_memo = {}
        self.roots = self.changed_roots()
        plans = {}
        replace = {}
        for root, (net, base_net) in sorted(self.roots.items()):
            plan = self.substitute(net, base_net) if root not in copied and base_net is not None else None
            if plan and all(replace.get(item, target) == target for item, target in plan[0].items()):
                plans[root] = plan
                replace.update(plan[0])
            else:
                self.rewires[root] = self.implement(net)
        self.substituted = len(plans)
        self.tainted = {root: plan[1] for root, plan in plans.items()}
        if not plans:
            return

        # A changed gate is changed in place where all its readers are changed gates or changed
        # inputs, and is cloned where logic outside reads it too
        tainted = set().union(*(plan[1] for plan in plans.values()))
        exclusive = set(tainted)
        while True:
            shared = {gate for gate in exclusive
                      if any(reader not in exclusive and (reader, pin) not in plans
                             for reader, pin in self.base_readers(gate))}
            if not shared:
                break
            exclusive -= shared
        clones = {gate: self.prefix + "clone_" + gate for gate in tainted - exclusive}

        # Output net of a changed gate as the patched logic sees it
        def patched_net(item):
            source = skip_repeaters(self.base, item)
            if source in replace:
                return self.implement(replace[source])
            driver = self.base.driver.get(source)
            if driver and driver[0] in clones:
                return clones[driver[0]] + "_" + driver[1]
            return None

        for gate in sorted(tainted):
            master, connections = self.base.insts[gate]
            outputs = self.base.outputs(gate)
            if gate in clones:
                copy = {}
                for pin, item in connections.items():
                    if pin in outputs:
                        copy[pin] = clones[gate] + "_" + pin
                        self.nets.add(copy[pin])
                    else:
                        copy[pin] = patched_net(item) or item
                self.cells[clones[gate]] = (master, copy)
            else:
                for pin, item in connections.items():
                    if pin not in outputs and patched_net(item):
                        self.rewires[(gate, pin)] = patched_net(item)
        for root in plans:
            name, pin = root
            target = patched_net(self.base.insts[name][1][pin])
            if target:
                self.rewires[root] = target

    # Simulate the patched base and compare every changed input with the new netlist
    def check(self):
        cells = dict(self.base.cells)
        patched = Netlist.__new__(Netlist)
        patched.path = "patched base"
        patched.cells = cells
        patched.ports = self.base.ports
        patched.alias = self.base.alias
        patched.vectors = self.base.vectors
        patched.insts = {name: (master, dict(connections)) for name, (master, connections) in self.base.insts.items()}
        for (name, pin), net in self.rewires.items():
            patched.insts[name][1][pin] = net
        for name, (master, connections) in self.cells.items():
            patched.insts[name] = (master, dict(connections))
        patched.index()
        values = self.simulation.run(patched)
        masks, _ = self.simulation.supports(patched, values)
        wrong = []
        for name, (master, connections) in self.new.insts.items():
            base_name = self.base_anchors.get(register_name(name))
            if not self.new.is_anchor(name) or base_name is None:
                continue
            for pin, net in connections.items():
                if pin in clock_pins(master) or pin in self.new.outputs(name):
                    continue
                patched_net = patched.insts[base_name][1][pin]
                strict = any(fnmatch.fnmatchcase(register_name(name), pattern) for pattern in self.changed_units)
                if values.get(patched_net) != self.new_values.get(net) or \
                        (strict and masks.get(patched_net) != self.new_supports.get(net)):
                    wrong.append(f"{base_name}/{pin}")
        for name in self.flops:
            for pin, net in self.new.insts[name][1].items():
                if pin in clock_pins(self.new.master(name)) or pin in self.new.outputs(name):
                    continue
                if values.get(self.cells[name][1][pin]) != self.new_values.get(net):
                    wrong.append(f"{name}/{pin}")
        return wrong

    # Rewired inputs to copy instead, given the inputs where the patched base is wrong: a wrong
    # input itself, and every rewired input whose changed gates lie in the base cone of a wrong one
    def culprits(self, wrong):
        found = set()
        for item in wrong:
            name, pin = item.rsplit("/", 1)
            if (name, pin) in self.tainted:
                found.add((name, pin))
            if name not in self.base.insts:
                continue
            cone = set()
            stack = [self.base.insts[name][1].get(pin)]
            while stack:
                net = stack.pop()
                driver = self.base.driver.get(net)
                if driver is None or driver[0] == "<port>" or driver[0] in cone or self.base.is_anchor(driver[0]):
                    continue
                cone.add(driver[0])
                stack.extend(other for key, other in self.base.insts[driver[0]][1].items()
                             if key not in self.base.outputs(driver[0]))
            found.update(root for root, gates in self.tainted.items() if gates & cone)
        return found

    # Base gates that read nothing once the rewires are made, repeated until none is left
    def sweep(self):
        removed_pins = set(self.rewires)
        used = set(self.rewires.values())
        for master, connections in self.cells.values():
            used.update(connections.values())
        dead = set()
        pending = [self.base.insts[name][1][pin] for name, pin in removed_pins]
        while pending:
            net = pending.pop()
            if net not in self.base.driver:
                continue
            name, pin = self.base.driver[net]
            if name == "<port>" or name in dead or self.base.is_anchor(name) or TIE.search(self.base.master(name)):
                continue
            alive = any(self.base.insts[name][1][out] in used for out in self.base.outputs(name))
            for out in self.base.outputs(name):
                for load, load_pin in self.base.loads.get(self.base.insts[name][1][out], []):
                    if load == "<port>":
                        alive = True
                    elif load in dead or (load, load_pin) in removed_pins or "diode" in self.base.master(load):
                        continue
                    else:
                        alive = True
            if alive:
                continue
            dead.add(name)
            for input_pin, input_net in self.base.insts[name][1].items():
                if input_pin not in self.base.outputs(name):
                    removed_pins.add((name, input_pin))
                    pending.append(input_net)
        diodes = set()
        for name in dead:
            for out in self.base.outputs(name):
                for load, _ in self.base.loads.get(self.base.insts[name][1][out], []):
                    if load != "<port>" and "diode" in self.base.master(load):
                        diodes.add(load)
        return sorted(dead), sorted(diodes)


# The net that a net repeats, past buffers and inverter pairs
def skip_repeaters(netlist, net):
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        if name == "<port>":
            break
        master, connections = netlist.insts[name]
        if netlist.is_buffer(name):
            net = connections["A"]
            continue
        inner = netlist.driver.get(connections.get("A")) if INVERTER.search(master) else None
        if inner and inner[0] != "<port>" and INVERTER.search(netlist.master(inner[0])):
            net = netlist.insts[inner[0]][1]["A"]
            continue
        break
    return net


# The driver of a clock net past buffers and inverters, with the number of inversions
def clock_root(netlist, net):
    inversions = 0
    while True:
        name, pin = netlist.driver.get(net, ("<none>", net))
        if name in ("<port>", "<none>"):
            return (name, pin, inversions % 2)
        master = netlist.master(name)
        if INVERTER.search(master):
            inversions += 1
        elif not netlist.is_buffer(name):
            return (name, pin, inversions % 2)
        net = netlist.insts[name][1]["A"]


# Clocks from one source, where the tree may have cloned a clock gate (NAME_1)
def same_clock(new_root, base_root):
    if new_root == base_root:
        return True
    return new_root[1:] == base_root[1:] and re.fullmatch(re.escape(new_root[0]) + r"_\d+", base_root[0]) is not None


# Instances of the modules that a patch changes, as patterns of register names. A register
# behind a rare decode, such as a write enable, can take equal values in every random pattern
# while its function changed, so these registers also change where they read other inputs.
def changed_units(patch_path, rtl_dir):
    with open(patch_path) as file:
        modules = re.findall(r"^\+\+\+ b/rtl/(\w+)\.sv", file.read(), flags=re.M)
    units = []
    for path in sorted(os.listdir(rtl_dir)):
        with open(os.path.join(rtl_dir, path)) as file:
            text = file.read()
        for module in modules:
            if module == "afs":
                return ["*"]
            for instance in re.findall(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, flags=re.M | re.S):
                units += [f"{instance}.*", f"*.{instance}.*"]
    return units


# Give the bound spare flops of a layout their registers' names from the binding's map. The
# layout keeps the spare names, and the comparison pairs registers by name.
def rename_bound_flops(netlist, path):
    with open(path) as file:
        entries = [line.split() for line in file if line.strip()]
    if not entries:
        sys.exit(f"eco_diff: {path} lists no bound flop")
    for spare, register, master, *_ in entries:
        if netlist.insts.get(spare, (None,))[0] != master:
            sys.exit(f"eco_diff: {netlist.path} has no {master} named {spare}")
        if register in netlist.insts:
            sys.exit(f"eco_diff: {netlist.path} already has a cell named {register}")
        netlist.insts[register] = netlist.insts.pop(spare)
    netlist.index()
    print(f"eco_diff: {len(entries)} bound spare flops of {netlist.path} under their registers' names")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that the layout drives and the RTL ties")
    parser.add_argument("--patch", help="the RTL patch, whose changed modules' registers are compared by their inputs too")
    parser.add_argument("--rtl", help="folder of the patched RTL, to find the instances of those modules")
    parser.add_argument("--out", help="patch file to write")
    parser.add_argument("--verify", action="store_true",
                        help="only compare: fail where --base differs from --new at a register, macro input or output")
    parser.add_argument("--bound-flops", help="map of the spare flops bound in --base to their registers")
    args = parser.parse_args()

    print(f"eco_diff: reading {args.new} and {args.base}")
    cells = read_lefs(args.lef)
    functions = read_functions(args.liberty)
    new = Netlist(args.new, cells)
    base = Netlist(args.base, cells)
    if args.bound_flops:
        rename_bound_flops(base, args.bound_flops)
    print(f"eco_diff: {len(new.insts)} cells in the new netlist, {len(base.insts)} in the base")

    units = changed_units(args.patch, args.rtl) if args.patch else []
    if units:
        print(f"eco_diff: registers of {', '.join(units)} are compared by the inputs they read as well")
    patch = Patch(new, base, functions, args.prefix, args.inserted, units)
    if args.verify:
        roots = patch.changed_roots()
        missing = sorted(key for key in patch.new_anchors if key not in patch.base_anchors)
        for name, pin in sorted(roots)[:10]:
            print(f"eco_diff: {name}/{pin} differs")
        for key in missing[:10]:
            print(f"eco_diff: no register {key} in {args.base}")
        if roots or missing:
            sys.exit(f"eco_diff: FAIL, {len(roots)} register and macro inputs differ and {len(missing)} registers "
                     f"are missing in {args.base}")
        print(f"eco_diff: PASS, {args.base} gives the values of {args.new} at every register and macro input "
              f"and output over {Simulation.WIDTH} random patterns")
        return
    if not args.out:
        sys.exit("eco_diff: --out is needed to write a patch")
    # Copy the new cone only at the inputs whose rewired operands give wrong values, or disturb
    # another input, and check the whole patch again after each change
    copied = set()
    patch.build()
    wrong = patch.check()
    while wrong and patch.substituted:
        culprits = patch.culprits(wrong)
        if not culprits:
            culprits = set(patch.tainted)
        copied |= culprits
        print(f"eco_diff: rewired operands give wrong values at {len(wrong)} inputs ({', '.join(wrong[:4])}), "
              f"so {len(culprits)} changed inputs take a copy of their new cone instead: "
              f"{', '.join(f'{name}/{pin}' for name, pin in sorted(culprits)[:4])}")
        patch.build(copied)
        wrong = patch.check()
    if wrong:
        sys.exit(f"eco_diff: the patched base differs from the new netlist at {len(wrong)} inputs: {', '.join(wrong[:10])}")
    print(f"eco_diff: {len(patch.roots)} register and macro inputs changed, {patch.substituted} of them on their "
          f"own gates with rewired operands; the patched base gives the new values at every register and macro input")
    dead, diodes = patch.sweep()

    gates = [name for name in patch.cells if name not in patch.flops]
    with open(args.out, "w") as file:
        for net in sorted(patch.nets):
            file.write(f"net {tcl_word(net)}\n")
        for name, (master, connections) in sorted(patch.cells.items()):
            kind = "flop" if name in patch.flops else "cell"
            file.write(f"{kind} {tcl_word(name)} {master}\n")
            for pin, net in sorted(connections.items()):
                file.write(f"connect {tcl_word(name)} {pin} {tcl_word(net)}\n")
        for name, (driver, pin, inversions) in sorted(patch.flops.items()):
            file.write(f"clock {tcl_word(name)} {tcl_word(driver)} {tcl_word(pin)} {inversions}\n")
        for (name, pin), net in sorted(patch.rewires.items()):
            if name == "<port>":
                continue
            file.write(f"rewire {tcl_word(name)} {pin} {tcl_word(net)}\n")
        for name in dead + diodes:
            file.write(f"remove {tcl_word(name)}\n")

    print(f"eco_diff: {len(patch.flops)} new flops, {len(gates)} copied gates, {len(patch.rewires)} rewired pins, "
          f"{len(dead)} gates and {len(diodes)} diodes swept")
    for name in sorted(patch.flops):
        print(f"eco_diff: new flop {name}")
    print(f"eco_diff: wrote {args.out}")


if __name__ == "__main__":
    main()
