Design review
=============

The design was checked against the requirements before design work began,
and again later by a second reading. Each finding below is a failing case
found in that check. The table gives
the fix taken in the specification and the test or run that covers it.
Run names are those of the top-level testbench (``+test=NAME``) and of the
run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Block scales did not follow the load order. With a contiguous FP8
       vector, beat 1 of lane 1 took the scale of the wrong block.
     - serious
     - Byte order fixed (beat e div 8N, lane (e mod 8N) div 8). The scale
       file is in the top, four entries of sixteen scales, read at issue,
       and each column hands each lane the scales of its own block.
     - ``scales``: FP8 VDOTs on loaded vectors with a different scale in
       every block and entry, checked against the reference model.
   * - 2
     - The kit's model of ``fakeregfile_64x64`` has one address port and
       ORs each write into the word, so 1.0 overwritten by 2.0 reads back
       as infinity.
     - serious
     - The project's own 1R1W model, with the Liberty pin names, writes
       that replace the bits under ``wmask_in``, and X on a read of the
       word written in the same cycle.
     - sign-off macros check (model against LEF and Liberty); ``banks``
       overwrites accumulators with different values.
   * - 3
     - A VSCALE right after an FP8 VDOT changed the scales of the VDOT's
       last beats.
     - serious
     - Scales are read at issue and travel with the micro-operation. No
       VDOT micro-operation is issued in the cycle after a VSCALE beat.
     - ``scales``: VDOT, VSCALE, VDOT back to back.
   * - 4
     - Counters on ``cfg_clk`` missed events of alternate core cycles.
     - serious
     - Registers and counters are in ``vpu_csr`` on ``clk``. Only
       ``vpu_axil_port`` runs on ``cfg_clk`` and hands every access to
       ``clk``.
     - ``illegal``: illegal operations at the full link rate, in both
       ``cfg_clk`` phases, with ``ERRORS`` read back.
   * - 5
     - Plain reset synchronizers left the handshakes live, or random after
       power-up, while the logic behind them was in reset.
     - serious
     - Ports are gated by the same synchronized reset that resets the
       logic behind them, so no transfer is accepted while that logic is
       in reset. The AXI4-Lite port takes a ``cfg_clk`` copy of its
       synchronized reset, which both resets and gates it. See also case 1
       of the second review.
     - ``reset_core``, ``reset_axi``, ``reset_both``, ``reset_random``:
       no handshake completes while the synchronized reset is asserted.
   * - 6
     - BF16 against FP8 and the unused format code had no defined result.
     - serious
     - Such a VDOT is illegal: counted in ``ERRORS`` and dropped.
     - ``illegal``: random format fields, with the drop and the count
       checked.
   * - 7
     - An 86 x 64 um lane could not start at 52% once the SRAM halos were
       counted.
     - serious
     - Lane about 90 x 64 um, derived with the halos, with room for SRAM
       hold buffers.
     - Trial placement of the lane and the floorplan check in CI.
   * - 8
     - The lane-count rule used synthesis counts against a placed figure
       and skipped N = 7.
     - serious
     - N is 6, 7 or 8, whichever brings the placed count nearest 169,000.
     - Trial synthesis and placement of both levels, in the run records.
   * - 9
     - A split beat that read the accumulator first wrote it 9 cycles after
       the read.
     - minor
     - The accumulator is read in the last cycle of a beat.
     - Lane assertion on the read to write-back distance; ``banks`` with
       three registers in one bank.
   * - 10
     - North lanes in MX put their M6 tracks half a pitch off the top's.
     - minor
     - The floorplan script derives the spine from the track condition and
       checks it.
     - Floorplan script check, seen to fail on a misplaced row.
   * - 11
     - The cell ceilings are twice the estimates, and the sign-off size
       check allows 1.5 times the ceiling.
     - minor
     - None. Synthesis settings alone move the count by half. The size is
       held by the lane-count rule and the placed counts.
     - Run records: synthesized and placed counts of each level.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A reset synchronizer that asserts at once changes its output at any
       point in a cycle. Logic that is not in reset, such as the AXI4-Lite
       port deciding SLVERR during a core reset, can see the change in one
       flop and not in another, and the handshakes change in mid-cycle at
       the running core.
     - serious
     - Both edges of each reset are synchronized on ``clk`` by two plain
       flops. Only the synchronized reset resets state, gates the ports,
       drives the ``cfg_clk`` gate and decides SLVERR. A waiting AXI4-Lite
       access ends with SLVERR when the core reset is asserted. The
       minimum reset length is 8 cycles of ``clk``.
     - ``reset_transfer`` and ``reset_core``: the core reset asserted in each cycle of a
       waiting AXI4-Lite access, which must complete with SLVERR; timing
       of the synchronized reset as an ordinary path.
   * - 2
     - A core reset during a load or store left the links some beats out
       of step, because the load-store unit kept its partial transfer.
     - serious
     - The specification requires the issue stage and the load-store unit
       to drop every accepted operation and partial transfer when they
       assert ``rst_n``. Both links restart at beat 0.
     - ``reset_core``: reset in mid-load and mid-store, then a new load
       and store checked against the model.
   * - 3
     - The top's static IR analysis would load its grid only with its own
       cells and not with the eight lanes.
     - serious
     - None needed in the limits. The sign-off command adds each hardened
       block's power from the block's own run, which includes its four
       SRAMs at 2 mW.
     - The top's ir check, once the top is routed.
   * - 4
     - The M6 track condition y0 + y1 + H = 0.032 (mod 0.32) um holds with
       both lane rows off the top's reserved tracks.
     - serious
     - The floorplan also requires y0 plus the lane's reserved-track
       offset to equal 0.016 (mod 0.32) um, and the top's rule report
       takes the lanes' M6 signal shapes in top coordinates.
     - Floorplan script check, seen to fail on a row that meets only the
       first condition.

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Sign-off's mutant run left five mutants in ``vpu_lane_ctrl`` that
       add register-file reads which reach no output, one that takes the
       reset from the CSR block's ``ack`` and one that holds the DPU's
       ``c_zero`` at 1, and caught control logic at 70.0%, exactly its
       bar.
     - minor
     - Lane assertions ``read_schedule`` (one for each bank) and
       ``read_word`` hold every bank read to the micro-operation timing.
       Sign-off's mutant run reads the RTL without assertions, so they do
       not change its count. The ``ack`` mutant shows only with a core
       reset shorter than the 8 cycles that the interface requires, and
       the ``c_zero`` mutant changes no output that any input reaches
       (sum equal to a non-zero C), so both stay as listed survivors.
     - Every bench run on RTL carries the assertions; the read-schedule
       run (``scripts/read_schedule.sh``) and its test. The mutant run
       after the change: 96.7% and 70.0%, the same seven survivors.
   * - 2
     - ``scan_en`` is held constant in both modes at sign-off and cut in
       the flow's constraints, so its change to the scan enables of about
       17,800 scan flops was timed nowhere.
     - serious
     - Flat timing times ``scan_en`` to every scan enable across the
       hierarchy at SS in ``shift``, against the shift period less its
       port budget, and its slew against the library's limit.
     - ``scripts/flat_timing.sh`` (17,798 of 17,798 scan flops and 195 of
       195 clock gates reached on release 1.0's top, slack 1,477.8 ps,
       slew 259.2 ps against 320 ps); its test, with a scan enable fed
       from another net and a lane without scan flops.
   * - 3
     - The rule reports under ``views/`` printed absolute paths of the
       machine that built them.
     - minor
     - The rule report names each database from ``build/``.
     - ``tests/cases/rules_report``; the rebuilt views of release 1.1.
   * - 4
     - The router's own whole-block check of release 1.0's final top read
       475 markers, explained only for an earlier database.
     - minor
     - Each marker is classed by type, layer and the class of its nets
       (``flow/scripts/marker_classes.tcl``, run by the post-route stage),
       and counted apart where it lies on an edge of the checker's windows
       of 7 by 7 gcells. On release 1.0's top: 439 are of a net against
       itself, most of them end-of-line keep-outs (338 of all 475, 297 on M2
       and M3), and 36 of two nets (28 corner spacing, 8 end-of-line
       keep-outs). All 475 lie within 50 dbu of a window's edge, where the
       window holds a via's pad without the wire that joins it, and none is
       left when the windows are moved by half a gcell or made larger, so
       none is a fault. None involves a clock net with the tree's
       non-default rule.
     - The post-route stage's marker table in the run record of release
       1.1.
   * - 5
     - The lane's timing models give its input pins no slew limit, so
       neither the flow's repair nor sign-off's slew check sees a long net
       into a lane: 32 lane input pins of release 1.0's top exceed the
       cells' 320 ps at SS (686.1 ps at lane 7's ``scan_in[3]``).
     - serious
     - Left as it is on release 1.0. The one-pass top's post-route repair
       sets the cells' limit on every pin, and ``scripts/clk_slew.sh``
       passes on the top of run top-eco-hold-1.
     - ``scripts/clk_slew.sh`` at WC, TC and BC, and its test with a long
       net and an open pin.
   * - 6
     - The constraints give the output ports no slew limit: five
       ``scan_out`` ports of release 1.0's top exceed 320 ps at SS
       (1,031.8 ps at ``scan_out[0]``).
     - serious
     - Left as it is on release 1.0, as case 5. The one-pass flow's SDC
       sets the cells' limit on every pin
       (``flow/sdc/vpu_top.slew.sdc``), and sign-off reads it in both
       modes; the scan stitch's output buffers go beside their ports
       before the resizer.
     - ``scripts/clk_slew.sh``, and its test with a heavy net, a heavy
       load and an undriven port.
   * - 7
     - The rule report measured each wire piece of a trunk net on its own,
       and an extraction splits a straight run where other wires of the
       net join it, so a database written after an extraction could pass
       with a run over the 5 um stub (found on the fourth one-pass
       attempt: cfg_clk's 19.6 um run read as pieces under 5 um).
     - serious
     - The report joins the pieces of a straight run on one track before
       it measures them. Release 1.0's top and the lane read zero as
       before. The one-pass post-route stage no longer writes a database
       after its extraction.
     - ``tests/cases/rules_report`` (a 6 um trunk held as two 3 um pieces,
       which the report before read as none).
   * - 8
     - The lanes' checks arm at the first clock edge that sees the lane's
       ``rst_n`` low. The lane's reset comes from the top's synchroniser
       through the column register, which starts at a random value, so
       a random low can arm them while the lane's state is still random:
       the gate-level runs of the fourth one-pass top from sign-off's
       seed-2 random start fail on ``bank_read_clash`` at 4 ns in every
       test. Release 1.0's netlist passes all 24 runs with the same RTL.
     - serious (blocks sign-off of a new top netlist)
     - Each lane check now waits four clock edges after ``checks_armed``
       rises (``$past(checks_armed, 4)`` in its antecedent): the reset
       reaches the lane's checks through four registers whose power-up
       values come first, and the interface's reset lasts at least 8
       cycles. The wait is written in the assertions, which synthesis
       does not read; the lane's synthesized netlist is the same as
       before, apart from source paths in its attributes. The failure was
       reasoned from the code and the failure's time, not traced in a
       waveform.
     - Sign-off's gate-level runs on the fourth one-pass top's netlist:
       12 of 24 before (``build/signoff_one4``), 24 of 24 after
       (``build/signoff_gs12``); the read-schedule test's bad designs
       still fail on the changed checks.
