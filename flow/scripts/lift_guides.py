#!/usr/bin/env python3
"""Lift the route guides of clock trunk nets onto the trunk layers.

lift_guides.py --lef TECH_LEF --layers LOW HIGH [--zone N] [--room N]
               GUIDES TRUNK OUT

GUIDES is a guide file as read_guides takes it (a net's name, then its
boxes "x1 y1 x2 y2 LAYER" between "(" and ")"), TRUNK the list that
trunk_lift.tcl writes of the trunk nets and their pins:

    grid X0 XSTEP NX XMAX Y0 YSTEP NY YMAX
    net NAME
    pin X1 Y1 X2 Y2
    ...

Each trunk net's guides are cut into gcells. Away from its pins, a gcell
on a layer below LOW is moved to the lowest layer from LOW to HIGH with
the same direction (on ASAP7, M2 and M4 to M6, M3 and M5 to M7), and the
layers LOW to HIGH are opened N gcells around it (--room, 2 by default) so
that the router has tracks beside the power straps. Within --zone gcells
of a pin (2 by default: 1.14 um on a 570 nm grid) a gcell keeps its own
layers and gains every layer up to the trunk layers, so that the wire can
climb from the pin. Every gcell also gets the layers between its lowest
and its highest, so that vias can join them. Other nets are copied as they
are. A trunk net that the guides do not name, a line that this reader does
not know, or a layer that the LEF does not give stops it with an error.
"""
import re
import sys


def fail(message):
    sys.exit(f"lift_guides: {message}")


def read_layers(lef_path):
    """Routing layers in order, with their directions."""
    order = []
    direction = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
                if routing:
                    order.append(layer)
            elif layer and routing and words[0] == "DIRECTION":
                direction[layer] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not order:
        fail(f"no routing layers in {lef_path}")
    for name in order:
        if name not in direction:
            fail(f"routing layer {name} has no direction")
    return order, direction


def read_trunk(path):
    grid = None
    nets = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "grid" and len(words) == 9:
                grid = [int(word) for word in words[1:]]
            elif words[0] == "net" and len(words) == 2:
                current = words[1]
                nets[current] = []
            elif words[0] == "pin" and len(words) == 5 and current is not None:
                nets[current].append(tuple(int(word) for word in words[1:]))
            else:
                fail(f"{path}:{number}: not understood: {line.strip()}")
    if grid is None:
        fail(f"{path} gives no grid")
    return grid, nets


def read_guides(path):
    """The file as (name, [box lines]) in order."""
    out = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            fail(f"{path}:{index + 1}: net {name} has no '('")
        index += 2
        boxes = []
        while index < len(lines) and lines[index].strip() != ")":
            words = lines[index].split()
            if len(words) != 5:
                fail(f"{path}:{index + 1}: not a guide box: {lines[index]}")
            boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
            index += 1
        if index >= len(lines):
            fail(f"{path}: net {name} has no ')'")
        index += 1
        out.append((name, boxes))
    return out


class Grid:
    def __init__(self, values):
        self.x0, self.xstep, self.nx, self.xmax, self.y0, self.ystep, self.ny, self.ymax = values
        if self.xstep <= 0 or self.ystep <= 0 or self.nx <= 0 or self.ny <= 0:
            fail("grid with no gcells")

    def column(self, x):
        return min(max((x - self.x0) // self.xstep, 0), self.nx - 1)

    def row(self, y):
        return min(max((y - self.y0) // self.ystep, 0), self.ny - 1)

    def span(self, x1, y1, x2, y2):
        return (self.column(x1), self.row(y1), self.column(x2 - 1), self.row(y2 - 1))

    def box(self, i1, j, i2):
        x1 = self.x0 + i1 * self.xstep
        x2 = self.xmax if i2 == self.nx - 1 else self.x0 + (i2 + 1) * self.xstep
        y1 = self.y0 + j * self.ystep
        y2 = self.ymax if j == self.ny - 1 else self.y0 + (j + 1) * self.ystep
        return x1, y1, x2, y2


def lift(boxes, pins, grid, order, direction, low, high, zone, room):
    level = {name: index for index, name in enumerate(order)}
    for _, _, _, _, layer in boxes:
        if layer not in level:
            fail(f"guide layer {layer} is not a routing layer")
    lo, hi = level[low], level[high]
    target = {}
    for name in order:
        if level[name] >= lo:
            target[name] = level[name]
        else:
            same = [index for index in range(lo, hi + 1) if direction[order[index]] == direction[name]]
            target[name] = same[0] if same else lo
    near = set()
    for x1, y1, x2, y2 in pins:
        i1, j1, i2, j2 = grid.span(x1, y1, max(x2, x1 + 1), max(y2, y1 + 1))
        for i in range(max(i1 - zone, 0), min(i2 + zone, grid.nx - 1) + 1):
            for j in range(max(j1 - zone, 0), min(j2 + zone, grid.ny - 1) + 1):
                near.add((i, j))
    cells = {}
    for x1, y1, x2, y2, layer in boxes:
        i1, j1, i2, j2 = grid.span(x1, y1, x2, y2)
        for i in range(i1, i2 + 1):
            for j in range(j1, j2 + 1):
                cells.setdefault((i, j), set()).add(level[layer])
    out = {}
    lifted = 0
    for cell, layers in cells.items():
        moved = {target[order[index]] for index in layers}
        if cell in near:
            keep = layers | moved | {lo}
        else:
            keep = moved
            if min(layers) < lo:
                lifted += 1
                i, j = cell
                for di in range(-room, room + 1):
                    for dj in range(-room, room + 1):
                        other = (i + di, j + dj)
                        if 0 <= other[0] < grid.nx and 0 <= other[1] < grid.ny:
                            out.setdefault(other, set()).update(moved)
        out.setdefault(cell, set()).update(keep)
    for cell, layers in out.items():
        out[cell] = set(range(min(layers), max(layers) + 1))
    lines = []
    for index in sorted({index for layers in out.values() for index in layers}):
        rows = {}
        for (i, j), layers in out.items():
            if index in layers:
                rows.setdefault(j, []).append(i)
        for j in sorted(rows):
            columns = sorted(rows[j])
            start = previous = columns[0]
            for i in columns[1:] + [None]:
                if i is not None and i == previous + 1:
                    previous = i
                    continue
                x1, y1, x2, y2 = grid.box(start, j, previous)
                lines.append(f"{x1} {y1} {x2} {y2} {order[index]}")
                if i is not None:
                    start = previous = i
    return lines, lifted


def main(argv):
    lef = None
    layers = None
    zone = 2
    room = 2
    rest = []
    index = 0
    while index < len(argv):
        word = argv[index]
        if word == "--lef" and index + 1 < len(argv):
            lef = argv[index + 1]
            index += 2
        elif word == "--layers" and index + 2 < len(argv):
            layers = argv[index + 1:index + 3]
            index += 3
        elif word == "--zone" and index + 1 < len(argv):
            zone = int(argv[index + 1])
            index += 2
        elif word == "--room" and index + 1 < len(argv):
            room = int(argv[index + 1])
            index += 2
        else:
            rest.append(word)
            index += 1
    if lef is None or layers is None or len(rest) != 3:
        fail(__doc__)
    guides_path, trunk_path, out_path = rest
    order, direction = read_layers(lef)
    for name in layers:
        if name not in order:
            fail(f"{name} is not a routing layer")
    grid_values, trunk = read_trunk(trunk_path)
    grid = Grid(grid_values)
    guides = read_guides(guides_path)
    named = {name for name, _ in guides}
    missing = [name for name in trunk if name not in named]
    if missing:
        fail(f"{len(missing)} trunk nets have no guides, first {missing[0]}")
    total = 0
    nets = 0
    with open(out_path, "w") as handle:
        for name, boxes in guides:
            handle.write(f"{name}\n(\n")
            if name in trunk:
                lines, lifted = lift(boxes, trunk[name], grid, order, direction,
                                     layers[0], layers[1], zone, room)
                total += lifted
                nets += 1 if lifted else 0
                handle.writelines(line + "\n" for line in lines)
            else:
                handle.writelines(f"{x1} {y1} {x2} {y2} {layer}\n" for x1, y1, x2, y2, layer in boxes)
            handle.write(")\n")
    print(f"lift_guides: {len(trunk)} trunk nets, {nets} with gcells below {layers[0]} away from "
          f"their pins, {total} such gcells lifted, in {out_path}")


if __name__ == "__main__":
    main(sys.argv[1:])
