ir-slvt-01: IR drop and SLVT share, release 1.1 against release 1.2
====================================================================

Release 1.2 has the same power grid as release 1.1 and draws slightly less
power, yet its sign-off reads a static IR drop of 0.87% against 0.59%.
Its SLVT share rose from 7.9% to 10.6% of the cells, although the routed
ECO repaired no setup. This record finds both causes in the two release
builds and their full sign-off runs, and tries a fix for each on copies.
Both are faults of the layout flow, not of the RTL. Neither fix has been
applied to the flow yet.

IR drop
-------

The worst node of each net, from the sign-off's voltage files
(``scripts/ir_hotspot.py``). Current is the cell's power at TT over 0.7 V,
from the sign-off's instance table.

=======  ===  ======================  ===========  ========================================  =======
Release  Net  Worst node (um)         Drop         Cell with most current within 2 um        Current
=======  ===  ======================  ===========  ========================================  =======
1.1      VDD  M1 (177.714, 93.150)    4.16 mV      ``clkbuf_1_0_0_core_clk`` (BUFx16f), at   32.3 uA
                                      (0.59%)      the node
1.1      VSS  M1 (177.768, 100.440)   4.12 mV      ``clkbuf_4_0_0_core_clk`` (BUFx12),       29.7 uA
                                      (0.59%)      1.5 um west
1.2      VDD  M1 (177.390, 86.130)    6.00 mV      ``clkbuf_1_0__f_core_clk`` (BUFx16f), at  40.5 uA
                                      (0.86%)      the node
1.2      VSS  M1 (177.390, 86.400)    6.07 mV      the same buffer, at the node              40.5 uA
                                      (0.87%)
=======  ===  ======================  ===========  ========================================  =======

All four lie at the east end of the rows that stop at the west halo of
``u_agg1.u_ram0`` (x = 181.44 um). The rows, and with them the M1 and M2
rails, stop 3 um short of every RAM. The only way up from a rail is a via
stack at an M5 strap, and the M5 straps repeat every 5.4 um wherever the
rows end. Beside ``u_agg1.u_ram0`` the last stack stands at x = 174.372
(VDD) and 174.180 (VSS), and the next strap falls into the halo, which no
rail reaches. The last 4.0 um of each rail there is fed from one side only.
At 18 nm wide the M1 and M2 rails together measure 28 ohm per um with the
sign-off's layer resistances, so 40 uA drawn 3 um past the stack loses
about 3.4 mV in the rail alone.

Every row end beside a RAM has such an unfed length. From release 1.2's
final DEF (the same in both releases), in um from the end to the nearest
via stack:

=========  ======================  =====  =====
Row end x  Beside                  VDD    VSS
=========  ======================  =====  =====
20.844     east of u_lb.u_ram0     2.33   2.14
34.776     west of u_lb.u_ram1     0.80   1.00
57.564     east of u_lb.u_ram1     3.41   3.22
178.416    west of u_agg1.u_ram0   4.04   4.24
201.204    east of u_agg1.u_ram0   0.17   5.38
225.126    west of u_agg1.u_ram1   2.15   2.35
247.914    east of u_agg1.u_ram1   2.06   1.87
261.846    west of u_agg2.u_ram0   1.07   1.27
284.634    east of u_agg2.u_ram0   3.14   2.95
308.556    west of u_agg2.u_ram1   4.58   4.78
=========  ======================  =====  =====

In both releases the clock tree's level-1 buffer, a BUFx16f like the
root, stands on the rail end at x = 178.4. The next hot spots of both
releases are other clock buffers, at row ends (x = 57.996 in release 1.2,
285.174 in release 1.1) or between stacks. The window of 5 by 5.4 um at the worst end
is 64% covered by cells in release 1.2 and 63% in release 1.1, against 39%
over the core outside the RAMs, so the local density did not change. What
changed most is the buffer's current. In release 1.2 the tree starts at the
pin (run record release-1.2), the buffer's output net carries 30.0 fF
against 21.1 fF, and its power rose from 22.6 to 28.4 uW. The cells on
the unfed 4.0 um of that VDD rail draw 45.0 uA in release 1.2 and 32.8 uA
in release 1.1.

So the fault is the grid's. It leaves up to 5.4 um of rail fed from one
side at ten row ends, and the placement only decides which cell lands
there. A trial layout of release 1.2 with the G2 fix below, whose tree
put the same buffer at the same place, read 0.73%, with the difference in
the neighbouring cells. No placement setting keeps the tree's buffers off
row ends.

Fix
---

In ``flow/pdn.tcl``, after the regular straps of the core grid and before
its connections, every row end beside a RAM that lies more than 1.5 um
from the nearest strap of either net gets an M5 strap pair of its own
0.3 um inside the row. The pair moves inward by one strap step while it
would stand closer than the regular spacing to another strap. The two
values go into ``flow/settings.tcl`` under the power grid::

   # A strap pair just inside every row end beside a RAM that lies farther than
   # this from a regular M5 strap
   set row_end_feed 1.5
   set row_end_inset 0.3

and the block in ``flow/pdn.tcl``::

   # Straps at the row ends
   # Rows stop at each RAM's halo, and the regular M5 pitch can leave up to
   # 5.4 um of rail past its last via, fed from one side only. The level-1
   # clock buffer stood on such a rail end beside u_agg1.u_ram0 in releases
   # 1.1 and 1.2 and set the worst IR drop there. So a row end beside a RAM
   # that lies more than row_end_feed from the nearest strap of either net gets
   # a strap pair of its own just inside the row.
   set block [ord::get_db_block]
   set dbu [$block getDefUnits]
   set core [$block getCoreArea]
   set core_left [expr {double([$core xMin]) / $dbu}]
   set core_right [expr {double([$core xMax]) / $dbu}]
   set m5_width [dict get $m5_strap width]
   set m5_spacing [dict get $m5_strap spacing]
   set m5_pitch [dict get $m5_strap pitch]
   set m5_step [expr {$m5_width + $m5_spacing}]
   set m5_first [expr {$core_left + [dict get $m5_strap offset]}]
   set strap_centers {}
   for {set x $m5_first} {$x < $core_right} {set x [expr {$x + $m5_pitch}]} {
       lappend strap_centers $x [expr {$x + $m5_step}]
   }
   set row_ends {}
   foreach row [$block getRows] {
       set box [$row getBBox]
       lappend row_ends [list [expr {double([$box xMin]) / $dbu}] 1] [list [expr {double([$box xMax]) / $dbu}] -1]
   }
   foreach end [lsort -unique $row_ends] {
       lassign $end x inward
       if {abs($x - $core_left) < 0.01 || abs($x - $core_right) < 0.01} continue
       set feed 0.0
       foreach first [list $m5_first [expr {$m5_first + $m5_step}]] {
           if {$inward > 0} {
               set index [expr {ceil(($x + $m5_width - $first) / $m5_pitch)}]
           } else {
               set index [expr {floor(($x - $m5_width - $first) / $m5_pitch)}]
           }
           set feed [expr {max($feed, abs($first + $index * $m5_pitch - $x))}]
       }
       if {$feed <= $row_end_feed} continue

       # The pair's VSS strap, moved inward until the pair clears the others
       set center [expr {$inward > 0 ? $x + $row_end_inset : $x - $row_end_inset - $m5_step}]
       set crowded 1
       while {$crowded} {
           set crowded 0
           foreach other $strap_centers {
               if {$other > $center - $m5_step + 0.001 && $other < $center + 2 * $m5_step - 0.001} {
                   set center [expr {$center + $inward * $m5_step}]
                   set crowded 1
                   break
               }
           }
       }
       lappend strap_centers $center [expr {$center + $m5_step}]
       puts [format "row end %.3f, %.3f um from a strap: pair from %.3f" $x $feed $center]
       add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
           -offset [expr {$center - $core_left}] -number_of_straps 1
   }

One ``add_pdn_stripe`` call must draw both nets of a pair. A call for
VDD alone after one for VSS drew nothing in a trial. On release 1.2 the
floorplan gets eight pairs (at 21.144, 57.864, 177.924, 201.696, 224.634,
248.214, 284.934 and 308.064 um), 4,824 more via stacks from M2 to M5 and
488 more vias to M6. Every rail end beside a RAM then lies within 0.5 um
of a stack, except at 34.776 and 261.846 (up to 1.27 um, under the
threshold). The core's east edge is left out, so that no stacks stand in
the way of the east pins' M4 wires, and keeps its 2.7 to 2.9 um.

Three trials show the effect. In the first, the grid of release 1.2's
final layout was taken up and built again with the new ``pdn.tcl``, which
gave the old grid exactly plus the new straps, and the sign-off's IR and
power steps ran on that DEF. The placement and the currents are release
1.2's own. In the second, the layout was built again from release 1.2's
netlist with the new grid, floorplan to final, and in the third the same
with the G2 fix below as well. All three were judged by the same two steps.

========================  ===========  ===========  ==========  ==========  ==========
Figure                    Release 1.1  Release 1.2  1.2, new    Rebuilt,    Rebuilt,
                                                    grid only   new grid    both fixes
========================  ===========  ===========  ==========  ==========  ==========
worst drop, VDD           4.16 mV      6.00 mV      2.77 mV     2.50 mV     2.50 mV
worst drop, VSS           4.12 mV      6.07 mV      2.71 mV     2.72 mV     2.72 mV
sign-off IR drop          0.59%        0.87%        0.40%       0.39%       0.39%
power at the workload     41.66 mW     41.57 mW     41.56 mW    41.79 mW    41.89 mW
========================  ===========  ===========  ==========  ==========  ==========

With the new grid on release 1.2's placement, the level-1 buffer's node
drops 2.49 mV instead of 6.00 mV. The worst VDD node moves to a clock leaf
buffer in the middle of a rail (``clkbuf_leaf_26_core_clk`` at 159.732,
87.750, 27 uA, 1.6 and 3.8 um from the stacks on either side), and the
worst VSS node to the supply pin of ``u_agg2.u_ram1``, which draws 433 uA.
The rebuilt layouts show the same: a clock leaf buffer between stacks for
VDD and the same RAM for VSS. The router finished both rebuilt layouts
with no violation.

SLVT share
----------

SLVT cells by stage, with their share of the standard cells (taps,
fillers and decaps left out), from each stage's DEF or netlist:

==================================  ==============  ===============
Stage                               Release 1.1     Release 1.2
==================================  ==============  ===============
synthesis, floorplan, scan          0               0
first placement, stitch             0               0
timing-driven placement             9,525 (8.4%)    7,928 (6.9%)
clock tree and its repair           9,371 (8.1%)    12,575 (10.7%)
routing                             9,374 (7.9%)    12,578 (10.6%)
ECO, final                          9,373 (7.9%)    12,578 (10.6%)
==================================  ==============  ===============

The SLVT cells come from placement's repair in both releases, and the
rise comes from the setup repair of the clock tree stage
(``flow/cts.tcl``). That repair has steps that size every cell of the
block together for slack and area, on paths that met as well as on the
failing ones: a first sizing step, the rebuilding of logic cones and a
last step that finishes. Which of them act depends on how the endpoints
fail once the tree is built. In release 1.2 the repair began with 92
failing endpoints (worst -36.7 ps, total -947 ps), against 49 (-67.9 ps,
-588 ps) in release 1.1, and after its buffering steps 188 endpoints still
fell short of its target, against 102. The last step then resized 13,542
cells in release 1.2 and none in release 1.1, where single-cell changes
closed setup. In all the stage changed 13,573 cells in release 1.2 (10,246
of them to another threshold), against 133 (106). Cell by cell from
placement to the clock stage of release 1.2, 4,579 LVT and 616 RVT cells
became SLVT, 712 went back, and 290 of the new cells are SLVT. Why the
clock tree of release 1.2 left more endpoints failing was not looked into.

The same happens on other placements. On the layout rebuilt with the new
grid (G1 above), the clock stage's repair began at -71 ps on a path from
``scan_en`` to a clock gate's test enable, which no sizing mends. Its
first step resized 25,867 cells, the logic rebuilds and the last step
followed, and the stage resized 74,366 cells in all.

By unit (``scripts/vt_by_unit.py``; cells outside the units go to the unit
of the nearest register they feed), SLVT cells and their share:

=============  =============  ============  ==============  ============
Unit           1.1 final      1.2 placed    1.2 final       Trial
=============  =============  ============  ==============  ============
u_agg1         1,270 (5.8%)   1,071 (5.0%)  2,335 (10.3%)   1,112 (4.9%)
u_agg2         1,873 (8.4%)   1,516 (7.1%)  2,829 (12.5%)   1,563 (6.9%)
u_core.u_gain  1,511 (9.6%)   1,124 (7.3%)  2,073 (13.1%)   1,273 (8.0%)
lanes 0 to 3   3,945 (10.1%)  3,643 (9.2%)  4,384 (11.1%)   3,587 (9.1%)
u_lb           324 (4.3%)     301 (4.3%)    383 (5.2%)      310 (4.2%)
u_cfg          122 (5.4%)     64 (2.9%)     144 (6.5%)      105 (4.7%)
other units    328            209           430             254
block          9,373 (7.9%)   7,928 (6.9%)  12,578 (10.6%)  8,204 (6.9%)
=============  =============  ============  ==============  ============

The two aggregation units and the gain unit took 3,523 of the 4,647 SLVT
cells that the clock stage added. The clock tree itself is LVT throughout.
The trial column is the fix below, on release 1.2's placement.

The cost is leakage. From the sign-off's instance tables at TT, the
standard cells leak 172.3 uW in release 1.2 against 131.3 uW, and the
SLVT cells alone 137.5 against 93.9 uW. The block leaks 0.946 mW against
0.905 mW, most of it in the RAMs' views. That is 0.1% of the 41.6 mW at
the workload, but 31% more cell leakage.

Fix
---

Every setup repair after placement, in ``flow/cts.tcl``, ``route.tcl``
and ``eco.tcl``, is limited to changes of single cells on failing paths,
each of them timed. Placement's repair keeps its sizing of the whole
block. The layout tool has an option for this, which stays in ``tools/``,
so each of the three calls becomes::

   repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
       {*}[run_hook setup_repair_options]

and ``tools/layout_hooks.tcl`` defines ``hook_setup_repair_options``,
which returns that option. Without the hook the calls stay as they are.
OpenROAD's own ``-skip_last_gasp``, which leaves out only the last step,
mended release 1.2's placement but not the rebuilt one, where the first
step and the rebuilds still resized 65,670 cells.

Trials from release 1.2's placement, each run through the clock stage,
routing, ECO and final, and judged by the sign-off's IR and power steps.
The flow's timing figures are its own final reports, which read within
0.2 ps of the sign-off on release 1.2. Release 1.1's flow read its
wires without the fitted extraction, so its figures are left out.

=========================================  ===========  ===========  ============  ============
Figure                                     Release 1.1  Release 1.2  Last step     Single cells
                                                                     left out      (the fix)
=========================================  ===========  ===========  ============  ============
cells resized by the clock stage's repair  133          13,573       251           384
SLVT cells                                 9,373        12,578       8,303         8,204
SLVT share                                 7.9%         10.6%        7.0%          6.9%
cell leakage at TT (uW)                    131.3        172.3        123.0         124.2
of which SLVT (uW)                         93.9         137.5        84.8          85.6
block leakage (mW)                         0.905        0.946        0.896         0.898
power at the workload (mW)                 41.66        41.57        41.45         41.49
flow's setup at SS, final (ps)             --           +23.7        +22.2         +21.1
flow's hold at FF, final (ps)              --           +7.1         +7.8          +7.8
ECO hold buffers                           100          176          116           220
=========================================  ===========  ===========  ============  ============

With the fix the routing stage's repair resized 48 cells and the ECO's
none, the router finished with no violation, and the design area is 38
um2 smaller than release 1.2's. On the rebuilt layout with the new grid
the fix kept the SLVT share at placement's, 9.0% at the end against 11.2%
without it and 10.7% with the last step left out, with the flow's setup
at +23.0 ps at SS and hold at +8.3 ps at FF. There the clock stage's
repair could not mend the path from ``scan_en`` and left it at -71 ps,
which the final reports of function mode, with ``scan_en`` held low, do
not time. Shift mode times it against 5 ns. On that layout the cells leak
147.6 uW at TT with the fix and 168.8 uW without it.

Commands
--------

Both releases were read where they were built, ``/var/cache/rel11/build``
and ``/var/cache/rel12/build``, with the sign-off runs in ``signoff/full``::

   python3 scripts/ir_hotspot.py BUILD/signoff/full/ir/VDD.voltage.csv BUILD/final/dnr.def \
       --power BUILD/signoff/full/power/instances.tsv
   python3 scripts/ir_hotspot.py BUILD/signoff/full/ir/VSS.voltage.csv BUILD/final/dnr.def \
       --power BUILD/signoff/full/power/instances.tsv
   python3 scripts/vt_by_unit.py BUILD/STAGE/dnr.def --power BUILD/signoff/full/power/instances.tsv
   python3 scripts/check_vt.py BUILD/STAGE/dnr.def

``make ir-hotspots`` and ``make vt-by-unit`` run the first three on
``FINAL`` and ``SIGNOFF_RUN``. The trials ran the flow's stage scripts one
at a time in copies of this tree, with two threads, as ``tools/tools.mk``
runs them, in ``/var/cache/x20-ana``. From release 1.2's placement the
clock stage to final ran with the last step left out at the clock stage,
and with the single-cell repair at the clock, routing and ECO stages.
A first trial with the single-cell repair at the clock stage alone
reached routing with 2.5 ps in hand, and the routing stage's repair then
resized 2,500 cells (1,500 to another threshold), which is why the fix
covers the routing and ECO stages too. That trial was not judged by the
sign-off's steps. From release 1.2's netlist the floorplan to final ran
with the G1 fix, and from that placement the clock stage to final ran
again with each of the two repairs.
The grid-only trial read release 1.2's final database, took the grid up
(``pdngen -ripup``), sourced the new ``pdn.tcl`` and wrote the DEF. Each
trial's DEF was judged by::

   signoff run signoff/dnr.toml --only ir,power -j 2 -D build=COPY --out COPY/signoff

Every one of these ended in SIGNOFF PARTIAL with ir and power passed.
Release 1.2's own figures above are from its full sign-off run.

Not checked
-----------

The trials were judged by the IR and power steps only. Timing in them is
the flow's own final report, and no DRC, LVS, antenna, equivalence or
timing sign-off ran on them. The new straps cross the M4 pin wires of
``u_agg1.u_ram1`` beside the row end at 225.126, which the router closed
in the rebuilt trial with no violation, but the sign-off's DRC was not
run. The grid fix was not tried on release 1.1. Only static IR drop at
the workload's average power was looked at, not dynamic drop or
electromigration. The cause of the extra failing endpoints after the clock
tree of release 1.2 was not looked into. The single-cell repair was tried
on two placements only, and on the rebuilt one it left the path from
``scan_en`` failing in layout, which only shift mode times.
