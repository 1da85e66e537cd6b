Run 15: the bank signs off at 960 MHz
=====================================

After run 8 the testbench was changed twice, with no change to the RTL or the
layout. A region run was added that drives every region, every port-bank pair
and a full ingress queue, which raised the mutant score from 23 to 29 of 30.
The workload run now starts a region in the very cycle it becomes eligible,
so a step follows its free by exactly 16 cycles from every random start. The
gate simulation from random start 3 had missed that case in run 8.

The whole sign-off command was then run again on the routed bank of run 7
(``signoff run signoff/hiu_bank.toml -j 6 --record``, 38 minutes, with the
top's own sign-off running beside it)::

    PASS  slack        36 of 36 items passed, 453 s
    PASS  bench        13 of 13 items passed, 1973 s
    PASS  ir           2 of 2 items passed, 2108 s
    PASS  drc          3 of 3 items passed, 2131 s
    PASS  gatesim      18 of 18 items passed, 2134 s
    PASS  mutants      2 of 2 items passed, 2293 s
    SIGNOFF PASS hiu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================== ============== ==============
figure                     run 8          run 15
========================== ============== ==============
verdict                    OPEN           PASS
gate simulation            16 of 18       18 of 18
mutants, all / control     80% / passed   29 of 30 / 20 of 20
setup slack, SS            +97.9 ps       +97.9 ps
hold slack                 +5.7 ps        +5.7 ps
clock skew / slew          --             26.8 ps / 30.7 ps
port-register skew         13.7 ps        13.7 ps
static IR drop             0.17%          0.17%
power                      23.0 mW        23.0 mW (20.9 mW in the SRAMs)
utilization                56.1%          56.1%
cells as placed            24,143         24,143
coverage, lines / branches --             100% / 97.4%
========================== ============== ==============

Figures through the SRAMs, the power and the IR drop rest on the SRAM's
typical-only view and its 2.5 mW, so they are estimates. The DRC deck ran on
36 of the bank's 180 windows, as the command draws them.
