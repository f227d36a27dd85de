top-one-pass: the top in one pass on the lane's timed views
==========================================================

Release 1.0's top is the flow's route followed by seven repair rounds,
two of which name nets and coordinates of one database. This run builds
the top again as one pass that a block owner can rerun: the flow from
synthesis to its final report, then one post-route repair stage that loops
by script. Everything that the repair rounds learned is moved into the
stage that owns it:

- The lane's timing views are written with the lane's clock propagated and
  a committed slew budget at its ``clk`` (``flow/vpu_lane/clk_slew.tcl``),
  the means over the eight lane pins of release 1.0's routed top (WC
  69.5/56.0, TC 49.0/42.0, BC 38.5/35.0 ps rise/fall). Every stage of the
  top reads them (``make lane-slew-views``, ``build/vpu_lane_route/views_slew``).
- The tree stage's hook (``flow/vpu_top/clock_gates.tcl``) moves every
  clock gate onto the nearest buffer of its level of the tree, where that
  buffer is at least 20 um nearer, before the chains are trimmed. It moved
  the scale file's gate from 87.6 um to 29.5 um, as round eco5 of 1.0 did
  by name, and four entry gates of column 0 the other way.
- The tree stage repairs setup with 40 ps and hold with 15 ps of margin
  (10 ps before), for what the route takes.
- After global routing, ``flow/vpu_top/trunk_lift.tcl`` lists the 412 trunk
  nets and lifts their guides onto M6 and M7 beyond one gcell of each pin
  (``flow/scripts/lift_guides.py``), as rounds eco5 and eco6 of 1.0 did on
  held guides.
- ``make top-post-route`` runs ``flow/vpu_top/post_route.tcl`` up to three
  times. Each round extracts the block, times it at WC and BC in one
  session, and stops when setup is at least 5 ps and hold 3 ps with no slew
  or capacitance miss. Otherwise it sizes hold buffers on setup misses and
  cells on the worst setup path, repairs slew and capacitance and then
  hold at 12 ps, and routes the changed nets among held wires and the whole
  block within those gcells, as the second repair of 1.0 did.

The build folder is ``build/vpu_top_one`` (first attempt) and
``build/vpu_top_one2`` (second), on 8 threads, the post-route stage on 12.
No file that the released chain reads was changed until the chain was
removed; on the release 1.0 clone, brought to commit ``6572abf``, ``make
-n`` found ``top-eco`` to ``top-eco7`` and the lane's views up to date
(with the content stamps held old, since ``-n`` cannot run them).

First attempt
-------------

Scripts of commit ``6572abf``.

- Tree stage: top registers 496.5 to 551.4 ps on placement estimates,
  lane pins 327.0 to 331.4 ps, skew across the hierarchy 68.9 ps. Setup
  repaired to +38.7 ps; hold to -4.4 ps against its 15 ps margin on one
  scan input (``u_op_queue.slot[2].data[19]``).
- Global route: no overflow; 60 of the 412 trunk nets had gcells below M6
  away from their pins, 1,819 gcells lifted.
- Detailed route: 10,159, 1,078, 545 and then 0 violations, 69 min.
- Final report: 32,887 instances in the top (33,435 in release 1.0), 5,852
  hold buffers in the netlist (8,108 in release 1.0).
- Rule report: 3 trunk segments below M6, 16.5 um, each on a net of a
  column entry's gated tree between two BUFx24 inputs 5.4 um apart on the
  spine's centre row (for example ``clkbuf_3_4`` and ``clkbuf_3_5`` of
  ``column[0].u_column.entry[1].clk_entry`` at y 76.28 um). That row lies
  under the M6 strap pair at 75.969 to 76.641 um, so its gcells hold no M6
  track, and the router joined the pins on M4 outside their lifted guides.
  Release 1.0's last stub (run m3-top-eco7) was the same pattern.
- Post-route round 1: routed setup +41.5 ps and hold -39.5 ps (680
  endpoints) at WC and BC, 2 slew misses. Slew repair put in 26 buffers,
  hold repair 108 hold buffers; hold +12.0 ps and setup +7.8 ps on
  estimates; 602 cells new, resized or moved and 1,200 nets changed. The
  held route of 2,220 nets went from 4,053 to 470 and then 1 violation.

The trunk miss is a target of the project, so the second attempt starts
again from global routing with a fix at its cause; the first attempt's
post-route stage was left to run at low priority as a test of the stage.

Incremental routing
-------------------

Before the held route was chosen, a round routed its changed nets
incrementally: ``global_route`` for the nets without wires (2,381 nets,
2 s) and ``detailed_route`` among the regular wires of every other net, on
release 1.0's first-route database. The router's first pass covered the
whole die, as for a full route, and read 370,788 violations at 30% after
14.8 min on 4 threads; it was stopped. A smaller trial (20 nets on release
1.0's final database) reached 10% of its first pass in 5.4 min with no
violation. The stage therefore routes the changed nets among held wires,
where the router takes every other wire as fixed, and then the whole block
within those gcells, which release 1.0's rounds eco2 to eco6 did in about
an hour.

Second attempt
--------------

Scripts of commit ``cc2c67b``, from the first attempt's tree stage
(copied, with the same inputs) and global routing on. The trunk lift now
also gives each trunk pin's gcell column M5 to M7 for three rows above and
below it (4,659 guides), so that a pin under the strap pair can climb to a
row with an M6 track inside its guides.

- Detailed route: 10,208, 1,068, 614, 1 and 0 violations, 80 min beside
  the first attempt's post-route stage.
- Final report: setup +52.6 ps in the flow's session; 5,852 hold buffers,
  as in the first attempt, since the tree stage is the same.
- Rule report: 4 trunk segments below M6, 23.9 um in all. The router
  again joined ``clkbuf_3_4`` and ``clkbuf_3_5`` of column 0's entry 1 on
  M4 (5.3 um), and column 3's entry 3 likewise (5.4 um); it ran M5 for
  6.8 um on column 3's entry 2 and 6.4 um on ``clknet_0_cfg_clk``, whose
  eight BUFx24 stand in one column at the die's west edge, 2.7 to 4.0 um
  apart.

The climb guides gave the router the way up and it did not take it: for
two pins 5 to 7 um apart, a wire on M4 or M5 costs less than a climb to
M6 or M7 and back, and the router leaves its guides for it. Guides alone
do not hold it; the segments follow from where the tree's buffers stand.
The post-route stage of this attempt ran to learn the timing of the one
pass, with the trunk miss known. Its first round first stopped on
``set_max_transition`` (below); run again:

- Routed, at WC and BC: setup +41.7 ps, hold -39.8 ps (649 endpoints), 46
  slew misses with the cells' limit on every pin.
- Slew repair: 72 buffers in 58 nets and 5 cells resized, 6 misses left.
  Hold repair: 109 hold buffers, hold +12.0 ps and setup +8.2 ps on
  estimates. 625 cells new, resized or moved, 1,223 nets changed.
- Held route of 2,280 nets: 5,139, 572, ..., 15 and 0 violations. Whole
  block within those gcells: 8,782, 915, ..., 2 and 0. The router's
  whole-block check then read 466 markers.
- Round 2, on that route: setup +3.9 ps and hold -1.4 ps at WC and BC, with
  the same 6 slew misses, which repair_design does not mend. Sizing took
  setup to +24.3 ps and hold repair hold to +12.0 ps on estimates; 92
  cells and 188 nets changed, and its held route of 423 nets was running
  when the session ended, so the stage did not finish and no sign-off ran
  on this attempt.

Slew at lane pins and ports
---------------------------

The lane's timing models give their pins no slew limit, and the
constraints give the ports none, so neither the flow's repair nor
sign-off's slew check looks at them. With the cells' 320 ps on the design
in OpenSTA, release 1.0's top has 32 lane input pins over at SS (686.1 ps
at lane 7's ``scan_in[3]``) and five ``scan_out`` ports (1,031.8 ps at
``scan_out[0]``); the one-pass route before its repair has 38 lane pins
(871.8 ps) and 8 ports (1,047.1 ps at ``scan_out[1]``). The lane clock
slew check now holds every lane input pin to the limit, and the
post-route stage sets it on the design (``set_max_transition`` takes no
pin in OpenSTA: STA-0100). Both misses of release 1.0 are in
``signoff/pending``.

Flat timing against the lane's models
-------------------------------------

``scripts/lane_model.sh`` times every lane pin flat and through the
lane's model, on release 1.0's top, in func and shift at FF and SS
(model slack less flat slack, ps, 1,592 pins):

=====  ======  ==================  =================  ==================
mode   corner  models              hold, inputs       hold, outputs
=====  ======  ==================  =================  ==================
func   FF      ideal edge at clk   14.5 max, 10.5     8.2 max, 3.6
func   FF      slew budget         8.4 max, 4.5       13.9 max, 9.3
func   SS      ideal edge at clk   31.0 max, 22.7     12.3 max, 4.2
func   SS      slew budget         15.7 max, 7.4      26.8 max, 18.8
=====  ======  ==================  =================  ==================

Shift gives the same figures. With the slew budget the models come within
8.4 ps of flat timing for hold into the lanes at FF, against 14.5 ps with
an ideal edge, and the 15 ps of extra hold that release 1.0 asked at the
lanes' inputs is not used in this flow. The outputs move the other way, to
13.9 ps optimistic for hold at FF. The offset is close to a tenth of the
lane's clock-to-register delay, which fits a clock-to-output that the
model takes from its late figure for hold as well; that was not proven. Flat hold, which
the project's checks judge, covers those paths; the least flat hold into
a lane is +19.6 ps (lane 5's ``scan_in[7]``, shift at FF).

The lane after the change to its RTL
------------------------------------

``signoff run signoff/vpu_lane.toml`` on the lane's unchanged layout with
the RTL that carries the read-schedule assertions (commit ``d8c8627``):
``SIGNOFF PASS vpu_lane: 30 passed``; setup +16.0 ps, hold +7.4 ps, as
before.

Third attempt
-------------

Tree-stage hook of commit ``3d25af8``, from the second attempt's
placement (``build/vpu_top_one3``). After the gates are moved, every tree
buffer with a pin within 0.3 um of an M6 strap goes to the nearest row
clear of the straps by that much, before the trim: 248 buffers moved, and
the skew across the hierarchy on estimates read 69.1 ps (68.9 ps before).

- Global route: 50 of the 412 trunk nets lifted (1,659 gcells), 4,659
  climb guides.
- Detailed route: 10,320, 1,035, 577, 5 and 0 violations, 76 min beside
  the second attempt's post-route stage.
- Rule report: 6 trunk segments below M6, 34.6 um in all, 5.1 to 6.4 um:
  two more column entries' gated trees on M4 and M5 at y 74 to 76 um, the
  same 6.4 um of ``clknet_0_cfg_clk`` on M5 at the west edge, and two
  nets of the free flops' and gates' trees (M5 at the west edge, M4 at
  y 76.03 um).

Moving the buffers off the strap rows did not remove the segments: three
of the six still run along the spine's centre row. Read on column 0's
entry 0: its root buffer and four of its eight loads now stand at
y 75.47 um, just clear of the strap pair (75.969 to 76.641 um), and the
router ran 5.6 um of M4 at y 76.27 um in the middle of the 22 um run
between them. The pins are clear, but the run between them lies in gcells
whose M6 tracks the strap pair takes, and the lift moves those gcells onto
M6 in place, where the router finds no track and drops to M4. The lift
has to move such gcells to the nearest row with free M6 tracks as well as
up, as the first route's band guides did for the spine. The post-route
stage was not run on this attempt.

Cause read at global routing
----------------------------

The global router routes the trunk nets on M6 and M7 alone. On all three
attempts its log shows overflow on those layers in its last iterations,
which it removed by dropping the tree's double-spacing rule on 23 to 28
trunk nets (``GRT-0273``), nearly all of them the roots of the column
entries' gated trees, which run side by side along the spine. The
detailed router keeps the rule, found no room on M6 for those nets where
the global router had planned them without it, and left their guides:
every trunk segment below M6 of the three routes but cfg_clk's (3 of 3,
3 of 4 and 4 of 6) was on a net whose rule the global router had dropped.
The guides that the lift moved were also, in part, in gcell rows under an
M6 strap pair: the global router counts the one or two tracks that such a
row keeps beside the pair, which a double-spaced wire cannot use (column
0's entry 0 on the third route: a guide along y 75.81 to 76.38 um, under
the pair at 75.969 to 76.641 um).

Global routing alone, from the third attempt's tree stage, with the
platform's derate of 25% on M6 and M7 lowered and the strap bands' capacity
removed (``flow/vpu_top/trunk_room.tcl``; runs top-one-grt-a to -c):

=======================================  ===============  ==================
M6 and M7 at global routing              rule dropped on  trunk nets lifted
=======================================  ===============  ==================
25% derate (third attempt)               23 nets          50 (1,659 gcells)
10% derate                               8 nets           38 (906 gcells)
10% derate, strap bands without room     8 nets           40 (973 gcells)
no derate, strap bands without room      5 nets           21 (432 gcells)
=======================================  ===============  ==================

M6 and M7 carry no cell pins, and their reserved fifth is already out of
the track set, so the derate that the platform sets for pin access on
every layer is not needed on them.

cfg_clk's segment is another cause: its eight BUFx24 stood in the die's
first gcell column at the west edge, among the AXI ports' pins, and the
router ran their input net on M5 along the edge.

And the six slew misses that the second attempt's post-route repair left
were all at ``scan_out`` ports: the scan stitch creates each port's buffer
at its chain's last flop, after global placement, so a BUFx3 drove up to
271 um of wire to the port on the west edge (1,065.6 ps at
``scan_out[1]``). The resizer holds a port to no limit of its own and
left them.

State and next attempt
----------------------

The three attempts miss one of the project's own targets, the rule
report's trunk wire below M6 (3, 4 and 6 segments), so release 1.0's chain
stays the default and no release is made from the one-pass flow yet. The miss follows from where
the tree's buffers stand: two BUFx24 inputs of one trunk net 5 to 7 um
apart on the spine's centre row, which the M6 strap pair covers (three of
the four segments), or the eight BUFx24 of ``cfg_clk``'s tree stacked in
one column at the west edge (one). The third attempt moved the
tree's buffers off the rows that an M6 strap covers and left more
segments, not fewer, since the runs between the moved pins still lie in
gcells without M6 tracks. A further change would lift such gcells to the
nearest row with free M6 tracks, and take up the ``cfg_clk`` column.
