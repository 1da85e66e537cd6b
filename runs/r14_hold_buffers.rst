Run 21: hold buffers of the routed top
======================================

Run 21's routed top holds 19,344 hold buffers, 21.7% of its 89,275 standard
cells and about 1,580 um2 of cell area (13,561 BUFx2, 5,773 BUFx4 and 10
BUFx3). The run 14 record had put them at about 20,800. The repair names
every buffer it adds for hold ``hold<N>``, and the count per stage equals the
buffers that each stage's hold repair reported, so the name finds them.
``make hold-buffer-report`` (``scripts/hold_buffers.tcl``) reads the final
database with its extraction and the bank views, finds the buffers by name in
the databases of the clock-tree, global-route, detailed-route and hold-ECO
stages as well, and traces each buffer forward through logic to its ends
(register pins, bank pins, output ports) and back to its starts. The class of
a buffer is that of its start and end. Where a buffer lies between starts and
ends of more than one class (19 buffers), the worst hold path through it
decides. Timing is at both corners with ``scan_en`` freed, as the flow
repairs it, so the shift paths are the QN to SI paths of the functional
constraints.

Breakdown
---------

Hold buffers by class and by the stage that added them:

=============================== ========== ============ ======== ====== ===== ====== ======
class                           clock tree global route hold ECO  total share  spare   ends
=============================== ========== ============ ======== ====== ===== ====== ======
scan shift (QN to SI)                4,275        5,754    1,126 11,155 57.7%  5,318  7,406
output ports (read data)                 0        6,011        0  6,011 31.1%  6,011  1,004
link inputs                          1,004           59      763  1,826  9.4%    131  3,405
register to register, core_clk          31          153       38    222  1.1%    199    264
read port inputs (to bank pins)         21            0       37     58  0.3%     56     55
bank pins to registers (done)            0           56        2     58  0.3%     58     15
release inputs                           0            0       14     14  0.1%     10     20
total                                5,331       12,033    1,980 19,344  100% 11,783 12,169
=============================== ========== ============ ======== ====== ===== ====== ======

A spare buffer leads only to ends that meet the margin at both corners once
every hold buffer on their worst path is taken away. The ends are the
register pins, bank pins and ports that the buffers lead to. The clock-tree
stage added 5,397 buffers, of which setup repair at global
route took out 66. Detailed routing added none. No ring-clock register to
register path, ring input or register to bank pin path has a hold buffer, and
no SRAM path does: the SRAMs sit inside the banks, whose own hold buffers
belong to the bank's run. The banks' views ask for about 100 ps of hold at
their inputs at FF after the bank's clock pin, but the tree clocks each bank
about 126 ps early (its insertion delay), so the top's registers meet it
unaided.

By the clock gate of the register at the end of their worst path, 10,798
buffers (56%) lie before registers of the link entries' gates
(``g_link[*].u_link_input.g_entry[*].u_gate``), 6,011 before output ports,
1,036 before the crossbar's gates, 653 before ungated registers, 526 before the
spine's gates and 320 elsewhere.

The ends whose worst path holds a hold buffer, at the fast corner:

=============================== ===== ============ ======= ========= ========= =====
class                           ends  buffers/end  skew    slack     bare      met
=============================== ===== ============ ======= ========= ========= =====
link inputs                     3,337 3            42.8    47.5      -6.3      897
scan shift                      7,406 1            27.5    31.2      +7.4      4,664
register to register, core_clk  192   1            27.4    33.5      +17.9     188
read port inputs                55    1            -110.2  34.9      +21.9     54
output ports                    1,004 6            0.0     113.7     +35.2     1,004
bank pins to registers          15    4            161.6   85.9      +27.8     15
release inputs                  17    1            28.5    48.0      +27.4     15
=============================== ===== ============ ======= ========= ========= =====

Times are medians in ps. The skew is the capture clock arrival less the
launch, net of reconvergence, or less the data at an input port. The bare
slack is the slack less the delay of the hold buffers on the path, and met
counts the ends whose bare slack meets the margin at both corners. The margin
is the flow's 5 ps, and 15 ps from the link, read, release and ring inputs,
as the hold ECO sets them.

Causes
------

**The repair pads well past its margin.** Each stage's hold repair added far
more buffers than it had ends under the margin: 5,397 for 2,942 ends behind
the tree, 12,033 for 889 on the global routes, 1,980 for 220 in the hold ECO.
The report times the clock-tree and global-route databases again on the
estimate that the stage used, without the buffers that stage added (slack
medians in ps at FF):

============ ============ ============== ===== ============= ====== =========
stage        class        without them   ends  its buffers   with   without
============ ============ ============== ===== ============= ====== =========
clock tree   link inputs  miss margin    2,441 1,070         +26.8  -10.5
clock tree   link inputs  meet margin    119   0             +33.4  +17.9
clock tree   scan shift   miss margin    1,234 1,505         +18.0  +1.6
clock tree   scan shift   meet margin    2,770 2,770         +22.5  +9.0
global route scan shift   miss margin    422   868           +31.6  +1.5
global route scan shift   meet margin    6,542 4,886         +28.5  +17.8
global route output ports miss margin    504   3,455         +74.9  -7.0
global route output ports meet margin    500   2,556         +73.5  +13.7
============ ============ ============== ===== ============= ====== =========

Over all classes, 2,793 of the clock-tree stage's buffers and 7,675 of the
global-route stage's went to ends that met the margin without them on the
stage's own estimate. The router's hold repair keeps slack in hand beyond the
margin, also at ends that already meet it, where their setup slack allows;
the read data bits, which keep 145 ps of setup slack even with them, got 6 to 8
buffers each. On
the final extraction 11,783 of the 19,344 buffers are spare.

**Read data outputs (6,011, global route).** The output budgets count their
minimum delay of 0 from the registers' mean clock arrival, and most
registers sit thirteen stages down the tree behind their gates, while a bank's
clock pin is six buffers from the root. At global route the estimate put the
registers' clock about 24% later than the extraction does (link gates' early
arrival 396 ps against 319 ps at FF), which widened the gap between the
reference and the bank pins from 189 to 243 ps. The bits then looked short
by up to 26 ps (median 7 ps), and the repair added about 99 ps to
``rd1_data[10]``. On the extraction the same bit meets by about 20 ps with
no buffer at all::

     4.04  169.36 ^ u_bank1/core_clk (hiu_bank)
   192.24  361.60 ^ u_bank1/rd_data[10] (hiu_bank)
    11.59  373.19 ^ output12986/Y (BUFx2_ASAP7_75t_R)
    10.78  383.98 ^ hold36606/Y (BUFx2_ASAP7_75t_R)
   ...          (eight hold buffers)
     0.50  472.37 ^ rd1_data[10] (out)
           353.13   data required time
           119.24   slack (MET)

**Scan shift (11,155).** The chains are stitched by location and cross from
one clock leaf to another on 9,558 of their 13,259 links, 8,340 of them
between registers of different gates, most from one link entry's record
register to another entry's. None of the 3,689 links within a leaf has a
buffer. Across leaves the capture clock is 20 to 29 ps later than the launch
(medians by kind of crossing), largely the 5% derates on the clock paths
after they part. With the 10 ps uncertainty and the hold time of SI, a bare
QN to SI path then meets by a few ps (median +7.4 ps), and 4,664 of the 7,406
buffered scan ends need no buffer on the extraction.

**Link inputs (1,826).** The inputs' minimum delay of 0 counts from the early
arrival of the reference register, while the capturing register is timed on
its late arrival, and on the ~340 ps clock path the 5% derates make most of
the difference. At FF ``g_link[5].u_link_input.g_entry[2].entry_record[72]``
has its clock at 319.1 ps early and 361.9 ps late, against the reference's
323.2 ps, so its 38.7 ps of skew all comes from the derates. The link gates'
leaves are only 10 ps later than the ungated registers on average. These
ends need their buffers (median bare -6.3 ps), and the hold ECO, with its
10 ps more on the inputs, added 763.

The remaining 352 buffers lie on short register to register paths
(``bank_data`` into the spine's ``wr_data``, 139 of 222), on the read
requests into the banks (58), on the banks' ``done`` flags (58) and on the
release inputs (14). All but 29 of them are spare.

Trial without the spare buffers
-------------------------------

``make hold-buffer-trial`` took the 11,783 spare buffers out of a session of
``5_3_hold_eco.odb`` (the final cells before fill), routed the 6,550 nets
they left again (the router ended with no violation), extracted and timed
every end of the report. Nothing was written back.

=============================== ============== ====================
figure (trial's extraction)      as routed      without 11,783 spare
=============================== ============== ====================
hold, FF                         +11.09 ps      +5.27 ps
hold, SS                         +35.16 ps      +22.02 ps
worst scan shift end, FF         +17.4 ps       +5.7 ps
worst link input end, FF         +26.8 ps       +19.0 ps
worst read data output, FF       +97.2 ps       +26.4 ps
ends under their margin          0              0
setup, SS                        +76.08 ps      +82.39 ps
design area                      154,431 um2    153,501 um2
=============================== ============== ====================

Both sessions read the extraction before the constraints, as the hold ECO
does. Setup then reads +76.1 ps, near that stage's +75.9 ps, rather than the
final stage's +67.2 ps.

What an area-recovery derivative would change
---------------------------------------------

================================================ ================ ==============================================
change                                           buffers saved    how estimated
================================================ ================ ==============================================
take out spare buffers after extraction          11,783           trial above, every end keeps its margin
shorten chains as well, by each end's need       14,955           model
tree and route repair to the margin only         about 10,500     stage trials, buffers on ends that met the
                                                                  margin there (2,793 and 7,675), not rerun
no 10 ps more on the inputs in the hold ECO      317 more         model, but flat timing read the inputs up to
                                                                  10 ps worse than the top alone (run 19)
hold margin 0 instead of 5 ps                    2,019 more       model, but flat timing read hold 3.8 ps under
                                                                  the flow's figure (run 21)
scan chains ordered by clock leaf                about 10,000,    9,558 crossings become 976 (988 leaves, 12
                                                 2,557 more after chains), at 1.17 buffers a crossing now and
                                                 recovery         0.30 by the model, wire length not estimated
lockup latch at each leaf crossing               none             2,739 latches (three BUFx2 each) for 2,842
                                                                  buffers by the model
minimum input delay of 20 ps from the router     668 more         model, needs the router's own figure
inputs' capturing leaves earlier by their skew   1,420 more       model, setup from those registers not timed
================================================ ================ ==============================================

"More" counts against the model's 4,389 buffers after recovery; the rows do
not add. The model gives each end as many buffers as it lacks margin at its
worse corner, in units of the mean hold buffer delay (15.6 ps at FF, 33.4 ps
at SS), and lets ends with one start share what all of them need. It starts
from the bare slack, which leaves in the wires of the taken-out buffers. On
the clock-tree database, where the trial takes every buffer out, the ends'
slack came out 1 to 9 ps above their bare slack (medians by class), so the
model errs towards more buffers. The first row is the only one measured on
the routed layout. On run 21 sign-off read hold 0.3 ps under the flow's
figure and flat timing 3.8 ps under it, so after that recovery flat timing
might hold as little as +1.5 ps at FF. It must be run again before a
derivative takes the recovery.

The check
---------

``make hold-buffer-report`` runs ``hold-buffer-runs`` and
``hold-buffer-broken`` (52 s on 4 threads, at most 1.9 GB). It writes
``summary.txt``, ``buffers.tsv``, ``ends.tsv`` and ``spare.txt`` in
``$(BUILD)/checks/hold_buffers/final`` and a folder for each stage trial. It
fails when a database, the extraction, the constraints or a bank view is
missing, and when no buffer matches the name. Pointed at a folder without a
build, it names each missing file and stops with an error before any
session::

    FAIL hold buffers: /var/cache/hiu/nonexistent/6_final.odb is missing
    FAIL hold buffers: /var/cache/hiu/nonexistent/6_final.spef is missing
    ...

Each bad input in ``tests/cases`` fails, as it must::

    fails on tests/cases/hold_buffers_missing_database.env, as it must: [ERROR FLW-0191] hold buffers: /nonexistent/hiu_top/6_final.odb is missing.
    fails on tests/cases/hold_buffers_no_match.env, as it must: [ERROR FLW-0193] hold buffers: no buffer matches hold_eco_* in /var/cache/hiu/build/hiu_top/6_final.odb.

The report and the trial are those of commits ``069e105`` and ``2ec004b``.
Commands, on run 21's build, read only, with a scratch ``BUILD``::

    make hold-buffer-report BUILD=<scratch> HOLD_TOP_DIR=build/hiu_top HOLD_BANK_DIR=build/hiu_bank THREADS=4
    make hold-buffer-trial BUILD=<scratch> HOLD_TOP_DIR=build/hiu_top HOLD_BANK_DIR=build/hiu_bank THREADS=4
    make hold-buffer-runs BUILD=<scratch> HOLD_TOP_DIR=/var/cache/hiu/nonexistent HOLD_BANK_DIR=build/hiu_bank

The trial took 36 s and at most 2.6 GB.

Not checked
-----------

- No sign-off run, flat timing or DRC deck was run on the trial, since it
  writes no database; its routing was judged by the router's own count.
- Every row of the derivative table but the first rests on the model or on
  the stage trials. The
  scan order by leaf was not stitched, so its wire length and the shift
  simulation are not known, and no lockup latch or negative-edge order was
  tried.
- The shift paths were timed in the functional constraints with ``scan_en``
  freed, as the flow repairs them, not in the shift mode's.
- On the global-route database, 1,178 nets lost their routes when that
  stage's buffers were taken out and were estimated without them, so the
  global-route rows of the stage table are rougher than the clock tree's.
- The banks' own hold buffers and the typical corner were not looked at.
