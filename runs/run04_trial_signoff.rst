=================================================
Run 4: first whole sign-off run (trial database)
=================================================

Run 4 is the first whole ``signoff run`` on a routed database. The database
came from the RTL of run 2 and the back-end stages shortly before commit
974036d, which routed it to 0.000 ns of worst negative slack after two rounds
of repair on extracted wires. Those stages changed again afterwards, so the
database is a trial and run 4 has no commit of its own. The run was made to
see every class of violation at once.

1. Figures
==========

The flow's own reports gave the following figures (slow corner setup, fast
corner hold, func mode).

============  =========  =========  =========  ========  =======  ========
Stage         WNS (ns)   TNS (ns)   Hold (ns)  Overflow  Markers  Cells
============  =========  =========  =========  ========  =======  ========
grt           -0.377     -3.713     -0.013     0                  40,837
route         -0.808     -5.384     +0.007               0        41,005
final         0.000      0.000      +0.050               0        41,118
============  =========  =========  =========  ========  =======  ========

The sign-off run passed lock, design, size, bench, coverage, mutants, goals,
and on the layout crossings, equivalence, placement, parasitics, slack (setup
+0.056 ns at the slow corner, hold +0.050 ns at the fast corner, in both
modes), corners, antenna, grid, constraints, macros, routing, power
(62.8 mW), gatesim, LVS, RTL equivalence, IR drop (0.07%) and DRC (0
violations). The failures under those checks were only pending rows with
nothing left under them. The project's clock check passed at every corner,
with insertion delay 2.946 ns and skew 0.591 ns at the slow corner.

2. Diagnosis
============

Four checks failed on the design itself::

    OPEN  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0_0
    OPEN  clocks       fail slew/func/typ_1p20V_25C: 1054.6 ps (at most 150),
                       u_back_converter.chroma_step_12[7]$_DFF_P_/CLK; 48 of 3561 pins over
    OPEN  electrical   fail slew/func/slow_1p08V_125C: 5 pins over; worst
                       u_grade_rotation.u_bank1.u_sram/A_DIN[9] 1.364 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
                       u_qual_hue.u_bank0.u_sram/A_DOUT[5] 95.1 fF (at most 64)
                       fail fanout/func/slow_1p08V_125C: 14 pins over; worst
                       u_back_converter.gen_gate[0].u_gate.u_cell/GCLK 46 (at most 8),
                       clkbuf_0_u_blend.gen_gate[1].u_gate.gated_clk/X 32 (at most 8)
    OPEN  record       runs/signoff.csv has no row for sarez_scc

The scan stage's lockup latch had no ``[[allow]]`` entry. The tree builder had
skipped one clock gate's net, because a delay buffer of its own already sat
on it, so 46 registers hung on the gate at 1.05 ns of slew. Under the smaller
gates the builder placed no buffer between the root and the leaves, because
the leaves lie closer together than the buffer distance, so the root drove up
to 32 leaf buffers. The project's clock check counted only the sinks of leaf
buffers and did not see it.

The slew and load misses are on three nets. One ``sg13g2_buf_1`` drove
``A_DIN[9]`` of three SRAMs in two tiles across about 500 um, and the
capacitance misses are the routed wires from two read-data outputs of one
SRAM. The repair after routing estimates new wires from placement, and it
left these nets as they were.

3. Fixes
========

* ``[[allow]]`` lists the ``scan_lockup_*`` latches.
* The clock stage splits the loads of every clock net over 8 by position,
  behind ``sg13g2_buf_8`` cells, in the same session that builds trees under
  missed gates. In run 6 this added 36 buffers and left no clock net over 8
  loads.
* A new ``route_eco`` stage reads the extracted wires after the repair rounds,
  upsizes the driver of each net over a slew, load or fanout limit (or puts a
  ``sg13g2_buf_8`` at it) and routes the touched nets again, in two rounds.

The record check needs a run with ``--record``, which ``make signoff
RECORD=1`` makes.
