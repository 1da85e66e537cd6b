Run 23: release 1.0, ``make signoff`` from a clean clone
=======================================================

Release 1.0 is one ``make -j 2 signoff`` from a clean clone of the
repository, with ``build`` a link to an empty cache folder. It builds both
levels of both steppings to GDS (B0 by its timing ECO stage), runs the
whole sign-off of each configuration, bank before top, and then the own
checks of each stepping. A configuration with no row in ``signoff/pending``
and figures in ``runs/signoff.csv`` runs with ``--release``, whose record
check compares its figures with that file; the B0 configurations, which
have ``tool:`` rows, run with ``--record`` (``scripts/signoff_step.sh``).

The run started at commit ``a70bac6``. It found one fault in the project's
own configuration, which commit ``baa0678`` mends (below); the clone was
brought to that commit, and the same ``make signoff`` went on in it, running
again only the configuration whose inputs had changed. Release 1.0 is commit
``baa0678``.

Rebuild
-------

The clean clone rebuilt A0 and B0 of both levels in 22 minutes on 4
threads a flow, beside the banks' sign-off runs. A0 rebuilt unchanged: the
top's final DEF has MD5 ``3b9346bf...`` and the bank's ``fc221e33...``, as
in runs 21 and 22. The GDS files are now written without dates, so B0's GDS,
DEF and netlists equal A0's byte for byte at both levels, and the ECO stage
again touched no cell::

    hiu_bank: B0 timing ECO
    eco: A0 at 1000 ps setup 55.11 ps at SS, hold 4.08 ps at FF, hold 24.40 ps at SS
    hiu_top: B0 timing ECO
    eco: A0 at 1000 ps setup 49.40 ps at SS, hold 11.09 ps at FF, hold 35.16 ps at SS

The first pass and its fault
----------------------------

In the first pass (commit ``a70bac6``) the bank runs passed on 6 threads in
17 minutes each, side by side, and the tops on 6 threads each in 137 and
139 minutes, side by side, with the machine's memory in use at most
37.1 GB of 48 GB. The A0 top's release run failed one check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail hiu_bank: .../signoff/hiu_bank_b0/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL hiu_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The A0 top's configuration did not name its bank's run, so the sign-off
command looked under ``build/signoff`` for a run on the bank's GDS. Since
GDS files carry no dates, B0's bank GDS equals A0's, and the command took
B0's bank run (OPEN under its ``tool:`` rows). The top's power took that
run's bank power too: 202.0 mW with 23.5 mW a bank, against 198.2 mW with
A0's 23.0 mW. Commit ``baa0678`` names A0's bank run as the macro's
``report``, as B0's top configuration already did. A ``--only levels`` run
on the same build then passed. Only the A0 top was run again.

Results
-------

At commit ``baa0678`` the A0 top's release run, alone on the machine on 12
threads, took 119 minutes with at most 21.0 GB in use, and the kept results
of the other three runs and of every own check stood, since none of their
inputs had changed. ``make signoff`` then ends::

    hiu_bank       verdict        SIGNOFF PASS (release)
    hiu_top        verdict        SIGNOFF PASS (release)
    hiu_bank_b0    verdict        SIGNOFF OPEN
    hiu_top_b0     verdict        SIGNOFF OPEN
    ...
    signoff: 2 items not passed: hiu_bank_b0, hiu_top_b0

The sign-off command's last lines::

    SIGNOFF PASS hiu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hiu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN hiu_bank_b0 (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hiu_top_b0 (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record

============================= ============ ============ ============ ============
figure                        A0 bank      A0 top       B0 bank      B0 top
============================= ============ ============ ============ ============
run                           --release    --release    --record     --record
verdict                       PASS         PASS         OPEN         OPEN
core period                   1.0416 ns    1.0416 ns    1.000 ns     1.000 ns
setup at SS                   +97.9 ps     +78.4 ps     +60.6 ps     +59.6 ps
hold at FF                    +5.7 ps      +10.8 ps     +5.7 ps      +10.8 ps
power                         23.0 mW      198.2 mW     23.5 mW      202.3 mW
IR drop, worse rail           0.17%        1.43%        0.18%        1.46%
die area (goal)               17,749 um2   207,410 um2  17,749 um2   207,410 um2
record check                  18 of 18     18 of 18     --           --
============================= ============ ============ ============ ============

The release runs' record checks compared their figures with
``runs/signoff.csv`` as committed from runs 21 and 22 and passed. The B0
runs ran with ``--record``, and the file is unchanged after them, since
their figures equal run 22's. Every figure equals that of runs 21 and 22 on the same layouts.

Own checks
----------

Each stepping's own checks ran on its final layouts and on the netlists and
parasitics that its sign-off runs wrote:

========================= ======================================== ========================================
check                     A0 (960 MHz)                             B0 (1.000 ns)
========================= ======================================== ========================================
scan shift                PASS: 60 chains, 2,686 shifts            PASS: 60 chains, 2,686 shifts
SLVT share                PASS: 0 of 282,419 cells                 PASS: 0 of 282,419 cells
channel widths            PASS: widest 6.44 um of 8                PASS: widest 6.44 um of 8
utilization               PASS: 56.10% (54 to 58%)                 PASS: 56.10%
flat timing, func         PASS: setup +61.61 ps SS, hold +6.97 FF  PASS: setup +36.65 ps SS, hold +6.97 FF
flat timing, shift        PASS: setup +2,133.4 ps, hold +6.97 ps   PASS: setup +2,133.4 ps, hold +6.97 ps
B0 layout equals A0's     --                                       PASS (stands in for ``frozen``)
four-state reset          PASS (on the RTL, once for both)         PASS
========================= ======================================== ========================================

Each check also failed on its broken input, as it must (in the checks'
logs under ``build/checks``).

Hand-off views
--------------

``make handoff`` at commit ``baa0678``, in a second clone whose build was a
copy of run 23's databases, wrote both steppings' folders in 5 minutes on 4
threads: the 22 views of each (doc/integration.rst lists them), with their logs and the constraints from which the top's views were written. It wrote the GDS
files again, and they equal run 23's byte for byte. B0's views equal A0's
but where the period enters: the functional SDC files and the top's timing
views; the SPEF files differ only in their date lines.

What is open or was not run
---------------------------

- B0's ``frozen`` check and its goal on the cells touched, at both levels,
  stay open under the ``tool:`` rows of ``signoff/pending``: the command
  stops with "frozen.start is the final layout itself" when B0's DEF is
  A0's, and version 1.6d of the command still does, with A0's DEF or its
  ``.odb`` as the start (the ``.odb`` is refused for its schema, 0.139
  against 0.129). The B0 top's ``levels`` check follows the B0 bank's OPEN.
  The B0 configurations therefore run with ``--record``, not ``--release``.
- ``antenna`` is N/A (the kit has no antenna rules), and ``rebuilt`` and
  ``faults`` have no entries.
