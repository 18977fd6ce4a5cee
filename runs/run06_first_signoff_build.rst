==================================================
Run 6: first build to GDS with the sign-off target
==================================================

Run 6 built the frozen RTL (P = 14) from an empty build folder to GDS with
the back-end stages of commit 332d03e and the route_eco change of commit
fbd0aa0, then ran ``make signoff`` on it. Run 5, from commit 974036d, had
been stopped during detailed routing once run 4's sign-off showed the clock
fanout and routed slew classes, which its stages could not fix. It reached
global routing with no overflow, -0.585 ns of setup slack and +0.052 ns of
hold slack.

1. Figures
==========

The flow's own reports gave the following figures (slow corner setup, fast
corner hold, func mode).

============  =========  =========  =========  ========  =======  ========
Stage         WNS (ns)   TNS (ns)   Hold (ns)  Overflow  Markers  Cells
============  =========  =========  =========  ========  =======  ========
cts_repair    0.000      0.000      +0.047                        39,669
grt           -0.129     -0.649     +0.051     0                  42,493
route         -3.519     -91.534    +0.002               0        42,639
route_repair  -3.750     -93.627    +0.051               0        42,691
route_eco     -0.352     -0.589     +0.019               0        42,704
============  =========  =========  =========  ========  =======  ========

Global routing ended with no overflow on any layer, so the router wrote no
congestion report. The routing heat map of this OpenROAD build cannot be
written without its GUI (GUI-0072), so no congestion map is kept. The
channel densities and the detours around the SRAMs below stand in for it.

The project's checks gave the following results.

========================  ==========================================================
Check                     Result
========================  ==========================================================
scan shift                6 chains of 594 to 595 flops, every bit returned; PASS
clock tree, slow          insertion 2.959 ns, skew 0.821 ns (limit 0.6); FAIL
clock tree, typical       insertion 1.915 ns, skew 0.565 ns; PASS
clock tree, fast          insertion 1.336 ns, skew 0.430 ns, one SRAM clock pin
                          0.042 ns after its read-data registers; FAIL
layout targets            utilization 55.1%, outline 2:1, pin edges, grading
                          channels 42% to 53%; PASS
GDS layers                no TopMetal2 shape; PASS
reset simulation          no unknown output after reset; PASS
========================  ==========================================================

The sign-off command passed lock, design, size, structure, bench, coverage,
mutants, placement, crossings, equivalence, antenna, grid, parasitics,
electrical, corners, macros, constraints, exceptions, SDC, power, routing,
gate-level simulation, IR drop (0.09% on VDD, 0.05% on VSS), RTL
equivalence and LVS. It failed two checks::

    FAIL  slack   fail setup/func/slow_1p08V_125C: -0.35161 ns (at least 0),
                  u_grade_rotation.slope_live_0_6[0]$_DFF_P_/Q to
                  u_grade_rotation.term_7[19]$_DFF_P_/D; 4 of 7732 endpoints miss
    FAIL  clocks  fail slew/func/typ_1p20V_25C: 202.71 ps (at most 150),
                  u_grade_hue_gain.fraction_6[6]$_DFF_P_/CLK; 4 of 3567 pins over

The run was stopped during DRC, when run 7 was started, so DRC, goals and
record gave no verdict. Every rule deck that had finished by then reported
no violation.

2. Diagnosis
============

After detailed routing one net, from the slope select of the
grade_rotation tile, ran from the channel around the lower SRAM to product
logic placed below it: 324 fF behind an ``sg13g2_o21ai_1``, at 4.8 ns of
slew. The repair could not rebuffer it, since the straight path from driver
to loads crosses the SRAM::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _34139_/Y

The tile's stage-7 registers (``term_7``, ``base_7``) and its product logic
were placed in the middle band below the tile, while the read-data and
select registers stayed in the channel, so the product path leaves the
channel and crosses back. The route_eco stage put a buffer at that driver
and brought the path from -3.75 to -0.35 ns. A further repair round after
it stopped with RSZ-0074. A fence for each tile's logic in its channel, for
all its cells or for its registers alone, made global placement diverge
(GPL-0305) in a trial on this run's grid database. A trial placement without
routability-driven inflation put the same registers outside the channel (0 of
grade_rotation's 136 stage-7 and stage-8 registers inside it), so the
inflation is not the cause. The placer's wire model runs straight across the
SRAM, where the router has to go around it.

The skew miss comes from the trim after global routing: two rounds of
0.1 ns could not bring the registers beside the clock pin (1.997 ns at the
slow corner) within 0.6 ns of the west tiles (2.818 ns). The clock slew miss
is a leaf whose sinks lie on both sides of an SRAM, so its wire runs around
it.

3. Fixes
========

* The trim runs up to six rounds with a 0.2 ns window, and SRAM clock pins
  are kept 0.2 ns ahead of their read-data registers (commit 0255779).
* Each repair round after routing first strengthens every net over a limit
  on extracted wires (commit 0255779).
* A clock leaf whose sinks leave a gap of more than 100 um is cut at the gap
  (commit 8a0fb4c).

The placement of the tile logic outside its channel is not fixed. It also
sets the grading-tile sum stage at +0.528 ns after extraction, below the
0.7 ns that the ECO provision asks for.
