#!/usr/bin/env python3
"""Scan chain order by placement, for stitch.tcl.

stitch.tcl writes the placed scan flops, the scan ports and, at the top, the lanes' scan pins.
Each share of flops (the lane's, or a lane's part of the top's centre and exit bands) is dealt
out to chains that run side by side along a Hilbert curve, from where the chains come in to
where they leave, and local moves then shorten the links. Outlying groups of flops and flops of
other clock domains go whole to single chains. The plan lists each chain's cells in order, with
its lockup latches and lane crossings.
"""

import argparse
import itertools
import sys

# Links longer than this cost far more in the order, which leaves margin below the 200 um limit
# for the moves of detailed placement and repair
LINK_GOAL = 150.0
HILBERT_ORDER = 8
# Flops farther than this from every flop of the main cluster form a cluster of their own
CLUSTER_REACH = 40.0
# Marks a chain end at a scan port, whose wire is no scan link
PORT = "port"
# Macros and lanes, as boxes that a new lockup latch must keep this far out of
BLOCKAGES = []
BLOCKAGE_MARGIN = 5.0
# Settings that differ between levels. The top's macro rows and pockets of flops need bridged
# orders for outlying pieces, moves of whole runs along the ribbon's master path, and pieces
# kept whole up to 90% of a chain. On the lane these made the longest planned link 184.7 um
# against 156.4, so the lane keeps its signed-off order.
LEVELS = {
    "lane": {"piece_share": 0.6, "bridged": False, "runs_moved": False},
    "top": {"piece_share": 0.9, "bridged": True, "runs_moved": True},
}
SETTINGS = dict(LEVELS["lane"])
# Chains may differ from their share's mean by this many flops after tails are exchanged,
# well inside the 5% length margin
EXCHANGE_DRIFT = 8
# Outlying clusters this close join one piece, which spans the gaps of u_max0's access row
PIECE_REACH = 150.0


class Unit:
    """One flop, or a synchronizer's stages that must stay together, at the first stage."""

    def __init__(self, names, x, y, domain, group):
        self.names = names
        self.x = x
        self.y = y
        self.domain = domain
        self.group = group


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_port(place):
    return place[-1] == PORT


def place_of(unit):
    return (unit.x, unit.y)


def read_request(path):
    request = {"ports": {}, "entries": {}, "exits": {}, "firsts": {}, "lasts": {}, "lane_lengths": {}, "flops": []}
    follows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "level":
                request["level"] = fields[1]
            elif kind == "chains":
                request["chains"] = int(fields[1])
            elif kind == "main_domain":
                request["main_domain"] = fields[1]
            elif kind in ("scan_in", "scan_out"):
                request["ports"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "lane_entry":
                request["entries"][(fields[1], int(fields[2]))] = (float(fields[3]), float(fields[4]))
            elif kind == "lane_exit":
                request["exits"][(fields[1], int(fields[2]))] = (float(fields[3]), float(fields[4]))
            elif kind == "lane_chain":
                request["lane_lengths"][int(fields[1])] = int(fields[2])
            elif kind == "blockage":
                BLOCKAGES.append(tuple(float(v) for v in fields[1:5]))
            elif kind == "lane_first":
                request["firsts"][(fields[1], int(fields[2]))] = (float(fields[3]), float(fields[4]))
            elif kind == "lane_last":
                request["lasts"][(fields[1], int(fields[2]))] = (float(fields[3]), float(fields[4]))
            elif kind == "flop":
                name, x, y, domain, group, follower = fields[1:7]
                request["flops"].append((name, float(x), float(y), domain, group))
                if follower != "-":
                    follows[name] = follower
            else:
                raise SystemExit(f"order_chains: unknown line: {line.strip()}")

    # Synchronizer stages travel as one unit at the first stage's place
    by_name = {flop[0]: flop for flop in request["flops"]}
    followers = set(follows.values())
    units = []
    for name, x, y, domain, group in request["flops"]:
        if name in followers:
            continue
        names = [name]
        while names[-1] in follows and follows[names[-1]] in by_name:
            names.append(follows[names[-1]])
        units.append(Unit(names, x, y, domain, group))
    request["units"] = units
    return request


def hilbert_index(size, x, y):
    index = 0
    step = size // 2
    while step > 0:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = step - 1 - x
                y = step - 1 - y
            x, y = y, x
        step //= 2
    return index


def curve_order(units, source, target):
    """Hilbert order over the units' box, from the corner next to source to the one next to target.

    The curve runs between two adjacent corners: the end is the corner nearest the target, the
    start is whichever neighbouring corner lies nearer the source. Where the target is a port
    and the source is not, the start is fixed first, since only the step from the source counts.
    """
    if len(units) < 2:
        return list(units)
    x0 = min(u.x for u in units)
    x1 = max(u.x for u in units)
    y0 = min(u.y for u in units)
    y1 = max(u.y for u in units)
    corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if is_port(target) and not is_port(source):
        start = min(range(4), key=lambda i: distance(corners[i], source))
        end = min(((start + 1) % 4, (start + 3) % 4), key=lambda i: distance(corners[i], target))
    else:
        end = min(range(4), key=lambda i: distance(corners[i], target))
        start = min(((end + 1) % 4, (end + 3) % 4), key=lambda i: distance(corners[i], source))
    side = (start + 3) % 4 if (start + 1) % 4 == end else (start + 1) % 4
    origin = corners[start]
    along = (corners[end][0] - origin[0], corners[end][1] - origin[1])
    across = (corners[side][0] - origin[0], corners[side][1] - origin[1])
    size = 1 << HILBERT_ORDER

    def scaled(unit, axis):
        length = abs(axis[0]) + abs(axis[1])
        if length == 0:
            return 0
        offset = (unit.x - origin[0]) * axis[0] + (unit.y - origin[1]) * axis[1]
        return min(size - 1, max(0, int(offset / (length * length) * (size - 1))))

    return sorted(units, key=lambda u: hilbert_index(size, scaled(u, along), scaled(u, across)))


def cost(a, b):
    """Squared length, so that one long link costs more than several short ones, and far more
    again beyond the goal. A step from or to a port end costs nothing, since only links
    between scan cells are held to the limit."""
    if is_port(a) or is_port(b):
        return 0.0
    length = distance(a, b)
    over = max(0.0, length - LINK_GOAL)
    return length * length + 50.0 * over * over


def two_opt(points, passes):
    """Shorten a path whose first and last points stay in place."""
    path = list(points)
    count = len(path)
    for _ in range(passes):
        improved = False
        for i in range(count - 3):
            a, b = path[i], path[i + 1]
            ab = cost(a, b)
            for j in range(i + 2, count - 1):
                c, d = path[j], path[j + 1]
                if cost(a, c) + cost(b, d) < ab + cost(c, d) - 1e-6:
                    path[i + 1:j + 1] = path[i + 1:j + 1][::-1]
                    b = path[i + 1]
                    ab = cost(a, b)
                    improved = True
        if not improved:
            break
    return path


def relocate(chains, source, target, slack, passes=4):
    """Move single units to a nearby link of any chain where that lowers the cost.

    Chain lengths may drift by slack units from where they started, which lets one chain sweep a
    dead-end row of flops alone instead of every chain running out to it and back.
    """
    sizes = [len(chain) for chain in chains]
    paths = [[source] + [place_of(u) for u in chain] + [target] for chain in chains]
    members = [list(chain) for chain in chains]
    units = [unit for chain in members for unit in chain]
    cell = 40.0
    grid = {}
    for unit in units:
        grid.setdefault((int(unit.x // cell), int(unit.y // cell)), []).append(unit)

    def near(unit):
        gx, gy = int(unit.x // cell), int(unit.y // cell)
        found = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                found.extend(grid.get((gx + dx, gy + dy), []))
        found.sort(key=lambda other: distance(place_of(unit), place_of(other)))
        return found[1:9]

    for _ in range(passes):
        where = {id(u): (c, i) for c, chain in enumerate(members) for i, u in enumerate(chain)}
        moved = 0
        for unit in units:
            c, i = where[id(unit)]
            if len(members[c]) <= sizes[c] - slack:
                continue
            path = paths[c]
            before, after = path[i], path[i + 2]
            here = place_of(unit)
            saving = cost(before, here) + cost(here, after) - cost(before, after)
            best = None
            for other in near(unit):
                oc, oi = where[id(other)]
                if oc != c and len(members[oc]) >= sizes[oc] + slack:
                    continue
                for gap in (oi, oi + 1):
                    if oc == c and gap in (i, i + 1):
                        continue
                    left, right = paths[oc][gap], paths[oc][gap + 1]
                    added = cost(left, here) + cost(here, right) - cost(left, right)
                    if added < saving - 1e-6 and (best is None or added < best[0]):
                        best = (added, oc, gap)
            if best is None:
                continue
            _, oc, gap = best
            del members[c][i]
            del paths[c][i + 1]
            if oc == c and gap > i:
                gap -= 1
            members[oc].insert(gap, unit)
            paths[oc].insert(gap + 1, here)
            for chain in {c, oc}:
                for index, member in enumerate(members[chain]):
                    where[id(member)] = (chain, index)
            moved += 1
        if not moved:
            break
    return members


def or_opt(units, source, target, longest=48, passes=3):
    """Move runs of up to longest units, either way round, to a nearby link of the same path.

    Two-opt alone leaves a dead-end pocket of flops at a path's end, with one long step out of
    it, when the way round lies elsewhere in the path. Moving the pocket's run to a link that
    passes its mouth closes that step. Both ends of the path stay in place.
    """
    cell = 40.0
    members = list(units)
    for _ in range(passes):
        improved = False
        for length in range(1, min(longest, len(members) - 1) + 1):
            i = 0
            while i + length <= len(members):
                path = [source] + [place_of(u) for u in members] + [target]
                prev, first = path[i], path[i + 1]
                last, after = path[i + length], path[i + length + 1]
                saving = cost(prev, first) + cost(last, after) - cost(prev, after)
                if saving <= 1e-6:
                    i += 1
                    continue
                grid = {}
                for index, place in enumerate(path):
                    grid.setdefault((int(place[0] // cell), int(place[1] // cell)), []).append(index)
                gaps = set()
                for end in (first, last):
                    gx, gy = int(end[0] // cell), int(end[1] // cell)
                    for dx in (-1, 0, 1):
                        for dy in (-1, 0, 1):
                            for index in grid.get((gx + dx, gy + dy), []):
                                gaps.update((index - 1, index))
                best = None
                for gap in gaps:
                    if gap < 0 or gap >= len(path) - 1 or i <= gap <= i + length:
                        continue
                    left, right = path[gap], path[gap + 1]
                    base = cost(left, right)
                    for flip in (False, True):
                        a, b = (last, first) if flip else (first, last)
                        added = cost(left, a) + cost(b, right) - base
                        if added < saving - 1e-6 and (best is None or added < best[0]):
                            best = (added, gap, flip)
                if best is None:
                    i += 1
                    continue
                _, gap, flip = best
                run = members[i:i + length]
                if flip:
                    run.reverse()
                rest = members[:i] + members[i + length:]
                where = gap if gap < i else gap - length
                members = rest[:where] + run + rest[where:]
                improved = True
        if not improved:
            break
    return members


def improve(units, source, target, passes):
    points = [source] + [(u.x, u.y, u) for u in units] + [target]
    return [point[2] for point in two_opt(points, passes)[1:-1]]


def ribbon(units, quotas, source, target):
    """Spread one cluster of flops over chains that run side by side.

    The units are taken a few at a time along the Hilbert order, and each chain that is still
    short of its quota gets one unit of every group, the one that keeps its own step shortest.
    All chains therefore start near the source and end near the target.
    """
    count = len(quotas)
    master = improve(curve_order(units, source, target), source, target, passes=3)
    if SETTINGS["runs_moved"]:
        master = improve(or_opt(master, source, target), source, target, passes=3)
    chains = [[] for _ in range(count)]
    filled = [0] * count
    ends = [source] * count
    position = 0
    while position < len(master):
        open_chains = [c for c in range(count) if filled[c] < quotas[c]] or list(range(count))
        group = master[position:position + len(open_chains)]
        position += len(group)
        best = None
        for order in itertools.permutations(open_chains, len(group)):
            total = sum(distance(ends[c], place_of(u)) for c, u in zip(order, group))
            if best is None or total < best[0]:
                best = (total, order)
        for chain, unit in zip(best[1], group):
            chains[chain].append(unit)
            ends[chain] = place_of(unit)
            filled[chain] += len(unit.names)
    chains = [improve(chain, source, target, passes=6) for chain in chains]
    chains = relocate(chains, source, target, slack=3)
    return [improve(chain, source, target, passes=3) for chain in chains]


def clusters(units, reach):
    """Groups of units that a path of steps no longer than reach joins, largest first."""
    grid = {}
    for unit in units:
        grid.setdefault((int(unit.x // reach), int(unit.y // reach)), []).append(unit)
    seen = set()
    groups = []
    for unit in units:
        if id(unit) in seen:
            continue
        seen.add(id(unit))
        group = []
        stack = [unit]
        while stack:
            member = stack.pop()
            group.append(member)
            gx, gy = int(member.x // reach), int(member.y // reach)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for other in grid.get((gx + dx, gy + dy), []):
                        if id(other) not in seen and distance(place_of(member), place_of(other)) <= reach:
                            seen.add(id(other))
                            stack.append(other)
        groups.append(group)
    return sorted(groups, key=flop_count, reverse=True)


def halves(units):
    """Two halves of a group, cut across its longer side."""
    width = max(u.x for u in units) - min(u.x for u in units)
    height = max(u.y for u in units) - min(u.y for u in units)
    ordered = sorted(units, key=(lambda u: u.x) if width >= height else (lambda u: u.y))
    middle = len(ordered) // 2
    return ordered[:middle], ordered[middle:]


def folded(piece, anchor):
    """A piece run out and back on each side of its unit nearest the anchor.

    The piece is taken along its longer side. It starts and ends next to the anchor, which suits
    a row of flops that lies off to one side of the chain.
    """
    width = max(u.x for u in piece) - min(u.x for u in piece)
    height = max(u.y for u in piece) - min(u.y for u in piece)
    ordered = sorted(piece, key=(lambda u: u.x) if width >= height else (lambda u: u.y))
    middle = min(range(len(ordered)), key=lambda i: distance(place_of(ordered[i]), anchor))
    left = ordered[:middle][::-1]
    right = ordered[middle:]
    return left[0::2] + left[1::2][::-1] + right[0::2] + right[1::2][::-1]


def best_splice(chain, piece, source, target, bridges=()):
    """Where a piece goes into a chain at the least added cost, as (added, gap, ordered piece).

    The piece may run straight through in either direction, or out and back from a point near
    the chain or from either end, which suits a row of flops that lies off to one side.
    """
    path = [source] + [place_of(u) for u in chain] + [target]
    straight = curve_order(piece, source, target)
    nearest = min(path, key=lambda p: min(distance(p, place_of(u)) for u in piece))
    candidates = [straight, straight[::-1]]
    for anchor in (nearest, place_of(straight[0]), place_of(straight[-1])):
        fold = folded(piece, anchor)
        candidates.extend([fold, fold[::-1]])
    candidates.extend(bridges)
    best = None
    for members in candidates:
        first, last = place_of(members[0]), place_of(members[-1])
        inside = sum(cost(place_of(a), place_of(b)) for a, b in zip(members, members[1:]))
        for gap in range(len(path) - 1):
            added = cost(path[gap], first) + cost(last, path[gap + 1]) - cost(path[gap], path[gap + 1]) + inside
            if best is None or added < best[0]:
                best = (added, gap, members)
    return best


def bridged(piece, path, count=6):
    """Orders of a piece that enter and leave it through the units nearest the chain.

    A row of flops beside a macro can lie farther from the chain than a few of its own members
    that stand between (a bridge), and can have a gap along it. Runs between each pair of the
    units nearest the chain, shortened with both ends held, reach it through those members.
    """
    if len(piece) < 3:
        return []
    points = [p for p in path if not is_port(p)] or path
    reach = sorted(piece, key=lambda u: min(distance(place_of(u), p) for p in points))[:count]
    pairs = list(itertools.permutations(reach, 2))
    # A chain that starts at a port reaches the piece at no cost, from its far end
    if is_port(path[0]) or is_port(path[-1]):
        for near_unit in reach:
            far = max(piece, key=lambda u: distance(place_of(u), place_of(near_unit)))
            pairs.extend([(far, near_unit), (near_unit, far)])
    orders = []
    for entry, leave in pairs:
        rest = [u for u in piece if u is not entry and u is not leave]
        middle = curve_order(rest, place_of(entry), place_of(leave))
        middle = improve(middle, place_of(entry), place_of(leave), passes=3)
        orders.append([entry] + or_opt(middle, place_of(entry), place_of(leave), longest=24, passes=2) + [leave])
    return orders


def rebalance(chains, source, target, extra):
    """Even out chain lengths, counting extra flops that each chain holds elsewhere, by moving
    units from the longest chain into the shortest.

    Each move takes the unit and the place in the short chain that add the least, so the
    chains, which run side by side, keep short links.
    """
    while True:
        sizes = [flop_count(chain) + more for chain, more in zip(chains, extra)]
        long_chain = max(range(len(chains)), key=lambda c: sizes[c])
        short_chain = min(range(len(chains)), key=lambda c: sizes[c])
        if sizes[long_chain] - sizes[short_chain] <= 2:
            return chains
        donor = chains[long_chain]
        taker = [source] + [place_of(u) for u in chains[short_chain]] + [target]
        donor_path = [source] + [place_of(u) for u in donor] + [target]
        best = None
        for index, unit in enumerate(donor):
            here = place_of(unit)
            saving = cost(donor_path[index], here) + cost(here, donor_path[index + 2]) - \
                cost(donor_path[index], donor_path[index + 2])
            for gap in range(len(taker) - 1):
                added = cost(taker[gap], here) + cost(here, taker[gap + 1]) - cost(taker[gap], taker[gap + 1])
                if best is None or added - saving < best[0]:
                    best = (added - saving, index, gap)
        _, index, gap = best
        unit = donor.pop(index)
        chains[short_chain].insert(gap, unit)


def exchange_tails(chains, source, target, extra, drift):
    """Swap the ends of two chains where a long link of one meets a link of the other.

    All chains of a share run from the same source to the same target, so the part of one
    chain after a link can follow the part of another before one. Chain sizes, with extra
    flops that each holds elsewhere, stay within drift of the mean.
    """
    chains = [list(chain) for chain in chains]
    mean = (sum(flop_count(c) for c in chains) + sum(extra)) / float(len(chains))
    for _ in range(200):
        paths = [[source] + [place_of(u) for u in chain] + [target] for chain in chains]
        best = None
        for a, path_a in enumerate(paths):
            for i in range(len(path_a) - 1):
                old_a = cost(path_a[i], path_a[i + 1])
                if distance(path_a[i], path_a[i + 1]) <= LINK_GOAL:
                    continue
                head_a = flop_count(chains[a][:i])
                for b, path_b in enumerate(paths):
                    if b == a:
                        continue
                    for j in range(len(path_b) - 1):
                        head_b = flop_count(chains[b][:j])
                        size_a = head_a + flop_count(chains[b][j:]) + extra[a]
                        size_b = head_b + flop_count(chains[a][i:]) + extra[b]
                        if abs(size_a - mean) > drift or abs(size_b - mean) > drift:
                            continue
                        saving = old_a + cost(path_b[j], path_b[j + 1]) - \
                            cost(path_a[i], path_b[j + 1]) - cost(path_b[j], path_a[i + 1])
                        if saving > 1e-6 and (best is None or saving > best[0]):
                            best = (saving, a, i, b, j)
        if best is None:
            return chains
        _, a, i, b, j = best
        chains[a], chains[b] = chains[a][:i] + chains[b][j:], chains[b][:j] + chains[a][i:]
    return chains


def nearest(units, place, count):
    return sorted(units, key=lambda u: distance(place_of(u), place))[:count]


def bridging(units, place, count):
    """The units that best join a share to a lane crossing at place, one for each chain.

    Each chain steps from its anchor to a lockup latch and on into the lane, half the way each,
    and reaches the anchor from the share's main cluster. The anchors are the units for which
    the longer of those two steps is shortest, so that a few flops cut off from the cluster by a
    gap are used only where the gap is narrower than the way round it.
    """
    core = clusters(units, CLUSTER_REACH)[0]
    grid = {}
    for unit in core:
        grid.setdefault((int(unit.x // CLUSTER_REACH), int(unit.y // CLUSTER_REACH)), []).append(unit)
    core_ids = {id(u) for u in core}

    def reach(unit):
        if id(unit) in core_ids:
            return 0.0
        return min(distance(place_of(unit), place_of(other)) for other in core)

    return sorted(units, key=lambda u: (max(reach(u), distance(place_of(u), place) / 2.0),
                                        distance(place_of(u), place)))[:count]


def matched(chains, ends, place, at_start):
    """Chains with one of the given units added at the start or at the end of each, paired so
    that the steps between them cost least."""
    def step(chain, unit):
        if not chain:
            return cost(place, place_of(unit))
        return cost(place_of(chain[0] if at_start else chain[-1]), place_of(unit))

    count = len(chains)
    if count <= 6:
        order = min(itertools.permutations(range(count)),
                    key=lambda o: sum(step(chains[c], ends[i]) for i, c in enumerate(o)))
    else:
        order = []
        for unit in ends:
            order.append(min((c for c in range(count) if c not in order), key=lambda c: step(chains[c], unit)))
    result = [list(chain) for chain in chains]
    for unit, chain in zip(ends, order):
        if at_start:
            result[chain].insert(0, unit)
        else:
            result[chain].append(unit)
    return result


def share(units, count, source, target, main_domain, anchored=False):
    """Chains of one share, from near the source to near the target.

    With anchored set, chains that start or end at a scan cell rather than at a port start or
    end at the flops nearest it, one to a chain, so that no chain is left with a long first or
    last step. The top's shares are anchored at the lanes' latches.
    """
    main = [u for u in units if u.domain == main_domain]
    starts, ends = [], []
    if anchored and len(main) >= 4 * count:
        if not is_port(source):
            starts = bridging(main, source, count)
        if not is_port(target):
            ends = bridging([u for u in main if u not in starts], target, count)
    rest = [u for u in units if u not in starts and u not in ends]
    chains = spread(rest, count, centre_of([place_of(u) for u in starts]) if starts else source,
                    centre_of([place_of(u) for u in ends]) if ends else target, main_domain, exchange=anchored)
    if starts:
        chains = matched(chains, starts, source, at_start=True)
    if ends:
        chains = matched(chains, ends, target, at_start=False)
    return chains


def spread(units, count, source, target, main_domain, exchange=False):
    """Chains of one share, from near the source to near the target.

    The largest cluster of the main clock domain runs as a ribbon over all chains. Each other
    clock domain, and each main-domain cluster too far from the rest, goes whole to one chain,
    so that only that chain pays for the long step to it and back (and for one lockup latch).
    Other domains lead their chain, ahead of the main domain.
    """
    main = [u for u in units if u.domain == main_domain]
    groups = clusters(main, CLUSTER_REACH) if main else []
    cloud = groups[0] if groups else []
    # Outlying clusters close to each other go together, so that a row of flops off the main
    # cluster comes back to it through its nearest members rather than from each of its parts
    pieces = clusters([u for group in groups[1:] for u in group], PIECE_REACH)
    for domain in sorted({u.domain for u in units} - {main_domain}):
        pieces.append([u for u in units if u.domain == domain])

    # A piece is cut until it fills at most the level's piece share of a chain, so that each chain keeps
    # flops of the main cluster to end on
    goal = flop_count(units) / float(count)
    whole = []
    while pieces:
        piece = pieces.pop()
        if flop_count(piece) > SETTINGS["piece_share"] * goal and len(piece) > 1:
            pieces.extend(halves(piece))
        else:
            whole.append(piece)
    # A piece joins a chain that already has a piece nearby if it has room, else the emptiest
    assigned = [[] for _ in range(count)]
    load = [0] * count
    for piece in sorted(whole, key=flop_count, reverse=True):
        middle = centre_of([place_of(u) for u in piece])
        roomy = [c for c in range(count) if assigned[c] and load[c] + flop_count(piece) <= SETTINGS["piece_share"] * goal]
        near = [c for c in roomy if min(distance(middle, centre_of([place_of(u) for u in p]))
                                        for p in assigned[c]) <= 2 * CLUSTER_REACH]
        chain = near[0] if near else min(range(count), key=lambda c: load[c])
        assigned[chain].append(piece)
        load[chain] += flop_count(piece)
    quotas = [goal - sum(flop_count(p) for p in assigned[c]) for c in range(count)]

    # Each main-domain piece then goes into whichever chain takes it at the least cost, and
    # the chains are evened out again
    chains = ribbon(cloud, quotas, source, target) if cloud else [[] for _ in range(count)]
    for piece in sorted((p for group in assigned for p in group if p[0].domain == main_domain),
                        key=flop_count, reverse=True):
        everywhere = [source] + [place_of(u) for chain in chains for u in chain] + [target]
        bridges = bridged(piece, everywhere) if SETTINGS["bridged"] else []
        options = [(best_splice(chains[c], piece, source, target, bridges), c) for c in range(count)]
        (_, gap, members), chain = min(options, key=lambda option: option[0][0])
        chains[chain][gap:gap] = members
    fronts = [sum(flop_count(p) for p in assigned[c] if p[0].domain != main_domain) for c in range(count)]
    if cloud:
        chains = rebalance(chains, source, target, fronts)
        if exchange:
            chains = exchange_tails(chains, source, target, fronts, EXCHANGE_DRIFT)

    for index in range(count):
        chain = improve(chains[index], source, target, passes=3)
        front = []
        for piece in sorted((p for p in assigned[index] if p[0].domain != main_domain),
                            key=lambda p: p[0].domain):
            start = place_of(front[-1]) if front else source
            end = place_of(chain[0]) if chain else target
            front.extend(improve(curve_order(piece, start, end), start, end, passes=3))
        if front and chain:
            chain = improve(chain, place_of(front[-1]), target, passes=3)
        chains[index] = front + chain
    return chains


def split_by_targets(units, targets):
    """Divide units among targets, each (key, place, capacity), by recursive bisection."""
    if len(targets) == 1:
        return {targets[0][0]: list(units)}
    spread_x = max(t[1][0] for t in targets) - min(t[1][0] for t in targets)
    spread_y = max(t[1][1] for t in targets) - min(t[1][1] for t in targets)
    axis = 0 if spread_x >= spread_y else 1
    ordered_targets = sorted(targets, key=lambda t: t[1][axis])
    half = len(ordered_targets) // 2
    low, high = ordered_targets[:half], ordered_targets[half:]
    ordered = sorted(units, key=lambda u: (u.x, u.y)[axis])
    cut = 0
    taken = 0
    capacity = sum(t[2] for t in low)
    while cut < len(ordered) and taken + len(ordered[cut].names) <= capacity:
        taken += len(ordered[cut].names)
        cut += 1
    result = split_by_targets(ordered[:cut], low)
    result.update(split_by_targets(ordered[cut:], high))
    return result


def free(place):
    return not any(x0 - BLOCKAGE_MARGIN < place[0] < x1 + BLOCKAGE_MARGIN and
                   y0 - BLOCKAGE_MARGIN < place[1] < y1 + BLOCKAGE_MARGIN for x0, y0, x1, y1 in BLOCKAGES)


def on_the_way(start, end, fraction):
    """The point that fraction of the way from start to end, or the nearest free one on the way.

    A latch placed over a macro or a lane would be pushed out by legalization to wherever
    there is room, which can be far off.
    """
    fraction = min(0.95, max(0.05, fraction))
    steps = [fraction] + [fraction + sign * step / 40.0 for step in range(1, 41) for sign in (-1, 1)]
    for tried in steps:
        if 0.0 <= tried <= 1.0:
            place = (start[0] + (end[0] - start[0]) * tried, start[1] + (end[1] - start[1]) * tried)
            if free(place):
                return place
    return (start[0], start[1])


def lockup_place(launch, pin, beyond=None):
    """A lockup latch on the way from the launching cell to a pin.

    Where the cell that the pin leads to is known (beyond), the latch goes where the step into it
    and the step out of it through the pin come out equal. Otherwise it goes next to the pin,
    or LINK_GOAL from the launching cell if the pin is farther.
    """
    gap = distance(launch, pin)
    if gap == 0:
        return launch
    if beyond:
        fraction = (gap + distance(pin, beyond)) / (2.0 * gap)
    else:
        fraction = LINK_GOAL / gap
    return on_the_way(launch, pin, fraction)


def with_domain_lockups(units):
    """Cells of a share in order, with a lockup wherever the clock domain changes."""
    items = []
    previous = None
    for unit in units:
        if previous is not None and previous.domain != unit.domain:
            middle = on_the_way(place_of(previous), place_of(unit), 0.5)
            items.append(("lockup", middle, previous.names[-1]))
        items.extend(("flop", (unit.x, unit.y), name) for name in unit.names)
        previous = unit
    return items


def port_names(request, kind, count):
    names = [f"{kind}[{index}]" for index in range(count)]
    missing = [name for name in names if name not in request["ports"]]
    if missing:
        raise SystemExit(f"order_chains: ports not found: {' '.join(missing)}")
    return names


def plan_lane(request):
    count = request["chains"]
    inputs = port_names(request, "scan_in", count)
    outputs = port_names(request, "scan_out", count)
    source = centre_of([request["ports"][name] for name in inputs])
    target = centre_of([request["ports"][name] for name in outputs])
    chains = share(request["units"], count, source, target, request["main_domain"])

    # Each chain leaves through a lockup latch of its own, on the way to its scan_out pin
    plans = []
    for index, chain in enumerate(sorted(chains, key=lambda c: distance(place_of(c[0]), source))):
        items = with_domain_lockups(chain)
        last = items[-1]
        items.append(("lockup", lockup_place(last[1], request["ports"][outputs[index]]), last[2]))
        plans.append((inputs[index], outputs[index], items))
    return plans


def flop_count(units):
    return sum(len(u.names) for u in units)


def centre_of(places):
    return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))


def plan_top(request):
    count = request["chains"]
    inputs = port_names(request, "scan_in", count)
    outputs = port_names(request, "scan_out", count)
    lanes = sorted({key[0] for key in request["entries"]})
    per_lane = count // len(lanes)
    lane_lengths = request["lane_lengths"]
    if sorted(lane_lengths) != list(range(per_lane)):
        raise SystemExit(f"order_chains: need the lengths of lane chains 0 to {per_lane - 1}")
    source = centre_of([request["ports"][name] for name in inputs]) + (PORT,)
    sink = centre_of([request["ports"][name] for name in outputs]) + (PORT,)

    entry = {lane: centre_of([p for (l, _), p in request["entries"].items() if l == lane]) for lane in lanes}
    exit_ = {lane: centre_of([p for (l, _), p in request["exits"].items() if l == lane]) for lane in lanes}
    # Links to and from a lane are measured from its first flops and its last latches, not
    # from its pins
    leave = {lane: centre_of([p for (l, _), p in request["lasts"].items() if l == lane] or [exit_[lane]])
             for lane in lanes}
    arrive = {lane: centre_of([p for (l, _), p in request["firsts"].items() if l == lane] or [entry[lane]])
              for lane in lanes}

    # Bands are the placement groups; each lane hands its chains to the band beside its exit
    bands = sorted({u.group for u in request["units"] if u.group != "-"})
    band_units = {band: [u for u in request["units"] if u.group == band] for band in bands}
    centre = [u for u in request["units"] if u.group == "-"]
    band_of = {}
    for lane in lanes:
        band_of[lane] = min(bands, key=lambda b: distance(centre_of([place_of(u) for u in band_units[b]]),
                                                          exit_[lane]))

    shares = {}
    for band in bands:
        users = [lane for lane in lanes if band_of[lane] == band]
        if not users:
            raise SystemExit(f"order_chains: no lane leaves beside {band}")
        total = flop_count(band_units[band])
        targets = [(lane, exit_[lane], total // len(users) + (1 if i < total % len(users) else 0))
                   for i, lane in enumerate(users)]
        shares.update({("band", lane): part for lane, part in split_by_targets(band_units[band], targets).items()})

    # Centre shares make up the difference, so that every chain has about the same length
    flops = flop_count(request["units"]) + len(lanes) * sum(lane_lengths.values())
    goal = flops / count
    targets = []
    for lane in lanes:
        band_count = flop_count(shares[("band", lane)])
        targets.append((lane, entry[lane], round(goal * per_lane - sum(lane_lengths.values()) - band_count)))
    centre_count = flop_count(centre)
    targets[-1] = (targets[-1][0], targets[-1][1], centre_count - sum(t[2] for t in targets[:-1]))

    # The main cluster is cut between the lanes by place. Outlying clusters and other clock
    # domains go to the lane whose part of the main cluster lies nearest, and that part
    # shrinks by as much.
    groups = clusters([u for u in centre if u.domain == request["main_domain"]], CLUSTER_REACH)
    cloud = groups[0] if groups else []
    outliers = [u for group in groups[1:] for u in group] + \
        [u for u in centre if u.domain != request["main_domain"]]
    scale = flop_count(cloud) / float(max(centre_count, 1))
    first_cut = split_by_targets(cloud, [(lane, place, round(size * scale)) for lane, place, size in targets])
    # Outliers go by groups, a clock domain or a set of clusters close to each other, so that a
    # row of flops is not cut between lanes away from the members through which it is reached
    main_outliers = [u for u in outliers if u.domain == request["main_domain"]]
    groups = clusters(main_outliers, PIECE_REACH) + \
        [[u for u in outliers if u.domain == domain]
         for domain in sorted({u.domain for u in outliers} - {request["main_domain"]})]
    def gap(group, lane):
        places = [place_of(u) for u in first_cut[lane]] or [entry[lane]]
        return min(distance(place_of(unit), place) for unit in group for place in places)

    extra = {lane: [] for lane in lanes}
    for group in groups:
        extra[min(lanes, key=lambda lane: gap(group, lane))].extend(group)
    cloud_targets = [(lane, place, size - flop_count(extra[lane])) for lane, place, size in targets]
    for lane, part in split_by_targets(cloud, cloud_targets).items():
        shares[("centre", lane)] = part + extra[lane]

    plans = []
    for lane_index, lane in enumerate(lanes):
        heads = share(shares[("centre", lane)], per_lane, source, arrive[lane], request["main_domain"],
                      anchored=True)
        tails = share(shares[("band", lane)], per_lane, leave[lane], sink, request["main_domain"], anchored=True)

        # Longer heads go with shorter lane chains
        heads.sort(key=lambda c: -flop_count(c))
        lane_chains = sorted(range(per_lane), key=lambda k: lane_lengths[k])
        head_of = dict(zip(lane_chains, heads))
        # Tails differ by a flop or two, far less than the length margin, so each goes to the
        # lane chain whose last latch lies nearest its first flop
        last_of = {k: request["lasts"].get((lane, k), leave[lane]) for k in lane_chains}
        order = min(itertools.permutations(range(per_lane)),
                    key=lambda o: sum(cost(last_of[k], place_of(tails[o[k]][0])) if tails[o[k]] else 0.0
                                      for k in range(per_lane)))
        tail_of = {k: tails[order[k]] for k in range(per_lane)}

        for lane_chain in range(per_lane):
            chain = lane_index * per_lane + lane_chain
            pin = request["entries"][(lane, lane_chain)]
            items = with_domain_lockups(head_of[lane_chain])
            if not items:
                raise SystemExit(f"order_chains: chain {chain} has no centre flop before {lane}")
            last = items[-1]
            first = request["firsts"].get((lane, lane_chain))
            items.append(("lockup", lockup_place(last[1], pin, first), last[2]))
            items.append(("lane", pin, f"{lane} {lane_chain}"))
            items.extend(with_domain_lockups(tail_of[lane_chain]))
            plans.append((chain, inputs[chain], outputs[chain], items))
    plans.sort()
    return [plan[1:] for plan in plans]


def write_plan(path, plans):
    with open(path, "w") as handle:
        for index, (scan_in, scan_out, items) in enumerate(plans):
            handle.write(f"chain {index} {scan_in} {scan_out}\n")
            for kind, place, name in items:
                if kind == "flop":
                    handle.write(f"flop {name}\n")
                elif kind == "lockup":
                    handle.write(f"lockup {place[0]:.2f} {place[1]:.2f} {name}\n")
                else:
                    handle.write(f"lane {name}\n")
            handle.write("end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("request")
    parser.add_argument("plan")
    args = parser.parse_args()
    request = read_request(args.request)
    SETTINGS.update(LEVELS[request["level"]])
    if request["level"] == "lane":
        plans = plan_lane(request)
    else:
        plans = plan_top(request)
    write_plan(args.plan, plans)

    # Summary for the flow log
    for index, (_, _, items) in enumerate(plans):
        flops = sum(1 for item in items if item[0] == "flop")
        links = [distance(a[1], b[1]) for a, b in zip(items, items[1:]) if "lane" not in (a[0], b[0])]
        longest = max(links) if links else 0.0
        print(f"chain {index}: {flops} flops here, longest planned link {longest:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
