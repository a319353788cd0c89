#!/usr/bin/env python3
"""Values in core reset of the data inputs of the registers that the metal-only edit reads.

The edit takes each register's QN as the inverse of its state. That holds when synthesis stored the
state itself, so a register that clears on a core reset must see a low data input while the reset
is asserted. The script propagates constants from the reset synchronizer's last flop, the test-mode
and scan-enable ports at 0 and the tie cells through the netlist's gates, with each cell's function
taken from the Liberty files, and fails on any listed register whose data input is not low."""
import argparse
import glob
import gzip
import itertools
import re
import sys


def read_functions(folder):
    functions = {}
    for path in sorted(glob.glob(f"{folder}/asap7sc7p5t_*_SS_nldm_2*.lib*")):
        if "SRAM" in path:
            continue
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth = 1
            end = match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            body = text[match.end():end]
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)', body):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    expression = function.group(1).replace("!", " not ").replace("*", " and ")
                    expression = expression.replace("+", " or ").replace("^", " != ")
                    functions.setdefault(match.group(1), {})[pin.group(1)] = compile(expression.strip(), "lib", "eval")
    return functions


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--reset-register", required=True, help="the reset synchronizer's last flop")
    parser.add_argument("--registers", required=True, help="file with one register name a line")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    functions = read_functions(options.liberty)
    cells = read_netlist(options.netlist)
    if not functions or not cells:
        sys.exit("eco_reset_values: no Liberty function or no cell read")
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in functions.get(master, {}):
                loads.setdefault(net, []).append(name)

    # constants: ties, the test ports, and the synchronizer's QN, high while its flop is cleared
    values = {}
    work = []

    def settle(net, value):
        if net not in values:
            values[net] = value
            work.append(net)

    for master, pins in cells.values():
        if master.startswith("TIEHI"):
            settle(pins["H"], True)
        elif master.startswith("TIELO"):
            settle(pins["L"], False)
    settle("scan_mode", False)
    settle("scan_en", False)
    if options.reset_register not in cells:
        sys.exit(f"eco_reset_values: {options.reset_register} is not in the netlist")
    settle(cells[options.reset_register][1]["QN"], True)

    # a gate's output is known when every value of its unknown inputs gives the same one
    while work:
        net = work.pop()
        for name in loads.get(net, []):
            master, pins = cells[name]
            outputs = functions.get(master)
            if not outputs or master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
                continue
            inputs = [pin for pin in pins if pin not in outputs]
            unknown = [pin for pin in inputs if pins[pin] not in values]
            if len(unknown) > 6:
                continue
            for pin, expression in outputs.items():
                if pin not in pins or pins[pin] in values:
                    continue
                results = set()
                for combination in itertools.product((False, True), repeat=len(unknown)):
                    env = {other: values[pins[other]] for other in inputs if pins[other] in values}
                    env.update(zip(unknown, combination))
                    results.add(bool(eval(expression, {}, env)))
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    settle(pins[pin], results.pop())

    failures = 0
    with open(options.report, "w") as report:
        for name in open(options.registers).read().split():
            if name not in cells:
                report.write(f"{name}: not in the netlist\n")
                failures += 1
                continue
            net = cells[name][1].get("D")
            value = values.get(net)
            state = "unknown" if value is None else ("high" if value else "low")
            report.write(f"{name}: data input {net} {state} in reset\n")
            failures += value is not False
        report.write(f"registers {len(open(options.registers).read().split())}, failures {failures}\n")
    if failures:
        sys.exit(f"eco_reset_values: {failures} registers without a low data input in reset, see {options.report}")


if __name__ == "__main__":
    main()
