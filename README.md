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

<img src="doc/figures/vpu_top_placed.png" width="520" alt="vpu_top placed, two rows of four lanes on a spine">

`vpu_top` after global placement (run m1-top-place): eight lanes in two
rows on the spine, with the column stages on the spine and the west column.

## Targets and results

Placement figures come from commit `430ef1d` (runs m1-lane-place and
m1-top-place in `runs/`), and bench and mutant figures from commit
`9f0f53a` (the sign-off checks bench and mutants, run m1-mutants). Nothing is
signed off yet. Both levels are placed, and the lane has been routed to GDS
(run m2-lane-route), with the results of its full sign-off run below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock at SS, lane | 1.25 ns, setup met | WNS -6.6 ps, TNS -57 ps after placement, ideal clocks, 5% OCV | m1-lane-place |
| clock at SS, top | 1.25 ns, setup met | WNS -10.8 ps, TNS -18 ps after placement, ideal clocks, 5% OCV | m1-top-place |
| hold at SS and FF | met | not measured after the tree | |
| FP8 MACs per lane cycle | at least 8 | 8.0 | bench `+test=workload` |
| BF16 MACs per lane cycle | at least 4 | 4.0 | bench `+test=workload` |
| accumulator read to write-back | at most 8 cycles | 7, lane assertion in every bench run | bench |
| lane instances | at most 38,000 | 15,878 synthesized, 16,322 placed | m1-lane-place |
| top instances | at most 34,000 | 29,788 placed (own) | m1-top-place |
| lane count N | 6 to 8, nearest 169,000 placed | 8 (8 x 16,322 + 29,788 = 160,364) | m1-top-place |
| lane start utilisation | 52% | 52.4% | m1-lane-place |
| SLVT share | at most 25% | 0% (the flow offers LVT only) | m1-lane-place, m1-top-place |
| insertion delay | 595 ps clk, 714 ps cfg_clk | across the hierarchy not measured | |
| skew across the hierarchy | at most 100 ps | not measured | |
| static IR drop | 3% (lane 1.0%, top 2.0%) | not measured | |
| rule report | zero of each count | zero on the placed lane and top (no wires yet) | m1-lane-place, m1-top-place |
| lane after routing | setup and hold met, DRC and LVS clean | setup +7.1 ps, hold +6.6 ps at sign-off; 27 checks pass, DRC and LVS among them | m2-lane-route |
| lane power and IR | IR at most 1.0% | 33.2 mW (estimate: typical-only register-file model); IR check passes | m2-lane-route |
| mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 14 of 20 | m1-mutants |
| sign-off | SIGNOFF PASS at both levels | vpu_lane: SIGNOFF PASS (28 checks); vpu_top: lock, design, bench and mutants pass, the rest not run | m2-lane-route, CI |

## Building

The project needs the machine's `signoff` command (the sign-off tool, which
judges the builds), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
KLayout. Nothing else is installed by the project.

The test command is `make ci`, which `.ci/run` calls. It runs, in order:
the sign-off checks `lock`, `design` and `bench` for both levels and
`mutants` for the top; the lane through global placement; the flow gate,
the floorplan and scan check and the rule report on the placed lane;
`signoff run --early` on both levels; and the tests that show each of the
project's own checks failing on a bad input. A run on a clean checkout took
about 11 minutes.

| Command | Result |
|---|---|
| `make lane-place` | the lane through global placement |
| `make lane-abstract` | the lane's LEF abstract and Liberty, one session a corner |
| `make top-place` | the top through global placement, with the lane views |
| `make lane-report`, `make top-report` | counts, timing and worst paths of a stage |
| `make ci` | the checks that every landing runs |
| `make signoff` | every level to GDS and a full sign-off run (not built yet: it fails) |

Results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sram/` holds the project's own model of the register-file macro |
| `model/` | reference model: the bit-exact arithmetic and the architectural model |
| `tb/` | the top-level testbench (twelve runs) and the DPU testbench |
| `flow/` | synthesis, constraints by mode, floorplan, power grid, clock, ECO and rule scripts |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, arithmetic, integration notes and the review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs that each of the project's own checks must reject |

## Status

Closed: the specification, interface and arithmetic; the reference model;
the RTL of both levels; the testbench, which passes all twelve runs and the
throughput goals and catches the sign-off mutants above their bars (the
survivors are listed in run m1-mutants); the placed lane and top within 11 ps of the clock at SS
with scan, clock gates and 5% OCV; the lane count.

Signed off: `vpu_lane` alone, `SIGNOFF PASS vpu_lane: 28 passed` in a full
run on the routed lane of run m2-lane-route.

Open: the top's clock tree, routing, GDS and sign-off; insertion delay, skew, IR drop,
flat timing and the rule report on routed levels; coverage and RTL freeze.
