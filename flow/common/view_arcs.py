#!/usr/bin/env python3
"""Fails when a signal pin of a Liberty view has no timing arc.

A pin has an arc when it holds a timing group or another pin's timing group
names it as related_pin. Clock pins, supply pins and listed pins are left
out, and a listed pin that has an arc or does not exist fails.
"""
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse(text):
    """Groups as (kind, names, attributes, children)."""
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise LibertyError("file ends inside a statement")
        position += 1
        return stream[position - 1]

    def statement():
        nonlocal position
        head = take()
        mark = take()
        # a simple attribute holds one value, and OpenSTA leaves out some
        # of their semicolons
        if mark == ":":
            value = take()
            if value in "{}();:,":
                raise LibertyError(f"attribute {head} has no value")
            if position < len(stream) and stream[position] == ";":
                position += 1
            return ("attribute", head, [value.strip('"')])
        if mark != "(":
            raise LibertyError(f"unexpected {mark} after {head}")
        names = []
        while (word := take()) != ")":
            if word != ",":
                names.append(word.strip('"'))
        if position < len(stream) and stream[position] == "{":
            position += 1
            attributes = []
            children = []
            while True:
                if position >= len(stream):
                    raise LibertyError(f"group {head} is not closed")
                if stream[position] == "}":
                    position += 1
                    break
                item = statement()
                if item[0] == "group":
                    children.append(item[1])
                else:
                    attributes.append(item[1:])
            return ("group", (head, names, attributes, children))
        if position < len(stream) and stream[position] == ";":
            position += 1
        return ("complex", head, names)

    groups = []
    while position < len(stream):
        item = statement()
        if item[0] != "group":
            raise LibertyError(f"{item[1]} outside every group")
        groups.append(item[1])
    return groups


def attribute(group, name):
    for key, values in group[2]:
        if key == name:
            return " ".join(values)
    return None


def cells(groups):
    for library in groups:
        for child in library[3]:
            if child[0] == "cell":
                yield child


def cell_pins(cell):
    """Every bit pin of the cell as {name: (direction, clock, own arcs)}, and
    every name that a timing group of the cell relates to."""
    pins = {}
    related = set()

    def arcs_of(group):
        count = 0
        for child in group[3]:
            if child[0] == "timing":
                count += 1
                for key in ("related_pin", "related_bus_pins"):
                    names = attribute(child, key)
                    if names:
                        related.update(names.split())
        return count

    def add(group, bus=None, bus_direction=None, bus_arcs=0):
        name = group[1][0]
        if bus and "[" not in name:
            name = f"{bus}[{name}]"
        direction = attribute(group, "direction") or bus_direction
        clock = attribute(group, "clock") == "true"
        pins[name] = (direction, clock, arcs_of(group) + bus_arcs, bus)

    for child in cell[3]:
        if child[0] == "pin":
            add(child)
        elif child[0] in ("bus", "bundle"):
            bus = child[1][0]
            direction = attribute(child, "direction")
            bus_arcs = arcs_of(child)
            members = [member for member in child[3] if member[0] == "pin"]
            for member in members:
                add(member, bus, direction, bus_arcs)
            # a bus without pin groups stands for all of its bits
            if not members:
                pins[bus] = (direction, attribute(child, "clock") == "true", bus_arcs, None)

    # a related bus name covers each of its bits
    for name, (direction, clock, arcs, bus) in pins.items():
        if bus in related:
            related.add(name)
    return pins, related


def expand(pattern):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", pattern)
    if not match:
        return [pattern]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_exemptions(path):
    exempt = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                raise LibertyError(f"{path}:{number}: no reason given")
            cell, pattern, _ = fields
            for name in expand(pattern):
                exempt.setdefault(cell, {})[name] = number
    return exempt


def ranges(names):
    """axi_rdata[31] ... axi_rdata[0] as axi_rdata[31:0]."""
    buses = {}
    order = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        key = match.group(1) if match else name
        if key not in buses:
            buses[key] = []
            order.append(key)
        buses[key].append(int(match.group(2)) if match else None)
    words = []
    for key in order:
        bits = buses[key]
        if bits == [None]:
            words.append(key)
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        start = previous = bits[0]
        runs = []
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            runs.append(f"{key}[{previous}:{start}]" if previous != start else f"{key}[{start}]")
            if bit is not None:
                start = previous = bit
        words.extend(reversed(runs))
    return words


def check(path, exempt, supplies):
    """Returns the number of pins without an arc or wrongly listed."""
    with open(path) as file:
        groups = parse(file.read())
    found = list(cells(groups))
    if not found:
        raise LibertyError(f"{path}: no cell")
    missing = 0
    for cell in found:
        name = cell[1][0]
        pins, related = cell_pins(cell)
        if not pins:
            raise LibertyError(f"{path}: cell {name} has no pins")
        listed = exempt.get(name, {})
        signal = 0
        bare = []
        stale = []
        for pin, (direction, clock, arcs, _) in pins.items():
            if direction is None:
                raise LibertyError(f"{path}: pin {pin} of {name} has no direction")
            if clock or pin in supplies:
                continue
            has_arc = arcs > 0 or pin in related
            if pin in listed:
                if has_arc:
                    stale.append(pin)
                continue
            signal += 1
            if not has_arc:
                bare.append(pin)
        absent = [pin for pin in listed if pin not in pins]
        print(f"view_arcs: {path} {name}: {signal - len(bare)} of {signal} signal pins "
              f"with arcs, {len(listed)} exempt")
        if bare:
            print(f"view_arcs:   no arc on {len(bare)}: {' '.join(ranges(bare))}")
        if stale:
            print(f"view_arcs:   exempt but with arcs: {' '.join(ranges(stale))}")
        if absent:
            print(f"view_arcs:   exempt but not a pin: {' '.join(ranges(absent))}")
        missing += len(bare) + len(stale) + len(absent)
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exempt", required=True,
                        help="list of pins without arcs: cell, pin or bus[high:low], reason")
    parser.add_argument("--supply", nargs="*", default=["VDD", "VSS"])
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    try:
        exempt = read_exemptions(args.exempt)
        missing = sum(check(path, exempt, set(args.supply)) for path in args.views)
    except (OSError, LibertyError, IndexError) as error:
        print(f"view_arcs: ERROR {error}")
        sys.exit(2)
    if missing:
        print(f"view_arcs: FAIL {missing} pins in {len(args.views)} views")
        sys.exit(1)
    print("view_arcs: PASS")


if __name__ == "__main__":
    main()
