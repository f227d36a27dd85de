m3-top-eco7: a wire-edit round for the last trunk segment
=========================================================

Run m3-top-eco5 left the top signed off on the fifth round of the second
repair (``eco6``) with one of the project's own targets missed: the rule
report found one clock trunk segment below M6, 5.2 um on M4 against 5 um
allowed. Three attempts that rerouted the trunk are recorded there (try 17
with the spine on M6 by its own guides, 74 segments; the fourth round,
guides lifted beyond two gcells of each pin, 2 segments; the fifth round,
beyond one gcell, 1 segment). This run made a fourth attempt of a
different kind: an edit of that net's wires on the routed database, with no
cell changed and nothing routed again (``make top-eco7``, scripts of commit
``54d575b``, in ``build/vpu_top_route`` on 4 threads).

The segment
-----------

Read from eco6's database (its DEF and its wires through odb):

- Net ``clknet_0_column[0].u_column.entry[2].clk_entry`` carries a
  non-default rule (``CTS_NDR_6``, double spacing). It is driven by
  ``clkbuf_0`` of that cluster at x 61.2 um and drives eight BUFx24.
- Its M6 wire comes from the west on the track at y 76.880 um and drops at
  x 75.804 to ``clkbuf_3_4``'s input. From there the router ran M4 east
  along y 76.044 to x 80.973, ``clkbuf_3_5``'s input, 5.4 um away on the
  same row, with a climb at x 80.412 to the M6 and M7 branch that goes
  north to ``clkbuf_3_6`` and ``clkbuf_3_7``. The M4 wire from x 75.825 to
  80.973 is the 5.2 um segment.
- The M6 track at y 76.880 holds no other shape between x 75.804 and
  80.272, where the branch's own M6 wire starts; the next M6 wires lie one
  track away on each side (y 76.752 and 77.008, 96 nm from edge to edge,
  more than the rule's 64 nm).

The edit
--------

``flow/scripts/wire_edit.py`` replaces named paths of a net in a DEF, word
for word, and stops if a path is not found exactly once, so that an edit
written for one database is never applied to another. The edit file
``flow/vpu_top/eco7_wires.edits`` holds two replacements:

- ``M6 ( 65040 76880 ) ( 75804 * )`` runs on to x 80272, so that the M6
  wire from the west reaches the branch's vias at x 80.272 and 80.412;
- ``M4 ( 75825 76044 ) ( 80973 * )`` becomes 80 nm of M4 east of x 75.825,
  beside the drop's vias, so that the M4 there stays above the layer's
  minimum area (0.002 um2), and 0.56 um from the climb at x 80.412 to
  ``clkbuf_3_5``'s input.

``flow/vpu_top/wire_edit_in.tcl`` writes eco6's final database without its
fillers as a database and a DEF; ``held_apply.tcl``, unchanged, reads the
edited DEF into a new database, checks its instance and net counts against
the input, records the router's rule check of the whole block, places the
fillers and connects the supplies. The final report, the GDS and the timing
at each corner and mode follow as in every round (``top_round_finish`` in
the Makefile). The round took 6.5 min.

Result
------

- Rule report (``make checks TOP_STAGE=eco7 CHECKS=build/checks_eco7``):
  trunk wire below M6 0 segments over 5 um (eco6: 1, 5.2 um), over 422
  trunk nets; 0 on reserved tracks, 0 unpadded cells, 0 lane wire on
  reserved tracks: PASS.
- The router's own check of the whole block (``drt::check_drc`` in
  ``held_apply.tcl``): 475 markers, the same 475 as on eco6, type, nets,
  box and layer each (compared by script); the edit added none. This check
  reads more than sign-off's routing check, which passes eco6 with those
  markers (run m3-top-eco2-reroute).
- Flow corner reports: func setup +32.8 ps at WC (eco6 +32.3), hold +3.9
  ps at BC (eco6 +4.5), +14.6 ps at TC, +22.7 ps at WC. The lower hold at
  BC is a path whose capture clock runs through the edited net.
- Flat timing (same checks run): setup +16.0 ps at SS, hold +3.9 ps at FF
  in func and +2.5 ps in shift; ``clk`` insertion 591.1 ps at SS against
  595 (eco6 591.0), skew across the hierarchy 67.9 ps at SS and 46.1 ps at
  FF, ``cfg_clk`` insertion 546.9 ps. SLVT share, scan shift, the
  four-state run, the bank read schedule and the lane's checks pass: all
  ten checks passed.

Sign-off
--------

``signoff run signoff/vpu_top.toml -D top_stage=eco7 -j 4`` at commit
``54d575b``: ``SIGNOFF PASS vpu_top: 31 passed; not applicable: frozen,
antenna, faults``.

- Setup +32.8 ps at SS (eco6 +32.3); hold +3.9 ps at FF, +14.6 ps at TT,
  +22.7 ps at SS, the same in shift (eco6 +4.5 ps at FF).
- Static IR drop 1.89% on VDD and 1.62% on VSS; power 270.1 mW.
- Port registers at a mean of 510.5 ps at SS (401.3 ps at TT, 336.9 ps at
  FF), within 33.0 ps of it; ``cfg_clk``'s within 1.5 ps.
- Routing, the rule deck (125 of the die's 624 windows, as every run
  draws), LVS, gate-level simulation (24 of 24), clocks, crossings and
  mutants pass.

With nothing left open, ``signoff/pending`` is empty, and eco7 is the
top's default database (``TOP_STAGE`` in the Makefile, ``top_stage`` in
the top's sign-off configuration) and the last step of ``make results``.

``signoff run signoff/vpu_top.toml --record -j 3`` at commit ``e72c598``,
where eco7 is the default: ``SIGNOFF PASS vpu_top: 30 passed; not
applicable: frozen, antenna, faults, record``, with the same figures;
``runs/signoff.csv`` holds them.

The rule deck samples a fifth of the die's 10 um windows in each run. A
second draw on eco7 (``signoff run signoff/vpu_top.toml --only drc --seed
2``) passed too, on another 125 windows: ``PASS drc 3 of 3 items``.
