if {[[ord::get_db_block] getName] ne "vpu_top"} {
  error "setup: the database is not vpu_top"
}

# placement padding and layer rules of the product
source $::env(VPU_INPUTS)/rules.tcl

# legalisation
# Repair and clock buffers on the wires to the south and north pins are
# placed along them, over the lanes, up to 30 um from the nearest row, out
# of the reach that legalisation gives by default (DPL-0036 at placement,
# after the tree and at global route), so every stage may move them further.
if {[info commands vpu_detailed_placement] eq ""} {
  rename detailed_placement vpu_detailed_placement
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {1000 300}
    }
    vpu_detailed_placement {*}$args
  }
}

# scan
set ::vpu_scan_chains 8
set ::vpu_scan_enable scan_en

# power straps, shared by the grid and the pin placement
# The lane clock pins lie at 0, 1.08, 2.16 and 3.24 um past a multiple of
# the M5 pitch, and the straps sit in the widest gap between them, at least
# 0.86 um from each.
set ::vpu_strap(M5) {offset 4.104 width 0.120 spacing 0.072 pitch 5.400}
set ::vpu_strap(M6) {offset 0.513 width 0.288 spacing 0.096 pitch 5.400}
set ::vpu_strap(M7) {offset 2.000 width 0.544 spacing 0.320 pitch 10.800}
set ::vpu_strap(M8) {offset 4.000 width 1.600 spacing 1.600 pitch 21.600}
set ::vpu_strap(M9) {offset 4.000 width 1.600 spacing 1.600 pitch 21.600}
