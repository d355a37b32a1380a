import argparse
import multiprocessing
import re
import sys

import klayout.db as kdb

import gds_digest

# wires and vias of the signal layers; every other mask must stay as it is
CHANGEABLE = re.compile(r"^(Metal[1-5]|Via[1-4])\.")

base = None
change = None


def flat_xor(layer_number, datatype, with_macros):
    regions = []
    for layout in (base, change):
        layer = layout.find_layer(layer_number, datatype)
        if layer is None:
            regions.append(kdb.Region())
        elif with_macros:
            regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(layer)))
        else:
            regions.append(gds_digest.flat_region(layout, layer, gds_digest.macro_cells(layout))[0])
    return regions[0] ^ regions[1]


def macro_placements(layout, layer_number, datatype):
    layer = layout.find_layer(layer_number, datatype)
    if layer is None:
        return []
    return gds_digest.macro_placements(layout, layer, gds_digest.macro_cells(layout), {})


# The SRAMs are flattened only where their placements or contents differ,
# since flattening them all takes most of an hour.
def compare_layer(name):
    layer_number, datatype = gds_digest.layer_key(name)
    difference = flat_xor(layer_number, datatype, False)
    macros_differ = macro_placements(base, layer_number, datatype) != macro_placements(change, layer_number, datatype)
    if macros_differ:
        difference = flat_xor(layer_number, datatype, True)
    area = difference.area() * base.dbu * base.dbu
    return name, area, difference.count(), macros_differ


def layer_names(layout):
    return {f"{info.layer}/{info.datatype}" for info in (layout.get_info(layer) for layer in layout.layer_indexes())
            if not layout.top_cell().bbox_per_layer(layout.find_layer(info)).empty()}


def main():
    global base, change
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("change")
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for names")
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    names = gds_digest.layer_names(arguments.layers)
    base = gds_digest.load(arguments.base)
    change = gds_digest.load(arguments.change)
    for layout in (base, change):
        gds_digest.macro_cells(layout)
    if base.dbu != change.dbu:
        gds_digest.fail(f"grids differ: {base.dbu} and {change.dbu} um")
    layers = sorted(layer_names(base) | layer_names(change), key=gds_digest.layer_key)
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        results = pool.map(compare_layer, layers, chunksize=1)

    differ, equal, frozen = [], [], []
    for layer, area, pieces, macros_differ in results:
        name = names.get(layer, layer)
        may_change = bool(CHANGEABLE.match(name))
        if pieces:
            note = " (inside an SRAM)" if macros_differ else ""
            differ.append(f"{name:<20} {layer:<8} {area:>14.3f} {pieces:>8} {'yes' if may_change else 'no'}{note}")
            if not may_change:
                frozen.append(name)
        else:
            equal.append(f"{name:<20} {layer:<8} {'yes' if may_change else 'no'}")

    lines = [f"base   {arguments.base}", f"change {arguments.change}", "", "Layers that differ", ""]
    lines.append(f"{'layer':<20} {'gds':<8} {'changed um2':>14} {'pieces':>8} may change")
    lines += differ or ["none"]
    lines += ["", "Layers without difference", "", f"{'layer':<20} {'gds':<8} may change"]
    lines += equal or ["none"]
    if frozen:
        verdict = f"mask_report: FAIL {len(frozen)} frozen layers differ: {', '.join(frozen)}"
    else:
        verdict = f"mask_report: PASS {len(differ)} layers differ, and only Metal1 to Metal5 and Via1 to Via4 may"
    lines += ["", verdict]
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if frozen else 0)


if __name__ == "__main__":
    main()
