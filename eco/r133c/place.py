#!/usr/bin/env python3
# ==============================================================================
# place.py    Timing-driven choice of spares for the r133c cone
# ==============================================================================

import argparse
import collections
import math
import multiprocessing
import random
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cone", help="cone, taps, ends and free spares from apply.tcl")
parser.add_argument("out", help="spare for each cone cell, and the spare buf_4 of each buffered cone net")
parser.add_argument("--seeds", type=int, default=8)
parser.add_argument("--steps", type=int, default=300000)
parser.add_argument("--jobs", type=int, default=4, help="seeds annealed side by side")
parser.add_argument("--evaluate", help="a choice to estimate instead of annealing (lines as in out)")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Delay figures at the slow corner
# ------------------------------------------------------------------------------

# Fitted to the stages of every path through the spares of run r133c_6 on
# the sign-off's slow extraction: a stage's delay (ns), its input wire
# included, is INTRINSIC + LOAD x C (fF) + SLEW x the input slew (ns), and
# its output slew SLEW_0 + SLEW_C x C. A gate takes the input whose arrival
# plus SLEW x its slew is latest. A net's capacitance is WIRE_FF_PER_UM times
# the half perimeter of its pins' box plus PIN_FF for each load; run
# r133c_6's spare nets read 0.215 fF/um of half perimeter (median) and
# 2.85 fF a load. The mend maps onto no mux2_1, so that its figures are a
# rough allowance that no run has measured. Run r133c_6's own choice reads
# a worst lateness of 0.473 ns here, against 0.475 ns at sign-off.
STAGE = {
    #                  INTRINSIC LOAD    SLEW   SLEW_0 SLEW_C
    "sg13g2_inv_1":   (0.012,  0.0048, 0.465, 0.059, 0.0054),
    "sg13g2_nand2_1": (0.089,  0.0086, 0.199, 0.108, 0.0083),
    "sg13g2_nor2_1":  (0.054,  0.0099, 0.258, 0.104, 0.0116),
    "sg13g2_xor2_1":  (0.070,  0.0086, 0.309, 0.163, 0.0083),
    "sg13g2_a21oi_1": (0.050,  0.0100, 0.450, 0.050, 0.0125),
    "sg13g2_mux2_1":  (0.200,  0.0070, 0.250, 0.080, 0.0080),
    "sg13g2_buf_4":   (0.065,  0.0013, 0.570, 0.011, 0.0016),
}
REGISTER_LOAD  = 0.0045
REGISTER_SLEW  = 0.0062
REGISTER_OWN   = 10.0
WIRE_FF_PER_UM = 0.215
PIN_FF         = 2.85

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
    if kind not in STAGE:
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
BUFFER = "sg13g2_buf_4"
buffer_pool = [spare for spare in pool[BUFFER] if spare not in start.values()]
buffered_nets = sorted(net for net in driver)

# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------


def span(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


def net_load(net, place, source):
    """Capacitance (fF) that the source point drives on the net's loads."""
    points = [source] + [place[name] for name in loads[net]] + fixed[net]
    return WIRE_FF_PER_UM * span(points) + PIN_FF * (len(loads[net]) + len(fixed[net]))


def stage(kind, load, slew_in):
    intrinsic, per_ff, per_slew, slew_0, slew_c = STAGE[kind]
    return intrinsic + per_ff * load + per_slew * slew_in, slew_0 + slew_c * load


def estimate(place, buffers):
    """Worst lateness at the ends (ns) and the sum of all arrivals."""
    arrival = {}
    slew = {}
    total = 0.0
    for name in order:
        kind = master[name]
        per_slew = STAGE[kind][2]
        latest, latest_slew = 0.0, 0.0
        for net in inputs[name]:
            if net in driver:
                at, net_slew = arrival[driver[net]], slew[driver[net]]
            elif net in tap:
                load = net_load(net, place, fixed[net][0]) if fixed[net] else 0.0
                at = tap[net] + REGISTER_LOAD * load
                net_slew = REGISTER_SLEW * (load + REGISTER_OWN)
            else:
                at, net_slew = 0.0, 0.0
            if at + per_slew * net_slew >= latest + per_slew * latest_slew:
                latest, latest_slew = at, net_slew
        net = out_net[name]
        here = place[name]
        buffer = buffers.get(net)
        if buffer:
            where = free[buffer][1]
            first = WIRE_FF_PER_UM * span([here, where]) + PIN_FF
            delay, out_slew = stage(kind, first, latest_slew)
            buffer_delay, out_slew = stage(BUFFER, net_load(net, place, where), out_slew)
            delay += buffer_delay
        else:
            delay, out_slew = stage(kind, net_load(net, place, here), latest_slew)
        arrival[name] = latest + delay
        slew[name] = out_slew
        total += arrival[name]
    worst = max(arrival[driver[net]] - limit for net, limit in required)
    return worst, total


def cost(place, buffers):
    worst, total = estimate(place, buffers)
    return worst + 0.002 * total


def write(path, assign, buffers):
    with open(path, "w") as handle:
        for name in sorted(assign):
            handle.write("cell %s %s\n" % (name, assign[name]))
        for net in sorted(buffers):
            handle.write("buffer %s %s\n" % (net, buffers[net]))


if args.evaluate:
    assign, buffers = {}, {}
    for line in open(args.evaluate):
        fields = line.split()
        if fields and fields[0] == "cell":
            assign[fields[1]] = fields[2]
        elif fields and fields[0] == "buffer":
            buffers[fields[1]] = fields[2]
    place = {name: free[spare][1] for name, spare in assign.items()}
    worst, total = estimate(place, buffers)
    print("place: %s, estimated worst lateness %.3f ns" % (args.evaluate, worst))
    sys.exit(0)

# ------------------------------------------------------------------------------
# Annealing
# ------------------------------------------------------------------------------

# A move puts a cell on another spare of its type in the box, swapping with
# the cone cell that holds it, or gives a cone net a spare buf_4 in the box
# (taking it from the net that holds it) or takes its buffer away. Each
# seed cools from 50 ps to 0.5 ps.
names = sorted(master)


def anneal(seed):
    rng = random.Random(seed)
    assign = dict(start)
    holder = {spare: name for name, spare in assign.items()}
    place = {name: free[spare][1] for name, spare in assign.items()}
    buffers = {}
    owner = {}
    current = cost(place, buffers)
    seed_best, seed_choice = current, (dict(assign), dict(buffers))
    temperature = 0.05
    for step in range(args.steps):
        if buffer_pool and rng.random() < 0.25:
            net = rng.choice(buffered_nets)
            before = buffers.get(net)
            target = None if rng.random() < 0.3 else rng.choice(buffer_pool)
            if target == before:
                continue
            other = owner.get(target) if target else None
            saved = (dict(buffers), dict(owner))
            if before:
                del buffers[net]
                del owner[before]
            if other:
                del buffers[other]
                if before:
                    buffers[other] = before
                    owner[before] = other
            if target:
                buffers[net] = target
                owner[target] = net
            trial = cost(place, buffers)
            if trial < current or rng.random() < math.exp((current - trial) / temperature):
                current = trial
                if current < seed_best:
                    seed_best, seed_choice = current, (dict(assign), dict(buffers))
            else:
                buffers, owner = saved
        else:
            name = rng.choice(names)
            target = rng.choice(pool[master[name]])
            source = assign[name]
            if target == source:
                continue
            other = holder.get(target)
            assign[name], place[name] = target, free[target][1]
            if other:
                assign[other], place[other] = source, free[source][1]
            trial = cost(place, buffers)
            if trial < current or rng.random() < math.exp((current - trial) / temperature):
                current = trial
                holder.pop(source, None)
                holder[target] = name
                if other:
                    holder[source] = other
                if current < seed_best:
                    seed_best, seed_choice = current, (dict(assign), dict(buffers))
            else:
                assign[name], place[name] = source, free[source][1]
                if other:
                    assign[other], place[other] = target, free[target][1]
        temperature = max(0.0005, temperature * (1.0 - 6.0 / args.steps))
    return seed_best, seed_choice


# Seeds run side by side and the best is taken in seed order, so that the
# choice does not depend on --jobs
with multiprocessing.Pool(args.jobs) as workers:
    results = workers.map(anneal, range(1, args.seeds + 1))
best_cost = None
best = None
for seed, (seed_best, seed_choice) in enumerate(results, 1):
    chosen_assign, chosen_buffers = seed_choice
    worst, total = estimate({name: free[spare][1] for name, spare in chosen_assign.items()}, chosen_buffers)
    print("place: seed %d, estimated worst lateness %.3f ns, %d buffers, arrivals %.1f ns"
          % (seed, worst, len(chosen_buffers), total))
    if best_cost is None or seed_best < best_cost:
        best_cost, best = seed_best, seed_choice

worst, total = estimate({name: free[spare][1] for name, spare in start.items()}, {})
print("place: start, estimated worst lateness %.3f ns" % worst)
worst, total = estimate({name: free[spare][1] for name, spare in best[0].items()}, best[1])
print("place: chosen, estimated worst lateness %.3f ns, %d buffers" % (worst, len(best[1])))
write(args.out, *best)
