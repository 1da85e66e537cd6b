Run 33: the repaired tops signed off
====================================

This run takes the sign-off of the repaired tops (the gap repair stage of
commit ``38bcb0a``) to its verdicts, each level run the way it was signed
off before: A0 with ``--release``, C0 with ``--record``, and B0 with
``--record``, under its ``tool:`` rows. All runs are at commit ``8fd5fc6``
on sign-off command version 1.6d. The machine's build cache was empty at
the start, so every layout was built again from the committed files.

Rebuild
-------

``make -j3 signoff-hiu_bank signoff-hiu_bank_c0 signoff-hiu_bank_b0
top-final c0-top b0-top THREADS=5 SIGNOFF_THREADS=6`` started at 18:12 in
an empty build folder. Every final DEF came out with the MD5 sum of run
32's build:

============== ================ ====================================
level          MD5 of the DEF   the same as
============== ================ ====================================
A0 / B0 bank   ``fc221e33...``  release 1.0, runs 26 to 32
A0 / B0 top    ``994125a2...``  runs 31 and 32 (repaired)
C0 bank        ``b98dbe1e...``  runs 26 to 32
C0 top         ``6a55d255...``  runs 31 and 32 (repaired)
============== ================ ====================================

The banks reached GDS by 18:15 and the tops by 18:34.

Banks
-----

The three bank runs, side by side on 6 threads each beside the top flows::

    hiu_bank: SIGNOFF PASS (--release) in 16 min, machine memory at most 34251 MB
    hiu_bank_b0: SIGNOFF OPEN (--record) in 16 min, machine memory at most 34144 MB
    hiu_bank_c0: SIGNOFF PASS (--release) in 16 min, machine memory at most 34657 MB

    SIGNOFF PASS hiu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hiu_bank_b0 (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hiu_bank_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs passed their record check, 18 of 18. B0's bank run
wrote the same figures to ``runs/signoff.csv`` as before (the file did not
change).

A0's and C0's tops
------------------

``scripts/signoff_step.sh hiu_top_c0 6`` (``--record``) and
``scripts/signoff_step.sh hiu_top 6`` (``--release``) started at 18:41,
side by side, with the own checks of all three steppings running one at a
time beside them for the first 12 minutes::

    hiu_top: SIGNOFF PASS (--release) in 132 min, machine memory at most 44601 MB
    hiu_top_c0: SIGNOFF PASS (--record) in 135 min, machine memory at most 45446 MB

    SIGNOFF PASS hiu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hiu_top_c0: 30 passed; not applicable: antenna, rebuilt, faults, record

A0's record check passed 20 of 20 items, the two step-start figures
written in run 32 among them. C0's run wrote its figures to
``runs/signoff.csv`` (commit ``4adc9e9``), among them its two step-start
figures, which that file did not yet hold for C0's top. Both ``drc``
checks ran on 429 of the die's 2,142 windows at the default seed and found
no marker outside the stock list (815,916 and 821,287 stock markers in 17
rules; C0's at seed 2 in run 32). ``lvs``, ``equiv``, ``gatesim``,
``routing`` (0 router violations) and ``levels`` passed on both, and
``goals`` passed 4 of 4 on A0 and 15 of 15 on C0, C0's targets among them.

The figures of each run against the record of the layout before the gap
repair (``runs/signoff.csv``: A0 from run 23, C0 from run 26):

================================ ================ ================ ================ ================
figure                           A0, run 33       A0 before        C0, run 33       C0 before
================================ ================ ================ ================ ================
setup slack, SS, functional      +78.41 ps        +78.36 ps        +58.92 ps        +62.36 ps
hold slack, FF, both modes       +10.90 ps        +10.76 ps        +2.69 ps         +2.95 ps
power                            198.23 mW        198.22 mW        201.58 mW        201.58 mW
wire length                      1,172,417 um     1,171,830 um     1,178,747 um     1,178,230 um
cell area                        12,301 um2       12,301 um2       10,914 um2       10,916 um2
routed standard cells            89,275           89,275           72,591           72,608
IR drop                          1.43%            1.43%            1.46%            1.46%
core_clk arrival, SS / FF        570.6 / 347.3    570.4 / 347.2    569.2 / 346.8    569.7 / 347.1
clock skew                       39.4 ps          --               44.6 ps          --
================================ ================ ================ ================ ================

C0's goals read the power against B0's record (201.58 mW, at most 202.32)
and the core clock arrival against B0's (569.2 ps at SS, within 565.4 to
575.4; 346.8 ps at FF, within 342.2 to 352.2). C0's worst hold end at FF is
again a scan link, in both modes: ``g_link[5].u_link_input.g_entry[7].entry_record[15]``
QN to ``g_link[0].u_link_input.g_entry[4].entry_record[49]`` SI, at
+2.69 ps, under the 5 ps margin of its hold repair (run 26's worst end
was another scan link, at +2.95 ps); :doc:`../doc/status` lists the
cause.

Flat timing and own checks
--------------------------

Flat timing on each run's own netlists and parasitics (``make
own-a0-flat-timing``, ``own-c0-flat-timing``), both modes:

========= =============== =============== ================================
stepping  setup, SS       hold, FF        before the repair
========= =============== =============== ================================
A0        +61.42 ps       +6.97 ps        +61.6 / +7.0 ps (release 1.0)
C0        +38.41 ps       +2.71 ps        +36.6 / +2.94 ps (run 26)
========= =============== =============== ================================

The own final checks of all three steppings pass on the rebuilt layouts
(``make own-...``, one at a time): scan shift on all 60 chains, SLVT share,
channel width, utilization and the gap check for A0, B0 and C0, with
``b0-frozen``, C0's hold-buffer targets (1,800 and 72,591 against 5,000
and 76,000), the bad inputs of C0's own checks and the reset check on the
RTL.

Hand-off views
--------------

``make handoff-a0 handoff-c0`` (which writes B0's folder too) built the
views of the repaired layouts. Each top's hand-off SPEF equals the
``parasitics/SS.spef`` of its sign-off run above apart from the date line
(``diff`` with the ``*DATE`` line left out: no other line differs, for A0
and for C0). The top's hand-off SDC files of all three steppings name
``g_link[5].u_link_input.g_entry[3].entry_record[81]`` (``core_clk``) and
``u_registers.g_entry[62].entry[6]`` (``ring_clk``) as reference
registers, where the integration notes had named the registers of run 21's
layout; the bank's are unchanged. C0's names B0's registers, 0.740 and
0.038 ps from C0's own mean arrival at SS (``FLW-0244`` of the hand-off
stage), against its 5 ps tolerance.

``make handoff-reference-arrivals-a0`` (``-b0``, ``-c0``), new at commit
``98f8813``, times the top flat from the hand-off files and gives the
reference registers' arrivals (middle of early and late)::

    a0, b0  core_clk SS 570.6 ps (mean 570.6), FF 343.3 ps (mean 347.3)
            ring_clk SS 523.6 ps (mean 523.6), FF 315.8 ps (mean 316.6)
    c0      core_clk SS 569.9 ps (mean 569.2), FF 343.2 ps (mean 346.9)
            ring_clk SS 523.6 ps (mean 523.7), FF 316.4 ps (mean 317.3)

Its means over the top's registers equal those of the flat check. Run by
hand on two bad SDC files, it failed as it should: with every
``-reference_pin`` removed ("names no reference pin", exit 1), and with
the core reference replaced by a bank register's data pin ("is not the
clock pin of a top register", exit 1, no output written; before that
case was added to the script it had reported the data pin's arrival).

B0's top
--------

B0's top (``scripts/signoff_step.sh hiu_top_b0 6``, ``--record``) started
at 20:53, when A0's run had ended.

No other sign-off run ran beside it; the CI check of two clean clones
and the hand-off builds above did::

    hiu_top_b0: SIGNOFF OPEN (--record) in 154 min, machine memory at most 29750 MB

    SIGNOFF OPEN hiu_top_b0 (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record

The three open checks are the ``tool:`` rows of ``signoff/pending``:
``frozen`` stops with "frozen.start is the final layout itself",
``goals`` has no ``cells_added`` figure for the cells-touched goal, and
``levels`` reads the bank's run as OPEN. The run wrote its figures to
``runs/signoff.csv`` (setup +59.69 ps, hold +10.90 ps at FF, power
202.33 mW, wire length 1,172,417 um; run 23's on the layout before the
repair: +59.64 ps, +10.76 ps, 202.32 mW), with the two step-start
figures, which the file did not yet hold for B0's top. IR drop is 1.46%,
cell area 12,301 um2, and ``drc`` marks no rule outside the stock list
(815,916 stock markers, as on A0's top, whose layout this is).

B0's flat timing (``make own-b0-flat-timing``) on this run's netlist and
parasitics at 1,000 ps meets setup at +36.46 ps (SS) and hold at +6.97 ps
(FF) in both modes (run 23: +36.7 and +7.0 ps).

What this run leaves open
-------------------------

- The runs were made one configuration at a time on a rebuilt build
  folder, not as one ``make signoff`` from a clean clone: release 1.1 is
  not made by them.
- B0 stays OPEN under its four ``tool:`` rows, and nothing else.
- C0's top hold at FF (+2.69 ps at sign-off, +2.71 ps flat) lies under its
  hold repair's 5 ps margin; it is met.
