Rangiora-VPU specification
==========================

Rangiora-VPU is the BF16 and MXFP8 dot-product vector unit of one CPU core.
It takes decoded vector operations from the core's issue stage, runs them on
32 vector registers of 4,096 bits, and exchanges 512-bit beats of data with
the load-store unit. It is built in ASAP7 and closed at 800 MHz (1.25 ns) at
the SS corner (0.63 V, 100 C). The unit is hardened as two levels: the lane
partition ``vpu_lane``, which is placed eight times, and the top
``vpu_top``, which holds the shared logic and places the lanes. The expected
size is about 169,000 instances plus 32 SRAM macros as placed (estimate).

The ports, operation encoding, registers and reset behaviour seen from
outside are specified in *Rangiora-VPU interface*, and the bit-exact
arithmetic of a dot-product step in *Arithmetic*. This document describes
how the unit is built to meet them.

Organisation
------------

Operations arrive on the 64-bit operation link and wait in an eight-entry
queue. The sequencer takes one operation at a time from the head of the
queue, decodes it and issues one micro-operation (uop) per beat. Each uop
passes through the register stage of every column, and each column passes
it on to the lanes that it serves. Every lane executes the same beat in the
same cycle on its own 512-bit slice of the registers.

Load data enters on the south edge and is staged in the columns on its way
to the lanes. Store data leaves the lanes, collects in a store buffer held in
the columns, and leaves on the south edge. Configuration and status sit
behind a 32-bit AXI4-Lite port in the west column.

The top has COLUMNS = ceil(N/2) columns. Column k serves lane k in the south
row and, where k + COLUMNS < N, lane k + COLUMNS in the north row. At N = 8
column k serves lanes k and k + 4, and at N = 7 column 3 serves lane 3
only. Lane l takes ``ld_data[64l+63:64l]`` and drives
``st_data[64l+63:64l]``.

Top units
~~~~~~~~~

====================  ========================================================
Unit                  Contents
====================  ========================================================
``vpu_op_queue``      eight entries of 64-bit operations from the operation
                      link
``vpu_sequencer``     decode, interlock, beat issue and the write-back
                      schedule of every bank
``vpu_scale_file``    four entries of 2N E8M0 block scales (64N flops), read
                      by the sequencer at issue
``vpu_column``        one in each column: uop staging register, the load
                      stages of its one or two lanes, and its slice of the
                      store buffer
``vpu_axil_port``     AXI4-Lite slave, the only logic on ``cfg_clk``
``vpu_csr``           configuration and status registers, performance and
                      error counters, on ``clk``
``vpu_cfg_clock``     a ``clk`` toggle flop and one clock gate (``u_gate``)
                      that make ``cfg_clk`` and ``cfg_phase``
``vpu_reset_sync``    one two-flop synchronizer on ``clk`` for each reset
(2)                   input, built on ``vpu_sync``
====================  ========================================================

Lane units
~~~~~~~~~~

====================  ========================================================
Unit                  Contents
====================  ========================================================
``vpu_rf``            four ``vpu_rf_bank`` wrappers, each one
                      ``fakeregfile_64x64`` macro, with the read crossbar and
                      the write select
``vpu_dpu`` (2)       the dot-product pipeline of one FP32 element
``vpu_lane_ctrl``     uop decode, bank addresses, the write-back schedule,
                      clock-gate enables and the sticky FP flags
====================  ========================================================

Register r lives in bank r mod 4 at word (r div 4) x 8 + beat. Each bank is
a 64 x 64 1R1W macro with both ``rclk`` and ``wclk`` on ``clk``. The kit's
Verilog for ``fakeregfile_64x64`` has a single address port and ORs each
write into the stored word, so it is never used. The project's own model has
the Liberty pin names, a one-cycle read, writes that replace the bits under
``wmask_in``, and an unknown result on a read of the word written at the same
edge. The sequencer never issues such a read.

Clock gates, SRAMs and synchronizers are always instantiated through their
wrappers (``vpu_clock_gate`` on the kit's ICG cells, ``vpu_rf_bank`` and
``vpu_sync``).

Throughput
~~~~~~~~~~

A register is eight 64-bit beats in every lane, and a full-length operation
runs its beats on consecutive cycles. In each VDOT beat a lane's two DPUs
each add two BF16 products or four FP8 products into one FP32 element. A
lane completes 4 BF16 or 8 FP8 multiply-adds a cycle, and the unit
of eight lanes 32 or 64. Chained VDOTs on one accumulator keep that rate.

Pipeline
--------

Accumulator path
~~~~~~~~~~~~~~~~

The accumulator path is seven stages long. It starts at the edge that
launches the bank read of the accumulator and ends at the edge that writes
the result into the same bank, seven edges later.

=====  =========================================================================
Stage  Work
=====  =========================================================================
1      bank read, crossbar, operand registers
2      format unpack, exponent sums with the block scales, partial products
3      mantissa products, largest exponent
4      alignment of the products and the accumulator
5      carry-propagate add
6      leading-zero count and normalisation
7      rounding, special values and packing, written into the bank at the end
       of the stage
=====  =========================================================================

The next VDOT on the same accumulator reads beat k one edge after the write
of beat k, so chained VDOTs issue every 8 cycles with no bypass and without
ever reading and writing one word at the same edge. The latency limit is 8
cycles. The path may grow to 8 stages only if a write-to-read bypass is
added. The FP32 add cannot be spread over chained operations, so stages 4 to
7 are fixed by the clock and are the first place to look for long paths.

Micro-operation timing
~~~~~~~~~~~~~~~~~~~~~~

A uop takes the same number of register stages to every lane, so all lanes
act at the same edge and their store data leave together. Edges are counted
from the edge s at which the sequencer registers the uop, or from the edge a
at which a load beat is transferred (``ld_valid`` and ``ld_ready`` high).

=========================  =====================================================
Edge                       Event
=========================  =====================================================
s                          sequencer registers the uop
s + 1                      column registers the uop
s + 2                      lane registers the uop at its inputs
s + 3                      bank read or write of the uop (read launch)
s + 4                      store beat in the lane's ``st_data`` output register
s + 5                      store beat captured in the column's store buffer
s_fire + 10                VDOT result written, where s_fire is the edge of
                           the beat's ``uop_fire`` cycle
a                          load beat in the column's first load stage, load uop
                           registered by the sequencer
a + 1                      load beat in the column's second load stage, or a
                           VSCALE beat written into the scale file
a + 2                      load beat and its uop in the lane input registers
a + 3                      load beat written into the bank
=========================  =====================================================

A VDOT beat normally takes one read cycle, which carries ``uop_fire``. When
two or three of vs1, vs2 and vd are different registers in one bank, the
beat takes one read cycle for each of those registers, and the early
operands wait in holding registers. The sources are read first and the
accumulator in the fire cycle, so a split beat keeps the latency of 7. A
VDOT with the clear flag set does not read vd, and vd then counts as no
register of its bank. Within one uop the read bits name at
most one register of each bank.

The store buffer has eight entries of 64N bits, and each column holds the
64 bits of each of its lanes in every entry. The sequencer issues a store
beat only while it holds a free credit. A beat that leaves at edge x
(``st_valid`` and ``st_ready`` high) frees its credit for a store uop
registered at x + 1. Eight entries cover the loop from issue to the return
of a credit, so a store streams at one beat a cycle while ``st_ready``
stays high.

Ordering without a scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Issue is single and in order. The sequencer handles one operation at a time,
and every beat takes at least one cycle. This alone orders every register
access, so the unit has no scoreboard.

Let a VDOT register the fire uop of its beat k at edge f_k, so that beat k is
written at f_k + 10. A later VDOT, VSTORE or VLOAD registers its first uop
for beat k at some edge s_k, and its bank access for that beat happens at
s_k + 3. The later operation starts after the last beat of the earlier one,
and its beats 0 to k - 1 take at least k cycles, so::

    s_k >= f_7 + 1 + k >= f_k + (7 - k) + 1 + k = f_k + 8
    s_k + 3 >= f_k + 11

Beat k of the later operation is therefore read or written no earlier than
one edge after the earlier VDOT wrote beat k. For a VLOAD, s_k is the
transfer edge a of beat k. The other pairs are ordered with a wider margin.
A read after a VLOAD comes at least eight edges after the load's write, and
a write after a VSTORE at least eight edges after the store's read.

Write ports are shared as follows. Two VDOT write-backs never meet, because
their fire uops are registered at different edges. A load beat and a VDOT
write-back to one bank would meet when the VDOT fire uop was registered at
a - 7, and the interlock holds the load beat in that cycle.

Interlock
~~~~~~~~~

The sequencer holds issue only for the causes below. An illegal operation is
removed from the queue in one cycle and counted.

=========================  =====================================================
Hold                       Effect
=========================  =====================================================
split VDOT beat            one extra cycle for each extra register in a shared
                           bank
load write port            ``ld_ready`` low in a cycle whose transfer would be
                           written at the same edge as a VDOT write-back to
                           the same bank
store credit               no store uop while the store buffer has no free
                           entry
after VSCALE               no VDOT uop at a + 1 after a VSCALE beat transferred
                           at a
=========================  =====================================================

A VLOAD into the bank of the preceding VDOT's accumulator waits up
to seven cycles while that VDOT's write-backs pass.

Block scales
~~~~~~~~~~~~

A register has 2N blocks of 32 bytes, and each scale-file entry holds 2N
scales, one for each block. A VSCALE takes one load beat and writes byte
2N*i + k of it into scale k of entry i, for k below 2N, so the 8N bytes of
the beat fill the file.

In beat b, lane l holds FP8 block (N*b + l) div 4 of every register. The
sequencer reads the scales of an FP8 beat at issue and sends each lane the
scales of its block from entries sel1 and sel2 with the uop. At N = 8 the
south lanes hold block 2b and the north lanes block 2b + 1. A VSCALE never
changes a beat that has already issued. Its beat is written into the scale
file at a + 1, and the earliest VDOT uop after it is registered at a + 2
and reads the new scales.

Clocks
------

===========  ==================================  ========  ========  ====================
Clock        Source                              func      shift     Serves
===========  ==================================  ========  ========  ====================
``clk``      port at the southwest corner        1.25 ns   10 ns     all logic but the
                                                                     AXI4-Lite port
``cfg_clk``  generated at the output of          2.5 ns    10 ns     ``vpu_axil_port``
             ``u_gate`` in ``vpu_cfg_clock``,
             master ``clk``, edges 1 2 5
===========  ==================================  ========  ========  ====================

Setup uncertainty is 40 ps and hold uncertainty 8 ps on both clocks.

``cfg_clk`` is ``clk`` passed by a clock gate on alternate cycles. A ``clk``
toggle flop drives the gate enable, so ``cfg_clk`` is high for the first half
of every second ``clk`` cycle and is synchronous to ``clk``. Paths between
the two clocks are timed, not synchronized. ``cfg_phase`` is high in the
``clk`` cycle that ends with a ``cfg_clk`` rising edge. The gate is held open
while both resets are asserted, so that ``cfg_clk`` then runs at the ``clk``
rate, and ``scan_en`` opens it in shift.

``vpu_axil_port`` is the only logic on ``cfg_clk``. It hands each register
access to ``vpu_csr`` on ``clk`` and waits for the answer. An access is
acted on once, and every event is counted on ``clk`` even when it
falls between two ``cfg_clk`` edges.

Resets
------

Both reset inputs are asynchronous and active low. Each passes a two-flop
synchronizer on ``clk`` (``vpu_reset_sync`` built on ``vpu_sync``), made of
plain flops without an asynchronous reset. It delays both the assertion and
the release by two ``clk`` edges. Only the synchronized resets are used, and
every other flop resets synchronously because the kit's scan flops have no
asynchronous reset. Every flop of the top on ``clk`` sees a reset change at
the same edge. The lanes see it two edges later, through the column's reset
register and the lane's input register. ``vpu_axil_port`` takes the
synchronized ``axi_aresetn`` through one more flop on ``cfg_clk`` and sees
the change one ``cfg_clk`` edge later. The port's outputs are timed
against ``cfg_clk``, and a path to them from a ``clk`` flop would lose the
``clk`` cycle between a ``clk`` edge and the next ``cfg_clk`` edge.

Each port's ready and valid outputs are gated by the reset of the logic
behind them, which is the synchronized reset on ``clk`` and the copy on
``cfg_clk`` in the AXI4-Lite port, so no port completes a transfer while
that logic is in reset. Every clock-gate enable is ORed with its reset, so
gated flops see the reset too.

``rst_n`` resets everything on ``clk``, which covers the queue, sequencer,
scale file, registers, counters, columns and, through the columns, the lanes.
``axi_aresetn`` resets ``vpu_axil_port``. A reset of one domain alone leaves
the other running. During a core reset alone the AXI4-Lite port completes
every access with SLVERR and no effect, and during an AXI4-Lite reset alone
operations and links run as normal. The full list of effects is in
*Rangiora-VPU interface*, section Resets.

Minimum length
~~~~~~~~~~~~~~

Each reset input must stay low for at least 8 ``clk`` cycles. The figure
adds the following needs in series. They overlap in practice, so the sum
holds with margin for either reset alone and for both together, from any
start state.

==========================================================  ===========
Need                                                        clk cycles
==========================================================  ===========
both synchronizer flops take the asserted level             2
column and lane reset registers pass it to the lanes        2
two ``cfg_clk`` edges in reset for the AXI4-Lite port and   4
its handshake with ``vpu_csr``, with ``cfg_clk`` rising
every second cycle when ``axi_aresetn`` is asserted alone
minimum                                                     8
==========================================================  ===========

Modes and scan
--------------

The unit is signed off in two modes. In ``func``, ``scan_en`` is 0 and the
clocks run as above. In ``shift``, ``scan_en`` is 1, ``clk`` runs at 10 ns,
and every port is budgeted at 30% of the period.

Scan is full, with ``scan_en`` as the only test control. ``scan_en`` drives
the ``test_enable`` of every clock gate, so gated flops and the ``cfg_clk``
flops shift on ``clk``. Each lane has 8 chains and the top 8 of its own,
balanced within one flop at each level. The chains are stitched in the flow,
and the RTL ties their outputs low.

The four synchronizer flops are kept off the chains, and both reset inputs
are held high in shift. Shifting through them would pulse the synchronized
resets and reset the unit during a shift. The SRAM banks are not scanned.

=================  ==========================================================
Port bits          Chains
=================  ==========================================================
0 to 7             the top's own chains
8(k+1) to          lane k, from ``scan_in`` through the lane to the same bits
8(k+1)+7           of ``scan_out``
=================  ==========================================================

Floorplan
---------

The top is a rectangle about 2.5 times as wide as it is tall. A west column
holds the queue, sequencer, scale file, AXI4-Lite port, registers, clock gate
and synchronizers. East of it the lanes sit in two rows of four on either
side of a horizontal spine, with plain channels between them. The spine holds
the four column stages, each centred on its column, and the clock trunk.

The columns are numbered 0 to 3 from the west. Lane k sits in column
k mod 4, in the south row in orientation R0 for k < 4 and in the north row
in MX for k >= 4, so both rows face the spine with their pin edge. The operation link, AXI4-Lite, resets, ``cfg_phase``, scan
and the clock have their pins on the west edge. The load and store pins of a
column's two lanes lie on the south edge below that column. Their wires run
north on M7 over the south lane to the spine, so every data bit stays in its
column.

Lane
~~~~

The SRAMs sit in two stacks of two, at the west end in MY and at the east end
in R0. The pins on the macro's left edge then face the datapath in the
middle. Room is left beside the pins for hold buffers on the SRAM inputs. A
lane has all of its pins on its north edge, which faces the spine in both
orientations.

=======================  ====================  ==================================
Item                     Size                  Derivation
=======================  ====================  ==================================
cells                    about 2,300 um2       19,000 instances at about
                         (estimate)            0.11 um2, plus padding
outline                  about 90 x 64 um      two 28 um macros stacked (56 um)
                         (5,760 um2)           with halo and margin
SRAM stacks              1,326 um2             two stacks of 8.36 x 28 um macros
                                               with a 2 um halo, 2 x 10.36 x 64
cell area                4,434 um2             5,760 - 1,326
start utilisation        52%                   2,300 / 4,434
pins                     201                   50 uop, 64 load, 64 store,
                                               4 flags, 16 scan, ``clk``,
                                               ``rst_n``, ``scan_en``
=======================  ====================  ==================================

Utilisation is the cell area over the core area less macros and halos. It is
measured by the project's own script.

Top
~~~

=======================  ====================  ==================================
Item                     Size                  Derivation
=======================  ====================  ==================================
width                    about 416 um          west column 20, four lanes of 90,
                                               three channels of 10, edge strips
                                               of about 3
height                   about 166 um          two lane rows of 64, spine of
                                               about 26, edge strips of about 6
aspect ratio             2.5                   416 / 166
channels                 10 um                 at most 12 um
west edge pins           321                   66 operation link, 106 AXI4-Lite,
                                               144 scan, 5 others, at about
                                               0.5 um pitch
south edge pins          1,028                 256 data pins below each column,
                                               4 handshakes
M7 over a south lane     23% of free tracks    256 wires on the 1,125
                                               unreserved M7 tracks over 90 um
spine cells              about 500 um2 a       about 1,350 scan flops, mostly
                         column (estimate)     the store buffer slice, in a
                                               share of about 97 x 26 um
=======================  ====================  ==================================

The outlines above rest on the instance estimates. They were rerun from the
trial netlist with the top kept at about 2.5:1 (run records m1-lane-place
and m1-top-place), and the outline goals are locked at RTL freeze.

=======================  ====================  ==================================
Item                     Trial size            Derivation
=======================  ====================  ==================================
lane outline             82.944 x 60.48 um     height seven times 8.64 um, the
                                               least common multiple of the row
                                               (0.27 um) and the reserved-track
                                               period (0.32 um) that holds two
                                               stacked macros; width for 52%
lane cells with scan     1,966.8 um2           synthesized netlist, every flop
                                               as its scan twin
lane start utilisation   52.4%                 1,966.8 / 3,754.8 um2 free
top outline              387.936 x 153.36 um   2.53:1, from the lane outline
spine                    25.952 um             from the track conditions
channels                 9.936 um              at most 12 um
=======================  ====================  ==================================

Reserved-track alignment
~~~~~~~~~~~~~~~~~~~~~~~~

One M6 and M7 track in five, index 0 mod 5 from the top's origin, is kept
free of the unit's signals. The top's M6 tracks lie at 0.016 + 0.064 i um,
so its reserved ones lie at 0.016 (mod 0.32) um. The lanes have no M7 and
are not mirrored in x, so only their M6 tracks need care.

Let a lane's own reserved M6 tracks lie at r (mod 0.32) um in its own
coordinates. A south lane at y0 in R0 puts them at y0 + r, and a north lane
at y1 in MX, with height H, at y1 + H - r. Both must equal 0.016 (mod 0.32)
um, which gives two conditions:

* y0 + y1 + H = 0.032 (mod 0.32) um, whatever r is
* y0 + r = 0.016 (mod 0.32) um

With y1 = y0 + H + S for a spine of height S, the floorplan script computes
S from the first condition and checks both.

Clock tree
----------

``clk`` enters at the southwest corner and rises on M7 in the west column to
the west end of the spine. An H-tree on M6 runs along the spine and branches
at its centre, its quarter points and the column centres. Each column tap
drives the clock pins of its two lanes, which sit at the middle of the lanes'
spine edges, and the column's own clusters. Inside a lane the trunk runs on
M5 and M6 from the pin to the drivers of the leaf clusters. The top's own
clusters get the lanes' internal insertion as extra delay, so that top and
lane flops are clocked together.

=============================================  ===================================
Part                                           Budget at SS
=============================================  ===================================
top trunk to a lane clock pin                  300 ps
lane clock pin to lane flops                   250 ps
margin                                         45 ps
``clk`` insertion                              595 ps at most
``cfg_clk`` insertion                          714 ps at most, balanced to the
                                               ``vpu_csr`` flops
skew, lane internal                            40 ps
skew between lane clock pins                   20 ps
skew, top flops against lane flops             40 ps
skew across the hierarchy                      100 ps at most
=============================================  ===================================

Power grid
----------

=======  ===============================================  ============  =========
Level    Grid                                             Supply pins   IR share
=======  ===============================================  ============  =========
lane     rails on M1 and M2, straps on M5 and M6, a       M6 straps     1.0%
         macro grid over the SRAMs (supply pins on M4)
top      M7 straps with vias onto every lane's M6         M9            2.0%
         straps, and an M8 and M9 mesh for power only
=======  ===============================================  ============  =========

The 3% static IR limit is shared because the drops of the two levels add.
Each share is measured from that level's own supply pins. For IR analysis
every SRAM counts 2 mW, which is 8 mW a lane and 64 mW for the unit.

Product rules
-------------

The product's manufacturability rules are built by a script at run time from
the installed kit, outside the repository. They only tighten the kit.

* Clock trunks run on M6 and M7 in the top and on M5 and M6 in a lane. Below
  those layers a clock net has only vias and stubs shorter than 5 um.
* Every cell with five or more signal pins is placed with one site of
  padding on each side. The script derives the list of such cells from the
  LEF.
* One routing track in five on M6 and M7 stays free of the unit's signals
  over the whole outline, for the core's L2 request and debug routes.

A rule report from each routed level counts trunk wire below its layers,
signal wire on reserved tracks and unpadded listed cells. A trunk net is a
clock net whose loads are buffers, inverters or the clock pins of a
hardened partition, so the nets from the column taps to the lanes' clock
pins are trunk. A net that clocks a register or an SRAM is a leaf net.

Targets
-------

====================  ==========================================  ======================
Target                Limit                                       Checked by
====================  ==========================================  ======================
timing                setup and hold at SS with 5% OCV, hold      sign-off command,
                      also at FF, in both modes                   flat timing script
``clk`` insertion     595 ps                                      own script
``cfg_clk``           714 ps                                      own script
insertion
skew                  100 ps across the hierarchy                 own script
SLVT share            at most 25% of instances, LVT unrestricted  own script
accumulator latency   at most 8 cycles (7 by design)              lane assertion
static IR drop        3% per rail, 1.0% lane and 2.0% top         sign-off command
rule report           zero at each routed level                   own script
throughput            at least 8 FP8 and 4 BF16 multiply-adds     testbench
                      per lane cycle
cells                 at most 38,000 a lane and 34,000 for the    sign-off command
                      top
size                  nearest 169,000 instances as placed         lane-count rule,
                                                                  runs table
====================  ==========================================  ======================

The cell ceilings are twice the estimates of 19,000 and 17,000, because
synthesis settings alone move the count by half. The size is held by the
lane-count rule and the placed counts in the runs table instead.

The SRAM Liberty has a typical view only. Every timing figure on a path
through a bank is therefore an estimate, and the sign-off command derates
those instances by 10%. A target that is not met yet stands in the pending
list with its figure.

Lane count
----------

The lane count N is a parameter of the top, 8 by default. Trial synthesis
and placement count a lane and the top as placed, with taps, hold buffers
and clock buffers. N is the value of 6, 7 or 8 that brings N x lane + top
nearest to 169,000. At the estimates of 19,000 and 17,000, N = 8 gives
exactly 169,000.

Vector length, data widths, scan ports and throughput scale with N, and the
per-lane throughput goals stay. Any N but 8 changes the floorplan, which is
then laid out again and reviewed before RTL freeze. Two rows of three lanes
at 2.5:1 need a lane about 54 um tall, which is less than two stacked
macros.

Verification
------------

The reference model computes every result bit for bit from *Arithmetic* and
keeps the registers, scale file and counters of *Rangiora-VPU interface*. The
self-checking top-level testbench is written from these documents by an
engineer other than the RTL's author, and checks the unit against the model.

=================  ==========================================================
Testbench run      Content
=================  ==========================================================
workload           at least 256 chained VDOTs on one accumulator in each
                   format, counted from the first beat issued to the last.
                   It prints ``FIGURE fp8_macs_per_lane_cycle`` and
                   ``FIGURE bf16_macs_per_lane_cycle`` and gives the activity
                   for power.
random operations  random operations and format fields, three registers in
                   one bank, accumulators overwritten with new values, and
                   illegal operations with the error count
scales             FP8 VDOTs on loaded vectors with a different scale in
                   every block, and VDOT, VSCALE, VDOT back to back
links              random ``ld_valid`` and ``st_ready``, loads into the bank
                   of a running accumulator, and a full store buffer
registers          every register, W1C and read-clear behaviour, DECERR, and
                   illegal operations at the full link rate in both
                   ``cfg_clk`` phases
resets             each reset alone and both together at the minimum length,
                   in mid-traffic, from a random start state and in each
                   cycle of an access between the clocks, with an access in
                   the first cycle after each release
=================  ==========================================================

The testbench checks that no handshake completes while the logic behind its
port is in reset.

Each test that the unit's requirements call for is made by one testbench
run or script. The last column names the last run in which it passed: the
full sign-off runs of runs m3-lane-route and m3-top-eco7 (the bench's 15
runs and gate-level simulation at both levels), and the own checks of
those runs.

==================================  ==============================  ===================
Required test                       Made by                         Passed in
==================================  ==============================  ===================
core reset alone, in mid-traffic,   ``reset_core``                  m3-top-eco7
at its minimum length, with an
access in the first cycle after it
AXI4-Lite reset alone, at every     ``reset_axi``                   m3-top-eco7
cycle of an access
both resets together                ``reset_both``                  m3-top-eco7
reset from a random start           ``reset_random``, and the       m3-top-eco7
                                    gate-level runs from three
                                    random starts and all ones
reset in each cycle of a transfer   ``reset_transfer``              m3-top-eco7
between the clocks
sustained workload                  ``workload``                    m3-top-eco7 (8.0 and
                                                                    4.0 MACs a lane
                                                                    cycle)
four-state run                      ``scripts/xcheck.sh``           m3-top-eco7
scan shift through every chain      ``scripts/scan_shift.sh``       m3-lane-route,
                                                                    m3-top-eco7
gate-level simulation               sign-off ``gatesim``            m3-top-eco7 (24 of
                                                                    24 runs)
bank read schedule                  ``scripts/read_schedule.sh``    m3-top-eco7
==================================  ==============================  ===================

The lane carries assertions that the accumulator read launch and its
write-back are exactly 7 edges apart, that no word is read at the edge it is
written, that a uop reads at most one register of each bank, and that no
load beat is written at the edge of a VDOT write-back to its bank. Two more
hold the bank reads to the micro-operation timing: each bank is read exactly
when the uop's read bits, or a store, name a register in it, and at word
(register / 4) x 8 + beat. Every bench run on RTL carries them. Sign-off's
mutant run reads the RTL without assertions, so they do not count there.

The sign-off command covers function, logic, layout and timing at each
level. The project's own scripts cover the rest.

======================  =========================================================
Script                  Check
======================  =========================================================
scan shift              a pattern shifted through every chain of both levels
four-state              a short Icarus run in which no control output is unknown
                        after reset
flat timing             the whole hierarchy timed flat from each level's final
                        netlist and parasitics
insertion and skew      clock insertion and skew across the hierarchy
SLVT share              SLVT instances over all instances
utilisation             cell area over the core area less macros and halos
rule report             the three counts of the product rules
======================  =========================================================

Each script is seen to fail once on a bad input, and a script that cannot
run fails. CI runs the command on the sources and the testbench, the flow
through global placement, the command's early checks on each level, and a
script that holds the placed design to the floorplan and scan targets.
