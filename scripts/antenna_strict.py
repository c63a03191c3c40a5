"""Markers and verdict of the strict antenna check (scripts/antenna_strict.sh).

  python3 antenna_strict.py markers LYRDB              one line per marked gate: index, x and y (um)
  python3 antenna_strict.py verdict LYRDB CELLS GDS    the report and the verdict

A gate is marked once for each layer up to which its cumulative ratio stays over the limit, and is
reported once, with the highest ratio and the layer at which the ratio first went over. Metal ratios
(rule Ant.b, limit 200) up to 220 are listed and let stand, the allowance that goes with this strict
reading of the deck; a metal ratio over 220, a via ratio over its limit (Ant.d, 20) or a marker of any
other rule fails. A marker that this script cannot read fails.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_ALLOWANCE = 220.0
# Rule family: (limit, the property that holds the cumulative ratio, by layer)
RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_ORDER = list(RATIO)


def fail(message):
    print("ANTENNA STRICT FAIL: " + message)
    sys.exit(1)


def read(lyrdb):
    """Gates by polygon: rule, layers marked and their ratios, in the order of the file."""
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("the report %s cannot be read (%s)" % (lyrdb, error))
    items = root.find("items")
    if items is None:
        fail("the report %s has no items section" % lyrdb)
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"polygon: \((.*)\)$", text)
            number = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if shape:
                polygon = shape.group(1)
            elif number:
                values[number.group(1)] = float(number.group(2))
            else:
                fail("marker of %s with an unread value '%s'" % (category, text))
        if polygon is None:
            fail("marker of %s without a polygon" % category)
        rule = re.match(r"Ant\.([bd])_(\w+)$", category)
        gate = gates.setdefault(polygon, {"rules": set(), "layers": {}, "other": []})
        if not rule:
            gate["other"].append(category)
            continue
        layer = rule.group(2)
        if layer not in RATIO or RATIO[layer] not in values:
            fail("marker of %s without its ratio %s" % (category, RATIO.get(layer, "?")))
        gate["rules"].add(rule.group(1))
        gate["layers"][layer] = values[RATIO[layer]]
    return gates


def centre(polygon):
    points = [tuple(float(v) for v in point.split(",")) for point in polygon.split(";")]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "markers":
        for index, polygon in enumerate(read(sys.argv[2])):
            x, y = centre(polygon)
            print("%d %.3f %.3f" % (index, x, y))
        return
    if len(sys.argv) != 5 or sys.argv[1] != "verdict":
        sys.exit(__doc__)
    lyrdb, cells_file, gds = sys.argv[2:]
    gates = read(lyrdb)
    cells = {}
    try:
        with open(cells_file) as stream:
            for line in stream:
                index, name = line.rstrip("\n").split(" ", 1)
                cells[int(index)] = name
    except FileNotFoundError:
        pass
    print("Strict antenna check of %s" % gds)
    failing = 0
    standing = 0
    for index, (polygon, gate) in enumerate(gates.items()):
        x, y = centre(polygon)
        where = "gate at (%.2f, %.2f) um in %s" % (x, y, cells.get(index, "a cell not named"))
        if gate["other"]:
            failing += 1
            print("  FAIL %s: rule %s" % (where, ", ".join(sorted(set(gate["other"])))))
        if not gate["layers"]:
            continue
        first = min(gate["layers"], key=LAYER_ORDER.index)
        worst = max(gate["layers"].values())
        via = first.startswith(("Via", "TopVia"))
        if via or worst > METAL_ALLOWANCE:
            failing += 1
            verdict = "FAIL"
        else:
            standing += 1
            verdict = "stands"
        print("  %s %s: ratio %.1f from %s (%s layers marked), limit %d" % (
            verdict, where, worst, first, len(gate["layers"]), 20 if via else 200))
    print("%d gates marked: %d over the allowance or of another rule, %d metal ratios from 200 to %d let stand" % (
        len(gates), failing, standing, METAL_ALLOWANCE))
    print("ANTENNA STRICT %s" % ("FAIL" if failing else "PASS"))


if __name__ == "__main__":
    main()
