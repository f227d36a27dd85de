m2-top-route: the top through the tree, routing and GDS
=======================================================

The top was taken from synthesis to GDS with ``make top-gds
TOP_HOME=build/vpu_top_route NUM_CORES=8``, on the routed lane's views
(``make lane-route-views``: LEF abstract and one Liberty a corner, each
written in a session of its own from the lane's SPEF and an SDC without a
driving cell on the clock). From the tree on, every stage loads the WC and
BC libraries with the matching lane view. Seven attempts stopped before
detailed routing, and each stop changed the flow as below.

Stops before routing
--------------------

===  ==================  ===================================================  ===============================================
Try  Stage               Seen                                                 Change
===  ==================  ===================================================  ===============================================
1    4_cts repair        176 setup misses at placement, all from ``scan_en``  the flow's SDC leaves ``scan_en`` setup out; sign-off
                         into the lanes and scan enables (-48 ps ideal,        holds it low in func and times it in shift at 10 ns
                         -184 ps after the tree)
2    3_5 detailed place  DPL-0036: two spine flops in the 1 um of row east   post-tapcell hook removes row segments under 4 um
                         of lane 3's halo                                     (480 segments, 960 endcaps)
3    4_cts repair        RSZ-0060 at 6,091 hold buffers, worst hold -562 ps;  ``cfg_clk`` is removed before the tree and made again
                         22 delay buffers padded the ``cfg_clk`` gate         after it
                         (CTS-0179: no clk path to its flops)
4    4_cts repair        RSZ-0060 at 6,090 hold buffers, worst hold -236 ps;  lanes off the tree, each fed after it from an ungated
                         the registers spread over 300 ps, padded towards     tap by a BUFx24 in the spine; hold repair may use
                         the lanes' internal insertion                        half the cell count
5    5_1 global route    DRT-0073: no access point for the lane clock pins    lane abstract written without bloat (the bloated
                                                                              obstructions reached 23 nm past every pin)
6    5_1 global route    476 overflows, all at 28 gcells on the south lanes'  rows below and above the lanes removed, so the port
                         edge, under the port buffers of the data pins        buffers sit in the spine
7    5_1 global route    457 congested gcells at 30 iterations, on the load   global route allowed to finish with congestion, for
                         and store wires where they cross the lanes' M6       the detailed router to clear
                         straps (every 5.4 um up the lane)
8    5_1 global route    after the stage's repair, GRT-0232 on the            in a scratch global route the lanes' M6 obstructions
                         incremental route, and 792 overflows                 cut M7 over them (677,937 against 822,632 without);
                                                                              the abstract drops them and the top blocks M6 over
                                                                              each lane itself
9    5_1 global route    DPL-0036 on one long-wire buffer over a lane, then   the stage's legalisation reaches 1,000 sites and 300
                         a hold repair of 2,092 buffers in 620 rounds with    rows; the stage's repair is skipped in this pass
                         the worst endpoint stuck at -144.7 ps
10   5_1 global route    EST-0005 after the congested route                   incremental routes passed over, and the estimate
                                                                              falls back to placement; 1,218 overflows go on to
                                                                              the detailed router
===  ==================  ===================================================  ===============================================

In try 5 the M5 straps of the top were first moved to clear the lane clock
pins. That was the wrong cause: the error stayed with the straps removed and
with the lanes shifted in a scratch session, and it went away only with the
new abstract. The straps were left at their new offset.

Clock tree
----------

The stock tree builder, given the lanes as macros with their internal
insertion (126 to 216 ps at WC from the Liberty view), built a macro tree
and padded the register tree with delay buffers, and the top's registers
spread from 262 to 606 ps at WC. With the lanes held off, the register tree
is built alone and the hook then feeds each lane pin from the ungated tap
whose arrival lines the lane's flops up with the top's. The lane's flops
are taken to sit at the centre of its internal insertion (171 ps), so the
lane pins are wanted at the top's mean register arrival less 171 ps.

::

  [INFO FLW-0902] 8 lane clock pins held off the tree
  [INFO FLW-0903] top registers on clk: mean arrival 435.7 ps over 6634, lane pins wanted at 264.5 ps
  [INFO FLW-0904] round 2: lane\[0\].u_lane/clk at 272.6 ps from clknet_1_0_1_clk (217.1 ps)
  [INFO FLW-0904] round 2: lane\[7\].u_lane/clk at 342.5 ps from delaynet_3_clk (279.7 ps)

This is not yet the specified tree (a trunk on M7 up the west
column and an H-tree on M6 along the spine to column taps). The top's own
registers still spread from 375 to 575 ps at SS (most within 400 to 500
ps), from the gated branches, which the builder balances only coarsely.
Lane 7's pin came 78 ps later than wanted, since no tap nearer in arrival
lay within 100 um of it.

Checks at the tree stage
------------------------

The own checks that need no routing ran on the top's tree-stage database
(``4_cts.odb`` of try 10, logs in ``build/checks``):

==========================  ============================================  ======
Check                       Figure                                        Result
==========================  ============================================  ======
scan shift                  72 chains: top 828 and 829 flops, lanes       pass
                            174 and 175 (6,630 and 8 x 1,396 scan flops)
SLVT share                  0 of 38,720 logic cells                       pass
utilisation                 36.5%                                         .
rule report (placed)        0 unpadded, 0 lane wire on reserved tracks    pass
cell count                  38,720 logic cells and 4,615 taps and         over
                            endcaps, against a ceiling of 34,000
==========================  ============================================  ======

The count grew from 29,788 at the first placement (run m1-top-place) with
the port buffers, about 1,600 hold buffers and the tree. The tree stage
ended with -153 ps of setup and -168 ps of hold in the flow's own report,
which loads WC and BC together; a WC-only report of the same stage gave
-54 ps of setup (worst; the AXI4-Lite ready and valid outputs, gated by
the clk-domain reset, miss by 31 ps) and -67 ps of hold, on placement
parasitics.

Detailed route
--------------

Try 10 went on to detailed routing with 1,218 global-route overflows (889
on M6, 184 on M7, 142 on M4). Its first pass ended with 13,342 violations,
against 5,408 in the lane's, and each pass took about 35 minutes on 8
threads. The run was still in its first optimization passes when this
record was committed and was stopped with it, so the top has no routed
database, GDS, extraction or sign-off run yet. The flat timing of the
hierarchy, the insertion delay and skew across it and the rule report on
the top's wires wait for that database.

What the next pass needs, from these runs:

* the load and store wires over the lanes, which overflow global routing
  on M6 and M7 where they cross the lanes;
* a balanced tree for the top's own registers (375 to 575 ps), which is
  what the hold repair fought at the tree stage and at global route;
* the AXI4-Lite ready and valid outputs (-31 ps at WC after the tree);
* the cell count, 38,720 logic cells against 34,000.

Tries 11 to 13: plain channels, scan enable and delay cells
-----------------------------------------------------------

The congestion report of try 10 named the load and store nets and the
column stages' clock leaves: their port, hold and clock buffers had been
legalised into the channels between lanes, up to 30 um sideways from their
pins, so their wires crossed the lanes on M2, M4 or M6, where the lanes
and the top's M6 obstruction leave no horizontal track. Try 11 removed the
channels' row segments with their taps (the plan has the channels plain),
put hard placement blockages over the strips and the lane rows east of the
west column, dropped the port buffers, and gave legalisation at every stage
a reach of 1,000 sites and 300 rows, for repair buffers placed along the
wires over the lanes. Global routing ended with no overflow (try 10:
1,218).

Try 11 then showed where the cells went. Counting its instances by name
after the tree gave 14,110 hold buffers among 40,375 instances; the figure
of about 1,600 in the earlier record had read the repair's last report line,
which counts only its last round. The flow's session left ``scan_en`` free
for setup and hold, and the sign-off modes hold it constant, so its hold
paths to every scan enable were repaired for nothing. Try 12 took them out
in the flow's constraints, left the ``cfg_clk`` flops' hold to sign-off
(with WC and BC in one session the generated clock mixes the corners, and
the repair stalled at -155 ps on flops that a one-corner session shows met),
and freed the HB delay cells for hold repair. The tree stage then ended with
6,768 hold buffers, all HB4xp67, and 33,045 instances.

Try 12 ran the stock global-route stage: thirty rip-up rounds a pass took
36 minutes to no overflow, and its repair stalled at -216.9 ps on one scan
input after 1,000 buffers. Try 13 restarted from try 12's tree with five
rounds a pass and no repair at this stage: no overflow after five minutes.
On placement parasitics, one corner a session, it had hold -21.9 ps at BC
(two endpoints, -33 ps in all) and -1.1 ps at WC, and setup -44.5 ps at WC
on the AXI4-Lite ready and valid outputs (-344 ps in all).

Try 11's detailed route, left running beside try 12, went from 11,501
violations after the first pass to 1,452, 1,047, 310, 299, 296 and 293 and
was stopped there: nearly all were shorts on M6 inside the lanes, where
load and store wires met the lanes' supply straps and the top's M6
obstruction. Try 13's route, with the same floorplan and a cap of 10 passes,
ended the same way (10,556 after the first pass, 221 at the end: 186 shorts
and 35 spacing, 183 of them on M6). Its guides showed the cause: the
abstract carries the lane's own shapes, so global routing found room between
them on M2 to M5 over the lanes (740 guide boxes inside the lanes in try 11),
and each such wire needed a via stack through M6 to reach M7.

Try 14 (commit ``b941c6c``) put obstructions on M1 to M5 over each lane,
but for a band of 0.5 um along its pin edge, where the lane's M5 pins lie
(0.192 um deep). Its global route has no guide inside a lane and no
overflow, and its detailed route went from 10,729 violations to 1,190, 606,
34, 30, 30 and 0 in seven passes (1 h 34 min on 8 threads, with try 13's
route sharing the machine for most of it). Try 14 has 32,841 instances
before fill: 31,082 logic cells (6,634 flops, 6,566 HB4xp67 hold buffers,
1,468 clock-tree cells, 1,635 repair buffers) and 1,759 taps and endcaps.

Sign-off of try 14
------------------

``signoff run signoff/vpu_top.toml -D top_home=build/vpu_top_route3 -j 12
--record`` (figures in ``runs/signoff.csv``)::

  SIGNOFF FAIL vpu_top (not signed off): 23 passed; failed: gatesim, structure, drc, slack, clocks, electrical

Size, LVS, routing, IR, power, equivalence, crossings and the constraint
checks pass. Each failure is a row in ``signoff/pending`` with its figure.
The own checks (``make checks TOP_HOME=build/vpu_top_route3``): flat timing
fails (setup -94.0 ps SS, hold -16.1/-24.5 ps func SS/FF, -103.8 ps shift
SS; clk insertion 537.2 ps and cfg_clk 394.7 ps within their limits; skew
152.4 ps over 100), the top's rule report fails (108 trunk segments below
M6), scan shift, SLVT share (0%, utilisation 34.1%) and the four-state run
pass.
