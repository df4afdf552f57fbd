#!/usr/bin/env python3
"""Manufacturability rule check"""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

SINK_PINS = {"CLK", "clk0", "clk1"}

# The report quotes each rule from the specification's own table at run time, so that it never holds a second copy
# that can drift from the document. The rules are found by the opening words of their rows, in the order a, b, c.
SPECIFICATION = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"
RULE_OPENINGS = {"a": "clock nets above", "b": "a cell with six", "c": "one met4 track"}
REPORT_OFFENDERS = 10

# keys of rules.json, with their types
RULE_KEYS = {"clock_layers": list, "padded_masters": list, "padding_sites": int, "met4": dict}
MET4_KEYS = {"offset_um": (int, float), "pitch_um": (int, float), "period": int, "width_um": (int, float)}


def wire_shapes(wire):
    """Yield (layer, x0, y0, x1, y1, is_via) for each segment and via layer box of a routed wire."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                x, y = item.point.getX(), item.point.getY()
                boxes = via.getBoxes() if via is not None else shape.getVia().getBoxes()
                for box in boxes:
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        yield layer, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(), True
            elif shape.getTechLayer() is not None:
                yield shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), False


def is_sink(iterm):
    """A clock sink: a flop's or clock gate's clock pin, or an SRAM clock pin."""
    return iterm.getMTerm().getName() in SINK_PINS


def clock_nets(block):
    """Nets of the clock network, from the sinks back through buffers, inverters and gates to the ports."""
    nets = set()
    pending = [iterm.getNet() for inst in block.getInsts() for iterm in inst.getITerms()
               if is_sink(iterm) and iterm.getNet() is not None]
    while pending:
        net = pending.pop()
        if net.getName() in nets or net.getSigType() in ("POWER", "GROUND"):
            continue
        nets.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
            source = inst.findITerm("CLK") if inst.findITerm("CLK") is not None else (inputs[0] if len(inputs) == 1 else None)
            if source is not None and source.getNet() is not None:
                pending.append(source.getNet())
    return nets


def pin_at(net, x0, y0, x1, y1):
    """Name the pin of a net that a shape touches, if any."""
    if net is None:
        return None
    for iterm in net.getITerms():
        box = iterm.getBBox()
        if box.xMin() <= x1 and x0 <= box.xMax() and box.yMin() <= y1 and y0 <= box.yMax():
            return f"``{iterm.getInst().getName()}/{iterm.getMTerm().getName()}``"
    for term in net.getBTerms():
        box = term.getBBox()
        if box.xMin() <= x1 and x0 <= box.xMax() and box.yMin() <= y1 and y0 <= box.yMax():
            return f"port ``{term.getName()}``"
    return None


def read_rules(path):
    """Read rules.json and refuse one that lacks a key or holds a value of the wrong type."""
    try:
        rules = json.load(open(path))
    except json.JSONDecodeError as error:
        sys.exit(f"check_rules: {path} is not JSON: {error}")
    checks = [(key, rules.get(key), kind) for key, kind in RULE_KEYS.items()]
    if isinstance(rules.get("met4"), dict):
        checks += [(f"met4.{key}", rules["met4"].get(key), kind) for key, kind in MET4_KEYS.items()]
    for key, value, kind in checks:
        if value is None:
            sys.exit(f"check_rules: {path} has no {key}")
        if not isinstance(value, kind) or isinstance(value, bool):
            sys.exit(f"check_rules: {path}: {key} is {value!r}, not a {kind.__name__ if isinstance(kind, type) else 'number'}")
    return rules


def specification_rules(path):
    """Quote the rule and how-it-is-met columns of each row of the specification's manufacturability table."""
    lines = path.read_text().splitlines()
    if "Manufacturability rules" not in lines:
        sys.exit(f"check_rules: {path} has no section Manufacturability rules")
    start = lines.index("Manufacturability rules")
    borders = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(borders) < 3:
        sys.exit(f"check_rules: {path}: no table under Manufacturability rules")
    top, head, bottom = borders[:3]

    # Cut each line at the columns of the border; the last column may run past it.
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]
    if len(spans) != 2:
        sys.exit(f"check_rules: {path}: the manufacturability table has {len(spans)} columns, not 2")
    cells = [(line[:spans[1][0]].strip(), line[spans[1][0]:].strip()) for line in lines[head + 1:bottom]]

    # Start a row at each rule's opening words, and join its lines.
    starts = []
    for rule, opening in RULE_OPENINGS.items():
        found = [index for index, (text, _) in enumerate(cells) if text.startswith(opening)]
        if len(found) != 1:
            sys.exit(f"check_rules: {path}: {len(found)} rows of the manufacturability table open with '{opening}' (rule {rule})")
        starts.append(found[0])
    if starts != sorted(starts) or starts[0] != 0:
        sys.exit(f"check_rules: {path}: the manufacturability table's rows are not rules a, b and c in order")
    texts = {}
    for rule, first, last in zip(RULE_OPENINGS, starts, starts[1:] + [len(cells)]):
        rule_text = " ".join(text for text, _ in cells[first:last] if text)
        method = " ".join(text for _, text in cells[first:last] if text)
        texts[rule] = (rule_text, method)
    return texts


def simple_table(header, rows):
    """Lay out a reStructuredText simple table."""
    rows = [[cell if cell else "-" for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def wrap(text, width=90):
    """Wrap a paragraph without breaking paths or names."""
    return textwrap.wrap(text, width, break_on_hyphens=False, break_long_words=False)


def write_report(path, database, rules_path, routed, texts, results):
    """Write the rule report for the chip team."""
    total = sum(result["count"] for result in results.values())
    title = "Manufacturability rule report"
    lines = [title, "=" * len(title), ""]
    lines += wrap(f"The check read the routed database ``{database}`` ({routed} routed nets) and the rules "
                  f"``{rules_path}``. Each rule is quoted from the table in the section Manufacturability "
                  f"rules of ``doc/specification.rst``.")
    lines += [""]
    lines += simple_table(["rule", "violations", "result"],
                          [[rule, str(result["count"]), "fail" if result["count"] else "pass"]
                           for rule, result in results.items()])
    verdict = f"The check fails with {total} violations." if total else "The check passes."
    lines += ["", verdict, ""]
    for rule, result in results.items():
        rule_text, method = texts[rule]
        heading = f"Rule {rule}"
        lines += [heading, "-" * len(heading), "", "The specification states the rule as:", ""]
        lines += ["   " + line for line in wrap(rule_text, 86)]
        lines += ["", "and meets it by:", ""]
        lines += ["   " + line for line in wrap(method, 86)]
        lines += ["", "The check reads:", ""]
        lines += simple_table(["setting", "value", "source"], result["settings"])
        lines += [""]
        lines += wrap(result["summary"])
        lines += [""]
        if result["offenders"]:
            shown = len(result["offenders"])
            lines += [f"The first {shown} of {result['count']} violations:" if shown < result["count"]
                      else f"All {shown} violations:", ""]
            lines += simple_table(["location (um)", "layer", "net or cell", "finding"], result["offenders"])
            lines += [""]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--rules", required=True, help="rules.json from scripts/make_rules.py")
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--report", help="rule report to write, also when the check fails")
    args = parser.parse_args()

    # Rerun under OpenROAD's Python, which has the database reader.
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("check_rules: openroad not found")
        command = [openroad, "-python", "-no_splash", "-no_init", "-exit", __file__] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    # Remove the old report first, so that a run that stops early leaves no stale one behind.
    if args.report and os.path.exists(args.report):
        os.remove(args.report)

    for path in (args.odb, args.rules):
        if not os.path.exists(path):
            sys.exit(f"check_rules: {path} not found")
    rules = read_rules(args.rules)

    # Read the rule texts before the database, so that a specification that does not parse stops the run at once.
    texts = {}
    if args.report:
        folder = os.path.dirname(os.path.abspath(args.report))
        if not os.path.isdir(folder):
            sys.exit(f"check_rules: no folder {folder} for the report")
        texts = specification_rules(SPECIFICATION)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    print(f"check_rules: {args.odb}, {routed} routed nets")

    # Refuse a database whose signal nets are not all routed, since the rules judge the wires.
    unrouted = [net.getName() for net in block.getNets()
                if net.getSigType() not in ("POWER", "GROUND")
                and len(net.getITerms()) + len(net.getBTerms()) >= 2
                and net.getWire() is None]
    if unrouted:
        sys.exit(f"check_rules: {len(unrouted)} signal nets have no routed wire, such as {unrouted[0]}, "
                 f"so the rules cannot be judged")
    counts = {}
    results = {}

    # rule a: clock nets above the last stage only on met3 and met4, apart from via stacks
    print("rule a: clock trunks on " + " and ".join(rules["clock_layers"]))
    allowed = set(rules["clock_layers"])
    network = clock_nets(block)
    trunks = []
    for name in sorted(network):
        net = block.findNet(name)
        # An antenna diode is no stage of the tree, so a final-stage net keeps its exemption with one on it.
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                 and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        if any(not is_sink(iterm) for iterm in loads):
            trunks.append(net)
    violations = 0
    offenders = []
    for net in trunks:
        wire = net.getWire()
        if wire is None:
            continue
        for layer, x0, y0, x1, y1, via in wire_shapes(wire):
            if via or layer.getName() in allowed:
                continue
            # A via stack leaves landing pads no longer than two pitches; anything longer is a wire.
            if max(x1 - x0, y1 - y0) > 2 * layer.getPitch():
                violations += 1
                if violations <= 10:
                    print(f"  {net.getName()}: {(max(x1 - x0, y1 - y0)) / dbu:.2f} um on {layer.getName()} at ({x0 / dbu:.2f}, {y0 / dbu:.2f})")
                if len(offenders) < REPORT_OFFENDERS:
                    pin = pin_at(net, x0, y0, x1, y1)
                    offenders.append([f"({x0 / dbu:.2f}, {y0 / dbu:.2f}) - ({x1 / dbu:.2f}, {y1 / dbu:.2f})", layer.getName(),
                                      f"``{net.getName()}``", f"{max(x1 - x0, y1 - y0) / dbu:.2f} um piece"
                                      + (f" at {pin}" if pin else "")])
    print(f"  {len(network)} clock nets, {len(trunks)} above the last stage, {violations} violations")
    counts["a"] = violations
    stacks = ", ".join(f"{layer.getName()} {2 * layer.getPitch() / dbu:.2f} um" for layer in tech.getLayers()
                       if layer.getType() == "ROUTING" and layer.getName() not in allowed)
    results["a"] = {
        "count": violations,
        "offenders": offenders,
        "settings": [
            ["clock trunk layers", ", ".join(rules["clock_layers"]), "rules.json ``clock_layers``"],
            ["longest via stack pad", stacks, "two pitches of the layer, technology"],
        ],
        "summary": f"The check found {len(network)} clock nets, traced from the clock pins of flops, clock gates "
                   f"and SRAMs back to the ports. Of these, {len(trunks)} also drive a pin other than such a clock "
                   f"pin or an antenna diode, and so lie above the last stage. A piece of one of them on another layer that is longer "
                   f"than that layer's via stack pad is a violation.",
    }

    # rule b: one empty site each side of cells with six or more signal pins
    padded = set(rules["padded_masters"])
    print(f"rule b: {rules['padding_sites']} empty site beside {len(padded)} masters")
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    site = min((row.getSite().getWidth() for row in block.getRows()), default=0)
    if site == 0:
        sys.exit("check_rules: the database has no rows")
    gap = rules["padding_sites"] * site
    widest = max((x1 - x0 for cells in rows.values() for x0, x1, inst in cells), default=0)
    violations = 0
    checked = 0
    offenders = []
    for cells in rows.values():
        cells.sort(key=lambda cell: cell[0])
        for index, (x0, x1, inst) in enumerate(cells):
            if inst.getMaster().getName() not in padded:
                continue
            checked += 1
            neighbours = []
            for step in (-1, 1):
                other = index + step
                while 0 <= other < len(cells) and abs(cells[other][0] - x0) <= widest + gap:
                    y0, y1, cell = cells[other]
                    if y1 > x0 - gap and y0 < x1 + gap:
                        neighbours.append(cell)
                    other += step
            for other in neighbours:
                violations += 1
                if violations <= 10:
                    print(f"  {inst.getName()} ({inst.getMaster().getName()}) has {other.getName()} within one site")
                if len(offenders) < REPORT_OFFENDERS:
                    offenders.append([f"({x0 / dbu:.2f}, {inst.getBBox().yMin() / dbu:.2f})", "",
                                      f"``{inst.getName()}`` ({inst.getMaster().getName()})",
                                      f"``{other.getName()}`` within {rules['padding_sites']} site"])
    print(f"  {checked} padded cells, {violations} violations")
    counts["b"] = violations
    results["b"] = {
        "count": violations,
        "offenders": offenders,
        "settings": [
            ["empty sites each side", str(rules["padding_sites"]), "rules.json ``padding_sites``"],
            ["site width", f"{site / dbu:.2f} um", "rows of the database"],
            ["masters with six or more signal pins", str(len(padded)), "rules.json ``padded_masters``"],
        ],
        "summary": f"The check found {checked} placed cells of those masters. A cell of the same row that comes "
                   f"closer than {gap / dbu:.2f} um to one of them is a violation.",
    }

    # rule c: every fourth met4 track stays empty outside the SRAMs
    met4 = rules["met4"]
    layer4 = tech.findLayer("met4")
    offset = round(met4["offset_um"] * dbu)
    step = round(met4["pitch_um"] * met4["period"] * dbu)
    half = round(met4["width_um"] * dbu / 2)
    print(f"rule c: met4 tracks every {step / dbu:.2f} um from {offset / dbu:.2f} um stay empty outside the SRAMs")
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == args.macro]

    def inside_macro(x0, y0, x1, y1):
        return any(box.xMin() <= x0 and x1 <= box.xMax() and box.yMin() <= y0 and y1 <= box.yMax() for box in macros)

    def reserved_hits(x0, x1):
        first = math.ceil((x0 - half - offset) / step)
        last = math.floor((x1 + half - offset - 1) / step)
        return [offset + k * step for k in range(first, last + 1) if x0 < offset + k * step + half and offset + k * step - half < x1]

    shapes = []
    for net in block.getNets():
        if net.getWire() is not None:
            for layer, x0, y0, x1, y1, via in wire_shapes(net.getWire()):
                if layer == layer4:
                    shapes.append((net.getName(), x0, y0, x1, y1))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    for via_box in via.getBoxes():
                        if via_box.getTechLayer() == layer4:
                            shapes.append((net.getName(), x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax()))
                elif box.getTechLayer() == layer4:
                    shapes.append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() == layer4:
                    shapes.append((term.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    violations = 0
    offenders = []
    for name, x0, y0, x1, y1 in shapes:
        if inside_macro(x0, y0, x1, y1):
            continue
        for x in reserved_hits(x0, x1):
            violations += 1
            if violations <= 10:
                print(f"  {name}: met4 shape ({x0 / dbu:.2f}, {y0 / dbu:.2f}) - ({x1 / dbu:.2f}, {y1 / dbu:.2f}) on the reserved track at x = {x / dbu:.2f}")
            if len(offenders) < REPORT_OFFENDERS:
                pin = pin_at(block.findNet(name), x0, y0, x1, y1)
                offenders.append([f"({x0 / dbu:.2f}, {y0 / dbu:.2f}) - ({x1 / dbu:.2f}, {y1 / dbu:.2f})", "met4",
                                  f"``{name}``", f"on the track at x = {x / dbu:.2f} um"
                                  + (f", at {pin}" if pin else "")])
    print(f"  {len(shapes)} met4 shapes, {violations} violations")
    counts["c"] = violations
    results["c"] = {
        "count": violations,
        "offenders": offenders,
        "settings": [
            ["first met4 track", f"{met4['offset_um']:.2f} um", "rules.json ``met4.offset_um``"],
            ["met4 track pitch", f"{met4['pitch_um']:.2f} um", "rules.json ``met4.pitch_um``"],
            ["one track reserved in", str(met4["period"]), "rules.json ``met4.period``"],
            ["reserved track width", f"{met4['width_um']:.2f} um", "rules.json ``met4.width_um``"],
            ["SRAMs left out", f"{len(macros)} of {args.macro}", "``--macro``"],
        ],
        "summary": f"The reserved tracks lie every {step / dbu:.2f} um from x = {offset / dbu:.2f} um. The check "
                   f"read {len(shapes)} met4 shapes of wires, vias, supply straps and pins. A shape outside the "
                   f"SRAMs that overlaps a reserved track, taken as {2 * half / dbu:.2f} um wide, is a violation.",
    }

    # Write the report before the verdict, since a failing check is when it is needed most.
    if args.report:
        try:
            write_report(args.report, args.odb, args.rules, routed, texts, results)
        except OSError as error:
            sys.exit(f"check_rules: cannot write the report: {error}")
        print(f"check_rules: report in {args.report}")

    total = sum(counts.values())
    print("check_rules: " + ", ".join(f"rule {rule} {count}" for rule, count in counts.items()))
    if total:
        print(f"check_rules: {total} violations")
        sys.exit(1)
    print("check_rules: pass")


if __name__ == "__main__":
    main()
