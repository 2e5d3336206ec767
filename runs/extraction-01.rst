extraction-01: the layout flow's extraction against the sign-off's
===================================================================

The layout flow extracts routed wires with the router's own extractor, and
the sign-off extracts the same DEF again with another extractor and the
same rules file of the kit. On release 1.1 (the clean build of commit
``3aa1887`` and its sign-off run, run record release-1.1) the two disagreed
by 9.8% in total. This run breaks the difference down, finds its cause,
and fits the flow's rules to the sign-off. Every figure below comes from
``scripts/compare_extraction.py`` on the final DEF, the flow's SPEF and the
sign-off's ``parasitics/SS.spef``, which is the same file at every corner.

Breakdown on release 1.1
------------------------

::

   nets compared: 125037
   total         142276 fF against     129571 fF  (+9.8%)
   grounded      108200 fF against      68283 fF  (+58.5%)
   coupling       34076 fF against      61288 fF  (-44.4%)
   resistance   37365874 ohm against  38048134 ohm (-1.8%)
   net capacitance ratio: median 1.164, 1.058 to 1.439 from 5% to 95%

By routed length the flow read 19% more on nets under 5 um (93,254 of the
125,037 nets), 9% more from 20 to 50 um and 2% less over 200 um. Per layer,
a least-squares fit of each net's capacitance to its length on each layer
and its via count gave (fF/um, and fF a via):

=====  ===========  ======  ========  =====
Layer  Length (um)  Flow    Sign-off  Ratio
=====  ===========  ======  ========  =====
M2     117,536      0.2048  0.1669    1.227
M3     220,924      0.1376  0.1250    1.101
M4     194,682      0.1782  0.1664    1.071
M5     143,363      0.1709  0.1603    1.067
M6     100,408      0.1540  0.1548    0.995
M7     54,238       0.1308  0.1373    0.953
via    1,141,213    0.0065  0.0046    1.428
=====  ===========  ======  ========  =====

Resistance per um agreed within 0.4% on every layer. Vias read 3.6% lower
in the flow, because the sign-off sets each cut layer's resistance itself.

Cause
-----

The flow's extractor grounds the coupling to wires on other layers and
keeps only same-layer neighbours as coupling, which explains the split
between grounded and coupling parts. Timing without crosstalk reads both
as load, so the split does not matter to the timer. The total does. The
extractor's context depth, the number of layers below and above a wire
that count for its capacitance, moves the total most:

=============================  =======  ======  =================
Flow extraction                Total    Median  5% to 95%
=============================  =======  ======  =================
default (context of 5 layers)  +9.8%    1.164   1.058 to 1.439
context of 3 layers            +9.0%    1.149   1.046 to 1.414
context of 2 layers            +7.9%    1.133   1.025 to 1.395
context of 1 layer             +2.7%    1.068   0.973 to 1.269
no context                     -11.9%   0.900   0.795 to 1.070
coupling reach of 1 track      +1.9%    1.082   0.953 to 1.365
older engine versions          +6.4%    1.117   1.029 to 1.359
=============================  =======  ======  =================

With no context the two extractors agree to within a uniform 12% on M2 to
M5 (ratios 0.876 to 0.904). The layers below and above add 39% to an M2
wire in the flow and far less in the sign-off, so the extra comes from the
context, and M2 carries the most of it because it runs over the cells' M1
pins. Short nets are mostly M2 stubs and vias between pins, which is why
they read 19% high. No single setting brings every layer and every length
into line, and the coupling reach and context trade one layer against
another.

Fit
---

The flow keeps the default extraction and scales each routing layer's
capacitance tables (coupling and fringe columns) in a copy of the rules
that each stage writes with ``scripts/scale_rules.py``. The first factors
were the sign-off's fitted capacitance per um over the flow's, and one
more round on the scaled rules refined them to M2 0.806, M3 0.910, M4
0.931, M5 0.935, M6 1.004 and M7 1.046 (``rule_factors`` in the settings).
On release 1.1's DEF:

::

   total         130638 fF against     129571 fF  (+0.8%)
   net capacitance ratio: median 1.014, 0.930 to 1.213 from 5% to 95%
   M2 1.001  M3 1.000  M4 1.001  M5 1.000  M6 1.000  M7 0.999  via 1.209

Nets under 5 um still read 2.1% high at the median, since no rule scales a
via. Nets of every length from 5 um up read within 1%.

Timing correlation
------------------

Worst slack of the flow's own final timing in mode ``func`` against the
sign-off's, on release 1.1's layout with its SPEF before and after the fit
(the sign-off run of release 1.1 in both columns), in ps:

=================  ========  ===========  ==========
Figure             Sign-off  Flow before  Flow after
=================  ========  ===========  ==========
setup, SS          22.9      11.4         19.3
setup, FF          287.5     287.4        291.2
hold, SS           22.1      22.1         21.9
hold, FF           7.5       7.5          7.4
=================  ========  ===========  ==========

The flow's ECO and final reports now read what the sign-off reads within
3.7 ps. The layout of release 1.2 (run record release-1.2) gives the same
agreement on its own sign-off run.

Estimates before routing
------------------------

Placement, the clock tree and global routing time their repairs on
estimates, which take the platform's wire values. A trial that let the
estimates follow the scaled rules saved 208 um2 of cells, but its final
setup at SS read -1.9 ps after the ECO, because the global routes estimated
lighter wires than were routed. The estimates were left as they are.

Not checked
-----------

The spread of single nets remains (0.93 to 1.21 from 5% to 95%), and it
moved the input paths of a trial layout by up to 10 ps in flat timing, so
the hand-off's views and SPEF are taken from the sign-off's own extraction
(run record handoff-03). The typical corner was not compared, and the
factors were fitted on one layout only.
