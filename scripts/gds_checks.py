import argparse
import sys

import klayout.db as kdb

TOP_METAL1 = (126, 0)
TOP_VIA2 = 133
TOP_METAL2 = 134
TOP_METAL2_DRAWING = (134, 0)
INDUCTOR = (27, 0)


def fail(message):
    print(f"gds_checks: FAIL {message}")
    sys.exit(1)


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.begin_shapes_rec(index))


# the kit's TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um
# and they run side by side over 50 um, inductors aside. The check is not
# shielded: the wide part is also in the metal, and a shielded check, as the
# kit's deck runs it, hides every pair behind the wide line's own edge. No third
# line fits in 5 um, so nothing is reported through one.
def tm2_br(layout, cell):
    um = lambda value: int(round(value / layout.dbu))
    metal = region(layout, cell, TOP_METAL2_DRAWING)
    wide = (metal - region(layout, cell, INDUCTOR)).sized(-um(2.5)).sized(um(2.5))
    pairs = metal.separation_check(wide, um(5.0), shielded=False, min_projection=um(50.0) + 1)
    return sorted({pair.bbox().to_s(): pair.bbox() for pair in pairs.each()}.values(), key=lambda box: (box.left, box.bottom))


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, if the file has several")
arguments = parser.parse_args()

layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    fail(f"{arguments.gds} does not read: {error}")
if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
else:
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {arguments.gds}; name one with --top")
    top = layout.cell(tops[0])
print(f"{arguments.gds}: top cell {top.name}, database unit {layout.dbu} um")

# a grid with no TopMetal1 means the layers are not the kit's, and nothing could be judged
if region(layout, top, TOP_METAL1).is_empty():
    fail("no TopMetal1 shape, so the file does not use the kit's layer numbers")

failures = 0
top_layer_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in (TOP_METAL2, TOP_VIA2):
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            print(f"{count} shapes on {info.layer}/{info.datatype}")
        top_layer_shapes += count
if top_layer_shapes:
    print(f"FAIL {top_layer_shapes} shapes on TopMetal2 or TopVia2, which belong to the chip")
    failures += 1
else:
    print("no shape on TopMetal2 or TopVia2")

markers = tm2_br(layout, top)
print(f"TM2.bR: {len(markers)} markers")
for box in markers[:10]:
    print(f"  {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}")
if markers:
    print("FAIL TopMetal2 lines closer than TM2.bR allows")
    failures += 1

if failures:
    print(f"gds_checks: FAIL ({failures})")
    sys.exit(1)
print("gds_checks: PASS")
