#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import json
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

ROOT = pathlib.Path(__file__).resolve().parent.parent

# outline frozen at RTL freeze, in um
FROZEN_OUTLINE = (2805.54, 1754.20)


def read_settings(path):
    """Read the plain 'set name value' lines of the flow settings, braces kept as lists."""
    settings = {}
    text = path.read_text()
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end].split()
        else:
            settings[match.group(1)] = text[start:text.index("\n", start)].strip()
    return settings


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            print(f"FAIL {message}")
            self.failures += 1
        return condition

    def section(self, name, failures_before):
        state = "ok" if self.failures == failures_before else "failed"
        print(f"{name}: {state}")


def side_of(box, die):
    """The die edge that a pin box touches."""
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pin_side(inst, pin):
    """The side of an instance's bounding box nearest to one of its pins."""
    box = inst.findITerm(pin).getBBox()
    outline = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": x - outline.xMin(),
        "east": outline.xMax() - x,
        "south": y - outline.yMin(),
        "north": outline.yMax() - y,
    }
    return min(distances, key=distances.get)


def clock_port(net):
    """Follow a clock net back through buffers and gates to its port."""
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def through_buffers(net, depth=16):
    """The input pins that a net reaches directly or through buffers, and the ports it reaches."""
    pins, ports = [], [term.getName() for term in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        buffer = inst.findITerm("X")
        if depth and inst.findITerm("A") is not None and buffer is not None and buffer.getNet() is not None and len(
                [pin for pin in inst.getITerms() if pin.isInputSignal()]) == 1:
            more_pins, more_ports = through_buffers(buffer.getNet(), depth - 1)
            pins += more_pins
            ports += more_ports
        else:
            pins.append(iterm)
    return pins, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--metrics", help="the placement metrics file; default: reports/ beside the database")
    parser.add_argument("--outline", nargs=2, type=float, default=FROZEN_OUTLINE, metavar=("WIDTH", "HEIGHT"),
                        help="the frozen die outline in um")
    args = parser.parse_args()

    # Rerun under OpenROAD's Python, which has the database reader.
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("check_floorplan: openroad not found")
        command = [openroad, "-python", "-no_splash", "-no_init", "-exit", __file__] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    settings = read_settings(pathlib.Path(args.settings))
    database = odb.dbDatabase.create()
    if not os.path.exists(args.odb):
        sys.exit(f"check_floorplan: {args.odb} not found")
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    check = Check()
    print(f"check_floorplan: {args.odb}, die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um")

    # outline
    before = check.failures
    width, height = args.outline
    check.expect((die.xMin(), die.yMin()) == (0, 0) and (die.dx(), die.dy()) == (round(width * dbu), round(height * dbu)),
                 f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, frozen outline {width:.2f} x {height:.2f} um")
    check.section(f"outline {width:.2f} x {height:.2f} um", before)

    # macros
    before = check.failures
    sram_master = settings["sram_master"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_master]
    check.expect(len(macros) == 10, f"{len(macros)} SRAMs, expected 10")
    grid = database.getTech().getManufacturingGrid()
    margin = round(float(settings["edge_margin"]) * dbu)
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is {inst.getPlacementStatus()}, not fixed")
        check.expect(all(value % grid == 0 for value in (box.xMin(), box.yMin())), f"{name} is off the manufacturing grid")
        check.expect(box.xMin() >= die.xMin() + margin - grid and box.xMax() <= die.xMax() - margin + grid
                     and box.yMin() >= die.yMin() + margin - grid and box.yMax() <= die.yMax() - margin + grid,
                     f"{name} leaves the edge margin")
        for other in macros:
            if other is not inst and other.getName() > name:
                far = other.getBBox()
                apart = box.xMax() <= far.xMin() or far.xMax() <= box.xMin() or box.yMax() <= far.yMin() or far.yMax() <= box.yMin()
                check.expect(apart, f"{name} overlaps {other.getName()}")
    check.section("macros inside the die, on grid, apart", before)

    # orientations and order along both rows
    before = check.failures
    slots = {}
    for inst in macros:
        match = re.search(r"u_(band|current|field)_(\d+)", inst.getName())
        if check.expect(match is not None, f"{inst.getName()} has no slot name"):
            slots[f"{match.group(1)}_{match.group(2)}"] = inst
    middle = (die.yMin() + die.yMax()) / 2
    for row_name, control_side in (("north_row", "south"), ("south_row", "north")):
        data_side = "east"
        order = []
        for slot in settings[row_name]:
            if slot == "|":
                data_side = "west"
                continue
            inst = slots.get(slot)
            if not check.expect(inst is not None, f"no SRAM for slot {slot}"):
                continue
            order.append(inst)
            box = inst.getBBox()
            check.expect(box.getDY() > box.getDX(), f"{slot} is not upright")
            in_row = box.yMin() > middle if row_name == "north_row" else box.yMax() < middle
            check.expect(in_row, f"{slot} is not in the {row_name.replace('_', ' ')}")
            side = pin_side(inst, "dout0[0]")
            check.expect(side == data_side, f"{slot} ({inst.getOrient()}) has its data pins {side}, expected {data_side}")
            side = pin_side(inst, "clk0")
            check.expect(side == control_side, f"{slot} ({inst.getOrient()}) has its control pins {side}, expected {control_side}")
        xs = [inst.getBBox().xMin() for inst in order]
        check.expect(xs == sorted(xs), f"{row_name} is out of order from west to east")
    check.section("SRAM orientations and row order", before)

    # keep-outs: no cell in a macro's halo, except on the row strips along the long SRAM edges
    before = check.failures
    halo = round(float(settings["macro_halo"]) * dbu)
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo, inst.getName()))
    strips = [row.getBBox() for row in block.getRows() if row.getName().startswith("STRIP_")]
    site_width = block.getRows()[0].getSite().getWidth() if block.getRows() else 1
    clearance = round(float(settings["strip_clearance"]) * dbu)
    width = round(float(settings["strip_width"]) * dbu)
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for strip in strips:
        covered = any(box.xMin() <= strip.xMin() and strip.xMax() <= box.xMax() and box.yMin() <= strip.yMin()
                      and strip.yMax() <= box.yMax() for box in soft)
        if not check.expect(covered, f"strip row at ({strip.xMin() / dbu:.2f}, {strip.yMin() / dbu:.2f}) has no soft blockage over it"):
            break
        beside = [inst for inst in macros
                  if strip.yMin() >= inst.getBBox().yMin() and strip.yMax() <= inst.getBBox().yMax()
                  and (clearance <= inst.getBBox().xMin() - strip.xMax() < clearance + site_width
                       or clearance <= strip.xMin() - inst.getBBox().xMax() < clearance + site_width)]
        if not check.expect(len(beside) == 1 and strip.dx() <= width,
                            f"strip row at ({strip.xMin() / dbu:.2f}, {strip.yMin() / dbu:.2f}) is not a {settings['strip_width']} um strip beside one SRAM edge"):
            break
    # Merge the strip rows of one span into one box each, which makes the test of every cell quick.
    spans = sorted({(strip.xMin(), strip.xMax()) for strip in strips})
    boxes = []
    for x0, x1 in spans:
        rows = sorted((strip.yMin(), strip.yMax()) for strip in strips if (strip.xMin(), strip.xMax()) == (x0, x1))
        start, end = rows[0]
        for low, high in rows[1:]:
            if low > end:
                boxes.append((x0, start, x1, end))
                start = low
            end = max(end, high)
        boxes.append((x0, start, x1, end))
    in_strips = set()
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(box.xMin() >= x0 and box.xMax() <= x1 and box.yMin() >= y0 and box.yMax() <= y1 for x0, y0, x1, y1 in boxes):
            in_strips.add(inst.getName())
            continue
        for x0, y0, x1, y1, name in zones:
            if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                intruders += 1
                if intruders <= 10:
                    check.expect(False, f"{inst.getName()} lies in the halo of {name}")
    if intruders > 10:
        check.expect(False, f"{intruders} cells in all lie in SRAM halos")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check.expect(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")
    print(f"  {len(strips)} strip rows, {len(in_strips)} cells on them")
    check.section(f"halos of {settings['macro_halo']} um clear but for the row strips", before)

    # keep-outs: a met4 blockage on every fourth met4 track outside the SRAMs
    before = check.failures
    rules_path = pathlib.Path(args.odb).parent / "rules" / "rules.json"
    if check.expect(rules_path.exists(), f"{rules_path} not found"):
        met4 = json.loads(rules_path.read_text())["met4"]
        step = round(met4["pitch_um"] * met4["period"] * dbu)
        half = round(met4["width_um"] * dbu / 2)
        offset = round(met4["offset_um"] * dbu)

        # A blockage beside an SRAM is narrowed away from its edge, so count it for the track that it overlaps.
        blocked = {}
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer().getName() == "met4":
                track = offset + round(((box.xMin() + box.xMax()) / 2 - offset) / step) * step
                if box.xMin() < track + half and track - half < box.xMax():
                    blocked[track] = blocked.get(track, 0) + box.yMax() - box.yMin()
        missing = []
        x = offset
        while x < die.xMax():
            covered = sum(min(box.yMax(), die.yMax()) - max(box.yMin(), die.yMin()) for box in (inst.getBBox() for inst in macros)
                          if box.xMin() < x + half and x - half < box.xMax())
            if blocked.get(x, 0) < die.dy() - covered:
                missing.append(x / dbu)
            x += step
        check.expect(not missing, f"{len(missing)} reserved met4 tracks not blocked over their length, such as x = {missing[:3]} um")
        print(f"  {len(blocked)} reserved met4 tracks blocked, one in {met4['period']}")
    check.section("reserved met4 tracks blocked", before)

    # pin edges and layers
    before = check.failures
    allowed_layers = set()
    bottom, top = settings["signal_layers"].split("-")
    names = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    allowed_layers = set(names[names.index(bottom):names.index(top) + 1])
    check.expect(top == "met4", f"signal layers end at {top}, not met4")
    clock_bottom, clock_top = settings["clock_layers"].split("-")
    check.expect((clock_bottom, clock_top) == ("met3", "met4"), f"clock layers {settings['clock_layers']}, not met3-met4")
    north = [box for inst in macros for box in [inst.getBBox()] if box.yMin() > middle]
    column = sorted(north, key=lambda box: box.xMin())
    gaps = [(column[i].xMax(), column[i + 1].xMin()) for i in range(len(column) - 1)]
    column_span = max(gaps, key=lambda gap: gap[1] - gap[0])
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    check.expect(box.getTechLayer().getName() == "met5", f"supply pin {name} on {box.getTechLayer().getName()}")
            continue
        expected = [side for side in ("north", "east", "west")
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings[f"{side}_ports"])]
        if not check.expect(len(expected) == 1, f"port {name} matches edges {expected}"):
            continue
        pins = term.getBPins()
        if not check.expect(len(pins) > 0 and term.getFirstPinPlacementStatus() != "NONE", f"port {name} has no placed pin"):
            continue
        for pin in pins:
            for box in pin.getBoxes():
                side = side_of(box, die)
                check.expect(side == expected[0], f"port {name} is on the {side} edge, expected {expected[0]}")
                check.expect(box.getTechLayer().getName() in allowed_layers, f"port {name} is on {box.getTechLayer().getName()}")
                if expected[0] == "north" and name.startswith("fs_"):
                    check.expect(column_span[0] <= box.xMin() and box.xMax() <= column_span[1], f"port {name} is not above the column")
    check.section("pin edges and layers", before)

    # signal wires within met1 to met4
    before = check.failures
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for box in wire.getGeometry(False):
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                check.expect(layer.getName() in allowed_layers, f"net {net.getName()} has a wire on {layer.getName()}")
    check.section("routing layers met1-met4", before)

    # scan chains per clock domain, at most the limit each
    before = check.failures
    limit = int(settings["scan_chain_limit"])
    excluded = settings["scan_exclude"]
    chained = set()
    chains = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_in_")),
                    key=lambda term: int(term.getName().rsplit("_", 1)[1]))
    check.expect(len(chains) > 0, "no scan chains")
    for term in chains:
        index = term.getName().rsplit("_", 1)[1]
        net = term.getNet()
        flops = []
        domains = set()
        while True:
            loads, ports = through_buffers(net)
            scan_pins = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            if not scan_pins:
                break
            check.expect(len(scan_pins) == 1, f"chain {index}: net {net.getName()} feeds {len(scan_pins)} scan inputs")
            inst = scan_pins[0].getInst()
            if inst.getName() in chained:
                check.expect(False, f"chain {index} loops at {inst.getName()}")
                break
            flops.append(inst)
            chained.add(inst.getName())
            domains.add(clock_port(inst.findITerm("CLK").getNet()))
            net = inst.findITerm("Q").getNet()
        check.expect(f"scan_out_{index}" in ports, f"chain {index} does not reach scan_out_{index}")
        check.expect(0 < len(flops) <= limit, f"chain {index} has {len(flops)} flops, limit {limit}")
        check.expect(len(domains) == 1 and None not in domains, f"chain {index} mixes clock domains {domains}")
        for inst in flops:
            check.expect(not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded),
                         f"chain {index} holds synchronizer flop {inst.getName()}")
        print(f"  chain {index}: {len(flops)} flops on {next(iter(domains), None)}")
    scan_flops = [inst.getName() for inst in block.getInsts()
                  if re.match(r"sky130_fd_sc_hd__s?e?sdf|sky130_fd_sc_hd__sedf", inst.getMaster().getName())]
    missing = [name for name in scan_flops if name not in chained]
    check.expect(not missing, f"{len(missing)} scan flops on no chain, such as {missing[:3]}")
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sky130_fd_sc_hd__e?df", inst.getMaster().getName())
             and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
    check.expect(not plain, f"{len(plain)} flops left without scan, such as {plain[:3]}")
    check.section(f"scan chains of at most {limit} flops, one clock each", before)

    # utilization: cells over the rows, which leave out the SRAMs, their halos and the row strips in them
    before = check.failures
    tap = settings["tap_cell"]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and not inst.getMaster().isFiller() and inst.getMaster().getName() != tap
                    and inst.getName() not in in_strips)
    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows() if not row.getName().startswith("STRIP_"))
    placed = 100.0 * cell_area / row_area
    metrics = pathlib.Path(args.metrics) if args.metrics else pathlib.Path(args.odb).parent / "reports" / "place_metrics.txt"
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    if check.expect(metrics.exists(), f"{metrics} not found"):
        values = dict(line.split() for line in metrics.read_text().splitlines() if line.strip())
        start = float(values["utilization_pct"])
        print(f"  utilization {start:.1f}% at the start of placement, {placed:.1f}% placed")
        check.expect(abs(start - target) <= tolerance, f"starting utilization {start:.1f}%, target {target:.0f} +/- {tolerance:.0f}%")
        check.expect(start <= placed, f"placed utilization {placed:.1f}% below the start {start:.1f}%")
    check.section(f"utilization near {settings['target_utilization']}%", before)

    if check.failures:
        print(f"check_floorplan: {check.failures} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
