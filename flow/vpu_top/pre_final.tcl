# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock hook of this build named six trunk nets after their drivers
# (vpu_clock_quarter_*, vpu_clock_column_*). A net and an instance of one
# name cannot both stand in the netlist, and the SPEF's net then maps to the
# instance, so such a net takes a suffix before the netlist and the SPEF are
# written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 970 "$renamed nets named as an instance renamed"
