release-1.2: the signed-off block with its hand-off timing fixed
================================================================

Release 1.2 is commit ``e65dcbc``. Its RTL is release 1.1's (``84371f0``),
and so are the outline, pins, macro places, clock, constraints and spare
cells. Three layout changes made it:

* the flow's extraction rules scaled by routing layer (run record
  extraction-01), which the timing ECO and the final reports read;
* a buffer at each input pin but ``core_clk``, placed back at its pin
  after global placement;
* the clock tree's root buffer moved to the ``core_clk`` pin.

The views are written from the sign-off's own parasitics (run record
handoff-03). A fresh clone ran ``make signoff THREADS=8
SIGNOFF_JOBS=6`` and then ``signoff run signoff/dnr.toml --release -j 6
--out build/signoff/release`` on the same build.

Both ended in SIGNOFF PASS, in 64 and 41 minutes, with nothing unrun and
``signoff/pending`` empty::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check and every read-back of the hand-off views passed, and
each failed on its bad input. ``.ci/run`` passed on the same commit in a
fresh clone with an empty ``HOME`` (38 minutes, four threads), and a clone
of release 1.1 rebuilt to a DEF byte-equal to its release.

The same layout (DEF sha256 ``5d5a8b8dc45e...``) had passed ``make
signoff`` in the working tree before, and ``runs/signoff.csv`` was recorded
from that build.

Releases 1.1 and 1.2
--------------------

=====================================  ===========  ===========
Figure                                 Release 1.1  Release 1.2
=====================================  ===========  ===========
setup slack, SS, ``func`` (ps)         +22.9        +23.5
setup slack, FF, ``func`` (ps)         +287.5       +288.9
hold slack, SS (ps)                    +22.1        +21.5
hold slack, FF (ps)                    +7.5         +7.1
setup slack, SS, ``shift`` (ps)        +2,634       +2,649
synthesized cells                      104,536      104,536
placed cells                           118,212      118,999
cell area (um2)                        17,192.4     17,276.7
utilization (%)                        48.5         48.7
power at the workload, TT (mW)         41.66        41.57
clock power (mW)                       4.19         3.94
wire length (um)                       831,150      835,224
vias                                   1,141,213    1,149,729
static IR drop (%)                     0.59         0.87
clock insertion at SS, registers (ps)  290 to 324   271 to 308
skew over registers and RAMs, SS (ps)  38.7         40.4
west-input hold, view over sign-off    +18.4        +0.2
flow setup at SS, over sign-off (ps)   -11.5        +0.2
=====================================  ===========  ===========

The 787 more placed cells are the 14 input buffers that stay (the scan
inputs' buffers give way to hold buffers when the chains are regrouped),
76 more hold-margin buffers of the ECO (176 against 100), and the repairs
of a placement that the buffers changed. The ECO pads endpoints that meet
hold narrowly. On release 1.1's routed database, the fitted extraction
alone raised their count from 142 to 195, because lighter wires make the
data faster. The cell area rose by 84 um2. Clock power fell by 0.25 mW
and the insertion delay by about 19 ps at SS, with the tree built again on
the new placement and its root at the pin. The IR drop rose from 0.59% to
0.87%, under the 2% limit. Why it rose was not looked into.

Worst paths
-----------

Setup at SS, from the path report of the release build::

   start                                          end                                               slack depth    cell    wire    skew
   u_core.gen_lane[0].u_lane.odd2[1]$_DFF_P_/QN   u_core.gen_lane[0].u_lane.odd_halves[77]$_DFF_P_/D     23.5    23   785.2     5.7   -39.5
   u_core.gen_lane[2].u_lane.odd3[3]$_DFF_P_/QN   u_core.gen_lane[2].u_lane.odd_halves[79]$_DFF_P_/D     25.4    25   781.3     6.3   -41.4

Release 1.1's worst were in the gain unit (``noisy_half`` to
``product_stage``, +22.9 ps), now at +26.6 ps or more. Both are logic
depth, 19 to 25 gates with under 7 ps of wire, and the capture clock
comes about 40 ps before the launch clock. Hold at FF is set by shift
paths from a flop's output to the next flop's scan input, 7.1 ps in both
releases' worst five, with no gate between them and 24 ps of skew. The
flow keeps a 5 ps hold margin there.

What better correlation gave back
---------------------------------

With the fitted extraction the ECO read setup at SS as the sign-off does,
+23.7 against +23.5 ps, where release 1.1's flow read 11.5 ps less. In
neither release did the ECO repair setup: the flow closes setup before
routing on estimates, which keep the platform's wire values (a trial that
fitted them too missed setup by 1.9 ps after the ECO, run record
extraction-01). So no cell area was spent on setup that was not there,
and none could be taken back. The hold-margin buffers rose instead, as
above. Thin cells on the lane paths were not tried: their slack is 23 ps,
and the cell goal and power goal are met with room (17,277 of 18,380 um2,
41.6 of 58.0 mW).

Not checked
-----------

Timing at a top level was not run. The pin table of the integration notes
was compared with the final DEF by reading, not by a script.
