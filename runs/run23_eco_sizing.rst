=======================================================================
Run 23: placement ECO sized by trial, and the sign-off run's overlap
=======================================================================

Run 23 started the release run of release 1.2 and stopped it, because the
machine ran about 1.5 times slower than in run 22 and the whole run would
not have ended in the time available. Its other work was done in development
builds on run 22's development base (the build of commit 9d2eb84, whose
``route_eco`` stage routes again the spare tie net that the release run
left open, and whose sign-off passed every item but ``record``): the
placement ECO's sizing (section 2) and
a ``make signoff`` whose revisions overlap (section 3). It did not produce
a release.

1. Release run of commit f51ec37
================================

``make signoff RECORD=1 THREADS=8`` started in a clean clone of commit
f51ec37 with an empty build folder at 14:07. Its stages took the times in
the following table, against run 22's release run of commit 4aa6f07, whose
stage inputs up to ``clock_balance`` are the same.

==============  ================  ================
Stage           Run 22 (s)        Run 23 (s)
==============  ================  ================
synth           41                73
place           214               432
grt             538               864
cts             65                117
route           1,189             1,704
clock_balance   786               1,143
==============  ================  ================

Only one other job of up to eight threads ran beside it, and ``top`` showed
a third of the cores idle. Run 22's release run had built the base and run
its checks and sign-off command after 2 hours 18 minutes. Run 22's step
times give about 5 hours 20 minutes for the three revisions one after the
other, and 1.5 times that here, so the run was stopped after
``clock_balance``, at 83 minutes. Its databases were not judged.

2. Placement ECO: sizing by trial
=================================

On run 22's development base the placement ECO missed setup by 0.137 ns at
16 hue gain endpoints. Its worst path ran through ``eco_cell_96``, an
``xnor2_1`` that drives the sum stage's select through two buffers, with
0.918 ns on the xnor2: the stage had sized every new gate on a failing path
one step up per round, and so had taken the two buffers from ``buf_2`` to
``buf_16`` (0.016 pF of input each), while the ``xnor2``, which has no
larger size, was left to drive them. The stage now tries each new gate on a
path under +0.3 ns at every size of its family that the flow may use, and
keeps the size that gives the patch's endpoints the best worst slack, then
the best total negative slack, without adding a slew or load violation
(commit 074bc62). It does so on placement estimates and once more on the
extracted wires after the first detailed route. Each variant in the
following table was built by ``make eco THREADS=8`` on the same base;
``eco_final`` is the ECO's final stage after extraction.

===========================================  ==========  ==========  ======  ==========
Variant                                      eco_final   TNS (ns)    Diodes  Cells
                                             (ns)                            added
===========================================  ==========  ==========  ======  ==========
one step up per round (run 22, 6eb5f3e)      -0.137      -1.083      0       248
A: by trial, one pass on extracted wires     -0.013      -0.013      2       250
B: as A, passes repeated to +0.02 ns         -0.165      -0.944      6       254
C: as B, antenna gates sized, not diodes     -0.172      -0.985      1       249
D: antenna sizing inside each pass           -0.304      -3.331      1       249
E: as A, no diode reserve, antenna gates     -0.023      -0.036      1       250
sized up before any diode
F: as A, sizes also tried on global-route    -0.191      -1.563      3       251
estimates before the first detailed route
===========================================  ==========  ==========  ======  ==========

In A the placement estimates read +0.956 ns after sizing and the global
route -2.891 ns before its 12 wire buffers and -0.280 ns after; the extracted
wires read -0.369 ns, the sizing there gave +0.020 ns on the same wires,
and the routed result was -0.013 ns at ``u_grade_hue_gain.value[0]`` (one
endpoint). In B each further pass moved the extracted figure by up to
0.2 ns after its reroute (-0.013, then +0.017 ns), and the antenna check
then found six pins over the ratio, five of them on ``a21oi_1`` gates that
the sizing had taken down from ``a21oi_2``; their six diodes took the patch
past the 250-cell limit and the select nets' reroute left -0.165 ns. C and D
sized those gates up instead of placing diodes, which kept the cells under
the limit but loaded the select nets: D's passes ended at -0.164 ns on the
extracted wires and -0.304 ns routed. E gave the two reserved cells to
wire buffers (13 were placed) and sized five ``a21oi_1`` over the antenna
ratio up to ``a21oi_2``, leaving one diode on a base gate, and ended at
-0.023 ns. F read +0.698 ns inside its sizing on global-route estimates
and -0.343 ns once the changed gates were legalized and routed globally
again; its extracted pass ended at -0.018 ns, three diodes took it past
the limit, and it ended at -0.191 ns. Only A is kept. It was built a second
time from the committed script and repeated -0.013 ns, TNS -0.013 ns,
two diodes and 250 cells exactly. ``make eco-check`` passed on it (250
cells added, 278 removed, none resized or moved, clock cells as in the
base, fill changed only within 32 um of the ECO's wires, latency 23), and
``signoff run signoff/sarez_scc_eco.toml -j 6`` passed 29 items and failed
two: ``slack`` (-0.01307 ns, ``u_grade_hue_gain.term_7[8]`` to
``value[0]``, 1 of 7,771 endpoints) and ``record``, whose recorded figures
are still release 1.1's (``eco_cells_added_moved`` 248 against 230,
``excepted_endpoints`` 274 against 278, ``synth_cells`` 39,851 against
38,772), which a ``RECORD=1`` run rewrites. ``electrical``, ``equiv``,
``frozen``, ``parasitics``, ``antenna``, ``drc``, ``lvs`` and ``goals``
passed among the rest; hold was +0.059 ns.

What is left is on the select path: ``eco_cell_96`` (``xnor2_1``, 0.532 ns)
drives ``eco_cell_97`` (``buf_4``, 0.419 ns), which drives eight
``a21oi`` gates beside the value registers. The patch has no cell left for
another buffer there, since 236 patch cells, 12 wire buffers and 2 diodes
fill the limit.

3. make signoff with overlapping revisions
==========================================

``scripts/signoff.sh`` now runs the base's checks and its sign-off command
in the background while the ECO revision builds, and each ECO revision's
checks in the background while the next builds; each sign-off command
starts when the one before it has ended, so that with ``RECORD=1`` one at a
time writes ``runs/signoff.csv``. The GDS check's selftest writes its logs
into the revision's own folder (``GDS_CHECK_LOG_DIR``), the only shared
output that the checks had. The script was run as ``make signoff THREADS=8
SIGNOFF_JOBS=6`` in the development clone whose base and placement ECO
(variant C) were already built, so its build steps reused them.

It started at 16:01 and ended at 17:17, 76 minutes, of which the build
step took 151 s (the base's views written again) and the ECO build 187 s
(its views); the metal-only build took 1,653 s. Beside it ran a build of
the placement ECO and a sign-off command in another clone (section 2), so
up to about twenty threads shared the fifteen cores. Every step ran, and
the summary listed the 53 steps in the script's order: 48 passed and 5
failed, as given in the following table. None of the failures comes from
the overlap; each is a miss of the revision itself.

==================================  =================================================
Step                                Result
==================================  =================================================
``signoff``                         29 passed; ``record`` failed (excepted endpoints
                                    274 against release 1.1's 278), 1,311 s
``eco_timing_without_fill``         setup -0.045 ns without the fill (variant C)
``signoff_eco``                     29 passed; ``slack`` and ``record`` failed
                                    (variant C), 1,404 s
``eco_metal_timing_without_fill``   setup -0.591 ns without the fill
``signoff_eco_metal``               28 passed; ``slack`` (-0.709 ns, 14 of 7,770
                                    endpoints, 3.772 ns in all), ``electrical`` (one
                                    SRAM data pin 0.2 ps over its slew limit) and
                                    ``record`` failed, 1,390 s
==================================  =================================================

The ECO revision in this run was variant C, built before variant A was
chosen. Variant A, timed without the fill by ``scripts/check_fill_bounds.tcl``
alone, had +0.107 ns of setup at the slow corner. The three sign-off
commands ran one after another as planned (their logs end at 16:25, 16:48
and 17:16). Run one after the other, the same steps take about 170
minutes by the sum of their times here, so the overlap saved about 95
minutes. With the base build of run 22 (87 minutes at its speed, about 130
at this run's) a whole ``make signoff`` now takes about 3 to 4 hours.

4. Open after run 23
====================

* Release 1.2 still needs one whole ``make signoff RECORD=1`` in a clean
  clone.
* The placement ECO misses setup by 0.013 ns (``signoff/pending``).
* The metal-only revision misses setup by 0.709 ns (14 endpoints), setup
  without the fill by 0.591 ns and one SRAM data pin's slew limit by
  0.2 ps; nothing in its flow changed in this run.
