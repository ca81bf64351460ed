#!/usr/bin/env python3
# Netlist copy without some outputs

import re
import sys

arguments = sys.argv[1:]
drop_spares = "--drop-unused-spares" in arguments
arguments = [argument for argument in arguments if argument != "--drop-unused-spares"]
bound_flops = None
if "--bound-flops" in arguments:
    index = arguments.index("--bound-flops")
    bound_flops = arguments[index + 1]
    del arguments[index:index + 2]
source, target, *ports = arguments
with open(source) as file:
    text = file.read()

# The layout keeps the names of the spare flops that the ECO binds, because the sign-off counts
# a renamed cell as one removed and one added. The register-by-register proof pairs registers by
# name, so the copy gives each bound flop its register's name from the binding's map.
renamed = 0
if bound_flops:
    with open(bound_flops) as file:
        entries = [line.split() for line in file if line.strip()]
    if not entries:
        sys.exit(f"strip_ports: {bound_flops} lists no bound flop")
    for spare, register, master, *_ in entries:
        name = "\\" + re.sub(r"\\(.)", r"\1", register) + " "
        if re.search(rf"^\s*\S+\s+{re.escape(name)}\s*\(", text, re.M):
            sys.exit(f"strip_ports: {source} already has a cell named {register}")
        pattern = re.compile(rf"^(\s*{re.escape(master)}\s+){re.escape(spare)}(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + name + match.group(2), text)
        if count != 1:
            sys.exit(f"strip_ports: {source} has {count} cells {spare} of {master}, not one")
        renamed += 1

# Spare flops that no change has bound hold D on their group's tie net and drive only the next
# flop's scan input. In a register-by-register proof they have no partner, so the copy leaves
# them out and ties their outputs low; with scan_en at 0 nothing reads those scan inputs.
dropped = 0
if drop_spares:
    pattern = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s+(spare_\w+)\s*\((.*?)\);\n", re.M | re.S)

    def unused(match):
        global dropped
        if not re.search(r"\.D\(\s*spare_\w+_lo\s*\)", match.group(2)):
            return match.group(0)
        output = re.search(r"\.Q\(\s*([^)\s]+)\s*\)", match.group(2))
        if not output:
            sys.exit(f"strip_ports: spare flop {match.group(1)} has no output net in {source}")
        dropped += 1
        return f" assign {output.group(1)} = 1'b0;\n"

    text = pattern.sub(unused, text)
    if not dropped:
        sys.exit(f"strip_ports: no unused spare flop in {source}")

# Take the ports off the module header
start = text.index("(")
end = text.index(");", start)
names = [name.strip() for name in text[start + 1:end].split(",")]
kept = [name for name in names if name not in ports]
missing = set(ports) - set(names)
if missing:
    sys.exit(f"strip_ports: {source} has no port {', '.join(sorted(missing))}")

# Declare each one as a plain wire, so that its driver stays and nothing reads it
body = text[end:]
for port in ports:
    body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)};)", r"\1wire\2", body,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"strip_ports: no output declaration of {port} in {source}")

with open(target, "w") as file:
    file.write(text[:start + 1] + ",\n    ".join(kept) + body)
print(f"strip_ports: {target} without {', '.join(ports)}" + (f" and {dropped} unused spare flops" if drop_spares else "")
      + (f", {renamed} bound spare flops under their registers' names" if bound_flops else ""))
