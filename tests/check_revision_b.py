#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_revision_b.py : revision B's changed cells and pins against A
# -----------------------------------------------------------------------------

import re
import sys

# Standard cells are the kit's sg13g2_* cells. Fill and decap cells are left
# out of every count, since B places them again around its changes; the kit
# has no tap cell. Added cells (repair buffers) are counted apart, and a
# removed cell of A counts as changed.
CELL_PREFIX = "sg13g2_"
LEFT_OUT = ("sg13g2_fill_", "sg13g2_decap_")
MOVED_SHARE_MAX = 0.25


def section(text, name):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


# A pin's shape in die coordinates, from its place, orientation and box.
TURNS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def shape_box(x, y, orient, box):
    corners = [TURNS[orient](box[0], box[1]), TURNS[orient](box[2], box[3])]
    xs, ys = [x + c[0] for c in corners], [y + c[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")

    cells = {}
    for statement in section(text, "COMPONENTS").split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[name] = (master, place.groups() if place else None)

    pins = {}
    for statement in section(text, "PINS").split(";"):
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        head = re.match(r"\s*- (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if head and place and layer:
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            box = shape_box(x, y, orient, [int(v) for v in layer.groups()[1:]])
            pins[head.group(1)] = (x, y, orient, layer.group(1), box)
        elif head:
            pins[head.group(1)] = None
    return tuple(int(v) for v in die.groups()), cells, pins


def standard(master):
    return master.startswith(CELL_PREFIX) and not master.startswith(LEFT_OUT)


def edge(die, x, y):
    left, bottom, right, top = die
    return min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))[1]


failures = 0


def verdict(item, problems):
    global failures
    if problems:
        failures += 1
        print(f"FAIL {item}: {len(problems)} problem(s)")
        for problem in problems[:10]:
            print(f"  {problem}")
    else:
        print(f"PASS {item}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_revision_b.py A.def B.def")
    die_a, cells_a, pins_a = read_def(sys.argv[1])
    die_b, cells_b, pins_b = read_def(sys.argv[2])

    # =========================================================================
    # Moved and resized cells
    # =========================================================================

    counted = {name: value for name, value in cells_a.items() if standard(value[0])}
    if not counted:
        sys.exit("check_revision_b: revision A holds no standard cell")
    moved, resized, removed = set(), set(), set()
    for name, (master, place) in counted.items():
        if name not in cells_b:
            removed.add(name)
            continue
        master_b, place_b = cells_b[name]
        if master_b != master:
            resized.add(name)
        if place_b != place:
            moved.add(name)
    added = [name for name, (master, _) in cells_b.items() if name not in cells_a and standard(master)]
    changed = moved | resized | removed
    share = len(changed) / len(counted)

    print(f"standard cells in A     {len(counted)}")
    print(f"moved                   {len(moved)}")
    print(f"resized                 {len(resized)}")
    print(f"moved or resized        {len(moved | resized)}")
    print(f"removed                 {len(removed)}")
    print(f"added                   {len(added)}")
    print(f"changed share           {100 * share:.2f}% (limit {100 * MOVED_SHARE_MAX:.0f}%)")
    problems = []
    if share > MOVED_SHARE_MAX:
        problems.append(f"{len(changed)} of {len(counted)} standard cells moved, resized or removed, "
                        f"{100 * share:.2f}% against {100 * MOVED_SHARE_MAX:.0f}%")
    verdict("moved_share", problems)

    # =========================================================================
    # Pins
    # =========================================================================

    problems = [f"{name} is missing in B" for name in pins_a if name not in pins_b]
    problems += [f"{name} is new in B" for name in pins_b if name not in pins_a]
    problems += [f"{name} has no place" for name, pin in {**pins_a, **pins_b}.items() if pin is None]
    verdict("pin_set", problems)

    sides = {}
    for name, pin in pins_a.items():
        if pin:
            box = pin[4]
            sides.setdefault(edge(die_a, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2), []).append(name)
    for side in ("west", "east", "south", "north"):
        print(f"{side:5} pins              {len(sides.get(side, []))}")

    problems = []
    for side in ("west", "east", "south"):
        for name in sides.get(side, []):
            if pins_b.get(name) != pins_a[name]:
                problems.append(f"{name} ({side}) was {pins_a[name]}, is {pins_b.get(name)}")
    verdict("side_pins", problems)

    problems = []
    north = sides.get("north", [])
    for name in north:
        pin_a, pin_b = pins_a[name], pins_b.get(name)
        if not pin_b:
            continue
        x_a, x_b = (pin_a[4][0], pin_a[4][2]), (pin_b[4][0], pin_b[4][2])
        if x_b != x_a or pin_b[3] != pin_a[3]:
            problems.append(f"{name} x span or layer was {x_a} {pin_a[3]}, is {x_b} {pin_b[3]}")
        if pin_b[4][3] != die_b[3]:
            problems.append(f"{name} ends at y {pin_b[4][3]}, not on B's north edge at {die_b[3]}")
    order_a = sorted(north, key=lambda name: pins_a[name][4][0])
    order_b = sorted((name for name in north if pins_b.get(name)), key=lambda name: pins_b[name][4][0])
    if order_a != order_b:
        problems.append("the north pins are in another order")
    verdict("north_pins", problems)

    print(f"check_revision_b: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
