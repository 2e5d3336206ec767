handoff-05: the three builds' hand-off views read back
======================================================

Release 1.4 hands off three builds of ``dnr``: the 1.125 GHz grade and the
1.25 GHz grade on the standard outline, and the compact derivative at
1.125 GHz on its own outline. Each build's views were written from its own
final database and its own sign-off run's parasitics, each corner's timing
view in a session of its own, by the clean-checkout ``make signoff`` of
commit ``d004dc7`` (run record release-1.4). That target then ran ``make
check-handoff``, ``make check-handoff-bad``, ``make check-pins`` and ``make
check-pins-bad`` on them. Every read-back passed in all three builds, and
each failed on its bad input.
The clean builds of release 1.4's commit ``8322c93``, whose final DEFs
equal these byte for byte, wrote the views and ran the same read-backs
and bad inputs again in ``make signoff``, and all passed. The tables
below are from the ``d004dc7`` builds, and they are release 1.4's figures
too: the timing read-back logs (flat and view, SS and FF) of the
``8322c93`` builds equal those of the ``d004dc7`` builds byte for byte
(``cmp``) for the 1.125 GHz grade and the derivative, and so do their
timing views. The ``d004dc7`` build of the 1.25 GHz grade was no longer
kept, so its port rows (west inputs and clock to output, SS and FF) were
taken again from the ``8322c93`` logs, and they equal the table.

=========================  ==============================  ==============================  ==============================
Check                      1.125 GHz                       1.25 GHz                        compact
=========================  ==============================  ==============================  ==============================
``check_abstract.py``      PASS, 329.4 x 164.7 um          PASS, the same LEF, byte        PASS, 278.64 x 139.32 um,
                                                           for byte                        its own LEF
``check_netlist.py``       PASS (DEF ``60d52a03f022``)     PASS (DEF ``93639f82ba9f``)     PASS (DEF ``95005298d1d8``)
``check_parasitics.py``    PASS                            PASS                            PASS
``check_handoff_sdc.py``   PASS, reference registers       PASS, 0.40 ps apart in          PASS, 0.00 ps apart in
                           0.00 ps apart in function       function mode, 0.00 ps in       both modes
                           mode, 1.96 ps in shift          shift mode
                           mode (bound 2.0 ps)
``check_timing_view.py``   PASS at SS and FF               PASS at SS and FF               PASS at SS and FF
``check_pin_table.py``     PASS, 8 rows, 62 pins,          PASS, the same section          PASS, 8 rows, 62 pins,
                           section Outline and pins                                        section Derivative
=========================  ==============================  ==============================  ==============================

The views against each build's sign-off (ps; sign-off, view, and the
largest difference over the ports of each group, view minus sign-off). In
every row the flat block read within 0.1 ps of the sign-off.

=============================  ======  ======================  ======================  ======================
Figure                         Corner  1.125 GHz               1.25 GHz                compact
=============================  ======  ======================  ======================  ======================
setup slack, west inputs       SS      142.8, 143.1, +0.5      86.5, 87.0, +0.5        146.3, 147.0, +0.9
hold slack, west inputs        SS      126.3, 126.6, +0.3      86.6, 86.8, +0.3        111.1, 111.1, -0.2
clock to output, max           SS      263.8, 263.8, -0.3      210.8, 210.6, -0.2      301.0, 300.9, -0.5
clock to output, min           SS      140.1, 140.4, +0.4      119.1, 119.2, +0.4      129.4, 130.1, +0.6
setup slack, west inputs       FF      291.3, 291.6, +0.3      219.2, 219.5, +0.3      294.5, 294.9, +0.5
hold slack, west inputs        FF      66.0, 66.1, +0.1        49.5, 49.5, -0.1        60.2, 60.0, -0.2
clock to output, max           FF      396.7, 396.6, -0.2      320.2, 320.2, -0.3      415.9, 415.4, -0.5
clock to output, min           FF      64.8, 65.1, +0.3        52.9, 53.2, +0.3        57.4, 57.8, +0.5
clock pin capacitance (fF)     SS      2.70, 2.70, +0.00       2.94, 2.94, +0.00       3.33, 3.33, +0.00
clock pin capacitance (fF)     FF      3.16, 3.16, +0.00       3.40, 3.40, +0.00       3.78, 3.79, +0.00
clock latency, midway          SS      273.3, 274.3, +1.0      263.6, 265.4, +1.7      283.2, 284.0, +0.8
clock latency, midway          FF      170.6, 171.9, +1.3      159.9, 160.8, +0.9      172.4, 173.2, +0.7
=============================  ======  ======================  ======================  ======================

The fast views carry the fast corner's clock-to-output (the FF rows), so
a top reading them sees the block's own hold figures.

The abstract LEF
----------------

The two grades' ``dnr.lef`` files are equal byte for byte (``cmp`` on the
two clean builds). Whether they equal release 1.3's was not compared in
this run. The compact derivative's LEF is its own: ``check_abstract.py``
read its outline, its 60 signal pins on their tracks and layers, its
supply pins on the M8 and M9 straps (13 vertical M9 and 7 horizontal M8
straps a net) and its blockages back against its own floorplan DEF and
GDS, and failed on the LEF with ``in_ctrl`` moved to the east edge. The
pin table check failed on each of its bad inputs, the derivative's moved
``rst_n`` among them.

Not checked
-----------

As before, there is no typical-corner view and no Liberty view of shift
mode. Whether the parent's router reaches the signal pins under the
blockages was not tried, and the LEF carries no antenna figures. No two of
the three builds were read into one top, since they carry the same cell
name.
