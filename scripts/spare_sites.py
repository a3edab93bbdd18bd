# Spare group sites

import argparse
import heapq
import math
import sys

import numpy as np


def read_floor(path):
    floor = {"core": None, "group": None, "keepout": [], "screen": [], "row": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] not in floor:
            raise SystemExit(f"spare sites: FAIL, unknown line in {path}: {line.strip()}")
        values = [float(word) for word in words[1:]]
        if words[0] in ("core", "group"):
            floor[words[0]] = values
        else:
            floor[words[0]].append(values)
    if floor["core"] is None or floor["group"] is None or not floor["row"]:
        raise SystemExit(f"spare sites: FAIL, {path} lacks the core, the group or the free rows")
    return floor


def grid(first, last, origin, step):
    # Points of the grid from origin by step that lie in [first, last]
    start = math.ceil((first - origin) / step - 1e-9)
    stop = math.floor((last - origin) / step + 1e-9)
    return [origin + index * step for index in range(start, stop + 1)]


def main():
    parser = argparse.ArgumentParser(description="Choose spare group sites that cover the free rows several times")
    parser.add_argument("--floor", required=True, help="core, group footprint, keep-outs and free rows, in um")
    parser.add_argument("--sites", required=True, help="where the chosen sites go")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--cover", type=int, required=True)
    parser.add_argument("--sample", type=float, required=True)
    parser.add_argument("--candidate", type=float, required=True)
    args = parser.parse_args()

    floor = read_floor(args.floor)
    core_x1, core_y1, core_x2, core_y2 = floor["core"]
    group_width, group_rows = floor["group"]
    rows = floor["row"]
    row_height = rows[0][3] - rows[0][1]
    print(f"spare sites: {len(rows)} free row pieces, {len(floor['keepout'])} keep-outs, {len(floor['screen'])} screens, "
          f"group {group_width:.2f} um by {group_rows:.0f} rows", flush=True)

    # Sample every free row along its middle, every sample step and at both ends
    points = []
    for x1, y1, x2, y2 in rows:
        xs = sorted(set([x1, x2] + grid(x1, x2, core_x1, args.sample)))
        points += [(x, (y1 + y2) / 2) for x in xs]
    points = np.array(points)

    # Find the candidates: grid points whose group footprint lies on free rows, one footprint row each side
    pieces = {}
    for x1, y1, x2, y2 in rows:
        pieces.setdefault(round(y1 / row_height), []).append((x1, x2))
    half_rows = int(group_rows) // 2
    candidates = []
    for y in grid(core_y1, core_y2, core_y1 + args.candidate / 2, args.candidate):
        line = round((y - row_height / 2) / row_height)
        for x in grid(core_x1, core_x2, core_x1 + args.candidate / 2, args.candidate):
            left = x - group_width / 2
            right = x + group_width / 2
            if all(any(a <= left and right <= b for a, b in pieces.get(line + step, []))
                   for step in range(-half_rows, half_rows + 1)):
                candidates.append((x, line * row_height))
    candidates = np.array(candidates).reshape(-1, 2)

    # Keep a candidate only if its footprint clears every keep-out and every screen of reduced density
    # Legalizing moved groups 30 um out of the screens along the macros' pin edges, and their reach with them.
    clear = np.ones(len(candidates), dtype=bool)
    for x1, y1, x2, y2 in floor["keepout"] + floor["screen"]:
        clear &= ~((candidates[:, 0] + group_width / 2 > x1) & (candidates[:, 0] - group_width / 2 < x2)
                   & (candidates[:, 1] + (half_rows + 1) * row_height > y1) & (candidates[:, 1] - half_rows * row_height < y2))
    candidates = candidates[clear]
    centres = candidates + [0.0, row_height / 2]
    print(f"spare sites: {len(points)} points of the rows, {len(candidates)} candidates on a {args.candidate:.0f} um grid",
          flush=True)

    # List the points within reach of each candidate, through bins of the reach
    bins = {}
    for index, (x, y) in enumerate(points):
        bins.setdefault((int(x // args.reach), int(y // args.reach)), []).append(index)
    bins = {key: np.array(value) for key, value in bins.items()}
    members = []
    for x, y in centres:
        column, line = int(x // args.reach), int(y // args.reach)
        near = [bins[key] for key in ((column + dx, line + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)) if key in bins]
        near = np.concatenate(near) if near else np.zeros(0, dtype=int)
        members.append(near[np.hypot(points[near, 0] - x, points[near, 1] - y) <= args.reach])

    # Give up at once on points that too few candidates reach
    reachable = np.zeros(len(points), dtype=int)
    for near in members:
        reachable[near] += 1
    lacking = np.flatnonzero(reachable < args.cover)
    if len(lacking):
        x, y = points[lacking[0]]
        print(f"spare sites: FAIL, {len(lacking)} points have fewer than {args.cover} candidates within {args.reach:.0f} um, "
              f"the first at ({x:.1f}, {y:.1f}) um", flush=True)
        return 1

    # Weigh each point still short by its remaining need over the number of candidates that reach it, to the fourth power
    # Counting every short point alike stacked four groups on one spot before moving on, and took a fifth more groups.
    # The weight sends the first sites to the edges and corners, which few candidates reach, and spreads the rest out.
    need = np.full(len(points), args.cover)

    def gain(index):
        near = members[index][need[members[index]] > 0]
        return float(np.sum((need[near] / reachable[near]) ** 4))

    # Take the candidate that adds most to the points still short, until every point has its cover
    # Gains only fall as sites are taken, so a popped gain that still holds is the largest; equal gains go by y, then x.
    heap = [(-gain(index), y, x, index) for index, (x, y) in enumerate(candidates)]
    heapq.heapify(heap)
    chosen = []
    while need.max() > 0:
        stored, y, x, index = heapq.heappop(heap)
        current = gain(index)
        if current < -stored:
            if current > 0:
                heapq.heappush(heap, (-current, y, x, index))
            continue
        need[members[index]] -= 1
        chosen.append(index)

    # Drop the sites, latest first, whose points all keep their cover without them
    cover = np.zeros(len(points), dtype=int)
    for index in chosen:
        cover[members[index]] += 1
    taken = len(chosen)
    for index in reversed(chosen[:]):
        if cover[members[index]].min() > args.cover:
            cover[members[index]] -= 1
            chosen.remove(index)
    print(f"spare sites: {taken} sites taken, {taken - len(chosen)} of them dropped again as redundant", flush=True)

    # Replace two sites by one wherever a free candidate restores every point that the two leave short
    in_use = np.zeros(len(candidates), dtype=bool)
    in_use[chosen] = True
    is_short = np.zeros(len(points), dtype=bool)
    merged = 0
    changed = True
    while changed:
        changed = False
        for first in np.flatnonzero(in_use):
            if not in_use[first]:
                continue
            pairs = np.flatnonzero(in_use & (np.hypot(*(candidates - candidates[first]).T) <= 2 * args.reach))
            for second in pairs[pairs > first]:
                if not in_use[second]:
                    continue
                cover[members[first]] -= 1
                cover[members[second]] -= 1
                near = np.union1d(members[first], members[second])
                short = near[cover[near] < args.cover]
                found = None
                if len(short) and cover[short].min() == args.cover - 1:
                    # Try only the candidates that reach both the first short point and the one furthest from it
                    far = short[np.argmax(np.hypot(*(points[short] - points[short[0]]).T))]
                    reach_both = ((np.hypot(*(centres - points[short[0]]).T) <= args.reach)
                                  & (np.hypot(*(centres - points[far]).T) <= args.reach))
                    is_short[short] = True
                    for index in np.flatnonzero(~in_use & reach_both):
                        if np.count_nonzero(is_short[members[index]]) == len(short):
                            found = index
                            break
                    is_short[short] = False
                if found is None:
                    cover[members[first]] += 1
                    cover[members[second]] += 1
                    continue
                in_use[[first, second]] = False
                in_use[found] = True
                cover[members[found]] += 1
                merged += 1
                changed = True
                break
    chosen = list(np.flatnonzero(in_use))
    print(f"spare sites: {merged} pairs of sites merged into one", flush=True)

    # Count the cover afresh, and fail on any point short
    cover = np.zeros(len(points), dtype=int)
    for index in chosen:
        cover[members[index]] += 1
    if cover.min() < args.cover:
        x, y = points[np.argmin(cover)]
        print(f"spare sites: FAIL, {np.count_nonzero(cover < args.cover)} points short, the first at ({x:.1f}, {y:.1f}) um",
              flush=True)
        return 1

    # Report the cover of the points and the spacing of the sites
    sites = candidates[sorted(chosen, key=lambda index: (candidates[index][1], candidates[index][0]))]
    spacing = np.hypot(sites[:, None, 0] - sites[None, :, 0], sites[:, None, 1] - sites[None, :, 1])
    np.fill_diagonal(spacing, np.inf)
    print(f"spare sites: {len(sites)} groups, each point within {args.reach:.0f} um of {cover.min()} to {cover.max()} groups, "
          f"{cover.mean():.1f} on average, {np.count_nonzero(cover == args.cover)} points at exactly {args.cover}", flush=True)
    print(f"spare sites: nearest other group {spacing.min(axis=1).min():.1f} um at least, "
          f"{np.median(spacing.min(axis=1)):.1f} um in the median", flush=True)

    # Write the sites, each as the middle of the group along x and the bottom of its middle row
    with open(args.sites, "w") as out:
        for x, y in sites:
            out.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare sites: wrote {args.sites}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
