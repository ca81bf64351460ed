"""Test of the GDS comparison by mask layer."""

import os
import subprocess
import sys

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "gds_layers.py")
METAL = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def make_layout(path, extra_wire=False, poly_change=False, moved=False, label="A", top_name="afs", pin_contact=None):
    layout = db.Layout()
    layout.dbu = 0.001
    nwell, diff, poly, licon, li1 = (layout.layer(*key) for key in ((64, 20), (65, 20), (66, 20), (66, 44), (67, 20)))
    li1_label = layout.layer(67, 5)
    mcon, met1, met1_label, via, met2 = (layout.layer(*key) for key in ((67, 44), (68, 20), (68, 5), (68, 44), (69, 20)))

    # Build an inverter-like cell and a tap cell
    inverter = layout.create_cell("inv")
    inverter.shapes(nwell).insert(db.Box(-190, 1305, 1570, 2910))
    inverter.shapes(diff).insert(db.Box(135, 235, 1245, 885))
    inverter.shapes(diff).insert(db.Box(135, 1695, 1245, 2355))
    inverter.shapes(poly).insert(db.Box(595, 105, 925 if poly_change else 745, 2615))
    inverter.shapes(licon).insert(db.Box(255, 360, 425, 530))
    inverter.shapes(li1).insert(db.Box(255, 360, 425, 2300))
    inverter.shapes(li1_label).insert(db.Text(label, db.Trans(340, 1200)))
    inverter.shapes(mcon).insert(db.Box(255, 2635, 425, 2805))
    inverter.shapes(met1).insert(db.Box(0, 2480, 1380, 2960))
    inverter.shapes(met1_label).insert(db.Text("VPWR", db.Trans(690, 2720)))
    tap = layout.create_cell("tap")
    tap.shapes(diff).insert(db.Box(85, 290, 375, 1010))
    tap.shapes(met1).insert(db.Box(0, -240, 460, 240))

    # Place them with the router's via cell
    via_cell = layout.create_cell("via_m1m2")
    via_cell.shapes(met1).insert(db.Box(-160, -130, 160, 130))
    via_cell.shapes(via).insert(db.Box(-75, -75, 75, 75))
    via_cell.shapes(met2).insert(db.Box(-130, -160, 130, 160))
    top = layout.create_cell(top_name)
    for column in range(4):
        x = column * 2000 + (460 if moved and column == 2 else 0)
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(x, 0)))
        top.insert(db.CellInstArray(tap.cell_index(), db.Trans(column * 2000 + 1400, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, 0, 5920)))
    top.shapes(met1).insert(db.Box(0, 3200, 8000, 3340))
    top.shapes(met1).insert(db.Box(300, 3200, 440, 5000))
    top.insert(db.CellInstArray(via_cell.cell_index(), db.Trans(370, 4900)))
    if extra_wire:
        top.shapes(met1).insert(db.Box(2300, 3600, 6300, 3740))
        top.insert(db.CellInstArray(via_cell.cell_index(), db.Trans(6200, 3670)))

    # A contact from met1 to an inverter's li1 pin with the router's li1-to-met1 via cell, whose
    # li1 pad lies on the pin or, placed 300 nm beside it, off the pin
    if pin_contact is not None:
        contact = layout.create_cell("via_l1m1")
        contact.shapes(li1).insert(db.Box(-85, -85, 85, 85))
        contact.shapes(mcon).insert(db.Box(-85, -85, 85, 85))
        contact.shapes(met1).insert(db.Box(-145, -115, 145, 115))
        x = 2340 + (300 if pin_contact == "off" else 0)
        top.insert(db.CellInstArray(contact.cell_index(), db.Trans(x, 1200)))
        top.shapes(met1).insert(db.Box(x - 70, 1200, x + 70, 3340))
    layout.write(path)


def run(name, expected, first, second, allow, needle=None):
    command = [sys.executable, SCRIPT, first, second, "--threads", "2"]
    if allow:
        command += ["--allow"] + METAL
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == expected and (needle is None or needle in output)
    print(f"gds layers test: {name}: exit {result.returncode}, expected {expected}: {'pass' if passed else 'FAIL'}")
    if not passed:
        print(output)
    return passed


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/gds_layers_test"
    os.makedirs(folder, exist_ok=True)
    paths = {name: os.path.join(folder, f"{name}.gds")
             for name in ("base", "metal", "poly", "moved", "label", "other_top", "contact_on", "contact_off")}

    # Write the base and its changed copies
    make_layout(paths["base"])
    make_layout(paths["metal"], extra_wire=True)
    make_layout(paths["poly"], poly_change=True)
    make_layout(paths["moved"], moved=True)
    make_layout(paths["label"], label="Y")
    make_layout(paths["other_top"], top_name="core")
    make_layout(paths["contact_on"], pin_contact="on")
    make_layout(paths["contact_off"], pin_contact="off")
    print(f"gds layers test: wrote {len(paths)} layouts in {folder}")

    # Compare each with the base
    results = [
        run("base against itself", 0, paths["base"], paths["base"], False, "PASS"),
        run("extra met1 wire and via, metal allowed", 0, paths["base"], paths["metal"], True, "PASS"),
        run("extra met1 wire and via, nothing allowed", 1, paths["base"], paths["metal"], False, "68/20 shapes"),
        run("wider poly in a cell", 1, paths["base"], paths["poly"], True, "66/20 shapes"),
        run("moved instance", 1, paths["base"], paths["moved"], True, "top instances only in the second"),
        run("renamed li1 label", 1, paths["base"], paths["label"], True, "67/5 labels"),
        run("new contact with its li1 pad on a pin", 0, paths["base"], paths["contact_on"], True, "PASS"),
        run("new contact with its li1 pad off the pin", 1, paths["base"], paths["contact_off"], True, "67/20 shapes"),
        run("missing file", 1, paths["base"], os.path.join(folder, "missing.gds"), True, "cannot read"),
        run("no top cell afs", 1, paths["base"], paths["other_top"], True, "has no cell afs"),
    ]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
