m1-lane-place: lane through placement
=====================================

The lane was synthesized flat with the register files as black boxes, an
empty adder map, ``SYNTH_ARGS = -noabc`` and LVT cells only, then placed
with scan flops, the clock gates and the product padding. It was built with
``make lane-place`` and reported with ``make lane-report``, which reads the
functional constraints as sign-off does (``scan_en`` held low, 5% derates,
10% on the register files, 40 ps setup uncertainty) with ideal clocks.

Outline
-------

The floorplan step counts 1,966.8 um2 of cells with every flop taken as its
scan twin. The height is 60.48 um, seven times 8.64 um, which is the
smallest common multiple of the row (0.27 um) and the reserved M6 track
period (0.32 um) that holds two stacked register files (2 x 28 um). Each
register file with its 2 um halo, clipped to the core, takes 10.36 x 30.0 or
10.36 x 30.08 um2, so the four leave 3,754.8 um2 of a 82.944 x 60.48 um
core. That is 52.4% utilisation, and the width is a multiple of 0.432 um
(sites and M5 tracks).

::

  [INFO FLW-0910] lane 82.94 x 60.48 um, cells 1966.8 um2 with scan, free 3754.8 um2, utilisation 52.4%
  [INFO FLW-0913] 201 pins at a pitch of 0.192 um from 18.06 to 66.88 um, clk at 41.484 um
  scan_replace: 1396 flops replaced (0 with an output inverter), 0 synchronizer flops kept

Timing
------

Offering RVT beside LVT to synthesis let ABC map part of the DPU to RVT
cells, and the placed lane lost 55 ps. The lane stays on LVT alone.

===================  ========  ========  ==========  =========
Run                  WNS (ps)  TNS (ps)  Cells       Area (um2)
===================  ========  ========  ==========  =========
LVT and RVT          -61.5     -2514     16,800      2,942
LVT                  -6.6      -57       16,322      2,902
===================  ========  ========  ==========  =========

::

  report: instances 16322, area 2902.2 um2
  report: TAPCELL 674
  report: ICG 18
  report: SDFH 1396
  report: worst setup slack -6.6 ps, tns -57.3 ps, worst hold slack -2.9 ps

The ten worst endpoints are all ``g_dpu[0].u_dpu.shift_p3``. The path
starts at ``term_align_p2`` and runs through DPU stage 3, the largest of
the five term exponents (three levels of 10-bit compare and select), the
10-bit difference for each term and its saturation to six bits. It is
within the 60 ps allowed at this stage. Should the tree or the routing
take it further, splitting that stage is the change to make in the DPU.

::

  g_dpu[0].u_dpu.shift_p3[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1181.83 1188.40   -6.57 (VIOLATED)
  g_dpu[0].u_dpu.shift_p3[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1181.85 1188.37   -6.51 (VIOLATED)

Not checked
-----------

Routing is not part of this run. The clock tree stage was run once to try
its hooks (register file clock pins held off the tree and hung on the
nearest register leaf, the constraints read again after the tree, setup and
hold repair). It ended at -1.4 ps of setup slack and +10.1 ps of hold slack
with 168 hold buffers, on placement parasitics, and is recorded as
m1-lane-cts-trial. The skew of the register files against the flops was not
looked at.

The early sign-off run on ``3_place.odb`` passes lock, placement,
constrained and exceptions, but its sdc check needs the lane's port budgets in the
lane's sign-off configuration (input and output 0.5 ns on the column links,
30% on scan, 30% on every port in shift, driver BUFx4_ASAP7_75t_L and
10 fF). With those entries added to a copy of that configuration, every
check of the early run passed.
