import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db


def counted(number, noun):
    return f"{number:,} {noun}" + ("" if number == 1 else "s")


def fail(message):
    print(f"FAIL gds_masks: {message}")
    sys.exit(1)


# LAYER MAP
# The display map names most layer/datatype pairs. The technology file's reader map fills the
# pairs that the display map leaves unnamed (the die area, 235/0).
def read_layer_map(platform):
    names = {}
    display = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    for path in (display, technology):
        if not os.path.isfile(path):
            fail(f"no layer map at {path}")
    try:
        entries = ElementTree.parse(display).iter("properties")
        for entry in entries:
            source = re.match(r"\s*(\d+)/(\d+)@", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
            if source and label:
                names.setdefault((int(source[1]), int(source[2])), " ".join(label.split()))
        with open(technology) as handle:
            text = handle.read()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map: {error}")
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        base, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), f"{base} {purpose.lower() or 'drawing'}")
    if not names:
        fail(f"no layer names found in {display} or {technology}")
    return names


# LAYOUTS
def read_layout(path, top):
    if not os.path.isfile(path):
        fail(f"no GDS file at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top]:
        fail(f"{path} has top cells {tops or 'none'}, expected only {top}")
    return layout


def layer_key(info):
    return (info.layer, info.datatype)


# Shapes under a placement, per layer, counted as if flat
def placed_counts(layout, index, memo):
    if index in memo:
        return memo[index]
    cell = layout.cell(index)
    counts = Counter()
    for layer_index in layout.layer_indexes():
        size = cell.shapes(layer_index).size()
        if size:
            counts[layer_key(layout.get_info(layer_index))] += size
    for instance in cell.each_inst():
        for key, size in placed_counts(layout, instance.cell_index, memo).items():
            counts[key] += size * instance.cell_inst.size()
    memo[index] = counts
    return counts


# COMPARISON
# Cells are matched by name and compared shape by shape and placement by placement. A shape in
# one file only counts once in its cell, and a placement in one file only counts every shape
# beneath it. Exceptions raised inside the diff's callbacks are only printed by KLayout as
# warnings, so they are collected here and fail the check.
def compare(layout_a, layout_b):
    changes = Counter()
    cells = defaultdict(Counter)
    hollow = Counter()
    errors = []
    memo_a = {}
    memo_b = {}
    diff = db.LayoutDiff()

    # KLayout passes a callback only as many arguments as its signature names
    def guarded(action):
        def handler(item, property_id):
            try:
                action(item, property_id)
            except Exception as error:
                errors.append(repr(error))
        return handler

    def shape_in(side):
        def record(shape, property_id):
            info = diff.layer_info_a() if side == "a" else diff.layer_info_b()
            cell = diff.cell_a() if side == "a" else diff.cell_b()
            key = layer_key(info)
            changes[key] += 1
            cells[key][cell.name] += 1
        return guarded(record)

    def instance_in(side):
        def record(instance, property_id):
            layout, memo, cell = (layout_a, memo_a, diff.cell_a()) if side == "a" else (layout_b, memo_b, diff.cell_b())
            counts = placed_counts(layout, instance.cell_index, memo)
            if not counts:
                hollow[layout.cell(instance.cell_index).name] += instance.size()
            for key, size in counts.items():
                changes[key] += size * instance.size()
                cells[key][cell.name] += size * instance.size()
        return guarded(record)

    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only")(shape_in("a"))
        getattr(diff, f"on_{kind}_in_b_only")(shape_in("b"))
    diff.on_instance_in_a_only(instance_in("a"))
    diff.on_instance_in_b_only(instance_in("b"))

    flags = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.FlattenArrayInsts \
        | db.LayoutDiff.NoProperties
    same = diff.compare(layout_a, layout_b, flags)
    if errors:
        fail(f"the comparison raised {counted(len(errors), 'error')}, first {errors[0]}")

    # The memories are empty boxes in the GDS, so a moved memory shows on no layer.
    if hollow:
        fail("placements of cells without shapes differ: " + ", ".join(f"{name} {size}" for name, size in sorted(hollow.items())))
    if not same and not changes:
        fail("the files differ, but no shape or placement difference was attributed to a layer")
    return changes, cells


# RELEASE NOTES TABLE
def write_table(path, rows, file_a, file_b):
    lines = [f".. Generated by scripts/gds_masks.py from {file_a} and {file_b}", ""]
    if rows:
        lines += [".. list-table:: Changed layers", "   :header-rows: 1", "",
                  "   * - Layer", "     - GDS layer/datatype", "     - Changed shapes"]
        for name, key, count in rows:
            lines += [f"   * - {name}", f"     - {key[0]}/{key[1]}", f"     - {count:,}"]
    else:
        lines += ["No layer differs."]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of the block layer by layer.")
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("revised", help="GDS of the revision")
    parser.add_argument("--may-change", required=True,
                        help="comma-separated layer names (M2) or layer/datatype pairs (20/0) that may differ")
    parser.add_argument("--table", help="reStructuredText list-table of the changed layers, written on PASS")
    parser.add_argument("--top", default="penichel_utc")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    options = parser.parse_args()
    start = time.monotonic()

    if options.table and os.path.exists(options.table):
        os.remove(options.table)
    names = read_layer_map(options.platform)

    # Allowed set
    allowed = set()
    for token in filter(None, (word.strip() for word in options.may_change.split(","))):
        pair = re.fullmatch(r"(\d+)/(\d+)", token)
        matches = {key for key, name in names.items()
                   if (pair and key == (int(pair[1]), int(pair[2]))) or name.split()[0].upper() == token.upper()}
        if not matches:
            fail(f"--may-change names {token}, which is no layer of the map")
        allowed |= matches
    if not allowed:
        fail("--may-change is empty")

    layout_a = read_layout(options.base, options.top)
    layout_b = read_layout(options.revised, options.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail(f"database units differ ({layout_a.dbu} and {layout_b.dbu} um)")
    read_seconds = time.monotonic() - start

    # Every layer named
    present = {layer_key(layout.get_info(index)) for layout in (layout_a, layout_b) for index in layout.layer_indexes()}
    unnamed = sorted(present - names.keys())
    if unnamed:
        fail("layers without a name in the layer map: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))

    changes, cells = compare(layout_a, layout_b)
    unknown = sorted(set(changes) - present)
    if unknown:
        fail(f"differences on layers that neither file lists: {unknown}")

    # Report
    print(f"gds_masks: {options.base} ({layout_a.cells()} cells) against {options.revised} ({layout_b.cells()} cells), "
          f"top {options.top}")
    rows = [(names[key], key, changes[key]) for key in sorted(changes)]
    for name, key, count in rows:
        where = ", ".join(f"{cell} {size}" for cell, size in cells[key].most_common(4))
        more = len(cells[key]) - 4
        print(f"gds_masks: changed {name} ({key[0]}/{key[1]}): {counted(count, 'shape')}, in {where}"
              + (f" and {more} more cells" if more > 0 else ""))
    unchanged = [f"{names[key]} ({key[0]}/{key[1]})" for key in sorted(present - set(changes))]
    print(f"gds_masks: unchanged {counted(len(unchanged), 'layer')}: " + ", ".join(unchanged))
    print(f"gds_masks: {read_seconds:.1f} s reading, {time.monotonic() - start:.1f} s in all")

    # A layer outside the allowed set whose shapes differ is compared as a mask too: its merged
    # geometry in both files. A V1 via of a re-routed net leaves a new M1 landing pad, which lies
    # inside the cell pin that it lands on, so such a layer can differ in shapes and not in mask.
    recut = []
    store = db.DeepShapeStore()
    for name, key, count in rows:
        if key in allowed:
            continue
        regions = []
        for layout in (layout_a, layout_b):
            index = layout.find_layer(key[0], key[1])
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * layout_a.dbu * layout_a.dbu
        print(f"gds_masks: mask {name} ({key[0]}/{key[1]}): {counted(difference.count(), 'polygon')} of difference, "
              f"{area:.4f} um2")
        if difference.is_empty():
            recut.append(key)
    if recut:
        print("gds_masks: shapes differ but masks are the same on " + ", ".join(f"{names[key]} ({key[0]}/{key[1]})" for key in recut))
    rows = [row for row in rows if row[1] not in recut]
    outside = [f"{name} ({key[0]}/{key[1]}) {counted(count, 'shape')}" for name, key, count in rows if key not in allowed]
    if outside:
        fail(f"{counted(len(outside), 'layer')} changed outside the allowed set: " + ", ".join(outside))
    if options.table:
        write_table(options.table, rows, options.base, options.revised)
    print(f"PASS gds_masks: {counted(len(rows), 'layer')} changed, all in the allowed set ({options.may_change}), "
          f"{counted(len(unchanged) + len(recut), 'layer')} unchanged as masks")


if __name__ == "__main__":
    main()
