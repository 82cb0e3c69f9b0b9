#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : power by group and logic power from sign-off
# ==============================================================================

import argparse
import json
import math
import sys
from pathlib import Path

FIGURES = [
    "power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "leakage_power_mw",
]

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def read_figures(report_path):
    if not report_path.is_file():
        raise InputError(f"missing report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{report_path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{report_path} has no figures")
    values = {}
    for key in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise InputError(f"{report_path} has no figure {key}")
        values[key] = float(value)
    return values


def read_instances(table_path):
    if not table_path.is_file():
        raise InputError(f"missing instance table {table_path}")
    rows = []
    with table_path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise InputError(f"{table_path}:1: unexpected header {' '.join(header)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise InputError(f"{table_path}:{number}: {len(fields)} fields, expected {len(INSTANCE_COLUMNS)}")
            try:
                total = float(fields[5])
            except ValueError:
                raise InputError(f"{table_path}:{number}: total '{fields[5]}' is not a number")
            if not math.isfinite(total):
                raise InputError(f"{table_path}:{number}: total '{fields[5]}' is not finite")
            rows.append((fields[0], fields[1], total * 1000.0))
    if not rows:
        raise InputError(f"{table_path} holds no instance")
    return rows


def logic_power(top_dir, slice_dir, slices):
    top = read_figures(top_dir / "report.json")
    slice_figures = read_figures(slice_dir / "report.json")
    return top["power_mw"] - slices * slice_figures["macro_power_mw"], top, slice_figures


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def command_level(arguments):
    level = Path(arguments.level)
    figures = read_figures(level / "report.json")
    rows = read_instances(level / "power" / "instances.tsv")
    print(f"level {level}")
    for key in FIGURES:
        print(f"{key:<24} {figures[key]:10.3f}")
    print()
    print(f"largest {arguments.count} of {len(rows)} instances, mW")
    rows.sort(key=lambda row: row[2], reverse=True)
    for instance, cell, total in rows[: arguments.count]:
        print(f"{instance:<40} {cell:<26} {total:8.4f}")


def command_logic(arguments):
    logic, top, slice_figures = logic_power(Path(arguments.top), Path(arguments.slice), arguments.slices)
    print(f"top power_mw             {top['power_mw']:10.3f}")
    print(f"slice macro_power_mw     {slice_figures['macro_power_mw']:10.3f} x {arguments.slices}")
    print(f"logic_power_mw           {logic:10.3f}")
    if arguments.limit is None:
        return 0
    if logic > arguments.limit:
        print(f"logic-power: FAIL {logic:.3f} mW over the limit of {arguments.limit:.3f} mW")
        return 1
    print(f"logic-power: PASS {logic:.3f} mW within the limit of {arguments.limit:.3f} mW")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power by group and logic power from sign-off reports")
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("level", help="figures and largest instances of one level")
    level.add_argument("level", help="sign-off folder of the level (report.json, power/instances.tsv)")
    level.add_argument("--count", type=int, default=10)
    level.set_defaults(run=command_level)

    logic = commands.add_parser("logic", help="top power less the slices' macro power")
    logic.add_argument("top", help="sign-off folder of the top")
    logic.add_argument("slice", help="sign-off folder of the slice")
    logic.add_argument("--slices", type=int, default=4)
    logic.add_argument("--limit", type=float, help="limit in mW")
    logic.set_defaults(run=command_logic)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments) or 0
    except InputError as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
