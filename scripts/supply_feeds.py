#!/usr/bin/env python3
"""Supply feed points at the met5 strap ends"""

import argparse
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

BEGIN = "# begin supply feeds, written by scripts/supply_feeds.py from the power grid; do not edit"
END = "# end supply feeds"
NETS = ("VDD", "VSS")


def strap_ends(block):
    """Return each supply's feed points, one at each end of every met5 pin shape."""
    dbu = block.getDbUnitsPerMicron()
    feeds = {}
    for net in NETS:
        term = block.findBTerm(net)
        if term is None:
            sys.exit(f"supply_feeds: FAIL, the block has no pin {net}")
        points = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() != "met5":
                    continue
                if box.getDX() <= box.getDY():
                    sys.exit(f"supply_feeds: FAIL, a met5 shape of {net} does not run east to west")
                half = box.getDY() / 2
                y = (box.yMin() + box.yMax()) / 2 / dbu
                points.append((round((box.xMin() + half) / dbu, 3), round(y, 3)))
                points.append((round((box.xMax() - half) / dbu, 3), round(y, 3)))
        if not points:
            sys.exit(f"supply_feeds: FAIL, {net} has no met5 pin")
        feeds[net] = sorted(points, key=lambda point: (point[1], point[0]))
    return feeds


def section(feeds):
    """Write the feed points as the [power] table's sources keys."""
    lines = [BEGIN]
    for net, points in feeds.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["met5", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database with the power grid")
    parser.add_argument("config", help="sign-off configuration that holds the feed points")
    parser.add_argument("--write", action="store_true", help="write the feed points into the configuration")
    arguments = parser.parse_args()
    if odb is None:
        sys.exit("supply_feeds: FAIL, no odb module; run under openroad -python")

    # read the grid's met5 pins
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    feeds = strap_ends(block)
    print("supply_feeds: " + ", ".join(f"{net} {len(points) // 2} straps" for net, points in feeds.items()))

    # compare with, or write into, the configuration
    config = Path(arguments.config)
    text = config.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        sys.exit(f"supply_feeds: FAIL, {config} has no single feed section")
    start = text.index(BEGIN)
    stop = text.index(END) + len(END)
    wanted = section(feeds)
    if arguments.write:
        config.write_text(text[:start] + wanted + text[stop:])
        print(f"supply_feeds: wrote {config}")
    elif text[start:stop] != wanted:
        sys.exit(f"supply_feeds: FAIL, the feed points in {config} differ from the grid of {arguments.odb}")
    else:
        print(f"supply_feeds: PASS, {config} feeds every met5 strap at both ends")


if __name__ == "__main__":
    main()
