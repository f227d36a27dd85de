m3-top-eco2-reroute: second post-route repair, routed again whole
=================================================================

The second post-route repair (``make top-eco2``) ran twice more on try 17
of the top after its first repair (run m3-top-route-17), in
``build/vpu_top_route`` on 12 threads (``ECO2_CORES``). Run m3-top-eco2
had shown that its edits meet setup, hold and slew at sign-off, and that
routing the changed nets among held special wiring breaks corner spacing
on M2 and M3 (199 markers), which the router does not weigh against
special wiring.

What changed
------------

After the held route and the splice, the whole block is now routed again
as regular nets (``flow/vpu_top/held_reroute.tcl``), each net within the
gcells and layers that its spliced wiring used:

- ``flow/scripts/held_def.py guides`` takes the wiring out of every
  regular net of the spliced DEF and writes, for each net, a route guide
  of each wire's box and each via's box on both of its metal layers,
  widened to whole gcells of the DEF's grid (0.57 um). Its test
  (``tests/cases/held_def``) checks the guides of a small DEF and that a
  DEF without a gcell grid stops it.
- ``held_reroute.tcl`` reads that DEF and the guides (``read_guides``)
  and runs the detailed router on the whole block, with the same retry on
  DRT-1231 as the first repair. ``held_apply.tcl`` reads its DEF.
- The release loop of run m3-top-eco2 (``held_def.py release``) is gone.
- The setup margin of the edit session is 24 ps (it was 8) and the hold
  margin 8 ps (it was 6): on run m3-top-eco2 the sizing loop stopped at
  16.7 ps on ``st_ready``, whose rerouted net then read 16 ps worse.

The router's own whole-block check (``drt::check_drc``) is kept as a
record only: on the first repair's routed database, which passed
sign-off's routing check, it found 404 markers, 371 of them of a net
against itself, so its count is not sign-off's.

Try A: with a clock edit of the scale file (commit ``16edbd0``)
----------------------------------------------------------------

The edit session also took out the scale file's root clock buffer
(``clkbuf_0_u_scale_file.clk_file``), so that its gate drove the next
level itself, and sized the delay buffer of column 1's entry 4
(``vpu_clock_delay_10``) from BUFx4 to BUFx3, for the insertion delay
(618.0 ps at SS against 595) and the skew across the hierarchy (105.8 ps
against 100). A trial on try 17's sign-off database with its SPEF and a
placement estimate of the changed nets had read the scale file's latest
register at 589.0 ps and column 1's entry 4 at 585.7 ps.

- Edit session (WC and BC): worst setup -29.7 ps and hold -23.8 ps
  before; hold -4.1 ps after the clock edits; ``hold11847`` to BUFx2 and
  seven cells sized up on the worst paths (setup 29.2 ps); slew repair;
  hold repair to +8.1 ps. 94 cells new or resized, 190 changed nets.
- Held route: 449 nets, 2,402, 178, 95, 8, 3, 3 and 0 violations, 12 min.
- Route of the whole block within the held route's gcells: 8,834, 849,
  388, 1 and 0 violations in five passes, 44.6 min.
- Flow corner reports: func setup +33.7 ps at WC; hold +9.0 ps at WC,
  -6.6 ps at TC and -14.8 ps at BC, each into the scale file.
- The routed gate, an ICGx2 with 40 um of wire each way to the two
  buffers of the next level, put the scale file's latest register at
  638.6 ps at SS (flow extraction), against 618.0 ps before: the estimate
  was 50 ps too good. Column 1's entry 4 came to 574.8 ps.
- Sign-off ``--only routing,drc`` with ``-D top_stage=eco2``: routing
  passed (6 of 6).

The scale file's clock edit was dropped; the delay buffer's stays.

Try B (commit ``cff40ea``)
--------------------------

The same without the scale file's clock edit.

- Edit session: hold -23.8 ps before the hold repair, +8.1 ps after it;
  setup 29.2 ps after ``hold11847`` to BUFx2 and the seven cells sized
  up. 181 cells new or resized, 363 changed nets.
- Held route, then the whole block within the held route's gcells: 8,823,
  755, 368, 8 and 0 violations.
- Flow corner reports: func setup +30.1 ps at WC; hold +22.8 ps at WC,
  +9.9 ps at TC and -8.8 ps at BC, five endpoints, each a load stage of
  column 1 or 3 into the scale file.
- The worst of them runs through ``place4113``, whose net the first
  repair's route had at 20.6 fF and 44.3 ps of wire delay at BC; the
  slew repair of this session split it, and the routed part gave 15.3 ps
  where the session's estimate had read about 17 ps more.
- Sign-off with ``-D top_stage=eco2`` (``build/signoff_eco2b``):
  ``SIGNOFF FAIL vpu_top (not signed off): 28 passed; failed: record;
  open: slack, electrical`` (record failed since the run was not
  recorded and setup moved past its tolerance). Setup +30.1 ps at SS;
  hold -8.77 ps at FF in func and shift (5 of 14,295 endpoints, 19.3 ps
  in all); slew 0.326 ns on one pin (``_34542_/B``) at SS against 0.32;
  ``routing``, ``drc``, ``clocks``, ``gatesim``, ``ir``, ``lvs`` and the
  rest passed.

Try B is the input of a second round of the same repair (``make
top-eco3``), whose edits are only what try B's route left: hold buffers
on those endpoints and the slew pin.

Round 2 (``make top-eco3``, commit ``4d19982``)
-----------------------------------------------

The same repair from try B's result.

- Edit session: setup 30.1 ps, hold -8.8 ps and one slew miss before;
  slew repair, then hold repair to +8.0 ps. 63 cells new, 123 changed
  nets.
- Held route: 329 nets, 1,210 violations down to 1 left after ten passes
  (the whole-block route that follows clears it). Whole block within the
  held gcells: 8,352, 795, 330, 7 and 0 violations.
- Flow corner reports: func setup +31.5 ps at WC; hold +22.0 ps at WC,
  +10.9 ps at TC and -0.2 ps at BC, one endpoint (``ld_data[320]`` into
  column 1's load stage, through a hold buffer whose estimate read 8 ps
  more than its route).
- Sign-off with ``-D top_stage=eco3`` (``build/signoff_eco3``): hold
  -0.155 ps at FF in func and shift on that endpoint alone; every slew
  and capacitance item passed, so that sign-off asked for the pending
  row of the top's electrical check to be removed.

Round 3 (``make top-eco4``, commit ``c173349``)
-----------------------------------------------

The same from round 2's result, with 12 ps of hold margin in the edit
session (``VPU_ECO2_HOLD_MARGIN=12`` for this round only).

- Edit session: setup 31.5 ps, hold -0.3 ps before; hold repair to
  +12.0 ps, setup unchanged. 336 cells new, 670 changed nets.
- Held route: 1,358 nets, 3,644 violations down to 5 left after ten
  passes. Whole block within the held gcells: 8,500, 584, 228, 3 and 0
  violations, 40.2 min.
- Flow corner reports: func setup +35.6 ps at WC; hold +26.0 ps at WC,
  +17.1 ps at TC and +7.2 ps at BC.

Outcome
-------

Round 3's database is the top's default (``TOP_STAGE`` and
``top_stage`` are ``eco4`` from commit ``71700e0``), and ``make results``
builds the three rounds after the first repair.

Sign-off with ``--record`` at commit ``71700e0``: ``SIGNOFF PASS vpu_top:
30 passed``. Setup +35.6 ps at SS; hold +7.2 ps at FF, +17.1 ps at TT and
+26.0 ps at SS, the same in shift; no slew or capacitance miss; routing
and the rule deck pass; static IR drop 1.89% on VDD and 1.62% on VSS;
270.1 mW.

The own checks (``make checks CHECKS=build/checks_eco4``) on the same
files:

- Flat timing: func setup +16.0 ps at SS and hold +1.3 ps at FF; shift
  hold -1.2 ps at FF on one path, ``scan_in[15]`` through lane 0's hold
  buffers into a scan input inside the lane (sign-off times it through
  the lane's Liberty view and passes it).
- ``clk`` insertion 613.8 ps at SS against 595 (the scale file), skew
  across the hierarchy 97.1 ps at SS and 84.2 ps at FF against 100,
  ``cfg_clk`` insertion 551.3 ps.
- Rule report: 65 trunk segments below M6 (701.8 um).
- SLVT share, scan shift, the four-state run and the bank read schedule
  pass.

Noticed and left as it is: a database read back from a DEF reports a
core area of 58,655.9 um2 against the first repair's 59,493.9 um2, with
the die area equal (as in run m3-top-eco2); sign-off's size and
placement checks pass on it, and its utilisation figure (77.3%) rests on
the smaller core area.

What limits the result, for the next attempt:

- Each round's estimate of its changed nets, not the whole-block route,
  sets how much margin the next needs: a split net read 17 ps more hold
  than it routed at, a port hold buffer 8 ps more. The unchanged nets
  moved by a few picoseconds in the whole-block route, since each keeps
  its gcells and layers.
- The scale file's latency needs the clock tree built again with one
  level less behind its gate; an edit on the routed block that took a
  level out left the gate driving 80 um of wire.
