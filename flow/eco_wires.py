#!/usr/bin/env python3
import argparse
import json
import re
import sys

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
VIA_LAYERS = {"VIA12": ("M1", "M2", "V1"), "VIA23": ("M2", "M3", "V2"), "VIA34": ("M3", "M4", "V3"),
              "VIA45": ("M4", "M5", "V4"), "VIA56": ("M5", "M6", "V5"), "VIA67": ("M6", "M7", "V6"),
              "VIA78": ("M7", "M8", "V7"), "VIA89": ("M8", "M9", "V8"), "VIA9Pad": ("M9", "Pad", "V9")}
HELD = {"V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}
OPEN = {"M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"}


class Element:
    """One path of a net's regular wiring: a segment, a via at a point, or a patch at a point."""

    def __init__(self, text, layer, taper, points, via, rect):
        self.text = text
        self.layer = layer
        self.taper = taper
        self.points = points
        self.via = via
        self.rect = rect

    def layers(self):
        if self.via:
            low, high, cut = VIA_LAYERS[self.via]
            return {cut}
        return {self.layer}

    def key(self):
        points = tuple((x, y, -1 if ext is None else ext) for x, y, ext in self.points)
        return (self.layer, self.taper, points, self.via or "", self.rect or ())


def parse_element(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    position = 1
    taper = False
    if position < len(tokens) and tokens[position] == "TAPER":
        taper = True
        position += 1
    points = []
    via = None
    rect = None
    x = y = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            points.append((x, y, ext))
            position = end + 1
        elif token == "RECT":
            end = tokens.index(")", position)
            rect = tuple(int(value) for value in tokens[position + 2:end])
            position = end + 1
        elif token in VIA_LAYERS:
            via = token
            position += 1
        else:
            raise ValueError(f"unparsed wiring token {token!r} in {text!r}")
    return Element(text, layer, taper, points, via, rect)


class Net:
    def __init__(self, lines):
        self.lines = lines
        text = " ".join(line.strip() for line in lines)
        match = re.match(r"- (\S+) (.*)$", text)
        if not match:
            raise ValueError(f"unparsed net record {text[:80]!r}")
        self.name = match.group(1)
        body = match.group(2)
        if body.endswith(";"):
            body = body[:-1].rstrip()
        if "+ ROUTED " in body:
            self.header, routing = body.split("+ ROUTED ", 1)
            self.elements = [parse_element(part.strip()) for part in routing.split(" NEW ")]
        else:
            self.header = body
            self.elements = []
        self.header = self.header.strip()

    def pins(self):
        return re.findall(r"\( (\S+) (\S+) \)", self.header.split(" + ")[0])

    def write(self, elements=None):
        elements = self.elements if elements is None else elements
        out = [f"    - {self.name} {self.header}"]
        if elements:
            out.append(f"      + ROUTED {elements[0].text}")
            out.extend(f"      NEW {element.text}" for element in elements[1:])
        out[-1] += " ;"
        return out


class Def:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.nets_start = next(i for i, line in enumerate(self.lines) if line.startswith("NETS "))
        self.nets_end = next(i for i, line in enumerate(self.lines) if line.startswith("END NETS"))
        self.snets_start = next(i for i, line in enumerate(self.lines) if line.startswith("SPECIALNETS "))
        self.snets_end = next(i for i, line in enumerate(self.lines) if line.startswith("END SPECIALNETS"))
        self.nets = {}
        self.order = []
        record = []
        for line in self.lines[self.nets_start + 1:self.nets_end]:
            if not record and not line.strip().startswith("- "):
                raise ValueError(f"unparsed line in NETS: {line!r}")
            record.append(line)
            if line.rstrip().endswith(";"):
                net = Net(record)
                self.nets[net.name] = net
                self.order.append(net.name)
                record = []
        if record:
            raise ValueError("unterminated net record at the end of NETS")

    def write(self, path, nets=None, special_extra=None, order=None):
        order = self.order if order is None else order
        nets = self.nets if nets is None else nets
        with open(path, "w") as handle:
            head = self.lines[:self.nets_start]
            if special_extra is not None:
                count = int(self.lines[self.snets_start].split()[1])
                head = list(head)
                head[self.snets_start] = f"SPECIALNETS {count + special_extra[0]} ;"
                head = head[:self.snets_end] + special_extra[1] + head[self.snets_end:]
            handle.write("\n".join(head) + "\n")
            handle.write(f"NETS {len(order)} ;\n")
            for name in order:
                handle.write("\n".join(nets[name]) + "\n")
            handle.write("\n".join(self.lines[self.nets_end:]))


def supply_pins_last(lines):
    """The PINS section with the supply pins after the signal pins, as the flow's database holds them, so
    that views written from a database read from this DEF list the pins in the release's order."""
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    records = []
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            records.append([])
        if not records:
            raise ValueError(f"unparsed line in PINS: {line!r}")
        records[-1].append(line)
    supply = [record for record in records if "+ SPECIAL" in record[0]]
    signal = [record for record in records if "+ SPECIAL" not in record[0]]
    return lines[:start + 1] + [line for record in signal + supply for line in record] + lines[end:]


def node_key(layer, x, y):
    return (layer, x, y)


def graph(elements):
    """Nodes are (layer, x, y); edges join the ends of segments, split where another node lies on them,
    and the two layers of each via."""
    points_by_layer = {}
    for element in elements:
        for x, y, ext in element.points:
            points_by_layer.setdefault(element.layer, set()).add((x, y))
            if element.via:
                low, high, cut = VIA_LAYERS[element.via]
                points_by_layer.setdefault(high, set()).add((x, y))
    edges = []
    for index, element in enumerate(elements):
        if element.via:
            x, y, ext = element.points[0]
            low, high, cut = VIA_LAYERS[element.via]
            edges.append((index, node_key(low, x, y), node_key(high, x, y)))
        elif element.rect:
            x, y, ext = element.points[0]
            edges.append((index, node_key(element.layer, x, y), node_key(element.layer, x, y)))
        else:
            for (x1, y1, e1), (x2, y2, e2) in zip(element.points, element.points[1:]):
                inside = sorted(
                    (px, py) for px, py in points_by_layer[element.layer]
                    if min(x1, x2) <= px <= max(x1, x2) and min(y1, y2) <= py <= max(y1, y2)
                    and (px == x1 == x2 or py == y1 == y2))
                for (ax, ay), (bx, by) in zip(inside, inside[1:]):
                    edges.append((index, node_key(element.layer, ax, ay), node_key(element.layer, bx, by)))
                if len(inside) == 1:
                    edges.append((index, node_key(element.layer, x1, y1), node_key(element.layer, x1, y1)))
    return edges


def on_pin(node, pins):
    layer, x, y = node
    for pin_layer, (x1, y1, x2, y2) in pins:
        if layer == pin_layer and x1 <= x <= x2 and y1 <= y <= y2:
            return True
    return False


def prune(net, keep_pins):
    """Drops the wiring that no longer leads to a kept pin: leaves of the wire graph that lie on no
    kept pin are cut back until every leaf lies on one. Returns the kept and the removed elements."""
    edges = graph(net.elements)
    alive = set(range(len(edges)))
    changed = True
    while changed:
        changed = False
        degree = {}
        for number in alive:
            index, a, b = edges[number]
            if a != b:
                degree[a] = degree.get(a, 0) + 1
                degree[b] = degree.get(b, 0) + 1
        for number in list(alive):
            index, a, b = edges[number]
            if a == b:
                if degree.get(a, 0) == 0 and not on_pin(a, keep_pins):
                    alive.discard(number)
                    changed = True
                continue
            for end in (a, b):
                if degree.get(end, 0) == 1 and not on_pin(end, keep_pins):
                    alive.discard(number)
                    changed = True
                    break
    kept_elements = sorted({edges[number][0] for number in alive})
    removed = [element for index, element in enumerate(net.elements) if index not in set(kept_elements)]
    partial = [index for index in kept_elements
               if any(edges[number][0] == index for number in set(range(len(edges))) - alive)]
    kept = []
    for index in kept_elements:
        element = net.elements[index]
        if index in partial:
            kept.extend(shortened(element, [edges[number] for number in alive if edges[number][0] == index]))
        else:
            kept.append(element)
    return kept, removed


def shortened(element, pieces):
    """A segment of which only some pieces stay, written again as one element per run of pieces."""
    spans = sorted((min(a[1:], b[1:]), max(a[1:], b[1:])) for index, a, b in pieces)
    runs = []
    for start, end in spans:
        if runs and runs[-1][1] == start:
            runs[-1][1] = end
        else:
            runs.append([start, end])
    out = []
    taper = " TAPER" if element.taper else ""
    for (x1, y1), (x2, y2) in runs:
        text = f"{element.layer}{taper} ( {x1} {y1} ) ( {x2} {y2} )"
        out.append(parse_element(text))
    return out


def special_paths(element):
    """A regular wiring element as special wiring paths of the same shapes."""
    if element.via:
        x, y, ext = element.points[0]
        return [f"{element.layer} 0 ( {x} {y} ) {element.via}"]
    if element.rect:
        x, y, ext = element.points[0]
        x1, y1, x2, y2 = element.rect
        x1, y1, x2, y2 = x + x1, y + y1, x + x2, y + y2
        # a special wire's width must be even, so an odd patch grows by one unit, which only keeps the
        # router a unit further off
        if x2 - x1 >= y2 - y1:
            width = y2 - y1 + (y2 - y1) % 2
            middle = (y1 + y2 + 1) // 2
            return [f"{element.layer} {width} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )"]
        width = x2 - x1 + (x2 - x1) % 2
        middle = (x1 + x2 + 1) // 2
        return [f"{element.layer} {width} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )"]
    width = WIDTH[element.layer]
    points = []
    for x, y, ext in element.points:
        ext = width // 2 if ext is None else ext
        points.append(f"( {x} {y} {ext} )")
    return [f"{element.layer} {width} " + " ".join(points)]


def bbox(elements):
    xs = []
    ys = []
    for element in elements:
        for x, y, ext in element.points:
            xs.append(x)
            ys.append(y)
    return (min(xs), min(ys), max(xs), max(ys)) if xs else None


def overlaps(box, window):
    return box and not (box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3])


def held_layers(elements):
    return sorted(element.key() for element in elements if element.layers() & HELD)


def command_prune(arguments):
    edit = json.load(open(arguments.edit))
    design = Def(arguments.input)
    report = []
    nets = {name: design.nets[name].lines for name in design.order}
    failed = False
    for name, change in sorted(edit["nets"].items()):
        net = design.nets[name]
        layers = sorted({layer for element in net.elements for layer in element.layers()})
        report.append(f"net {name}: wiring on {' '.join(layers) or '-'}")
        if not change.get("removed") or change.get("new"):
            continue
        keep_pins = [(pin["layer"], tuple(pin["box"])) for pin in change["pins"]]
        kept, removed = prune(net, keep_pins)
        layers = sorted({layer for element in removed for layer in element.layers()})
        held = sorted(set(layers) & HELD)
        report.append(f"cut {name}: {len(removed)} of {len(net.elements)} wiring elements removed, on {' '.join(layers) or '-'}")
        if held:
            report.append(f"FAIL cut {name}: the branch needs {' '.join(held)}, which are held")
            failed = True
        nets[name] = net.write(kept)
    design.write(arguments.output, nets=nets)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


def command_scratch(arguments):
    edit = json.load(open(arguments.edit))
    design = Def(arguments.input)
    route = edit["route"]
    boxes = [pin["box"] for net in route.values() for pin in net["pins"]]
    margin = edit["window"]
    window = (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
              max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)
    special = []
    count = 0
    for name in design.order:
        net = design.nets[name]
        if not net.elements:
            continue
        if not overlaps(bbox(net.elements), window):
            continue
        paths = []
        for element in net.elements:
            paths.extend(special_paths(element))
        # a net to route keeps its wiring as special wires of its own, and takes its pins from NETS
        pins = "" if name in route else " ".join(f"( {instance} {pin} )" for instance, pin in net.pins())
        special.append(f"    - {name} {pins} + USE SIGNAL")
        special.append(f"      + ROUTED {paths[0]}")
        special.extend(f"      NEW {path}" for path in paths[1:])
        special[-1] += " ;"
        count += 1
    nets = {}
    order = []
    for name, net in sorted(route.items()):
        pins = " ".join(f"( {pin['instance']} {pin['pin']} )" for pin in net["pins"])
        nets[name] = [f"    - {name} {pins} + USE SIGNAL ;"]
        order.append(name)
    design.write(arguments.output, nets=nets, order=order, special_extra=(count, special))
    with open(arguments.output + ".nets", "w") as handle:
        handle.write("\n".join(order) + "\n")
    print(f"scratch: {len(order)} nets to route, {count} nets held in the window "
          f"({window[0] / 1000:.1f} {window[1] / 1000:.1f} {window[2] / 1000:.1f} {window[3] / 1000:.1f} um)")
    return 0


def command_splice(arguments):
    edit = json.load(open(arguments.edit))
    design = Def(arguments.input)
    routed = Def(arguments.routed)
    nets = {name: design.nets[name].lines for name in design.order}
    report = []
    failed = False
    for name, net in sorted(edit["route"].items()):
        target = net["net"]
        added = routed.nets[name].elements
        if not added:
            report.append(f"FAIL splice {name}: the router left it unrouted")
            failed = True
            continue
        layers = sorted({layer for element in added for layer in element.layers()})
        if set(layers) - OPEN:
            report.append(f"FAIL splice {name}: the branch uses {' '.join(sorted(set(layers) - OPEN))}")
            failed = True
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for element in added
                     for a, b in zip(element.points, element.points[1:]))
        report.append(f"branch {target}: {len(added)} wiring elements, {length / 1000:.1f} um, on {' '.join(layers)}")
        existing = design.nets[target]
        nets[target] = existing.write(existing.elements + added)
    design.lines = supply_pins_last(design.lines)
    design.write(arguments.output, nets=nets)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


def command_compare(arguments):
    start = Def(arguments.start)
    result = Def(arguments.result)
    edit = json.load(open(arguments.edit))
    touched = set(edit["nets"])
    report = []
    failed = False
    changed = []
    for name in sorted(set(start.order) | set(result.order)):
        before = start.nets.get(name)
        after = result.nets.get(name)
        old = sorted(element.key() for element in before.elements) if before else []
        new = sorted(element.key() for element in after.elements) if after else []
        if old != new:
            changed.append(name)
            if name not in touched:
                report.append(f"FAIL wiring: net {name} changed but the edit did not touch it")
                failed = True
        if held_layers(before.elements if before else []) != held_layers(after.elements if after else []):
            report.append(f"FAIL held layers: net {name} differs on V5 and above")
            failed = True
    snets_before = start.lines[start.snets_start:start.snets_end]
    snets_after = result.lines[result.snets_start:result.snets_end]
    if snets_before != snets_after:
        report.append("FAIL held layers: the supply wiring differs")
        failed = True
    report.append(f"nets_rerouted {len(changed)}")
    report.append(f"nets_touched {len(touched)}")
    for name in changed:
        report.append(f"rerouted {name}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("rerouted ")))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prune_parser = commands.add_parser("prune")
    prune_parser.add_argument("--edit", required=True)
    prune_parser.add_argument("--input", required=True)
    prune_parser.add_argument("--output", required=True)
    prune_parser.add_argument("--report", required=True)
    scratch_parser = commands.add_parser("scratch")
    scratch_parser.add_argument("--edit", required=True)
    scratch_parser.add_argument("--input", required=True)
    scratch_parser.add_argument("--output", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--edit", required=True)
    splice_parser.add_argument("--input", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--output", required=True)
    splice_parser.add_argument("--report", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--edit", required=True)
    compare_parser.add_argument("--start", required=True)
    compare_parser.add_argument("--result", required=True)
    compare_parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    return globals()[f"command_{arguments.command}"](arguments)


if __name__ == "__main__":
    sys.exit(main())
