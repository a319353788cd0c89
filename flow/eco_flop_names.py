#!/usr/bin/env python3
"""Names each spare flop of the metal-only edit after the register of the patched RTL that it stands
for, in a copy of the ECO's netlist that only the equivalence proof reads. The proof pairs registers
by name and finds no partner for a register that names do not give; a flop's name carries no
function, so the copy is the ECO's netlist in every other respect."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True, help="lines of spare flop and register name")
    parser.add_argument("--golden", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--netlist", required=True, help="the copy of the ECO's netlist, rewritten")
    options = parser.parse_args()

    golden = open(options.golden).read()
    text = open(options.netlist).read()
    pairs = [line.split() for line in open(options.flops) if line.strip()]
    if not pairs:
        sys.exit("eco_flop_names: no spare flop is listed")
    for spare, register in pairs:
        names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s", golden)))
        if len(names) != 1:
            sys.exit(f"eco_flop_names: {len(names)} registers of the golden are named {register}")
        text, count = re.subn(r"(\s)" + re.escape(spare) + r"(\s)", r"\1\\" + names[0].replace("\\", "\\\\") + r" \2", text)
        if count != 1:
            sys.exit(f"eco_flop_names: {spare} is named {count} times in {options.netlist}")
        print(f"{spare} -> {names[0]}")
    open(options.netlist, "w").write(text)


if __name__ == "__main__":
    main()
