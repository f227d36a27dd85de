m3-top-route-17: post-route repair that routes, and the trunk on M6
=====================================================================

Try 17 of the top was built at commit ``ad66f1c`` with ``make top-gds
TOP_HOME=build/vpu_top_route17 NUM_CORES=8`` and repaired with ``make
top-eco`` on the same build folder. Up to the tree stage it is try 16: the
tree stage's database has the same hash (``74bb7fc0``), 3,583 hold buffers
and 541 of them moved to their port buffers. The two differ from global
routing on, where try 17 writes the spine trunk's guides on M6. The
repair of try 16 was run again with the repair's new script, as a check
of the script on a known database.

Post-route repair
-----------------

Try 16's repair had three faults, each found in its log:

- With the SPEF as the only parasitics, the resizer had no estimate for the
  nets it changed and fell back to wire load models (EST-0027). Its
  rebuffering of ``st_ready``'s long nets failed every time (RSZ-0075 on
  ``place5252/Y``), and the setup pass stopped at -3.0 ps with 21 resized
  cells. The repair now makes a placement estimate first and reads the
  SPEF over it, so that unchanged nets keep sign-off's parasitics (-52.3 ps
  at WC, as before) and changed nets get an estimate. Two further errors
  came with the estimate: the fillers, removed after it, left the
  estimator stale (EST-0104), and the resizer built its buffer trees on the
  flow's global routes and stopped on a moved pin (GRT-0703). The fillers
  now go first, and the flow's guides are dropped before the repair.
- The incremental detailed route of the changed nets stopped twice on
  DRT-1231. The hold pass now takes up every signal wire and routes the
  whole block again, globally with the flow's settings and in detail from
  those guides, as the flow's route stage does. On try 16 this route went
  from 9,928 violations after its first pass to 1,103, 634, 7, 2, 2 and 0,
  in 77 minutes beside another route.
- The setup pass repaired to zero margin. It now repairs to 15 ps
  (``VPU_ECO_SETUP_MARGIN``), for the detailed route and the hold buffers.

The first run of the new script, on try 16, finished its detailed route
(0 violations) and then stopped with ``invalid command name "}"`` after
the fill, before it wrote its database, so that route was lost. The cause
was not found: the same fill, connection and placement check ran clean
in a session of their own on that repair's globally routed database, and
again after try 17's repair and the second route of try 16. The script now writes
the routed database before the fill, and reports the step and its
error trace if one of the last three steps fails.

Trunk guides
------------

The buffers of the spine trunk stand on the spine's centre row, under the
M6 strap pair at 75.969 to 76.641 um, so the gcell row that holds their
pins has no M6 track. Global routing then left the clock layer range for
two trunk nets and put ``vpu_clock_spine_1`` (96 um) on M4 and M5 as a
staircase (116 M4 and 92 M5 guide boxes, reproduced by a global route of
try 16's tree-stage database on its own), and ``vpu_clock_quarter_0``
likewise (28 M4 boxes). ``flow/vpu_top/trunk_guides.tcl`` now runs after
global routing and writes, for each clock net between trunk buffers whose
pins share a row, a pin stack to M5, an M5 jog and one M6 band in the
nearest pair of gcell rows clear of the straps (76.95 to 78.09 um here,
five nets).

Results
-------

Global routing of try 17 ended with no overflow, and the detailed route
with none after seven passes (10,263, 1,028, 547, 11, 4, 4, 0) in 77
minutes. The repair's setup pass read -45.8 ps at WC (try 16: -52.3 ps),
mended 23 slew misses with 14 buffers and 6 resized cells, and reached
+6.2 ps on placement estimates, short of its 15 ps margin on 78
endpoints (RSZ-0062). The hold pass read -40.3 ps at BC, put in 1,091
hold buffers, and legalisation moved 2,204 cells. It then took up the
wires of 27,590 nets, routed globally with no overflow, and routed in
detail with none after seven passes (10,183, 1,190, 594, 10, 1, 1, 0) in
73 minutes.

The timing after the repair is better than before it, but not met. Its
figures come from sign-off's timing group on the repaired database
(``--only timing``, output in ``build/signoff_top17_timing``) and from
the own checks (``make checks CHECKS=build/checks17``):

======================================  ======================  ======================
Figure                                  try 16, before repair   try 17, after repair
======================================  ======================  ======================
setup, SS                               -52.3 ps (211 ep.)      -28.2 ps (103 ep.)
hold, SS / TT / FF                      -7.3 / -24.5 / -37.9    met / -0.6 / -23.8 ps
slew over 0.32 ns                       3 pins at SS            8 at SS, 2 at TT and FF
clk insertion, SS (flat)                658.8 ps                618.0 ps
trunk to lane clock pins, SS            434.6 ps                378.9 ps
skew across the hierarchy, SS / FF      95.7 / 85.2 ps          105.8 / 93.9 ps
trunk segments below M6                 93 (828.0 um)           74 (709.0 um)
======================================  ======================  ======================

Each remaining miss has a cause that the logs show:

- The setup miss is new: ``ld_valid`` into ``u_sequencer.ld_capture``
  (103 endpoints) now runs through ``hold11847``, an HB4xp67 that the
  hold pass at BC put on the port net, which costs 77.8 ps at SS. One
  corner a session keeps the hold pass blind to the setup view. The
  ``st_ready`` paths that missed before now pass.
- The hold misses (22 endpoints at FF) are column 3's load stages into
  the scale file. The hold pass met them at BC on placement estimates,
  and the full detailed route moved the clock wires with the rest. The
  scale file's clock now arrives last (618.0 ps at SS), which also sets
  the insertion maximum and the skew across the hierarchy (from column
  3's entries at 512.2 ps).
- The slew misses are on nets that the full route made longer than the
  placement estimate that the setup pass mended them on.

The trunk guides took 55.7 ps off the trunk's arrival at the lane pins
and left 74 segments below M6, all in the tree builder's inner nets of
the gated clusters, whose buffers also stand under the spine's strap
pairs.

The detailed route of try 16's repair was also run again from its saved
global route by a scratch script outside the repository, to keep a
second database at hand, and routed clean (0 violations after the
seventh pass). It was not timed and is not used.

Sign-off
--------

With the pending rows brought up to these figures and the top's views
rebuilt from the repaired database, the recording run at commit
``520961b`` (``signoff run signoff/vpu_top.toml --record -j 8``, output in
``build/signoff/vpu_top``) ended::

    SIGNOFF OPEN vpu_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, faults, record

Routing, drc (125 windows, 0 judged markers), lvs, ir (1.89% VDD, 1.62%
VSS), clocks (port skew 43.0 ps at SS about a mean of 509.0 ps, clock slew
52.0 ps at TT), gatesim (24 of 24), equivalence, crossings, bench (15 of
15), coverage and mutants (96.7%, and 70.0% in control logic) passed. The
lane, unchanged, passed again at the same commit: ``SIGNOFF PASS
vpu_lane: 30 passed`` (``--out build/signoff_lane_m3c``).

The own checks (``make checks CHECKS=build/checks17``) failed on the
top's flat timing (setup, FF hold, insertion and skew, as above) and rule
report (74 trunk segments), and passed the lane's rule report and flat
timing, the SLVT share of both levels, both scan shifts (72 chains at the
top), the four-state run and the bank read schedule (557,984 reads, 0
errors). The flat run's shift hold from ``scan_en`` is gone: the run now
cuts that port's own paths in shift, as the mode holds it at 1.

A clean clone of ``520961b`` passed CI, 21 of 21 steps in 11 min 48 s.

Next
----

- The hold pass should see setup at WC: a hold buffer on a port net with
  little setup room cost 77.8 ps. Holding the repair's hold buffers off
  the ``ld_valid`` and ``st_ready`` nets, or a second setup pass at WC
  that may only resize, are the candidates. A timing session on the
  sign-off database and parasitics gave ``ld_valid`` +33.5 ps of hold at
  FF, 29.5 ps of it from ``hold11847`` (53.3 ps at SS, where setup misses
  by 28.2 ps), so a smaller cell there would meet both.
- The full route should keep the clock wires, so that the clock arrivals
  that the hold pass saw stand. Taking up only the signal wires of
  non-clock nets is the candidate.
- The scale file's gated branch arrives last and sets the insertion
  maximum, the skew across the hierarchy and the FF hold misses: its
  branch should be shortened, not the others delayed.

Not run or not checked
----------------------

- ``signoff run --release`` was not run, since ``vpu_top`` is not signed
  off.
- No second repair round was run on the repaired database, for time.
- The timing of try 16's second route was not measured.
- The shift-mode figures of the repair's own corner reports are not
  used: with ``scan_en`` held at 1, OpenSTA passes no edge through the
  clock gate, so ``cfg_clk`` there lacks its source latency (-216.7 ps of
  hold at BC against sign-off's -23.8 ps at FF).
