# The top's trunk runs on M6 and M7.
proc vpu_clock_before_tree {} {
  set_wire_rc -clock -layers {M6 M7}
}

proc vpu_clock_after_tree {} {
  set_propagated_clock [all_clocks]
}
