lane-counts: lane counts 6 and 7, the top's AXI4-Lite arcs and the trunk nets into the lanes
============================================================================================

Four faults that the N = 8 build did not show, and one check that was
narrower than its rule, mended at their causes before the top was laid
out again (run top-one-pass-7).

Block scales at N = 6 and 7
---------------------------

The scale file read scales 2b and 2b + 1 of beat b, the sequencer sent the
even one to every column's south lane and the odd one to every north lane,
and column k served lanes k and k + N/2. That equals the rule of the
interface (lane l of beat b holds block (N*b + l) div 4) only at N = 8. At
N = 6 lanes 3 to 5 took scale 2b + 1 and lanes 0 to 2 scale 2b, so the
scales covered 24-byte half beats. The scale file was also 512 bits wide
whatever N, and a VSCALE at N < 8 wrote bits that no load stage drove into
entry 3. At N = 7, ``COLUMNS = N / 2`` left lane 6 without a column: no load
data, scales or store path, ``st_data[447:384]`` undriven and its flags
out of FLAGS.

The scale file now holds four entries of 2N scales, written from the 64N
bits of the VSCALE beat (byte 2N*i + k into scale k of entry i). For beat b
it reads the two or three blocks that the beat touches, the sequencer
registers them, and a mux on ``uop_beat`` gives each lane its own slot ahead
of the column register. The top has ceil(N/2) columns and a column serves
one or two lanes. At N = 8 each lane's slot is fixed and the mux is wire.

Checks run:

- yosys ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2`` and
  ``equiv_status -assert`` of the top at N = 8, before against after, with
  ``vpu_lane`` and the clock gate as black boxes: 16,155 of 16,155 cells
  proven. The same check with one lane's slot changed in one beat leaves
  48 unproven. Renamed registers were joined to their new names by alias
  wires in the old design, so the match does not rest on names.
- verilator ``--lint-only -Wall`` at N = 6, 7 and 8: the undriven
  ``scale_data[511:384]`` (N = 6), ``scale_data[511:448]`` and
  ``st_data[447:384]`` and the unused ``ld_data[447:384]`` (N = 7) are gone;
  the nine remaining warnings are those of N = 8 before the change.
- ``signoff run signoff/vpu_top.toml --only lock,design,bench``: pass at
  N = 8 (15 of 15 bench items).

The bench and the model take the lane count as a parameter, and
``scripts/bench_lanes.sh`` (``make ci-top-bench-lanes``, in CI at N = 6 and
7, 63 s) runs every bench case and three new ones with Verilator:

================  ==================================  ======================  =========
case              checks                              before, N = 6 / 7 / 8   after
================  ==================================  ======================  =========
``block_scales``  every word of a VDOT with sel1 = 1  FAIL / FAIL / pass      pass
                  after a VSCALE (word 6 0x33000000
                  at N = 6)
``scale_write``   entry 3 from bytes 36 to 47 of the  FAIL / FAIL / pass      pass
                  VSCALE beat at N = 6
``last_lane``     lane 6's load, store, BF16 VDOT     pass / FAIL / pass      pass
                  and flags at N = 7
================  ==================================  ======================  =========

Before the change 20 of 45 runs passed over the three counts (9 of the 12
earlier cases failed at N = 6 and 11 at N = 7), after it 45 of 45. The
``last_lane`` case tells the fault apart only at N = 7. The VSCALE beat of
``block_scales`` is laid out by the rule above (byte 2N*i + k); laid out
as 16i + k, the issue's own example input, entry 1 of N = 6 would start at
byte 12 and give 0x40800000 for word 6.

The N = 7 and N = 6 layouts were not built: the floorplan and clock
scripts place two rows of four lanes.

AXI4-Lite arcs in the top's timing models
-----------------------------------------

The AXI4-Lite port is timed against ``cfg_clk``, which is generated on the
clock gate's output and has no port, so write_timing_model related nothing
on the port's pins to a clock port, and the views carried only a direction
and a capacitance there. The model sessions now read
``flow/sdc/vpu_top.model.sdc`` after the mode's constraints, which removes
``cfg_clk``, so that ``clk`` reaches the port's registers through the gate
and each arc counts that path.

=====================================  ==========  ==============
synthesized top at WC                  before      after
=====================================  ==========  ==============
connected AXI4-Lite pins with arcs     0 of 71     71 of 71
``axi_wdata[0]`` hold, fall            none        125.8 ps (gate
                                                   path 114.1 ps)
``axi_rdata[0]`` clock to output       none        213.4 ps at
                                                   1.44 fF
other pins                             unchanged   unchanged
=====================================  ==========  ==============

The other 35 of the 106 AXI4-Lite signal pins (``axi_awaddr[1:0]``,
``axi_araddr[1:0]``, ``axi_wdata[31:4]``, ``axi_wstrb[3:1]``) connect to
nothing in the unit, so no arc can be written for them. ``make views`` now
runs ``flow/common/view_arcs.py`` on every Liberty view it writes and fails
on a signal pin without an arc that ``flow/common/view_arcs_exempt.txt``
does not list with a reason. On the views of release 1.0 under
``views/vpu_top`` it fails (71 pins a corner), on the lane's it passes
(199 of 199); ``tests/cases/view_arcs`` holds its bad inputs.

Trunk nets into the lanes
-------------------------

The rule report counted a clock net as trunk only when every load was a
buffer or an inverter, so the nets from each column's last lane stage to
the clk pins of its two lanes, vertical runs of about 11 and 15 um across
the spine to pins on M5, were measured at neither level. A trunk net is
now a clock net whose loads are buffers, inverters or the clock pins of a
hardened partition (a block macro named after a level of the rules), in
the rule report, in the guide lift at global route
(``flow/vpu_top/trunk_lift.tcl``) and in the post-route stage's test for
trunk wire below M6. An SRAM macro stays a leaf sink.

The rule report's test gained a small top with two lanes across a spine:
a lane clk net with 15.1 um of M5 passes the old report (0 trunk nets) and
fails the new one (1 segment, 15.1 um); a net on M7 with a 1 um stub
passes; and a buffer driving an SRAM's clock with 10 um of M2 in the lane
is not counted. The result on the routed top is in run top-one-pass-7.
