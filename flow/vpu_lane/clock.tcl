# M5 carries the lane's trunk, with 19 ohm/um against the platform's 51.
proc vpu_clock_before_tree {} {
  set_wire_rc -clock -layers {M5 M6}

  # The tree builder would put the register files on a macro tree of their
  # own, clocked well before the flops. They are taken off the clock here
  # and hung on the nearest leaf of the register tree once it is built.
  set ::vpu_sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
      continue
    }
    foreach name {rclk wclk} {
      set term [$inst findITerm $name]
      if {[$term getNet] eq "NULL"} {
        continue
      }
      lappend ::vpu_sram_clock_pins $term
      $term disconnect
    }
  }
  utl::info FLW 901 "[llength $::vpu_sram_clock_pins] register file clock pins held off the tree"
}

# A leaf qualifies only if it reaches the clock port through buffers alone.
# The tree puts its own buffers between a clock gate and the registers, so
# the gate is not the leaf's driver.
proc vpu_gated {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# A register file is clocked by a buffer of its own beside its clock pins.
# Its input is the ungated tree net whose arrival plus one buffer comes
# nearest the registers' mean arrival, so that the file is clocked with the
# registers that feed and read it. Hung on the nearest leaf, the pins arrived
# 156.7 to 248.8 ps against registers within 32.9 ps (run m2-lane-checks).
proc vpu_tree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![vpu_gated $net]} {
      lappend nets [list $net $inst]
    }
  }
  return $nets
}

proc vpu_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

proc vpu_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match *DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [vpu_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no register clock arrival after the tree"
  }
  return [expr {$total / $count}]
}

proc vpu_clock_after_tree {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [vpu_register_arrival]

  # one buffer delay and its input wire, from the first trial of this hook
  set buffer_delay 42.0
  set per_um 0.3

  # clock pins by register file
  set files [dict create]
  foreach term $::vpu_sram_clock_pins {
    dict lappend files [[$term getInst] getName] $term
  }

  set candidates {}
  foreach pair [vpu_tree_nets] {
    lassign $pair net driver
    set arrival [vpu_arrival [get_pins [$driver getName]/Y]]
    if {$arrival ne ""} {
      lappend candidates [list $net $driver $arrival]
    }
  }

  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  dict for {name terms} $files {
    set x 0
    set y 0
    foreach term $terms {
      lassign [$term getAvgXY] found term_x term_y
      incr x $term_x
      incr y $term_y
    }
    set x [expr {$x / [llength $terms]}]
    set y [expr {$y / [llength $terms]}]

    set best ""
    set best_error 1e30
    foreach candidate $candidates {
      lassign $candidate net driver arrival
      lassign [$driver getLocation] driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set error [expr {abs($arrival + $buffer_delay + $per_um * $distance - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    if {$best eq ""} {
      error "clock: no tree net for register file $name"
    }
    lassign $best parent driver arrival

    set label [regsub -all {[^A-Za-z0-9]} $name _]
    set buffer [odb::dbInst_create $block $master "clkbuf_rf_$label"]
    set net [odb::dbNet_create $block "clknet_rf_$label"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach term $terms {
      $term connect $net
    }

    # beside the pins, outside the macro; the legaliser takes it to a row
    set box [[[lindex $terms 0] getInst] getBBox]
    set gap [ord::microns_to_dbu 2.5]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
      set place_x [expr {[$box xMin] - $gap}]
    } else {
      set place_x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $place_x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 902 [format "%s clocked from %s (%.1f ps) for registers at %.1f ps" \
      $name [$parent getName] $arrival $target]
  }
  global_connect
  detailed_placement

  estimate_parasitics -placement
  dict for {name terms} $files {
    foreach term $terms {
      set pin [get_pins $name/[[$term getMTerm] getName]]
      utl::info FLW 903 [format "%s arrives at %.1f ps" [get_full_name $pin] [vpu_arrival $pin]]
    }
  }
}
