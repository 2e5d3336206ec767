release-1.3: two speed grades of the block
==========================================

Release 1.3 is commit ``7ab67d5``. It builds ``dnr`` in two speed grades
from release 1.2's RTL (``84371f0``), constraints and layout scripts:
``core_clk`` at 889 ps (1.125 GHz, ``make signoff``) and at 800 ps
(1.25 GHz, ``make signoff GRADE=1250``). Both keep release 1.2's outline,
pins and macro places, release 1.1's spare cells, and the same abstract
LEF. Against release 1.2 the layout of both grades changed in two places:
an M5 strap pair at each row end beside a RAM that the regular straps
left fed from one side (run record ir-slvt-01), and every pin placed from
a table of release 1.2's pins. The default grade's clock tree is bound at
30 ps of skew instead of 40. The 1.25 GHz grade synthesizes at its own
period and puts SLVT cells back to LVT after routing where their paths
keep 15 ps (run record speed-01).

Runs
----

Two fresh clones of the commit ran side by side on this machine, one for
each grade, with ``build`` linked to a folder of its own:
``make signoff THREADS=8 SIGNOFF_JOBS=3`` (with ``GRADE=1250`` in the
second), then ``signoff run signoff/dnr.toml --release -j 3`` and
``signoff run signoff/dnr-1250.toml --release -j 3`` on the same builds.

::

   1.125 GHz, make signoff and --release:
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   1.25 GHz, make signoff GRADE=1250 and --release:
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dnr-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` took 71 and 72 minutes, and the release runs 67 and 66.
A first pair of release runs stopped when the disk filled up with other
builds, one of them with a crash in a check; both were started again on
the same builds once space was freed, and these are their results.
Every own check and every read-back of the hand-off views passed in both, and each failed on its bad input (run
record handoff-04 for the views). The 1.25 GHz grade's final DEF equals,
byte for byte, the one whose figures ``runs/signoff.csv`` records under
``dnr-1250``. The default grade's figures were recorded on its layout
with a tree bound of 40 ps, one commit earlier, and this build, bound at
30 ps, lies within 2% of them. ``.ci/run`` passed on the commit in a
fresh clone with an empty ``HOME`` (36 minutes, four threads), while the
two ``make signoff`` runs shared the machine.

Release 1.2 and the two grades
------------------------------

==========================================  ===========  ============  ============
Figure                                      Release 1.2  1.3, 1.125    1.3, 1.25
==========================================  ===========  ============  ============
period (ps)                                 889          889           800
setup slack, SS, ``func`` (ps)              +23.5        +22.0         +12.0
setup slack, FF, ``func`` (ps)              +288.9       +294.8        +219.2
hold slack, SS (ps)                         +21.5        +26.1         +23.8
hold slack, FF (ps)                         +7.1         +8.9          +8.5
synthesized cells                           104,536      104,536       103,806
placed cells                                118,999      117,616       118,391
cell area (um2)                             17,276.7     17,208.6      17,271.0
SLVT share of cells                         10.6%        10.3%         3.9%
cell leakage at TT (uW)                     172.3        163.8         130.4
power at the workload, TT (mW)              41.57        42.37         44.59
clock power (mW)                            3.94         4.56          4.55
clock skew, sign-off (ps)                   32.6         36.5          43.1
skew over registers and RAMs, SS (ps)       40.4         38.9          45.1
insertion at the registers, SS (ps)         271 to 308   273 to 312    261 to 307
static IR drop                              0.87%        0.39%         0.40%
wire length (um)                            835,224      837,492       825,337
==========================================  ===========  ============  ============

The power is the sign-off's at each grade's own clock: the workload runs
at 800 ps in the 1.25 GHz grade. That grade draws 5% more at an 11%
faster clock, because its SLVT cells leak less and the RAMs' 18 mW that
the limits charge do not scale with the clock.

Worst paths
-----------

Setup at SS, from each build's path report (``make report-paths``; skew is
capture minus launch latency before the reconvergence credit)::

   1.125 GHz
   start                                            end                                                       slack depth   cell  wire   skew
   u_agg1.gen_pilot.gen_lane[0].u_divider.divisor[1] u_agg1.gen_pilot.gen_lane[0].u_divider.remainder[0]        21.8    20  791.4   2.4  -23.6
   u_agg1.u_reader_divider.divisor[0]               u_agg1.u_reader_divider.remainder[4]                       28.6    17  783.2   2.3  -24.3
   u_agg1.u_reader_divider.divisor[0]               u_agg1.u_reader_divider.remainder[7]                       29.0    17  783.1   2.3  -24.1
   u_agg1.gen_pilot.gen_lane[0].u_divider.divisor[1] u_agg1.gen_pilot.gen_lane[0].u_divider.remainder[4]        29.6    19  783.8   2.3  -23.4
   u_agg1.u_reader_divider.divisor[0]               u_agg1.u_reader_divider.remainder[9]                       31.5    17  780.6   2.3  -24.1

   1.25 GHz
   start                                            end                                                       slack depth   cell  wire   skew
   u_agg2.est_q_data[261]                           u_agg2.mac_product[448]                                    12.1    18  680.2  15.3  -43.9
   u_agg2.mac_half[0]                               u_agg2.gen_window[0].gen_column[0].gen_row[0].value[20]    12.2    17  666.1  33.2  -39.9
   u_agg2.mac_half[6]                               u_agg2.gen_window[0].gen_column[6].gen_row[0].value[19]    12.8    18  688.7  17.5  -32.3
   u_core.gen_lane[3].u_lane.inverse3[0]            u_core.gen_lane[3].u_lane.stage4_stored[2]                 12.9    16  711.6   7.9  -40.6
   u_agg2.mac_half[4]                               u_agg2.gen_window[0].gen_column[4].gen_row[0].value[20]    13.0    18  689.8  23.2  -33.2

At 1.125 GHz the worst are the pass-1 aggregation's dividers, one
restoring step from ``divisor`` to ``remainder`` in 17 to 20 gates,
where release 1.2's were in the lanes. In the 1.25 GHz grade they moved
out of the lanes into the pass-2 aggregation's products and window sums,
17 or 18 gates deep. ``make slack-classes`` on each build gives the skew
after the reconvergence credit: -18.6 ps on the default grade's worst
divider path, which is logic depth, and -27.7 ps on the 1.25 GHz grade's
worst, from ``est_q_data`` behind the estimate gate to ``mac_product``
behind the product gate, two gated branches. Of the 1.25 GHz grade's 300
worst endpoints, 76 keep 20 ps or more of skew after the credit and 224
are logic depth, with a median slack of 16 ps. The Vt recovery leaves many
paths near its 15 ps margin in the flow's timing, and the sign-off, whose
extraction differs per net, reads the worst of them at +12.0 ps.

SLVT by unit
------------

``make vt-by-unit`` on each grade's final DEF (SLVT cells and share)::

   unit                   1.125 GHz      1.25 GHz
   u_in                    65  8.6%       3  0.4%
   u_cfg                  130  6.0%      13  0.6%
   u_lb                   399  5.4%      16  0.2%
   lane 0               1,435 14.4%     570  5.7%
   lane 1               1,307 13.5%     609  6.2%
   lane 2               1,284 13.2%     665  6.7%
   lane 3               1,370 14.1%     643  6.2%
   u_core.u_rf             72  3.3%       4  0.2%
   u_core.u_gain        1,963 12.4%     674  4.3%
   u_core.u_sched          33 13.9%      13  5.8%
   u_core, rest            74  5.2%       4  0.3%
   u_agg1               1,708  7.7%     610  2.8%
   u_agg2               2,159 10.0%     776  3.5%
   dividers               108  7.7%      37  3.1%
   u_out                    1  0.3%       0  0.0%
   clock tree               0  0.0%       0  0.0%
   u_rst, ports             1  0.1%       1  0.1%
   total               12,109 10.3%   4,638  3.9%

In the default grade the SLVT cells come from the repair after the clock
tree, which sizes every cell of the block together (run record
ir-slvt-01). The 1.25 GHz grade puts 17,570 of its 20,534 candidates back to LVT
after routing.

IR drop
-------

``make ir-hotspots``: the worst VDD node of the 1.125 GHz grade is
on M1 at (123.444, 125.010) um, 2.72 mV, under the clock buffer
``clkbuf_4_3__f_core_clk`` beside the gain unit's ``product_stage``, 3.1
and 2.3 um from the via stacks on either side. In the 1.25 GHz grade it is on M1 at (129.087, 36.990) um,
2.79 mV, under the clock buffer ``clkbuf_4_6__f_core_clk`` among lane 0's
result register, 3.3 and 2.1 um from the via stacks on either side. No
rail end beside a RAM sets the worst drop in either grade.

Not checked
-----------

The power and the IR drop are estimates, because the RAMs have a typical
view only. The two grades were not read into one top. The 1.25 GHz grade's
tree bound was not tried at 30 ps after the grid changed, and the default
grade keeps the repair that chose its SLVT cells.
