Integration notes
=================

Rangiora-VPU is delivered as a hardened block, ``vpu_top``, which contains
eight placed copies of the hardened lane ``vpu_lane``. The core places one
unit, connects its operation link to the issue stage, its load and store
links to the load-store unit and its AXI4-Lite port to the configuration
bus, and feeds it ``clk`` from the core's clock spine. The ports, operations
and registers are specified in *Rangiora-VPU interface*. Sizes, clocks and
the floorplan are derived in *Rangiora-VPU specification*.

Figures that come from runs, such as the exact outline, insertion delay,
power, chain lengths and cell counts, are kept in the run records.

Hand-off views
--------------

``make views`` writes every view of both levels from their final databases
into ``build/views/vpu_lane`` and ``build/views/vpu_top``. ``LANE_HOME`` and
``TOP_HOME`` name the routed builds, which are only read. The LEF and
Liberty of both levels are also kept under ``views/``, and the sign-off run
of each level compares them with the rebuild.

=======================  ===================================================
File                     Content
=======================  ===================================================
``LEVEL.gds``            layout from the flow's GDS; the top's holds the
                         ``vpu_lane`` cell once, placed eight times
``LEVEL.lef``            outline, pins and obstructions; the top's keeps its
                         M6 and M7 obstructions, the lane's drops M6
``LEVEL_WC.lib``         timing model at SS 0.63 V 100 C
``LEVEL_TC.lib``         timing model at TT
``LEVEL_BC.lib``         timing model at FF
``LEVEL.v``              final gate-level netlist
``LEVEL.spef``           the flow's extraction of the final layout
``LEVEL.func.sdc``       constraints of the ``func`` mode
``LEVEL.shift.sdc``      constraints of the ``shift`` mode
``LEVEL.rules.txt``      product-rule report and the command that made it
=======================  ===================================================

Each timing model is written in a session of its own corner, from the
``func`` constraints with ``scan_en`` held at 0 and with no driving cell on
``clk``, because a driving cell there is counted into every arc. The typical
set of the kit is NLDM only, which the TT models use.

Each model is written with the level's clock propagated, so that every arc
and check counts the level's own tree from its ``clk`` pin: a tool that
propagates the core's clock to the unit's ``clk`` pin reads the unit's
ports at their true times without further latency. The models also carry
``min_clock_tree_path`` and ``max_clock_tree_path`` under ``clk``, which
write_timing_model adds; OpenSTA does not add them to a propagated clock,
and a tool that does would count the tree twice. The edge at ``clk`` is
ideal when the model is written: flat timing of the whole unit read hold
into a lane's scan inputs up to 15 ps worse than the lane's model, where
the top's tree gives about 38 ps of slew at the lane's ``clk`` at FF
(run m3-top-eco5).

Every stage of the top's flow, sign-off and ``make views`` read the lane
through its timed views (``build/vpu_lane_route/views_timed``), written
with the slew that the top's tree gives the lane's ``clk`` at each corner.

The lane's models give its input pins no slew limit, and the unit's ports
have none either, so a tool that reads the models checks no slew at a lane
pin or a port. The cells inside allow 320 ps, so the top's flow and
sign-off hold every pin to that limit, and an integrator of the lane must
hold its input pins to it too.

Every signal pin of both levels' models has a timing arc, except pins that
connect to nothing inside the unit or are held when the models are written:
``scan_en``, ``op_data[63:28]``, ``axi_awaddr[1:0]``, ``axi_araddr[1:0]``,
``axi_wdata[31:4]`` and ``axi_wstrb[3:1]``. ``make views`` checks this and
fails on any other pin without an arc.

The kit's extraction rules hold one corner, so a single SPEF serves every
corner. Separate SPEF files per corner are not written yet.

The register file has a typical view only, so every Liberty arc through a
bank, and the lane's power, are estimates.

The views under ``views/`` were written from the routed lane of run
m3-lane-route (rebuilt unchanged in run signoff-lane-s7) and the routed
top of run top-eco-hold-1 (the seventh one-pass build after its ECO stage
and the stage's hold round), each with its clock propagated. Both levels
are signed off on those databases.

Placing the unit
----------------

The outline is 387.936 x 153.36 um, and each lane 82.944 x 60.48 um. The unit is placed in R0, because the
clock entry, the pin edges and the reserved tracks are laid out for that
orientation.

* ``clk`` enters at the southwest corner, where the core's spine should end.
* The operation link, AXI4-Lite, both resets, ``cfg_phase`` and the scan
  ports are on the west edge.
* The load and store links are on the south edge. The data bits of lanes k
  and k + 4 lie below column k (k = 0 to 3), and the columns are numbered
  from the west.

The pins are placed by the floorplan script. Each is a rectangle on the die
edge, 0.192 x 0.024 um on M4 on the west edge and 0.032 x 0.256 um on M7 on
the south edge. The centres below are those of runs m3-top-route-16 and
m3-top-route-17, which share their floorplan, in um
from the unit's origin.

==============================  =====  =====  ==============================
Pins                            Edge   Layer  Centres
==============================  =====  =====  ==============================
``clk``                         west   M4     y = 1.020
``axi_aresetn``, ``rst_n``      west   M4     y = 3.036, 3.420
``op_data[63:0]``               west   M4     y = 5.436 to 29.628
``op_ready``, ``op_valid``      west   M4     y = 30.012, 30.396
AXI4-Lite write channels        west   M4     y = 32.412 to 53.532
AXI4-Lite read channels         west   M4     y = 55.548 to 74.364
``cfg_phase``                   west   M4     y = 76.380
``scan_en``                     west   M4     y = 78.396
``scan_in[71:0]``               west   M4     y = 78.780 to 106.044
``scan_out[71:0]``              west   M4     y = 108.060 to 135.324
``ld_ready``, ``ld_valid``,     south  M7     x = 6.864, 10.512, 15.760,
``st_ready``, ``st_valid``                    19.408
load data of lanes 0 and 4      south  M7     x = 28.9 to 64.1
store data of lanes 0 and 4     south  M7     x = 64.4 to 101.2
load data of lanes 1 and 5      south  M7     x = 122.4 to 157.6
store data of lanes 1 and 5     south  M7     x = 157.8 to 193.0
load data of lanes 2 and 6      south  M7     x = 214.5 to 249.7
store data of lanes 2 and 6     south  M7     x = 249.9 to 286.7
load data of lanes 3 and 7      south  M7     x = 308.1 to 343.3
store data of lanes 3 and 7     south  M7     x = 343.6 to 378.8
==============================  =====  =====  ==============================

Within a group the pins run in bit order, the lowest bit first (south to
north on the west edge, west to east on the south edge). The data bits of
lanes k and k + 4 alternate, bit i of lane k ahead of bit i of lane k + 4.
The south data ranges are rounded to 0.1 um in the table. They are not
evenly spaced, because the pins skip the M7 power straps, and the LEF
abstract gives every pin exactly.

The unit routes its signals on M1 to M7. M8 and M9 over the outline carry
only its power mesh. One track in five on M6 and M7 stays free of the unit's
signals over the whole outline, for the core's L2 request and debug routes.
Counted from the unit's origin these are the M6 tracks at
y = 0.016 + 0.32 j um and the M7 tracks at x = 0.016 + 0.32 j um. The origin
must lie a multiple of 0.064 um from the core's origin in both x and y, so
that these tracks are also tracks of the core.

Clocking
--------

``clk`` runs at 800 MHz in functional operation and at 100 MHz in shift.
The unit's insertion delay from the ``clk`` pin to its flops is at most
595 ps at SS, and its skew across the hierarchy at most 100 ps. The core's
clock tree should deliver the issue stage's and the load-store unit's flops
at the unit's insertion, so that the port budgets below hold.

The unit keeps its port registers within 62.5 ps (5% of the period) of
their mean arrival. The skew kept for the load-store unit is the rest of
the 100 ps across the hierarchy: its link flops should be clocked within
37.5 ps of that mean, so that the two ends of every link path are at most
100 ps apart. The issue stage has the same budget on the operation link.

On the routed top of run top-eco-hold-1, flat timing at SS gave 576.8 ps
from the ``clk`` pin to the latest flop, a scale-file register, and
443.6 ps to the earliest, with the lane clock pins within 4.2 ps of each
other, and ``cfg_clk`` reached its flops at up to 518.8 ps. The skew
across the hierarchy was 65.1 ps at SS and 61.5 ps at FF. The port budgets
count from the mean arrival at the port registers, which sign-off
measured on that layout at 495.1 ps at SS (388.9 ps at TT, 326.3 ps at
FF), with the registers within 33.7 ps of it; for ``cfg_clk``, 482.0 ps
within 4.6 ps.

``cfg_clk`` is made inside the unit by a clock gate on ``clk`` and has no
port. It rises at every second rising edge of ``clk``, at the end of each
cycle in which ``cfg_phase`` is high. The AXI4-Lite master can run on its
own 400 MHz clock aligned to those edges, or on ``clk`` with ``cfg_phase``
as its enable. In the second case the master's paths to and from the unit
are two ``clk`` cycles long, and the core's constraints give them a
multicycle path with ``cfg_phase`` as the written reason.

The timing models are written without ``cfg_clk``, so that every AXI4-Lite
arc is related to a rising edge of ``clk`` and counts the path through the
clock gate. The models cannot show which ``clk`` edges ``cfg_clk`` rises
at, so the core gives these paths two ``clk`` cycles for setup, with hold
checked at the launch edge (``-setup 2`` and ``-hold 1``), whichever clock
its master runs on.

Link budgets
------------

Budgets count from the mean clock arrival at the unit's port registers,
and every output comes from a register. The outside share is the input or
output delay that the unit's SDC applies, and the unit takes the rest of
the period.

===============================  ===========  ===========  =========
Ports                            Clock        Outside      Inside
===============================  ===========  ===========  =========
``op_valid``, ``op_data``,       ``clk``      675 ps       575 ps
``op_ready``
``ld_valid``, ``ld_data``,       ``clk``      625 ps       625 ps
``ld_ready``
``st_valid``, ``st_data``,       ``clk``      560 ps       690 ps
``st_ready``
``cfg_phase``                    ``clk``      675 ps       575 ps
``axi_*``                        ``cfg_clk``  1,000 ps     1,500 ps
``scan_*``                       ``clk``      30%          70%
===============================  ===========  ===========  =========

Minimum delays are 0, so the unit meets hold with data that changes at the
clock edge, except for ``scan_en`` (section Scan enable timing). Each input
is driven by ``BUFx4_ASAP7_75t_L`` or stronger, and each output drives at
most 10 fF. In ``shift`` every port is budgeted at 30% of the 10 ns period.

Resets
------

``rst_n`` resets the core side of the unit and ``axi_aresetn`` its AXI4-Lite
port. Both are asynchronous and active low. At power-up both must be low
together for at least 8 ``clk`` cycles, which sets the phase of
``cfg_clk``. After that either can be asserted and released at any time,
alone or together. Each must stay low for at least 8 ``clk`` cycles, and
``clk`` must run throughout because every flop resets synchronously. Both
are held high in ``shift``.

When the core asserts ``rst_n``, the issue stage and the load-store unit
must drop their side of every operation and every partial transfer. The
unit cancels the operations that it has accepted, including any accepted in
the cycles before its synchronized reset takes effect. After the release
both data links restart at beat 0, and the first beat offered belongs to a
new operation. The ready outputs rise a few cycles after the release, as
given in *Rangiora-VPU interface*, section Resets, and a transfer offered
earlier waits for them.

During a core reset alone, the AXI4-Lite port answers every access with
SLVERR and no effect. An AXI4-Lite reset alone abandons the access in
progress and leaves operations and links running.

Power
-----

The supply pins are on M9. The static IR drop limit is 3% per rail from
those pins to any cell. The top takes 2.0% of it, down to the lanes' supply
pins, and each lane 1.0% from its own pins. The drop in the core's grid up
to the M9 pins is outside this limit. For IR analysis every SRAM counts
2 mW, 64 mW for the 32 SRAMs.

The worst static drop of the full sign-off runs is given below (lane from
run signoff-lane-s7, top from run signoff-top-s9 on the top of run
top-eco-hold-1). Each level is within its share, and the sum is within
the 3% target.

=========  ==========  ==========  ===============
Level      VDD         VSS         Limit per rail
=========  ==========  ==========  ===============
lane       0.53%       0.49%       1.0%
top        1.89%       1.62%       2.0%
sum        2.42%       2.11%       3.0%
=========  ==========  ==========  ===============

The same runs give 33.1 mW for one lane, of which 25.9 mW is in its four
register files (run m2-lane-checks), and 270.1 mW for the whole unit at
the sign-off power corner. The register-file share comes from its typical-only model, so these
power figures are estimates.

Scan
----

The unit has full scan with ``scan_en`` as its only test control. In shift,
``scan_en`` is 1, ``clk`` runs at 100 MHz, both resets are high and every
clock gate is open, so ``cfg_clk`` follows ``clk``. The reset synchronizer
flops and the SRAM banks are not on the chains. The chains are balanced
within one flop at each level, and their lengths are given in the run
records.

==========================  ===================
``scan_in``, ``scan_out``   Chains through
==========================  ===================
7:0                         the top
15:8                        lane 0
23:16                       lane 1
31:24                       lane 2
39:32                       lane 3
47:40                       lane 4
55:48                       lane 5
63:56                       lane 6
71:64                       lane 7
==========================  ===================

Scan enable timing
------------------

Sign-off holds ``scan_en`` constant in both modes, so its change between
shift and capture is timed only by the flat timing check. In ``shift`` at
SS, the check launches the change at the input delay that the shift
constraints give ``scan_en``, which is the port budget of 30% of the 10 ns
period (3,000 ps), and requires it at every scan enable by the next ``clk``
edge, less setup and uncertainty. It also compares the slew at every scan
enable with the library's ``max_transition``.

On the release 1.0 database (run release-1.0 database, top eco7), the
check gave the figures below. Times count from the ``clk`` edge at the
unit's pin.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
scan flops reached                     17,798 of 17,798
clock gates reached                    195 of 195
latest arrival at a scan enable        8,921.8 ps
worst slack                            1,477.8 ps (required 10,399.3 ps),
                                       in lane 7
worst slew                             259.2 ps, against a limit of 320 ps
=====================================  =====================================

``scan_en`` takes about 5.4 ns from the unit's pin to the latest scan
enable, through 35 buffers in the top and 8 in the lane. The integrator
must therefore provide the following.

* ``scan_en`` comes from the shift clock's domain and settles at the pin
  within 3,000 ps of the ``clk`` edge, counted as for the other port
  budgets, with a driver at least as strong as ``BUFx4_ASAP7_75t_L``.
* At least one full shift period passes between the edge that launches a
  change of ``scan_en`` and the next ``clk`` edge. The change does not fit
  in an 800 MHz cycle.
* ``scan_en`` changes while ``clk`` is stopped, or at least 34 ps after
  the edge. The check does not judge hold, but the same run read hold at
  the AXI4-Lite port's read-data flops, which ``cfg_clk`` reaches later
  than the mean, at -34.0 ps for a change at the edge itself.

Software rules
--------------

* A VDOT runs at one beat a cycle when vd, vs1 and vs2 lie in different
  banks (register number mod 4). Each further register in a shared bank
  costs one cycle in every beat.
* Chained VDOTs on one accumulator issue back to back with no stall.
* A VLOAD into the bank of the accumulator of the VDOT just before it waits
  up to seven cycles for that VDOT's write-backs.
* A VDOT right after a VSCALE waits one cycle.
* ``FLAGS`` is cleared while ``BUSY`` is 0. A flag raised by a result in the
  cycle in which the clear reaches a lane stays set.
