.. ============================================================================
.. integration.rst  Notes for chip integration of Hati-SVT
.. ============================================================================

=============================
Hati-SVT integration notes
=============================

1 Hand-off views
================

Hati-SVT is delivered as one hardened block, ``hati_svt``, that contains
eight copies of the hardened partition ``svt_part``. Every view is rebuilt by
``make`` from this repository, and ``make handoff`` gathers the views that
chip integration takes, of both levels, in ``build/handoff`` with a list of
their SHA-256 checksums. The following table lists them.

=================== ============================================ ==================
View                File                                         Make target
=================== ============================================ ==================
Top GDS, merged     ``build/hati_svt/hati_svt.gds``              ``gds-top``
Top abstract        ``build/hati_svt/views/hati_svt.lef``        ``views-top``
Top timing          ``build/hati_svt/views/hati_svt_<c>.lib``    ``views-top``
Top netlist         ``build/hati_svt/views/hati_svt.v``          ``views-top``
Top SPEF            ``build/hati_svt/views/hati_svt_<c>.spef``   ``views-top``
Top constraints     ``constraints/hati_svt_{func,shift}.sdc``    none
Partition GDS       ``build/svt_part/svt_part.gds``              ``gds-part``
Partition abstract  ``build/svt_part/views/svt_part.lef``        ``views-part``
Abstract, as drawn  ``build/svt_part/views/svt_part_exact.lef``  ``views-part``
Top's abstract      ``build/hati_svt/svt_part.lef``              ``top``
Partition timing    ``build/svt_part/views/svt_part_<c>.lib``    ``views-part``
Partition netlist   ``build/svt_part/views/svt_part.v``          ``views-part``
Partition SPEF      ``build/svt_part/views/svt_part_<c>.spef``   ``views-part``
Partition constr.   ``constraints/svt_part_{func,shift}.sdc``    none
=================== ============================================ ==================

The corner ``<c>`` is ``slow`` (SS, 0.63 V, 100 C), ``typical`` or ``fast``
(FF). Each timing view, of either level, is written in a session with only
its own corner loaded, from the functional constraints without driving
cells, so that the fast view never carries slow clock-to-output delays and
no port driver is counted into the arcs. ``scan_en`` and ``scan_mode`` are
left free there, so that the models keep the scan arcs; the chip's
constraints hold them by case analysis as the constraints of each mode do.
The top's timing model times each partition by the partition's view of the
same corner. The top's GDS holds the eight partitions; the top's netlist and
SPEF stop at the partition instances, which take the partition's netlist and
SPEF. The top's abstract carries ``VDD`` and ``VSS`` as the M9 straps of the
supply mesh. The SRAMs are the kit's
``fakeram`` macros, which have a typical view only and no drawn layout, so
their timing is an estimate and their area in the GDS is an empty box.

The partition abstract merges neighbouring shapes into obstructions (a bloat
of twice the minimum spacing), which keeps the top's router out of narrow
gaps inside the partition. Its edge pins end 84 nm inside the partition,
where each pin's own M5 stub goes on as obstruction, and a pin end that
meets an obstruction breaks the M5 end-of-line keep-out in a check of the
top. The top therefore lays out with its own copy: the drawn stub that
continues each edge pin, up to its via into the partition, is part of the
pin's port; within 0.2 um of each pin and its stub the obstructions are the
drawn metal of the abstract written without merging; elsewhere the merged
obstructions stand unchanged.

2 Clocks and resets
===================

The block has one clock input. ``clk`` runs at 1.0 GHz in functional mode and
at 100 MHz as the scan clock in shift mode. The AXI clock is ``clk`` divided by
two inside the block and is forwarded on ``axi_clk_out``, so the AXI4-Lite
master must be clocked from ``axi_clk_out`` and time its signals against it.
There are no asynchronous clock domains.

Both reset pins are asynchronous inputs, sampled by five-stage synchronizers
on ``clk``. Each must be held low for at least 4 cycles of ``clk``, and
``clk`` must run during reset. The AXI clock stops low while both resets are
asserted and restarts two core cycles before either domain leaves reset.

3 Test
======

``scan_mode`` high opens every clock gate and clocks the AXI domain from
``clk``. ``scan_en`` selects shift. There are 178 chains: chains ``20p`` to
``20p + 19`` run through partition ``u_part<p>`` and chains 160 to 177
through the top's own registers. In the layout of run 009 each chain holds
at most 347 flip-flops (the project's scan check).
Scan outputs are low whenever ``scan_mode`` is low.

4 Physical
==========

The top routes signals on M1 to M7 and carries the supply mesh on M8 and M9,
which is fed from bump points over the whole die. The partitions route on M1
to M5 with their supply pins on M5. The static IR-drop budget of 3% is split
as 2% at the top and 1% inside each partition.
