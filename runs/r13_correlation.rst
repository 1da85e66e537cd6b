Run 21: extraction and timing that correlate with sign-off
==========================================================

The flow's final stages and the sign-off command read run 21's routed
layouts differently. The bank's final stage gives +67.4 ps of setup where
sign-off gives +97.9 ps, and the top's +67.2 ps where sign-off gives
+78.4 ps. We took the difference apart one cause at a time on A0's final
layouts (``build/hiu_bank`` and ``build/hiu_top``, read only), against the
files of sign-off run 21: its extraction (``parasitics/SS.spef``) and the
reports and endpoint slacks (``sta.tsv``) of each mode and corner. The
result is a stage of its own, ``flow/correlate.mk``, which extracts and times
a routed level as sign-off does and writes the bank's timing views from that
extraction. On run 21 it gives sign-off's slack at every endpoint of both
levels, at SS, FF and TT, in both modes.

Causes
------

The flow's final stage extracts with the layout tool's own extraction, loads
the slow and the fast corner in one session, reads the constraints before
the extraction and times with the layout tool's timer. Sign-off extracts the
exported DEF with OpenROAD (the same rules file, cut resistance set, one
model), then opens one session per mode and corner in OpenROAD, reads the
extraction first and the constraints after it. Each cause below was tested
on its own, with everything else as sign-off has it, unless the table says
otherwise.

Bank, functional mode (setup at SS, hold at FF):

========================================================== ========== ========
session                                                    setup      hold
========================================================== ========== ========
as sign-off (the new stage)                                +97.94 ps  +5.70 ps
the layout tool's extraction in place of OpenROAD's        +97.45 ps  +3.49 ps
OpenROAD's extraction without the cut layers' resistance   +97.02 ps  +5.20 ps
constraints read before the extraction                     +102.23 ps +4.19 ps
the layout tool's timer, otherwise as sign-off             +66.07 ps  +4.98 ps
the layout tool's timer, constraints before the extraction +79.67 ps  +4.14 ps
the layout tool's timer, both corners in one session       +66.44 ps  +5.58 ps
the flow's final stage                                     +67.39 ps  +4.42 ps
========================================================== ========== ========

Top, functional mode, with A0's bank views as sign-off reads them:

========================================================== ========= =========
session                                                    setup     hold
========================================================== ========= =========
as sign-off (the new stage)                                +78.36 ps +10.76 ps
the layout tool's extraction in place of OpenROAD's        +76.15 ps +11.08 ps
constraints read before the extraction                     +78.89 ps +10.76 ps
the layout tool's timer, otherwise as sign-off             +72.34 ps +10.76 ps
the layout tool's timer, constraints before the extraction +70.44 ps +10.76 ps
the layout tool's timer, both corners in one session       +69.72 ps +10.76 ps
the flow's final stage                                     +67.19 ps +11.09 ps
========================================================== ========= =========

What each experiment showed:

- Timer. The layout tool's timer counts an output delay from the early
  clock arrival of its reference register, with credit for the common part
  of the tree. OpenSTA, sign-off's timer, takes the late arrival and gives
  no credit. On the same extraction and constraints the bank's
  ``map_ready`` reads::

    layout tool   1280.84 ^ u_write.g_sram[3].data[18]$_DFF_P_/CLK
                     7.13 1257.97   clock reconvergence pessimism
                  -833.28  424.69   output external delay          slack 66.07
    sign-off      1319.90 ^ u_counter.g_region[54].region_expected[3]$_SDFF_PP0_/CLK
                     0.00 1289.90   clock reconvergence pessimism
                  -833.28  456.61   output external delay          slack 97.94

  Every port path of the bank differs by up to 32 ps in that way, and at the
  top by up to 53 ps (outputs, pessimistic) and 4 ps (inputs, optimistic).
  Between registers, 89 to 99% of the paths within 50 ps of the worst agree
  within 1.5 ps. The layout tool reads the others worse, by up to 4 ps of
  setup and 11 ps of hold, and up to 26 ps far from the worst, where the two
  timers give a gate of several inputs different delays (an ``AO32x2`` on
  an SRAM address path: 57.7 against 80.1 ps).
- Extraction engine. With the same rules, the layout tool's extraction gives
  the bank's nets 7.4% and the top's 7.9% more capacitance than OpenROAD's,
  and 1.6% less resistance (sum over every net that both files hold, 24,947
  and 92,443 nets). The excess is largest on small nets: 17 to 19% on nets
  under 1 fF, 4.5 to 5.7% on nets over 5 fF. Net by net it is 3 to 20% for
  four nets in five of those over 0.5 fF (median 9.6%). A sample from the
  top (fF, ohm)::

    net          flow C   sign-off C   flow R   sign-off R
    _008272_      0.523     0.463       193.9     198.8
    _027729_      2.198     1.880       747.7     763.7
    net22044      4.572     4.190       798.1     813.3
    net28068     10.384    10.157      1113.4    1129.5

  The extraction's own settings do not close this: a context depth of one
  layer brings the bank's total to +2.1% and a coupling reach of one track
  to -1.3%, but either way a tenth of the nets still differ by 8% or more.
  On timing it costs 0.5 ps of setup at the bank and 2.2 ps at the top, and
  2.2 ps of the bank's hold at FF.
- Cut resistance. The technology LEF gives the cuts no resistance, and a
  DEF carries none, so an extraction of the DEF needs it set: without it the
  bank's resistors add up to 58% of sign-off's (0.44 at the median net), and
  setup falls by 0.9 ps, hold by 0.5 ps. The flow's databases did have it,
  because the platform's ``setRC.tcl`` puts V1 to V8 into the technology in
  every stage, and the flow's resistance came out only 1.6% short of
  sign-off's.
- Port reference. The constraints count port budgets from the register
  nearest the mean clock arrival (``at_mean_arrival``). Read before the
  extraction, they choose it on a tree without wires: the bank's setup then
  reads 4.3 ps better and its hold 1.5 ps worse, the top's setup 0.5 ps
  better. With both corners loaded, the register must be nearest the mean
  at both at once, which moved the top's setup by 2.6 ps in the layout
  tool's timer.
- Rules and model. Both extractions use the platform's
  ``rcx_patterns.rules``, which holds one model (``DensityRate 1 0``).
  Choosing it by ``define_process_corner -ext_model_index 0`` gave the same
  capacitance and resistance on every net, in both tools.
- Coupling threshold. Both timers count a coupling capacitance as grounded,
  so only each net's total matters. The threshold moves capacitance between
  the ground and coupling entries of the layout tool's SPEF but leaves each
  total the same at 0, 0.1 and 1 fF. In OpenROAD's extraction 0 fF adds
  1.6% to the bank's total. We kept its default of 0.1 fF, as sign-off
  does.
- SRAM derate. The 10% derate on the typical-only SRAM is applied alike in
  one-corner and two-corner sessions and by both timers: the SRAM's clock to
  ``rd_out`` is 239.8 ps late and 196.2 ps early everywhere. It is no cause.
- Clock propagation. Both the flow and sign-off propagate every clock (the
  constraints' helper does it once ``::clock_tree_built`` is set). No cause.
- Mode. The flow's final stage frees ``scan_en`` in the functional
  constraints. That changes neither level's worst setup or hold.
- Recovery and removal checks. Sign-off turns them on, as does the stage.
  The top has four recovery checks (reset synchronizers, +249.5 ps and up),
  so they do not set a worst figure.
- Clock gate arcs. Sign-off times a copy of the platform's sequential
  libraries with the condition of the clock gates' arcs removed. The stage
  reads the platform's own files and still matches every endpoint, in both
  modes, so that copy changes nothing on this design.
- Bank views at the top. Sign-off run 21 read A0's bank views, which the
  flow wrote from its own extraction. With the stage's views instead, the
  top's endpoints at bank pins move by -8.9 to +19.7 ps, and the worst
  figures stay the same (+78.36 ps setup at SS, +10.76 ps hold at FF; the
  worst setup at a bank pin goes from +137.0 to +141.1 ps at SS).

The stage
---------

``flow/correlate.mk`` works on the final DEF of one level's folder and
writes only into that folder's ``correlate/``:

1. ``correlate_extract.tcl`` reads the LEFs (the top's with the bank's
   abstract from its own folder) and the DEF, sets the cut layers'
   resistance to the platform's values, extracts with the platform's rules
   and writes ``hiu_LEVEL.spef`` and an OpenROAD database beside it.
2. ``correlate_timing.tcl`` runs once for each corner (SS, FF, TT) and mode
   (func, shift), each in a session of its own with that corner's libraries
   (and for the top that corner's bank view). It reads the extraction, then
   the constraints with ``core_period`` set, propagates the clocks and reads
   the extraction again, as sign-off does: a load that constraints set after
   their first arrival query would otherwise be timed on the net's old
   reduced model. It writes ``timing/CORNER_MODE.rpt`` (worst setup
   and hold, TNS, the ten worst endpoints of each group and the worst
   paths) and ``timing/CORNER_MODE.tsv`` (every endpoint's slack).
   ``summary.tsv`` holds one line per corner and mode.
3. For the bank, ``flow/bank/timing_view.tcl`` writes
   ``hiu_bank_{slow,fast,typical}.lib`` from the stage's extraction, a
   corner a session, from the bank's functional constraints without
   ``set_driving_cell`` and with ``core_period`` set.

The level's files enter only through content digests, so a rerun on
unchanged files runs nothing (0.6 s), and no rule of A0's stages is ever
asked for: ``make -n`` on the stage's targets lists only the stage's own
commands, and ``make -n`` of ``bank-final``, ``top-final``, ``handoff`` and
``signoff`` prints the same with and without the stage's include. A changed
core period reruns the timing and the views but not the extraction. Run
times on 4 threads, two sessions at a time: the bank's extraction 21 s and
its timing sessions 80 s each, the top's extraction 104 s and its timing
sessions about 4 min each, nearly two thirds of which go to reading the
SPEF twice.

Results
-------

Before is the flow's way (its extraction, slow and fast in one session,
constraints before the extraction, ``scan_en`` freed), as the final stage
times the functional mode; the shift rows were timed the same way with the
shift constraints, which the final stage does not read. After is the new
stage. Every figure is on run 21's databases at 1,041.6 ps:

===== ===== ====== ================== ================== ==================
level mode  corner before             after              sign-off run 21
                   setup / hold       setup / hold       setup / hold
===== ===== ====== ================== ================== ==================
bank  func  SS     +67.39 / +24.83    +97.94 / +20.65    +97.94 / +20.65
bank  func  FF     +114.35 / +4.42    +129.92 / +5.70    +129.92 / +5.70
bank  func  TT     not timed          +118.30 / +12.77   +118.30 / +12.77
bank  shift SS     +1,620.94 / +24.83 +1,622.08 / +20.65 +1,622.08 / +20.65
bank  shift FF     +1,803.90 / +4.42  +1,802.81 / +5.70  +1,802.81 / +5.70
bank  shift TT     not timed          +1,738.32 / +12.77 +1,738.32 / +12.77
top   func  SS     +67.19 / +35.16    +78.36 / +34.91    +78.36 / +34.91
top   func  FF     +222.61 / +11.09   +231.78 / +10.76   +231.78 / +10.76
top   func  TT     not timed          +181.27 / +21.11   +181.27 / +21.11
top   shift SS     +3,130.20 / +35.16 +3,185.82 / +34.91 +3,185.82 / +34.91
top   shift FF     +4,561.46 / +11.09 +4,577.03 / +10.76 +4,577.03 / +10.76
top   shift TT     not timed          +4,079.65 / +21.11 +4,079.65 / +21.11
===== ===== ====== ================== ================== ==================

All figures in ps, TNS 0 everywhere. Endpoint by endpoint the stage and
sign-off agree to the 0.01 ps that both print, on every one of the bank's
13,681 setup and 13,675 hold endpoints in the functional mode (20,196 and
20,190 in shift), and on the top's 29,766 and 29,756 (43,238 and 43,228 in
shift), at every corner. The stage's SPEFs equal sign-off's byte for byte
past the header at both levels.

What was run
------------

Everything ran on a copy of run 21's build (``/var/cache/hiu/build_corr``,
without its sign-off folder), with ``make -j2 correlate-bank`` and
``make -j2 correlate-top`` at the stage's commit ``180c694``, on 4 threads. The
cause experiments were sessions by hand in scratch folders on the same
databases, and the SPEF and endpoint comparisons were made by a scratch
script that is not part of the project. The views with the correlated
extraction were timed at the top in SS and FF, functional mode only.

Not run for this record: the stage at a 1,000 ps core period and on B0's
databases, the views written by OpenROAD's own timer in place of the flow's
view script, a comparison of the views with flat timing, and any sign-off
run. The timing of the SRAM paths rests on its typical-only view with the
10% derate at every corner, so those figures are estimates, in sign-off as
here.
