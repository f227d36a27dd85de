# Inputs that the stock flow does not track. Each line adds them to the first
# stage that reads them, and the stages after it follow by date.
VPU_HOOKS_FLOORPLAN = setup.tcl floorplan.tcl post_floorplan.tcl scan_replace.tcl rules.tcl make_tracks.tcl
VPU_HOOKS_PLACE = setup.tcl pre_stage.tcl post_global_place.tcl scan_stitch.tcl rules.tcl
VPU_HOOKS_CTS = setup.tcl pre_cts.tcl post_cts.tcl clock.tcl eco.tcl $(notdir $(VPU_SDC))

$(VPU_RESULTS)/1_1_yosys_canonicalize.rtlil: $(VPU_INPUTS)/manifest $(VPU_INPUTS)/config.mk $(VPU_INPUTS)/stages.mk
$(VPU_RESULTS)/2_1_floorplan.odb: $(addprefix $(VPU_INPUTS)/,$(VPU_HOOKS_FLOORPLAN)) $(FASTROUTE_TCL) $(LAYER_PARASITICS_FILE)
$(VPU_RESULTS)/3_3_place_gp.odb: $(addprefix $(VPU_INPUTS)/,$(VPU_HOOKS_PLACE))
$(VPU_RESULTS)/4_1_cts.odb: $(addprefix $(VPU_INPUTS)/,$(VPU_HOOKS_CTS))
$(VPU_RESULTS)/2_3_floorplan_tapcell.odb: $(wildcard $(VPU_INPUTS)/post_tapcell.tcl)
