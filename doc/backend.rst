=======================
Sarez-SCC back end
=======================

The back end takes the placed database to a routed, filled layout. Each
stage of ``flow/backend.mk`` reads the database of the stage before it and
writes its own, and is run again only when the content of its inputs
changes. ``make final`` runs every stage, and ``make backend-summary`` prints
one line a stage.

1. Stages
=========

============  ======================  ===================================================
Stage         Script                  Work
============  ======================  ===================================================
scan          flow/scan.tcl           six chains stitched by placement, lockup latch,
                                      port buffers, electrical repair
cts           flow/cts.tcl            trunk, tree, ring domain balanced for shift
cts_repair    flow/cts_repair.tcl     budgets from the mean arrival, setup and hold
                                      repair at both corners
grt           flow/grt.tcl            SRAM antenna diodes, global route, clock balance
              flow/grt_shift.tcl      on routed wires, repair, antenna repair, then hold
                                      repair in scan shift
route         flow/route.tcl          detailed route, antenna repair
route_repair  flow/route_repair.tcl   repair on wires extracted by flow/extract.tcl,
                                      touched nets routed again
final         flow/final.tcl          fill cells, database, DEF, netlist, SDF, GDS
============  ======================  ===================================================

2. Scan
=======

The scan flops are swapped in at the floorplan. The scan stage orders each
clock domain's flops by a snake over upright strips 40 um wide, smaller
domain first, and cuts the order into six chains whose lengths differ by one
flop at most. A chain that changes domain does so through a
``sg13g2_dllrq_1`` lockup latch with ``RESET_B`` tied high, open while the
launching clock is low. A flop that takes data from another domain or from
a reset port is never the last of a chain nor the flop before a latch. The
chain order is written to ``scan/chains.txt``.

The lockup latches are named ``scan_lockup_*``. They are the netlist's only
latches, and sign-off lists them under ``[[allow]]``.

3. Clock tree
=============

A trunk of ``sg13g2_buf_16`` cells runs from the ``pix_clk`` pin north along
the east region and west along the middle band to the centre of the core.
The tree builder follows the trunk to its last buffer and builds a balanced
tree from there, with six sinks a leaf buffer everywhere. The builder once
passed over one clock gate's net, which then drove 46 sinks at 1 ns of slew,
so a second call, in a session of its own, builds a tree under any gate that
still drives more sinks than a leaf may. Every clock net that drives clock
buffers routes on Metal4 and Metal5.

The ring clock mux is kept off the tree builder. It joins the trunk after the
tree is built, behind buffers, until the ring domain's mean arrival in shift
is within 0.1 ns of the pixel domain's.

After global routing, each SRAM clock pin that is not 0.12 ns ahead of its
earliest read-data register moves up the tree. Sinks of one net that all
arrive more than 0.3 ns before the latest sink move behind a buffer fed from
that net, in up to two rounds.

4. Power grid and routing
=========================

The Metal1 rails meet the Metal5 straps through single-cut stacks 4.8 um
apart. The grid's default full-length via array along each strap closed
Metal2 and Metal4 to vertical routing across it, which gave 27,674 gcells of
vertical overflow. With the single cuts global routing has no overflow at the
stock layer adjustment of 0.3, and the static drop estimated at placement is
2.4% on VDD and 1.6% on VSS.

Repair runs with a slew limit of 0.9 ns from the scan stage on. With the
kit's 2.5 ns, long nets behind small drivers passed repair at global route
and then missed timing by 1.6 ns once extracted. The timing repair after
detailed routing reads parasitics extracted in a session of its own, since
extraction drops the router's patches and the routes read back then fail.

5. Checks
=========

``make clock-check`` measures insertion delay, skew and the SRAM rule on the
final layout at the slow, typical and fast corners, each in a session of its
own on extracted wires, and fails where one is over. ``make
clock-check-selftest`` passes only when the same check fails on a copy with
one SRAM clocked through four delay cells.

``make scan-sim`` shifts a random pattern through every chain of the final
netlist in Icarus, with the kit's cell models and the final SDF, at the
40 ns scan clock, and compares each chain's output with its input delayed by
the chain's length. Icarus reads neither escaped names, interconnect delays,
path conditions nor bus pins in an SDF, so the script gives the netlist and
the SDF the same plain names and keeps the unconditional delays of the
standard cells. Without cell delays the simulator races along the clock tree
and loses bits. ``make scan-sim-selftest`` passes only when the same
simulation fails on a netlist with chain 2 cut, and on that chain alone.

6. Hand-off views
=================

``make views`` writes the abstract LEF, a Liberty timing model and a SPEF
for each of the slow, typical and fast corners, each corner in a session of
its own, and the netlist and SDC. The models are written from the
functional SDC, so each input arc includes the SDC's driving cell.
