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

Clock arrival and skew
----------------------

Each clock enters on the west edge and runs through one balanced tree of the
top that continues inside every bank, so the banks' registers are clocked
from the top's tree and have no clock pins of their own at the chip level.
The port budgets do not count from the clock pins. Every port delay in the
SDC files is given with ``-reference_pin``, against the clock as it arrives
at one register inside the block, the register nearest the mean arrival of
all the clock's registers. A register outside the block that talks to a
port is therefore assumed to be clocked at that arrival, and any difference
comes out of the port's budget or its hold margin. For example, a core clock
edge that enters ``core_clk`` at 0 ps reaches the reference register about
570 ps later at SS. A router register clocked at 640 ps launches 70 ps late
and leaves the link inputs 70 ps less than their 45% budget, and one clocked
at 500 ps takes 70 ps from their hold margin.

The arrivals below come from run 21, timed flat on the sign-off run's own
netlists and extraction. Each figure is the middle of a register's early
and late arrival, and the 5% derates move either edge by about 5% of it (at
SS the flat reference register's core clock arrives at 525 ps early and
597 ps late).

========== ====== ================= ================== ================= ===========
clock      corner top's registers   one bank (u_bank0) whole block       reference
========== ====== ================= ================== ================= ===========
core_clk   SS     551 to 589 ps     548 to 575 ps      529 to 589 ps     570 ps
core_clk   FF     330 to 366 ps     338 to 356 ps      320 to 366 ps     347 ps
ring_clk   SS     518 to 555 ps     537 to 552 ps      513 to 555 ps     524 ps
ring_clk   FF     314 to 342 ps     333 to 341 ps      313 to 342 ps     317 ps
========== ====== ================= ================== ================= ===========

The reference column is the mean over the top's own registers, which is how
the sign-off run and the hand-off SDC count it. The register that
``build/handoff/hiu_top_func.sdc`` of run 21 names for the core clock
(``g_link[0].u_link_input.g_entry[3].entry_bank[0]``) arrives at 571 ps at
SS and 344 ps at FF on the sign-off extraction, and the ring clock's
(``u_registers.g_entry[13].entry[0]``) at 523 ps and 317 ps. A flat chip-level
run that sources the sign-off helpers instead of this SDC counts the banks'
registers too and puts the core clock's mean 10 ps earlier at SS (560 ps)
and 3.5 ps earlier at FF (344 ps).

Within a port group the registers behind the ports spread around the
reference. For an input port a register later than the reference gives the
path more setup time and less hold margin, and for an output port it is the
other way round:

=============== ========== =============== ===============
port group      registers  offset at SS    offset at FF
=============== ========== =============== ===============
link inputs     7,350      +2 to +28 ps    -7 to +23 ps
link ready      8          -1 to +14 ps    -3 to +13 ps
read requests   88         -10 to +13 ps   -6 to +14 ps
read data       1,041      -16 to +13 ps   -10 to +14 ps
release inputs  30         -9 to +1 ps     -11 to -3 ps
release outputs 23         -9 to +1 ps     -11 to -3 ps
ring inputs     736        -11 to +6 ps    -11 to +4 ps
ring outputs    49         -13 to -5 ps    -6 to -4 ps
=============== ========== =============== ===============

These offsets are measured from the flat run's reference register, which
lies about 10 ps before the top's mean at SS (see above). Every port group
meets its budget in the flat run and in the sign-off run. The smallest
margins are the setup of the read and release outputs at SS (62 and 81 ps
flat) and the hold of the read and link inputs at FF (22 and 24 ps). Both
shrink when the chip's tree clocks the registers outside earlier than the
reference.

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
