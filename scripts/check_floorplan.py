#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORE_UTILIZATION_MAX = 55.0
CORE_UTILIZATION_BASE = (45.0, 55.0)
HALO = 40.0
INGRESS_WINDOW = 600.0
HOST_WINDOW = 550.0
CHAINS = 16
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
WEST_PORTS = ("clk", "rst_n", "scan_", "bist_", "test_mode")
SEGMENT_BUFFER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CONNECTION_CONTEXT = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TASK_CONTEXT = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FILL = r"sg13g2_(fill|decap)"
BUFFER = r"sg13g2_(buf|dlygate)"


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size is None or kind is None:
                raise ValueError(f"{path}: {match.group(1)} has no SIZE or CLASS")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            classes[match.group(1)] = kind.group(1)
    return sizes, classes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if match is None:
        raise ValueError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))

    tracks = set(re.findall(r"^TRACKS\s+[XY]\s+\S+\s+DO\s+\d+\s+STEP\s+\d+\s+LAYER\s+(\S+)", text, re.M))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match is None:
            continue
        name, master = match.groups()
        # a component of a netlist that is not placed yet carries no status
        placement = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", entry)
        status, x, y, orientation = placement.groups() if placement else ("UNPLACED", None, None, None)
        if status == "UNPLACED":
            components[name] = (master, status, None, None, None)
        else:
            components[name] = (master, status, float(x) / units, float(y) / units, orientation)

    pins = {}
    for entry in section(text, "PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name is None:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            pins[name.group(1)] = {"supply": True, "layer": layer.group(1) if layer else None}
            continue
        if layer is None or placed is None:
            pins[name.group(1)] = {"supply": False, "layer": None, "x": None, "y": None}
            continue
        pins[name.group(1)] = {"supply": False, "layer": layer.group(1),
                               "x": float(placed.group(1)) / units, "y": float(placed.group(2)) / units}

    connections = {}
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if name is None:
            continue
        # A routed net's wiring follows its first '+', and its points are
        # parenthesized pairs as well.
        members = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split("+", 1)[0])
        nets[name.group(1)] = members
        for instance, pin in members:
            connections[(instance, pin)] = name.group(1)

    supply_layers = set()
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if special:
        supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+", special.group(1)))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d*\s*\(", section(text, "NETS")))

    return {"die": die, "rows": rows, "tracks": tracks, "components": components, "pins": pins,
            "nets": nets, "connections": connections, "supply_layers": supply_layers,
            "signal_layers": signal_layers}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")
        if not passed:
            self.failures += 1


def box(design, sizes, name):
    master, _, x, y, orientation = design["components"][name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 3.78)


def areas(design, sizes, classes):
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for name, (master, status, *_rest) in design["components"].items():
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        if status == "UNPLACED":
            unplaced += 1
        width, height = sizes[master]
        if classes[master] == "BLOCK":
            macro_area += width * height
        elif not re.match(FILL, master):
            cell_area += width * height
    return cell_area, macro_area, unplaced


# Utilization is defined on the scan-inserted netlist before the clock tree and
# repair. Timing-driven placement keeps the repair it makes, so the figure is
# taken from the netlist as it entered placement when that DEF is given, and
# the placed or routed design's own figure is reported beside it.
def check_outline(report, design, sizes, classes, placed=None, netlist=None):
    rows = design["rows"]
    report.check(bool(rows), "rows", f"{len(rows)} rows")
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.check(4.0 <= aspect <= 4.2 + 1e-6, "aspect", f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {aspect:.3f}:1")

    cell_area, macro_area, unplaced = areas(design, sizes, classes)
    report.check(unplaced == 0, "placed", f"{unplaced} unplaced instances")
    own_utilization = 100.0 * (cell_area + macro_area) / core_area
    for name, other in (("placed", placed), ("netlist", netlist)):
        if other is None:
            continue
        other_core = core_box(other)
        report.check(other_core is not None and all(abs(a - b) < 0.01 for a, b in zip(other_core, core)),
                     f"outline of the {name} DEF", "core " + (" ".join(f"{v:.2f}" for v in other_core) if other_core else "missing"))
    reference = netlist if netlist is not None else placed
    if reference is not None:
        cell_area, macro_area, _unplaced = areas(reference, sizes, classes)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    where = " before placement and repair" if netlist is not None else " at placement" if placed is not None else ""
    report.check(utilization <= CORE_UTILIZATION_MAX and CORE_UTILIZATION_BASE[0] <= utilization <= CORE_UTILIZATION_BASE[1],
                 "utilization", f"{utilization:.1f}% = ({cell_area:.0f} cells + {macro_area:.0f} macros) / {core_area:.0f} um2" + where)
    if reference is not None:
        stage = "routed" if placed is not None else "placed"
        print(f"{stage} utilization {own_utilization:.1f}%, {own_utilization - utilization:+.1f} points"
              f" ({own_utilization / utilization - 1:+.0%})")
    return core


def check_macros(report, design, sizes, classes, core):
    macros = {name: value for name, value in design["components"].items() if classes[value[0]] == "BLOCK"}
    report.check(len(macros) == 8, "macro count", f"{len(macros)} macros")
    boxes = {name: box(design, sizes, name) for name in macros}

    for name, (master, status, *_rest) in macros.items():
        inside = (boxes[name][0] >= core[0] - 1e-6 and boxes[name][1] >= core[1] - 1e-6
                  and boxes[name][2] <= core[2] + 1e-6 and boxes[name][3] <= core[3] + 1e-6)
        report.check(inside and status == "FIXED", f"macro {name}", f"{status} at {boxes[name][0]:.2f} {boxes[name][1]:.2f}, inside core: {inside}")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check(not clashes, "macro overlap", f"{len(clashes)} overlapping pairs")

    middle = (core[0] + core[2]) / 2
    north = sorted((n for n in macros if macros[n][0] == SEGMENT_BUFFER), key=dictionary_key)
    north_orients = [macros[n][4] for n in north]
    report.check(len(north) == 4 and all(o == "N" for o in north_orients), "north row orientation",
                 f"{' '.join(north_orients)} (R0 is N)")
    report.check(all(abs(boxes[n][3] - core[3]) < 0.01 for n in north), "north row edge", "segment buffer on the core's north edge")
    xs = [boxes[n][0] for n in north]
    report.check(xs == sorted(xs), "north row order", "B0 B1 window B2 B3 from west to east")
    if len(north) == 4:
        window = (boxes[north[1]][2], boxes[north[2]][0])
        report.check(window[1] - window[0] >= INGRESS_WINDOW + 2 * HALO - 1 and window[0] < middle < window[1],
                     "ingress window", f"{window[0]:.1f} to {window[1]:.1f} um between B1 and B2")

    south_names = []
    for master, pattern in ((CONNECTION_CONTEXT, "conn_low"), (CONNECTION_CONTEXT, "conn_high"),
                            (TASK_CONTEXT, "task_low"), (TASK_CONTEXT, "task_high")):
        found = [n for n in macros if macros[n][0] == master and pattern in n]
        report.check(len(found) == 1, f"south macro {pattern}", " ".join(found) or "missing")
        south_names += found
    south_orients = [macros[n][4] for n in south_names]
    report.check(len(south_names) == 4 and all(o == "FS" for o in south_orients), "south row orientation",
                 f"{' '.join(south_orients)} (MX is FS)")
    report.check(all(abs(boxes[n][1] - core[1]) < 0.01 for n in south_names), "south row edge", "contexts on the core's south edge")
    xs = [boxes[n][0] for n in south_names]
    report.check(xs == sorted(xs), "south row order", "C0 C1 window T0 T1 from west to east")
    if len(south_names) == 4:
        window = (boxes[south_names[1]][2], boxes[south_names[2]][0])
        report.check(window[1] - window[0] >= HOST_WINDOW + 2 * HALO - 1 and window[0] < middle < window[1],
                     "host window", f"{window[0]:.1f} to {window[1]:.1f} um between C1 and T0")
    return boxes


def check_halos(report, design, sizes, classes, boxes):
    keepouts = {name: (b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for name, b in boxes.items()}
    intruders = []
    for name, (master, status, x, y, _orientation) in design["components"].items():
        if classes[master] == "BLOCK" or x is None or re.match(FILL, master):
            continue
        cell = box(design, sizes, name)
        for macro, keepout in keepouts.items():
            if overlaps(cell, keepout):
                intruders.append((name, macro))
                break
    report.check(not intruders, "halos", f"{len(intruders)} cells within {HALO:.0f} um of a macro"
                 + (f", first {intruders[0][0]} by {intruders[0][1]}" if intruders else ""))


def check_pins(report, design, core):
    die = design["die"]
    middle = (core[0] + core[2]) / 2
    problems = []
    counts = {"north": 0, "south": 0, "west": 0}
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["layer"] is None or pin["x"] is None:
            problems.append(f"{name} unplaced")
            continue
        if pin["layer"] not in SIGNAL_LAYERS[1:]:
            problems.append(f"{name} on {pin['layer']}")
        if name.startswith("ing_"):
            side, window = "north", INGRESS_WINDOW
        elif name.startswith("host_"):
            side, window = "south", HOST_WINDOW
        elif name.startswith(WEST_PORTS):
            side, window = "west", None
        else:
            problems.append(f"{name} has no edge")
            continue
        at = {"north": abs(pin["y"] - die[3]) < 2.0, "south": abs(pin["y"] - die[1]) < 2.0,
              "west": abs(pin["x"] - die[0]) < 2.0}[side]
        if not at:
            problems.append(f"{name} not on the {side} edge")
        elif window is not None and abs(pin["x"] - middle) > window / 2:
            problems.append(f"{name} outside the {side} window")
        counts[side] += 1
    report.check(not problems, "pin sides", f"north {counts['north']}, south {counts['south']}, west {counts['west']}"
                 + (f"; {len(problems)} wrong, first {problems[0]}" if problems else ""))


def buffer_tree(design, net):
    nets = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        for instance, pin in design["nets"].get(net, []):
            if pin == "A" and instance != "PIN" and re.match(BUFFER, design["components"][instance][0]):
                pending.append(design["connections"].get((instance, "X")))
    return nets


# scan inputs and ports that a net reaches, through the buffers that repair adds
def scan_loads(design, flops, net):
    loads = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                ports.append(pin)
            elif pin == "SCD" and instance in flops:
                loads.append(instance)
            elif pin == "A" and re.match(BUFFER, design["components"][instance][0]):
                pending.append(design["connections"].get((instance, "X")))
    return loads, ports


def check_chains(report, design):
    components = design["components"]
    connections = design["connections"]
    nets = design["nets"]
    flops = {n for n, v in components.items() if re.match(r"sg13g2_sdf", v[0])}
    report.check(bool(flops), "scan flops", f"{len(flops)} scan flops")
    plain = [n for n, v in components.items() if re.match(r"sg13g2_df", v[0])]
    report.check(not plain, "scan replacement", f"{len(plain)} flops without scan")

    enable = connections.get(("PIN", "scan_en"))
    enable_nets = buffer_tree(design, enable)
    off_enable = [f for f in flops if connections.get((f, "SCE")) not in enable_nets]
    report.check(enable is not None and not off_enable, "scan enable", f"{len(off_enable)} flops not on scan_en")

    reset = connections.get(("PIN", "rst_n"))
    reset_nets = buffer_tree(design, reset) if reset is not None else set()
    first_stages = set()
    for flop in flops:
        if connections.get((flop, "RESET_B")) not in reset_nets:
            continue
        outputs = buffer_tree(design, connections.get((flop, "Q")))
        if any(connections.get((other, "D")) in outputs and connections.get((other, "RESET_B")) in reset_nets
               for other in flops if other != flop):
            first_stages.add(flop)
    report.check(len(first_stages) == 1, "reset synchronizer", " ".join(first_stages) or "not found")

    lengths = []
    visited = set()
    problems = []
    for chain in range(CHAINS):
        net = connections.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        last = None
        ports = []
        while net is not None:
            loads, ports = scan_loads(design, flops, net)
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop in visited:
                problems.append(f"chain {chain} loops at {flop}")
                break
            visited.add(flop)
            length += 1
            last = flop
            net = connections.get((flop, "Q"))
        ends = net is not None and f"scan_out[{chain}]" in ports
        if not ends:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if last in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer's first stage")
        lengths.append(length)
    for flop in first_stages:
        loads = [(i, p) for i, p in nets.get(connections.get((flop, "Q")), []) if i != "PIN" and (i, p) != (flop, "Q")]
        if len({i for i, _ in loads}) != 1:
            problems.append(f"synchronizer first stage {flop} feeds {len({i for i, _ in loads})} cells")
    missing = len(flops) - len(visited)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report.check(not problems and balanced, "chains",
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops"
                 + (f"; {problems[0]}" if problems else ""))


def check_layers(report, design, flow_scripts):
    for flow_script in flow_scripts:
        with open(flow_script) as handle:
            settings = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)", handle.read())
        layers = [layer for setting in settings for layer in setting]
        report.check(bool(settings) and all(layer in SIGNAL_LAYERS for layer in layers), "routing layers",
                     f"{flow_script}: " + ("; ".join(f"signal {s[0]}-{s[1]}, clock {s[2]}-{s[3]}" for s in settings) or "no set_routing_layers"))
    report.check("TopMetal2" not in design["tracks"], "tracks", " ".join(sorted(design["tracks"])))
    wrong = sorted(design["supply_layers"] - set(SUPPLY_LAYERS))
    report.check(bool(design["supply_layers"]) and not wrong, "supply layers",
                 " ".join(sorted(design["supply_layers"])) + (f"; not allowed: {' '.join(wrong)}" if wrong else ""))
    wrong = sorted(design["signal_layers"] - set(SIGNAL_LAYERS))
    report.check(not wrong, "signal wiring layers", " ".join(sorted(design["signal_layers"])) or "no wiring yet")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--placed", metavar="DEF", help="placed DEF of a routed def_file, for utilization")
    parser.add_argument("--netlist", metavar="DEF", help="DEF of the scan-inserted netlist before placement, for utilization")
    parser.add_argument("--flow-script", nargs="+",
                        default=["flow/global_place.tcl", "flow/detail_place.tcl", "flow/resize.tcl"])
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, f"{m}.lef") for m in (SEGMENT_BUFFER, CONNECTION_CONTEXT, TASK_CONTEXT)]

    report = Report()
    try:
        sizes, classes = read_lef_sizes(lefs)
        design = read_def(arguments.def_file)
        placed = read_def(arguments.placed) if arguments.placed else None
        netlist = read_def(arguments.netlist) if arguments.netlist else None
        core = check_outline(report, design, sizes, classes, placed, netlist)
        boxes = check_macros(report, design, sizes, classes, core)
        check_halos(report, design, sizes, classes, boxes)
        check_pins(report, design, core)
        check_chains(report, design)
        check_layers(report, design, arguments.flow_script)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL could not check {arguments.def_file}: {error}")
        return 1
    print(f"{'FLOORPLAN PASS' if report.failures == 0 else f'FLOORPLAN FAIL ({report.failures})'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
