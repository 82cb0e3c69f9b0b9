#!/usr/bin/env python3
# ==============================================================================
# def_pins.py : pin sides, layers and spans by interface from a DEF
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Interface of each port, first match wins
INTERFACES = [
    (r"^snp_", "Snoop (H2D)"),
    (r"^dw(\d)_", "Device write {0}"),
    (r"^arm_rsp_", "Arm response"),
    (r"^arm_", "Arm request"),
    (r"^wake_", "Wake handoff"),
    (r"^ahb_", "AHB-Lite slave"),
    (r"^(clk|hclk)$", "Clocks"),
    (r"^(rst_n|hresetn)$", "Resets"),
    (r"^(scan_en|scan_in|scan_out|test_mode)\b", "Scan and test"),
]
SUPPLY = {"VDD", "VSS"}


def fail(message):
    print(f"def_pins: FAIL {message}")
    sys.exit(1)


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_pins(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path}: UNITS, DIEAREA or PINS section missing")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for number, statement in enumerate(section.group(2).split(" ;")):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"^- (\S+) \+ NET (\S+)", statement)
        if not head:
            fail(f"{path}: pin statement {number} unread: '{statement[:80]}'")
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])\b", statement)
        if not (direction and shapes and place):
            fail(f"{path}: pin {name} has no direction, shape or placement")
        origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        rects = []
        for layer, *corners in shapes:
            x1, y1, x2, y2 = (int(value) for value in corners)
            ax, ay = transform(orient, x1, y1)
            bx, by = transform(orient, x2, y2)
            rects.append((layer,
                          (origin_x + min(ax, bx)) / scale, (origin_y + min(ay, by)) / scale,
                          (origin_x + max(ax, bx)) / scale, (origin_y + max(ay, by)) / scale))
        pins.append((name, direction.group(1), rects))
    declared = int(section.group(1))
    if len(pins) != declared:
        fail(f"{path}: {len(pins)} pins read, {declared} declared")
    return die, pins


def side_of(rect, die, tolerance=0.2):
    _, x1, y1, x2, y2 = rect
    sides = []
    if y2 >= die[3] - tolerance:
        sides.append("N")
    if y1 <= die[1] + tolerance:
        sides.append("S")
    if x1 <= die[0] + tolerance:
        sides.append("W")
    if x2 >= die[2] - tolerance:
        sides.append("E")
    return "".join(sides) or "inside"


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, label in INTERFACES:
        match = re.match(pattern, base)
        if match:
            return label.format(*match.groups())
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    die, pins = read_pins(args.def_file)

    groups = defaultdict(list)
    supply = []
    for name, direction, rects in pins:
        if name in SUPPLY:
            supply.append((name, rects))
            continue
        label = interface_of(name)
        if label is None:
            fail(f"pin {name} belongs to no interface")
        if label in ("Clocks", "Resets"):
            label = f"{label[:-1]} {name}"
        groups[(label, direction.lower())].append(rects)

    print(f"def_pins: {args.def_file}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
          f"{len(pins)} pins")
    widths = (20, 6, 9, 5, 6, 18, 16)
    rule = " ".join("=" * width for width in widths)
    def row(*cells):
        print(" ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip())
    print(rule)
    row("Interface", "Pins", "Direction", "Side", "Layers", "x from, to (um)", "y from, to (um)")
    print(rule)
    order = [label for _, label in INTERFACES]
    def rank(key):
        generic = re.sub(r"\d$", "{0}", key[0])
        generic = re.sub(r"^(Clock|Reset) .*", r"\1s", generic)
        return (order.index(generic) if generic in order else len(order), key[0], key[1] != "input")
    for key in sorted(groups, key=rank):
        members = groups[key]
        rects = [rect for shapes in members for rect in shapes]
        sides = sorted({side_of(rect, die) for rect in rects})
        layers = sorted({rect[0] for rect in rects})
        xs = [value for rect in rects for value in (rect[1], rect[3])]
        ys = [value for rect in rects for value in (rect[2], rect[4])]
        row(key[0], str(len(members)), key[1], ",".join(sides), ",".join(layers),
            f"{min(xs):.3f}, {max(xs):.3f}", f"{min(ys):.3f}, {max(ys):.3f}")
    print(rule)

    for name, rects in supply:
        layers = sorted({rect[0] for rect in rects})
        centres = sorted((rect[1] + rect[3]) / 2 for rect in rects)
        widths = sorted({round(rect[3] - rect[1], 3) for rect in rects})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        spans = sorted({(round(rect[2], 3), round(rect[4], 3)) for rect in rects})
        print(f"supply {name}: {len(rects)} straps on {','.join(layers)}, width {widths} um, "
              f"pitch {pitches} um, x {centres[0]:.3f} to {centres[-1]:.3f} um, y {spans}")
    if not supply:
        fail("no supply pin")


if __name__ == "__main__":
    main()
