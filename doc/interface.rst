Rangiora-VPU interface
======================

This manual gives what is seen at the ports and registers of ``vpu_top``
and of the lane partition ``vpu_lane``. Times are in cycles of ``clk``
unless stated. N is the lane count (8), so a register is 4,096 bits and
the load and store links are 64N = 512 bits wide.

Top ports
---------

All ports but ``clk`` and the two resets are timed on ``clk``, except the
AXI4-Lite signals, which are timed on ``cfg_clk``.

=================  ===  ========  ==========================================
Port               Dir  Width     Function
=================  ===  ========  ==========================================
``clk``            in   1         core clock, 800 MHz
``rst_n``          in   1         core reset, asynchronous, active low
``axi_aresetn``    in   1         AXI4-Lite reset, asynchronous, active low
``op_valid``       in   1         operation link valid
``op_data``        in   64        operation, encoded as in `Operations`_
``op_ready``       out  1         operation link ready
``ld_valid``       in   1         load link valid
``ld_data``        in   64N       one beat of load data
``ld_ready``       out  1         load link ready
``st_valid``       out  1         store link valid
``st_data``        out  64N       one beat of store data
``st_ready``       in   1         store link ready
``axi_awvalid``    in   1         write address valid
``axi_awready``    out  1         write address ready
``axi_awaddr``     in   12        write byte address
``axi_wvalid``     in   1         write data valid
``axi_wready``     out  1         write data ready
``axi_wdata``      in   32        write data
``axi_wstrb``      in   4         write byte strobes
``axi_bvalid``     out  1         write response valid
``axi_bready``     in   1         write response ready
``axi_bresp``      out  2         write response
``axi_arvalid``    in   1         read address valid
``axi_arready``    out  1         read address ready
``axi_araddr``     in   12        read byte address
``axi_rvalid``     out  1         read data valid
``axi_rready``     in   1         read data ready
``axi_rdata``      out  32        read data
``axi_rresp``      out  2         read response
``cfg_phase``      out  1         high in the ``clk`` cycle that ends with a
                                  ``cfg_clk`` rising edge
``scan_en``        in   1         scan shift enable
``scan_in``        in   8(N+1)    scan chain inputs
``scan_out``       out  8(N+1)    scan chain outputs
=================  ===  ========  ==========================================

Each link follows the usual valid/ready rule. A beat is transferred at a
rising edge of ``clk`` where both valid and ready are high. Once valid is
high it stays high, with its data unchanged, until the transfer. Ready may
rise and fall at any time. All outputs of the unit come from registers.
The handshake outputs (``op_ready``, ``ld_ready``, ``st_valid`` and the
AXI4-Lite ready and valid outputs) are a register ANDed with the reset of
the logic behind them, so that no transfer completes at the edge at which
that reset takes effect. This is the synchronized reset of their domain,
except in the AXI4-Lite port, which uses its own copy of the synchronized
``axi_aresetn`` taken by a flop on ``cfg_clk``.

Scan chains 0 to 7 are the top's own, and chains 8(k+1) to 8(k+1)+7 pass
through lane k. ``scan_en`` is 0 in functional operation.

Operations
----------

``op_data`` carries one operation.

========  ======  ==============================================
Bits      Field   Meaning
========  ======  ==============================================
3:0       opcode  1 VDOT, 2 VLOAD, 3 VSTORE, 4 VSCALE, others illegal
8:4       vd      destination or accumulator (VDOT, VLOAD), source (VSTORE)
13:9      vs1     first source (VDOT)
18:14     vs2     second source (VDOT)
19        clear   VDOT starts from +0 instead of vd
21:20     fmt1    format of vs1: 0 BF16, 1 E4M3, 2 E5M2, 3 illegal
23:22     fmt2    format of vs2, coded as fmt1
25:24     sel1    scale-file entry for vs1
27:26     sel2    scale-file entry for vs2
63:28     --      ignored
========  ======  ==============================================

Fields that an operation does not use are ignored. A VDOT is legal when
both formats are BF16, or both are FP8 (E4M3 and E5M2 may be mixed). Any
other format pair, and any opcode outside 1 to 4, makes the operation
illegal. An illegal operation is taken from the queue, counted in
``ERRORS`` and has no other effect.

============  =====================================================
Operation     Effect
============  =====================================================
VDOT          FP32 element j of vd becomes the sum of vd (or +0) and
              the products of elements 2j and 2j+1 (BF16) or 4j to 4j+3
              (FP8) of vs1 and vs2, rounded once
VLOAD         the next eight load beats are written into vd, beat 0
              first
VSTORE        vs (field vd) is sent as eight store beats, beat 0 first
VSCALE        the next load beat replaces the whole scale file
============  =====================================================

The queue holds eight operations, and ``op_ready`` is high while fewer than
eight operations are queued. Operations take effect in the order in which
they were accepted. Every read of a register by an operation sees the
writes of all operations accepted before it and none of those accepted
after it, whatever the registers and banks involved.

Byte e of a register is byte (e mod 8N) of beat e div 8N, and lies in lane
(e mod 8N) div 8. On both data links, byte i of a beat is bits 8i+7:8i of
``ld_data`` or ``st_data``. FP32 element j of a VDOT result takes bytes 4j
to 4j+3, least significant byte first, and its BF16 or FP8 source elements
take the same four bytes.

Scale file
~~~~~~~~~~

The scale file holds four entries of 2N E8M0 scales. Scale k of entry i
applies to block k of a register, which is bytes 32k to 32k+31, or FP8
elements 32k to 32k+31, and a register has 2N blocks. In beat b, lane l
holds block (N*b + l) div 4. A VSCALE takes one load beat and writes byte
2N*i + k of it into scale k of entry i, for k below 2N (byte 16i+k at
N = 8). A reset sets every scale to 127 (a factor of 1). An FP8 VDOT takes
scale entry sel1 for vs1 and sel2 for vs2. A BF16 VDOT ignores both fields.

Where operations meet
~~~~~~~~~~~~~~~~~~~~~

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
two operations on one register         in acceptance order, as above
two operations on one bank             in acceptance order; a VDOT whose
                                       registers share a bank takes one cycle
                                       for each register in that bank, with
                                       the same result
a load beat and a VDOT write-back to   the write-back goes first and
one bank in the same cycle             ``ld_ready`` is low for that cycle
VSCALE then VDOT                       the VDOT uses the new scales
VDOT then VSCALE                       every beat of the VDOT uses the old
                                       scales
VSTORE when the store buffer is full   the store waits; beats leave in order
                                       as ``st_ready`` allows
load beat offered with no VLOAD or     not taken: ``ld_ready`` is high only
VSCALE at the head of the queue        while a VLOAD or VSCALE at the head
                                       has beats left
=====================================  =======================================

Throughput
~~~~~~~~~~

A VDOT whose three registers lie in different banks issues one beat a
cycle, so it takes eight cycles. A chained VDOT on the same accumulator can
start in the cycle after the last beat of the one before, with no stall,
because accumulator read to write-back is seven cycles. Each lane then
completes eight FP8 or four BF16 multiply-adds a cycle. A VLOAD writes one
beat a cycle while ``ld_valid`` stays high, apart from cycles in which a
VDOT write-back holds its bank. A VSTORE sends one beat a cycle while
``st_ready`` stays high, and consecutive VSTOREs leave no gap. The store
buffer holds eight beats.

The first micro-operation of an operation is issued at the edge after the
operation reaches the head of the queue. A VSTORE accepted at edge a gives
``st_valid`` from edge a+6 at the earliest. A VLOAD accepted at edge a can
take its first beat at edge a+1, and consecutive VLOADs take their beats
with no gap. After a VDOT, a VLOAD into the bank of its accumulator takes no
beat in a cycle whose write would meet one of that VDOT's write-backs, which
delays it by at most seven cycles.

Registers
---------

The AXI4-Lite port decodes address bits 11:2, and bits 1:0 are ignored.
Every register is 32 bits.

=======  =============  ======  ==========================================
Address  Name           Access  Content
=======  =============  ======  ==========================================
0x000    ``ID``         RO      0x5650 in 31:16, version 1 in 15:8, N in
                                7:0
0x004    ``CONTROL``    RW      bit 0 ``COUNT_ENABLE`` (reset 1)
0x008    ``STATUS``     RO      bit 0 ``BUSY``: an operation is queued,
                                issuing, or has a write-back or store beat
                                outstanding; bits 7:4 the sticky flags as
                                in ``FLAGS``
0x00C    ``FLAGS``      W1C     sticky FP flags of all lanes: bit 0
                                invalid, bit 1 overflow, bit 2 underflow,
                                bit 3 inexact
0x010    ``ERRORS``     RC      illegal operations taken
0x014    ``VDOTS``      RC      VDOT operations issued
0x018    ``LOADS``      RC      VLOAD and VSCALE operations completed
0x01C    ``STORES``     RC      VSTORE operations issued
0x020    ``STALLS``     RC      cycles in which a legal operation waited at
                                the head of the queue
=======  =============  ======  ==========================================

RO registers ignore writes, and bits that a register does not list read 0
and ignore writes. RC counters are 32 bits, wrap, count only while
``COUNT_ENABLE`` is 1 (``ERRORS`` always counts), and are cleared by any
write to them, not by a read. A counter cleared in the cycle in which it
counts holds 1. An operation is counted when it leaves the queue (a VSTORE
when its last beat is issued), and the count can be read about two cycles
later, so counters are exact only while ``BUSY`` is 0. A stall cycle is a
cycle in which the operation at the head is legal and issues nothing: a
VLOAD or VSCALE with no beat taken (``ld_valid`` low included), a VSTORE
with no store credit, or the cycle after a VSCALE beat. The extra cycles of
a VDOT beat whose registers share a bank are not stalls. ``BUSY`` is 1
while the queue holds an operation, a micro-operation was issued in the
last 16 cycles, or a store beat has not yet left.
A write to ``FLAGS`` clears the flags whose bits are written as 1 in every
lane. A flag raised by a result written in the same cycle in which the
clear reaches a lane stays set, so software clears the flags while
``BUSY`` is 0. ``CONTROL`` honours ``axi_wstrb[0]``; the other registers
act on a write whatever its strobes.

An access to an address outside the table completes with DECERR (3) and
has no effect. An access while the core is in reset completes with SLVERR
(2), whatever its address, and has no effect, and so does an access that
was waiting for the registers when the core reset took effect. All other
accesses complete with OKAY (0). Read data is 0 with SLVERR and DECERR.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The port accepts one write and one read at a time. ``axi_awready`` and
``axi_wready`` are high while no write is pending, and each channel is
taken on its own. A write is acted on once both its address and data are
held. ``axi_arready`` is high while no read is pending. The response is
held until the master takes it.

The port passes one access at a time to the registers, the write first when
both are waiting, so a read that is pending with a write to the same
register returns the written value. An access is passed at the ``cfg_clk``
edge at which its handshake completes (for a write, the later of its
address and data handshakes), or two ``cfg_clk`` edges after the access
before it was passed if that is later. Its ``axi_bvalid`` or ``axi_rvalid``
rises at the next ``cfg_clk`` edge. A write to ``FLAGS`` is answered once
the clear has reached every lane, so its ``axi_bvalid`` rises six
``cfg_clk`` edges after it is passed, and the next access is passed seven
edges after it.

While the core is in reset the port refuses every access without passing it
to the registers. The valid of a refused access rises at the ``cfg_clk``
edge at which its handshake completes, one edge earlier than for an
answered access. If the access before it is answered at that edge or
later, the valid rises one ``cfg_clk`` edge after that answer instead, so a
write and a read refused together are answered one edge apart, the write
first.

The port runs on ``cfg_clk``. It hands each access to the registers on
``clk`` and waits for the answer, so every access is acted on exactly once,
and every event is counted on ``clk``. The AXI4-Lite master samples and
drives the port on the rising edges of ``cfg_clk``, which are the ``clk``
rising edges at the end of cycles in which ``cfg_phase`` is high.

Resets
------

Both resets are asynchronous inputs. Each passes a two-flop synchronizer on
``clk``, which delays both its assertion and its release by two ``clk``
edges. The synchronized reset alone resets state, gates the ports and
drives the ``cfg_clk`` gate, so every flop on ``clk`` sees a reset change
at the same edge. The AXI4-Lite port takes the synchronized ``axi_aresetn``
through one more flop on ``cfg_clk`` and uses only that copy, so the whole
port sees the change together, one ``cfg_clk`` edge later.

===============  ==========================================================
Reset            Effect
===============  ==========================================================
``rst_n``        empties the operation queue and the store buffer, stops
                 issue, cancels every operation and link transfer in
                 progress, sets the scale file to 127, clears ``CONTROL``
                 to its reset value, the counters and the flags, and resets
                 the lanes' control; ``op_ready``, ``ld_ready`` and
                 ``st_valid`` are low. Every vector register word is kept
                 but one whose write was under way, whose value is then
                 undefined.
``axi_aresetn``  resets the AXI4-Lite port: every ready and valid output of
                 it is low, and an access in progress is abandoned. A write
                 that the registers had already acted on stays done.
both             as both above; ``cfg_clk`` then runs at the ``clk`` rate
===============  ==========================================================

While ``rst_n`` alone is asserted, the AXI4-Lite port keeps running and
completes every access with SLVERR. While ``axi_aresetn`` alone is
asserted, operations and links run as normal.

Each reset input must stay low for at least 8 cycles of ``clk``. This
covers two edges of the synchronizer, the column and lane reset registers,
and at least two ``cfg_clk`` edges at which the AXI4-Lite port's copy of the
reset is low.

At power-up both reset inputs must be low together for at least 8 cycles
of ``clk``. The phase flop of the ``cfg_clk`` gate has no reset of its own
and is set only while both synchronized resets are asserted, so the phase
of ``cfg_clk`` and ``cfg_phase`` is undefined until then. Later, each reset
can be asserted alone.

A core reset cancels operations that the unit has accepted, and a partial
load or store. The issue stage and the load-store unit must drop their side
of every operation and partial transfer when they assert ``rst_n``, and
both data links restart at beat 0 after the release. The first beat
offered after the release is beat 0 of a new operation.

A reset input that falls before clk edge e1 stops every handshake on
``clk`` of its domain from edge e3 on, and transfers at e1 and e2 are still
taken by logic that is then reset. ``axi_aresetn`` stops the AXI4-Lite
handshakes from the second ``cfg_clk`` edge at or after e3, which is e5 or
e6 while ``cfg_clk`` rises at every other edge, and transfers at earlier
``cfg_clk`` edges are still taken by the port before it is reset.
``op_ready`` rises at the second ``clk`` edge after the synchronized reset
releases, and ``axi_awready`` and ``axi_arready`` at the second ``cfg_clk``
edge after it. A transfer offered in the first cycle after the release
waits for ready as any other.

The synchronized reset is low after e2. Each handshake output on ``clk`` is
a register ANDed with it, so the value that edge e3 samples is low. The
AXI4-Lite outputs are ANDed with the port's copy of it, which the first
``cfg_clk`` edge at or after e3 takes low. A port
is quiet at an edge when the value sampled there is low, or high for
``cfg_phase``. It stays quiet at every later edge while its reset input is
low (for ``cfg_phase``, while both are low). The table lists the first
quiet edge of each output.

=================  ===============  =========================================
Port               Reset input      Quiet from
=================  ===============  =========================================
``op_ready``       ``rst_n``        e3
``ld_ready``       ``rst_n``        e3
``st_valid``       ``rst_n``        e3
``axi_awready``    ``axi_aresetn``  second ``cfg_clk`` edge at
                                    or after e3
``axi_wready``     ``axi_aresetn``  second ``cfg_clk`` edge at
                                    or after e3
``axi_arready``    ``axi_aresetn``  second ``cfg_clk`` edge at
                                    or after e3
``axi_bvalid``     ``axi_aresetn``  second ``cfg_clk`` edge at
                                    or after e3
``axi_rvalid``     ``axi_aresetn``  second ``cfg_clk`` edge at
                                    or after e3
``cfg_phase``      both             e4 of the later input, held high
``scan_out``       none             never, it has no function while
                                    ``scan_en`` is 0
=================  ===============  =========================================

Edges are counted on ``clk`` for both resets, e1 being the first ``clk``
edge after the reset input falls. The AXI4-Lite outputs are quiet from e5
or e6 while ``cfg_clk`` rises at every other edge, and from e4 or e5 (e4
when e3 is a ``cfg_clk`` edge) while both resets hold it at the ``clk``
rate. The phase flop is set at edge e3 of the later of the two reset
inputs, which holds ``cfg_phase`` high from e4. Data outputs are not
listed, since they are read only with their valid.

The synchronizer flops and the phase flop need no reset of their own to
reach these values, so the table also holds for the first reset after
power-up, from any state of the flops.

``cfg_clk`` is ``clk`` gated on alternate cycles. While both synchronized
resets are asserted the gate stays open, ``cfg_clk`` runs at the ``clk``
rate and ``cfg_phase`` stays high. After the release ``cfg_clk`` rises at
the next edge and then at every other edge.

Lane ports
----------

The lane partition ``vpu_lane`` has all its pins on its spine-facing edge.
Every input and output is registered inside the lane. The column drives the
lane from its own registers, so a micro-operation reaches every lane in the
same cycle.

====================  ===  =====  ========================================
Port                  Dir  Width  Function
====================  ===  =====  ========================================
``clk``               in   1      core clock
``rst_n``             in   1      synchronous reset from the column
``uop_valid``         in   1      a micro-operation is present
``uop_kind``          in   2      0 VDOT read cycle, 1 load beat, 2 store
                                  beat
``uop_vd``            in   5      accumulator; register of a load or store
``uop_vs1``           in   5      first source
``uop_vs2``           in   5      second source
``uop_beat``          in   3      beat number
``uop_read``          in   3      read vs1 (bit 0), vs2 (bit 1), vd (bit 2)
                                  in this cycle
``uop_fire``          in   1      last read cycle of a VDOT beat
``uop_clear``         in   1      accumulate onto +0
``uop_fmt1``          in   2      format of vs1
``uop_fmt2``          in   2      format of vs2
``uop_scale1``        in   8      E8M0 scale of this lane's block of vs1
``uop_scale2``        in   8      E8M0 scale of this lane's block of vs2
``uop_flag_clear``    in   4      clear these sticky flags
``ld_data``           in   64     load beat, with its ``uop_kind`` 1
``st_data``           out  64     store beat, two cycles after its uop
``flag_invalid``      out  1      sticky FP flags
``flag_overflow``     out  1
``flag_underflow``    out  1
``flag_inexact``      out  1
``scan_en``           in   1      scan shift enable
``scan_in``           in   8      scan chain inputs
``scan_out``          out  8      scan chain outputs
====================  ===  =====  ========================================

The lane registers each input at the edge after the column drives it, and
then does the following at the next edge.

* VDOT read cycle: each register whose ``uop_read`` bit is set is read
  from bank r mod 4 at word (r div 4) x 8 + beat. The read data is held
  as operand A (vs1), B (vs2) or C (vd). Within one uop the set bits name
  at most one register of each bank. With ``uop_fire`` the two DPUs start
  the beat from A, B and C (or +0 with ``uop_clear``), and the result is
  written into vd at the same word seven edges after the read launch that
  carried ``uop_fire``.
* Load beat: ``ld_data`` is written into vd at word (vd div 4) x 8 + beat.
* Store beat: vd is read at that word, and the data leaves on ``st_data``
  at the edge after.

DPU 0 works on bits 31:0 of a beat and DPU 1 on bits 63:32. The sequencer
issues no uop that reads a word in the cycle in which it is written, and no
load beat to a bank in the cycle of a VDOT write-back to that bank.
