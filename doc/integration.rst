================================
Sarez-SCC integration notes
================================

1. Placement in the chip
========================

The ASIC places two copies of ``sarez_scc``, one for each mix-effect bank.
Each copy is a hard macro with a 2:1 outline. The video input pins lie on the
west edge, where the upstream mixer abuts, and the video output pins on the
east edge, facing the keyer across a routing channel. The ring pins lie on the
north edge above the west end of the block, and the test pins on the south
edge. ``pix_clk`` and ``pix_rst_n`` enter at the east end of the south edge,
from the clock spine that also feeds the neighbouring blocks.

2. Clocks and budgets
=====================

The port budgets of the following table assume that the chip's clock spine
delivers ``pix_clk`` to the neighbouring blocks' registers at the same time
as the block's own mean register arrival. The block's timing is closed
against that mean arrival, so the chip must balance the spine to it (the
value is given with the hand-off views).

=====================  ===========  ==========  ==================================
Ports                  Clock        Budget      Meaning
=====================  ===========  ==========  ==================================
s_axis_*               pix_clk      2.7 ns      input delay, upstream mixer
m_axis_*               pix_clk      3.0 ns      output delay, keyer, 40 fF load
ring_in_*              ring_clk     20 ns       input delay
ring_out_*             ring_clk     20 ns       output delay, 20 fF load
test and reset pins    their clock  25%         of the clock period
=====================  ===========  ==========  ==================================

``ring_clk`` is asynchronous to ``pix_clk``. Both resets are asynchronous
inputs, each released inside the block by its own synchronizer. At power-up
both resets must be asserted together for at least 320 ns with both clocks
running.

3. Supplies
===========

The block's VDD and VSS pins are the TopMetal1 straps, which run vertically
over the whole block. TopMetal2 is left free for the chip. The SRAM array
supply joins VDD inside the block. The static IR drop inside the block must
stay within the specification's 3% per rail, which is shared with the chip's
own grid. With ideal supplies on every TopMetal1 pin shape, the block's own
drop at the workload's power was 0.08% on VDD and 0.05% on VSS in run 7, so
almost all of the budget is left to the chip's grid down to those pins.

4. Test
=======

Full scan runs in six chains, ``scan_in[5:0]`` to ``scan_out[5:0]``, shifted
on ``pix_clk`` at 25 MHz with ``test_mode`` and ``scan_en`` high.
``test_mode`` also selects ``pix_clk`` for the ring domain and bypasses the
reset synchronizers. In functional operation both test pins must be tied low.
Both resets must be asserted after a scan test and before video or ring
traffic, because a shift leaves every register, including each curve tile's
copy of the live-bank select, at an arbitrary value.

5. Revisions
============

Two revisions share the macro outline, pins, grid and clock tree. The base
revision truncates the slope product of every curve. The ECO revision rounds
it to nearest in the three grading curves. The chip can take either revision
without any change at its level.
