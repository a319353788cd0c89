#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from types import SimpleNamespace

HOLD_NAME = re.compile(r"^(?:\w+_)?hold\d+$")
ENABLE_NAME = re.compile(r"^(ce|cs|me|cen|csn|ceb|csb|ce_n|cs_n|ce_b|cs_b|me_n)(_in|_i)?$", re.I)
CLOCK_NAME = re.compile(r"^(clk|clock|ck)$", re.I)
ACTIVE_LOW = {"cen", "csn", "ceb", "csb", "ce_n", "cs_n", "ce_b", "cs_b", "me_n"}
SRAM_ROLE = {
    "fakeram7_64x256": "open task",
    "fakeram7_256x32": "LUN queue",
    "fakeram_256x64": "RTT history",
    "fakeram_256x128": "trace buffer",
}
DOMAIN_ORDER = ["clk_core", "rxclk_h0", "rxclk_h1", "rxclk_d0", "rxclk_d1", "clk_reg"]
CLASS_ORDER = ["clock buffers and inverters", "clock gates", "registers", "hold buffers", "combinational logic",
               "spare cells", "SRAM macros", "taps and fillers"]
SPARE_NAME = re.compile(r"^spare_(\d+)_(flop|flop_set_clear|tie_low|tie_high|g\d+)$")
SPARE_GROUPS = {"flop": "flops", "flop_set_clear": "flops", "tie_low": "ties", "tie_high": "ties"}
FLAVOURS = [("LVT", "_L"), ("RVT", "_R"), ("SLVT", "_SL")]
IR_FIELDS = {
    "net": r"^Net\s*:\s*(\S+)$",
    "supply": r"^Supply voltage\s*:\s*(\S+) V$",
    "worst voltage": r"^Worstcase voltage\s*:\s*(\S+) V$",
    "drop": r"^Worstcase IR drop\s*:\s*(\S+) V$",
    "percent": r"^Percentage drop\s*:\s*(\S+) %$",
}
DROP_TEXT = re.compile(r"^([-+0-9.eE]+) % \(at most ([0-9.]+)\), ([-+0-9.eE]+) mV at (.+)$")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CELL_START = re.compile(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN_START = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def unit_of(name):
    if name.startswith("spare_"):
        return "(spare cells)"
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


# run settings
def read_run(run):
    power_tcl = read_text(os.path.join(run, "power", "power.tcl"))
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", power_tcl)
    if not match:
        raise InputError("power/power.tcl: no library list (set ::so::libs)")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    spef = re.search(r'set ::so::spef "([^"]*)"', power_tcl)
    annotate = re.search(r'set ::so::annotate "([^"]*)"', power_tcl)
    if not libraries or not spef or not annotate:
        raise InputError("power/power.tcl: library list, parasitics or activity file not found")
    activity = os.path.join(run, "activity", "activity.tcl")
    if os.path.realpath(annotate.group(1)) != os.path.realpath(activity):
        raise InputError(f"power/power.tcl annotates {annotate.group(1)}, not {activity}")

    log = read_text(os.path.join(run, "power", "power.log"))
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    if errors or "SCRIPT FINISHED" not in log:
        raise InputError(f"power/power.log: the power run did not finish ({errors[0] if errors else 'no end line'})")
    pins = re.search(r"^PINS (\d+)$", log, re.M)
    if not pins:
        raise InputError("power/power.log: no PINS line")
    unannotated = read_text(os.path.join(run, "power", "unannotated.txt")).split()

    settings = {"corner": "?", "mode": "?"}
    clocks_tcl = os.path.join(run, "power", "clocks.tcl")
    if os.path.isfile(clocks_tcl):
        values = re.search(r"set ::so::vars \[list (.*?)\]\n", read_text(clocks_tcl))
        if values:
            words = re.findall(r'"([^"]*)"', values.group(1))
            pairs = dict(zip(words[0::2], words[1::2]))
            settings["corner"] = pairs.get("SIGNOFF_CORNER", "?")
            settings["mode"] = pairs.get("SIGNOFF_MODE", "?")
    corners = sorted({found for path in libraries for found in re.findall(r"_(TT|SS|FF)_", os.path.basename(path))})
    settings["library corners"] = ", ".join(corners) or "not named"
    settings["parasitics"] = os.path.basename(spef.group(1)) or "none"
    settings["annotated pins"] = f"{int(pins.group(1)) - len(unannotated)} of {pins.group(1)}"
    settings["unannotated"] = unannotated

    workload = os.path.join(run, "activity", "run.log")
    run_log = read_text(workload)
    run_command = read_text(os.path.join(run, "activity", "run.log.cmd"))
    test = re.search(r"\+test=(\S+)", run_command)
    if not test or "BENCH PASS" not in run_log:
        raise InputError(f"{workload}: no passing workload run")
    settings["workload"] = test.group(1)
    window = [re.search(rf"\+so_{edge}_ns=(\S+)", run_command) for edge in ("from", "to")]
    cycles = {name: (float(period), int(count))
              for name, period, count in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", run_log, re.M)}
    if "clk_core" not in cycles:
        raise InputError(f"{workload}: no count of clk_core cycles")
    period, count = cycles["clk_core"]
    settings["core period"] = period
    settings["core cycles"] = count
    settings["window"] = (f"{window[0].group(1) if window[0] else 'start'} to {window[1].group(1) if window[1] else 'end'}"
                          f" of the run, {count} cycles of clk_core at {period:.3f} ns ({count * period / 1e3:.2f} us)")
    for line in run_log.splitlines():
        if line.startswith("workload:") and "pairs" in line:
            settings.setdefault("traffic", []).append(line.split(":", 1)[1].strip())
    return libraries, activity, settings


# cell kinds
def read_libraries(libraries, used, power, instances):
    cells = {}
    for path in libraries:
        text = read_text(path)
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in used or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(text[start.end():end])
    # taps and fill have no timing view, so each must be unconnected and draw nothing
    missing = used - set(cells)
    for name, (cell, connections) in instances.items():
        if cell in missing and (connections or any(power[name][1])):
            raise InputError(f"no library view for {cell} of {name}")
    for cell in missing:
        cells[cell] = {"kind": "physical", "pins": {}, "inputs": [], "outputs": []}
    return cells


def read_cell(block):
    pins = {}
    headers = list(PIN_START.finditer(block))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(block)
        body = block[header.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
        pins[header.group(2)] = {
            "direction": direction.group(1) if direction else None,
            "function": function.group(1).replace(" ", "") if function else None,
            "clock": bool(re.search(r"\bclock\s*:\s*true", body)),
            "gate clock": bool(re.search(r"\bclock_gate_clock_pin\s*:\s*true", body)),
        }
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    kind = "logic"
    if re.search(r"\bmemory\s*\(", block):
        kind = "macro"
    elif re.search(r"\bclock_gating_integrated_cell\b", block):
        kind = "gate"
    elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", block):
        kind = "register"
    elif len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]]["function"]
        if function in (inputs[0], f"({inputs[0]})"):
            kind = "buffer"
        elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
            kind = "inverter"
    elif not pins:
        kind = "physical"
    return {"kind": kind, "pins": pins, "inputs": inputs, "outputs": outputs}


# netlist
def read_netlist(path):
    text = read_text(path)
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule\b", text, re.S)
    if not body:
        raise InputError(f"{path}: no module")
    ports = {}
    instances = {}
    for statement in body.group(3).split(";"):
        if not statement.strip():
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "wire":
            continue
        if keyword in ("input", "output", "inout"):
            match = DECLARATION.match(statement)
            for name in match.group(5).split(","):
                name = net_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if keyword == "assign":
            raise InputError(f"{path}: assign statements are not read ({statement.strip()[:60]})")
        match = STATEMENT.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement.strip()[:80]}")
        connections = {}
        for pin, value in CONNECTION.findall(match.group(3)):
            value = value.strip()
            if value.startswith("{"):
                connections[pin] = [net_name(part) for part in value[1:-1].split(",")]
            elif value:
                connections[pin] = net_name(value)
        instances[net_name(match.group(2))] = (match.group(1), connections)
    if not instances:
        raise InputError(f"{path}: no instances")
    return body.group(1), ports, instances


def connect(ports, instances, cells):
    drivers = {}
    sinks = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            sinks[name].append(("port", name))
    for name, (cell, connections) in instances.items():
        pins = cells[cell]["pins"]
        for pin, value in connections.items():
            if pin not in pins:
                raise InputError(f"{name}: pin {pin} is not a pin of {cell}")
            for net in value if isinstance(value, list) else [value]:
                if re.match(r"^\d*'[bhd]", net):
                    continue
                if pins[pin]["direction"] == "output":
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    return drivers, sinks


# power table
def read_power(path):
    text = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not text or text[0] != header:
        found = text[0].split("\t") if text else []
        missing = [column for column in header.split("\t") if column not in found]
        raise InputError(f"{path}: unexpected header"
                         + (f", no column {', '.join(missing)}" if missing else f" {text[0][:80] if text else ''}"))
    power = {}
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4 or not all(math.isfinite(value) for value in values):
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise InputError(f"{path}:{number}: parts do not add up to the total")
        power[fields[0]] = (fields[1], values)
    return power


def read_activity(path, wanted):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach"):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match or not all(re.fullmatch(r"[-+0-9.eE]+", value) for value in match.group(2, 3)):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in wanted:
                found[name] = (float(match.group(2)), float(match.group(3)))
    return found


def class_sums(power, classes):
    sums = {label: [0.0] * 4 for label in CLASS_ORDER}
    counts = Counter(classes.values())
    for name, (cell, values) in power.items():
        for index in range(4):
            sums[classes[name]][index] += values[index]
    return sums, counts


# spare cells by part
def spare_parts(figures):
    groups = {group: [0, [0.0] * 4] for group in ("flops", "gates", "ties")}
    for name, group in figures.spares.items():
        groups[group][0] += 1
        for index in range(4):
            groups[group][1][index] += figures.power[name][1][index]
    flops, gates, ties = groups["flops"], groups["gates"], groups["ties"]
    pins = "clock pin" if not figures.toggling else "clock and data pins"
    parts = [(f"spare flops, internal ({pins})", flops[0], flops[1][0]),
             ("spare flops, switching and leakage", flops[0], flops[1][1] + flops[1][2]),
             ("spare gates, leakage", gates[0], gates[1][2]),
             ("tie cells, leakage", ties[0], ties[1][2]),
             ("spare gates and tie cells, internal and switching", gates[0] + ties[0],
              gates[1][0] + gates[1][1] + ties[1][0] + ties[1][1])]
    whole = class_sums(figures.power, figures.classes)[0]["spare cells"][3]
    if abs(sum(watts for _, _, watts in parts) - whole) > 1e-12 + 1e-6 * whole:
        raise InputError(f"{figures.run}: spare cell parts do not add up to the class")
    return parts + [("total, class spare cells", len(figures.spares), whole)]


# leakage by threshold voltage
def leakage_by_flavour(figures):
    groups = {label: [0, 0.0] for label in [name for name, _ in FLAVOURS] + ["SRAM macros", "taps and fillers"]}
    spares = {name: [0, 0.0] for name, _ in FLAVOURS}
    for name, (cell, values) in figures.power.items():
        label = figures.classes[name]
        if label not in ("SRAM macros", "taps and fillers"):
            found = [flavour for flavour, suffix in FLAVOURS if cell.endswith(suffix)]
            if len(found) != 1:
                raise InputError(f"{name}: cell {cell} has no threshold voltage suffix (_L, _R or _SL)")
            label = found[0]
            if name in figures.spares:
                spares[label][0] += 1
                spares[label][1] += values[2]
        groups[label][0] += 1
        groups[label][1] += values[2]
    whole = sum(leakage for _, leakage in groups.values())
    if abs(whole - figures.total[2]) > 1e-12 + 1e-6 * figures.total[2]:
        raise InputError(f"{figures.run}: leakage by flavour {whole * 1e3:.6f} mW,"
                         f" power table {figures.total[2] * 1e3:.6f} mW")
    return groups, spares


# core clock of the workload
def core_clock(figures):
    run = figures.run
    command_path = os.path.join(run, "activity", "run.log.cmd")
    found = re.findall(r"\+period_ns=(\S+)", read_text(command_path))
    if len(found) != 1 or not re.fullmatch(r"[0-9.]+", found[0]):
        raise InputError(f"{command_path}: no single +period_ns plusarg")
    plusarg = float(found[0])
    log_path = os.path.join(run, "activity", "run.log")
    found = re.findall(r"^\S+: core period ([0-9.]+) ns", read_text(log_path), re.M)
    if len(found) != 1:
        raise InputError(f"{log_path}: no single line of the bench's core period")
    applied = float(found[0])
    measured, cycles = figures.settings["core period"], figures.settings["core cycles"]
    if abs(applied - plusarg) > 0.0005 or abs(measured - plusarg) > 0.0005:
        raise InputError(f"{run}: +period_ns={plusarg} ns, but the bench applied {applied} ns"
                         f" and the run measured {measured} ns")
    if abs(figures.core_hz * plusarg * 1e-9 - 1.0) > 1e-3:
        raise InputError(f"{run}: the activity gives clk_core {figures.core_hz / 1e6:.2f} MHz,"
                         f" not the {1e3 / plusarg:.2f} MHz of +period_ns={plusarg}")
    return {"plusarg": plusarg, "applied": applied, "measured": measured, "cycles": cycles,
            "window": cycles * measured, "megahertz": figures.core_hz / 1e6}


# static drop by rail
def half_digit(text):
    mantissa, _, exponent = text.lower().partition("e")
    places = len(mantissa.split(".")[1]) if "." in mantissa else 0
    return 0.5 * 10.0 ** (int(exponent or 0) - places)


def worst_voltage(path, ground):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    worst = None
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise InputError(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                voltage = float(fields[5]) if len(fields) == 6 else math.nan
            except ValueError:
                voltage = math.nan
            if not math.isfinite(voltage):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if worst is None or (voltage > worst[0] if ground else voltage < worst[0]):
                instance = re.sub(r"\\(.)", r"\1", fields[0])
                worst = (voltage, f"{instance} ({fields[3]}, {fields[4]})")
    if worst is None:
        raise InputError(f"{path}: no voltages")
    return worst


def read_drops(run, report):
    folder = os.path.join(run, "ir")
    logs = sorted(name for name in os.listdir(folder) if name.endswith(".log")) if os.path.isdir(folder) else []
    if not logs:
        raise InputError(f"{folder}: no static IR-drop results (NET.log)")
    items = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name", "").startswith("drop/"):
            items[item["name"][5:]] = item
    rails = {}
    for log_name in logs:
        net = log_name[:-4]
        log_path = os.path.join(folder, log_name)
        log = read_text(log_path)
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        if errors or "SCRIPT FINISHED" not in log:
            raise InputError(f"{log_path}: the IR-drop run did not finish ({errors[0] if errors else 'no end line'})")
        section = re.search(r"^#+ IR report #+$(.*?)^#+$", log, re.M | re.S)
        if not section:
            raise InputError(f"{log_path}: no IR report section")
        values = {}
        for key, pattern in IR_FIELDS.items():
            found = re.findall(pattern, section.group(1), re.M)
            if len(found) != 1:
                raise InputError(f"{log_path}: no single line of {key}")
            values[key] = found[0]
        if values["net"] != net:
            raise InputError(f"{log_path}: reports net {values['net']}")
        try:
            supply, worst, drop, percent = (float(values[key])
                                            for key in ("supply", "worst voltage", "drop", "percent"))
        except ValueError:
            raise InputError(f"{log_path}: unparsed figure among {', '.join(values.values())}")
        script = read_text(os.path.join(folder, f"{net}.tcl"))
        volts = re.findall(r'^set ::so::volts "([0-9.]+)"$', script, re.M)
        if len(volts) != 1 or float(volts[0]) <= 0:
            raise InputError(f"{folder}/{net}.tcl: no supply voltage (set ::so::volts)")
        volts = float(volts[0])
        ground = supply == 0.0

        voltage, instance = worst_voltage(os.path.join(folder, f"{net}.voltage.csv"), ground)
        measured = abs(voltage - supply)
        if abs(voltage - worst) > half_digit(values["worst voltage"]) * 1.001 + 1e-9 \
                or abs(measured - drop) > half_digit(values["drop"]) * 1.001 + 1e-9 \
                or abs(100.0 * measured / volts - percent) > half_digit(values["percent"]) * 1.001:
            raise InputError(f"{folder}/{net}.voltage.csv: worst {voltage} V ({100.0 * measured / volts:.4f}%)"
                             f" against {values['worst voltage']} V ({values['percent']}%) in its log")
        rail = {"percent": 100.0 * measured / volts, "millivolts": 1e3 * measured, "at": instance,
                "source": "the voltages in ir/", "limit": None, "status": None}
        if net in items:
            match = DROP_TEXT.match(items[net].get("text", ""))
            if not match:
                raise InputError(f"{run}/report.json: unparsed IR-drop item drop/{net}: {items[net].get('text')}")
            shown = float(match.group(1))
            if abs(shown - rail["percent"]) > 1e-3:
                raise InputError(f"{run}/report.json: drop/{net} gives {shown}%, its voltages {rail['percent']:.4f}%")
            rail.update(percent=shown, millivolts=float(match.group(3)), at=match.group(4),
                        source="IR-drop check in report.json", limit=float(match.group(2)),
                        status=items[net].get("status"))
        rails[net] = rail
    unlisted = sorted(set(items) - set(rails))
    if unlisted:
        raise InputError(f"{run}/report.json: drop of {', '.join(unlisted)} has no results in {folder}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is not None and abs(figure - max(rail["percent"] for rail in rails.values())) > 1e-3:
        raise InputError(f"{run}/report.json: ir_drop_pct {figure} is not the worst rail's drop")
    return rails


def compare(before, after):
    def difference(old, new, places=3):
        return f"{new - old:+.{places}f}"

    print("comparison with the run before")
    print(f"before: run {os.path.abspath(before.run)}")
    print(f"before: netlist {os.path.abspath(before.netlist)}")
    print(f"before: verdict {before.report.get('verdict', 'no report')}"
          f"{', release' if before.report.get('release') else ''}; layout: {before.layout}")
    for key in ("corner", "mode", "library corners", "parasitics", "annotated pins", "workload", "window"):
        values = [figures.settings[key] for figures in (before, after)]
        print(f"{key}: {values[0]}" + ("" if values[0] == values[1] else f" (before), {values[1]} (after)"))
    print()

    # power by class
    sums = [class_sums(figures.power, figures.classes) for figures in (before, after)]
    rows = []
    for label in CLASS_ORDER:
        counts = [found[1][label] for found in sums]
        watts = [found[0][label][3] for found in sums]
        rows.append([label + (" (estimate)" if label == "SRAM macros" else ""), counts[0], counts[1],
                     mw(watts[0]), mw(watts[1]), difference(watts[0] * 1e3, watts[1] * 1e3)])
    watts = [figures.total[3] for figures in (before, after)]
    rows.append(["total", len(before.power), len(after.power), mw(watts[0]), mw(watts[1]),
                 difference(watts[0] * 1e3, watts[1] * 1e3)])
    own = [figures.report.get("figures", {}).get("power_mw") for figures in (before, after)]
    if None not in own:
        rows.append(["the run's own total, with 2 mW for each SRAM", "", "", f"{own[0]:.3f}", f"{own[1]:.3f}",
                     difference(own[0], own[1])])
    table("power by class, mW, before and after", ["class", "before cells", "after cells", "before", "after",
                                                   "difference"], rows)
    if None in own:
        print("the run's own total: not in the report of the "
              + " and ".join(name for name, value in zip(("before", "after"), own) if value is None) + " run")
        print()

    # spare cells
    parts = [spare_parts(figures) for figures in (before, after)]
    rows = []
    for old, new in zip(*parts):
        label = new[0] if old[0] == new[0] else f"{new[0]} (before: {old[0]})"
        rows.append([label, old[1], new[1], mw(old[2]), mw(new[2]), difference(old[2] * 1e3, new[2] * 1e3),
                     uw(old[2]), uw(new[2])])
    table("spare cells by part, before and after", ["part", "before cells", "after cells", "before mW", "after mW",
                                                     "difference", "before uW", "after uW"], rows)

    # leakage by threshold voltage
    suffixes = dict(FLAVOURS)
    rows = []
    for label in list(suffixes) + ["SRAM macros", "taps and fillers", "total"]:
        line = [f"{label} ({suffixes[label]})" if label in suffixes else label]
        leakages = []
        for found in (before.flavours, after.flavours):
            standard = sum(found[flavour][0] for flavour in suffixes)
            count, leakage = [sum(value[index] for value in found.values()) for index in (0, 1)] \
                if label == "total" else found[label]
            line += [count, share(count, standard) if label in suffixes else "", mw(leakage)]
            leakages.append(leakage * 1e3)
        line.append(difference(*leakages))
        rows.append(line)
    table("leakage by threshold voltage flavour, mW (share of the standard cells, taps and fillers aside)",
          ["flavour", "before cells", "share", "before mW", "after cells", "share", "after mW", "difference"], rows)
    for name, figures in (("before", before), ("after", after)):
        own = figures.report.get("figures", {}).get("leakage_power_mw")
        whole = sum(value[1] for value in figures.flavours.values()) * 1e3
        print(f"{name}: the run's own leakage " + (f"{own:.3f} mW, {whole - own:+.3f} mW against this table"
                                                   if own is not None else "is not in its report"))
    for name, figures in (("before", before), ("after", after)):
        print(f"{name}: spare cells among these: "
              + ", ".join(f"{flavour} {count} ({leakage * 1e3:.3f} mW)"
                          for flavour, (count, leakage) in figures.spare_flavours.items()))
    print()

    # core clock
    clocks = [before.clock, after.clock]
    rows = []
    for label, key, places in (("period, bench plusarg +period_ns", "plusarg", 4),
                               ("period that the bench applied", "applied", 4),
                               ("period measured in the run", "measured", 4),
                               ("frequency from the activity, MHz", "megahertz", 2),
                               ("cycles in the power window", "cycles", 0),
                               ("power window, ns", "window", 1)):
        rows.append([label, f"{clocks[0][key]:.{places}f}", f"{clocks[1][key]:.{places}f}",
                     difference(clocks[0][key], clocks[1][key], places)])
    table("clk_core of the workload", ["figure", "before", "after", "difference"], rows)

    # static drop
    drops = [before.drops, after.drops]
    rows = []
    for net in sorted(drops[1]):
        old, new = drops[0][net], drops[1][net]
        limit = new["limit"] if new["limit"] is not None else old["limit"]
        rows.append([net, f"{old['percent']:.4f}", f"{old['millivolts']:.2f}", f"{new['percent']:.4f}",
                     f"{new['millivolts']:.2f}", difference(old["percent"], new["percent"], 4),
                     f"{limit:g}" if limit is not None else "not in either report"])
    table("static IR drop by rail, worst point", ["rail", "before %", "before mV", "after %", "after mV",
                                                   "difference %", "limit %"], rows)
    for name, found in (("before", drops[0]), ("after", drops[1])):
        for net in sorted(found):
            rail = found[net]
            print(f"{name}: {net} worst at {rail['at']}, from {rail['source']}"
                  + (f", sign-off check {rail['status']}" if rail["status"] else ""))
    print()

    unresolved = [name for name, found in before.clocked.items()
                  if before.kind(name) == "register" and found[0] is None]
    print(f"before: registers with no clock port found: {len(unresolved)}")
    print()
    return len(unresolved)


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        cells = [str(value).ljust(widths[column]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        print("  ".join(cells).rstrip())
    print()


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.4g}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def study(run, netlist):
    libraries, activity_path, settings = read_run(run)
    power = read_power(os.path.join(run, "power", "instances.tsv"))
    top, ports, instances = read_netlist(netlist)
    only_power = [name for name in power if name not in instances]
    only_netlist = [name for name in instances if name not in power]
    if only_power or only_netlist:
        raise InputError(f"instances differ: {len(only_power)} only in the power table "
                         f"({', '.join(only_power[:3])}), {len(only_netlist)} only in the netlist "
                         f"({', '.join(only_netlist[:3])})")
    for name, (cell, _) in power.items():
        if instances[name][0] != cell:
            raise InputError(f"{name}: {cell} in the power table, {instances[name][0]} in the netlist")
    cells = read_libraries(libraries, {cell for cell, _ in instances.values()}, power, instances)
    drivers, sinks = connect(ports, instances, cells)

    # same layout as the run
    report = {}
    report_path = os.path.join(run, "report.json")
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
    layout = "not compared"
    definition = os.path.splitext(os.path.abspath(netlist))[0] + ".def"
    suffix = "/".join(definition.split(os.sep)[-2:])
    listed = {key: value for key, value in report.get("inputs", {}).items() if key.endswith(suffix)}
    if os.path.isfile(definition) and len(listed) == 1:
        digest = hashlib.sha256()
        with open(definition, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
        key, value = next(iter(listed.items()))
        if digest.hexdigest() != value:
            raise InputError(f"{definition} is not the layout that the run read ({key})")
        layout = f"{definition} equals the run's {key} (SHA-256)"

    def kind(name):
        return cells[instances[name][0]]["kind"]

    def pin_of(name, test):
        cell = cells[instances[name][0]]
        found = [pin for pin, values in cell["pins"].items() if test(pin, values)]
        return found[0] if found else None

    # clock pins back to their ports
    def trace(net):
        gates = []
        path = []
        while True:
            driver = drivers.get(net)
            if driver is None:
                return None, gates, path, f"undriven net {net}"
            if driver[0] == "port":
                return driver[1], gates, path, None
            name = driver[0]
            path.append(name)
            if len(path) > 200:
                return None, gates, path, f"loop at {name}"
            if kind(name) in ("buffer", "inverter"):
                net = instances[name][1][cells[instances[name][0]]["inputs"][0]]
            elif kind(name) == "gate":
                gates.append(name)
                net = instances[name][1][pin_of(name, lambda pin, values: values["gate clock"])]
            else:
                return None, gates, path, f"driven by {name} ({instances[name][0]})"

    clocked = {}
    for name in instances:
        if kind(name) in ("register", "macro", "gate"):
            pin = pin_of(name, lambda pin, values: values["clock"] or values["gate clock"])
            if pin is None or pin not in instances[name][1]:
                raise InputError(f"{name}: no connected clock pin")
            clocked[name] = trace(instances[name][1][pin])

    # clock tree and its sinks
    tree = set()
    below = defaultdict(Counter)
    for name, (port, gates, path, problem) in clocked.items():
        if kind(name) == "gate":
            continue
        for cell in path:
            tree.add(cell)
            below[cell][unit_of(name) or "(no unit)"] += 1
    tree |= {name for name in instances if kind(name) == "gate"}
    domain_of = {name: clocked[name][0] or "(unresolved)" for name in clocked}
    for name in tree:
        if name not in domain_of:
            domain_of[name] = trace(instances[name][1][cells[instances[name][0]]["inputs"][0]])[0] or "(unresolved)"

    # logic cones to their endpoints
    cone = {}

    def endpoints(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in cone:
                continue
            nexts = []
            for pin in cells[instances[name][0]]["outputs"]:
                value = instances[name][1].get(pin)
                for net in value if isinstance(value, list) else [value]:
                    nexts.extend(sink for sink, _ in sinks.get(net, []))
            logic = [sink for sink in nexts if sink != "port" and kind(sink) not in ("register", "macro", "gate")
                     and sink not in tree]
            if not expanded:
                stack.append((name, True))
                stack.extend((sink, False) for sink in logic if sink not in cone)
                continue
            units, domains = set(), set()
            for sink in nexts:
                if sink == "port":
                    units.add("(output ports)")
                    domains.add("(output ports)")
                elif sink in cone:
                    units |= cone[sink][0]
                    domains |= cone[sink][1]
                elif sink in clocked:
                    units.add(unit_of(sink) or "(no unit)")
                    domains.add(domain_of[sink])
            cone[name] = (frozenset(units), frozenset(domains))

    # classes
    classes = {}
    for name, (cell, values) in power.items():
        found = kind(name)
        if name.startswith("spare_"):
            classes[name] = "spare cells"
        elif name in tree:
            classes[name] = "clock gates" if found == "gate" else "clock buffers and inverters"
        elif found == "register":
            classes[name] = "registers"
        elif found == "macro":
            classes[name] = "SRAM macros"
        elif found == "physical":
            classes[name] = "taps and fillers"
        elif found in ("buffer", "inverter") and HOLD_NAME.match(name):
            classes[name] = "hold buffers"
        else:
            classes[name] = "combinational logic"
    for name, label in classes.items():
        if label in ("hold buffers", "combinational logic"):
            endpoints(name)

    total = [sum(values[index] for _, values in power.values()) for index in range(4)]
    if total[3] <= 0:
        raise InputError("the power table adds up to zero")

    # totals against the run's report
    figures = report.get("figures", {})
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if key in figures and abs(figures[key] - total[index] * 1e3) > 1e-6 + 1e-9 * abs(figures[key]):
            raise InputError(f"{report_path}: {key} {figures[key]:.6f}, the power table {total[index] * 1e3:.6f}")

    # spare cells
    spares = {}
    in_use = []
    for name, (cell, connections) in instances.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise InputError(f"{name}: no spare cell role (flop, flop_set_clear, tie_low, tie_high or g<n>)")
        role = match.group(2)
        group = SPARE_GROUPS.get(role, "gates")
        library = cells[cell]
        if group == "flops":
            fits = library["kind"] == "register"
        elif group == "ties":
            functions = [library["pins"][pin]["function"] for pin in library["outputs"]]
            fits = not library["inputs"] and functions == ["0" if role == "tie_low" else "1"]
        else:
            fits = library["kind"] in ("logic", "buffer", "inverter") and bool(library["inputs"])
        if not fits:
            raise InputError(f"{name}: {cell} is not a {role.replace('_', ' ')} spare cell")
        spares[name] = group
        if group != "ties" and any(pin in connections for pin in library["outputs"]):
            in_use.append(name)
    unread = [pin for pin in settings["unannotated"] if pin.replace("\\", "").rsplit("/", 1)[0] in spares]
    if unread:
        raise InputError(f"{run}/power/unannotated.txt: {len(unread)} pins of spare cells have no activity"
                         f" ({', '.join(unread[:3])})")

    # SRAM enables
    macro_names = sorted(name for name in instances if kind(name) == "macro")
    if not macro_names:
        raise InputError("no SRAM macro in the netlist")
    enables = {}
    for name in macro_names:
        cell, connections = instances[name]
        candidates = [pin for pin in connections if ENABLE_NAME.match(pin)
                      and cells[cell]["pins"].get(pin, {}).get("direction") == "input"]
        if len(candidates) != 1:
            raise InputError(f"{name}: chip enable pin not found among {', '.join(sorted(connections))}")
        enables[name] = candidates[0]
    clocks = {}
    for name in macro_names:
        cell, connections = instances[name]
        candidates = [pin for pin in connections if CLOCK_NAME.match(pin)]
        if len(candidates) != 1:
            raise InputError(f"{name}: clock pin not found among {', '.join(sorted(connections))}")
        clocks[name] = candidates[0]
    spare_pins = {}
    for name, group in spares.items():
        cell, connections = instances[name]
        for pin in connections:
            if group == "flops" and cells[cell]["pins"][pin]["direction"] == "input":
                spare_pins[f"{name}.{pin}"] = cells[cell]["pins"][pin]["clock"]
    activity = read_activity(activity_path, {f"{name}.{pin}" for name, pin in enables.items()}
                             | {f"{name}.{pin}" for name, pin in clocks.items()} | {"clk_core"} | set(spare_pins))
    if "clk_core" not in activity:
        raise InputError(f"{activity_path}: no activity for clk_core")
    missing = sorted(f"{name}.{pin}" for name, pin in list(enables.items()) + list(clocks.items())
                     if f"{name}.{pin}" not in activity) + sorted(pin for pin in spare_pins if pin not in activity)
    if missing:
        raise InputError(f"{activity_path}: no activity for {', '.join(missing)}")
    core_hz = activity["clk_core"][0] / 2.0

    # spare flops draw on their clock pins alone while their other inputs stay still
    toggling = sorted(pin for pin, clock in spare_pins.items() if not clock and activity[pin][0] > 0)

    return SimpleNamespace(run=run, netlist=netlist, top=top, settings=settings, report=report, layout=layout,
                           power=power, instances=instances, kind=kind, clocked=clocked, below=below,
                           domain_of=domain_of, cone=cone, classes=classes, total=total, macro_names=macro_names,
                           enables=enables, clocks=clocks, activity=activity, core_hz=core_hz, spares=spares,
                           spare_pins=spare_pins, toggling=toggling, in_use=sorted(in_use))


def main():
    parser = argparse.ArgumentParser(description="power by class, SRAM enables, clock gating, by clock and unit")
    parser.add_argument("run", help="sign-off run folder of the configuration")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--registers", help="write each register's clock port and gate to this file")
    parser.add_argument("--before", nargs=2, metavar=("RUN", "NETLIST"),
                        help="compare with this earlier sign-off run folder and its final netlist")
    arguments = parser.parse_args()

    after = study(arguments.run, arguments.netlist)
    before = study(*arguments.before) if arguments.before else None
    if before:
        for figures in (before, after):
            figures.flavours, figures.spare_flavours = leakage_by_flavour(figures)
            figures.clock = core_clock(figures)
            figures.drops = read_drops(figures.run, figures.report)
        if set(before.drops) != set(after.drops):
            raise InputError(f"rails differ: {', '.join(sorted(before.drops))} before,"
                             f" {', '.join(sorted(after.drops))} after")
    top, settings, report, layout = after.top, after.settings, after.report, after.layout
    power, instances, kind, classes, total = after.power, after.instances, after.kind, after.classes, after.total
    clocked, below, domain_of, cone = after.clocked, after.below, after.domain_of, after.cone
    macro_names, enables, clocks = after.macro_names, after.enables, after.clocks
    activity, core_hz, spares = after.activity, after.core_hz, after.spares

    print(f"design {top}, run {os.path.abspath(arguments.run)}")
    print(f"netlist {os.path.abspath(arguments.netlist)}")
    print(f"verdict: {report.get('verdict', 'no report')}{', release' if report.get('release') else ''}")
    print(f"layout: {layout}")
    for key in ("corner", "mode", "library corners", "parasitics", "annotated pins", "workload", "window"):
        print(f"{key}: {settings[key]}")
    for line in settings.get("traffic", []):
        print(f"traffic: {line}")
    print()

    # power by class
    sums, counts = class_sums(power, classes)
    rows = []
    for label in CLASS_ORDER:
        if label == "SRAM macros":
            continue
        parts = sums[label]
        rows.append([label, counts[label], mw(parts[0]), mw(parts[1]), mw(parts[2]), mw(parts[3]), share(parts[3], total[3])])
    macros = sums["SRAM macros"]
    for part, index in (("internal (clock pin)", 0), ("switching", 1), ("leakage", 2)):
        rows.append([f"SRAM macros, {part} (estimate)", counts["SRAM macros"] if index == 0 else "",
                     "", "", "", mw(macros[index]), share(macros[index], total[3])])
    rows.append(["total", len(power), mw(total[0]), mw(total[1]), mw(total[2]), mw(total[3]), "100.0%"])
    rows.append(["SRAMs at 2 mW when active (IR count, not in the total)",
                 counts["SRAM macros"], "", "", "", f"{2.0 * counts['SRAM macros']:.3f}", ""])
    table("power by class, mW", ["class", "cells", "internal", "switching", "leakage", "total", "share"], rows)
    print(f"hold buffers: buffers named {HOLD_NAME.pattern}; clock tree: buffers, inverters and clock gates "
          "between a clock port and a clock pin")
    print("spare cells: instances named spare_<cluster>_<role>, whatever their kind")
    print("estimates: the SRAM figures come from typical-only macro views")
    figures = report.get("figures", {})
    if "power_mw" in figures:
        extra = figures["power_mw"] - total[3] * 1e3
        print(f"the run's own total: {figures['power_mw']:.3f} mW, {extra:+.3f} mW against this table"
              f" (SRAM figure {figures.get('macro_power_mw', float('nan')):.3f} mW against {macros[3] * 1e3:.3f} mW)")
    print()

    # spare cells
    rows = [[label, count, mw(watts), uw(watts), share(watts, total[3])] for label, count, watts in spare_parts(after)]
    table("spare cells by part", ["part", "cells", "mW", "uW", "share"], rows)
    flops = [name for name, group in spares.items() if group == "flops"]
    by_clock = Counter(domain_of[name] for name in flops)
    listed = [port for port in DOMAIN_ORDER if port in by_clock] + sorted(set(by_clock) - set(DOMAIN_ORDER))
    clusters = {SPARE_NAME.match(name).group(1) for name in spares}
    print(f"spare cells: {len(spares)} in {len(clusters)} clusters; spare flops by clock: "
          + (", ".join(f"{port} {by_clock[port]}" for port in listed) or "none"))
    quiet = [pin for pin, clock in after.spare_pins.items() if not clock]
    print(f"spare flop inputs other than the clock that toggle in the activity: {len(after.toggling)} of {len(quiet)}"
          + (f" ({', '.join(after.toggling[:3])})" if after.toggling else ""))
    print(f"spare flops and gates with a connected output: {len(after.in_use)}"
          + (f" ({', '.join(after.in_use[:3])})" if after.in_use else ""))
    print("the clock tree's power into the spare flops' clock pins stays in the clock tree classes")
    print()

    # SRAM table
    rows = []
    for name in macro_names:
        pin = enables[name]
        rate, high = activity[f"{name}.{pin}"]
        low = re.sub(r"_(in|i)$", "", pin.lower()) in ACTIVE_LOW
        active = 1.0 - high if low else high
        cell, values = power[name]
        clock_rate = activity[f"{name}.{clocks[name]}"][0]
        rows.append([name, SRAM_ROLE.get(cell, cell), f"{pin} ({'low, converted' if low else 'high'})",
                     f"{100.0 * active:.3f}%", f"{active * settings['core cycles']:.0f}",
                     f"{rate / 2.0 * settings['core cycles'] / core_hz:.0f}",
                     f"{100.0 * clock_rate / 2.0 / core_hz:.3f}%",
                     mw(values[0]), f"{values[1] * 1e6:.3f}", mw(values[2]), mw(values[3])])
    table("SRAMs: chip enable active share of core cycles, clock edges at the macro, and power (estimates)",
          ["instance", "role", "enable", "active", "cycles", "pulses", "clock edges", "internal mW",
           "switching uW", "leakage mW", "total mW"], rows)
    print(f"core clock from the activity: {core_hz / 1e6:.2f} MHz; active share is the enable's static probability,"
          f" cycles are that share of the {settings['core cycles']} core cycles, pulses the enable's rising edges,"
          " clock edges the macro clock pin's rising edges as a share of the core clock's")
    print()

    # clock gating
    registers = sorted(name for name in instances if kind(name) == "register")
    if not registers:
        raise InputError("no register in the netlist")
    unresolved = [(name, clocked[name][3]) for name in registers if clocked[name][0] is None]
    ports_used = [port for port in DOMAIN_ORDER if any(domain_of[name] == port for name in registers)]
    ports_used += sorted({domain_of[name] for name in registers} - set(ports_used))
    by_unit = defaultdict(Counter)
    for name in registers:
        unit = unit_of(name) or "(no unit)"
        by_unit[unit]["registers"] += 1
        by_unit[unit]["gated"] += bool(clocked[name][1])
        by_unit[unit]["power"] += power[name][1][3]
        by_unit[unit]["gated power"] += power[name][1][3] if clocked[name][1] else 0.0
        by_unit[unit][domain_of[name]] += 1
    rows = []
    for unit in sorted(by_unit) + ["total"]:
        counter = by_unit[unit] if unit != "total" else sum(by_unit.values(), Counter())
        rows.append([unit, counter["registers"], counter["gated"], share(counter["gated"], counter["registers"]),
                     mw(counter["power"] - counter["gated power"]), mw(counter["gated power"])]
                    + [counter[port] or "" for port in ports_used])
    table("clock gating: register clock pins behind a clock gate, by unit and clock port",
          ["unit", "registers", "gated", "share", "ungated mW", "gated mW"] + ports_used, rows)
    gates = sorted(name for name in instances if kind(name) == "gate")
    print(f"clock gates: {len(gates)}; registers with no clock port found: {len(unresolved)}")
    for name, problem in unresolved[:10]:
        print(f"  {name}: {problem}")
    print()
    if arguments.registers:
        with open(arguments.registers, "w") as handle:
            handle.write("register\tunit\tclock_port\tclock_gate\n")
            for name in registers:
                port, found_gates, _, _ = clocked[name]
                handle.write(f"{name}\t{unit_of(name) or '-'}\t{port or '-'}\t{found_gates[0] if found_gates else '-'}\n")

    # by clock domain and unit
    def single(labels, many):
        if not labels:
            return "(no endpoint)"
        return next(iter(labels)) if len(labels) == 1 else many

    domain_power = defaultdict(lambda: defaultdict(float))
    unit_power = defaultdict(lambda: defaultdict(float))
    for name, (cell, values) in power.items():
        label = classes[name]
        watts = values[3]
        if label == "taps and fillers":
            continue
        if label == "spare cells":
            column = "spare"
            domain = domain_of[name] if spares[name] == "flops" else "(no clock)"
            domain_power[domain][column] += watts
            unit_power[unit_of(name)][column] += watts
            continue
        if label in ("clock buffers and inverters", "clock gates"):
            column = "clock tree"
            domain_power[domain_of[name]][column] += watts
            sinks_below = below.get(name) or Counter({unit_of(name) or "(no unit)": 1})
            count = sum(sinks_below.values())
            for unit, number in sinks_below.items():
                unit_power[unit][column] += watts * number / count
            continue
        if label == "registers":
            column = "registers"
            domain, unit = domain_of[name], unit_of(name) or "(no unit)"
        elif label == "SRAM macros":
            column = "SRAM"
            domain, unit = domain_of[name], unit_of(name) or "(no unit)"
        else:
            column = "logic"
            domain = single(cone[name][1], "(several clocks)")
            unit = single(cone[name][0], "(several units)")
        domain_power[domain][column] += watts
        unit_power[unit][column] += watts

    columns = ["clock tree", "registers", "SRAM", "logic", "spare"]

    def rows_of(groups, first):
        listed = [key for key in first if key in groups] + sorted(key for key in groups if key not in first)
        rows = []
        for key in listed:
            whole = sum(groups[key].values())
            rows.append([key] + [mw(groups[key][column]) for column in columns] + [mw(whole), share(whole, total[3])])
        return rows

    table("power by clock domain, mW (logic by the clocks of the registers that it feeds)",
          ["clock"] + columns + ["total", "share"], rows_of(domain_power, DOMAIN_ORDER))
    table("power by unit, mW (clock tree shared by the clock pins below each cell, logic by the units that it feeds)",
          ["unit"] + columns + ["total", "share"], rows_of(unit_power, []))

    unresolved_before = compare(before, after) if before else 0

    if unresolved or unresolved_before:
        print(f"power_figures: {len(unresolved)} registers after and {unresolved_before} before have no clock port",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_figures: error: {error}", file=sys.stderr)
        sys.exit(2)
