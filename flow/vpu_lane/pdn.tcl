source $::env(VPU_INPUTS)/setup.tcl

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, with the M6 straps as the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  dict with ::vpu_strap($layer) {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Their supply pins are M4 bars across the whole macro, so M5 straps at a
# finer pitch than the core's take them up to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
