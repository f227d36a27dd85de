top-eco: the ECO stage of the top on the seventh one-pass build
===============================================================

The post-route stage of run top-one-pass-7 ended after three rounds, each
of which routed the whole block again, with 3 slew pins over 320 ps at
SS, 24 register clock pins over 60 ps at TT and one trunk run of 5.5 um on
M5 (its fourth round only timed). Each whole-block route had left a few
new misses of its own, so a fourth round would not have been known to
converge. This run adds a stage after it, ``make top-eco``
(``flow/vpu_top/post_eco.tcl``), that edits the routed database where it
misses and routes only the nets on the cells that it changes.

Causes read on the input
------------------------

Scripts of ``8e763a5`` on the post-route result of top-one-pass-7, read in
OpenROAD with the sign-off constraints (the flow's extraction gives the
same three slew figures as sign-off, 389.56, 325.49 and 322.64 ps):

- Slew. ``place4049`` (BUFx3) drives ``u_scale_file.scale[1][65]/D`` over
  123 um (32.8 fF of wire); ``u_scale_file.scale[3][45]/QN`` (SDFHx1)
  drives an inverter 71 um away (20.4 fF); hold buffer ``hold11461``
  (HB4xp67) drives a NAND2 52 um away (15.2 fF). The third route put these
  wires where the round's estimate had not.
- Clock slew. The 24 pins are the loads of three leaf nets of column 0's
  ``clk_stage1`` tree (``clknet_4_0``, ``4_1`` and ``4_3``), whose BUFx24
  drivers stand at y 66 to 68 um, beside their parent, while their loads
  lie at y 10 to 50 um. The nets have no non-default rule and run 42 to
  62 um on M3 and M2. Why the tree stage left these drivers by their
  parent was not traced.
- Trunk. The run lies on ``clknet_2_3_0_column[0].u_column.clk_stage1``,
  whose driver (y 71.55) and two loads (y 68.31 and 73.71) stand in one
  column within 0.4 um of each other: one M5 track joins the three pins.

The stage
---------

``post_eco.tcl`` loads WC, BC and TC with the post-route stage's final
extraction, and then:

1. moves the driver of every net with a register clock pin over 50 ps at
   TC (``VPU_ECO_CLOCK_SLEW``; the limit is 60 ps) to the middle of its
   loads' bounding box;
2. on a trunk net with a straight run below M6 longer than the 5 um stub,
   steps each load that shares a column (1.2 um) with another pin of the
   net within two stubs sideways by its width and 1 um more for each such
   load, as the cropped trial ``spread`` did (run top-one-stack-i);
3. legalises the moved cells with every other cell held, drops the nets on
   them from the extraction so that they are timed on estimates, and runs
   ``repair_design`` at a 10% margin (``VPU_ECO_SLEW_MARGIN``);
4. repairs hold at a 12 ps margin where the moves leave a miss, and
   legalises the new cells;
5. lists the nets on new, resized or moved cells and the low trunk nets.

Three ways of routing the listed nets were built:

==============  =====================================  ====================================
run             route                                  result
==============  =====================================  ====================================
top-eco-1       the global router's incremental mode   stopped by hand after 1 h 22 min
                and ``detailed_route`` on the routed
                block (``VPU_ECO_ROUTE=incremental``)
top-eco-held    every other net held as fixed shapes   routed clean among the held wires in
                (``held_def.py hold``), the listed     minutes; sign-off's routing check
                nets routed among them                 fails on 45 corner-spacing pairs
                (``eco_route.tcl``), spliced back
top-eco-2       as top-eco-held, then the whole block  see below
                routed again within the gcells and
                layers of the spliced wiring
                (``eco_reroute.tcl``, the default)
==============  =====================================  ====================================

Edits (the same in all three, on the same input): the three column 0 leaf
drivers moved 27 to 53 um to their loads, and a scale-file leaf driver
(``clkbuf_leaf_16_u_scale_file.clk_file``, one pin between 50 and 60 ps)
14 um; ``clkbuf_4_12`` and ``clkbuf_4_14`` of column 0's ``clk_stage1``
stepped 2.62 and 5.24 um. On estimates the register clock slew at TC fell
from 74.6 ps (27 pins over 50 ps) to 41.2 ps, with setup unchanged at
+13.1 ps and hold at -8.4 ps (scale-file scan inputs, whose clock came
earlier). ``repair_design`` found 9 nets over its margin and put in 6
buffers and resized 2 cells (no slew miss left), and the hold repair put
in 20 hold buffers (+12.9 ps). 33 cells were new, resized or moved and 62
nets listed to route.

top-eco-1. The detailed router read the kept wires: 969 violations after
its first pass (14.6 min on 12 threads), 435 after the second. At the
start of the third it stopped on a pin without an access point (DRT-1231,
``column[0].u_column.entry[1].data[79]/SI``), a net that the edits had not
touched. The stage took up that cell's nets and routed again from the
first pass (1,439 and 870 violations), and stopped on two more such pins
(``column[0].u_column.entry[4].data[79]/SI`` and
``column[2].u_column.entry[2].data[22]/SI``). Each retry costs about 30
minutes, so the run was stopped during its third try.

top-eco-held. ``held_def.py`` held 34,188 nets as special wiring and left
186 regular: the 62 listed nets and 53 whose M1 or M2 wiring lay over a
changed cell. Both routers took a few minutes, with no violation left
among the held wires. 34,260 nets kept their wires exactly and 52 changed
(``eco_kept.tcl``). Corner reports: setup +13.0 ps at WC, hold +11.7 ps
at BC and +22.4 ps at TC in func. The rule report reads no trunk wire
below M6 (``clknet_2_3_0`` now has its M5 only in pieces of under 5 um).
The router's own check reads 445 markers, 401 of them at the edges of its
windows, where the input had 398, all at the edges: 44 corner-spacing
pairs between the routed nets and held wires, which the router took as
special wiring and kept only at minimum spacing. ``signoff run --only
drc,routing`` (``build/signoff_eco_held_drc``) fails on them:
``rules/Corner_Spacing/M2`` 10 and ``rules/Corner_Spacing/M3`` 35.
Release 1.0's second repair met the same (199 such markers on its try 17)
and routed the whole block again within the held route's gcells, which
top-eco-2 does.

top-eco-2. Scripts of ``5ebacf6`` (``make top-eco``, 12 threads), from
the same input; 1 h 0 min in all: the edits 12 min, the held route 4 min,
the route of the whole block within the held gcells 38 min (8,200, 747,
414, 19, 2 and 0 violations), then the database, the record, the final
report, the GDS and the corner reports. The router's own check reads 483
markers, every one at the edge of its windows, as on the input (398, all
at the edges). 14,439 nets kept their wires exactly and 19,873 changed
within their gcells; the 36 listed nets with wires all changed
(``eco_kept.tcl``). 33,485 standard cells (26 more than the input: 6
buffers and 20 hold buffers).

=====================  ======================  ======================
corner report          func                    shift
=====================  ======================  ======================
WC setup, hold         +13.1 ps, +26.3 ps      +468.3 ps, -239.1 ps
TC setup, hold         +166.2 ps, +13.2 ps     +478.1 ps, -210.7 ps
BC setup, hold         +229.2 ps, +3.5 ps      +484.5 ps, -191.2 ps
=====================  ======================  ======================

The shift figures of the corner reports read hold from ``worst_slack
-min`` as on the post-route stage's result, where sign-off's shift hold
was met; this was not traced (see the seventh attempt of top-one-pass).
On the result, the flow's slew report at WC reads no pin over 320 ps;
at TC no register clock pin is over 50 ps; the rule report reads no trunk
wire below M6 (``rules_report: PASS``), and ``clknet_2_3_0`` keeps 4.6 um
of M5 in pieces.

Sign-off of top-eco-2 (``signoff run signoff/vpu_top.toml --record``,
tree of ``5ebacf6`` with ``top_stage`` pointed at it, run signoff-top-s8,
``build/signoff_top_s8``, 10 threads): ``SIGNOFF PASS vpu_top: 30
passed``, with setup +13.1 ps and hold +3.5 ps at FF (both modes, on
``ld_data[133]`` into ``column[2].u_column.ld_stage[5]``). Own checks
(``build/checks_s8_top``): rule report, SLVT share, scan shift (72 chains)
and ``clk_slew.sh`` pass; flat timing fails on hold in shift at FF,
-0.3 ps on that path, where func at FF reads +3.5 ps, as sign-off does.
The flat check times the input ports of shift mode against a reference
register 3.8 ps earlier than in func (column 1's ``st_data[43]`` at
300.4 ps); on the post-route result the same path read +5.8 and +2.1 ps.

Hold round
----------

The route of the whole block in top-eco-2 took the worst hold at BC from
+11.7 ps (held route alone) to +3.5 ps. ``make top-eco-hold``
(``flow/vpu_top/eco_hold.tcl``) repairs hold at WC and BC to 15 ps on the
ECO stage's result and routes only the nets on the new cells among every
other net held fixed, with no route of the whole block after it.

top-eco-hold-1. Scripts of ``400b345``, 12 threads, 6 min. Two endpoints
were under 15 ps at BC (+3.8 ps worst on the flow's session); 2 hold
buffers. ``held_def.py`` held 34,299 nets and routed 77 regular ones: the
4 listed, 2 more over the changed cells and nets without wires of their
own. No violation was left among the held wires, and the router's check
reads 483 markers, all at the edges of its windows, as on the input.
34,370 nets kept their wires exactly, 2 not listed changed.

=====================  ======================  ======================
corner report          func                    shift
=====================  ======================  ======================
WC setup, hold         +13.1 ps, +40.1 ps      +468.3 ps, -239.1 ps
TC setup, hold         +165.3 ps, +28.9 ps     +478.1 ps, -210.7 ps
BC setup, hold         +229.2 ps, +16.1 ps     +484.5 ps, -191.2 ps
=====================  ======================  ======================

Sign-off and own checks of top-eco-hold-1 (``make views-top``, ``signoff
run signoff/vpu_top.toml --record`` and ``make checks`` on the tree that
makes ``eco_hold`` the top's final stage; run signoff-top-s9,
``build/signoff_top_s9`` and ``build/checks_s9_top``):

==================================  =====================================
check                               result
==================================  =====================================
sign-off                            ``SIGNOFF PASS vpu_top: 30 passed``
setup at SS                         +13.1 ps (``op_data[4]`` into the
                                    sequencer), both modes
hold                                +16.1 ps at FF, +28.9 ps at TT,
                                    +40.1 ps at SS, both modes
clock slew at TT                    40.2 ps at most (60), 0 of 6,634 pins
slew at SS                          297.7 ps at most (320)
port registers' arrival at SS       mean 495.1 ps, within 33.7 ps
IR drop                             VDD 1.89%, VSS 1.62% (2%)
DRC, LVS, routing, gate-level       pass; gate-level 24 of 24
mutants                             30 of 30, control 14 of 20 (70%)
views                               1,276 of 1,276 pins with arcs, 72
                                    exempt, at each corner
flat timing                         setup +13.1 ps, hold +8.1 ps at FF in
                                    func and shift; insertion 576.8 ps at
                                    SS, ``cfg_clk`` 518.8 ps; skew 65.1 ps
                                    at SS and 61.5 ps at FF
rule report                         PASS, 0 of each count
SLVT share, scan shift, clk_slew    pass (0%; 72 chains; lane pins and
                                    ports under 320 ps)
==================================  =====================================

State
-----

Both levels are signed off: the lane on run signoff-lane-s7 and the top on
the hold round of this stage. The top's chain is the flow to its final
report, the post-route stage (three whole-block routes), the ECO stage
(one held route and one whole-block route within its gcells) and the hold
round (one held route). No script of the chain names a net, instance or
coordinate of one database. No release is made: a release is built from a
clean checkout, which takes longer than a session.

Noticed and not done:

- The tree stage left column 0's ``clk_stage1`` leaf drivers beside their
  parent at y 66 to 68 um (``4_1_cts.odb``), 30 to 55 um from their
  registers, which placement had put at y 10 to 50 um in the west
  column. The ECO stage moves them; the tree stage does not yet place them
  by their loads, and the stacked-load rule of the tree stage does not yet
  take a driver and its loads in one column.
- The scale file's clock gate ``u_scale_file.u_gate.u_icg`` reads 86.5 ps
  of slew at its CLK pin at TT on top-eco-2 (flow session); sign-off's
  clock slew check counts register clock pins only.
- ``post_eco.tcl`` repeats the post-route stage's trunk-run measure and
  legalisation (``post_route.tcl``, ``post_route_bc.tcl``); joining them
  changes the post-route stage's content stamp, and with it its route.
