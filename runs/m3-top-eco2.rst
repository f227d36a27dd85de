m3-top-eco2: second post-route repair, every other wire held
=============================================================

The second post-route repair (``make top-eco2``) ran on try 17 of the top
after its first repair (run m3-top-route-17), with the scripts of commit
``01fba6a``, in ``build/vpu_top_route`` on 8 threads. It took 19 minutes
from the first repair's final database to its own final report, GDS and
corner reports. Its result is the top's default database from that commit
on (``TOP_STAGE`` and ``top_stage`` are ``eco2``).

Why a second repair holds the wires
-----------------------------------

The first repair routes every signal net again after its hold pass. On
try 17 that route moved the clock wires after the hold pass had met hold
on placement estimates, and left 22 hold misses at FF (worst -23.8 ps).
A repair that routes everything again cannot converge on a few
picoseconds, and a detailed route of a routed block routes every net in
its first pass, whatever was changed (about 15 minutes a pass at the top).

The second repair routes only what it changed:

1. ``flow/vpu_top/held_eco.tcl`` makes the edits in one session with WC
   and BC loaded, over the flow's SPEF, and takes up the wires of every
   net on a new or resized cell. Hold into ``cfg_clk`` is left alone in
   that session, since with both corners loaded the generated clock takes
   WC latency up to its gate at BC too (sign-off read it met, +9.1 ps at
   FF).
2. ``flow/scripts/held_def.py hold`` writes the edited DEF with every other
   routed net as special wiring of exactly its routed shapes (a rectangle
   for each segment, with the DEF's default extension of half the width,
   and each via). A KLayout comparison of try 17's repaired DEF and its
   held copy, with one net's routing removed from both, found the merged
   metal of M1 to M9 equal (XOR empty) and the 346,949 vias equal in name
   and place.
3. ``flow/vpu_top/held_route.tcl`` routes the regular nets alone in a
   session from that DEF, globally and in detail, and fails if any routing
   violation is left.
4. ``held_def.py splice`` puts the routed nets back into the edited DEF;
   every other net keeps its statement word for word, and
   ``flow/vpu_top/held_apply.tcl`` reads that DEF into a new database with
   the flow's LEFs, applies the grid's supply connection rules, fills and
   checks placement.

Faults met on the way, each fixed at its cause in the script:

- The first route left 4 shorts on M2, each between a new net and a held
  wire that ran over the new cell's pins. Held nets whose M1 or M2 shapes
  reach over a new or resized cell are now routed again too: 288 nets on
  this run, 39 of them clock nets of the leaf clusters. The trunk nets are
  not among them: the rule report's trunk figures are unchanged (74
  segments, 709.0 um).
- ``repair_timing -setup`` stopped on its first resize in the global
  router's callback (signal 11 in ``GlobalRouter::addDirtyNet``); with a
  global route made first, ``repair_design`` failed to build its buffer
  trees from it (RSZ-0074) and the setup repair read +16.6 ps that the
  route did not give (-18.1 ps). Setup misses are now mended by a loop of
  ``replace_cell`` on the worst path, which keeps the SPEF.
- A path object read after ``replace_cell`` crashed OpenSTA (signal 6 in
  ``Properties::getProperty``): the cells of a path are now listed before
  any is changed.
- ``vpu_port_hold_buffers`` moved all 681 hold buffers on input port nets,
  the placed ones too; the placed ones are now put back.

The edits
---------

From the first repair's database, in the edit session (WC and BC, flow's
SPEF): worst setup -29.7 ps, worst hold -23.8 ps, 8 slew misses.

- ``hold11847`` on ``ld_valid``, the HB4xp67 of the first repair's hold
  pass: sized to BUFx2, setup through it -29.7 to +16.6 ps, hold through
  it 33.7 to 13.3 ps.
- ``st_ready`` into column 3's head data (-18.1 ps): ``place5253`` BUFx5 to
  BUFx12f, ``_24999_`` INVx1 to INVx4.
- ``repair_design`` at the flow's 20% slew margin: 49 nets, 26 cells
  resized and 16 buffers in 25 nets.
- ``repair_timing -hold`` with 6 ps of margin: 102 endpoints, 100 hold
  buffers; setup stayed at the worst of the session.

145 cells new or resized, none moved; 290 changed nets and 288 held nets
over changed cells, 649 regular nets routed in all. Detailed route: 2,820,
192, 111, 6, 4, 4 and 0 violations in seven passes, 13 minutes.

Results of the first route
--------------------------

The flow's corner reports of the result (its own extraction): func setup
+0.1 ps at WC, hold +4.2 ps at BC and +15.2 ps at TC. The edit session
had read +16.6 ps of setup: the rerouted output net of ``place5253``, now
BUFx12f, gave back most of the estimate (69.3 ps through the buffer against
70.0 ps before).

Sign-off with ``--record`` at commit ``7e7b89f`` (defaults and views on
this database): ``SIGNOFF FAIL vpu_top (not signed off): 28 passed;
failed: routing, drc``. Its figures are in ``runs/runs.csv``;
``runs/signoff.csv`` was put back to the first repair's, which is the
default database again.

- ``slack`` and ``electrical`` passed: setup +0.13 ps at SS (``st_ready``
  into column 3's head data), hold +4.2 ps at FF, +15.2 ps at TT and
  +28.3 ps at SS, in func and shift; no slew miss. ``clocks`` passed (16 of
  16), as did ``gatesim``, ``lvs``, ``ir`` and the rest.
- ``routing`` failed on the technology LEF's corner spacing: 39 markers on
  M2 and 160 on M3, and the deck's M2.S.6 and M3.S.6 (corner-to-corner
  spacing, 20 nm) found 39 and 147 in the 125 of 624 windows that it ran.
  Every one of the 199 routing markers lies between a routed net and a
  held one. The route that made them reported none: the router does not
  weigh corner spacing against special wiring.
- The database read from the spliced DEF gave a core area of 58,655.9 um2
  against the first repair's 59,493.9 um2 (die area equal), so the DEF
  does not carry everything of the database.

The router's own whole-block check (``drt::check_drc``) of the spliced
block found the same 199 corner-spacing markers. ``held_def.py release``
and a loop in ``make top-eco2`` then routed the held nets of such markers
again, with the nets of the round before: round 1 routed 578 nets and left
193 markers with a routed net (176 held partners); round 2 routed 754 and
left 206 (180 new partners); round 3 was stopped. Each round moves the
markers to the next held neighbours, so the loop does not converge, and
the routed database of a round cannot stand.

Held wires lengthened
---------------------

A third try read the first route's markers as wire ends on one track
(marker boxes 8 nm by 18 nm on M2) and lengthened every held wire at both
ends in the held DEF, by what M2 to M5's end-to-end rules ask beyond the
minimum spacing (13 nm on M2 and M3, 16 nm on M4 and M5), with commit
``f4b0113``. Its first round routed worse: 3,244, 438, 245, 69, 48, 48,
40, 40, 40 and 40 violations in ten passes, mostly line-end keep-out on M2
against the lengthened wires, and the whole-block check then found 456
markers with a routed net, 429 of them corner spacing (240 on M3, 189 on
M2), against 193 without the lengthening. The reading was wrong: the
markers are corners of the routed wires near held ones, not wire ends.
The run was stopped in its second round and the change reverted
(``c47866d``).

Outcome
-------

The top stays on the first repair's database (``TOP_STAGE`` and
``top_stage`` back to ``eco`` at commit ``19e726b``), whose open items
are as in run m3-top-route-17: setup -28.2 ps at SS, hold -23.8 ps at FF,
8 slew pins. The second repair is kept as ``make top-eco2``, outside
``make results``, with its test (``tests/cases/held_def``).

What this attempt shows, for the next one:

- The edits are right: sizing the hold buffer on ``ld_valid`` and two
  cells on ``st_ready``, slew repair and 100 hold buffers met setup, hold
  and slew at every corner at sign-off, with the clock trunk untouched.
- Held wires must be weighed by the router's full rule set. Special wiring
  is not: corner spacing on M2 and M3 goes unchecked against it. Keeping
  the other nets as regular wires needs the router to start from their
  wires; a detailed route of the spliced block without guides stopped on
  DRT-0626 (no guides), and with guides from a new global route it would
  route every net again, as the first repair does.
- The setup margin of the result was 0.13 ps; the edit session's estimate
  of the rerouted long net of ``place5253`` was 16 ps too good.
