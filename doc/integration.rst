Integration notes
=================

These notes are for the chip team that places ``hiu_top`` in the node ASIC.
Ports, registers and behaviour are in :doc:`interface`, and the floorplan and
clocking in :doc:`plan`.

Block outline and pins
----------------------

``hiu_top`` is a hard macro of 627.6 x 330.48 um with eight ``hiu_bank``
partitions inside. Its signals route up to M7, and its supplies are on the
M8 and M9 mesh, which the node's bumps feed at a 50 um pitch for each rail.
Pins are grouped by edge:

============ =================================================================
edge         pins
============ =================================================================
west         link ports, ``core_clk``, ``ring_clk``, and the scan ports of the banks in columns 0 and 1
east         release and free ports, ring ports, resets, ``scan_en`` and the other scan ports
north        read ports of banks 4 to 7
south        read ports of banks 0 to 3
============ =================================================================

The router must sit at the west edge and the force pipelines must abut the
north and south edges, because the port budgets assume it: 45% of the period
outside the block for the link ports, 40% for the read ports and 55% for the
release ports, which reach the scheduler across the die.

Clocks and resets
-----------------

``core_clk`` runs at 960 MHz in A0 and at 1.0 GHz in B0. ``ring_clk`` runs at
250 MHz and need not be related to ``core_clk``. In scan shift both run at
100 MHz with ``scan_en`` high, and in functional mode ``scan_en`` must be held
low.

Both resets are active low and may be asserted at any time, without a clock.
Hold each one low for at least 8 cycles of its clock, with the clock running,
so that the synchronized reset reaches every bank. The ready outputs fall as
soon as a reset is asserted.

Bring-up
--------

1. Release ``ring_rst_n`` and ``core_rst_n``.
2. Over the ring, write every entry of the eight bank maps and of the top's
   key table (unused entries with valid 0), and the box lengths of every bank.
   The tables have no reset and power up with random contents.
3. Set ``map_valid`` in the eight banks and in the top, and read each node's
   status until lookups are active. The link ports open only when all nine
   are set.
4. Start the link traffic.

To change a map later, clear the top's ``map_valid`` first, wait until its
status shows lookups stopped and then at least 64 core cycles, clear the
banks' ``map_valid``, and write the new entries.

After a core reset in the middle of a step, the router and the senders must
discard the rest of the interrupted step, and the scheduler every region it
holds, before the reset is released.

Deliverables for each stepping
------------------------------

The hand-off for each stepping is the GDS, the LEF abstract, a Liberty timing
view for each corner, the final netlist, the SPEF and the SDC of each mode, all
built by ``make`` from a clean checkout. Timing views of a partition are
written with one corner loaded and from constraints without driving cells, so
they hold no clock driver delay. ``make handoff`` writes them into
``build/handoff``:

=========================== ================================================
file                        content
=========================== ================================================
``hiu_top.gds``             the top with the banks' own layouts merged
``hiu_top.lef``             abstract: every used layer blocked, pins open
``hiu_top.v``               final netlist, banks as ``hiu_bank`` instances
``hiu_top.spef``            the top's extracted parasitics
``hiu_top_slow.lib``        timing view at SS, 0.63 V, 100 C
``hiu_top_fast.lib``        timing view at FF
``hiu_top_typical.lib``     timing view at TT
``hiu_top_func.sdc``        functional constraints as timed on the layout
``hiu_top_shift.sdc``       scan shift constraints as timed on the layout
=========================== ================================================

The SDC files give every port budget against an explicit reference register
(``-reference_pin``), so they read without the sign-off command's helpers.
The bank's own views (``build/hiu_bank/hiu_bank.lef`` and one Liberty file per
corner) come from ``make bank-final``.
