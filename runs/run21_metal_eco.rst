===================================================
Run 21: the metal-only ECO on a final base database
===================================================

Run 21 finishes run 20's base revision (spare cells and the reset tree) to
its final database and builds the metal-only ECO revision on it. It is a
set of development builds on eight threads (four for the metal-only
stages) in clones of main, seeded with run 20's stages where their inputs
are unchanged. It is not a release run, and none of its figures is signed
off unless this record names the sign-off command's verdict.

1. Base revision to its final database
======================================

Run 20's build (commit 7e41d85, whose base stages main kept unchanged
until commit 8cecb38) was taken on from its routed database. Its
stages after routing, with setup at the slow corner and hold at the fast
corner in func mode, are given in the following table. The sum-stage
registers carry the 0.95 ns provision uncertainty up to ``route_eco``.

==============  =================  ========  ===========  ===============
Stage           Setup WNS / TNS    Hold      Cells        Utilization
==============  =================  ========  ===========  ===============
clock_balance   -0.165 / -0.195    +0.160    43,114       54.10%
route_repair    0.000 / 0.000      +0.037    43,248       54.25%
route_eco       0.000 / 0.000      +0.053    43,253       54.25%
final           0.000 / 0.000      +0.053    43,253       54.25%
==============  =================  ========  ===========  ===============

The repairs after routing close the luma gain sum stage, which global
route had left 0.084 ns short under the provision. ``make signoff`` on this
build (section 6) passes the ``eco_provision`` step.

2. First metal-only build
=========================

``make eco-metal`` at commit 7e41d85 on that final database bound 261 gates
and the stage 7+D register (mean distance 46.3 um, largest 363.1 um), made
275 gates spares, took 15 spare diodes and routed to 0 markers and 0
antenna violations, with no cell added, moved or resized. Its patch
endpoints missed setup by 9.353 ns at the slow corner on extracted wires
(``eco_final``), all on the hue gain sum stage.

The worst path runs from ``u_grade_hue_gain.term_7[22]`` through 20
spare gates to ``u_grade_hue_gain.value[4]``. The binding had given two of
its gates an ``o21ai_1`` of the rotation tile (``spare_grade_rotation_3_22``,
351 um from its gate's place) and one of the sparse grid, each driving 300
to 500 um of wire at 1.6 to 1.9 ns a stage. On placement estimates the 15
gates inside the tile took 4.7 ns, about 0.3 ns each, so the restricted
synthesis's depth alone used up most of the 5.5 ns that the stage has
between the launching register's output and the capture.

3. Attempts
===========

Each attempt was judged on the same final database by the metal-only
stage up to routing, with placement estimates (``layer_rc.tcl``), at the
worst patch endpoint.

==  ===================================================  ==================
#   Change                                               Worst endpoint
==  ===================================================  ==================
0   run 20's binder (first build, section 2)             -4.468 ns
1   gates bound among their own unit's spares, the       -3.853 ns
    grid's and the 275 base gates that the patch frees
    (the old cones, at the places the old logic held):
    130 gates bound to freed gates
2   cones mapped for depth (``&sopb`` before ``&nf``):   -10.186 ns
    13 levels in place of 21 and 376 gates in place of
    261, ABC's delay 1.86 ns in place of 3.02 ns; the
    hue gain tile ran out of ``nand2_1`` and ``nor2_1``
3   binding refined by the depth-weighted wire length    -3.717 ns
    of the patch's nets (360,338 to 249,348 um)
4   setup repair with free buffers (spares and freed     -0.604 ns
    buffers) on the heaviest net of each failing path
5   as 4, base nets that the patch reads buffered for    -0.109 ns
    the patch's loads too (15 buffers)
6   as 5 with the area mapping of attempt 1              -0.282 ns
==  ===================================================  ==================

Attempt 2 needs more spares of two types than the tiles hold. The spare
plan was therefore derived again from the depth mapping (377 gates, 1,300
spares of 13,254 um2 in 44 groups, against 1,033 of 11,171 um2) and the base
built again from placement. It reached global route at -1.421 ns under the
provision on the rotation sum stage (-0.47 ns without it, against -0.084
ns in run 20), because the rotation tile's six groups of 47 to 49 cells
spread to 130 um from its operands, and the antenna repair then stopped
with ``GRT-0183`` (heap underflow) on the clock net ``clk_shift_113040``.
The base's spare plan was put back to run 20's, and the metal-only stage
maps for depth while the freed gates make up the types that the tiles lack.
Main's commit 45d2ad6 holds attempt 5 with the freed buffers' drive rule
(a freed gate serves only a patch gate of at least its drive), a 30 fF
threshold, and repair to +0.15 ns on estimates.

4. Metal-only build at 45d2ad6
==============================

``make eco-metal`` of commit 45d2ad6 on the same final database bound 376
gates, 153 of them to freed gates, and the stage 7+D register; 122 freed
gates were left dead as spares. The setup repair took 13 free buffers and
left the worst patch endpoint at -0.129 ns on placement estimates; no hold
delay cell was needed. The stage took 22 spare diodes and routed to 0
markers and 0 antenna violations, with no cell added, moved or resized.

On extracted wires the patch endpoints missed by 3.998 ns (TNS -37.714 ns),
now on the rotation sum stage: ``u_grade_rotation.term_7[19]`` to
``value[14]`` through ``spare_grade_rotation_3_15`` (2.6 ns) and the grid's
``spare_grid_4_2_08`` (1.7 ns). The patch nets' extracted capacitance
reached 0.37 pF at the slow corner (``eco_net_remap_306``, from a spare at
(1232.6, 820.3) um above the rotation tile's lower SRAM to
``value[0]`` at (1201.9, 669.1) um below it, 180 um apart); placement
estimates run straight across the SRAM. The flow's
own repairs after routing read global-route estimates for this reason
(flow notes, section 6). Commit 40c2bda routes the changed nets globally
before the repairs and makes both repairs read global-route estimates
(section 5).

5. Repairs on global-route estimates
====================================

Inside an incremental global-route session a net that an edit changed has
no route, and ``estimate_parasitics -global_routing`` gives it its pins'
capacitance alone: the stage's first version on global-route estimates
read the worst patch endpoint at +2.466 ns with no repair, against -3.998
ns once routed. A session of the router that had ended held the routes of
the changed nets (a test on ``net11876``: 3.6 fF in the session, 125 fF
after it ended). The stage now ends the incremental route after the patch
and after every edit, reads the estimate there, and starts a new session
for the next edit. The following attempts ran on run 21's final database
up to routing, at the worst patch endpoint on global-route estimates.

==  ===================================================  ==================
#   Change                                               Worst endpoint
==  ===================================================  ==================
7   attempt 5 on global-route estimates, before repair   -8.358 ns
    after repair (38 free buffers)                       -1.537 ns
8   the binder's distances go round the SRAMs            -1.339 ns
    (40 free buffers)
9   a free buffer's reach 150 um from the driver         -0.603 ns
    (39 free buffers)
==  ===================================================  ==================

The repair on global-route estimates first took the hold margin of 45
base endpoints that the patch does not reach, SRAM addresses among them,
since the first session's estimate (routes read back from the database's
guides) sets them apart from the later ones by a few ps, and it ran out of
delay cells. Hold now counts only the patch's own endpoints.

After attempt 8 the worst path ends in ``_47131_``, a freed ``xor2_1``
where the old adder stood, driving 0.296 pF round the rotation tile's lower
SRAM to ``u_grade_rotation.value[5]``, with no free buffer within 73 um of
it. The buffer's reach was then made 150 um whatever the net's box, since a
net round an SRAM is far longer than its box (attempt 9: -0.603 ns, 39
free buffers).

After attempt 9 the worst path ends in ``spare_grade_rotation_1_30``, a
spare ``xor2_1`` in the rotation tile's groups above its lower SRAM,
driving 0.262 pF (2.7 ns) round the SRAM to ``u_grade_rotation.value[4]``,
and every free buffer within 150 um of it is taken; the hue gain tile has
the same case at ``value[6]`` and ``value[15]``. The tile groups lie among
the operands above the lower SRAM and the ``value`` registers lie beside
and below it, so each of a tile's 16 outputs crosses round the SRAM, and
each such net needs a strong driver. The spare plan gives each tile group
one ``buf_8`` (six a tile), sized on the placement ECO's six wire buffers.
This is the cause that the next base must answer: a wire buffer for each
output bit of each tile (16 a tile), placed where the outputs leave the
groups. It is a change of the base's spare plan and was not built in run
21.

6. Sign-off of the base revision
================================

``make signoff`` (without ``RECORD``) ran in the clone of run 21's base at
commit c9745ce, whose base stages are run 20's, on eight threads. The
build and all 19 project steps of the base passed, ``eco_provision``
included. The sign-off command gave SIGNOFF FAIL for ``sarez_scc``: 26
passed, and four failed:

* ``grid``: 2,002 supply pins on no net, the VDD and VSS of every logic
  spare and spare tie (1,001 cells). The spares stage set them dont-touch
  before its ``global_connect``, which passes over dont-touch cells (its
  log held 1,000 ODB-0383 warnings before their limit). ``ir`` could not
  count their current and stopped with an error. ``flow/spares.tcl`` now
  connects the supplies first, sets the flags after, and stops if any
  spare supply pin is left on no net; run on run 20's reset-tree database
  it places the 1,033 cells with none left, and with the flags set first
  it stops on the 2,002 pins.
* ``electrical``: ``u_qual_sat.u_bank1.u_sram/A_DIN[18]`` has 0.643 ns of
  slew at the slow corner against the SRAM's 0.595 ns (0.431 against 0.38
  at the fast corner). Its net ``net11876`` runs from ``eco_buffer_013842``,
  a ``buf_8`` at (714, 828) um that an earlier round of ``route_eco`` put
  beside the driver, to the SRAM at (435, 268) and two cells near (826,
  151) and (701, 147). Each round of ``route_eco`` listed it as still over
  a limit after its fixes, since a driver of size 8 got nothing more.
  ``flow/route_eco.tcl`` now puts a ``buf_8`` among such a net's far loads.
  One round of the new stage on run 21's ``route_eco`` database put
  ``eco_repeater_0`` at (724.6, 210.1) um for the three loads and took the
  net off the list; the same round listed another net,
  ``u_converter.gen_carry[5].luma_q[4]``, as over a limit after it (section
  7).
* ``record``: cell area 612,910 um2 and power 54.159 mW against release
  1.1's recorded 599,500 um2 and 53.029 mW. The spares and the reset tree
  add the area; the record is written anew by the release run's
  ``RECORD=1``.

Everything else passed: structure, equivalence, the bench, crossings,
timing at every corner and mode, antenna, LVS and DRC among them. The
placement ECO's part of the run was stopped before its sign-off, since it
inherits the base's supply pins.

7. Base rebuilt with the fixes
==============================

The base was built again at commit 8cecb38 from run 20's placement (the
stages before ``spares`` are unchanged), on eight threads, with the spares'
supplies connected and the repeater of ``route_eco``. The spares stage
placed the same 1,033 cells with no supply pin left on no net. Every stage
repeated run 20's figures up to ``route_repair`` (grt -0.084 / +0.051 ns,
route_repair 0.000 / +0.037 ns). The first round of ``route_eco`` found
``_26930_`` and ``net11876`` over a limit, put ``eco_repeater_0`` at
(724.6, 210.1) um for the three far loads of ``net11876``, and left no net
over a limit after it; the next two rounds found none. The final database
has 43,251 cells at 54.25% and 0.000 / +0.053 ns.

``signoff run signoff/sarez_scc.toml`` (eight cores, without ``--record``)
on this build gave 29 passed and one failed, ``record``: cell area 612,860
um2 and power 54.158 mW against release 1.1's recorded 599,500 um2 and
53.029 mW, outside the record's tolerance, since the spares and the reset
tree add 2.2% of cell area. ``grid`` (7 of 7), ``ir`` (2 of 2) and
``electrical`` (19 of 19) now pass, and so do ``slack`` (42 of 42),
``equiv``, ``structure``, ``lvs`` and ``drc``. The release run's
``RECORD=1`` writes the new figures to the record, which is then not
judged. The project's own steps were not run again on this build; on run
20's stages (section 6) all 19 passed, and the two fixes change only the
spares' supply pins and one net's buffering.

8. Metal-only build on the rebuilt base
=======================================

``make eco-metal`` of commit 40c2bda on section 7's final database bound
376 gates (139 to freed gates) and the stage 7+D register, took 34 free
buffers and no delay cell, and reached -0.489 ns on global-route
estimates. It took 20 spare diodes and routed to 0 markers and 0 antenna
violations; the fill was redrawn in 1,431 tiles of 20 um. No cell was
added, moved or resized. On extracted wires the patch endpoints miss by
0.824 ns (22 endpoints, TNS -9.992 ns), against 9.353 ns in section 2.

``signoff run signoff/sarez_scc_eco_metal.toml`` (four cores) on it gave
the following, item by item, among others:

* ``equiv`` passed (6 of 6): the patched RTL's netlist pairs with the
  layout, the bound spare flop ``spare_grade_luma_gain_stage_7_01``
  included (design review, M2).
* ``frozen`` passed (9 of 9): ports, pins, pin order, outline, clock tree,
  placement and base layers, TopMetal1 and its vias, against the base's
  final database.
* ``bench`` passed (15 of 15) on the layout's netlist, with the ECO bench's
  lines separated by blanking (M1).
* ``slack`` failed: setup -0.824 ns at the slow corner in func mode,
  ``u_grade_rotation.term_7[9]`` to ``value[4]``.
* ``electrical`` failed: 14 pins over the slew limit and 3 over the
  capacitance limit at the slow corner, worst
  ``spare_grade_rotation_2_30/X`` with 364.6 fF and 4.67 ns driving round
  the rotation tile's lower SRAM to ``value[1]``.

The run's verdict was SIGNOFF FAIL with 28 items passed, ``goals`` among
them (10 of 10: no cell added or moved, latency 23 cycles), and three
failed: ``slack`` and ``electrical`` as above, and ``record``, which has no
row yet for this configuration (the release run's ``RECORD=1`` writes one).
``lvs``, ``drc``, ``antenna`` and ``grid`` passed.

Both misses are section 5's cause: the rotation and hue gain outputs cross
round their lower SRAMs behind spare cells of the smallest drive, with no
free buffer left near them.

The ECO revision's own checks of ``make signoff`` were run on this build
one by one, with ``ECO_OUT=build/eco_metal ECO_FROM=eco-metal-final
ECO_CELL_LIMIT=0`` and the base's scan order: ``eco-check`` passed (no cell
added, removed or resized, at most 8 sinks on a leaf, supply wires as the
base's, fill changed only within 32 um of the ECO's wires, latency 23
cycles at every video output, the base's 23; design review, M4) and its
selftest failed its damaged copies as it must; ``eco-scan-sim``,
``eco-clock-check`` and ``eco-layout-check`` passed. The views comparison,
the GDS layer check and the timing without fill were not run on it.

9. Placement ECO on the rebuilt base
====================================

``make eco`` on section 7's final database met setup (patch endpoints
+0.443 ns, 0.000 / +0.053 ns overall), and ``signoff run
signoff/sarez_scc_eco.toml`` gave 29 passed and two failed: ``record``
(release 1.1's recorded area and power, as for the base) and
``electrical``: ``eco_cell_121/X`` drove 0.323 pF round the rotation tile's
lower SRAM to ``value[0]``, 4.15 ns of slew against 2.507 ns and 322.8 fF
against 300 fF, on a path with slack to spare, which the ECO's long-wire
buffering did not look at. ``flow/eco.tcl`` now gives any net that a new
cell drives with more than 0.15 pF of wire a buffer whatever its path's
slack. Built again with it, the ECO added 224 cells, 12 wire buffers on
global-route estimates and 2 on extracted wires (worst patch endpoint
-0.185 ns before them), and 2 diodes, 240 in all against the limit of 250,
with no base cell moved; its patch endpoints end at +0.495 ns. The sign-off
command (``--out build/signoff/sarez_scc_eco_2``, four cores) gave 30
passed and one failed, ``record``: cell area 612,740 um2, power 54.171 mW
and the goal's 238 cells added or moved against release 1.1's recorded
599,170 um2, 53.041 mW and 230. ``electrical`` (19 of 19), ``slack`` (42
of 42), ``goals`` (10 of 10), ``frozen``, ``equiv``, ``lvs`` and ``drc``
passed. The ECO's own checks of ``make signoff`` were not run on this
build.

10. Open after run 21
=====================

* No release run of 1.2. ``make signoff RECORD=1`` from a clean checkout
  writes the three configurations' records; the base and the placement ECO
  then have no known miss.
* The metal-only revision misses setup by 0.824 ns and the slew and
  capacitance limits on the rotation tile's outputs (section 8). The next
  change is the base's spare plan: a wire buffer (``buf_8``) for each of
  each tile's 16 output bits, placed where the outputs leave the groups
  toward the ``value`` registers, built and judged at the metal-only stage
  before a release run.
* The metal-only revision's views comparison, GDS layer check and timing
  without fill have not been run.
* A first try at them here ran ``make gds-check`` and ``make views`` with
  four threads on the base's build of eight, whose stage keys hold the
  thread count, so both began to build the base again in the same folder
  and were stopped at global route. The base's final database was not
  touched; its earlier stages are stamped for four threads now.
