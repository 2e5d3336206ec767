clock-01: clock power of the default grade, releases 1.2 and 1.3
================================================================

The block's clock, ``core_clk``, reaches 23,576 registers, 298 clock gates
and the six RAMs through one tree that the tree builder makes from LVT buffers
(``BUFx4`` to ``BUFx16f``), bounded by the skew limit and cluster size of
the layout settings. Between release 1.2 and release 1.3 the default
grade's clock power rose from 3.94 to 4.56 mW at the same 889 ps, and per
cycle its tree cost 11% more than the 1.25 GHz grade's. This record
measures the three trees, finds where the power went, and tries the tree
settings that the measurement points to.

Every power figure is the sign-off's at TT on the workload (``signoff run
signoff/dnr.toml --only power``), and the clock power is its ``clock``
group: the buffers and clock gates of the tree. ``make clock-tree
SIGNOFF_RUN=...`` splits that group by part. A buffer belongs to the trunk
when no clock gate stands between it and the port, so it switches at every
edge, and to a gated tree otherwise. The switching power of each net is
split by its load: wire capacitance from the sign-off's TT parasitics, pin
capacitance from the TT Liberty.

The three trees
---------------

Release 1.2 was rebuilt from its own commit (``e65dcbc``, ``make final
THREADS=4``), which gave a DEF byte-equal to the released one, and its
power step ran on it. Both release 1.3 trees are the release builds with
their full sign-off runs.

==========================================  ===========  ===========  ===========
Tree                                        1.2, 889 ps  1.3, 889 ps  1.3, 800 ps
==========================================  ===========  ===========  ===========
tree builder's skew bound (ps)              40           30           40
buffers in all                              1,280        1,484        1,373
buffers in the trunk                        172          308          280
  BUFx4, x8, x12, x16f                      8, 125,      113, 152,    166, 78,
                                            37, 2        42, 1        34, 2
buffers in gated trees                      1,108        1,176        1,093
trunk leaves, median registers each         91, 19       154, 11      172, 9
buffers from the port to most registers     6            5            6
wire of the trunk, M2 to M7 (um)            8,210        9,572        8,602
wire of the gated trees (um)                56,227       58,101       54,137
trunk capacitance (pF)                      2.816        3.130        2.900
  wire, buffer inputs                       1.056,       1.235,       1.106,
                                            0.166        0.252        0.208
  clock gates, registers                    0.837,       0.896,       0.826,
                                            0.757        0.747        0.760
own check: skew, latest arrival (ps)        40.4, 308    38.9, 308.7  45.1, 305.2
==========================================  ===========  ===========  ===========

The power of each part, in mW:

==========================================  ===========  ===========  ===========
Part                                        1.2, 889 ps  1.3, 889 ps  1.3, 800 ps
==========================================  ===========  ===========  ===========
trunk buffers, internal                     0.815        1.206        1.047
gated-tree buffers, internal                0.447        0.491        0.489
clock gates, internal                       0.218        0.223        0.238
switching at register clock pins            0.974        0.969        1.096
switching at clock gate pins                0.462        0.494        0.505
switching in the wire                       0.860        0.965        0.975
switching at buffer inputs                  0.142        0.194        0.183
RAM clock pins and leakage                  0.018        0.021        0.018
clock power                                 3.937        4.564        4.551
energy per cycle (pJ)                       3.500        4.057        3.641
==========================================  ===========  ===========  ===========

Of the 0.627 mW that release 1.3 added, 0.391 mW is the internal power of
the trunk buffers, 0.105 mW the trunk's wire and 0.052 mW its buffer
inputs. The gated trees, which carry most of the buffers and of the wire,
changed by less than 0.05 mW. The trunk counts for this much because it
switches at every edge. It drives 1,556 ungated registers (232 of them
spare flops) and the clock gates.

In release 1.2 the ungated registers hung on 91 leaves with a median of 19
registers each, 43 of them with 20 or more. In release 1.3 they hang on
154 leaves with a median of 11, so the trunk gained 136 buffers, most of
them ``BUFx4``. The cluster size (24) is far from reached there, and the
median span of a trunk leaf fell from 16.3 to 8.6 um.

Two things changed between the releases, and a build of release 1.3's
default grade with a 40 ps bound separates them (trial 40 ps below). With
the new pins and row-end straps alone the trunk already has 294 buffers,
153 leaves and a clock power of 4.254 mW (+0.317 mW). The 30 ps bound then
adds 0.310 mW more. The builder balances that tree to 14.1 ps instead of
31.2 ps, with larger trunk buffers (``BUFx8`` 98 to 152, ``BUFx12`` 29 to
42), 39 more buffers in all and 900 um more trunk wire. The 1.25 GHz grade
has the same small trunk leaves, so it costs 3.641 pJ a cycle. The default
grade costs 3.782 pJ with the same bound and 4.057 pJ with 30 ps. The gap
between the grades is mostly the bound. Which of the two layout changes
split the trunk leaves was not separated.

Trials
------

Each trial changed ``flow/settings.tcl`` on the default grade and was
built with ``make THREADS=4 -o build/place/dnr.odb final`` from one
timing-driven placement. ``-o`` is needed because ``flow/settings.tcl`` is
an input of every layout stage, so a setting change would otherwise redo
the flow from the floorplan. Then came ``make check-layout`` and the
sign-off's power and slack steps, the latter two only where the own check
passed. A trial that failed the own check was not timed.

============  =======  ========  ===========  ========  =========  =========  ===========
Bound (ps)    Cluster  Buffers   Own skew     Latest    Clock      Setup, SS  Hold, SS
                                 (ps)         (ps)      power                 and FF (ps)
                                                        (mW)       (ps)
============  =======  ========  ===========  ========  =========  =========  ===========
40            24       1,445     61.8, fails  333.1     4.254      not run    not run
35            24       1,445     61.8, fails  333.1     4.254      not run    not run
31            24       1,484     38.9         308.7     4.564      +11.6      +26.0, +8.9
30            32       1,473     63.0, fails  320.8     not run    not run    not run
============  =======  ========  ===========  ========  =========  =========  ===========

The builder's own tree at 40 ps has a skew of 31.2 ps, so any bound from
about 31.2 ps up leaves it unchanged. The 35 ps build gave a DEF
byte-equal to the 40 ps one. Its own check fails by 1.8 ps::

   clock pins: 23582, latency 271.3 to 333.1 ps, mean 306.2 ps, skew 61.8 ps
   earliest u_agg1.discard\[0\]$_DFFE_PP_, latest spare_x00y00_flop_0

The latest pin is a spare flop, but the spares are not the whole of it.
The check now counts the pins more than 60 ps after the earliest::

   pins over 60 ps after the earliest: spares 11, u_lb 19

The 19 are line-buffer registers (``u_lb.ram1_wdata``, up to 332.2 ps),
and the 11 spare flops belong to six spare groups in the south-west (up
to 333.1 ps). Without the spare flops the skew is still 60.9 ps. The
spare flop at the corner hangs six buffers from the port, behind a
``BUFx12`` whose net spans 140 um from south to north and a ``BUFx4`` that
drives a single ``BUFx8``.

A bound of 31 ps already gives the tree of 30 ps, with the same buffers,
latency and wire in the builder's report and the same clock power as
release 1.3. So the bound has two outcomes here, and only the tighter one
meets 60 ps.

Setup slack of the 31 ps build is +11.6 ps at SS against release 1.3's
+22.0 ps, although its tree is the release's. The flow has since added the
Vt recovery after routing to the default grade, which trades setup slack
for leakage. That it accounts for the whole 10.4 ps was not checked.

Clusters of 32 at 30 ps were tried because the gated trees' leaves are
full at 24 (median 20 registers, 410 leaves at 24). The builder's report
showed 11 fewer buffers, 20 fewer leaves and 1.8 mm less wire, and the
register slew fell from 45.4 to 38.9 ps. The RAM clock pins then lay
63.0 ps apart, so the own check fails::

   clock pins: 23582, latency 257.8 to 320.8 ps, mean 288.3 ps, skew 63.0 ps
   earliest u_agg1.u_ram1.u_macro, latest u_agg2.u_ram0.u_macro

Bigger clusters do not reach the trunk leaves in any case, because those
hold a median of 11 registers against a limit of 24.

Choice
------

The default grade keeps its 30 ps bound and clusters of 24, so
``flow/settings.tcl`` does not change. It is the only setting tried that
meets 60 ps, at 38.9 ps with 4.564 mW of clock power, and the 31 ps bound
gives the same tree. The 0.310 mW that the bound costs over the 40 ps tree
would be saved only if the lighter tree met the own check, and it misses
by 1.8 ps at 30 pins (19 line-buffer registers and 11 spare flops). The
other 0.317 mW came with release 1.3's pins and row-end straps and does
not depend on the bound.

The clock power of the three builds is 3.937 mW (release 1.2), 4.564 mW
(release 1.3, 889 ps) and 4.551 mW (release 1.3, 800 ps).

Not checked
-----------

No whole sign-off ran on any trial. The late pins' names and the skew
without spare flops come from a one-off listing with the own check's
arrivals, which the project does not keep. The 40 and 35 ps builds, which fail the
own check, got no slack step. Release 1.2's own check and slack are its
release figures, which were not run again. The cause of the smaller trunk
leaves in release 1.3, either the pin table or the row-end straps, was not
separated, and no sink cluster diameter was tried. The power split by load
rests on the share of each load in its net's capacitance, so it takes no
account of slew.
