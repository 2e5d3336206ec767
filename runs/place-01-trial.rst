place-01: first placement of the full netlist
=============================================

Run: ``make place`` on the RTL of commit ``54bfcc3`` with the flow of
commit ``8eace00``, eight threads. Slow corner (SS, 0.63 V, 100 C), mode
``func``, scan flops and clock gates in, 5% derate and 27 ps setup
uncertainty, ideal clock.

Result
------

============================================  ===============================
Figure                                        Value
============================================  ===============================
synthesized cells                             123,151 (23,876 flops)
placed cells                                  129,647 (23,874 scan flops, 28 clock gates), 6,393 taps, 6 RAMs
die, core                                     329.40 x 164.70 um, 327.24 x 162.54 um
utilization at the floorplan, after repair    49.3%, 53%
SLVT share after repair                       6.4%
scan chains                                   16 of 1,492 or 1,493 flops
setup at placement                            WNS 0.0 ps, TNS 0.0 ps
setup on global routes                        WNS -3.1 ps, TNS -3.3 ps (2 endpoints)
global routing overflow                       0 after rip-up (65 edges at first), 16.3% of tracks used
============================================  ===============================

The placed slack is inside the -45 ps allowed at this stage. Worst paths on
global routes::

   start                          end                           slack  logic  buffers  wire
   u_agg1.entering[0]             u_agg1.staging[1][174]         -3.1    455      118   162
   gen_lane[2].u_lane.odd2[2]     gen_lane[2].u_lane.odd_halves  -0.2    619        0   156
   u_gain...noisy_half[253]       u_gain.product_stage[44]        9.9    609       77    45
   u_gain.u_level.threshold[4]    u_gain.count_stage[4]          11.2    531      178    45
   u_gain.u_level.root_partial[2] u_gain.u_level.sigma[0]        12.8    745        0    28

The two failing paths are wire. The pass-1 aggregation logic is split
around its RAM pair, so the first path runs 215 um for 87 um of distance,
and one lane flag reaches 38 ends across its lane. The deepest logic is the
square-root step of the noise level (24 gates, 745 ps) and the lanes'
butterflies (680 to 710 ps), which have 12 to 15 ps to spare.

Congestion
----------

The router's own global route has no overflow. The congestion map drawn from
the DEF shows bands at 80 to 100% where the line buffer's column buses enter
the lane cluster above ``u_lb.u_ram1``, under the pass-1 RAM pair and at one
spot in the gain unit. The lanes, register file and gain unit average 40 to
60%, and 9% of the cells in the lane registers' box are above 80%.

.. image:: place-01-placement.png
   :width: 600

Not done
--------

The per-unit congestion table had a pattern fault in this run and was not
used. The map is drawn by a second global route in the picture script, not
by the router's own.
