# ==============================================================================
# base_cells.py    Standard-cell count of the ECO base
# ==============================================================================

import os
import sys

import odb

# Physical-only masters stay out of the basis, as in the sign-off's
# placed_cells: fill, decap and tap cells, pads, I/O filler, corners, bond
# pads and macros
COUNTED = {"CORE", "CORE_FEEDTHRU", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}

if len(sys.argv) != 2:
    print("usage: base_cells.py DATABASE")
    sys.exit(2)
if not os.path.isfile(sys.argv[1]):
    print(f"ERROR base_cells: no database at {sys.argv[1]}")
    sys.exit(2)
database = odb.dbDatabase.create()
try:
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
except Exception as error:
    print(f"ERROR base_cells: {sys.argv[1]}: {error}")
    sys.exit(2)

count = sum(1 for inst in block.getInsts() if inst.getMaster().getType() in COUNTED)
if count == 0:
    print(f"ERROR base_cells: no standard cells in {sys.argv[1]}")
    sys.exit(2)
print(count)
