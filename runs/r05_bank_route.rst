Run 7: first routed bank
========================

The placed bank of run 5 (REGIONS = 76) was taken through the new stages to
GDS with ``make bank-final``: clock tree, setup and hold repair at both
corners, global route, detailed route, fill and the final database, then the
KLayout merge, the abstract and the three timing views. From placement to
the views it took 1 min 36 s on six threads.

Clock tree
----------

The tree is built of LVT BUFx12 at every level with a 20 ps skew bound and
clock wires valued as M5. With the four SRAM clock pins taken off core_clk
the builder made 282 buffers for 3,918 core_clk sinks (latency 266 to 287 ps
at the slow corner) and 392 for 2,434 ring_clk sinks (206 to 223 ps). Most
registers sit behind the 169 clock gates, so the ungated part of core_clk has
only 43 leaf buffers, all in the middle column.

Each SRAM then got a BUFx12 of its own beside its clock pin, driven from the
net of an ungated leaf buffer whose output lies within 10 ps of the
registers' mean arrival (291 ps at the slow corner). For the west pair the
nearest such leaf is 68 to 84 um away, and the long wire made those SRAMs
31 ps late. Their buffers were moved one level up the tree, which left all
four SRAMs within a few ps of the registers::

    [INFO FLW-0144] u_write.g_sram\[0\].u_sram.u_macro/clk: +6.4 ps from the registers' mean at the slow corner, moved up by 1.
    [INFO FLW-0144] u_write.g_sram\[1\].u_sram.u_macro/clk: +7.7 ps from the registers' mean at the slow corner, moved up by 1.
    [INFO FLW-0144] u_write.g_sram\[2\].u_sram.u_macro/clk: +12.2 ps from the registers' mean at the slow corner, moved up by 0.
    [INFO FLW-0144] u_write.g_sram\[3\].u_sram.u_macro/clk: +12.0 ps from the registers' mean at the slow corner, moved up by 0.

Once the tree stood, the constraints were read again with the port delays
counted from the mean clock arrival. Hold then missed by 25 ps at the fast
corner, worst at the SRAM write-data pins, which ask 50 ps of hold. Repair
added 1,952 hold buffers behind the tree and 779 more on the global routes.

Global route overflow
---------------------

The first global route, with the platform's 25% reduction on every layer,
ended with 685 gcell edges over their adjusted capacity, all on M6 and all
with free tracks left, so the router reported no error::

    M6              275877        100572           36.46%             1 /  0 / 685
    [INFO GRT-9010] 685 gcell edges exceed the adjusted capacity by 685 tracks; all have free tracks.

The crowded edges lay over SRAM 1, near its pin edge. The SRAM's obstruction
covers M1 to M4, so the read data that leaves the west channel for the middle
column crosses it on M6, the only horizontal layer left there. M5 and M6 reach
no cell pins, so their reduction was lowered to 15% and 10%, and the router,
whose early end had stopped it while the overflow was still falling, was
given a fixed count of rounds. The route then ended at zero, and stays at zero
after the incremental route of the hold repair. The stage now reads the
router's final congestion total and stops on anything above zero; on the
first setting it stops with ``Global routing leaves an overflow of 685``.

Results
-------

=========================== ============== ============ ============ ===========
stage                        setup WNS, SS  hold WNS     area         utilization
=========================== ============== ============ ============ ===========
placed, ideal clocks (run 5) +54.4 ps       --           9,591 um2    54.1%
tree, before repair          +29.9 ps       -25.4 ps     --           --
tree, after repair           +66.8 ps       +6.4 ps      9,889 um2    55.9%
global route, before repair  +54.1 ps       -3.5 ps      --           --
global route, after repair   +54.1 ps       +8.6 ps      9,952 um2    56.3%
final, extracted             +67.4 ps       +4.4 ps      9,952 um2    56.1%
=========================== ============== ============ ============ ===========

Hold is the worst of the two corners, which is the fast one at every stage.
Detailed routing left no violation, and the antenna check found none (the
technology LEF has no antenna rules). The final bank has 24,143 standard
cells (20,828 at placement), 678 of them clock buffers, 3,685 LVT (15.3%) and
no SLVT, 274,605 um of signal wire and 280,842 vias. The final netlist was
proved equal to the RTL (``make build/hiu_bank/6_final.equiv``, 16 s).

The flow's own timing uses the platform's estimates up to global route and
its extraction rules at the end. The SRAM timing rests on its typical-only
view with a 10% derate, so every figure on an SRAM path is an estimate.
Sign-off of this database is run 8.
