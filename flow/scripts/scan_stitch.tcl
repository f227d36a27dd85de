namespace eval scan_stitch {
  variable chains 8
  variable cell_um 1.0

  proc hilbert {n x y} {
    set d 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
      set rx [expr {($x & $s) > 0}]
      set ry [expr {($y & $s) > 0}]
      incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
      if {$ry == 0} {
        if {$rx == 1} {
          set x [expr {$n - 1 - $x}]
          set y [expr {$n - 1 - $y}]
        }
        set swap $x
        set x $y
        set y $swap
      }
    }
    return $d
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc pin_center {bterm} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    error "scan_stitch: port [$bterm getName] is not placed"
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "scan_stitch: the design has no port $name"
    }
    return $bterm
  }

  proc is_tie {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
  }

  proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc drop_tie_if_unused {net} {
    set tie [driver $net]
    if {$tie eq "NULL" || ![is_tie [$tie getInst]]} {
      return
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $net
    }
  }

  # the scan output was tied low in RTL, possibly behind the port buffer
  proc drive_scan_out {block bterm source last} {
    set net [$bterm getNet]
    regexp {_(ASAP7_75t_[A-Z]+)$} [[$last getMaster] getName] -> suffix
    set buffer_master [[ord::get_db] findMaster BUFx2_$suffix]
    if {$net ne "NULL" && $net ne ""} {
      set drive [driver $net]
      if {$drive ne "NULL" && [is_buffer [$drive getInst]]} {
        set input [[$drive getInst] findITerm A]
        set tie_net [$input getNet]
        set tie [driver $tie_net]
        if {$tie eq "NULL" || ![is_tie [$tie getInst]]} {
          error "scan_stitch: [$bterm getName] is driven by logic, not by a tie"
        }
        $input disconnect
        $input connect $source
        drop_tie_if_unused $tie_net
        return
      }
      if {$drive ne "NULL" && ![is_tie [$drive getInst]]} {
        error "scan_stitch: [$bterm getName] is driven by logic, not by a tie"
      }
      $bterm disconnect
      if {$drive ne "NULL"} {
        drop_tie_if_unused $net
      }
    }
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ base
    set out_net [odb::dbNet_create $block ${base}_chain]
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master ${base}_chain_buf]
    set location [$last getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out_net
  }

  proc assign {costs count} {
    set best_cost 1e30
    set best {}
    set stack [list [list {} 0]]
    while {[llength $stack] > 0} {
      lassign [lindex $stack end] chosen cost
      set stack [lrange $stack 0 end-1]
      if {$cost >= $best_cost} {
        continue
      }
      set index [llength $chosen]
      if {$index == $count} {
        set best_cost $cost
        set best $chosen
        continue
      }
      for {set piece 0} {$piece < $count} {incr piece} {
        if {[lsearch -exact $chosen $piece] < 0} {
          lappend stack [list [concat $chosen $piece] [expr {$cost + [lindex $costs $index $piece]}]]
        }
      }
    }
    return $best
  }

  proc run {} {
    variable chains
    variable cell_um
    if {[info exists ::vpu_scan_chains]} {
      set chains $::vpu_scan_chains
    }
    set enable scan_en
    if {[info exists ::vpu_scan_enable]} {
      set enable $::vpu_scan_enable
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # scan flops, wherever the port buffer left the enable
    port $block $enable
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {![$inst isPlaced]} {
          error "scan_stitch: [$inst getName] is not placed"
        }
        lappend flops $inst
      }
    }
    set total [llength $flops]
    if {$total < $chains} {
      error "scan_stitch: $total scan flops are too few for $chains chains"
    }

    # order along a hilbert curve over the core
    set core [$block getCoreArea]
    set cell [expr {round($cell_um * $dbu)}]
    set span [expr {max([$core dx], [$core dy]) / $cell + 1}]
    set n 1
    while {$n < $span} {
      set n [expr {$n * 2}]
    }
    set keyed {}
    foreach inst $flops {
      lassign [center $inst] x y
      set gx [expr {max(0, min($n - 1, ($x - [$core xMin]) / $cell))}]
      set gy [expr {max(0, min($n - 1, ($y - [$core yMin]) / $cell))}]
      lappend keyed [list [hilbert $n $gx $gy] $x $y $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 3]
    }

    # cut into balanced pieces
    set pieces {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
      lappend pieces [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
    }

    # match pieces to port pairs, each piece in its cheaper direction
    set costs {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set in_point [pin_center [port $block "scan_in\[$chain\]"]]
      set out_point [pin_center [port $block "scan_out\[$chain\]"]]
      set row {}
      foreach piece $pieces {
        set head [center [lindex $piece 0]]
        set tail [center [lindex $piece end]]
        set forward [expr {[distance $in_point $head] + [distance $tail $out_point]}]
        set backward [expr {[distance $in_point $tail] + [distance $head $out_point]}]
        lappend row [expr {min($forward, $backward)}]
      }
      lappend costs $row
    }
    set choice [assign $costs $chains]

    # stitch
    # Every SDFH stage shifts in SI and drives QN, so it inverts. A chain of odd
    # length returns its input inverted, and the shift test expects scan_out to
    # be scan_in inverted once per flop that the bit has passed.
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set piece [lindex $pieces [lindex $choice $chain]]
      set scan_in [port $block "scan_in\[$chain\]"]
      set scan_out [port $block "scan_out\[$chain\]"]
      set in_point [pin_center $scan_in]
      set out_point [pin_center $scan_out]
      set head [center [lindex $piece 0]]
      set tail [center [lindex $piece end]]
      if {[distance $in_point $tail] + [distance $head $out_point] < [distance $in_point $head] + [distance $tail $out_point]} {
        set piece [lreverse $piece]
      }

      set source [$scan_in getNet]
      if {$source eq "NULL" || $source eq ""} {
        regsub -all {[^A-Za-z0-9_]} [$scan_in getName] _ base
        set source [odb::dbNet_create $block ${base}_chain]
        $scan_in connect $source
      }
      set loads [$source getITerms]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set buffered [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        if {$buffered ne "NULL" && $buffered ne ""} {
          set source $buffered
        }
      }
      set wire 0
      set previous $in_point
      foreach flop $piece {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $source
        set here [center $flop]
        incr wire [distance $previous $here]
        set previous $here
        set source [[$flop findITerm QN] getNet]
      }
      incr wire [distance $previous $out_point]
      drive_scan_out $block $scan_out $source [lindex $piece end]
      lappend report [format "chain %d  flops %d  %s  wire %.0f um  first %s  last %s" \
        $chain [llength $piece] [expr {[llength $piece] % 2 ? "inverting" : "non-inverting"}] \
        [expr {double($wire) / $dbu}] [[lindex $piece 0] getName] [[lindex $piece end] getName]]
    }

    foreach line $report {
      puts "scan_stitch: $line"
    }
    if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
      set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
      puts $file [join $report \n]
      close $file
    }
  }
}

scan_stitch::run
