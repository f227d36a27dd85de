set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# outline
# The height must be a whole number of rows (0.27 um) and of reserved M6
# track periods (0.32 um), or the lane rows of the top cannot share tracks.
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
foreach step {0.27 0.32} {
  set count [expr {$height / $step}]
  if {abs($count - round($count)) > 1e-6} {
    error "floorplan: lane height $height um is not a multiple of $step um"
  }
}

# register files
# Banks 0 and 1 stack at the west end in MY and banks 2 and 3 at the east end
# in R0, so that the pins on each macro's left edge face the datapath. The
# corners sit on a 0.432 um grid in x (sites and M5 tracks) and a 2.16 um grid
# in y (rows and M4 tracks, which carry the macro pins).
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
  error "floorplan: expected 4 register file macros, found [llength $rams]"
}

set ram_master [[ord::get_db] findMaster fakeregfile_64x64]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
set halo 2.0
set east_x [snap_down [expr {$width - $ram_width}] 0.432]
set north_y [snap_down [expr {$height - $ram_height}] 2.16]
if {$north_y < $ram_height + $halo} {
  error "floorplan: lane height $height um leaves no room for two stacked macros"
}

set ram_places [list \
  [list 0 0 MY] \
  [list 0 $north_y MY] \
  [list $east_x 0 R0] \
  [list $east_x $north_y R0]]
foreach name $rams place $ram_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# utilisation
# Cell area over the core less the macros and their halos. Scan flops are
# swapped in after this step, so each flop counts as its scan twin here.
set core [$block getCoreArea]
set free [expr {[um [$core dx]] * [um [$core dy]]}]
foreach name $rams {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max([um [$box xMin]] - $halo, [um [$core xMin]])}]
  set y0 [expr {max([um [$box yMin]] - $halo, [um [$core yMin]])}]
  set x1 [expr {min([um [$box xMax]] + $halo, [um [$core xMax]])}]
  set y1 [expr {min([um [$box yMax]] + $halo, [um [$core yMax]])}]
  set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {$cell_area / $free}]
utl::info FLW 910 [format "lane %.2f x %.2f um, cells %.1f um2 with scan, free %.1f um2, utilisation %.1f%%" \
  $width $height $cell_area $free [expr {100 * $utilisation}]]
if {abs($utilisation - 0.52) > 0.05} {
  error "floorplan: utilisation [format %.3f $utilisation] is far from 0.52, derive the lane width again"
} elseif {abs($utilisation - 0.52) > 0.01} {
  utl::warn FLW 911 "utilisation [format %.3f $utilisation] is off the planned 0.52"
}

# pins
# All on the north edge, on M5, between the two macro stacks, grouped west to
# east as scan inputs, load data, operation (with clk in the middle of the
# edge), store data, flags and scan outputs. Tracks under the M5 power straps
# are skipped.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]

proc ports_matching {ports pattern} {
  return [lsearch -all -inline -regexp $ports $pattern]
}

set scan_west [ports_matching $ports {^scan_(en|in\[)}]
set load [ports_matching $ports {^ld_data\[}]
set operation [ports_matching $ports {^(rst_n|uop_)}]
set store [ports_matching $ports {^st_data\[}]
set flags [ports_matching $ports {^flag_}]
set scan_east [ports_matching $ports {^scan_out\[}]
set half [expr {[llength $operation] / 2}]
set west [list $scan_west $load [lrange $operation 0 [expr {$half - 1}]]]
set east [list [lrange $operation $half end] $store $flags $scan_east]

set placed [concat {*}$west {*}$east clk]
if {[llength $placed] != [llength $ports] || [lsort -dictionary $placed] ne $ports} {
  error "floorplan: pin groups do not cover the lane ports"
}

set ::vpu_pin(track_offset) 0.012
set ::vpu_pin(track_pitch) 0.048
set ::vpu_pin(width) 0.024
set ::vpu_pin(length) 0.192
set ::vpu_pin(edge) $height

proc track_is_free {x} {
  dict with ::vpu_strap(M5) {}
  set keep [expr {$::vpu_pin(width) / 2 + 0.036}]
  set phase [expr {fmod($x - $offset, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  set pair [expr {2 * $width + $spacing}]
  return [expr {$phase > $pair + $keep && $phase < $pitch - $keep}]
}

proc snap_track {x} {
  set offset $::vpu_pin(track_offset)
  set pitch $::vpu_pin(track_pitch)
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc place_lane_pin {name x} {
  set y [expr {$::vpu_pin(edge) - $::vpu_pin(length) / 2}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] \
    -pin_size [list $::vpu_pin(width) $::vpu_pin(length)] -force_to_die_boundary
}

set west_limit [expr {$ram_width + $halo + 1.0}]
set east_limit [expr {$east_x - $halo - 1.0}]
set track_pitch $::vpu_pin(track_pitch)
set centre [snap_track [expr {$width / 2}]]
for {set step 1} {![track_is_free $centre]} {incr step} {
  set centre [expr {$centre + ($step % 2 ? $step : -$step) * $track_pitch}]
}
set group_gap 1.0

# The pitch is the widest whole number of tracks that fits both halves.
proc side_length {groups pitch gap} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  return [expr {$count * $pitch * 1.15 + ([llength $groups] - 1) * $gap + $pitch}]
}
set pitch_tracks 12
while {$pitch_tracks > 2} {
  set pin_pitch [expr {$pitch_tracks * $track_pitch}]
  if {[side_length $west $pin_pitch $group_gap] < $centre - $west_limit &&
      [side_length $east $pin_pitch $group_gap] < $east_limit - $centre} {
    break
  }
  incr pitch_tracks -1
}
set pin_pitch [expr {$pitch_tracks * $track_pitch}]

place_lane_pin clk $centre

set x $centre
foreach group [lreverse $west] {
  foreach name [lreverse $group] {
    set x [expr {$x - $pin_pitch}]
    while {![track_is_free $x]} {
      set x [expr {$x - $track_pitch}]
    }
    place_lane_pin $name $x
  }
  set x [snap_track [expr {$x - $group_gap}]]
}
set west_end $x

set x $centre
foreach group $east {
  foreach name $group {
    set x [expr {$x + $pin_pitch}]
    while {![track_is_free $x]} {
      set x [expr {$x + $track_pitch}]
    }
    place_lane_pin $name $x
  }
  set x [snap_track [expr {$x + $group_gap}]]
}
set east_end $x

if {$west_end < $west_limit - $group_gap - 1e-6 || $east_end > $east_limit + $group_gap + 1e-6} {
  error "floorplan: pins run past the macro stacks ($west_end to $east_end um)"
}
utl::info FLW 913 [format "%d pins at a pitch of %.3f um from %.2f to %.2f um, clk at %.3f um" \
  [llength $ports] $pin_pitch $west_end $east_end $centre]
