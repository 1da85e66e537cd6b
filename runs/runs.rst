Runs
====

Every layout run that decided something, newest last. Slack is at the slow
corner (SS, 0.63 V, 100 C) with the functional constraints, 5% derates and
30 ps of setup uncertainty, on placement parasitics and ideal clocks; hold is
not judged before the clock tree. Overflow is the global placer's final
overflow. Nothing has been routed yet, so there are no DRC counts.

=== ============ ======= ===== ===================== ========= ========= ====== ========== ===== =========================== ===============================
run commit        level   REG.  stage reached         WNS (ps)  TNS (ns)  hold   overflow   DRC   area                        record
=== ============ ======= ===== ===================== ========= ========= ====== ========== ===== =========================== ===============================
1   066233e      bank    64    detailed placement    +40.8     0         --     0.099      --    144 x 116.64 um, 54.5%      :doc:`r01_bank_first_placement`
2   124acf9      bank    64-88 detailed placement    (sweep)   --        --     --         --    see record                  :doc:`r02_regions_sweep`
3   d325f1e      top     64    detailed placement    -98       -3.0      --     --         --    606 x 311.04 um             :doc:`r03_top_first_placement`
4   cd084f4      top     64    detailed placement    -36.5     -0.115    --     --         --    606 x 311.04 um             :doc:`r03_top_first_placement`
5   e402d75      bank    76    detailed placement    +54.4     0         --     0.099      --    149.4 x 118.8 um, 54.1%     :doc:`r04_regions_76`
6   e402d75      top     76    detailed placement    +5.3      0         --     0.099      --    627.6 x 315.36 um           :doc:`r04_regions_76`
=== ============ ======= ===== ===================== ========= ========= ====== ========== ===== =========================== ===============================

.. toctree::
   :hidden:

   r01_bank_first_placement
   r02_regions_sweep
   r03_top_first_placement
   r04_regions_76
