Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who had only the requirements and the plan. Each finding below has a
failing case worked through the plan, its severity, the fix that is now
part of the specification, and the test or run that covers it. A second
round of cases (S1 to S3) came from a later reading of the plan and the
requirements, a third (H1 to H6) from reading release 1.1 and its
hand-off views as a top-level integrator would, a fourth (G1 to G4 and
T4) from reading release 1.2's figures, hand-off and path report ahead of
a faster speed grade, and a fifth (J1 to J3) from reading release 1.3's
records and figures ahead of the compact derivative, a sixth (K1 to
K4) from reading release 1.4's README, integration notes and run
records, and a seventh (L1 to L3) from reading release 1.4's constraints,
layout scripts and floorplan check. The column "Status" says what has run so far:
covered means that every test in the row has run and passed, in part that
some of them have, and open that none has.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With one half pass of Wiener staging, pass-2 column halves four
       cycles apart and both banks held through cycle 7, each pass-2 patch
       loses a cycle: 34 cycles a period, interval 17, 66 Mpixel/s.
     - critical
     - Two half passes of noisy and pilot staging and a full pass of gained
       staging; noisy and pilot second passes back to back; inverse halves
       in consecutive cycles; a 32-cycle table with its bank map in the
       specification.
     - the schedule check script on the RTL's table (and once on a broken
       table); the workload run's pixel interval of 16
     - covered
   * - R2
     - The pass-1 threshold needs DC, which leaves the lanes with the 31
       coefficients it must threshold; the look-up, square root and
       multiply take two or three stages.
     - major
     - The patch mean is the rounded mean of the 64 pixels, known ahead of
       the transform, and the threshold comes from a pipelined side path.
     - every bench run against the model; placed timing of the gain path
       (run place-01: the square-root step has 12.8 ps to spare)
     - covered
   * - R3
     - No ASAP7 scan flop has a reset, so asynchronous reset and full scan
       cannot both hold.
     - major
     - Every register resets through D from the synchronized reset, gated
       flops carry no reset or have their gate forced on in reset, and the
       synchronizer's flops stay outside the chains.
     - the reset bench run; the four-state simulation after reset; the scan
       shift simulation; the crossings check (all on the final netlist of
       run signoff-01)
     - covered
   * - R4
     - A header sampled one edge before the block leaves reset is lost and
       its payload is parsed as a header.
     - major
     - Headers carry ``in_data[9]`` = 1 and payload 0; words before the
       release are ignored; payload without a header is forwarded, not
       applied, and reported.
     - the reset bench run (a packet straddling the release, and one in the
       first cycle after it)
     - covered
   * - R5
     - With frames counted only by pixels, one early pixel shifts the rest
       of the frame, refuses the next ``FRAME`` and loses frame 2.
     - major
     - A ``FRAME`` header always closes the open or flushing frame; an early
       pixel waits in a skid register; words in the flush are dropped; the
       minimum gap is 15 W I + 1 cycles.
     - the early and tables cases (run ``early,tables``), the short,
       flushframe and abort runs (the abort run closes frames at every
       phase of the schedule, run record abort-01), and the workload and
       narrow runs at the minimum gap
     - covered
   * - R6
     - Turned RAMs need 252 um of a 270 um edge and put their M4 pins on a
       horizontal edge.
     - major
     - All six RAMs stand unturned, the line-buffer pair at the west end
       facing east, each pair of RAMs of sums facing across its window.
     - the first placement and global route (run place-01, no overflow);
       the floorplan check script (orientation, pin sides), which fails on
       a turned RAM
     - covered
   * - R7
     - The unit estimates add to 57,500 cells at four lanes, and five lanes
       give neither a shorter interval nor four ports.
     - major
     - Four lanes; the planned size follows the first synthesis.
     - the cell count of the first synthesis (run synth-01: 128,202
       cells, so four lanes are kept and the planned size follows the
       count)
     - covered
   * - R8
     - A gain unit east of the lanes adds about 1,100 bits a cycle across
       the congested cluster.
     - minor
     - The gain unit sits inside the transform core with the lanes and the
       register file.
     - the congestion map of the first global route (run place-01: the
       cluster averages 40 to 60%)
     - covered
   * - R9
     - The platform's RAM model ORs a write into the old word, so a
       rewritten slot reads 0x3FF for 0x2A5 then 0x15A.
     - minor
     - The project's own RAM model, in which a write replaces the word,
       named for sign-off and used in every simulation.
     - the workload run, which rewrites every line-buffer and ring slot
     - covered
   * - R10
     - At full pass-1 weight, estimates averaging 1,041 overflow the 21-bit
       sum, and undershoot beside a dark edge adds negative terms.
     - minor
     - Every estimate is clipped to 0 .. 1023 before weighting, in the model
       and the RTL.
     - the extremes run (saturated field and a dark edge)
     - covered
   * - S1
     - Pixels at cycles 0, 16 and 33 (a legal gap) shift the next period of
       a static 32-cycle schedule against operations still in flight, or
       let passes overwrite entries whose reads were postponed.
     - critical
     - The 32-cycle table runs without pause from reset; a job starts only
       at a period boundary, with valid bits; its pixel windows are staged
       and held for the whole period.
     - the gaps run (random gaps of up to 20 cycles) and the early case
       (run ``early,tables``)
     - covered
   * - S2
     - An asynchronous clear on the synchronizer lets ``rst_n`` falling
       300 ps before an edge reach some output bits and not others, so a
       valid but corrupted word leaves the block.
     - major
     - ``rst_n`` enters an ordinary two-flop synchronizer on D, with no
       asynchronous clear, so assertion is timed like release; the minimum
       reset pulse is two cycles.
     - the reset run (reset in mid-traffic); the crossings check on the
       final netlist (run signoff-01)
     - covered
   * - S3
     - After line 15, pixels arrive at cycles 0 and 11. The second is early
       and waits in the skid register for its slot at cycle 16, and a
       refused table header arriving at cycle 16 is forwarded. Both words
       are due at the output at cycle 16 + D.
     - major
     - The skid register releases in the first cycle at or after the
       previous slot plus 16 in which no packet word arrives, so the slot
       moves to cycle 17. Later pixels at 27, 43 and on keep the interval
       and wait in the skid register until a longer gap.
     - the tables case (a GAIN header in the slot's cycle, and a NOISE header
       with a payload word in that cycle and the next) and the early case
       (a pixel arriving in the cycle in which the skid register is due),
       both in run ``early,tables``
     - covered
   * - H1
     - Release 1.1 narrowed the gain unit's noisy and gained staging to 13
       bits on the claim that a forward AC coefficient lies within -4,092
       to 4,092, three codes inside the field. The bound came from the
       model on extreme and random patches. A lane result beyond it would
       wrap in the staging.
     - major
     - The bound is derived in the specification (section Coefficient
       range) from the RTL's constants and roundings, and proved on the
       lane's RTL for every input in each pass's range. The design is
       unchanged.
     - proof ``lane_range`` and the range script, each failing on
       ``c4_1456.patch`` (``make check-proofs``, ``make check-proofs-bad``)
     - covered
   * - H2
     - The window adders of release 1.1 have no step operand, on the claim
       that no half adds in the cycle of a step. Only a bench assertion
       checked it, and frame closes at some phases move a step.
     - major
     - The claim is proved from reset on the core and both aggregations,
       with frame headers, closes and widths free. Two job rules that the
       proof needs are proved on the line buffer.
     - proof ``step_hits``, failing on ``early_step.patch``; ``pass2_jobs``
       with the two new rules (``make check-proofs``, ``make
       check-proofs-bad``)
     - covered
   * - H3
     - The test enable of a clock gate stuck at 0 shows only while
       ``scan_en`` is high, and no check had been run on it.
     - minor
     - The scan shift check takes a netlist with that gate's test enable
       tied low as a bad input. Chain 7 stays unknown at its output.
     - ``make check-own-bad`` on the stitched netlist and ``make
       check-final`` on the routed one
     - covered
   * - H4
     - Release 1.1's timing views read west-input hold 18.4 ps better than
       the sign-off at SS and 9.1 ps at FF. A top balanced to the views
       could miss hold at the block's inputs.
     - major
     - Not a derate: the view's input pins carried the whole input net as
       lumped load, and the delivered SPEF read 10% more capacitance. Each
       input now has a buffer at its pin, the clock root buffer sits at
       its pin, and the views are written from the sign-off's parasitics.
     - the view read-back at +2 and -10 ps, failing on a view without
       derates (``make check-handoff``, ``make check-handoff-bad``); run
       records handoff-03 and release-1.2
     - covered
   * - H5
     - The delivered SPEF, the layout flow's extraction, read 9.8% more
       capacitance than the sign-off's extraction of the same DEF, so the
       flow repaired and timed against load that the sign-off did not see.
     - major
     - The flow scales each routing layer's capacitance in its rules to the
       sign-off's (specification, section Extraction). The delivered SPEF
       is the sign-off's own extraction.
     - the parasitics read-back at 3% in total and at the median, failing
       on a copy 10% heavier; run record extraction-01
     - covered
   * - H6
     - The integration notes gave ``core_clk`` at x = 187.980, but release
       1.1's pins were placed again at the stitch stage and ``core_clk``
       stands at x = 180.876.
     - minor
     - The pin table is taken from the final DEF of release 1.2, whose pins
       equal release 1.1's.
     - reading of the final DEF against the notes (run record release-1.2)
     - covered
   * - G1
     - The static IR drop rose from 0.59% in release 1.1 to 0.87% in
       release 1.2 on the same grid. Rows and rails stop at each RAM's
       halo, the M5 straps repeat every 5.4 um regardless, and up to 5.4 um
       of rail past the last via stack is fed from one side. In both
       releases the clock tree's level-1 buffer stands 3 um past the last
       stack beside ``u_agg1.u_ram0``, and in 1.2 it draws 40.5 uA against
       32.3 uA.
     - minor
     - An M5 strap pair 0.3 um inside every row end beside a RAM that
       lies more than 1.5 um from a strap (``flow/pdn.tcl``), eight pairs
       on this floorplan. Whole sign-off runs of release 1.3 read 0.39% at
       1.125 GHz and 0.40% at 1.25 GHz.
     - run records ir-slvt-01 and release-1.3; ``scripts/ir_hotspot.py``
       (``make ir-hotspots``) on the sign-off run's voltage files
     - covered
   * - G2
     - The SLVT share rose from 7.9% to 10.6% of the cells, although the
       routed ECO repaired no setup. The setup repair of the clock tree
       stage ended in a step that sizes every cell of the block together
       and moved 4,647 cells to SLVT, most in ``u_agg1``, ``u_agg2`` and
       ``u_core.u_gain``. Cell leakage rose from 131 to 172 uW at TT.
     - minor
     - In the 1.25 GHz grade, each SLVT logic cell with 15 ps or more of
       setup slack after routing goes back to its LVT twin
       (``flow/vt_recovery.tcl``): 3.9% SLVT and 130 uW of cell leakage at
       TT. The 1.125 GHz grade keeps release 1.2's repair and ends at
       10.3% SLVT and 163.8 uW. A trial that repaired single cells of failing
       paths only ended at 6.9% SLVT on release 1.2's placement, but left
       a -71 ps scan enable path in a rebuilt layout, and was not taken.
     - run records ir-slvt-01, speed-01 and release-1.3;
       ``scripts/vt_by_unit.py`` (``make vt-by-unit``) on each stage's DEF
       and on both grades' final DEF
     - covered
   * - G3
     - The bench never takes the saturation arms of the lane's 14-bit
       rounding, and no proof covered an inverse transform. An inverse sum
       that wrapped in one of the lane's words, or a clamp that differed
       from the model's, would have gone unseen.
     - major
     - The inverse ranges are derived in the specification (section
       Inverse range) from the RTL's constants and roundings and the gain
       unit's rules. No word of the inverse can overflow, the saturation
       clamps as the model does. From a column-pass range that the script
       computes but no proof covers, a real patch stays within -6,401 to
       6,912 before the clamp. The design is unchanged.
     - proof ``inverse_range`` and the inverse range script, each failing
       on ``c6_792.patch`` and on ``saturate_low_only.patch`` (``make
       check-proofs``, ``make check-proofs-bad``)
     - covered
   * - G4
     - The pin table of the integration notes (section Outline and pins)
       was held to the final DEF only by reading, which is how
       ``core_clk``'s move in release 1.1 went unseen (H6). A mistyped
       figure, or a pin that the flow places again, would reach the top
       in the same way.
     - minor
     - A script reads each row of the table and compares it with the pins
       of the final DEF: edge, layer, exact position, span, pitch, order
       and the count of each group. Every pin of the DEF must be in some
       row, and the supply pins must equal their straps in SPECIALNETS.
       The table gave the M9 straps over the full height, but they end
       1.071 um inside the north and south edges, so the row now says
       over the core. Whether each scan chain's pins stand near its flops
       is not checked.
     - ``make check-pins`` on the final DEF of release 1.2, failing on a
       copy with ``rst_n`` one track east and on notes with one wrong
       position, a reordered bus, a position in words or a pin left out
       (``make check-pins-bad``)
     - covered
   * - T4
     - Release 1.2's path report put the capture clock of the lanes' worst
       paths about 40 ps before the launch clock, inside one lane's gated
       tree. At 800 ps a skew of that size would take 5% of the period
       from the lanes' deepest stages.
     - minor
     - No change. The 40 ps is counted before the reconvergence credit,
       and is mostly the 5% derate on the 300 ps of insertion delay that
       launch and capture share. Under each lane's clock gate the late
       arrivals at the 905 registers spread by 4.0 to 10.7 ps at SS, and
       the lanes' worst paths keep -8 to -15 ps after the credit. The tree
       builder keeps its 40 ps bound: a bound of 20 ps added 3,203 cells
       and 334 um2 and gave no slack. The gain unit's paths from a staging
       gate to ``product_stage`` keep -28 to -40 ps between two gated
       branches and met with +25.7 ps at 800 ps.
     - run record speed-01 (``make slack-classes`` on the sign-off's
       parasitics, with the spread under each clock gate)
     - covered
   * - J1
     - The default grade's rows in ``runs/signoff.csv`` came from its
       layout with the 40 ps tree bound, not from the released layout
       bound at 30 ps, so the record check compared the release with
       another layout (cell area 17,464 against 17,209 um2).
     - minor
     - Each build's rows are written by ``signoff run --record`` on the
       final layout that is released, and the release record states that
       each clean checkout's final DEF equals the recorded one, byte for
       byte.
     - run record release-1.4 (sha256 of each recorded and each released
       DEF)
     - covered
   * - J2
     - The default grade's clock power rose from 3.94 to 4.56 mW between
       releases 1.2 and 1.3 at the same clock, while its cell area fell,
       and per cycle its tree cost 11% more than the 1.25 GHz grade's.
     - minor
     - No change of the bound. The rise is in the ungated trunk, which
       switches at every edge: its 1,556 registers hung on 154 leaves of
       11 registers in the median, against 91 of 19 in release 1.2, after
       the pin table and the row-end straps (+0.317 mW), and the 30 ps
       bound then gave larger trunk buffers and 900 um more trunk wire
       (+0.310 mW). Every bound from about 31.2 ps up builds the lighter
       tree, which misses the own 60 ps check by 1.8 ps, so 30 ps stays
       as the least clock power that meets it. The compact derivative's
       tree takes 4.04 mW.
     - run record clock-01 (``make clock-tree`` on the sign-off runs of
       releases 1.2 and 1.3, four tree trials), run record release-1.4
       (clock power of all three builds)
     - covered
   * - J3
     - The default grade held 10.3% SLVT and 163.8 uW of cell leakage at
       TT, against 3.9% and 130.4 uW in the faster grade, because the
       post-route Vt recovery ran only in the faster grade.
     - minor
     - The recovery runs in every build. The default grade falls to 1.2%
       SLVT and 80.5 uW, and the compact derivative holds 1.3% and
       79.5 uW, with setup at SS +11.6 and +13.9 ps.
     - run record release-1.4 (``make vt-by-unit`` on each build's final
       DEF and sign-off power table)
     - covered
   * - K1
     - The integration notes said that their figures came from release
       1.4, but the Power table gave release 1.3's 42.4 mW and 20.3 mW in
       the RAMs, the Spare cells section's clock figures named no run, and
       the README and the notes gave release 1.2's equivalence figure
       (2,069 of 70,885 compare points left to random cycles) and DRC
       marker count without a run.
     - minor
     - Every figure of the README's Status, open list and Targets table
       and of the integration notes is release 1.4's, for each of the
       three builds, and names its run: the sign-off's ``report.json`` of
       each clean build, the path report, own checks and ``make
       vt-by-unit`` of the same ``make signoff``, or the views' read-back.
       Against the RTL, 2,056, 1,746 and 2,065 of 70,885 compare points
       rest on random cycles in the three builds; against synthesis every
       point is proved.
     - run record release-1.4 (sections Clock figures and Equivalence,
       DRC and extraction), run record handoff-05
     - covered
   * - K2
     - The README's Targets table gave release 1.3's figures (setup +22.0
       ps, SLVT 10.3%) and had no column for the derivative, and the
       project's clock check was quoted at 38.9 ps (run record clock-01)
       and 39.7 ps (run record release-1.4) for the same final DEF.
     - minor
     - The Targets table gives the three builds of release 1.4 against the
       requirements, and release 1.3's figures stand in release 1.3's
       section. The 39.7 ps was the path report's clock section, timed on
       the sign-off's parasitics; the own clock check times the flow's
       extraction and reads 38.9 ps. The check's figure stands against
       the specification's target, since it is what ``make signoff``
       judges; the integration notes give the path report's figures,
       timed on the delivered parasitics. The derivative's 60.0%
       utilization at the floorplan against the requirements' 50% is
       written as such.
     - run record release-1.4, section Clock figures (the check script run
       on both extractions of the same build)
     - covered
   * - K3
     - Every worst setup path of the three builds has 32 to 50 ps of
       capture-early skew, and the Vt recovery spends setup slack down to
       its 15 ps margin, so the worst slack (+11.6 to +13.9 ps) is set by
       the margin across many paths rather than by one unit, and any later
       change that adds delay meets a wall of near-critical paths.
     - minor
     - None yet. To be tried next: ``make slack-classes`` on the release
       1.4 builds, to split the 32 to 50 ps into the derate on the shared
       insertion delay, which the reconvergence credit returns, and real
       spread under the lanes' and aggregation units' clock gates; then,
       for the gates whose spread is real, delaying the capture branch by
       a buffer on its leaf net after the tree is built, and a trial of
       the recovery's margin at 20 and 25 ps, judged by setup slack
       against cell leakage at TT.
     - nothing has run for it
     - open
   * - K4
     - The derivative was routed from a placement at -71 ps with 3.3% of
       its die above 100% in global route, and its congestion peak at
       about (181, 115) um lies at the west face of ``u_agg1.u_ram1``,
       where that RAM's pins are. Spare cells near the peak may route
       poorly, or not at all, in a later metal-only change.
     - minor
     - None yet. To be tried next: a scripted metal-only change on a copy
       of the derivative's routed database that connects the spare
       groups nearest the peak into a few nets, routed incrementally and
       judged by router violations, detour and the sign-off's routing and
       slack steps; if they route poorly, a floorplan with a wider
       channel at that RAM's pin face, or the spare groups there moved
       out of the peak.
     - nothing has run for it
     - open
   * - L1
     - Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` held it at 1,
       so no path from it was timed in any mode or in the hand-off
       constraints, and the Vt recovery swapped the scan-enable tree's
       SLVT cells to LVT unchecked. A slow or skewed scan-enable tree would
       first show on the tester.
     - major
     - Mode ``shift`` no longer holds ``scan_en``, so its paths to all scan
       enables and clock-gate test enables are timed against 2,000 ps,
       setup and hold, at each corner, in the sign-off and the hand-off
       constraints. The Vt recovery leaves alone every cell it cannot time.
     - The scan-enable report in ``make report-paths``, which stops on the
       shift constraints with ``scan_en`` held high, and ``make
       check-handoff`` with ``--timed scan_en`` and its bad input; each
       stopped on release 1.4's constraints or hand-off and passes on the
       new layouts (run record scan-enable-01)
     - covered
   * - L2
     - The floorplan check failed only above the plan once the die size was
       set, so it passed 42.9% against the required 50% and could not fail
       on any later shrink of the netlist.
     - minor
     - The window is two-sided again in every build. The miss is listed in
       ``signoff/pending`` (``floorplan-utilization``) with each build's
       figure and cause, since the locked limits fix the die areas.
     - ``make check-floorplan``: open with the list, failing without it,
       with a figure that the row does not give, and with a row that has
       nothing under it (run record scan-enable-01)
     - covered; the miss itself stays open
   * - L3
     - The layout stages time with ``scan_en`` free, and the layout tool's
       timer then reads some function paths better than with ``scan_en``
       held low (+29.4 against +15.8 ps on a gain-unit path of release
       1.4's layout), so a repair can leave a function path short that
       only the sign-off finds.
     - minor
     - The Vt recovery judges in mode ``func``. None yet for the repairs.
       The cause is the layout tool's default timing of a gate's inputs
       that carry one signal as switching together: with it, freeing
       ``scan_en`` changes arrivals at 5,759 pins outside the scan-enable
       tree on release 1.4's layout, and timed one input at a time, as the
       sign-off's timer does, at none. To be tried next: the layout
       stages' repairs timed one input at a time, or each repair in mode
       ``func`` with the scan-enable paths repaired in a pass of their own.
     - ``make compare-scan-en`` on the final layouts (run record
       scan-enable-01); nothing has run for the repairs
     - open
