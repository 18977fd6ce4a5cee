===========================================================
Run 22: release 1.2, synchronous reset assertion and spares
===========================================================

Run 22 lays out the RTL with the reset mend (commit f693507) together with
the spare plan's wire buffers, builds the ECO revisions on it and judges
them. It consists of a release run of commit 4aa6f07 (sections 2 and 3),
which was stopped once it had shown faults of the flow, and
development builds of the fixes in clones of main (sections 4 to 6). It did
not produce a release.

1. Reset mend and its tests
===========================

Each internal reset asserted straight from its pin, so the reset tree could
clear part of a unit before a clock edge and the rest after it. The command
FIFO's write port, the read tag counter and the SRAM pins have no reset and
loaded from the partly cleared unit at that edge. Commit f693507 samples
both edges of each reset port with a three-flop synchronizer, so the clear
leaves a flop just after an edge, and an early copy from the second stage
closes the FIFO write, the tag counter and the SRAM enables one cycle ahead
of the clear. The reset race bench (``make reset-race``) asserts each reset
0.3 ns before every edge of a table write, a table read, a commit and a
reset acknowledge (ring) and of a table write's execution (pixel), and
mid-cycle, with a group of registers cleared 0.6 ns before the rest of the
domain. Its results on the RTL before and after the mend are given in the
following table.

======================  =========  ====================  ===================
Sweep                   Cases      Failed, before mend   Failed, after mend
======================  =========  ====================  ===================
ring table write        64         4                     0
ring table read         192        1                     0
ring commit             32         1                     0
ring acknowledge        32         0                     0
pixel table write       18         11                    0
======================  =========  ====================  ===================

Before the mend a knot of curve 3 was written to curve 0 knot 0, or with
its last byte cleared, a table read went to curve 0 knot 0, a commit
carried CONTROL's reset value, and a pixel reset wrote a knot into the live
bank of curve 5 and moved the macros' enables inside their setup and hold
windows at 10 more edges. After it, 254 entries were checked, 1,041,408
macro words compared and 317,478 macro edges timed with no error.
``make reset-race-selftest`` takes the mend out of a copy of the RTL
(``tb/reset_mend.patch`` in reverse) and passes only when the bench fails
there. A variant with synchronous assertion but no early copy also passed
the 339 cases, so the bench does not show what the early copy adds.

The main bench judged every output 0 at once as a reset pin fell. It now
follows the synchronizers: outputs are judged 50 ps after the third rising
edge after the pin falls, and exactly three pixels are dropped after a
release. With it the base bench passed 11 of 11 runs and the ECO bench its
own, and ``signoff run --only coverage,mutants`` caught 30 of 30 mutants
and 19 of 20 in control logic (the survivor is the placeholder mutant that
``make formal`` proves harmless). The formal port check needed the early
reset in its island, its mutant edits by pattern instead of line number,
and induction lemmas on the synchronizer stages. CI (``scripts/ci.sh``,
empty HOME, four threads) passed 15 of 15 steps on a clean clone of
commit 4aa6f07.

The RTL change moved the patch's net names in the ECO netlist, so the
spare plan was made again by ``make spare-mix`` (commit 4aa6f07). The
patch's cones map to 85 cells in the rotation tile, 95 in the hue gain tile
and 88 and a flop in the luma gain tile.

2. Base revision
================

The release run (section 3) built commit 4aa6f07 from an empty build
folder on eight threads, and a development build of the same commit ran
beside it on eight threads, about 25 minutes ahead. Every stage has the
same figures in both, and the two final databases are byte-identical. The
stages are given in the following table (setup at the slow corner, with
the ECO provision's uncertainty on the sum stages up to ``route_eco``, hold
at the fast corner, func mode, each stage's own report).

==============  =================  ========  ========  ===========  ===========
Stage           Setup WNS / TNS    Hold      Cells     Utilization  Run time
==============  =================  ========  ========  ===========  ===========
reset_tree      0.000 / 0.000      -0.351    37,826    50.93%       30 s
spares          0.000 / 0.000      -0.351    38,919    51.48%       23 s
scan            -1.812 / -155.245  -0.492    39,946    51.91%       52 s
cts             -6.312 / -776.445  -0.344    41,355    53.45%       65 s
cts_repair      0.000 / 0.000      +0.045    41,615    53.66%       47 s
grt             -0.095 / -0.095    +0.050    42,920    54.04%       538 s
route           -0.376 / -1.166    +0.037    42,933    54.04%       1,189 s
clock_balance   -0.289 / -0.782    +0.086    42,956    53.96%       786 s
route_repair    0.000 / 0.000      +0.056    43,066    54.08%       932 s
route_eco       0.000 / 0.000      +0.059    43,067    54.09%       1,011 s
final           0.000 / 0.000      +0.059    43,067    54.09%       83 s
==============  =================  ========  ========  ===========  ===========

Global routing had no overflow, and every routed stage ended with no
marker. The scan and tree stages' setup is before repair, and their worst
paths are ``scan_en`` into the clock gates, which ``cts_repair`` buffers.
Against run 21 (43,251 cells, 54.25%) the final database has 184 cells
fewer. The spares stage placed 1,093 cells (12,274 um2) in 39 groups, 52
of them ``buf_8`` wire buffers in the tile groups. The hue gain channel
stayed clear of spares (46.3% at placement, 50.5% with them, against the
limit of 47%). The reset tree reached the 139 ``RESET_B`` pins and one
logic input at 0.337 ns of slew at the slow corner (bound 0.50 ns).

3. Release run
==============

``make signoff RECORD=1 THREADS=8`` ran in a clean clone of commit 4aa6f07
with an empty build folder from 10:07. Its steps are given in the
following table.

=================================  ==========================================
Step                               Result
=================================  ==========================================
build (base to GDS, views)         passed, 5,234 s
19 base project steps              all passed (scan shift through the six
                                   chains of 600 flops, clock check, layout
                                   targets, GDS layers, views, abstract
                                   trial, ECO provision, timing without
                                   fill, each with its selftest)
base sign-off command              SIGNOFF FAIL, 28 passed, ``parasitics``
                                   failed
eco_build                          passed, 665 s, but -1.240 ns at
                                   ``eco_final``
eco_changes                        passed
eco_changes_fail_on_bad_input      failed: the check passed a database
                                   spoilt in fill
=================================  ==========================================

The run was stopped at 12:46, in the ECO revision's scan shift step, since
every later result would be of a base and an ECO flow already known to need
a fix. The record item wrote the base's figures to the clone's
``runs/signoff.csv``, which was not taken into main.

The base's sign-off figures were setup +0.090 ns (slow, func), hold +0.059
ns (fast), 53.2 mW on the workload (typical), 0.09% IR drop, no DRC
violation, LVS clean, 43,067 placed cells and 54.09% utilization. The
project's clock check gave insertion delays of 2.394, 1.539 and 1.055 ns
and skews of 0.453, 0.316 and 0.229 ns (slow, typical, fast), the layout
check channel densities of 50.2%, 56.7% and 39.9% (rotation, hue gain, luma
gain; limit 60%), and timing without the fill +0.141 ns of setup and +0.053
ns of hold. The lowest 800 um window of Metal2 was 26.4%.

``parasitics`` found one net with partial parasitics at every corner,
``spare_grade_hue_gain_5_tie_low_3_level``. Its extracted resistor network
joins the tie to 7 of its 9 pins, and the other two, the inputs of the
spares ``spare_grade_hue_gain_5_09`` and ``_5_10``, only to each other. The
same split is in the SPEF of every stage from ``route`` on, so the first
detailed route left the net open, with no marker, and no later stage
routed it again. LVS passed.

The placement ECO missed setup by 1.240 ns at ``u_grade_rotation.value[12]``,
behind ``eco_cell_220``, an ``xor2_1`` that drove 2.2 ns of wire. The
patch has 236 cells, so the 250-cell limit left room for 4 wire buffers,
and this net was not among the first four. The ECO also routed 41,938 nets
again, so nearly all fill lay within 32 um of a changed route, and the
fill item of the ECO check could no longer fail on its spoilt copy.

4. Open nets
============

``flow/spef_opens.py`` reads a SPEF and lists every net whose resistor
network leaves a pin apart. On the ``route`` stage's SPEF of this run it
lists the tie net above (9 pins in 2 groups). The ``route_eco`` stage now
routes every such net again and stops if one is still open after its own
routing (commit 9d2eb84). Built again from ``route_repair`` in the
development clone, the stage's first round found the net, routed it again,
and no open net was left in any round, with the same timing (0.000 ns,
+0.059 ns, 43,067 cells).

The sign-off command on that base (``signoff run signoff/sarez_scc.toml -j
6``, not a ``RECORD=1`` run) passed 29 items, ``parasitics`` among them,
and failed only ``record``: 274 excepted endpoints against the 278 that
release 1.1 recorded. The reset ports now reach the data pins of the first
synchronizer flops instead of the reset pins of both, which is the likely
cause, not traced. Its other figures equal the release
run's.

5. Placement ECO
================

The ECO stage buffers long wires on the patch's paths only up to the
250-cell limit less a reserve for antenna diodes. With the reserve cut from
10 to 4 cells (run 19's ECO took 4 diodes, this run's none), and a new
driver sized up to its largest size once the buffers run out, the stage was
built three times on the development base, as given in the following
table.

=========================================  ==========  ===========================
Build                                      eco_final   Note
=========================================  ==========  ===========================
release run, commit 4aa6f07 (4 buffers)    -1.240 ns   rotation ``value[12]``
heaviest wires first (0fd9455)             not routed  4 buffers off the critical
                                                       nets, -1.814 ns estimated
path order, 10 buffers (006dde5)           stopped     20 nets left unrouted after
                                                       a sizing-only round
the same, that round routed (707e457)      -0.105 ns   TNS -0.166 ns, 4 endpoints,
                                                       6 pins over the slew limit
heavy nets first, 12 buffers (6eb5f3e)     -0.137 ns   TNS -1.083 ns, 16 endpoints,
                                                       ``electrical`` passes
=========================================  ==========  ===========================

The last build put 10 wire buffers in on global-route estimates (-1.814 to
-0.084 ns) and sized 2 of them up on extracted wires. It misses at
``u_grade_luma_gain.value[14]`` (-0.105 ns), whose last stage is an
``xor2_1`` with 1.45 ns on a long wire, and three hue gain endpoints by at
most 0.035 ns. Its sign-off, stopped after 23 checks, passed ``equiv``,
``frozen``, ``bench``, ``parasitics`` and ``gatesim`` among them, and found
it 0.105 ns short at 4 of 7,771 endpoints and 6 pins over the kit's slew
limit, the worst ``u_grade_rotation.value[5]`` at 3.309 ns against 2.507 ns
behind ``eco_cell_205``, whose long wire got no buffer. The kit's limits
bind whatever the slack, so the new cells' nets over 0.15 pF now come first
and 2 cells are kept for diodes (commit 6eb5f3e). That build put 6 buffers
on heavy new nets and 6 on the paths (-1.814 to -0.184 ns on estimates)
and ended at -0.137 ns, 16 endpoints of the hue gain sum stage, with
``electrical`` passing (``signoff run --only electrical,slack``). A further
step that sized every new gate on a failing path up one step once the
buffers ran out sized none, because those gates (``o21ai_1``, ``nand3_1``)
have no larger size in the kit, and it was not kept. The patch
has more long wires than the limit leaves buffers for, so the placement
ECO needs fewer patch cells or stronger new gates from its mapping, which
this run did not try. The ECO checks passed on the build of 707e457 with
841 nets routed again, and
the fill item's selftest failed its spoilt copy as it should, so the mass
reroute of the release run, on the base with the open net, was not seen
again. Its cause was not traced.

6. Metal-only ECO
=================

In the development build of commit 4aa6f07 the binder stopped on 84
``nor2`` gates for 83 free cells, so the release run would not have built
the metal-only revision either. The binder now
takes a free ``a21oi`` or ``o21ai`` with two inputs joined for a ``nor2``
or ``nand2`` short of free cells (commit 9e75f12). Two mappings of the
patch's cones were then built on the release run's final database
(byte-identical in both clones), on four threads, and are given in the
following table.

=========================  =====================  ========================
Item                       Depth first (&sopb)    Spare plan's mapping
=========================  =====================  ========================
gates bound                448 (140 freed)        268 (120 freed)
gates on the sparse grid   59                     2
deepest path               11 gates               20 gates
largest distance           1,566.4 um             151.0 um
free buffers taken         60                     48
worst, global-route est.   -1.146 ns              -0.739 ns
worst, ``eco_final``       -1.764 ns (TNS -35.1)  -0.721 ns (TNS -4.2)
=========================  =====================  ========================

The depth-first mapping needs more of some types than the plan holds near
the tiles, so it spills onto the grid. The flow now maps with the spare
plan's own script (commit 60b4178). The sign-off command on that build was
stopped after 18 checks: ``equiv``, ``frozen``, ``bench``, ``parasitics``,
``crossings`` and ``structure`` passed, ``slack`` failed (-0.721 ns,
``u_grade_hue_gain.term_7[11]`` to ``value[5]``, 16 of 7,770 endpoints
missing by 4.244 ns in all) and ``electrical`` failed on one pin
(``u_grade_rotation.u_bank0.u_sram/A_DIN[7]``, 0.5954 ns of slew against
0.5952 ns). Every miss is on the hue gain sum stage, whose channel is kept
clear of spares (46.3% at placement, 50.5% with them, against the 47%
admission limit), so its gates sit on spares outside the channel.

7. Open after run 22
====================

* No release run has passed, so release 1.2 does not exist. The next one
  must start from an empty build folder at a commit with the fixes above;
  the base's ``record`` item then takes the new figures.
* The placement ECO misses setup by 0.137 ns on the hue gain sum stage,
  and the metal-only revision by 0.721 ns on the same stage, whose channel
  stays clear of spares.
* Not run on the development builds: the whole ``make signoff`` (the
  project's ECO checks ran on the placement ECO of commit 707e457 only, and
  no hand-off views, GDS layer check or timing without fill were made of
  either ECO revision), and the sign-off command's ``drc``, ``lvs``, ``ir``,
  ``routing``, ``rtl``, ``mutants``, ``goals`` and ``record`` on either ECO
  revision.
* The mass reroute of the release run's placement ECO (41,938 nets) was
  not traced to its cause.
* The reset race bench cannot tell what the early reset copy adds over
  synchronous assertion alone (section 1).
