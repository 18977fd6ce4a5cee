==================================
Sarez-SCC interface specification
==================================

1. Ports
========

Every input and output port is registered at the pin, with no logic between
the port and its register. The ports are listed by interface in the following
table.

=========================  =====  ======  ==========  ==================================
Port                       Dir    Width   Clock       Edge
=========================  =====  ======  ==========  ==================================
pix_clk                    in     1                   south, east end
pix_rst_n                  in     1       async       south, east end
s_axis_tvalid              in     1       pix_clk     west
s_axis_tdata               in     32      pix_clk     west
s_axis_tuser               in     1       pix_clk     west
s_axis_tlast               in     1       pix_clk     west
m_axis_tvalid              out    1       pix_clk     east
m_axis_tdata               out    32      pix_clk     east
m_axis_tuser               out    1       pix_clk     east
m_axis_tlast               out    1       pix_clk     east
ring_clk                   in     1                   north
ring_rst_n                 in     1       async       north
ring_in_data               in     8       ring_clk    north
ring_in_frame              in     1       ring_clk    north
ring_out_data              out    8       ring_clk    north
ring_out_frame             out    1       ring_clk    north
test_mode                  in     1       static      south
scan_en                    in     1       scan_clk    south
scan_in                    in     6       scan_clk    south
scan_out                   out    6       scan_clk    south
=========================  =====  ======  ==========  ==================================

Every output is 0 while its domain's internal reset is asserted, from the
third rising edge of the domain's clock after its reset port falls to the
third rising edge after the port rises. ``test_mode`` and ``scan_en``
are 0 in functional operation.

2. Video
========

2.1 Pixel format
----------------

The video ports follow AXI4-Stream without ``tready``. The block accepts one
pixel in every cycle in which ``s_axis_tvalid`` is high and never applies
backpressure. The pixel word is given in the following table.

=============  =========================================
Bits           Content
=============  =========================================
31:30          ignored at the input, 0 at the output
29:20          R, 10 bits
19:10          G, 10 bits
9:0            B, 10 bits
=============  =========================================

``tuser`` marks the first pixel of a frame and ``tlast`` the last pixel of a
line. Both travel with their pixel.

2.2 Timing
----------

A pixel sampled with ``s_axis_tvalid`` high at rising edge t of ``pix_clk``
is driven on ``m_axis_tdata`` with ``m_axis_tvalid`` high from edge
t + L - 1, so the receiving block samples it at edge t + L, where
``L = 16 + ceil(P/2)`` (23 at the default P = 14). The latency does not depend
on blanking. Cycles with ``s_axis_tvalid`` low appear as cycles with
``m_axis_tvalid`` low at the same distance. While ``m_axis_tvalid`` is low,
``m_axis_tdata`` holds the last pixel sent, and ``m_axis_tuser`` and
``m_axis_tlast`` are 0.

After ``pix_rst_n`` is released the first pixel is accepted in the cycle after
the pixel side's reset synchronizer has released, at the fourth ``pix_clk``
edge after the rising edge of ``pix_rst_n``. Pixels before that are dropped and
never appear at the output.

3. Register ring
================

3.1 Frames
----------

The ring carries bytes on ``ring_clk``, with ``ring_in_frame`` high over every
byte of a frame and low for at least one cycle between frames. The node
forwards each byte to ``ring_out_data`` with a fixed delay of three
``ring_clk`` cycles (input register, one stage, output register), and
``ring_out_frame`` follows ``ring_in_frame`` with the same delay. The node
therefore knows that a byte is the last of its frame one cycle before that
byte is sent, which lets it write the status into the last byte.
``ring_out_data`` is 0x00 while ``ring_out_frame`` is low.

Byte 0 of every frame is a hop count. A node that receives 0 executes the
frame. Every node forwards the count less one (0 becomes 255). Every other
byte of a frame that is not executed is forwarded unchanged. The bytes of an
executed frame are given in the following table.

=======  ===============================================================
Byte     Content
=======  ===============================================================
0        hop count, 0 here
1        command
2        register number or curve number
3        register data, placeholder or start knot
4 ...    knot data, pad bytes and placeholders, as the command gives
last     status, written by the node
=======  ===============================================================

The commands and their exact frame lengths are given in the following table.
A frame of one byte is forwarded with its hop count decremented and nothing
else is done.

=======  ===========  ====================  ============================================
Code     Command      Length (bytes)        Bytes 2 onwards
=======  ===========  ====================  ============================================
0x01     reg write    5                     register, data, status
0x02     reg read     5                     register, placeholder (value), status
0x03     table write  5 + 4 N, N >= 1       curve, start knot, N knots, status
0x04     table read   21                    curve, knot, 12 pad bytes, 4 placeholders,
                                            status
=======  ===========  ====================  ============================================

A table write carries each knot as four bytes, the value's high and low bytes
then the slope's high and low bytes, with the knot index incrementing from the
start knot and wrapping from 255 to 0. Each knot is queued as soon as its
fourth byte is known not to be the frame's last byte. A table read returns the
knot's four bytes, in the same order, in the four placeholders. The 12 pad
bytes cover the round trip through the FIFO, the table port and the read-back
handshake, and are forwarded unchanged.

3.2 Status byte
---------------

The node writes one of the following codes into the last byte of an executed
frame. Where several apply, the first in the table wins. A frame that no node
executed comes back with the status byte as the host sent it (0x00).

=======  ====================  ===============================================================
Code     Status                Meaning
=======  ====================  ===============================================================
0x05     pixel side in reset   STATUS bit 4 was set when an entry of this frame was due, so
                               that entry and every later one of the frame were not queued
0x02     bad command           unknown command, register or curve number, wrong length, a
                               table write with a partial knot, or a write to a read-only
                               register
0x03     queue full            an entry of this frame found the FIFO full and was dropped
0x04     read late             the read-back word had not arrived when the first placeholder
                               was due, and the placeholders are sent as 0x00. This happens
                               only when a commit waits ahead of the read, the word of an
                               earlier read is still being acknowledged, or a reset falls
                               within its frame
0x01     done                  the command was executed or queued
=======  ====================  ===============================================================

A table write that ends with a partial knot has its complete knots queued and
its partial knot dropped. A register command is executed at its status byte,
so a register frame of the wrong length changes nothing. An unknown command,
register or curve number queues nothing. A table read whose entry is refused
(pixel side in reset) or dropped (queue full) sends its placeholders as 0x00.
When a frame returns bad command, the value byte of a register read and the
placeholders of a table read carry no defined value.

3.3 Registers
-------------

The registers are 8 bits wide and are listed in the following table. A read of
an unlisted register or a write-only register, and a write to an unlisted
register or a read-only register, returns bad command.

=======  ========  ======  =======  ===========================================================
Number   Name      Access  Reset    Fields
=======  ========  ======  =======  ===========================================================
0x00     CONTROL   R/W     0x01     bit 0 bypass, bit 1 key display, bit 2 key invert
0x01     COMMIT    W                bit 0 swap. Queues a commit carrying CONTROL[2:0] and swap
0x02     STATUS    R                bit 0 live bank, bit 1 busy, bit 2 pixel-reset flag,
                                    bit 3 overflow flag, bit 4 pixel side in reset or FIFO
                                    clear in progress, as the ring node sees it
0x03     CLEAR     W                bit 2 queues a reset acknowledge, bit 3 clears the overflow
                                    flag at once
=======  ========  ======  =======  ===========================================================

CONTROL lives in the ring domain and is reset by ``ring_rst_n``. Writing it has
no effect on the picture until a commit carries it. STATUS bit 1 (busy) is set
while the FIFO holds any entry, including a commit that waits for the start of
frame. A CLEAR whose acknowledge is dropped leaves the overflow flag set. Bits
7:5 of STATUS and the unused bits of the other registers read as 0, and unused
bits are ignored when written.

4. Tables
=========

4.1 Table word
--------------

Each knot is a 32-bit word with the unsigned 16-bit value in bits 31:16 and
the signed 16-bit slope in bits 15:0. The value formats and the slope units of
each curve are given in the Sarez-SCC block specification, section 3.5. The
curve numbers used in byte 2 are given in the following table.

=======  ================
Number   Curve
=======  ================
0        qual_hue
1        qual_sat
2        qual_luma
3        grade_rotation
4        grade_hue_gain
5        grade_luma_gain
=======  ================

Curve numbers 6 and 7, and any byte with bits 7:3 set, return bad command.

The value that the pixel path reads from a curve at the 8-bit fraction F of
its table position depends on the revision of the block, as given in the
following table. Shifts are arithmetic (floor). The product ``D * F`` is
formed in 24 bits signed and the sum in 18 bits signed, so nothing overflows
before the result is limited.

======================  =========================  ===============================  ===========================
Curve                   Base revision              ECO revision                     Result
======================  =========================  ===============================  ===========================
qual_hue, qual_sat,     ``V + ((D * F) >> 7)``     ``V + ((D * F) >> 7)``           saturated to 0 and 65535
qual_luma
grade_rotation          ``V + ((D * F) >> 8)``     ``V + ((D * F + 128) >> 8)``     low 16 bits (modulo 2^16)
grade_hue_gain,         ``V + ((D * F) >> 8)``     ``V + ((D * F + 128) >> 8)``     saturated to 0 and 65535
grade_luma_gain
======================  =========================  ===============================  ===========================

In the ECO revision a tie (``D * F mod 256 = 128``) rounds up, towards
positive infinity, for either sign of slope, so a term of -0.5 gives 0. A
gain saturates at 65535 (1.99998) after the rounding, and a rotation of
65535.5 wraps to 0. No register shows the revision, so the host must know
which revision it drives. The table format, the registers and the latency are
the same in both revisions.

4.2 Commit and swap
-------------------

Table writes and reads always address the shadow bank. A commit carries the
three control bits and the swap flag. It waits at the head of the FIFO until
the start-of-frame pixel (``s_axis_tuser`` high with ``s_axis_tvalid``) reaches
the table address stage. The control bits and, with the flag, the exchange of
live and shadow banks then apply from that pixel on, and the commit leaves the
FIFO. Without the flag only the control bits change, and the live bank stays
as it was. After a swap the shadow bank holds the previous set.

A commit with no entry ahead of it takes the first start-of-frame pixel that
reaches the table address stage 4 or more ``pix_clk`` cycles after the
``ring_clk`` edge that sends the commit's status byte, and may take an
earlier one. A pixel reaches the table address stage 3 + ceil(P/2)
``pix_clk`` edges after it is sampled (10 at P = 14).

While the pixel-reset flag is set, a commit leaves the FIFO at once and has no
effect, and the bypass stays on. The reset acknowledge clears the flag when it
reaches the head of the FIFO.

5. Ordering and collisions
==========================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

====================================================  ===================================================================
Case                                                  Outcome
====================================================  ===================================================================
write then read of one knot                           the read returns the written word, since FIFO order is kept
reads against live pixel reads                        never collide, since table reads use only the shadow bank
writes and a commit in one frame                      the writes ahead of the commit reach the old shadow bank before
                                                      the swap, the writes behind it reach the new shadow bank after it
two commits                                           executed in order, at two successive starts of frame
a read behind a commit                                waits for the start of frame, and returns read late if its frame
                                                      ends first. The late word is acknowledged and dropped, and later
                                                      reads and writes drain normally
a response that arrives for an earlier read           its tag does not match the read in progress, so it is
                                                      acknowledged and dropped
full command FIFO                                     the entry is dropped, the overflow flag set and the frame returns
                                                      queue full. Earlier entries of the frame stay queued
pixel reset alone                                     queued entries are flushed, a commit waiting for the start of
                                                      frame is lost, the bypass is on, the live bank returns to bank 0
                                                      and the pixel-reset flag is set. Entries queued within 3
                                                      ``ring_clk`` cycles of the falling edge of ``pix_rst_n`` may be
                                                      flushed too
ring reset alone                                      the frame in progress is cut and its tail is never forwarded.
                                                      Entries already queued are executed. CONTROL returns to 0x01,
                                                      and a read in progress is abandoned (its late word is dropped)
both resets together                                  the FIFO is cleared as well (section 6.3 of the block
                                                      specification), and nothing queued before the reset is executed
first pixel after pixel reset                         accepted in the first cycle after the synchronizer releases and
                                                      passes in bypass
first frame after ring reset                          executed normally once ``ring_in_frame`` has been seen low. The
                                                      node first samples ``ring_in_frame`` at the fourth ``ring_clk``
                                                      edge after ``ring_rst_n`` rises
====================================================  ===================================================================

The read tag is 3 bits wide and counts queued table reads. It is kept through
a ring reset alone and cleared only with the FIFO pointers, so a read still
queued after a ring reset cannot be answered under the tag of a later read.
At most four reads can be queued and one held in the read-back register,
fewer than the eight tags.
