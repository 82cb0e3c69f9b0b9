#!/usr/bin/env python3
# ==============================================================================
# spine_cells.py : spine cell count by unit
# ==============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

# Instance paths of the spine's units, first match wins. Clock gates and
# synchronizers are taken out of the units that hold them.
UNITS = [
    (r"\.u_(snap_)?clock_gate\.", "clock gates"),
    (r"^(u_core_reset_sync\.|core_rst_n_q\b|u_ahb_regs\.u_core_alive\.)", "reset"),
    (r"(^|\.)u_\w*_sync\.", "synchronizers"),
    (r"^(u_port_snp|u_port_arm|gen_dw\[\d+\]\.u_port_dw)\.", "dbu_port_in"),
    (r"^gen_bank\[\d+\]\.(u_voq_snp|gen_dw\[\d+\]\.u_voq)\.", "dbu_voq"),
    (r"^gen_bank\[\d+\]\.u_arb\.", "dbu_bank_arb"),
    (r"^u_arm_order\.", "dbu_arm_order"),
    (r"^u_ready_map\.", "dbu_ready_map"),
    (r"^u_counters\.", "dbu_counters"),
    (r"^u_ahb_regs\.", "dbu_ahb_regs"),
    (r"^(slice_init_q|core_init_q)\b", "dbu_top"),
]
ORDER = ["dbu_port_in", "dbu_voq", "dbu_bank_arb", "dbu_arm_order", "dbu_ready_map",
         "dbu_counters", "dbu_ahb_regs", "synchronizers", "reset", "clock gates",
         "dbu_top"]
UNNAMED = re.compile(r"^_\d+_$")


class ParseError(Exception):
    pass


def fail(message):
    print(f"spine_cells: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty: pin directions and areas
# ------------------------------------------------------------------------------

def read_liberty(paths):
    outputs = {}
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read Liberty {path}: {error}")
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                outputs[cell].add(pin)
    if not outputs:
        fail("no cell found in the Liberty files")
    return outputs, areas


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[{},]")


def expand(expression, widths):
    nets = []
    for token in TOKEN.findall(expression):
        if token in "{},":
            continue
        if re.match(r"\d+'", token):
            continue
        token = re.sub(r"\s+\[", "[", token)
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", token)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if high >= low else -1
            nets += [f"{base}[{bit}]" for bit in range(high, low - step, -step)]
        elif token in widths and widths[token] is not None:
            high, low = widths[token]
            nets += [f"{token}[{bit}]" for bit in range(high, low - 1, -1)]
        else:
            nets.append(token)
    rest = TOKEN.sub("", expression).strip()
    if rest:
        raise ParseError(f"unread text '{rest}' in connection '{expression}'")
    return nets


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    statements = [s.strip() for s in text.split(";")]

    widths = {}
    inputs, outputs = set(), set()
    cells = []
    modules = 0
    ended = False
    for number, statement in enumerate(statements):
        if not statement:
            continue
        if statement.startswith("endmodule"):
            ended = True
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            modules += 1
            continue
        match = re.match(r"^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if match:
            kind, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = name.strip()
                widths[name] = (int(high), int(low)) if high is not None else None
                bits = expand(name, widths)
                if kind == "input":
                    inputs.update(bits)
                elif kind == "output":
                    outputs.update(bits)
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if match:
            master, name, body = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin] = expand(expression, widths)
            if not pins and body.strip():
                raise ParseError(f"statement {number}: no pin read in instance {name}")
            cells.append((master, name.lstrip("\\"), pins))
            continue
        raise ParseError(f"statement {number}: cannot read '{statement[:80]}'")
    if modules != 1 or not ended:
        raise ParseError(f"expected one flat module, found {modules}, endmodule {'seen' if ended else 'missing'}")
    if not cells:
        raise ParseError("no cell instance")
    return inputs, outputs, cells


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=["dbu_slice", "fakeram_256x128"])
    args = parser.parse_args()

    output_pins, areas = read_liberty(args.lib)
    try:
        inputs, outputs, cells = read_netlist(args.netlist)
    except ParseError as error:
        fail(f"{args.netlist}: {error}")

    # drivers and loads
    driver = {}
    loads = defaultdict(list)
    logic = []
    for master, name, pins in cells:
        if master in args.macro:
            for nets in pins.values():
                for net in nets:
                    loads[net].append(("macro", name))
            continue
        if master not in output_pins:
            fail(f"cell {master} of {name} is in no Liberty file")
        index = len(logic)
        logic.append((master, name))
        for pin, nets in pins.items():
            for net in nets:
                if pin in output_pins[master]:
                    driver[net] = index
                else:
                    loads[net].append(("cell", index))

    owner = [None] * len(logic)
    for index, (master, name) in enumerate(logic):
        if UNNAMED.match(name):
            continue
        owner[index] = unit_of(name)
        if owner[index] is None:
            fail(f"instance {name} belongs to no unit")

    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net, sinks in loads.items():
        source = driver.get(net)
        for kind, sink in sinks:
            if kind == "cell" and source is not None:
                fanout[source].add(sink)
                fanin[sink].add(source)
    for net in outputs:
        if net in driver:
            fanout[driver[net]].add("port")

    # units of the named cells that each unnamed cell feeds
    def closure(start, edges):
        reached, stack, seen = set(), [start], {start}
        while stack:
            for item in edges[stack.pop()]:
                if item == "port":
                    reached.add("port")
                elif owner[item] is not None:
                    reached.add(owner[item])
                elif item not in seen:
                    seen.add(item)
                    stack.append(item)
        return reached

    counts = defaultdict(lambda: defaultdict(int))
    area = defaultdict(float)
    for index, (master, name) in enumerate(logic):
        if owner[index] is not None:
            unit = owner[index]
            column = "flops" if re.match(r"(DFF|SDF)", master) else "named"
        else:
            column = "logic"
            units = closure(index, fanout) - {"port"}
            if len(units) != 1:
                units = closure(index, fanin) - {"port"}
            unit = next(iter(units)) if len(units) == 1 else "dbu_top"
        counts[unit][column] += 1
        area[unit] += areas.get(master, 0.0)

    total = sum(sum(row.values()) for row in counts.values())
    print(f"spine_cells: {args.netlist}: {total} cells")
    rule = "=============== ======= ======= ======= ======= ========="
    print(rule)
    print(f"{'Unit':<15} {'Flops':>7} {'Gates':>7} {'Logic':>7} {'Total':>7} {'Area um2':>9}")
    print(rule)
    for unit in ORDER:
        row = counts.get(unit, {})
        print(f"{unit:<15} {row.get('flops', 0):>7,} {row.get('named', 0):>7,} "
              f"{row.get('logic', 0):>7,} {sum(row.values()):>7,} {area[unit]:>9,.1f}")
    print(f"{'Total':<15} {sum(r.get('flops', 0) for r in counts.values()):>7,} "
          f"{sum(r.get('named', 0) for r in counts.values()):>7,} "
          f"{sum(r.get('logic', 0) for r in counts.values()):>7,} {total:>7,} {sum(area.values()):>9,.1f}")
    print(rule)
    extra = set(counts) - set(ORDER)
    if extra:
        fail(f"units outside the table: {sorted(extra)}")


if __name__ == "__main__":
    main()
