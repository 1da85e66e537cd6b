Design review
=============

The plan was reviewed before design work by working concrete cases through it,
and a second set of cases was found later by reading the plan against the
requirements. Every fault that could be shown with a failing case is listed
here with its fix and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``) in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Crossbar head-of-line blocking. With two interleaved sub-boxes per port,
       the six port heads name 4.41 banks per cycle on average, and at every
       step start all six heads name bank 0, so 15 of 36 slots are lost.
     - serious
     - Link buffers that release out of order, a per-cycle allocator, and a
       buffer depth sized by a cycle model. The workload interleaves sub-boxes,
       restarts each step at sequence 0 and carries count records. The fix
       covers step starts on ports that run on from step to step, where only
       the first step loses slots. When every step restarts on all six ports
       at the same edge, the crossbar gives 5.60 to 5.65 (round robin) and
       5.94 to 5.98 (random), depending on where the counts fall and on the
       draw, a miss against 5.99 (run 29).
     - Crossbar cycle model (``model/crossbar``); bench ``test=workload``,
       goal ``bench_records_per_cycle`` at least 5.99 on the steady window;
       bench ``test=step_start`` for the step start on all ports at once;
       run 29 for its spread over count places and draws.
   * - 2
     - Next-step records overwrite slots still being read. With the counters
       cleared at the release, step k+1's first record lands in slot base+0
       about 8 cycles after the release while the pipelines read step k for 40.
     - serious
     - Counters are cleared by the scheduler's free, not by the release. The
       input rule is 16 cycles after the free. A record before the free is an
       over-count, dropped and flagged.
     - ``test=collisions`` (step k+1 record swept across the free for a near
       and a far bank, counted in step k+1 when taken at the edge after the
       free or later, and a next step exactly 16 cycles after the free);
       ``test=errors`` (record before the free leaves the released slots
       unchanged and sets ``over_count``).
   * - 3
     - Coordinate shift sign. Source 22 is (+1, 0, 0), so x = 0.1 Lx in the
       sender's frame is 1.1 Lx here, but subtracting gives -0.9 Lx.
     - serious
     - The shift adds ``dx*Lx``, ``dy*Ly`` and ``dz*Lz``, with a worked example
       in the specification.
     - ``test=sources``: all 26 source codes, each axis at both faces, against
       the reference model.
   * - 4
     - The released mark was cleared on one all-low sample of the eight done
       flags. With pipeline stages on the clear or done paths the sample can
       miss a bank's low window, so the region is never released again, or a
       new count is wiped.
     - serious
     - One seen-low bit per bank and region since the free. The free reaches
       every bank within 6 cycles against the 16-cycle rule.
     - Murphi cycle model with the plan's stages (``model/murphi``);
       ``test=collisions`` with next-step counts of 3 and 0 (shares of 0 in
       some banks) exactly 16 cycles after the free, and a next-step count
       swept across the free: a duplicate when taken 7 cycles after it,
       counted from 8.
   * - 5
     - The release carried no count. With N = 20 and then N = 17, bank 1 keeps
       a step-k atom in base+2 and the scheduler cannot tell which slots are
       current.
     - serious
     - ``rel_count`` gives N. The count unit keeps its own key table and N per
       region.
     - ``test=workload`` and ``test=collisions`` check ``rel_count`` against the
       model, with N = 20 then 17 and N shrinking on six ports.
   * - 6
     - A ring reset cleared the map while the core still used it for two or
       three core cycles, so a record missed or took a mixed slot base and its
       region never completed.
     - serious
     - A ring reset clears only ``map_valid`` and the ring's messages. Map
       entries and box lengths have no reset.
     - ``test=ring_reset`` in mid-traffic, with every ``link{p}_ready`` low
       within 4 core cycles of the third ``ring_clk`` edge that sees the
       reset, also when a core reset ends inside the ring reset; four-state
       simulation with no unknown control output after reset.
   * - 7
     - The count bus had no flow control, and a bank stalled by ``map_valid``
       lost one of two back-to-back counts, so the region hung.
     - serious
     - The top maps the key to the region, and a bank writes a count in the
       cycle it arrives and never refuses one.
     - ``test=ring_reset``: twelve regions with all six ports reaching their
       counts together, and ring messages in flight.
   * - 8
     - The read port could not refuse a request during the reset
       synchronizer's delay, so a request in the first cycle after reset was
       dropped.
     - serious
     - ``rd{b}_req_ready`` and ready at every ring hop, each low from the edge
       at which its reset is asserted.
     - ``test=core_reset`` and ``test=ring_reset``: a read, a free and ring
       messages held through the last cycles of each reset and taken in the
       first cycle after it.
   * - 9
     - An over-count before its count record arrived wrote into the next
       region's first slot (base 0, share 10, the extra record goes to slot 10,
       which is region B's).
     - serious
     - A slot limit in every map entry, checked on every write whether or not
       the count has arrived.
     - ``test=errors``: an extra record before the count leaves region B's
       data and count unchanged and sets ``slot_limit``.
   * - 10
     - The bank's north strip (26 x 144 um) held the queue, map and counters at
       65 to 81% local density, while 3,790 um2 beside the SRAMs stayed empty.
     - serious
     - SRAM pairs against the west and east edges, and the map, ring registers
       and read port in the middle column.
     - Bank floorplan and placement density picture at the first placement;
       floorplan check in CI.
   * - 11
     - Link pins along the whole west edge: 344 nets on each side of the spine
       must turn inside a 6 um strip with 384 vertical tracks.
     - minor
     - Link and clock pins only on the spine's 64 um of the west edge, on M4
       and M6 alternately.
     - Top global-route overflow at the first placement; pin-side check in CI.
   * - 12
     - IR split. With bumps modelled as points 50 um apart, the SRAMs alone
       (1.2 W/mm2) take about 2.0% of drop, the top's whole share.
     - minor
     - Bumps modelled by their pad footprints; 0.75% in the bank and 2.25% at
       the top.
     - ``signoff`` ir at both levels.
   * - 13
     - A bank leaving reset before the top lost its first credit, so the
       crossbar ran on seven.
     - minor
     - One synchronizer per domain at the top, distributed through equal
       register stages.
     - ``test=core_reset`` and ``test=ring_reset``: a full-rate burst to one
       bank right after each reset.
   * - 14
     - ``link*_ready`` was still high at the edge where a core reset took
       effect, so one record was accepted and lost.
     - minor
     - Ready is low from the edge at which the reset is asserted.
     - ``test=core_reset``: core reset asserted while every port is valid.
   * - 15
     - A read stream with a stride of four slots starved writes to one SRAM
       and stalled all six link ports.
     - minor
     - A write that has waited two cycles takes its SRAM, and the displaced
       read completes in four cycles.
     - ``test=latency``: stride-4 reads during writes to the same SRAM; figure
       ``read_latency_cycles`` at most 4.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - Unused map entries power up with random valid bits and keys. With 26 of
       64 entries used, about 1.9 false matches are expected per table at each
       power-up, and a record that hits two entries ORs two slot bases and
       counts in two regions.
     - serious
     - The specification requires every entry of all nine tables to be
       written, unused ones with valid 0, before ``map_valid`` is first set.
     - ``test=sources``: every entry of all nine tables filled with random
       values first, then 26 of 76 regions written as specified; records and
       counts with the keys left in now unused entries must miss.
   * - 17
     - After a core reset alone in mid-step, records of the interrupted step
       that the router still holds are counted in the restarted step, so a
       region is released with stale positions.
     - serious
     - The specification requires the router and senders to discard the
       interrupted step, and the scheduler its held regions, before the core
       reset is released.
     - ``test=core_reset``: mid-step reset, then a restart with different
       positions; only the new positions are released.
   * - 18
     - Excess records that arrive before their count: share 12, 13 records
       counted before the count arrives, so the arrival count never equals 12,
       the region hangs and no error bit is set.
     - serious
     - When a count is written, the arrivals taken so far are compared with
       it. If they exceed it, ``over_count`` is set and ``done`` stays low.
     - ``test=errors``: 13 records for one bank, then a count with a share of
       12; ``test=collisions``: the count swept across the 13th record. When
       the count comes first the 13th record is the over-count and the region
       is released with 12.

Stepping C0
-----------

The plan of stepping C0 (:doc:`plan`, Stepping C0) was read against the
requirements and the run records that it rests on, and five faults were shown
with failing cases.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 26 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Useful skew on the link inputs defeats itself. The link entry
       registers are about 56% of the top's ``core_clk`` registers and hold
       the reference register, so moving their leaves earlier by D moves the
       mean arrival by about 0.56 D; covering the median link end's 21 ps at
       FF would leave the other registers near the 50 ps port-register skew
       limit at SS.
     - serious
     - No useful skew. C0 builds A0's tree on A0's placement, and the link
       inputs keep ordinary hold repair.
     - C0 sign-off of the top (``clocks``, port skew; goals on the clock
       arrival) and the hold-buffer report by class, run 25
       (:doc:`../runs/r18_c0`).
   * - C2
     - A margin taken from the flow against sign-off alone is near 0 ps, but
       flat timing read hold 3.8 ps under the flow and the link inputs 9.6 ps
       worse than the top alone (run 19); cutting to 5,000 buffers on that
       margin brings the link-input miss back in flat timing.
     - serious
     - A margin of 5 ps, and 15 ps on the link, read, release and ring
       inputs, derived in the plan from flat timing against the level alone;
       a flat run on C0's sign-off files is part of accepting the repair.
     - Flat timing of C0 in both modes at SS and FF on its sign-off runs'
       netlists and parasitics (own check ``flat-timing``), run 25.
   * - C3
     - Rebuilding the tree and the scan netlist while claiming a drop-in for
       B0: a shift of the reference register's arrival lands directly in the
       chip's port budgets, and the hand-off constraints would name other
       reference registers.
     - serious
     - The tree and its insertion delay stay A0's, its cells stand at B0's
       places and its nets keep B0's wiring; goals hold the clock arrival
       within 5 ps of B0's at SS and FF; ``[frozen]`` keeps ``clock_tree``;
       C0's hand-off constraints name B0's reference registers, each checked
       to lie within 5 ps of C0's own mean arrival.
     - C0 sign-off (``frozen``, goals on ``clock_arrival_*``), ``make
       handoff`` (``flow/c0/handoff_reference.tcl``), run 25.
   * - C4
     - The bank's target had no base: the hold-buffer report knew only the
       top's stages (it stopped on the bank's missing hold-ECO database) and
       had no class for the SRAM inputs, whose 50 ps hold sets the bank's
       worst hold and whose buffers are needed.
     - moderate
     - The report takes the bank's stages with an SRAM-input class; B0's bank
       is measured first and the target is set on the other classes (1,558
       buffers, so at most 779).
     - ``make hold-buffer-report HOLD_LEVEL=bank`` on B0's bank (run 24,
       :doc:`../runs/r17_bank_hold_buffers`) and on C0's bank, with its
       broken-input cases; own check ``c0-hold-targets``.
   * - C5
     - Lock-up latches fail sign-off's ``logic`` check unless allowed, and by
       the record's model the ~976 crossings left after leaf ordering need
       about 300 buffers, while latches would add up to 976 clocked cells
       against the cell and power targets.
     - moderate
     - Buffers only on the remaining crossings; no lock-up latches.
     - C0 record: crossings and their buffers per chain, and scan shift
       simulation through every chain of C0's final netlists (own check
       ``scan-shift``), run 25.
