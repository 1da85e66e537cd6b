Run 8: first full sign-off of the bank
======================================

The routed bank of run 7 went through the whole sign-off command
(``signoff run signoff/hiu_bank.toml -j 8``), twice: once as it stood, and once
after the crossings were listed, with ``--record``. Each run took about half
an hour, and the machine's memory in use peaked near 18 GB during the first.

First run
---------

Every layout, timing and deck check passed on the first run. It failed on
the crossings, which the configuration did not list yet, on a pending row
that had gone stale, on the gate simulation of the workload from one random
start, on the mutant score, and on the missing record::

    FAIL  crossings    2 of 4 items passed, 590 s
            fail unlisted/func: 37999 crossings with no [[crossing]] entry: node_id[2] (asynchronous) to u_ring_node.hop_data[9] (ring_clk), u_counter.errors[2] (core_clk) to u_sync_errors.stage1[2] (ring_clk), ...
    FAIL  bench        12 of 13 items passed, 1184 s
            fail pending/run/test=latency: nothing fails under the pending row hiu_*:bench:run/test=latency: remove the row
    FAIL  gatesim      14 of 16 items passed, 1500 s
            fail synth/test=workload: fails from seed3: BENCH FAIL: 1 errors in test workload, after: ERROR at cycle 8352: no region started its next step exactly 16 cycles after its free
    FAIL  mutants      1 of 2 items passed, 1887 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL hiu_bank (not signed off): 23 passed; failed: bench, mutants, gatesim, crossings, record

Of the 37,999 crossings in each mode, 37,648 run from the map entries and box
lengths, on ring_clk, into the core's lookup register, and 345 from
``node_id``. The configuration
now lists them as one qualified crossing, since that register loads only
while the synchronized ``map_valid`` is high. Four synchronizer entries cover
``map_valid`` into the core, the lookup status back to the ring, the error
clear into the core and the three error bits out to the ring. ``node_id`` is
listed as static, because the top ties it to the bank's number. A run of
``--only crossings`` then passed 10 of 10 items.

The stale latency row left the pending list once the bench's expectation was
corrected. The workload's gate simulation from random start 3
fails on the synthesized and on the routed netlist alike, so it does not come
from the layout. From that start no region begins its next step exactly 16
cycles after its free (the fewest is 17), and the bench requires one. Both
items and the mutant score went into ``signoff/pending``.

Second run
----------

::

    OPEN  gatesim      14 of 16 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 1462 s
            note: the deck ran on 36 of the die's 180 windows; --seed draws others
            note: 16191 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1601 s
    OPEN  mutants      1 of 2 items passed, 1622 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hiu_bank (not signed off): 25 passed; open: mutants, gatesim

=================================== ================= =================
figure                              first run         second run
=================================== ================= =================
verdict                             FAIL              OPEN
checks passed                       23                25
crossings without an entry, func    37,999            0
setup slack, SS, func               +97.9 ps          +97.9 ps
hold slack, FF                      +5.7 ps           +5.7 ps
port register skew, SS (limit 52)   13.7 ps           13.7 ps
clock pin slew, TT (limit 60)       30.7 ps           30.7 ps
static drop, worst rail (0.75%)     0.17%             0.17%
power, workload                     23.0 mW           23.0 mW
router violations, judged DRC       0, 0              0, 0
utilization                         56.1%             56.1%
mutants caught                      23 of 30          24 of 30
=================================== ================= =================

The worst setup end is the ``map_ready`` output (80% output budget); the
worst register path has +102 ps. The worst hold is the shift path from
``scan_in[0]`` at the fast corner. Of the 23.0 mW, the four SRAMs take
20.9 mW, counted at 2.5 mW each plus their Liberty power. The mutant score
moved with the bench between the two runs; the layout did not change.

Not checked
-----------

The DRC deck ran on 36 of the 180 windows of 10 um in each run. Four more
draws (``--only drc --seed 2`` to ``5``) passed too. By their place the five
draws covered 97 of the 180 windows, so about half of the die has had no DRC
run. LVS traced metal and vias to the cells' pins and
extracted no devices, and the SRAMs are black boxes in both decks. Every
figure on an SRAM path, and the power and drop, rest on the SRAM's
typical-only view and the 2.5 mW allowance, so they are estimates. The static
``node_id`` crossing is taken on its reason. Flat timing of the bank inside
the top waits for the top's final database.
