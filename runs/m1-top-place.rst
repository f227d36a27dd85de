m1-top-place: top through placement and the lane count
======================================================

The top was synthesized with the eight lanes as black boxes, read from the
timing view of the placed lane (``make lane-abstract``, one session for
each corner), and placed with ``make top-place`` on the floorplan script of
the top. It was reported with ``make top-report`` on the functional
constraints, with ideal clocks.

::

  [INFO FLW-0920] top 387.936 x 153.360 um, lanes 82.94 x 60.48 um, spine 25.952 um, channel 9.936 um
  scan_replace: 6630 flops replaced (0 with an output inverter), 4 synchronizer flops kept
  report: instances 29796, area 44197.7 um2
  report: worst setup slack -10.8 ps, tns -18.2 ps, worst hold slack 10.5 ps

Lane count
----------

N x lane + top is counted as placed, with taps, endcaps and placement
buffers. The lane has 16,322 instances and the top 29,788 of its own (the
29,796 less the eight lane blocks).

=====  ==============================  =========
N      Placed count                    From 169,000
=====  ==============================  =========
8      8 x 16,322 + 29,788 = 160,364   -8,636
7      7 x 16,322 + about 26,100       about -28,600
=====  ==============================  =========

The top at N = 7 was not run. Its store buffer, column stages and links
shrink with N, so its count lies below 29,788, and N = 7 stays further from
169,000 than N = 8 however it falls. N stays 8.

Timing
------

The three failing endpoints are store buffer head registers in column 3,
at the east end of the spine. ``st_ready`` enters at the south edge and
drives the head advance of all four columns in the same cycle, so after the
560 ps budget the path crosses the die and a buffer with 54 loads before it
reaches ``head_data``.

::

  column[3].u_column.head_data[55]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1168.50 1179.31  -10.82 (VIOLATED)
  column[3].u_column.head_data[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1168.90 1176.02   -7.12 (VIOLATED)

The AXI4-Lite ready and valid outputs are not the outputs of registers.
Each is gated by the synchronized AXI4-Lite reset, a ``clk`` flop, so the
path runs from ``u_axi_reset.u_sync.q`` through a NOR gate to the port and
meets the 1,000 ps budget on ``cfg_clk`` by 36 ps.

::

  axi_rvalid (output)                  1460.00 1423.73   36.27 (MET)

Not checked
-----------

Paths inside the lanes are not seen here, because the top reads the lane
view. Clock tree, hold repair and routing are not part of this run. The
area in the run table counts each lane block at its full outline. The
early sign-off run passed on a copy of the top's sign-off configuration
that names the lane view as a macro; the configuration itself lacks that
entry.
