"""Writes the layouts of the strict antenna check's cases (scripts/antenna_strict.sh).

Usage: python antenna_strict_layout.py CASE OUT.gds, with $PYTHON_EXE (it has the klayout module).
The cells come from the process kit at run time. Each layout is one sg13g2_inv_1 whose input A takes a
Metal2 wire of 500 x 0.2 um through a Via1 on its pin: 100 um2 of metal over the input's gate area
(0.2418 um2 in the kit's LEF), a ratio of about 414 against the limit of 200.
  long_wire  the wire alone: the check must fail on Metal2
  diode      the same wire with a sg13g2_antennanp joined to it on Metal2, 10 um away: the check must
             pass, since a diode that joins the net on the layer counts from that layer
The top cell is named "case".
"""
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)
VIA_SIZE = 0.19
WIRE_WIDTH = 0.2
WIRE_LENGTH = 500.0


def pin_centre(lef_text, macro, pin):
    """Centre of the first Metal1 rectangle of a pin in the kit's LEF (um)."""
    body = re.search(r"MACRO %s\n(.*?)\nEND %s\n" % (macro, macro), lef_text, re.S)
    if not body:
        sys.exit("no macro %s in the kit's LEF" % macro)
    port = re.search(r"PIN %s\n(.*?)END %s\n" % (pin, pin), body.group(1), re.S)
    rect = port and re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", port.group(1))
    if not rect:
        sys.exit("no rectangle for %s/%s in the kit's LEF" % (macro, pin))
    x0, y0, x1, y1 = (float(v) for v in rect.groups())
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("long_wire", "diode"):
        sys.exit("usage: antenna_strict_layout.py long_wire|diode OUT.gds")
    case, out = sys.argv[1:]
    with open(os.path.join(KIT, "lef", "sg13g2_stdcell.lef")) as stream:
        lef_text = stream.read()

    kit = db.Layout()
    kit.read(os.path.join(KIT, "gds", "sg13g2_stdcell.gds"))
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("case")
    layers = {spec: layout.layer(*spec) for spec in (METAL1, VIA1, METAL2)}

    def place(name, x):
        cell = layout.create_cell(name)
        cell.copy_tree(kit.cell(name))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))

    def box(spec, x0, y0, x1, y1):
        top.shapes(layers[spec]).insert(db.DBox(x0, y0, x1, y1))

    def via(x, y):
        half = VIA_SIZE / 2
        box(VIA1, x - half, y - half, x + half, y + half)
        box(METAL2, x - half - 0.05, y - half - 0.05, x + half + 0.05, y + half + 0.05)

    place("sg13g2_inv_1", 0.0)
    gx, gy = pin_centre(lef_text, "sg13g2_inv_1", "A")
    via(gx, gy)
    box(METAL2, gx - WIRE_WIDTH / 2, gy - WIRE_WIDTH / 2, gx + WIRE_LENGTH, gy + WIRE_WIDTH / 2)

    if case == "diode":
        diode_x = 10.0
        place("sg13g2_antennanp", diode_x)
        dx, dy = pin_centre(lef_text, "sg13g2_antennanp", "A")
        via(diode_x + dx, dy)
        box(METAL2, diode_x + dx - WIRE_WIDTH / 2, min(dy, gy) - WIRE_WIDTH / 2,
            diode_x + dx + WIRE_WIDTH / 2, max(dy, gy) + WIRE_WIDTH / 2)

    layout.write(out)


if __name__ == "__main__":
    main()
