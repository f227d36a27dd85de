m3-top-eco5: timed lane views, and a fourth and fifth round of the second repair
=================================================================================

Run m3-top-eco2-reroute left the top signed off on its third round
(``eco4``) with three of the project's own targets missed: ``clk``
insertion 613.8 ps at SS against 595, 65 trunk segments below M6, and flat
hold -1.2 ps at FF in shift on ``scan_in[15]`` into lane 0, a path that
sign-off passed through the lane's Liberty view. This run found why the
view passed it, and made a fourth round (``make top-eco5``) for all three,
in ``build/vpu_top_route`` on 12 threads, with the scripts of commit ``7f090c2``.

The timing views were written with ideal clocks
-----------------------------------------------

``flow/common/abstract.tcl`` read the level's SDC, which propagates no
clock, and wrote the model with ideal clocks. write_timing_model then
leaves the level's tree out of every arc and check, and gives it only as
``min_clock_tree_path`` and ``max_clock_tree_path`` under ``clk``, which
OpenSTA does not add to a propagated clock. Read in the top's sign-off
session of eco4 at FF:

- ``scan_in[7]`` of lane 0 had a hold check of -43.3 ps (fall) in the
  lane's BC view; the path from ``scan_in[15]`` read +120.8 ps of hold
  against -1.2 ps flat.
- The lane's ``clk`` to ``scan_out[1]`` read 46 ps at BC and 117 ps at
  SS; the lane's tree alone is 88 to 115 ps at BC.
- The top's own view gave ``clk`` to ``st_valid`` 201 ps at SS, against
  an insertion of about 600 ps: a chip that propagates its clock to the
  unit's pin would have read the unit's outputs 400 ps early.

``abstract.tcl`` now propagates the clock before writing a model (it
leaves it ideal where ``VPU_VIEW_IDEAL`` is set). The same lane written
so (``build/vpu_lane_route/views_timed``) gives ``scan_in[7]`` a hold
check of +57.5 ps (rise) at BC and ``clk`` to ``scan_out[1]`` 160 ps.
The lane views that the top's flow has read since milestone 2
(``build/vpu_lane_route/views``) keep ideal clocks, so that the stages
up to eco4 stay as they are; the fourth round, sign-off (``lane_timed``
in the top's configuration) and ``make views`` read the timed ones.

Sign-off's timing of eco4 with the timed views (``signoff run
signoff/vpu_top.toml --only timing -D lane_home=...``, scratch views
written by the same session script): slack, electrical, parasitics and
corners passed, and the worst slack of each mode and corner was the same
as with the ideal views (setup +35.6 ps at SS, hold +7.2 ps at FF), since
no worst path runs through a lane pin. In the same session at FF, 18
paths into lane inputs read under 45 ps of hold, the least
``scan_in[15]`` into lane 0 at +13.5 ps against -1.2 ps flat: the view
is written with an ideal edge at the lane's ``clk``, where the top's tree
gives 37 to 44 ps of slew at FF.

Fourth round (``make top-eco5``)
--------------------------------

From eco4, with the edit session on the lane's timed views and:

- ``VPU_ECO2_LANE_HOLD_EXTRA=15``: 15 ps more hold uncertainty at the
  eight lane clock pins, in the edit session only, so that the hold repair
  (12 ps of margin) leaves that margin at the lanes' inputs too. In a
  session on eco4 it took ``scan_in[15]`` into lane 0 from +13.5 ps to
  -1.5 ps, next to the flat -1.2 ps.
- ``VPU_ECO2_GATE_CLOCK``: the scale file's gate
  (``u_scale_file.u_gate.u_icg/CLK``) moves from
  ``clknet_1_0_0_vpu_clock_gates_0_0_out``, whose buffer stands 80 um west
  of it, to ``clknet_1_1_0_vpu_clock_gates_0_0_out``, whose buffer stands
  16 um from it at the same level of the tree. A trial on eco4's sign-off
  database, with the two nets estimated and the rest from its SPEF, read
  the scale file's latest register 31.7 ps earlier at SS (617.6 to
  585.9 ps on the estimate; 613.8 ps routed before), and its hold at FF
  no worse.
- ``VPU_ECO2_TRUNK_FILE`` and ``flow/scripts/lift_guides.py``: the edit
  session lists the trunk nets (clock nets whose loads are all buffers or
  inverters, as in the rule report) with their pins, and before the whole
  route each trunk net's guides below M6 are moved to M6 (from M2 and M4)
  or M7 (from M1, M3 and M5) where they lie more than two gcells (1.14 um)
  from its pins, with M6 and M7 opened two gcells around them. Its test
  (``tests/cases/lift_guides``) checks a small case, and that a trunk net
  without guides or a line it does not know stops it.

Result
------

- Edit session (WC and BC, timed lane views): worst setup 33.9 ps and
  hold 6.5 ps before; after the gate's move setup 22.2 ps and hold
  -8.5 ps on the estimate of its old net (the trial read the same net's
  estimate 16 ps later than its route); one cell sized up on the worst
  path (``place5003`` BUFx2 to BUFx12f, setup 33.9 ps); slew repair (16
  misses, 11 buffers); hold repair with the lanes' extra 15 ps to
  +12.0 ps (297 endpoints, 291 hold buffers). 306 cells new or resized,
  610 changed nets; 422 trunk nets listed.
- Held route: 1,260 nets, 3,876 violations down to 18 left after ten
  passes. Lift: 90 of the 422 trunk nets had gcells below M6 away from
  their pins, 1,673 gcells in all. Whole block within the (lifted) held
  gcells: 8,420, 657, 252, 1 and 0 violations, 37.7 min.
- Flow corner reports (timed lane views): func setup +28.6 ps at WC,
  +189.2 ps at TC, +264.1 ps at BC; hold +31.0 ps at WC, +16.0 ps at TC
  and +5.4 ps at BC. The hold repair's 12 ps of margin came out as
  5.4 ps, on ``u_scale_file.scale[3][54]`` into column 1's entry 0.

Sign-off with ``-D top_stage=eco5`` at commit ``7f090c2``
(``build/signoff_eco5``): ``SIGNOFF PASS vpu_top: 31 passed``. Setup
+28.6 ps at SS; hold +5.4 ps at FF, +16.0 ps at TT and +31.0 ps at SS,
the same in shift; no slew or capacitance miss; routing, the rule deck,
LVS, gate-level simulation (24 of 24) and clocks pass; static IR drop
1.89% on VDD and 1.62% on VSS; 270.1 mW.

Sign-off with ``--record`` at commit ``88005e7``, where eco5 is the
default: ``SIGNOFF PASS vpu_top: 30 passed`` (the record check does not
apply to a recording run), with the same figures.

The own checks (``make checks TOP_STAGE=eco5 CHECKS=build/checks_eco5``):

- Flat timing passes in func and shift at SS and FF: setup +16.0 ps at
  SS (inside lane 6, as in the lane's own sign-off), hold +5.4 ps at FF
  and +29.8 ps at SS. The worst hold path at FF is the scale file into
  column 1's entry 0; ``scan_in[15]`` into lane 0 is not among the 22
  worst paths that the check lists, so it is at +5.4 ps or more.
- ``clk`` insertion 590.2 ps at SS against 595 (the latest register is
  now lane 4's), the earliest 520.6 ps (column 3's entry 0); skew across
  the hierarchy 69.6 ps at SS and 57.2 ps at FF against 100; the top's
  registers beyond the lanes' spread 21.2 ps against its 40 ps budget;
  ``cfg_clk`` insertion 547.2 ps. The trunk still reaches the lane clock
  pins at 382.3 ps against its 300 ps budget (a budget of the
  specification's split, not a limit).
- Rule report: 2 trunk segments below M6 (10.5 um), both on M4 beside a
  BUFx24 pin, within the two gcells around the pin where the route keeps
  its own layers: ``clknet_0_column[3].u_column.entry[4].clk_entry``
  5.4 um and ``vpu_clock_flops_0_2_out`` 5.1 um, against 5 um allowed.
  Reserved tracks and padding: 0.
- Lane rule report, both flat lane checks, SLVT share, scan shift through
  every chain, the four-state run and the bank read schedule pass.

The views of both levels were written again (``make views``): the lane's
Liberty and the top's, with the clock propagated (the top's ``clk`` to
``st_valid`` now 719 ps at SS); LEFs and the lane's rule report are
unchanged.

The two stubs lie within the lift's zone around BUFx24 pins, which is the
pin's box plus two gcells on each side, where the route may keep its own
layers.

Fifth round (``make top-eco6``, commit ``8a0e4c5``)
---------------------------------------------------

From eco5, with the same settings but no clock edit, and the lift with
one gcell around each pin (``--zone 1``).

- Edit session: setup 28.6 ps and hold 5.4 ps before; slew repair (9
  misses, 5 buffers); hold repair to +12.0 ps (119 endpoints, 119 hold
  buffers). 125 cells new, 249 changed nets.
- Held route: 554 nets, 1,521 violations down to 4 left. Lift: 171 trunk
  nets with gcells below M6 away from their pins, 595 gcells. Whole block
  within the held gcells: 8,174, 672, 222, 10 and 0 violations, 40.2 min.
- Flow corner reports: func setup +32.3 ps at WC, +184.5 ps at TC,
  +259.4 ps at BC; hold +22.7 ps at WC, +14.6 ps at TC and +4.5 ps at BC.
- Sign-off with ``-D top_stage=eco6`` at commit ``e899667``
  (``build/signoff_eco6``): ``SIGNOFF PASS vpu_top: 31 passed``. Setup
  +32.3 ps at SS; hold +4.5 ps at FF, +14.6 ps at TT and +22.7 ps at SS,
  the same in shift; static IR drop 1.89% on VDD and 1.62% on VSS;
  270.1 mW. Port registers at a mean of 510.4 ps at SS (401.2 ps at TT,
  336.8 ps at FF) within 33.0 ps.
- Own checks (``make checks TOP_STAGE=eco6 CHECKS=build/checks_eco6``):
  flat timing passes, setup +16.0 ps at SS (inside lane 7), hold +4.5 ps
  at FF in func and +2.5 ps in shift (``ld_data[424]`` into column 2's
  load stage), +22.7 ps at SS; ``clk`` insertion 591.0 ps at SS (lane 5's
  register), earliest 523.1 ps, lane clock pins at 371.0 to 383.0 ps;
  skew across the hierarchy 67.9 ps at SS and 46.1 ps at FF; ``cfg_clk``
  546.8 ps. Rule report: 1 trunk segment below M6, 5.2 um on M4
  (``clknet_0_column[0].u_column.entry[2].clk_entry``, at (75.81, 76.03));
  reserved tracks and padding 0. The lane's checks, SLVT share, scan
  shift, the four-state run and the bank read schedule pass.

The one segment joins two of the net's loads, leaf buffers on one row
5.4 um apart (pins at x = 75.834 and 81.234 um). Its guides had M4 only in
the gcells within one of each pin (75.24 to 76.95 um and 80.37 to
81.51 um) and M6 and M7 between, yet the router ran M4 straight across
the gcells between, outside the net's guides: a direct M4 wire needs fewer
vias than a climb to M6 at each end, and the detailed router leaves a
net's guides where that is cheaper.

Outcome
-------

eco6 is the top's default database (``TOP_STAGE`` and ``top_stage`` from
commit ``ebf39f8``), and ``make results`` builds both rounds. Sign-off
with ``--record`` at ``ebf39f8``: ``SIGNOFF PASS vpu_top: 30 passed``
(the record check does not apply to a recording run), with the figures
above (setup +32.3 ps at SS, hold +4.5 ps at FF).

Trunk wire below M6, three attempts, each with its figure: try 17 routed
the spine trunk by its own guides on M6 (74 segments, 709.0 um, in the
tree builder's cluster nets); the fourth round lifted every trunk net's
guides away from its pins with two gcells of zone (2 segments, 10.5 um,
within the zones); the fifth with one gcell (1 segment, 5.2 um, outside
the guides). What limits it is the detailed router, which takes guides as
a cost and not a bound; a next attempt needs a bound on the layers of
those nets in the detailed route, or the two leaf buffers placed so that
no direct wire between them is shorter than the climb.
