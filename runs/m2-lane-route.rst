m2-lane-route: lane through the tree, routing and GDS
====================================================

The placed lane was copied to ``build/vpu_lane_route`` and taken on with
``make lane-route``, ``make lane-final`` and ``make lane-gds``, each with
``WORK_HOME=build/vpu_lane_route NUM_CORES=8``. From these targets on, every
stage loads both the WC and the BC libraries (with the register file's
typical view in each), so that hold is repaired at the fast corner too. The
register file clock pins are held off the tree and hung on the nearest
register leaf after it, the constraints are read again once the tree is
built, and setup and hold are then repaired with a hold margin of 10 ps.

Clock tree and global route
---------------------------

Hold repair with the BC corner loaded took 1,099 buffers, against 168 in the
one-corner trial (m1-lane-cts-trial). The endpoints are the register file
inputs, the scan inputs and enables, and a few control registers.

::

  [INFO FLW-0901] 8 register file clock pins held off the tree
  [INFO FLW-0920] 12 via stacks added to supply rails on the die edge
  [INFO RSZ-0032] Inserted 1099 hold buffers.
  worst slack max 0.79
  worst slack min 9.94

Global routing had no overflow on any layer (28.7% of the M2 to M6
resources in use), and its repair left -0.6 ps of setup slack on a single
endpoint, so detailed routing went ahead.

Detailed route
--------------

The router cleared its violations in the usual way (5,408 after the first
pass, 672 after the first optimisation iteration, none at the end).
Detailed routing took about 15 minutes on 8 threads, every other stage one
or two.

Supply rail on the bottom edge
------------------------------

The first pass stopped in the final report, at the supply check:

::

  [WARNING PSM-0038] Unconnected shape on net VSS at (10.368um, -0.009um) - (72.252um, 0.009um), layer: M1.
  [WARNING PSM-0038] Unconnected shape on net VSS at (10.368um, -0.009um) - (72.252um, 0.009um), layer: M2.
  [ERROR PSM-0069] Check connectivity failed on VSS.

The core fills the die, so the VSS rails on the bottom and top edges lie
half outside it. pdngen drops a via stack wherever the strap does not cover
the via's enclosure. On the top edge, the straps that run up to the pins
reach 23 nm past the die and got their stacks. On the bottom edge, the M5
straps start 22 nm below the die, 1 nm short of the 23 nm that VIA45 needs,
so the whole bottom rail (59 cells) had no via at all.

The clock tree hook now adds the missing stacks before anything is routed.
For each edge rail it copies the stack that the grid built at the nearest
inner crossing of the same strap, and the M1 to M2 via along the rail, then
runs ``check_power_grid`` on every supply net, so that a floating rail stops
the flow at the tree stage. The copies reach 23 nm below the die, as the
grid's own stacks on the top edge already do above it.

=====================  ==========  ==========
Final supply check     First pass  Second pass
=====================  ==========  ==========
Vias on bottom rail    0           12 stacks
VSS connectivity       PSM-0069    connected
=====================  ==========  ==========

While the second pass ran, the shared pre-stage hook gained a
``global_connect``, so the lane was placed again from global placement. The
figures below are from that run.

Results
-------

=============  =========  =========  =========  ========  ==========  =========
Stage          WNS (ps)   TNS (ps)   Hold (ps)  Overflow  Instances   Area (um2)
=============  =========  =========  =========  ========  ==========  =========
3_place        0          0          -6.1       .         16,344      .
4_cts          0          0          9.9        .         .           .
5_1_grt        -0.6       -0.6       10.0       0         17,983      3,100.5
6_final        0          0          0.0        0         17,983      3,100.5
=============  =========  =========  =========  ========  ==========  =========

The 4_cts slacks are the hook's own, on placement parasitics, and the
6_final ones are the flow's report, which reads one SPEF for both corners
(setup +19.0 ps, hold -0.02 ps). Detailed routing ended with no violation.

Sign-off
--------

``signoff run signoff/vpu_lane.toml -j 8`` took 4 min 47 s:

::

  SIGNOFF FAIL vpu_lane (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  figures: ... setup_slack_ns=0.019047 hold_slack_ns=0.000821 ...

Timing, corners, electrical, routing, placement, grid and the decks passed.
The failures are:

===========  =====================================================================
Check        Item and figure
===========  =====================================================================
equiv        macros: 8 of 576 register file inputs differ (every ``rclk`` and ``wclk``)
rtl          macros: the same 8 pins; registers: 47 of 1,411 next states undecided,
             all behind 4 clock gates that have no partner
gatesim      every test of the final netlist fails (store data 0 or wrong from edge 210)
power, ir    not run, because the workload fails on the final netlist
clocks       slew at TT 94.1 ps against 60, on 23 of 1,396 clock pins
             (``g_dpu[0].u_dpu.magnitude_p5[7]``), in both modes
record       ``runs/signoff.csv`` has no row for ``vpu_lane``
===========  =====================================================================

All but the record come from one fault in the clock hook. It chose the
register file's leaf as the nearest net on a flop's clock pin that is not
driven by a clock gate. After the tree, a gated leaf is driven by the tree's
buffers, not by the gate, so all four register files went onto the gated
DPU branches (``clk_p2``, ``clk_p4`` and ``clk_p5``):

::

  u_rf.g_bank[0].u_bank.u_ram/rclk: clknet_3_3__leaf_g_dpu[0].u_dpu.clk_p5 ... g_dpu[0].u_dpu.u_gate_p5.u_icg ...

The register files were then clocked only while those stages were
enabled, which the bench and the equivalence checks saw, and the extra load
on the ``clk_p5`` leaf slowed its edges. The hook now follows a leaf back
through buffers, and takes it only if it reaches the clock port without a
clock gate or an inverter. A tree stage with the fix put every register
file clock pin on an ungated branch (1,150 hold buffers, +0.8 ps setup,
+9.8 ps hold).

Second pass
-----------

The tree stage was run again with the fixed hook (1,150 hold buffers), then
global route (no overflow, -1.8 ps), detailed route (13 min, no violation),
final and GDS. The flow's report gave +7.1 ps of setup and +1.2 ps of hold.
In sign-off, timing, clocks, equiv, rtl, gatesim, power and ir now pass.
They fail only because the open rows for them are no longer needed. The
first GDS of this pass was streamed with a technology file copied from
another folder, so its LEF paths were wrong and every cell was a dummy
(lvs: 39,258 cells not at their place). The GDS was streamed again, and lvs
(7 of 7) and drc (3 of 3) then passed in a run of the decks alone.

Full sign-off of the second pass
--------------------------------

With the open rows for the fixed faults removed and the GDS streamed again,
a full run with ``--record`` (out folder ``lane_full3``) passed 27 checks,
and failed only the record check, on its own open row:

::

  PASS  slack, clocks, equiv, rtl, gatesim, power, ir, drc, lvs, mutants, coverage
  FAIL  record  nothing fails under the pending row vpu_lane:record: remove the row
  figures: setup_slack_ns=0.007125 hold_slack_ns=0.00656 power_mw=33.184 cell_area_um2=2161.7

The recorded figures are in ``runs/signoff.csv``, and the row was removed.
Power and IR drop are estimates, because the register file's power is only
what its Liberty and the 2 mW of the limits give.

===========================  ==========  ==========
Figure                       first pass  second pass
===========================  ==========  ==========
setup slack (ps)             +19.0       +7.1
hold slack (ps)              +0.8        +6.6
failed checks                7           0 (record row only)
===========================  ==========  ==========

A full run after that, with no open rows, gave the verdict
``SIGNOFF PASS vpu_lane: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, goals, faults`` (out folder ``lane_full4``).
