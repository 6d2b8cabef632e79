# -----------------------------------------------------------------------------
# check_views.py : hand-off views read back against the layout and sign-off
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# =============================================================================
# Abstract and DEF
# =============================================================================

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def box(x1, y1, x2, y2):
    return (round(min(x1, x2), 4), round(min(y1, y2), 4), round(max(x1, x2), 4), round(max(y1, y2), 4))


def read_lef(path):
    """Outline, pins {name: [(layer, box)]} and obstructed layers of the one macro."""
    text = re.sub(r"#.*", "", Path(path).read_text())
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"check_views: no macro in {path}")
    body = macro[2]
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    shift = (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins, uses = {}, {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        uses[name] = use[1] if use else "SIGNAL"
        pins[name] = shapes(pin, shift)
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = sorted({layer for layer, _ in shapes(obstruction[1], shift)}) if obstruction else []
    return {"cell": macro[1], "size": (float(size[1]), float(size[2])), "pins": pins, "uses": uses, "obstructed": blocked}


def shapes(text, shift):
    found, layer = [], None
    for statement in text.split(";"):
        words = [word for word in statement.split() if word != "PORT"]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x1, y1, x2, y2 = (float(word) for word in words[-4:])
            found.append((layer, box(x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1])))
    return found


def read_def(path):
    """Die area and pins {name: [(layer, box)]} in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)[1]
    pins, uses = {}, {}
    for entry in re.split(r"\n\s*-\s+", "\n" + section)[1:]:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        uses[name] = use[1] if use else "SIGNAL"
        found = []
        for port in re.split(r"\+\s*PORT", entry):
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", port)
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)", port)
            if not placed:
                continue
            px, py, orientation = float(placed[1]), float(placed[2]), placed[3]
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in layers:
                a = turn(float(x1), float(y1))
                b = turn(float(x2), float(y2))
                found.append((layer, box((a[0] + px) / units, (a[1] + py) / units, (b[0] + px) / units, (b[1] + py) / units)))
        pins[name] = found
    return {"die": die, "pins": pins, "uses": uses}


def edge_of(shape, die):
    x1, y1, x2, y2 = shape
    left, bottom, right, top = die
    edges = [name for name, touches in (("west", x1 <= left), ("east", x2 >= right), ("south", y1 <= bottom), ("north", y2 >= top)) if touches]
    return "+".join(edges) or "inside"


def compare_pins(lef, layout, failures):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef["size"][0] - width) > 0.001 or abs(lef["size"][1] - height) > 0.001:
        failures.append(f"outline: LEF {lef['size'][0]} x {lef['size'][1]} um, DEF {width:.3f} x {height:.3f} um")
    outline = (0.0, 0.0, width, height)
    # The LEF's frame starts at the die's lower left corner.
    moved = {name: [(layer, box(s[0] - die[0], s[1] - die[1], s[2] - die[0], s[3] - die[1])) for layer, s in found]
             for name, found in layout["pins"].items()}
    signals = {name for name, use in layout["uses"].items() if use not in ("POWER", "GROUND")}
    for name in sorted(set(moved) ^ set(lef["pins"])):
        failures.append(f"pin {name}: only in the {'DEF' if name in moved else 'LEF'}")
    compared = 0
    for name in sorted(signals & set(lef["pins"])):
        expected, written = sorted(moved[name]), sorted(lef["pins"][name])
        if expected != written:
            failures.append(f"pin {name}: DEF {describe(expected, outline)}, LEF {describe(written, outline)}")
        compared += 1
    supplies = sorted(set(layout["pins"]) - signals)
    for name in supplies:
        layers = {layer for layer, _ in lef["pins"].get(name, [])}
        if layers != {layer for layer, _ in moved[name]}:
            failures.append(f"supply {name}: DEF layers {sorted({layer for layer, _ in moved[name]})}, LEF {sorted(layers)}")
    return compared, supplies, outline, moved, signals


def describe(found, outline):
    return "; ".join(f"{layer} {edge_of(shape, outline)} ({shape[0]:.3f} {shape[1]:.3f}) ({shape[2]:.3f} {shape[3]:.3f})" for layer, shape in found)


def bus_table(moved, signals, outline):
    """One line for each bus and edge: layer, first and last bit's centre and pitch."""
    groups = defaultdict(list)
    for name in signals:
        for layer, shape in moved[name]:
            edge = edge_of(shape, outline)
            along = (shape[1] + shape[3]) / 2 if edge in ("west", "east") else (shape[0] + shape[2]) / 2
            match = re.match(r"(.*)\[(\d+)\]$", name)
            base, index = (match[1], int(match[2])) if match else (name, None)
            groups[(edge, base, layer)].append((index, along))
    lines = []
    for (edge, base, layer), bits in sorted(groups.items(), key=lambda item: (item[0][0], min(a for _, a in item[1]))):
        bits.sort(key=lambda bit: (bit[0] is None, bit[0]))
        steps = sorted({round(abs(b[1] - a[1]), 3) for a, b in zip(bits, bits[1:])})
        label = base if bits[0][0] is None else f"{base}[{bits[-1][0]}:{bits[0][0]}]"
        lines.append(f"pins {edge:5s} {label:22s} {layer:9s} {len(bits):4d}  {bits[0][1]:9.3f} to {bits[-1][1]:9.3f} um"
                     + (f"  pitch {'/'.join(f'{s:g}' for s in steps)}" if steps else ""))
    return lines

# =============================================================================
# Timing model
# =============================================================================


def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = defaultdict(list), []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            if tokens[position + 1] == ":":
                end = position + 2
                while tokens[end] != ";" and tokens[end + 1] != ":" and tokens[end] != "}":
                    end += 1
                attributes[token].append(" ".join(word.strip('"') for word in tokens[position + 2:end]))
                position = end + (1 if tokens[end] == ";" else 0)
            elif tokens[position + 1] == "(":
                close = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    position = close + 2
                    children.append(group(token, arguments[0] if arguments else ""))
                else:
                    attributes[token].append(arguments)
                    position = close + 1 + (1 if close + 1 < len(tokens) and tokens[close + 1] == ";" else 0)
            else:
                position += 1
        return (kind, name, attributes, children)

    return group("file", "")


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(group, templates):
    """Axes {variable: index} and values, rows along the first axis."""
    variables, indices = templates.get(group[1], ([], {}))
    indices = dict(indices)
    for key in ("index_1", "index_2"):
        if key in group[2]:
            indices[key] = numbers(group[2][key][0][0])
    rows = [numbers(cell) for row in group[2].get("values", []) for cell in row]
    axes = [(variable, indices[f"index_{at + 1}"]) for at, variable in enumerate(variables)]
    return axes, rows


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    right = next((index for index, point in enumerate(points) if point >= at), len(points) - 1)
    right = max(right, 1)
    left = right - 1
    share = (at - points[left]) / (points[right] - points[left])
    return values[left] + share * (values[right] - values[left])


def look_up(found, conditions):
    """A table's value where each axis variable takes its condition, by linear interpolation."""
    axes, rows = found
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], conditions[axes[0][0]])
    column = [interpolate(axes[1][1], row, conditions[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, conditions[axes[0][0]])


def read_model(path, cell_name):
    """{(pin, related pin, timing type, early): {table kind: table}} of the cell."""
    root = liberty_groups(Path(path).read_text())
    libraries = [child for child in root[3] if child[0] == "library"]
    templates = {}
    for library in libraries:
        for group in library[3]:
            if group[0] == "lu_table_template":
                variables = [group[2][f"variable_{at}"][0] for at in (1, 2, 3) if f"variable_{at}" in group[2]]
                indices = {key: numbers(group[2][key][0][0]) for key in ("index_1", "index_2") if key in group[2]}
                templates[group[1]] = (variables, indices)
    cells = [cell for library in libraries for cell in library[3] if cell[0] == "cell" and cell[1] == cell_name]
    if len(cells) != 1:
        raise SystemExit(f"check_views: {path} holds {len(cells)} cells named {cell_name}")
    arcs = {}
    pending = list(cells[0][3])
    while pending:
        group = pending.pop()
        if group[0] == "bus":
            pending += group[3]
        if group[0] != "pin":
            continue
        arcs[(group[1], "", "capacitance", False)] = float(group[2].get("capacitance", ["0"])[0])
        for timing in (child for child in group[3] if child[0] == "timing"):
            related = timing[2].get("related_pin", [""])[0]
            kind = timing[2].get("timing_type", ["combinational"])[0]
            early = "sdf_cond" in timing[2]
            arcs[(group[1], related, kind, early)] = {child[0]: table(child, templates) for child in timing[3] if child[2].get("values")}
    return arcs

# =============================================================================
# Sign-off's port timing
# =============================================================================


def read_constraints(path):
    """Periods, setup uncertainty, derates, loads and external delays of the written SDC."""
    text = Path(path).read_text().replace("\\\n", " ")
    found = {"period": {}, "uncertainty": {}, "derate": {"early": 1.0, "late": 1.0}, "load": {}, "delay": {}}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            found["period"][words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty" and "-setup" in words:
            found["uncertainty"][words[-1]] = float(words[words.index("-setup") + 1])
        elif words[0] == "set_timing_derate" and len(words) == 3:
            found["derate"][words[1].lstrip("-")] = float(words[2])
        elif words[0] == "set_load":
            found["load"][re.search(r"get_ports \{([^}]*)\}", line)[1]] = float(words[words.index("-pin_load") + 1])
        elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            port = re.search(r"get_ports \{([^}]*)\}\]\s*$", line)[1]
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)[1]
            found["delay"][port] = (words[0].split("_")[1], clock, float(words[1]))
    return found


def read_signoff(folder, mode, corner):
    """Setup slack of each port from sign-off's timing facts: outputs as endpoints, inputs as start points."""
    facts = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not facts.exists() or not facts.stat().st_size:
        raise SystemExit(f"check_views: no timing facts in {facts}")
    slack = {}
    for line in facts.read_text().splitlines():
        words = line.split("\t")
        if words[0] != "slack" or words[1] != "max":
            continue
        value, endpoint, startpoint = float(words[4]), words[5], words[6] if len(words) > 6 else ""
        for port in (endpoint, startpoint):
            if port:
                slack[port] = min(value, slack.get(port, value))
    report = json.loads((Path(folder) / "report.json").read_text())
    arrival = {}
    for figure, value in figures_of(report):
        match = re.match(rf"clock_arrival_(\w+?)_{mode}_{re.escape(corner)}_ns$", figure)
        if match:
            arrival[match[1]] = value
    return slack, arrival


def figures_of(report):
    """Every (name, value) figure in sign-off's report, wherever it stands."""
    pending = [report]
    while pending:
        item = pending.pop()
        if isinstance(item, dict):
            if isinstance(item.get("name"), str) and isinstance(item.get("value"), (int, float)):
                yield item["name"], item["value"]
            for key, value in item.items():
                if isinstance(value, (int, float)) and key.endswith("_ns"):
                    yield key, value
            pending += list(item.values())
        elif isinstance(item, list):
            pending += item


def compare_port(port, arcs, constraints, slack, arrival, tolerance):
    """Sign-off's setup slack at a port against the slack that the model gives in the same context."""
    kind, clock, external = constraints["delay"][port]
    period, uncertainty = constraints["period"][clock], constraints["uncertainty"].get(clock, 0.0)
    early, late = constraints["derate"]["early"], constraints["derate"]["late"]
    if port not in slack or clock not in arrival:
        return f"{port}: sign-off gives no setup slack or no {clock} arrival", False
    mean = arrival[clock]
    # The model holds its own derates in the checks and none in the delay
    # arcs, which the top level derates like any cell's.
    if kind == "input":
        tables = arcs.get((port, clock, "setup_rising", False), {})
        arc = max(look_up(tables[name], {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                  for name in ("rise_constraint", "fall_constraint") if name in tables) if tables else None
        model = None if arc is None else period - uncertainty - mean * late - external - arc
        label = "setup"
    else:
        tables = arcs.get((port, clock, "rising_edge", False), {})
        load = arcs.get((port, "", "capacitance", False), 0.0) + constraints["load"].get(port, 0.0)
        arc = max(look_up(tables[name], {"input_net_transition": 0.0, "total_output_net_capacitance": load})
                  for name in ("cell_rise", "cell_fall") if name in tables) if tables else None
        model = None if arc is None else period - uncertainty + mean * early - external - arc * late
        label = "clock to output"
    if model is None:
        return f"{port}: the model has no {label} arc to {clock}", False
    # Sign-off counts each port delay from a register clock pin inside the
    # block and credits the clock path that it shares with the port's
    # register. The model cannot, so it may read less slack, by up to the
    # derates' spread on the mean arrival.
    difference = model - slack[port]
    shared = (late - early) * mean
    line = (f"{port:16s} {kind:6s} {clock} {label} {arc:.3f} ns, external {external:.2f} ns, "
            f"slack by the model {model:+.3f} ns, sign-off {slack[port]:+.3f} ns, apart {difference:+.3f} ns "
            f"(allowed {-shared - tolerance:+.3f} to {tolerance:+.3f})")
    return line, -shared - tolerance <= difference <= tolerance


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--cell", default="void_engine")
    parser.add_argument("--sdc", help="the functional constraints that the models were written from")
    parser.add_argument("--model", action="append", default=[], help="CORNER=FILE, CORNER as sign-off names it")
    parser.add_argument("--signoff", help="folder of a sign-off run with its slack and clocks checks")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--ports", default="")
    parser.add_argument("--tolerance", type=float, default=0.1)
    arguments = parser.parse_args()
    failures = []

    lef = read_lef(arguments.lef)
    layout = read_def(arguments.layout)
    if lef["cell"] != arguments.cell:
        failures.append(f"abstract: the macro is {lef['cell']}, not {arguments.cell}")
    compared, supplies, outline, moved, signals = compare_pins(lef, layout, failures)
    for line in bus_table(moved, signals, outline):
        print(line)
    wanted = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    pin_layers = {layer for found in lef["pins"].values() for layer, _ in found}
    if lef["obstructed"] != wanted or "TopMetal2" in pin_layers:
        failures.append(f"obstructions: {', '.join(lef['obstructed'])}; pin layers {', '.join(sorted(pin_layers))}")
    print(f"abstract: {lef['cell']} {lef['size'][0]:.2f} x {lef['size'][1]:.2f} um, {compared} signal pins compared,"
          f" supplies {' '.join(supplies)} on {', '.join(sorted({l for s in supplies for l, _ in lef['pins'].get(s, [])}))},"
          f" obstructions on {', '.join(lef['obstructed'])}")

    ports = [port for port in arguments.ports.split(",") if port]
    if ports and not (arguments.model and arguments.sdc and arguments.signoff):
        failures.append("model: ports named, but no model, constraints or sign-off run to compare them with")
    if arguments.model:
        constraints = read_constraints(arguments.sdc)
        for entry in arguments.model:
            corner, path = entry.split("=", 1)
            arcs = read_model(path, arguments.cell)
            slack, arrival = read_signoff(arguments.signoff, arguments.mode, corner)
            means = ", ".join(f"{clock} {value:.3f} ns" for clock, value in sorted(arrival.items()))
            print(f"model {corner}: {path}, sign-off mean clock arrival {means or 'none'}")
            for port in ports:
                line, agreed = compare_port(port, arcs, constraints, slack, arrival, arguments.tolerance)
                print(f"  {line}")
                if not agreed:
                    failures.append(f"model {corner}: {line}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        return 1
    print("PASS check_views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
