#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

PAD_MIN_SIGNAL_PINS = 5
PAD_SITES = 1
RESERVED_LAYERS = ("M6", "M7")
RESERVED_PERIOD = 5
TRUNK_LAYERS = {"vpu_lane": ("M5", "M6"), "vpu_top": ("M6", "M7")}


def fail(message):
    print(f"rules_build: {message}", file=sys.stderr)
    sys.exit(1)


def read_cells(paths):
    cells = {}
    for path in paths:
        name = None
        cell_class = ""
        signal_pins = 0
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cell_class = ""
                    signal_pins = 0
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    pin_use = "SIGNAL"
                elif pin is not None and words[0] == "USE":
                    pin_use = words[1]
                elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                    if pin_use not in ("POWER", "GROUND"):
                        signal_pins += 1
                    pin = None
                elif pin is None and words[0] == "END" and words[1:2] == [name]:
                    cells[name] = (cell_class, signal_pins)
                    name = None
    return cells


def read_layers(tech_lef):
    layers = {}
    block = None
    name = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS"):
                    block = words[0] if words[0] in ("PROPERTYDEFINITIONS", "UNITS") else words[1]
                    if words[0] == "LAYER":
                        name = words[1]
                        layers[name] = {}
            elif words[0] == "END" and words[1:2] == [block]:
                block = None
                name = None
            elif name and words[0] in ("TYPE", "DIRECTION", "PITCH", "WIDTH"):
                layers[name].setdefault(words[0], words[1])
    return layers


def read_tracks(make_tracks):
    pattern = re.compile(
        r"^\s*make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
        r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)\s*$")
    tracks = []
    with open(make_tracks) as script:
        for line in script:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"cannot read track line in {make_tracks}: {line.strip()}")
            layer = match.group(1)
            values = [float(v) for v in match.groups()[1:]]
            tracks.append((layer, *values))
    return tracks


def read_config(config_mk):
    values = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(\S+)\s*$")
    with open(config_mk) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                values.setdefault(match.group(1), match.group(2))
    return values


def tracks_line(layer, x_offset, x_pitch, y_offset, y_pitch):
    return (f"make_tracks {layer} -x_offset {x_offset:.4f} -x_pitch {x_pitch:.4f}"
            f" -y_offset {y_offset:.4f} -y_pitch {y_pitch:.4f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/rules")
    args = parser.parse_args()

    platform = args.platform
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
    make_tracks = os.path.join(platform, "openRoad", "make_tracks.tcl")
    fastroute = os.path.join(platform, "fastroute.tcl")
    set_rc = os.path.join(platform, "setRC.tcl")
    config_mk = os.path.join(platform, "config.mk")
    for path in [tech_lef, make_tracks, fastroute, set_rc, config_mk]:
        if not os.path.isfile(path):
            fail(f"missing kit file {path}")
    if not cell_lefs:
        fail(f"no standard cell LEF under {platform}/lef")

    # padded cells
    cells = read_cells(cell_lefs)
    padded = sorted(name for name, (cell_class, pins) in cells.items()
                    if cell_class.startswith("CORE") and pins >= PAD_MIN_SIGNAL_PINS)
    if not padded:
        fail("no standard cell has five or more signal pins; the LEFs were not read")

    # reserved tracks
    layers = read_layers(tech_lef)
    tracks = read_tracks(make_tracks)
    reserved = {}
    new_tracks = []
    for layer, x_offset, x_pitch, y_offset, y_pitch in tracks:
        if layer not in RESERVED_LAYERS:
            new_tracks.append(tracks_line(layer, x_offset, x_pitch, y_offset, y_pitch))
            continue
        direction = layers.get(layer, {}).get("DIRECTION")
        pitch = float(layers.get(layer, {}).get("PITCH", "0"))
        if direction == "HORIZONTAL":
            offset, track_pitch = y_offset, y_pitch
        elif direction == "VERTICAL":
            offset, track_pitch = x_offset, x_pitch
        else:
            fail(f"{layer} has no direction in {tech_lef}")
        if layer in reserved or abs(track_pitch - pitch) > 1e-6:
            fail(f"{layer} tracks in {make_tracks} are not one pattern at the LEF pitch")
        reserved[layer] = (direction, offset, track_pitch)
        period = track_pitch * RESERVED_PERIOD
        for index in range(1, RESERVED_PERIOD):
            kept = offset + index * track_pitch
            if direction == "HORIZONTAL":
                new_tracks.append(tracks_line(layer, x_offset, x_pitch, kept, period))
            else:
                new_tracks.append(tracks_line(layer, kept, period, y_offset, y_pitch))
    for layer in RESERVED_LAYERS:
        if layer not in reserved:
            fail(f"{make_tracks} has no tracks for {layer}")

    # trunk layers stay inside the kit's clock range
    routing = [name for name, layer in layers.items() if layer.get("TYPE") == "ROUTING"]
    kit = read_config(config_mk)
    kit_clock = (kit.get("MIN_CLK_ROUTING_LAYER"), kit.get("MAX_ROUTING_LAYER"))
    if not all(name in routing for name in kit_clock):
        fail(f"cannot read the clock layer range from {config_mk}")
    for design, (low, high) in TRUNK_LAYERS.items():
        if routing.index(low) < routing.index(kit_clock[0]) or \
                routing.index(high) > routing.index(kit_clock[1]):
            fail(f"trunk layers {low}-{high} of {design} leave the kit's clock range "
                 f"{kit_clock[0]}-{kit_clock[1]}")

    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "padded_masters.txt"), "w") as out:
        out.write("\n".join(padded) + "\n")

    with open(os.path.join(args.out, "rules.tcl"), "w") as out:
        out.write(f"set rules_padded_masters {{\n")
        for name in padded:
            out.write(f"  {name}\n")
        out.write("}\n\n")
        out.write("set rules_pad_sites %d\n" % PAD_SITES)
        out.write("if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]"
                  " && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) > $rules_pad_sites} {\n")
        out.write("  set rules_pad_sites $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)\n")
        out.write("}\n\n")
        out.write("set rules_loaded_masters {}\n")
        out.write("foreach name $rules_padded_masters {\n")
        out.write("  if {[[ord::get_db] findMaster $name] ne \"NULL\"} {\n")
        out.write("    lappend rules_loaded_masters $name\n")
        out.write("  }\n")
        out.write("}\n")
        out.write("if {[llength $rules_loaded_masters] == 0} {\n")
        out.write("  error \"rules: none of the padded masters is loaded\"\n")
        out.write("}\n")
        out.write("set_placement_padding -masters $rules_loaded_masters"
                  " -left $rules_pad_sites -right $rules_pad_sites\n")

    with open(os.path.join(args.out, "make_tracks.tcl"), "w") as out:
        out.write("\n".join(new_tracks) + "\n")

    with open(os.path.join(args.out, "rules_params.tcl"), "w") as out:
        out.write(f"set rules_params(pad_min_signal_pins) {PAD_MIN_SIGNAL_PINS}\n")
        out.write(f"set rules_params(pad_sites) {PAD_SITES}\n")
        out.write(f"set rules_params(reserved_period) {RESERVED_PERIOD}\n")
        out.write(f"set rules_params(reserved_layers) {{{' '.join(RESERVED_LAYERS)}}}\n")
        for layer, (direction, offset, pitch) in sorted(reserved.items()):
            out.write(f"set rules_params(reserved,{layer}) {{{direction} {offset:.4f} {pitch:.4f}}}\n")
        for design, (low, high) in sorted(TRUNK_LAYERS.items()):
            out.write(f"set rules_params(trunk,{design}) {{{low} {high}}}\n")
        out.write(f"set rules_params(padded_masters) [list {' '.join(padded)}]\n")

    for design, (low, high) in TRUNK_LAYERS.items():
        horizontal = [name for name in (low, high) if layers[name]["DIRECTION"] == "HORIZONTAL"]
        vertical = [name for name in (low, high) if layers[name]["DIRECTION"] == "VERTICAL"]
        if len(horizontal) != 1 or len(vertical) != 1:
            fail(f"trunk layers of {design} are not one horizontal and one vertical layer")
        with open(os.path.join(args.out, f"{design}.setrc.tcl"), "w") as out:
            out.write(f"source {set_rc}\n")
            out.write(f"set_wire_rc -clock -layers {{{horizontal[0]} {vertical[0]}}}\n")
        with open(os.path.join(args.out, f"{design}.fastroute.tcl"), "w") as out:
            out.write(f"source {fastroute}\n\n")
            out.write("set rules_routing [list")
            for name in routing:
                out.write(f" {name}")
            out.write("]\n")
            out.write("set rules_kit_clock [list [lsearch $rules_routing $::env(MIN_CLK_ROUTING_LAYER)]"
                      " [lsearch $rules_routing $::env(MAX_ROUTING_LAYER)]]\n")
            out.write(f"set rules_trunk [list [lsearch $rules_routing {low}] [lsearch $rules_routing {high}]]\n")
            out.write("if {[lindex $rules_trunk 0] < [lindex $rules_kit_clock 0]"
                      " || [lindex $rules_trunk 1] > [lindex $rules_kit_clock 1]} {\n")
            out.write(f"  error \"rules: trunk layers {low}-{high} are outside"
                      " $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)\"\n")
            out.write("}\n")
            out.write("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
                      f" -clock {low}-{high}\n")

    print(f"rules_build: {len(padded)} padded masters, reserved tracks on "
          f"{' '.join(RESERVED_LAYERS)} (one in {RESERVED_PERIOD}), written to {args.out}")


if __name__ == "__main__":
    main()
