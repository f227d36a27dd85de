namespace eval scan_replace {
  variable keep_patterns {*u_core_reset* *u_axi_reset*}
  variable keep_modules {vpu_sync vpu_reset_sync}

  proc kept {inst} {
    variable keep_patterns
    variable keep_modules
    set name [$inst getName]
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    set module [$inst getModule]
    while {$module ne "NULL" && $module ne ""} {
      if {[lsearch -exact $keep_modules [$module getName]] >= 0} {
        return 1
      }
      set parent [$module getModInst]
      if {$parent eq "NULL" || $parent eq ""} {
        break
      }
      set module [$parent getParent]
    }
    return 0
  }

  proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      return NULL
    }
    return [$iterm getNet]
  }

  proc connect {inst pin net} {
    if {$net ne "NULL" && $net ne ""} {
      [$inst findITerm $pin] connect $net
    }
  }

  proc run {} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set enable scan_en
    if {[info exists ::vpu_scan_enable]} {
      set enable $::vpu_scan_enable
    }
    set scan_en_port [$block findBTerm $enable]
    if {$scan_en_port eq "NULL" || $scan_en_port eq ""} {
      error "scan_replace: the design has no $enable port"
    }
    set scan_en [$scan_en_port getNet]
    if {$scan_en eq "NULL" || $scan_en eq ""} {
      set scan_en [odb::dbNet_create $block $enable]
      $scan_en_port connect $scan_en
    }

    set replaced 0
    set inverted 0
    set kept 0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge has_qn drive suffix]} {
        continue
      }
      if {[kept $inst]} {
        incr kept
        continue
      }
      set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
      if {$scan_master eq "NULL" || $scan_master eq ""} {
        error "scan_replace: no scan flop SDF${edge}x${drive}_$suffix for [$inst getName]"
      }

      # keep name, place and nets
      set name [$inst getName]
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      set clock [net_of $inst CLK]
      set data [net_of $inst D]
      if {$has_qn eq "N"} {
        set output [net_of $inst QN]
      } else {
        set output [net_of $inst Q]
      }
      odb::dbInst_destroy $inst

      set flop [odb::dbInst_create $block $scan_master $name]
      $flop setLocation [lindex $location 0] [lindex $location 1]
      $flop setOrient $orient
      $flop setPlacementStatus $status
      connect $flop CLK $clock
      connect $flop D $data
      connect $flop SE $scan_en

      # the scan flop has QN only, so a Q flop gets an inverter after it
      if {$has_qn eq "N"} {
        set qn $output
      } else {
        set qn [odb::dbNet_create $block ${name}_qn]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] ${name}_q_inv]
        $inverter setLocation [lindex $location 0] [lindex $location 1]
        $inverter setPlacementStatus $status
        connect $inverter A $qn
        connect $inverter Y $output
        incr inverted
      }
      if {$qn eq "NULL" || $qn eq ""} {
        set qn [odb::dbNet_create $block ${name}_qn]
      }
      connect $flop QN $qn

      # shift input until stitching: the flop's own output
      connect $flop SI $qn
      incr replaced
    }

    if {$replaced == 0} {
      error "scan_replace: no flop was replaced"
    }
    puts "scan_replace: $replaced flops replaced ($inverted with an output inverter), $kept synchronizer flops kept"
  }
}

scan_replace::run
