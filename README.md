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

`vpu_top` routed (run m3-top-route, try 15), drawn from its GDS with the
lanes' own layout: eight lanes in two rows on the spine that holds the
column stages, with the queue, sequencer, registers and AXI4-Lite port in
the west column. The channels between lanes carry wires only.

## Targets and results

The lane's figures come from run m3-lane-route, built at commit `bbaca3a`;
the top's from try 15 of run m3-top-route, built at commit `1284338`, its
tree stage onward again at `b56cc23` and its final report at `1e61719`. The
lane's full sign-off ran at commit `2420c9f` and the top's at `743e9aa`, and
the own checks on the same files. `vpu_lane` is signed off. `vpu_top` is
not: its full sign-off run ends `SIGNOFF FAIL vpu_top: 26 passed; failed:
ir; open: routing, slack, electrical`. The static IR drop was found in that
run and is now a pending row too (the IR check alone then ends open), and
the top fails four of the project's own targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock at SS, lane | 1.25 ns, setup met | +16.0 ps at sign-off, 5% OCV, 40 ps uncertainty | m3-lane-route |
| hold, lane | met at SS and FF | +7.4 ps at sign-off; flat run +7.4 ps at FF | m3-lane-route |
| clock at SS, top | 1.25 ns, setup met | -15.1 ps at sign-off (`st_ready` into a column's head register, 43 endpoints); the `ld_valid` and AXI4-Lite misses of try 14 are gone | m3-top-route |
| hold, top | met at SS and FF | -8.0 ps SS, -38.0 ps FF in func at sign-off (368 endpoints at FF); shift -61.6 ps (`axi_wdata[1]`) | m3-top-route |
| FP8 MACs per lane cycle | at least 8 | 8.0 | bench `+test=workload` |
| BF16 MACs per lane cycle | at least 4 | 4.0 | bench `+test=workload` |
| accumulator read to write-back | at most 8 cycles | 7, lane assertion in every bench run | bench |
| lane count N | 6 to 8, nearest 169,000 placed | 8 (8 x 16,322 + 29,788 = 160,364 at first placement) | m1-top-place |
| SLVT share | at most 25% | 0% at both levels (LVT only) | m3-lane-route, m3-top-route |
| clk insertion delay | at most 595 ps | 640.9 ps at SS: over (trunk to lane pin 432.8, lane pin to flops 208.6) | m3-top-route |
| cfg_clk insertion delay | at most 714 ps | 597.5 ps at SS | m3-top-route |
| skew across the hierarchy | at most 100 ps | 104.4 ps at SS: over; 80.1 ps at FF (inside a lane 34.1 ps) | m3-top-route |
| static IR drop | lane 1.0%, top 2.0% | lane passes; top 8.90% VDD, 6.60% VSS: over, in the spine's edge rows | m3-lane-route, m3-top-route |
| rule report | zero of each count | lane 0 of each; top 74 trunk segments below M6 (697.7 um), 0 on reserved tracks, 0 unpadded | m3-lane-route, m3-top-route |
| scan shift | every chain | lane 8 chains of 174 and 175; routed top 72 chains (828 and 829 in the top) | m3-lane-route, m3-top-route |
| four-state run of the top | no control output unknown after reset | pass | `scripts/xcheck.sh`, m3-top-route |
| bank read schedule | every bank read as the specification times it | pass: 557,984 reads in 12 runs, 0 errors | `scripts/read_schedule.sh`, m3-top-route |
| coverage | 90% of lines and branches | 100% and 100% at both levels | m3-lane-route, m3-top-route |
| mutants caught | 85% of 30, 70% of 20 in control logic | lane 96.7% and 95.0%; top 96.7% and 70.0% (survivors listed in the records) | m3-lane-route, m3-top-route |
| gate-level simulation | every run from random and all-ones starts | 24 of 24 at each level, on both netlists | m3-lane-route, m3-top-route |
| outline goals | lane 5,016.5 um2, top 60,450 um2 | 5,016.5 and 59,494 um2 | m3-lane-route, m3-top-route |
| sign-off | SIGNOFF PASS at both levels | vpu_lane: SIGNOFF PASS (29 checks); vpu_top: not signed off (see Status) | m3-lane-route, m3-top-route |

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
tests that show each of the project's own checks failing on a bad input. A run on a clean checkout of commit 72d72ff took 13 min 32 s (21 passed, 0 failed).

| Command | Result |
|---|---|
| `make lane-place`, `make top-place` | each level through global placement (the top on the placed lane's views) |
| `make results` | both levels to GDS on 8 threads: `lane-gds`, `lane-route-views`, `top-gds` |
| `make top-eco` | the top's post-route repair, one corner a session, then its final report, GDS and timing at each corner and mode (`TOP_STAGE=eco` and `-D top_stage=eco` select its result); its last run stopped in detailed routing, see Status |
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
(`SIGNOFF PASS vpu_lane: 29 passed`), with its register files clocked with
its registers (33.9 ps of skew inside the lane) and no trunk wire below M5;
the hand-off views of both levels under `views/`, rebuilt from these
layouts; the project's own checks, each with a test that fails on a bad
input.

Open at the top, each a row in `signoff/pending` with its figure and cause:

- Setup misses by 15.1 ps at SS from `st_ready` into the column head
  registers, and hold by 8.0 ps at SS, 38.0 ps at FF and 61.6 ps in shift.
  The post-route repair (`make top-eco`) met hold in its own session with
  1,215 buffers, but its detailed route stopped on DRT-1231 after about 70
  minutes and left no database. The script now reroutes from the guides
  when that happens; this has not been run.
- The static IR drop is 8.90% on VDD and 6.60% on VSS against 2%, in the
  four rows at each spine edge: the 4 um grid halo that removed the
  M6.AUX.3 markers also ends the M5 straps short of those rows.
- Twelve pins are over the slew limit at SS, three of them data port
  buffers at the spine's edge, driven over the M7 wire across a lane.
- One M7 spacing marker beside the `st_data[318]` pin is left by the
  detailed route.
- Own targets: `clk` insertion 640.9 ps against 595 ps, skew across the
  hierarchy 104.4 ps against 100 ps at SS, and 74 trunk segments below M6.

Closed at the top in this milestone: the clock checks of sign-off (port
skew and clock slew), the deck's M6.AUX.3 markers, buffers at every port,
the unread-input list, gate-level simulation, the `ld_valid` and AXI4-Lite
setup misses, and the flow's last timing report, which now agrees with
sign-off within 3.7 ps one corner a session (run m3-top-route).

Release 1.0 is not made, since `vpu_top` is not signed off.
