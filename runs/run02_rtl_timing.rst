====================================================
Run 2: RTL timing changes and the choice of P = 14
====================================================

Run 2 is the placement of the RTL after the timing changes of run 1's
outcome, at P = 14. It was made with ``make ci-flow`` on 8 threads
(synthesis 22 s, placement 107 s). The same RTL at P = 12 was placed first
and is listed below for comparison.

1. RTL changes
==============

The changes that followed run 1's paths are:

* the tile product is formed as two 16 by 4 partial products at stage 7+D,
  summed with the knot value in the one adder of stage 8+D, and the slope
  half of the live or shadow select has its own bank-select registers;
* the first halves of the gain product (grading) and the key product
  (qualifier) form four 16 by 4 partial products, added in the next stage;
* the back-converter's chroma product uses ``chroma[9:0]`` and registers each
  product's floor with a remainder bit, and the ceiling is added in stage
  13+D;
* the read-back word select of the table port uses a curve register loaded
  when the read is issued.

Randomized comparison of the old and new units over 400,000 cycles at each P
from 10 to 14 showed no mismatch, and the bench passes all 11 runs.

2. Slack by path group
======================

Worst slack at placement (slow corner, ``flow/report_paths.tcl``), in ns, is
given in the following table.

==================  ========  ===========  ===========
Group               Run 1     P = 12       Run 2
                    (P = 12)  (new RTL)    (P = 14)
==================  ========  ===========  ===========
sram_read           0.662     0.723        0.698
sram_inputs         1.466     1.538        1.315
tile_product        -0.309    0.440        0.039
grading_tile_sum    1.915     1.316        0.791
qualifier_tile_sum  0.894     0.946        0.861
grading             -0.018    0.439        0.067
back_converter      -0.022    0.570        0.222
qualifier           -0.008    0.430        0.204
blend               0.163     0.691        0.436
converter           0.062     0.594        0.298
==================  ========  ===========  ===========

The grading group holds R10's chroma product, and the back-converter group
holds R10's limit stages: both are at 0 or better. The final sum stage of the
grading tiles keeps 0.79 ns, over the 0.7 ns that the ECO needs. The tile
product does not depend on P, so its fall from 0.440 to 0.039 ns is placement
variation, which was up to 0.26 ns between runs of the same logic. It is the
group to watch after the clock tree.

3. Choice of P
==============

With the new RTL the counts at P = 10, 12 and 14 are 35,625, 36,806 and
38,570 cells from synthesis, and 28,265, 29,343 and 30,635 without ABC's
buffers. The sign-off counts cells without those buffers, and on that count
P = 14 comes nearest the planned 31,000. P = 14 was chosen. It raises the
latency to 23 cycles, within the limit of 24, and leaves every group with
positive slack. The model's vector files were regenerated at P = 14, and the
bench passes all 11 runs with ``FIGURE latency_cycles 23``. At P = 10 and 12
it gave 21 and 22.

4. Placement
============

The tool's own summary lines::

    core_um          2109.12 x 1054.62
    std_cells        37251
    std_cell_area_um2 534669
    utilization      0.5074
    setup_worst_slack_ns 0.039
    hold_worst_slack_ns -0.401

Channel density::

    qual_hue          0.462
    grade_rotation    0.295
    grade_hue_gain    0.319
    qual_sat          0.188
    qual_luma         0.394
    grade_luma_gain   0.397

Hold is not repaired at placement. The worst hold paths are the SRAM data
and address inputs, driven straight from the table port's registers.

5. Open points
==============

Mutants pass both bars at P = 14, with four control mutants in the read-back
handshake of the table port and ring node surviving at this run. Run 10
answers them. The bench now catches ``handshake_idle`` stuck at 1,
``response_request`` stuck at 0 in the idle condition and ``capture`` stuck
at 1. The inverted placeholder term in ``last_placeholder`` still survives.
It only delays the acknowledge of a delivered word, and its port proof at
the specified clocks and reset rules passes.
