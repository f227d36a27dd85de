read_db $::env(GOOD_DB)
source $::env(RULES_DIR)/rules_params.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a padded cell pushed against its right-hand neighbour
set rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] isCore]} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set moved ""
dict for {y cells} $rows {
  set cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells]
  for {set index 0} {$index < [llength $cells] - 1} {incr index} {
    set inst [lindex $cells $index]
    if {[lsearch -exact $rules_params(padded_masters) [[$inst getMaster] getName]] >= 0} {
      set next [lindex $cells [expr {$index + 1}]]
      set x [expr {[[$next getBBox] xMin] - [[$inst getMaster] getWidth]}]
      $inst setLocation $x $y
      set moved [$inst getName]
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "no padded cell to move"
}

# a signal wire along a reserved M6 track
lassign $rules_params(reserved,M6) direction offset pitch
set die [$block getDieArea]
set y [expr {[$die yMin] + round(($offset + 5 * $rules_params(reserved_period) * $pitch) * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    break
  }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M6] ROUTED
$encoder addPoint [expr {[$die xMin] + 2 * $dbu}] $y
$encoder addPoint [expr {[$die xMin] + 6 * $dbu}] $y
$encoder end

# a clock trunk between two buffers, 10 um of it on M2
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set first [odb::dbInst_create $block $master bad_trunk_first]
set second [odb::dbInst_create $block $master bad_trunk_second]
set trunk [odb::dbNet_create $block bad_trunk]
$trunk setSigType CLOCK
[$first findITerm Y] connect $trunk
[$second findITerm A] connect $trunk
set wire [odb::dbWire_create $trunk]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {[$die xMin] + 2 * $dbu}] [expr {[$die yMin] + 10 * $dbu + 9}]
$encoder addPoint [expr {[$die xMin] + 12 * $dbu}] [expr {[$die yMin] + 10 * $dbu + 9}]
$encoder end

# a second trunk, 6 um on M2 in two pieces of 3 um that meet end to end,
# as a wire that other wires join is held after an extraction
set third [odb::dbInst_create $block $master bad_trunk_third]
set fourth [odb::dbInst_create $block $master bad_trunk_fourth]
set split [odb::dbNet_create $block bad_trunk_split]
$split setSigType CLOCK
[$third findITerm Y] connect $split
[$fourth findITerm A] connect $split
set wire [odb::dbWire_create $split]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {[$die xMin] + 2 * $dbu}] [expr {[$die yMin] + 20 * $dbu + 9}]
$encoder addPoint [expr {[$die xMin] + 5 * $dbu}] [expr {[$die yMin] + 20 * $dbu + 9}]
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {[$die xMin] + 5 * $dbu}] [expr {[$die yMin] + 20 * $dbu + 9}]
$encoder addPoint [expr {[$die xMin] + 8 * $dbu}] [expr {[$die yMin] + 20 * $dbu + 9}]
$encoder end

# an SRAM's write clock from a buffer, 10 um on M2: a leaf net, not trunk
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set sram $inst
    break
  }
}
if {$sram eq ""} {
  error "no SRAM macro in the lane"
}
set leaf_driver [odb::dbInst_create $block $master bad_leaf_driver]
set leaf [odb::dbNet_create $block bad_leaf]
$leaf setSigType CLOCK
[$leaf_driver findITerm Y] connect $leaf
set write_clock [$sram findITerm wclk]
$write_clock disconnect
$write_clock connect $leaf
set wire [odb::dbWire_create $leaf]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {[$die xMin] + 2 * $dbu}] [expr {[$die yMin] + 30 * $dbu + 9}]
$encoder addPoint [expr {[$die xMin] + 12 * $dbu}] [expr {[$die yMin] + 30 * $dbu + 9}]
$encoder end

puts "bad database: $moved abuts its neighbour, [$net getName] runs on the M6 track at [expr {double($y) / $dbu}] um"
write_db $::env(BAD_DB)
