.. ============================================================================
.. interface.rst  Ports, words and registers of Hati-SVT
.. ============================================================================

==========================
Hati-SVT interface
==========================

1 Ports
=======

Hati-SVT has one core clock, one divided AXI clock and two reset pins. Every
port group sits on one die edge. The following table lists the top-level
ports of ``hati_svt``.

================== ====== ===== =========== ===== =====================================
Port               Dir    Width Clock       Edge  Function
================== ====== ===== =========== ===== =====================================
clk                in     1     n/a         south core clock, 1.0 GHz (scan clock in shift mode)
rst_n              in     1     async       south core reset, asserted low
axi_rst_n          in     1     async       south AXI reset, asserted low
axi_clk_out        out    1     n/a         south forwarded AXI clock, 500 MHz
s_axi_awaddr       in     12    axi_clk     south write address
s_axi_awvalid      in     1     axi_clk     south write address valid
s_axi_awready      out    1     axi_clk     south write address ready
s_axi_wdata        in     32    axi_clk     south write data
s_axi_wstrb        in     4     axi_clk     south write byte strobes
s_axi_wvalid       in     1     axi_clk     south write data valid
s_axi_wready       out    1     axi_clk     south write data ready
s_axi_bresp        out    2     axi_clk     south write response, always OKAY
s_axi_bvalid       out    1     axi_clk     south write response valid
s_axi_bready       in     1     axi_clk     south write response ready
s_axi_araddr       in     12    axi_clk     south read address
s_axi_arvalid      in     1     axi_clk     south read address valid
s_axi_arready      out    1     axi_clk     south read address ready
s_axi_rdata        out    32    axi_clk     south read data
s_axi_rresp        out    2     axi_clk     south read response, always OKAY
s_axi_rvalid       out    1     axi_clk     south read data valid
s_axi_rready       in     1     axi_clk     south read data ready
dec_valid          in     1     clk         west  tone valid
dec_ready          out    1     clk         west  tone ready
dec_data           in     168   clk         west  tone word (section 2)
pre_valid          out    1     clk         east  vector valid
pre_ready          in     1     clk         east  vector ready
pre_data           out    112   clk         east  vector word (section 3)
scan_en            in     1     scan_clk    north scan shift enable
scan_mode          in     1     n/a         north test mode, holds every clock gate open
scan_in            in     178   scan_clk    north scan chain inputs
scan_out           out    178   scan_clk    north scan chain outputs, low outside scan_mode
================== ====== ===== =========== ===== =====================================

The AXI4-Lite port has no protection signals. The AXI clock is the core clock
divided by two inside the block, and ``axi_clk_out`` carries it to the master.
The ``s_axi_*`` ports are timed against ``axi_clk_out``. Scan chains
20p to 20p + 19 run through partition ``u_part<p>``, and chains 160 to 177
through the top's own registers.

Both streams use a valid/ready handshake. A transfer takes place on a rising
edge of ``clk`` at which valid and ready are both high. Valid, once asserted by
the block, is held with its data until the transfer. The decoder may offer a
tone in any cycle, and may withdraw or change a tone that has not been taken.
The block may hold ``dec_ready`` low at any time. The figures of the Hati-SVT
specification, section 6, assume one tone every three cycles.

2 Ingress word
==============

The decoder sends one tone per transfer. Samples and constellation points are
signed fractions with 11 fraction bits (1.0 is not representable, 0.5 is
``0x400``). The following table gives the fields of ``dec_data``.

=========== ============ ===========================================
Bits        Field        Meaning
=========== ============ ===========================================
11:0        y0_i         received sample, antenna 0, in-phase
23:12       y0_q         received sample, antenna 0, quadrature
47:24       y1           antenna 1, I in 35:24, Q in 47:36
71:48       y2           antenna 2, I in 59:48, Q in 71:60
95:72       y3           antenna 3, I in 83:72, Q in 95:84
107:96      xa_i         re-encoded point of slot a, in-phase
119:108     xa_q         re-encoded point of slot a, quadrature
131:120     xb_i         re-encoded point of slot b, in-phase
143:132     xb_q         re-encoded point of slot b, quadrature
146:144     sta_a        station of slot a
147         sta_a_valid  slot a carries a station
150:148     sta_b        station of slot b
151         sta_b_valid  slot b carries a station
163:152     tone         tone index, 0 to 3983 in a 320 MHz symbol, and
                         3984 to 4095 are handled like any other index
167:164     segment      20 MHz segment of the tone, 0 to 15
=========== ============ ===========================================

The group of a tone is ``tone[11:4]`` and its position in the group is
``tone[3:0]``. Position 15 is the group's last tone. The decoder must keep a
group's station pair constant over its 16 tones and send them in order.

3 Egress word
=============

Each transfer on the precoder port carries one refreshed steering vector. The
vector components are signed fractions with 11 fraction bits, and the precoder
applies them as they are, without conjugation. The following table gives the
fields of ``pre_data``.

=========== ========= ==============================================
Bits        Field     Meaning
=========== ========= ==============================================
11:0        v0_i      antenna 0, in-phase
23:12       v0_q      antenna 0, quadrature
47:24       v1        antenna 1, I in 35:24, Q in 47:36
71:48       v2        antenna 2
95:72       v3        antenna 3
98:96       station   station of the vector
106:99      group     group, 0 to 255
111:107     age       refreshes of the entry, saturated at 31
=========== ========= ==============================================

4 Registers
===========

The registers are 32 bits wide at word addresses. Address bits 1:0 are
ignored. Unused bits read as zero, and an address not listed reads as zero and
ignores writes. Every response is OKAY. Byte strobes are honoured on every
writable register. The following table lists the registers.

====== =========== ==== ========= ============================================
Offset Name        Type Reset     Function
====== =========== ==== ========= ============================================
0x000  CTRL        RW   0         bit 0: enable
0x004  MU          RW   0x40      bits 7:0: NLMS step, value/256
0x008  FLUSH       W    0         bits 7:0: stations to flush, reads 0
0x00C  STATUS      RO   0         bit 0: busy, bit 1: core in reset
0x010  TONES       RO   0         tones forwarded to the partitions
0x014  GROUPS      RO   0         groups closed by their last tone
0x018  VECTORS     RO   0         vectors sent on the precoder port
0x01C  DROPPED     RO   0         tones discarded or left out
0x020  CONFLICTS   RO   0         tones whose two slots name one station
0x024  ABORTS      RO   0         groups aborted
0x028  FLOORS      RO   0         station refreshes that hit the floor
0x100  CAL         RW   see text  calibration, 16 segments by 4 antennas
====== =========== ==== ========= ============================================

The calibration word of segment ``s`` and antenna ``k`` is at
``0x100 + 16 s + 4 k``. Bits 11:0 hold the in-phase part and bits 27:16 the
quadrature part, each a signed fraction with 10 fraction bits. Every word
resets to 1 + 0j (``0x0000_0400``). Software writes a segment's four words in
antenna order. Writes to antennas 0 to 2 go to a staging register, and the
write to antenna 3 copies the staged words and itself into the table in one
cycle. Strobes of a write to antennas 0 to 2 apply to the staging register. A
write to antenna 3 commits the staged words whatever its strobes. A read
returns the table, never the staging register.

The counters are 32 bits wide, wrap, and count in the core clock domain. They
are cleared by the core reset and read as zero while it is asserted. The
busy bit is set while a tone, group or vector is held anywhere in the core.

A read of STATUS or of a counter returns the value as it stands after the
``clk`` edge of its AR handshake (the rising ``axi_clk_out`` edge at which
``s_axi_arvalid`` and ``s_axi_arready`` are both high). The copy is taken on
the next ``clk`` edge, at which ``axi_clk_out`` falls, and the data is
presented with ``s_axi_rvalid`` one ``clk`` edge later.

Each counter is updated on a fixed ``clk`` edge after the transfer of its
tone at ``dec_`` or its vector at ``pre_``, given in the following table for a
tone that reaches an idle ingress and an idle partition. A count updated on
edge ``A`` is included in a read whose AR handshake is on edge ``A``, and one
updated on edge ``A + 1`` is not.

========= =================================================== =============
Counter   Event                                               Update edge
========= =================================================== =============
TONES     tone forwarded to its partition (the enable set as  ``dec_`` + 3
          it leaves the ingress)
DROPPED   tone discarded at the ingress (the enable clear as  ``dec_`` + 3
          it leaves)
GROUPS    last tone of a group                                ``dec_`` + 6
DROPPED   tone left out                                       ``dec_`` + 6
CONFLICTS tone whose two slots name one station               ``dec_`` + 6
ABORTS    tone that aborts the open group                     ``dec_`` + 6
VECTORS   vector sent                                         ``pre_`` + 2
========= =================================================== =============

Under load a tone that waits in the ingress or in its partition's tone queue
is counted later by the time it waits. FLOORS is counted when the refresh
writes the floored entry, which follows the group's close by a number of
cycles that depends on the refresh. Its update edge is not specified.

A write to FLUSH clears every entry of the stations in its mask, in all 32
local groups of every partition. A write to FLUSH acts only when byte 0 is
strobed. CTRL, MU and the calibration table are sampled by the core as they
are used, so a change takes effect at the next tone, group or refresh that
reads it.

5 Collisions and order
======================

Where requests can meet on one address or resource, the outcome is as the
following table gives.

+--------------------------------------------+------------------------------------------------------+
| Case                                       | Outcome                                              |
+============================================+======================================================+
| AXI read and write to one address accepted | The read returns the value from before the write. A  |
| in one cycle                               | read accepted with the antenna-3 write of its        |
|                                            | segment returns the table from before the commit.    |
+--------------------------------------------+------------------------------------------------------+
| Write address and write data               | Both are accepted together at the ``axi_clk`` edge   |
|                                            | after the one at which both are valid with no write  |
|                                            | response pending.                                    |
+--------------------------------------------+------------------------------------------------------+
| Calibration write while groups are in      | A group uses the complete old or the complete new    |
| flight                                     | set of its segment, whichever the table held when    |
|                                            | its last tone passed the distributor. A tone that    |
|                                            | does not wait passes the distributor one ``clk``     |
|                                            | edge after its transfer at ``dec_``, and an          |
|                                            | antenna-3 write reaches the table two ``clk`` edges  |
|                                            | after its handshake.                                 |
+--------------------------------------------+------------------------------------------------------+
| Flush against an open group, or a closed   | A flushed station's slot writes nothing back and     |
| group whose refresh has not written back   | sends no vector. Its entries stay invalid.           |
+--------------------------------------------+------------------------------------------------------+
| Flush after a group's write-back           | The vector already written is still sent.            |
+--------------------------------------------+------------------------------------------------------+
| Both slots of a tone name one station      | Slot b is ignored for that tone and, while the       |
|                                            | enable is set, the tone is counted as a conflict.    |
+--------------------------------------------+------------------------------------------------------+
| A tone names a station outside the group's | The tone is left out of the gradient and the power,  |
| pair                                       | and counted as dropped.                              |
+--------------------------------------------+------------------------------------------------------+
| A tone of another local group, or with     | The open group is aborted and counted. It writes     |
| ``tone[3:0]`` not above the previous tone  | nothing and sends no vector. The tone opens a new    |
| of the open group                          | group.                                               |
+--------------------------------------------+------------------------------------------------------+
| Enable cleared while groups are open       | Every open group whose refresh has not started is    |
|                                            | aborted. A tone that leaves the ingress, or is taken |
|                                            | from its partition's queue, while the enable is low  |
|                                            | is discarded and counted as dropped.                 |
+--------------------------------------------+------------------------------------------------------+
| Egress under backpressure                  | Vectors of one partition leave in the order of their |
|                                            | groups, slot a before slot b. The order between      |
|                                            | partitions follows section 5.1. No vector is lost or |
|                                            | repeated.                                            |
+--------------------------------------------+------------------------------------------------------+
| MU written during a group                  | The group's refresh uses the value read when it      |
|                                            | starts, for both slots.                              |
+--------------------------------------------+------------------------------------------------------+

A group that straddles a resource-unit edge, so that its stations change
inside the group, updates only the pair fixed by its first tone that names a
valid station. This is a known limitation of the tracker.

A decoder that keeps to section 2 never sends a group of more than 16 tones
to a partition, because a position that does not rise restarts the group.
Each partition also bounds its groups itself: a tone that would be the 17th
of its open group aborts that group, which is counted, and opens a new one,
as a restart does (Hati-SVT specification, section 3.1).

5.1 Egress merge
----------------

Column ``c`` (0 to 3) holds partition ``c`` on the north row and partition
``c + 4`` on the south row. The partition of a vector follows from its group
field as ``p = (g + g / 8) mod 8``. Each partition sends the vectors of one
refresh, slot a then slot b, into a two-entry output buffer, and starts its
next refresh only when that buffer is empty.

The two partitions of a column share a two-entry merge buffer. While both
entries are free, both partitions may enter a vector in the same cycle, and
the north vector is then ahead of the south one. While one entry is free, a
grant decides which partition enters. The grant turns to the other partition
whenever the granted partition enters a vector while the other one has a
vector waiting, and it goes to a partition that waits alone. With both
entries taken the grant does not change. A partition that waits at the merge
is therefore passed by at most one vector of its partner.

The four columns reach the precoder port through a round robin. The column
after the one last taken comes first, so a column with a vector ready is
passed by at most one vector of each other column. From the merge on, the
vectors of one column stay in merge order.

The following bound holds for every pattern of ``pre_ready``. It is counted
between the two vectors of one refresh, both of which are sent in
consecutive cycles into the output buffer.

=========================================== ===== ========================
Vectors at ``pre_`` between slot a and b    Limit Derivation
=========================================== ===== ========================
from the partner partition of the column    2     see below
in all                                      14    2 + 3 x (3 + 1)
=========================================== ===== ========================

The partner limit is reached when both partitions enter the empty merge
buffer together with slot a on the north row. The partner's vector is then
behind slot a, the grant turns south, and the partner enters once more
before slot b. In every other case at most one partner vector falls between.
For the total, slot b and the two partner vectors ahead of it each need a
pick of the round robin. Each pick is preceded by at most one pick of each
of the other three columns, and by one more pick where the column's input
register is empty for one cycle while its next vector moves up from the
merge buffer.

The wait of a vector between its group's last tone at ``dec_`` and its
partition's output buffer depends on the partition's tone queue and refresh,
not on the merge, and is not bounded here.

6 Resets
========

Each reset pin is sampled by the core clock through five register stages, on
assertion and on release, so both edges are synchronous inside. The minimum
low time of each pin is 4 cycles of ``clk``. The following table gives what
each reset does on its own.

========== ====================================================================
Reset      Effect
========== ====================================================================
rst_n      Clears the pipelines, tone queues, credits, valid bits and counters.
           Aborts every open group. Holds ``dec_ready`` and ``pre_valid`` low.
           AXI registers and the calibration table keep their values.
axi_rst_n  Returns CTRL, MU and the calibration table to their reset values,
           which clears the enable and aborts open groups. Holds
           ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low and
           drops any response not yet taken. The core keeps running.
========== ====================================================================

No port accepts a transfer while the logic behind it is in reset. The core
takes a tone from 8 cycles, and the AXI domain a request from 10 or 11 cycles,
after its pin is first sampled high. Each domain leaves reset at most 12
cycles of ``clk`` after its pin rises. From the fall of ``rst_n`` until then
the decoder, and from the fall of ``axi_rst_n`` until then the AXI master,
must be held in reset, or offer no transfer and take no response, because a
transfer in that time may be taken and lost.

With ``rst_n`` low for 4 cycles, a tone taken at the edge that first samples
the pin high is cleared by the reset, which reaches the core a few cycles
later. With ``axi_rst_n`` low for 4 cycles, a read offered in the cycle after
the pin is sampled high is accepted two edges later and never answered.

The AXI clock keeps running during a reset of either domain alone. While both
resets are asserted it stops low, and the AXI outputs keep their values until
it restarts. The clock restarts two core cycles before either domain leaves
reset, so every AXI register sees an ``axi_clk`` edge in reset, and the AXI
outputs from before a joint reset are still present at the first rising edge
of ``axi_clk_out``.
