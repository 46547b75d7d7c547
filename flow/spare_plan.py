#!/usr/bin/env python3
"""Chooses the centres of the spare cell groups from the cell density of a global placement."""

import argparse
import sys

import numpy


def read_layout(path):
    core = None
    obstacles = []
    corners = []
    cells = []
    nets = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            try:
                numbers = [float(v) for v in values]
            except ValueError:
                sys.exit(f"spare plan: {path}:{number}: unreadable line: {line.strip()}")
            if kind == "core" and len(numbers) == 4:
                core = numbers
            elif kind == "obstacle" and len(numbers) == 4:
                obstacles.append(numbers)
            elif kind == "macro" and len(numbers) == 4:
                obstacles.append(numbers)
                corners.extend([(numbers[0], numbers[1]), (numbers[0], numbers[3]),
                                (numbers[2], numbers[1]), (numbers[2], numbers[3])])
            elif kind == "cell" and len(numbers) == 3:
                cells.append(numbers)
            elif kind == "net" and len(numbers) == 4:
                nets.append(numbers)
            else:
                sys.exit(f"spare plan: {path}:{number}: unreadable line: {line.strip()}")
    if core is None or not cells:
        sys.exit(f"spare plan: {path} gives no core or no cells")
    return core, obstacles, corners, numpy.array(cells), numpy.array(nets).reshape(-1, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="core, macros, blockages and cells of the global placement")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--radius", type=float, required=True, help="largest distance from a cell to its nearest group (um)")
    parser.add_argument("--footprint", type=float, nargs=2, required=True, help="width and height of a group (um)")
    parser.add_argument("--clearance", type=float, required=True, help="distance kept from macro halos and blockages (um)")
    parser.add_argument("--corner-clearance", type=float, required=True, help="distance kept from macro corners (um)")
    parser.add_argument("--step", type=float, default=10.0, help="pitch of the candidate centres (um)")
    parser.add_argument("--bin", type=float, default=20.0, help="size of the cell area bins (um)")
    parser.add_argument("--room-percentile", type=float, required=True,
                        help="candidates whose wire demand lies above this percentile are used only to reach cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    core, obstacles, corners, everything, nets = read_layout(args.layout)

    # cells under a blockage (the stream's repeaters in the east end) take the nearest group outside it
    under = numpy.zeros(len(everything), dtype=bool)
    for box in obstacles:
        under |= ((everything[:, 0] >= box[0]) & (everything[:, 0] <= box[2])
                  & (everything[:, 1] >= box[1]) & (everything[:, 1] <= box[3]))
    cells = everything[~under]

    # cell area on a grid of bins, each at its cells' centroid
    size = args.bin
    bin_columns = int((core[2] - core[0]) // size) + 1
    bin_rows = int((core[3] - core[1]) // size) + 1
    index = (((cells[:, 0] - core[0]) // size).astype(int) * bin_rows + ((cells[:, 1] - core[1]) // size).astype(int))
    total = numpy.bincount(index, weights=cells[:, 2], minlength=bin_columns * bin_rows)
    moment_x = numpy.bincount(index, weights=cells[:, 2] * cells[:, 0], minlength=bin_columns * bin_rows)
    moment_y = numpy.bincount(index, weights=cells[:, 2] * cells[:, 1], minlength=bin_columns * bin_rows)
    occupied = numpy.flatnonzero(total > 0)
    bin_area = total[occupied]
    bin_xy = numpy.column_stack([moment_x[occupied] / bin_area, moment_y[occupied] / bin_area])

    # cell area on the candidates' grid, for the room around each
    step = args.step
    columns = int((core[2] - core[0]) // step) + 1
    rows = int((core[3] - core[1]) // step) + 1
    area = numpy.zeros((columns, rows))
    numpy.add.at(area, (((cells[:, 0] - core[0]) // step).astype(int), ((cells[:, 1] - core[1]) // step).astype(int)), cells[:, 2])

    # candidate centres: the footprint clear of halos, blockages and macro corners, where congestion gathers
    xs = core[0] + (numpy.arange(columns) + 0.5) * step
    ys = core[1] + (numpy.arange(rows) + 0.5) * step
    grid_x, grid_y = numpy.meshgrid(xs, ys, indexing="ij")
    half_width, half_height = args.footprint[0] / 2, args.footprint[1] / 2
    legal = ((grid_x - half_width >= core[0] + args.clearance) & (grid_x + half_width <= core[2] - args.clearance)
             & (grid_y - half_height >= core[1] + args.clearance) & (grid_y + half_height <= core[3] - args.clearance))
    for box in obstacles:
        legal &= ~((grid_x - half_width < box[2] + args.clearance) & (grid_x + half_width > box[0] - args.clearance)
                   & (grid_y - half_height < box[3] + args.clearance) & (grid_y + half_height > box[1] - args.clearance))
    for x, y in corners:
        legal &= numpy.hypot(grid_x - x, grid_y - y) > args.corner_clearance
    candidates = numpy.column_stack([grid_x[legal], grid_y[legal]])
    # room: the wire demand of the nets' bounding boxes (RUDY) and the cell area within 15 um
    demand = numpy.zeros((columns + 1, rows + 1))
    if len(nets):
        low_x = numpy.clip(((nets[:, 0] - core[0]) // step).astype(int), 0, columns - 1)
        low_y = numpy.clip(((nets[:, 1] - core[1]) // step).astype(int), 0, rows - 1)
        high_x = numpy.clip(((nets[:, 2] - core[0]) // step).astype(int), 0, columns - 1)
        high_y = numpy.clip(((nets[:, 3] - core[1]) // step).astype(int), 0, rows - 1)
        width = numpy.maximum(nets[:, 2] - nets[:, 0], step)
        height = numpy.maximum(nets[:, 3] - nets[:, 1], step)
        density = (width + height) / (width * height)
        numpy.add.at(demand, (low_x, low_y), density)
        numpy.add.at(demand, (high_x + 1, low_y), -density)
        numpy.add.at(demand, (low_x, high_y + 1), -density)
        numpy.add.at(demand, (high_x + 1, high_y + 1), density)
    demand = demand.cumsum(axis=0).cumsum(axis=1)[:columns, :rows]
    reach = int(round(15.0 / step))
    padded_area = numpy.pad(area, reach)
    padded_demand = numpy.pad(demand, reach)
    window_area = numpy.zeros_like(area)
    window_demand = numpy.zeros_like(area)
    for i in range(2 * reach + 1):
        for j in range(2 * reach + 1):
            window_area += padded_area[i:i + columns, j:j + rows]
            window_demand += padded_demand[i:i + columns, j:j + rows]
    crowd = window_area[legal]
    wires = window_demand[legal]
    roomy = wires <= numpy.percentile(wires, args.room_percentile)

    def distance_from(chosen):
        points = candidates[chosen]
        return numpy.hypot(points[:, None, 0] - bin_xy[None, :, 0], points[:, None, 1] - bin_xy[None, :, 1])

    # a bin stands for cells up to half its diagonal away
    cover_radius = args.radius - size / 2 ** 0.5
    reaches = numpy.zeros((len(candidates), len(bin_xy)), dtype=bool)
    for start in range(0, len(candidates), 2000):
        reaches[start:start + 2000] = distance_from(numpy.arange(start, min(start + 2000, len(candidates)))) <= cover_radius
    chosen = []

    # cover: the candidate that reaches the most uncovered cell area, until every cell is reached
    # first among the candidates with room, then among all for the cells that those cannot reach
    uncovered = numpy.ones(len(bin_xy), dtype=bool)
    crowded = 0
    while uncovered.any():
        gain = reaches[:, uncovered] @ bin_area[uncovered]
        roomy_gain = numpy.where(roomy, gain, 0.0)
        if roomy_gain.max() > 0:
            best = int(numpy.argmax(roomy_gain - 1e-3 * crowd))
        elif gain.max() > 0:
            best = int(numpy.argmax(gain - 1e-3 * wires))
            crowded += 1
        else:
            far = bin_xy[uncovered][0]
            sys.exit(f"spare plan: no room within {args.radius} um of the cells at ({far[0]:.0f}, {far[1]:.0f})")
        chosen.append(best)
        uncovered &= ~reaches[best]
    covering = len(chosen)
    if covering > args.groups:
        sys.exit(f"spare plan: {covering} groups are needed to reach every cell within {args.radius} um, "
                 f"{args.groups} are in the netlist")

    # density: each further group halves the busiest group's share, so the groups follow the cell area;
    # a group with no room near the far half of its share is passed over for the next busiest
    full = set()
    while len(chosen) < args.groups:
        nearest = numpy.argmin(distance_from(chosen), axis=0)
        load = numpy.bincount(nearest, weights=bin_area, minlength=len(chosen))
        load[list(full)] = -1.0
        busiest = int(numpy.argmax(load))
        if load[busiest] < 0:
            sys.exit(f"spare plan: no room for group {len(chosen)} near any group's share of the cells")
        members = numpy.flatnonzero(nearest == busiest)
        origin = candidates[chosen[busiest]]
        offsets = bin_xy[members] - origin
        spread = offsets.T @ (offsets * bin_area[members, None]) / bin_area[members].sum()
        axis = numpy.linalg.eigh(spread)[1][:, -1]
        side = offsets @ axis
        far_half = members[side > numpy.median(side)] if (side > numpy.median(side)).any() else members
        target = (bin_xy[far_half] * bin_area[far_half, None]).sum(axis=0) / bin_area[far_half].sum()
        offset = numpy.hypot(candidates[:, 0] - target[0], candidates[:, 1] - target[1])
        taken = numpy.zeros(len(candidates), dtype=bool)
        taken[chosen] = True
        taken |= numpy.min(numpy.abs(candidates[:, None, :] - candidates[chosen][None, :, :]).max(axis=2), axis=1) < max(args.footprint) + step
        score = numpy.where(taken | ~roomy | (offset > args.radius / 2), numpy.inf, offset + crowd / 10.0)
        best = int(numpy.argmin(score))
        if not numpy.isfinite(score[best]):
            full.add(busiest)
            continue
        chosen.append(best)

    nearest = numpy.argmin(distance_from(chosen), axis=0)
    load = numpy.bincount(nearest, weights=bin_area, minlength=len(chosen))
    points = candidates[chosen]
    gaps = numpy.concatenate([
        numpy.hypot(part[:, None, 0] - points[None, :, 0], part[:, None, 1] - points[None, :, 1]).min(axis=1)
        for part in (cells[start:start + 5000] for start in range(0, len(cells), 5000))])
    farthest = float(gaps.max())
    with open(args.out, "w") as handle:
        for index, candidate in enumerate(chosen):
            x, y = candidates[candidate]
            handle.write(f"group {index} {x:.3f} {y:.3f}\n")
    print(f"spare plan: {len(chosen)} groups, {covering} of them to reach every cell within {args.radius:g} um "
          f"({crowded} above the {args.room_percentile:g}th percentile of wire demand); "
          f"{load.min():.0f} to {load.max():.0f} um2 of cells (median {numpy.median(load):.0f}) nearest a group; "
          f"cells {numpy.median(gaps):.1f} um from their nearest group at the median, {numpy.percentile(gaps, 90):.1f} um at the 90th "
          f"percentile and {farthest:.1f} um at most; {int(under.sum())} cells under blockages left out")
    if farthest > args.radius:
        sys.exit(f"spare plan: a cell lies {farthest:.1f} um from its nearest group, beyond {args.radius:g} um")


if __name__ == "__main__":
    main()
