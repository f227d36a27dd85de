# Before the resizer at placement: output ports' buffers beside their ports
source $::env(VPU_INPUTS)/pre_stage.tcl

# The scan stitch creates each scan_out port's buffer at its chain's last
# flop, after global placement, so the buffer drove the port's net across
# the die: 271 um from a BUFx3 to scan_out[1] on the west edge, 1,066 ps of
# slew at the port on the second one-pass route, where the cells allow
# 320 ps. The resizer holds a port to no limit of its own and left it. Each
# output port driven by one of the stitch's buffers (named *_chain_buf by
# flow/scripts/scan_stitch.tcl) more than VPU_PORT_BUFFER_REACH um away
# moves that buffer into the row nearest the port; the resizer then
# repairs the net into the buffer, whose input has the cells' limit, and
# detailed placement legalises it. The other ports' buffers stay where
# placement and the floorplan's rules put them.
proc vpu_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(VPU_PORT_BUFFER_REACH) * $dbu}]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set drivers {}
    foreach term [[$bterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers $term
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || ![string match *_chain_buf [$inst getName]]} {
      continue
    }
    set port [$bterm getBBox]
    set px [expr {([$port xMin] + [$port xMax]) / 2}]
    set py [expr {([$port yMin] + [$port yMax]) / 2}]
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    if {hypot($px - $bx, $py - $by) <= $reach} {
      continue
    }
    set best {}
    set best_distance 1e30
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box dx] < [$master getWidth]} {
        continue
      }
      set step [[$row getSite] getWidth]
      set x [expr {min(max($px, [$row_box xMin]), [$row_box xMax] - [$master getWidth])}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $step) * $step}]
      set y [$row_box yMin]
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$distance < $best_distance} {
        set best [list $x $y [$row getOrient]]
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      utl::error FLW 985 "port buffers: no row for the buffer of [$bterm getName]"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    incr moved
    utl::info FLW 986 [format "%s: %s moved %.1f um to beside its port" [$bterm getName] [$inst getName] \
      [expr {hypot($x - $bx, $y - $by) / $dbu}]]
  }
  utl::info FLW 987 "$moved scan output buffers moved beside their ports"
}
vpu_port_buffers
