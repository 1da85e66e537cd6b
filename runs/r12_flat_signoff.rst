Run 21: flat timing on the sign-off run's own netlists and parasitics
======================================================================

Until now flat timing read the flow's final netlists and extractions
(``6_final.v``, ``6_final.spef``), while the sign-off run times the top on
its own export of the layout and its own extraction, with the banks as
their Liberty views. We timed the whole block flat on what sign-off run 21
itself wrote: the top's ``layout/final.v`` and ``parasitics/SS.spef``, and
the bank's from its own run, read into each of the eight bank instances.
Sign-off extracts once and writes the same file under each corner's name,
so ``SS.spef`` serves both corners. The flow's own files were timed again
beside them, at 960 MHz and with the core clock at 1,000 ps.

The check now also prints the worst three paths of every group at each
corner, writes the whole report of each group's worst path (and of each
port group's worst setup and hold path) to ``MODE_paths.rpt`` in its
folder, and gives the clock figures: the insertion delay and skew of the
top's registers, of each bank's registers through the top's tree and of
the whole block, the register from which the port budgets count, and the
spread of each port group's registers around it. A figure that cannot be
read fails the run.

Commands, at commit ``9dd1e1f``, with ``SO_TOP`` and ``SO_BANK`` the top's
and the bank's sign-off output folders of run 21, two runs at a time on 2
threads each, about 2.5 min each for both modes::

    make BUILD=<A0 build> flat-timing-runs FLAT_DIR=<scratch>/flow_960
    make BUILD=<A0 build> flat-timing-runs FLAT_DIR=<scratch>/flow_1000 FLAT_CORE_PERIOD=1000
    make BUILD=<A0 build> flat-timing-signoff FLAT_SIGNOFF_TOP=$SO_TOP FLAT_SIGNOFF_BANK=$SO_BANK FLAT_DIR=<scratch>/signoff_960
    make BUILD=<A0 build> flat-timing-signoff FLAT_SIGNOFF_TOP=$SO_TOP FLAT_SIGNOFF_BANK=$SO_BANK FLAT_DIR=<scratch>/signoff_1000 FLAT_CORE_PERIOD=1000
    make BUILD=<A0 build> CHECK_DIR=<scratch>/broken flat-timing-broken

Slack
-----

Every run passes. On the flow's files the figures are those of run 21's
record to the hundredth of a ps. On sign-off's files setup at SS is 4.7 ps
lower and hold at FF 0.4 ps lower:

====== ====== ===== ============= ================= ============================================================================================
mode   corner check flow's files  sign-off's files  worst path on sign-off's files
====== ====== ===== ============= ================= ============================================================================================
func   SS     setup +66.31 ps     +61.61 ps         ``u_core_reset_sync.stage2`` to the output ``rd5_req_ready``
func   SS     hold  +32.67 ps     +31.82 ps         ``u_bank2/u_ring_node.hop_data[14]`` to ``u_bank2/u_registers.g_entry[47].entry[14]`` (scan input)
func   FF     setup +234.88 ps    +236.21 ps        ``rel_ready`` to ``u_release_unit.rel_count[9]``
func   FF     hold  +7.34 ps      +6.97 ps          ``u_bank0/u_ingress.g_entry[5].entry_record[111]`` to ``g_entry[2].entry_record[111]`` (scan input)
shift  SS     setup +2,047.48 ps  +2,133.42 ps      ``scan_en`` to ``u_bank4/u_counter.g_region[34].u_gate.u_icg`` (test enable)
shift  SS     hold  +32.67 ps     +31.82 ps         as in func
shift  FF     setup +4,080.79 ps  +4,108.71 ps      ``scan_en`` to ``u_bank4/u_counter.g_region[34].region_expected[7]`` (scan enable)
shift  FF     hold  +7.34 ps      +6.97 ps          as in func
====== ====== ===== ============= ================= ============================================================================================

With the core clock at 1,000 ps (func only changes, since shift runs at
100 MHz):

====== ===== ============= ================= =================================================
corner check flow's files  sign-off's files  worst path on sign-off's files
====== ===== ============= ================= =================================================
SS     setup +41.35 ps     +36.65 ps         ``u_core_reset_sync.stage2`` to ``rd5_req_ready``
SS     hold  +32.67 ps     +31.82 ps         as at 960 MHz
FF     setup +216.16 ps    +217.49 ps        ``rel_ready`` to ``u_release_unit.rel_count[9]``
FF     hold  +7.34 ps      +6.97 ps          as at 960 MHz
====== ===== ============= ================= =================================================

This is still only a first look at B0: no sign-off run was made at that
period, and the B0 databases were not timed flat.

The worst hold is inside a bank, on a scan path seen through the top's
tree. The worst hold of a path that ends in the top's own logic is
+10.76 ps at FF on ``g_link[2].u_link_input.older[5]`` to ``older[53]``,
the sign-off run's own worst path and figure (+10.8 ps).

The worst setup path flat is an output port, while the sign-off run's
worst is an input (``rel_free_region[3]``, +78.4 ps) and it times
``rd5_req_ready`` at +124.9 ps (its ``sta.tsv``). A session of the sign-off
run's timer on the top's view, which we ran by hand, shows why. It
counts the output budget from the reference register's late arrival, and
the flat run's timer from its early arrival with credit for the common part
of the tree::

    sign-off's timer   1650.2 ^ g_link[4].u_link_input.g_entry[1].entry_record[62]$_DFF_P_/CLK
                          0.0 1620.2   clock reconvergence pessimism
                       -416.6 1203.6   output external delay
    flat run           1566.7 ^ u_bank4/u_counter.g_region[30].region_arrivals[6]$_SDFFE_PP0P_/CLK
                         20.0 1556.8   clock reconvergence pessimism
                       -416.6 1140.1   output external delay

The data arrives at 1,078.7 and 1,078.5 ps. Of the 63.5 ps between the
required times, 71.6 ps is the flat reference register's late against
early arrival, less the 20.0 ps of credit, and 11.9 ps is the flat
reference lying earlier (see below). Input paths are launched from the
reference register's late arrival in both, so the flat run reads
``rel_free_region[3]`` 12.1 ps better (+90.5 ps). The flat figure is the stricter of the two for outputs.
Which edge the sign-off timer takes for an output's hold was not checked.

Clock figures
-------------

Register arrivals on sign-off's files, each the middle of the early and the
late arrival (SRAMs left out). Every bank has the same skew, since all
eight are one netlist and one extraction, and their place in the top's
tree moves them by up to 22 ps:

========= ====== ============================ ============================== ============================ ==============
clock     corner top's registers (12,467)     u_bank0 (3,918)                whole block (43,811)         bank means
========= ====== ============================ ============================== ============================ ==============
core_clk  SS     551.0 to 589.1, skew 38.1    547.6 to 574.5, skew 26.9      528.5 to 589.1, skew 60.6    542.2 to 564.5
core_clk  FF     329.5 to 366.2, skew 36.7    338.1 to 355.9, skew 17.8      320.4 to 366.2, skew 45.8    329.6 to 348.9
ring_clk  SS     517.9 to 554.8, skew 36.9    536.8 to 552.0, skew 15.2      512.5 to 554.8, skew 42.3    520.3 to 544.6
ring_clk  FF     314.4 to 342.2, skew 27.8    332.6 to 341.2, skew 8.6       313.3 to 342.2, skew 28.9    317.3 to 336.6
========= ====== ============================ ============================== ============================ ==============

All figures in ps. For the ring clock the top has 802 registers, each bank
2,434 and the block 20,274. On the flow's files every level's mean
arrives 6.6 to 16.7 ps earlier (core clock at SS: top 534.7 to 576.3,
whole block 517.6 to 576.3, mean 546.8), and the skews are within 3.5 ps
of these.

Port reference
--------------

The constraints call ``at_mean_arrival``, which takes the mean of the
middle arrivals of the clock's rising-edge registers at each corner and
names the register nearest to it at every corner. Each port delay then
counts from that register's clock. The views do not agree on it:

================================== ================ ================= ================= ========================================================
view                               extraction       core_clk, SS      core_clk, FF      reference register (core clock)
================================== ================ ================= ================= ========================================================
sign-off run (top, banks as views) sign-off's       570.4 ps          347.2 ps          ``g_link[4].u_link_input.g_entry[1].entry_record[62]`` at SS
flat                               sign-off's       560.3 ps          343.7 ps          ``u_bank4/u_counter.g_region[30].region_arrivals[6]``
flat                               the flow's       546.8 ps          333.3 ps          ``u_bank4/u_write.g_sram[3].data[78]``
top's own view, final database     the flow's       557.0 ps          not timed         ``g_link[1].u_link_input.g_entry[4].entry_record[80]``
hand-off constraints, as chosen    none             323.5 ps          not timed         ``g_link[0].u_link_input.g_entry[3].entry_bank[0]``
================================== ================ ================= ================= ========================================================

The ring clock's figures at SS are 524.1, 529.8, 518.6, 511.1 and 297.3 ps
in the same order. The sign-off figures are the means of the sinks in its
``timing/func/*/sta.tsv``, which also gives its reference at each corner (a
different register at FF). The top's own view and the hand-off figures
come from a session of the hand-off step run by hand into a scratch folder
(``flow/top/handoff_sdc.tcl`` on the final database, at SS only). What we
read behind each difference:

- Sign-off against flat, on the same extraction. The top's own registers
  arrive exactly as in the sign-off run (mean 570.4 ps, 551.0 to 589.1 ps
  against sign-off's 551.1 to 589.1 ps). The flat mean also counts the
  banks' 31,344 core clock registers, whose means lie at 542.2 to 564.5 ps,
  so it comes out 10.1 ps earlier and the reference is a bank register. It
  also counts the 32 SRAMs, which the helper leaves out only where they are
  macros of the database (less than 0.1 ps on the mean).
- Sign-off's extraction against the flow's. With the same cells (sign-off's
  export leaves out only the physical cells), the top's registers move from
  557.0 to 570.4 ps and the banks' means by 10.7 to 16.7 ps.
  Sign-off's extraction sets the cut layers' resistance
  (``parasitics/SS.tcl``), and the flow's extraction ignores it (see
  tools/README.rst). The flow's extraction also gives the top's nets about
  7% more capacitance. We did not separate the two.
- The hand-off constraints. ``flow/top/handoff_sdc.tcl`` reads the
  constraints before the extraction, so ``at_mean_arrival`` measures a tree
  without wires (mean 323.5 ps). The register it names arrives at 559.4 ps
  once the flow's extraction is read, 2.4 ps from that view's mean, and at
  571.0 ps on sign-off's extraction (sign-off's mean 570.4 ps). The choice
  is therefore close, but it was not made on the routed tree. Reading the
  SPEF before the constraints in that step would fix it. This was not done
  here.
- The earlier figures, 511 ps flat (run 19) and 623 ps in the top's view
  (run 18), were timed on layouts before the hold ECO and were not
  repeated. Run 21's figures replace them.

Port groups
-----------

Each port group's registers against the flat reference register (sign-off's
files). A positive offset is a register clocked later than the reference:

=============== ========== ===================== ======================= ==================== ===================
port group      registers  arrival at SS         offset at SS            offset at FF         worst slack
=============== ========== ===================== ======================= ==================== ===================
link inputs     7,350      562.6 to 589.1        +1.7 to +28.2           -7.0 to +22.9        setup +95.7, hold +24.3
link ready      8          559.9 to 574.9        -1.0 to +14.0           -3.4 to +12.5        setup +88.4, hold +90.5
read requests   88         550.9 to 574.0        -10.0 to +13.2          -5.7 to +14.1        setup +151.8, hold +21.7
read data       1,041      545.2 to 573.4        -15.7 to +12.5          -10.3 to +13.8       setup +61.6, hold +52.5
release inputs  30         552.1 to 562.3        -8.8 to +1.4            -11.4 to -2.5        setup +90.5, hold +28.2
release outputs 23         552.1 to 562.3        -8.8 to +1.4            -11.4 to -2.5        setup +81.4, hold +60.2
ring inputs     736        519.3 to 536.2        -11.2 to +5.6           -11.3 to +4.1        setup +891.7, hold +89.8
ring outputs    49         517.9 to 525.6        -12.7 to -5.0           -5.5 to -4.1         setup +1,194.4, hold +64.6
=============== ========== ===================== ======================= ==================== ===================

Offsets and slacks in ps, setup at SS and hold at FF. The link inputs are
captured up to 23 ps after the reference at FF, which takes from their hold
margin. The top's hold ECO gives them 10 ps more than their constraint for
flat timing (run 21). The read port's ready and data-valid outputs are also
launched by the top's core reset synchronizer (``u_core_reset_sync.stage2``,
594.4 ps late arrival at SS), and that path is the worst output.

Checks on bad inputs
--------------------

While the port groups were written, the read port groups first came out
with no register, because the netlist walk stopped at the bank boundary.
The run failed on them, as it must (``FAIL port: func slow read_in: no
core_clk register at the ports``), and the walk now crosses the hierarchy.
``make flat-timing-broken`` fails both cases:

- ``flat_timing_short_period.sdc``: ``FAIL func slow setup: worst slack
  -429.80 ps over 4 path groups``
- ``flat_timing_ring_clock_stopped.sdc`` (the ring clock held low at its
  port): ``FAIL clock: func slow ring_clk: 20274 registers have no clock
  arrival``, and with it the ring clock's reference and port groups, and
  the older constraint check on the unclocked ring registers.

Not run or not checked:

- a sign-off run at 1,000 ps, and flat timing of the B0 databases;
- the TT corner;
- flat timing in the sign-off run's own timer;
- the sign-off run's copies of the sequential Liberty files, which drop the
  ``when`` conditions of the clock gates' arcs (the top's register arrivals
  agree with sign-off's to 0.1 ps without them).
