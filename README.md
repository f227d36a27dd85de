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

`vpu_top` routed (run top-one-pass-7), drawn from its GDS with the lanes'
own layout: eight lanes in two rows on the spine that holds the column
stages, with the queue, sequencer, registers and AXI4-Lite port in the
west column. The channels between lanes carry wires only.

## Targets and results

The figures below come from one build from an empty build folder: the
lane from `make lane-gds` (run signoff-lane-s7, at the lane's unchanged
files of `3fb3da5`) and the top from `make top-final` and `make
top-post-route` at commit `3fb3da5` (run top-one-pass-7), with the top's
views, own checks and sign-off at `e8a9110`. The lane is
signed off (`SIGNOFF PASS vpu_lane: 29 passed`, with `--record`); its LEF
and Liberty came out byte-identical to release 1.0's. The top is not
signed off: sign-off fails its slew and clock-slew checks on a few pins,
and the rule report finds one trunk run below M6. These three misses are
listed in `signoff/pending`. Release 1.0 (commit `61a2465`, runs
release-1.0 and m3-top-eco7) remains the last release signed off at both
levels; releases are listed in `runs/releases.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock at SS, lane | 1.25 ns, setup met | +16.0 ps at sign-off, 5% OCV, 40 ps uncertainty | signoff-lane-s7 |
| hold, lane | met at SS and FF | +7.4 ps at sign-off | signoff-lane-s7 |
| clock at SS, top | 1.25 ns, setup met | +12.7 ps at sign-off; flat +12.7 ps | top-one-pass-7 |
| hold, top | met at SS and FF | +5.8 ps at FF, +15.8 ps at TT, +26.4 ps at SS at sign-off, the same in shift; flat +5.8 ps at FF in func and +2.1 ps in shift | top-one-pass-7 |
| FP8 MACs per lane cycle | at least 8 | 8.0 | bench `+test=workload` |
| BF16 MACs per lane cycle | at least 4 | 4.0 | bench `+test=workload` |
| accumulator read to write-back | at most 8 cycles | 7, lane assertion in every bench run | bench |
| lane count N | 6 to 8, nearest 169,000 placed | 8 laid out; the bench passes at 6, 7 and 8 (`scripts/bench_lanes.sh`) | m1-top-place, lane-counts |
| SLVT share | at most 25% | 0% at both levels (LVT only) | signoff-lane-s7, top-one-pass-7 |
| clk insertion delay | at most 595 ps | 584.7 ps at SS (a scale-file register) | top-one-pass-7 |
| cfg_clk insertion delay | at most 714 ps | 515.4 ps at SS | top-one-pass-7 |
| skew across the hierarchy | at most 100 ps | 74.9 ps at SS, 70.4 ps at FF | top-one-pass-7 |
| static IR drop | lane 1.0%, top 2.0% | both pass at sign-off | signoff-lane-s7, top-one-pass-7 |
| slew | at most 320 ps (the cells' limit) | lane input pins and ports pass (`scripts/clk_slew.sh`); 3 pins inside the top over at SS at sign-off, 389.6 ps at `u_scale_file.scale[1][65]/D` | top-one-pass-7 |
| clock slew | sign-off's limits | 24 of 6,634 clock pins over at TT, 72.9 ps against 60 ps in column 0's load stage | top-one-pass-7 |
| rule report | zero of each count | lane 0 of each; top 1 trunk segment below M6 (5.5 um on M5), 0 of the others | signoff-lane-s7, top-one-pass-7 |
| scan shift | every chain | lane 8 chains of 174 and 175; routed top 72 chains (828 and 829 in the top) | signoff-lane-s7, top-one-pass-7 |
| four-state run of the top | no control output unknown after reset | pass | `scripts/xcheck.sh`, signoff-lane-s7 |
| bank read schedule | every bank read as the specification times it | pass: 557,984 reads in 12 runs, 0 errors | `scripts/read_schedule.sh`, signoff-lane-s7 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff-lane-s7, top-one-pass-7 |
| gate-level simulation | every run from random and all-ones starts | 24 of 24 at each level | signoff-lane-s7, top-one-pass-7 |
| timing arcs in the views | every signal pin | 1,276 of 1,276 top pins and 199 of 199 lane pins, each with the listed exemptions | top-one-pass-7 |
| outline goals | lane 5,016.5 um2, top 60,450 um2 | 5,016.5 and 59,494 um2 | m3-lane-route, top-one-pass-7 |
| sign-off | SIGNOFF PASS at both levels | vpu_lane: SIGNOFF PASS (29 passed); vpu_top: SIGNOFF FAIL (28 passed; failed: clocks, electrical) | signoff-lane-s7, top-one-pass-7 |

A clean rebuild of both levels takes about 4 h 50 min on this 15-core
machine: the lane to GDS 27 min on 8 threads and its views 1 min, the top
to its final report 1 h 45 min on 8 threads (1 h 27 min of it in detailed
routing), and the post-route stage 2 h 35 min on 12 threads (three rounds
that each route the block again, then the final timing).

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
`signoff run --early` on both levels; and the tests that show each of the
project's own checks failing on a bad input. A run on a clean clone of
commit `235c2a3`, with an emptied environment, took 11 min 58 s (27
passed, 0 failed).

| Command | Result |
|---|---|
| `make lane-place`, `make top-place` | each level through global placement (the top on the placed lane's views) |
| `make results` | both levels to GDS: `lane-gds`, `lane-route-views`, `top-final` on 8 threads, `top-post-route` on 12, then `views`, whose LEF and Liberty sign-off compares with those under `views/` |
| `make lane-route-views` | the routed lane's timed views, LEF and GDS for the top, written with the lane's clock propagated and the committed slew budget at its `clk` (`flow/vpu_lane/clk_slew.tcl`), one session a corner |
| `make top-route-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top's flow on the lane's timed views, up to the named stage (`TOP_STAGE=base` and `-D top_stage=base` select its final report) |
| `make top-post-route` | the top's post-route stage: rounds that time and repair at WC and BC, repair hold into `cfg_clk` at BC alone and route the block again, until timing is met and no trunk wire lies below M6 or three rounds have routed; then the final report, GDS and timing at each corner and mode (the default, `TOP_STAGE=post_route`) |
| `make checks` | the project's own checks on the routed levels (logs in `build/checks`) |
| `make signoff` | full sign-off runs of the lane, then the top |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDCs of both levels in `build/views`, with a check that every signal pin of the Liberty has a timing arc; LEF and Liberty are also kept under `views/` |
| `make routed-pictures` | the routed layout pictures in `doc/figures` |
| `make lane-report`, `make top-report` | counts, timing and worst paths of a stage |
| `make ci` | the checks that every landing runs |

Results go to `build/`, which may be a link to a cache folder. The stages
restart by content: the flow's inputs are copied into each build folder
only where their content changed, and the post-route stage follows a
content stamp of its scripts and the routed database of the stage before
it.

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
| `flow/` | synthesis, constraints by mode, floorplan, power grid, clock, post-route and rule scripts; `flow/release-1.0/` keeps release 1.0's post-route repair chain, outside the build, which runs from a checkout of `61a2465` |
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
eight lanes, proven with yosys, run lane-counts); the lane, rebuilt to GDS
and signed off; the top's timing models, whose AXI4-Lite pins now carry
arcs related to `clk`, with a check in `make views` that every signal pin
has one; the rule report, which now counts the nets into the lanes' clock
pins as trunk (the four of them run on M6 and M7 on this build); the
project's own checks, each with a test that fails on a bad input.

The top is built in one pass by the default flow (`make top-final`, then
`make top-post-route`), which reads the lane's timed views throughout,
names no net, instance or coordinate of one database, and restarts by
content. Release 1.0's post-route chain is kept in `flow/release-1.0`,
outside the build and CI; it runs from a checkout of `61a2465`.

Open, each in `signoff/pending`:

- The rule report of the top finds one trunk segment below M6, 5.5 um on
  M5 of column 0's `clk_stage1` net, where its driver and two loads stand in
  one column. Each of the build's four routes left one to three such runs
  (5.1 to 6.8 um) on different nets, between pins of one trunk net in one
  column or row. A cropped route of that net with its loads stepped
  sideways kept every M5 piece under 2 um (run top-one-stack-i); the flow
  does not do this yet.
- Sign-off's slew check: 3 pins inside the top over 320 ps at SS, worst
  389.6 ps at `u_scale_file.scale[1][65]/D`. The post-route stage ended
  after its third route with these misses, since its last round only
  times.
- Sign-off's clock-slew check: 24 clock pins of column 0's load stage over
  60 ps at TT (72.9 ps).

The top's post-route stage does not converge within its three rounds:
each whole-block route leaves a few new slew, hold and trunk misses (run
top-one-pass-7), and each round takes about 50 minutes on 12 threads.
