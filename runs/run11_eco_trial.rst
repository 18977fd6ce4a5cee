===================================================
Run 11: ECO stage trial on run 7's routed database
===================================================

Run 11 is the first pass of the ECO stage (``make eco eco-checks``, then
``signoff run signoff/sarez_scc_eco.toml``) on four threads. Its base is run
7's final database and scan order, taken in place of ``build/final`` and
``build/scan`` by links in the build folder, and its ECO revision is the
rounding patch of ``eco/rtl.patch``. It ran three times. Trial A, with the
stage of commit 95f8227, went through the whole sign-off run and failed
equivalence in one tile. Trial B, with the fix of commit 76632a5, was run
in a build folder of its own with the checks named in section 5. Run 7's
database has setup misses of its own, so these trials show how the stage
behaves and what it leaves, not a signed-off ECO. Trial C (section 6) ran
on run 15's routed database and closed the patch's timing there.

1. Patch
========

``make eco-synth`` gave 38,784 cells (30,723 without ABC's buffers), against
38,968 for the base RTL in run 7. ``eco_patch.py`` found the following
changes between the base database and the new netlist.

=====================================  ==============  ==============
Item                                   Trial A         Trial B
=====================================  ==============  ==============
Registers with a changed next state    42              48
Registers added                        1               1
Registers removed                      0               0
Cut nets in the base                   128             145
Logic cells copied                     215             258
Logic cells after the ABC remap        not run         231
Tie cells                              1               1
=====================================  ==============  ==============

The added register, ``u_grade_luma_gain.term_7[23]`` (``term_7[1][3]`` in
the RTL), holds bit 3 of the upper slope product in the luma gain tile. The
luma position is ``Y << 4``, so that tile's fraction has four zero bits and
bit 7 of its sum is that product bit. Truncation never reads it, and the
base synthesis dropped it. Rounding reads it, so the ECO needs the flop.

Trial A took the 16 ``value`` registers of grade_rotation and grade_hue_gain
and bits 9:0 of grade_luma_gain as changed. Bits 15:10 of the luma tile
change only when the rounding carry runs through bits 8 to 9 and more, which
no random word of the 2048 showed (the differing patterns halved with every
bit, from 694 at bit 0 to 2 at bit 9). The sign-off equivalence check found
all 16 luma registers different, because four nets that read the added
register had also been matched to base nets on their words. In trial B a net
that reads an added register is never matched and every register that reads
one is changed, which takes all 16 luma bits and 258 copied cells. The ABC
remap for area, with its buffering after it, brings that to 231, under the
limit of 250 with the flop, the tie and the antenna diodes.

Copying ABC's buffers as well gave 274 cells for a first draft patch, and
collapsing every buffer 211. The kept buffers are those that drive four or
more loads: without them a size-1 XOR gate drove the 17 saturation loads of
a tile, at 1.12 ns.

2. Layout of trial A
====================

``eco.tcl`` ran in 18 minutes, most of it in two detailed routes, and
``eco_final.tcl`` with the GDS in 35 seconds. The figures of the stage and
of ``make eco-check`` are given in the following table.

==============================  =============================================
Item                            Result
==============================  =============================================
Cells added                     220 (215 logic, 1 flop, 1 tie, 3 antenna diodes)
Cells removed                   186 (180 dead gates, 6 antenna diodes on their nets)
Base cells moved or resized     0
Added plus moved                220, at most 250
New gates sized up (long nets)  10
Nets touched and routed again   406
Router markers, antenna         0, and 0 after one diode round (3 pins)
Clock cells                     2,342, as in the base
New clock sinks                 1, on ``clk_trim_654`` (4 sinks before, 5 now)
Widest leaf                     8 sinks, as in the base
Supply shapes                   198,877, as in the base
Latency                         23 register stages to each of 33 outputs
Scan chains                     594 to 595 flops, the new flop in chain 4
Fill cells                      86,763 of the base back in place, 226 left
                                out under new cells, 345 new in the gaps
==============================  =============================================

Each part of ``make eco-check`` failed on its spoilt database, as the
selftest requires (251 cells moved, a trunk buffer moved, one VDD shape
deleted, the ``m_axis_tvalid`` register bypassed). The scan shift
simulation passed on every chain (65 or 66 bits compared on each, none
wrong), on the netlist of this trial with the tie net renamed by hand, as
the written netlist first declared the tie cell and its net under one name.

The new flop hangs on a stage-7 leaf of its own tile and sits among that
leaf's sinks, 197 um from the mean place of its fan-in. An earlier attempt
placed it at its fan-in, 233 um from the leaf's buffer.

``repair_antennas`` crashed (signal 11 in its diode placement) twice in the
ECO session and once in a fresh session on the routed ECO database. The
stage now places a diode beside each gate pin that ``check_antennas``
reports and routes those nets again in a further incremental round. All
reported pins were ``value`` inputs of grade_luma_gain, whose registers sit
in the middle band 240 um above their tile's channel.

Creating the patch before ``global_route -start_incremental`` left 66 new
nets without a global route and without wires, which the check for open
nets caught. The router now starts before the edits.

3. Timing of trial A
====================

The flow's extraction of the ECO database gave the following figures at
the slow corner (setup) and the fast corner (hold), func mode.

=====================  ===========  ===========  ===========
Database               WNS (ns)     TNS (ns)     Hold (ns)
=====================  ===========  ===========  ===========
run 7 final            -0.105       -0.181       +0.050
run 11 trial A         -0.105       -0.191       +0.050
=====================  ===========  ===========  ===========

The 44 endpoints of the patch have a worst setup slack of +0.791 ns, above
the 0.7 ns that the specification asks of the base revision's sum stage,
and a worst hold slack of +0.288 ns at the fast corner. No timing repair
beyond the sizing of new gates on long nets was needed, so none ran. The
four failing endpoints are run 7's own, on the stage-7 product paths of
grade_hue_gain and grade_rotation, which the ECO does not touch::

    u_grade_hue_gain.term_7[39]   -0.105  (run 7: -0.105)
    u_grade_hue_gain.term_7[38]   -0.039  (run 7: -0.038)
    u_grade_rotation.term_7[19]   -0.033  (run 7: -0.032)
    u_grade_hue_gain.term_7[17]   -0.013  (run 7: -0.006)

The few picoseconds lost there come from the detailed router, which also
reroutes untouched neighbours near the patch.

4. Sign-off of trial A
======================

``signoff run signoff/sarez_scc_eco.toml --out build/signoff/eco -j 4`` took
26 minutes and ended with::

    SIGNOFF FAIL sarez_scc_eco (not signed off): 21 passed; failed: gatesim,
    equiv, rtl, power, ir, slack, clocks, electrical, record; not applicable:
    lock, rebuilt, levels, faults

It passed design, size, structure, crossings, placement, grid, bench,
coverage, mutants, antenna, frozen, macros, parasitics, corners, LVS,
constrained, exceptions, SDC, routing, DRC (no violation, density not
checked by the command) and goals. Its ``[frozen]`` figures were 217 cells
added, 180 removed, 0 resized, 0 moved and 685 nets rerouted (the command
counts no antenna diode), so ``eco_cells_added_moved`` was 217 and
``eco_latency_cycles`` 23. The failures fall in three groups:

* The luma tile's wrong patch (section 1): equiv and rtl found the 16
  ``u_grade_luma_gain.value`` registers different, gatesim failed the
  workload, vector and edge tests on the final netlist (one pixel gave
  ``171fb928`` against ``170fb926``), and power and ir could not run
  because their workload fails on that netlist.
* Inherited from run 7: setup -0.105 ns on the four endpoints of section 3,
  shift hold -0.015 ns on the FIFO to table port path, 236 ps of clock slew
  on 7 qual_hue clock pins, fanout 9 on ``u_qual_hue.slope_live_0_6[0]``,
  and no row in ``runs/signoff.csv``.
* New: two base buffers (``place9380``, ``place9382``) that feed the luma
  tile's saturation reached 12 loads, because the patch hung ten new gates
  on each. ``eco_patch.py`` now gives the patch's loads a buffer of their
  own where a base net would exceed 8.

5. Trial B
==========

Trial B ran the stage of commit 76632a5 (the stage files are those
committed since) under ``BUILD=build/trial2``, with links to run 7's
database, and then ``signoff run`` on a copy of
``signoff/sarez_scc_eco.toml`` with ``build/`` replaced by
``build/trial2/``, with ``--only
frozen,equiv,structure,electrical,slack,bench,goals,antenna``. Its figures
are given in the following table beside trial A's.

==============================  ===============  ===============
Item                            Trial A          Trial B
==============================  ===============  ===============
Cells added (sign-off)          217              233
Cells removed (sign-off)        180              247
Cells moved, resized            0, 0             0, 0
Nets rerouted (sign-off)        685              778
Antenna diodes added            3                5
Equivalence                     FAIL (16 regs)   PASS
Frozen                          PASS             PASS
Setup WNS, slow (ns)            -0.105           -1.090
Setup TNS, slow (ns)            -0.191           -14.931
ECO endpoints, worst (ns)       +0.791           -1.090
Fanout over 8                   3 pins           5 pins
==============================  ===============  ===============

The equivalence check passed, so the patch is now right, and the cells stay
within the limit. Timing is not met: the ABC remap for area turned the luma
tile's copied adder into a ripple chain of about 20 gates, and the worst
path from ``u_grade_luma_gain.base_7[0]`` to ``value[14]`` misses by
1.090 ns at the slow corner, with 19 endpoints failing in that tile. ABC's
buffering after the remap put 10 loads on ``eco_cell_23`` and
``eco_cell_27`` (two ``sg13g2_buf_8``), against the limit of 8. The goals
check stopped on the die figures, which the checks left out do not measure.
``make eco-check`` on trial B passed: 238 cells added (the command counts
233, without the 5 diodes), 253 removed, none moved, the clock tree, the
supply wires and the latency of 23 as in the base.
The patch without the remap is 258 cells, which would break the limit of
250, and a delay-oriented remap (the project's ABC script) gave 295.

6. Trial C
==========

Trial C ran the stage of commits beac613 to bc70dc7 on run 15's final
database and scan order (the database continued by hand, with 0.000 ns of
setup WNS), linked as ``final`` and ``scan`` in the build folder
``build/c4``, on four threads. It was judged by ``make eco-check``,
``make eco-scan-sim`` and ``signoff run ... --only
frozen,equiv,electrical,slack,structure`` on a copy of
``signoff/sarez_scc_eco.toml`` with ``build/`` replaced by ``build/c4/``.

Trial B missed for two reasons. First, ``map -a`` maps for area alone, and
on the luma tile's copied adder it chose a ripple carry. The stage now maps
the copied logic with ``&nf``, which maps for delay and recovers area
within a relaxation of 15% over its best delay, and ABC's buffering is
held to 8 loads (its default of 10 gave trial B's two buffers of 10). A
delay target from the period would not serve, because ABC's own delay has
no wires (3.2 ns against about 5.6 ns of budget) and ``&nf`` ignored
``-D``. This gives 222 logic cells against 258 copied. The patch stage also
left the remap script out of its key and had reused trial B's patch.

Second, the value registers of a grading tile sit in the band above its
upper SRAM, while the copied adder sits in the channel below, and the
wires between them go around the macro. Placement estimates put the first
layout of trial C at +0.44 ns, but the extraction gave -1.498 ns, because
a ``nand3b_1`` in the luma channel drove 640 um of Metal4 and Metal5
around the SRAM (0.144 pF, 1.64 ns). The stage now sizes up new gates on
patch paths below +0.3 ns on placement estimates (48 gates), and then
buffers every net of more than 40 fF on such a path beside its driver. The
buffering runs first on global-route estimates, which saw only part of the
detour (-0.904 ns against -1.498 ns extracted), and then on the extracted
wires after the first detailed route. With the first round alone the worst
endpoint was +0.041 ns, so the second round is needed. A buffer beside a
wire buffer of the first round is not placed, as it left that wire as long
as before. One such buffer in an earlier layout held the luma tile at
+0.529 ns.

Run 15's database also showed two faults of the stage. The base carries 30
antenna violations of its own (it was built without antenna rounds), on
which the stage placed 31 diodes, over the limit, so only violations that
the base lacks are repaired now. In addition, the new flop took the scan
enable of its predecessor, which already had 8 loads, and a predecessor
with a full enable net is now passed over. The figures are given in the
following table.

==================================  ===============  ===============  ===============
Item                                Trial B          Trial C, first   Trial C
                                    (run 7)          layout
==================================  ===============  ===============  ===============
Logic cells of the patch            231              222              222
Gates sized up, wire buffers        not recorded     63, 0            63, 6
Antenna diodes                      5                1                2
Added plus moved (eco-check)        238              225              232
Added, moved (sign-off)             233, 0           not run          230, 0
Nets rerouted (sign-off)            778              not run          804
Worst patch endpoint, slow (ns)     -1.090           -1.498           +0.275
Luma, hue gain, rotation (ns)       luma -1.090      -1.498, +0.628,  +0.752, +0.632,
                                                     -0.576           +0.275
Largest fanout on patch nets        10               8                8
Route stage                         not recorded     837 s            1,210 s
==================================  ===============  ===============  ===============

The first layout's cell figures are from the stage's log. The slack
figures of trial C are from ``eco_final.tcl`` on the flow's extraction,
and a timing session on the sign-off command's own SPEF gave the same
three tile figures. The new flop has +2.718 ns, and the worst
hold slack on the patch endpoints is +0.38 ns.

``make eco-check`` passed, with 232 cells added plus moved, no base cell
moved, the clock cells and the supply wires (197,337 shapes) as in the
base, one new sink on ``clknet_1_0__leaf_clk_part_105``, and a latency of
23. ``make eco-scan-sim`` passed on every chain (65 or 66 bits compared on
each, none wrong), with the new flop in chain 4. The sign-off run took
71 s and ended with::

    SIGNOFF PARTIAL sarez_scc_eco (not signed off): 4 passed; open:
    electrical

Structure, equiv, frozen and slack passed. All 42 timing items of slack
passed, setup and hold at every corner in both modes (worst setup
+0.026 ns at ``u_blend.tdata[6]``, a base endpoint, and worst hold
+0.049 ns). An earlier run of the same checks failed only slack's pending
item, because nothing failed under the row ``sarez_scc_eco:slack`` any
more, and that row is removed. The electrical check found fanout and
capacitance within their limits and slew over the limit on 9 pins at the
slow corner and 4 or 6 at the others (worst
``u_command_fifo.storage[2][15]$_DFFE_PP_/D``, 2.946 ns against 2.507).
These are run 15's own pins: a timing session on its database reports the
same 9 pins and values at the slow corner, and no patch net is among them.

7. Open and unchecked
=====================

The ECO revision is not signed off. Trial C is the state of the committed
stage. The following are open.

* The slew misses inherited from run 15's database, and its 29 antenna
  violations that the stage leaves to the base (the antenna check was not
  run on trial C).
* Trial C was not run through gatesim, rtl, power, ir, DRC, LVS, clocks,
  antenna or goals. Trials A and B cover some of these on run 7's database.
* The thresholds of the stage (15% relaxation, +0.3 ns, 40 fF) were set on
  run 15's database, whose sum stage had +0.207 ns. The next base keeps
  0.7 ns there, so they should hold, but this was not run.
* A wire buffer goes beside its driver, so the wire around the SRAM stays
  as long as before and only gets a stronger driver. A copied gate moved
  to the registers' band, or a buffer at the macro's corner, would shorten
  it. The rotation tile's +0.275 ns is the least margin of the patch.
* The extracted round costs one more detailed route and extraction, about
  350 s here.
* The random words that guide the cut can miss a change, as trial A showed.
  Nets that read an added register are now safe by construction, but a
  change that adds no register and only moves a long carry would still rest
  on the words, with the sign-off equivalence check as the only guard.
* ``detailed_route`` reroutes untouched neighbours: 685, 778 and 804 nets
  were rerouted in trials A, B and C. The closing notes' special-net
  method, which holds other wires, was not tried.
* ``repair_antennas`` crashed on run 7's database, so antenna repair uses
  the stage's own diode placement.
