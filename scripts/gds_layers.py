"""GDS comparison by mask layer."""

import argparse
import collections
import itertools
import sys
import time

import klayout.db as db

# Layer names of the sky130 GDS layer map. A name given to --allow covers every datatype listed
# under it, so that met1 takes its drawing, pin and label shapes together.
LAYER_NAMES = {
    (64, 20): "nwell.drawing",
    (64, 16): "nwell.pin",
    (64, 5): "nwell.label",
    (64, 18): "dnwell.drawing",
    (64, 44): "pwell.drawing",
    (64, 59): "pwell.label",
    (122, 16): "pwell.pin",
    (65, 20): "diff.drawing",
    (65, 16): "diff.pin",
    (65, 6): "diff.label",
    (65, 44): "tap.drawing",
    (65, 48): "tap.pin",
    (65, 5): "tap.label",
    (66, 20): "poly.drawing",
    (66, 16): "poly.pin",
    (66, 5): "poly.label",
    (66, 15): "poly.short",
    (66, 83): "poly.model",
    (66, 44): "licon1.drawing",
    (66, 58): "licon1.pin",
    (93, 44): "nsdm.drawing",
    (94, 20): "psdm.drawing",
    (95, 20): "npc.drawing",
    (75, 20): "hvi.drawing",
    (74, 21): "vhvi.drawing",
    (78, 44): "hvtp.drawing",
    (18, 20): "hvtr.drawing",
    (125, 44): "lvtn.drawing",
    (11, 44): "ldntm.drawing",
    (61, 20): "nsm.drawing",
    (22, 21): "cfom.maskAdd",
    (22, 22): "cfom.maskDrop",
    (33, 42): "cp1m.maskDrop",
    (33, 43): "cp1m.maskAdd",
    (67, 20): "li1.drawing",
    (67, 16): "li1.pin",
    (67, 5): "li1.label",
    (67, 44): "mcon.drawing",
    (67, 48): "mcon.pin",
    (68, 20): "met1.drawing",
    (68, 16): "met1.pin",
    (68, 5): "met1.label",
    (68, 44): "via.drawing",
    (68, 58): "via.pin",
    (69, 20): "met2.drawing",
    (69, 16): "met2.pin",
    (69, 5): "met2.label",
    (69, 44): "via2.drawing",
    (69, 58): "via2.pin",
    (70, 20): "met3.drawing",
    (70, 16): "met3.pin",
    (70, 5): "met3.label",
    (70, 44): "via3.drawing",
    (70, 48): "via3.pin",
    (71, 20): "met4.drawing",
    (71, 16): "met4.pin",
    (71, 5): "met4.label",
    (71, 44): "via4.drawing",
    (71, 48): "via4.pin",
    (72, 20): "met5.drawing",
    (72, 16): "met5.pin",
    (72, 5): "met5.label",
    (72, 15): "met5.short",
    (89, 44): "capm.drawing",
    (97, 44): "capm2.drawing",
    (76, 20): "pad.drawing",
    (81, 2): "areaid.core",
    (81, 4): "areaid.standardc",
    (81, 23): "areaid.diode",
    (83, 44): "text.drawing",
    (235, 0): "boundary",
    (235, 4): "prBoundary.boundary",
    (236, 0): "boundary",
}


TEXT_KEY = "text"


def layer_name(key):
    return LAYER_NAMES.get(key, "")


def gds_number(key):
    return f"{key[0]}/{key[1]}"


def allowed_keys(names):
    keys = set()
    for name in names:
        if "/" in name:
            layer, datatype = name.split("/")
            keys.add((int(layer), int(datatype)))
            continue
        matched = {key for key, full in LAYER_NAMES.items() if full.split(".")[0] == name}
        if not matched:
            sys.exit(f"gds layers: --allow {name} names no layer")
        keys |= matched
    return keys


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"gds layers: FAIL, cannot read {path}: {error}")
        sys.exit(1)
    top = layout.cell(top_name)
    if top is None:
        print(f"gds layers: FAIL, {path} has no cell {top_name}")
        sys.exit(1)
    print(f"gds layers: read {path}, {layout.cells()} cells, {len(layout.layer_infos())} layers")
    return layout, top


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        index = layout.layer(key[0], key[1])
    return index


def text_marks(top, index, store):
    texts = db.Texts(top.begin_shapes_rec(index), store)
    return texts.count(), texts.polygons(1, TEXT_KEY)


def listed_texts(marks, limit, dbu):
    listed = []
    for polygon in itertools.islice(marks.each(), limit):
        center = polygon.bbox().center()
        listed.append(f"{polygon.properties().get(TEXT_KEY)} at ({center.x * dbu:.3f}, {center.y * dbu:.3f})")
    return listed


def cell_layers(layout):
    keys = {index: (info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
    result = {}
    for cell in layout.each_cell():
        result[cell.name] = {keys[index] for index in keys if not cell.bbox_per_layer(index).empty()}
    return result


def instance_keys(top):
    keys = collections.Counter()
    for instance in top.each_inst():
        array = ""
        if instance.is_regular_array():
            array = f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
        keys[(instance.cell.name, f"{instance.dcplx_trans}{array}")] += 1
    return keys


def counter_difference(first, second):
    only_first = first - second
    only_second = second - first
    return only_first, only_second


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS of the base revision")
    parser.add_argument("second", help="GDS of the revision compared with it")
    parser.add_argument("--top", default="afs")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ, by name (met1, via, mcon) or as LAYER/DATATYPE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="file for the tables")
    parser.add_argument("--listed", type=int, default=5, help="differences listed by name in each group")
    args = parser.parse_args()
    allowed = allowed_keys(args.allow)
    start = time.time()

    # Read both files
    first, first_top = read_layout(args.first, args.top)
    second, second_top = read_layout(args.second, args.top)
    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"gds layers: FAIL, database units differ ({first.dbu} and {second.dbu})")
        sys.exit(1)
    dbu = first.dbu

    # Compare the merged shapes of every layer, flattened in the shape store
    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})
    layer_rows = []
    unchanged = set()
    text_rows = []
    details = []
    failed = []
    for key in keys:
        began = time.time()
        first_index = layer_index(first, key)
        second_index = layer_index(second, key)
        first_region = db.Region(first_top.begin_shapes_rec(first_index), store)
        second_region = db.Region(second_top.begin_shapes_rec(second_index), store)
        difference = first_region ^ second_region
        polygons = difference.count()
        area = difference.area() * dbu * dbu
        is_allowed = key in allowed
        if polygons == 0:
            unchanged.add(key)
        verdict = "same" if polygons == 0 else ("allowed" if is_allowed else "FAIL")
        layer_rows.append([layer_name(key) or "unknown", gds_number(key), polygons, f"{area:.3f}",
                           "yes" if is_allowed else "no", verdict])
        if polygons and not is_allowed:
            failed.append(f"{gds_number(key)} shapes")
        if polygons:
            boxes = [str(polygon.bbox().to_dtype(dbu)) for polygon in itertools.islice(difference.each(), args.listed)]
            details.append(f"{gds_number(key)} {layer_name(key)}: first differing shapes {'; '.join(boxes)}")

        # Compare text labels as their own rows. Each label becomes a 2 dbu square that carries its
        # string, so that the shape store compares them without flattening.
        first_count, first_marks = text_marks(first_top, first_index, store)
        second_count, second_marks = text_marks(second_top, second_index, store)
        if first_count or second_count:
            only_first = first_marks.not_(second_marks, db.Region.SamePropertiesConstraint)
            only_second = second_marks.not_(first_marks, db.Region.SamePropertiesConstraint)
            count = only_first.count() + only_second.count()
            verdict = "same" if count == 0 else ("allowed" if is_allowed else "FAIL")
            text_rows.append([layer_name(key) or "unknown", gds_number(key), first_count, second_count, count,
                              "yes" if is_allowed else "no", verdict])
            if count and not is_allowed:
                failed.append(f"{gds_number(key)} labels")
            for side, marks in (("first", only_first), ("second", only_second)):
                listed = listed_texts(marks, args.listed, dbu)
                if listed:
                    details.append(f"{gds_number(key)} labels only in the {side}: {'; '.join(listed)}")
        print(f"gds layers: {gds_number(key):>7} {layer_name(key) or 'unknown':<20} {polygons} shapes differ, "
              f"{area:.3f} um2, {time.time() - began:.1f} s")

    # Compare cells and the top cell's instances. A difference is allowed only where the cell holds
    # allowed layers alone, such as a via cell, because a metal-only change must keep every instance.
    first_layers = cell_layers(first)
    second_layers = cell_layers(second)
    layers_of = {**first_layers, **second_layers}
    cell_rows = []

    # A via cell of the router may also hold li1, as the pad of a contact from met1 to a cell pin.
    # Such a cell counts as allowed where the merged li1 of the two files is the same, so that the
    # pad lies on li1 that was there.
    li1_unchanged = {key for key in unchanged if key[0] == 67 and key[1] in (5, 16, 20)}

    def add_cell_row(label, names, count, listed):
        is_allowed = all(layers_of[name] <= allowed | li1_unchanged for name in names)
        verdict = "same" if not count else ("allowed" if is_allowed else "FAIL")
        cell_rows.append([label, count, "yes" if is_allowed else "no", verdict])
        if count and not is_allowed:
            failed.append(label)
        if listed:
            details.append(f"{label}: {'; '.join(sorted(listed)[:args.listed])}")

    only_first_cells = set(first_layers) - set(second_layers)
    only_second_cells = set(second_layers) - set(first_layers)
    add_cell_row("cells only in the first", only_first_cells, len(only_first_cells), only_first_cells)
    add_cell_row("cells only in the second", only_second_cells, len(only_second_cells), only_second_cells)
    only_first, only_second = counter_difference(instance_keys(first_top), instance_keys(second_top))
    for label, instances in (("top instances only in the first", only_first),
                             ("top instances only in the second", only_second)):
        add_cell_row(label, {name for name, _ in instances}, sum(instances.values()),
                     [f"{name} {trans}" for name, trans in instances])
    print(f"gds layers: {len(first_layers)} and {len(second_layers)} cells, "
          f"{sum(only_first.values())} and {sum(only_second.values())} top instances unmatched")

    # Write the tables
    lines = [f"GDS comparison of {args.first} and {args.second}, top cell {args.top}",
             f"allowed to differ: {' '.join(args.allow) or 'nothing'}", ""]
    lines += table(["layer", "gds", "shapes differing", "area um2", "allowed", "result"], layer_rows)
    lines.append("")
    lines += table(["labels on", "gds", "first", "second", "differing", "allowed", "result"], text_rows)
    lines.append("")
    lines += table(["cells", "count", "allowed", "result"], cell_rows)
    lines.append("")
    lines += details
    if failed:
        lines.append(f"gds layers: FAIL, outside the allowed layers: {', '.join(failed)}")
    else:
        lines.append("gds layers: PASS, only allowed layers differ")
    lines.append(f"gds layers: {time.time() - start:.0f} s with {args.threads} threads")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as file:
            file.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
