=========================
Sarez-SCC design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. A second reading of the plan
against the requirements followed. Each case below held for the plan as it
then stood. The table gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``).

1. Findings
===========

The findings of the first review are given in the following table.

=====  ==========================================  ========  ===========================================  =============================
Item   Failing case                                Severity  Fix                                          Covered by
=====  ==========================================  ========  ===========================================  =============================
R1     A control-only commit flips the live bank   high      The commit carries a swap flag. Without it   test=commit
       and puts old tables on air.                           only the control bits change.
R2     Hue as a fraction of a turn cannot give     high      Hue is carried as a sector and a P-bit       test=neutral, test=vectors,
       G = 499 back from R=700 G=500 B=400.                  fraction to the back-converter.              model/check_model.py
R3     With two cycles of forwarding the node      medium    Three cycles of forwarding.                  test=ring
       cannot mark the status byte.
R4     Read-back in blanking returns a stale word  medium    Each macro's read-data register is loaded    test=ring
       because its register follows pixel                    after that macro's own read.
       valid.
R5     A pixel reset alone puts bank 0 on air      high      The bypass resets on and selects the         test=pixel_reset, four-state
       and X reaches the output.                             delayed source. A sticky flag records the    reset simulation
                                                             reset.
R6     A one-sided reset replays command FIFO      high      No pointer moves backwards while the other   test=fifo_reset
       entries.                                              side runs. Pointers clear only when both
                                                             resets overlap.
R7     A ring reset released mid-frame executes    high      After reset the node waits for the frame     test=ring_reset
       the frame's tail.                                     marker to go low.
R8     A read behind a commit hangs the port or    high      Reads carry a tag, and the ring side keeps   test=commit
       answers a later read.                                 only the matching response.
R9     A 60 um tile channel cannot hold its        medium    90 um channels, tiles 416.64 by 327.56 um.   placement channel density,
       logic.                                                                                             global route overflow
R10    Stage 17 cannot hold the chroma product     high      The product stands alone. The next stage     placed slow-corner timing,
       and the limit.                                        multiplies by the ramp and compares, the     FIGURE latency_cycles
                                                             one after selects.
=====  ==========================================  ========  ===========================================  =============================

2. Second reading
=================

The cases of the second reading are given in the following table.

=====  ==========================================  ========  ===========================================  =============================
Item   Failing case                                Severity  Fix                                          Covered by
=====  ==========================================  ========  ===========================================  =============================
S1     A pixel reset between table load and        high      The pixel-reset flag is cleared only by a    test=pixel_reset
       commit swaps the old set on air, and the              reset acknowledge through the FIFO. While
       commit clears the flag.                               it is set commits are ignored and the
                                                             bypass stays on.
S2     A signed 16-bit slope cannot step a         medium    Qualifier slopes are in units of two codes.  test=vectors (qualifier_step),
       qualifier from 0 to 65535 in one knot.                Grading slopes are unchanged.                test=edges, model/check_model.py
S3     Briefly overlapping resets clear the        high      One ring-domain register decides the clear   test=fifo_reset
       pointers on one side only, and the pixel              and stretches it. Both domains follow its
       side executes stale entries.                          synchronized copy, and the table port stays
                                                             idle until it has settled.
S4     A 3.0 ns clock insertion leaves too little  medium    None needed in the logic. The port budgets   routed timing of the m_axis
       of the 3.0 ns video output budget.                    count from the mean clock arrival, and the   outputs, clock skew at the
                                                             output registers are held within the skew    port registers
                                                             limit of it.
S5     After a ring reset an old queued read can   high      The tag counter is 3 bits, kept through a    test=ring_reset
       answer a new read under the same tag.                 ring reset alone and cleared only with the
                                                             FIFO pointers.
=====  ==========================================  ========  ===========================================  =============================

The change of the frozen RTL that gives each curve tile its own copy of the
live-bank select (specification, section 4) was reviewed in the same way. No
failing case was found. The one finding, that a scan shift leaves the copies
unequal until the next pixel reset, is met by the reset rule in the
integration notes.
