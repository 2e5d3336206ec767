compact-01: the derivative's floorplan at placement and global route
=====================================================================

This record finds a floorplan for the compact derivative (``make
GRADE=compact``): release 1.1's frozen netlist at 889 ps on a 278.64 x
139.32 um outline. Each trial ran the layout flow to the timing-driven
placement (``make GRADE=compact place picture``) at ``THREADS=8``, and was
judged by its global route. Trials that promised to close went on to the
routed layout. The specification's section Compact derivative describes
the floorplan that was kept.

Trials
------

Trial A took release 1.3's arrangement and channels as they stand, with a
placement density of 0.72 (0.74 in the timing-driven pass) for the denser
core. The placement estimate met, but global route read -93 ps: lane 3
had spread to both sides of ``u_lb.u_ram1``, so its paths from ``odd0`` to
``odd_halves`` crossed the RAM (an inverter drove 16.9 fF there). Trials B
and C narrowed the channels to give the transform core more width, and
each time another lane spilled into the corner south of ``u_lb.u_ram0``
and west of ``u_lb.u_ram1`` (the west pocket). Fencing the pocket for the
configuration and input registers (trial D) kept the lanes out, but every
table read then left the pocket through its 6 um mouth, and global route
overflowed. Trial E kept the pocket empty during global placement, which
put each lane in one piece and met within 11 ps at global route.

Trial E's layout left 56 shorts on M6 over ``u_agg2.u_ram0`` after
detailed routing, all within x 220 to 236 um and y 0 to 22 um. The nets
were the pass-2 staging rows, placed 60 to 90 um west of the pass-2
channel, and their drivers in the channel::

   net6392 rebuffer6392/Y (240.6, 8.1) -> u_agg2.gen_staging[0].rows[105] D (150.3, 8.1)
   net6414 rebuffer6414/Y (242.9, 1.9) -> u_agg2.gen_staging[0].rows[122] D (155.8, 2.2)

M6 is the one horizontal layer above the RAM, so the pass-2 window had
outgrown its 24 um channel. A 30 um channel (trial F) still spread the
window west; a 40 um channel (trial G) kept its reads in the channel and
routed with no violation. Its own clock check then read 96.8 ps of skew:
the RAM clock gate of ``u_agg2.u_ram0`` found only early taps near it
(-66 ps and earlier), so a gate whose taps all miss the registers' mean by
more than 30 ps now also tries the next eight leaf nets (trial H, 49.9 ps).
Trial I keeps release 1.1's 116 spare groups, which moved the placement
slightly.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at global route (ps)
     - Overflow
     - Die above 100%
     - Outcome
   * - A
     - release 1.3's channels (20, 30, 20, 30 um)
     - -93.2
     - 0
     - 5.8%
     - lane 3 split around ``u_lb.u_ram1``
   * - B
     - pass-1 and pass-2 channels 24 um, gap 6 um
     - -172.8
     - 0
     - 6%
     - lane 1 split around ``u_lb.u_ram1``
   * - C
     - and a line-buffer channel of 6 um
     - -87.5
     - 0
     - 6%
     - lane 2 split around ``u_lb.u_ram1``
   * - D
     - and the pocket fenced for ``u_cfg`` and ``u_in``
     - -833.1
     - 2,109
     - 11.4%
     - 205% at the pocket's mouth
   * - E
     - the pocket kept empty instead
     - -11.3
     - 0
     - 3.8%
     - routed, 56 shorts over ``u_agg2.u_ram0``
   * - F
     - pass-2 channel 30 um
     - -149.5
     - 0
     - 3.9%
     - pass-2 window still west of its RAM
   * - G
     - pass-2 channel 40 um
     - -33.8
     - 0
     - 2.9%
     - routed clean, clock skew 96.8 ps
   * - H
     - RAM gates may tap a farther leaf
     - (as G)
     - 0
     - 2.9%
     - clock skew 49.9 ps
   * - I
     - release 1.1's 116 spare groups
     - -71.4
     - 0
     - 2.8%
     - kept

Trial A's units picture (each unit's registers in its colour, the rest
grey), with lane 3 on both sides of the south line-buffer RAM:

.. image:: compact-01-trial-a-placement.png

The kept floorplan
------------------

Trial I's timing-driven placement holds 25,224 um2 of cells and RAMs (67%
of the core) after repair; global placement ran at a target density of
0.72 and the timing-driven pass at 0.74. Its global route has no overflow
and a total of 985,754 um of wire. The tightest gcell asks for 122% of
what detailed routing fills with ease, at (181.3, 118.6) um, over the west
pin edge of ``u_agg1.u_ram1``, and 3% of the die asks for more than 100%.
``make picture`` measured the congestion around each unit's registers
(mean and worst use of the gcells in the box of the middle 80% of its
registers, and the share above 80%, with gcells over RAMs left out)::

   unit               registers                    box (um)     mean    worst   over80
   u_in                     172    131    124    214    137    41.9%    97.1%    2.02%
   u_cfg                   1630    114    109    272    134    41.0%   100.0%    0.57%
   u_lb                    3335     45     45     91     98    48.1%    88.9%    0.18%
   u_core?gen_lane*        3624     38     13    114    126    44.4%    91.4%    0.17%
   u_core?u_rf             1796     66     39    104     98    48.5%    88.9%    0.10%
   u_core?u_gain           2643     73     43    133    101    46.6%    91.4%    0.08%
   u_core?u_sched            72    106    102    134    132    47.2%    83.3%    0.27%
   u_agg1                  4846    163     44    249    123    43.1%    91.7%    0.14%
   u_agg2                  5006    160      6    252     76    46.1%    91.9%    0.52%
   u_out                    175    240     93    268    126    36.2%    77.8%    0.00%

The register file, the requirements' known risk with its eight 112-bit
ports on 1,792 flop bits, sits in the middle of the core between the
line-buffer logic and the gain unit, at 48.5% mean use and 0.10% of its
gcells above 80%. The hot spots are the RAMs' pin edges in the pass-1 and
pass-2 channels and the input and configuration registers along the north
edge, none above 100% of its gcell.

.. image:: compact-01-congestion.png

Setup at SS on the placement's own global route, with the ideal clock
(``make GRADE=compact slack-classes-placed``), by unit and slack (ps, each
column from its bound up to the next)::

   setup endpoints within 100 ps at SS: 2645, worst -92.2 ps
   unit                  <-40   -40   -30   -20   -10     0    10    20    30    40    50    60    70    80    90    all
   gain                     4     .     .     .     .     8    35    23    21    15    16    27    44    57    59    309
   lane 0                   .     .     .     .     .     .     5    17    24    17    27    49    28    41    38    246
   lane 1                   .     .     .     .     .     2    14    10    23    24    17    29    39    40    35    233
   lane 2                   .     .     .     .     .     .     9    22    37    31    28    35    32    34    29    257
   lane 3                   .     .     .     .     .     .     9    20    21    20    26    30    31    34    55    246
   u_agg1                   .     .     .     1     4     3     1     1     2     4    15    21    51    87   229    419
   u_agg2                  40     2     2     2     .     3     8     9    21    19    24    39   123   267   197    756

Every one of the worst 300 endpoints is of class logic depth (median 19
cells). The misses are the pass-2 window's adders
(``u_agg2.gen_window[1].gen_column[7].gen_row[7].value``, -92.2 ps) and two
of the gain unit's variance code registers (-80.7 ps), whose wires the
placement estimate had taken shorter than global route does. The tree
stage's repair and the routing stage's repair at global route close them:
the routing stage read -95.9 ps before its repair and met after it, and
detailed routing ended with no violation. The lanes, which limited trials
A to C, sit 4.6 ps and more clear. The figures of the signed-off layout
are in run record release-1.4.

Not done
--------

The specification's section Compact derivative was written after these
trials, from the floorplan that was kept, and not ahead of the first run.
Trials B, C, D and F were not routed. Only trial E and the kept floorplan
were judged after detailed routing. The pictures were drawn by ``make
picture`` and scaled to 60% with ImageMagick's ``convert`` for this record.
