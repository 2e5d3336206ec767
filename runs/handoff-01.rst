handoff-01: hand-off views read back
====================================

The block goes to integration as four instances in an ISP, so its views
must work for a team that has none of our sign-off setup. Run: ``make
handoff``, ``make -j2 check-handoff`` and ``make check-handoff-bad`` with
the scripts that this record adds, on a copy of the clean build of commit ``25207cd``,
whose layout inputs are the same. ``SIGNOFF_RUN`` named that build's own
sign-off run, which ended in SIGNOFF PASS and read the same final DEF
(sha256 ``9955757f...``) and GDS (``6e4cd5d5...``) as delivered. Sign-off run ``full2``, of an
earlier build with a byte-equal DEF, gave the same figures in every check.
The layout was not rerun, since every stage stamp matched. ``make handoff``
took 73 s, and ``make -j2 check-handoff`` 10 minutes.

Views
-----

Four views changed. The others are copies of the final stage.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Before
     - Now
   * - ``dnr_func.sdc``, ``dnr_shift.sdc``
     - copies of ``constraints/``, which source the sign-off's
       ``/opt/signoff/sdc.tcl`` to count the port budgets from the mean
       clock arrival
     - written by ``write_sdc`` from the final database after its SPEF, so
       every budget is a number against one register's clock pin. The first
       line names the source file.
   * - ``dnr_slow.lib``, ``dnr_fast.lib``
     - clock-to-output arcs and clock latency without the derates
     - those tables scaled by the early and late derates (0.95, 1.05)
   * - ``dnr.lef``
     - M8 and M9 blocked over the whole outline, supply pins included
     - M1 to M7 blocked, M8 and M9 open except for the block's own straps
   * - ``dnr.v``
     - the router's netlist, with 181,634 taps, fill and decap cells
     - the same netlist without them, as the sign-off times it

The written constraints count from ``u_lb.p2_pilot[707]$_DFF_P_/CLK`` in
function mode and from ``u_agg1.capture0[119]$_DFFE_PP_/CLK`` in shift
mode. ``at_mean_arrival`` picks the register nearest the mean latency at
both corners. In shift mode the router's timer clocks the registers behind
the clock gates, which a plain OpenSTA timer does not while the test enable
is held at 1, so the gates' clock arcs are disabled while the constraints
are read. Otherwise the shift budgets would count from a gated register, and
every port would be unconstrained in a plain timer. The driving cell is
written without the slow library's name, so the file also reads at the
fast corner.

Read-back
---------

Each check is a script under ``scripts/`` that ends in one line with PASS
or FAIL, and ``make check-handoff-bad`` runs each on a broken copy of its
view.

.. list-table::
   :header-rows: 1
   :widths: 16 44 26 14

   * - Check
     - Compares
     - Bad input, seen to fail
     - Time
   * - ``check_abstract.py``
     - LEF size against the floorplan's outline and the GDS extent. Pin
       names, direction, use, layers and edge against the floorplan DEF, and
       each pin shape against the GDS pin shapes and labels (KLayout).
       Blockages on M1 to M7 over the whole outline and none over the M8 and
       M9 supply pins.
     - ``in_ctrl`` moved to the east edge
     - 20 s
   * - ``check_netlist.py``
     - The sign-off's input DEF (``report.json``) against the delivered
       DEF by hash. Ports, 134,196 instances, their cells and 539,880 pin
       connections against the sign-off's ``layout/final.v``.
     - ``clkbuf_0_core_clk/A`` on ``rst_n``
     - 12 s
   * - ``check_parasitics.py``
     - SPEF design and all 140,693 nets with their pins against the DEF,
       both ways. Net capacitance beside the sign-off's own extraction.
     - one pin of a net renamed
     - 20 s
   * - ``check_handoff_sdc.py``
     - The delivered file holds only SDC commands. Source and delivered
       file are each read in a plain ``sta`` session on the delivered
       netlist and SPEF at both corners, and compared by the constraints as
       written back, the clocks, setup and hold slack at all 60 ports, and
       the unconstrained endpoints.
     - ``constraints/dnr_func.sdc`` as delivered (sources a file)
     - 6.5 min
   * - ``check_timing_view.py``
     - The view in a wrapper in plain ``sta`` against the sign-off's port
       slacks at SS and FF, with the sign-off's budgets counted from its own
       reference register. The flat block on the delivered netlist and SPEF
       is timed alongside.
     - the view before the derate scaling
     - 3.5 min

Both modes' constraints read back the same, line for line, apart from the
reference register in shift mode, where the plain timer picked
``u_agg1.capture0[83]``, 0.22 ps from ours. The port slacks agree within
that. Function mode leaves no endpoint unconstrained. Shift mode leaves
27,114 in both, the registers behind the clock gates, which the sign-off
times through the gates with its own procedures.

The netlist is the sign-off's, instance for instance. The SPEF is the
router's extraction of the delivered DEF and matches it net for net, but it
reads more capacitance than the sign-off's extraction of the same DEF::

   140693 parasitic nets, 140756 DEF nets (140693 routed with two pins or more)
   capacitance against the sign-off on 140693 nets: ratio 1.16 at the median,
   1.06 to 1.42 from 5% to 95%; total 157357 fF against 143517 fF (+9.6%)

Liberty views against sign-off
------------------------------

The sign-off counts a budget from its reference register's late clock on max
paths and its early clock on min paths, so the check reads those two
latencies off the flat block and gives the wrapper the budgets as numbers.
Slacks are in ps, worst over the ports, and the differences are the largest
over the ports (view minus sign-off, and the flat block minus sign-off).

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - Figure
     - Corner
     - Sign-off
     - View
     - View diff
     - Flat diff
     - Tolerance
   * - setup slack, west inputs
     - SS
     - 132.1
     - 131.1
     - -17.6
     - -11.9
     - 20
   * - hold slack, west inputs
     - SS
     - 111.5
     - 129.4
     - +17.9
     - +8.4
     - 20
   * - clock to output, max (as slack)
     - SS
     - 297.5
     - 297.6
     - -1.9
     - +2.0
     - 5
   * - clock to output, min (as slack)
     - SS
     - 139.3
     - 140.7
     - +3.1
     - -1.9
     - 5
   * - setup slack, west inputs
     - FF
     - 292.3
     - 292.3
     - -8.7
     - -5.3
     - 20
   * - hold slack, west inputs
     - FF
     - 60.6
     - 62.3
     - +9.7
     - +4.7
     - 20
   * - clock to output, max (as slack)
     - FF
     - 415.3
     - 414.3
     - -1.8
     - +1.3
     - 5
   * - clock to output, min (as slack)
     - FF
     - 59.5
     - 61.1
     - +2.1
     - -1.1
     - 5
   * - clock pin capacitance (fF)
     - SS
     - 10.79
     - 10.95
     - +0.16
     -
     - 10%
   * - clock pin capacitance (fF)
     - FF
     - 11.25
     - 11.41
     - +0.16
     -
     - 10%
   * - clock latency, midway
     - SS
     - 281.2
     - 289.8
     - +8.6
     -
     - 10
   * - clock latency, midway
     - FF
     - 163.6
     - 167.7
     - +4.1
     -
     - 10

The sign-off's capacitance is its ``core_clk`` net plus the root buffer's
input, and its latency is midway between the earliest and latest register.
Before the scaling, the views' clock to output read up to 24 ps (SS) and
13 ps (FF) better than sign-off on both max and min, which would have
hidden hold misses behind the east outputs.

At the outputs 5 ps is enough, since view and flat block both stay within
3 ps. At the inputs the flat block alone is up to 12 ps from the sign-off,
because the router's SPEF reads more wire capacitance than the sign-off's.
The view parts further from the flat block as the edge at the pin slows.
A session run by hand, outside the check, gave the view the flat block's
own edge and driver delay at each pin (SS). The view then agreed within
1.4 ps at ``in_data[4]``, whose edge is 27 ps, but read hold 24 ps better
and setup 25 ps worse at ``in_valid``, whose edge is 82 to 101 ps. In the check's wrapper, where the buffer drives the pin's
capacitance alone, the view stays within 10 ps of the flat block. So the
tolerance at the inputs is 20 ps. The view is optimistic for hold at the
west inputs by up to 18 ps against sign-off, and the parent should time
those inputs with 25 ps of hold margin.

Not checked
-----------

There is no typical-corner view and no Liberty view of shift mode. Whether
the parent's router reaches the M4 and M5 signal pins under the blockages
was not tried, and the LEF carries no antenna figures. The delivered SPEF
is the router's, not the sign-off's, so timing on it differs from sign-off
by up to 12 ps at the west inputs. Since this run, ``make signoff`` runs
``check-handoff`` and ``check-handoff-bad`` after the sign-off, and the
views are redone when the content of an input changes.
