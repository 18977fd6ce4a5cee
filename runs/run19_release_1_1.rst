==============================================
Run 19: release 1.1 with the views fix
==============================================

Run 19 is the release run of release 1.1. It builds commit 34530a5, which
is run 18's commit 056e51e with the views fix of commit 52b9802 and
documents only, by ``make signoff RECORD=1 THREADS=8`` in a clean clone
with an empty build folder. It ran from 15:38 to 18:41 without a break,
and no file of the clone was changed while it ran. From 15:52 to 16:07 a
CI run of a later commit shared the machine on six threads, and
single-thread checks of other databases ran beside it.

1. Build
========

Between the two commits only ``flow/views.tcl`` and
``scripts/check_views.py`` differ among the flow's inputs, so every stage
before the views had the same inputs as in run 18. At eight threads each
stage repeated run 18's figures exactly, as the following table gives
(setup at the slow corner with the ECO provision's uncertainty, hold at the
fast corner, from the stages' own reports).

==============  ===================  ===================  ===========  ===========
Stage           WNS, TNS (ns),       WNS, TNS (ns),       Hold,        Hold,
                run 18               run 19               run 18       run 19
==============  ===================  ===================  ===========  ===========
cts_repair      0.000, 0.000         0.000, 0.000         +0.042       +0.042
grt             0.000, 0.000         0.000, 0.000         +0.050       +0.050
route           -0.189, -0.542       -0.189, -0.542       +0.030       +0.030
clock_balance   -0.062, -0.145       -0.062, -0.145       +0.170       +0.170
route_repair    0.000, 0.000         0.000, 0.000         +0.053       +0.053
route_eco       0.000, 0.000         0.000, 0.000         +0.053       +0.053
final           0.000, 0.000         0.000, 0.000         +0.053       +0.053
==============  ===================  ===================  ===========  ===========

The build step, views included, took 4,245 s (run 18: 3,977 s). The views
stage took the fill out before writing the abstract (357,121 shapes). The
abstract has 108 pins, the 106 signal pins, VDD and VSS, and is 36,314
bytes. The models, the netlist, the SDC files and the abstract are
byte-identical to the views that commit 52b9802 wrote from run 18's final
databases, and the SPEF files differ only in their date line.

2. Base revision
================

The sign-off command passed the base revision (SIGNOFF PASS, 29 passed).
Every figure of its report equals run 18's, and only the run times, the
report paths and the GDS file's hash (its time stamps) differ. All 20 steps
passed. The logs of the project's checks equal run 18's line for line,
apart from times, paths and stage keys, except where they list the views
folder and its abstract. The
abstract trial joined 82 of 82 block straps by TopVia2 and routed with no
marker, and pdngen no longer warns of an unconnected pin ``FILL``.

The base views were read back with OpenSTA, once for each mode and corner,
from the kit's cell and SRAM models, the netlist, the corner's SPEF and the
mode's SDC. The worst slacks are given in the following table and equal the
sign-off command's.

======  ==========  =============  ============
Mode    Corner      Setup (ns)     Hold (ns)
======  ==========  =============  ============
func    slow        +0.0729        +0.1577
func    typ         +2.6197        +0.0933
func    fast        +3.2052        +0.0531
shift   slow        +18.9940       +0.1577
shift   typ         +19.3033       +0.0934
shift   fast        +19.4887       +0.0531
======  ==========  =============  ============

3. ECO revision
===============

The ECO revision was built on the base's final database in 1,040 s (run
18: 957 s), with the same figures as in run 18: 224 cells added by the
patch and 272 removed, no base cell moved, 287,597 of the base's fill
shapes kept and 65,837 drawn in 1,127 tiles of 20 um, and +0.375 ns of
setup at the patch endpoints. The sign-off command passed it (SIGNOFF
PASS, 30 passed), and its report's figures equal run 18's.

All 15 steps passed. The port-timing comparison, which failed in run 18 on
the abstract's pin ``FILL``, passed: the functional ports' arcs differ from
the base's by at most 0.9 ps (the slow clock tree path of ``pix_clk``) and
the scan ports' by at most 22 ps (``scan_out[4]``). Its selftest failed on
each of its four damaged copies. The other steps' logs equal run 18's line
for line, apart from times and paths: 71,495 fill shapes changed, none
more than 32 um from a changed route, and the lowest 800 um window is
26.3% on Metal2.

The following table gives the run's verdicts against run 18's.

==============  ===========================  ===========================
Revision        Run 18 (056e51e)             Run 19 (34530a5)
==============  ===========================  ===========================
Base            SIGNOFF PASS 29, 20 of 20    SIGNOFF PASS 29, 20 of 20
ECO             SIGNOFF PASS 30, 14 of 15    SIGNOFF PASS 30, 15 of 15
Whole run       36 of 37 steps, 3 h 4 min    37 of 37 steps, 3 h 3 min
==============  ===========================  ===========================

``runs/signoff.csv``, written by the run, is byte-identical to the file
that run 18 wrote.

4. Checks after the release commit
==================================

The layout check's items on the middle band, the read-data registers and
the ring region came after the release commit. Run by hand at commit
8473420 on run 19's final base database, they passed: band 293.2 um
(at least 280), worst read-data register 13.52 um from its pin edge (at
most 18.90), 1203 ring region members and none outside.
On the ECO's final database the same items passed with the same figures,
and the ECO layout check's four damaged copies (channel density, pin, ring
region, read-data register) each failed in their own item.

5. Not checked
==============

No whole release run has included the layout check's new items. Floating
fill was not extracted as floating, and no chip-level tool has read the
views.
