Run 26: C0's top signed off on the rebuilt layout
=================================================

Run 25 (:doc:`r18_c0`) left C0's top failing ``slack`` on one shift-mode
hold endpoint, ``scan_en`` to ``bank_cnt_valid[7]/SE``. Commit ``90cbc69``
gives ``scan_en`` the shift mode's minimum input delays during C0's hold
repairs. This run rebuilt every stepping from an empty build folder at
commit ``498a8a4`` and signed C0 off on it.

Rebuild
-------

``make b0 c0 THREADS=12`` took both A0 levels, B0's ECO round and both C0
levels from synthesis to GDS. The final DEFs have these MD5 sums:

============== ================ ===========================================
level          MD5 of the DEF   the same as
============== ================ ===========================================
A0 / B0 bank   ``fc221e33...``  release 1.0
A0 / B0 top    ``3b9346bf...``  release 1.0
C0 bank        ``b98dbe1e...``  run 25's sign-off (PASS)
C0 top         ``e100fd1d...``  the scratch rebuild of ``90cbc69``
============== ================ ===========================================

Sign-off
--------

``make signoff-hiu_top_c0 SIGNOFF_THREADS=12`` ran the bank first. The bank
has rows in ``runs/signoff.csv`` and none in ``signoff/pending``, so it ran
with ``--release``::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hiu_bank_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    hiu_bank_c0: SIGNOFF PASS (--release) in 9 min, machine memory at most 16625 MB

Its IR drop is 0.15% (at most 0.75%).

The top then ran with ``--record`` and wrote its 16 figures to
``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 382 s
    PASS  slack        42 of 42 items passed, 2731 s
    PASS  ir           2 of 2 items passed, 6577 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        15 of 15 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hiu_top_c0: 30 passed; not applicable: antenna, rebuilt, faults, record
    hiu_top_c0: SIGNOFF PASS (--record) in 114 min, machine memory at most 29931 MB

The goals of the top, from its report:

============================== =========== ==================== ========
goal                           C0          bound                B0
============================== =========== ==================== ========
cell area                      10,916 um2  at most 11,500       12,301
power at 1.000 ns              201.58 mW   at most 202.32       202.32
core_clk arrival, SS           569.7 ps    565.4 to 575.4       570.4
core_clk arrival, FF           347.1 ps    342.2 to 352.2       347.2
ring_clk arrival, SS           522.6 ps    519.1 to 529.1       524.1
ring_clk arrival, FF           316.7 ps    312.0 to 322.0       317.0
============================== =========== ==================== ========

The power check counts each bank at its own run's 23.49 mW. The top's other
figures: setup +62.4 ps and hold +2.95 ps, worst over both modes and the
three corners, the same as the correlated stage read on the scratch rebuild
of ``90cbc69``; wire
1,178,232 um; IR drop 1.46% (VSS, at most 2.25%); 73,004 timed endpoints.

Own checks
----------

On the same layouts (``make scan-shift slvt-share channel-width
utilization``, ``make c0-hold-targets``, ``make c0-cases`` and
``make flat-timing``, each with the variables of ``final_vars`` for C0):

- the shift simulation passes through all 6 chains of the bank and all 60
  of the top, at both ring offsets;
- SLVT share 0%; channels 5.976 to 6.440 um (at most 8); bank utilization
  55.50%;
- hold buffers: top 1,817 (limit 5,000) in 72,608 standard cells (limit
  76,000), bank 248 outside the SRAM inputs (limit 779) in 22,478 cells;
  every broken input of these checks fails as it must;
- flat timing on the sign-off runs' netlists and parasitics meets setup and
  hold in both modes at both corners: setup +36.6 ps (SS), hold +2.94 ps
  (FF) and +10.58 ps (SS); in run 25 the shift mode missed by 13.6 ps.

The top's hold buffers by class and stage (``make c0-hold-targets``):

============================== ========= ============ ============ =====
class                          tree      global route hold repair  total
============================== ========= ============ ============ =====
link inputs                    1,323     9            98           1,430
scan shift                     146       7            72           225
read port inputs               147       0            0            147
register to register, core_clk 5         0            3            8
release inputs                 0         0            3            3
other inputs                   3         0            0            3
output ports                   0         1            0            1
total                          1,624     17           176          1,817
============================== ========= ============ ============ =====

Against run 25 the hold repair added 34 more buffers, 13 of them on the
scan-shift paths that ``scan_en`` now times.

Not checked
-----------

- The top's run used ``--record``; no ``--release`` run of C0's top was
  made, and the clean-clone ``make signoff`` of release 1.1 has not ended:
  in a clean clone of ``498a8a4`` its three banks gave A0 PASS
  (``--release``), B0 OPEN (its ``tool:`` rows) and C0 PASS
  (``--release``); no top ran there.
- The hand-off views (``make handoff-c0``) were not rebuilt in this run;
  run 25's offsets of B0's reference registers stand for a layout whose
  clock tree is unchanged.
- B0's ``frozen`` check was not run again in this run; the four ``tool:``
  rows stand as retried with version 1.6d of the command.
