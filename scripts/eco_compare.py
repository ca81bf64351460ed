#!/usr/bin/env python3
"""Cells and wires that an ECO changed, and its power grid, from two DEF files."""

import argparse
import re
import sys
from collections import Counter, defaultdict

FILL = re.compile(r"__(fill|tapvpwrvgnd|decap)_\d+$")


# Components with their master and place, and each net's routing
def read_def(path):
    components = {}
    routing = {}
    special = defaultdict(Counter)
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                name = text.split()[1]
                start = text.find("+ ROUTED")
                routing[name] = text[start:] if start >= 0 else ""
            else:
                name = text.split()[1]
                start = text.find("+ ROUTED")
                if start < 0:
                    continue
                for shape in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + text[start:]):
                    shape = shape.strip(" ;")
                    if shape and not shape.startswith("+ ROUTED"):
                        special[shape.split()[0]][(name, shape)] += 1
    return components, routing, special


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--max-changed", type=int, required=True, help="most cells added and moved together")
    parser.add_argument("--report", required=True)
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any cell added, removed, moved or resized, fill included; a renamed cell must keep its master and place")
    parser.add_argument("--changed-nets", help="nets that the change touched, one a line; others must keep their wiring")
    args = parser.parse_args()

    print(f"eco compare: reading {args.base} and {args.eco}")
    base_cells, base_routing, base_grid = read_def(args.base)
    eco_cells, eco_routing, eco_grid = read_def(args.eco)
    if not base_cells or not eco_cells or not base_grid:
        sys.exit("eco compare: FAIL, a DEF holds no components or no power grid")

    # Cells, fill and taps left out
    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.search(value[0])}

    base_logic = base_cells if args.metal_only else logic(base_cells)
    eco_logic = eco_cells if args.metal_only else logic(eco_cells)
    added = sorted(set(eco_logic) - set(base_logic))
    removed = sorted(set(base_logic) - set(eco_logic))

    # A cell under a new name with its base master, place and orientation is renamed, not added
    by_place = {value: name for name, value in base_logic.items() if name in removed}
    renamed = []
    for name in list(added):
        base_name = by_place.get(eco_logic[name])
        if base_name is not None:
            renamed.append((base_name, name))
            added.remove(name)
            removed.remove(base_name)
    kept = set(base_logic) & set(eco_logic)
    moved = sorted(name for name in kept if base_logic[name][1:] != eco_logic[name][1:])
    resized = sorted(name for name in kept if base_logic[name][0] != eco_logic[name][0])
    rerouted = sorted(name for name in set(base_routing) & set(eco_routing) if base_routing[name] != eco_routing[name])
    new_nets = sorted(set(eco_routing) - set(base_routing))

    # Supply shapes by layer
    layers = sorted(set(base_grid) | set(eco_grid))
    grid_faults = []
    lines = []
    for layer in layers:
        base_shapes = base_grid.get(layer, Counter())
        eco_shapes = eco_grid.get(layer, Counter())
        lost = sum((base_shapes - eco_shapes).values())
        gained = sum((eco_shapes - base_shapes).values())
        state = "unchanged" if lost == 0 and gained == 0 else f"{lost} shapes lost, {gained} gained"
        lines.append(f"grid {layer}: {sum(base_shapes.values())} shapes, {state}")
        if lost or gained:
            grid_faults.append(layer)

    # Nets whose wiring changed although the change did not touch them
    untouched_rerouted = []
    if args.changed_nets:
        with open(args.changed_nets) as file:
            touched = {line.strip() for line in file if line.strip()}
        untouched_rerouted = sorted(name for name in rerouted if name not in touched)

    changed = len(added) + len(moved)
    summary = [
        f"cells added {len(added)}",
        f"cells removed {len(removed)}",
        f"cells moved {len(moved)}",
        f"cells resized {len(resized)}",
        f"cells renamed {len(renamed)}, each at its base place with its base master",
        f"nets rerouted {len(rerouted)}",
        f"nets new {len(new_nets)}",
        f"cells added and moved {changed}, at most {args.max_changed}",
    ]
    if args.changed_nets:
        summary.append(f"nets rerouted that the change did not touch {len(untouched_rerouted)}, of {len(touched)} touched")
    summary += lines
    with open(args.report, "w") as file:
        file.write("\n".join(summary) + "\n")
        for title, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized),
                             ("rerouted-untouched", untouched_rerouted)):
            for name in names:
                file.write(f"{title} {name}\n")
        for base_name, name in renamed:
            master, x, y, orient = eco_logic[name]
            file.write(f"renamed {base_name} {name} {master} {x / 1000:.3f} {y / 1000:.3f} {orient}\n")
    for line in summary:
        print(f"eco compare: {line}")

    faults = []
    if changed > args.max_changed:
        faults.append(f"{changed} cells added and moved, more than {args.max_changed}")
    if grid_faults:
        faults.append(f"the power grid changed on {', '.join(grid_faults)}")
    if args.metal_only and (added or removed or moved or resized):
        faults.append(f"not metal-only: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved, "
                      f"{len(resized)} resized")
    if untouched_rerouted:
        faults.append(f"{len(untouched_rerouted)} nets that the change did not touch were routed again "
                      f"({', '.join(untouched_rerouted[:3])})")
    if faults:
        print(f"eco compare: FAIL, {'; '.join(faults)}")
        sys.exit(1)
    print(f"eco compare: PASS, report in {args.report}")


if __name__ == "__main__":
    main()
