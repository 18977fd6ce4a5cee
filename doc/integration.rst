================================
Sarez-SCC integration notes
================================

1. Block
========

``sarez_scc`` is a hard macro of 2139.84 by 1069.74 um (2:1). The ASIC places
two copies, one for each mix-effect bank. The video input pins lie on the west
edge, where the upstream mixer abuts, and the video output pins on the east
edge, facing the keyer across a routing channel. The ring pins lie on the
north edge above the west end of the block, and the test pins on the south
edge, also at its west end. ``pix_clk`` and ``pix_rst_n`` enter at the east
end of the south edge, from the clock spine that also feeds the neighbouring
blocks.

The block routes its signals on Metal1 to Metal5 and its grid on Metal5 and
TopMetal1, and carries its own metal fill on Metal2 to Metal5 (Sarez-SCC
block specification, section 7.2). The abstract obstructs Metal1 to Metal5
over the whole outline, which covers the twelve SRAMs, all of the block's
routing and its fill, and obstructs TopMetal1 everywhere except on the
supply straps. TopMetal2 holds no shape of the block and belongs to the
chip. The chip must not route over the block below TopMetal2.

2. Hand-off views
=================

Each revision is handed off as one folder, ``build/views/REVISION``, written
by ``make views`` (section 11). None of its files is kept under version
control. The folder holds the files of the following table, beside the log
of the session that wrote them.

=================================  ===================================================================
File                               Content
=================================  ===================================================================
sarez_scc.gds                      layout from the final database, standard cells and SRAMs merged,
                                   metal fill on Metal2 to Metal5
sarez_scc.lef                      abstract with outline, pins, antenna areas and obstructions
sarez_scc.v                        netlist, fill cells and metal fill left out
sarez_scc_slow.lib,                timing model of the functional mode at each corner
sarez_scc_typ.lib,
sarez_scc_fast.lib
slow.spef, typ.spef, fast.spef     parasitics extracted from the final database, metal fill
                                   as grounded metal
sarez_scc_func.sdc,                constraints of each mode, resolved on the routed clock tree
sarez_scc_shift.sdc
clock_slow.txt, clock_typ.txt,     mean register arrival of each clock (section 4)
clock_fast.txt
sarez_scc_spares.csv               spare cell inventory (section 11.1), written by
                                   ``make spare-inventory`` from the final database
=================================  ===================================================================

The corners are given in the following table. The SPEF of each corner is the
extraction rules' nominal capacitance raised by 12% at the slow corner and
lowered by 12% at the fast corner.

======  ================  ================  ======================
Corner  Standard cells    SRAM              Wire capacitance
======  ================  ================  ======================
slow    1.08 V, 125 C     1.08 V, 125 C     nominal + 12%
typ     1.20 V, 25 C      1.20 V, 25 C      nominal
fast    1.32 V, -40 C     1.32 V, -55 C     nominal - 12%
======  ================  ================  ======================

Each timing model is written in an OpenROAD session with one corner loaded,
from the functional constraints with their driving cells, loads and clock
uncertainty taken out. The chip's own drivers, loads and uncertainty
therefore apply once, at its level. The block's 5% early and late derates are
part of every arc, so the chip must not derate the block's instances again
(``set_timing_derate -cell_delay`` of 1.0 on them). The models describe the
functional mode, with ``test_mode`` and ``scan_en`` at 0. Scan shift is timed
flat, with the netlist, the SPEF and the shift SDC.

The SDC files are the block's constraints as sign-off reads them, resolved
after the clock tree. Each port budget refers to the register nearest the
mean arrival at all three corners (``-reference_pin``). They name the block's
own ports and pins, so flat timing at the chip needs the instance path in
front of every pin name. For flat timing the chip links the block's netlist
and reads the SPEF of each corner once for each copy
(``read_spef -path INSTANCE``).

The func SDC holds the block's timing exceptions, each with its reason in
the Sarez-SCC timing constraints, section 3. Among them, the table
read-back's selects have a multicycle path of 3 cycles for setup (2 for
hold) to ``u_table_port.response_data``. Flat timing at the chip must keep
every exception. Without that multicycle path, 14 endpoints of the response
word miss setup in func at the slow corner on run 18's base views, by up to
1.484 ns (OpenSTA, as read back below).

Each view holds the metal fill in its own way. The GDS draws the fill on
Metal2 to Metal5 on each layer's drawing datatype, as the wiring of a net
``FILL`` that has no pin and no label (357,121 shapes in run 19). It also
covers those layers of the outline with the no-fill datatype (23), so that
the chip's fill step leaves them alone. The chip fills Metal1, TopMetal1
and TopMetal2 over the block. The netlist leaves the fill out, and the
chip's LVS must take the fill shapes as floating metal of no net. The SPEF
of each corner holds the fill as grounded metal, because the extractor
takes the wiring of ``FILL`` as a ground net. Each net's coupling to the
fill is therefore part of its capacitance to ground, which is the upper
bound of what the floating fill adds (Sarez-SCC block specification,
section 7.2).

The abstract leaves the fill out. ``write_abstract_lef`` writes a special
net of type GROUND as a supply pin, so the views stage takes the fill out
before it writes the abstract, and ``make views-check`` allows VDD and VSS
as the only supply pins. The abstract of run 18 (commit 056e51e) was written
before that fix and holds a pin ``FILL`` with the 357,121 fill shapes as its
port shapes (16 MB). The chip must not take views from that build. Apart
from the antenna areas of three pins (section 3), run 19's abstract is
identical to run 16's.

The base views of run 19, the release build of release 1.1, were read back
as follows. OpenROAD reads the LEF (class BLOCK, 2139.84 by 1069.74 um, 108
pins, which are the 106 signal pins, VDD and VSS) and the three models, and
Yosys reads each model with 106 signal pins. Each model has the two
``pg_pin``. OpenSTA, given the kit's cell and SRAM models of one corner, the
netlist, that corner's SPEF and the SDC of one mode, was run once for each
mode and corner. It gives a worst setup slack of +0.073 ns in func at the
slow corner and a worst hold slack of +0.053 ns in both modes at the fast
corner, with no negative slack in any of the six runs. These are the worst
slacks that the sign-off command reports for run 19's base revision, whose
verdict is SIGNOFF PASS. The SPEF annotates every net of the netlist except
those of the two unread inputs and six tie cells.

``make views-check`` compares the LEF's pins with the netlist, the models
and the pin settings, and checks the obstructions, the supply pins and the
order of the corners in the models. Its selftest fails on damaged views, an
extra ground pin among them. ``make abstract-trial`` places the abstract
130 um inside a small die, crosses it with TopMetal2 straps 5 um wide at a
60 um pitch, and routes seven chip wires from the die edge to block pins on
all four edges. With run 19's abstract, pdngen joined all 82 supply straps
by TopVia2, and the router finished with no marker. Both checks were run by
the release run's ``make signoff``.

The GDS is the final stage's file, copied. Read back with KLayout, its one
top cell is ``sarez_scc``, with its origin at the lower left corner of the
outline, as the LEF's FOREIGN statement states. Neither the LEF nor the
models have been compared with the layout by a tool, and no run of the real
chip has read them yet.

3. Pins
=======

The signal pins are listed in the following table by edge. On the west and
east edges they are ordered from south to north, and on the north and south
edges from west to east. The position is the pin's centre, measured from the
block's lower left corner along its edge. Every pin is 0.2 um wide and lies
on the die edge, 0.72 um deep (1.0 um for ``pix_clk`` and ``pix_rst_n``).
The order is the pin placer's, not that of the bus bits, so the abutting
blocks must take it from this table or from the LEF. The table is generated
by ``scripts/pin_table.py`` from the abstract of run 19 (``make pin-table``)
and is not edited by hand. It is the same as the tables of run 7's, run
16's and run 18's abstracts.

.. pin-table-begin

=====  =====  ================  ======  =============
Edge   Order  Pin               Layer   Position (um)
=====  =====  ================  ======  =============
west   1      s_axis_tdata[25]  Metal3  501.48
west   2      s_axis_tvalid     Metal3  503.58
west   3      s_axis_tdata[23]  Metal3  505.68
west   4      s_axis_tdata[11]  Metal3  507.78
west   5      s_axis_tdata[4]   Metal3  509.88
west   6      s_axis_tdata[21]  Metal3  511.98
west   7      s_axis_tdata[17]  Metal3  514.08
west   8      s_axis_tdata[12]  Metal3  516.18
west   9      s_axis_tuser      Metal3  518.28
west   10     s_axis_tdata[7]   Metal3  520.38
west   11     s_axis_tdata[3]   Metal3  522.48
west   12     s_axis_tdata[27]  Metal3  524.58
west   13     s_axis_tdata[13]  Metal3  526.68
west   14     s_axis_tdata[1]   Metal3  528.78
west   15     s_axis_tdata[16]  Metal3  530.88
west   16     s_axis_tdata[5]   Metal3  532.98
west   17     s_axis_tdata[10]  Metal3  535.08
west   18     s_axis_tdata[24]  Metal3  537.18
west   19     s_axis_tdata[2]   Metal3  539.28
west   20     s_axis_tdata[14]  Metal3  541.38
west   21     s_axis_tdata[15]  Metal3  543.48
west   22     s_axis_tdata[28]  Metal3  545.58
west   23     s_axis_tdata[18]  Metal3  547.68
west   24     s_axis_tdata[19]  Metal3  549.78
west   25     s_axis_tdata[20]  Metal3  551.88
west   26     s_axis_tdata[9]   Metal3  553.98
west   27     s_axis_tdata[22]  Metal3  556.08
west   28     s_axis_tdata[26]  Metal3  558.18
west   29     s_axis_tlast      Metal3  560.28
west   30     s_axis_tdata[29]  Metal3  562.38
west   31     s_axis_tdata[6]   Metal3  564.48
west   32     s_axis_tdata[8]   Metal3  566.58
west   33     s_axis_tdata[0]   Metal3  568.68
west   34     s_axis_tdata[31]  Metal3  1045.38
west   35     s_axis_tdata[30]  Metal3  1047.48
north  1      ring_clk          Metal2  368.64
north  2      ring_out_data[7]  Metal2  371.04
north  3      ring_in_data[6]   Metal2  373.44
north  4      ring_in_data[1]   Metal2  375.84
north  5      ring_out_data[4]  Metal2  378.24
north  6      ring_out_data[3]  Metal2  380.64
north  7      ring_out_data[1]  Metal2  383.04
north  8      ring_in_data[7]   Metal2  385.44
north  9      ring_in_data[4]   Metal2  387.84
north  10     ring_in_data[5]   Metal2  390.24
north  11     ring_rst_n        Metal2  392.64
north  12     ring_out_data[5]  Metal2  395.04
north  13     ring_out_data[2]  Metal2  397.44
north  14     ring_out_frame    Metal2  399.84
north  15     ring_out_data[6]  Metal2  402.24
north  16     ring_in_frame     Metal2  404.64
north  17     ring_in_data[3]   Metal2  407.04
north  18     ring_out_data[0]  Metal2  409.44
north  19     ring_in_data[2]   Metal2  411.84
north  20     ring_in_data[0]   Metal2  414.24
east   1      m_axis_tdata[31]  Metal3  20.58
east   2      m_axis_tdata[30]  Metal3  22.68
east   3      m_axis_tdata[7]   Metal3  501.48
east   4      m_axis_tdata[6]   Metal3  503.58
east   5      m_axis_tlast      Metal3  505.68
east   6      m_axis_tdata[2]   Metal3  507.78
east   7      m_axis_tdata[24]  Metal3  509.88
east   8      m_axis_tdata[23]  Metal3  511.98
east   9      m_axis_tdata[22]  Metal3  514.08
east   10     m_axis_tdata[20]  Metal3  516.18
east   11     m_axis_tvalid     Metal3  518.28
east   12     m_axis_tdata[19]  Metal3  520.38
east   13     m_axis_tdata[17]  Metal3  522.48
east   14     m_axis_tdata[16]  Metal3  524.58
east   15     m_axis_tdata[28]  Metal3  526.68
east   16     m_axis_tuser      Metal3  528.78
east   17     m_axis_tdata[12]  Metal3  530.88
east   18     m_axis_tdata[11]  Metal3  532.98
east   19     m_axis_tdata[13]  Metal3  535.08
east   20     m_axis_tdata[14]  Metal3  537.18
east   21     m_axis_tdata[8]   Metal3  539.28
east   22     m_axis_tdata[21]  Metal3  541.38
east   23     m_axis_tdata[25]  Metal3  543.48
east   24     m_axis_tdata[29]  Metal3  545.58
east   25     m_axis_tdata[5]   Metal3  547.68
east   26     m_axis_tdata[4]   Metal3  549.78
east   27     m_axis_tdata[10]  Metal3  551.88
east   28     m_axis_tdata[15]  Metal3  553.98
east   29     m_axis_tdata[1]   Metal3  556.08
east   30     m_axis_tdata[26]  Metal3  558.18
east   31     m_axis_tdata[9]   Metal3  560.28
east   32     m_axis_tdata[18]  Metal3  562.38
east   33     m_axis_tdata[3]   Metal3  564.48
east   34     m_axis_tdata[27]  Metal3  566.58
east   35     m_axis_tdata[0]   Metal3  568.68
south  1      scan_out[1]       Metal2  20.64
south  2      scan_out[4]       Metal2  23.04
south  3      scan_out[3]       Metal2  25.44
south  4      scan_out[2]       Metal2  27.84
south  5      scan_out[5]       Metal2  30.24
south  6      scan_out[0]       Metal2  32.64
south  7      scan_in[0]        Metal2  35.04
south  8      scan_in[1]        Metal2  37.44
south  9      scan_in[2]        Metal2  39.84
south  10     scan_in[3]        Metal2  42.24
south  11     scan_in[4]        Metal2  44.64
south  12     scan_in[5]        Metal2  47.04
south  13     scan_en           Metal2  411.84
south  14     test_mode         Metal2  414.24
south  15     pix_rst_n         Metal2  2094.72
south  16     pix_clk           Metal2  2104.32
=====  =====  ================  ======  =============

.. pin-table-end

Each signal pin in the LEF states the antenna gate area (inputs) or
diffusion area (outputs) of the cells on its net inside the block, summed
from the kit's cell LEF. The LEF states no partial metal area, so the chip's
antenna check counts the block's gates and diffusion but not the block's
own metal on the net, which the block's own check covers. In the trial of
section 2 on run 18's abstract, a 130 um chip wire on Metal3 into
``s_axis_tdata[0]`` reached an antenna ratio of 238 against the limit of
200. The wire on Metal2 into ``ring_in_data[0]``, which reached 237 on run
7's abstract, passes on run 16's and run 18's. The chip's antenna repair
must therefore treat the block's inputs like any other gate. The same trial
on a copy of run 18's abstract with the areas taken out found no antenna
violation. Against run 16's abstract, the gate areas of ``scan_en`` and
``scan_in[2]`` have grown to 0.3146 um2, and ``test_mode`` states a
diffusion area of 28.2156 um2 from the 14 antenna diodes now on its net.

``s_axis_tdata[31:30]`` are not read and have no antenna area.
``m_axis_tdata[31:30]`` are tied low.

4. Clocks
=========

``pix_clk`` enters on Metal2 at 2104.32 um on the south edge. A trunk of
``sg13g2_buf_16`` cells carries it to the centre of the core, where a
balanced tree reaches every register and SRAM clock pin. ``ring_clk`` enters
on the north edge and its tree stays local to the ring node. The two clocks
are asynchronous.

The insertion delays of run 19 are given in the following table. The mean
register arrival is the mean, over the registers, of each register's early
and late arrival, as the views' ``clock_*.txt`` state it. The
clock-tree-path figures are the models' earliest and latest arrivals
(rising edge). The clock check's figures (``make clock-check`` on the final
database, 3302 sinks) include the SRAM clock pins. Every figure of the table
comes from an extraction that holds the metal fill as grounded metal
(section 2).

======  ==============  ===============  ================  ===================  ==============
Corner  pix_clk mean    pix_clk model    pix_clk latest    pix_clk skew         ring_clk mean
        arrival (ns)    min, max (ns)    (clock check)     (clock check)        arrival (ns)
======  ==============  ===============  ================  ===================  ==============
slow    2.061           1.733, 2.184     2.349             0.451                0.791
typ     1.318           1.112, 1.426     1.531             0.314                0.503
fast    0.899           0.769, 0.998     1.068             0.230                0.330
======  ==============  ===============  ================  ===================  ==============

The specification limits the insertion delay to 3.0 ns and the skew to
0.6 ns. Run 19 meets both at every corner. The sign-off command reports a
skew figure of its own for run 19, 0.412 ns over a wider set of 3579 clock
pins, which none of its checks compares with a limit. Read as skew, it is
also within the limit.

The port budgets of section 5 count from the mean register arrival, not
from the clock pin. The chip's spine must therefore clock the registers of
the upstream mixer and of the keyer that face the block at the block's mean
arrival after the edge at its ``pix_clk`` pin, at each corner. For the chip's
tree the ``pix_clk`` pin is a sink whose insertion delay is that mean
arrival. Any difference counts against the port budgets one for one. A spine
balanced to the pin instead would clock the mixer about 2.1 ns early at the
slow corner, and the input hold of up to 1.24 ns that the slow model states
at ``s_axis_*`` would then be missed. The ring budgets are wide enough that
the ring spine needs no balance to the block.

5. Port timing
==============

The port budgets of the specification are given in the following table.
Each counts from the mean clock arrival at the block's registers.

=====================  ===========  ==========  ==================================
Ports                  Clock        Budget      Meaning
=====================  ===========  ==========  ==================================
s_axis_*               pix_clk      2.7 ns      input delay, upstream mixer
m_axis_*               pix_clk      3.0 ns      output delay, keyer, 40 fF load
ring_in_*              ring_clk     20 ns       input delay
ring_out_*             ring_clk     20 ns       output delay, 20 fF load
test and reset pins    their clock  25%         of the clock period
=====================  ===========  ==========  ==================================

The models of run 19 give the following figures at the pins, counted from
the clock edge at the block's clock pin. Each range covers the pins of the
group that have arcs, and both edges. The clock-to-output figures are
interpolated in each arc's load table at the budget's load. The models are
written from the SPEF of their corner, with the fill as grounded metal. A
negative setup lets the data arrive after the edge at the pin, because the
block's registers are clocked later by the insertion delay.

====================  =========================  ===============  ===============  ===============
Ports                 Figure (ns)                slow             typ              fast
====================  =========================  ===============  ===============  ===============
s_axis_*              setup                      -1.16 to -0.81   -0.76 to -0.56   -0.52 to -0.42
s_axis_*              hold                       0.92 to 1.24     0.62 to 0.80     0.45 to 0.55
m_axis_*              clock to output, 40 fF     2.55 to 2.90     1.61 to 1.81     1.08 to 1.21
ring_in_*             setup                      -0.29 to 0.25    -0.20 to 0.09    -0.14 to 0.02
ring_in_*             hold                       -0.17 to 0.39    -0.05 to 0.26    0.01 to 0.18
ring_out_*            clock to output, 20 fF     1.57 to 1.89     0.97 to 1.16     0.63 to 0.73
====================  =========================  ===============  ===============  ===============

The reset pins carry only setup arcs, those of the first stages of the
synchronizers that take them. ``test_mode`` and ``scan_en`` carry none,
since the models hold them at 0. ``scan_in`` and ``scan_out`` keep the arcs
of the scan flops, which the functional mode does not use.

6. Resets
=========

Each clock domain has its own active-low reset, which may be asserted and
released at any time. A synchronizer in its domain samples both edges of
the pin (Sarez-SCC block specification, section 2.2), so both clocks must
run for the block to see a reset. The reset pins are
given in the following table.

===========  ========  ===============================================================
Pin          Domain    After release
===========  ========  ===============================================================
pix_rst_n    pix_clk   the first pixel is accepted as the interface specification,
                       section 2, gives, and passes in bypass
ring_rst_n   ring_clk  the node executes and forwards nothing until it has sampled
                       ``ring_in_frame`` low
===========  ========  ===============================================================

Every reset must be held for at least 320 ns (8 ``ring_clk`` periods) with
both clocks running. At power-up both resets must be asserted together for
at least that time, because only an overlap of both clears the command FIFO
pointers. What each reset clears, and the outcome of one reset alone, are
given in the Sarez-SCC block specification, section 2.2, and the Sarez-SCC
interface specification, section 5.

The block bounds each reset's paths inside it, by one ``pix_clk`` period for
``pix_rst_n`` and one ``ring_clk`` period for ``ring_rst_n``, counted from
the budgets of section 5. The chip has only to meet those budgets at the
pins and the minimum length.

7. Tables
=========

The six curves live in twelve SRAMs, a live and a shadow bank of each, and
are loaded over the register ring (Sarez-SCC interface specification,
section 3). Each knot is one 32-bit word, given in the following table. The
value format and slope units of each curve are given in the Sarez-SCC block
specification, section 3.5, and the curve numbers in the Sarez-SCC interface
specification, section 4.1.

=======  ==========================================
Bits     Content
=======  ==========================================
31:16    value, unsigned, 16 bits
15:0     slope to the next knot, signed, 16 bits
=======  ==========================================

Table writes and reads always address the shadow bank. A table set is loaded
and put on air in the following sequence.

1. Read STATUS until bit 4 (pixel side in reset) is clear. If bit 2
   (pixel-reset flag) is set, write CLEAR with bit 2 set, read STATUS until
   bit 1 (busy) is clear, and repeat this step.
2. Write each curve's knots with table write frames. A frame that returns
   queue full is sent again once STATUS shows the FIFO no longer busy.
3. If required, read knots back with table read frames. A read that returns
   read late is repeated.
4. Read STATUS. If bit 2 is set, a pixel reset has fallen inside the load.
   Start again at step 1.
5. Write CONTROL with bit 0 (bypass) clear, then write COMMIT with bit 0
   (swap) set. The commit waits for the next start of frame, and the new
   tables and control bits apply from that pixel on.
6. Read STATUS until bit 1 (busy) is clear. The load is done if bit 0 (live
   bank) has changed since step 4, bit 2 is clear and CONTROL reads the value
   written in step 5. Otherwise start again at step 1.

After a swap the shadow bank holds the previous set. The acknowledge of
step 1 comes before the writes, because every commit is dropped and the
bypass stays on while the pixel-reset flag is set, and because a flag that is
clear when the writes begin is set again only by a pixel reset during the
load. A pixel reset empties the command FIFO, turns the bypass on and makes
bank 0 live, and a ring reset returns CONTROL to 0x01. The checks of steps 4
and 6 catch the cases given in the following table.

===================================================  ====================================================  =========
Event during the load                                Effect                                                Caught at
===================================================  ====================================================  =========
pixel reset between two table writes                 the curves written before it can lie in the bank      step 4
                                                     that the reset made live
pixel reset at the end of a table write frame        a reset just after the ``ring_clk`` edge that         step 4
                                                     samples the frame's status byte can flush the knot
                                                     while the frame returns done
pixel reset between a commit and its start of frame  the commit is lost, the bypass is on and the live     step 6
                                                     bank is back to 0, which can look like a changed
                                                     live bank
ring reset between the CONTROL and COMMIT writes     CONTROL returns to 0x01, so the commit carries the    step 6
                                                     bypass
===================================================  ====================================================  =========

The frames, status codes and the ordering of writes against commits are
given in the Sarez-SCC interface specification, sections 3, 4.2 and 5, and
the pixel reset's effect on the tables in the Sarez-SCC block specification,
section 2.3.

8. Test
=======

Full scan runs in six chains, ``scan_in[5:0]`` to ``scan_out[5:0]``, of 594
to 595 flops each in run 19 (595 in chains 0 and 1, 594 in chains 2 to 5),
shifted on ``pix_clk`` at 25 MHz with ``test_mode`` and ``scan_en`` high.
``test_mode`` also selects ``pix_clk`` for the ring domain and bypasses the
reset synchronizers. In functional operation both test pins must be tied
low. A pattern shifted through each chain of run 19's final netlist, with
its SDF delays, came out unchanged.

After a scan test, ``test_mode`` and ``scan_en`` must be low before the
resets are released, and both resets must then be asserted together for the
minimum length of section 6 before any video or ring traffic. A shift leaves
every register at an arbitrary value, including each curve tile's copy of
the live-bank select. The SRAMs' enables are not blocked during shift, so
the contents of both banks of every curve must be taken as lost and loaded
again by the sequence of section 7.

9. Supplies
===========

The block's VDD and VSS pins are upright TopMetal1 straps over the whole
height of the block, 41 of each, 5 um wide at a pitch of 50.72 um. The first
VDD strap lies from 52.90 to 57.90 um, and each VSS strap 10 um east of its
VDD strap. The SRAM array supply joins VDD inside the block. The chip's grid
must cross the straps with TopMetal2 and join every strap that it crosses by
TopVia2. The abstract leaves the straps free of obstruction, and in the
trial of section 2 every strap was joined.

The static IR drop inside the block must stay within the specification's 3%
per rail, which is shared with the chip's own grid. With ideal supplies on
every TopMetal1 strap, the block's own drop at the workload's power
(53.0 mW) was 0.038% on VDD and 0.066% on VSS in run 19's sign-off, so
almost all of the budget is left to the chip's grid down to the straps. The
block's figure does not include the drop along each strap between the
chip's TopMetal2 crossings, which only the chip's analysis with its real
grid shows.

10. Metal fill
==============

The block carries its own metal fill on Metal2 to Metal5 (Sarez-SCC block
specification, section 7.2). It is floating metal, drawn on each layer's
drawing datatype, 1.0 um from every other shape of its layer, in pieces of
5 x 2, 2 x 2 and 1 x 1 um. The DEF and the database hold it as the special
wiring of a net named ``FILL``, of type GROUND, which has no pin and
connects to nothing. The chip must neither tie that net nor route it, and
the netlist does not contain it.

The GDS covers the whole outline with the kit's no-fill datatype (23) on
Metal2 to Metal5, so the chip's fill step leaves those layers of the block
alone. The abstract obstructs Metal1 to Metal5 over the whole outline. The
chip fills Metal1, TopMetal1 and TopMetal2 over the block. Metal1 must be
filled from the merged GDS, since the abstract's Metal1 obstruction hides
the free space between the cells. The kit's fill pattern on Metal1
(``scripts/kit_fill.drc``) added 0.03% to the signal capacitance of run
16's layout (run 17).

The block's density on each layer, measured on the GDS of run 19 by ``make
gds-check`` over the outline and over the kit's 800 um windows (stepped by
400 um), is given in the following table against the kit's rules.

==========  ===========  ======================  ==================  ======================
Layer       Block (%)    Lowest 800 um           Kit, global (%)     Kit, 800 um window (%)
                         window (%)
==========  ===========  ======================  ==================  ======================
Metal1      25.7                                 35 to 60            25 to 75
Metal2      29.3         26.3                    35 to 60            25 to 75
Metal3      33.1         29.5                    35 to 60            25 to 75
Metal4      36.7         34.2                    35 to 60            25 to 75
Metal5      40.7         39.7                    35 to 60            25 to 75
TopMetal1   19.2                                 25 to 70
TopMetal2   0                                    25 to 70
==========  ===========  ======================  ==================  ======================

Metal2 and Metal3 stay under the kit's global 35% with the fill 1.0 um from
the wires, so the chip's average on those layers must come from its own
area. Every 800 um window inside the block meets the kit's 25%.

Every extraction of the block, the flow's, the sign-off command's and the
SPEF views', takes the fill as grounded metal, which is the upper bound of
what floating fill adds. The capacitance that the fill adds in run 19, from
``make fill-capacitance`` at nominal, is given in the following table.

============  ==================  ==================
Fill on       Clock nets          Signal nets
============  ==================  ==================
none          18.57 pF            320.86 pF
Metal2        +0.37%              +0.44%
Metal3        +0.75%              +0.49%
Metal4        +2.87%              +2.67%
Metal5        +1.73%              +0.67%
all           +5.67% (1.05 pF)    +4.32% (13.86 pF)
============  ==================  ==================

Each row but the last gives one layer's fill alone. Fill on Metal4 adds most,
because its pieces lie over and under the long Metal3 and Metal5 wires.

Setup and hold with the fill grounded are the sign-off figures of section
2, and ``make fill-bounds`` times the other bound, with the fill taken out.
Both are given in the following table for run 19.

=====================================  ==================  ==================
Check                                  Fill grounded       Fill taken out
=====================================  ==================  ==================
Setup, func, slow corner               +0.073 ns           +0.150 ns
Setup, shift, slow corner              +18.994 ns          +18.958 ns
Hold, func, fast corner                +0.053 ns           +0.049 ns
Hold, shift, fast corner               +0.053 ns           +0.049 ns
=====================================  ==================  ==================

The floating fill lies between the two columns, so the block meets its
targets with the fill the chip will see. The clock tree's insertion delay
and skew with the fill are those of section 4.

The chip must extract the block's area with its fill in place, from the GDS
or the DEF, or take the block's SPEF views, which hold it.

11. Revisions
=============

The block is handed off in two revisions, base and ECO. Both share the
outline, pins, SRAM placement, grid and clock tree, so the chip takes either
without any change at its level, and software sees the same registers. The
base revision truncates the slope product of every curve. The ECO revision
rounds it to nearest in the three grading curves (Sarez-SCC block
specification, sections 3.5 and 10).

Each revision's views are built by ``make views``, whose variables are
given in the following table. The chip takes every view of one revision
from that revision's folder.

=============  ===============================  ===============================================
Variable       Base                             ECO
=============  ===============================  ===============================================
REVISION       base                             eco
VIEWS_DB       build/final/sarez_scc.odb        the ECO flow's final database, for example
                                                build/eco/final/sarez_scc.odb
VIEWS_GDS      the database's name with .gds    the same rule
VIEWS_FROM     final                            the make target that builds that database
=============  ===============================  ===============================================

Every figure in sections 2 to 10 is the base revision's. Run 19 built the
ECO revision on the base revision's final database in the same release
run. The sign-off command's verdict on it is SIGNOFF PASS, with setup
+0.089 ns in func at the slow corner and hold +0.053 ns at the fast corner.
The ECO keeps the base's fill and fills again only the 20 um tiles that its
changed routes touch, so 71,495 fill shapes differ from the base's, none of
them more than 32 um from a changed route. Its clock tree, measured by the
project's clock check, has an insertion delay of 2.349, 1.530 and 1.068 ns
and a skew of 0.451, 0.314 and 0.229 ns at the slow, typical and fast
corners, within 1 ps of the base's. Its grading channels fill 48.8%, 54.4%
and 36.0% of their rows.

The ECO views' port timing was compared with the base's by ``make
eco-views-compare`` in run 19. The pins, their layers and boxes and the
antenna areas are equal, the functional ports' arcs differ by at most
0.9 ps (the clock tree path of ``pix_clk``), and the scan ports' by at most
22 ps (``scan_out[4]``, whose chain end lies in the grading tiles, beside
new wiring). The pin table, the clock pin and the supplies are those of the
base revision. In run 18 the same comparison failed on the abstract's pin
``FILL`` (section 2).

11.1 Spare cells and the metal-only revision
--------------------------------------------

From release 1.2 the base revision carries spare cells (Sarez-SCC block
specification, section 10.2), and a third revision, the metal-only ECO,
makes the rounding change on them with metal and via layers alone. It has
the placement ECO's function and its views are built as the others', with
``REVISION=eco_metal`` and ``VIEWS_DB=build/eco_metal/final/sarez_scc.odb``.
The placement ECO serves an approval that comes before the base layers are
on masks, the metal-only one an approval after that.

Every revision's folder holds ``sarez_scc_spares.csv``, written by ``make
spare-inventory`` (``scripts/spare_inventory.tcl``) from its final database.
It has one line for each spare cell, with the columns of the following
table. A later change must take its cells from the lines marked free, and
a flop only from the clock gate of the register it replaces.

==============  ===============================================================
Column          Content
==============  ===============================================================
instance        instance name, ``spare_GROUP_NN`` or ``spare_GROUP_tie_LEVEL_N``
cell            kit cell
role            logic, flop, delay, diode or tie
group           a grading tile's group, a stage gate's flop group, or a grid cell
x_um, y_um      lower left corner, um
orient          row orientation
state           free, used (an output reaches a load other than a scan input, or
                a diode's pin is on a net), or tie
clock_gate      for a flop, the clock gate or port behind its clock pin
chain           for a flop, its scan chain
chain_position  for a flop, its place in the chain, from the scan input
==============  ===============================================================

12. Open points
===============

The open points of the hand-off of run 19 are listed in the following
table.

===============================  =====================================================================
Point                            State
===============================  =====================================================================
block sign-off                   base and ECO revisions SIGNOFF PASS with the fill (setup +0.073 and
                                 +0.089 ns slow, hold +0.053 ns fast)
metal fill                       grounded in every extraction; Metal2 and Metal3 under the kit's
                                 global 35%; Metal1 left to the chip (section 10)
shift timing                     flat only, no shift-mode model
LEF antenna areas                gate and diffusion only, no partial metal area
IR drop                          block figure with ideal straps, chip grid not analysed
views against layout             LEF and models not compared with the GDS or flat timing by a tool
pin order                        set by the pin placer, not by a constraint, so a new floorplan can
                                 change it and the pin table must then be compared again
===============================  =====================================================================
