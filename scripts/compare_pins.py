import argparse
import pathlib
import sys

import odb


def fail(message):
    print(f"compare_pins: {message}")
    print("compare_pins: FAIL")
    sys.exit(2)


def open_block(path):
    if not pathlib.Path(path).is_file():
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                               bpin.getPlacementStatus()))
        found[bterm.getName()] = {
            "direction": bterm.getIoType(),
            "type": bterm.getSigType(),
            "shapes": sorted(shapes),
        }
    return found


def edge(shapes, die):
    sides = set()
    for _, x0, y0, x1, y1, _ in shapes:
        if x0 == die.xMin():
            sides.add("west")
        if x1 == die.xMax():
            sides.add("east")
        if y0 == die.yMin():
            sides.add("south")
        if y1 == die.yMax():
            sides.add("north")
    return sides.pop() if len(sides) == 1 else None


def um(value, dbu):
    return f"{value / dbu:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("reduced")
    parser.add_argument("--strip-um", type=float, required=True, help="how far the north edge moves south")
    arguments = parser.parse_args()

    base = open_block(arguments.base)
    reduced = open_block(arguments.reduced)
    dbu = base.getDbUnitsPerMicron()
    if reduced.getDbUnitsPerMicron() != dbu:
        fail("the databases have different units")
    strip = round(arguments.strip_um * dbu)
    differences = []

    # DIE
    base_die = base.getDieArea()
    reduced_die = reduced.getDieArea()
    expected = (base_die.xMin(), base_die.yMin(), base_die.xMax(), base_die.yMax() - strip)
    actual = (reduced_die.xMin(), reduced_die.yMin(), reduced_die.xMax(), reduced_die.yMax())
    print(f"die: base {' '.join(um(v, dbu) for v in (base_die.xMin(), base_die.yMin(), base_die.xMax(), base_die.yMax()))}, "
          f"reduced {' '.join(um(v, dbu) for v in actual)}")
    if actual != expected:
        differences.append(f"die: expected {' '.join(um(v, dbu) for v in expected)}, "
                           f"found {' '.join(um(v, dbu) for v in actual)}")

    # PIN SET
    base_pins = pins(base)
    reduced_pins = pins(reduced)
    print(f"pins: base {len(base_pins)}, reduced {len(reduced_pins)}")
    for name in sorted(set(base_pins) - set(reduced_pins)):
        differences.append(f"{name}: missing from the reduced revision")
    for name in sorted(set(reduced_pins) - set(base_pins)):
        differences.append(f"{name}: not in the base")

    # EACH PIN
    counts = {}
    north = []
    for name in sorted(set(base_pins) & set(reduced_pins)):
        old = base_pins[name]
        new = reduced_pins[name]
        for key in ("direction", "type"):
            if old[key] != new[key]:
                differences.append(f"{name}: {key} {old[key]} in the base, {new[key]} in the reduced revision")
        if old["type"] in ("POWER", "GROUND"):
            side = "supply"
            wanted = old["shapes"]
        else:
            side = edge(old["shapes"], base_die)
            if side is None:
                differences.append(f"{name}: lies on no single edge of the base die")
                continue
            wanted = old["shapes"]
            if side == "north":
                wanted = sorted((layer, x0, y0 - strip, x1, y1 - strip, status)
                                for layer, x0, y0, x1, y1, status in old["shapes"])
                north.append(name)
            if edge(new["shapes"], reduced_die) != side:
                differences.append(f"{name}: no longer on the {side} edge")
        counts[side] = counts.get(side, 0) + 1
        if new["shapes"] != wanted:
            for shape in sorted(set(wanted) - set(new["shapes"])):
                differences.append(f"{name}: {side} shape {shape[0]} ({um(shape[1], dbu)}, {um(shape[2], dbu)}) to "
                                   f"({um(shape[3], dbu)}, {um(shape[4], dbu)}) {shape[5]} expected, not found")
            for shape in sorted(set(new["shapes"]) - set(wanted)):
                differences.append(f"{name}: {side} shape {shape[0]} ({um(shape[1], dbu)}, {um(shape[2], dbu)}) to "
                                   f"({um(shape[3], dbu)}, {um(shape[4], dbu)}) {shape[5]} found instead")

    # NORTH ORDER AND SPACING
    def order(found, names):
        placed = sorted((min(shape[1] for shape in found[name]["shapes"]), name) for name in names)
        return [name for _, name in placed], [b[0] - a[0] for a, b in zip(placed, placed[1:])]

    base_order, base_spacing = order(base_pins, north)
    reduced_order, reduced_spacing = order(reduced_pins, north)
    if base_order != reduced_order:
        differences.append("north pins: order differs")
    elif base_spacing != reduced_spacing:
        differences.append("north pins: spacing differs")
    print(f"north pins: {len(north)}, expected {arguments.strip_um:.3f} um lower with the same x, order and spacing")
    print("pins compared: " + ", ".join(f"{side} {counts[side]}" for side in sorted(counts)))

    for line in differences:
        print(f"difference: {line}")
    if differences:
        print(f"compare_pins: FAIL, {len(differences)} differences")
        sys.exit(1)
    print("compare_pins: PASS")


main()
