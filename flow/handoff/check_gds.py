# Structure of the hand-off layouts (klayout -b -r, with -rd slice=GDS -rd subsystem=GDS)
import re
import sys

import pya

SRAM = re.compile(r"fakeram_256x128$")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SLICES = 8
SRAMS_PER_SLICE = 8
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def placements(layout, top):
    """Instances of each cell in the whole tree below top."""
    counts = {}

    def walk(cell, multiplier):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            number = multiplier * instance.size()
            counts[child.name] = counts.get(child.name, 0) + number
            walk(child, number)

    walk(top, 1)
    return counts


def shapes_by_layer(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        number = cell.shapes(index).size()
        if number:
            info = layout.get_info(index)
            counts[f"{info.layer}/{info.datatype}"] = number
    return counts


def check_tree(label, layout, top_name, expected):
    """One top cell, every cell defined once and placed below it, only the SRAMs without layout."""
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        shown = ", ".join(tops[:3]) + (", ..." if len(tops) > 3 else "")
        fail(f"{label}: {len(tops)} top cells ({shown}), expected only {top_name}")
        return None
    top = layout.cell(top_name)
    names = [cell.name for cell in layout.each_cell()]
    for name in sorted(set(name for name in names if names.count(name) > 1)):
        fail(f"{label}: cell {name} defined {names.count(name)} times")
    for name in names:
        if "$" in name or re.search(r"_\d+$", name) and name.rsplit("_", 1)[0] in names:
            fail(f"{label}: cell {name} looks like a renamed copy")
    counts = placements(layout, top)
    kinds = {"standard": 0, "via": 0}
    for cell in layout.each_cell():
        if cell.name == top_name:
            continue
        if cell.name not in counts:
            fail(f"{label}: cell {cell.name} is not placed below {top_name}")
        if SRAM.match(cell.name):
            # the kit has no SRAM layout, so the cell stays a reference to be filled
            if not (cell.is_ghost_cell() or cell.is_empty()):
                fail(f"{label}: {cell.name} has a layout, the kit gives none")
            continue
        if cell.is_ghost_cell():
            fail(f"{label}: cell {cell.name} is referenced but not defined")
        elif cell.is_empty():
            fail(f"{label}: cell {cell.name} is empty")
        if STANDARD.search(cell.name):
            kinds["standard"] += 1
        elif cell.name.startswith("VIA_"):
            kinds["via"] += 1
        elif cell.name not in expected:
            fail(f"{label}: cell {cell.name} is neither a standard cell, a via nor one of {', '.join(expected)}")
    for name, number in expected.items():
        if counts.get(name, 0) != number:
            fail(f"{label}: {counts.get(name, 0)} placements of {name}, expected {number}")
    print(f"{label}: top cell {top_name}, {kinds['standard']} standard cells, {kinds['via']} via cells, "
          + ", ".join(f"{name} placed {counts.get(name, 0)} times" for name in expected))
    return top


slice_layout = load(slice)
subsystem_layout = load(subsystem)

# a bad-input case edits the layouts here
case = globals().get("case")
if case:
    print(f"applying {case}")
    with open(case) as handle:
        exec(handle.read())

check_tree("slice", slice_layout, "urr_slice", {"fakeram_256x128": SRAMS_PER_SLICE})
check_tree("subsystem", subsystem_layout, "condor_urr",
           {"urr_slice": SLICES, "fakeram_256x128": SLICES * SRAMS_PER_SLICE})

# The slice cell of the subsystem must be the slice's own layout, not its abstract
if subsystem_layout.has_cell("urr_slice") and slice_layout.has_cell("urr_slice"):
    merged = subsystem_layout.cell("urr_slice")
    own = slice_layout.cell("urr_slice")
    if shapes_by_layer(subsystem_layout, merged) != shapes_by_layer(slice_layout, own):
        fail("subsystem: the urr_slice cell's shapes differ from the slice layout's")
    if merged.bbox() != own.bbox() or merged.child_instances() != own.child_instances():
        fail("subsystem: the urr_slice cell's outline or instances differ from the slice layout's")
    print(f"subsystem: urr_slice cell {sum(shapes_by_layer(subsystem_layout, merged).values())} shapes, "
          f"{merged.child_instances()} instances, as in the slice layout")

if failures:
    print(f"GDS CHECK FAIL ({len(failures)})")
    sys.exit(1)
print("GDS CHECK PASS")
