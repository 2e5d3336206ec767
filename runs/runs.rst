Runs
====

Each row is a run that decided something. Slack is setup at the slow corner
in mode ``func`` unless the record says otherwise, and hold is the worst
hold slack over the corners that the run timed. Area is the standard-cell
area, without the six RAMs (8,427 um2). A dash means the run did not reach
the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-01
     - ``bba93c4``
     - synthesis
     - 128,202
     - +24 (estimate)
     - --
     - --
     - --
     - --
     - 17,786
   * - synth-02
     - ``f957ea6``
     - synthesis
     - 125,618
     - +11 (estimate)
     - --
     - --
     - --
     - --
     - 17,588
   * - place-01
     - ``54bfcc3``
     - timing-driven placement, global route
     - 129,647
     - -3.1
     - -3.3
     - --
     - 0
     - --
     - 20,010
   * - signoff-01
     - ``54bfcc3``
     - GDS, whole sign-off
     - 134,190
     - +30.6
     - 0
     - +6.8
     - 0
     - 0
     - 20,421
   * - signoff-02
     - ``54bfcc3``
     - GDS, whole sign-off, SIGNOFF PASS
     - 134,190
     - +30.6
     - 0
     - +6.8
     - 0
     - 0
     - 20,421
   * - signoff-03
     - ``54bfcc3``
     - clean checkout of ``25207cd`` to GDS, whole sign-off, SIGNOFF PASS
     - 134,190
     - +30.6
     - 0
     - +6.8
     - 0
     - 0
     - 20,421
   * - handoff-01
     - ``54bfcc3``
     - hand-off views of signoff-03, read back
     - 134,190
     - --
     - --
     - --
     - --
     - --
     - 20,421
   * - mutants-01
     - ``54bfcc3``
     - ``make ci`` of ``bfd14d6``: invariants and three mutant proofs pass,
       each fails on its bad input
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - release-1.0
     - ``54bfcc3``
     - clean checkout of ``bfd14d6``: ``make signoff``, then the release
       run, SIGNOFF PASS
     - 134,190
     - +30.6
     - 0
     - +6.8
     - 0
     - 0
     - 20,421
   * - mutants-02
     - ``54bfcc3``
     - proofs of ``18755a4``: all four survivors proved, each proof fails on
       its bad input
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - abort-01
     - ``54bfcc3``
     - ``d484b3a`` on release 1.0's layout: the function group with the
       abort run, every run item passing, SIGNOFF PARTIAL
     - 134,190
     - --
     - --
     - --
     - --
     - --
     - 20,421
   * - recovery-01
     - ``54bfcc3``
     - breakdown of release 1.0 by unit and cause: hierarchical synthesis,
       the release's power report, RAM use in the workload run
     - 123,145
     - --
     - --
     - --
     - --
     - --
     - 20,421
   * - recovery-02
     - ``84371f0``
     - synthesis and timing-driven placement of each change of release 1.1
     - 104,542
     - +19.0 (placement)
     - --
     - --
     - --
     - --
     - 16,462
   * - release-1.1
     - ``84371f0``
     - clean checkout of ``3aa1887``: ``make signoff`` and ``--release``
     - 104,536
     - +22.9
     - 0
     - +7.5
     - --
     - 0
     - 17,192
   * - handoff-02
     - ``84371f0``
     - hand-off views of release 1.1 read back
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - extraction-01
     - ``84371f0``
     - the flow's extraction of release 1.1 against the sign-off's, and the
       fit by layer
     - 104,536
     - +22.9
     - 0
     - +7.5
     - --
     - 0
     - 17,192
   * - release-1.2
     - ``84371f0``
     - clean checkout of ``e65dcbc``: ``make signoff`` and ``--release``
     - 104,536
     - +23.5
     - 0
     - +7.1
     - --
     - 0
     - 17,277
   * - handoff-03
     - ``84371f0``
     - hand-off views of release 1.2 read back, and the cause of release
       1.1's input hold
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - ir-slvt-01
     - ``84371f0``
     - IR hot spots and SLVT by stage of releases 1.1 and 1.2; trials of a
       grid fix and of the clock stage's repair on release 1.2, judged by
       the sign-off's IR and power steps
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - speed-01
     - ``84371f0``
     - release 1.2's netlist laid out at 800 ps, sign-off slack and clock
       checks; the 1.25 GHz grade's layout steps judged on the flow's
       reports
     - 104,536
     - +20.6
     - 0
     - +8.3
     - --
     - --
     - --
   * - release-1.3, 1.125 GHz
     - ``84371f0``
     - clean checkout of ``7ab67d5``: ``make signoff`` and ``--release``
     - 104,536
     - +22.0
     - 0
     - +8.9
     - --
     - 0
     - 17,209
   * - release-1.3, 1.25 GHz
     - ``84371f0``
     - clean checkout of ``7ab67d5``: ``make signoff GRADE=1250`` and
       ``--release``
     - 103,806
     - +12.0
     - 0
     - +8.5
     - --
     - 0
     - 17,271
   * - handoff-04
     - ``84371f0``
     - hand-off views of both grades of release 1.3 read back
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - clock-01
     - ``84371f0``
     - release 1.2 rebuilt with the sign-off's power step; the default
       grade's tree bound and cluster size tried to GDS, judged by the own
       clock check and the sign-off's power and slack steps
     - --
     - +11.6
     - 0
     - +8.9
     - --
     - --
     - --
   * - compact-01
     - ``84371f0``
     - the derivative's floorplan trials, judged at placement and global
       route (figures in the record)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - release-1.4, 1.125 GHz
     - ``84371f0``
     - clean checkouts of ``d004dc7`` and ``8322c93``: ``make signoff``
       with ``--release``; ``d004dc7``'s path report stopped on its
       agreement check, ``8322c93``'s passed
     - 104,536
     - +11.6
     - 0
     - +8.9
     - --
     - 0
     - 17,209
   * - release-1.4, 1.25 GHz
     - ``84371f0``
     - clean checkouts of ``d004dc7`` and ``8322c93``: ``make signoff
       GRADE=1250`` with ``--release``
     - 103,806
     - +12.0
     - 0
     - +8.5
     - --
     - 0
     - 17,271
   * - release-1.4, compact
     - ``84371f0``
     - clean checkouts of ``d004dc7`` and ``8322c93``: ``make signoff
       GRADE=compact`` with ``--release``
     - 104,536
     - +13.9
     - 0
     - +8.9
     - --
     - 0
     - 17,259
   * - scan-enable-01, 1.125 GHz
     - ``84371f0``
     - new layout with ``scan_en`` timed in mode ``shift``; clean
       checkout of ``636802e``: ``make signoff`` with ``--release``
     - 104,536
     - +11.6
     - 0
     - +8.9
     - --
     - 0
     - 17,209
   * - scan-enable-01, 1.25 GHz
     - ``84371f0``
     - the same layout change; clean checkout of ``57dba4b``: ``make
       signoff GRADE=1250`` with ``--release``
     - 103,806
     - +12.0
     - 0
     - +8.5
     - --
     - 0
     - 17,271
   * - scan-enable-01, compact
     - ``84371f0``
     - the same layout change; whole sign-off in its record run, then a
       clean checkout of ``57dba4b``: ``make signoff GRADE=compact`` with
       ``--release``
     - 104,536
     - +13.9
     - 0
     - +8.9
     - --
     - 0
     - 17,259
   * - handoff-05
     - ``84371f0``
     - hand-off views of the three builds of release 1.4 read back
     - --
     - --
     - --
     - --
     - --
     - --
     - --
