=========================================
Run 20: spare cells and the reset tree
=========================================

Run 20 is the first build of the base revision with spare cells and the
designed reset tree, and a first trial of the metal-only ECO on it. It is
a development build on eight threads from a clean clone of main, seeded
with the synthesis, floorplan, grid and placement of run 19, whose inputs
it shares. It is not a release run, and none of its figures is signed off.

1. Trials before it
===================

A first build (spares of commit 71a47e8, centred on each tile's ``value``
registers) ended global route at -1.047 ns, against 0.000 in run 19. The
worst path ran from ``u_grade_rotation.value[3]`` through ``_47842_``, an
``o21ai_1`` at (1341.6, 778.7) um, whose two loads stood 100 um away but
whose net read 0.197 pF (2.9 ns of slew) on global-route estimates. The
rotation spares filled the 40 um gap between the rotation and hue gain
tiles, which carries the wiring between the tiles and the band, and the
net was detoured round them. The build was stopped. The spares stage now
keeps every gap between neighbouring tiles clear, and the review of the
spare plan (design review, section 4) moved the groups to the change's
operands (P1), added a ``buf_8`` to each tile group (P2) and put each stage
gate's spare flops among its registers (P3).

A second build stopped at global route on ``ODB-0373``: ``repair_antennas``
tried to connect a diode to ``reset_tree_net_2_1``, which the reset tree
holds dont-touch. Commit 7e41d85 lifts the flag around antenna repair.

2. Base revision
================

Run 20 is commit 7e41d85. Its stages against run 19's are given in the
following table (setup at the slow corner, hold at the fast corner, func
mode, each stage's own report).

============  ===================  ===================  ========================
Stage         Run 19               Run 20               Cells (run 20)
============  ===================  ===================  ========================
reset_tree    (none)               0.000 / -0.278       37,967
spares        (none)               0.000 / -0.278       39,000
scan          -0.686 / -0.412      -0.768 / -0.412      40,028
cts           -1.851 / -0.252      -1.709 / -0.251      41,446
cts_repair    0.000 / +0.042       0.000 / +0.047       41,698
grt           0.000 / +0.050       -0.084 / +0.051      43,081
route         -0.189 / +0.030      -0.226 / +0.044      43,091
clock         -0.062 / +0.170      -0.165 / +0.160      43,114
balance
============  ===================  ===================  ========================

The reset tree replaces 22 buffers in 5 levels with 24 in 3 to 5 levels
below the test-mode select (140 sinks). On placement estimates with ideal
clocks its worst slew is 0.335 ns at the slow corner against the 0.50 ns
bound, recovery +3.843 ns and removal +1.421 ns (slow), and +5.424 and
+0.499 ns (fast). The placement repair's buffering had 0.891 ns, +2.597
and +0.776 ns (slow).

The spares stage placed 1,033 cells (11,171 um2, 0.50 points) in 39 groups.
The scan stage cut the chains to 600, 600, 600, 600, 599 and 599 flops,
with the 32 spare flops among them. Global route had no overflow. Its worst
path is the luma gain sum stage (``term_7[25]`` to ``value[14]``), timed
with the 0.95 ns of the ECO provision, so the sum stage stood 0.084 ns short
of its 0.7 ns there.

3. Metal-only ECO trial
=======================

The metal-only stages ran on run 20's routed database (the route stage,
before the repairs after routing and the fill cells) in a build folder of
their own, to try the binding and the rewiring. The patch's cones, mapped
to the spare types, hold 261 gates and one register. Every gate found a
spare of its type, at a mean distance of 46.3 um from the mean place of its
drivers and loads (largest 363.1 um). The register
``u_grade_luma_gain.term_7[23]`` took ``spare_grade_luma_gain_stage_7_01``
on the tile's stage 7+D gate. The stage found no cell added, moved,
removed or resized. 274 base gates were left without loads and became
spares, and 3 diodes were freed. The changed nets (712 with the wide-wire
nets of the upper tree) routed to no violation. The antenna check then
found 14 gate pins over the ratio on the patch's nets, which took spare
diodes 65 to 275 um away, and the stage was routing them again when this
record was written. The types used against those placed are
given in the following table.

============  ====  ======  ============  ====  ======
Cell          Used  Spares  Cell          Used  Spares
============  ====  ======  ============  ====  ======
a21oi_1       60    110     xnor2_1       31    67
o21ai_1       35    73      xor2_1        19    49
inv_1         50    115     buf_2         8     32
nand2_1       30    65      buf_8         0     13
nor2_1        28    63      sdfrbpq_1     1     32
============  ====  ======  ============  ====  ======

4. Not run
==========

No configuration of run 20 went through the sign-off command or the
project's checks. The placement ECO was not rebuilt on the new base. The
repairs after routing (``route_repair`` was running), the final stage, the
views and the metal-only ECO on the final database had not finished when
this record was written. The metal-only stage has no setup or hold repair
of its own yet, and a diode far from its gate may not clear the antenna.
