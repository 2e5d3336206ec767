release-1.4: a compact derivative beside both speed grades
==========================================================

Release 1.4 is commit ``8322c93`` (its first candidate, ``d004dc7``, is
described under Runs). It builds ``dnr`` three ways from the
frozen RTL (``84371f0``) and the same committed files, picked by ``GRADE``:
the 1.125 GHz grade on the standard outline (``make signoff``), the 1.25
GHz grade on the same outline (``GRADE=1250``), and the compact derivative
at 889 ps on a 278.64 x 139.32 um outline (``GRADE=compact``; floorplan in
the specification's section Compact derivative, trials in run record
compact-01). Every build now runs the post-route Vt recovery.

Runs
----

Release 1.4's first candidate was commit ``d004dc7``. Three fresh clones
of it ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
(``SIGNOFF_JOBS=3`` for the 1.125 GHz grade and the derivative side by
side, ``SIGNOFF_JOBS=6`` for the 1.25 GHz grade after them), each with
``build`` linked to a folder of its own. All three sign-offs passed, and
``make signoff`` returned 0 for the 1.25 GHz grade and the derivative.
For the 1.125 GHz grade it returned 2: every own check, read-back and bad
input had passed, and then the project's path report (``make
report-paths``) stopped on its agreement check at SS. It read the worst
setup path at +10.2 ps, ``u_core.u_gain.u_level.root_partial[0]`` to
``sigma[0]``, where the sign-off reads that endpoint at +21.5 ps and its
worst at +11.6 ps; the bound is 0.5 ps.

A clean clone of ``28be296`` (the candidate and its run records) repeated
the stop. On that build the path was timed twice with the same Liberty,
database, parasitics and constraints: in OpenROAD's timer, which the
sign-off runs, with the lines of the sign-off's timing script that load
and constrain the design (it read the endpoint at +21.5 ps and the worst
at +11.6 ps, as the sign-off did), and in the report's session.
The clock paths, slews and loads agree to 0.4 ps, and the data paths part
after ``_130083_``: the report's session takes a branch through
``_130091_`` to ``_130175_`` that the sign-off's timer reads faster. Its
delay calculation (``report_dcalc``) shows why: for cells such as
``_130188_`` (OAI322xp33, B1 to Y, +8.5 ps), ``_130169_`` and
``_130176_`` the layout tool adds a term for inputs that switch together,
where one signal reaches a gate on several inputs. The sign-off's timer
times a gate's inputs one at a time. Commit ``8322c93`` has the report's
session time them as the sign-off does (the layout tool's hook
``signoff_timing``; see ``tools/README.rst``); the layout stages keep the
tool's default, which is the more pessimistic. On the ``28be296`` build
the session then reads the path at +21.6 ps, and its worst setup and hold
equal the sign-off's within 0.05 and 0.00 ps. The 0.5 ps bound is
unchanged.

Release 1.4 is therefore commit ``8322c93``. Against ``d004dc7`` it adds
run records and docs, and changes the report's session and the layout
tool's hook file (a new hook that only the report's sessions call); the
RTL, constraints and layout scripts are unchanged. Three fresh clones of
``8322c93`` ran the same ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` with ``SIGNOFF_JOBS=3``, the 1.125 GHz grade
and the derivative side by side, the 1.25 GHz grade over their last
steps and beside a CI run. ``make signoff`` calls ``signoff run`` with
``--release`` (``SIGNOFF_FLAGS``), so the release bars were applied in
that run; no second ``signoff run --release`` was made::

   1.125 GHz:  PASS goals 9 of 9, PASS record 16 of 16
               SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   1.25 GHz:   PASS goals 8 of 8, PASS record 16 of 16
               SIGNOFF PASS dnr-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   compact:    PASS goals 9 of 9, PASS record 16 of 16
               SIGNOFF PASS dnr-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` returned 0 in all three builds: for the 1.125 GHz grade
in 77 minutes, for the derivative in 69 and for the 1.25 GHz grade in
78, with every own check, read-back and bad input passing. The path
reports agree with the sign-off at both corners: within 0.05 ps (SS) and
0.00 ps (FF) for the 1.125 GHz grade, 0.09 and 0.01 ps for the 1.25 GHz grade,
and 0.08 and 0.01 ps for the derivative; the report's bad input (a worst
slack of +40.6 ps in place of the sign-off's) still stops it. A first
1.25 GHz run of ``8322c93``, started while the other two were signing
off, was killed by the system for lack of memory during the sign-off; it
was run again from a fresh clone when the other two were in their last
sign-off steps, as above.

Each final DEF equals, byte for byte, the one whose figures
``runs/signoff.csv`` records under the build's name (sha256 prefixes:
``60d52a03f022`` 1.125 GHz, ``93639f82ba9f`` 1.25 GHz, ``95005298d1d8``
compact), in the clean builds of both commits. The 1.25 GHz DEF also
equals release 1.3's. Run record handoff-05 has the views read back; the
``8322c93`` builds wrote and read them back again in ``make signoff``.

Release 1.3 and the three builds
--------------------------------

Release 1.3's column is copied from run record release-1.3, except the own
clock check's latest arrival, which is run record clock-01's, and the
final utilization, which release 1.3's README gave from its sign-off. The others
come from the sign-off runs above and, for the figures the sign-off does
not give, from the same layouts (``make vt-by-unit``, ``clock-tree``,
``ir-hotspots``, ``check-floorplan``), which equal the clean builds'
DEFs byte for byte. ``make vt-by-unit`` was run again on each clean
``8322c93`` build and its sign-off power table, and gave the same SLVT
shares and leakage (1,441, 4,638 and 1,568 SLVT cells).

==========================================  ============  ============  ============  ============
Figure                                      1.3, 1.125    1.4, 1.125    1.4, 1.25     1.4, compact
==========================================  ============  ============  ============  ============
outline (um)                                329.4x164.7   329.4x164.7   329.4x164.7   278.64x139.32
period (ps)                                 889           889           800           889
setup slack, SS, ``func`` (ps)              +22.0         +11.6         +12.0         +13.9
setup slack, FF, ``func`` (ps)              +294.8        +291.3        +219.2        +294.5
hold slack, SS (ps)                         +26.1         +26.0         +23.8         +24.5
hold slack, FF (ps)                         +8.9          +8.9          +8.5          +8.9
placed cells                                117,616       117,616       118,391       119,091
cell area (um2)                             17,208.6      17,208.6      17,271.0      17,259.3
utilization of the core (final)             48.5%         48.5%         48.7%         68.1%
SLVT share of cells                         10.3%         1.2%          3.9%          1.3%
cell leakage at TT (uW)                     163.8         80.5          130.4         79.5
power at the workload, TT (mW)              42.37         42.15         44.59         41.37
clock power (mW)                            4.56          4.56          4.55          4.04
clock skew, sign-off (ps)                   36.5          36.5          43.1          34.1
own clock check, skew (ps)                  38.9          38.9          45.1          37.6
own clock check, insertion (ps)             up to 308.7   269.8-308.7   260.1-305.2   284.2-321.8
path report, skew (ps)                      --            39.7          45.4          36.8
path report, insertion at registers (ps)    273 to 312    272.7-311.8   261.2-306.6   285.7-322.4
static IR drop                              0.39%         0.39%         0.40%         0.43%
wire length (um)                            837,492       837,492       825,337       785,199
congestion peak (global route)              --            119%          120%          123%
==========================================  ============  ============  ============  ============

Utilization at the floorplan was 42.9% and 42.8% in the grades and 60.0%
in the derivative (``check_floorplan.py`` in each clean build's ``make
signoff``). The derivative's congestion
peak lies at (181.3, 115.1) um, and 3.3% of the die is over 100%; the
grades' peaks cover 0.4 to 0.5% of the die. The worst IR-drop nodes are on
M1 under level-4 or leaf clock buffers: 1.125 GHz at (123.4, 125.0) um
under ``clkbuf_4_3``; 1.25 GHz at (129.1, 37.0) um, an inverter
(``_169235_``) at the same voltage as the level-4 buffer ``clkbuf_4_6``; compact at (112.5, 106.7) um
under ``clkbuf_leaf_34`` (the sign-off's IR step for all three). The two clock rows of each kind are
explained under Clock figures below: the own clock check (``make
check-layout``) reads the flow's extraction, and the path report reads the
sign-off's SS parasitics, both at SS. The own check's rows and the path
report's skew cover registers and RAMs, and the path report's insertion
row covers the registers alone (with the RAMs, 272.2 to 311.8 ps at 1.125
GHz and the same figures in the other two builds).

The Vt recovery took the default grade from 10.3% to 1.2% SLVT and its
cell leakage from 163.8 to 80.5 uW, and its setup at SS from +22.0 to
+11.6 ps, since the recovery spends slack above its 15 ps margin. The
derivative keeps 116 spare groups with 1,392 spare cells and 232 tie cells,
as release 1.1.

Clock figures
-------------

The first version of this record gave 39.7 ps of skew for the 1.125 GHz
grade and called it the own clock check of the clean build,
while run record clock-01 gave 38.9 ps for the same tree; the rows of the
other builds mixed the two sources too (45.1 and 37.6 ps from the own
check, and the compact build's 284 to 322 ps of insertion from the own
check beside the grades' from the path report). The cause is that two
targets of ``make signoff`` measure the clock tree on two extractions of
the same final layout:

* The own clock check (``make check-layout``, ``scripts/check_clock.tcl``)
  times every register and RAM clock pin at SS on the flow's own
  extraction of the final layout (``build/final/dnr.spef``) and fails above
  the specification's 60 ps of skew or 400 ps of insertion. Its log in the
  clean ``8322c93`` build of the 1.125 GHz grade reads 269.8 to 308.7 ps,
  skew 38.9 ps, the same as in the ``d004dc7`` build and in clock-01.
* The path report (``make report-paths``) closes with a clock tree section
  timed at SS on the sign-off's own parasitics (the delivered SPEF). In the
  same build it reads the registers at 272.7 to 311.8 ps, the RAMs at 272.2
  to 292.3 ps, and 39.7 ps of skew over both.

The same check script, run by hand on the same database with the
sign-off's SS parasitics in place of the flow's, read 272.2 to 311.8 ps
and 39.7 ps, so the 0.8 ps come from the extraction alone: the flow's is
fitted to the sign-off's layer by layer and is 0.7% heavier in total, but
single nets differ by up to about 20% (5% to 95% of nets: 0.930 to 1.198;
``make extraction-compare``).

The figure that stands against the specification's target is the own
check's, 38.9 ps (45.1 ps at 1.25 GHz, 37.6 ps in the derivative),
because that check is what judges the target in ``make signoff`` and it is
the figure of clock-01. The README's Targets table gives it. The path
report's figures, 39.7, 45.4 and 36.8 ps, describe the tree on the
parasitics that the top receives, so the integration notes give those.
Both are below 60 ps in every build.

The integration notes also give the insertion at FF. No target of the
project measures it; it was read by hand on each clean ``8322c93`` build
with the own check's script at the fast corner (the layout tool's session
set ``timing_corners`` to ``fast`` before sourcing
``scripts/check_clock.tcl``, with ``SPEF`` set to the sign-off run's
``parasitics/FF.spef``). Over registers and RAMs, in ps:

==============================  ================  ================  ================
Sign-off's parasitics           1.125 GHz         1.25 GHz          compact
==============================  ================  ================  ================
SS, registers and RAMs          272.2 to 311.8    261.2 to 306.6    285.7 to 322.4
SS, RAM clock pins              272.2 to 292.3    278.9 to 296.4    285.7 to 304.0
SS, skew                        39.7              45.4              36.8
FF, registers and RAMs          165.1 to 199.1    155.6 to 186.5    171.8 to 196.8
FF, RAM clock pins              168.7 to 182.3    165.5 to 176.4    171.8 to 184.5
FF, skew                        34.0              30.8              24.9
==============================  ================  ================  ================

The SS rows equal the path reports' clock sections. The FF rows of the two
grades equal the figures that release 1.3's integration notes gave for
its trees, which those notes did not trace to a run.

Equivalence, DRC and extraction
-------------------------------

The sign-off's ``equiv`` step compares each build's final netlist with its
synthesized netlist, and its ``rtl`` step compares it with the RTL, both
with ``scan_en`` at 0 and without the 16 scan outputs. From each clean
``8322c93`` sign-off's ``report.json``:

Against synthesis, every compare point is proved in every build: 13 of
13 outputs, 23,350 of 23,350 next states, 23,344 of 23,344 clocks and as
many resets, and 834 of 834 RAM inputs. Against the RTL:

==========================================  ================  ================  ================
Figure                                      1.125 GHz         1.25 GHz          compact
==========================================  ================  ================  ================
against the RTL: compare points             70,885            70,885            70,885
against the RTL: proved                     68,829            69,139            68,820
against the RTL: left to random cycles      2,056             1,746             2,065
random runs (20,000 cycles each), misses    64, 0             64, 0             64, 0
DRC deck: windows run                       113 of 561        113 of 561        79 of 392
DRC: markers not judged (stock rules)       78,228 (15)       77,618 (15)       63,120 (14)
DRC violations, router violations           0, 0              0, 0              0, 0
flow's extraction: total capacitance        +0.7%             +0.7%             +1.2%
flow's extraction: net ratio, 5% to 95%     0.930 to 1.198    0.931 to 1.201    0.936 to 1.216
==========================================  ================  ================  ================

The points left to random cycles are next states of the aggregation units'
products (``mac_product``). The README's and the integration notes'
earlier figures, 2,069 of 70,885 points and 74,473 markers, were release
1.2's, written with release 1.2 and not updated for releases 1.3 and 1.4. The extraction rows
come from ``make extraction-compare``, which ``make signoff`` runs on each
clean build (``build/check/extraction.txt``).

Worst paths
-----------

Setup at SS, from each build's path report in the clean builds of
``8322c93`` (``make report-paths``; skew is capture minus launch latency
before the reconvergence credit)::

   1.125 GHz
   u_core.gen_lane[0].u_lane.odd_terms[84] -> stage4_stored[58]   11.6  20 gates  skew -39.8
   u_core.gen_lane[1].u_lane.odd_terms[0] -> stage4_stored[104]   11.6  19 gates  skew -43.8
   u_core.gen_lane[0].u_lane.odd_terms[28] -> stage4_stored[93]   11.8  20 gates  skew -36.7

   1.25 GHz
   u_agg2.est_q_data[261] -> u_agg2.mac_product[448]              12.1  18 gates  skew -43.9
   u_agg2.mac_half[0] -> gen_window[0]...value[20]                12.2  17 gates  skew -39.9
   u_agg2.mac_half[6] -> gen_window[0]...value[19]                12.8  18 gates  skew -32.3

   compact
   u_agg1.est_q_data[271] -> u_agg1.mac_product[446]              14.0  18 gates  skew -44.5
   u_agg2.capture_line[1] -> u_agg2.u_reader_divider.remainder[10] 14.1 21 gates  skew -50.1
   u_agg1.est_q_data[271] -> u_agg1.mac_product[447]              14.1  18 gates  skew -46.3

In all three the worst paths are 17 to 21 gates deep with 32 to 50 ps of
capture-early skew; after the Vt recovery many paths sit near its 15 ps
margin, so the worst slack is set by the margin rather than by one unit.
The ``d004dc7`` reports, which timed a gate's inputs as switching
together, had put the gain unit's ``root_partial[0]`` to ``sigma[0]``
(1.125 GHz, +10.2 ps) and a lane's ``odd3[2]`` to ``odd_halves[209]``
(compact, +14.0 ps) among these; the sign-off reads the first at +21.5
ps, and the new report has the second outside its five worst (+14.4 ps
or more).

The two timings of the gain-unit path on the ``28be296`` build (ps; the
report's session before the change, and OpenROAD's timer with the
sign-off's set-up)::

                                          report session   sign-off timer
   launch clock latency                        294.3           294.4
   capture clock latency                       244.3           244.3
   reconvergence credit                          5.0             5.0
   setup time                                   20.0            20.0
   branch after _130083_                   _130091_ ...    _130093_ ...
   _130188_ B1 to Y (OAI322xp33)                49.6            40.7
   data arrival at sigma[0]/D                 1,081.1         1,069.8
   slack                                        +10.2           +21.5

The report's session added 8.5 ps (before the 5% derate) to ``_130188_``
for inputs that switch together, and similar terms on ``_130169_`` and
``_130176_``; these also made the ``_130091_`` branch the latest. With
the report's session set to time inputs one at a time it read +21.6 ps.

Not checked
-----------

The power and the IR drop are estimates, because the RAMs have a typical
view only. The three builds were not read into one top. The release bars were
applied by the ``signoff run --release`` inside each ``make signoff``; no
second, separate ``signoff run --release`` was made. The path reports and
slack classes of earlier run records (release-1.3, speed-01), made before ``8322c93``,
timed a gate's inputs as switching together and were not made again.
The clock insertion at FF (section Clock figures) was read by hand with
the own check's script; no target of the project gives it, and the same
holds for the check script's reading of the sign-off's SS parasitics.
