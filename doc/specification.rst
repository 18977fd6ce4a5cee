=================================
Sarez-SCC block specification
=================================

1. Function
===========

Sarez-SCC is the HSL-qualified secondary color corrector of one mix-effect
bank. It takes one 10-bit RGB pixel per pixel clock from the upstream mixer,
converts it to hue, saturation and luma, qualifies it with three curves into a
soft key, grades hue and saturation with three more curves, converts the graded
pixel back to RGB and blends it with the source pixel under the key. The block
is built in IHP SG13G2 and hardened flat as one level, ``sarez_scc``. The ASIC
places two copies, one for each mix-effect bank.

The six curves are held in twelve single-port SRAMs, a live and a shadow copy
of each. A register ring node on its own clock loads the shadow tables, and a
commit swaps live and shadow at the next start of frame. The ports, the ring
protocol, the registers and the table format are given in the Sarez-SCC
interface specification.

The block is flat because its cells and twelve macros fit one placement and
routing run, and because the six curve tiles differ in wrap and saturation
(and, after the ECO, in rounding), so one hardened tile could not serve all
six.

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The clocks are listed in the following table. The names are those of the
constraints and of the sign-off limits.

============  ==========  ======  =====================  ===============================
Clock         Port        Mode    Period                 Notes
============  ==========  ======  =====================  ===============================
pix_clk       pix_clk     func    6.734 ns (148.5 MHz)   enters at the southeast corner
ring_clk      ring_clk    func    40 ns (25 MHz)         asynchronous to pix_clk
scan_clk      pix_clk     shift   40 ns (25 MHz)         one shift clock for every chain
============  ==========  ======  =====================  ===============================

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both
are 1. ``test_mode`` then selects ``pix_clk`` for the ring domain through the
clock mux, makes every internal reset follow its port directly instead of its
synchronizer, and ``scan_en`` opens every clock gate. Setup uncertainty is
0.2 ns and hold uncertainty 0.05 ns on every clock, with 5% derates early and
late on cells and nets.

2.2 Resets
----------

Each domain has its own active-low reset. Its port is sampled by a three-flop
reset synchronizer on the domain's own clock, so the internal reset asserts at
the third rising edge of that clock after the port falls and releases at the
third rising edge after it rises. Both edges of the internal reset therefore
leave a flop just after a clock edge, and the reset reaches every register of
the domain before the next edge. An early copy from the second stage asserts
one cycle ahead of the internal reset and closes the command FIFO's write port,
the read tag counter and the enables of the twelve SRAMs. These hold state
without reset that a reset must never change: queued entries, the tags of
queued reads and the tables. They therefore never load from a partly cleared
unit, whatever the delay from the internal reset through the registers it
clears, which static timing does not follow. The early copy
also releases one cycle ahead, while the internal reset still holds every
source of those enables at its reset value. The effect of each reset is given
in the following table.

===================  ================================================================
Reset                Clears
===================  ================================================================
pix_rst_n            pixel pipeline valid, start-of-frame and end-of-line bits, output
                     registers, live-bank select, control bits (bypass on), pending
                     commit, table port state, read-back request. Sets the sticky
                     pixel-reset flag.
ring_rst_n           ring node registers, CONTROL register (bypass on), overflow flag,
                     read in progress, read-back acknowledge.
both, overlapping    in addition, the command FIFO pointers, their synchronizers and
                     the read tag counter (section 6.3).
===================  ================================================================

A reset of one side never moves a command FIFO pointer backwards while the
other side runs. While the pixel side is in reset its read pointer follows the
synchronized write pointer, so the FIFO is emptied without moving a pointer
back. A ring reset alone leaves the write pointer and the read tag counter as
they are, so entries already queued are still executed and a later read can
never reuse the tag of a read still queued.

Pixels presented while ``pix_rst_n`` is asserted, or before its synchronizer
has released the pixel side, are dropped. The ring node forwards nothing while
its internal reset is asserted. After ``ring_rst_n`` is released the node neither
executes nor forwards any byte until it has sampled ``ring_in_frame`` low, so
the tail of a frame that was cut by the reset is dropped.

Every reset must be held for at least 8 ``ring_clk`` periods (320 ns) with
both clocks running. This covers the synchronizers of both domains (at most 4
cycles of the slower clock) with margin. At power-up both resets
must be asserted together for at least that time, so that the FIFO pointers
are cleared.

2.2.1 Reset distribution
------------------------

The pixel reset leaves its synchronizer at ``u_pix_reset.sync_stage[2]``,
passes the test-mode select and reaches the ``RESET_B`` pins of the pixel
domain's registers, and one logic input, through a designed buffer tree.
Release is timed against ``pix_clk`` as recovery and removal at every pin, and
both must be met at the slow, typical and fast corners. Assertion leaves the
same flop through the same tree, so its arrival is bounded by the same
delays.

The recovery time of the register grows with the transition at ``RESET_B``
and its removal time falls. The kit's Liberty values are given in the
following table, in ns, for a clock transition of 0.019 ns, where recovery is
largest.

==================  =============  =============  ============  ============
RESET_B transition  Recovery slow  Recovery fast  Removal slow  Removal fast
==================  =============  =============  ============  ============
0.019               0.201          0.078          -0.166        -0.066
0.516               0.399          0.212          -0.357        -0.177
1.263               0.629          0.513          -0.528        -0.263
2.507               1.278          1.103          -0.730        -0.380
==================  =============  =============  ============  ============

Up to 0.516 ns the recovery time at the slow corner rises by 0.4 ns for each
ns of transition, and ``sg13g2_sdfrbpq_2`` has the same values. Beyond that
point the two sizes part, and above 1.263 ns the slope grows to 0.52 ns per
ns for the small register and 0.68 ns per ns for the large one, which needs
1.51 ns at the tables' end. The transition at every pin of the distribution
is therefore bounded to 0.50 ns at the slow corner. This holds the recovery
time to 0.40 ns, 0.20 ns more than a sharp edge needs and 3% of the
6.734 ns period, and a register's size then changes no reset check. Removal
needs no bound of its own, because its requirement is largest for a sharp
edge and never exceeds 0.04 ns in the tables at any corner, which the tree's
own delay covers.

The bound also keeps the distribution off the block's worst recovery path.
In the sign-off of run 19 the worst recovery slack at the slow corner was
1.85 ns, on the ``pix_rst_n`` port path into the synchronizer itself. The
distribution, then the placement repair's buffering with transitions up to
0.89 ns at placement, had 2.58 ns of recovery slack at the slow corner and
0.22 ns of removal slack at the fast corner.

The tree is sized on placement estimates to 0.35 ns at the slow corner, 70%
of the bound, to leave room for routing. A driver and its load are never
more than 800 um apart, and every node drives at most 8 loads, the kit's
fanout limit. The tree's buffers and nets are named ``reset_tree_`` and
marked dont-touch, so that the later repairs keep them. The tree that the
``reset-tree`` stage builds on run 19's placement is given in the following
table.

=====  ===========================  =======  ===========================================
Level  Node                         Buffers  Cells
=====  ===========================  =======  ===========================================
1      root, beside the select      1        sg13g2_buf_8
2      branch (west, middle, east)  3        sg13g2_buf_8 (2), sg13g2_buf_4 (1)
3      leaf, at most 8 pins         18       sg13g2_buf_2 (9), sg13g2_buf_4 (4),
                                             sg13g2_buf_8 (5)
=====  ===========================  =======  ===========================================

Two ``sg13g2_buf_4`` repeaters carry the east branch 1.6 mm from the root, so
a pin lies 3 to 5 buffers below the select.

2.3 Pixel reset and the tables
------------------------------

After ``pix_rst_n`` the bypass is on and the sticky pixel-reset flag is set.
While the flag is set the pixel side keeps the bypass on and ignores every
commit, so the source passes unchanged whatever the host commits. The flag is
cleared only by the reset-acknowledge command (CLEAR register, bit 2), which
travels through the command FIFO in order with the table writes and commits.
A host that sees the flag must acknowledge the reset, then reload the tables
it needs and commit. A pixel reset that falls during the reload sets the flag
again. The commit then has no effect, and the flag is still set when the host
reads STATUS after the commit (Sarez-SCC integration notes, section 7). A
pixel reset between the host's last poll and its commit therefore cannot put
the old table set on air.

3. Pixel pipeline
=================

3.1 Stages
----------

The pixel path advances every cycle, and a cycle with ``s_axis_tvalid`` low
travels as a bubble. The valid, start-of-frame and end-of-line bits move down
a sideband pipeline that is not clock-gated. The data registers of each stage
are clock-gated by that stage's valid bit, so the outputs hold their last value
while ``m_axis_tvalid`` is low.

The latency is fixed, the same for every pixel whatever the blanking, and is
``L = 16 + ceil(P/2)`` cycles, where P is the hue and saturation precision
(parameter ``PRECISION``, 10 to 14). A pixel presented in the cycle that ends
with the sampling edge t leaves in the cycle that ends with edge t + L. The
stage budget is given in the following table, with D = ceil(P/2)
divider stages.

============  ===================  ==========================================================
Stage         Unit                 Work
============  ===================  ==========================================================
1             video_in             input registers
2 to 3        converter            max, min, delta, sector and numerator, luma products and sum
4 to 3+D      divider (two)        hue and saturation quotients, two bits a stage
4+D           converter            table position from hue, saturation and luma, address registers
5+D to 6+D    curve_tile           SRAM access, read data registered beside the macro
7+D to 8+D    curve_tile           live or shadow select, slope times each fraction nibble, one sum with wrap or saturation
9+D to 11+D   grading              hue plus rotation, gain product in two stages, chroma product
12+D to 13+D  back_converter       chroma and value times the ramp, chroma limit, graded RGB
9+D to 13+D   qualifier            key as the product of three curves, in parallel with grading
14+D to 16+D  blend                difference, key times difference, rounded sum, output register
============  ===================  ==========================================================

The latency is 21 cycles at P = 10, 22 at P = 12 and 23 at P = 14, within the
specification's limit of 24.

Stage logic must fit 5.4 ns at the slow corner, which is 6.734 ns less 0.2 ns
uncertainty, about 0.3 ns of derate and the scan flop's 0.45 ns clock-to-output
and 0.4 ns setup. A 16 by 16 product takes two stages. A product of up to
12 bits by 16 bits takes one. Where a product's input arrives from a distant
tile, its first stage forms four 16 by 4 partial products and the second
stage adds them. The SRAM read path has the least margin: the
macro's 5.19 ns clock-to-output, the register's setup, the derate and the
uncertainty leave about 0.6 ns, so nothing lies between ``A_DOUT`` and its
register.

3.2 Precision
-------------

P was set after the first synthesis to come nearest the planned 31,000
cells, counted as the sign-off counts them, without the buffers that ABC
inserts (the placement's repair replaces those). The counts at each P tried
are given in the following table. The first sweep is that of the first
synthesis (run 1). The second followed the timing changes of run 2, which
split the longest products. P = 14 is used, with a latency of 23 cycles.

=====  ===========  ===================  ===================  =========
P      RTL          Synthesized cells    Without ABC buffers  Latency
=====  ===========  ===================  ===================  =========
10     run 1        32,393               25,568               21
12     run 1        32,727               25,852               22
14     run 1        36,441               28,579               23
10     run 2        35,625               28,265               21
12     run 2        36,806               29,343               22
14     run 2        38,570               30,635               23
14     frozen       38,956               30,902               23
=====  ===========  ===================  ===================  =========

The last row is the frozen RTL (section 7.1), in which each curve tile keeps
its own copy of the live-bank select.

3.3 Conversion
--------------

R, G and B are the 10-bit fields of the input word. The converter forms
``max``, ``min`` and ``delta = max - min``. The hue is carried as a sector s
(0 to 5) and a numerator n with ``0 <= n < delta``, chosen by the following
table. The comparisons settle every tie, so each pixel with ``delta > 0`` falls
in exactly one sector.

=======  ============  ===========  =====================
Sector   Condition     Numerator n  Kind
=======  ============  ===========  =====================
0        R > G >= B    G - B        rising (mid = G)
1        G >= R > B    G - R        falling (mid = R)
2        G > B >= R    B - R        rising (mid = B)
3        B >= G > R    B - G        falling (mid = G)
4        B > R >= G    R - G        rising (mid = R)
5        R >= B > G    R - B        falling (mid = B)
=======  ============  ===========  =====================

When ``delta = 0`` the sector, the numerator and the hue fraction are 0.

The hue fraction is ``q = floor(n * 2^P / delta)``, a P-bit value, and the
full hue is ``h = s * 2^P + q`` in the range 0 to ``6 * 2^P - 1``. The
saturation is ``S = min(floor(delta * 2^P / max), 2^P - 1)``, and 0 when
``max = 0``. Both quotients come from restoring dividers that produce two
quotient bits a stage.

The luma is the BT.709 weighted sum in 12 bits::

    Y = (13933 * R + 46871 * G + 4732 * B + 2^13) >> 14

The weights add up to 65536, so Y runs from 0 to 4092.

3.4 Table position
------------------

Every curve is read at a 16-bit position X. The knot index is ``X[15:8]`` and
the interpolation fraction F is ``X[7:0]``. The positions are given in the
following table.

=================================  ======================================
Curves                             Position X
=================================  ======================================
qual_hue, grade_rotation,          ``floor(h * 2^16 / (6 * 2^P))``
grade_hue_gain
qual_sat                           ``S << (16 - P)``
qual_luma, grade_luma_gain         ``Y << 4``
=================================  ======================================

The hue position is formed with the constant multiply
``((h << (16 - P)) * 174763) >> 20``, which equals the exact quotient for
every h at every P from 10 to 14.

3.5 Curves and interpolation
----------------------------

Each curve word holds an unsigned 16-bit value V and a signed 16-bit slope D
to the next knot. For a hue-indexed curve knot 255 runs to knot 0, so the host
stores the slope from knot 255 to knot 0 in knot 255. For the other curves
knot 255's slope applies over the last segment like any other knot's. The
interpolated value
for a knot word (V, D) at fraction F is given in the following table. Shifts
of signed values are arithmetic (floor).

=================  ===========  ========================================  ===============
Curve              Format       Interpolated value                        Out of range
=================  ===========  ========================================  ===============
qual_hue           U0.16 key    ``V + ((D * F) >> 7)``                    saturate 0, 65535
qual_sat           U0.16 key    ``V + ((D * F) >> 7)``                    saturate 0, 65535
qual_luma          U0.16 key    ``V + ((D * F) >> 7)``                    saturate 0, 65535
grade_rotation     turn / 2^16  ``V + ((D * F) >> 8)``                    wrap modulo 2^16
grade_hue_gain     U1.15 gain   ``V + ((D * F) >> 8)``                    saturate 0, 65535
grade_luma_gain    U1.15 gain   ``V + ((D * F) >> 8)``                    saturate 0, 65535
=================  ===========  ========================================  ===============

The qualifier slopes are in units of two codes, so that a qualifier can step
from 0 to full scale between two neighbouring knots (a slope of 32767 reaches
65534). A gain of 0x8000 is unity.

3.5.1 Revisions
---------------

The block ships in two revisions, which differ only in the slope term of the
three grading curves. The base revision truncates the slope product, as the
table above gives it. The ECO revision rounds it to nearest, because
truncation lowers every graded value by half a code on average. The steps of
a grading curve in both revisions are given in the following table, with
D the signed 16-bit slope, F the 8-bit fraction and V the unsigned 16-bit
value.

=================  ==========================  ==========================  ========================
Step               Base revision               ECO revision                Width and range
=================  ==========================  ==========================  ========================
Product            ``P = D * F``               ``P = D * F``               24 bits signed,
                                                                           -8,355,840 to 8,355,585
Slope term         ``P >> 8``                  ``(P + 128) >> 8``          17 bits signed,
                                                                           -32,640 to 32,639
Sum                ``T = V + term``            ``T = V + term``            18 bits signed,
                                                                           -32,640 to 98,174
Gain result        ``min(max(T, 0), 65535)``   ``min(max(T, 0), 65535)``   16 bits unsigned
Rotation result    ``T mod 2^16``              ``T mod 2^16``              16 bits unsigned
=================  ==========================  ==========================  ========================

A tie, where ``P mod 256 = 128``, lies half a code between two results, and
the ECO revision rounds it up, towards positive infinity, for either sign of
slope. A slope term of +2.5 codes gives 3 and one of -2.5 codes gives -2,
where the base revision gives 2 and -3. The ECO term is never more than one
code above the base term, and it is equal to it where ``P mod 256 < 128``.

Both gains saturate at 0 and at 65535 (full scale, a gain of 1.99998) in
both revisions, after the rounding, so a sum that rounding carries from
65535 to 65536 still gives 65535, and a sum of -0.5 gives 0 in both. The
rotation wraps modulo 2^16 in both revisions, after the rounding, so a sum
of 65535.5 gives 0 in the ECO revision and 65535 in the base, and a sum of
-0.5 gives 0 in the ECO revision and 65535 in the base. The qualifier curves
truncate with ``(D * F) >> 7`` in both revisions. The latency is 23 cycles in
both.

3.6 Qualifier
-------------

The key is the product of the three qualifier values::

    K = (((Kh * Ks) >> 16) * Kl) >> 16

where Kh, Ks and Kl are the interpolated qual_hue, qual_sat and qual_luma
values. With the key-invert control bit set, the key used by the blend is
``65535 - K``.

3.7 Grading
-----------

The rotation value Rv is a fraction of a turn. It is scaled to sector units
and added to the hue modulo six sectors::

    r  = (Rv * 6) >> (16 - P)
    h' = h + r,  less 6 * 2^P if that reaches 6 * 2^P

The graded sector is ``s' = h' >> P`` and the graded fraction
``q' = h' mod 2^P``.

The two saturation gains Gh (grade_hue_gain) and Gl (grade_luma_gain) scale
the source chroma::

    G = (Gh * Gl) >> 15
    C = (delta * G) >> 15

3.8 Back-conversion
-------------------

The value ``Vm = max`` is carried from the converter. The chroma is limited
to the value, ``C' = min(C, Vm)``, and the graded components are rebuilt::

    lo  = Vm - C'
    n'  = (C' * q' + 2^P - 1) >> P
    mid = lo + n'   in a rising sector,  Vm - n'   in a falling sector

R, G and B take Vm, mid and lo by the graded sector s' as the sector table of
section 3.3 gives them. For example, in sector 1 G is Vm, R is mid and B is lo.

Stage 12+D forms both ``C * q'`` and ``Vm * q'`` (each as its floor and a bit
that is set when the remainder is not zero) and compares C with Vm. Stage
13+D adds that bit to form the ceiling and selects, so the limit costs no
stage.

With neutral curves (rotation 0, both gains 0x8000) the graded pixel equals
the source exactly for every input code, because ``n < delta <= 1023 < 2^P``
makes the ceiling in n' undo the floor in q.

3.9 Blend and output
--------------------

For each channel the output is::

    out = src + ((K * (graded - src) + 2^15) >> 16)

The result lies between src and graded, so no clamp is needed. With the
key-display control bit set, R, G and B all carry ``K[15:6]`` (after invert).
With the bypass control bit set, the output is the source pixel delayed by the
same latency, whatever the tables hold, with bits 31:30 cleared. Bypass
takes priority over key display. Output bits 31:30 are always 0.

4. Memories
===========

The twelve memories are ``RM_IHPSG13_1P_256x32_c2_bm_bist``, each
416.64 by 118.78 um with every signal pin on one long edge, behind one
wrapper, ``table_ram``. The knot word is stored with the value in bits 31:16
and the slope in bits 15:0. The macro's clock-to-output is 5.19 ns at the slow
corner, so the read data is registered beside the macro with nothing between
``A_DOUT`` and the register. Address and data hold is 0.85 ns at the slow
corner and 0.34 ns at the fast corner, so hold is repaired at both corners.
The bit masks are tied high, the BIST port is tied inactive and ``A_DLY`` is
tied to 1, as the macro's datasheet requires.

The curves and their macros are listed in the following table.

=======  ===============  =============  ======================  ========
Number   Curve            Index          Use                     Tile row
=======  ===============  =============  ======================  ========
0        qual_hue         hue            qualifier               north
1        qual_sat         saturation     qualifier               south
2        qual_luma        luma           qualifier               south
3        grade_rotation   hue            hue versus hue          north
4        grade_hue_gain   hue            hue versus saturation   north
5        grade_luma_gain  luma           luma versus saturation  south
=======  ===============  =============  ======================  ========

Each curve has bank 0 and bank 1. The live bank is read for every valid
pixel. The shadow bank is only written and read back by the table port. Each
macro's read-data register is loaded only in the cycle after that macro's own
read, a pixel read when it is live and a table-port read when it is shadow, so
read-back works with video stopped. A swap flips the live-bank select when the
start-of-frame pixel reaches the table address stage, so every pixel of a
frame reads one set of tables. Each curve tile holds its own copy of the
live-bank select and toggles it on the table port's swap pulse, at the same
edge as the table port's own register. One select register for all twelve
macros missed setup by 1.05 ns after extraction in the trial routing of run 3.

5. Test
=======

Scan is full, in six chains balanced to within one flop, stitched by placement
after scan replacement. Clock gates are ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, with the test enable on ``scan_en``. A chain that
passes between the ring domain and the pixel domain does so through a lockup
latch. No chain ends on a synchronizer's first stage.

6. Command path
===============

6.1 Command FIFO
----------------

Commands that reach the pixel domain pass through a four-entry command FIFO
with Gray-coded pointers, written by the ring node and read by the table port.
Its entries are table writes, table reads, commits and reset acknowledges, so
a commit is always ordered after the writes ahead of it. The ring side writes
an entry only when its synchronized copy of the read pointer shows a free
slot. Otherwise the command is dropped, the sticky overflow flag is set and
the frame returns the queue-full status.

6.2 Table port
--------------

The table port executes one entry at a time. A table write drives one write
bus to all twelve macros and writes the shadow macro of its curve. A table
read reads the shadow macro and returns the word through a held register and
a four-phase request and acknowledge pair, whose request and acknowledge both
rest at 0. The port issues a read only while that pair is idle.

A commit stays at the head of the FIFO until the start-of-frame pixel reaches
the table address stage. Its control bits and swap then take effect for that
pixel and every later one, and the entry is removed. Until then no later entry
is executed, so a later write never reaches the tables still in use. A commit
taken while the pixel-reset flag is set is removed at once and has no effect.

6.3 FIFO clear
--------------

The FIFO pointers are cleared only while both resets are asserted. The ring
domain samples the pixel reset through a two-flop synchronizer. When the ring
side is in reset and sees the pixel side in reset too, it raises a clear that
lasts until 4 ``ring_clk`` cycles after either condition ends. The clear
resets the write pointer, the ring side's copy of the read pointer and the
read tag counter in the ring domain, and reaches the pixel domain through a
two-flop synchronizer, where it resets the read pointer and the pixel side's
copy of the write pointer. The read-back request is already cleared by the
pixel reset that the clear requires. The table port stays idle
while the clear is seen and for 2 cycles after. The ring node treats the
clear as the pixel side being in reset, so it queues nothing meanwhile.

Because one register in the ring domain decides the clear, both domains
always agree. An overlap of 3 ``ring_clk`` periods or more always clears the
pointers. A shorter overlap clears both sides or neither, and in the second
case each side behaves as after a reset of its own, so no stale entry is ever
executed.

6.4 Status crossings
--------------------

The live bank and the pixel-reset flag cross to the ring domain through plain
two-flop synchronizers. They change at most once a frame or once a reset, so
a read may return the value before or after a change, never a mix. The busy
bit is derived from the synchronized Gray read pointer.

7. Floorplan
============

The die is a 2:1 rectangle sized for 50% utilization, counting standard cells
and macros over the core. The data flow runs west to east. The ring node and
the command FIFO sit in the ring region, 400 by 200 um at the north end of the
west region, below the ring pins. The converter and the two dividers fill the
rest of the west region. Each curve is one tile in which its two macros face
each other across a 140 um channel that holds their address muxes, the 64
read-data registers, the live or shadow select, the interpolator and the hold
buffers of the macro inputs, so only 16 bits leave a tile. A tile is 416.64 by
377.56 um. Three hue-indexed tiles form the north row along the
north core edge, and the other three form the south row along the south core
edge, with 40 um gaps between tiles. The table address registers drive the
channels from their west ends. The middle band between the rows holds the
qualifier, the grading, the delay lines and the table port. The back-converter,
the blend and the output registers fill the east region.

The main sizes are derived in the following table from the frozen netlist
(section 7.1). The core area is the standard-cell area after scan
replacement plus the macro area, divided by the 50% utilization.

=================================  ===================  =====================================
Quantity                           Value                Derivation
=================================  ===================  =====================================
Standard-cell area after scan      0.521 mm2            floorplan, without ABC's buffers
Macro area                         0.594 mm2            12 x 416.64 x 118.78 um
Core area                          2.224 mm2            (cells + macros) / 0.50 = 2.230, snapped
Core outline                       2109.12 x 1054.62    2:1, on the row and site grid
Die outline                        2139.84 x 1069.74    core plus 15.36 and 7.56 um margins
Tile                               416.64 x 379.60      2 x 118.78 + 142.04 um channel
Tile row                           1329.92 um           3 x 416.64 + 2 x 40 um gaps
West region                        420 um               converter, dividers, ring region
East region                        about 359 um         2109.12 - 420 - 1329.92
Middle band                        293.24 um            between the two tile rows, as placed
=================================  ===================  =====================================

The channel width follows from the cell area that a tile must hold. The
following table gives each unit's routed cell area in run 7, with a cell
counted in a unit when every register or macro input that it reaches is the
unit's own (the grouping that ``flow/place.tcl`` reports). It includes the
clock leaves, repair and hold buffers. The upper macro snaps up to a row, so
the channel is 142.04 um, and a channel's usable area is its 34 whole rows
between the 4 um macro halos, 416.64 x 128.52 = 53,547 um2. The grading tiles
also keep room for the ECO's cells and flops, about 800 um2 each.

=============================  ============  ==============  ==================
Unit group                     Area (um2)    Space (um2)     Placement density
=============================  ============  ==============  ==================
qual_hue, grade_rotation,      28,800 to     53,547          54% to 57% with
grade_hue_gain tile            29,800                        the ECO's cells
qual_sat tile                  25,000        53,547          47%
qual_luma, grade_luma_gain     21,900        53,547          41% to 43%
tile
Middle band units              227,000       379,300         60%
West region units              148,500       443,000         34%
East region units              91,800        378,600         24%
=============================  ============  ==============  ==================

The middle band holds the qualifier (59,800 um2), the grading (58,700), the
delay lines (66,900), the table port (21,800), the sideband (5,200) and logic
shared between units (15,000), over the tile row's length less the halos. At
140 um a channel stays under the 60% that the ECO provision allows, with
little margin, and the middle band is at 60%. A wider channel would take the
band above it. Other units' cells placed in a channel (the table port's
drivers of the macro inputs, mostly) count against the same 60%. The
west and east regions are wider than their own units need, and the band's
logic spreads into them at mid height. The tile row keeps its place, because
the converter in the west region feeds every tile, and the ring region and the
west ends of the north channels lie next to the ring pins.

The layout check (``make layout-check``) requires a middle band of at least
280 um, 13.24 um under the band as placed. At that height the band's area
clear of the keep-outs is 1329.92 x 272 um = 361,700 um2, which the band units
fill to 62.8%.

Global placement cannot take a fence on this die: with the macros, its region
density goes negative and the placer diverges. Instead each SRAM's read-data
registers are placed in two rows along its pin edge, below their own pins,
and held there with the ring region's cells through global placement. The
placer's wire length does not see that a wire from a channel to a macro's far
side must run around the macro, so without those anchors part of a tile's
logic was placed beyond its lower macro. The ring region is a fence for the
legaliser once global placement is done, and is removed after that
legalisation. The layout check holds every member of the ring region inside
it at the final layout. The members are the ring node's and the command
FIFO's cells of the floorplan's netlist, less the FIFO's pix_clk registers.
Buffers that later stages add for these units are placed beside the cells
they serve and can lie outside.

Legalisation leaves the two anchor rows 5.96 and 9.74 um from a lower macro's
pin edge and 7.56 and 11.34 um from an upper macro's, counted to the near edge
of the register. After global placement the registers are placed but not
fixed, so a later legalisation around hold and repair buffers can push them
from their pins. The layout check holds every read-data register within
18.90 um of its macro's pin edge at the final layout, the farthest anchor row
plus an allowance of two rows (7.56 um).

Signals use Metal1 to Metal5, and the grid uses Metal5 and TopMetal1. TopMetal2
belongs to the chip and is not drawn. Over a macro only Metal5, which runs
horizontally, is free for signals, so vertical traffic between the rows and
the middle band uses the gaps between tiles.

7.1 RTL freeze
--------------

The RTL is frozen at commit f693507, with P = 14 and a latency of 23
cycles. It is the RTL of the first freeze (commit 1a98da4) with the reset
mend of section 2.2. From the freeze on, every RTL change needs a reason
from a report, a review finding or a failing test. The frozen netlist is
given in the following table (run 22).

=================================  =====================================
Quantity                           Value
=================================  =====================================
Synthesized standard cells         38,845 (30,876 without ABC's buffers)
Standard-cell area after scan      560,833 um2, the spares' 12,274 um2
                                   and the reset tree included
Macro area                         593,862 um2 (12 SRAMs)
Die outline                        2139.84 x 1069.74 um (2:1), 50%
                                   utilization at the first freeze
=================================  =====================================

7.2 Metal fill
--------------

The block carries its own metal fill on Metal2 to Metal5, drawn by the flow
after every routing step, so that the sign-off extraction, the SPEF views,
the timing and the GDS all hold the same fill. The database holds the fill
as wiring of its own net, which has no pin, and the GDS draws it on each
layer's drawing datatype like any other wire. The no-fill datatype (23) of
Metal2 to Metal5 covers the whole outline, so the chip's fill step leaves
those layers of the block alone. The chip fills Metal1, TopMetal1 and
TopMetal2 over the block. Metal1 is left to the chip because the flow sees
the cells' Metal1 only as their LEF pins and obstructions, and fill drawn
from that view falls inside cell outlines.

The fill rule of each layer is given in the following table, against the
kit's limits for filler shapes.

==========================  =====================================  ====================
Item                        Block                                  Kit
==========================  =====================================  ====================
Shapes, in order tried      5 x 2, 2 x 2, 1 x 1 um, long side      width 1 to 5 um
                            along the routing direction
Space between fill shapes   0.42 um (Metal2, Metal3), 0.8 um       at least 0.42 um
                            (Metal4), 1.2 um (Metal5)
Space to other metal        1.0 um, clock nets included            at least 0.42 um
Layers                      Metal2 to Metal5                       Metal1 to TopMetal2
==========================  =====================================  ====================

The space to other metal sets the coupling that the fill adds. With 0.6 um
and the same shapes, run 17 measured 0.067 ns more setup loss on run 16's
layout than with 1.0 um, for 3 to 5 points more density. With 0.6 um
between fill shapes one 800 um window of Metal2 read 24.9%, so the shapes
on Metal2 and Metal3 are packed at the kit's 0.42 um. Metal4 and Metal5 need
less fill to pass the kit's global 35%, and their sparser fill added 4.3%
to the signal nets' capacitance against 5.2% with 0.42 um on every layer,
for 9 ps of setup (run 17). Clock nets keep the same space as signals,
because this fill moved the tree's insertion delay by 44 ps at the slow
corner and its skew by 1 ps (run 17).

Every 800 um window of Metal2 to Metal5, stepped by 400 um over the outline
as the kit's density deck steps it, must hold at least 25% metal, since the
chip cannot add fill there. ``make gds-check`` measures it, and gives the
same figures as the kit's deck (run 17). Metal2 and Metal3 stay under the
kit's global 35%, and the integration notes give the density per layer.

The extractor reads the fill as grounded metal, the upper bound of what the
floating fill adds. The sign-off timing therefore includes that bound, and
``make fill-bounds`` times setup at the slow corner and hold at the fast
corner once more without the fill, the lower bound. Both must meet the
targets of section 2.1.

8. Clock tree
=============

The ``pix_clk`` root is at the southeast corner, far from the west region and
from every macro clock pin. A trunk on Metal4 and Metal5 runs from the pin to
the tree's root, which lies at the middle of the tile rows and of the middle
band (about 30 um east of the core centre). Insertion delay must be at most
3.0 ns and skew at most 0.6 ns over every ``pix_clk`` sink, macro clock pins
included. A macro clock pin is never later than its own read-data
registers, because the SRAM read leaves about 0.6 ns of margin at the slow
corner. Leaf buffers drive at most 8 sinks, and at most 6 in the three
grading tiles, to leave room for ECO flops. The ``ring_clk`` tree stays local
to the ring node.

Above the leaves the tree is fixed by the floorplan, so that every register
passes the same stages from the pin. From the root, two nodes halfway
between the channel ends feed four nodes at the channel ends (the row's two
ends and the two gaps between tiles). Each of these feeds four taps one
reach away, the reach being the distance from the middle band's centre to a
channel's centre line (about 361 um). The taps are listed in the following
table.

==================  =====  ========================================================
Tap                 Count  Place
==================  =====  ========================================================
Channel end         8      both ends of each tile channel, north and south rows
West region         2      half a reach west of the row's west end, above and below
                           the band's centre line
Middle band         4      one reach west and east of each inner node
East region         2      half a reach east of the row's east end
==================  =====  ========================================================

The trunk, the nodes and the taps use ``sg13g2_buf_16`` cells and route on
Metal4 and Metal5 at twice the width and spacing of those layers. Below each
tap the stages are, in order, a branch buffer, a clock gate or, for an
ungated register group, two small buffers in series, the gate's own buffer
or the group buffer, a part buffer over at most 32 registers, and the
builder's root and leaf buffers. A clock gate therefore sits one stage
below a branch, at the level of an ungated group's small buffers, under the
tap that takes most of its registers, and is placed at their centre. Its
subtree has the same stages as an ungated group's, so that a gated and an
ungated register under the same tap differ only by the gate's delay against
that of the two small buffers. A channel's registers hang on its own end
taps, so no leaf reaches around an SRAM. Each SRAM clock pin is driven by a
chain of four buffers from a branch, one stage fewer than a register's path,
so that it leads its read-data registers. The tree is balanced by cell size
at global route and again on extracted wires after detailed routing.

The base revision aims at 2.8 ns of insertion delay and 0.5 ns of skew at the
slow corner, 0.2 ns and 0.1 ns inside the limits. The ECO hangs its new flops
on existing leaves, which slows those leaves by their added load, and the tree
is then frozen, so the ECO revision can meet the limits only with that margin
kept in the base. The wide-wire rule holds on the upper tree's nets
throughout. Each repair after routing routes those nets afresh under the
rule, because the incremental router breaks their kept wide wires and cannot
reconnect them.

The tree's own clock slew target is 200 ps at the slow corner. The clock
buffers' output transitions are 1.53 to 1.64 times slower at the slow corner
than at the typical corner in the kit's Liberty tables, so sign-off's limit
of 150 ps at the typical corner corresponds to about 230 ps at the slow
corner, and 30 ps of it are left for wire slew, which scales by only 1.12
between those corners.

The port budgets are counted from the mean clock arrival at the block's
registers, which the chip's clock spine matches at the neighbouring blocks.
The video output registers must therefore lie within the skew limit of the
mean arrival, not ahead of the port by the whole insertion delay.

9. Power grid
=============

Metal1 rails follow the rows. Metal5 straps run horizontally over the whole
core, across the SRAMs' Metal4 supply pins, and TopMetal1 straps run
vertically and carry the block's VDD and VSS pins. ``VDDARRAY`` joins ``VDD``.
Static IR drop must be at most 3% on each rail at the workload's power, fed
from the TopMetal1 pins.

10. ECO provision
=================

The ECO makes the three grading interpolators round to nearest, with gains
saturating and rotation wrapping, as section 3.5.1 gives it. It touches the
grade_rotation, grade_hue_gain and grade_luma_gain channels. The base
revision keeps at least 0.7 ns of slack on their final sum stage, keeps those
channels under 60% placement density and leaves leaf fanout headroom there,
so the change fits without touching macros, pins, grid, clock tree or
latency. The density is the area of every standard cell in the channel over
the area of the channel's rows, on the routed layout. Headroom means at least
one clock leaf in each of those tiles with fewer than 8 sinks.

The flow times the sum-stage registers with 0.95 ns of setup uncertainty in
place of the SDC's 0.2 ns (the 0.7 ns plus 0.05 ns of repair margin), so that
every repair works to that slack. Sign-off and the hand-off SDC keep the
SDC's own uncertainty. On the final database ``make provision-check``
measures the slack and the leaves, and ``make layout-check`` the density.

10.1 ECO change
---------------

The RTL of the base revision stays frozen. The ECO revision is a patch to
``curve_tile``, applied by ``make eco-rtl`` to a copy under the build folder,
with a second patch that gives the bench the same rounding and the ECO
vector cases. The change lies in the stage 8+D sum of the grading tiles
(``KIND`` 1 and 2), which forms ``V * 256 + P`` in 26 bits and takes T from
bits 25:8 (bits 23:8 for the rotation). The ECO sets bit 7 of the ``V * 256``
operand, whose low 8 bits are otherwise 0, so the half is added without a
further adder. The changes to the block are listed in the following table.

=========================  ====================================================
Item                       ECO revision
=========================  ====================================================
Logic                      carry logic of the low 8 bits of the sum, in three
                           tiles
Flip-flops                 one more in the netlist, bit 3 of the second slope
                           term of the grading luma gain tile
                           (``u_grade_luma_gain.term_7[1][3]``)
Ports, macros              none added, none changed
Latency                    23 cycles, unchanged
Qualifier tiles            unchanged
Table format, registers    unchanged
=========================  ====================================================

The RTL adds no register. The luma fraction is ``Y[3:0] << 4``, so in the
luma gain tile the first slope term is 0 and bits 3:0 of the second reach
only sum bits below bit 8. Synthesis of the base revision removes those four
registers. In the ECO revision the half at bit 7 lets bit 3 carry into
bit 8, so its register stays, on the tile's stage 7+D clock gate.

10.2 Spare cells
----------------

The base revision carries spare cells so that the ECO change of section
10.1 can also be made in metal and via layers alone, once the base layers
are committed to masks. Spares serve no function in the base revision.
Every other cell of the block does. Each spare's inputs are tied through
tie cells of its own group (at most 8 inputs a tie cell, the kit's fanout
limit), its outputs are open, and it is held dont-touch. A spare flop's
reset is tied high and its scan pins are stitched into the chains, so that
it shifts like every other flop.

The spare types are those that the change maps to when its cones are
synthesised with only these cells allowed: ``inv_1``, ``nand2_1``,
``nor2_1``, ``xor2_1``, ``xnor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``,
``buf_2`` and the block's scan flop ``sdfrbpq_1``. ``make spare-mix`` takes
the ECO patch's fan-in cones as the placement ECO takes them, maps them to
those types, counts them by grading tile and writes the counts to
``flow/spare_plan.tcl``. It fails while the committed file differs from a
fresh one. The counts are given in the following table.

==========================  ===============  ===============  ================
Type                        grade_rotation   grade_hue_gain   grade_luma_gain
==========================  ===============  ===============  ================
``a21oi_1``                 8                26               26
``o21ai_1``                 12               16               7
``inv_1``                   20               20               10
``nand2_1``                 14               6                10
``nor2_1``                  13               8                7
``xnor2_1``                 8                11               12
``xor2_1``                  8                6                5
``buf_2``                   0                4                4
``sdfrbpq_1``               0                0                1
Total                       83               97               82
==========================  ===============  ===============  ================

The registers that the change rewires or adds lie on the stage 7+D and 8+D
clock gates of the tiles. A spare flop can serve only a register of its own
clock gate, because the sinks of the tree are frozen, so each grading tile
holds two spare flops under each of those two gates.

The spares are placed after global placement by the ``spares`` stage,
which finds free sites by querying the placed rows. The sum-stage logic of
a tile lies between the base nets that the change reads (its operands,
mostly stage 7+D terms in the channel) and the tile's ``value`` registers,
which stand beyond an SRAM in two of the tiles. Each tile's groups are
therefore centred on the median place of the operands' drivers and the
``value`` registers, which lies among the operands. No spare stands in a
macro's halo or in the 40 um gaps between neighbouring tiles, which carry
the wiring between tiles and band. A grading channel takes its tile's
groups only while its density at placement, with them, stays within 47%,
because the channels grew by 8.1 to 9.7 points from placement to the routed
layout in run 19 and the ECO provision allows 60%. The plan is given in the
following table.

=========================  ==================================================
Item                       Plan
=========================  ==================================================
Tile groups                1.5 times each type of the tile's count, at most
                           35 logic spares a group, each with four ``buf_8``
                           for long wires (52 in all, at least one for each
                           of a tile's 16 output bits, which cross round its
                           lower SRAM to the ``value`` registers)
Stage flops                2 on the stage 7+D gate and 2 on the stage 8+D
                           gate of each tile, in groups of their own centred
                           on the registers of that gate, so that their
                           clock leaves stay short
Repair cells               6 ``antennanp`` diodes (1.5 times the 4 diodes of
                           the placement ECO) and 2 ``dlygate4sd3_1`` delay
                           cells in every tile group, since the metal-only
                           ECO may add neither
Sparse grid                one group in each cell of a 6 by 4 grid over the
                           core whose centre is clear of macros and grading
                           channels: 2 ``inv_1``, one of each other logic
                           type, one flop on the ungated ``pix_clk`` with a
                           ``mux2_1`` of its own as its hold path, 2 diodes
                           and 1 delay cell
=========================  ==================================================

On run 19's placement the stage placed 13 tile groups, 6 stage flop groups
and 20 grid groups: 1,033 cells of 11,171 um2, which adds 0.50 points of
utilization. The grading channels reach 42.5% (grade_rotation) and 31.4%
(grade_luma_gain) at placement with their spares, and grade_hue_gain,
whose density would reach 48.7%, keeps its groups beyond its east end.
The luma gain groups' centres lie within 13 um of their target, the
rotation groups' within 77 um and the hue gain groups' within 79 um. The
spare cells by type are given in the following table.

====================  =====  ====================  =====
Cell                  Count  Cell                  Count
====================  =====  ====================  =====
``a21oi_1``           110    ``xor2_1``            49
``o21ai_1``           73     ``buf_2``             32
``inv_1``             115    ``buf_8``             13
``nand2_1``           65     ``mux2_1``            40
``nor2_1``            63     ``sdfrbpq_1``         32
``xnor2_1``           67     ``dlygate4sd3_1``     46
``antennanp``         118    ``tielo``, ``tiehi``  184, 26
====================  =====  ====================  =====

``make spare-inventory`` writes every spare of a final database, with its
type, place, group and state (free or used), and for a flop its clock gate
and its chain and place in it, to ``sarez_scc_spares.csv`` beside the
revision's views.

10.3 Metal-only ECO
-------------------

The metal-only ECO revision (``sarez_scc_eco_metal``) is built from the
same patch as the placement ECO and has its function. It serves an
approval that comes after the base layers are on masks. The placement ECO
serves an approval before that.

The ECO stage works on the base revision's final database. The patch's
cones are synthesised to the spare types, balanced for depth, since a
change of the sum stages' rounding rebuilds their adders, and an adder of
the smallest cells must stay within the stage's 6.734 ns. The gates that
the change leaves without loads are the old adders, at the places where
they stood, and they serve the patch as spares do. Each new gate is bound
to a free spare of its function in its own tile or the sparse grid, or to
one of those freed gates of at least its drive, near its loads and
drivers, with the deepest paths kept shortest. A new register is bound to
a spare flop on the clock gate that its RTL register has, and keeps the
spare's instance name. Freed gates that the patch does not take stay in
place, their inputs move to tie nets and they become spares. Since every
spare has the smallest drive, long nets of the patch's failing paths take
free buffers (spare or freed). Only the changed nets are routed again, and
the fill is refilled where their routes changed. No cell is added, moved or
resized, so antenna violations are repaired with spare diodes and hold
with spare delay cells.
