#!/usr/bin/env python3
# ==============================================================================
# register_activity.py : flip-flops and load share of each register group
# ==============================================================================

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

import pywellen

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s+\((.*?)\);", re.M | re.S)
FLOP_LINE = re.compile(r"^\s*(DFF|SDF)\w*\s", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP_CELL = re.compile(r"^(DFF|SDF)")
GATE_CELL = re.compile(r"^ICG")
SYNTH_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error.strerror}")
    cells = []
    for match in CELL.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        cells.append((kind, name.lstrip("\\"), pins))
    flops = sum(1 for kind, name, pins in cells if FLOP_CELL.match(kind))
    lines = len(FLOP_LINE.findall(text))
    if flops != lines:
        raise InputError(f"{path}: {lines} flip-flop lines, of which {flops} were read")
    return cells


def register_groups(path, clocks, prefix=""):
    """Flip-flops of a netlist by group (instance path and register name),
    each with the clock port that drives it through any clock gates."""
    cells = read_cells(path)
    gate_source = {pins["GCLK"]: pins["CLK"] for kind, name, pins in cells
                   if GATE_CELL.match(kind) and "GCLK" in pins and "CLK" in pins}
    groups = defaultdict(lambda: {"flops": 0, "clocks": set()})
    for kind, name, pins in cells:
        if not FLOP_CELL.match(kind):
            continue
        net = pins.get("CLK")
        seen = set()
        while net in gate_source and net not in seen:
            seen.add(net)
            net = gate_source[net]
        if net not in clocks:
            raise InputError(f"{path}: flip-flop {name} is clocked by {net}, not by {' or '.join(clocks)}")
        group = prefix + BIT_INDEX.sub("", SYNTH_SUFFIX.sub("", name))
        groups[group]["flops"] += 1
        groups[group]["clocks"].add(net)
    if not groups:
        raise InputError(f"{path} holds no flip-flop")
    for group, entry in groups.items():
        if len(entry["clocks"]) != 1:
            raise InputError(f"{path}: group {group} has flip-flops on {' and '.join(sorted(entry['clocks']))}")
        entry["clock"] = entry["clocks"].pop()
    return groups


def flop_power(path):
    """Power of the flip-flops of one level's instance table by group, in mW."""
    power = defaultdict(float)
    try:
        table = open(path)
    except OSError as error:
        raise InputError(f"cannot read instance table {path}: {error.strerror}")
    with table:
        for number, line in enumerate(table, start=1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                continue
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
            if not FLOP_CELL.match(fields[1]):
                continue
            try:
                power[BIT_INDEX.sub("", SYNTH_SUFFIX.sub("", fields[0]))] += float(fields[5]) * 1000.0
            except ValueError:
                raise InputError(f"{path}:{number}: total '{fields[5]}' is not a number")
    if not power:
        raise InputError(f"{path} holds no flip-flop")
    return power


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def rising_edges(changes):
    edges = []
    previous = None
    for time, value in changes:
        if previous == 0 and value == 1:
            edges.append(time)
        previous = value
    return edges


def read_changes(trace, variables):
    """Value changes of the given variables, in time order, by signal."""
    index = {}
    for variable in variables:
        index.setdefault(str(variable.signal_id), []).append(variable)
    changes = defaultdict(list)

    def collect(time, signal, value):
        changes[str(signal)].append((time, value))

    trace.stream_changes(collect, variables)
    return {id(variable): changes[key] for key, group in index.items() for variable in group}


def group_variables(names, scope, group):
    """Trace variables of one group: the register itself or its unpacked
    elements, which the simulator writes as name.[index]."""
    whole = f"{scope}.{group}"
    found = [variable for name, variable in names.items()
             if name == whole or name.startswith(whole + ".[")]
    return found


def measure(arguments):
    clocks = [arguments.clock] + arguments.other_clock
    groups = register_groups(arguments.netlist, clocks)
    for instance in arguments.slice_instance:
        for group, entry in register_groups(arguments.slice_netlist, clocks, instance + ".").items():
            entry["slice"] = instance
            groups[group] = entry

    # The reader panics on a missing file rather than raising.
    if not os.path.isfile(arguments.trace) or os.path.getsize(arguments.trace) == 0:
        raise InputError(f"missing or empty trace {arguments.trace}")
    try:
        trace = pywellen.Waveform(arguments.trace)
    except Exception as error:
        raise InputError(f"cannot read trace {arguments.trace}: {error}")
    names = {variable.full_name: variable for variable in trace.all_vars()}

    def variable(name):
        if name not in names:
            raise InputError(f"trace {arguments.trace} has no signal {name}")
        return names[name]

    # clock edges and the first cycle with every port ready
    clock_variables = {clock: variable(f"{arguments.scope}.{clock}") for clock in clocks}
    ready_variables = [variable(f"{arguments.scope}.{port}") for port in arguments.ready]
    fixed = read_changes(trace, list(clock_variables.values()) + ready_variables)
    edges = {clock: rising_edges(fixed[id(clock_variables[clock])]) for clock in clocks}

    ready_times = []
    state = {id(ready): 0 for ready in ready_variables}
    events = sorted((time, id(ready), value) for ready in ready_variables for time, value in fixed[id(ready)])
    for time, key, value in events:
        state[key] = value
        if all(level == 1 for level in state.values()):
            ready_times.append(time)
            break
    if not ready_times:
        raise InputError(f"the ports {' '.join(arguments.ready)} are never all ready in {arguments.trace}")
    ready_time = ready_times[0]

    window = {clock: [time for time in edges[clock] if time > ready_time] for clock in clocks}
    for clock in clocks:
        if not window[clock]:
            raise InputError(f"no edge of {clock} after the ports are ready at {ready_time}")

    # loads: window cycles in which any bit of the group changes
    targets = {}
    for group, entry in groups.items():
        found = group_variables(names, arguments.scope, group)
        if not found:
            raise InputError(f"trace {arguments.trace} has no register {arguments.scope}.{group}")
        entry["bits"] = sum(found_variable.bitwidth for found_variable in found)
        targets[group] = found
    changes = read_changes(trace, [item for found in targets.values() for item in found])

    for group, entry in groups.items():
        clock_edges = window[entry["clock"]]
        loaded = set()
        for found in targets[group]:
            previous = None
            for time, value in changes[id(found)]:
                if previous is not None and value != previous and time >= clock_edges[0]:
                    cycle = bisect.bisect_right(clock_edges, time) - 1
                    if cycle >= 0:
                        loaded.add(cycle)
                previous = value
        entry["loads"] = len(loaded)
        entry["cycles"] = len(clock_edges)

    if arguments.power:
        spine_power = flop_power(arguments.power)
        slice_power = flop_power(arguments.slice_power) if arguments.slice_power else {}
        for group, entry in groups.items():
            if "slice" in entry:
                key, table = group[len(entry["slice"]) + 1:], slice_power
            else:
                key, table = group, spine_power
            if key not in table:
                raise InputError(f"no flip-flop power for group {group}")
            entry["power"] = table[key]

    return groups, window, ready_time


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(arguments, groups, window, ready_time):
    clock = arguments.clock
    print(f"trace    {arguments.trace}")
    print(f"ready    ports {' '.join(arguments.ready)} all high at {ready_time}")
    for name, edges in window.items():
        print(f"window   {name}: {len(edges)} cycles, edges {edges[0]} to {edges[-1]}")

    # slice groups merged over the slices
    rows = {}
    for group, entry in groups.items():
        if "slice" in entry:
            key = group[len(entry["slice"]) + 1:]
            row = rows.setdefault(("slice", key), {"flops": 0, "shares": [], "clock": entry["clock"],
                                                   "bits": entry["bits"], "count": 0})
            row["count"] += 1
        else:
            key = group
            row = rows.setdefault(("spine", key), {"flops": 0, "shares": [], "clock": entry["clock"],
                                                   "bits": entry["bits"], "count": 1})
        row["flops"] += entry["flops"]
        row["power"] = row.get("power", 0.0) + entry.get("power", 0.0)
        row["shares"].append(entry["loads"] / entry["cycles"])
        row.setdefault("mismatch", entry["bits"] != entry["flops"])

    print()
    print(f"{'level':<6} {'group':<52} {'clock':<6} {'flops':>6} {'per':>5} {'share%':>7} {'min%':>6} {'max%':>6} {'mW':>7}")
    ordered = sorted(rows.items(), key=lambda item: (-item[1]["flops"] // item[1]["count"], item[0][0], item[0][1]))
    for (level, key), row in ordered:
        per = row["flops"] // row["count"]
        mean = 100.0 * sum(row["shares"]) / len(row["shares"])
        flag = " width" if row["mismatch"] else ""
        print(f"{level:<6} {key:<52} {row['clock']:<6} {row['flops']:>6} {per:>5} {mean:>7.2f} "
              f"{100.0 * min(row['shares']):>6.2f} {100.0 * max(row['shares']):>6.2f} {row['power']:>7.3f}{flag}")

    for level in ("spine", "slice"):
        level_rows = [row for (name, key), row in rows.items() if name == level]
        flops = sum(row["flops"] for row in level_rows)
        weighted = sum(row["flops"] * sum(row["shares"]) / len(row["shares"]) for row in level_rows)
        power = sum(row["power"] for row in level_rows)
        print(f"total  {level:<52} {'':<6} {flops:>6} {'':>5} {100.0 * weighted / flops:>7.2f} "
              f"{'':>6} {'':>6} {power:>7.3f}  share flop-weighted")
        for bound in (1.0, 10.0):
            quiet = [row for row in level_rows if 100.0 * sum(row["shares"]) / len(row["shares"]) < bound]
            print(f"below  {level + ' groups loading in under ' + str(bound) + '%':<52} {'':<6} "
                  f"{sum(row['flops'] for row in quiet):>6} {'':>5} {'':>7} {'':>6} {'':>6} "
                  f"{sum(row['power'] for row in quiet):>7.3f}")
    mismatched = [key for (level, key), row in rows.items() if row["mismatch"]]
    if mismatched:
        print(f"note   {len(mismatched)} groups whose traced bits differ from their flip-flops: {' '.join(sorted(mismatched))}")


def main():
    parser = argparse.ArgumentParser(description="Flip-flops and load share of each register group")
    parser.add_argument("trace", help="waveform trace (FST or VCD)")
    parser.add_argument("netlist", help="synthesized top netlist")
    parser.add_argument("slice_netlist", help="synthesized slice netlist")
    parser.add_argument("--scope", default="dbu_trace_tb.bench.dut", help="the top's instance in the trace")
    parser.add_argument("--slice-instance", action="append", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--other-clock", action="append", default=[])
    parser.add_argument("--ready", nargs="+", required=True, help="ports whose first common high starts the window")
    parser.add_argument("--power", help="the top's instance power table, for the flip-flops' power")
    parser.add_argument("--slice-power", help="the slice's instance power table")
    arguments = parser.parse_args()
    try:
        groups, window, ready_time = measure(arguments)
    except InputError as error:
        print(f"register_activity: FAIL {error}", file=sys.stderr)
        return 2
    report(arguments, groups, window, ready_time)
    return 0


if __name__ == "__main__":
    sys.exit(main())
