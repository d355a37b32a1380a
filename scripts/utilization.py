import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--target", type=float, help="planned utilization in percent")
parser.add_argument("--tolerance", type=float, default=0.5, help="points either side of the target")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    print(f"utilization: FAIL no database {arguments.database}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# standard cells and macros over the core; fill and decap are not counted
cell_area = 0
macro_area = 0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if re.match(r"sg13g2_(fill|decap)_", master.getName()):
        continue
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
        cells += 1
core = block.getCoreArea()
core_area = core.dx() * core.dy()
if core_area == 0 or cells == 0:
    print(f"utilization: FAIL no core or no cells in {arguments.database}")
    sys.exit(1)
utilization = 100.0 * (cell_area + macro_area) / core_area
square = dbu * dbu
print(f"{cells} cells {cell_area / square:.0f} um2, macros {macro_area / square:.0f} um2, core {core_area / square:.0f} um2")
print(f"utilization {utilization:.2f} %")

if arguments.target is not None and abs(utilization - arguments.target) > arguments.tolerance:
    print(f"utilization: FAIL {utilization:.2f} % is not within {arguments.tolerance} points of {arguments.target} %")
    sys.exit(1)
print("utilization: PASS" + (f" within {arguments.tolerance} points of {arguments.target} %" if arguments.target is not None else ""))
