read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# a west register file turned to R0, and another without its halo
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}
set rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams]
[lindex $rams 0] setPlacementStatus PLACED
[lindex $rams 0] setOrient R0
odb::dbBox_destroy [[lindex $rams end] getHalo]

# a pin moved to the south edge
set bterm [$block findBTerm "uop_valid"]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
$bpin setPlacementStatus FIRM

# chain 3 cut after its first flop
set first ""
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
if {$first eq ""} {
  foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
    set out [[$iterm getInst] findITerm Y]
    if {$out ne "NULL"} {
      foreach load [[$out getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          set first [$load getInst]
        }
      }
    }
  }
}
set next ""
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next $iterm
  }
}
$next disconnect
$next connect [[[$next getInst] findITerm QN] getNet]

puts "bad database: [[lindex $rams 0] getName] in R0, [[lindex $rams end] getName] without halo, uop_valid on the south edge, chain 3 cut after [$first getName]"
write_db $::env(BAD_DB)
