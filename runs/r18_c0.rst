Run 25: stepping C0, hold buffers recovered at 1.000 ns
=======================================================

C0 takes out the hold buffers that A0's flow added without need, at B0's
1.000 ns, on A0's placement and clock tree (:doc:`../doc/plan`, Stepping
C0). Both levels start from A0's placed databases of this session's rebuild
at commit ``f923738``, whose final DEFs equal release 1.0's (top
``3b9346bf...``, bank ``fc221e33...``), and ``make c0`` writes ``build/c0``.
The run took four passes, each decided by what the one before showed.

Passes
------

========= ============ ==========================================================================================
pass      commit       what it showed
========= ============ ==========================================================================================
1         ``5f39d40``  targets met on the layout (bank 22,480 cells, 1,028 hold buffers; top 72,997 and 1,788),
                       but the top's mean clock arrival came 4.95 ps after B0's at SS and 4.46 ps at FF, and B0's
                       reference register stood 2.4 ps from C0's mean
2         ``1ece0dc``  the clock nets keep B0's wiring: the mean arrival came 2.5 ps before B0's instead; the
                       bank's sign-off failed one goal only, power 23.503 mW against B0's 23.5023 mW
3         ``19f6b8e``  shorter chains (bank 23.4 to 19.7 mm of links): the bank gave SIGNOFF PASS at
                       23.49 mW; the top's sign-off failed ``equiv`` on 25 registers and one bank input
4         ``93db8e8``  the chain-end fault mended, the top's final netlist proved equal to the RTL; the top's
                       sign-off run follows below
========= ============ ==========================================================================================

Pass 1. Routed afresh, the top's trunk nets took more vias than in B0
(``clknet_2_0_0_core_clk`` 39 against 23) and 5 to 7% more resistance, and
each level of the tree came 0.5 to 1 ps later. We first let detailed routing
take the clock nets first, which left the mean 3.1 ps late; then we gave
them B0's wiring, read from B0's final DEF into a design written out after
global routing (``flow/c0/clock_wires.py``, stage ``5_2_clock_wires``).
Every trunk net kept its wiring, and half of the leaf nets changed near a
pin only. With fewer signal wires beside the leaf nets the arrival then came
2.5 ps early at SS.

Pass 2. Sign-off's power of the bank breaks down by instance (TT, the
workload at 1.000 ns) as below. The hold buffers that C0 saved were worth
0.031 mW, but the chains ordered by leaf had more than twice B0's wire,
since registers of different leaves overlap in place, and the flip-flops'
QN nets drove it.

=========================== ========= ========= =========
bank power (mW)             B0        C0 pass 2 change
=========================== ========= ========= =========
internal                    12.062    12.056    -0.006
switching                   0.912     0.921     +0.009
leakage                     0.528     0.526     -0.002
of it: hold buffers         0.063     0.032     -0.031
of it: flip-flops           0.543     0.561     +0.018
instances in all            13.502    13.503    +0.001
=========================== ========= ========= =========

The scan stitch then takes the nearest leaf next and shortens both the order
of the leaves and that of each leaf by 2-opt. The bank's links went from
23.4 to 19.7 mm (B0 10.6 mm), the top's from 63.6 to 54.6 mm (B0 33.6 mm).

Pass 3. Sign-off's ``equiv`` on the top found 25 registers of the count and
release logic and ``u_bank7/cnt_valid`` unequal to the synthesized netlist;
the equivalence tool refused the netlist already after the scan stitch. The
stitch had moved the end of chain 11 by the first buffer back from
``scan_out``, and that buffer (``load_slew14103``) also drove
``u_bank7/cnt_valid`` through an inverter. A chain now ends at the first
buffer whose input net feeds nothing else; the bank, where each chain ends
on a buffer of its own, came out byte for byte the same.

Results
-------

Hold buffers by class, B0 (release 1.0, :doc:`r14_hold_buffers` and
:doc:`r17_bank_hold_buffers`) against C0 (pass 4, ``make c0-hold-targets``):

=============================== ======= ====== =========================================
top class                       B0      C0     C0 by stage
=============================== ======= ====== =========================================
scan shift (QN to SI)           11,155  212    tree 146, global route 7, hold repair 59
output ports (read data)        6,011   4      global route 4
link inputs                     1,826   1,414  tree 1,334, global route 3, hold repair 77
register to register, core_clk  222     8      tree 5, hold repair 3
read port inputs                58      147    tree 147
bank pins to registers          58      0
release inputs                  14      3      hold repair 3
total                           19,344  1,788  tree 1,632, global route 14, hold repair 142
=============================== ======= ====== =========================================

=============================== ======= ====== =========================================
bank class                      B0      C0     C0 by stage
=============================== ======= ====== =========================================
SRAM inputs                     1,158   798    tree 759, hold repair 39
scan shift                      1,245   33     tree 29, hold repair 4
spine inputs                    197     125    tree 75, hold repair 50
ring inputs                     94      81     tree 76, hold repair 5
read port inputs                19      9      hold repair 9
register to register, core_clk  3       0
total                           2,716   1,046
outside the SRAM inputs         1,558   248    target at most 779
=============================== ======= ====== =========================================

The global-route buffers of C0 come from setup repair there, which adds a
few hold buffers of its own; the hold repair on the global routes is gone.
The read port inputs of the top gained buffers, because the tree stage now
repairs them with 15 ps of margin, which A0 gave them only in its hold ECO.

Chains and their crossings between leaves, with the scan-shift hold buffers
whose end lies on the chain:

===== ======== ======= =========== ===== ======== ======= =========== =====
chain bank     flops   crossings   bufs  top      flops   crossings   bufs
===== ======== ======= =========== ===== ======== ======= =========== =====
0     core     979     44          8     core     1,133   94          19
1     core     979     51          8     core     1,133   86          30
2     core     979     54          8     core     1,133   104         22
3     core     979     52          4     core     1,133   84          21
4     ring     1,215   155         1     core     1,133   39          11
5     ring     1,215   140         4     core     1,133   68          7
6                                        core     1,133   46          2
7                                        core     1,133   96          28
8                                        core     1,133   88          30
9                                        core     1,133   100         22
10                                       core     1,133   87          19
11                                       ring     796     94          1
===== ======== ======= =========== ===== ======== ======= =========== =====

The top's chains cross between leaves 986 times (B0 9,558) and the bank's
496 times (B0 5,033). The shift simulation passes through every chain of
both final netlists (60 in the top with the banks' chains, 6 in the bank).

===================================== ================ ================ ================ ================
figure                                B0 bank          C0 bank          B0 top           C0 top
===================================== ================ ================ ================ ================
standard cells, routed                24,143           22,478           89,275           73,966
hold buffers                          2,716            1,046            19,344           1,788
cell area (sign-off)                  4,257.3 um2      4,151.0 um2      12,301.3 um2     not out
wire length (sign-off)                274,605 um       280,284 um       1,171,830 um     not out
power at 1.000 ns                     23.50 mW         23.49 mW         202.32 mW        about 201.9 mW
setup, worst mode and corner          +60.6 ps         +48.6 ps         +59.6 ps         +46.5 ps
hold, worst mode and corner           +5.7 ps          +3.8 ps          +10.8 ps         -10.9 ps
core_clk arrival at SS / FF           258.2 / 148.0 ps 259.5 / 148.8 ps 570.4 / 347.2 ps 567.5 / 345.6 ps
ring_clk arrival at SS / FF           198.7 / 112.0 ps 198.8 / 112.0 ps 524.1 / 317.0 ps 524.1 / 317.5 ps
===================================== ================ ================ ================ ================

B0's arrivals are those of ``--only clocks`` runs on B0's layouts (the
bank's figures, and for the top the mean of the sinks in its ``sta.tsv``,
since that run had not ended when the goals were written); C0's top
arrivals are the same means of its own run. The top's hold figure is its
shift mode's at FF; in the functional mode it is +2.1 ps.

Sign-off
--------

The bank's run (``make signoff-hiu_bank_c0`` at ``19f6b8e``, whose bank
files equal pass 4's byte for byte) ended::

    PASS  frozen       5 of 5 items passed, 1260 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hiu_bank_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's run (at ``93db8e8``, started at 04:22 with 14 threads) failed
``slack`` on one endpoint in the shift mode::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  slack        39 of 42 items passed, 7633 s
            fail hold/shift/SS: -0.002535 ns (at least 0), scan_en to bank_cnt_valid[7]$_DFF_P_/SE; 1 of 42052 endpoints miss
            fail hold/shift/TT: -0.007423 ns (at least 0), scan_en to bank_cnt_valid[7]$_DFF_P_/SE; 1 of 42052 endpoints miss
            fail hold/shift/FF: -0.010872 ns (at least 0), scan_en to bank_cnt_valid[7]$_DFF_P_/SE; 1 of 42052 endpoints miss

Its checks of ``power`` (with each bank at its own run's 23.49 mW), ``lvs``,
``drc``, ``routing``, ``grid``, ``crossings``, ``gatesim``, ``rtl`` and the
others above passed. The run had not ended its ``ir``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``goals``, ``levels`` and ``record``
checks when this record was written, 2 h 40 min in, and the session's end
stops it, so the top's figures of cell area, wire length and IR drop are not
out. The top's power of about 201.9 mW is the power check's instance table
(13.97 mW) with the eight banks at 23.49 mW each, the way B0's 202.32 mW
counts. C0's layout holds 11,358 um2 of standard cells and taps by its
design area less the banks, where B0's holds 12,441 um2 by the same count
and signs off at 12,301 um2.

The functional constraints leave ``scan_en`` untimed, and the flow frees it
from its case analysis so that the shift paths get hold repair, but no
stage gave it an input delay. In the shift mode it arrives at the mean clock
arrival with no minimum delay, and the setup repair had rebuffered its tree
so that ``bank_cnt_valid[7]/SE`` hangs on the second buffer behind the port.
A0's top met this hold by chance (+7.0 ps flat in the shift mode). Flat
timing of C0 (own check ``flat-timing`` on the run's netlists and
parasitics) reads the functional mode at +12.0 ps of setup and +2.0 ps of
hold, and the shift mode's hold at -13.0 ps (SS) and -13.6 ps (FF) on the
same pin.

Commit ``90cbc69`` gives ``scan_en`` the shift mode's minimum input delays
against both clocks, less the extra 10 ps, during C0's hold repairs. A
rebuild of both levels in a scratch build came out with the bank byte for
byte the same, and the correlated stage read the rebuilt top at:

============ ========== ========== ========== ==========
corner       func setup func hold  shift setup shift hold
============ ========== ========== ========== ==========
SS           +62.4 ps   +20.0 ps   +2,341.7 ps +20.0 ps
FF           +223.7 ps  +2.95 ps   +4,182.0 ps +2.95 ps
============ ========== ========== ========== ==========

The top's sign-off has not been run on the rebuilt layout, so C0's top stays
open under a row in ``signoff/pending``.

The hand-off constraints of C0 (``make handoff-c0``) name B0's reference
registers. On C0's routed trees they lie 0.28 and 0.33 ps (bank) and 1.26
and 0.04 ps (top, ``core_clk`` and ``ring_clk``) from C0's mean arrival at
SS, and B0's ``core_clk`` register of the top is clocked 1.1 ps earlier than
in B0. Timed on the correlated extraction with the SS libraries, the top's
registers come between 7.2 ps earlier and 7.7 ps later than in B0, and
2.3 ps earlier on average.

Not checked
-----------

- The bank's run gave SIGNOFF PASS with ``--record``. No ``--release`` run
  of C0 was made, and the clean-clone ``make signoff`` of release 1.1 was
  not run.
- The rebuilt top of commit ``90cbc69`` was timed by the correlated stage
  only: no sign-off run, flat timing or own check ran on it.
- The own checks on run 25's layouts: the shift simulation through every
  chain, the SLVT share (0%), the channel widths, the bank's utilization
  (55.50%), the hold-buffer and cell targets and C0's broken-input cases
  pass; flat timing fails in the shift mode as above.
- The bank's power goal passes by 0.012 mW; C0's bank power is B0's within
  0.05%, as the SRAMs take 11.3 of its 13.5 mW of instances.
- The global-route overflow check of the top leaves out edges that clock
  nets cross (one or two per run), and detailed routing's count, 0
  violations, judged them.
- The offsets of B0's reference registers were timed with the SS libraries
  alone, as the hand-off constraints are written.
- Run 26 (:doc:`r19_c0_signoff`) rebuilt commit ``90cbc69``'s layout at
  ``498a8a4`` and gave C0's top SIGNOFF PASS with ``--record``, with flat
  timing met in both modes.
