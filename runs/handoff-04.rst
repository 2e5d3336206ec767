handoff-04: both speed grades' hand-off views read back
=======================================================

Release 1.3 hands off two builds of ``dnr``, one for each speed grade.
Each grade's views were written from its own final database and its own
sign-off run's parasitics, each corner's timing view in a session of its
own, by the clean-checkout ``make signoff`` of commit ``7ab67d5`` (run
record release-1.3), which then ran ``make check-handoff`` and ``make
check-handoff-bad`` on them. Every read-back passed in both grades, and
each failed on its bad input.

=========================  ==============================================  ==============================================
Check                      1.125 GHz (``build/handoff``)                   1.25 GHz (``build/g1250/handoff``)
=========================  ==============================================  ==============================================
``check_abstract.py``      329.4 x 164.7 um, 60 signal and 2 supply pins,  the same
                           blockages on M1 to M7 and the implant layers
``check_netlist.py``       the sign-off's input DEF equals the delivered   the same (sha256 ``93639f82ba9f...``)
                           one (sha256 ``c40b2d8b1b10...``)
``check_parasitics.py``    delivered SPEF: the sign-off's own              the same
``check_handoff_sdc.py``   187 constraint lines in each mode               187 constraint lines in each mode; the
                                                                           reference registers 0.40 ps apart in
                                                                           function mode
``check_timing_view.py``   both corners within +2 and -10 ps               both corners within +2 and -10 ps
=========================  ==============================================  ==============================================

The views against each grade's sign-off (ps; the differences are the
largest over the ports of each group, view minus sign-off and flat block
minus sign-off):

=============================  ======  ==================================  ==================================
Figure                         Corner  1.125 GHz: sign-off, view, diff     1.25 GHz: sign-off, view, diff
=============================  ======  ==================================  ==================================
setup slack, west inputs       SS      147.5, 147.9, +0.5                        86.5, 87.0, +0.5
hold slack, west inputs        SS      114.3, 114.6, +0.3                         86.6, 86.8, +0.3
clock to output, max           SS      263.8, 263.8, -0.3                        210.8, 210.6, -0.2
clock to output, min           SS      140.1, 140.4, +0.4                        119.1, 119.2, +0.4
setup slack, west inputs       FF      294.8, 295.0, +0.3                        219.2, 219.5, +0.3
hold slack, west inputs        FF      66.0, 66.1, +0.1                         49.5, 49.5, -0.1
clock to output, max           FF      396.7, 396.6, -0.2                        320.2, 320.2, -0.3
clock to output, min           FF      64.8, 65.1, +0.3                        52.9, 53.2, +0.3
clock pin capacitance (fF)     SS      2.70, 2.70, +0.00                          2.94, 2.94, +0.00
clock pin capacitance (fF)     FF      3.16, 3.16, +0.00                          3.40, 3.40, +0.00
clock latency, midway          SS      273.3, 274.3, +1.0                          263.6, 265.4, +1.7
clock latency, midway          FF      170.6, 171.9, +1.3                          159.9, 160.8, +0.9
=============================  ======  ==================================  ==================================

In every row the flat block read within 0.1 ps of the sign-off.

The abstract LEF
----------------

Both grades' ``dnr.lef`` files are equal byte for byte, and equal release
1.2's: the outline, the 60 signal pins on their tracks, the supply pins on
the M8 and M9 straps and the blockages. The grades differ in every other
view: the GDS, the netlist, the SPEF, the two timing views and the two
constraint files, whose period and north budgets follow the grade.

Not checked
-----------

As before, there is no typical-corner view and no Liberty view of shift
mode. Whether the parent's router reaches the signal pins under the
blockages was not tried, and the LEF carries no antenna figures. The two
grades were not read into one top, since they carry the same cell name.
