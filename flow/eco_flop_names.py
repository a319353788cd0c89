#!/usr/bin/env python3
"""Names each spare flop of the metal-only edit after the register of the patched RTL that it stands
for, in a copy of the ECO's netlist that only the equivalence proof reads. The proof pairs registers
by name and finds no partner for a register that names do not give; a flop's name carries no
function, so the copy is the ECO's netlist in every other respect.

With --tie the flops are taken out instead and their outputs tied to a value, for the proof against
release 1.5's synthesis, which has no register to pair them with."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True, help="lines of spare flop and register name")
    parser.add_argument("--golden", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--netlist", required=True, help="the copy of the ECO's netlist, rewritten")
    parser.add_argument("--tie", choices=["0", "1"], help="take each flop out and tie its QN to this value")
    options = parser.parse_args()

    golden = open(options.golden).read()
    text = open(options.netlist).read()
    pairs = [line.split() for line in open(options.flops) if line.strip()]
    if not pairs:
        sys.exit("eco_flop_names: no spare flop is listed")
    if options.tie:
        for spare, register in pairs:
            pattern = re.compile(r"\n\s*\w+\s+" + re.escape(spare) + r"\s*\((.*?)\);", re.S)
            found = pattern.findall(text)
            if len(found) != 1:
                sys.exit(f"eco_flop_names: {spare} is instantiated {len(found)} times in {options.netlist}")
            output = re.search(r"\.QN\(([^()]*)\)", found[0])
            if not output:
                sys.exit(f"eco_flop_names: {spare} has no QN connection")
            text = pattern.sub("", text)
            text = text.replace("endmodule", f"  assign {output.group(1).strip()} = 1'b{options.tie};\nendmodule", 1)
            print(f"{spare} ({register}) taken out, QN {output.group(1).strip()} tied to {options.tie}")
        open(options.netlist, "w").write(text)
        return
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
