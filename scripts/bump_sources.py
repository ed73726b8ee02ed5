import argparse
import sys

import odb

# BUMP PLAN
# Each rail has its bumps on a grid about 50 um apart: VDD over every other VDD strap on
# M9, VSS over the VSS strap just west of each of those, with the VSS rows halfway
# between the VDD rows. Both rails then have the same number of bumps. A bump is a
# 16 um pad, so it feeds its strap at five points over that length.
ROW_PITCH = 50.0
FIRST_ROW = {"VDD": 25.0, "VSS": 50.0}
FIRST_STRAP = {"VDD": 0, "VSS": 0}
PAD = 16.0
POINTS = 5
LAYER = "M9"


def straps(block, net_name, dbu):
    """Centre lines of the net's vertical straps on LAYER, as (x, y0, y1) in microns."""
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"error: no net {net_name}")
    found = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            if box.getDY() > box.getDX():
                found.add(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not found:
        sys.exit(f"error: {net_name} has no strap on {LAYER}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Writes the [power] sources of the top at its bump points.")
    parser.add_argument("database", help="database of the top with its grid")
    parser.add_argument("output", help="file for the TOML lines")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    lines = []
    for net_name in ("VDD", "VSS"):
        columns = straps(block, net_name, dbu)[FIRST_STRAP[net_name]::2]
        points = []
        for x, y0, y1 in columns:
            row = FIRST_ROW[net_name]
            while row < y1:
                for index in range(POINTS):
                    y = row - PAD / 2 + PAD * index / (POINTS - 1)
                    if y0 <= y <= y1:
                        points.append(f'["{LAYER}", {x:.3f}, {y:.3f}]')
                row += ROW_PITCH
        lines.append(f"sources.{net_name} = [\n  " + ",\n  ".join(points) + ",\n]")
        print(f"{net_name}: {len(columns)} columns, {len(points)} points", file=sys.stderr)
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
