Runs
====

Every layout run that decided something, and the testbench runs that did,
newest last. Slack is at the slow
corner (SS, 0.63 V, 100 C) with the functional constraints, 5% derates and
30 ps of setup uncertainty. Placed runs are timed on placement parasitics and
ideal clocks, with hold not judged and the global placer's final overflow.
Routed runs are timed on extracted parasitics behind the clock tree, hold at
the worse of the slow and the fast corner, with the global router's overflow
and the detailed router's violation count; a sign-off run gives the sign-off
command's own figures. From the top's run 14 on, the flow's hold figure is
timed with ``scan_en`` freed, which no sign-off mode does. The top's final
stage of runs 14 to 20 timed its report before reading its extraction back,
so those rows' slack and hold figures were timed without wires; from run 21
on they come from the extraction.

=== ============ ======= ===== ===================== ========= ========= ====== ========== ====== ============================== ===============================
run commit        level   REG.  stage reached         WNS (ps)  TNS (ns)  hold   overflow  DRC    area                           record
=== ============ ======= ===== ===================== ========= ========= ====== ========== ====== ============================== ===============================
1   066233e      bank    64    detailed placement    +40.8     0         --     0.099      --     144 x 116.64 um, 54.5%         :doc:`r01_bank_first_placement`
2   124acf9      bank    64-88 detailed placement    (sweep)   --        --     --         --     see record                     :doc:`r02_regions_sweep`
3   d325f1e      top     64    detailed placement    -98       -3.0      --     --         --     606 x 311.04 um                :doc:`r03_top_first_placement`
4   cd084f4      top     64    detailed placement    -36.5     -0.115    --     --         --     606 x 311.04 um                :doc:`r03_top_first_placement`
5   e402d75      bank    76    detailed placement    +54.4     0         --     0.099      --     149.4 x 118.8 um, 54.1%        :doc:`r04_regions_76`
6   e402d75      top     76    detailed placement    +5.3      0         --     0.099      --     627.6 x 315.36 um              :doc:`r04_regions_76`
7   5ab64f4      bank    76    final, GDS            +67.4     0         +4.4   0          0      149.4 x 118.8 um, 56.1%        :doc:`r05_bank_route`
8   203ec33      bank    76    sign-off              +97.9     0         +5.7   0          0      149.4 x 118.8 um, 56.1%        :doc:`r06_bank_signoff`
9   9a80639      top     76    detailed route        -119      --        +7.2   26,966     --     627.6 x 315.36 um              :doc:`r07_top_route`
10  9a80639      top     76    global route          -166      --        +2.9   75         --     627.6 x 330.48 um              :doc:`r07_top_route`
11  9a80639      top     76    global route          -197      --        +6.3   47         --     627.6 x 330.48 um              :doc:`r07_top_route`
12  c1356a3      top     76    detailed route        -196      --        +5.2   10         5,855  627.6 x 330.48 um              :doc:`r07_top_route`
13  c1356a3      top     76    detailed route        -185      --        +8.1   0          6,337  627.6 x 330.48 um              :doc:`r07_top_route`
14  a31c785      top     76    final, GDS            +37.8     0         -27.8  0          0      627.6 x 330.48 um, 75%         :doc:`r07_top_route`
15  88c95b7      bank    76    sign-off (PASS)       +97.9     0         +5.7   0          0      149.4 x 118.8 um, 56.1%        :doc:`r09_bank_signoff_pass`
16  a31c785      top     76    sign-off (partial)    -85.0     -0.178    +6.9   0          73,319 627.6 x 330.48 um, 75%         :doc:`r08_top_signoff`
17  534d8b4      top     76    final, GDS            +120.5    0         -32.3  0          0      627.6 x 330.48 um, 74%         :doc:`r10_top_signoff_fixes`
18  2360b81      top     76    final, GDS            +82.2     0         -25.3  0          0      627.6 x 330.48 um, 74%         :doc:`r10_top_signoff_fixes`
18  2360b81      top     76    sign-off (partial)    +84.5     0         +7.3   0          0      627.6 x 330.48 um, 74%         :doc:`r10_top_signoff_fixes`
19  cd0a026      top     76    final, GDS            +62.9     0         -31.6  0          0      627.6 x 330.48 um, 74%         :doc:`r10_top_signoff_fixes`
19  cd0a026      top     76    sign-off              +112.0    0         -4.9   0          0      627.6 x 330.48 um, 74%         :doc:`r10_top_signoff_fixes`
20  5c7d6d8      top     76    final, GDS (= run 19) +62.9     0         -31.6  0          0      627.6 x 330.48 um, 74%         :doc:`r10_top_signoff_fixes`
21  2ad296d      top     76    hold ECO, GDS         +67.2     0         +11.1  0          0      627.6 x 330.48 um, 74%         :doc:`r11_top_hold_eco`
21  d4ce61e      top     76    sign-off (levels)     +78.4     0         +10.8  0          0      627.6 x 330.48 um, 74%         :doc:`r11_top_hold_eco`
21  d4ce61e      bank    76    sign-off (PASS)       +97.9     0         +5.7   0          0      149.4 x 118.8 um, 56.1%        :doc:`r11_top_hold_eco`
21  d4ce61e      top     76    sign-off (PASS)       +78.4     0         +10.8  0          0      627.6 x 330.48 um, 74%         :doc:`r11_top_hold_eco`
21  9dd1e1f      top     76    flat, flow SPEF       +66.3     0         +7.3   --         --     627.6 x 330.48 um, 74%         :doc:`r12_flat_signoff`
21  9dd1e1f      top     76    flat, sign-off SPEF   +61.6     0         +7.0   --         --     627.6 x 330.48 um, 74%         :doc:`r12_flat_signoff`
21  9dd1e1f      top     76    flat 1.0 ns, flow     +41.4     0         +7.3   --         --     627.6 x 330.48 um, 74%         :doc:`r12_flat_signoff`
21  9dd1e1f      top     76    flat 1.0 ns, sign-off +36.7     0         +7.0   --         --     627.6 x 330.48 um, 74%         :doc:`r12_flat_signoff`
21  069e105      top     76    hold buffer report    +76.1     0         +11.1  0          0      627.6 x 330.48 um, 74%         :doc:`r14_hold_buffers`
21  2ec004b      top     76    trial, 11,783 out     +82.4     0         +5.3   --         0      627.6 x 330.48 um, 74%         :doc:`r14_hold_buffers`
21  180c694      bank    76    correlated timing     +97.9     0         +5.7   --         --     149.4 x 118.8 um, 56.1%        :doc:`r13_correlation`
21  180c694      top     76    correlated timing     +78.4     0         +10.8  --         --     627.6 x 330.48 um, 74%         :doc:`r13_correlation`
21  c606147      bank    76    sign-off (PASS)       +97.9     0         +5.7   0          0      149.4 x 118.8 um, 56.1%        :doc:`r15_b0_round1`
21  c606147      top     76    sign-off (PASS)       +78.4     0         +10.8  0          0      627.6 x 330.48 um, 74%         :doc:`r15_b0_round1`
22  c69449b      bank    76    B0 ECO, 1.0 ns        +55.1     0         +4.1   --         --     149.4 x 118.8 um, 56.1%        :doc:`r15_b0_round1`
22  c69449b      top     76    B0 ECO, 1.0 ns        +49.4     0         +11.1  --         --     627.6 x 330.48 um, 74%         :doc:`r15_b0_round1`
22  c606147      bank    76    sign-off (OPEN)       +60.6     0         +5.7   0          0      149.4 x 118.8 um, 56.1%        :doc:`r15_b0_round1`
22  c606147      top     76    sign-off (OPEN)       +59.6     0         +10.8  0          0      627.6 x 330.48 um, 74%         :doc:`r15_b0_round1`
23  a70bac6      bank    76    release (PASS)        +97.9     0         +5.7   0          0      149.4 x 118.8 um, 56.1%        :doc:`r16_release`
23  baa0678      top     76    release (PASS)        +78.4     0         +10.8  0          0      627.6 x 330.48 um, 74%         :doc:`r16_release`
23  a70bac6      bank    76    B0 sign-off (OPEN)    +60.6     0         +5.7   0          0      149.4 x 118.8 um, 56.1%        :doc:`r16_release`
23  a70bac6      top     76    B0 sign-off (OPEN)    +59.6     0         +10.8  0          0      627.6 x 330.48 um, 74%         :doc:`r16_release`
24  f923738      bank    76    B0 hold buffers       --        --        --     --         --     2,716 hold buffers             :doc:`r17_bank_hold_buffers`
25  5f39d40      top     76    C0 pass 1, final      +32.9     0         +5.1   0          0      arrival 4.95 ps late           :doc:`r18_c0`
25  1ece0dc      bank    76    C0 sign-off (FAIL)    +46.1     0         +3.0   0          0      power 23.503 mW                :doc:`r18_c0`
25  19f6b8e      bank    76    C0 sign-off (PASS)    +48.6     0         +3.8   0          0      149.4 x 118.8 um, 55.5%        :doc:`r18_c0`
25  19f6b8e      top     76    C0 sign-off (FAIL)    --        --        --     --         --     equiv: chain end moved         :doc:`r18_c0`
25  93db8e8      top     76    C0 sign-off (FAIL)    +46.5     0         -10.9  0          0      627.6 x 330.48 um              :doc:`r18_c0`
26  498a8a4      bank    76    C0 sign-off (PASS)    +48.6     0         +3.8   0          0      release run, record 18 of 18   :doc:`r19_c0_signoff`
26  498a8a4      top     76    C0 sign-off (PASS)    +62.4     0         +2.95  0          0      10,916 um2, 201.58 mW          :doc:`r19_c0_signoff`
27  5b6ef8f      bank    76    release 1.1 (A0 PASS) +97.9     0         +5.7   0          0      record 18 of 18                :doc:`r20_release_1_1`
27  5b6ef8f      top     76    release 1.1 (A0 PASS) +78.4     0         +10.8  0          0      record 18 of 18                :doc:`r20_release_1_1`
27  5b6ef8f      bank    76    release 1.1 (C0 PASS) +48.6     0         +3.8   0          0      record 18 of 18                :doc:`r20_release_1_1`
27  5b6ef8f      top     76    release 1.1 (C0)      --        --        --     --         --     not run: out of memory         :doc:`r20_release_1_1`
28  9427763      top     76    testbench (RTL)       --        --        --     --         --     step start 5.652 / 5.973       :doc:`r21_bench_figures`
29  b4a1650      top     76    RTL sweep, 200 runs   --        --        --     --         --     step start 5.60-5.65/5.94-5.98 :doc:`r22_step_start_sweep`
30  6ec5b1d      both    76    B0 frozen (OPEN)      --        --        --     --         --     tool: rows stay                :doc:`r23_b0_frozen_retry`
31  2505fff      bank    76    A0 release (PASS)     +97.9     0         +5.7   0          0      unchanged layout               :doc:`r24_metal_gaps`
31  2505fff      bank    76    C0 release (PASS)     +48.6     0         +3.8   0          0      unchanged layout               :doc:`r24_metal_gaps`
31  38bcb0a      top     76    A0 gap repair, final  +67.5     0         +11.1  --         0      gaps 0 (4,727 before)          :doc:`r24_metal_gaps`
31  38bcb0a      top     76    C0 gap repair, final  +43.9     0         +4.5   --         0      gaps 0 (5,046 before)          :doc:`r24_metal_gaps`
32  58a03e3      top     76    C0 DRC seed 2 (PASS)  --        --        --     --         --     0 outside the stock list       :doc:`r25_top_signoff`
32  58a03e3      top     76    A0 release (FAIL)     +78.4     0         +10.9  0          0      record: 2 bench rows missing   :doc:`r25_top_signoff`
32  58a03e3      top     76    C0 sign-off           --        --        +2.7   --         0      not ended at hand-in           :doc:`r25_top_signoff`
33  8fd5fc6      bank    76    A0 release (PASS)     +97.9     0         +5.7   0          0      record 18 of 18                :doc:`r26_repaired_tops_pass`
33  8fd5fc6      top     76    A0 release (PASS)     +78.4     0         +10.9  0          0      record 20 of 20                :doc:`r26_repaired_tops_pass`
33  8fd5fc6      bank    76    B0 sign-off (OPEN)    +60.6     0         +5.7   0          0      tool: rows stay                :doc:`r26_repaired_tops_pass`
33  8fd5fc6      top     76    B0 sign-off (OPEN)    +59.7     0         +10.9  0          0      tool: rows stay                :doc:`r26_repaired_tops_pass`
33  8fd5fc6      bank    76    C0 release (PASS)     +48.6     0         +3.8   0          0      record 18 of 18                :doc:`r26_repaired_tops_pass`
33  8fd5fc6      top     76    C0 sign-off (PASS)    +58.9     0         +2.69  0          0      10,914 um2, 201.58 mW          :doc:`r26_repaired_tops_pass`
=== ============ ======= ===== ===================== ========= ========= ====== ========== ====== ============================== ===============================

.. toctree::
   :hidden:

   r01_bank_first_placement
   r02_regions_sweep
   r03_top_first_placement
   r04_regions_76
   r05_bank_route
   r06_bank_signoff
   r09_bank_signoff_pass
   r07_top_route
   r08_top_signoff
   r10_top_signoff_fixes
   r11_top_hold_eco
   r12_flat_signoff
   r13_correlation
   r14_hold_buffers
   r15_b0_round1
   r16_release
   r17_bank_hold_buffers
   r18_c0
   r19_c0_signoff
   r20_release_1_1
   r21_bench_figures
   r22_step_start_sweep
   r23_b0_frozen_retry
   r24_metal_gaps
   r25_top_signoff
   r26_repaired_tops_pass
