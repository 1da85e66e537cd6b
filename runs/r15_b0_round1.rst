Run 22: B0, the first timing ECO round at 1.000 ns
==================================================

B0 runs the core clock at 1.000 ns at SS, 0.63 V, 100 C, with every other
requirement unchanged. It is made by a timing ECO stage on A0's routed
databases (``flow/common/timing_eco.tcl``, run by ``make b0`` from
``flow/b0.mk``), which writes B0's levels into ``build/b0``. Each level's
round starts from A0's ``6_final.odb``, extracts the routed wires, reads the
constraints with ``core_period`` at 1000, and times setup at SS and hold at
SS and FF. It repairs only a corner that misses (sizing, buffering and
threshold swaps, by the router's hook ``tools/pnr_eco.tcl``), then counts
the cells added, resized and moved against A0's and the SLVT share, and
stops if either passes the round's limit. Where nothing misses, it copies
A0's database, DEF and netlist unchanged. The bank goes first. Its B0 views
for the top's round come from the correlated stage (``flow/correlate.mk``)
on B0's bank at 1,000 ps, one corner a session, from constraints without
driving cells.

Round 1
-------

At 1,000 ps neither level misses on the stage's own extraction, so the round
touches no cell and B0's databases are A0's, byte for byte
(``make b0-frozen``)::

    hiu_bank: B0 timing ECO
    eco: A0 at 1000 ps setup 55.11 ps at SS, hold 4.08 ps at FF, hold 24.40 ps at SS
    hiu_top: B0 timing ECO
    eco: A0 at 1000 ps setup 49.40 ps at SS, hold 11.09 ps at FF, hold 35.16 ps at SS

========================== ============== ==============
figure                     bank           top
========================== ============== ==============
A0 standard cells          24,143         89,275
round's limit (4%)         965            3,571
cells added                0              0
cells resized              0              0
cells moved                0              0
SLVT share                 0%             0%
========================== ============== ==============

Over the block the SLVT share is 0 of 282,419 cells. The sign-off
command's ``frozen`` check would give its own counts of the same cells,
but it stops on a start equal to the final layout (see below), so only the
stage's count stands (``build/b0/<level>/reports/eco.txt``).

The worst setup ends at SS on the stage's extraction were the bank's map
arrival payload register ``u_map.arrival_payload[59]`` (+55.1 ps) and the
top's link buffer occupancy register ``g_link[1].u_link_input.occupied[0]``
(+49.4 ps). The worst hold ends at FF were scan shift paths, into the
bank's ingress entry ``u_ingress.g_entry[0].entry_record[60]`` (+4.1 ps)
and into the top's ``g_link[2].u_link_input.older[53]`` (+11.1 ps). None
of them drove a change.

Timing before and after
-----------------------

The round changes nothing, so A0 at 1,000 ps is both the before and the
after. Setup and hold on the correlated stage and in sign-off:

============================= =========== =========== ============ ============
level, view                   setup SS    setup FF    hold FF      hold SS
============================= =========== =========== ============ ============
bank, ECO stage's extraction  +55.1 ps    --          +4.1 ps      +24.4 ps
bank, correlated stage        +60.6 ps    +121.6 ps   +5.7 ps      +20.7 ps
bank, sign-off (B0 config)    +60.6 ps    +121.6 ps   +5.7 ps      +20.7 ps
top, ECO stage's extraction   +49.4 ps    --          +11.1 ps     +35.2 ps
top, correlated stage         +59.6 ps    +213.1 ps   +10.8 ps     +34.9 ps
top, sign-off (B0 config)     +59.6 ps    +213.1 ps   +10.8 ps     +34.9 ps
============================= =========== =========== ============ ============

TNS is 0 at every corner in every row. The correlated stage of the top
read B0's correlated bank views, as B0's sign-off configuration does. At TT
it gives setup +162.6 ps and hold +21.1 ps, as sign-off does, and in the
shift mode +3,185.8 ps and +10.8 ps at SS and FF. The ECO stage's own
extraction and timing, by the layout tool, read 5 to 10 ps lower on setup
than the correlated stage and sign-off.

Sign-off
--------

Each level's B0 database has its own configuration
(``signoff/hiu_bank_b0.toml``, ``signoff/hiu_top_b0.toml``): the level's
locked limits, a ``core_clk`` entry at 1.000 ns for the functional mode
with ``core_period`` set to 1000, the workload run at the same period
(``+period_ns=1.0``), a ``[frozen]`` table that starts from A0's final DEF
and keeps logic, pins, outline and clock tree, and goals on the cells
touched and the period. Both were run whole by ``make signoff-hiu_bank_b0``
and ``make signoff-hiu_top_b0``.

The bank's first whole run failed the power check, because the workload
still ran the core clock at A0's 1.042 ns; the configuration now passes the
bench the new period. Its second run gives::

    SIGNOFF OPEN hiu_bank_b0 (not signed off): 27 passed; open: frozen, goals;
    not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=23.502 period_ns=1 setup_slack_ns=0.060635 hold_slack_ns=0.005695 ...

The top's whole run, beside A0's on the same build, gives::

    SIGNOFF OPEN hiu_top_b0 (not signed off): 27 passed; open: frozen, levels, goals;
    not applicable: antenna, rebuilt, faults, record
    figures: ... power_mw=202.32 period_ns=1 setup_slack_ns=0.059644 hold_slack_ns=0.010761 ...
    OPEN  levels       0 of 1 items passed, 0 s
            fail hiu_bank: build/signoff/hiu_bank_b0/report.json says OPEN [open: listed at the block's level]

Setup at 1.000 ns is +59.6 ps at SS, 18.8 ps below A0's +78.4 ps at
1.0416 ns, and hold is A0's +10.8 ps at FF. Power rises from 198.2 to
202.3 mW and the worse rail's IR drop from 1.43% to 1.46% (limit 2.25%). The
bank's setup falls from +97.9 to +60.6 ps and its power rises from 23.0 to
23.5 mW. Every timing, layout, deck and function check passes at both
levels.

A0 on the same build
--------------------

The locked limits now carry goals on the declared outlines, so run 21's
layout was signed off again beside B0, with the same project files
(commit ``c606147``):

============================= ================= =================
figure                        bank              top
============================= ================= =================
verdict                       SIGNOFF PASS (28) SIGNOFF PASS (29)
setup at SS                   +97.9 ps          +78.4 ps
hold at FF                    +5.7 ps           +10.8 ps
die area (goal)               17,749 um2        207,410 um2
power                         23.0 mW           198.2 mW
IR drop, worse rail           0.17%             1.43%
============================= ================= =================

Run times and memory
--------------------

``make signoff-hiu_bank`` and ``make signoff-hiu_bank_b0`` ran side by
side on 4 and 5 threads in 35 and 29 minutes, and then
``make -j 2 signoff-hiu_top signoff-hiu_top_b0`` on 6 threads each in
2 h 28 min and 2 h 26 min, with helper jobs of the other work on the same
machine. The routing check is the longest part of a top run. The machine's
memory in use peaked at 44.6 GB of 48 GB while other jobs ran beside the
two tops, and stayed between 30 and 35 GB with the two tops alone, so two
top runs at 6 threads each are what this machine takes side by side. The
step script wrote each run's kept result when it ended. Its file was edited
while the two top runs were going, so both shells stopped with a syntax
error after their runs had finished, and the two results were written by
hand with the same command and inputs; every project file that the four
runs read equals commit ``c606147``'s. The GDS files were written with dates
at that time. Since commit ``22b1421`` they are written without, so the
kept results of these four runs no longer match the rebuilt GDS files by
content, and the next ``make signoff`` runs them again.

Own checks
----------

The own checks of ``make signoff`` ran on each stepping's final layouts and
on the netlists and extractions that its sign-off runs wrote, and the
summary of ``make signoff`` reads::

    final_a0       scan-shift     PASS
    final_a0       slvt-share     PASS
    final_a0       channel-width  PASS
    final_a0       utilization    PASS
    final_a0       flat-timing    PASS
    final_b0       scan-shift     PASS
    final_b0       slvt-share     PASS
    final_b0       channel-width  PASS
    final_b0       utilization    PASS
    final_b0       flat-timing    PASS
    final_b0       b0-frozen      PASS
    final_rtl      reset-sim      PASS
    signoff: 2 items not passed: hiu_bank_b0, hiu_top_b0

Flat timing of B0 on its sign-off runs' files, at 1,000 ps:

====== ============== ============= ============== =============
mode   setup SS       hold SS       setup FF       hold FF
====== ============== ============= ============== =============
func   +36.65 ps      +31.82 ps     +217.49 ps     +6.97 ps
shift  +2,133.42 ps   +31.82 ps     +4,108.71 ps   +6.97 ps
====== ============== ============= ============== =============

The flat figure at SS lies 23 ps below sign-off's +59.6 ps, as in A0
(+61.6 against +78.4 ps): flat timing counts the output budgets from the
reference register's early clock arrival and takes the banks' registers
into the mean (runs/r12_flat_signoff.rst).

What failed or went unchecked
-----------------------------

- The sign-off command stops its ``frozen`` check with "frozen.start is the
  final layout itself" where B0's DEF equals A0's, so the check and the goal
  on the cells touched, which needs its figures, are open under ``tool:``
  rows in ``signoff/pending`` at both levels. A0's ``.odb`` can't stand as
  the start, since the command's OpenROAD can't read the router's database.
  ``make b0-frozen`` stands in: B0's DEF and netlist equal A0's byte for
  byte, and it fails on a copy with one cell moved.
- The repair branch of the stage did not run in round 1, since nothing
  missed. A scratch trial ran it on the bank at 900 ps, in a copy of the
  build that nothing else reads (``make BUILD=<copy> B0_CORE_PERIOD=900``).
  Setup went from -44.9 to -22.7 ps at SS by sizing and RVT/LVT swaps, with
  1 buffer added and 93 cells resized (94 of 965). No A0 cell moved in
  legalization, the router took 1,364 nets again and ended with no
  violation, and fill and the second extraction ran. The first try of that
  trial also padded every hold end up to the repair's reserve, adding 717
  buffers to ends that met their margin (869 cells touched). The stage now
  repairs hold only where a corner misses after the setup repair, and the
  hook limits it to the ends that miss.
- The stage swaps threshold voltages between RVT and LVT only: A0's
  databases hold no SLVT masters, so a round that needs SLVT must read
  their LEF first. No round has needed it.
