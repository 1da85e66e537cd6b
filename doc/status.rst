Status
======

The block has three steppings. A0 runs the core clock at 960 MHz and is
signed off by release 1.0. B0 runs it at 1.0 GHz by a timing ECO round on
A0's routed layouts, which touched no cell, so B0's layouts are A0's. C0
runs at 1.0 GHz too, with the scan chains stitched again and the hold repair
done again on A0's placement and clock tree, and drops into the chip where
B0 sits. This page gives what is closed and open, and the weaknesses that
the runs and reasoning found. The figures are in the README's table and in
the run records (:doc:`../runs/runs`).

Releases
--------

Release 1.0 is commit ``baa0678``: one ``make signoff`` from a clean clone
(run 23, :doc:`../runs/r16_release`) gave SIGNOFF PASS with ``--release``
for A0's bank and top, and SIGNOFF OPEN for B0 under its ``tool:`` rows
only. The clean clone started at commit ``a70bac6``. Its first pass failed
the A0 top's ``levels`` check: with GDS written without dates, B0's bank GDS
equals A0's, and the A0 top's configuration, which did not name its bank's
run, took B0's (OPEN). Commit ``baa0678`` names it, and the same
``make signoff`` went on at that commit, running only the A0 top again. The
whole pass took about three hours on a 15-core, 48 GB machine, with the two
tops side by side in 137 and 139 minutes (37.1 GB in use at most).

Release 1.0's top layout breaks the design rule manual's M3.S.2 (25 nm
from an M3 edge of 36 nm or less) at 4,727 places, 18 to 24 nm apart, and
B0's, which is the same layout, does too; C0's top of run 26 (commit
``498a8a4``) breaks it at 5,046, the smallest gap 9 nm at a bank edge,
where V2.S.2 fails too. Neither the flow's deck, which leaves out gaps at
short edges, nor sign-off, which runs it on a share of the die's windows,
reported them. The gap check (``make metal-gaps``) finds them, and the tops
built from commit ``38bcb0a`` on have a gap repair stage and none (run 31,
:doc:`../runs/r24_metal_gaps`). Both banks have none and are unchanged.
Release 1.0's top views and run 26's are therefore not to be taken into the
chip. On C0's repaired top, sign-off's design-rule check at seed 2, whose
windows take in the place where it had marked M3.S.1 and V2.S.2 on the old
layout, marks no rule outside its stock list there or anywhere (run 32,
:doc:`../runs/r25_top_signoff`).

The repaired tops are signed off by run 33
(:doc:`../runs/r26_repaired_tops_pass`), on one build of commit
``8fd5fc6`` made from an empty build folder, whose layouts have the MD5
sums of runs 31 and 32: A0's bank and top SIGNOFF PASS with ``--release``
(record 18 of 18 and 20 of 20), C0's bank SIGNOFF PASS with ``--release``
and its top with ``--record``, which wrote the top's figures to
``runs/signoff.csv``. Flat timing on those runs' netlists and parasitics
meets setup and hold in both modes (A0 +61.42 and +6.97 ps, C0 +38.41 and
+2.71 ps; B0 +36.46 and +6.97 ps), and the own checks of all three
steppings pass. B0's bank and top ended SIGNOFF OPEN under their ``tool:``
rows alone (``frozen`` and ``goals``, and the top's ``levels``).
These were separate runs, one configuration at a time, not one
clean-clone ``make signoff``, so no release holds the repaired tops yet.

Release 1.1, which adds C0, is not made yet. ``make signoff`` covers all
three steppings with at most two tops at once. Its clean-clone run at
commit ``5b6ef8f`` (run 27, :doc:`../runs/r20_release_1_1`), on the
layouts before the gap repair, gave five of the six configurations and
not C0's top, which ran out of memory beside the two other tops. Release
1.1 now needs one whole clean-clone ``make signoff`` of the repaired
layouts, with C0's top run with ``--release`` against the figures that run
33 recorded. On run 33's machine the banks' runs took 16 minutes and the
tops' 132 and 135 minutes side by side.

Steppings
---------

B0's timing ECO round (run 22, :doc:`../runs/r15_b0_round1`) touched no
cell: at 1.000 ns both levels meet setup and hold, so B0's databases are
A0's, copied by the ECO stage. The sign-off command then stops its
``frozen`` check with "frozen.start is the final layout itself", and the
goal on the cells touched lacks that check's figures. Version 1.6d of the
command stops the same way, with A0's DEF or its ``.odb`` as the start
(runs 27 and 30, :doc:`../runs/r23_b0_frozen_retry`).
``make b0-frozen`` stands in (B0's DEF, netlist and GDS equal A0's byte for
byte). These four ``tool:`` rows are the only sign-off rows in
``signoff/pending``, beside the project's own row for the step-start
throughput (``step_start_throughput``, below).

C0 (runs 25 and 26, :doc:`../runs/r18_c0`, :doc:`../runs/r19_c0_signoff`) keeps B0's tree, with its cells at B0's
places and its nets on B0's wiring, and its ``[frozen]`` check against B0's
routed layouts keeps ports, pins, pin order, outline and clock tree. Its
targets are in :doc:`plan` (Stepping C0).

Closed
------

The specification and interface, the protocol and crossbar models, the RTL
at REGIONS = 76, the self-checking testbench, the constraints of
both modes, synthesis, scan, clock trees, routing and GDS of both levels,
the top's hold ECO, the B0 timing ECO stage and B0's sign-off
configurations, the correlated extraction and timing stage
(``make correlate``), flat timing on the sign-off runs' own netlists and
parasitics, the hold-buffer report of both levels, the hand-off views of
all three steppings (``make handoff``), ``make signoff`` with kept results,
the project's own checks, release 1.0, C0's layouts with all their targets.
The gap check at short edges on every final layout, and the tops' gap
repair stage, after which all six final layouts have no such gap (runs 31
and 33). The sign-off of the repaired layouts of A0 (bank and top SIGNOFF
PASS with ``--release``) and of C0 (bank with ``--release``, top with
``--record``), with flat timing met in both modes (run 33).

Open
----

- B0's ``frozen`` check and cells-touched goal at both levels, which stay
  open under ``tool:`` rows while B0 is a copy of A0, and with them the B0
  top's ``levels`` check, which follows the B0 bank's verdict. B0 therefore
  has no ``--release`` run.
- Release 1.1: one clean-clone ``make signoff`` of all three steppings
  that ends, on the repaired layouts, with C0's top run with ``--release``
  against the figures that run 33 recorded, and the own checks of all
  three steppings. Run 27 ended five of the six configurations on the
  layouts before the repair.

Known weaknesses
----------------

- Throughput misses the 5.99 goal when every step restarts at sequence 0 on
  all six ports at the same edge: 5.60 to 5.65 records per cycle with the
  round-robin interleave and 5.94 to 5.98 with the random one, counted from
  the first record to the last over 16 steps, depending on where the counts
  fall in their sub-boxes and on the draw (run 29, 100 draws of each kind;
  ``test=step_start``'s own draw gives 5.652 and 5.973). All six
  ports then send to one bank four records at a time. The goal is met where
  the ports run on from step to step (6.000 on the steady window of
  ``test=workload``).
- The record sweep around a free checks the documented bound (a next-step
  record taken at the edge after the free or later is counted in the next
  step), not the design's own crossover, which lies earlier: 3 edges before
  the free for a far column and 1 for a near one. A clear path up to that
  much slower would still pass it.
- ``test=step_start`` takes and frees each region at once and reads no
  slot, so it does not compare stored data.
- ``test=step_start`` runs one fixed draw of the random interleave and
  one count placement, and its floors (5.65 and 5.97) guard that draw alone.
  Other draws lie below them (run 29), so a change that lowered only other
  draws' figures would pass the run.
- The gap check measures facing M1 to M3 edges only. Corner-to-corner gaps
  (M*.S.6), via spacing such as V2.S.2, and every rule of M4 and above are
  judged by sign-off's deck alone, on its share of the die's windows (429 of
  10 um at the top). The deck run by hand over 1 um strips along the banks'
  north and south edges of C0's repaired top marked no rule beyond the stock
  list (run 31), and so did sign-off's check at its default seed (runs 32
  and 33, A0's and C0's tops) and at seed 2 (run 32, C0's top), on 429
  windows each; the rest of the die outside those windows has had
  no deck run.
- The gap repair keeps the top's wires from two known kinds of shapes: the
  top's M3 supply landings and the banks' metal beyond their outline. A gap
  at a shape of another kind would be found by the gap check, not prevented
  by the stage.
- A top's sign-off run holds 12.5 GB in its own process for hours, and
  three at once do not fit in 48 GB (run 27), nor two beside a design-rule
  check of a top and a bank's run (run 32); two side by side, with the own
  checks running beside them for their first minutes, reached 45.4 GB
  (run 33). The Makefile's limit of two tops stands, so the third top
  waits for one of the first two: on run 33's machine a whole
  ``make signoff`` of all three steppings takes about 20 minutes of
  layout, 16 of bank runs, about 135 of two tops and then B0's top (154 minutes in
  run 33, 29.8 GB at most), some five hours or more; in run 27 the
  tops' slow-corner audits alone ran 44 to 57 minutes each.
- C0's chains, ordered by clock leaf, carry about twice the scan wire of
  A0's chains by location (bank 19.7 mm against 10.6 mm), because registers
  of different leaves overlap in place. The bank's power is therefore only
  0.012 mW under B0's, although it holds 1,670 fewer hold buffers.
- C0's top keeps 1,430 hold buffers on its link inputs, which need them:
  the capturing registers sit behind their gates, 10 ps after the ungated
  ones, and the 5% derates on the clock add the rest.
- C0's repaired top meets hold at FF by +2.69 ps at sign-off and +2.71 ps
  flat, in both modes (run 33; +2.95 and +2.94 ps before the gap repair,
  run 26), under the 5 ps margin that its hold repair aims at. The worst
  end of run 33 is a scan link,
  ``g_link[5].u_link_input.g_entry[7].entry_record[15]`` QN to
  ``g_link[0].u_link_input.g_entry[4].entry_record[49]`` SI; it has not
  been traced on the correlated stage. The worst end before the repair was
  traced in run 27 on the correlated stage (FF, both modes give the same
  end): a scan link with no cell between the registers,
  ``u_crossbar.g_bank[1].bank_data[79]`` QN to
  ``u_crossbar.g_bank[2].bank_data[29]`` SI, whose launch and capture sit
  behind two different clock gates, the capture 50 ps later. The flow's
  timer reads that end at +5.56 ps, so the repair left it alone; sign-off's
  timing puts the capture clock 8.3 ps later and the data 5.7 ps later
  than the flow's timer does, which takes 2.6 ps off. In all, 13 ends lay
  under +5 ps on the correlated stage (+2.95 to +4.98 ps), every one a scan
  input (SI), and the flow's timer read each above +5 ps. The repair's
  margin does not cover this gap between the two timers on scan links.
- C0's bank holds hold at +3.8 ps at sign-off, under its 6 ps flow margin;
  the flow's final stage reads +6.1 ps.
- The flow's final stages read setup 11 to 31 ps below sign-off, because
  the layout tool's timer counts output budgets from the reference
  register's early clock arrival, and its extraction gives the nets 7 to 8%
  more capacitance. The correlated stage gives sign-off's slack at every
  endpoint (:doc:`../runs/r13_correlation`).
- The port budgets count from the mean clock arrival of the top's own
  registers. Flat timing, which counts the banks' registers too, puts the
  core clock's mean 10 ps earlier at SS and 3.5 ps earlier at FF
  (:doc:`integration`).
- Two mutants of the top survive and are argued unreachable from it: a lost
  reset on a bank's count and clear input registers, and a near bank's
  clear reset to 1, which gives an extra clear in its first cycle out of
  reset. Every bank core reset lasts at least two edges and ends with the
  top's (:doc:`interface`, Bank ports), so the registers take the top's
  zeros before the bank leaves reset, and the extra clear meets only zero
  counters.
- One branch is never covered (``rtl/hiu_bank_counter.sv:190``, a clear and
  a count for one region in the same cycle): the top cannot produce it,
  since a count is refused until a region's clear has reached every bank,
  and a free needs the count already in place.
- The sign-off command's DRC deck samples windows, and its LVS extracts no
  devices and treats the SRAMs as black boxes.
- The top's own logic is far above its estimate: 45,336 cells synthesized,
  and 89,275 routed in A0 and 72,608 in C0.
- The B0 ECO stage's repair branch ran only in a scratch trial of the bank
  at 900 ps. Its threshold swaps are between RVT and LVT only, as the
  databases hold no SLVT masters.

Make targets
------------

================================================================ ===========================================================================
target                                                           what it does
================================================================ ===========================================================================
``make synth``                                                   synthesizes both levels into ``build/hiu_bank/`` and ``build/hiu_top/``
``make bank-place``, ``make top-place``                          floorplan to detailed placement of a level
``make bank-final``, ``make top-final``                          A0's levels to GDS; the bank with its abstract and three timing views
``make b0``                                                      B0's timing ECO round on both levels, into ``build/b0/``
``make b0-frozen``                                               B0's DEF and netlist against A0's, while a round touches no cell
``make c0``, ``make c0-bank``, ``make c0-top``                   C0's stages of both levels, into ``build/c0/``
``make c0-hold-targets``                                         C0's hold buffers and routed cells against its targets
``make correlate``                                               extraction and timing of a level as sign-off does them, into ``LEVEL/correlate/``
``make handoff``, ``make handoff-a0``, ``-b0``, ``-c0``          the hand-off views of each stepping in ``build/handoff/`` (:doc:`integration`)
``make handoff-reference-arrivals-a0``, ``-b0``, ``-c0``         the flat arrival at the top SDC's reference registers, into the hand-off folder
``make signoff``                                                 all steppings to GDS, each configuration's whole sign-off run (each bank
                                                                 before its top, at most two tops at once) and the own checks of each
                                                                 stepping; results are kept with the digests of their inputs
``make signoff-NAME``                                            one configuration's whole run, kept in the same way
``make hold-buffer-report``                                      a level's hold buffers by class, gate and stage (``HOLD_LEVEL=bank``)
``make flat-timing-signoff``                                     flat timing on a sign-off run's own netlists and parasitics
``make metal-gaps``                                              the gap check at short edges on M1 to M3 over a bank's and a top's whole GDS
                                                                 (``GAPS_BANK_GDS``, ``GAPS_TOP_GDS``; A0's by default), and its bad inputs
``make bank-picture``, ``make top-routed-picture``,              the pictures in ``doc/images/``
``make c0-top-routed-picture``
``make model``                                                   the Murphi models (needs the Debian package ``rumur``)
================================================================ ===========================================================================
