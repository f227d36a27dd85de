release-1.0: the release run from a clean checkout (in progress)
================================================================

Release 1.0 is the commit whose clean checkout, with ``build/`` emptied,
builds both levels with ``make results``, signs both off with ``make
signoff`` (``SIGNOFF PASS``), passes the project's own checks (``make
checks``) and then ``signoff run --release`` at both levels, with nothing
open in ``signoff/pending``.

The run
-------

A clone of the repository in a folder of its own under ``/var/cache``,
with its ``build/`` a link to an empty folder beside it, started from
commit ``4bccd40`` and was brought forward with ``git pull`` to ``e72c598``
and ``df63b52`` while it built. Between those commits no file that the
steps already run had read changed: the Makefile gained steps that come
after them (the wire-edit round ``top-eco7`` and ``make views`` at the end
of ``make results``) and the content stamps, new files serve the
wire-edit round, and the top's sign-off configuration, views and the
documents changed. The steps run since read the Makefile of ``df63b52``. The rebuild takes
longer than one working session: a session's end stops it, and ``make
results`` resumes it from the last stage that it saved.

- ``make results``, lane: GDS, the ideal and timed views. The lane's
  netlist, DEF and views came out byte-identical to those signed off
  (``build/vpu_lane_route`` of the working build); ``make views-lane``
  wrote LEF and Liberty byte-identical to those under ``views/vpu_lane``.
- ``make results``, top: floorplan, placement, tree, global and detailed
  route, final DEF and netlist byte-identical to try 17 of run
  m3-top-route-17 (its SPEF differs only in its date line); the first
  repair (``top-eco``, 73 min on 8 threads) and the second repair's first
  three rounds (``top-eco2``, 68 min on 12 threads, ``top-eco3``, 66 min,
  and ``top-eco4``, 65 min) gave final netlists and DEFs byte-identical
  to the working build's.
- Lane sign-off, the first command of ``make signoff`` (``signoff run
  signoff/vpu_lane.toml``, here with ``-j 3``) on the clean build at
  ``df63b52``: ``SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock,
  frozen, antenna, levels, faults``. The lock is not applicable there
  because the clone's folder held no copy of the locked limits to compare.
- The clone's folder was then given a link to the locked limits, as the
  working checkout has, and ``signoff run signoff/vpu_lane.toml --release
  -j 3`` ran on the same build: ``SIGNOFF PASS vpu_lane: 30 passed; not
  applicable: frozen, antenna, levels, faults``, with the lock, the rebuilt
  views (4 of 4) and the recorded figures (16 of 16) passing; setup +16.0
  ps at SS, hold +7.4 ps, 33.1 mW.

- A session's end stopped ``top-eco5`` in its whole-block detailed
  route. Its folder was removed, and ``make results`` was started again
  in the clone after pulling ``b7fc024`` (documents only). That second
  ``make results`` merged the lane's GDS again, which the flow's gds
  target does on every call because its rule names a phony target; the
  merged file carries its date, so the top's base GDS was merged again
  and ``top-eco`` started over, since each round followed the GDS of the
  stage before it. It was stopped within five minutes. The files that it
  had rewritten were compared with the working build's: copies and the
  setup pass's database identical, the SPEF differing only in its date
  line; the round's final files were untouched. Commit ``61a2465`` makes
  each round follow the routed database of the stage before it instead;
  it changes prerequisites only, no recipe. With it, ``make -n`` (stamps
  held old) finds ``top-eco`` to ``top-eco4`` up to date, and without it
  every round is remade. ``make results`` was started again at
  ``61a2465``: it merged the lane's and the top's base GDS, wrote the
  lane's ideal views again, found ``top-eco`` to ``top-eco4`` up to date
  and began ``top-eco5`` from its start.
- ``top-eco5`` (58 min on 12 threads from its edit session to its GDS):
  final netlist and DEF byte-identical to the working build's.
- ``top-eco6`` (63 min on 12 threads) and the wire-edit round ``top-eco7``
  (4 min on 4 threads): final netlists and DEFs byte-identical to the
  working build's; ``make results`` ended at 08:25 with ``make views``.
- ``make views``: the LEF and the Liberty at WC, TC and BC of both levels
  are byte-identical to those under ``views/``. The rule reports beside
  them differ only in the two lines that name the build's absolute paths;
  their counts are the same.

Still to run: ``make signoff`` and ``make checks`` on this build, and
``signoff run --release`` at both levels.
