=======================================================================
Run 24: release 1.2
=======================================================================

Run 24 is the release run of release 1.2. ``make signoff RECORD=1
THREADS=8`` ran in a clean clone of commit ec8c27a with an empty build
folder and built and judged all three configurations (section 1). The base
revision and its project checks passed, the placement ECO missed setup by
0.013 ns as in run 23, and the metal-only revision missed as in run 23.
While it ran, development builds of the placement ECO on the same base
found the cause of the last 0.013 ns and mended it (section 2, commit
7b50047). The same command then ran again at commit 7b50047 in the same
clone and build folder (section 3): every base stage and the metal-only
revision's stages were up to date, and the placement ECO was built again.

1. Release run of commit ec8c27a
================================

The run started at 19:30 and ended at 22:43, after 3 hours and 13 minutes. The base stages took the
times in the following table, against run 23's stopped run and run 22's
release run, whose stage inputs up to ``clock_balance`` are the same.

==============  ==========  ==========  ==========
Stage           Run 22 (s)  Run 23 (s)  Run 24 (s)
==============  ==========  ==========  ==========
synth           41          73          57
place           214         432         260
grt             538         864         343
route           1,189       1,704       1,247
clock_balance   786         1,143       891
route_repair                            951
route_eco                               1,013
==============  ==========  ==========  ==========

The base was built after 86 minutes, and its final DEF is byte for byte
the development base of runs 22 and 23 (the build of commit 9d2eb84), on
which every development figure of run 23 and of section 2 was taken. The
flow's last stage read 0.000 ns of setup (clipped at zero), +0.059 ns of
hold, 43,067 cells and 54.09% utilization.

The following table gives the verdicts of the first pass.

======================  ===============================================  ======================
Configuration           Sign-off command                                 Project steps
======================  ===============================================  ======================
Base                    SIGNOFF PASS, 29 passed                          20 of 20 passed
Placement ECO           SIGNOFF FAIL, 29 passed, ``slack`` failed        15 of 15 passed
                        (-0.01307 ns, 1 of 7,771 endpoints)
Metal-only ECO          SIGNOFF FAIL, 28 passed, ``slack`` failed        14 of 15 passed, setup
                        (-0.70871 ns, 14 of 7,770 endpoints) and         without the fill
                        ``electrical`` (one SRAM data pin 0.2 ps over    -0.591 ns (listed)
                        its slew limit)
======================  ===============================================  ======================

The base's sign-off figures: setup +0.09024 ns (slow, func), hold
+0.05866 ns (fast), 53.216 mW on the workload, 38,845 synthesized cells,
274 excepted endpoints. The placement ECO repeated run 23's variant A
exactly: -0.013 ns at ``u_grade_hue_gain.value[0]``, 250 cells added (236
patch cells, 12 wire buffers, 2 diodes). The metal-only revision's flow
read -0.709 ns and -3.777 ns in all, as in run 23, and took 12 spare
diodes.

2. Placement ECO: the last 0.013 ns
===================================

In the first pass's ECO the failing path ends in the hue gain sum stage's
select: ``eco_cell_96``, an ``xnor2_1``, drives two buffers that drive the
16 select loads. The xnor2 stood at (1769.8, 737.1) um and the buffers at
(1636.3, 669.1) and (1616.2, 661.5) um, so it drove 45.6 fF and took
0.532 ns with a 0.629 ns slew. The stage had placed it at the mean place of
its drivers and loads, which with two input nets and one output net lies
nearer its drivers, and it cannot be sized up. Moving it beside its loads
in a session on the routed database, with placement estimates, raised that
endpoint's slack from +0.091 to +0.634 ns.

Each variant in the following table was built by ``make eco THREADS=7`` on
the development base (A repeated the first pass's -0.013 ns exactly at
seven threads).

==================================================  ==========  ======  ==========
Variant                                             eco_final   Diodes  Cells
                                                    (ns)                added
==================================================  ==========  ======  ==========
A: run 23's kept stage (first pass)                 -0.013      2       250
G: every new gate with more than 15 fF on its       -0.027      5       253
output tried at its loads' mean place and half
way, on placement estimates
H: a gate without a larger size, on a path          -0.008      5       253
below +0.3 ns with more than 30 fF, tried at
its loads' mean place on global-route estimates
H2: as H, sizing on extracted wires to +0.1 ns      +0.027      5       253
H3: as H2, ``repair_antennas -jumper_only``         stopped     -       -
before each detailed route
H4: as H2, antenna gates sized up where the         -0.002      1       249
violations outnumber the cells left
H5: as H4, antennas repaired also after the         +0.014      2       250
first detailed route (kept, commit 7b50047)
==================================================  ==========  ======  ==========

In G the placement estimates showed every patch path above +0.95 ns, so
only the sum of the slacks could guide the trial, and it moved one gate;
the global route then read -0.564 ns after its buffers, against -0.280 ns
in A. In H the move of ``eco_cell_96`` took the global-route estimate from
-0.280 to +0.006 ns, and four other candidates were refused (down to
-0.536 ns). The extracted wires then read -0.011 ns before the sizing pass,
against -0.369 ns in A. With the pass's target at +0.3 ns it sized 9
gates and 4 drivers to +0.306 ns on those wires, and the routed result
was -0.008 ns, with the luma gain select's ``xnor2_1`` (``eco_cell_150``)
taking 1.432 ns on a rerouted wire; with +0.1 ns (H2) it changed 6 and
the result was +0.027 ns. Both needed 5 diodes for violations of the
cumulative area ratio (up to 256 against 200) on long Metal3 and Metal4
runs to ``a21oi_1`` and ``xnor2_1`` inputs, 3 more than the cells left. In
H3 the jumper repair found no violation on the global routes, and the
detailed route after it stopped with DRT-1231 on pins the ECO had not
touched. In H4 the four violated gates that have a larger size took it,
one diode served the fifth, and the routes after the sizing moved the
result to -0.002 ns at the luma gain select. H5 repairs antennas once more
right after the first detailed route, so that the sizing on extracted
wires sees the sized gates: 4 gates sized and 2 diodes there, -0.160 ns
before the sizing pass, +0.126 ns after it, and +0.014 ns routed, with no
antenna violation left.

Checks of H5 on the development base: the ECO check script passed (250
added, 278 removed, 0 resized, 0 moved), setup without the fill was
+0.056 ns (slow, func), and ``signoff run signoff/sarez_scc_eco.toml -j 6``
passed 30 items and failed only ``record`` against release 1.1's figures
(setup +0.01402 ns, hold +0.05852 ns).

3. Second pass at commit 7b50047
================================

``make signoff RECORD=1 THREADS=8`` ran again in the same clone, pulled to
commit 7b50047, with the first pass's build folder, from 22:43 to 00:02
(1 hour and 19 minutes). Commit 7b50047 changes ``flow/eco.tcl`` and its
description alone. Every base stage, from ``synth`` to ``final`` and the
views, and every stage of the metal-only revision reported "up to date
(inputs unchanged)" with the first pass's keys, and the placement ECO's
``route``, ``final`` and views stages ran again. Its route stage repeated
H5's figures exactly (+0.014 ns, 250 cells added, 2 diodes). All 53 steps
ran: 51 passed, ``eco_metal_timing_without_fill`` was open (listed) and
``signoff_eco_metal`` failed.

==============================  =====================================================  ==========================
Configuration                   Sign-off command                                       Project steps
==============================  =====================================================  ==========================
Base                            SIGNOFF PASS, 29 passed                                20 of 20 passed
Placement ECO                   SIGNOFF PASS, 30 passed                                15 of 15 passed
Metal-only ECO                  SIGNOFF FAIL, 28 passed, ``slack`` (-0.70871 ns)       14 of 15 passed, one open
                                and ``electrical`` failed, as in the first pass
==============================  =====================================================  ==========================

The placement ECO's sign-off figures against the first pass's follow.

========================================  ==============  ==============
Figure                                    First pass      Second pass
========================================  ==============  ==============
Setup, slow, func (ns)                    -0.01307        +0.01402
Hold, fast (ns)                           +0.05854        +0.05852
Setup without the fill, slow (ns)         +0.107          +0.056
ECO cells added plus moved (goal)         248             248
Cells added (``make eco-check``)          250             250
Fill shapes changed                       86,680          75,947
Nets routed anew                          1,027           946
Largest scan port timing change (ps)      7.8             7.8
Power on the workload (mW)                53.219          53.218
========================================  ==============  ==============

The base's figures in the second pass equal the first pass's. Both passes
were written with ``RECORD=1``, so ``runs/signoff.csv`` holds the second
pass's figures of all three configurations.

4. Open after run 24
====================

* The metal-only revision misses setup by 0.709 ns at 14 endpoints and
  the slew limit at ``u_grade_rotation.u_bank0.u_sram/A_DIN[7]`` by 0.2 ps,
  and setup without the fill by 0.591 ns (``signoff/pending``). Its flow
  did not change in this run. The base meets that slew limit by 0.1 ps.
* The placement ECO passes by 0.014 ns. Its reroutes moved the worst
  endpoint by up to 0.3 ns between variants, so the margin says little
  about another base.
* The first pass's placement ECO (commit ec8c27a) was judged and failed;
  the release's placement ECO comes from the second pass alone, built on
  the first pass's base stages, which were not built again.
* H3's stop (DRT-1231 after ``repair_antennas -jumper_only``) was not
  followed further.
