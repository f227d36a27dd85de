#!/usr/bin/env python3
"""Hold routed wires fixed for a small post-route repair, and splice back.

held_def.py hold --lef LEF... EDIT_DEF NETS CELLS OUT_DEF ROUTE
    Every routed regular net of EDIT_DEF that NETS does not name becomes a
    special net whose wires are rectangles and vias of exactly the routed
    shapes, so that the detailed router routes only the regular nets and
    takes every other wire as fixed. A routed net whose M1 or M2 shapes
    reach over a cell of CELLS (new, resized or moved by the repair) is not
    held but routed again, since its wire may cover the new pins: the
    router found no way into such pins and left shorts. ROUTE lists every
    net to route, NETS and those.

held_def.py splice EDIT_DEF ROUTED_DEF ROUTE OUT_DEF
    EDIT_DEF with the routing of each net of ROUTE taken from ROUTED_DEF,
    the output of the route of the held DEF. Every other net keeps its own
    statement from EDIT_DEF, word for word.

held_def.py guides --lef LEF... SPLICED_DEF OUT_DEF GUIDES
    Every regular net of SPLICED_DEF loses its wiring in OUT_DEF, and
    GUIDES gives it route guides of the gcells (GCELLGRID) and layers that
    its wires used: each wire's box and each via's box on both of its
    metal layers, widened to whole gcells. The detailed router then routes
    every net again as a regular net, so that it weighs every rule between
    them, within the gcells of the held route (held_reroute.tcl).

Net and cell names are read as the database writes them in a DEF.
Regular wiring is read as DEF 5.8 gives it: a path's width is the layer's
default width, or the width of the net's non-default rule, and each end is
extended by half the width unless the point gives its own extension. A
word that this reader does not know stops it with an error.
"""
import bisect
import re
import sys


def fail(message):
    sys.exit(f"held_def: {message}")


def tech_layers(lef_paths):
    """Routing layer widths and cell sizes (in microns) and via layers."""
    widths = {}
    vias = {}
    sizes = {}
    for lef_path in lef_paths:
        read_lef(lef_path, widths, vias, sizes)
    if not widths:
        fail("no routing layers in the LEFs")
    return widths, vias, sizes


def read_lef(lef_path, widths, vias, sizes):
    layer = None
    kind = None
    via = None
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                continue
            if macro is not None:
                if words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer is not None:
                kind = words[1]
            elif words[0] == "WIDTH" and layer is not None and kind == "ROUTING" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                layer = None
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None


def sections(text):
    """Start and end offsets of the DEF sections that are needed."""
    found = {}
    for name in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
        start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
        end = re.search(rf"^END {name}\n", text, re.M)
        if name in ("SPECIALNETS", "NETS") and (start is None or end is None):
            fail(f"no {name} section")
        if start is not None:
            found[name] = (start.start(), start.end(), end.start(), end.end(), int(start.group(1)))
    return found


def statements(body):
    """The statements of a NETS or SPECIALNETS body, each with its name."""
    result = []
    for match in re.finditer(r"^    - (\S+)(.*?;)[ ]*\n", body, re.M | re.S):
        result.append((match.group(1), match.group(0)))
    joined = "".join(text for _, text in result)
    if len(joined) != len(body):
        fail("a net statement was not read whole")
    return result


def def_vias(text, found, tech_vias):
    vias = dict(tech_vias)
    if "VIAS" not in found:
        return vias
    _, start, end, _, _ = found["VIAS"]
    for line in text[start:end].split(";"):
        words = line.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"via definition not read: {line.strip()[:80]}")
        name = words[1]
        if "LAYERS" in words:
            index = words.index("LAYERS")
            vias[name] = [words[index + 1], words[index + 2], words[index + 3]]
        else:
            vias[name] = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
    return vias


def rules(text, found):
    widths = {}
    if "NONDEFAULTRULES" not in found:
        return widths
    _, start, end, _, _ = found["NONDEFAULTRULES"]
    rule = None
    for line in text[start:end].split("\n"):
        words = line.split()
        if len(words) == 2 and words[0] == "-":
            rule = words[1]
            widths[rule] = {}
        elif len(words) >= 4 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            widths[rule][words[2]] = int(words[4])
    return widths


class Shapes:
    """Rectangles and vias of one net's regular wiring."""

    def __init__(self, widths, vias, dbu):
        self.widths = widths
        self.vias = vias
        self.dbu = dbu
        self.rects = []
        self.via_points = []

    def width(self, layer, rule):
        if rule is not None:
            if layer not in rule:
                fail(f"non-default rule has no width on {layer}")
            return rule[layer]
        if layer not in self.widths:
            fail(f"no width for layer {layer}")
        return round(self.widths[layer] * self.dbu)

    def segment(self, layer, width, start, end):
        (x1, y1, e1), (x2, y2, e2) = start, end
        half = width // 2
        if width % 2:
            fail(f"odd width {width} on {layer}")
        if x1 == x2 and y1 == y2:
            # a point alone is a square of the width, as a path of length 0
            self.rects.append((layer, x1 - max(half, e1), y1 - half, x1 + max(half, e2), y1 + half))
        elif y1 == y2:
            left, left_ext, right, right_ext = (x1, e1, x2, e2) if x1 < x2 else (x2, e2, x1, e1)
            self.rects.append((layer, left - left_ext, y1 - half, right + right_ext, y1 + half))
        elif x1 == x2:
            low, low_ext, high, high_ext = (y1, e1, y2, e2) if y1 < y2 else (y2, e2, y1, e1)
            self.rects.append((layer, x1 - half, low - low_ext, x1 + half, high + high_ext))
        else:
            fail("a diagonal wire")

    def read(self, words, rule):
        """words: the routing words after ROUTED (NEW splits paths)."""
        paths = []
        current = []
        for word in words:
            if word == "NEW":
                paths.append(current)
                current = []
            else:
                current.append(word)
        paths.append(current)
        for path in paths:
            self.read_path(path, rule)

    def read_path(self, words, rule):
        if not words:
            fail("an empty path")
        layer = words[0]
        index = 1
        # TAPER: this path has the default width, not the rule's
        if len(words) > 1 and words[1] == "TAPER":
            rule = None
            index = 2
        width = self.width(layer, rule)
        last = None  # (x, y, ext) of the last point
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"point not read: {' '.join(values)}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) == 3 else width // 2
                point = (x, y, ext)
                if last is not None and last[:2] != point[:2]:
                    self.segment(layer, width, last, point)
                last = point
                index = close + 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                    fail("patch not read")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                self.rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif word in self.vias:
                if last is None:
                    fail(f"via {word} without a point")
                self.via_points.append((layer, last[0], last[1], word))
                metals = [name for name in self.vias[word] if name in self.widths]
                if layer not in metals or len(metals) != 2:
                    fail(f"via {word} does not join {layer}")
                layer = metals[1] if metals[0] == layer else metals[0]
                width = self.width(layer, rule)
                # the path goes on from the via's centre on the new layer,
                # and a point alone there gets no shape of its own
                last = (last[0], last[1], width // 2)
                index += 1
            else:
                fail(f"routing word not read: {word}")

    def special(self):
        lines = []
        for layer, x1, y1, x2, y2 in self.rects:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for index, (layer, x, y, via) in enumerate(self.via_points):
            lead = "+ ROUTED" if index == 0 else "  NEW"
            lines.append(f"      {lead} {layer} 0 ( {x} {y} ) {via}")
        return lines


def split_statement(statement):
    """Head (name, connections, options other than routing) and routing words."""
    words = statement.replace("\n", " ").split()
    if words[0] != "-" or words[-1] != ";":
        fail(f"statement not read: {statement[:80]}")
    head = []
    routing = None
    rule = None
    index = 2
    name = words[1]
    while index < len(words) - 1:
        word = words[index]
        if word == "+" and words[index + 1] == "ROUTED":
            if routing is not None:
                fail(f"{name}: two ROUTED statements")
            routing = []
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                routing.append(words[index])
                index += 1
            continue
        if word == "+" and words[index + 1] == "NONDEFAULTRULE":
            rule = words[index + 2]
        if word == "+" and words[index + 1] in ("FIXED", "COVER", "NOSHIELD", "VIRTUAL", "SHIELDNET"):
            fail(f"{name}: {words[index + 1]} not read")
        head.append(word)
        index += 1
    return name, head, routing, rule


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{path} names no net")
    return names


def cell_boxes(text, found_cells, sizes, dbu):
    """Placed boxes of the named cells, from COMPONENTS."""
    start = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = re.search(r"^END COMPONENTS\n", text, re.M)
    if start is None or end is None:
        fail("no COMPONENTS section")
    boxes = []
    for line in text[start.end():end.start()].split(";"):
        words = line.split()
        if not words or words[1] not in found_cells:
            continue
        if "(" not in words:
            fail(f"cell {words[1]} is not placed")
        index = words.index("(")
        x, y = int(words[index + 1]), int(words[index + 2])
        orient = words[index + 4]
        if words[2] not in sizes:
            fail(f"no size for {words[2]}")
        width, height = (round(value * dbu) for value in sizes[words[2]])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
        found_cells.discard(words[1])
    if found_cells:
        fail(f"{len(found_cells)} changed cells not in the DEF, such as {sorted(found_cells)[0]}")
    return boxes


def over_cells(shapes, boxes, vias):
    """Whether an M1 or M2 shape of the net overlaps a cell's box."""
    for layer, x1, y1, x2, y2 in shapes.rects:
        if layer not in ("M1", "M2"):
            continue
        for bx1, by1, bx2, by2 in boxes:
            if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                return True
    for layer, x, y, via in shapes.via_points:
        if not {"M1", "M2"} & set(vias[via]):
            continue
        for bx1, by1, bx2, by2 in boxes:
            if bx1 <= x <= bx2 and by1 <= y <= by2:
                return True
    return False


def hold(lefs, edit_def, nets_file, cells_file, out_def, route_file):
    widths, tech_vias, sizes = tech_layers(lefs)
    with open(edit_def) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        fail("no UNITS")
    dbu = int(units.group(1))
    found = sections(text)
    vias = def_vias(text, found, tech_vias)
    ndr = rules(text, found)
    changed = set(read_names(nets_file))
    boxes = cell_boxes(text, set(read_names(cells_file)), sizes, dbu)

    n_start, n_body, n_end, n_after, n_count = found["NETS"]
    s_start, s_body, s_end, s_after, s_count = found["SPECIALNETS"]
    if not s_after <= n_start:
        fail("SPECIALNETS does not come before NETS")
    nets = statements(text[n_body:n_end])
    if len(nets) != n_count:
        fail(f"NETS says {n_count}, {len(nets)} read")
    kept = []
    held = []
    released = []
    seen = set()
    for name, statement in nets:
        seen.add(name)
        _, head, routing, rule = split_statement(statement)
        if name in changed:
            if routing is not None:
                fail(f"{name} is to be routed but has wires")
            kept.append(statement)
            continue
        if routing is None:
            kept.append(statement)
            continue
        shapes = Shapes(widths, vias, dbu)
        shapes.read(routing, ndr.get(rule) if rule else None)
        if over_cells(shapes, boxes, vias):
            # routed again: the statement without its routing
            released.append(name)
            kept.append(statement[:statement.index("+ ROUTED")].rstrip() + " ;\n")
            continue
        # the non-default rule names no wiring of a special net
        clean = []
        index = 0
        while index < len(head):
            if head[index] == "+" and head[index + 1] == "NONDEFAULTRULE":
                index += 3
                continue
            clean.append(head[index])
            index += 1
        lines = [f"    - {name} " + " ".join(clean)] + shapes.special()
        held.append("\n".join(lines) + " ;\n")
    missing = changed - seen
    if missing:
        fail(f"{len(missing)} nets to route are not in the DEF, such as {sorted(missing)[0]}")
    specials = statements(text[s_body:s_end])
    out = (text[:s_start]
           + f"SPECIALNETS {len(specials) + len(held)} ;\n"
           + text[s_body:s_end] + "".join(held)
           + text[s_end:n_start]
           + f"NETS {len(kept)} ;\n" + "".join(kept)
           + text[n_end:])
    with open(out_def, "w") as handle:
        handle.write(out)
    with open(route_file, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(changed | set(released))))
    print(f"held_def: {len(held)} nets held as special wiring, {len(kept)} regular nets; "
          f"{len(changed)} changed nets and {len(released)} nets over {len(boxes)} changed cells to route")


def splice(edit_def, routed_def, nets_file, out_def):
    changed = set(read_names(nets_file))
    with open(routed_def) as handle:
        routed_text = handle.read()
    found = sections(routed_text)
    _, body, end, _, _ = found["NETS"]
    routed = {}
    for name, statement in statements(routed_text[body:end]):
        if name in changed:
            if split_statement(statement)[2] is None:
                fail(f"{name} has no wires after the route")
            routed[name] = statement
    missing = changed - set(routed)
    if missing:
        fail(f"{len(missing)} nets not in the routed DEF, such as {sorted(missing)[0]}")
    with open(edit_def) as handle:
        text = handle.read()
    found = sections(text)
    _, body, end, _, count = found["NETS"]
    out = []
    replaced = 0
    for name, statement in statements(text[body:end]):
        if name in changed:
            statement = routed[name]
            replaced += 1
        out.append(statement)
    if len(out) != count or replaced != len(changed):
        fail(f"{replaced} of {len(changed)} nets spliced, {len(out)} of {count} statements")
    with open(out_def, "w") as handle:
        handle.write(text[:body] + "".join(out) + text[end:])
    print(f"held_def: routing of {replaced} nets spliced into {out_def}")



def gcell_grid(text):
    """Gcell edges in x and y from the DEF's GCELLGRID statements."""
    edges = {}
    for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M):
        start, count, step = int(start), int(count), int(step)
        edges.setdefault(axis, []).extend(start + step * index for index in range(count))
    if set(edges) != {"X", "Y"}:
        fail("no GCELLGRID in both axes")
    return sorted(set(edges["X"])), sorted(set(edges["Y"]))


def snap(edges, low, high, limit):
    """The gcell span from the edge at or below low to the edge above high;
    the last gcell ends at limit, the die's edge."""
    first = max(bisect.bisect_right(edges, low) - 1, 0)
    last = max(bisect.bisect_right(edges, high) - 1, 0)
    end = edges[last + 1] if last + 1 < len(edges) else limit
    return edges[first], end


def guides(lefs, spliced_def, out_def, guide_file):
    widths, tech_vias, _ = tech_layers(lefs)
    with open(spliced_def) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        fail("no UNITS")
    dbu = int(units.group(1))
    xs, ys = gcell_grid(text)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if area is None:
        fail("no DIEAREA of two points")
    die = tuple(int(value) for value in area.groups())
    found = sections(text)
    vias = def_vias(text, found, tech_vias)
    ndr = rules(text, found)
    _, body, end, _, count = found["NETS"]
    out = []
    lines = []
    routed = 0
    boxes_total = 0
    for name, statement in statements(text[body:end]):
        _, head, routing, rule = split_statement(statement)
        if routing is None:
            out.append(statement)
            continue
        shapes = Shapes(widths, vias, dbu)
        shapes.read(routing, ndr.get(rule) if rule else None)
        boxes = set()
        for layer, x1, y1, x2, y2 in shapes.rects:
            (gx1, gx2), (gy1, gy2) = snap(xs, x1, x2 - 1, die[2]), snap(ys, y1, y2 - 1, die[3])
            boxes.add((layer, gx1, gy1, gx2, gy2))
        for _, x, y, via in shapes.via_points:
            for layer in vias[via]:
                if layer in widths:
                    (gx1, gx2), (gy1, gy2) = snap(xs, x, x, die[2]), snap(ys, y, y, die[3])
                    boxes.add((layer, gx1, gy1, gx2, gy2))
        if not boxes:
            fail(f"{name} has wiring but no shapes")
        routed += 1
        boxes_total += len(boxes)
        lines.append(f"{name}\n(\n")
        lines.extend(f"{x1} {y1} {x2} {y2} {layer}\n" for layer, x1, y1, x2, y2 in sorted(boxes))
        lines.append(")\n")
        out.append(f"    - {name} " + " ".join(head) + " ;\n")
    if len(out) != count:
        fail(f"NETS says {count}, {len(out)} written")
    with open(out_def, "w") as handle:
        handle.write(text[:body] + "".join(out) + text[end:])
    with open(guide_file, "w") as handle:
        handle.write("".join(lines))
    print(f"held_def: guides of {routed} routed nets ({boxes_total} boxes) in {guide_file}, "
          f"their wiring taken out in {out_def}")


def main(argv):
    if len(argv) >= 2 and argv[0] == "hold":
        lefs = []
        rest = argv[1:]
        while len(rest) >= 2 and rest[0] == "--lef":
            lefs.append(rest[1])
            rest = rest[2:]
        if len(rest) != 5 or not lefs:
            fail(__doc__)
        hold(lefs, *rest)
    elif len(argv) >= 2 and argv[0] == "guides":
        lefs = []
        rest = argv[1:]
        while len(rest) >= 2 and rest[0] == "--lef":
            lefs.append(rest[1])
            rest = rest[2:]
        if len(rest) != 3 or not lefs:
            fail(__doc__)
        guides(lefs, *rest)
    elif len(argv) == 5 and argv[0] == "splice":
        splice(*argv[1:])
    else:
        fail(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
