# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VPU_VIEW_SOURCE).odb

# The level's own constraints, read with VPU_VIEWS set so that they drive no
# clock port.
read_sdc $::env(VPU_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$::env(VPU_VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VPU_VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
# The level's tree is built, so its clocks are propagated: every arc and
# check of the model then counts the latency from the clock pin to the
# registers, as the level that reads the view propagates its own clock to
# that pin and no further. With ideal clocks, write_timing_model leaves the
# tree out of every arc and gives it only as min_clock_tree_path and
# max_clock_tree_path, which OpenSTA does not add to a propagated clock: the
# lane's clk to scan_out[1] read 46 ps at BC instead of 160 ps, and the
# top's clk to st_valid 201 ps at WC against an insertion of about 600 ps.
# VPU_VIEW_IDEAL keeps the ideal model for the lane views that the top's
# flow has read since milestone 2, so that its stages do not change.
if {![info exists ::env(VPU_VIEW_IDEAL)]} {
  set_propagated_clock [all_clocks]
}

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(CORNER) $::env(VPU_VIEWS)/${name}_$::env(CORNER).lib
# A bloated abstract covers each layer out to the rails that lie half outside
# the die, 23 nm past the pins, so the top's router finds no access point on
# any lane pin (DRT-0073). The shapes themselves are written instead.
set lef $::env(VPU_VIEWS)/$name.lef
write_abstract_lef $lef

# The global router takes an obstruction on a macro's top layer as blocking
# the layer above too, which left no M7 over the lanes' M6 straps. The M6
# obstructions are dropped here, and the top blocks M6 over each lane with
# obstructions of its own.
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "M6"}]
  }
  if {!$skip} {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file
