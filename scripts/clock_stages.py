"""Where the core clock's arrivals moved between two dumps of scripts/clock_stages.tcl."""

import argparse
import collections
import re

# set_wire_rc -clock of the platform, in farad per micron; the estimated lengths hold when the
# first dump has placement parasitics
CLOCK_WIRE_CAP = 1.44812e-16
PERCENTILES = (0, 1, 5, 25, 50, 75, 95, 99, 100)


def read_stages(path):
    pins, nets, net_of = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            if fields[0] == "PIN":
                pins[fields[1]] = dict(master=fields[2], late=float(fields[3]), early=float(fields[4]),
                                       slew=float(fields[5]), kind=fields[6])
            elif fields[0] == "NET":
                loads = fields[6].split(",") if fields[6] else []
                nets[fields[1]] = dict(driver=fields[2], wire_cap=float(fields[4]), loads=loads)
                for load in loads:
                    net_of[load] = fields[1]
            else:
                raise SystemExit(f"{path}: unparsed line {line[:60]!r}")
    return pins, nets, net_of


def routed_lengths(path, wanted):
    """Routed length per layer, in microns, of the wanted nets of a DEF."""
    lengths = {}
    current, text = None, []

    def finish():
        if current is None:
            return
        layers = collections.Counter()
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", " ".join(text))[1:]:
            words = piece.split()
            if not words:
                continue
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", piece.split("RECT")[0])
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    layers[words[0]] += (abs(nx - x) + abs(ny - y)) / 1000
                x, y = nx, ny
        lengths[current] = layers

    in_nets = False
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                finish()
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                finish()
                name = stripped.split()[1].replace("\\", "")
                current = name if name in wanted else None
                text = [stripped] if current else []
            elif current is not None:
                text.append(stripped)
    return lengths


def part(net):
    if net == "clk" or net.startswith("clk_trunk"):
        return "trunk"
    for prefix, name in (("clk_tap", "tap"), ("clk_pad", "pad"), ("clknet", "tree")):
        if net.startswith(prefix):
            return name
    return "gate"


def is_sink(name, pin):
    return pin["kind"] == "sink" and name.rsplit("/", 1)[1] in ("CLK", "A_CLK", "B_CLK")


def input_of(pins, output):
    inst = output.rsplit("/", 1)[0]
    return next((f"{inst}/{term}" for term in ("A", "CLK") if f"{inst}/{term}" in pins), None)


def path(pins, nets, net_of, sink):
    stages, pin = [], sink
    while pin in net_of:
        net = net_of[pin]
        driver = nets[net]["driver"]
        stages.append((net, driver, pin))
        pin = input_of(pins, driver)
        if pin is None:
            break
    return stages[::-1]


def stage_delays(pins, driver, load):
    late = lambda name: pins[name]["late"] if name in pins else 0.0
    driver_input = input_of(pins, driver)
    cell = late(driver) - (late(driver_input) if driver_input else 0.0)
    return cell, late(load) - late(driver)


def spread(values):
    values = sorted(values)
    return "  ".join(f"p{q} {values[min(len(values) - 1, q * len(values) // 100)]:+.3f}" for q in PERCENTILES)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the second dump, for lengths and layers")
    args = parser.parse_args()
    before, after = read_stages(args.before), read_stages(args.after)
    pins_a, nets_a, _ = before
    pins_b, nets_b, net_of_b = after
    sinks = sorted(name for name, pin in pins_b.items() if is_sink(name, pin) and name in pins_a)
    if not sinks:
        raise SystemExit("no clock sink in both dumps")
    print(f"{len(sinks)} sinks in both dumps")

    # ARRIVALS
    for label, pins in (("before", pins_a), ("after", pins_b)):
        for edge in ("late", "early"):
            print(f"{label:6} {edge:5}  {spread([pins[s][edge] for s in sinks])}")
    print(f"change late    {spread([pins_b[s]['late'] - pins_a[s]['late'] for s in sinks])}")

    # CHANGE BY PART
    net_by_driver = {net["driver"]: name for name, net in nets_a.items()}
    order = sorted(sinks, key=lambda s: pins_b[s]["late"])
    split = {}
    for sink in sinks:
        parts = collections.Counter()
        for net, driver, load in path(pins_b, nets_b, net_of_b, sink):
            cell_b, wire_b = stage_delays(pins_b, driver, load)
            cell_a, wire_a = stage_delays(pins_a, driver, load)
            parts[f"{part(net)} cell"] += cell_b - cell_a
            parts[f"{part(net)} wire"] += wire_b - wire_a
        split[sink] = parts
    keys = sorted({key for parts in split.values() for key in parts})
    tenth = max(1, len(sinks) // 10)
    hundredth = max(1, len(sinks) // 100)
    for label, group in (("all", sinks), ("earliest 10%", order[:tenth]), ("latest 10%", order[-tenth:]),
                         ("latest 1%", order[-hundredth:])):
        means = "  ".join(f"{key} {sum(split[s][key] for s in group) / len(group):+.3f}" for key in keys)
        print(f"{label:13} {means}")

    # EXTREME PATHS
    lengths = {}
    if args.def_file:
        lengths = routed_lengths(args.def_file, set(nets_b))
    for label, sink in (("latest", order[-1]), ("earliest", min(sinks, key=lambda s: pins_b[s]["early"]))):
        print(f"{label} {sink}: late {pins_a[sink]['late']:.3f} to {pins_b[sink]['late']:.3f} ns")
        for net, driver, load in path(pins_b, nets_b, net_of_b, sink):
            cell_b, wire_b = stage_delays(pins_b, driver, load)
            cell_a, wire_a = stage_delays(pins_a, driver, load)
            estimate = nets_a[net_by_driver[driver]]["wire_cap"] / CLOCK_WIRE_CAP if driver in net_by_driver else 0
            layers = lengths.get(net, {})
            routed = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.items()) if length > 0)
            print(f"  {net[-46:]:46} cell {cell_a:.3f} {cell_b:.3f}  wire {wire_a:.3f} {wire_b:.3f}"
                  f"  slew {pins_b[load]['slew']:.3f}  estimate {estimate:5.0f} um  routed {sum(layers.values()):5.0f} um {routed}")


if __name__ == "__main__":
    main()
