# Timing models of the top, read after the func constraints

# cfg_clk
# write_timing_model relates each arc to a port of the clock that times it,
# and cfg_clk, generated on the clock gate's output, has no port, so the
# AXI4-Lite pins got no arcs. It is removed here, so that clk reaches the
# port's registers through the gate and each arc counts that path. cfg_clk
# rises only at rising edges of clk, every second one, and the core gives
# these paths two clk cycles with cfg_phase as the reason.
delete_generated_clock [get_clocks cfg_clk]
