top-one-pass: the top in one pass on the lane's timed views
===========================================================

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

Fourth attempt
--------------

Scripts of commit ``4718ce6`` from synthesis (``build/vpu_top_one4``, 8
threads), the post-route stage of commit ``5fe3e17`` (12 threads):

- Constraints: the mode's SDC and ``flow/sdc/vpu_top.slew.sdc``, which
  sets the cells' 320 ps on every pin, so that every stage repairs the
  nets into the lanes and to the ports (joined by ``make top-one-inputs``).
  Sign-off reads the same two files for each mode.
- Placement: before the resizer, the scan stitch's eight ``scan_out``
  buffers move into the row nearest their ports, 41.9 to 274.5 um
  (``flow/vpu_top/port_buffers.tcl``).
- Tree stage: 3 clock gates moved to a nearer buffer of their level, 260
  tree buffers off the M6 strap rows, 42 off the die's side edges
  (1.2 um). Its hold repair stopped at -68.4 ps, on ``op_data[13]`` into
  the operation queue's slots at BC, with 63 hold buffers (197 to 203 on
  the earlier attempts); the same repair run again on the tree stage's
  database inserted none, with or without the slew limit, and that path
  has 412 ps of setup slack at WC. The cause was not found; the post-route
  repair mends it (below).
- Global routing: M6 and M7 without the platform's derate, and the strap
  bands' region adjustment. The router dropped the double-spacing rule on
  1 trunk net (23 to 28 before) and 25 trunk nets had guides lifted (486
  gcells).
- Detailed route: 9,230, 1,016, 417, 2 and 0 violations, 61 min.
- Final report: 32,775 instances in the top, 5,717 hold buffers in the
  netlist (release 1.0: 33,435 and 8,108); setup +23.2 ps in the flow's
  session.
- Rule report, as it read then: 2 trunk segments below M6. cfg_clk's
  input net ran on M5 for 5.7 um along its eight BUFx24, which the edge
  rule had moved to 1.3 um from the west edge, still in one column; and
  ``clknet_0_vpu_clock_flops_1_3_out`` ran 14.1 um on M4 at y 75.94 um,
  where its guide lay along the gcell row under the strap pair at 75.969
  to 76.641 um. The strap bands' adjustment had not closed that row: the
  router gives a region's first and last gcells across it only the tracks
  that the region covers, less those tracks times one minus the
  adjustment, which at 1.0 leaves them as they are, and a band under a
  strap pair lies within one or two gcells. ``trunk_room.tcl`` now closes
  whole gcell rows and columns with fewer than two tracks that a
  double-spaced wire can use, each by a region from the middle of the
  gcell before to the middle of the gcell after; at global routing on this
  attempt's tree stage (``build/vpu_top_gd``) that closed 24 rows on M6
  and 50 columns on M7; the gcell row at 75.81 um then held no M6 guide
  run (36.5 um of them before), that net's guide ran in the two rows
  below it, and the router dropped the rule on 2 nets.

The rule report measured each wire piece on its own. The post-route stage,
which reads the same wires after its extraction, found only one of the two
nets: the extraction splits a net's straight run where other wires of the
net join it (``clknet_0_cfg_clk`` read a run over 5 um before
``extract_parasitics`` and none after, run ``diag_lt3`` on this attempt's
final database), so a database written after an extraction could pass the
report with the same wire. The rule report now joins the pieces of a
straight run on one track before it measures them; its test adds a 6 um
trunk held as two 3 um pieces, which the report before read as none.
Release 1.0's top and the lane read zero as before; this attempt's route
reads 4 runs (44.7 um): cfg_clk's 18.6 um on M5 along its buffers'
column, the leaf buffers of ``vpu_clock_flops_0_3`` in the same column
(6.9 um), ``clknet_0_vpu_clock_flops_1_3_out`` (14.1 um) and 5.1 um on M5
of column 0's entry 2.

Post-route stage of the fourth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each round extracts and times the block at WC and BC with the SDC's slew
limit, repairs it, takes the double-spacing rule off the trunk nets that
run below M6, and routes the whole block again from global routing on the
database (no DEF text), 12 threads. Round 1 ran the post-route script of
commit ``5fe3e17``; round 2 that of ``7f9e966`` (it was stopped five
minutes into its route on the earlier script and run again by hand with
the stage's commands), whose low-trunk test still read single pieces;
rounds 3 and 4 that script with the low-trunk test of ``a5973af``, which
joins a run's pieces.

=====  ========================  ===========================  ==================  ========
round  routed, WC and BC         repair                       route               markers
=====  ========================  ===========================  ==================  ========
1      setup +32.5, hold -70.6,  23 slew buffers, 544 hold    9,514 ... 0 in      372
       4 slew misses             buffers; flops_1_3 without   43.5 min
                                 the rule
2      setup +35.5, hold -5.4,   5 slew, 118 hold buffers;    9,508 ... 0         352
       2 slew misses             cfg_clk without the rule
3      setup +40.5, hold -5.0    5 slew, 34 hold buffers;     9,562 ... 0 in      391
                                 cfg_clk without the rule     41.1 min
4      setup +29.8, hold +3.4,   none (the stage's last
       1 slew miss               round only times)
=====  ========================  ===========================  ==================  ========

Every full route moves the timing by a few picoseconds: the hold buffers
that a round adds are timed on estimates, and the route that follows left
hold at -5.4 and -5.0 ps on a few endpoints, which sent the stage round
again. After the route of round 1 the rule report read 2 runs below M6,
both in the column of stacked buffers at the west edge (cfg_clk's 19.7 um
and the leaf buffers of ``vpu_clock_flops_0_3``, 5.7 um), and after round
2 one, cfg_clk's 19.6 um; ``clknet_0_vpu_clock_flops_1_3_out`` routed on
M6 once it had lost the rule. cfg_clk's net without the rule still ran on
M5: its eight BUFx24 stand 1.24 to 2.86 um from the west edge under the
M7 VSS strap at 1.728 to 2.272 um, their inputs at 1.26 to 1.32 um, so
that M7 has only the tracks west of the strap over them, and one M5 wire
beside the pins joins all eight with a via stack at each; an M7 wire needs
two more vias at every pin, and at 42.42 um a pin lies under an M6 strap
pair. Release 1.0's route had these buffers at 0.108 um and passed.

Round 4 wrote its session's wires after the extraction, and the router's
check of that database read 71,631 markers (shorts, end-of-line and
minimum area on M2 and M3 at the west edge among them), against 391 for
the same route before the extraction: the extraction rewrites the wires in
its own order. The stage's tail (markers, final report, GDS and the corner
reports) was therefore run by hand on round 3's route, the last one that
a round wrote after routing; since commit ``a5973af`` the check runs on
each round's input before the extraction and a round that routes nothing
gives its input on unchanged. The flow's own final report writes its
database before its extraction, so its results are not touched.

Fourth attempt against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 3's route with the stage's tail (``build/vpu_top_one4``, variant
``post_route``), beside release 1.0's figures (run release-1.0):

==================================  ====================  ====================
figure                              fourth attempt        release 1.0
==================================  ====================  ====================
setup at sign-off, SS               +30.1 ps              +32.8 ps
setup, flat at SS                   +16.0 ps (in a lane)  +16.0 ps
hold, flat at FF, func and shift    -12.6 ps (13 pins)    +3.9 and +2.5 ps
clk insertion at SS, flat           579.3 ps              591.1 ps
cfg_clk insertion at SS, flat       539.1 ps              546.9 ps
skew across the hierarchy, SS / FF  67.2 / 51.7 ps        67.9 / 46.1 ps
instances in the top                33,504                33,435
hold buffers in the netlist         6,413                 8,108
router's check, markers             391, all on window    475, all on window
                                    edges                 edges
trunk runs below M6 (rule report)   1, 19.6 um            0
==================================  ====================  ====================

Own checks (``make checks`` on the top's items, ``build/checks_one4``):
rule report FAIL (cfg_clk's run), flat timing FAIL (hold), SLVT share,
scan shift and the lane clock slew check PASS.

``signoff run`` with the one-pass top's files (a configuration in the
working tree, not committed, that names ``build/vpu_top_one4``, the
``post_route`` variant, the lane's ``views_slew`` and the slew SDC in both
modes; ``build/signoff_one4``) did not pass: ``SIGNOFF FAIL vpu_top_one4:
27 passed; failed: gatesim, slack, electrical, record``. Routing, DRC, LVS,
IR, clocks, mutants, equivalence and the constraint groups passed;
``record`` failed only because that configuration's name has no row in
runs/signoff.csv (it was not run with ``--record``). Three groups failed on
the design:

- slack: hold at SS, TT and FF in both modes, -12.6 ps at FF on 13
  endpoints, every one a scan input of ``u_axil_port.axi_rdata`` (cfg_clk)
  from a ``u_csr`` flop (clk). The post-route session times WC and BC
  together, where cfg_clk takes WC latency up to its gate at BC too, so
  it leaves hold into cfg_clk out and no later step repairs it; release
  1.0's held rounds repaired hold in a session of BC alone.
- electrical: one pin over the slew limit, 327.4 ps at
  ``column[3].u_column.u_gate_uop.u_icg/ENA`` at SS, which the stage's last
  round, which only times, left.
- gatesim: the gate-level runs from the seed-2 random start fail in every
  test, at 4 ns, on the lane assertion ``bank_read_clash``; the all-ones
  start and seeds 1 and 3 pass. The lanes' checks arm at the first clock
  edge that sees the lane's ``rst_n`` low, and the lane's reset comes from
  the top's reset synchroniser through the column register, which starts
  at a random value; so a random low arms the checks while the lane's
  state is still random. This was reasoned from the assertion's code and
  the failure's time, not yet traced in a waveform. Release 1.0's netlist
  with the current RTL passes all 24 runs (``signoff run --only gatesim``,
  ``build/signoff_gs10``).

Two trunk nets lost the double-spacing rule in the post-route stage.
Their extracted coupling (``scripts/net_coupling.py`` on the base and
final SPEF, against the 416 trunk nets with the rule, median 36.6%,
largest 79.6% in the final):

=====================================  ===================  ===================
net                                    with the rule        without it
=====================================  ===================  ===================
``clknet_0_vpu_clock_flops_1_3_out``   2.66 of 9.37 fF,     5.40 of 11.52 fF,
                                       28.4%                46.9%
``clknet_0_cfg_clk``                   0.42 of 2.43 fF,     0.22 of 2.18 fF,
                                       17.2%                10.0%
=====================================  ===================  ===================

The first net's coupling doubled, within the range of the nets that keep
the rule but above their median, so it has lost margin; what that costs in
delay under switching neighbours was not computed, and no argument that
the margin is not needed is made. Routing such a net to its rule is the
answer the next attempt has to give.

What the fourth attempt learned, for the next one:

- The spine: with the trunk layers' derate off and the strap rows closed,
  the router keeps the tree's rule on nearly all trunk nets, and a net that
  still runs below M6 routes on M6 once it loses the rule.
- The west edge: a column of stacked tree buffers is joined on M5 whatever
  the guides, rule or not; the buffers need to stand clear of the M7
  strap, or apart, or the edge rule of the tree stage needs to move them
  further than 1.2 um.
- The post-route stage needs hold into cfg_clk repaired in a session of
  BC alone, and a full route for a handful of hold endpoints: each full
  route left hold at -5 ps on a few.
- The lanes' check arming needs the interface's full reset, not one
  cycle of it, before sign-off can pass the gate-level runs of a new top
  netlist.

Fifth attempt
-------------

Scripts of commit ``d5024cb`` from synthesis (``build/vpu_top_one5``, 8
threads; the post-route stage on 12), with three changes, each at the
cause that the fourth attempt showed:

- cfg_clk's column. A cropped route of the die's west corner
  (``scripts/crop_route.sh`` on the fourth attempt's global-route
  database: every cell outside x 0 to 25 um and y 30 to 78 um removed,
  then the stage's global route, guide lift and detailed route alone, 4
  threads, about 5 minutes a run) gave cfg_clk's input net, per layer:

  ================================  ===========================================
  run                               ``clknet_0_cfg_clk``
  ================================  ===========================================
  top-one-stack-a, as placed        18.8 um on M5 along the pins, none on M6/M7
  top-one-stack-b, buffers moved    M5 along the pins again (21.7 um)
  into the free M7 band (x 7 um)
  top-one-stack-c, the net's wires  M5 along the pins again
  4 times as wide on M1 to M5
  top-one-stack-d, M3 and M5        1,064 violations left; not read further
  blocked between the pins
  top-one-stack-e, the eight        M6 2.4 um, longest piece below M6 0.9 um
  buffers in a block beside their
  driver (the tree-stage rule)
  ================================  ===========================================

  A wire beside a column of pins, in the pins' own direction, costs the
  detailed router two vias a pin less than one on M7, and the guides do
  not outweigh that when the pins stand a few microns apart. The tree
  stage (``clock_gates.tcl``) now puts the loads of a trunk net that stand
  in one column or row, three or more, each within a stub of the next and
  over twice a stub in all, in a block of two columns beside their
  driver; on the fourth attempt's tree only cfg_clk's net is such a
  chain. Its leaf nets then run up to 10 um on M3, as leaf nets may.
- Hold into cfg_clk. Each post-route round now has a second session with
  BC alone (``post_route_bc.tcl``), which times hold into cfg_clk,
  repairs it, and routes the block if either session changed it. On the
  fourth attempt's round-4 database it read -12.6 ps, as sign-off did at
  FF, and 133 hold buffers took it to +20.1 ps on estimates (a test run
  stopped before its route).
- Hold margin. The post-route repair aims at 20 ps of hold (12 ps
  before), since the fourth attempt's rounds 2 and 3 routed to -5.4 and
  -5.0 ps on a few endpoints.

The tree stage moved cfg_clk's eight leaf drivers beside their driver,
260 tree buffers off the M6 strap rows and 34 off the side edges. Its hold
repair stopped again, with 62 hold buffers, at -109.1 ps during the repair
and -69.2 ps after it on its own estimates (``op_data[13]`` into the
queue's slot registers; the -196.9 ps in its log is hold into cfg_clk with
WC latency at BC). Read on that database, the path explains the stop that
the fourth attempt left unexplained: the port's buffer ``input559`` drives
the eight slot registers, whose gated clock arrives 97 ps after the port's
reference registers, and the sequencer's decode, whose setup slack at WC
is +46.6 ps against the stage's setup margin of 40 ps. A hold buffer
ahead of the fanout would take the decode path under the margin; this is
read from the two paths, and the resizer's own choice was not traced. The
post-route repair, which keeps no setup margin, mended the same paths on
the fourth attempt.

The lanes' check arming (review row 8) is mended in the lane's checks,
not in the flow: with it, sign-off's gate-level runs on the fourth
attempt's netlist pass 24 of 24 (``build/signoff_gs12``; 12 of 24 before).
The lane's own sign-off with those checks: ``SIGNOFF PASS vpu_lane: 30
passed`` (``build/signoff_lane_s6``), setup +16.0 ps and hold +7.4 ps as
before.

Fifth attempt by stage
~~~~~~~~~~~~~~~~~~~~~~

- Detailed route: 9,684, 1,071, 564, 12 and 0 violations, 71 min.
- Rule report of the first route: cfg_clk's net is gone from it, and one
  run is left, 5.7 um on M5 of ``clknet_2_0_0_vpu_clock_flops_0_3_out``
  at x 1.30 um, along seven leaf drivers of that tree stacked in the west
  edge column. Its loads include a dummy load 24 um away, so the
  tree-stage rule, which then asked every load of a net to stand in one
  column, left it alone.

=====  =========================  ============================  ==================
round  routed, WC and BC          repair                        route
=====  =========================  ============================  ==================
1      setup +36.0, hold -73.2,   14 slew and 929 hold          9,534 ... 0
       2 slew misses; cfg_clk     buffers (setup +4.0, hold
       hold at BC alone -20.3     +20.0 on estimates); 139
                                  hold buffers into cfg_clk;
                                  flops_0_3's net without
                                  the rule
2      setup +0.6, hold -5.4,     2 cells sized (setup +29.4),   9,730 ... 0 in
       2 slew misses; cfg_clk     16 slew and 142 hold           49.3 min
       +16.0                      buffers (hold +20.0, setup
                                  +29.4 on estimates)
3      setup +18.3, hold +7.6,    none; the only item left
       no slew miss; cfg_clk      was flops_0_3's net, which
       +20.3                      had run below M6 without
                                  its rule on both routes
=====  =========================  ============================  ==================

Round 1's hold repair had no setup margin, and took setup from +36.0 to
+4.0 ps on estimates; from round 2 on it keeps 12 ps (commit
``baccb72``), which round 2 did. Round 3 found timing met and, with no
cell changed, would have routed the block again only for the trunk net
that had already lost its rule, which at the same thread count repeats
the route of round 2. It was stopped in that route, and the stage's tail
(markers, final report, GDS and corner reports) was run by hand on round
2's route, with the stage's commands. The stage now ends its rounds in
that case (commit ``4026f53``).

Fifth attempt against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 2's route with the stage's tail (``build/vpu_top_one5``, variant
``post_route``), beside release 1.0's figures (run release-1.0):

==================================  ====================  ====================
figure                              fifth attempt         release 1.0
==================================  ====================  ====================
setup at sign-off, SS               +18.5 ps              +32.8 ps
setup, flat at SS                   +16.0 ps (in a lane)  +16.0 ps
hold, flat at FF, func and shift    +7.6 and +7.6 ps      +3.9 and +2.5 ps
clk insertion at SS, flat           585.1 ps              591.1 ps
cfg_clk insertion at SS, flat       541.4 ps              546.9 ps
skew across the hierarchy, SS / FF  80.2 / 52.4 ps        67.9 / 46.1 ps
instances in the top                35,432                33,435
hold buffers in the netlist         8,344                 8,108
router's check, markers             398, all on window    475, all on window
                                    edges                 edges
trunk runs below M6 (rule report)   1, 13.7 um            0
==================================  ====================  ====================

``signoff run`` with the fifth attempt's files (a configuration in the
working tree like the fourth's, naming ``build/vpu_top_one5``;
``build/signoff_one5``): ``SIGNOFF FAIL vpu_top_one5: 30 passed; failed:
record``, and ``record`` only because that configuration's name has no
row in runs/signoff.csv. Slack (setup +18.5 ps at SS, hold +7.6 ps at
FF), electrical, gate-level runs (24 of 24), mutants, equivalence,
routing, DRC, LVS, IR and the clock checks pass.

Setup at sign-off is 14.3 ps below release 1.0's. Its worst path is
``ld_valid`` to the sequencer's ``scale_beat[1]``, a port path through
the hold buffer ``hold6435`` (HB4xp67, 87.0 ps) behind the port's first
gate, which the flow's own repair put in before the route (it is in the
base netlist). Round 2 sized cells on the worst path to +29.4 ps on
estimates, and its route left +18.3 ps in the flow and +18.5 ps at
sign-off. The path was not compared with the fourth attempt's, whose
sign-off setup was +30.1 ps.

Own checks (``build/checks_one5``): flat timing, SLVT share, scan shift
and the lane clock slew check PASS; the rule report FAIL on
``clknet_2_0_0_vpu_clock_flops_0_3_out``, 13.7 um on M5 from (1.30,
34.75) um, which the report now measures whole along the column.

Skew at SS is 12.3 ps worse than release 1.0's and 13.0 ps worse than the
fourth attempt's, whose tree stage was the same but for cfg_clk's leaf
drivers. The earliest register is column 3's entry 3 data at 504.9 ps
(512.1 ps on the fourth attempt) and the latest lane 5's
``uop_flag_clear_q[0]`` at 585.1 ps (579.3 ps); the spread of the eight
lane ``clk`` pins rose from 24.0 to 33.1 ps. Both ends moved with the
route of the trunk, which the post-route rounds do not touch; the paths
were not read further than that.

The hold buffer count did not fall: 8,344 against 8,108 in release 1.0
and 6,413 on the fourth attempt. Round 1 put in 929, against 544 on the
fourth attempt, with the hold margin raised from 12 to 20 ps, and 139 more
went into cfg_clk at BC, which the fourth attempt left at -12.6 ps. The
worst hold paths before round 1 were the queue's slot registers from the
operation link's ports (-73.2 ps, the path read above), which the tree
stage leaves to the route.

Sixth build, first route only
-----------------------------

Scripts of commit ``cd68cec`` (the wider stacked-load rule), from the
fifth attempt's synthesis (``build/vpu_top_one6``, 8 threads), up to the
detailed route only: the tree stage moved four runs of loads into blocks
(cfg_clk's eight, seven and eight leaf drivers of ``vpu_clock_flops_0_3``
and four of column 0's ``clk_stage2``); detailed route 9,709, 1,074, 512,
12 and 0 violations, 78 min. The rule report on ``5_2_route.odb`` reads
no run at the west edge, and two elsewhere, 6.0 um on M5 of column 0's
entry 2 tree (``clknet_3_5_0``, at 83.90, 68.93 um) and 5.5 um on M5 of
column 1's ``clk_stage1`` root (150.62, 72.26 um). The post-route stage
was not run on it.

Seventh attempt: the default flow
---------------------------------

The one-pass flow became the default (commit ``4ec15b3``), and the top's
RTL, the trunk definition and the models changed (run lane-counts). The
machine's build cache was empty, so both levels were built from nothing:
the lane from ``make lane-gds`` (26.5 min on 8 threads), its timed views,
and the top from a worktree at ``3fb3da5`` (``make top-final``, 8 threads,
then ``make top-post-route``, 12 threads). The lane's LEF and Liberty came
out byte-identical to those under ``views/vpu_lane``.

- Synthesis to global route: 12 min. The tree stage moved 16 stacked
  trunk loads into blocks (cfg_clk's root and ``vpu_clock_flops_0_3``) and
  no clock gate. The guide lift took 405 trunk nets, the four nets into
  the lanes' clk pins among them.
- Detailed route: 9,930, 1,035, 566, 2, 2 and 0 violations, 87 min. The
  rule report on the flow's final database reads one run below M6, 6.8 um
  on M5 of column 0's ``clk_stage1`` tree, and none on the lane clk nets.

The post-route stage ran three rounds, each of which routed the block
again:

=====  ===========================  ==========================  ===================
round  routed, WC and BC            repair                      trunk runs below M6
=====  ===========================  ==========================  ===================
1      setup +6.2, hold -24.0 ps,   1,938 cells                 1 (6.8 um)
       1 slew miss
2      setup +26.5, hold +1.0 ps,   106 cells                   2 (6.8, 5.3 um)
       2 slew misses
3      setup +5.7, hold -2.0 ps,    3 sized, 106 cells          3 (5.7, 5.1, 5.3 um)
       4 slew misses
=====  ===========================  ==========================  ===================

The fourth round only timed the third route and ended ``missed``:
setup +13.1 ps and hold +6.1 ps (WC and BC in one session), 3 slew
misses and one trunk run, 5.5 um on M5 of column 0's ``clk_stage1`` net,
which had already lost its rule in round 1. The stage took 2 h 35 min.
Its corner reports read setup +12.7 ps at WC and hold +5.8 ps at BC and
+15.8 ps at TC in func.

The column 0 run is where the net's driver and two loads stand in one
column at x = 50 um, 3.3 and 2.1 um apart, which the tree stage's rule
for stacked loads (three loads or more over twice a stub) passes over.
The other runs of the four routes were between two or three pins of one
trunk net in one column or row, 4 to 5 um apart. A cropped route of the
column 0 net on round 1's database (runs top-one-stack-h and -i) read
6.83 um of M5 with its pins as placed and 4.76 um, no piece over 1.98 um,
with each load that shares a column with another pin stepped sideways
by one load pitch more than the last. The rule is not in the flow yet: it
belongs in the tree stage, which would rebuild the top from its tree.

Sign-off and own checks on the stage's result (scripts of ``e8a9110``):

==================================  ====================  ===================
figure                              seventh attempt       release 1.0
==================================  ====================  ===================
setup at sign-off, SS               +12.7 ps              +32.8 ps
hold at sign-off, FF                +5.8 ps               +3.9 ps
setup, flat at SS                   +12.7 ps              +16.0 ps
hold, flat at FF, func and shift    +5.8 and +2.1 ps      +3.9 and +2.5 ps
clk insertion at SS, flat           584.7 ps              591.1 ps
cfg_clk insertion at SS, flat       515.4 ps              546.9 ps
skew across the hierarchy, SS / FF  74.9 / 70.4 ps        67.9 / 46.1 ps
standard cells in the top           33,459                33,435
hold buffers in the netlist         8,193                 8,108
slew over 320 ps at sign-off        3 pins at SS          none (no limit
                                                          on lane pins and
                                                          ports then)
clock slew at TT                    24 pins over 60 ps    met
trunk runs below M6 (rule report)   1, 5.5 um             0
router's check, markers             398                   475
==================================  ====================  ===================

``make views-top`` wrote Liberty views in which every signal pin has an
arc but the 72 listed (1,276 of 1,276 a corner), the AXI4-Lite pins
related to ``clk``. SLVT share, scan shift (72 chains) and the lane clock
and pin slew check pass; the rule report fails. ``signoff run signoff/vpu_top.toml --record`` (``build/signoff_top_s7``, 10 threads) gave ``SIGNOFF FAIL vpu_top (not signed off): 28 passed; failed: clocks, electrical``: slack in every mode and corner, gate-level runs (24 of 24), mutants (96.7% and 70.0%), equivalence, routing, DRC, LVS and static IR pass. The figures it wrote to ``runs/signoff.csv`` were not kept, since the run is no sign-off.

Setup at sign-off is below 1.0's, and the skew at FF is 24.3 ps over it:
the latest flop at both corners is a scale-file register
(``u_scale_file.scale[0][60]``, 584.7 ps at SS, 399.3 ps at FF) and the
earliest a column 3 store register at SS and a lane register at FF. The
paths were not read further.

State
-----

Five attempts miss pass or fail targets, so release 1.0's chain stays the
default and no release is made from the one-pass flow. The first three
missed the rule report's trunk target (3, 4 and 6 pieces below M6, read
then piece by piece): the global router dropped the tree's double-spacing
rule where M6 and M7 ran short along the spine, and the detailed router,
which keeps it, ran those nets below M6. The fourth takes the platform's
derate off M6 and M7, closes the gcell rows under the straps and lets the
post-route stage route such a net without the rule, and is left with one
run (cfg_clk's 19.6 um on M5 in its column of stacked buffers at the west
edge); it also misses hold into cfg_clk by 12.6 ps at FF and one slew pin
by 7.4 ps, and the gate-level runs of its seed-2 random start fail on the
lanes' check arming. The fifth mends those four: sign-off passes every
check on it but the record of its working-tree configuration, and every
own check passes but the rule report, which reads one run (13.7 um on M5
along another column of stacked leaf drivers at the west edge, which the
tree-stage rule of that build passed over). The rule now takes every such
run (runs top-one-stack-f and -g); no full build has run with it.

Two figures of the fifth attempt stand against release 1.0 without being
targets that sign-off judges: 8,344 hold buffers (8,108) and 35,432
instances in the top, over the 34,000 cells planned for it (sign-off's
size check reads the synthesized netlist, 22,409 cells, against one and a
half times that). Round 1's hold margin of 20 ps put in 929 hold buffers,
against 544 with 12 ps on the fourth attempt (33,504 instances).

The seventh attempt, the first on the default flow, is the first full build
with the nets into the lanes' clk pins counted as trunk, and they ran on M6
and M7. Its sign-off fails on 3 slew pins at SS and on the clock slew of 24
pins at TT, and its rule report reads one run (5.5 um on M5 in a column of
a trunk net's pins), all three listed in ``signoff/pending``. The runs of
its four routes lie between two or three pins of a trunk net in one column
or row, a class that the tree stage's rule for stacked loads does not
take yet.

The ECO stage and its hold round (run record top-eco) mend those three
misses on the seventh attempt's routed database, and the top is signed
off on their result (run signoff-top-s9).
