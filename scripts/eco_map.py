#!/usr/bin/env python3
# ECO patch on spare gate types

import argparse
import re
import sys
from collections import Counter, defaultdict

WORD = re.compile(r"\{([^{}]*)\}|(\S+)")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def fail(message):
    sys.exit(f"eco_map: FAIL: {message}")


# Words of a patch line, braces taken off
def split_words(line):
    return [match.group(1) if match.group(1) is not None else match.group(2) for match in WORD.finditer(line)]


def tcl_word(text):
    return "{" + text + "}"


# Verilog identifier of a patch name, escaped where it is not a plain name. The escape keeps
# every character, the layout's own backslashes included, so that the mapped netlist's port
# names lead back to the patch names exactly.
def verilog_name(name):
    return name if PLAIN_NAME.fullmatch(name) else "\\" + name + " "


# Liberty groups and attributes, enough for cell, pin, direction and function
def read_liberty(path):
    cells = {}
    stack = []
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')
    for match in token.finditer(text):
        group, argument, key, value = match.groups()
        if group:
            argument = argument.split(",")[0].strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2:
                cells[argument] = {"pins": {}, "functions": {}, "state": False}
            elif group in ("ff", "latch", "statetable") and len(stack) == 3:
                cells[stack[1][1]]["state"] = True
            continue
        if match.group(0) == "}":
            if stack:
                stack.pop()
            continue
        if len(stack) != 3 or stack[2][0] != "pin" or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        pin = stack[2][1]
        value = value.strip().strip('"')
        if key == "direction":
            cell["pins"][pin] = value
        elif key == "function":
            cell["functions"][pin] = value
        elif key == "three_state":
            cell["state"] = True
    return cells


# Parse a Liberty function into a tree: ("pin", name), ("const", 0|1), ("not", a), or
# ("and" | "or" | "xor", a, b). Binding from loosest: | and +, then & * and a blank, then ^,
# then ! and the postfix '.
def parse_function(text, pins):
    tokens = re.findall(r"\s+|[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()&*|+^]|.", text)
    items = [" " if token.isspace() else token for token in tokens]
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def restore(mark):
        nonlocal position
        position = mark

    def skip_blanks():
        while peek() == " ":
            take()

    def starts_operand():
        return peek() is not None and (peek() in ("(", "!", "0", "1") or re.fullmatch(r"[A-Za-z_]\w*", peek()))

    def parse_or():
        left = parse_and()
        skip_blanks()
        while peek() in ("|", "+"):
            take()
            left = ("or", left, parse_and())
            skip_blanks()
        return left

    def parse_and():
        left = parse_xor()
        while True:
            blanks = False
            while peek() == " ":
                take()
                blanks = True
            if peek() in ("&", "*"):
                take()
                left = ("and", left, parse_xor())
            elif blanks and starts_operand():
                left = ("and", left, parse_xor())
            else:
                return left

    def parse_xor():
        left = parse_not()
        while True:
            mark = position
            skip_blanks()
            if peek() == "^":
                take()
                left = ("xor", left, parse_not())
            else:
                restore(mark)
                return left

    def parse_not():
        skip_blanks()
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        skip_blanks()
        token = peek()
        if token == "(":
            take()
            node = parse_or()
            skip_blanks()
            if peek() != ")":
                raise ValueError(f"no closing parenthesis in '{text}'")
            take()
            return node
        if token in ("0", "1"):
            take()
            return ("const", int(token))
        if token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            take()
            if token not in pins:
                raise ValueError(f"'{token}' is not an input pin")
            return ("pin", token)
        raise ValueError(f"unexpected '{token}' in '{text}'")

    tree = parse_or()
    skip_blanks()
    if position != len(items):
        raise ValueError(f"unexpected '{peek()}' in '{text}'")
    return tree


def verilog_expression(tree, nets):
    kind = tree[0]
    if kind == "pin":
        return verilog_name(nets[tree[1]])
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return "~" + verilog_expression(tree[1], nets)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], nets)} {operator} {verilog_expression(tree[2], nets)})"


class Patch:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.nets = set()
        self.gates = {}
        self.flops = set()
        self.connections = defaultdict(dict)
        self.rewired = set()
        with open(path) as file:
            for number, line in enumerate(file, 1):
                line = line.rstrip("\n")
                if not line.strip():
                    continue
                words = split_words(line)
                self.lines.append((words, line))
                operation = words[0]
                if operation == "net" and len(words) == 2:
                    self.nets.add(words[1])
                elif operation == "cell" and len(words) == 3:
                    self.gates[words[1]] = words[2]
                elif operation == "flop" and len(words) == 3:
                    self.flops.add(words[1])
                elif operation == "connect" and len(words) == 4:
                    self.connections[words[1]][words[2]] = words[3]
                elif operation == "rewire" and len(words) == 4:
                    self.rewired.add(words[3])
                elif operation in ("clock", "remove") and len(words) in (5, 2):
                    pass
                else:
                    fail(f"{path}:{number}: cannot read '{line}'")
        for name in self.connections:
            if name not in self.gates and name not in self.flops:
                fail(f"{path}: connect lines for {name}, which no cell or flop line creates")


# The copied gates as a combinational module: what they read and do not drive comes in, and
# what a flop, a rewired pin or a base cell reads goes out
class Cone:
    def __init__(self, patch, library):
        self.patch = patch
        self.assigns = []
        self.drivers = {}
        self.gate_inputs = {}
        readers = defaultdict(set)
        for name, master in sorted(patch.gates.items()):
            cell = library.get(master)
            if cell is None or not master.startswith("sky130_fd_sc_hd__"):
                fail(f"{name}: unknown master {master}")
            if cell["state"]:
                fail(f"{name}: {master} holds state or has a three-state output, and only logic can be mapped")
            pins = cell["pins"]
            connections = patch.connections[name]
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if not outputs or any(direction not in ("input", "output") for direction in pins.values()):
                fail(f"{name}: {master} is no plain gate")
            for pin in connections:
                if pin not in pins:
                    fail(f"{name}: {master} has no pin {pin}")
            for pin in inputs:
                if pin not in connections:
                    fail(f"{name}: input {pin} of {master} is not connected")
                readers[connections[pin]].add(name)
            self.gate_inputs[name] = [connections[pin] for pin in inputs]
            for pin in outputs:
                net = connections.get(pin)
                if net is None:
                    continue
                if net in self.drivers:
                    fail(f"{net} is driven by {self.drivers[net]} and {name}")
                if pin not in cell["functions"]:
                    fail(f"{name}: {master} has no function on {pin}")
                try:
                    tree = parse_function(cell["functions"][pin], inputs)
                except ValueError as error:
                    fail(f"{name}: cannot parse the function of {master}/{pin}: {error}")
                self.drivers[net] = name
                self.assigns.append((net, tree, connections))

        # Outside readers: flops, rewired base pins, and base cells on a net without a net line
        outside = set(patch.rewired)
        for flop in patch.flops:
            outside.update(patch.connections[flop].values())
        self.outputs = sorted(net for net in self.drivers if net in outside or net not in patch.nets)
        self.inputs = sorted(net for net in readers if net not in self.drivers)
        self.internal = sorted(net for net in self.drivers if net not in self.outputs and net in readers)
        self.unread = sorted(net for net in self.drivers if net not in self.outputs and net not in readers)
        self.depth = self.measure_depth()

    # Gates on the longest path from an input to an output
    def measure_depth(self):
        memo = {}

        def level(net):
            if net not in self.drivers:
                return 0
            if net not in memo:
                memo[net] = None
                gate = self.drivers[net]
                found = [level(item) for item in self.gate_inputs[gate]]
                if None in found:
                    fail(f"a combinational loop through {gate}")
                memo[net] = 1 + max(found, default=0)
            return memo[net]

        return max((level(net) for net in self.outputs), default=0)

    def write(self, path, module):
        ports = self.inputs + self.outputs
        with open(path, "w") as file:
            file.write(f"module {module} (\n")
            file.write(",\n".join(f"  {verilog_name(net)}" for net in ports))
            file.write("\n);\n")
            for net in self.inputs:
                file.write(f"  input {verilog_name(net)};\n")
            for net in self.outputs:
                file.write(f"  output {verilog_name(net)};\n")
            for net in self.internal + self.unread:
                file.write(f"  wire {verilog_name(net)};\n")
            for net, tree, connections in self.assigns:
                file.write(f"  assign {verilog_name(net)} = {verilog_expression(tree, connections)};\n")
            file.write("endmodule\n")


# A gate netlist of one module, as synthesis writes it
class Mapped:
    def __init__(self, path, library):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        start = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\(", text)
        if not start or text.count("endmodule") != 1:
            fail(f"{path}: one module expected")
        self.module = start.group(1)
        body = text[text.index(");", start.end()) + 2:text.rindex("endmodule")]
        self.ports = {}
        self.cells = []
        self.drivers = {}
        for statement in self.statements(body):
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "wire"):
                rest = statement[len(keyword):].strip()
                if rest.startswith("["):
                    fail(f"{path}: vector '{statement[:60]}', where every net of the cone is one bit")
                for name in re.findall(r"\\\S+|[^\s,]+", rest):
                    name = name[1:] if name.startswith("\\") else name
                    if keyword != "wire":
                        self.ports[name] = keyword
            elif keyword == "assign":
                fail(f"{path}: '{statement[:60]}': a net that only repeats another cannot go into the patch")
            else:
                match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
                if not match:
                    fail(f"{path}: cannot read '{statement[:60]}'")
                master, name, pin_text = match.groups()
                if master not in library:
                    fail(f"{path}: {name} is of {master}, which the library lacks")
                connections = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", pin_text):
                    if not value:
                        continue
                    if re.fullmatch(r"\d*'[bh][01]", value):
                        fail(f"{path}: {name}/{pin} is tied to {value}, where a tie cell must drive it")
                    connections[pin] = value[1:] if value.startswith("\\") else value
                for pin, net in connections.items():
                    if library[master]["pins"].get(pin) == "output":
                        if net in self.drivers:
                            fail(f"{path}: {net} is driven twice")
                        self.drivers[net] = name
                self.cells.append((name, master, connections))

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for char in body:
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == ";":
                statement = " ".join("".join(current).split())
                if statement:
                    yield statement
                current = []
                continue
            current.append(char)


def count_masters(masters):
    return "\n".join(f"  {count:4d} {master}" for master, count in sorted(Counter(masters).items()))


def write_cone(args, library):
    patch = Patch(args.patch)
    cone = Cone(patch, library)
    cone.write(args.write_cone, args.module)
    print(f"eco_map: {len(patch.gates)} copied gates by master:\n{count_masters(patch.gates.values())}")
    print(f"eco_map: cone {args.module} with {len(cone.inputs)} inputs, {len(cone.outputs)} outputs, "
          f"{len(cone.internal)} inner nets, {cone.depth} gates deep")
    for net in cone.unread:
        print(f"eco_map: {net} is read by nothing and is left out")
    print(f"eco_map: wrote {args.write_cone}")


def write_mapped_patch(args, library):
    patch = Patch(args.patch)
    cone = Cone(patch, library)
    mapped = Mapped(args.mapped, library)
    allowed = set(args.allowed)

    # Check the mapped module against the cone
    for name, master, _ in mapped.cells:
        if master not in allowed:
            fail(f"{args.mapped}: {name} is a {master}, which is no spare type")
    wanted = {net: "input" for net in cone.inputs}
    wanted.update({net: "output" for net in cone.outputs})
    if mapped.ports != wanted:
        missing = sorted(set(wanted) - set(mapped.ports))
        extra = sorted(set(mapped.ports) - set(wanted))
        changed = sorted(net for net in set(wanted) & set(mapped.ports) if wanted[net] != mapped.ports[net])
        fail(f"{args.mapped}: ports differ from the cone's: missing {missing[:4]}, extra {extra[:4]}, "
             f"direction {changed[:4]}")
    for net in cone.outputs:
        if net not in mapped.drivers:
            fail(f"{args.mapped}: output {net} is not driven")
    for name, master, connections in mapped.cells:
        for pin, net in connections.items():
            if library[master]["pins"].get(pin) == "input" and net not in mapped.drivers and net not in cone.inputs:
                fail(f"{args.mapped}: {name}/{pin} reads {net}, which nothing drives")

    # Name the mapped cells and inner nets apart from every name in the patch
    taken = set(patch.nets) | set(patch.gates) | set(patch.flops)
    for words, _ in patch.lines:
        taken.update(words[1:])
    names = {}
    inner = []
    counters = Counter()

    def fresh(kind):
        while True:
            name = f"{args.prefix}{kind}{counters[kind]}"
            counters[kind] += 1
            if name not in taken:
                taken.add(name)
                return name

    def patch_net(net):
        if net in mapped.ports:
            return net
        if net not in names:
            names[net] = fresh("net_")
            inner.append(names[net])
        return names[net]

    cells = []
    for name, master, connections in mapped.cells:
        cells.append((fresh(""), master, {pin: patch_net(net) for pin, net in sorted(connections.items())}))

    # Nets that only the copied gates drove and read go, the mapped inner nets come in
    dropped = set(cone.internal) | set(cone.unread)
    with open(args.out, "w") as file:
        for words, line in patch.lines:
            if words[0] == "net" and words[1] not in dropped:
                file.write(line + "\n")
        for net in inner:
            file.write(f"net {tcl_word(net)}\n")
        for name, master, connections in cells:
            file.write(f"cell {tcl_word(name)} {master}\n")
            for pin, net in connections.items():
                file.write(f"connect {tcl_word(name)} {pin} {tcl_word(net)}\n")
        for words, line in patch.lines:
            if words[0] in ("net", "cell") or (words[0] == "connect" and words[1] in patch.gates):
                continue
            file.write(line + "\n")

    print(f"eco_map: before, {len(patch.gates)} copied gates by master:\n{count_masters(patch.gates.values())}")
    print(f"eco_map: after, {len(cells)} spare gates by master:\n{count_masters(master for _, master, _ in cells)}")
    print(f"eco_map: {len(cone.outputs)} outputs kept, {len(dropped)} nets of the copied gates replaced by "
          f"{len(inner)} inner nets of the mapped gates")
    print(f"eco_map: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch file of the ECO's patch script")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--write-cone", help="Verilog module of the copied gates to write")
    parser.add_argument("--module", default="eco_patch_cone")
    parser.add_argument("--mapped", help="the cone mapped to spare gate types")
    parser.add_argument("--allowed", nargs="+", default=[], help="masters that the mapped cone may use")
    parser.add_argument("--prefix", default="eco_map_")
    parser.add_argument("--out", help="patch file to write with the mapped gates")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    print(f"eco_map: {len(library)} cells in {args.liberty}")
    if args.write_cone:
        write_cone(args, library)
    elif args.mapped and args.out:
        if not args.allowed:
            fail("--allowed names no master")
        write_mapped_patch(args, library)
    else:
        fail("give --write-cone, or --mapped with --out")


if __name__ == "__main__":
    main()
