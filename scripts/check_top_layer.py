# ==============================================================================
# check_top_layer.py    Signal and clock wiring above Metal5
# ==============================================================================

import argparse
import os
import sys

import odb

TOP_LAYER      = "Metal5"
BONDPAD_MASTER = "bondpad_70x70"
SUPPLY_TYPES   = ("POWER", "GROUND")
ODB_MAGIC      = b"EHTABDAN"

FAULT_LAYER    = "TopMetal1"
FAULT_LENGTH   = 20.0


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

# OpenDB aborts the whole process on a damaged file, so a forked child reads
# it first and the check itself only opens a file that the child could read.
def readable(path):
    pid = os.fork()
    if pid == 0:
        try:
            db = odb.read_db(odb.dbDatabase.create(), path)
            os._exit(0 if db is not None and db.getChip() is not None else 3)
        except BaseException:
            os._exit(3)
    _, status = os.waitpid(pid, 0)
    return os.WIFEXITED(status) and os.WEXITSTATUS(status) == 0


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError("no database at " + path)
    with open(path, "rb") as handle:
        if handle.read(len(ODB_MAGIC)) != ODB_MAGIC:
            raise RuntimeError(path + " is not an OpenDB database")
    if not readable(path):
        raise RuntimeError("OpenDB cannot read " + path)
    db = odb.read_db(odb.dbDatabase.create(), path)
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        raise RuntimeError("no block in " + path)
    return db, block


def layers_above(tech):
    names = [layer.getName() for layer in tech.getLayers()]
    if TOP_LAYER not in names:
        raise RuntimeError("the technology has no " + TOP_LAYER)
    return set(names[names.index(TOP_LAYER) + 1:])


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

def um(value, dbu):
    return "%.3f" % (value / dbu)


def wire_findings(net, high, dbu):
    findings = []
    wire = net.getWire()
    if wire is None:
        return findings, 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    shapes = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                shapes += 1
                if layer.getName() in high:
                    findings.append("wire segment on %s from (%s %s) to (%s %s) um" % (
                        layer.getName(), um(last[0], dbu), um(last[1], dbu),
                        um(point[0], dbu), um(point[1], dbu)))
            last = point[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            shapes += 1
            if layer.getName() in high:
                findings.append("wire patch on %s" % layer.getName())
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            shapes += 1
            reach = {via.getTopLayer().getName(), via.getBottomLayer().getName()}
            if reach & high:
                where = " at (%s %s) um" % (um(last[0], dbu), um(last[1], dbu)) if last else ""
                findings.append("via %s up to %s%s" % (via.getName(), via.getTopLayer().getName(), where))
            layer = decoder.getLayer()
        opcode = decoder.next()
    return findings, shapes


def special_findings(net, high, dbu):
    findings = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                reach = {via.getTopLayer().getName(), via.getBottomLayer().getName()}
                name = via.getName()
            else:
                reach = {box.getTechLayer().getName()}
                name = box.getTechLayer().getName()
            if reach & high:
                findings.append("special wire %s at (%s %s %s %s) um" % (
                    name, um(box.xMin(), dbu), um(box.yMin(), dbu),
                    um(box.xMax(), dbu), um(box.yMax(), dbu)))
    return findings


def bondpad_pins(net, high):
    shapes = []
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName() != BONDPAD_MASTER:
            continue
        for layer, rect in iterm.getGeometries():
            if layer.getName() in high:
                shapes.append((iterm, layer.getName(), rect))
    return shapes


def inside(box, rect):
    return (rect.xMin() <= box.xMin() and box.xMax() <= rect.xMax()
            and rect.yMin() <= box.yMin() and box.yMax() <= rect.yMax())


# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

def first_point(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            return decoder.getPoint()[:2]
        opcode = decoder.next()
    raise RuntimeError("the wire has no point")


# The segment is built as the wire of a scratch net and appended to the
# victim's own wire, so the victim keeps all of its routed shapes.
def plant(block, tech, dbu):
    victims = sorted((net for net in block.getNets()
                      if net.getSigType() == "SIGNAL" and net.getWire() is not None
                      and not net.getBTerms()), key=lambda net: net.getName())
    if not victims:
        raise RuntimeError("no routed signal net to plant the fault on")
    victim = victims[0]
    x, y = first_point(victim.getWire())
    length = int(FAULT_LENGTH * dbu)

    scratch = odb.dbNet_create(block, "check_top_layer_fault")
    wire = odb.dbWire_create(scratch)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer(FAULT_LAYER), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + length, y)
    encoder.end()
    victim.getWire().append(wire)
    odb.dbNet_destroy(scratch)
    print("fault planted: %s wire segment of %.3f um on net %s at (%s %s) um"
          % (FAULT_LAYER, FAULT_LENGTH, victim.getName(), um(x, dbu), um(y, dbu)))


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(block, high, dbu):
    misses = []
    nets = 0
    routed = 0
    terminals = 0
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES:
            continue
        nets += 1
        name = net.getName()

        findings, shapes = wire_findings(net, high, dbu)
        if shapes:
            routed += 1
        findings += special_findings(net, high, dbu)

        pads = bondpad_pins(net, high)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer().getName()
                    if layer not in high:
                        continue
                    if any(pad_layer == layer and inside(box, rect) for _, pad_layer, rect in pads):
                        terminals += 1
                        continue
                    findings.append("port pin %s on %s at (%s %s %s %s) um, not on a %s pin" % (
                        bterm.getName(), layer, um(box.xMin(), dbu), um(box.yMin(), dbu),
                        um(box.xMax(), dbu), um(box.yMax(), dbu), BONDPAD_MASTER))
        misses += ["MISS net %s: %s" % (name, finding) for finding in findings]
    return misses, nets, routed, terminals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--fault", action="store_true",
                        help="add a %s segment to a signal net in memory" % FAULT_LAYER)
    args = parser.parse_args()

    try:
        db, block = load(args.database)
        tech = db.getTech()
        dbu = block.getDbUnitsPerMicron()
        high = layers_above(tech)
        if args.fault:
            plant(block, tech, dbu)
        misses, nets, routed, terminals = check(block, high, dbu)
        if routed == 0:
            raise RuntimeError("no signal net of %s has routed wiring" % args.database)
    except Exception as error:
        print("ERROR %s: %s" % (type(error).__name__, error))
        sys.exit(2)

    print("%-24s%s" % ("database", args.database))
    print("%-24s%s" % ("layers above " + TOP_LAYER, " ".join(sorted(high))))
    print("%-24s%d, %d of them routed" % ("signal and clock nets", nets, routed))
    print("%-24s%d port pins on %s pins" % ("bond pad terminals", terminals, BONDPAD_MASTER))
    for miss in misses:
        print(miss)
    if misses:
        print("TOP_LAYER FAIL %d findings above %s" % (len(misses), TOP_LAYER))
        sys.exit(1)
    print("TOP_LAYER PASS %d signal and clock nets read, %d bond pad terminals allowed, "
          "no wiring above %s" % (nets, terminals, TOP_LAYER))
    sys.exit(0)


main()
