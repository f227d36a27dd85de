m3-lane-route: lane with balanced register-file clocks
======================================================

The lane was rebuilt from synthesis at commit ``bbaca3a`` with
``make lane-gds WORK_HOME=build/vpu_lane_route NUM_CORES=8``, after the
clock hook had changed. Its RTL differs from milestone 2 only in the
assertions' arming, which synthesis leaves out.

Cause and fix
-------------

The register files' clock pins were taken off the tree before it was built
and hung on the nearest ungated leaf afterwards. The nearest leaf added its
own wire and load to the pins, or sat on a branch one level early, so the
pins arrived between 156.7 and 248.8 ps at SS while the registers spread
32.9 ps (run m2-lane-checks). Each register file now gets a BUFx24 of its
own beside its clock pins, fed from the tree net whose arrival plus one
buffer lies nearest the registers' mean arrival. The hook logs its choice:

::

  [INFO FLW-0902] u_rf.g_bank\[0\].u_bank.u_ram clocked from clk_regs (145.1 ps) for registers at 204.5 ps
  [INFO FLW-0903] u_rf.g_bank[0].u_bank.u_ram/rclk arrives at 214.9 ps

A trial on the milestone-2 placement had given 212.3 to 214.8 ps against a
mean of 207.5 ps, before the full run.

Results
-------

=============================  ======================  ======================
Figure                         m2-lane-checks          m3-lane-route
=============================  ======================  ======================
hold buffers at the tree       1,150                   812
flow's final setup (WC)        +7.1 ps                 +16.0 ps
detailed-route violations      0                       0
register-file clock pins, SS   156.7 to 248.8 ps       204.0 to 207.3 ps
skew inside the lane, SS       92.1 ps (share 40)      33.9 ps
lane pin to flops, SS          236.2 ps (share 250)    200.8 ps
trunk wire below M5            1 segment, 15.5 um      0
sign-off setup, hold           +7.1 ps, +6.6 ps        +16.0 ps, +7.4 ps
sign-off power                 33.2 mW                 33.1 mW
=============================  ======================  ======================

A full ``signoff run signoff/vpu_lane.toml -j 4 --record`` gave:

::

  SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
  figures: ... wire_length_um=88035 power_mw=33.104 ... setup_slack_ns=0.016012 hold_slack_ns=0.007367 ...

The own checks on this layout (logs in ``build/checks``): flat timing PASS
(setup +16.0 ps SS, hold +7.4 ps FF, skew 33.9 ps SS), SLVT share PASS (0%
of 16,694 cells, utilisation 55.8%), scan shift PASS (8 chains of 174 and
175 flops), and the rule report PASS (0 unpadded, 0 on reserved tracks, 0
trunk segments below M5).

Left open
---------

The sign-off mutant run lists two survivors in the lane, both also present
before: ``rtl/vpu_rf.sv:67`` (``!rst_n`` stuck at 0 in a clock-gate
enable) and ``rtl/vpu_lane_ctrl.sv:117`` (``hit_b`` stuck at 1 in a bank
read enable). The second is caught by ``scripts/read_schedule.sh``, which
the sign-off bench cannot run. The first is not caught by any test: the
gate only clocks the reset into ``operand_b``, which every beat that reads
it has written first, so the stale value reaches no output. This is
reasoned from the RTL and not proven.
