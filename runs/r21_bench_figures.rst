Run 28: testbench runs held to the documented reset, free and step-start figures
=================================================================================

Three figures of the interface and the plan were checked more loosely by the
testbench than the documents give them, so a miss of each passed every run.
The ring-reset run waited up to 16 core cycles after the assertion for the
link ports to close, the two sweeps around a free only checked that their
outcome changed once, and the workload run's window starts long after the
ports have fallen out of step, so the step start that the first review
finding names was never measured. The testbench at commit ``9427763`` checks
each figure exactly, and the documents at ``eef5ee5`` give the figures that
the RTL has. The RTL is unchanged. The runs below are the sign-off command's
``bench`` check on that testbench (``signoff run signoff/hiu_top.toml --only
design,bench``).

Ring reset
----------

Every ``link{p}_ready`` must be low after the fourth core edge that follows
the third ``ring_clk`` edge seeing ``ring_rst_n`` low, and stay low until
``map_valid`` is set again. A full step on all six ports is offered through
the assertion, and the regions that it feeds must each be released once. A
second case asserts both resets together and releases the core 8, 10 and 12
cycles later with the ring still in reset::

    ring reset: link ready fell at core edge 3 after the third ring_clk edge that saw ring_rst_n low, 12 after the assertion
    ring reset: 68 records taken after the assertion
    both resets, core released after 8 cycles: link ports ready from core edge 5 after the release to core edge 3 after the third ring_clk edge, 6 records taken
    both resets, core released after 10 cycles: link ports stayed closed, third ring_clk edge 11 core edges after the assertion
    both resets, core released after 12 cycles: link ports stayed closed, third ring_clk edge 11 core edges after the assertion

The ports open only when the core leaves reset before the ring has cleared
``map_valid``, so at 960 MHz and 250 MHz they opened in the 8-cycle case
alone. The testbench allows the opening and does not require it.

Free timing
-----------

An offset is the edge at which the link port takes the next-step record or
count, less the edge at which the free is taken. The count sweep must give a
duplicate (``count_duplicate`` read back after every offset) up to offset 7
and a counted count from 8. The record sweep runs for bank 3 (a far column,
counted 6 edges after its take) and bank 1 (a near column, 5 edges), and
must count the record in step k when its bank counts it at or before the
free's edge and in step k+1 when it counts it 6 or more edges after it::

    free against a step k+1 record for bank 3: offsets -7 to 1, late outcome from offset -3
    free against a step k+1 record for bank 1: offsets -6 to 2, late outcome from offset -1
    free against the next count: offsets 0 to 16, late outcome from offset 8

The count's crossover is the documented edge. The record's lies 3 and 1 edges
earlier than the documented bound, which it meets, because the clear reaches
the banks before the 6 cycles that the interface allows.

Step start
----------

The new run ``test=step_start`` sends the crossbar model's workload, 4
sub-boxes of 64 records and their counts on every port, with every step
started on all six ports at the same edge once the last port has sent its
last record. Both interleaves run 16 steps, with every valid held high and the
scheduler taking and freeing at once::

    step start, round_robin: 16 steps of 1560 records, 4416 cycles, 275 to 277 cycles from one step start to the next
    step start, round_robin: all six ports took their first record at one edge in 16 of 16 steps
    FIGURE records_per_cycle_step_start_round_robin 5.652
    step start, round_robin: 5.652 records per cycle is below the 5.99 goal
    step start, random: 16 steps of 1560 records, 4179 cycles, 260 to 263 cycles from one step start to the next
    FIGURE records_per_cycle_step_start_random 5.973
    step start, random: 5.973 records per cycle is below the 5.99 goal

Both miss the 5.99 goal, and the run holds them as floors (5.65 and 5.97).
In a trial with one idle cycle between steps, the random interleave gave
5.950 (261 to 264 cycles a step) and the round robin was unchanged, so the
random figure depends on the order of the draws. The workload run, its
figure (6.000) and the power activity that it gives are unchanged.

=================================== ============================ ==========================
figure                              documents before             testbench at ``9427763``
=================================== ============================ ==========================
link ready low after a ring reset   within 4 core cycles         core edge 3 after the third
                                    (of the assertion)           ``ring_clk`` edge (12 after
                                                                 the assertion)
next count after a free             idle at the top within 7     duplicate at 7, counted
                                                                 from 8
records per cycle, step start       5.9998 and 5.9951 (the       5.652 and 5.973
                                    model's steady window)
=================================== ============================ ==========================

Checks seen to fail
-------------------

Each new check failed once on a build with a deliberately wrong expectation
(close within 2 edges, open at edge 6, both floors at 5.99, the count idle
at 6 edges, the record window moved by 4 edges), and on a second build with
the reference model's duplicate bit forced wrong at offsets 7 and 8 and the
input-rule guard at 300 cycles::

    link ports still ready after core edge 2 from the third ring_clk edge of the ring reset; they close within 2
    link ports ready after core edge 5 from the release of core_rst_n; they open at edge 6
    step start, round_robin: 5.652 records per cycle, below the floor of 5.99
    free against a step k+1 record for bank 3: late outcome from offset -3, where the documents give the early one up to -2 and the late one from 0
    free against the next count: late outcome from offset 8, where the documents give the early one up to 5 and the late one from 6
    free against the next count, offset 7: node 8 errors read 00000002, expected 0
    step start: region 0 starts step 2 less than 16 cycles after its free

Both builds were reverted, and the committed testbench passes all ten runs.

Function checks
---------------

The CI steps on this testbench, against the previous commit's
(``9427763`` and ``993a39e``):

============================ ==================== ====================
check                        ``993a39e``          ``9427763``
============================ ==================== ====================
top mutants, all / control   30 of 30, 18 of 20   30 of 30, 18 of 20
top coverage, lines          100%                 100%
top coverage, branches       160 of 161           160 of 161
bank mutants, all / control  29 of 30, 20 of 20   29 of 30, 20 of 20
bank coverage, lines         206 of 206           206 of 206
bank coverage, branches      77 of 78             77 of 78
simulation time, all runs    13.7 to 16.6 s       14.3 to 21.0 s
============================ ==================== ====================

The simulation time is the sign-off command's own total for all runs (nine
before, ten after), which varies with the load beside it. The two top survivors are those that :doc:`../doc/status` lists.

Gate level
----------

The layouts of A0 and C0 were rebuilt from an empty build folder at commit
``1fd2bde`` (``make top-final``, ``make bank-views`` and ``make c0``), with
the DEF MD5 sums of release 1.0 and run 26 (A0 top ``3b9346bf...``, bank
``fc221e33...``; C0 top ``e100fd1d...``, bank ``b98dbe1e...``). The sign-off
command's ``gatesim`` check alone then ran every run of the testbench on each
level's synthesized and final netlists, from three random starts and from
all ones::

    hiu_top:     PASS  gatesim      20 of 20 items passed, 189 s
    hiu_bank:    PASS  gatesim      18 of 18 items passed, 243 s
    hiu_top_c0:  PASS  gatesim      20 of 20 items passed, 224 s
    hiu_bank_c0: PASS  gatesim      18 of 18 items passed, 248 s

Every top run on every netlist and start printed the RTL's figures: 5.652
and 5.973 at the step start, crossovers -3, -1 and 8 around the free, and
link ready low at core edge 3 after the ring reset's third ``ring_clk``
edge. B0's netlists are A0's.

What was not run
----------------

- The rest of the sign-off runs on this testbench. Release 1.0's and run
  26's sign-off runs used the testbench before this change.
- The bank's configuration lists its own runs and does not run
  ``test=step_start``, which measures the top's crossbar.
- ``test=step_start`` reads no slot, so it does not compare stored data.
