==============================
Sarez-SCC implementation flow
==============================

The block is built by ``make`` from its RTL to a routed, filled GDS in
OpenROAD and Yosys, in stages. Each stage reads the database of the stage
before it, writes its own under ``build/STAGE/``, and is run again only when
the SHA-256 of its inputs (files, scripts, settings, tool versions and the
thread count) changes, so dates do not matter. The thread count is pinned
for every tool, so that a run repeats exactly. Settings are kept in
``flow/config.tcl`` by stage, procedures shared by the stages in
``flow/lib.tcl``, and every size is found from the design by query.

1. Stages
=========

The stages run in the following order. ``make final`` runs them all, and
``make backend-summary`` prints one line a stage from reset_tree on.

============  =======================  ===================================================
Stage         Script                   Work
============  =======================  ===================================================
synth         flow/synth.tcl           read_slang, wrappers kept through mapping, ABC
                                       with the area script at the pixel period
floorplan     flow/floorplan.tcl       ABC buffers removed, scan flops in, outline from
                                       the cell and SRAM area, tiles, pins
pdn           flow/pdn.tcl             Metal1 rails, Metal5 and TopMetal1 straps
place         flow/place.tcl           timing- and routability-driven placement with the
                                       ring region and the read-data registers held by
                                       their SRAM pins, repair
reset_tree    flow/reset_tree.tcl      pixel reset buffering replaced by a designed tree,
                                       held dont-touch
spares        flow/spares.tcl          spare cell groups on free sites (specification,
                                       section 10.2), supplies connected, then held
                                       dont-touch
scan          flow/scan.tcl            six chains stitched by placement, lockup latch,
                                       port buffers, electrical repair
cts           flow/cts.tcl,            trunk, designed tree to the taps, stages below them,
              flow/cts_gates.tcl,      leaves by the builder, ring domain balanced for
              flow/clock_plan.tcl      shift, clock fanout split
cts_repair    flow/cts_repair.tcl      budgets from the mean arrival, setup and hold
                                       repair at both corners
grt           flow/grt.tcl             SRAM antenna diodes, global route, clock balance,
                                       repair
route         flow/route.tcl           detailed route, antenna diodes
clock         flow/clock_balance.tcl   missing stages and buffer sizes on extracted wires,
balance                                touched nets routed again
route_repair  flow/route_repair.tcl    two rounds of repair on wires extracted by
                                       flow/extract.tcl, touched nets routed again
route_eco     flow/route_shift.tcl,    hold repair in scan shift, then nets over a slew,
              flow/route_eco.tcl,      load or fanout limit get a stronger driver and
              flow/spef_opens.py       setup misses are repaired, on extracted wires;
                                       nets that routing left open are routed again
final         flow/final.tcl,          fill cells, database, DEF, netlist, SDF, then the
              flow/stream.py           GDS streamed by KLayout
views         flow/views.tcl           per revision: GDS, LEF, netlist, Liberty and SPEF
                                       per corner, SDC per mode
============  =======================  ===================================================

2. Synthesis and floorplan
==========================

Synthesis keeps the wrappers (``clock_gate``, ``clock_mux``, ``reset_sync``
and ``bit_sync``) as hierarchy through mapping and flattens last. ABC runs
with the area script at the pixel period, which maps for delay. Cell counts
are reported with and without ABC's buffers, and the floorplan removes
those buffers before anything else.

Scan replacement runs at the floorplan, before the grid exists, because it
crashes on this kit once the grid is built. The core is sized from the area
of the cells after scan replacement and of the twelve SRAMs at 50%
utilization and 2:1, on whole rows and sites. Routing tracks lie on the
cells' grid (0.48 um across, 0.42 um up) on Metal1 to Metal5. The SRAM tiles
are placed by master and curve name, with their keep-outs as placement
blockages, and the pins go to their edges with ``pix_clk`` at the southeast
corner.

3. Power grid
=============

Metal1 follow-pin rails carry the cells' supplies. Metal5 straps, 2 um wide
every eight rows, run over the whole core and the SRAMs and connect to the
SRAMs' Metal4 pins. Upright TopMetal1 straps, 5 um wide, carry the block's
supply pins, at a pitch that divides the tile pitch with a pair centred on
every gap between tiles. Nothing is drawn on TopMetal2.

The Metal1 rails meet the Metal5 straps through single-cut stacks 4.8 um
apart. The grid's default full-length via array along each strap closed
Metal2 and Metal4 to vertical routing across it, which gave 27,674 gcells of
vertical overflow. With the single cuts global routing has no overflow at
the stock layer adjustment of 0.3.

4. Scan
=======

The scan stage orders each clock domain's flops by a snake over upright
strips 40 um wide, smaller domain first, and cuts the order into six chains
whose lengths differ by one flop at most. A chain that changes domain does
so through a ``sg13g2_dllrq_1`` lockup latch with ``RESET_B`` tied high,
open while the launching clock is low. A flop that takes data from another
domain or from a reset port is never the last of a chain nor the flop
before a latch. The chain order is written to ``scan/chains.txt``. The
lockup latches are named ``scan_lockup_*`` and are the netlist's only
latches.

5. Clock tree
=============

A trunk of ``sg13g2_buf_16`` cells runs from the ``pix_clk`` pin north along
the east region and west along the middle band to the tree's root at the
middle of the tile rows. ``flow/clock_plan.tcl`` finds the tiles, channels,
gaps and middle band from the SRAM positions and places the designed tree
from the root down to sixteen taps (the specification's section 8). Below
each tap, ``flow/cts.tcl`` adds the branch, gate, group and part buffers, so
that every register is the same number of stages from the pin, and the tree
builder, given only the part nets, clusters the leaves, six sinks a leaf
buffer. The trunk and the designed nets carry a rule of twice the width and
spacing on Metal4 and Metal5, and every clock net that drives clock buffers
routes on those layers.

A second session builds a tree under any gate that still drives more sinks
than a leaf may, splits the loads of any clock net over 8 by position, and
cuts a leaf whose sinks leave a gap of more than 100 um with an SRAM at its
middle. A leaf routed around an SRAM gave 203 ps of clock slew at the typical
corner in run 6.

The ring clock mux is kept off the tree builder. It joins the root net after
the tree is built, behind buffers, until the ring domain's mean arrival in
shift is within 0.1 ns of the pixel domain's.

After global routing, and again after detailed routing on extracted wires
(the ``clock_balance`` stage), taps, branches, gate, group, part and leaf
buffers whose sinks arrive more than 0.06 ns from the target move one size
a round, down to ``sg13g2_buf_2``. The target is the leaf at three
quarters of the arrival order, because a smaller buffer slows a leaf more
than a larger one speeds it. A cell moves only if its whole subtree lies on
the side it moves from, and a smaller cell that leaves a clock pin over the
tree's 200 ps slew target goes back. Each SRAM clock pin's last chain
buffer is resized until the pin is 0.05 ns ahead of its earliest read-data
register. Before resizing on extracted wires, a register fewer stages from
the pin than most gets the missing buffers, since the builder leaves a part
of one register without root or leaf buffer. The touched nets are routed
again.

6. Repair and routing
=====================

Repair runs with a slew limit of 0.9 ns from the scan stage on. With the
kit's 2.5 ns, long nets behind small drivers passed repair at global route
and then missed timing by 1.6 ns once extracted. The repair after detailed
routing reads parasitics extracted in a session of its own, since
extraction drops the router's patches and routes read back then fail.

A few long nets into the SRAMs still came out of routing over the SRAM
pins' slew limit (0.38 ns at the fast corner), and one SRAM output over its
64 fF load limit. Rebuffering also fails on a net whose straight path
crosses an SRAM (RSZ-0075), which left one net at 4.8 ns of slew in run 6.
Each repair round after detailed routing therefore first upsizes the driver
of every net over a limit on the extracted wires, or puts a
``sg13g2_buf_8`` at it, with the 0.9 ns slew limit applied. The
``route_eco`` stage does the same after the repair rounds and routes the
touched nets again, in its rounds. A net whose driver is already of size 8
or 16 there gets a ``sg13g2_buf_8`` among its far loads instead, those
beyond half the farthest load's distance from the driver (run 21: an SRAM
data pin 0.05 ns over its slew limit behind a ``buf_8`` 840 um away).

These repair sessions make placement estimates before they read the
extraction over them. A net that a repair creates or changes then gets an
estimate again, where it would otherwise be judged by wire-load models
(EST-0027) and driven by the smallest buffer. The upper clock tree's nets are
routed afresh under their wide-wire rule in every round, since the router
breaks kept wide wires (DRT-0206). The incremental global route there runs
without the capacity reduction of the full global route. With it, touched
nets were sent round the route's own overflow, one of them about 700 um.
Each ``route_eco`` round first reads the extracted wires of its input for
nets whose resistor network leaves a pin apart from the rest
(``flow/spef_opens.py``), destroys their wires and routes them again with
the touched nets, and stops if such a net is left after its own routing.
The detailed router can end without a marker and leave a net in two pieces
(run 22: a spare tie net from the first detailed route on). Each
``route_eco`` round also repairs setup under a 0.01 ns margin, and hold
misses, because the shift session's hold buffers lengthen functional paths
after the last repair round. An endpoint that still misses at the start of a
round gets 0.15 ns more setup uncertainty there, since its fix in the round
before was estimated and did not hold once routed.

Every repair after routing holds the cells that it neither added nor
resized while the new ones are legalised. The legaliser otherwise moved
cells of the ring region by up to 27 um to make room, and their nets, routed
again through the congested north edge, came back up to 180 um longer. On
the same database the first repair round then ended at -1.054 ns, and at
0.000 ns with the cells held (run 18).

The repair rounds estimate changed nets by placement, which runs straight
across the SRAMs. The shift session and the ``route_eco`` rounds start the
incremental global route first and estimate from its routes, so a changed net
keeps its detour round an SRAM (0.078 pF against 0.035 pF by placement and
0.088 pF extracted, on one net of run 16).

Antenna violations after detailed routing are repaired by the flow's own
routine in ``flow/lib.tcl``: a ``sg13g2_antennanp`` beside each gate pin that
``check_antennas`` reports, legalized with every other cell LOCKED, and the
net routed again through the incremental global route, for at most three
rounds. ``repair_antennas`` routes its diode nets globally on its own and
leaves their guides marked congested, which the detailed router refuses
(DRT-0352). It still runs at global route, before any detailed route.

6.1 Metal fill
--------------

The block's metal fill (Sarez-SCC block specification, section 7.2) is
drawn by ``density_fill`` with the rules of ``flow/metal_fill.json`` at the
end of the route stage, and drawn again at the end of every later stage
that routes. ``flow/fill.tcl`` turns the shapes into special wires of type
DRCFILL on the net ``FILL``, of type GROUND and without a pin, because the
extractor takes no ``dbFill`` shape but does take a supply net's wires as
ground. Each repair stage extracts the filled database in a session of its
own, reads that extraction, takes the fill out before its first global or
detailed route (the routers take special wires as obstacles), and fills the
whole block again after its last detailed route. ``density_fill`` lays its
pattern out per free region, so one new wire can move fill some 50 um away.
The ECO stage therefore keeps the base's fill and fills again only the
20 um tiles that its changed routes touch, and ``make eco-check`` shows that
its fill differs from the base's only within 32 um of those routes.
``flow/stream.py`` draws the fill on the drawing datatype, since the
sign-off command holds every database wire to the GDS, and covers the die
with the no-fill datatype on Metal2 to Metal5.

7. Checks outside the sign-off command
======================================

The following targets check what ``signoff`` does not measure. Each is seen
to fail on a bad input by its selftest target.

======================  ===============================  =========================================
Target                  Checks                           Selftest (must fail)
======================  ===============================  =========================================
clock-check             insertion delay, skew, SRAM      one SRAM clocked through four delay
                        clock pins before their read     cells
                        registers, leaf sink counts, at
                        slow, typical and fast corners
scan-sim                six chains within one flop,      chain 2 cut in a copy of the netlist
                        a pattern shifted through each
                        chain of the final netlist
layout-check            utilization, outline, tiles,     damaged settings (TopMetal2 allowed,
                        keep-outs, channel density,      macros unmirrored, curves swapped)
                        read-data registers at their
                        pin edge, ring region members
                        in the region, pin edges,
                        supply layers
gds-check               no TopMetal2 shape in the GDS,   a TopMetal2 box drawn into the layout,
                        no-fill markers and every 800    the Metal3 no-fill marker removed,
                        um window at least 25% on        Metal3 cleared from one window
                        Metal2 to Metal5
views-check             LEF pins against the netlist,    a pin moved off its edge, an obstruction
                        models and pin settings,         over the supply straps, the slow model
                        obstructions, supply pins,       as the fast one
                        corner order of the models
abstract-trial          the abstract in a small chip:    a TopMetal2 obstruction over the
                        TopVia2 on every supply strap,   block
                        seven wires routed to its pins
xcheck                  no unknown output after reset    resets held off
provision-check         ECO provision: sum-stage slack   slack, leaf room and a section damaged
                        and clock leaf room of the       in copies of the report
                        grading tiles, final database
fill-bounds             setup (slow) and hold (fast) in  1 ns more setup and hold uncertainty
                        both modes with the fill taken
                        out, the other bound of the
                        floating fill
======================  ===============================  =========================================

``make clock-check`` measures every ``pix_clk`` sink, SRAM clock pins
included, on extracted wires, each corner in a session of its own.

``make scan-sim`` shifts a random pattern through every chain of the final
netlist in Icarus, with the kit's cell models and the final SDF, at the
40 ns scan clock, and compares each chain's output with its input delayed by
the chain's length. Icarus reads neither escaped names, interconnect delays,
path conditions nor bus pins in an SDF, so the script gives the netlist and
the SDF the same plain names and keeps the unconditional delays of the
standard cells. Without cell delays the simulator races along the clock tree
and loses bits.

The block is flat, so no flat-timing script is needed. The SDC sets no
clock-path slew limit (``set_max_transition -clock_path``), so no script
reads the slew on the clock tree. The sign-off command's own check holds
clock pins to 150 ps at the typical corner.

8. Sign-off
===========

``make signoff`` runs ``scripts/signoff.sh``. It builds the block from its
sources to the GDS and the hand-off views, runs each check of section 7
with its selftest, and ``signoff run signoff/sarez_scc.toml`` in full, in
both modes and at every corner, and then does the same for the ECO revision
and the metal-only ECO revision (sections 10 and 11). A step that fails
while its name is a key of ``signoff/pending`` counts as open.
``RECORD=1`` writes the run's figures to ``runs/signoff.csv``.

Once the base is built, the three revisions' work overlaps: the base's
checks and its sign-off command run in the background while the ECO
revision builds, and each ECO revision's checks run in the background while
the next one builds. The two ECO builds run one after the other in the
foreground, since both start from the same patched RTL and synthesis, and
each sign-off command starts only when the one before it has ended, so
that one at a time writes ``runs/signoff.csv``. Every check writes into its
own revision's folders (the GDS check's selftest logs too, by
``GDS_CHECK_LOG_DIR``). ``THREADS`` sets the builds' threads and
``SIGNOFF_JOBS`` (default ``THREADS``) the sign-off command's ``-j``. The
summary lists the steps in a fixed order, whatever order they ended in.
Run 24, the release run of release 1.2, took 3 hours and 13 minutes on
eight threads for all three revisions from an empty build folder, of which
the base's build took 86 minutes.

9. Hand-off views
=================

``make views`` writes the views of one revision to ``build/views/REVISION``
from that revision's final database: the GDS, the abstract LEF, the netlist,
a SPEF and a Liberty timing model for each of the slow, typical and fast
corners, and the SDC of each mode. ``REVISION`` (default ``base``),
``VIEWS_DB`` and ``VIEWS_FROM`` (the target that builds the database) let
the ECO revision reuse the target. Each corner is written in a session of
its own, since with several corners loaded the fast model would take the
slow corner's clock-to-output. The models are written from the functional
SDC without its driving cells, loads and clock uncertainty, which the chip
applies at its level. ``make pin-table`` rewrites the pin table of the
integration notes from the LEF. The views and their conventions are
described in the Sarez-SCC integration notes.

10. ECO revision
================

The ECO revision is built on the routed base database rather than from its
sources, so that macros, pins, grid, clock tree and latency stay exactly as
signed off. ``make eco`` runs the following stages under ``build/eco/``,
starting from ``build/final/sarez_scc.odb`` (``ECO_BASE_DB``) and the base
scan order in ``build/scan/chains.txt`` (``ECO_BASE_CHAINS``).

============  =======================  ===================================================
Stage         Script                   Work
============  =======================  ===================================================
eco-rtl       eco/rtl.mk               patched copy of the RTL and bench
eco-synth     flow/synth.tcl           the patched RTL through the project's synthesis,
                                       then a JSON copy of the netlist
eco-base      flow/eco_base.tcl        cells, pins, nets and places of the base database
eco-patch     flow/eco_patch.py        changed registers and the logic that the base
                                       lacks
eco-route     flow/eco.tcl             new cells and flops in, dead gates out, placement
                                       with the base locked, touched nets routed again
eco-final     flow/eco_final.tcl,      the base's fill cells back where no new cell lies,
              flow/stream.py           new fill in the gaps, database, DEF, netlist, SDF,
                                       extracted timing, GDS
============  =======================  ===================================================

No tool computes the functional patch. ``eco_patch.py`` simulates the base
database and the new netlist on the same 2048 random words at every
register, SRAM output and input port, with ``scan_en`` and ``test_mode`` at
0, and matches registers by name. A register whose next-state word differs
is changed, and so is every register whose fan-in reads a register that
the base lacks. Its fan-in cone is copied from the new netlist back to the
first nets whose word some base net carries, or its complement behind one
new inverter. A net that reads an added register is never taken as a base
net: random words miss a carry that needs a long run of ones, and the first
trial matched such nets wrongly. ABC's buffers that drive fewer than four
loads are skipped. Among equal base nets the one whose driver lies nearest
the changed register is taken, and a hold delay cell counts 100 um against
its net. A new register that equals a base register in next state, reset
and clock gate is taken as that register. The copied logic is then mapped
again by ABC's ``&nf`` for delay, with area recovered within 15% of the
best delay, between the cut nets and the changed pins, and ABC's buffering
after the mapping keeps every fanout at 8 or less. A base net that the patch's loads would take
over 8 loads gets a ``sg13g2_buf_2`` for them. The words only guide the
cut, and the sign-off equivalence check proves the result against the new
netlist. Run 11 gives the trials of the stage and what is still open.

``eco.tcl`` places each new cell at the mean place of the cells it connects
to and legalizes the new cells with every base cell LOCKED, then sets the
base cells PLACED again. A new flop hangs on the leaf below its own clock
gate whose sinks lie nearest its fan-in and that has fewer than 8 sinks, and
is placed among those sinks, so that no clock cell is added, moved or
resized. It joins the shortest scan chain after the nearest flop of its
domain whose successor is of the same domain, so no lockup latch is needed,
and whose scan enable net has fewer than 8 loads. The new order is written
to ``build/eco/route/chains.txt``. A gate that no longer drives any cell
input or port is removed, with the antenna diodes of its net, back through
its fan-in. The wires of every net whose pins
changed or moved are destroyed, and only those nets are routed again, by
``global_route -start_incremental`` and ``-end_incremental`` around the
edits and ``detailed_route``.

Every new gate on a path that ends below +0.3 ns of setup slack on a patch
endpoint is tried, on placement estimates, at each size of its family that
the flow may use, and keeps the size that gives the patch's endpoints the
best worst slack, then the best total negative slack, without a new slew or
load violation. Base cells are never resized. Sizing each such gate one
step up, as the stage did before, also sized loads of a gate that has no
larger size, and slowed it (run 22's development build). Wires from a tile's channel to the value
registers above its upper SRAM go around the macro, which placement
estimates do not see. A net of more than 40 fF on such a path therefore gets
a buffer beside its driver, first on global-route estimates and again on
the extracted wires after the first detailed route, with the buffers held
2 cells under ``ECO_CELL_LIMIT`` for antenna diodes. Any net that a new
cell drives with more than 0.15 pF of wire gets one first, whatever its
path's slack, because the kit's slew and load limits bind regardless (run
21: a new cell drove 0.323 pF round an SRAM, over the kit's 300 fF limit,
on a path with slack to spare). Once the buffers run out, the new driver
of a remaining long wire is sized up to its largest size.

A new gate that has no larger size can still be left driving the long part
of a wire, since its first place is the mean of its drivers and loads. In
run 23's kept build an ``xnor2_1`` stood 220 um from the two buffers that it
drives and took 0.53 ns. After the wire buffers, each such gate on a path
below +0.3 ns with more than 30 fF on its output is therefore tried at the
mean place of its loads, with its nets routed globally again, and keeps the
place with the better score (run 24: global-route estimate -0.280 ns to
+0.006 ns for that ``xnor2_1``).

Antenna violations then get the diodes of section 6, named
``eco_antenna_N``, once after the first detailed route and again at the
end. Where the violations outnumber the cells left under the limit, each
violated new gate that has a larger size takes it instead, since a larger
gate area lowers the ratio, and the round is routed again. Between the two
antenna passes the stage tries the sizes once more on the extracted wires,
now with a target of +0.1 ns so that fewer nets are routed again, and
legalizes the changed gates with the base locked and routes their nets
again. Only violations that the base database
lacks are repaired, because the base's
own violations belong to its flow and their diodes would count against the
ECO's cells. Note that
``detailed_route`` also reroutes some untouched neighbours where it meets a
violation, so ``nets_rerouted`` of the sign-off run exceeds the touched
nets.

The following targets check the ECO database against its base, and run the
base revision's clock and layout checks on it. Each part of ``eco-check`` is
seen to fail by ``eco-check-selftest``, which spoils the ECO database in that
part alone, in memory. The other targets have a selftest target each.

=====================  =================================================  ========================================
Target                 Checks                                             Selftest (must fail)
=====================  =================================================  ========================================
eco-check              cells added, removed, resized and moved, added     251 base cells moved by one site
                       plus moved at most 250, no base cell moved
eco-check              clock cells, their places and masters, each base   a trunk buffer moved by one site
                       sink on its leaf, new sinks only on leaves of
                       their own tile, at most 8 sinks a leaf
eco-check              every supply wire and via as in the base           one VDD shape deleted
eco-check              23 register stages from the video input to every   the m_axis_tvalid register bypassed
                       video output
eco-scan-sim           six chains within one flop, a pattern through      chain 2 cut
                       every chain of the ECO netlist
eco-clock-check        ``clock-check`` on the ECO database, each corner   one SRAM clocked through four delay
                       in a session of its own                            cells
eco-layout-check       ``layout-check`` on the ECO database and the       the last grading channel filled to 65%
                       base's floorplan database                          of its box; pix_clk lifted 10 um off
                                                                          its edge; a ring node register moved
                                                                          50 um out of the ring region; a
                                                                          read-data register moved 60 um from
                                                                          its macro
eco-views-compare      ECO views against the base's: LEF pins, models'    a delay raised by 20 ps, a pin moved by
                       pins, arcs and table indices equal, every table    one track, a line that cannot be read,
                       value within its tolerance                         a missing model
=====================  =================================================  ========================================

``eco-views-compare`` allows a functional port's arc to differ by 5 ps, a
tenth of the 0.05 ns hold uncertainty, because the ECO touches neither a port
net nor a clock cell. The scan ports' arcs may differ by 0.05 ns. A chain can
end deep in the core, where the ECO's new wires add coupling capacitance to
the untouched nets of its port path, and the chip times scan shift flat,
never from these arcs. Pin capacitance may differ by 0.1 fF, one step of the
models' print. The target reads both revisions' views and does not build
them, so a missing view fails it. ``make signoff`` runs these three targets
and their selftests after the ECO build.

``signoff run signoff/sarez_scc_eco.toml`` judges the result. Its
``[frozen]`` table starts from the base database.

11. Metal-only ECO revision
===========================

The metal-only revision carries the same patch on the base's spare cells.
``make eco-metal`` runs the following stages under ``build/eco_metal/``,
from the same base database and the same patched netlist as the placement
ECO.

================  =======================  ===================================================
Stage             Script                   Work
================  =======================  ===================================================
eco-metal-patch   flow/eco_patch.py,       the changed registers' cones cut as in the
                  flow/eco_bind.py         placement ECO, mapped to the spare types alone
                                           (``SPARE_TYPES``) for depth, each gate bound to a
                                           free spare or freed gate of its function and each
                                           new register to a spare flop on its clock gate
eco-metal-route   flow/eco_metal.tcl       spares and freed gates rewired, dead gates'
                                           inputs tied, setup repaired with free buffers,
                                           hold with spare delay cells, changed nets
                                           routed again, antennas repaired with spare
                                           diodes, fill refilled where routes changed
eco-metal-final   flow/eco_final.tcl,      fill cells kept as the base's, database, DEF,
                  flow/stream.py           netlist, SDF, extracted timing, GDS
================  =======================  ===================================================

The metal-only patch is cut as the placement ECO's is, and its cones are
mapped to the spare types alone with the script from which the spare plan
is derived (``SPARE_REMAP_SCRIPT``, equal to ``ECO_REMAP_SCRIPT``). A
mapping balanced for depth first (``&sopb`` ahead of ``&nf``) gives fewer
levels but more gates than the plan holds near the tiles: on run 22's base
it needed 448 gates, put 59 of them on the sparse grid and routed to
-1.764 ns, against -0.721 ns with the plan's own mapping (268 gates). A
two-input gate of a function whose free cells run short takes a free
``a21oi`` or ``o21ai`` with two inputs joined.

``eco_bind.py`` first finds the base gates that the patch frees, back from
the changed pins as ``eco_metal.tcl`` finds them: a net stays live while it
has a port, a load outside the freed gates or a reader in the patch. These
gates (275 in run 21) are the old cones, at the places where the old logic
stood. Every gate of the patch is then bound to a free cell of its
function: a spare of its unit's tiles or of the sparse grid, or a freed
gate of at least its drive. Each gate is first placed at the mean place of
its drivers and loads, the base's pins and the other gates, and the gates
of each function are bound nearest pairs first and then by pairwise swaps
while the sum of distances falls; the gates are then placed at their cells
and bound again, three times. A last refinement moves a gate to another
free cell, or swaps two gates of one function, while the patch nets'
half-perimeter, weighted by the depth of the longest path through each
net's driver, falls. The binding, with each gate's distance and the
register's pairing with its spare, is written to
``build/eco_metal/patch/binding.txt``. A function that runs short stops the
stage.

``eco_metal.tcl`` stops if a cell was added, moved, removed or resized. A
freed gate that the binding takes leaves its old nets first, and the stage
stops if anything but freed gates or diodes still hangs on its output; the
freed gates that the stage finds dead must then be exactly the binder's
others. A constant input goes to the nearest tie net with fewer than 8
loads. A gate left without loads keeps its place, its inputs go to tie
nets, and its output net is taken away with any diode on it.

The changed nets are then routed globally, and the repairs read
global-route estimates, whose routes go round the SRAMs: placement
estimates run straight, and run 21's first build on them missed by 4 ns
once routed, with patch nets of up to 0.37 pF. Setup is repaired with free
buffers, since every spare has the smallest drive. While a patch endpoint is under +0.15
ns, the heaviest net over 30 fF on its worst path, driven by a bound gate
or by a base gate whose net the patch reads, gets the free buffer nearest
its driver (a spare ``buf_2`` or ``buf_8``, or a freed buffer) within a
150 um, since a net round an SRAM is far longer than its box. Behind a bound gate the buffer
takes all the loads, behind a base gate only the patch's. A buffer that
does not raise the endpoint's slack by 10 ps is taken out again. Hold is
read at both corners on the same estimates before and after the patch: a
patch endpoint that the patch takes under the 0.05 ns margin, or further
under it than the base had it, gets the free spare delay cell nearest it
in series before its pin. The stage stops if no free delay cell is left. The checks of section 7 run
on this revision with ``ECO_OUT=build/eco_metal ECO_FROM=eco-metal-final
ECO_CELL_LIMIT=0`` and the base's scan order, and ``signoff run
signoff/sarez_scc_eco_metal.toml`` judges it with placement and base
layers frozen.
