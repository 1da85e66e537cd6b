Interface
=========

This document gives what is seen at the ports and registers of ``hiu_top`` and
of the bank partition ``hiu_bank``, and the outcome of every case where two
requests meet on one region, slot or resource. It is the reference for the
testbench and the reference model.

Parameters
----------

=========== ===== ================================================================================
name        value meaning
=========== ===== ================================================================================
REGIONS     76    import regions per bank, set after the first synthesis (48 to 96)
RB          7     ``$clog2(REGIONS)``, the width of every region field
RING_W      46    width of a ring message
BANK_CHAINS 6     scan chains of one bank (0 to 3 on ``core_clk``, 4 and 5 on ``ring_clk``)
TOP_CHAINS  12    scan chains of the top's own logic (0 to 10 on ``core_clk``, 11 on ``ring_clk``)
SCAN_W      60    ``8 * BANK_CHAINS + TOP_CHAINS``, top scan port width
=========== ===== ================================================================================

Link records
------------

A link record is 144 bits.

========= ========= ==========================================================
bits      field     meaning
========= ========= ==========================================================
143       kind      0 position, 1 count
142:138   source    sender's offset, ``(dx+1)*9 + (dy+1)*3 + (dz+1)``; 13 and 27 to 31 are illegal
137:135   subbox    sub-box of the sending box
134:128   seq       sequence number within the sub-box, from 0 in every step
127:96    x         position, 32-bit two's complement fixed point
95:64     y
63:32     z
31:8      atom      atom ID
7:0       type      atom type
12:0      count     in a count record, the total N of the sub-box's position records
========= ========= ==========================================================

The import key is ``{source, subbox}`` (8 bits). A position record goes to bank
``seq[2:0]``. For a count N, bank b expects ``N/8 + (b < N%8)`` records
(integer division). In a count record, payload bits 127:13 are ignored.

The bank stores the 128-bit payload with the coordinates moved into this node's
frame: ``x + dx*Lx``, ``y + dy*Ly``, ``z + dz*Lz``, each modulo 2^32, where the
box lengths Lx, Ly and Lz are ring registers of the bank. Atom and type are
stored unchanged. A record from source 22 (dx = +1, dy = dz = 0) with
``x = 0.1*Lx`` is stored with ``x = 1.1*Lx``.

Top-level ports (``hiu_top``)
-----------------------------

All ports but the ring and scan ports are on ``core_clk``. A transfer takes
place on a rising edge where valid and ready are both high. A sender may
withdraw or change an offered record until it is taken.

======================= ===== =========== ====================================
port                    dir   width       meaning
======================= ===== =========== ====================================
core_clk                in    1           core clock, 960 MHz (A0), 1.0 GHz (B0)
ring_clk                in    1           register ring clock, 250 MHz, asynchronous
core_rst_n              in    1           core reset, active low, asynchronous assertion
ring_rst_n              in    1           ring reset, active low, asynchronous assertion
link{p}_valid           in    1           p = 0..5, record offered
link{p}_data            in    144         the record
link{p}_ready           out   1           register output; the port accepts a record
rd{b}_req_valid         in    1           b = 0..7, read request for bank b
rd{b}_req_slot          in    10          slot to read
rd{b}_req_ready         out   1           the bank accepts a read request
rd{b}_data_valid        out   1           read data returned (no back-pressure)
rd{b}_data              out   128         the stored position
rel_valid               out   1           a complete region is offered
rel_region              out   RB          its region
rel_count               out   13          its count N
rel_ready               in    1           the scheduler takes the offered region
rel_free_valid          in    1           the scheduler frees a region
rel_free_region         in    RB          the freed region
rel_free_ready          out   1           register output; the free is accepted
ring_in_valid           in    1           ring message in (``ring_clk``)
ring_in_data            in    RING_W
ring_in_ready           out   1           register output
ring_out_valid          out   1           ring message out (``ring_clk``)
ring_out_data           out   RING_W
ring_out_ready          in    1
scan_en                 in    1           scan shift enable, 0 in functional mode
scan_in                 in    SCAN_W      chain inputs
scan_out                out   SCAN_W      chain outputs
======================= ===== =========== ====================================

A port whose records all go to one bank that no other port is sending to is
taken at one record per cycle.

Link ready
~~~~~~~~~~

Each link port has a buffer of 8 records. A position record leaves it when the
crossbar sends it towards its bank, and a count record when the count unit
takes it. Records of one port can leave in another order than the one in which
they were taken, but those for one bank keep their order.

The six link ports open and close together. They are closed in core reset
and while the top's or any bank's synchronized ``map_valid`` is 0 (see Resets
and the timing below), and open otherwise. While they are open, ``link{p}_ready`` is high in every
cycle in which port p's buffer holds fewer than 8 records and low in every
cycle in which it holds 8. Ready therefore changes only at these edges:

=============================================== ===============================
edge, with the ports open                       ``link{p}_ready`` after it
=============================================== ===============================
the port takes the record that fills its buffer falls
a record leaves the full buffer                 rises
any other                                       unchanged
=============================================== ===============================

For example, a port that holds 8 records sends one to its bank at edge t and
is ready from edge t on, whether or not a record is offered. If nothing is
offered, it stays ready while the rest drain.

The buffers cannot be seen from outside, but two consequences of the rule can:

- While any port is ready, so that the ports are open, a port's ready falls
  only at an edge at which that port took a record.
- A core reset empties the buffers. A port whose ready is low while another
  port is ready has taken at least 8 records since the last core reset.

The ports close at the first rising edge that sees ``core_rst_n`` low. After
the core reset, with every ``map_valid`` at 1, they open and
``link{p}_ready`` rises at the fifth rising edge of ``core_clk`` after
``core_rst_n`` is released, so the first record can be taken at the sixth. When the last ``map_valid`` that was 0
is set, ready rises within 4 core cycles of the ``ring_clk`` edge that sets it.
A ring reset leaves the buffers as they are, so the ports reopen with the
records that they held.

Read data for bank b leaves exactly 3 cycles after the request is accepted
(request accepted at edge t, ``rd{b}_data_valid`` high after edge t+3), or 4
cycles when a waiting write displaces the read or the read accepted one edge
before it. Read data keeps request order.

Bank ports (``hiu_bank``)
-------------------------

The top connects them as follows. ``core_reset`` and ``ring_reset`` are active
high and synchronous to their clocks.

======================= ===== =========== ====================================
port                    dir   width       meaning
======================= ===== =========== ====================================
core_clk, ring_clk      in    1
core_reset              in    1           synchronous core reset, active high
node_id                 in    3           static, the bank's number b (the top ties it)
ring_reset              in    1           synchronous ring reset, active high
wr_valid                in    1           a position record from the crossbar
wr_data                 in    136         ``{source, subbox, payload}``, link bits 142:135 and 127:0
wr_credit               out   1           one ingress-queue entry freed (a pulse per pop)
cnt_valid               in    1           a count for one region
cnt_region              in    RB
cnt_share               in    11          this bank's expected share
clr_valid               in    1           clear a region's counters (from a free)
clr_region              in    RB
done                    out   REGIONS     register outputs; ``done[r]`` region r complete in this bank
map_ready               out   1           the bank's ``map_valid`` as synchronized into ``core_clk``
rd_req_valid            in    1
rd_req_slot             in    10
rd_req_ready            out   1           register output, low in reset
rd_data_valid           out   1
rd_data                 out   128
ring_in_valid           in    1           ``ring_clk``
ring_in_data            in    RING_W
ring_in_ready           out   1           register output, low in reset
ring_out_valid          out   1
ring_out_data           out   RING_W
ring_out_ready          in    1
scan_en                 in    1
scan_in                 in    BANK_CHAINS
scan_out                out   BANK_CHAINS
======================= ===== =========== ====================================

``wr_valid`` is never high without a credit: the crossbar starts each bank with
8 credits, spends one per record and gets one back with each ``wr_credit``
pulse. A bank never refuses a count or a clear.

A bank's ``core_reset`` is high for at least two rising edges of ``core_clk``
and ends at the same edge as the top's own core reset. The top's reset path
ensures both: when k rising edges see ``core_rst_n`` low, the banks and the
top's logic are reset at the same k + 2 edges (at least 10 with the 8-cycle
minimum under Resets).

Two properties of the bank rest on this. At the first reset edge the count and
clear inputs may still carry a count or clear that was on its way, but from the
second they are 0, so the bank's count and clear input registers are 0 when it
leaves reset even without their own reset. And a clear that reaches a bank in
its first cycle out of reset meets only zero counters, because the link ports
take their first record at the sixth edge after ``core_rst_n`` is released, so
it changes nothing.

Scan ports stand in the RTL. There, ``scan_out`` is driven low, ``scan_in`` is
unread and ``scan_en`` drives only the clock gates' test enables. The
flip-flops' scan pins and the chains are connected after placement.

Resets
------

Each reset input is asserted asynchronously and released through one
synchronizer at the top. The synchronized reset reaches the top's own logic
and all eight banks through the same number of register stages, so every part
of one domain leaves reset on the same ``core_clk`` (or ``ring_clk``) edge.
Assert a reset for at least 8 cycles of its clock.

Every ready output of a domain (``link{p}_ready``, ``rd{b}_req_ready``,
``rel_free_ready`` for the core, ``ring_in_ready`` for the ring) is low from
the first rising edge at which its reset is seen low, and stays low until the
domain has left reset. Each is a register ANDed with the domain's synchronizer
output, which falls as soon as the reset input is asserted, and
``link{p}_ready`` also with a register that holds the AND of the nine
synchronized ``map_valid`` bits. ``rd{b}_req_ready`` and ``rel_free_ready``
rise at the fifth rising edge of ``core_clk`` after ``core_rst_n`` is
released. ``rel_valid``, ``rd{b}_data_valid`` and ``ring_out_valid`` fall as
soon as their domain's reset is asserted, and stay low until it has left
reset.

======================= ======================================================
event                   outcome
======================= ======================================================
core reset alone        Empties the link buffers, crossbar, ingress queues,
                        pipelines, write buffers and read port. Clears every
                        arrival and expected count, ``done`` flag,
                        count-seen bit, release state and core-side error bit.
                        The stored N of a region is kept, but it is written
                        again by the region's next count before it is used.
                        Keeps the region maps, key tables, box lengths and
                        ``map_valid``. SRAM contents are kept.
ring reset alone        Clears ``map_valid`` at every node and the ring's message
                        registers. Map entries, key tables and box lengths keep
                        their values. ``map_valid`` falls at the third rising
                        edge of ``ring_clk`` that sees ``ring_rst_n`` low.
                        The core sees it fall within 3 core
                        cycles of that edge, and ``link{p}_ready`` falls within
                        4. Until then the ports stay open, and the records that
                        they take are looked up with the unchanged map or wait
                        for ``map_valid``. Records already in the banks' queues
                        wait there and finish once ``map_valid`` is set again.
======================= ======================================================

After a core reset in the middle of a step, the regions of that step cannot
complete. The router and the senders must discard every record and count of
the interrupted step, and the scheduler every region that it holds, before the
core reset is released. The node then restarts the step from the beginning.
A leftover record of the interrupted step that is sent after the reset is
counted as a new one, so its region can be released with wrong positions.

Region map, key table and ``map_valid``
---------------------------------------

Map entries, box lengths and key tables have no reset, so they power up with
unknown contents. Before ``map_valid`` is first set, software must write every
entry of every table (eight bank maps and the top's key table), the unused ones
with valid 0. An entry matches a record when it is valid and its key equals the
record's key. At most one valid entry of a table may hold a given key; with two,
the outcome is undefined.

Software changes map entries and box lengths only while ``map_valid`` of that
node is 0 and after the node's status register shows lookups stopped. While the
top's or any bank's synchronized ``map_valid`` is 0, every ``link{p}_ready`` is
low. Records and counts that a link port has already accepted, but that are
still in a link buffer or a bank's ingress queue when the ``map_valid`` in
question falls, stay there and are looked up with the map in force once
``map_valid`` is set again. To change a map, software therefore
clears the top's ``map_valid`` first, waits until the top's status shows
lookups stopped and then at least 64 core cycles, and only then clears the
banks' ``map_valid``.

A region's key and slot range change only between its steps, after its free
and before the next step's first record or count is sent. Box lengths may
change with a step in flight, and each of its records is stored with the old
or the new lengths.

Position path in a bank
-----------------------

One position record per cycle enters the bank's pipeline:

1. The ingress queue (8 entries) holds it. Each pop gives one ``wr_credit``.
2. The region map finds the valid entry whose key matches. No match is a key
   miss. The coordinates are moved by the box lengths.
3. The counter stage reads region r's arrival count a, expected count e,
   expected-valid bit ev and ``done[r]``, and in the same cycle decides, counts,
   compares and writes back. The slot is ``base + a`` (a before the
   increment).
4. The record waits in the write buffer of SRAM ``slot[1:0]`` and is written at
   word ``slot[9:2]``.

A record is dropped, without counting or writing, and an error bit is set, in
these cases, checked in this order:

=============== ==============================================================
error           case
=============== ==============================================================
key_miss        no valid map entry has the record's key
slot_limit      ``base + a >= limit`` (checked whether or not the count is known)
over_count      ev is 1 and ``a >= e`` after this cycle's clear and count
=============== ==============================================================

Only the first check that fails sets its bit. A limit above 1024 acts as 1024,
so a slot never wraps.

Counter stage collisions
------------------------

In one cycle a bank can get, for one region r, a clear (``clr_valid``), a count
(``cnt_valid``) and a record arrival from the map stage. They are applied in
this order, each to the result of the one before:

1. Clear: a = 0, e = 0, ev = 0, ``done[r]`` = 0.
2. Count: e = share, ev = 1. If the arrival count, with a clear already
   applied, is greater than the share, ``over_count`` is set.
3. Arrival: dropped if it is a key miss, a slot-limit error or an over-count,
   else a = a + 1.

``done[r]`` after the cycle is ``ev and a == e``. So a clear with an arrival
counts the arrival as the first record of the next step, and a count with an
arrival compares the arrival with the new count. A count of share 0 sets
``done[r]`` at once. A count below the arrivals already taken sets
``over_count`` and leaves ``done[r]`` low, so the region is never released.

=========================== ===================================================
cycle holds                 outcome for region r
=========================== ===================================================
arrival                     a+1 if it passes the checks; done if a+1 == e and ev
count                       e = share, ev = 1; over_count if a > share; done if a == share
clear                       all zero
count and arrival           count first, then the arrival is checked against it
clear and arrival           arrival counted from zero (a = 1)
clear and count             counters zero, then e = share, ev = 1
clear, count and arrival    zero, count, then arrival
=========================== ===================================================

Write buffers and reads in a bank
---------------------------------

Each SRAM has a one-entry write buffer. In each cycle an SRAM does a read or a
write. A read has priority, but a write that has waited two cycles takes the
SRAM, and the read that it displaces finishes one cycle later. The pipeline
stalls only while the write buffer of the next record's SRAM is full.

The slot that a record takes inside its region is free. The records of one
region in one bank fill slots ``base`` to ``base + share - 1`` in the order in
which they reach the counter stage, and the crossbar does not fix that order
across ports, so a checker compares a region's slots as a set. Records that
one link port takes for one bank reach that bank's counter stage in the order
in which the port took them.

A read whose slot equals the slot in a write buffer returns the buffer's data.
A read of a slot whose record is still ahead of the write buffer returns the
SRAM's earlier contents; the scheduler reads only released regions, whose
records have all been written.

``rd_req_ready`` falls for one cycle when a displaced read holds the read
pipeline. For a displaced read accepted at edge t, whose data is valid after
edge t+4, ``rd{b}_req_ready`` is low after edge t+1, so no request is taken at
edge t+2. A read accepted at edge t+1, right behind it, also returns after 4
cycles. Outside reset ``rd_req_ready`` is low in no other cycle.

Under a continuous read stream to one SRAM, a write loaded into its buffer at
cycle t is written at cycle t+3, and the buffer takes the next record in that
cycle. Two records for that SRAM that reach the counter stage one or two
records apart therefore stall the pipeline for two or one cycles. Records that
cycle through the four SRAMs never stall.

Release and free
----------------

A region is idle, released or clearing in the top's release unit.

1. An idle region is complete when all eight banks' ``done[r]`` are 1. The
   release unit offers one complete region at a time, round robin from the
   last one offered, on ``rel_valid``, ``rel_region`` and ``rel_count`` (the N
   of its count record), and holds them until ``rel_ready``. The region is
   then released.
2. ``rel_free_valid`` for a released region clears the region at every bank
   (``clr_valid``) and in the count unit, and the region becomes clearing.
3. A clearing region returns to idle once every bank's ``done[r]`` has been
   seen low since the free.

The order in which complete regions are offered is free, and no region waits
longer than REGIONS offers.

A free of a region that is not released (idle, clearing, offered and not yet
taken, or a number of REGIONS or more) sets ``free_unexpected`` and changes
nothing. ``rel_free_ready`` is 1 except in reset.

A free accepted at the same edge as the ``rel_ready`` that takes the region is
valid.

Input rule: no record or count of step k+1 for a region reaches a link port
earlier than 16 cycles after the rising edge at which that region's step-k free
was accepted. A free clears every bank's counters within 6 cycles, so a
next-step record that a link port takes at the edge after the free or later
is counted in the next step. It returns the region to idle for the count unit
within 9 cycles, so a next-step count that a link port takes 8 or more cycles
after the free is counted, and one taken 7 cycles after it is a duplicate.
The rule relies on the second figure, because a count that reaches the count
unit while its region is clearing is a duplicate, and keeps 8 cycles of
margin over it.

When the rule is broken, the outcome depends on how far the region has got:

- A record of step k+1 that reaches its bank after the bank has taken its whole
  step-k share and before the clear is dropped without changing a slot. It sets
  ``over_count``, or ``slot_limit`` when the step-k share fills the region's
  slot range.
- A record of step k+1 that reaches its bank earlier is counted as a step-k
  record, so the region can be released with it, and a record of step k is
  then dropped as an over-count instead.
- A count of step k+1 that reaches the top before the step-k count is taken for
  step k, and the step-k count then sets ``count_duplicate``.

Counts at the top
-----------------

The count unit takes at most one count record per cycle from the link buffers,
round robin over the ports. It looks the key up in the top's key table, stores
N for the region and sends each bank its share. A count record is dropped and
an error bit of the top is set when:

=================== ==========================================================
error               case
=================== ==========================================================
count_key_miss      no valid key-table entry has the record's key
count_duplicate     the region already has a count in this step (since its last
                    free or core reset), or the region is not idle
=================== ==========================================================

Record and count orders are free: a count may arrive before, between or after
its records, on any port.

Register ring
-------------

The ring is a chain of registers on ``ring_clk``: top, banks 4, 5, 6, 7, 3, 2,
1, 0, and back to the top, which drives ``ring_out``. Every hop has valid and
ready, and ready is a register output. A message is RING_W bits:

========= ======== ============================================================
bits      field    meaning
========= ======== ============================================================
45        write    1 write, 0 read
44        done     set by the node that carried out the access
43:40     node     0 to 7 bank b, 8 top; others address no node
39:32     address  register address in the node
31:0      data     write data, or read data once done
========= ======== ============================================================

A node carries out a message addressed to it whose done bit is 0, sets done and
passes it on; it passes every other message unchanged. Messages leave in the
order in which they entered. A message that comes back with done 0 named no
node. A node also sets done for an address that it does not have: a read there
returns 0 and a write changes nothing. The ring passes a message at most every second ``ring_clk`` cycle at
each hop.

Bank registers
~~~~~~~~~~~~~~

============== ======== =======================================================
address        access   content
============== ======== =======================================================
0x00 + r       RW       map entry r (r < REGIONS): bit 31 valid, 28:21 key,
                        20:10 slot limit (0 to 1024), 9:0 slot base
0x80           RW       Lx
0x81           RW       Ly
0x82           RW       Lz
0x90           RW       bit 0 ``map_valid``; cleared by a ring reset
0x91           RO       bit 0 lookups active (the core's synchronized ``map_valid``, seen again in ``ring_clk``);
                        a core reset does not change it
0x92           RO/W     sticky errors: bit 0 key_miss, 1 over_count, 2 slot_limit;
                        a write of any value clears all three
============== ======== =======================================================

Unlisted bits read 0. A write to bits that do not exist changes nothing.

Top registers (node 8)
~~~~~~~~~~~~~~~~~~~~~~

============== ======== =======================================================
address        access   content
============== ======== =======================================================
0x00 + r       RW       key-table entry r: bit 31 valid, 28:21 key
0x90           RW       bit 0 ``map_valid``; cleared by a ring reset
0x91           RO       bit 0 lookups active; a core reset does not change it
0x92           RO/W     sticky errors: bit 0 count_key_miss, 1 count_duplicate,
                        2 free_unexpected; a write of any value clears all three
============== ======== =======================================================

Error bits are set on ``core_clk`` and read through synchronizers, so a read
shows an error at most 3 ``ring_clk`` cycles after it was set. A clear by the
ring reaches the core within 3 core cycles; an error of the same cycle may be
lost. A core reset clears the error bits.
