#!/usr/bin/env python3
# ==============================================================================
# swap_gate.py : copy a netlist with one NAND2 made an AND2
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
NAND = re.compile(r"^NAND2x\w+_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^S?DFF?H\w*_ASAP7_75t_\w+$|^DFF\w*_ASAP7_75t_\w+$")


def main():
    parser = argparse.ArgumentParser(description="Swap the first NAND2 that drives a register's D pin for an AND2.")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    instances = list(INSTANCE.finditer(text))

    # nets read by a register's D pin
    data_nets = {}
    for found in instances:
        if REGISTER.match(found.group(1)):
            pins = dict(PIN.findall(found.group(3)))
            if "D" in pins:
                data_nets.setdefault(pins["D"].strip(), found.group(2))

    for found in instances:
        cell = NAND.match(found.group(1))
        if not cell:
            continue
        output = dict(PIN.findall(found.group(3))).get("Y", "").strip()
        if output in data_nets:
            swapped = f"AND2x2_ASAP7_75t_{cell.group(1)}"
            start = found.start(1)
            edited = text[:start] + swapped + text[start + len(found.group(1)):]
            open(arguments.target, "w").write(edited)
            print(f"swap_gate: {found.group(2)} {found.group(1)} -> {swapped}, "
                  f"driving {output} into the D pin of {data_nets[output]}")
            return
    sys.exit(f"swap_gate: no NAND2 drives a register's D pin in {arguments.source}")


if __name__ == "__main__":
    main()
