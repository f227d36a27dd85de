read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(LANE_LEF)
source $::env(RULES_DIR)/rules_params.tcl
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set lane [$db findMaster vpu_lane]
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
if {$lane eq "NULL" || $buffer eq "NULL" || $site eq "NULL"} {
  error "the LEFs give no vpu_lane, BUFx4_ASAP7_75t_L or asap7sc7p5t"
}

# two lanes facing each other across a spine, as a column of the top
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip vpu_top]
set width [expr {[$lane getWidth] + 20 * $dbu}]
set gap [expr {30 * $dbu}]
set height [expr {2 * [$lane getHeight] + $gap + 20 * $dbu}]
$block setDieArea [odb::new_Rect 0 0 $width $height]
set south [odb::dbInst_create $block $lane lane_south]
$south setOrient R0
$south setLocation [expr {10 * $dbu}] [expr {10 * $dbu}]
$south setPlacementStatus FIRM
set north [odb::dbInst_create $block $lane lane_north]
$north setOrient MX
$north setLocation [expr {10 * $dbu}] [expr {10 * $dbu + [$lane getHeight] + $gap}]
$north setPlacementStatus FIRM
set spine_y [expr {10 * $dbu + [$lane getHeight] + $gap / 2}]
set row_height [$site getHeight]
set sites [expr {$width / [$site getWidth]}]
for {set index 0} {$index < 10} {incr index} {
  odb::dbRow_create $block row_$index $site 0 [expr {$spine_y + ($index - 5) * $row_height}] R0 HORIZONTAL \
    $sites [$site getWidth]
}

# M7 tracks off the reserved ones
lassign $rules_params(reserved,M7) direction offset pitch
set m7_origin [expr {round($offset * $dbu)}]
set m7_pitch [expr {round($pitch * $dbu)}]
proc free_m7 {x} {
  global m7_origin m7_pitch rules_params
  set index [expr {round(double($x - $m7_origin) / $m7_pitch)}]
  if {$index % $rules_params(reserved_period) == 0} {
    incr index
  }
  return [expr {$m7_origin + $index * $m7_pitch}]
}

# a buffer on the spine driving one lane's clk pin
proc lane_net {name inst} {
  global block buffer spine_y
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set driver [odb::dbInst_create $block $buffer ${name}_driver]
  $driver setLocation [expr {$x - [$buffer getWidth] / 2}] $spine_y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  return [list $net $x [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

# south lane: the whole run from the spine to the pin on M5
lassign [lane_net bad_lane_trunk $south] net x south_y
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $south_y
$encoder addPoint $x $spine_y
$encoder end

# north lane: the run on M7 and a stub of 1 um on M5 at the pin
lassign [lane_net good_lane_trunk $north] net x y
set stub_end [expr {$y - $dbu}]
set m7_x [free_m7 $x]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x $stub_end
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $m7_x $stub_end
$encoder addPoint $m7_x $spine_y
$encoder end

puts [format "bad top: bad_lane_trunk runs %.1f um on M5 to lane_south/clk" [expr {double($spine_y - $south_y) / $dbu}]]
write_db $::env(BAD_DB)
