=========================================
Run 7: make signoff from a clean checkout
=========================================

Run 7 is ``make signoff`` from a fresh clone of commit 8a0fb4c, with an empty
build folder. It built the frozen RTL (P = 14) to GDS and the hand-off views
in 60 minutes on eight threads, ran the project's checks, and then the whole
sign-off run in both modes at every corner. It differs from run 6 in the
tree balance (six trim rounds, a 0.2 ns window, SRAM clock pins 0.2 ns
ahead), the leaf cut at SRAMs and the strengthening of slow nets before each
repair round. A trial of sizing and pin swaps after the route_eco stage, on a
copy of this run, stopped after its first round, gave -0.108 ns, no better
than without.

1. Figures
==========

The flow's own reports gave the following figures (slow corner setup, fast
corner hold, func mode).

============  =========  =========  =========  ========  =======  ========
Stage         WNS (ns)   TNS (ns)   Hold (ns)  Overflow  Markers  Cells
============  =========  =========  =========  ========  =======  ========
cts_repair    0.000      0.000      +0.047                        39,727
grt           -0.005     -0.005     +0.050     0                  42,498
route         -1.119     -2.795     -0.033               0        42,643
route_repair  -0.105     -0.182     +0.050               0        42,787
route_eco     -0.105     -0.181     +0.050               0        42,788
============  =========  =========  =========  ========  =======  ========

The project's checks gave the following results.

========================  ==========================================================
Check                     Result
========================  ==========================================================
scan shift                6 chains of 594 to 595 flops, every bit returned; PASS
clock tree, slow          insertion 3.169 ns (limit 3.0), skew 0.959 ns (limit
                          0.6); FAIL
clock tree, typical       insertion 2.108 ns, skew 0.687 ns; FAIL
clock tree, fast          insertion 1.531 ns, skew 0.533 ns, every SRAM clock
                          pin ahead of its read-data registers; PASS
layout targets            utilization 55.3%, outline 2:1, pin edges, grading
                          channels 41% to 54%; PASS
GDS layers                no TopMetal2 shape; PASS
reset simulation          no unknown output after reset; PASS
========================  ==========================================================

The path report on extracted wires gave the following slack by group at the
slow corner: SRAM read +0.305 ns, SRAM inputs +1.369 ns, tile products
-0.105 ns, grading-tile sum +0.483 ns, qualifier-tile sum +0.297 ns.

The sign-off command ended with its verdict::

    SIGNOFF FAIL sarez_scc (not signed off): 26 passed; failed: clocks, electrical;
    open: slack, record; not applicable: frozen, rebuilt, levels, faults

It passed lock, design, size, structure, bench, coverage, mutants,
placement, crossings, equivalence, antenna, grid, parasitics, corners,
macros, constraints, exceptions, SDC, power (68.6 mW), routing, gate-level
simulation, LVS, RTL equivalence, IR drop (0.08% on VDD, 0.05% on VSS), DRC
(0 violations, density rules not checked by the command) and goals. The
failures and open items are::

    FAIL  electrical   fail fanout/func/slow_1p08V_125C: 1 pins over; worst
                       u_qual_hue.slope_live_0_6[0]$_DFF_P_/Q 9 (at most 8)
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.10507 ns (at least 0); 4 of 7731 endpoints
                       fail hold/shift/fast_1p32V_m40C: -0.014914 ns (at least 0),
                       u_command_fifo.storage[2][41]$_DFFE_PP_/Q to u_table_port.port_read[0]$_DFF_PN0_/D
    FAIL  clocks       fail slew/func/typ_1p20V_25C: 235.76 ps (at most 150); 7 of 3567 pins over
    OPEN  record       runs/signoff.csv has no row for sarez_scc

2. Diagnosis
============

The setup miss is in the grade_hue_gain tile this time, on the same kind of
path as in run 6: the product logic and the stage-7 registers sit below the
lower SRAM, and the slope select crosses around it::

    fail setup/func/slow_1p08V_125C: -0.10507 ns (at least 0),
    u_grade_hue_gain.slope_live_0_6[1]$_DFF_P_/Q to u_grade_hue_gain.term_7[39]$_DFF_P_/D

The clock tree is later and wider than in run 6. The balance works on
global-route estimates, and the routed tree came out 0.9 ns later than the
estimate (latest sink 2.12 ns at global route, 3.02 ns routed). The earliest
sinks are SRAM clock pins, which the balance moves up the tree to keep them
0.2 ns ahead, and the latest are the table port's registers. The clock slew
miss comes from the balance too: a trim buffer is placed at the driver of
the net it splits, and one in the qual_hue channel drives four read-data
registers placed below the lower SRAM, through a wire around it::

    fail slew/func/typ_1p20V_25C: 235.76 ps (at most 150),
    u_qual_hue.word_0[25]$_DFF_P_/CLK; 7 of 3567 pins over

The fanout miss is a register driving 8 gates and the scan input of the
next flop, from the scan stage on. The kit's Liberty states a default fanout
limit of 8, but the flow's timer did not report this pin against it, and
the flow sets no fanout limit of its own, so no repair saw it::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst
    u_qual_hue.slope_live_0_6[0]$_DFF_P_/Q 9 (at most 8)

The hold miss is one shift-mode path at the fast corner, from a FIFO storage
register to the table port, 15 ps short. The flow repairs shift hold at
global route only.

3. Next steps
=============

None of these was run here.

* Place trim buffers at the centre of the sinks they take, not at the net's
  driver.
* Set a fanout limit of 8 in every repair session.
* Balance the clock tree again on extracted wires after detailed routing,
  as a scripted stage, instead of only on global-route estimates.
* Keep each tile's product logic and stage-7 registers in its channel: the
  channel is 49% to 67% full already with part of that logic outside it, so
  this needs a wider channel or a placement that sees the SRAM as a wire
  blockage (a fence made global placement diverge).
* Repeat the shift-mode hold repair after detailed routing.

4. Run 8 (trial, not kept)
==========================

Run 8 tried the first, second and fifth of these steps together on a side
branch of commit e384e21, from an empty build folder: trim buffers at the
centre of their sinks, a fanout limit of 8 in every repair session, a shift
hold margin of 0.1 ns at global route, and the trim settings of run 6 (two
rounds, 0.3 ns window, SRAM pins 0.12 ns ahead). The sign-off verdict was
again FAIL with 26 checks passed. The shift hold miss was gone, but setup
was -0.171 ns on 10 endpoints in the same tile, 4 clock pins reached 179 ps
of slew, the same register still drove 9 loads (its ninth is a scan input,
which the repair left alone), and the clock check found 0.985 ns of skew and
3.045 ns of insertion delay at the slow corner on the final layout. None
of its changes is in the flow.

=====  ===========  ==========  ==========  ==========  ===============  =========
Run    Setup (ns)   Hold (ns)   Skew (ns)   Insertion   Clock slew (ps)  Fanout
=====  ===========  ==========  ==========  ==========  ===============  =========
7      -0.105       -0.015      0.959       3.169       236              9
8      -0.171       met         0.985       3.045       179              9
=====  ===========  ==========  ==========  ==========  ===============  =========

The table gives sign-off's worst setup and hold, and the clock check's skew
and insertion delay at the slow corner.
