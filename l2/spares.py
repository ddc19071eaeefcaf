# ==============================================================================
# spares.py    Spare-cell clusters placed into the placed core's free sites
# ==============================================================================

import argparse
import bisect
import math
import os
import sys

import odb

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------

# Placed largest first. The tie cells come last, since their number follows
# from the input pins above them.
CLUSTER = [
    "sg13g2_sdfrbpq_1",
    "sg13g2_mux2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_xor2_1",
    "sg13g2_buf_4",
    "sg13g2_a21oi_1",
    "sg13g2_nand2_1",
    "sg13g2_nand2_1",
    "sg13g2_nor2_1",
    "sg13g2_nor2_1",
    "sg13g2_inv_1",
    "sg13g2_inv_1",
    "sg13g2_antennanp",
    "sg13g2_antennanp",
]
TIE_LOW     = ("sg13g2_tielo", "L_LO")
TIE_HIGH    = ("sg13g2_tiehi", "L_HI")
TIE_FANOUT  = 8

# Eleven points a side keep the one-lane part's pitch of about 190 um on
# the 2,086.56 um core, and the budget is half a point of its area.
GRID        = 11
WINDOW_X_UM = 60.0
WINDOW_Y_UM = 25.0
BUDGET_UM2  = 21700.0
COVER_UM    = 150.0
HALO_UM     = 14.0

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--out", required=True, help="placed database")
parser.add_argument("--list", required=True, help="spare list")
parser.add_argument("--report", required=True)
args = parser.parse_args()

if not os.path.isfile(args.database):
    print(f"ERROR spares: no database at {args.database}")
    sys.exit(2)
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def master(name):
    found = database.findMaster(name)
    if found is None:
        print(f"ERROR spares: no master {name}")
        sys.exit(2)
    return found


# ------------------------------------------------------------------------------
# Keep-outs: macros with their halos and the bank channels
# ------------------------------------------------------------------------------

core = block.getCoreArea()
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((box.xMin() - um(HALO_UM), box.yMin() - um(HALO_UM), box.xMax() + um(HALO_UM), box.yMax() + um(HALO_UM)))


def bank(kind, index):
    name = f"u_core.g_{kind}_bank[{index}].u_bank.u_sram"
    for inst in macros:
        if inst.getName().replace("\\", "") == name:
            return inst.getBBox()
    print(f"ERROR spares: no macro {name}")
    sys.exit(2)


# A channel runs between the facing banks of one pair, from its mouth
# blockage (state banks) or the banks' open side (spectrum banks) to the core
# edge. It holds the pair's own cells only.
for pair in range(4):
    lower, upper = bank("state", 2 * pair), bank("state", 2 * pair + 1)
    mouth = min(blockage.getBBox().xMin() for blockage in block.getBlockages())
    keepouts.append((mouth, lower.yMax(), core.xMax(), upper.yMin()))
for pair in range(2):
    lower, upper = bank("spec", 2 * pair), bank("spec", 2 * pair + 1)
    keepouts.append((core.xMin(), lower.yMax(), lower.xMax() + um(HALO_UM), upper.yMin()))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def kept_out(x0, y0, x1, y1):
    return any(x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0 for kx0, ky0, kx1, ky1 in keepouts)


# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Sites held by any cell but fill, per row, as sorted intervals in dbu
rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
site_width = rows[0].getSite().getWidth()
occupied = {id(row): [] for row in rows}
rows_by_y = {}
for row in rows:
    rows_by_y.setdefault(row.getBBox().yMin(), []).append(row)
row_height = rows[0].getBBox().yMax() - rows[0].getBBox().yMin()
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER" or not inst.getMaster().isCore():
        continue
    box = inst.getBBox()
    for y in range(box.yMin(), box.yMax(), row_height):
        for row in rows_by_y.get(y, []):
            row_box = row.getBBox()
            if box.xMax() > row_box.xMin() and box.xMin() < row_box.xMax():
                occupied[id(row)].append((box.xMin(), box.xMax()))
for key in occupied:
    occupied[key].sort()


def is_free(row, x0, x1):
    row_box = row.getBBox()
    if x0 < row_box.xMin() or x1 > row_box.xMax():
        return False
    if kept_out(x0, row_box.yMin(), x1, row_box.yMax()):
        return False
    held = occupied[id(row)]
    index = bisect.bisect_left(held, (x1, x1))
    return index == 0 or held[index - 1][1] <= x0


# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

pitch_x = (core.xMax() - core.xMin()) / GRID
pitch_y = (core.yMax() - core.yMin()) / GRID


# A point in a keep-out moves to the nearest edge of it that is free, if
# that lies within a quarter pitch, and is dropped otherwise. Only the
# point beside the corner of a spectrum bank moves.
def nearest_free(x, y):
    candidates = []
    for kx0, ky0, kx1, ky1 in keepouts:
        if kx0 <= x < kx1 and ky0 <= y < ky1:
            candidates += [(kx0 - 1, y), (kx1 + 1, y), (x, ky0 - 1), (x, ky1 + 1)]
    candidates = [(cx, cy) for cx, cy in candidates if not kept_out(cx, cy, cx + 1, cy + 1)
                  and core.xMin() <= cx < core.xMax() and core.yMin() <= cy < core.yMax()]
    if not candidates:
        return None, None
    cx, cy = min(candidates, key=lambda point: math.hypot(point[0] - x, point[1] - y))
    if math.hypot(cx - x, cy - y) > min(pitch_x, pitch_y) / 4:
        return None, None
    return cx, cy

points = []
for column in range(GRID):
    for row_index in range(GRID):
        x = int(core.xMin() + (column + 0.5) * pitch_x)
        y = int(core.yMin() + (row_index + 0.5) * pitch_y)
        if kept_out(x, y, x + 1, y + 1):
            x, y = nearest_free(x, y)
            if x is None:
                continue
        points.append((column, row_index, x, y))

# ------------------------------------------------------------------------------
# Budget
# ------------------------------------------------------------------------------

pins_per_cluster = 0
for name in CLUSTER:
    pins_per_cluster += sum(1 for mterm in master(name).getMTerms() if mterm.getIoType() == "INPUT"
                            and mterm.getSigType() in ("SIGNAL", "CLOCK"))
tie_count = math.ceil(pins_per_cluster / TIE_FANOUT)
members = CLUSTER + [TIE_LOW[0]] * tie_count + [TIE_HIGH[0]]


def area(name):
    cell = master(name)
    return cell.getWidth() * cell.getHeight() / dbu / dbu


cluster_area = sum(area(name) for name in members)
total_area = cluster_area * len(points)
core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
report = [
    f"clusters        {len(points)} of a {GRID} x {GRID} grid, pitch {pitch_x / dbu:.1f} x {pitch_y / dbu:.1f} um",
    f"cluster         {len(members)} cells, {cluster_area:.2f} um2, {pins_per_cluster} tied inputs on {tie_count} tie-low cells",
    f"spares          {len(points) * len(members)} cells, {total_area:.1f} um2, {100.0 * total_area / core_area:.3f} % of the core",
]
if total_area > BUDGET_UM2:
    print("\n".join(report))
    print(f"MISS spare area {total_area:.1f} um2 is above the budget of {BUDGET_UM2:.0f} um2")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each cell goes to the free, site-aligned spot nearest its grid point
def place(cell, gx, gy):
    width = cell.getWidth()
    best = None
    for row in rows:
        row_box = row.getBBox()
        centre_y = (row_box.yMin() + row_box.yMax()) / 2
        if abs(centre_y - gy) > um(WINDOW_Y_UM):
            continue
        origin = row_box.xMin()
        first = max(0, (gx - um(WINDOW_X_UM) - origin) // site_width)
        last = (gx + um(WINDOW_X_UM) - origin) // site_width
        for site in range(int(first), int(last) + 1):
            x0 = origin + site * site_width
            if not is_free(row, x0, x0 + width):
                continue
            distance = math.hypot(x0 + width / 2 - gx, centre_y - gy)
            if best is None or distance < best[0]:
                best = (distance, row, x0)
    return best


spares = []
for column, row_index, gx, gy in points:
    prefix = f"spare_{column}_{row_index}"
    for number, name in enumerate(members):
        cell = master(name)
        spot = place(cell, gx, gy)
        if spot is None:
            print(f"ERROR spares: no free site for {prefix}_{number} ({name}) near {gx / dbu:.1f} {gy / dbu:.1f} um")
            sys.exit(2)
        _, row, x0 = spot
        row_box = row.getBBox()
        bisect.insort(occupied[id(row)], (x0, x0 + cell.getWidth()))
        spares.append({"name": f"{prefix}_{number}", "master": name, "x": x0, "y": row_box.yMin(),
                       "orient": row.getOrient(), "cluster": prefix})

# ------------------------------------------------------------------------------
# Fill under the spares
# ------------------------------------------------------------------------------

# Only fill that overlaps a spare is removed, and the gaps that are left are
# filled again when the tie nets are routed
fill_by_row = {}
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        box = inst.getBBox()
        fill_by_row.setdefault(box.yMin(), []).append(inst)
removed = set()
for spare in spares:
    x1 = spare["x"] + master(spare["master"]).getWidth()
    for inst in fill_by_row.get(spare["y"], []):
        box = inst.getBBox()
        if box.xMin() < x1 and box.xMax() > spare["x"]:
            removed.add(inst.getName())
for name in sorted(removed):
    odb.dbInst_destroy(block.findInst(name))

# ------------------------------------------------------------------------------
# Spares and ties
# ------------------------------------------------------------------------------

for spare in spares:
    inst = odb.dbInst_create(block, master(spare["master"]), spare["name"])
    inst.setOrient(spare["orient"])
    inst.setLocation(spare["x"], spare["y"])
    inst.setPlacementStatus("PLACED")

# Every input of a cluster, clock pins included, goes to one of its tie-low
# cells, at most eight a cell in list order. Outputs stay open.
ties = 0
for column, row_index, _, _ in points:
    prefix = f"spare_{column}_{row_index}"
    cluster = [spare for spare in spares if spare["cluster"] == prefix]
    tie_cells = [spare for spare in cluster if spare["master"] == TIE_LOW[0]]
    inputs = []
    for spare in cluster:
        inst = block.findInst(spare["name"])
        for iterm in inst.getITerms():
            if iterm.getIoType() == "INPUT" and iterm.getSigType() in ("SIGNAL", "CLOCK"):
                inputs.append(iterm)
    for index, tie in enumerate(tie_cells):
        net = odb.dbNet_create(block, f"{prefix}_tie{index}")
        net.setSigType("SIGNAL")
        block.findInst(tie["name"]).findITerm(TIE_LOW[1]).connect(net)
        for iterm in inputs[index * TIE_FANOUT:(index + 1) * TIE_FANOUT]:
            iterm.connect(net)
        ties += 1
    if len(inputs) > TIE_FANOUT * len(tie_cells):
        print(f"ERROR spares: {prefix} has {len(inputs)} inputs for {len(tie_cells)} tie cells")
        sys.exit(2)

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

# Distance from every free or held site outside the keep-outs, sampled every
# 10 um along the rows, to the nearest cluster's grid point
centres = [(gx, gy) for _, _, gx, gy in points]
worst = (0.0, 0, 0)
for row in rows:
    row_box = row.getBBox()
    y = (row_box.yMin() + row_box.yMax()) // 2
    for x in range(row_box.xMin(), row_box.xMax(), um(10.0)):
        if kept_out(x, y, x + 1, y + 1):
            continue
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres) / dbu
        if nearest > worst[0]:
            worst = (nearest, x, y)
report.append(f"coverage        every site outside the channels within {worst[0]:.1f} um of a cluster "
              f"(farthest at {worst[1] / dbu:.1f} {worst[2] / dbu:.1f} um)")
report.append(f"ties            {ties} tie nets, at most {TIE_FANOUT} loads each")
report.append(f"fill removed    {len(removed)} cells under the spares")

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

with open(args.list, "w") as handle:
    handle.write("# generated by eco/r133s/place.py: every spare cell of r133s with its master and place\n")
    handle.write(f"# {'name':<16} {'master':<22} {'x (um)':>9} {'y (um)':>9} orient\n")
    for spare in spares:
        handle.write(f"{spare['name']:<18} {spare['master']:<22} {spare['x'] / dbu:9.2f} {spare['y'] / dbu:9.2f} "
                     f"{spare['orient']}\n")
with open(args.report, "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
if worst[0] > COVER_UM * 1.1:
    print(f"MISS a site lies {worst[0]:.1f} um from the nearest cluster")
    sys.exit(1)
odb.write_db(database, args.out)
