Run 27: release 1.1, ``make signoff`` from a clean clone (not ended)
===================================================================

Release 1.1 adds stepping C0 to release 1.0. It is one ``make signoff``
from a clean clone of commit ``5b6ef8f``, with ``build`` a link to an empty
cache folder on a machine whose cache was empty. It builds all three
steppings of both levels to GDS, runs the whole sign-off of each of the six
configurations (each bank before its top, at most two tops at once), and
then the own checks of each stepping. A configuration with no row in
``signoff/pending`` and figures in ``runs/signoff.csv`` runs with
``--release``, whose record check compares its figures with that file; the
B0 configurations, which have ``tool:`` rows, run with ``--record``
(``scripts/signoff_step.sh``). The C0 top runs with ``--release`` for the
first time, against the 16 figures that run 26 recorded.

This run did not end: five of the six configurations and the own checks of
A0 and B0 ran, and C0's top did not (below). Release 1.1 is therefore not
made. The clone's build folder keeps every finished result with the
digests of its inputs, so that ``make signoff`` there, at a commit that
changes none of those inputs, runs only C0's top and C0's own checks.

Rebuild
-------

``make -j3 signoff THREADS=5 SIGNOFF_THREADS=6`` started at 15:40. The
flows rebuilt every level beside the bank runs, which started at 15:41 (A0,
B0) and 15:48 (C0). Every final DEF equals its earlier build:

============== ================ ===========================================
level          MD5 of the DEF   the same as
============== ================ ===========================================
A0 / B0 bank   ``fc221e33...``  release 1.0, run 26
A0 / B0 top    ``3b9346bf...``  release 1.0, run 26
C0 bank        ``b98dbe1e...``  run 26
C0 top         ``e100fd1d...``  run 26
============== ================ ===========================================

B0's ECO stage again touched no cell::

    eco: B0 setup 55.11 ps at SS, hold 4.08 ps at FF, hold 24.40 ps at SS
    eco: B0 setup 49.40 ps at SS, hold 11.09 ps at FF, hold 35.16 ps at SS

Banks
-----

The three bank runs, side by side on 6 threads each beside the flows::

    hiu_bank_b0: SIGNOFF OPEN (--record) in 28 min, machine memory at most 30753 MB
    hiu_bank: SIGNOFF PASS (--release) in 29 min, machine memory at most 31791 MB
    hiu_bank_c0: SIGNOFF PASS (--release) in 37 min, machine memory at most 34666 MB

    SIGNOFF PASS hiu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hiu_bank_b0 (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hiu_bank_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs passed their record check, 18 of 18.

Tops
----

The tops ran on 6 threads each, side by side, from 16:11 (A0) and 16:13
(B0); C0's waited for a slot, as the Makefile allows two tops at once. Both
took far longer than in release 1.0 (137 and 139 minutes): the three bank
runs and the flows ran beside them for the first half hour, and each top's
slow-corner timing audits, single-threaded, took 44 to 57 minutes apiece::

    hiu_top_b0: SIGNOFF OPEN (--record) in 226 min, machine memory at most 48056 MB
    hiu_top: SIGNOFF PASS (--release) in 230 min, machine memory at most 48056 MB

    PASS  slack        42 of 42 items passed, 6052 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hiu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN hiu_top_b0 (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record

Every figure of the five finished runs equals release 1.0's (A0, B0) or run
26's (C0 bank); the B0 runs, with ``--record``, left ``runs/signoff.csv``
unchanged:

============================= ============ ============ ============ ============ ============
figure                        A0 bank      A0 top       B0 bank      B0 top       C0 bank
============================= ============ ============ ============ ============ ============
run                           --release    --release    --record     --record     --release
verdict                       PASS         PASS         OPEN         OPEN         PASS
setup at SS                   +97.9 ps     +78.4 ps     +60.6 ps     +59.6 ps     +48.6 ps
hold at FF                    +5.7 ps      +10.8 ps     +5.7 ps      +10.8 ps     +3.8 ps
power                         23.03 mW     198.22 mW    23.50 mW     202.32 mW    23.49 mW
IR drop, worse rail           0.17%        1.43%        0.18%        1.46%        0.15%
record check                  18 of 18     18 of 18     --           --           18 of 18
============================= ============ ============ ============ ============ ============

C0's top
~~~~~~~~

At 19:12, with the A0 and B0 tops in their last timing audits and the
machine's cores mostly idle, C0's top was started by hand beside them, with
the Makefile's own step (``scripts/signoff_step.sh hiu_top_c0 8
build/signoff/hiu_bank_c0/report.json``, ``--release``), outside the
two-top limit, and with its processes marked as the kernel's first choice
to stop on a memory shortage. The waiting make step for it was stopped. 13
minutes in, the machine's memory reached 48 GB and the kernel stopped the
C0 run's sign-off process (11.4 GB resident); the A0 and B0 runs went on
unharmed::

    hiu_top_c0: SIGNOFF ERROR (--release) in 13 min, machine memory at most 48056 MB

Their own memory figures above (48,056 MB) are that moment's. The two-top
limit stands: a third top does not fit beside two others, even in their
last audits, when each of the two holds 12.5 GB. The A0 and B0 tops ended
at 20:05; a C0 top run then (run 26 took 114 minutes alone on 12 threads)
would not have ended within this session's working time, so it was not
started again.

Own checks
----------

The own checks of A0 and B0, each on its stepping's final layouts and on
the netlists and parasitics that its sign-off runs wrote, ran after the
tops (``make own-a0-...``, ``own-b0-...``, ``own-b0-b0-frozen`` and
``own-rtl-reset-sim`` in the clone): every one passes, with the figures of
release 1.0, and each fails on its broken input as it must:

========================= ======================================== ========================================
check                     A0 (960 MHz)                             B0 (1.000 ns)
========================= ======================================== ========================================
scan shift                PASS                                     PASS
SLVT share                PASS                                     PASS
channel widths            PASS: widest 6.440 um of 8               PASS: widest 6.440 um of 8
utilization               PASS                                     PASS
flat timing, func         PASS: setup +61.61 ps SS, hold +6.97 FF  PASS: setup +36.65 ps SS, hold +6.97 FF
flat timing, shift        PASS: setup +2,133.42 ps, hold +6.97 ps  PASS
B0 layout equals A0's     --                                       PASS (stands in for ``frozen``)
four-state reset          PASS (on the RTL, once for both)         PASS
========================= ======================================== ========================================

C0's own checks wait for its top's run and did not run here; run 26 gives
them on the same layouts.

Hand-off views
--------------

``make handoff THREADS=3`` at commit ``5b6ef8f``, in the main work tree with
an empty build folder of its own, rebuilt all three steppings (the same
MD5 sums as above) and wrote the 22 views of each into
``build/handoff/a0``, ``b0`` and ``c0`` (:doc:`../doc/integration`). The
offsets of the reference registers that the views' constraints name are
those of run 25: C0's bank 0.276 ps (core_clk) and 0.332 ps (ring_clk), its
top 2.311 ps and 0.029 ps from the mean arrival.

The top's worst hold end
------------------------

On the same build, ``make correlate-top`` with C0's folders, the period of
1000 ps and the fast corner alone timed C0's top as sign-off does: hold
+2.95 ps in both modes, sign-off's figure. The worst end is a scan link with
no cell between the two registers::

    u_crossbar.g_bank[1].bank_data[79]$_DFF_P_/CLK   321.74  (behind u_crossbar.g_bank[1].u_gate)
    u_crossbar.g_bank[1].bank_data[79]$_DFF_P_/QN    370.56
    u_crossbar.g_bank[2].bank_data[29]$_DFF_P_/SI    370.71  data arrival
    u_crossbar.g_bank[2].bank_data[29]$_DFF_P_/CLK   372.26  (behind u_crossbar.g_bank[2].u_gate)
      uncertainty +10.00, reconvergence pessimism -20.15, library hold +5.65
                                                     367.76  data required
                                                       2.95  slack (MET)

The flow's final stage reads the same end at +5.56 ps (required 359.44,
arrival 365.00), over the 5 ps margin of the hold repair, which therefore
left it alone. Sign-off's timing puts the capture 8.3 ps later and the
arrival 5.7 ps later. 13 ends lie under +5 ps on the correlated stage
(+2.95 to +4.98 ps), all scan inputs, and the flow's worst hold end reads
+5.11 ps. doc/status.rst lists this as a weakness.

B0's ``frozen`` check, retried
------------------------------

On 2026-12-22, with version 1.6d of the sign-off command, ``signoff run
signoff/hiu_bank_b0.toml --only frozen`` on the clone's B0 bank stopped as
before::

    OPEN  frozen       0 of 1 items passed, 11 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The four ``tool:`` rows stand unchanged.

What is open or was not run
---------------------------

- B0's ``frozen`` check and its goal on the cells touched, at both levels,
  stay open under the ``tool:`` rows of ``signoff/pending``, and the B0
  top's ``levels`` check follows the B0 bank's OPEN, as in release 1.0.
- ``antenna`` is N/A (the kit has no antenna rules), and ``rebuilt`` and
  ``faults`` have no entries.
- C0's top was not signed off with ``--release`` and C0's own checks did
  not run in this clean clone; release 1.1 is not made. C0's top has its
  SIGNOFF PASS with ``--record`` from run 26 on the same layout (DEF MD5
  ``e100fd1d...``).
