.. ============================================================================
.. integration.rst  Notes for chip integration of Hati-SVT
.. ============================================================================

=============================
Hati-SVT integration notes
=============================

1 Hand-off set
==============

Hati-SVT is delivered as one hardened block, ``hati_svt``, that contains
eight copies of the hardened partition ``svt_part``. ``make handoff`` gathers
the views of each level, once both sign-off runs have passed, into a folder
of its own under ``build/handoff``. Each folder holds ``COMMIT``, the commit
that built it with any tracked file that differed from it, and
``SHA256SUMS``, the checksums of every other file. Every file of a set is
made by the ``make signoff`` run that gathers it, at the commit in
``COMMIT``, and the release record in ``runs/`` gives the run and the
checksums of the release's set. The top's netlist
instantiates ``svt_part`` eight times, and each instance takes the
partition's netlist and parasitics. The following table lists the files of
the partition's folder, ``svt_part``.

============================= ==================================================== ==========================
File                          Content                                              Made by
============================= ==================================================== ==========================
``svt_part.gds``              merged layout with fill, SRAMs as empty boxes        GDS stage
``svt_part.lef``              abstract, neighbouring shapes merged                 views stage, SS session
``svt_part_top.lef``          the abstract that the top is laid out with           top's abstract step
``svt_part_<c>.lib``          timing model of corner ``<c>``                       views stage, one session a corner
``svt_part.v``                netlist, without tap, fill and decap cells           views stage
``svt_part_<c>.spef``         parasitics of corner ``<c>``                         partition's sign-off run
``svt_part_<m>_<c>.sdc``      stand-alone constraints of mode ``<m>`` at ``<c>``   hand-off constraints stage
============================= ==================================================== ==========================

The following table lists the files of the top's folder, ``hati_svt``.

=============================== =============================================== =================================
File                            Content                                         Made by
=============================== =============================================== =================================
``hati_svt.gds``                merged layout with the eight partitions         GDS stage
``hati_svt.lef``                abstract, ``VDD`` and ``VSS`` on the M9 straps  views stage, SS session
``hati_svt_<c>.lib``            timing model of corner ``<c>``                  views stage, one session a corner
``hati_svt.v``                  netlist down to the partition instances         views stage
``hati_svt_<c>.spef``           parasitics of corner ``<c>``, to the partitions top's sign-off run
``hati_svt_<m>_<c>.sdc``        stand-alone constraints of mode ``<m>`` at      hand-off constraints stage
                                corner ``<c>``
``tap_arrival_{slow,fast}.txt`` arrival at each partition tap and at the top's  tap report, one session a corner
                                leaves, with their spread
``htree.tcl``                   the script that builds the H-tree               top's H-tree stage
``tap_report.tcl``              the script that writes the tap report           tap report
``port_budgets.rst``            partition port budgets, their derivation and    specification, section 11
                                the flat proof at each placement
``placements.txt``              boundary slack of each partition placement      flat timing check
``flat_timing.txt``             figures of the flat timing check, by mode and   flat timing check
                                corner
``idle_power.txt``              figures of the idle-power check                 idle-power check
``integration.rst``             these notes                                     repository
=============================== =============================================== =================================

The corner ``<c>`` is ``slow`` (SS), ``typical`` (TT) or ``fast`` (FF), and
the mode ``<m>`` is ``func`` or ``shift``. The
two scripts run inside the repository's layout flow, whose common settings
they read, and are delivered as the record of how the tree was built and
measured. The text files of the flat timing and idle-power checks hold the
lines that the checks printed. The
SPEF files are the extraction of the sign-off run itself, so that the
delivered set times exactly as signed. The kit has one set of RC rules for
every corner, so the three SPEF files of a level are equal. Each timing model is written in a
session with only its own corner loaded, from the functional constraints
without driving cells, so that the fast model never carries slow
clock-to-output delays and no port driver is counted into the arcs.
``scan_en`` and ``scan_mode`` are left free there, so that the models keep
the scan arcs, and the chip's constraints hold them by case analysis as the
constraints of each mode do. The top's timing model times each partition
by the partition's model of the same corner.

The constraints of each mode and corner stand alone. Their port budgets
are plain numbers, counted from the mean clock arrival at the registers of
the signed layout as timed at that corner, and a comment in each file names
the register that gives the arrival. The clock insertion differs by about
200 ps between SS and FF, so a file must be used at its own corner only.
``make check-handoff-sdc`` reads each of them in a fresh timing session
with the delivered netlist, the models and SPEF of its corner and the
kit's libraries of that corner alone, and compares the worst setup and
hold slack with the sign-off run's figures of that mode and corner. The kit's clock gates carry a condition on ``ENA`` and
``SE`` on their ``CLK`` to ``GCLK`` delay arcs, and with ``SE`` held high in
shift mode OpenSTA then passes no clock edge through a gate and leaves every
register behind it untimed. The check therefore reads the sequential
libraries from copies without that condition on the delay arcs. With the
kit's own copies the top's shift hold reads 41.3 ps where 32.7 ps was
signed.

The partition abstract merges neighbouring shapes into obstructions (a bloat
of twice the minimum spacing), which keeps the top's router out of narrow
gaps inside the partition. Its edge pins end 84 nm inside the partition,
where each pin's own M5 stub goes on as obstruction, and a pin end that
meets an obstruction breaks the M5 end-of-line keep-out in a check of the
top. The top is therefore laid out with its own copy, ``svt_part_top.lef``.
In it the drawn stub that continues each edge pin, up to its via into the
partition, is part of the pin's port, and within 0.2 um of each pin and its
stub the obstructions are the drawn metal of the abstract written without
merging. Elsewhere the merged obstructions stand unchanged. A chip that
places ``hati_svt`` needs neither partition abstract.

The partition bounds each of its groups at 16 tones on its own. A tone that
would be the 17th of the open group aborts that group, which is counted,
and opens a new group, as a tone with the restart flag does. Every tone
taken into the group counts, whether it is used or left out. Behind the
distributor of ``hati_svt`` the bound never acts, and a design that drives
``svt_part`` without it needs no bound of its own.

The following figures rest on estimates. The SRAMs are the kit's
``fakeram`` macros, with a typical timing view only and no drawn layout
(section 4.4), so every path through an SRAM is an estimate, and the IR
drop takes assumed SRAM power (section 6.2). The partition's timing models
are characterized on the views stage's own extraction, which differs from
the sign-off's. The boundary between the levels is therefore proved by
flat timing on the sign-off's extraction of both levels (Hati-SVT specification, section 11, and ``placements.txt``).

2 Clocks and resets
===================

``hati_svt`` runs from one clock pin, ``clk``, at 1.0 GHz. The AXI4-Lite
registers run at half that rate on ``axi_clk``, which a divider register in
the block derives from ``clk`` and which leaves the block on
``axi_clk_out``. The two reset pins are asserted low and are asynchronous to
``clk``. The following table lists these pins.

=============== ==== =============== =============================================
Pin             Dir  Edge, layer     Function
=============== ==== =============== =============================================
``clk``         in   south, M7       core clock, and scan clock in shift mode
``rst_n``       in   south, M5 or M7 core reset, asserted low
``axi_rst_n``   in   south, M5 or M7 AXI reset, asserted low
``axi_clk_out`` out  south, M5 or M7 forwarded AXI clock, ``clk`` divided by two
=============== ==== =============== =============================================

``clk`` is placed at the middle of the south edge, at the mouth of the
central channel that leads the trunk of the clock tree to the strip. The
other three pins lie within 30 um of it, among the AXI pins.

2.1 Clocks
----------

The block is signed off in a functional mode (``func``) and a scan shift
mode (``shift``). The following table gives the clocks of each mode.

=============== ====== ======== ================================================
Clock           Mode   Period   Defined at
=============== ====== ======== ================================================
``clk``         func   1.0 ns   pin ``clk``
``axi_clk``     func   2.0 ns   scan clock mux behind the divider, ``clk`` / 2
``axi_clk_out`` func   2.0 ns   pin ``axi_clk_out``, a copy of ``axi_clk``
``scan_clk``    shift  10 ns    pin ``clk``
``axi_clk_out`` shift  10 ns    pin ``axi_clk_out``, ``scan_clk`` through the mux
=============== ====== ======== ================================================

Every clock has an uncertainty of 30 ps for setup and 8 ps for hold, and
delays are derated by 0.95 on early and 1.05 on late paths. ``clk`` and
``axi_clk`` are synchronous, and paths between them are timed as
single-cycle paths. The reset pins are the only asynchronous inputs.

The clock tree of the top (Hati-SVT specification, section 8) gives ``clk``
an insertion delay of 530.7 ps at the slow corner and 330.8 ps at the fast
corner in the signed layout (flat timing check, runs 021 and 023).

2.2 Port timing
---------------

Each interface has an external budget, the share of the period that is
spent outside the block. An input's max and min are the latest and the
earliest time after the reference edge at which a new value may reach the
pin. An output's max is the time before the next reference edge that is
left to the wire and the receiving register, and its min is the hold that
the receiver may need after the edge. The following table gives the
budgets.

========= ========================================= ==== ===== ======== ======== =============== ===============
Interface Ports                                     Dir  Mode  Max (ps) Min (ps) Clock           Counted from
========= ========================================= ==== ===== ======== ======== =============== ===============
Decoder   ``dec_valid``, ``dec_data``               in   func  450      0        ``clk``         mean arrival
Decoder   ``dec_ready``                             out  func  450      0        ``clk``         mean arrival
Precoder  ``pre_ready``                             in   func  400      0        ``clk``         mean arrival
Precoder  ``pre_valid``, ``pre_data``               out  func  400      0        ``clk``         mean arrival
AXI4-Lite ``s_axi_*`` inputs                        in   func  1,100    0        ``axi_clk_out`` edge at the pin
AXI4-Lite ``s_axi_*`` outputs                       out  func  1,100    0        ``axi_clk_out`` edge at the pin
Scan      ``scan_in``, ``scan_en``, ``scan_mode``   in   func  100      0        ``clk``         mean arrival
Scan      ``scan_out``                              out  func  100      0        ``clk``         mean arrival
All       ``scan_in`` and the functional inputs     in   shift 5,000    0        ``scan_clk``    mean arrival
All       ``scan_out`` and the functional outputs   out  shift 5,000    0        ``scan_clk``    mean arrival
========= ========================================= ==== ===== ======== ======== =============== ===============

A budget marked mean arrival counts from the mean arrival of its clock at
the block's registers, behind the clock tree, and not from the ``clk`` pin. The chip's registers at these ports must be
clocked at that arrival, so the chip's tree must reach the block's ``clk``
pin earlier than them by the block's insertion delay. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to carry
10 fF.

In functional operation ``scan_mode`` and ``scan_en`` must be held low, as
the functional constraints hold them by case analysis. Their budget and that
of the other scan pins is a tenth of the core period, because ``scan_en``
keeps every scan path out of capture in this mode.

2.3 Forwarded AXI clock
-----------------------

The divider toggles on every rising edge of ``clk``, and its output reaches
the AXI registers through the scan clock mux. ``axi_clk_out`` is driven from
the same mux output, so the master receives the clock of the AXI registers at
500 MHz, with a rising edge on every second rising edge of ``clk``. The
master must be clocked from ``axi_clk_out`` and must meet the ``s_axi_*``
budgets of section 2.2 at the block's pins. The delay from ``axi_clk_out``
to the master's registers is part of the master's share, because these
budgets count from the rising edge of ``axi_clk_out`` at the block's pin. ``axi_clk_out`` stops low
while both resets are asserted (section 2.4), and in shift mode it carries
the scan clock.

2.4 Resets
----------

Each reset pin is sampled as data by ``clk`` in a five-stage synchronizer
without asynchronous clear. Assertion and release therefore both take
effect synchronously, and ``clk`` must run while a reset is asserted. Each
domain leaves reset through two more register stages after the fifth. The
following table gives the reset timing.

============================================= ==================================
Item                                          Value
============================================= ==================================
minimum low time, each pin                    4 cycles of ``clk``
``clk`` while a reset is asserted             running
phase of either pin against ``clk``           any
synchronizer depth                            5 stages, then 2 more per domain
delay from pin to first stage                 1,000 ps at most, no hold check
============================================= ==================================

The Hati-SVT interface, section 6, gives what each reset clears, when
each domain leaves reset, what the decoder and the AXI master must do until
then, and how ``axi_clk_out`` behaves while both resets are asserted.

3 Test
======

Every register of the block is a scan flip-flop, except the ten flip-flops
of the two reset synchronizers. The scan ports are listed in the following
table under their names in the RTL.

============= ==== ===== ====================================================
Port          Dir  Width Function
============= ==== ===== ====================================================
``scan_mode`` in   1     test mode
``scan_en``   in   1     shift enable
``scan_in``   in   178   chain inputs, ``scan_in[177:0]``
``scan_out``  out  178   chain outputs, ``scan_out[177:0]``
============= ==== ===== ====================================================

The two control pins select the operation as the following table gives.

============= =========== ========================================================
``scan_mode`` ``scan_en`` Operation
============= =========== ========================================================
0             0           functional, ``scan_out`` held low
1             1           shift on ``clk``, period 10 ns
1             0           capture, covered by no constraint set
============= =========== ========================================================

With ``scan_mode`` high every clock gate is held open, and the AXI domain
takes ``clk`` through the scan clock mux in place of the divider, so one
clock reaches every scan flip-flop and ``axi_clk_out`` carries it. With
``scan_en`` high every scan flip-flop takes its scan input. Both pins are
static in each mode and held there by case analysis, and no change of
either is timed. Timing is signed off for the functional and shift modes
only.

Chains ``20p`` to ``20p + 19`` run through partition ``u_part<p>`` (p = 0
to 7), and chains 160 to 177 through the top's own registers, which are
stitched in the layout. A chain holds at most 400 flip-flops and stays
inside one level. The kit's scan flip-flop has only an inverted output, and
a chain of odd length ends in an inverter. Every chain therefore passes
its data unchanged.

The scan checks of run 024 on the signed layouts gave the figures in the
following table. The shift simulation ran
every chain of the stitched netlists of both levels together.

======================================================= ===============
Figure                                                  Run 024
======================================================= ===============
chains                                                  178
longest chain, in a partition                           347 flip-flops
longest chain of the top                                343 flip-flops
bits compared at ``scan_out`` in the shift simulation   68,120
mismatches                                              0
======================================================= ===============

A full load therefore takes 347 shift cycles, or 3.47 us at the shift
period of 10 ns.

4 Physical
==========

4.1 Outline and layers
----------------------

The die is 627.70 x 321.30 um (201,680 um2). Its width is four partitions of
146.88 um, three channels of 10 um and an edge of 5 um at each side, which
gives 627.52 um, rounded to the placement step of 0.432 um. Its height is
two partitions of 130.68 um, the strip of 40 um and an edge of 10 um at top
and bottom, which gives 321.36 um, rounded to a pair of rows (0.54 um).
Column c (0 to 3, west to east) holds ``u_part<c>`` in the north row, placed
R0, and ``u_part<c+4>`` in the south row, placed MX, so that every
partition's pins face the strip. The strip of top logic runs from west to
east between the rows, at y = 140.67 to 180.63 um.

The layers of each level are given in the following table.

============ ================== ===========================================
Level        Signal routing     Supply
============ ================== ===========================================
``hati_svt`` M2 to M7           M1 and M2 rails, M5 to M7 straps, M8 and M9
                                mesh over the whole die
``svt_part`` M2 to M5           M1 and M2 rails, M5 straps and pins
============ ================== ===========================================

Above M7 the block holds only the M8 and M9 supply mesh.

4.2 Pins
--------

Every interface sits on one edge. The following table gives the edge,
position and layer of each group of pins. Each partition's chains leave on
the north edge above its own column.

============== ===================================== ====== ================================= ===========
Interface      Pins                                  Edge   Position                          Layer
============== ===================================== ====== ================================= ===========
Decoder        ``dec_valid``, ``dec_ready``,         west   y = 100.67 to 220.63 um           M4 or M6
               ``dec_data``
Precoder       ``pre_valid``, ``pre_ready``,         east   y = 100.67 to 220.63 um           M4 or M6
               ``pre_data``
Clock          ``clk``                               south  middle, at the central channel    M7
AXI, resets    ``s_axi_*``, ``axi_clk_out``,         south  within 30 um of ``clk``           M5 or M7
               ``rst_n``, ``axi_rst_n``
Partition scan chains ``20p`` to ``20p + 19``        north  within 40 um of the centre of     M5 or M7
               of ``u_part<p>``                             column p mod 4
Top scan       ``scan_en``, ``scan_mode``, chains    north  within 40 um of the die's centre  M5 or M7
               160 to 177
============== ===================================== ====== ================================= ===========

The decoder and precoder pins span the strip and 40 um above and below it.

4.3 Supply
----------

The block has one supply domain with the nets ``VDD`` and ``VSS``. The
top's M6 and M7 straps cross the whole die, the M6 straps join the
partitions' M5 supply pins, and the M8 and M9 mesh above them carries the
current from the bumps. The M8 and M9 straps are 1.6 um wide, with ``VDD``
and ``VSS`` alternating 5 um apart, and each net repeats every 10 um. The
M9 straps run north to south, ``VDD`` at x = 8.58 um and ``VSS`` at
x = 3.58 um, modulo 10 um. The top's abstract carries these M9 straps as
its ``VDD`` and ``VSS`` pins.

The grid is fed from flip-chip bumps in the pattern of the following table,
with coordinates from the die's south-west corner.

=========================== ========================== ==========================
Item                        ``VDD``                    ``VSS``
=========================== ========================== ==========================
bump pitch, x and y         50 um                      50 um
first bump centre           (25, 25) um                (50, 50) um
bumps                       12 x 6 = 72                12 x 6 = 72
pad                         16 um                      16 um
landing layer               M9, ``VDD`` straps         M9, ``VSS`` straps
feed points                 432                        432
=========================== ========================== ==========================

The two nets are therefore interleaved half a pitch apart in both
directions. Each pad lands on the two M9 straps of its net beneath it, and
each strap is fed at the pad's centre and 6 um to either side, to avoid
crowding the current into one via stack. The bumps are not part of the
block's layout. They are the sources of the IR-drop analysis, and its
figures hold for a chip that feeds the M9 straps in this pattern.

The static IR-drop limit of 3% of the supply is split between the levels,
because their drops add. The following table gives the split and the drops
measured in run 024.

============ ========= ================================================= ===========
Level        Limit     Measured from                                     Run 024
============ ========= ================================================= ===========
``hati_svt`` 2.0%      the bumps, to the partitions' pins and top cells  1.21%
``svt_part`` 1.0%      the partition's M5 pins                           0.12%
============ ========= ================================================= ===========

4.4 SRAMs
---------

Each partition holds two ``fakeram_256x128`` and one ``fakeram_256x64``, 24
SRAMs in the block. They are the kit's ``fakeram`` macros. They have a
timing view at the typical corner only and no drawn layout, and the area of
each in the GDS is an empty box. Section 6.2 gives what this means for
timing and power.

5 Flat timing and idle power
============================

The flat timing check times both levels together, with every partition
instance on the partition's netlist and the parasitics of its sign-off run,
and the top on its own, at SS and FF with 5% OCV. The following table gives
its figures in run 024, in ps.

=========== ========= ======= ======= ============ ============ ===========
Mode        Corner    Setup   Hold    Tap spread   Insertion    Flat skew
=========== ========= ======= ======= ============ ============ ===========
func        SS        +27.9   +26.7   11.9         523.9        65.6
func        FF        +261.6  +12.0   10.4         324.5        64.3
shift       SS        +961.6  +26.7   n/a          545.1        56.2
shift       FF        +980.0  +12.0   n/a          324.5        24.4
=========== ========= ======= ======= ============ ============ ===========

Insertion and flat skew are those of ``clk`` (``scan_clk`` in shift mode).
``axi_clk`` has an insertion of 487.5 ps at SS and 273.7 ps at FF and a flat
skew of 27.0 ps and 15.3 ps. The limits are 20 ps of tap spread, 600 ps of
insertion for ``clk``, 700 ps for ``axi_clk`` and 100 ps of flat skew. The
boundary slack of each partition placement is given in the Hati-SVT
specification, section 11, and in ``placements.txt``.

The idle-power check runs the workload on the routed netlists of both
levels and reads power at SS, 0.63 V and 100 C, the corner of the targets,
from the activity of two windows, one symbol at the full rate and the idle
window after traffic stops. The following table gives its figures in run
024, in mW.

=================== ========== ==========
Figure              Workload   Idle
=================== ========== ==========
total               71.007     10.223
SRAMs               21.255     3.094
standard cells      49.753     7.129
clock network       7.902      0.543
cell leakage        5.624      6.598
=================== ========== ==========

Idle standard-cell power is 14.33% of that of the workload, against the
limit of 15%. Leakage is 92.5% of the idle standard-cell power and 11.3%
of the workload's, so the margin rests on the leakage of the kit's SS
libraries at 100 C. The windows run from 12,630 to 24,644 ns and from
24,744 to 27,744 ns of the workload run, and 99.8% of the pins are
annotated in each. The SRAMs' power is the estimate of their typical views
and is left out of the ratio.

6 Known limitations
===================

6.1 Groups across a resource-unit edge
--------------------------------------

A group's station pair is fixed by its first tone in which a slot carries a
valid station (Hati-SVT specification, section 3.1). When a group straddles
a resource-unit edge, so that its stations change inside the group, the
block updates only that pair. A later tone that names another station in a
slot, or a station in a slot that the pair leaves inactive, is left out of
the gradient and the power and is counted in DROPPED. The pair is still
refreshed at the group's last tone from the tones that were used, and the
stations beyond the edge receive no update from the group. The decoder
must keep a group's station pair constant over its 16 tones (Hati-SVT
interface, section 2).

6.2 SRAM views
--------------

The SRAM views are estimates. Because the timing view is typical only, the
partition's constraints derate the SRAM cell delays by 0.90 early and 1.10
late in place of slow and fast views. The IR-drop analysis takes each
``fakeram_256x128`` at 4 mW and each ``fakeram_256x64`` at 2.5 mW. The
timing and IR-drop results of both levels hold only as far as the real
macros stay within these estimates.

6.3 DRC on sampled windows
--------------------------

The DRC of the merged top GDS is judged on windows of the die. Each run of
the check takes 416 of the die's 2,079 windows, and the partition's check
takes 42 of its 210. On the layouts of run 024 the top's DRC judged its
default draw, and sixteen draws of the partition (the default and seeds 2
to 16) together judged 148 of its 210 windows with no violation. The other
windows were not judged. In every window, the markers of the rules that
the kit's stock blocks also break are not judged (15 rules at the top and
9 in the partition). They are led by the AUX via rules of M3 to M8,
``M1.S.2`` and ``LIG.S.4-5``.
