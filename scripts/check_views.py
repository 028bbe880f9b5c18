#!/usr/bin/env python3
# Check of the hand-off views

import csv
import os
import re
import sys

TOP = "claytonia_ddc"
CORNER_VOLTAGES = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
# A speed grade names its own clk period, as the flow takes it
CLK_PERIOD = float(os.environ.get("FLOW_PERIOD_PS") or 889.0)
MODE_PERIODS = {"func": {"clk": CLK_PERIOD, "ring_clk": 5000.0}, "scan_shift": {"clk": 10000.0, "ring_clk": 10000.0}}
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
CUSTOMER_LAYERS = ["M%d" % index for index in range(1, 8)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

failures = []


def verdict(ok, text):
    if ok:
        print("check_views: pass  " + text)
    else:
        print("check_views: FAIL  " + text)
        failures.append(text)
    return ok


def read(path):
    with open(path) as handle:
        return handle.read()


# Netlist ports
def netlist_ports(path):
    text = read(path)
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 text, re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports, text


# Abstract pins and obstructions
def lef_view(path):
    text = read(path)
    macro = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (TOP, TOP), text, re.S).group(1)
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro).groups())
    pins = {}
    for start in re.finditer(r"\n\s*PIN\s+(\S+)", macro):
        name = start.group(1)
        body = macro[start.end():macro.index("END " + name, start.end())]
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for keyword, value in re.findall(r"(LAYER|RECT)\s+([^;]*);", body):
            if keyword == "LAYER":
                layer = value.split()[0]
            else:
                shapes.append((layer, [float(number) for number in value.split()]))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}
    obstructions = {}
    block = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", macro, re.S)
    if block:
        layer = None
        for keyword, value in re.findall(r"(LAYER|RECT)\s+([^;]*);", block.group(1)):
            if keyword == "LAYER":
                layer = value.split()[0]
                obstructions.setdefault(layer, [])
            else:
                obstructions[layer].append([float(number) for number in value.split()])
    return (width, height), pins, obstructions


# Liberty groups as (name, arguments, attributes, children)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|[-+]?[\d.]+(?:[eE][-+]?\d+)?|[(){};:,]|\\\n')


def liberty_tree(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes, children = {}, []
        while tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[key] = tokens[position + 1].strip('"')
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    attributes.setdefault(key, []).append(values)
                    if tokens[position] == ";":
                        position += 1
            else:
                position += 1
        position += 1
        return (name, arguments, attributes, children)

    name = tokens[0]
    position = 1
    arguments = []
    position += 1
    while tokens[position] != ")":
        arguments.append(tokens[position].strip('"'))
        position += 1
    position += 2
    return group(name, arguments)


def liberty_pins(cell):
    pins = {}
    for child in cell[3]:
        if child[0] == "pin":
            pins[child[1][0]] = child
        elif child[0] == "bus":
            for member in child[3]:
                if member[0] == "pin":
                    pins[member[1][0]] = member
    return pins


def clock_to_output(pin):
    tables = {}
    for arc in pin[3]:
        if arc[0] != "timing" or arc[2].get("timing_type") != "rising_edge" or arc[2].get("related_pin") != "clk":
            continue
        for table in arc[3]:
            if table[0] in ("cell_rise", "cell_fall"):
                values = table[2].get("values", [[]])[0]
                tables[table[0]] = [float(number) for row in values for number in row.split(",")]
    return tables


def spef_ports(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.strip() and section == "names":
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.strip() and section == "ports":
                key, direction = line.split()[:2]
                ports[names.get(key, key)] = {"I": "input", "O": "output", "B": "inout"}.get(direction, direction)
    return design, ports


def main():
    if len(sys.argv) != 2:
        print("usage: check_views.py VIEWS_DIR")
        print("VIEWS FAIL")
        return 2
    folder = sys.argv[1]
    expected = [TOP + suffix for suffix in
                [".lef", ".v", "_power.v", "_pins.csv", ".gds", "_func.sdc", "_scan_shift.sdc"] +
                ["_%s.lib" % corner for corner in CORNER_VOLTAGES] +
                ["_%s.spef" % corner for corner in CORNER_VOLTAGES]]
    print("check_views: reading %s" % folder)
    missing = [name for name in expected if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    if not verdict(not missing, "every view is present and not empty" + (" (missing %s)" % ", ".join(missing)
                                                                          if missing else "")):
        print("VIEWS FAIL")
        return 1

    # Netlists
    ports, netlist = netlist_ports(os.path.join(folder, TOP + ".v"))
    verdict(len(ports) > 0, "netlist has %d ports" % len(ports))
    physical = re.findall(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*\s", netlist, re.M)
    verdict(not physical, "plain netlist holds no fill, decap or tap cells (%d found)" % len(physical))
    power_ports, _ = netlist_ports(os.path.join(folder, TOP + "_power.v"))
    verdict(all(power_ports.get(name) == "inout" for name in SUPPLIES), "power netlist has VDD and VSS as inout")
    verdict({name: direction for name, direction in power_ports.items() if name not in SUPPLIES} == ports,
            "power netlist has the same signal ports as the plain netlist")

    # Abstract
    (width, height), lef_pins, obstructions = lef_view(os.path.join(folder, TOP + ".lef"))
    print("check_views: abstract %.3f x %.3f um, %d pins" % (width, height, len(lef_pins)))
    wrong = [name for name, direction in ports.items()
             if name not in lef_pins or lef_pins[name]["direction"] != direction]
    verdict(not wrong, "every netlist port is a LEF pin with the same direction" + (" (not %s)" % ", ".join(wrong[:5])
                                                                                    if wrong else ""))
    extra = [name for name in lef_pins if name not in ports and name not in SUPPLIES]
    verdict(not extra, "LEF has no pin beyond the netlist and supplies" + (" (%s)" % ", ".join(extra[:5])
                                                                             if extra else ""))
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        verdict(pin is not None and pin["use"] == use and layers == ["M9"] and len(pin["shapes"]) > 1,
                "%s is a %s pin of M9 straps (%s, %d shapes)" % (name, use, ",".join(layers) or "none",
                                                                len(pin["shapes"]) if pin else 0))
    uncovered = [layer for layer in CUSTOMER_LAYERS
                 if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
                            for box in obstructions.get(layer, []))]
    verdict(not uncovered, "obstructions cover the whole block on M1 to M7" + (" (open on %s)" % ", ".join(uncovered)
                                                                                if uncovered else ""))
    verdict("M9" not in obstructions, "no M9 obstruction over the supply pins")

    # Pin order
    with open(os.path.join(folder, TOP + "_pins.csv")) as handle:
        rows = list(csv.DictReader(handle))
    listed = {row["pin"]: row for row in rows}
    verdict(sorted(listed) == sorted(ports) and len(rows) == len(ports),
            "pin order lists every signal port once (%d rows)" % len(rows))
    misplaced = []
    for name, row in listed.items():
        pin = lef_pins.get(name)
        if not pin or len(pin["shapes"]) != 1:
            misplaced.append(name)
            continue
        layer, (x_low, y_low, x_high, y_high) = pin["shapes"][0]
        on_edge = {"west": x_low <= 0, "east": x_high >= width, "south": y_low <= 0, "north": y_high >= height}
        if (layer != row["layer"] or EDGE_LAYERS.get(row["edge"]) != layer or not on_edge.get(row["edge"])
                or row["direction"] != ports.get(name)
                or abs((x_low + x_high) / 2 - float(row["x_um"])) > 0.001
                or abs((y_low + y_high) / 2 - float(row["y_um"])) > 0.001):
            misplaced.append(name)
    verdict(not misplaced, "pin order matches the LEF pins, M4 on west and east, M5 on north and south"
            + (" (not %s)" % ", ".join(sorted(misplaced)[:5]) if misplaced else ""))
    unordered = []
    for edge in EDGE_LAYERS:
        along = "y_um" if edge in ("west", "east") else "x_um"
        edge_rows = sorted((row for row in rows if row["edge"] == edge), key=lambda row: int(row["order"]))
        positions = [float(row[along]) for row in edge_rows]
        if positions != sorted(positions) or [int(row["order"]) for row in edge_rows] != list(
                range(1, len(edge_rows) + 1)):
            unordered.append(edge)
    verdict(not unordered, "pin order counts 1, 2, 3 along each edge" + (" (not %s)" % ", ".join(unordered)
                                                                          if unordered else ""))

    # Timing models
    outputs = {}
    for corner, voltage in CORNER_VOLTAGES.items():
        library = liberty_tree(os.path.join(folder, "%s_%s.lib" % (TOP, corner)))
        cells = [child for child in library[3] if child[0] == "cell"]
        verdict(len(cells) == 1 and cells[0][1] == [TOP], "%s Liberty has the one cell %s" % (corner, TOP))
        nominal = float(library[2].get("nom_voltage", "nan"))
        verdict(abs(nominal - voltage) < 1e-6, "%s Liberty at %.2f V (nom_voltage %s)" % (corner, voltage,
                                                                                        library[2].get("nom_voltage")))
        if not cells:
            continue
        maps = {values[0]: float(values[1]) for values in library[2].get("voltage_map", []) if len(values) == 2}
        verdict(maps.get("VDD") == voltage and maps.get("VSS") == 0.0,
                "%s Liberty maps VDD to %.2f V and VSS to 0 V" % (corner, voltage))
        supplies = {child[1][0]: child[2].get("pg_type") for child in cells[0][3] if child[0] == "pg_pin"}
        verdict(supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
                "%s Liberty has VDD and VSS as pg_pin only" % corner)
        lib_pins = liberty_pins(cells[0])
        wrong = [name for name, direction in ports.items()
                 if name not in lib_pins or lib_pins[name][2].get("direction") != direction]
        extra = sorted(set(lib_pins) - set(ports))
        verdict(not wrong and not extra, "%s Liberty has every netlist port with the same direction, and no other pin"
                % corner + (" (not %s)" % ", ".join((wrong + extra)[:5]) if wrong or extra else ""))
        outputs[corner] = {name: clock_to_output(pin) for name, pin in lib_pins.items() if name.startswith("bb_")}
        timed = [name for name, tables in outputs[corner].items() if set(tables) == {"cell_rise", "cell_fall"}]
        verdict(len(timed) == len([name for name in ports if name.startswith("bb_")]),
                "%s Liberty times clk to each of %d bb_ outputs" % (corner, len(timed)))

    # Corner order of the bb_ clock-to-output
    if len(outputs) == len(CORNER_VOLTAGES):
        slowest = {corner: max(max(values) for tables in outputs[corner].values() for values in tables.values())
                   for corner in outputs}
        print("check_views: largest bb_ clock-to-output in the tables " + ", ".join(
            "%s %.1f ps" % (corner, slowest[corner]) for corner in CORNER_VOLTAGES))
        crossed = []
        for name, tables in outputs["SS"].items():
            for kind, slow in tables.items():
                typical = outputs["TT"].get(name, {}).get(kind, [])
                fast = outputs["FF"].get(name, {}).get(kind, [])
                if len(typical) != len(slow) or len(fast) != len(slow) or not all(
                        f < t < s for f, t, s in zip(fast, typical, slow)):
                    crossed.append(name)
                    break
        verdict(not crossed, "bb_ clock-to-output is smaller at FF than TT and at TT than SS, at every load"
                + (" (not %s)" % ", ".join(sorted(crossed)[:5]) if crossed else ""))

    # Parasitics
    for corner in CORNER_VOLTAGES:
        design, spef = spef_ports(os.path.join(folder, "%s_%s.spef" % (TOP, corner)))
        verdict(design == TOP and spef == ports,
                "%s SPEF of %s names every netlist port with its direction" % (corner, design))

    # Constraints by mode
    for mode, periods in MODE_PERIODS.items():
        text = read(os.path.join(folder, "%s_%s.sdc" % (TOP, mode)))
        found = {name: float(period) for name, period in re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text)}
        propagated = set(re.findall(r"set_propagated_clock \[get_clocks \{(\w+)\}\]", text))
        verdict(found == periods and propagated == set(periods),
                "%s SDC has clocks %s, propagated" % (mode, ", ".join("%s %g ps" % item for item in found.items())))

    # Layout
    with open(os.path.join(folder, TOP + ".gds"), "rb") as handle:
        verdict(handle.read(4) == b"\x00\x06\x00\x02", "GDS starts with a stream header")

    print("VIEWS %s (%d failed)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("check_views: FAIL  could not read the views: %s" % error)
        print("VIEWS FAIL")
        sys.exit(1)
