Run 30: B0's frozen check tried again
=====================================

The sign-off command's ``frozen`` check for B0 was run again at commit
``6ec5b1d``, version 1.6d of the command, on the B0 layouts in the build
folder (B0's bank DEF MD5 ``fc221e33...``, the same as A0's), one level at a
time::

    signoff run signoff/hiu_bank_b0.toml --only frozen --out <own folder>
    signoff run signoff/hiu_top_b0.toml --only frozen --out <own folder>

Both stop as in run 27, the bank after 6 s and the top after 43 s::

    OPEN  frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The command's report of the top names the same input hash for
``build/b0/hiu_top/6_final.def`` and ``build/hiu_top/6_final.def``
(``816db812...``). The four ``tool:`` rows in ``signoff/pending`` stay, and
``make b0-frozen`` still stands in. Nothing else was run.
