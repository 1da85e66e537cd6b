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

``core_clk`` runs at 960 MHz in A0 and at 1.0 GHz in B0 and C0. ``ring_clk`` runs at
250 MHz and need not be related to ``core_clk``. In scan shift both run at
100 MHz with ``scan_en`` high, and in functional mode ``scan_en`` must be held
low.

Both resets are active low and may be asserted at any time, without a clock.
Hold each one low for at least 8 cycles of its clock, with the clock running,
so that the synchronized reset reaches every bank. The ready outputs of a
domain fall as soon as its reset is asserted. The link ports, on ``core_clk``,
close after a ring reset only once it has cleared ``map_valid``
(:doc:`interface`, Resets).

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

Until the ring reset has cleared ``map_valid``, the link ports can open while
it still holds its power-up value, so the router must offer no record before
step 4.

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

The arrivals below come from run 33, the flat timing check
(``make own-a0-flat-timing``) on the sign-off run's own netlists and
extraction of A0's repaired top. Each figure is the middle of a register's
early and late arrival, and the 5% derates move either edge by about 5% of
it (at SS the flat reference register's core clock arrives at 525 ps early
and 597 ps late).

========== ====== ================= ================== ================= ===========
clock      corner top's registers   one bank (u_bank0) whole block       reference
========== ====== ================= ================== ================= ===========
core_clk   SS     551.2 to 590.7 ps 547.7 to 574.6 ps  528.5 to 590.7 ps 570.6 ps
core_clk   FF     329.6 to 366.1 ps 338.2 to 356.0 ps  320.4 to 366.1 ps 347.3 ps
ring_clk   SS     517.4 to 554.6 ps 536.6 to 551.8 ps  512.5 to 554.6 ps 523.6 ps
ring_clk   FF     313.9 to 342.0 ps 332.4 to 341.0 ps  313.3 to 342.0 ps 316.6 ps
========== ====== ================= ================== ================= ===========

The reference column is the mean over the top's own registers, which is how
the sign-off run and the hand-off SDC files count it. The SDC files of all
three steppings name the same reference registers in both modes:

========== ========== ======================================================== ========== ==========
level      clock      reference register                                       SS         FF
========== ========== ======================================================== ========== ==========
hiu_top    core_clk   ``g_link[5].u_link_input.g_entry[3].entry_record[81]``   570.6 ps   343.3 ps
hiu_top    ring_clk   ``u_registers.g_entry[62].entry[6]``                     523.6 ps   315.8 ps
hiu_bank   core_clk   ``u_write.g_sram[3].data[18]``                           258.2 ps   148.8 ps
hiu_bank   ring_clk   ``u_registers.g_entry[60].entry[0]``                     198.7 ps   111.2 ps
========== ========== ======================================================== ========== ==========

The top's rows come from ``make handoff-reference-arrivals-a0``
(``flow/common/reference_arrivals.tcl``, run 33): the top timed flat at SS
and FF from the hand-off netlists and SPEF files, with the bank's netlist
and SPEF read into every bank and the project's functional constraints,
each figure the middle of the register's early and late arrival. Its mean
over the top's registers equals the flat check's above. The hand-off SPEF
files equal the ``parasitics/SS.spef`` of run 33's sign-off runs apart
from the date line. ``make handoff-reference-arrivals-b0`` gives B0's
files the same figures, and C0's registers lie at 569.9 and 343.2 ps
(``core_clk``) and 523.6 and 316.4 ps (``ring_clk``), 0.74 ps after C0's
own mean at SS and 3.70 ps before it at FF for the core clock. The bank's
rows were measured on run 21's files, on the bank alone, from its own
clock pin, which is how the bank's SDC counts them; the bank's layout is
the same since. Inside the block (run 21) the bank's core clock register
arrives at 542 to 565 ps at SS and 330 to 350 ps at FF, depending on the
bank, and its ring clock register at 520 to 545 ps and 317 to 336 ps. The
registers are chosen with the SS libraries alone, so the top's core clock
register lies on the top's mean at SS and 4.1 ps before it at FF, and its
ring clock register 0.8 ps before it at FF. A flat chip-level run that
sources the sign-off helpers instead of this SDC counts the banks'
registers too and puts the core clock's mean 10 ps earlier at SS (560 ps)
and 3.5 ps earlier at FF (344 ps).

Within a port group the registers behind the ports spread around the
reference. For an input port a register later than the reference gives the
path more setup time and less hold margin, and for an output port it is the
other way round (run 33, the flat check):

=============== ========== =============== ===============
port group      registers  offset at SS    offset at FF
=============== ========== =============== ===============
link inputs     7,350      +2 to +30 ps    -7 to +23 ps
link ready      8          -1 to +14 ps    -3 to +12 ps
read requests   88         -10 to +13 ps   -6 to +14 ps
read data       1,041      -16 to +13 ps   -10 to +14 ps
release inputs  30         -9 to +1 ps     -11 to -3 ps
release outputs 23         -9 to +1 ps     -11 to -3 ps
ring inputs     736        -12 to +5 ps    -12 to +4 ps
ring outputs    49         -13 to -5 ps    -6 to -5 ps
=============== ========== =============== ===============

These offsets are measured from the flat run's reference register, which
lies about 10 ps before the top's mean at SS (see above). Every port group
meets its budget in the flat run and in the sign-off run. The smallest
margins, measured on run 21's layout before the gap repair and not again,
are the setup of the read and release outputs at SS (62 and 81 ps flat)
and the hold of the read and link inputs at FF (22 and 24 ps). Both
shrink when the chip's tree clocks the registers outside earlier than the
reference.

Deliverables for each stepping
------------------------------

Each stepping is handed over as one folder of views. ``make handoff`` writes
A0's into ``build/handoff/a0``, B0's into ``build/handoff/b0`` and C0's into
``build/handoff/c0``, and ``make handoff-a0``, ``make handoff-b0`` or
``make handoff-c0`` writes one of them. Both build
from a clean checkout, and ``make handoff-b0`` first brings B0's databases
up to date (``make b0``). A build of both folders from routed layouts takes
about 9 minutes.

Release 1.0 is commit ``baa0678``. Its views are those that ``make handoff``
writes from that commit's build (run 23, the release's ``make signoff`` from
a clean clone), whose A0 layouts equal run 21's: the top's final DEF has
the same MD5 (``3b9346bf...``).

Release 1.0's top GDS breaks the design rule manual's M3.S.2 at 4,727
places (run 31, :doc:`../runs/r24_metal_gaps`), and C0's top of run 26 at
5,046: the top's M3 wires lie 18 to 24 nm from the 34 nm high M3 landings
of its supply vias, and in C0 one lies 9 nm from a bank's rail via outside
the bank's outline. From commit ``38bcb0a`` on, both tops have a gap repair stage after
fill, which routes those nets again and leaves no such gap, and
``make handoff`` writes the views of the repaired tops. A0's top keeps
its netlist and cells; its routes, parasitics and timing views differ.
C0's top ran its hold repair again on the new routes and holds 1,800 hold
buffers where it held 1,817, so its netlist differs too. The banks are
unchanged. The top views of release 1.0 (commit ``baa0678``) and of C0's
run 26 (commit ``498a8a4``) are not to be taken into the chip. The
repaired tops of A0 and C0 have SIGNOFF PASS, A0's with ``--release`` and
C0's with ``--record``, and B0's bank and top are OPEN under their ``tool:`` rows alone (run 33,
:doc:`../runs/r26_repaired_tops_pass`, a build of commit ``8fd5fc6``).
Those runs were made one configuration at a time and are not a release:
the views for the chip are to be taken from release 1.1, whose clean-clone
``make signoff`` of the repaired layouts is not made yet.

A0 is run 21's layout, the build at commit ``2ad296d`` in which the top
had its hold ECO, with the top's gap repair after fill since commit
``38bcb0a``, and the core clock at 1,041.6 ps (960 MHz). B0 is the timing
ECO round of ``flow/b0.mk`` on those databases, with the core clock at
1,000 ps. At that period both levels met timing without a change (bank
setup +55.1 ps at SS and hold +4.1 ps at FF, top +49.4 ps and +11.1 ps, in
the round's own report; on the repaired top +49.2 ps and +11.1 ps, run 31),
so the round touched no cell. B0's DEF and
netlists are therefore A0's byte for byte, which ``make b0-frozen`` checks.

====================================================================== ========================================================== ===================
file                                                                   content                                                    ports timed from
====================================================================== ========================================================== ===================
``hiu_top.gds``                                                        the top with the banks' own layouts merged in
``hiu_top.lef``                                                        abstract: every used layer blocked, pins open
``hiu_top.v``                                                          final netlist, banks as ``hiu_bank`` instances
``hiu_top_SS.spef``, ``hiu_top_FF.spef``, ``hiu_top_TT.spef``          the top's parasitics, one extraction under three names
``hiu_top_slow.lib``                                                   timing view at SS (0.63 V, 100 C)                          clock pins
``hiu_top_fast.lib``                                                   timing view at FF (0.77 V, 0 C)                            clock pins
``hiu_top_typical.lib``                                                timing view at TT (0.70 V, 25 C)                           clock pins
``hiu_top_func.sdc``                                                   functional constraints as timed on the layout              reference registers
``hiu_top_shift.sdc``                                                  scan shift constraints as timed on the layout              reference registers
``hiu_bank.gds``                                                       the bank's layout
``hiu_bank.lef``                                                       abstract: every used layer blocked, pins open
``hiu_bank.v``                                                         the bank's final netlist
``hiu_bank_SS.spef``, ``hiu_bank_FF.spef``, ``hiu_bank_TT.spef``       the bank's parasitics, one extraction under three names
``hiu_bank_slow.lib``, ``hiu_bank_fast.lib``, ``hiu_bank_typical.lib`` the bank's timing views at SS, FF and TT                   clock pins
``hiu_bank_func.sdc``, ``hiu_bank_shift.sdc``                          the bank's constraints of each mode as timed on the layout reference registers
``reference_arrivals.txt``                                             the top SDC's reference registers' flat arrival at SS, FF  written by ``make handoff-reference-arrivals-a0`` (``-b0``, ``-c0``)
====================================================================== ========================================================== ===================

The SRAMs have no layout in the platform, so they are empty cells in both
GDS files.

Both levels are extracted once, by OpenROAD with the cut layers' resistance
(``flow/correlate.mk``), because the kit has one set of extraction rules and
none per corner. That one file is written under each corner's name. Each
level's SPEF equals the ``parasitics/SS.spef`` of its sign-off run apart
from its date line (the tops of A0 and C0 against run 33's, the banks
against run 21's), so the views rest on the extraction that sign-off
timed. The top's SPEF holds the top's nets only, and a flat run reads the
bank's into every instance (``read_spef -path u_bank0`` and so on).

The Liberty files are timing models of the routed layouts, written from that
extraction with one corner's libraries loaded in each session. They are
written from the functional constraints without driving cells, so every arc
counts from the edge at the block's clock pin (``core_clk``, ``ring_clk``),
with the clock tree's insertion delay inside the arc and no clock driver
delay. The top's views see each bank as the bank's view of the same corner.
The models leave out crosstalk. The SRAM has a typical-only Liberty view,
which the bank's constraints derate by 10% at every corner (0.9 early, 1.1
late). Every arc through an SRAM, in the bank's views and in the top's, is
therefore an estimate. The views hold no power data.

The SDC files are each mode's constraints as the timer holds them on the
final database at the stepping's core period, written after the extraction
has been read. Every port budget is given against one register of its clock
(``-reference_pin``), the one whose clock arrival is nearest the mean of the
level's registers, chosen with the SS libraries on the routed wires. The
files therefore read without the sign-off command's helpers. Clock arrival
and skew, above, names the registers and gives their arrivals.

In a build of both folders, B0's differs from A0's only where the period
enters. The functional SDC files of both levels carry the 1,000 ps clock and
the budgets that scale with it, and the top's timing views differ in the
last digit of a few values. The netlists, abstracts, shift SDC files and the
bank's timing views are the same files, the GDS files are the same (they
are written without dates), and the SPEF files differ only in their date
lines. This was seen in a build of both folders at the release commit
``baa0678`` from run 23's databases, whose GDS files equal run 23's byte
for byte.

C0 drops in where B0 sits. Its folder holds the same files, written the same
way, from C0's layouts (run 25, :doc:`../runs/r18_c0`). Outline, pins, pin
order and the clock tree are B0's: the tree's cells stand at B0's places and
its nets keep B0's routed wiring. The netlists, parasitics and timing views
are C0's own, since its scan chains and hold buffers are new; the chains
keep their ports, their clocks and their number, but the order of the
flip-flops along them differs from B0's. C0's constraints name B0's
reference registers rather than the registers nearest C0's own mean
arrival, so the chip's port budgets stay B0's. ``make handoff-c0`` checks
that each of them lies within 5 ps of C0's mean arrival at SS; on the
layouts of run 33 they lie 0.28 and 0.33 ps from it in the bank and 0.74
and 0.04 ps in the top (``core_clk`` and ``ring_clk``), and B0's
``core_clk`` register of the top is clocked 0.7 ps earlier at SS than in
B0 (``make handoff-reference-arrivals-c0``).
