===========================================
Run 18: both revisions with fill, release
===========================================

Run 18 builds both revisions with the metal fill of run 17 in the flow and
the table read-back's multicycle paths in the SDC, by ``make signoff
RECORD=1`` in a clean clone of commit 056e51e. Two builds before it found
faults and were stopped. Their figures below are the flow's own reports,
with the ECO provision's 0.95 ns of setup uncertainty on the grading sum
registers.

1. Builds before the release run
================================

A first build with the fill ran from run 16's global-route database (commit
8fd7d0c, without the multicycle paths). Its second repair round after
routing made setup worse, from -0.159 ns to -0.361 ns, on the command FIFO's
read pointers in the ring region. A clean build of commit 7ef5266, with the
multicycle paths, did the same in its first round, from -0.062 ns to
-1.054 ns, on the path from ``u_table_port.response_tag[0]`` to
``u_ring_node.ring_out_data[0]``.

=============  =============  =============  ==================
Stage          8fd7d0c (ns)   7ef5266 (ns)   Run 16, no fill
=============  =============  =============  ==================
route          -0.506         -0.189         -0.352
clock_balance  -0.452         -0.062         -0.323
route_repair   -0.361         -0.128         -0.172
=============  =============  =============  ==================

The cells of the failing path had not moved, and no pin had changed net.
Their nets had been routed again, one of them six times as long as
before, with its guides reaching 180 um to the north-east of its two pins,
and an ``sg13g2_a221oi_1`` drove 131 fF at 2.58 ns of slew. The legaliser that
places the repair's new buffers had moved neighbouring cells by up to
27 um, and every net of a moved cell is routed again. In the ring region,
under the congested north edge, the incremental global route sent them
round. The repairs now hold every cell that they neither added nor
resized. Run on 7ef5266's clock-balance database, the first round then ended
at 0.000 ns with 335 nets routed again (983 before), and the second at
0.000 ns with 52.

The ECO stage was tried on run 16's final database with rule P's fill.
``density_fill`` lays its pattern out per free region, so refilling the
whole block after the ECO would change fill far from the patch (a 2 um
obstacle moved fill 47 um away in run 17's database). The ECO stage
therefore keeps the base's fill and fills only the 20 um tiles that its
changed routes touch. On that trial it kept 287,838 shapes, drew 64,335 in
1,048 tiles, and ``make eco-check`` found no changed fill shape more than
32 um from a changed route. The ECO endpoints' worst setup slack was
+0.333 ns.

2. Release run
==============

Commit 056e51e was cloned into an empty folder with an empty build folder,
and ``make signoff RECORD=1 THREADS=8`` ran from 12:01 to 15:05 without a
break. No file of the clone was changed while it ran. The stages of the base
revision gave the following figures (setup at the slow corner with the ECO
provision's uncertainty, hold at the fast corner).

==============  =========  =========  ========  ========  ========  ===========
Stage           WNS (ns)   TNS (ns)   Hold      Cells     Util      Time (s)
==============  =========  =========  ========  ========  ========  ===========
grt             0.000      0.000      +0.050    41,973    53.6%     420
route           -0.189     -0.542     +0.030    41,986    53.6%     816
clock_balance   -0.062     -0.145     +0.170    42,008    53.5%     515
route_repair    0.000      0.000      +0.053    42,141    53.7%     909
route_eco       0.000      0.000      +0.053    42,141    53.7%     809
final           0.000      0.000      +0.053    42,141    53.7%     49
==============  =========  =========  ========  ========  ========  ===========

Both repair rounds held 40,516 and 40,677 cells in place and routed 335 and
52 nets again. The ``route_eco`` rounds found nothing to fix. The stages
from synthesis to the final database took 3,829 s of stage time, and the
build step, views included, 3,977 s.

The sign-off command passed the base revision (SIGNOFF PASS, 29 passed).
Its worst setup path is in the grading, from ``u_grade_hue_gain.value[7]``
to ``u_grading.gain_partial_9[76]`` (+0.073 ns), and its worst hold path in
the saturation divider (+0.053 ns). The test cases of run 17 came out as
given in the following table (slow corner, func).

=======================================  ==================  ==================
Endpoint                                 Run 16, no fill     Run 18, fill
=======================================  ==================  ==================
``u_table_port.response_data[18]``       +0.095              +0.353
``u_table_port.response_data[24]``       +0.100              +1.646
``u_qualifier.first_partial_9[39]``      +0.107              +0.280
=======================================  ==================  ==================

The response word's worst paths now start at the tiles' word registers,
since the selects have three cycles. All 20 steps of the base revision
passed: scan shift through every chain, the reset check, the clock check
at every corner (insertion delay 2.349, 1.531 and 1.068 ns, skew 0.451,
0.314 and 0.230 ns at the slow, typical and fast corners), the layout
targets (grading channels 48.9%, 54.8% and 36.5%), the GDS layers (lowest
800 um window 26.3% on Metal2), the views and the abstract trial, the ECO
provision (+0.931 ns), the timing without fill (setup +0.150 ns, hold
+0.049 ns) and the fill's capacitance (+4.32% on signal nets, +5.67% on
clock nets), each check with its selftest.

The ECO revision was built on that final database in 957 s, with 224 cells
added by the patch and 272 removed. The ECO kept 287,597 of the base's fill
shapes and drew 65,837 in 1,127 tiles of 20 um, and its patch endpoints
have +0.375 ns of setup. The sign-off command passed it (SIGNOFF PASS, 30
passed), with setup +0.089 ns, hold +0.053 ns and 230 cells added or moved
by its goal (``make eco-check``: 234 added, 0 moved). Of its 15 steps, 14
passed, among them the clock check at every corner (insertion delay within
1 ps of the base's), the layout targets (channels 48.8%, 54.4% and 36.0%),
the fill check (71,495 shapes changed, none more than 32 um from a changed
route) and the timing without fill (setup +0.161 ns, hold +0.049 ns).

``eco_port_timing`` failed. Both abstracts held a pin ``FILL``, the fill's
net, which ``write_abstract_lef`` writes as a ground pin with every fill
shape as a port shape (357,121 in the base, 16 MB of LEF), and the ECO's
fill differs from the base's by design. ``make views-check`` had let the pin
pass, since it looked only at VDD and VSS. Commit 52b9802 takes the fill out
before the abstract is written and lets the views check fail on any other
supply pin. Written at that commit from run 18's final databases, the views
of both revisions pass the views check (its selftest now fails on an extra
ground pin too), their models, netlists and SPEF equal run 18's but for the
SPEF's date line, and the comparison passes: the functional ports' arcs
differ by at most 0.9 ps and the scan ports' by at most 22 ps. The fix was
not part of a whole release run.

3. Not checked
==============

The release run did not rerun the views after the fix, and no chip-level
tool has read the views. Floating fill was not extracted as floating. The
reset distribution was not redesigned (README, open items).

Release 1.1 was built again at commit 34530a5, with the views fix, in run 19
(``run19_release_1_1.rst``), which is the release run.
