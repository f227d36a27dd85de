# Rangiora-VPU

Rangiora-VPU is the BF16 and MXFP8 dot-product vector unit of a server CPU
core. It takes decoded vector operations over a 64-bit valid/ready link,
holds 32 vector registers of 4,096 bits in eight lanes, and completes 64
FP8 or 32 BF16 multiply-adds a cycle into FP32 accumulators, with E8M0
block scales. Load and store data move over 512-bit links, and
configuration and status sit behind a 32-bit AXI4-Lite port. The unit is
built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as two hardened levels: the
lane partition `vpu_lane`, placed eight times with four 64x64 register-file
macros each, and the top `vpu_top`. The RTL also builds with six or seven
lanes; only the eight-lane unit is laid out.

<img src="doc/figures/vpu_top_routed.png" width="520" alt="routed vpu_top, two rows of four lanes on a spine">

`vpu_top` routed (run top-eco-hold-1), drawn from its GDS with the lanes'
own layout: eight lanes in two rows on the spine that holds the column
stages, with the queue, sequencer, registers and AXI4-Lite port in the
west column. The channels between lanes carry wires only.

## Targets and results

The design is signed off at commit `905e355` by `make signoff` (run
make-signoff-s11): on a clean clone of that commit it built what was not
yet built, ran both levels' sign-off and every own check, and exited 0
with `SIGNOFF PASS vpu_lane: 30 passed`, `SIGNOFF PASS vpu_top: 31
passed` and all eleven own checks passing (its summary lines are in
`runs/make-signoff-s11.txt`). Its build folder was that of
run make-signoff-s10, the same `make signoff` started on a clean clone
of `0bc60c7` with an empty build folder and ended by a session's stop in
the top's ECO stage; between the two commits only the Makefile's
`signoff` and `checks` recipes and the documents differ. So the lane, the top to its
post-route stage, the ECO stage, its hold round, the views, the two
sign-off runs and the own checks all come from the committed files, in
two runs of `make signoff` on one build folder; no single uninterrupted
run from an empty folder has been made. Each figure repeats the one
recorded before from the same files (runs signoff-lane-s7,
top-one-pass-7, top-eco-2, top-eco-hold-1 and signoff-top-s9), sign-off's
record item matched every figure of `runs/signoff.csv` (16 of 16 and 17
of 17), and the rebuilt LEF and Liberty of both levels are byte-identical
to those under `views/`. Nothing is open in `signoff/pending`. Release
1.0 (commit `61a2465`, runs release-1.0 and m3-top-eco7) remains the last
release; releases are listed in `runs/releases.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock at SS, lane | 1.25 ns, setup met | +16.0 ps at sign-off, 5% OCV, 40 ps uncertainty | signoff-lane-s7, make-signoff-s11 |
| hold, lane | met at SS and FF | +7.4 ps at sign-off | signoff-lane-s7, make-signoff-s11 |
| clock at SS, top | 1.25 ns, setup met | +13.1 ps at sign-off; flat +13.1 ps | signoff-top-s9, make-signoff-s11 |
| hold, top | met at SS and FF | +16.1 ps at FF, +28.9 ps at TT, +40.1 ps at SS at sign-off, the same in shift; flat +8.1 ps at FF in func and shift | signoff-top-s9, make-signoff-s11 |
| FP8 MACs per lane cycle | at least 8 | 8.0 | bench `+test=workload` |
| BF16 MACs per lane cycle | at least 4 | 4.0 | bench `+test=workload` |
| accumulator read to write-back | at most 8 cycles | 7, lane assertion in every bench run | bench |
| lane count N | 6 to 8, nearest 169,000 placed | 8 laid out; the bench passes at 6, 7 and 8 (`scripts/bench_lanes.sh`) | m1-top-place, lane-counts |
| SLVT share | at most 25% | 0% at both levels (LVT only) | signoff-lane-s7, top-eco-hold-1, make-signoff-s11 |
| clk insertion delay | at most 595 ps | 576.8 ps at SS (a scale-file register) | top-eco-hold-1, make-signoff-s11 |
| cfg_clk insertion delay | at most 714 ps | 518.8 ps at SS | top-eco-hold-1, make-signoff-s11 |
| skew across the hierarchy | at most 100 ps | 65.1 ps at SS, 61.5 ps at FF | top-eco-hold-1, make-signoff-s11 |
| static IR drop | lane 1.0%, top 2.0% | lane 0.53%, top 1.89% (VDD) at sign-off | signoff-lane-s7, signoff-top-s9, make-signoff-s11 |
| slew | at most 320 ps (the cells' limit) | 297.7 ps at SS inside the top at sign-off; lane input pins and ports pass (`scripts/clk_slew.sh`) | signoff-top-s9, top-eco-hold-1, make-signoff-s11 |
| clock slew | sign-off's limits | 40.2 ps at most at TT (60 ps), 0 of 6,634 clock pins over | signoff-top-s9, make-signoff-s11 |
| rule report | zero of each count | 0 of each count at both levels; no trunk wire below M6 at the top | signoff-lane-s7, top-eco-hold-1, make-signoff-s11 |
| scan shift | every chain | lane 8 chains of 174 and 175; routed top 72 chains (828 and 829 in the top) | signoff-lane-s7, top-eco-hold-1, make-signoff-s11 |
| four-state run of the top | no control output unknown after reset | pass | `scripts/xcheck.sh`, signoff-lane-s7, make-signoff-s11 |
| bank read schedule | every bank read as the specification times it | pass: 557,984 reads in 12 runs, 0 errors | `scripts/read_schedule.sh`, signoff-lane-s7, make-signoff-s11 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff-lane-s7, signoff-top-s9, make-signoff-s11 |
| gate-level simulation | every run from random and all-ones starts | 24 of 24 at each level | signoff-lane-s7, signoff-top-s9, make-signoff-s11 |
| timing arcs in the views | every signal pin | 1,276 of 1,276 top pins and 199 of 199 lane pins, each with the listed exemptions | top-eco-hold-1, make-signoff-s11 |
| outline goals | lane 5,016.5 um2, top 60,450 um2 | 5,016.5 and 59,494 um2 | m3-lane-route, signoff-top-s9, make-signoff-s11 |
| sign-off | `make signoff`: SIGNOFF PASS at every level, and every own check passes | vpu_lane: SIGNOFF PASS (30 passed); vpu_top: SIGNOFF PASS (31 passed); 11 of 11 own checks pass; exit 0 | make-signoff-s11 |

`make signoff` builds every stage that is not yet built, then runs both
levels' sign-off and every own check. On this 15-core machine, from a
clean clone of `0bc60c7` with an empty build folder (run
make-signoff-s10), the lane took 26 min to GDS on 8 threads and 1 min to
its timed views, the top 1 h 41 min to its final report on 8 threads, and
the post-route stage 3 h 1 min on 12 threads. Resumed at `905e355` on the
same build folder (run make-signoff-s11), the ECO stage took 59 min 40 s
and its hold round about 8 min on 12 threads, the views 2 min, the lane's
sign-off 6 min and the top's 22 min on 8 threads, and the own checks 8
min. A clean `make signoff` so takes about 7 h on this machine.

## Building

The project needs the machine's `signoff` command (the sign-off tool, which
judges the builds), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
KLayout. Nothing else is installed by the project.

The test command is `make ci`, which `.ci/run` calls. It runs, in order:
the sign-off checks `lock`, `design` and `bench` for both levels, the
top's testbench at six and seven lanes, `coverage` for both levels and
`mutants` for the top; the lane through global placement; the flow gate,
the floorplan and scan check and the rule report on the placed lane;
`signoff run --early` on both levels; the tests that show each of the
project's own checks failing on a bad input; and a dry run of `make
signoff` (`tests/cases/signoff_target`), which looks for every result
step, both sign-off runs and every own check, and runs the target with
stand-ins for the sign-off command and the checks to see that any failure
fails it, on the project's Makefile and on two bad copies of it. A run on a clean clone of
commit `2641492`, with an emptied environment, alone on this machine,
took 19 min 4 s (29 passed, 0 failed; run ci-dry-s11b).

| Command | Result |
|---|---|
| `make lane-place`, `make top-place` | each level through global placement (the top on the placed lane's views) |
| `make results` | both levels to GDS: `lane-gds`, `lane-route-views`, `top-final` on 8 threads, `top-post-route`, `top-eco` and `top-eco-hold` on 12, then `views`, whose LEF and Liberty sign-off compares with those under `views/` |
| `make lane-route-views` | the routed lane's timed views, LEF and GDS for the top, written with the lane's clock propagated and the committed slew budget at its `clk` (`flow/vpu_lane/clk_slew.tcl`), one session a corner |
| `make top-route-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top's flow on the lane's timed views, up to the named stage (`TOP_STAGE=base` and `-D top_stage=base` select its final report) |
| `make top-post-route` | the top's post-route stage: rounds that time and repair at WC and BC, repair hold into `cfg_clk` at BC alone and route the block again, until timing is met and no trunk wire lies below M6 or three rounds have routed; then the final report, GDS and timing at each corner and mode (`TOP_STAGE=post_route`) |
| `make top-eco` | the top's ECO stage on the post-route database: leaf clock buffers whose register pins miss the clock slew target at TC go to their loads, stacked loads of a trunk net with wire below M6 step sideways, `repair_design` and hold repair; only the nets on the changed cells are routed, among the other nets' wires held fixed, and the block is then routed again within the gcells of that wiring; then the record of the nets whose wires changed, the final report, GDS and timing at each corner and mode (`TOP_STAGE=eco`) |
| `make top-eco-hold` | the ECO stage's hold round: hold repaired at WC and BC to 15 ps on the ECO stage's result, the new cells' nets routed among every other net held fixed, then the same records and reports (the default, `TOP_STAGE=eco_hold`) |
| `make checks` | the project's own checks on the routed levels: the rule report, flat timing, the SLVT share and scan shift at each level, the four-state run, the bank read schedule and the lane clk slew (logs in `build/checks`) |
| `make signoff` | the design's sign-off: `make results` (from a clean build folder it builds every stage first), then full sign-off runs of the lane and then the top, then every own check of `make checks`; each runs, and it fails if any of them fails |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDCs of both levels in `build/views`, with a check that every signal pin of the Liberty has a timing arc; LEF and Liberty are also kept under `views/` |
| `make routed-pictures` | the routed layout pictures in `doc/figures` |
| `make lane-report`, `make top-report` | counts, timing and worst paths of a stage |
| `make ci` | the checks that every landing runs |

Results go to `build/`, which may be a link to a cache folder. The stages
restart by content: the flow's inputs are copied into each build folder
only where their content changed, and the post-route and ECO stages
follow a content stamp of their scripts and settings and the routed
database of the stage before them.

The project's own checks cover what the sign-off command does not judge:

| Script | Check |
|---|---|
| `scripts/flat_timing.sh` | flat timing of the whole hierarchy in OpenSTA (every level's final netlist and SPEF), func and shift at SS and FF, insertion delay and skew across the hierarchy, and the arrival and slew of `scan_en` at every scan enable at SS |
| `scripts/clk_slew.sh` | the slew at the eight lane clock pins at WC, TC and BC against the budget that the lane's timing views are written with, and at every lane input pin and output port against the cells' 320 ps |
| `scripts/vt_share.sh` | SLVT share of instances and utilisation of a level |
| `flow/scripts/rules_report.sh` | trunk wire below its layers (a trunk net's loads are buffers, inverters or a hardened partition's clock pins), signal wire on reserved tracks, unpadded listed cells |
| `scripts/scan_shift.sh` | a shift through every scan chain of a level's netlist in Icarus |
| `scripts/xcheck.sh` | a four-state Icarus run of the top, with no control output unknown after reset |
| `scripts/read_schedule.sh` | the twelve bench runs of the top in Verilator, with a monitor bound into every lane that checks each register-file bank read against the micro-operation timing |
| `scripts/bench_lanes.sh` | the top's testbench in Verilator at the given lane counts, every case of the design file and the lane-count cases |
| `flow/common/view_arcs.py` | every signal pin of a Liberty view has a timing arc, but for listed pins with a reason (run by `make views`) |
| `scripts/check_floorplan.sh` | floorplan, utilisation and scan chains of the placed lane |
| `scripts/net_coupling.py` | the coupled share of named nets' extracted capacitance against the trunk nets, for a trunk net routed without the tree's double-spacing rule (a report, not a pass or fail check) |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sram/` holds the project's own model of the register-file macro |
| `model/` | reference model: the bit-exact arithmetic and the architectural model |
| `tb/` | the top-level testbench (twelve runs and the lane-count cases), the DPU testbench, the four-state bench and the bank read monitor |
| `flow/` | synthesis, constraints by mode, floorplan, power grid, clock, post-route, ECO and rule scripts; `flow/release-1.0/` keeps release 1.0's post-route repair chain, outside the build, which runs from a checkout of `61a2465` |
| `scripts/` | the project's own checks: floorplan, flat timing, SLVT share, scan shift, four-state run, bench at other lane counts |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, arithmetic, integration notes and the review table |
| `runs/` | the table of runs, the releases and a record of each run that decided something |
| `tests/cases/` | bad inputs that each of the project's own checks must reject |

## Status

Closed: the specification, interface and arithmetic, which now state the
block-scale rule, the columns and the scale file for six to eight lanes;
the reference model and the testbench at six, seven and eight lanes; the
RTL of both levels, with the top's scale selection, VSCALE write and odd
column mended for six and seven lanes (equivalent to the previous RTL at
eight lanes, proven with yosys, run lane-counts); the lane and the top,
rebuilt to GDS, and the design's sign-off (`make signoff`
at `905e355`, run make-signoff-s11: SIGNOFF PASS at both levels and every
own check passing); the top's timing models, whose AXI4-Lite pins now carry
arcs related to `clk`, with a check in `make views` that every signal pin
has one; the rule report, which now counts the nets into the lanes' clock
pins as trunk (no trunk wire of the top lies below M6 on this build); the
project's own checks, each with a test that fails on a bad input.

The top is built in one pass by the default flow (`make top-final`, then
`make top-post-route`, `make top-eco` and `make top-eco-hold`), which
reads the lane's timed views throughout, names no net, instance or
coordinate of one database, and restarts by content. The post-route
stage's three whole-block routes each left a few new slew, hold and trunk
misses (run top-one-pass-7); the ECO stage mends them on the routed
database (leaf clock buffers to their loads, stacked trunk loads stepped
sideways, slew and hold repair), routes the changed nets among the other
nets held fixed and the block again within the gcells of that route, and
its hold round adds two hold buffers routed among held wires (runs
top-eco-2 and top-eco-hold-1). Release 1.0's post-route chain is kept in
`flow/release-1.0`, outside the build and CI; it runs from a checkout of
`61a2465`.

Open: nothing in `signoff/pending`. The design's sign-off by `make
signoff` ran in two runs on one build folder (make-signoff-s10 from an
empty folder up to the ECO stage, make-signoff-s11 from the ECO stage to
its end); no single uninterrupted run from an empty folder, about 7 h,
has been made. Noticed and not done (run record
top-eco):

- The tree stage places column 0's `clk_stage1` leaf drivers beside their
  parent, 30 to 55 um from their registers, and its stacked-load rule
  does not take a driver and its loads in one column; the ECO stage
  mends both on the routed database.
- The scale file's clock gate reads 86.5 ps of slew at its CLK pin at TT
  in the flow's timing; sign-off's clock slew check counts register clock
  pins only.
- Six mutants of the top's control group survive in sign-off's draw (14
  of 20 caught, at its limit of 70%), without better tests yet.
