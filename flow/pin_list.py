import argparse
import csv
import pathlib
import re
import sys

import odb

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "feedthrough"}


def open_block(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f"pin_list: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"pin_list: {path} holds no design")
    return chip.getBlock()


# A signal pin belongs to the edge that its shape touches. Supply pins are straps reached from above, listed as
# "area" even where a strap meets the outline, as the M9 pins meet the reduced revision's north edge.
def edge(bterm, box, die):
    if bterm.getSigType() in ("POWER", "GROUND"):
        return "area"
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return "+".join(sides) if sides else "area"


def name_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="pin shapes of a final database, in um")
    parser.add_argument("database")
    parser.add_argument("output")
    arguments = parser.parse_args()

    block = open_block(arguments.database)
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    digits = len(str(units)) - 1

    def um(value):
        return f"{value / units:.{digits}f}"

    rows = []
    for bterm in block.getBTerms():
        shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not shapes:
            sys.exit(f"pin_list: {bterm.getName()} has no pin shape")
        for box in shapes:
            rows.append((bterm.getName(), DIRECTIONS.get(bterm.getIoType(), bterm.getIoType().lower()),
                         edge(bterm, box, die), box.getTechLayer().getName(), box.xMin(), box.yMin(),
                         box.getDX(), box.getDY()))
    if not rows:
        sys.exit(f"pin_list: {arguments.database} has no pins")
    rows.sort(key=lambda row: (name_key(row[0]), row[4], row[5]))

    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with output.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um"])
        for name, direction, side, layer, x, y, width, height in rows:
            writer.writerow([name, direction, side, layer, um(x), um(y), um(width), um(height)])

    # SUMMARY
    counts = {}
    for row in rows:
        counts[(row[2], row[3])] = counts.get((row[2], row[3]), 0) + 1
    print(f"pin_list: {len(block.getBTerms())} pins, {len(rows)} shapes, die {um(die.dx())} x {um(die.dy())} um")
    for (side, layer), count in sorted(counts.items()):
        print(f"pin_list: {side:6s} {layer:4s} {count}")


if __name__ == "__main__":
    main()
