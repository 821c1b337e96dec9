.. ============================================================================
.. specification.rst  Hati-SVT specification, floorplan and clocking
.. ============================================================================

===========================
Hati-SVT specification
===========================

1 Design
========

Hati-SVT keeps the downlink steering vectors of a 4x4, 320 MHz Wi-Fi 7 radio
current from uplink traffic, between explicit soundings. It is one block in
ASAP7 at 1.0 GHz. Eight identical hardened partitions (``svt_part``, instances
``u_part0`` to ``u_part7``) stand around a strip of top logic
(``hati_svt``). Each partition holds three SRAMs, so the block places 24.

For every tone the decoder sends the four received samples ``y[k]`` and the
re-encoded points ``x_a`` and ``x_b`` of up to two MU-MIMO stations, one
spatial stream each. Per station and 16-tone group the tracker keeps a channel
column ``h_s`` of four complex entries. For each tone a partition forms the
error ``e = y - h_a x_a - h_b x_b`` and accumulates the gradient
``g_s += e conj(x_s)`` and the input power ``p_s += |x_s|^2``. After the
group's last tone it writes back ``h_s += mu g_s / (p_s + delta)``, applies
the calibration of the group's 20 MHz segment and advances the station's
steering vector by one power-iteration step on the downlink channel
``h_dl[k] = conj(c[seg][k] h_s[k])``, that is ``u = h_dl (h_dl^H v)`` and
``v = u / |u|``. The vector is sent to the precoder, which applies it without
conjugation. Section 4 defines every step to the bit, and the reference model
(``model/``) follows it.

The ports, words, registers and the outcome of colliding requests are given in
the interface document. This document covers how the block produces them.

1.1 Size
--------

The requirements estimate 27,000 cells a partition and 15,000 at the top,
about 231,000 in all. Synthesis with ``NUM_CMUL`` at its smallest setting
of 4 corrects the plan to the sizes in the following table, which are
those of the sign-off runs of run 024. The 24 SRAMs are placed in
addition. Nothing was added to reach a size, and no
function was left out to cut one.

============ =============== ============== =============
Level        Estimate        Synthesis      Ratio
============ =============== ============== =============
svt_part     27,000          36,572         1.35
hati_svt     15,000          20,746         1.38
All levels   231,000         313,000        1.36
============ =============== ============== =============

The limits of both levels plan twice the estimate as a ceiling on the cell
count, because synthesis settings alone move a count by half.

The synthesis cell report of the partition in run 024 splits its cells by
unit as the following table gives. The four complex multipliers and the refresh unit
(the reciprocal, square root and normalizers of section 4.3) take half the
partition. The MAC holds the eight squarers of ``p_s`` beside the error and
gradient datapath, and the store holds the 256 entry-valid flip-flops with
their set and flush logic.

==================================== =========== ===========================
Unit                                 Cells       Module
==================================== =========== ===========================
Refresh, dividers and square root    11,231      ``part_refresh``, ``part_divider``, ``part_isqrt``
Complex multipliers, 4               8,207       ``part_cmul``
MAC with the squarers                7,042       ``part_mac``
Tone queue                           4,898       ``part_tone_queue``
Store, valid flip-flops, SRAMs       1,664       ``part_store``, ``svt_sram_*``
Egress                               671         ``part_egress``
Group control and bound              65          ``part_group``, ``part_group_bound``
Port registers and pipeline          2,794       ``svt_part``
Total                                36,572      three of them SRAM macros
==================================== =========== ===========================

In the same synthesis of the top, the calibration table takes 5,028 cells,
the distributor 2,524, the four strip stages 4,854, the egress with its
column and port skids 3,650, the AXI registers 1,343 and their seven event
counters 942.

2 Tone distribution
===================

2.1 Deal
--------

A 320 MHz symbol has 3,984 tones, or 249 groups. Group ``g = tone[11:4]`` is
stored as local group ``l = g div 8`` in partition

    ``p = (g + g div 8) mod 8``.

The deal is round-robin within every block of eight groups, and its first
partition advances by one from block to block. A partition's successive groups
are therefore at least seven groups (336 cycles at one tone every 3 cycles)
apart, also across the end of a symbol, where plain ``g mod 8`` would give
group 248 and the next symbol's group 0 to one partition back to back. The
egress restores ``g = 8 l + ((p - l) mod 8)``. A partition holds 8 stations by
32 local groups, 256 entries, at address ``{station[2:0], l[4:0]}``.

2.2 Distributor
---------------

``svt_ingress`` registers the decoder port, decodes the group, and sends the
tone to its partition with the following fields of ``ti_data``.

=========== ============ ================================================
Bits        Field        Meaning
=========== ============ ================================================
95:0        y            as ``dec_data[95:0]``
119:96      x_a          as ``dec_data[119:96]``
143:120     x_b          as ``dec_data[143:120]``
151:144     stations     as ``dec_data[151:144]``
156:152     local group  ``tone[11:7]``
157         last         ``tone[3:0] == 15``
158         restart      see below
=========== ============ ================================================

With the last tone it sends ``ti_cal``, the four coefficients of the tone's
segment, antenna 0 in bits 23:0 (I in 11:0, Q in 23:12) up to antenna 3 in
bits 95:72.

The distributor keeps, for each partition, the local group and position of
the last tone that it sent, and whether that tone closed its group. It sets
``restart`` when a tone has the same local group as an open group of its
partition and a position not above that group's previous tone. The restart
aborts the open group before the tone is used, so a cut-off group is never
merged with the same group of the next packet.

Each partition has an 8-entry tone queue. The distributor holds one credit
counter per partition, starts it at 8, spends one credit for each tone sent and
gets one back for each ``ti_credit`` pulse. A tone waits at the port register
while its partition has no credit. The distributor also sends no last tone to
a partition while an earlier last tone is still in that partition's queue,
because the partition holds one calibration set at a time. In normal traffic
neither wait occurs.

While the enable is low, tones are still accepted, and a tone that leaves the
port register with the enable clear is discarded and counted as dropped. The
tone bus passes one register stage (``svt_strip_stage``) at the centre of each
column on its way to the column's two partitions.

3 Partition
===========

3.1 Groups
----------

A partition works on one group at a time, in the order in which its tones
arrive. Tones are taken from the queue in order, and each is handled as
follows.

1. When both slots of the tone carry the same valid station, slot b is
   cleared and the tone is counted as a conflict.
2. When the tone has the restart flag, or a local group other than the open
   group's, or would be the 17th tone of the open group, the open group is
   aborted and counted. An aborted group writes nothing back and sends no
   vector. The tone then opens a new group.
3. The group's station pair is fixed by its first tone in which a slot carries
   a valid station. Slot a takes that tone's slot a (if valid) and slot b its
   slot b (if valid). A slot without a station stays inactive for the group.
4. A tone is left out of the gradient and the power, and counted as dropped,
   when one of its valid slots names a station other than the group's station
   in that slot, or names a station in a slot that the group has inactive.
   Otherwise the tone is used, with ``x_s`` of a slot without a valid station
   taken as zero.
5. The tone with ``last`` set closes the group, whether it is used or not, and
   the group is counted. Its active slots are then refreshed (section 4.3).

When the enable is low, the open group is aborted unless its refresh has
started, and every tone taken from the queue is dropped and counted. A group's
refresh starts when its last tone is taken, so a closed group is never aborted
by the enable. Tones dropped while the enable is low count in DROPPED alone,
also when both slots name one station.

Every tone taken into the open group counts towards its 16 tones, whether it
is used or left out (rule 4). The 16-tone bound of rule 2 is the partition's
own, from release 1.1 on. In ``hati_svt`` it never acts: the distributor sets
the restart flag on a tone whose position is not above that of the previous
tone of the open group (section 2.2), and positions run from 0 to 15, so no
group reaches a 17th tone. The partition holds the bound itself because it is
handed off as a block of its own, and the accumulators of section 4.1 are
sized for 16 tones. The 17th tone is handled as the restart flag handles a
tone, rather than being dropped or closing the group, because both of those
would use a group whose last tone never came: the restart keeps the rule that
only a tone with ``last`` set closes a group, and an aborted group writes
nothing back. A run of 32 full-scale tones with ``last`` on the 32nd tone
therefore ends as an aborted group of 16 tones and a closed group of the last
16, and no power wraps.

A group reads both stations' ``h`` and ``v`` from the SRAMs once its pair is
fixed, and writes all three words of each refreshed station back after the
refresh. The next group's reads wait for the previous group's write-back, so a
read never sees an entry that is still being refreshed. Entry validity is held
in 256 flip-flops, so that reset and flush need no SRAM walk and no read
returns power-up contents. An invalid entry reads as ``h = 0`` and age 0, and
has no stored ``v``.

A flush clears the valid bits of every entry of the stations in its mask. When
it hits a station of the open group, that slot is marked. A marked slot writes
nothing back and sends no vector, so a flushed entry never becomes valid again
from old data. A flush that reaches a partition in the cycle its open group's
pair is fixed is taken after the pair decision, so it marks the slots of the
flushed stations as a later flush does.

3.2 Output
----------

A refreshed slot that did not hit the floor sends one vector, slot a before
slot b. The partition's two-entry output buffer holds vectors while the egress
is busy, and the refresh waits for a free entry. The top merges the two
partitions of each column in a skid buffer at the column centre, and
``svt_egress`` takes the four columns round-robin and adds the partition
number.

4 Arithmetic
============

4.1 Formats
-----------

Every value is a two's-complement integer. A value ``Qm.n`` has ``m`` integer
bits (sign included) and ``n`` fraction bits. ``a >> s`` is an arithmetic shift
to the right, which rounds towards minus infinity. ``sat_W(a)`` clamps ``a`` to
the range of a ``W``-bit signed integer. ``clrsb_W(a)`` is the number of bits
below the sign bit of the ``W``-bit value ``a`` that equal the sign bit (``W-1``
for 0 and for -1). For a complex vector ``z``, the block shift
``L(z) = min clrsb_W`` over the real and imaginary parts of all its elements.
``A * B`` is the complex product, and ``A * conj(B)`` the product with ``B``
conjugated, each computed exactly.

The formats are given in the following table.

================== ======== ================ =====================================
Quantity           Width    Format           Note
================== ======== ================ =====================================
``y[k]``, ``x_s``  12 + 12  Q1.11            from the ingress word
``h_s[k]``         24 + 24  Q3.21            SRAM: high 16 bits in the 256x128,
                                             low 8 in the 256x64
``H[k]``           16 + 16  Q3.13            ``h >> 8``, the multiplier operand
``c[k]``           12 + 12  Q2.10            calibration
``v[k]``           15 + 15  Q1.14            stored steering vector
age                8        unsigned         stored with ``v``
``g_s[k]``         34 + 34  integer, /2^24   gradient accumulator
``p_s``            28       unsigned, /2^22  power accumulator
``mu``             8        unsigned, /2^8   MU register
================== ======== ================ =====================================

The 256x128 channel word holds the high 16 bits of ``h[k]`` I and Q at bits
``32k+15:32k`` and ``32k+31:32k+16``. The 256x64 word holds the low 8 bits at
``16k+7:16k`` and ``16k+15:16k+8``. The vector word holds ``v[k]`` I at
``30k+14:30k``, Q at ``30k+29:30k+15`` and the age at 127:120.

4.2 Tone
--------

For a used tone, with ``H_a`` and ``H_b`` from the entries read for the group:

=================================================== ==========================
Step                                                Width
=================================================== ==========================
``P[k] = H_a[k] * x_a + H_b[k] * x_b``              30 bits, /2^24
``E[k] = sat_16(((y[k] << 13) - P[k]) >> 11)``      16 bits, Q3.13
``g_s[k] += E[k] * conj(x_s)``                      34 bits, /2^24
``p_s += x_s.i^2 + x_s.q^2``                        28 bits, /2^22
=================================================== ==========================

The accumulators start at zero when the group opens and cannot overflow over
16 tones, the most that a group takes (section 3.1).

4.3 Refresh
-----------

Each active slot that is not marked as flushed is refreshed in the following
steps. ``h`` is the entry read for the group and ``v``, age and valid its
stored vector, age and validity.

NLMS step:

1. ``q = p + 2^14`` (delta is 2^-8), ``z = clz_28(q)``,
   ``qn = (q << z) >> 16``, which lies in [2^11, 2^12).
2. ``r = floor(2^23 / qn)`` and ``w = mu r`` (20 bits).
3. ``lw = clz_20(w)`` and ``W = (w << lw) >> 9``, or ``W = 0`` and ``lw = 20``
   when ``w = 0``.
4. ``Lg = L_34(g)`` and ``G[k] = (g[k] << Lg) >> 18`` (16 bits).
5. ``D[k] = G[k] * (W + 0j)``, ``sh = lw + Lg + 1 - z``, and
   ``d[k] = D[k] >> sh`` for ``sh >= 0``, else ``D[k] << -sh``.
6. ``h'[k] = sat_24(h[k] + d[k])``, written back.

Calibration and power step:

7. ``HD[k] = conj((h'[k] >> 8) * c[k])`` (29 bits), ``Lh = L_29(HD)``,
   ``D16[k] = (HD[k] << Lh) >> 13``.
8. Start vector ``V[k] = v[k] >> 3`` for a valid entry, else
   ``V[k] = D16[k] >> 4`` (12 bits).
9. ``t = sum_k D16[k] * conj(V[k])`` (31 bits) and ``s = conj(t)``, which is
   ``h_dl^H v`` up to scale. ``Ls = L_31(s)``, ``S = (s << Ls) >> 19``
   (12 bits).
10. Floor: when ``t = 0`` or ``Lh + Ls > 40``, the step stops here. The entry
    is written with ``h'``, ``v = D16 >> 1`` and valid set, no vector is sent,
    and the event is counted.
11. ``u[k] = D16[k] * S`` (29 bits), ``Lu = L_29(u)``,
    ``U[k] = (u[k] << Lu) >> 13`` (16 bits).
12. ``n = sum_k (U[k].i (U[k].i >> 4) + U[k].q (U[k].q >> 4))``, the real
    part of ``U * conj(U >> 4)`` (31 bits, at least 2^24).
13. ``j = max(0, (bitlen(n) - 23) >> 1)``, ``m = n >> 2j``, which lies in
    [2^22, 2^24), ``sq = isqrt(m)`` and ``rs = floor((2^22 - 1) / sq)``,
    which lies in [1024, 2047].
14. ``v'[k] = sat_15((U[k] * (rs + 0j)) >> (10 + j))``, written back with
    valid set, and ``v'[k] >> 3`` is sent.

The age written back is 1 for an entry that was invalid, else the stored age
plus one, saturated at 255. The vector carries the new age saturated at 31.

Every product above has a 16-bit first operand and a 12-bit second operand, so
that the refresh runs on the partition's shared complex multipliers
(``part_cmul``). The tone step uses 16 of them per tone, and ``p_s`` uses the
MAC's own squarers. The reciprocal and square root of steps 2 and 13 are
restoring digit recurrences, exact to the floor.

5 Clocks, resets and modes
==========================

The clocks and modes are named as follows in every constraint and limits file.

=========== ====== ======== =================================================
Clock       Mode   Period   Source
=========== ====== ======== =================================================
clk         func   1.0 ns   port ``clk``
axi_clk     func   2.0 ns   divide-by-2 register, generated clock after it
axi_clk_out func   2.0 ns   generated clock on the output port
scan_clk    shift  10 ns    port ``clk``
=========== ====== ======== =================================================

``clk`` and ``axi_clk`` are synchronous, and paths between them are timed as
single-cycle paths with no synchronizer. Uncertainty is 30 ps for setup and
8 ps for hold, with 5% OCV derates. In ``shift`` mode ``scan_mode`` and
``scan_en`` are high, the AXI domain takes ``clk`` through the scan clock mux
and every clock gate is open.

Each reset pin is sampled as data by ``clk`` through five stages, with no
asynchronous clear, so assertion and release are both synchronous and a
metastable first stage never reaches a register or the divider. Only the
fifth stage of each synchronizer fans out. The divider is held low while the
fifth stages of both synchronizers are asserted, and each domain leaves reset
through two more register stages after its fifth stage. The divider therefore
restarts two cycles before either domain leaves reset, every AXI register sees
an ``axi_clk`` edge in reset, and a reset of one domain alone never stops the
other's clock. The AXI domain samples its delayed reset as a single-cycle path
from ``clk``. The core reset reaches the partitions through its two stages,
and the distributor and egress use a copy delayed alike, so both levels leave
reset in the same cycle. Every register but the ten synchronizer flip-flops
has a synchronous reset and is a scan flip-flop.

The minimum low time of each reset pin is 4 cycles of ``clk``. One cycle can
be lost where the first stage samples the edge, and the remaining three hold
the synchronized reset over at least one rising edge of ``axi_clk``, whose
period is two cycles, including the edge that follows the divider's restart
after a joint reset. The core's registers need one edge in reset, and the
partition pipeline delays the reset without shortening it.

6 Pipeline and latency
======================

The figures of this section assume one tone every 3 cycles at the decoder port.
With ``NUM_CMUL = 4`` the partition takes 4 cycles a tone, so a group's last
tone waits behind up to 15 cycles of queued work. The following budget runs
from the last tone's transfer at ``dec_`` to the last vector's transfer at
``pre_``. It must hold with no contention, at the end of a symbol and across
two back-to-back symbols.

=========================================================== ======
Segment                                                     Cycles
=========================================================== ======
port register, distributor, strip stage, partition input    5
queue wait behind the group's earlier tones                 15
per-tone MAC pipeline                                       7
refresh of two stations                                     36
second vector behind the first on one port                  1
partition output, strip merge, arbiter, port register       5
total, against 72                                           69
=========================================================== ======

A symbol takes 3,984 x 3 = 11,952 cycles at ingress, and its last vector
leaves about 70 cycles later, against 13,600.

7 Floorplan
===========

7.1 Partition
-------------

The partition outline is derived from its synthesized area. The first
synthesis gives 5,361 um2 of standard cells and 3,511 um2 of macros. The scan
flip-flops that replace the plain ones add 464 um2, and the tree, hold and
repeater cells add about 6% of the cell area. At the target of 53%, counted as
standard cells and macros over the core, the core is

    ((5,361 + 464) x 1.06 + 3,511) / 0.53 = 18,270 um2,

which the floorplan script rounds to a core of 144.72 x 128.52 um, on whole
rows and sites, in a die of 146.88 x 130.68 um. The first estimate of the
plan, 130 x 115 um, assumed 27,000 cells and is too small for the 38,357 that
synthesis gives.

The partition is drawn as a north-row partition (R0), with every signal pin on
its south edge, which faces the strip. The two ``fakeram_256x128`` macros
stand back to back at the middle of the north edge, the estimate's high word
with its pins facing west and the steering vector with its pins facing east.
The ``fakeram_256x64`` sits in the north-west corner facing east, so both
halves of the estimate share one channel of logic. The tone queue and the MAC
sit along the south edge, and the refresh between them and the macros.

7.2 Top
-------

The partitions stand in two rows of four with plain channels of 10 um
between them. The north row is placed R0 and the south row MX, so every
partition's pins face the strip of top logic that runs east to west between
the rows. The strip is 40 um tall. At 30 um, global routing overflowed along
the partitions' pin edges. The decoder pins are on the west edge, the precoder pins on
the east edge, and the AXI, clock and reset pins on the south edge at the
middle. The branch gates are placed by the floorplan at the column centres.
The units of the strip are placed by timing-driven global placement within
the strip, with no region of their own. In the top layout of runs 009 to 011
the distributor's input register lies at the decoder pins and its deal logic
beside the calibration table in the west half, each ``svt_strip_stage``
spreads around its column, the egress lies between columns 2 and 3, and
``svt_axi_regs``, ``svt_clock_reset`` and the root of the clock tree lie at
the middle above the central channel. The following table gives the extent
of each unit along the strip, as cell origins from the west edge of the die
(627.70 um wide), from ``scripts/strip_units.py`` on the routed top.

=================== ====== ====== ======
Unit                10%    Median 90%
=================== ====== ====== ======
Distributor         29.9   229.6  293.3
Calibration table   242.7  271.7  304.9
Strip stage 0       38.6   188.0  311.7
Strip stage 1       194.1  264.3  341.3
Strip stage 2       349.9  417.4  433.0
Strip stage 3       400.1  496.6  586.3
Egress              322.6  425.9  498.1
AXI registers       256.7  315.1  331.7
Clock and reset     218.9  310.1  355.3
=================== ====== ====== ======

The strip picture (``doc/strip.png``) shows the units in colour, and the
clock picture (``doc/clock_tree.png``) the H-tree on M6 and M7 with the
eight partition branch gates.

8 Clock distribution
====================

A scripted H-tree on M6 and M7 runs from ``clk`` at the south edge through the
central channel to the root at the strip's centre. It splits east and west on
M6 to the centres of the two halves, again to the four column centres, and
runs on M7 north and south to one tap per partition, at the partition's clock
pin. Each partition branch has its clock gate (``u_gate_part<p>``) at its
column centre, and the top logic hangs on gated branches of the same depth,
so every branch has the same cells. The top leaves are balanced to the
partitions' own mean insertion, so ports between the levels see only OCV.

A partition branch is enabled while a tone or a flush is in flight to it,
while the partition asserts ``st_busy``, and during reset. With no traffic
only the trunk above the gates toggles.

The following table gives the clock targets.

=================================== ===========
Target                              Limit
=================================== ===========
tap arrivals, SS and FF             within 20 ps
insertion delay, ``clk``            600 ps
insertion delay, ``axi_clk``        700 ps
flat skew                           100 ps
=================================== ===========

Tap arrivals are read at the first cell that each partition's clock pin
feeds. Flat skew is the global spread of the clock's arrival, the mean of
its early and late edge, over every flip-flop of both levels that the clock
reaches, which bounds the skew of any launch and capture pair. The divider
is the source of ``axi_clk`` and is clocked from the trunk, ahead of the
leaves, so that the AXI branch meets its insertion delay: it is left out of
the spread, its offset is reported on its own, and its one data path, the
reset hold from the synchronizers, is timed with every other path.

8.1 Branch gate closing
-----------------------

Traffic has stopped at the ``clk`` edge T0 of the last transfer on the
decoder, precoder and AXI ports, provided that the last tone dealt to each
partition was the last tone of its group (position 15) and that every group
has been answered. The busy bit of STATUS then reads 0 from cycle T0 + 2 on.
AXI reads do not count as traffic for the busy bit. A flush counts as traffic
until its write response is taken. Cycle T0 + N is the cycle that follows
edge T0 + N, and a gate is closed when its enable register (the ICG enable)
is low. The limits hold in functional mode, for traffic that stops at least
10 cycles after both reset pins have risen, because every gate is held open
until the reset has passed the synchronizer and the reset pipe.

The following table gives the cycle from which each gate must stay closed
until the next request.

===================  ===============  ==============================================  ======  ======================================================================
Gate                 Branch           Enable term                                     Closed  Derivation
===================  ===============  ==============================================  ======  ======================================================================
``u_gate_part<p>``   ``u_part<p>``    tone, ``ti_valid``, flush, ``st_busy``,         T0 + 3  A flush response is taken two cycles after ``cfg_flush_next`` at the
                                      ``vo_valid`` of partition p                             earliest, and ``st_busy`` holds two more cycles. A partition is idle
                                                                                              five edges before its last vector reaches the precoder port.
``u_gate_strip<c>``  ``u_strip<c>``   both partitions' terms, deal, credits, merge    T0 + 3  The partition terms end as above, and the merge register empties two
                                      buffer                                                  edges before the precoder transfer.
``u_gate_ingress``   ``u_ingress``    ``ready_next``, ``dec_ready``, port register,   T0 + 3  A tone dropped while disabled leaves the port register at T0 + 1 and
                                      credits outstanding                                     ``dec_ready`` falls one edge later. Credits of dealt tones are back
                                                                                              long before their vectors leave.
``u_gate_egress``    ``u_egress``     column skids, port register, ``column_valid``,  T0 + 1  The last vector empties the port register at T0.
                                      ``vo_valid``
``u_gate_count``     event counters   core activity, event pulses                     T0 + 3  The event of the last transfer is registered one cycle after it, and
                                                                                              the counter takes the edge after the pulse. A flush ends as above.
``u_gate_cal``       ``u_cal_table``  ``cal_write``, AXI reset                        T0      ``cal_write`` lasts the AXI cycle after the write is accepted, and the
                     (``axi_clk``)                                                            response is taken at least one AXI cycle later.
===================  ===============  ==============================================  ======  ======================================================================

Every gate opens again in time for the first edge of its branch that must
capture new traffic. Each enable is registered on the free-running clock
from terms that announce the traffic one cycle ahead: ``dec_valid`` for the
distributor (``dec_ready`` rises one edge before the first tone is taken),
the distributor's deal for the strip and the partitions, ``cfg_flush_next``
for a flush, the event pulses for the counters and ``cal_write``, which is
not registered, for the calibration table. The partition has no clock gate
of its own, so a partition's whole tree stops with ``u_gate_part<p>``.

9 Power and layers
==================

Partitions route signals on M1 to M5, with their grid and supply pins on M5.
The top routes signals on M1 to M7 and adds an M8 and M9 mesh fed from
flip-chip bump points over the die, which are declared as the grid's
sources. The static IR-drop limit of 3% of the supply is shared between the
levels, because their drops add: 1.0% inside a partition, measured from its
M5 pins, and 2.0% at the top, measured from the bumps to the partitions' pins
and the top's cells. For the analysis each ``fakeram_256x128`` is taken at
4 mW and each ``fakeram_256x64`` at 2.5 mW.

10 Scan
=======

Every register but the ten reset synchronizer flip-flops is a scan
flip-flop, and every clock gate is open in scan mode. Chains hold at most 400
flip-flops and stay inside one level. The first synthesis gives 6,358
registers a partition and 5,668 at the top, so the partition has 20 chains and
the top 18, at most 318 and 315 flip-flops a chain, with over 20% headroom.
In the layout of run 009, after scan replacement, a partition holds 6,926
scan flip-flops on its 20 chains and the longest chain of either level has
347, within the limit of 400.
Scan outputs are held low outside ``scan_mode``.

11 Partition port budgets
=========================

One set of port budgets holds for all eight placements of the partition.
Each budget is the share of the period spent outside the partition, counted
from the mean clock arrival at the partition's registers, so the insertion
delay of the tree cancels and only OCV on the clock paths remains between
the levels. The following table gives the budgets of each interface.

=================== =================================================== ====== ====== ======== ========
Interface           Ports                                               Dir.   Mode   Setup    Hold
=================== =================================================== ====== ====== ======== ========
Tone                ``ti_valid``, ``ti_data``, ``ti_cal``               in     func   400 ps   30 ps
Tone                ``ti_credit``                                       out    func   400 ps   0 ps
Vector              ``vo_valid``, ``vo_data``                           out    func   400 ps   0 ps
Vector              ``vo_ready``                                        in     func   400 ps   30 ps
Control             ``cfg_*``, ``rst_n``                                in     func   400 ps   30 ps
Status              ``st_busy``, ``st_group``, ``st_err_*``             out    func   400 ps   0 ps
Scan                ``scan_in``, ``scan_en``, ``scan_mode``             in     func   400 ps   30 ps
Scan                ``scan_out``                                        out    func   400 ps   0 ps
Every input         all of the above                                    in     shift  5000 ps  30 ps
Every output        all of the above                                    out    shift  5000 ps  0 ps
=================== =================================================== ====== ====== ======== ========

The setup budget is the external delay for the late check (an input delay
with ``-max``, an output delay with ``-max``) and the hold budget the one for
the early check (``-min``). At 1.0 ns and 30 ps of setup uncertainty, an input
budget of 400 ps leaves 570 ps for the path from the pin to its first
register inside the partition, which lies at the pin edge, and an output
budget leaves the same for the path from the last register to the pin. The
top has 400 ps, less its uncertainty, for the path from its column register
to the partition pin, which covers the longest strip wire, from the column
centre to the farthest partition pin (about 150 um), with repeaters. The
top's leaves are balanced to the partitions' mean insertion, and the tap
arrivals lie within 20 ps of each other, so the launch and capture clocks of
a boundary path differ by OCV and tap spread alone.

For hold, an input budget of 30 ps asks the top to change a partition input
no earlier than 30 ps after the mean arrival, which the clock-to-output delay
of its launch register and the wire to the pin give at FF, and lets the
partition repair its own input paths against 30 ps less its 8 ps of hold
uncertainty. An output budget of 0 ps leaves all hold repair of the
partition's outputs to the top's capture path. In shift mode the period is
10 ns, so half of it is given to each side for setup, and hold is budgeted as
in functional mode.

The flat timing of both levels, with every partition instance on the
parasitics of the partition's sign-off run and the top on its own, proves
the budgets at every placement. The following table gives the worst slack
of the paths through each placement's pins, by mode and corner, in run
024.

========= ======== ======== ======== ======== ======== ======== ======== ========
Placement Func     Func     Func     Func     Shift    Shift    Shift    Shift
          setup SS hold SS  setup FF hold FF  setup SS hold SS  setup FF hold FF
========= ======== ======== ======== ======== ======== ======== ======== ========
u_part0   88.4     59.5     500.2    27.6     4506.4   59.9     4715.2   27.5
u_part1   151.8    55.5     552.0    19.3     4458.1   55.9     4700.4   19.2
u_part2   168.8    58.8     524.9    27.3     4471.2   59.3     4720.1   27.2
u_part3   108.8    70.4     470.4    35.5     4514.0   70.8     4737.8   35.4
u_part4   151.7    71.6     508.5    30.9     4489.0   72.1     4697.0   30.8
u_part5   183.6    66.3     559.2    29.4     4473.3   66.7     4701.1   29.3
u_part6   173.2    69.9     522.8    34.7     4461.8   70.3     4722.6   34.6
u_part7   107.0    69.8     468.7    38.8     4459.3   70.3     4715.7   38.7
========= ======== ======== ======== ======== ======== ======== ======== ========

Every figure is in ps and positive. The worst boundary setup at SS is
88.4 ps (``u_part0``), and the worst boundary hold at FF 19.3 ps in
functional mode and 19.2 ps in shift mode (``u_part1``).

12 Verification
===============

The reference model (``model/svt_model.py``) follows sections 2 to 4 to the
bit and writes the test cases in ``tests/cases/`` with its generator. The
self-checking testbench (``tb/hati_svt_tb.sv``) plays each case at the
block's ports and compares every vector with the model's, in order within
each partition. Its runs are listed in the following table.

================ ================================================================
Run              Content
================ ================================================================
workload         two back-to-back full symbols at one tone every 3 cycles, then
                 an idle window; gives the symbol and group-latency figures;
                 ends with partitions 3 and 7 competing at the merge while
                 ``pre_ready`` is low 99% of the time
random           random stations, groups and gaps with precoder backpressure,
                 the same competing phase, then single-tone groups to all
                 eight partitions back to back with ``pre_ready`` held low and
                 then high about one cycle in ten
group_rules      every open-group rule of section 3.1, including a cut-off
                 group restarted with other stations and the enable cleared
numerics         a receive chain at zero, a zero calibration coefficient, a
                 small MU, the floor, saturation and MU of zero
flush            a flush in mid-group, then a restart from zero; a flush of
                 slot b's station that reaches the partition in the cycle of
                 the pair decision, and one edge before and after it, for a
                 pair fixed by the first tone, by a later tone, by a restart
                 and by a tone of another local group
axi              every register, byte strobes, unmapped addresses and the
                 calibration staging rule in traffic; counter reads timed on
                 the update edge and one edge before it
reset_core       core reset alone in mid-traffic, a tone in the first cycle after;
                 every counter, FLUSH and four unlisted addresses read during
                 a core reset of 120 cycles, then STATUS, CTRL, MU and the
                 calibration table in a second one; a vector taken at the
                 precoder port at the last edge before the core reset reaches
                 the egress, and one edge before and after it, each followed
                 by reading every counter
reset_axi        AXI reset alone in mid-traffic, an access in the first cycle after
reset_both       both resets at the minimum length, with each pin first and at
                 each phase of ``axi_clk``, from a random start state
reset_phase      each reset at every cycle of an AXI write, a read and a write
                 of one address in one cycle, writes with the response held,
                 and AXI accesses in scan mode
backpressure     the workload with long precoder stalls
sweep            every entry of every partition after reset, queues backed up
================ ================================================================

A second testbench (``tb/part/svt_part_tb.sv``) drives ``svt_part`` alone
with the case ``part_bound``, which the generator writes from the model's
partition. The case holds normal groups of 16 tones among groups of 17 tones,
runs of 32 full-scale tones, a 17th tone that is left out or carries the
restart flag, and later groups of the same stations that read back every
write-back. The testbench drives every input through its reset and
requires every status output, ``vo_valid`` and ``ti_credit`` to stay low for
16 cycles after it. It follows the distributor's rules for credits and
calibration, holds ``vo_ready`` low for long and random stretches, and
compares every vector, each event count at twelve checkpoints and at the end,
and the credits. ``make check-part-bench`` runs it in the simulator on the RTL
and on a copy whose group bound is cut off, which must fail.

Every run checks the merge bound of the interface specification (section
5.1) between the two vectors of each refresh, and fails if its case holds
such pairs and none was checked. The last phase of the random run keeps
every column full, so the total between the two vectors of a refresh is set
by the round robin alone. ``make check-merge-bound`` also runs the random
case on a copy of the RTL whose round robin leaves its pointer unchanged
when column 3 is taken, so that column 3 keeps the port while it has vectors
ready. That copy must fail the total bound and no other check.

The sign-off's fault list also plants a copy whose egress keeps its
``vector_sent`` event register through a core reset, so that a vector taken
at the last edge before the reset reaches the egress is counted after it.
The reset_core run must fail on that copy, on its read of VECTORS.

The clock gates and the refresh's normalizer are also watched from inside.
``make check-monitors`` binds monitors into the RTL and runs the workload,
numerics and reset_phase cases. It checks the gate closing bounds of section
8.1 in every quiet stretch, and that the power normalizer never sees an
input below 2^14 where its shift is used. The testbench cannot do this,
because it sees only the ports, and a gate held open changes power only.

A few mutants of the sign-off's draws change nothing at the ports. A stored
vector's three lowest bits are never read, because the next power step
takes ``v >> 3``. The shift ``z`` of step 1 of section 4.3 is never formed
for ``q`` below 2^14, because the power accumulator starts each group at
delta and adds at most 16 squares of at most 2^23, as the distributor starts
a new group on a tone that is not above the previous one. A change to ``z``
for smaller values is therefore never seen. ``make proof-mutant-8`` proves
such a mutant equal to the frozen refresh with the power inputs held at 2^14
or more. From release 1.1 the partition also bounds each group at 16 tones
(section 3.1), which the partition testbench checks. The formal chain of
``make formal-mutant-8`` still starts from the distributor's bound.

13 RTL freeze
=============

The RTL is frozen at the commit that declares it in the README. Later RTL
changes need a reason from a report, a review or a failing test, named in
their commit.
