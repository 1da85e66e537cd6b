Run 24: hold buffers of the routed bank
=======================================

B0's bank is A0's bank, and its routed layout holds 2,716 hold buffers, 11.2%
of its 24,143 standard cells and about 216 um2 of their 4,257 um2 of area
(2,099 BUFx2 and 617 BUFx4). We counted them on the layout that the working
tree on top of commit ``f923738`` rebuilt. Its final DEF has MD5
``fc221e33...``, as in run 23, and B0's bank DEF is the same file, so every
figure below holds for both steppings.

``make hold-buffer-report`` now takes ``HOLD_LEVEL=bank``. It then reads the
bank's final database with its extraction and the constraints of synthesis,
finds the buffers by name in the tree-repair, global-route and
detailed-route databases, and times the tree-repair and global-route
databases again on their own estimate without the buffers that each added.
The bank has no views to load. The four SRAMs take their Liberty at both
corners, so every SRAM input asks 50 ps of hold at SS and at FF. A path that
ends at an SRAM input pin is in the class ``SRAM inputs`` whatever its start,
and the other classes are those of the top, with the spine's write, count and
clear inputs and ``core_reset`` as ``spine inputs``. The margin is the bank's
6 ps, which its repair keeps at every end.

Breakdown
---------

Hold buffers by class and by the stage that added them:

=============================== =========== ============ ====== ===== ===== =====
class                           tree repair global route  total share spare  ends
=============================== =========== ============ ====== ===== ===== =====
scan shift (QN to SI)                   834          411  1,245 45.8%   528 1,207
SRAM inputs                             922          236  1,158 42.6%   118   494
spine inputs                            106           91    197  7.3%    19   857
ring inputs                              80           14     94  3.5%    11 2,225
read port inputs                          8           11     19  0.7%     3    10
register to register, core_clk           2            1      3  0.1%     3    76
total                                 1,952          764  2,716  100%   682 4,883
=============================== =========== ============ ====== ===== ===== =====

Outside the SRAM inputs the bank holds 1,558 hold buffers, so C0's target
for the bank is at most 779. The clock-tree stage adds no hold buffer (a run
with ``4_1_clock_tree`` in ``HOLD_STAGES`` found none), and the detailed route
added none. A spare buffer leads only to ends that meet the
margin at both corners once every hold buffer on their worst path is taken
away. Of the 682 spare buffers, 265 came from the tree repair and 417 from the
764 of the global route. The total of ends includes 14 ring_clk register to
register ends that buffers of other classes also reach.

The ends whose worst path holds a hold buffer, at the fast corner:

=============================== ===== =========== ===== ===== ===== ========== =====
class                           ends  buffers/end skew  slack bare  worst bare met
=============================== ===== =========== ===== ===== ===== ========== =====
scan shift                      1,207 1           24.4  21.3  +5.5  -26.3      528
SRAM inputs                     494   2           36.6  38.6  -7.5  -35.0      113
spine inputs                    857   1           19.2  19.4  +3.5  -19.5      284
ring inputs                     2,216 1           16.7  52.7  +33.8 -21.6      1,759
read port inputs                10    2           28.3  30.3  +4.2  +0.4       2
register to register, core_clk  3     1           24.9  26.9  +15.2 +14.6      3
=============================== ===== =========== ===== ===== ===== ========== =====

Times are medians in ps, with the same meaning as in the top's report: the
bare slack is the slack less the delay of the hold buffers on the path, and
met counts the ends whose bare slack meets the margin at both corners.

Causes
------

**SRAM inputs (1,158).** The SRAMs' clock pins hang on the register tree,
each behind a BUFx12 of its own, which for SRAM 0 takes 45 ps at FF with the
pin and its wire. Their clock therefore lands after that of the write buffer
registers that drive ``wd_in`` and ``addr_in`` (median skew 36.6 ps). With
the 50 ps hold time and 10 ps of uncertainty, a bare path has a median slack
of -7.5 ps. All 32 address pins and 462 of the 512 data pins carry buffers,
and 381 of the 494 ends need them. The worst data bit at FF, timed by hand in
a session set up as the report's (capacitance and slew columns left out)::

     2.04  135.72 ^ u_write.g_sram[0].data[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    37.89  173.62 ^ u_write.g_sram[0].data[61]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    13.92  187.54 ^ hold3675/Y (BUFx2_ASAP7_75t_R)
   ...          (four more hold buffers and an inverter)
     0.56  275.02 v u_write.g_sram[0].u_sram.u_macro/wd_in[61] (fakeram_256x128)
   ...
    22.21  121.09 ^ clkbuf_leaf_14_core_clk/Y (BUFx12_ASAP7_75t_L)
    45.08  166.17 ^ u_write_g_sram_0__u_sram_u_macro_clock2917/Y (BUFx12_ASAP7_75t_L)
     2.76  168.93 ^ u_write.g_sram[0].u_sram.u_macro/clk (fakeram_256x128)
    10.00  178.93   clock uncertainty
    -3.77  175.16   clock reconvergence pessimism
    50.00  225.16   library hold time
           49.87   slack (MET)

Without the delay of its five hold buffers its slack would be -35.0 ps.

The class is still padded past its margin. Its ends keep a median of
38.6 ps with the buffers against the 6 ps margin, and the report's model puts
their need at about 549 buffers. The global route's 236 SRAM buffers all went
to ends that met the margin without them on that stage's estimate.

**Scan shift (1,245).** As at the top, the chains are stitched by location
and pass from one clock leaf to another on 5,033 of their 6,346 links, 4,813
of them between registers of different gates. None of the 1,307 links within
a leaf has a buffer. At the buffered scan ends the capture clock is a
median 24.4 ps later than the launch, and 528 of the 1,245 buffers are
spare. Chains ordered by leaf would cross 493 times (499 leaves, 6 chains),
which at the present 0.25 buffers a crossing would take about 121 buffers.

**Inputs (310).** As at the top, the input budgets count their minimum delay
of 0 from the early clock arrival of a reference register near the mean,
while each capturing register is timed on its late arrival. On a clock path
of about 140 ps at FF the 5% derates give most of that gap, a median 19.2 ps
at the spine inputs and 16.7 ps at the ring inputs, and a bare spine path
then meets with little to spare (median +3.5 ps). One ring input buffer
serves many registers, so 94 buffers reach 2,216 ring ends. Only 33 of these
310 buffers are spare.

Stage trials
------------

Each stage's database timed on its own estimate without the buffers that
stage added. The buffers are counted on the worst paths of the ends:

================ ======= ============================== ==============================
stage            buffers on ends that miss without them on ends that meet without them
================ ======= ============================== ==============================
tree repair        1,952 1,309                          643
global route         764 56                             708
================ ======= ============================== ==============================

Behind the tree, 780 of the 1,309 went to SRAM inputs and 383 to scan ends.
On the global routes every SRAM end met its margin without that stage's
buffers (median +31.8 ps at FF), as did 1,180 of the 1,207 scan ends.

Targets
-------

The report also writes ``summary.tsv`` (buffers by class, the total, the
standard cells without fillers, taps and macros, and the level), and
``make hold-buffer-targets`` holds it to the limits that a stepping sets. On
B0's bank against C0's targets it fails, as it must::

    FAIL hold buffer targets: hold buffers outside the SRAM inputs 1558, over the limit of 779 (HOLD_MAX_NON_SRAM)
    FAIL hold buffer targets: standard cells 24143, over the limit of 24142 (HOLD_MAX_BANK_CELLS)

On the top with ``HOLD_MAX_BUFFERS=5000 HOLD_MAX_CELLS=76000`` it fails on
19,344 buffers and 89,275 cells. With no limit set it passes and names each
figure as unchecked. Its own cases in ``tests/cases`` fail as they must::

    fails on tests/cases/hold_buffer_targets_bank_b0.tsv, as it must: FAIL hold buffer targets: hold buffers outside the SRAM inputs 1558, over the limit of 779 (HOLD_MAX_NON_SRAM)
    fails on tests/cases/hold_buffer_targets_cut_off.tsv, as it must: FAIL hold buffer targets: tests/cases/hold_buffer_targets_cut_off.tsv lacks its header, total, standard cells or level
    fails on tests/cases/hold_buffer_targets_separators.tsv, as it must: FAIL hold buffer targets: tests/cases/hold_buffer_targets_separators.tsv line 4 cannot be parsed (no count): SRAM inputs    1,158
    fails on tests/cases/hold_buffer_targets_top_b0.tsv, as it must: FAIL hold buffer targets: hold buffers 19344, over the limit of 5000 (HOLD_MAX_BUFFERS)

A missing summary fails with ``... summary.tsv is missing or empty``.

The check
---------

The bank's report took 18 s on 4 threads and at most 0.74 GB. The bank's bad
inputs fail as the top's do::

    fails on tests/cases/hold_buffers_bank_missing_database.env, as it must: [ERROR FLW-0191] hold buffers: /nonexistent/hiu_bank/6_final.odb is missing.
    fails on tests/cases/hold_buffers_bank_no_match.env, as it must: [ERROR FLW-0193] hold buffers: no buffer matches hold_sram_* in build/hiu_bank/6_final.odb.

Pointed at a folder without a bank build, it names each missing file and stops
before any session::

    FAIL hold buffers: /var/cache/hiu/nonexistent/6_final.odb is missing
    ...
    FAIL hold buffers: /var/cache/hiu/nonexistent/5_2_detail_route.odb is missing

We ran the top's report again on the same rebuild, whose top DEF has MD5
``3b9346bf...`` as in run 23. It gave run 21's figures (19,344 buffers, 12,169
ends, 11,783 spare). Its ``buffers.tsv``, ``ends.tsv`` and ``spare.txt`` equal,
byte for byte, those of the report before this change, and ``summary.txt``
differs only in its first line, which now names the design. The top's cases
and ``make hold-buffer-trial`` gave the lines of the run 14 record.

The figures come from the working tree on top of commit ``f923738``, on the
rebuild above, read only, with a scratch ``BUILD``::

    make hold-buffer-report BUILD=<scratch> HOLD_LEVEL=bank HOLD_BANK_DIR=build/hiu_bank THREADS=4
    make hold-buffer-targets BUILD=<scratch> HOLD_LEVEL=bank HOLD_MAX_NON_SRAM=779 HOLD_MAX_BANK_CELLS=24142
    make hold-buffer-runs BUILD=<scratch> HOLD_LEVEL=bank HOLD_BANK_DIR=/var/cache/hiu/nonexistent
    make hold-buffer-report BUILD=<scratch> HOLD_TOP_DIR=build/hiu_top HOLD_BANK_DIR=build/hiu_bank THREADS=4
    make hold-buffer-targets BUILD=<scratch> HOLD_MAX_BUFFERS=5000 HOLD_MAX_CELLS=76000
    make hold-buffer-trial BUILD=<scratch> HOLD_TOP_DIR=build/hiu_top HOLD_BANK_DIR=build/hiu_bank THREADS=4

We also ran the report with C0's stage list, C0's constraints and no trials
on C0's bank databases as they stood while C0 was being built, only to see
that the stage list and the empty trials work. Its figures belong to C0's own
record.

Not checked
-----------

- The SRAM model is a typical view read at both corners, so every figure on
  the SRAM inputs is an estimate.
- The shift paths were timed in the functional constraints with ``scan_en``
  freed, as the flow repairs them, not in the shift mode's.
- The bank was timed with the constraints of synthesis at A0's 1,041.6 ps.
  Every minimum delay at its ports is 0, so the hold paths do not change at
  B0's 1.000 ns, but that was not timed.
- No trial took the spare buffers out of the bank's routed layout, since
  ``make hold-buffer-trial`` takes the top's buffers only, and no sign-off
  run was made.
- The model overcounts where one input fans out to many registers (463
  buffers for the ring inputs against 94 in place), so only its SRAM figure
  is quoted.
- The typical corner was not looked at.
