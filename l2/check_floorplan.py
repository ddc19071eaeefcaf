# ==============================================================================
# check_floorplan.py    Floorplan of bsf_chip_l2 against its targets
# ==============================================================================
#
# Run inside OpenROAD:
#   openroad -python -exit l2/check_floorplan.py [--fault NAME] DATABASE
# Exit status 0 when every target is met, 1 on any miss, 2 when the database
# or the settings cannot be read. --fault plants one fault in the loaded copy
# (flip_macro, swap_pads and the chain faults) to show that the check catches
# it. --spares NAME leaves tied spare flops of that name pattern off the chains.

import argparse
import fnmatch
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The planned utilization may lie within one point of the target, since the
# core side moves in 30.24 um steps (1.8 points a step) and is rounded to the
# nearest one.
UTILIZATION_TOLERANCE = 0.010

# Pad order of each side in increasing coordinate: south and north west to
# east, east and west south to north.
PADS = {
    "south": ["clk_core", "clk_if", "clk_ring", "iovdd_s", "iovss_s", "rst_n",
              "test_mode", "scan_en", "scan_in_0", "scan_in_1", "scan_in_2",
              "scan_in_3", "vdd_s", "vss_s", "scan_out_0", "scan_out_1",
              "scan_out_2", "scan_out_3", "ring_din", "ring_load", "ring_dout"],
    "east": ["res_data_%d" % bit for bit in range(8)]
            + ["iovdd_e", "iovss_e", "vdd_e", "vss_e"]
            + ["res_data_%d" % bit for bit in range(8, 16)]
            + ["res_valid", "res_last", "res_ready"],
    "north": ["iovss_n", "iovdd_n", "vss_n", "vdd_n"],
    "west": ["spec_data_%d" % bit for bit in range(8)]
            + ["vss_w", "vdd_w"]
            + ["spec_data_%d" % bit for bit in range(8, 16)]
            + ["spec_valid", "spec_last", "spec_ready"],
}
CLOCK_PADS = ["clk_core", "clk_if", "clk_ring"]

SETTINGS = ["core_utilization", "buffer_allowance", "core_step", "track_x",
            "track_y", "pad_gap_min", "halo", "state_base", "state_channel",
            "spectrum_channel", "spectrum_edge", "mouth_depth", "signal_layers"]

# Cells that the allowance stands for: ties, buffers, delay cells, antenna
# diodes and fill.
ALLOWANCE_CELLS = ("sg13g2_tie", "sg13g2_buf_", "sg13g2_dlygate", "sg13g2_antenna",
                   "sg13g2_fill", "sg13g2_decap")


def read_settings():
    script = "source {%s}\n" % os.path.join(ROOT, "flow_l2", "settings.tcl")
    script += "".join('puts "%s=[set %s]"\n' % (name, name) for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            check=True, timeout=60)
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise RuntimeError("settings.tcl does not set " + ", ".join(missing))
    settings = {name: float(values[name]) for name in SETTINGS if name != "signal_layers"}
    settings["signal_layers"] = values["signal_layers"].split()
    return settings


def plain(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.misses = 0

    def expect(self, condition, text):
        print("%-4s %s" % ("ok" if condition else "MISS", text))
        if not condition:
            self.misses += 1


# ------------------------------------------------------------------------------
# Faults for the bad-input run
# ------------------------------------------------------------------------------

def plant(block, fault, spares):
    if fault == "flip_macro":
        inst = block.findInst("u_core.g_state_bank\\[2\\].u_bank.u_sram")
        x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(x, y)
    elif fault == "swap_pads":
        first = block.findInst("u_pad_clk_core")
        second = block.findInst("u_pad_rst_n")
        first_location = first.getLocation()
        second_location = second.getLocation()
        first.setPlacementStatus("PLACED")
        second.setPlacementStatus("PLACED")
        first.setLocation(*second_location)
        second.setLocation(*first_location)
    elif fault == "break_chain":
        flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None
                 and not fnmatch.fnmatchcase(inst.getName(), spares)]
        flop = flops[len(flops) // 2]
        scan_data = flop.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(flop.findITerm("Q").getNet())
    elif fault == "sync_before_lockup":
        # The flop that feeds the lockup latch takes a synchronizer's name
        latch = block.findInst("scan_lockup_3")
        driver = [t for t in latch.findITerm("D").getNet().getITerms() if t.isOutputSignal()][0]
        driver.getInst().rename("planted.u_sync.sync_q1")
    elif fault == "untied_spare":
        # A spare flop's scan input leaves its tie for a functional net
        flop = sorted((inst for inst in block.getInsts() if inst.findITerm("SCD") is not None
                       and fnmatch.fnmatchcase(inst.getName(), spares)), key=lambda inst: inst.getName())[0]
        scan_data = flop.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(block.findInst("scan_lockup_3").findITerm("D").getNet())
    print("fault planted: %s" % fault)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(block, settings):
    result = Check()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    core = block.getCoreArea()
    die = block.getDieArea()
    side = core.dx()

    # Core
    step = round(settings["core_step"] * dbu)
    result.expect(core.dx() == core.dy(),
                  "core is square: %.2f x %.2f um" % (um(core.dx()), um(core.dy())))
    result.expect(side % step == 0,
                  "core side %.2f um is a whole number of %.2f um steps" % (um(side), settings["core_step"]))
    track_x = round(settings["track_x"] * dbu)
    track_y = round(settings["track_y"] * dbu)
    result.expect(core.xMin() % track_x == 0 and core.yMin() % track_y == 0,
                  "core origin (%.2f, %.2f) is on the track grid" % (um(core.xMin()), um(core.yMin())))

    # Utilization
    logic = allowance = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macros += area
        elif master.isCore():
            if master.getName().startswith(ALLOWANCE_CELLS):
                allowance += area
            else:
                logic += area
    core_area = um(side) * um(side)
    planned = (logic * (1 + settings["buffer_allowance"]) + macros) / core_area
    present = (logic + allowance + macros) / core_area
    target = settings["core_utilization"]
    result.expect(abs(planned - target) <= UTILIZATION_TOLERANCE,
                  "planned utilization %.1f %% (logic %.0f um2 x %.2f + macros %.0f um2) is %.0f %% within %.1f points"
                  % (100 * planned, logic, 1 + settings["buffer_allowance"], macros,
                     100 * target, 100 * UTILIZATION_TOLERANCE))
    print("     utilization of the cells present: %.1f %% (%.0f um2 of ties and buffers)"
          % (100 * present, allowance))

    # Pads
    pads = {}
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().isPad() and name.startswith("u_pad_"):
            box = inst.getBBox()
            if box.yMax() <= core.yMin():
                where = "south"
            elif box.yMin() >= core.yMax():
                where = "north"
            elif box.xMax() <= core.xMin():
                where = "west"
            elif box.xMin() >= core.xMax():
                where = "east"
            else:
                where = "core"
            along = box.xMin() if where in ("south", "north") else box.yMin()
            pads.setdefault(where, []).append((along, name[len("u_pad_"):], box))
    for where, expected in PADS.items():
        found = sorted(pads.get(where, []))
        names = [name for _, name, _ in found]
        result.expect(names == expected, "%s pads in order (%d)" % (where, len(expected)))
        if names != expected:
            print("     found:    " + " ".join(names))
            print("     expected: " + " ".join(expected))
        gaps = [(b.xMin() - a.xMax()) if where in ("south", "north") else (b.yMin() - a.yMax())
                for (_, _, a), (_, _, b) in zip(found, found[1:])]
        result.expect(all(gap >= round(settings["pad_gap_min"] * dbu) for gap in gaps),
                      "%s pads stand at least %.0f um apart (least %.0f um)"
                      % (where, settings["pad_gap_min"], um(min(gaps)) if gaps else 0))
    south = sorted(pads.get("south", []))
    clocks = [name for _, name, _ in south[:3]]
    clock_x = max((box.xMax() for _, name, box in south if name in CLOCK_PADS), default=die.xMax())
    result.expect(clocks == CLOCK_PADS and clock_x < die.xMin() + die.dx() // 4,
                  "clock pads are the three westmost of the south side, in its west quarter")
    result.expect(not pads.get("core"), "no pad inside the core")

    fillers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_Filler")]
    for where in ("south", "north", "east", "west"):
        found = sorted(pads.get(where, []))
        empty = 0
        for (_, _, a), (_, _, b) in zip(found, found[1:]):
            horizontal = where in ("south", "north")
            low, high = (a.xMax(), b.xMin()) if horizontal else (a.yMax(), b.yMin())
            covered = 0
            for filler in fillers:
                box = filler.getBBox()
                if horizontal and box.yMin() == a.yMin() and low <= box.xMin() and box.xMax() <= high:
                    covered += box.getDX()
                if not horizontal and box.xMin() == a.xMin() and low <= box.yMin() and box.yMax() <= high:
                    covered += box.getDY()
            if covered != high - low:
                empty += 1
        result.expect(empty == 0, "every gap between %s pads is filled with I/O filler" % where)

    # Macros
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            banks[plain(inst.getName())] = inst
    result.expect(len(banks) == 12, "12 SRAMs (%d found)" % len(banks))
    for name, inst in sorted(banks.items()):
        box = inst.getBBox()
        on_grid = box.xMin() % track_x == 0 and box.yMin() % track_y == 0
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER")
        halo = inst.getHalo()
        halo_ok = halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) \
            >= round(settings["halo"] * dbu)
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() \
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        result.expect(on_grid and fixed and halo_ok and inside,
                      "%s %s at (%.2f, %.2f): on the track grid, fixed, %.0f um halo, inside the core"
                      % (name, inst.getOrient(), um(box.xMin()), um(box.yMin()), settings["halo"]))

    def bank(kind, number):
        return banks.get("u_core.g_%s_bank[%d].u_bank.u_sram" % (kind, number))

    site = track_x
    regions = {region.getName(): region for region in block.getRegions()}
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    state = [bank("state", number) for number in range(8)]
    if all(state):
        lows = [inst.getBBox().yMin() for inst in state]
        left = min(inst.getBBox().xMin() for inst in state)
        result.expect(all(inst.getBBox().xMin() == left for inst in state),
                      "state banks stand in one column")
        result.expect(um(left - core.xMin()) > um(side) - 790,
                      "state column starts at x = %.2f um in the core, above side - 790" % um(left - core.xMin()))
        result.expect(all(core.xMax() - inst.getBBox().xMax() < site for inst in state),
                      "state column lies within one site of the core's east edge")
        result.expect(abs(um(min(lows) - core.yMin()) - settings["state_base"]) <= 1.0,
                      "state column base at y = %.2f um in the core, target %.0f"
                      % (um(min(lows) - core.yMin()), settings["state_base"]))
        for pair in range(4):
            lower, upper = state[2 * pair], state[2 * pair + 1]
            channel = um(upper.getBBox().yMin() - lower.getBBox().yMax())
            result.expect(lower.getOrient() == "MX" and upper.getOrient() == "R0",
                          "state pair %d: lower bank MX, upper R0 (%s, %s)"
                          % (pair, lower.getOrient(), upper.getOrient()))
            result.expect(abs(channel - settings["state_channel"]) <= 1.0,
                          "state pair %d: channel %.2f um" % (pair, channel))
            region = regions.get("state_pair_%d" % pair)
            fenced = region is not None and str(region.getRegionType()).endswith("EXCLUSIVE") \
                and region.getBoundaries() and region.getGroups()
            members = [inst for group in (region.getGroups() if fenced else []) for inst in group.getInsts()]
            result.expect(bool(fenced) and len(members) > 0,
                          "state pair %d: exclusive fence with %d members" % (pair, len(members)))
            if fenced:
                fence = region.getBoundaries()[0]
                placed = [inst for inst in members if inst.isPlaced()]
                outside = [inst for inst in placed if not (
                    fence.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= fence.xMax()
                    and fence.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= fence.yMax())]
                result.expect(not outside, "state pair %d: %d placed members, none outside the fence"
                              % (pair, len(placed)))
                mouth = [box for box in blockages
                         if box.xMax() == lower.getBBox().xMin() and box.yMin() <= fence.yMin()
                         and box.yMax() >= fence.yMax()
                         and um(box.getDX()) >= settings["mouth_depth"] - 0.5]
                result.expect(bool(mouth), "state pair %d: soft blockage over the channel's west mouth" % pair)
    spectrum = [bank("spec", number) for number in range(4)]
    if all(spectrum):
        result.expect(all(inst.getBBox().xMin() == core.xMin() for inst in spectrum),
                      "spectrum banks stand on the core's west edge")
        for lane in range(2):
            lower, upper = spectrum[2 * lane], spectrum[2 * lane + 1]
            channel = um(upper.getBBox().yMin() - lower.getBBox().yMax())
            result.expect(lower.getOrient() == "MX" and upper.getOrient() == "R0"
                          and abs(channel - settings["spectrum_channel"]) <= 1.0,
                          "spectrum pair of lane %d: lower bank MX, upper R0, channel %.2f um opening east"
                          % (lane, channel))

        # Lane 0's pair in the southwest and lane 1's in the northwest
        south = um(spectrum[0].getBBox().yMin() - core.yMin())
        north = um(core.yMax() - spectrum[3].getBBox().yMax())
        result.expect(abs(south - settings["spectrum_edge"]) <= 1.0,
                      "spectrum pair of lane 0 at %.2f um from the core's south edge, target %.0f"
                      % (south, settings["spectrum_edge"]))
        result.expect(abs(north - settings["spectrum_edge"]) <= 1.0,
                      "spectrum pair of lane 1 at %.2f um from the core's north edge, target %.0f"
                      % (north, settings["spectrum_edge"]))

    # Rows keep clear of every macro's halo.
    crossing = 0
    for row in block.getRows():
        box = row.getBBox()
        for inst in banks.values():
            macro = inst.getBBox()
            halo = round(settings["halo"] * dbu)
            if box.xMin() < macro.xMax() + halo and box.xMax() > macro.xMin() - halo \
                    and box.yMin() < macro.yMax() + halo and box.yMax() > macro.yMin() - halo:
                crossing += 1
    result.expect(crossing == 0, "no row reaches into a macro or its halo (%d do)" % crossing)

    # Routing
    result.expect(settings["signal_layers"] == ["Metal2", "Metal5"],
                  "signal routing on Metal2 to Metal5 (settings: %s)" % " ".join(settings["signal_layers"]))
    return result.misses


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")


def scan_targets(net, seen):
    """Scan inputs that a net reaches through buffers and delay cells."""
    targets = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SCD" or (inst.getName() == "scan_lockup_3" and pin == "D") \
                or (inst.getName().startswith("scan_out_gate_") and pin == "B"):
            targets.append(iterm)
        elif PASS_THROUGH.match(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    targets += scan_targets(out.getNet(), seen)
    return targets


TIE_PINS = ("D", "SCD", "SCE", "CLK", "RESET_B")


def is_tied(inst):
    """Every data, scan, clock and reset input is driven by a cell without inputs."""
    for pin in TIE_PINS:
        net = inst.findITerm(pin).getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if len(drivers) != 1:
            return False
        inputs = [mterm for mterm in drivers[0].getInst().getMaster().getMTerms()
                  if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL"]
        if inputs:
            return False
    return True


def check_chains(block, spares):
    result = Check()
    flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}

    # Spare flops are left out by name, and only while every input is tied
    left_out = {inst.getName() for inst in block.getInsts() if inst.getName() in flops
                and fnmatch.fnmatchcase(inst.getName(), spares) and is_tied(inst)}
    flops -= left_out
    if spares:
        print("spare flops left out, each tied: %d (%s)" % (len(left_out), spares))
    visited = set()
    for chain in range(4):
        pad = block.findInst("u_pad_scan_in_%d" % chain)
        net = pad.findITerm("p2c").getNet() if pad else None
        length, lockups, last, end = 0, 0, None, None
        while net is not None:
            targets = scan_targets(net, set())
            if len(targets) != 1:
                end = "%d scan inputs on one net after %s" % (len(targets), plain(last or "the pad"))
                break
            inst = targets[0].getInst()
            name = inst.getName()
            if name.startswith("scan_out_gate_"):
                gate_out = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()
                pads = [t.getInst().getName() for t in gate_out.getITerms() if t.isInputSignal()]
                end = pads[0] if len(pads) == 1 else "%d loads on the gate" % len(pads)
                break
            if name == "scan_lockup_3":
                lockups += 1
                result.expect(last is not None and "sync_q1" not in last,
                              "chain %d has no synchronizer's first stage ahead of its lockup latch (%s)"
                              % (chain, plain(str(last))))
            elif name in visited:
                end = "a loop at %s" % plain(name)
                break
            else:
                visited.add(name)
                length += 1
                last = name
            net = inst.findITerm("Q").getNet()
        result.expect(end == "u_pad_scan_out_%d" % chain,
                      "chain %d runs from scan_in[%d] to scan_out[%d] (ends at %s), %d flops"
                      % (chain, chain, chain, plain(str(end)), length))
        result.expect(lockups == (1 if chain == 3 else 0),
                      "chain %d has %d lockup latch%s" % (chain, lockups, "" if lockups == 1 else "es"))
        result.expect(last is not None and "sync_q1" not in last,
                      "chain %d does not end on a synchronizer's first stage (%s)"
                      % (chain, plain(str(last))))
    result.expect(visited == flops, "every scan flop is on a chain (%d of %d)" % (len(visited), len(flops)))
    return result.misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--fault", choices=["flip_macro", "swap_pads", "break_chain", "sync_before_lockup",
                                            "untied_spare"])
    parser.add_argument("--spares", default="", help="name pattern of the spare flops")
    parser.add_argument("--chains", action="store_true",
                        help="check only the stitched scan chains of a placed database")
    args = parser.parse_args()
    try:
        settings = read_settings()
        if not os.path.isfile(args.database):
            raise RuntimeError("no database at " + args.database)
        db = odb.dbDatabase.create()
        db = odb.read_db(db, args.database)
        block = db.getChip().getBlock() if db and db.getChip() else None
        if block is None:
            raise RuntimeError("no block in " + args.database)
        if args.fault:
            plant(block, args.fault, args.spares)
        misses = check_chains(block, args.spares) if args.chains else check(block, settings)
    except Exception as error:
        print("ERROR %s: %s" % (type(error).__name__, error))
        sys.exit(2)
    print("%s %s (%d misses)" % ("CHAINS" if args.chains else "FLOORPLAN",
                                 "PASS" if misses == 0 else "FAIL", misses))
    sys.exit(1 if misses else 0)


main()
