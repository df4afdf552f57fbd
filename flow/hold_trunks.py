#!/usr/bin/env python3
"""Hold routed clock trunks as special wiring while the detailed router routes the other nets.

The detailed router rips up and reroutes any regular net where it mends a marker, and took routed clock trunks onto
met1 and met2 so (rule a): route_18's route stage left 256 pieces on 81 trunks, where its trunk stage had left none.
Special wiring is fixed for the router. This script, run under OpenROAD's Python, gives each held net a special wire
with one box for each segment and via of its routed wire, detaches the routed wire, which stays in the block, sets
its guides aside, disconnects its cell pins, and marks the net special. release_trunks in flow/clock_trunks.tcl undoes it after the route.

Usage: hold_trunks.py IN.odb OUT.odb TABLE
The held nets are the routed clock trunks as scripts/check_rules.py traces them for rule a: the clock nets that drive
a pin other than a clock pin of a flop, clock gate or SRAM, or an antenna diode. TABLE gets one line per held net
(name, wire id, box count, dont-touch flag, disconnected pins) and TABLE.guides its guides.
"""

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_rules import clock_nets, is_sink  # noqa: E402


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.split("\n\n")[-1])
    source, target, table = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    nets = []
    for name in sorted(clock_nets(block)):
        net = block.findNet(name)
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                 and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        if any(not is_sink(iterm) for iterm in loads):
            nets.append(net)

    held = []
    guides = []
    for net in nets:
        if net.isSpecial() or net.getWire() is None:
            continue
        wire = net.getWire()
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        boxes = 0
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        sys.exit(f"hold_trunks: {net.getName()} has a block via, which this script does not copy")
                    box = odb.dbSBox_create(swire, via, item.point.getX(), item.point.getY(), "NONE")
                else:
                    box = odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                            shape.yMax(), "NONE")
                if box is None:
                    sys.exit(f"hold_trunks: cannot copy a shape of {net.getName()}")
                boxes += 1
        if boxes == 0:
            sys.exit(f"hold_trunks: the wire of {net.getName()} has no shapes")
        for guide in net.getGuides():
            rect = guide.getBox()
            via_layer = guide.getViaLayer()
            guides.append(f"{net.getName()} {guide.getLayer().getName()} {via_layer.getName() if via_layer else '-'} "
                          f"{rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()} {int(guide.isCongested())} "
                          f"{int(guide.isJumper())} {int(guide.isConnectedToTerm())}")
        # The router reads the guides of special nets too, and stops on DRT-0218 where they do not reach the pins.
        net.clearGuides()
        # The router crashed on writing back the access points of a special net's pins (signal 11 in
        # dbITerm::setAccessPoint), so the pins are disconnected while the net is held. A port stays on its net.
        kept = net.isDoNotTouch()
        net.setDoNotTouch(False)
        pins = []
        for iterm in list(net.getITerms()):
            pins.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
            iterm.disconnect()
        wire.detach()
        net.setSpecial()
        held.append(f"{net.getName()} {wire.getId()} {boxes} {int(kept)} {' '.join(pins)}")

    if not held:
        sys.exit(f"hold_trunks: no routed net to hold in {source}")
    odb.write_db(db, target)
    with open(table, "w") as out:
        out.write("".join(line + "\n" for line in held))
    with open(table + ".guides", "w") as out:
        out.write("".join(line + "\n" for line in guides))
    print(f"hold_trunks: {len(held)} routed nets held as special wiring in {target}")


if __name__ == "__main__":
    main()
