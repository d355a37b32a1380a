import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="frozen die in um, at the origin")
parser.add_argument("--core", type=float, nargs=4, metavar=("X", "Y", "WIDTH", "HEIGHT"), help="frozen core in um")
parser.add_argument("--ceiling", type=float, help="highest utilization in percent")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    print(f"utilization: FAIL no database {arguments.database}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
failures = 0

# outline against the frozen one, to the database unit
die = block.getDieArea()
core = block.getCoreArea()
print(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um at ({die.xMin() / dbu:.3f}, {die.yMin() / dbu:.3f}), "
      f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um at ({core.xMin() / dbu:.3f}, {core.yMin() / dbu:.3f})")
if arguments.die is not None:
    frozen = [0, 0] + [round(value * dbu) for value in arguments.die]
    if [die.xMin(), die.yMin(), die.dx(), die.dy()] != frozen:
        print(f"utilization: FAIL die is not the frozen {arguments.die[0]} x {arguments.die[1]} um at the origin")
        failures += 1
if arguments.core is not None:
    frozen = [round(value * dbu) for value in arguments.core]
    if [core.xMin(), core.yMin(), core.dx(), core.dy()] != frozen:
        print(f"utilization: FAIL core is not the frozen {arguments.core[2]} x {arguments.core[3]} um "
              f"at ({arguments.core[0]}, {arguments.core[1]})")
        failures += 1

# standard cells and macros over the core; fill and decap are not counted
cell_area = 0
macro_area = 0
cells = 0
decaps = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if re.match(r"sg13g2_decap_", master.getName()):
        decaps += 1
        continue
    if re.match(r"sg13g2_fill_", master.getName()):
        continue
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
        cells += 1
core_area = core.dx() * core.dy()
if core_area == 0 or cells == 0:
    print(f"utilization: FAIL no core or no cells in {arguments.database}")
    sys.exit(1)
utilization = 100.0 * (cell_area + macro_area) / core_area
square = dbu * dbu
print(f"{cells} cells {cell_area / square:.0f} um2 ({decaps} decap cells left out), "
      f"macros {macro_area / square:.0f} um2, core {core_area / square:.0f} um2")
print(f"utilization {utilization:.2f} %")

if arguments.ceiling is not None and utilization > arguments.ceiling:
    print(f"utilization: FAIL {utilization:.2f} % is over {arguments.ceiling} %")
    failures += 1
if failures:
    sys.exit(1)
print("utilization: PASS" + ("" if arguments.die is None else " on the frozen outline")
      + ("" if arguments.ceiling is None else f", at most {arguments.ceiling} %"))
