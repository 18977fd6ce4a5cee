==========================================================
Run 22: release 1.2, synchronous reset assertion and spares
==========================================================

Run 22 lays out the RTL with the reset mend (commit f693507) together with
the spare plan's wire buffers, builds both ECO revisions on it and judges
all three configurations. It consists of a development build of the base in
a clone of main (section 2) and the release run (section 3).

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
