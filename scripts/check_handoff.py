#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import statistics
import sys

TOKEN = re.compile(r"""
    (?P<open>\w+)\s*\((?P<open_args>[^)]*)\)\s*\{
  | (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;
  | (?P<simple>\w+)\s*:\s*(?P<value>[^;\n]*?)\s*;?\s*(?=\n|$)
  | (?P<close>\})
  | (?P<space>\s+)
""", re.VERBOSE)
CHECK_TYPES = ("setup_rising", "hold_rising")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit(f"check_handoff: {message}")


# LIBERTY
# Groups become (kind, name, attributes, children); a complex attribute keeps its quoted text.
def parse_liberty(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL).replace("\\\n", "")
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if found is None:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text '{text[position:position + 40].strip()}'")
        position = found.end()
        if found["open"]:
            group = (found["open"], found["open_args"].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif found["complex"]:
            stack[-1][2][found["complex"]] = found["complex_args"].strip()
        elif found["simple"]:
            stack[-1][2][found["simple"]] = found["value"].strip().strip('"')
        elif found["close"]:
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def pins(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from pins(child)


# Clock-to-output delay of each output at the smallest load of its table, rise and fall.
def output_arcs(path, cell_name):
    library = parse_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != [cell_name]:
        fail(f"{path}: cells {[cell[1] for cell in cells]}, expected {cell_name}")
    arcs = {}
    for pin in pins(cells[0]):
        if pin[2].get("direction") != "output":
            continue
        for timing in pin[3]:
            if timing[0] != "timing" or timing[2].get("timing_type") != "rising_edge":
                continue
            for table in timing[3]:
                if table[0] in ("cell_rise", "cell_fall"):
                    values = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table[2].get("values", ""))
                    if not values:
                        fail(f"{path}: {pin[1]} {table[0]} has no values")
                    arcs[(pin[1], table[0])] = float(values[0])
    if not arcs:
        fail(f"{path}: no clock-to-output arcs")
    return library[2], arcs


def check_liberty(arguments):
    corners = dict(zip(("slow", "typical", "fast"), (arguments.slow, arguments.typical, arguments.fast)))
    headers = {}
    arcs = {}
    for corner, path in corners.items():
        headers[corner], arcs[corner] = output_arcs(path, arguments.cell)
    if not arcs["slow"].keys() == arcs["typical"].keys() == arcs["fast"].keys():
        fail("the three corners have different clock-to-output arcs")

    # A view written with another corner loaded keeps the slow clock-to-output, so every fast arc must lie
    # clearly below its slow one.
    misses = []
    ratios = []
    for key in sorted(arcs["slow"]):
        slow, typical, fast = (arcs[corner][key] for corner in corners)
        ratios.append(fast / slow)
        if not fast < typical < slow or fast > arguments.ratio * slow:
            misses.append(f"{key[0]} {key[1]}: {slow:.1f} / {typical:.1f} / {fast:.1f} ps")
    for corner in corners:
        values = list(arcs[corner].values())
        print(f"check_handoff: {corner:7s} {headers[corner].get('nom_voltage')} V "
              f"{headers[corner].get('nom_temperature')} C, {len(values)} arcs, clock to output "
              f"{min(values):.1f} to {max(values):.1f} ps, median {statistics.median(values):.1f} ps")
    print(f"check_handoff: fast over slow {min(ratios):.3f} to {max(ratios):.3f}, at most {arguments.ratio}")
    if misses:
        for line in misses[:10]:
            print(f"check_handoff: out of corner order: {line}")
        fail(f"{len(misses)} clock-to-output arcs are not in corner order")


# ENABLE
# A delivered view must carry the setup and hold of the scan enable, or mode shift at the chip does not time it.
def enable_checks(path, cell_name, pin_name, clock):
    library = parse_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != [cell_name]:
        fail(f"{path}: cells {[cell[1] for cell in cells]}, expected {cell_name}")
    found = [pin for pin in pins(cells[0]) if pin[1] == pin_name]
    if len(found) != 1 or found[0][2].get("direction") != "input":
        fail(f"{path}: no input pin {pin_name}")
    checks = {}
    for timing in found[0][3]:
        kind = timing[2].get("timing_type")
        if timing[0] != "timing" or kind not in CHECK_TYPES:
            continue
        if timing[2].get("related_pin") != clock:
            fail(f"{path}: {pin_name} {kind} is related to {timing[2].get('related_pin')}, not {clock}")
        values = []
        for table in timing[3]:
            if table[0] in ("rise_constraint", "fall_constraint"):
                values += [float(value) for value in NUMBER.findall(table[2].get("values", ""))]
        if not values:
            fail(f"{path}: {pin_name} {kind} has no values")
        checks[kind] = values
    return checks


def check_enable(arguments):
    misses = []
    for path in arguments.views:
        checks = enable_checks(path, arguments.cell, arguments.pin, arguments.clock)
        absent = [kind for kind in CHECK_TYPES if kind not in checks]
        if absent:
            misses.append(path)
            print(f"check_handoff: {path}: {arguments.pin} has no {' or '.join(absent)}")
            continue
        print(f"check_handoff: {path}: {arguments.pin} setup "
              f"{' / '.join(f'{value:.1f}' for value in checks['setup_rising'])} ps, hold "
              f"{' / '.join(f'{value:.1f}' for value in checks['hold_rising'])} ps to {arguments.clock}")
    if misses:
        fail(f"{len(misses)} of {len(arguments.views)} views have no setup and hold on {arguments.pin}: "
             f"{', '.join(misses)}")


# FUNCTIONAL ARCS
# The view with the enable timed must equal the functional view of its database in everything but the enable's
# own timing groups. Groups are matched by kind, name and the timing attributes, so a difference is named.
# The scan flops' checks on SI have when conditions on SE, which case analysis of scan_en at 0 turns off. With
# the enable timed they count as well, so a scan input's setup or hold may only grow, never shrink.


def without_timing(group, pin_name):
    kind, name, attributes, children = group
    if kind == "pin" and name == pin_name:
        return (kind, name, attributes, [child for child in children if child[0] != "timing"])
    return (kind, name, attributes, [without_timing(child, pin_name) for child in children])


def keyed(children):
    groups = {}
    for child in children:
        label = child[0] + (f"({child[1]})" if child[1] else "")
        if child[0] == "timing":
            label += "[" + " ".join(child[2][key] for key in ("related_pin", "timing_type", "timing_sense")
                                    if child[2].get(key)) + "]"
        count = sum(1 for key in groups if key[0] == label)
        groups[(label, count)] = child
    return groups


def compare_groups(left, right, place, context, arguments, found, grown):
    if left[0] == "pin":
        context = dict(context, pin=left[1])
    elif left[0] == "timing":
        context = dict(context, check=left[2].get("timing_type"))
    for key in sorted(set(left[2]) | set(right[2])):
        first, second = left[2].get(key), right[2].get(key)
        if first == second:
            continue
        if key == "values" and context.get("check") in CHECK_TYPES and \
                any(fnmatch.fnmatchcase(context.get("pin", ""), pattern) for pattern in arguments.conditional):
            before = [float(value) for value in NUMBER.findall(first or "")]
            after = [float(value) for value in NUMBER.findall(second or "")]
            if before and len(before) == len(after) and all(b >= a for a, b in zip(before, after)):
                grown.append((max(b - a for a, b in zip(before, after)), place))
                continue
        found.append(f"{place}: {key} {first} against {second}")
    left_children = keyed(left[3])
    right_children = keyed(right[3])
    for key in left_children.keys() | right_children.keys():
        here = f"{place}/{key[0]}" + (f"#{key[1]}" if key[1] else "")
        if key not in right_children:
            found.append(f"{here}: only in the first")
        elif key not in left_children:
            found.append(f"{here}: only in the second")
        else:
            compare_groups(left_children[key], right_children[key], here, context, arguments, found, grown)


def count_timing(group):
    return sum(1 for child in group[3] if child[0] == "timing") + sum(count_timing(child) for child in group[3])


def check_functional(arguments):
    functional = parse_liberty(arguments.functional)
    timed = parse_liberty(arguments.timed)
    for path, library in ((arguments.functional, functional), (arguments.timed, timed)):
        cells = [group for group in library[3] if group[0] == "cell"]
        if [cell[1] for cell in cells] != [arguments.cell]:
            fail(f"{path}: cells {[cell[1] for cell in cells]}, expected {arguments.cell}")
    stripped = without_timing(timed, arguments.pin)
    found = []
    grown = []
    compare_groups(without_timing(functional, arguments.pin), stripped, "library", {}, arguments, found, grown)
    taken = count_timing(timed) - count_timing(stripped)
    if taken == 0:
        fail(f"{arguments.timed}: {arguments.pin} has no timing groups, so it is not timed")
    print(f"check_handoff: {arguments.timed}: {taken} timing groups of {arguments.pin} taken out, "
          f"{count_timing(stripped)} compared with {arguments.functional}")
    for increase, place in sorted(grown, reverse=True)[:arguments.show]:
        print(f"check_handoff: grown by {increase:.1f} ps: {place}")
    if grown:
        print(f"check_handoff: {len(grown)} checks of {' '.join(arguments.conditional)} grown, by at most "
              f"{max(increase for increase, place in grown):.1f} ps")
    # The differences go with the failure, since make writes the output above to a file.
    if found:
        lines = [f"differs: {line}" for line in sorted(found)[:arguments.show]]
        fail("\ncheck_handoff: ".join(lines + [f"{len(found)} differences in the functional arcs"]))
    print("check_handoff: every other arc equal")


# GDS
# Every cell must hold shapes, or a child that does, except the fake SRAMs, which have no layout. Each partition
# must be placed in the top with layout of its own.
def check_gds(arguments):
    import klayout.db

    layout = klayout.db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"{arguments.gds}: top cells {tops}, expected {arguments.top}")
    top = layout.cell(arguments.top)
    layers = list(layout.layer_indexes())

    filled = set()
    empty = []
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in layers) or \
                any(child in filled for child in cell.each_child_cell()):
            filled.add(index)
        else:
            empty.append(cell.name)
    allowed = re.compile(arguments.empty)
    missing = [name for name in empty if not allowed.fullmatch(name)]
    if missing:
        fail(f"{arguments.gds}: {len(missing)} cells without layout: {', '.join(sorted(missing)[:10])}")

    for name in arguments.partition:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{arguments.gds}: no cell {name}")
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        own = sum(cell.shapes(layer).size() for layer in layers)
        children = cell.child_cells()
        if placed == 0 or own == 0 or children == 0:
            fail(f"{arguments.gds}: {name} is placed {placed} times with {own} shapes and {children} child cells")
        print(f"check_handoff: {name} placed {placed} times, {own} shapes of its own, {children} child cells")
    print(f"check_handoff: {arguments.gds}: {layout.cells()} cells, empty only {', '.join(sorted(empty)) or 'none'}")


# FOLDER
def check_folder(arguments):
    folder = pathlib.Path(arguments.folder)
    if not folder.is_dir():
        fail(f"no folder {folder}")
    present = {path.name for path in folder.iterdir()}
    missing = [name for name in arguments.files if name not in present or (folder / name).stat().st_size == 0]
    extra = sorted(present - set(arguments.files))
    missing += [source for source in arguments.sources
                if not pathlib.Path(source).is_file() or pathlib.Path(source).stat().st_size == 0]
    if missing:
        fail(f"{folder}: missing or empty: {', '.join(missing)}")
    if extra:
        fail(f"{folder}: not a view of the hand-off: {', '.join(extra)}")
    print(f"check_handoff: {folder}: {len(arguments.files)} files")


def main():
    parser = argparse.ArgumentParser(description="checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    liberty = commands.add_parser("liberty", help="clock-to-output arcs in corner order")
    liberty.add_argument("slow")
    liberty.add_argument("typical")
    liberty.add_argument("fast")
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--ratio", type=float, default=0.9, help="largest fast over slow arc")
    liberty.set_defaults(run=check_liberty)

    enable = commands.add_parser("enable", help="setup and hold on the scan enable")
    enable.add_argument("views", nargs="+")
    enable.add_argument("--cell", required=True)
    enable.add_argument("--pin", default="scan_en")
    enable.add_argument("--clock", default="clk")
    enable.set_defaults(run=check_enable)

    functional = commands.add_parser("functional", help="two views equal but for the enable's checks")
    functional.add_argument("functional")
    functional.add_argument("timed")
    functional.add_argument("--cell", required=True)
    functional.add_argument("--pin", default="scan_en")
    functional.add_argument("--conditional", nargs="*", default=["scan_in*"], help="inputs whose checks may only grow")
    functional.add_argument("--show", type=int, default=10, help="differences printed")
    functional.set_defaults(run=check_functional)

    gds = commands.add_parser("gds", help="partitions merged, no cell without layout")
    gds.add_argument("gds")
    gds.add_argument("--top", required=True)
    gds.add_argument("--partition", action="append", default=[])
    gds.add_argument("--empty", default="fake.*", help="cells that may have no layout")
    gds.set_defaults(run=check_gds)

    folder = commands.add_parser("folder", help="exactly the listed files")
    folder.add_argument("folder")
    folder.add_argument("files", nargs="+")
    folder.add_argument("--sources", nargs="*", default=[], help="the views that the files were copied from")
    folder.set_defaults(run=check_folder)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
