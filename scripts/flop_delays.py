#!/usr/bin/env python3
# ==============================================================================
# flop_delays.py : per-flip-flop D delays for a generic netlist
# ==============================================================================

import argparse
import random
import re
import sys

DELAYED = "dbu_fabric_flop"
CLEARED = "dbu_fabric_clear_flop"
INSTANCE = re.compile(r"^(\s*)(" + DELAYED + r"|" + CLEARED + r")\s+(\S+)\s*\(\s*$")
OUTPUT = re.compile(r"^\s*\.Q\((.*)\)\s*,?\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--seeds", type=int, required=True, help="seeds 1 to N, one delay column each")
    parser.add_argument("--max-ps", type=int, default=40)
    parser.add_argument("--table", help="delays of every flip-flop, one line each")
    args = parser.parse_args()

    if args.seeds < 1:
        sys.exit("flop_delays: --seeds must be 1 or more")
    if not 0 < args.max_ps < 256:
        sys.exit("flop_delays: --max-ps must lie between 1 and 255")
    try:
        lines = open(args.netlist).read().splitlines()
    except OSError as error:
        sys.exit(f"flop_delays: {error}")

    # Anything but the two flip-flop models and plain expressions means that
    # synthesis left a cell that the bench cannot time.
    for number, line in enumerate(lines, 1):
        if re.search(r"\balways\b|\\\$_|\$_", line):
            sys.exit(f"flop_delays: {args.netlist}:{number}: unmapped cell: {line.strip()}")
        if (DELAYED in line or CLEARED in line) and not INSTANCE.match(line):
            sys.exit(f"flop_delays: {args.netlist}:{number}: unparsed line: {line.strip()}")

    # One byte of delay in ps for each seed, seed 0 in the low byte
    seeds = range(1, args.seeds + 1)
    draws = [random.Random(seed) for seed in seeds]
    width = 8 * args.seeds
    out = []
    table = []
    delayed = cleared = 0
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match:
            out.append(line)
            continue
        indent, kind, name = match.groups()
        output = next((OUTPUT.match(later) for later in lines[index + 1:index + 6]
                       if OUTPUT.match(later)), None)
        if output is None:
            sys.exit(f"flop_delays: {args.netlist}:{index + 1}: no Q pin near {name}")
        if kind == CLEARED:
            cleared += 1
            out.append(line)
            table.append(f"{output.group(1).strip():40s} clear, no delay")
            continue
        delays = [draw.randint(0, args.max_ps) for draw in draws]
        packed = sum(delay << (8 * slot) for slot, delay in enumerate(delays))
        out.append(f"{indent}{kind} #(.SEEDS({len(delays)}), .DELAYS({width}'h{packed:0{width // 4}x})) {name} (")
        table.append(f"{output.group(1).strip():40s} " + " ".join(f"{delay:3d}" for delay in delays))
        delayed += 1

    if delayed == 0 or cleared == 0:
        sys.exit(f"flop_delays: {args.netlist}: {delayed} delayed and {cleared} cleared flip-flops, "
                 "expected some of each")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"{'flip-flop':40s} D delay in ps for seeds {' '.join(map(str, seeds))}\n")
            handle.write("\n".join(table) + "\n")
    print(f"flop_delays: {delayed} flip-flops delayed by 0 to {args.max_ps} ps for "
          f"{args.seeds} seeds, {cleared} synchronizer flip-flops cleared at once")


if __name__ == "__main__":
    main()
