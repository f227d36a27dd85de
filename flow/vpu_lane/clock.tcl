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

proc vpu_nearest_leaf {x y} {
  set best_net NULL
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getName] eq "clk" || [vpu_gated $net]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  return $best_net
}

proc vpu_clock_after_tree {} {
  foreach term $::vpu_sram_clock_pins {
    lassign [$term getAvgXY] found x y
    set net [vpu_nearest_leaf $x $y]
    if {$net eq "NULL"} {
      error "clock: no register tree leaf for [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    $term connect $net
  }
  set_propagated_clock [all_clocks]
}
