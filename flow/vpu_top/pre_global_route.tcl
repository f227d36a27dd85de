source $::env(VPU_INPUTS)/pre_stage.tcl

# The load and store wires leave a few dozen congested gcells where they
# cross the lanes, and the first pass lets them through to the detailed
# router. With the stage's repair skipped nothing changes after the first
# route, and an incremental route on the congested result dropped it
# (EST-0005 right after), so the incremental calls are passed over.
if {[info commands vpu_global_route] eq ""} {
  rename global_route vpu_global_route
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 930 "incremental global route passed over: $args"
      return
    }
    vpu_global_route {*}$args
  }
}

# With the congested route kept, the estimate from global routing found no
# route (EST-0005), so the estimate falls back to placement in this pass.
if {[info commands vpu_estimate_parasitics] eq ""} {
  rename estimate_parasitics vpu_estimate_parasitics
  proc estimate_parasitics {args} {
    if {[catch {vpu_estimate_parasitics {*}$args} message] && "-global_routing" in $args} {
      utl::warn FLW 931 "estimate from global routing failed ($message), placement used instead"
      vpu_estimate_parasitics -placement
    }
  }
}
