release-1.4: a compact derivative beside both speed grades
==========================================================

Release 1.4 is commit ``d004dc7``. It builds ``dnr`` three ways from the
frozen RTL (``84371f0``) and the same committed files, picked by ``GRADE``:
the 1.125 GHz grade on the standard outline (``make signoff``), the 1.25
GHz grade on the same outline (``GRADE=1250``), and the compact derivative
at 889 ps on a 278.64 x 139.32 um outline (``GRADE=compact``; floorplan in
the specification's section Compact derivative, trials in run record
compact-01). Every build now runs the post-route Vt recovery.

Runs
----

Three fresh clones of the commit ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` (``SIGNOFF_JOBS=3`` for the 1.125 GHz grade and
the derivative side by side, ``SIGNOFF_JOBS=6`` for the 1.25 GHz grade
after them), each with ``build`` linked to a folder of its own. The
sign-off therefore ran with ``--release`` inside ``make signoff``; no
separate ``signoff run --release`` was made::

   1.125 GHz:  PASS goals 9 of 9, PASS record 16 of 16
               SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   1.25 GHz:   PASS goals 8 of 8, PASS record 16 of 16
               SIGNOFF PASS dnr-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   compact:    PASS goals 9 of 9, PASS record 16 of 16
               SIGNOFF PASS dnr-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` returned 0 for the 1.25 GHz grade (50 minutes) and the
derivative (68 minutes). For the 1.125 GHz grade it returned 2 (76
minutes): every own check, every read-back and every bad input had
passed, and then the project's path report (``make report-paths``) stopped
on its agreement check at SS. It reads the worst setup path at +10.2 ps,
``u_core.u_gain.u_level.root_partial[0]`` to ``sigma[0]`` (22 gates,
-50.0 ps of skew before the reconvergence credit), where the sign-off
reads that endpoint at +21.5 ps and its worst at +11.6 ps; the bound is
0.5 ps. This miss is listed: the path report's timing of that gain-unit
path differs from the sign-off's by 11.3 ps, and the cause was not found
in this run. The FF path report and ``make extraction-compare``, which
the stop skipped, were run by hand on the same build: the FF report equals
the sign-off's hold within 0.00 ps, and the extraction comparison passed.
In the other two builds both corners' reports agreed within 0.09 ps.

Each final DEF equals, byte for byte, the one whose figures
``runs/signoff.csv`` records under the build's name (sha256 prefixes:
``60d52a03f022`` 1.125 GHz, ``93639f82ba9f`` 1.25 GHz, ``95005298d1d8``
compact). The 1.25 GHz DEF also equals release 1.3's. Run record
handoff-05 has the views read back.

Release 1.3 and the three builds
--------------------------------

Release 1.3's column is copied from run record release-1.3. The others
come from the sign-off runs above and, for the figures the sign-off does
not give, from the same layouts (``make vt-by-unit``, ``clock-tree``,
``ir-hotspots``, ``check-floorplan``), which equal the clean builds'
DEFs byte for byte.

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
utilization of the core (final)             48.5%         48.5%         --            68.1%
SLVT share of cells                         10.3%         1.2%          3.9%          1.3%
cell leakage at TT (uW)                     163.8         80.5          130.4         79.5
power at the workload, TT (mW)              42.37         42.15         44.59         41.37
clock power (mW)                            4.56          4.56          4.55          4.05
clock skew, sign-off (ps)                   36.5          36.5          43.1          34.1
skew over registers and RAMs, SS (ps)       38.9          39.7          45.1          37.6
insertion at the registers, SS (ps)         273 to 312    273 to 312    261 to 307    284 to 322
static IR drop                              0.39%         0.39%         0.40%         0.43%
wire length (um)                            837,492       837,492       825,337       785,199
congestion peak (global route)              --            119%          120%          123%
==========================================  ============  ============  ============  ============

The derivative's utilization was 60.0% at the floorplan. Its congestion
peak lies at (181.3, 115.1) um, and 3.3% of the die is over 100%; the
grades' peaks cover 0.4 to 0.5% of the die. The worst IR-drop nodes are on
M1 under level-4 or leaf clock buffers: 1.125 GHz at (123.4, 125.0) um
under ``clkbuf_4_3``; 1.25 GHz at (129.1, 37.0) um; compact at (112.6,
106.7) um under ``clkbuf_leaf_34``. The 1.125 GHz grade's 39.7 ps over
registers and RAMs is the project's clock check of this clean build (the
working build of the same DEF read 38.9 in run record clock-01; the
limit is 60).

The Vt recovery took the default grade from 10.3% to 1.2% SLVT and its
cell leakage from 163.8 to 80.5 uW, and its setup at SS from +22.0 to
+11.6 ps, since the recovery spends slack above its 15 ps margin. The
derivative keeps 116 spare groups with 1,392 spare cells and 232 tie cells,
as release 1.1.

Worst paths
-----------

Setup at SS, from each build's path report (``make report-paths``; skew is
capture minus launch latency before the reconvergence credit)::

   1.125 GHz (the report reads this path 11.3 ps worse than the sign-off)
   u_core.u_gain.u_level.root_partial[0] -> u_level.sigma[0]      10.2  22 gates  skew -50.0
   u_core.gen_lane[0].u_lane.odd_terms[84] -> stage4_stored[58]   11.4  20 gates  skew -39.8
   u_core.gen_lane[1].u_lane.odd_terms[0] -> stage4_stored[104]   11.6  19 gates  skew -43.8

   1.25 GHz
   u_agg2.est_q_data[261] -> u_agg2.mac_product[448]              12.1  18 gates  skew -43.9
   u_agg2.mac_half[0] -> gen_window[0]...value[20]                12.2  17 gates  skew -39.9
   u_core.gen_lane[3].u_lane.inverse3[0] -> stage4_stored[2]      12.9  16 gates  skew -40.6

   compact
   u_core.gen_lane[0].u_lane.odd3[2] -> odd_halves[209]           14.0  18 gates  skew -41.3
   u_agg1.est_q_data[271] -> u_agg1.mac_product[446]              14.0  18 gates  skew -44.5
   u_agg2.capture_line[1] -> u_agg2.u_reader_divider.remainder[10] 14.0 21 gates  skew -50.1

In all three the worst paths are 16 to 22 gates deep with 40 to 50 ps of
capture-early skew; after the Vt recovery many paths sit near its 15 ps
margin, so the worst slack is set by the margin rather than by one unit.

The path report's timing of the listed path, read with the report's own
session on the clean build (``report_checks -format
full_clock_expanded``): launch clock latency 294.3 ps through
``clkbuf_2_0__f_core_clk`` (106.7 ps at 32.1 fF), capture latency 244.3 ps
through ``clkbuf_2_3__f_core_clk``, a leaf buffer and a level-4 buffer,
5.0 ps of reconvergence credit (the common point is the root buffer), 20.0
ps of setup time and data arrival 1,081.1 ps, giving +10.2 ps. The
sign-off's own breakdown of the path was not read, so which term differs
by 11.3 ps is not known.

Not checked
-----------

The power and the IR drop are estimates, because the RAMs have a typical
view only. The three builds were not read into one top. The 1.125 GHz
path report's 11.3 ps disagreement on the gain unit's ``sigma`` path was
not explained. No separate ``signoff run --release`` was run.
