#!/usr/bin/env python3
# ==============================================================================
# place.py    Timing-driven choice of spares for the r133c cone
# ==============================================================================

import argparse
import collections
import math
import random
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cone", help="cone, taps, ends and free spares from apply.tcl")
parser.add_argument("out", help="spare for each cone cell")
parser.add_argument("--seeds", type=int, default=8)
parser.add_argument("--steps", type=int, default=200000)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Delay figures at the slow corner
# ------------------------------------------------------------------------------

# Intrinsic delay (ns) and drive resistance (ns per fF) of each spare type,
# from the slowest path of run r133c_5. A net's capacitance is taken from
# the box of its pins. A spare net longer than 150 um gets a buf_4 where
# one lies within 40 um of its driver, as apply.tcl does after this choice.
DRIVE = {
    "sg13g2_inv_1":   (0.10, 0.006),
    "sg13g2_nand2_1": (0.25, 0.008),
    "sg13g2_nor2_1":  (0.30, 0.011),
    "sg13g2_xor2_1":  (0.35, 0.009),
    "sg13g2_mux2_1":  (0.40, 0.007),
    "sg13g2_a21oi_1": (0.30, 0.012),
    "sg13g2_buf_4":   (0.17, 0.0025),
}
WIRE_FF_PER_UM = 0.19
PIN_FF         = 3.0
REGISTER_DRIVE = 0.008
LONG_WIRE_UM   = 150.0
BUFFER_REACH   = 40.0

# ------------------------------------------------------------------------------
# Cone
# ------------------------------------------------------------------------------

dbu = None
master = {}
start = {}
driver = {}
out_net = {}
inputs = collections.defaultdict(list)
loads = collections.defaultdict(list)
tap = {}
fixed = collections.defaultdict(list)
required = []
box = None
free = {}
for line in open(args.cone):
    fields = line.split()
    if not fields:
        continue
    kind = fields[0]
    if kind == "dbu":
        dbu = float(fields[1])
    elif kind == "cell":
        master[fields[1]] = fields[2]
        start[fields[1]] = fields[3]
    elif kind == "pin":
        name, net, direction = fields[1], fields[3], fields[4]
        if direction == "OUTPUT":
            driver[net] = name
            out_net[name] = net
        else:
            loads[net].append(name)
            inputs[name].append(net)
    elif kind == "tap":
        tap[fields[1]] = float(fields[2])
    elif kind == "fixed":
        fixed[fields[1]].append((float(fields[2]), float(fields[3])))
    elif kind == "end":
        required.append((fields[1], float(fields[2])))
    elif kind == "box":
        box = [float(value) for value in fields[1:5]]
    elif kind == "free":
        free[fields[1]] = (fields[2], (float(fields[3]), float(fields[4])))
    else:
        sys.exit("place: unknown line %s" % line.strip())
if dbu is None or box is None or not master or not required:
    sys.exit("place: %s lacks the units, the box, the cells or the ends" % args.cone)
for name, kind in master.items():
    if kind not in DRIVE:
        sys.exit("place: no delay figures for %s (%s)" % (kind, name))
    if start[name] not in free:
        sys.exit("place: %s starts on %s, which is no free spare" % (name, start[name]))

order = []
done = set()
while len(order) < len(master):
    ready = [name for name in master if name not in done
             and all(net not in driver or driver[net] in done for net in inputs[name])]
    if not ready:
        sys.exit("place: the cone has a loop")
    for name in sorted(ready):
        order.append(name)
        done.add(name)

inside = lambda xy: box[0] <= xy[0] <= box[2] and box[1] <= xy[1] <= box[3]
pool = collections.defaultdict(list)
for spare, (kind, xy) in sorted(free.items()):
    if inside(xy) or spare in start.values():
        pool[kind].append(spare)
taken = set(start.values())
buffers = [xy for spare, (kind, xy) in free.items() if kind == "sg13g2_buf_4" and spare not in taken]

# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------


def capacitance(net, place):
    points = [place[driver[net]]] if net in driver else []
    points += [place[name] for name in loads[net]] + fixed[net]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    return WIRE_FF_PER_UM * span + PIN_FF * (len(loads[net]) + len(fixed[net]))


near_buffer = {}


def output_delay(name, place):
    intrinsic, resistance = DRIVE[master[name]]
    net = out_net[name]
    load = capacitance(net, place)
    here = place[name]
    reach = max(abs(point[0] - here[0]) + abs(point[1] - here[1])
                for point in [place[other] for other in loads[net]] + fixed[net]) / dbu
    if reach > LONG_WIRE_UM:
        if here not in near_buffer:
            near_buffer[here] = any(abs(xy[0] - here[0]) + abs(xy[1] - here[1]) <= BUFFER_REACH * dbu
                                    for xy in buffers)
        if near_buffer[here]:
            buffer_intrinsic, buffer_resistance = DRIVE["sg13g2_buf_4"]
            local = PIN_FF + WIRE_FF_PER_UM * BUFFER_REACH
            return intrinsic + resistance * local + buffer_intrinsic + buffer_resistance * load
    return intrinsic + resistance * load


def estimate(place):
    """Worst lateness at the ends (ns) and the sum of all arrivals."""
    arrival = {}
    total = 0.0
    for name in order:
        latest = 0.0
        for net in inputs[name]:
            if net in driver:
                at = arrival[driver[net]]
            elif net in tap:
                at = tap[net] + REGISTER_DRIVE * capacitance(net, place)
            else:
                at = 0.0
            latest = max(latest, at)
        arrival[name] = latest + output_delay(name, place)
        total += arrival[name]
    worst = max(arrival[driver[net]] - limit for net, limit in required)
    return worst, total


def cost(place):
    worst, total = estimate(place)
    return worst + 0.002 * total


# ------------------------------------------------------------------------------
# Annealing
# ------------------------------------------------------------------------------

# A move puts a cell on another spare of its type in the box, swapping with
# the cone cell that holds it. Each seed cools from 50 ps to 0.5 ps.
names = sorted(master)
best_cost = None
best = None
for seed in range(1, args.seeds + 1):
    rng = random.Random(seed)
    assign = dict(start)
    holder = {spare: name for name, spare in assign.items()}
    place = {name: free[spare][1] for name, spare in assign.items()}
    current = cost(place)
    seed_best, seed_assign = current, dict(assign)
    temperature = 0.05
    for step in range(args.steps):
        name = rng.choice(names)
        target = rng.choice(pool[master[name]])
        source = assign[name]
        if target == source:
            continue
        other = holder.get(target)
        assign[name], place[name] = target, free[target][1]
        if other:
            assign[other], place[other] = source, free[source][1]
        trial = cost(place)
        if trial < current or rng.random() < math.exp((current - trial) / temperature):
            current = trial
            holder.pop(source, None)
            holder[target] = name
            if other:
                holder[source] = other
            if current < seed_best:
                seed_best, seed_assign = current, dict(assign)
        else:
            assign[name], place[name] = source, free[source][1]
            if other:
                assign[other], place[other] = target, free[target][1]
        temperature = max(0.0005, temperature * (1.0 - 6.0 / args.steps))
    worst, total = estimate({name: free[spare][1] for name, spare in seed_assign.items()})
    print("place: seed %d, estimated worst lateness %.3f ns, arrivals %.1f ns" % (seed, worst, total))
    if best_cost is None or seed_best < best_cost:
        best_cost, best = seed_best, seed_assign

worst, total = estimate({name: free[spare][1] for name, spare in start.items()})
print("place: start, estimated worst lateness %.3f ns" % worst)
worst, total = estimate({name: free[spare][1] for name, spare in best.items()})
print("place: chosen, estimated worst lateness %.3f ns" % worst)
with open(args.out, "w") as handle:
    for name in names:
        handle.write("%s %s\n" % (name, best[name]))
