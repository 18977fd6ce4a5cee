===============================================
Run 16: closure of the base revision, release
===============================================

Run 16 built the base revision with the designed clock tree through every
stage after routing for the first time, and then ran ``make signoff
RECORD=1`` for both revisions. It started as ``make final`` on eight threads
in a clean clone of commit e8bebd3. The repairs after routing failed or
missed in four ways, and each fix was committed and pulled into the clone,
which then ran again from the first stage whose inputs had changed. At
commit d390ec7 ``make signoff RECORD=1`` found every stage up to date and
ran the views, the project's checks and both sign-off runs. The ECO part
failed (section 4.1), and after its fix it ran again at commit 60db532,
release 1.0, whose base stages read the same inputs.

1. Stages
=========

The following table gives the flow's figures of the finished build. Setup
is at the slow corner and hold at the fast corner, in the func mode, with
the ECO provision's setup uncertainty on the grading tiles' sum registers
(0.95 ns in place of 0.2 ns) from placement to ``route_eco``. The final
stage reads the SDC as it is.

==============  =========  =========  ========  ========  ========  ===========
Stage           WNS (ns)   TNS (ns)   Hold      Cells     Util      Time (s)
==============  =========  =========  ========  ========  ========  ===========
cts_repair      0.000      0.000      +0.047    40,649    53.2%
grt             0.000      0.000      +0.053    42,058    53.6%     627
route           -0.352     -1.541     +0.038    42,081    53.6%     1,800
clock_balance   -0.323     -0.794     +0.153    42,088    53.5%     598
route_repair    -0.172     -0.172     +0.036    42,220    53.6%     1,093
route_eco       0.000      0.000      +0.050    42,253    53.7%     1,027
final           0.000      0.000      +0.050    42,253    53.7%
==============  =========  =========  ========  ========  ========  ===========

Global routing had no overflow, and every detailed route ended with no
marker and no antenna violation. The flow's own diode routine placed 49
diodes in the route, repair and ``route_eco`` stages.

2. Faults and fixes
===================

2.1 Antenna rounds after routing
--------------------------------

Runs 14 and 15 stopped in the repair after routing with DRT-0352 after
``repair_antennas`` had inserted its diodes. That command routes its diode
nets globally on its own and leaves their guides marked congested, which
the detailed router refuses. The flow now places a ``sg13g2_antennanp``
beside each reported gate pin, legalizes it with every other cell locked,
and routes the net through the incremental global route (commit e8bebd3).
Three trials ran the repair rounds from earlier balanced databases with it:

=====  =================================  ==========================================
Trial  Base and wide-wire rule            Result
=====  =================================  ==========================================
A      run 15, no rule                    round 1: 0 markers, 0 antenna violations
                                          (20 diodes); stopped to free the cores
B      run 14, rule and wires kept        DRT-0206 on clk_trunk_2 in the first
                                          detailed route, as in run 14
C      run 14, rule kept, its 28 nets     every round and ``route_eco`` clean;
       routed afresh in each round        final -0.007 ns
=====  =================================  ==========================================

The sign-off command on trial C's final database, without DRC and the
function checks, failed only setup (-0.0066 ns on two table port
endpoints). Its clock check read 2.298 ns of insertion delay and 0.415 ns of
skew at the slow corner. The repairs now keep the rule and route its nets
afresh (commit ee31fce).

2.2 New nets without parasitics
-------------------------------

Trial C's first repair round ended at -2.741 ns. The repair sessions read
the extraction only, so the resizer judged every new net by wire-load
models (EST-0027), and repair_design drove a 0.2 pF scan-enable net with a
``sg13g2_buf_1``. Placement estimates are now made before the extraction is
read (commit bcec909). On that round's database repair_design alone then
took the worst path from -2.741 to -0.921 ns.

2.3 Detours of the incremental global route
-------------------------------------------

Run 16's second repair round ended at -0.750 ns, from -0.256 ns before it.
The incremental global route, with the full route's capacity reduction of
0.3, sent touched nets round its own overflow. Net ``_20558_`` from the table
port to the ring node took guides about 700 um long for 91 um between its
pins (0.144 pF, 3.2 ns of slew). The repair sessions now route without the
reduction (commit df0d9a1), and the repair stage ended at -0.172 ns on one
endpoint.

2.4 The last endpoint
---------------------

That endpoint, ``u_table_port.response_data[24]``, ends a path from the
table port's read curve select through the response multiplexer, whose nets
cross the middle band and route round an SRAM, to a register placed about
900 um away near the ring node. The following table gives the tries on it.
The figures of the third and fourth tries are the stage's own report, which
still carries the 0.15 ns of retry uncertainty on that endpoint.

=====  =================================================  ===================================
Try    ``route_eco``                                      Result
=====  =================================================  ===================================
1      slew and load fixes only (as before run 16)        not run to the end
2      setup repair under 0.01 ns (commit b301f0e)        a pin swap estimated at +0.067 ns;
                                                          final -0.084 ns, sign-off -0.0837 ns
3      0.15 ns more uncertainty on endpoints that still   -0.144 ns reported with the retry
       miss, three rounds (commit 4855b10)                uncertainty, so about +0.006 ns
4      estimates from the incremental global route        SIGFPE in insert_buffer
       (commit 67b5ea9)                                   (dpl::Opendp::pointOffMacro)
5      ``check_placement`` first (commit 07be17d)         round 1 +0.100 ns on the endpoint,
                                                          final 0.000 ns
=====  =================================================  ===================================

The estimates matter because a changed net is estimated again by the
resizer. One net of this path read 0.035 pF on placement estimates, 0.078 pF
on its global route and 0.088 pF extracted. Sign-off on try 2's final
database failed setup only, with 28 checks passed (DRC, LVS, gate-level
simulation, power, IR drop and mutants among them) and the record, which
had no row.

3. Own checks
=============

The project's checks on the final database gave the following figures.

==========================  ==================================================
Check                       Result
==========================  ==================================================
Scan shift                  6 chains of 594 to 595 flops, every chain shifts
Clock tree, slow            2.358 ns insertion, 0.450 ns skew
Clock tree, typical         1.501 ns, 0.279 ns
Clock tree, fast            1.032 ns, 0.193 ns
ECO provision               sum stage +0.939 ns; 45, 42 and 43 clock leaves
                            with room in the grading tiles
Layout targets              grading channels 48.2%, 55.3% and 36.4% of their
                            rows
Path report                 SRAM read +0.840 ns, tile products +0.286 ns
==========================  ==================================================

4. Sign-off
===========

``signoff run signoff/sarez_scc.toml --record`` on the base revision ended
with::

    SIGNOFF PASS sarez_scc: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Its main figures are given in the following table. The run wrote its 20
figures to ``runs/signoff.csv``.

===========================  ==============
Figure                       Base revision
===========================  ==============
Setup slack, worst           +0.095 ns
Hold slack, worst            +0.050 ns
Timed endpoints              15,970
Cell area                    599,950 um2
Wire length                  2,040,600 um
Power on the workload        52.5 mW
Latency                      23 cycles, no spread
DRC, LVS                     no violation, clean
===========================  ==============

The project's own steps (scan shift, reset check, clock tree, layout
targets, GDS layers, views, abstract trial and ECO provision, each with its
selftest) all passed, so the base revision is signed off.

4.1 ECO revision, first build
-----------------------------

The ECO stage then ran on the base's final database at d390ec7. It added
224 cells (222 logic cells after the delay remap, the flop and the tie),
removed 283 dead cells, moved no base cell and touched 428 nets. ``make
eco-check`` and the ECO scan shift passed. The sign-off command ended
with::

    SIGNOFF FAIL sarez_scc_eco (not signed off): 25 passed; failed:
    routing, drc, lvs, parasitics, slack

All five failures come from one fault. The ECO's detailed route broke the
kept wide wires of seven upper-tree clock nets (clk_trunk_2,
clk_upper_node_1, clk_upper_node_2 and four more), as the repairs after
routing did before they routed those nets afresh. The breaks left opens
(routing, LVS), Metal4 and Metal5 stubs under the minimum area (8 and 7 DRC
markers), nets with partial parasitics, and a capture clock 0.19 ns early
at ``u_table_port.response_data[23]``, which missed setup by 0.018 ns.
``[frozen]`` passed with 0 changes to the clock tree's cells, and the goals
passed with 227 cells added plus moved. The ECO stage now routes the
wide-wire nets afresh under their rule (commit 60db532).

4.2 ECO revision, second build
------------------------------

The ECO part of ``make signoff`` (``make eco`` and the ECO views, the ECO
checks with their selftests, and ``signoff run signoff/sarez_scc_eco.toml
--record``) then ran again at commit 60db532 on the same base database. The
stage added 224 cells, removed 283, moved no base cell and routed 456 nets
again, the 28 wide-wire nets among them. Its own report gave the 50 ECO
endpoints +0.314 ns of setup slack. ``make eco-check``, its selftest, the
ECO scan shift (594 to 595 flops a chain) and its selftest passed. The
sign-off command ended with::

    SIGNOFF PASS sarez_scc_eco: 30 passed; not applicable: rebuilt,
    levels, faults, record

===========================  ==============  ==============
Figure                       Base            ECO
===========================  ==============  ==============
Setup slack, worst           +0.095 ns       +0.067 ns
Hold slack, worst            +0.050 ns       +0.046 ns
Cells added plus moved       none            227 (0 moved)
``[frozen]``                 none            0 changes
Power on the workload        52.5 mW         52.5 mW
IR drop, VDD                 0.047%          0.046%
DRC, LVS                     none, clean     none, clean
===========================  ==============  ==============

Both revisions are signed off, and ``runs/signoff.csv`` holds 20 figures of
the base revision and 22 of the ECO revision.

5. Open points
==============

* At the release commit ``make provision-check`` also checked the grading
  channels' density, divided by the box between the macros (43.6%, 50.0%
  and 32.9%), which is not the specification's measure. The check now
  leaves density to ``make layout-check``, which divides by the rows.
* The stage report of ``route_eco`` includes the retry uncertainty on the
  endpoints that it retried, so it reads up to 0.15 ns low there. The final
  stage reads the SDC without it.
* The repair rounds still estimate changed nets by placement, and only the
  shift session and ``route_eco`` use the global route's estimates.
* The build is not one uninterrupted run from a clean checkout: its stages
  were remade in the same clone as the fixes landed, and their keys equal
  the release commit's. The base part of the sign-off script ran at
  d390ec7 and the ECO part at 60db532.
* The project's clock check does not run on the ECO revision.
