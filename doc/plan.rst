Halo import unit: design plan
=============================

The halo import unit (HIU) takes in the atom positions that the neighbouring
boxes of a 512-node torus send to this node, stores them in SRAM, counts them
per import region and tells the force-pipeline scheduler when a region is
complete. Each node has one HIU. It is built in ASAP7 as two levels: a bank
partition ``hiu_bank``, hardened once and placed eight times, and the top level
``hiu_top``, whose own logic sits in a horizontal spine between the two rows of
banks. Version A0 closes at 960 MHz. Version B0 runs at 1.0 GHz after a timing
ECO on the routed A0 databases.

Ports, record formats, registers and the outcome of every collision are in
:doc:`interface`. This document explains how the design works and why it is
sized the way it is.

Data flow
---------

Six link ports, one per torus direction, each deliver at most one 144-bit
record per cycle from the router, which has already made the multicast
copies. A position record carries x, y and z, the atom ID and type, the key of
the sending sub-box (``{source, subbox}``) and a sequence number. A count record
carries the total N of position records that one sub-box sends this step.

A position record goes to bank ``seq[2:0]``. Because every sub-box numbers its
records from 0 in every step, the eight banks share the records of a sub-box
evenly, and bank b expects ``N/8 + (b < N%8)`` of them. For example, with
N = 20 banks 0 to 3 expect 3 records and banks 4 to 7 expect 2.

A region is one sub-box key mapped into the node's storage. Its life in one
step is:

1. Records and the region's count record arrive in any order, on any ports.
2. Every bank counts its records against its share and raises ``done[r]`` when
   they match.
3. When all eight banks are done, the top offers the region to the scheduler
   with N.
4. The force pipelines read the region's slots through the eight read ports.
5. The scheduler frees the region, which clears the counters at the top and in
   every bank.

The node sends nothing of step k+1 for a region until 16 cycles after the
step-k free was accepted. This input rule keeps the next step's records out of
slots that the force pipelines may still read, and it is what lets the free
take a few cycles to reach the banks.

Top level
---------

The top holds the link inputs, the crossbar, the count unit, the release unit,
the top's node of the register ring and the reset synchronizers.

Link inputs
~~~~~~~~~~~

Each port has a small buffer of records, so ``link{p}_ready`` is a register
output. Position records leave the buffer out of order, because a port's
records for different banks are independent; count records go to the count
unit. Ready is low in core reset and while the top's or any bank's
synchronized ``map_valid`` is low.

Crossbar
~~~~~~~~

Each cycle an allocator matches buffered records to banks, at most one record
into each bank, and a one-hot AND-OR select of 136 bits fills a per-bank output
register. The crossbar keeps eight credits for every bank, one per entry of the
bank's ingress queue, and only grants a bank while it holds a credit.

A plain six-by-eight switch that serves the head of each port loses throughput
to head-of-line blocking. With two interleaved sub-boxes per port the six heads
name on average ``8 * (1 - (7/8)^6) = 4.41`` different banks, and at the start
of every step all six heads name bank 0. The buffer depth and the allocator are
therefore sized with a cycle-level model of the workload (see
`Crossbar sizing`_).

Crossbar sizing
~~~~~~~~~~~~~~~

The crossbar was sized with a cycle model (``model/crossbar``) before its RTL.
The model has the six link buffers, the allocator, the count unit's intake of
one count per cycle, eight credits per bank with their return delay, and banks
that take one record per cycle. Its workload puts four sub-boxes of 64 records
and their count records on every port, 260 records a step, each step starting
at sequence 0. All six ports start the first step in the same cycle, and the
steps then follow one another with no gap on every port. The rates below are
over the steady window, from the second step on. The goal is 5.99 records per
cycle, which allows 0.17% of the slots to be lost.

===== ========================== ======= =============== ===============
depth allocator                  speedup round-robin mix  random mix
===== ========================== ======= =============== ===============
6     rotating                   2       6.0000          5.9850
8     greedy (too deep for 1 ns) 2       5.9998          5.9948
8     one-iteration iSLIP        2       6.0000          5.9951
8     rotating                   1       4.9648          4.0758
8     rotating                   2       5.9998          5.9951
===== ========================== ======= =============== ===============

We build eight entries per port, a port speedup of two (a port can send two
records per cycle into two different banks) and the rotating allocator, in
which bank b offers itself first to port ``(phase + b) mod 6`` and the phase
steps every cycle. It has no pointers to update, so it fits in a cycle, and
unlike iSLIP it does not lock the ports into step with each other. Depth 6
misses the goal with the random interleave. Eight credits cover a credit loop
of up to 8 cycles, longer than the design's (`Latency`_). With eight randomly interleaved sub-boxes per port the chosen
crossbar reaches only about 5.98, because the six ports' sequence numbers then
climb together, so the throughput figure holds for up to four sub-boxes per
port.

The figure needs the ports to run on from step to step. When every step
restarts at sequence 0 on all six ports at the same edge, with a port that
finishes first waiting for the others, all six ports send to one bank four
records at a time. The eight-deep buffers let the ports drift apart during a
step, but every restart brings them back into step. The built crossbar then
gives 5.60 to 5.65 records per cycle over 16 steps with the round-robin
interleave and 5.94 to 5.98 with the random one, depending on where the
counts fall in their sub-boxes and on the draw (273 to 283 and 260 to 270
cycles a 260-record step), below the 5.99 goal (run 29, 100 draws of each
kind). Testbench run ``test=step_start``, with the counts placed as in the
model and one draw, gives 5.652 and 5.973.
In the model's traffic the ports keep the offset that the first step gives
them, and only that step loses slots: over the whole 6,000-cycle run, first
step included, the model gives 5.9918 with the round-robin interleave.

Spine
~~~~~

The write buses to columns 2 and 3, the done flags from columns 0 and 1, and
the count and clear buses have one register stage in the spine where the
floorplan needs it, and the release unit's idle flags have one on their way to
the count unit. Every stage is counted in the latency table.

Count unit
~~~~~~~~~~

The count unit takes at most one count record per cycle, round robin over the
ports. It looks the key up in its own key table, a copy of the banks' keys held
in ring registers, stores N for the region, and sends every bank its share on
that bank's count bus. A bank writes a count into its counter stage in the
cycle it arrives and never refuses one, so the count bus has no flow control.
A second count for a region in one step is dropped and flagged at the top.

Release unit
~~~~~~~~~~~~

Every region is idle, released or clearing. An idle region whose eight
``done[r]`` flags are all set is complete, and the unit offers one complete
region at a time on ``rel_valid``, ``rel_region`` and ``rel_count``, holding it
until ``rel_ready``. A free from the scheduler sends a clear for the region to
every bank and makes the region clearing. It goes back to idle only when every
bank's ``done[r]`` has been seen low since the free, with one seen-low bit per
bank and region. We use the seen-low bits instead of a single all-low sample
because the done flags of different columns arrive with different delays: a
single sample can miss the low window of one bank and leave the region stuck,
or catch a stale high flag and release it twice.

Bank partition
--------------

A bank takes one position record per cycle through a short pipeline.

Ingress queue
    Eight entries of 136 bits, written from the crossbar, with a bypass when
    empty. Each pop returns a credit on ``wr_credit``.

Region map
    A REGIONS-entry associative table in ring registers. Each entry has a valid
    bit, a key, a slot base and a slot limit. A lookup gives a one-hot region,
    the base, the limit and a hit bit. The same stage moves the coordinates
    into the node's frame by adding ``dx*Lx``, ``dy*Ly`` and ``dz*Lz``, where
    dx, dy and dz come from the source code and the box lengths are ring
    registers. A record from source 22, (+1, 0, 0), with ``x = 0.1*Lx`` in the
    sender's frame, is stored with ``x = 1.1*Lx``.

Counter stage
    Per region an 11-bit arrival count, an 11-bit expected count, an
    expected-valid bit and the done flag. Read, increment, compare and write
    back happen in one cycle, so back-to-back records of one region never
    stall. The record's slot is the base plus the count before the increment.
    A count, an arrival and a clear can meet on one region in one cycle. They
    are applied as clear, then count, then arrival, each on the result of the
    one before.

Write buffers and SRAMs
    Four ``fakeram_256x128`` macros hold 1,024 positions. The SRAM is
    ``slot[1:0]`` and the word ``slot[9:2]``, so consecutive slots of a region
    fall in different macros. Each SRAM has a one-entry write buffer. Reads
    have priority, but a write that has waited two cycles takes its SRAM for a
    cycle and the read it displaces finishes a cycle later. Writes never
    starve, and reads finish within four cycles.

Read port
    The request is registered at the bank edge, the SRAM is read in the next
    cycle and a 4:1 select fills the output register, three cycles in all, or
    four when a waiting write displaces the read. A read of a slot that sits in
    a write buffer returns the buffer's data.

Done flags and errors
    ``done[r]`` is a register and drives the bank pin. A key miss, an arrival
    over the expected count and a slot at or past the region's limit each set
    a sticky error bit, readable on the ring, and drop the record without
    counting or writing it. The limit check applies whether or not the count
    has arrived, so a faulty sender cannot write into the next region.

Latency
-------

Uncontended, counted in rising edges from the edge at which a link port
accepts the record (edge 1). The crossbar decides in one cycle and selects in
the next, because a decision and a 136-bit select did not fit in one period
together.

===== ============================ ============================ =========================
edge  position, columns 0 and 1    position, columns 2 and 3    count record
===== ============================ ============================ =========================
1     link buffer                  link buffer                  link buffer
2     lane register (grant)        lane register (grant)        count holding register
3     crossbar output register     crossbar output register     share register
4     ingress queue                spine register               spine or bank count register
5     map register                 ingress queue                counted, ``done[r]`` set
6     counted, ``done[r]`` set     map register                 spine register on ``done``
7     spine register on ``done``   counted, ``done[r]`` set     release input register
8     release input register       release input register       ``rel_valid``
9     ``rel_valid``                ``rel_valid``
===== ============================ ============================ =========================

The requirement is at most 12 cycles from a region's last record at a link
port to its release. ``rel_valid`` rises at edge 9 of the table, 8 cycles after
the edge that accepted the last record, and the testbench's latency run
measures 8 (``release_latency_cycles``). Read latency is 3 cycles, or 4 when
a waiting write displaces the read, against a limit of 4. A free clears every
bank's counters within 6 cycles. It returns its region to idle for the count
unit within 9: the region leaves clearing at the seventh edge after the free,
the release unit registers its idle flag at the eighth and the spine register
brings it to the count unit at the ninth. A next-step count that a link port
takes 8 or more cycles after the free is therefore counted, and the 16-cycle
input rule keeps 8 cycles of margin.

The credit loop, from a grant to the credit's return to the crossbar, is 5
cycles for columns 0 and 1 and 7 for columns 2 and 3, inside the eight credits
of each bank, and the crossbar model gives the same throughput at those
delays.

Protocol models
---------------

The counted-write protocol was model-checked in Murphi before the counter
stage, count unit and release unit were written (``model/murphi``, run by
``make model``). A message model with two banks, two regions and two steps
lets every message be delayed and overtaken, and treats a message that a
state does not expect as an error. A cycle model steps every register of the
count, clear and done paths, with one bank standing for columns 0 and 1 and one
for columns 2 and 3. Both check that a region is offered only when every bank
holds its share and the count is known, that ``rel_count`` is the step's N,
that a region is released once a step, that no record lands in a region
between its offer and its free, and that no release is lost.

With the input rule kept, both pass. In the cycle model a free returns its
region to idle within 7 edges and clears the banks' counters within 4, and 9
more stages can be added to the clear path before the 16-cycle rule breaks.
The tenth breaks it because a next-step count then finds its region still
clearing and is dropped as a duplicate, so the rule rests on the top's idle
state and not on the counters. The model has no register between the release
unit and the count unit, where the RTL has two (the release unit's idle
register and the spine register), so these are the model's figures. The
RTL's are in `Latency`_. When the sender breaks the rule,
the models found two outcomes that the first draft of the specification got
wrong: a next-step record that reaches its bank before the bank has its whole
step-k share is counted in step k, and a next-step count that overtakes the
step-k count is taken for step k. :doc:`interface` now states both, and the
error runs of the testbench cover them.

The models leave out the region map, ``map_valid``, resets, the ring, the
crossbar and queues, the SRAMs and the read path. One run at full size took
over five minutes and was cut down to counts of 2 and one slot per region.

Memories
--------

The 32 SRAMs are the ASAP7 platform's ``fakeram_256x128`` (16.72 x 84.0 um,
all pins on the left edge on M4, typical timing view only, no GDS). Each sits
behind the wrapper ``hiu_sram_256x128``, the only module that names the macro.
The platform's behavioural model ORs a write into the old word, so the project
uses its own model with plain write semantics. Timing through the SRAMs
carries a 10% derate because only a typical view exists, and every figure that
rests on it is an estimate.

Clocks, resets and modes
------------------------

========== =========== =============================== ==============
clock      port        functional                      scan shift
========== =========== =============================== ==============
core clock core_clk    960 MHz (1.0416 ns), B0 1.0 GHz 100 MHz
ring clock ring_clk    250 MHz, asynchronous to core   100 MHz
========== =========== =============================== ==============

The modes are ``func``, with ``scan_en`` held at 0, and ``shift``, with
``scan_en`` a timed input and both clocks at 100 MHz. Setup uncertainty is
30 ps and hold uncertainty 10 ps in both modes, and on-chip variation is 5% on
cells and nets (10% on the SRAMs).

Both resets are active low and asserted asynchronously. Each is released
through one synchronizer at the top, and the synchronized reset reaches the
top's own logic and the eight banks through the same number of register
stages, so all parts of a domain leave reset on the same edge. A bank leaving
reset a cycle before the top would lose the crossbar's first credit. Apart from
the two synchronizers every flip-flop has a synchronous reset, because ASAP7
has no scan flip-flop with an asynchronous reset. Every ready output is low
from the edge at which its domain's reset is asserted, so no port takes a
transfer while the logic behind it is in reset.

A core reset alone empties the queues, counters, done flags, stored counts and
release state, and keeps the region maps. A ring reset alone clears
``map_valid`` and the ring's messages only. Map entries and box lengths have no
reset, so a ring reset cannot change a map that the core is still using
before the synchronized ``map_valid`` falls. The core sees the map only
through a two-flop synchronizer of ``map_valid``, and the
register that captures a lookup is enabled by it, so the map crossing is a
qualified one.

Because the map entries have no reset, software must write every entry of every
table, the unused ones with valid 0, before it first sets ``map_valid``.
Otherwise an unused entry can power up valid with a live key: with 26 used
entries out of 64, about two false matches are expected at each power-up, and
a record that hits two entries would count in two regions.

A core reset in the middle of a step leaves that step unfinishable. The router
and the senders must discard the rest of the interrupted step before the reset
is released, and the node restarts the step. A leftover record that still
arrives would be counted as part of the restarted step.

Register ring
-------------

The ring is a register chain on ``ring_clk`` with valid and ready at every hop.
It runs from the top's east edge through banks 4, 5, 6, 7, 3, 2, 1 and 0, the
order along the spine, and back to the top. A message carries a node number,
an address and data. The node that owns the address carries out the access,
sets the message's done bit and passes it on, so software sees every read's
data and every write's acknowledgement at ``ring_out``. The ring holds the
region maps, the key table, the box lengths, ``map_valid`` and the sticky error
bits.

Scan and clock gating
---------------------

Every flip-flop except the synchronizers' first stages and the two reset
synchronizers is a scan flip-flop. Chains never mix clocks, hold at most 1,400
flip-flops and never end on a synchronizer's first stage. A bank has six
chains, four on ``core_clk`` and two on ``ring_clk``, and the top's own logic
has twelve, eleven on ``core_clk`` and one on ``ring_clk``, because its 12,500
core flip-flops would not fit seven chains of 1,400. The scan ports stand in the RTL, and the chains are stitched by
location after a first global placement. Clock gates are ``ICGx1`` cells behind
the wrapper ``hiu_clock_gate``, with the test enable on ``scan_en``.

Size
----

The sizing parameter is REGIONS, the number of import regions per bank. The
plan asked for the value between 48 and 96 that brings the placed bank nearest
22,000 cells. A region costs about 170 synthesized cells in a bank (arrival and
expected counters, a map entry with its key compare and slot limit, a clock
gate and a done flag), and placement adds 12 to 13% for port buffers, repair
and scan. The sweep in run 2 of ``runs/`` placed 18,394 cells at 64, 20,854 at
76 and 21,655 at 80, before the clock tree and hold buffers, so REGIONS is 76
and every region field is 7 bits wide.

At REGIONS = 76 (run 5):

================================= ============ ==========================
item                              bank         top's own logic
================================= ============ ==========================
synthesized cells                 18,434       45,217
flip-flops                        6,352        13,269
standard cells as placed          20,828       56,408
standard-cell area as placed      3,896 um2    9,457 um2
SRAM area                         5,618 um2    (in the banks)
================================= ============ ==========================

The bank's flip-flops are close to the plan's estimate. A synthesis that kept
the hierarchy, at REGIONS = 64, split them as ring registers 2,018, counters
1,564, ingress queue 1,113, write buffers 556, and map register, read port and
ring hop 425. The top's own logic is far above its estimate of 18,000 cells. The
six link buffers, eight records deep with two lanes each as the crossbar
sizing requires, are about 22,500 cells and 7,350 flip-flops alone, and the
release unit with 608 done inputs and seen-low bits is another 7,000. We keep
that function, so the whole block is about 223,000 placed cells before the
clock trees, against the customer's estimate of 195,000.

Utilization is (standard cells + taps + macros) / core area, measured at the
final database without fill or decap. The bank had 9,610 um2 of cells, taps
and SRAMs at placement, and the tree and hold repair add about 300 um2, so
56% needs a core of about 17,700 um2. We keep the width a multiple of the
5.4 um M5 strap pitch, so that the straps keep their place against both SRAM
pairs, and the height a multiple of 2.16 um (eight rows): 149.4 x 118.8 um
(core 149.31 x 118.8 um, 17,738 um2). The bank placed at 54.1% there.

Floorplan
---------

Bank
~~~~

The bank's own frame has its spine edge on the north and its read edge on the
south, and its outline is 149.4 x 118.8 um. The four SRAMs form two pairs,
flush with the south edge and with the west and east edges. Each pair is mirrored (MY and R0) so that both pin edges
face a shared 16 um channel, which holds the write buffers and the read
select. A 34.8 um strip along the north edge holds the ingress queue and the
counters next to the write, count and done pins, and the 50.4 um column
between the pairs holds the region map, the ring registers and the read port,
whose pins sit on the south edge of that column.

=================== =============================================================
edge (bank frame)   pins
=================== =============================================================
north (spine)       write, credit, count, clear, done, map ready, ring, clocks, resets, scan, node number
south (read)        read request and read data
=================== =============================================================

Top
~~~

The top die is 627.6 x 330.48 um, which follows from the bank: four banks
and five 6 um gaps across, two banks, the 80 um spine and two margins of
about 6 um up. The spine was first planned at 64 um for about 1,300
east-west nets; the placed top has 2,322 (the crossbar's two lanes per link
port alone are 1,632), and at 64 um global routing overflowed, so it is 80 um
(runs 9 and 10). Banks 0 to 3 form the lower row, west to east, placed R0.
Banks 4 to 7 form the upper row, placed MX, so every bank's spine edge faces
the spine and its read edge faces the die edge. The columns are 155.4 um
apart with 6 um channels. At its west end the spine carries
about 2,300 east-west nets on M2, M4 and M6, since M7 runs north-south over
the banks. The link and clock ports sit on the 80 um of the west edge beside
the spine, on M4 and M6 alternately, and the release, ring, reset and scan ports on
the east edge. The scan ports of the banks in columns 0 and 1 are the
exception: they sit on the west edge with the link ports, because from banks
0 and 4 a chain's last flip-flop is too far from the east edge for the
functional port budget (run 6).

Power
-----

Each bank has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The
top has M7 straps over the banks, joined to their M6 pins, and an M8 and M9
mesh fed from the node's bumps, 50 um apart for each rail. The 3% static-drop
limit per rail is shared, 0.75% inside a bank and 2.25% from the bumps to the
banks' pins and the top's cells, because the drops of the two levels add. Each
SRAM is counted at 2.5 mW, so the SRAM pairs alone draw about 1.2 W/mm2 and the
top's mesh is sized for that density over the banks.

=========== ======================================== =========================
layer       top grid                                 reason
=========== ======================================== =========================
M1, M2      rails on every row                       cells
M7          0.544 um straps, one pair every 5.18 um  the banks' M6 pins
M8          2 um straps, one pair every 12.5 um      carries M7 to the bumps
M9          2 um straps, one pair every 12.5 um      bump pads (16 um)
=========== ======================================== =========================

The M7 pitch is a thirtieth of the 155.4 um column pitch, so every bank sees
the same straps, and a VDD and a VSS strap lie 0.43 um either side of each
bank's centre line. The drop analysis feeds a bank's current into its M6 pins
along that line, and at a 10.8 um pitch the way along the 0.288 um pins to
the nearest strap held half the grid's loss (run 18).

Spacing at short edges
----------------------

The design rule manual sets the spacing of two facing M1, M2 or M3 edges by
their lengths (section 3.12): 18 nm where both are over 36 nm, 25 nm where
one is 36 nm or less (M*.S.2), 27 and 31 nm where both are short. The
router knows these rules only through the technology LEF, whose end-of-line
rule takes an edge as a line end below 25 nm, and the top routes to a bank
abstract whose obstructions stop at the outline. Two kinds of metal beside
the top's wires therefore need more room than the router keeps:

- the M3 landings of the top's supply via stacks, which are 34 nm high, so
  that their ends are short edges;
- the banks' rails along their north and south edges and the via stacks on
  them, which reach 9 to 17 nm beyond the outline on M1 to M4 (23 nm on M5).

A gap-repair stage after fill lays an obstruction over each of these shapes,
7 nm wider on M1 to M3, routes again the signal nets within reach of them,
and removes the obstructions; no cell moves. The project's gap check
measures every facing M1 to M3 edge pair of each final layout, bank and top,
against the rule that the edges' lengths select, since the flow's deck
leaves out gaps at short edges and sign-off runs it on a share of a large
die's windows (``make metal-gaps``, :doc:`../runs/r24_metal_gaps`).

RTL freeze
----------

The RTL is frozen at commit ``2360b81``, after the first full pass of both
levels to GDS (runs 15 to 19). The last change before it came from flat
timing: the link buffers' clock gates no longer take ``link*_valid`` into
their enables. Later RTL changes need a reason from a report, a review or a
failing test.

The outlines at the freeze follow from 56% utilization of the bank:

========= ===================== ===================== ====================================================
level     die                   core                  cells and macros
========= ===================== ===================== ====================================================
hiu_bank  149.4 x 118.8 um,     149.31 x 118.8 um,    4 SRAMs 5,618 um2, standard cells and taps 4,334 um2
          17,749 um2            17,738 um2            (9,952 um2, 56% of the core, run 7)
hiu_top   627.6 x 330.48 um,    627.53 x 330.48 um,   8 banks 141,990 um2, standard cells and taps
          207,409 um2           207,387 um2           12,279 um2 (154,269 um2, 74% of the core, run 19)
========= ===================== ===================== ====================================================

The top's figure is not a utilization target: its outline follows from the
banks, the 6 um channels and the 80 um spine, whose height the spine's
east-west wiring sets.

Speed grades
------------

A0 signs off at 960 MHz. After that the netlist, macros, pins, outlines and
clock tree are frozen. B0 reaches 1.0 GHz by timing ECO rounds on the routed
databases that add, resize or move at most 4% of each level's standard cells,
with one bank ECO for all eight instances, and with SLVT cells at most 32% of
all cells. The base flow therefore aims at about 45 ps of setup margin at the
slow corner and an SLVT share under 20%, so that the ECO has room to swap
threshold voltages and sizes on the paths that remain.

Stepping C0
-----------

C0 recovers the area and power that A0's hold repair spent without need, at
B0's 1.000 ns and with the same RTL, synthesized netlists, outlines, pins,
pin order and clock tree, so that it drops into the chip where B0 sits. The
routed A0 top held 19,344 hold buffers, and 11,783 of them were spare on its
final extraction (run 21, :doc:`../runs/r14_hold_buffers`). The bank held
2,716, of which 1,558 lie outside the SRAM inputs
(:doc:`../runs/r17_bank_hold_buffers`). The record gives three causes, and C0
takes each at its cause:

- The chains were stitched by location before the tree, so most links pass
  from one clock leaf to another, where the derated capture clock comes 20 to
  29 ps after the launch. C0 stitches them again after the tree, ordered by
  the leaf that clocks each flip-flop.
- Hold was repaired on global routes, whose clock estimate came about 24%
  later than the extracted tree. C0 repairs hold on the propagated tree after
  the clock-tree stage and again on the extracted routed layout, never on the
  global routes.
- Each repair padded far past its margin where setup allowed. C0's repair
  pads only the ends that miss the margin, and aims them at the margin.

Flow
~~~~

Each level starts from A0's placed database and runs A0's clock-tree step with
A0's settings, so that the tree, its insertion delay and the reference
registers of the port budgets stay A0's. Useful skew is not used: the link
entry registers are over half of the top's ``core_clk`` registers, and moving
their leaves would move the mean arrival that every port budget counts from.
The tree cells then take their places from B0's routed layout, which A0's
legalization had moved a little (25 of the bank's 847 tree cells and clock
gates, 23 of the top's 1,671), and stay locked there. Before detailed routing
the clock nets take B0's routed wiring as well. Routed afresh, the top's
trunk nets took more vias, and the registers' mean arrival came 4.95 ps
later than B0's at SS; with B0's wiring it comes 2.3 ps earlier, since fewer
signal wires run beside the leaf nets.

=============== ============================================================
stage           what it does
=============== ============================================================
clock tree      A0's tree on A0's placement, with A0's constraints and views
scan stitch     tree cells at B0's places, chains again by leaf
tree repair     design rules, setup and hold on the propagated tree
global route    the top's setup repair at its margin, no hold repair
clock wires     the design read again from DEF with B0's clock net wiring
detailed route  as A0, round the clock wires
hold repair     hold on the extracted routed level, routing the changed nets
fill            as A0
gap repair      as A0: the nets beside short edges routed again
final           as A0
=============== ============================================================

The chains keep their scan ports, one clock a chain and their number (four
``core_clk`` and two ``ring_clk`` chains in the bank, eleven and one in the
top). The flip-flops of a clock are ordered leaf by leaf: from where the
order stands, the next leaf is the nearest one, and its flip-flops follow by
nearest neighbour; both orders are then shortened by 2-opt. The order is cut
into chains whose lengths differ by one at most, so a link crosses between
leaves only where the order moves to the next leaf (496 links in the bank,
986 in the top). A link that still crosses is repaired for hold with buffers
like any other end; no lock-up latch is used. The leaves' registers overlap
in place, so the chains are longer than chains by location: 19.7 mm of
links in the bank against B0's 10.6 mm.

The top's banks take the C0 bank's abstract after the tree step. Its pins and
outline must equal A0's, while its obstructions near the edges are the C0
bank's own metal, which the top's wires must keep clear of.

Margins
~~~~~~~

========================= ========= ==========================================
figure                    value     reason
========================= ========= ==========================================
bank hold margin          6 ps      A0's; the flat run of run 21 read the
                                    worst bank end at +6.97 ps, against
                                    +5.70 ps for the bank alone
top hold margin           5 ps      flat timing read hold 3.8 ps under the
                                    flow's figure, and sign-off 0.3 ps under
                                    it (run 21)
top input hold margin     15 ps     flat timing read the link inputs up to
                                    9.6 ps worse than the top alone (run 19),
                                    so the link, read, release and ring inputs
                                    get 10 ps on top of the 5 ps
bank setup margin         5 ps      A0's 45 ps at 1,041.6 ps, less the 41.6 ps
                                    that the shorter period takes
top setup margin, tree    0 ps      A0's 10 ps, less the 41.6 ps, kept at 0
top setup margin, routes  10 ps     A0's 50 ps, less the 41.6 ps, rounded up
========================= ========= ==========================================

The top's global route stops, as A0's does, on an edge with more wires than
tracks, but not on one that a clock net crosses: one edge beside a link
gate's clock root stays a track short, where the root's wider clock rule
takes two of its two tracks, and the clock nets take B0's wiring anyway.
Detailed routing ends with no violation.

Sign-off's extraction and timer agree with the flow's final stage within
1.3 ps of hold at both levels (:doc:`../runs/r13_correlation`), so the flow's
figures stand for sign-off's. A flat run on C0's sign-off files is part of
accepting the repair.

Targets
~~~~~~~

=========================================== ==================== ======================
figure                                      B0 (release 1.0)     C0 target
=========================================== ==================== ======================
top hold buffers                            19,344               at most 5,000
top standard cells, routed                  89,275               at most 76,000
top cell area (``cell_area_um2``)           12,301 um2           at most 11,500 um2
bank hold buffers outside the SRAM inputs   1,558                at most 779
bank standard cells, routed                 24,143               fewer than B0's
power at 1.000 ns (``power_mw``)            23.50 and 202.32 mW  not above B0's
clock arrival at the registers              B0's sign-off        within 5 ps of B0's
timing at 1.000 ns                          met                  met, sign-off and flat
=========================================== ==================== ======================

Every locked limit holds unchanged. The hold buffers and routed cells are
counted by the project's hold-buffer report in ``make signoff``
(``c0-hold-targets``); the other figures are goals of C0's sign-off
configurations.
