recovery-02: release 1.1's changes, one at a time
=================================================

Release 1.1 takes cells, area and power out of release 1.0 without
changing what the block does at its ports. Each change below is a commit
of its own, and each was judged by its own figures before the next one
went in. For every commit a checkout was synthesized and placed with
``make place THREADS=4`` (about 80 s), and the table gives the synthesized
cells and Liberty area (the six RAMs included, 8,255.6 um2), the layout
estimate of synthesis, the movable cell area after timing-driven placement
and the worst setup slack at SS after placement and after global routing.
The commit messages carry the same figures against the commit measured
before.

Synthesis moves by up to about 2,000 cells between builds of nearly equal
RTL, because any change of the text draws the mapping anew. The same
input always gives the same netlist, at any thread count. A step that
changes one unit is therefore judged by its unit's own cells as well,
which the commit messages give. From ``ef4912a`` on, the placed area
includes the 1,624 spare and tie cells (216.5 um2).

=========  ========================================================  =======  ========  ========  ========  =======  =======
Commit     Change                                                    Cells    Area um2  Estimate  Placed    Placed   Routed
                                                                                         ps        um2       WS ps    WS ps
=========  ========================================================  =======  ========  ========  ========  =======  =======
5509816    release 1.0's RTL (base)                                  123,151  25,862.3  +13       19,823.5  +13.7    -3.1
95f45c9    RAM wrapper: clock gate on ``ce``                         125,968  26,050.9  +10       19,987.4  -1.0     -2.4
f96fb48    line buffer: slot reads leave the unused RAM              122,508  25,757.8  +5        19,781.6  +22.9    +15.4
2f96450    configuration: gates per table entry and frame registers  121,027  25,737.6  +15       19,695.6  -2.3     +3.9
51c1061    line buffer: gates for queue, write data, staging         120,261  25,589.6  +11       19,554.0  +20.8    +21.1
6d8c00a    input unit: gates for slot position and outputs           121,960  25,770.0  +18       19,733.9  +18.3    +13.8
2470273    aggregation: rows r and r + 4 share one adder             117,308  25,228.3  +14       19,185.1  +7.5     +7.3
526ecc4    aggregation and divider: gates for load enables           112,603  24,857.7  +17       18,873.9  +25.5    +22.2
7290327    lanes: odd products from shared multiples                 109,485  24,556.2  +5        18,557.5  +24.0    +14.7
3d74351    lanes: stage registers without unused bits                111,239  24,716.6  +8        18,703.8  +18.7    +18.4
ef4912a    spare cells (layout only)                                 111,239  24,716.6  +8        18,717.2  +12.9    +11.2
af2e27f    line buffer: pass-1 window columns as complements         110,232  24,638.9  +12       18,590.4  +19.2    +17.5
64da8f9    line buffer: pass-2 window columns as complements         106,187  24,343.4  +9        18,370.0  +27.8    +24.7
9a07ef0    synthesis with the thin xp cells, area goal               107,944  22,844.1  -51       17,006.5  +17.5    +7.2
cffe7c7    layout may use the xp cells, delay cells barred           107,944  22,844.1  -51       16,911.5  +18.4    +9.7
65e6f31    aggregation: staging without row 7                        108,302  22,813.7  -11       16,849.5  +29.4    +27.3
350dbe7    aggregation: product register per pass                    108,197  22,833.1  -12       16,893.9  +24.0    +17.2
629aefa    gain: noisy staging without bit 13                        107,049  22,715.7  -68       16,744.1  +17.9    +8.4
8ddfec9    gain: product stage without saturation                    110,649  22,937.2  -12       16,896.3  +18.0    +5.9
c803f32    gain: gained staging without bit 13                       108,254  22,759.5  -11       16,808.0  +17.4    +12.8
0cabd14    lane: result register as its complement                   109,595  22,824.9  -11       16,813.7  +27.3    +19.7
4c76ae7    lane: operand register as its complement                  107,482  22,750.5  -11       16,684.2  +15.9    +9.4
0ff4cc4    aggregation: no step operand at the window adders         104,883  22,472.1  -30       16,454.6  +17.8    +7.2
84371f0    core: pass-2 window columns shared by both patches        104,542  22,447.1  -35       16,461.6  +19.0    +17.5
=========  ========================================================  =======  ========  ========  ========  =======  =======

The RTL is frozen at ``84371f0`` (the specification, section RTL freeze).
Its synthesized netlist has 104,542 cells, 58 under the goal of 104,600,
so any further RTL change has to be judged against that margin and the
synthesis spread above.

Causes
------

The breakdown of run recovery-01 named four causes. Each was taken as
follows, and ``make unit-breakdown`` on the frozen RTL gives the cells
that are left (window cells now counted by their new register names).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Cause
     - Release 1.0
     - Frozen RTL
     - What changed
   * - hold multiplexers of registers with a load enable
     - 6,091
     - 434
     - clock gates in place of load enables in the configuration, input
       unit, line buffer, aggregation and dividers
   * - window adders and step multiplexers
     - 19,381
     - 12,663
     - one adder for rows r and r + 4, and no step operand, because no
       half adds in the cycle of a step (a window invariant checks it in
       every bench run)
   * - lanes' constant products
     - 14,723
     - 14,026
     - odd products from the multiples 9x, 25x and 27x of each odd input
   * - inverters beside registers
     - 13,705
     - 6,617
     - complement storage where both sides gain (line-buffer windows,
       lane result and operand registers), and the inverting xp cells
       that synthesis may now use

The lanes' products and the read selection of the register file are
counted by the nearest register, so the complemented operand register
moved some cells between those two causes. Generated by
``scripts/unit_breakdown.py`` (``make unit-breakdown THREADS=2``) on the
frozen RTL::

   unit                 cells  area um2  from top      regs   load en  lane mid       inv      hold    window  products   rf read
   u_in                   618      84.1       121       170        68         0        34        68         0         0         0
   u_cfg                 1937     492.9        28      1437         0         0        17         0         0         0         0
   u_lb                  6191    1202.7        41      3323        99         0       349        99         0         0         0
   lane 0                9155    1038.4         0       905         0       673       556         0         0      3506       588
   lane 1                9129    1036.1         0       905         0       673       550         0         0      3531       585
   lane 2                9125    1033.1         0       905         0       673       553         0         0      3473       583
   lane 3                9169    1036.4         0       905         0       673       537         0         0      3516       585
   u_core.u_rf           1803     524.0         0      1792         0         0         1         0         0         0         0
   u_core.u_gain        13874    1744.6         0      2631       105         0       420       105         0         0         0
   u_core.u_sched         177      28.1        15        72        14         0        26        14         0         0         0
   u_core, rest          2362     253.2         0       340         0         0       496         0         0         0         0
   u_agg1               19274    2718.5        16      4691        62         0      1351        62      5982         0         0
   u_agg2               20213    2800.8       343      4935        70         0      1626        70      6681         0         0
   dividers              1123     134.1         0       156        16         0        87        16         0         0         0
   u_out                  353      62.1         1       175         0         0         0         0         0         0         0
   u_rst, ports            33       2.4        30         2         0         0        14         0         0         0         0
   total               104536   14191.5       595     23344       434      2692      6617       434     12663     14026      2341

No synthesis setting absorbs a register's inverter while the register
keeps its polarity, which the equivalence proof needs. Settings tried and
left out, each on the RTL of its day: a wire price of 0.1 or 0.25 on
signals read in both phases (111,382 and 110,908 cells with the xp cells,
against 111,239 and 109,403 without the price), synthesis without kept
registers (115,760 cells, more buffers for the merged copies), effort high
and eight tries (both kept the medium build, FLOW-047).

RTL trials that made the netlist larger and were not committed: the core's
estimate register as its complement (+2 cells, and +98 before the lane
registers were complemented), the line buffer's RAM write data as its
complement (+272), lane registers other than result and operand as their
complement (even terms +2,952, odd terms +1,899, stage-2 terms +1,779,
odd halves +428, even stage +1,746), the gain unit's pilot staging as its
complement (+1,293), the window cells as their complement (odd bits +714,
even bits +3,653, all bits +2,377), and nine other orders and encodings of
the operand selection (one gave 106,758 cells against the kept form's
107,153, with half its gain in the selection's own cone, so the kept form
was chosen on the cone). A clock
gate per RAM capture register gave 811 cells more.

What the changes rest on
------------------------

Every change keeps the values at the ports in every cycle. Each commit
message says how it was checked. For all of them the sign-off's design and
bench groups, the invariant check on all 12 bench runs and the equivalence
of the synthesized netlist with the RTL (``tools/equiv.sh``) passed. Three
of them rest on more than the RTL alone:

* The window adders take no step operand, because no half adds in the
  cycle of a step. The schedule gives it (a forced step comes two cycles
  after a job's last half, and the next job's first half at least 15
  cycles later, and a sweep step waits for the estimate pipeline to
  empty). The window invariant checks it in every bench run and fails on
  ``tests/faults/early_step.patch``. It is not proved.
* The gain unit's staging registers drop bit 13, because every lane result
  lies within -4,092 to 4,092 (DC within 0 to 8,182). The range was found
  with the model's integer transform on patches at the extremes of each
  constant's sign and on 20,000 random patches. It is not proved on the
  RTL, and the gain unit's narrowing was proved equal under it as an
  assumption.
* The aggregation product register is one bit narrower in pass 2, because
  a pass-2 weight is at most 31. That comparison was done by turning each
  register into an input and an output and proving the next states equal
  with ABC, after the equivalence tool gave no answer within 892 s.

What was not run per commit
---------------------------

Mutants, coverage and the proofs were run on the frozen RTL, not on each
commit (the verification document gives the figures). No commit before
the freeze was routed, except the three layout trials named in the
commit messages of ``bf22c38``, ``9a07ef0`` and ``cffe7c7``.
