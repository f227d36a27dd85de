# Rangiora-VPU

Rangiora-VPU is the BF16 and MXFP8 dot-product vector unit of a server CPU
core. It takes decoded vector operations over a 64-bit valid/ready link,
holds 32 vector registers of 4,096 bits in eight lanes, and completes 64
FP8 or 32 BF16 multiply-adds a cycle into FP32 accumulators, with E8M0
block scales. Load and store data move over 512-bit links, and
configuration and status sit behind a 32-bit AXI4-Lite port. The unit is
built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as two hardened levels: the
lane partition `vpu_lane`, placed eight times with four 64x64 register-file
macros each, and the top `vpu_top`.

<img src="doc/figures/vpu_top_routed.png" width="520" alt="routed vpu_top, two rows of four lanes on a spine">

`vpu_top` routed and repaired (run m3-top-route-17, try 17), drawn from
its GDS with the lanes' own layout: eight lanes in two rows on the spine
that holds the column stages, with the queue, sequencer, registers and
AXI4-Lite port in the west column. The channels between lanes carry wires
only.

## Targets and results

The lane's figures come from run m3-lane-route, built at commit `bbaca3a`
and signed off again at `b220b41` and at `520961b`; the top's from try 17
of run m3-top-route-17, built and repaired at commits `ad66f1c` and
`7cf21f0` and signed off (with `--record`) at `520961b` and again at
`19e726b`, with the same figures. The own checks
ran on the same files. `vpu_lane` is signed off. `vpu_top` is not: its
sign-off run ends `SIGNOFF OPEN vpu_top (not signed off): 28 passed; open: slack, electrical`, and the top misses three of the
project's own targets (insertion delay, skew across the hierarchy and
trunk wire below M6) besides flat setup and hold.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock at SS, lane | 1.25 ns, setup met | +16.0 ps at sign-off, 5% OCV, 40 ps uncertainty | m3-lane-route |
| hold, lane | met at SS and FF | +7.4 ps at sign-off; flat run +7.4 ps at FF | m3-lane-route |
| clock at SS, top | 1.25 ns, setup met | -28.2 ps at sign-off after the post-route repair (`ld_valid` into the sequencer behind a hold buffer of the repair, 103 endpoints); -52.3 ps before it | m3-top-route-17 |
| hold, top | met at SS and FF | met at SS, -0.6 ps at TT, -23.8 ps at FF at sign-off, the same in shift (22 endpoints at FF, column 3's load stages into the scale file); -37.9 ps at FF before the repair | m3-top-route-17 |
| FP8 MACs per lane cycle | at least 8 | 8.0 | bench `+test=workload` |
| BF16 MACs per lane cycle | at least 4 | 4.0 | bench `+test=workload` |
| accumulator read to write-back | at most 8 cycles | 7, lane assertion in every bench run | bench |
| lane count N | 6 to 8, nearest 169,000 placed | 8 (8 x 16,322 + 29,788 = 160,364 at first placement) | m1-top-place |
| SLVT share | at most 25% | 0% at both levels (LVT only) | m3-lane-route, m3-top-route-17 |
| clk insertion delay | at most 595 ps | 618.0 ps at SS: over (the scale file's gated branch; trunk to lane pin 378.9 ps) | m3-top-route-17 |
| cfg_clk insertion delay | at most 714 ps | 546.8 ps at SS | m3-top-route-17 |
| skew across the hierarchy | at most 100 ps | 105.8 ps at SS: over; 93.9 ps at FF | m3-top-route-17 |
| static IR drop | lane 1.0%, top 2.0% | lane passes; top 1.89% VDD, 1.62% VSS | m3-lane-route, m3-top-route-17 |
| rule report | zero of each count | lane 0 of each; top 74 trunk segments below M6 (709.0 um), 0 on reserved tracks, 0 unpadded | m3-lane-route, m3-top-route-17 |
| scan shift | every chain | lane 8 chains of 174 and 175; routed top 72 chains (828 and 829 in the top) | m3-lane-route, m3-top-route-17 |
| four-state run of the top | no control output unknown after reset | pass | `scripts/xcheck.sh`, m3-top-route-17 |
| bank read schedule | every bank read as the specification times it | pass: 557,984 reads in 12 runs, 0 errors | `scripts/read_schedule.sh`, m3-top-route-17 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | m3-lane-route, m3-top-route |
| mutants caught | 85% of 30, 70% of 20 in control logic | lane 96.7% and 95.0%; top 96.7% and 70.0% (survivors listed in the records) | m3-lane-route, m3-top-route |
| gate-level simulation | every run from random and all-ones starts | 24 of 24 at each level, on both netlists | m3-lane-route, m3-top-route |
| outline goals | lane 5,016.5 um2, top 60,450 um2 | 5,016.5 and 59,494 um2 | m3-lane-route, m3-top-route-17 |
| sign-off | SIGNOFF PASS at both levels | vpu_lane: SIGNOFF PASS (30 checks); vpu_top: not signed off (see Status) | m3-lane-route, m3-top-route-17 |

## Building

The project needs the machine's `signoff` command (the sign-off tool, which
judges the builds), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
KLayout. Nothing else is installed by the project.

The test command is `make ci`, which `.ci/run` calls. It runs, in order:
the sign-off checks `lock`, `design` and `bench` for both levels,
`coverage` for both levels and `mutants` for the top; the lane through
global placement; the flow gate, the floorplan and scan check and the rule
report on the placed lane; `signoff run --early` on both levels; and the
tests that show each of the project's own checks failing on a bad input. A run on a clean checkout of commit 8f95aad took 14 min 20 s (22 passed, 0 failed).

| Command | Result |
|---|---|
| `make lane-place`, `make top-place` | each level through global placement (the top on the placed lane's views) |
| `make results` | both levels to GDS on 8 threads: `lane-gds`, `lane-route-views`, `top-gds`, `top-eco` |
| `make top-eco` | the top's post-route repair, one corner a session, which routes the whole block again, then its final report, GDS and timing at each corner and mode; its result is the default (`TOP_STAGE=base` and `-D top_stage=base` select the flow's own) |
| `make top-eco2` | a second post-route repair of the top that routes only the nets it changes, with every other wire held; not part of `make results` and not the default, since its route breaks corner spacing against held wires (run m3-top-eco2) |
| `make checks` | the project's own checks on the routed levels (logs in `build/checks`) |
| `make signoff` | full sign-off runs of the lane, then the top |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDCs of both levels in `build/views`; LEF and Liberty are also kept under `views/` |
| `make routed-pictures` | the routed layout pictures in `doc/figures` |
| `make lane-report`, `make top-report` | counts, timing and worst paths of a stage |
| `make ci` | the checks that every landing runs |

Results go to `build/`, which may be a link to a cache folder.

The project's own checks cover what the sign-off command does not judge:

| Script | Check |
|---|---|
| `scripts/flat_timing.sh` | flat timing of the whole hierarchy in OpenSTA (every level's final netlist and SPEF), func and shift at SS and FF, insertion delay and skew across the hierarchy |
| `scripts/vt_share.sh` | SLVT share of instances and utilisation of a level |
| `flow/scripts/rules_report.sh` | trunk wire below its layers, signal wire on reserved tracks, unpadded listed cells |
| `scripts/scan_shift.sh` | a shift through every scan chain of a level's netlist in Icarus |
| `scripts/xcheck.sh` | a four-state Icarus run of the top, with no control output unknown after reset |
| `scripts/read_schedule.sh` | the twelve bench runs of the top in Verilator, with a monitor bound into every lane that checks each register-file bank read against the micro-operation timing |
| `scripts/check_floorplan.sh` | floorplan, utilisation and scan chains of the placed lane |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sram/` holds the project's own model of the register-file macro |
| `model/` | reference model: the bit-exact arithmetic and the architectural model |
| `tb/` | the top-level testbench (twelve runs), the DPU testbench, the four-state bench and the bank read monitor |
| `flow/` | synthesis, constraints by mode, floorplan, power grid, clock, ECO and rule scripts |
| `scripts/` | the project's own checks: floorplan, flat timing, SLVT share, scan shift, four-state run |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, arithmetic, integration notes and the review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that each of the project's own checks must reject |

## Status

Closed: the specification, interface and arithmetic; the reference model;
the RTL of both levels, frozen at `5fb82c1` and changed once since, from
sign-off's slack report, to give the AXI4-Lite port a `cfg_clk` copy of its
reset; the testbench, which passes all twelve runs and the throughput
goals, covers every line and branch, checks from which edge each port is
quiet in a reset, and catches the sign-off mutants above their bars; the
four-state run of the top; the lane, routed to GDS and signed off
(`SIGNOFF PASS vpu_lane: 30 passed`), with its register files clocked with
its registers (33.9 ps of skew inside the lane) and no trunk wire below M5;
the hand-off views of both levels under `views/`, rebuilt from these
layouts; the project's own checks, each with a test that fails on a bad
input.

Open at the top, each a row in `signoff/pending` with its figure and cause:

- Setup misses by 28.2 ps at SS from `ld_valid` into the sequencer, through
  a hold buffer that the post-route repair's hold pass put on the port net
  at BC, where its setup pass at WC could not see it. Hold misses by
  0.6 ps at TT and 23.8 ps at FF (22 endpoints), column 3's load stages
  into the scale file, in func and shift. The repair (`make top-eco`) now
  routes: it took setup from -52.3 ps and FF hold from -37.9 ps, but its
  full detailed route moved the clock wires after its hold pass had met
  hold on placement estimates.
- Eight pins are over the slew limit at SS, on nets that the repair's
  route made longer than the estimate it mended them on.
- Own targets: `clk` insertion 618.0 ps against 595 ps and skew across the
  hierarchy 105.8 ps against 100 ps, both set by the scale file's gated
  branch, whose clock arrives last; 74 trunk segments below M6, in the
  tree builder's inner nets of the gated clusters. The spine trunk itself
  now routes on M6 by its own guides.

Closed at the top in this milestone: the clock checks of sign-off (port
skew and clock slew), the deck's M6.AUX.3 markers, buffers at every port,
the unread-input list, gate-level simulation, the AXI4-Lite setup miss
and the `ld_valid` miss of try 14 at its cause, the flow's last timing report, which agrees with sign-off
within 3.7 ps one corner a session (run m3-top-route), and, with try 16,
the static IR drop (one grid a lane row, with halos that let the M5 straps
reach the spine's rows), the routing marker (south pins kept off the M7
straps) and the shift-mode hold of the AXI4-Lite inputs (run
m3-top-route-16), and, with try 17, a post-route repair that routes to
zero violations, the `st_ready` setup paths and the SS hold, and the spine
trunk on M6 (run m3-top-route-17).

A second post-route repair (`make top-eco2`, run m3-top-eco2) made the
edits that the open timing items call for: the hold buffer on `ld_valid`
sized down, two cells on `st_ready` sized up, 16 slew buffers and 100 hold
buffers, in one session with both corners, and routed only the changed
nets, with every other wire held as fixed wiring. On its database
sign-off's `slack`, `electrical` and `clocks` passed (setup +0.13 ps at SS,
hold +4.2 ps at FF), but `routing` and `drc` failed: 199 corner-spacing
markers on M2 and M3, each between a routed net and a held wire, which
the router does not weigh against fixed wiring. Routing the held nets of
those markers again moved the markers to the next neighbours (193, then
206), and lengthening the held wires at their ends made them more (456),
so that database is not kept, and the top stays on the first repair's.

Release 1.0 is not made, since `vpu_top` is not signed off.
