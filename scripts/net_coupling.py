#!/usr/bin/env python3
"""Coupling capacitance of nets in a SPEF, against a set of reference nets.

net_coupling.py SPEF --nets NAME... [--reference FILE]

For each named net: its total capacitance, the part of it that couples to
other nets, and that part's share. With --reference (a list of nets, one
"net NAME" line each, as trunk_lift.tcl writes the trunk nets), the same
share over those nets: median and largest. A named net that the SPEF does
not hold, an unreadable line in a net's capacitance section or a reference
list with no net in the SPEF stops it with an error (exit 1).
"""
import argparse
import statistics
import sys


def fail(message):
    print(f"net_coupling: {message}", file=sys.stderr)
    sys.exit(1)


def read_spef(path, wanted):
    """{name: (total, coupling)} in pF for each net of wanted."""
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                if len(words) != 3:
                    fail(f"{path}:{number}: not understood: {line.strip()}")
                name = names.get(words[1], words[1]).replace("\\", "")
                current = name if name in wanted else None
                if current is not None:
                    try:
                        nets[current] = [float(words[2]), 0.0]
                    except ValueError:
                        fail(f"{path}:{number}: not a net's capacitance: {line.strip()}")
                section = "net"
                continue
            if current is None:
                continue
            if words[0] == "*CAP":
                section = "cap"
            elif words[0] in ("*RES", "*CONN", "*END"):
                section = "net"
                if words[0] == "*END":
                    current = None
            elif section == "cap":
                if len(words) not in (3, 4):
                    fail(f"{path}:{number}: not a capacitance: {line.strip()}")
                try:
                    value = float(words[-1])
                except ValueError:
                    fail(f"{path}:{number}: not a capacitance: {line.strip()}")
                if len(words) == 4:
                    nets[current][1] += value
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--reference")
    args = parser.parse_args()

    reference = []
    if args.reference:
        with open(args.reference) as handle:
            reference = [line.split()[1].replace("\\", "") for line in handle
                         if line.startswith("net ") and len(line.split()) == 2]
    named = [name.replace("\\", "") for name in args.nets]
    nets = read_spef(args.spef, set(named) | set(reference))

    for name in named:
        if name not in nets:
            fail(f"{args.spef} holds no net {name}")
        total, coupling = nets[name]
        print(f"{name}: {total * 1e3:.2f} fF, {coupling * 1e3:.2f} fF coupled ({100 * coupling / total:.1f}%)")
    if args.reference:
        shares = [100 * nets[name][1] / nets[name][0] for name in reference if name in nets and nets[name][0] > 0]
        if not shares:
            fail(f"no net of {args.reference} in {args.spef}")
        print(f"reference: {len(shares)} nets, coupled share median {statistics.median(shares):.1f}%, "
              f"largest {max(shares):.1f}%")


if __name__ == "__main__":
    main()
