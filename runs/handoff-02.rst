handoff-02: release 1.1's hand-off views read back
===================================================

The views of release 1.1 were written from the release build's own
database and read back as in run handoff-01, by ``make handoff``,
``make check-handoff`` and ``make check-handoff-bad``, which ``make
signoff`` runs after the sign-off. Run: the clean clone of commit
``3aa1887`` (run record release-1.1), with ``SIGNOFF_RUN`` at that build's
own sign-off run (SIGNOFF PASS). The scripts and tolerances are those of
handoff-01, and every check passed and failed again on its bad input.

Read-back
---------

=========================  ================================================================
Check                      Result
=========================  ================================================================
``check_abstract.py``      329.4 x 164.7 um, 60 signal and 2 supply pins, blockages on
                           M1 to M7 and the implant layers, each pin on its GDS shape
``check_netlist.py``       the sign-off's input DEF equals the delivered one (sha256
                           ``99a132aaf445...``); 118,218 instances and 460,603
                           connections equal the sign-off's netlist
``check_parasitics.py``    all 125,037 routed nets of the DEF in the SPEF, pins equal
``check_handoff_sdc.py``   187 constraint lines, one clock, 60 ports in both modes; no
                           unconstrained endpoint in function mode, 34,259 in shift
                           mode in both files (the registers behind clock gates)
``check_timing_view.py``   both corners within tolerance, table below
=========================  ================================================================

In shift mode the plain timer picked a spare flop,
``spare_x05y04_flop_1``, as the register nearest the mean clock arrival,
0.05 ps from the register that the source constraints pick. The spare flops
hang on the same tree as the others, so the budgets stand.

Differences of the views
------------------------

The delivered SPEF is the router's extraction. It reads more capacitance
than the sign-off's extraction of the same DEF, by about as much as in
release 1.0::

   capacitance against the sign-off on 125037 nets: ratio 1.16 at the median,
   1.06 to 1.44 from 5% to 95%; total 142276 fF against 129571 fF (+9.8%)

Release 1.0 read a median of 1.16, 1.06 to 1.42, and +9.6% in total.

The Liberty views against the sign-off (ps; the differences are the largest
over the ports, view minus sign-off and flat block minus sign-off):

=============================  ======  ========  =====  =========  =========  =========
Figure                         Corner  Sign-off  View   View diff  Flat diff  Tolerance
=============================  ======  ========  =====  =========  =========  =========
setup slack, west inputs       SS      122.8     105.8  -16.9      -11.5      20
hold slack, west inputs        SS      79.7      86.3   +18.4      +9.9       20
clock to output, max           SS      283.4     281.1  -2.3       -2.3       5
clock to output, min           SS      140.1     141.8  +2.2       +2.3       5
setup slack, west inputs       FF      287.5     280.3  -8.5       -4.2       20
hold slack, west inputs        FF      47.1      51.2   +9.1       +3.7       20
clock to output, max           FF      399.6     398.4  -1.2       -1.1       5
clock to output, min           FF      68.5      69.1   +0.9       +0.9       5
clock latency, midway          SS      286.1     285.4  -0.8                  10
clock latency, midway          FF      170.9     168.6  -2.2                  10
=============================  ======  ========  =====  =========  =========  =========

Input hold is still the view's largest difference, 18.4 ps optimistic at SS
against 17.9 ps in release 1.0, so the integration notes' advice stands:
time the west inputs with 25 ps of hold margin at the top. The clock pin's
capacitance reads 3.0 fF at SS and 3.5 fF at FF, in the view and in the
sign-off alike, against 10.8 and 11.3 fF in release 1.0, with the same
root buffer. Why the port's net is lighter was not looked into.

Not checked
-----------

As in handoff-01, there is no typical-corner view and no Liberty view of
shift mode. Whether the parent's router reaches the signal pins under the
blockages was not tried, and the LEF carries no antenna figures.
