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


3. Floorplan change
===================

The change to 140 um tile channels, the ring region and the read-data register
anchors was reviewed in the same way. The README, the specification (sections
4, 7, 8, 9 and 10), the interface specification, the changed placement,
floorplan and settings scripts, the layout check and the records of runs 7 and
9 were read. Read-only OpenROAD queries on one thread measured a trial
placement of commit 88d5beb (its place and power grid databases, built on 4
threads) and the placed and final databases of run 7. No build was run. The
change has not been routed, so every figure given for the final layout is a
projection from the growth of run 7 between placement and the final layout.

The trial placement gave no failing case in the following respects. Each
SRAM's 32 read-data registers (384 in all) are the direct loads of its data
outputs, so the anchors keep nothing between ``A_DOUT`` and the register, as
section 4 requires. Every Metal4 supply pin shape of every SRAM is crossed by
a Metal5 strap of its own net at the new macro positions, and the TopMetal1
pitch follows the tile pitch across the row, which the change leaves alone.
``pix_clk`` lies 20 um from the east core edge, and the core centre, where the
trunk ends, lies inside the middle band (y 387.16 to 680.40 um). The SRAM pins
face their channels, the ring pins lie above the ring region, and no port or
protocol of the interface specification changes. Every register of the ring
node and the command FIFO lay inside the ring region after placement.

The findings are given in the following table.

=====  ==========================================  ========  ===========================================  =============================
Item   Failing case                                Severity  Fix                                          Covered by
=====  ==========================================  ========  ===========================================  =============================
F1     The channel's usable area is taken as       low       Derive the space from whole rows. Not        layout-check channel figure
       416.64 by 132 um (55,000 um2). The macros             changed here, so open.                       (its 4 um tolerance admits
       snap to the row grid, so the channel is                                                            the snap)
       142.04 um and the tile 379.60 um, and only
       34 whole rows (128.52 um, 53,547 um2) lie
       clear of the keep-outs. Every density in
       the table is 2.7% low (56% is 57%).
F2     The grading channels exceed 60% at the      high      None yet, so open until a build of the       not covered (layout-check
       final layout. On the trial placement the              change measures its final layout. Keeping    measures the placement only)
       grade_hue_gain and grade_rotation channels            the table port's logic out of the grading
       hold 26,144 and 24,757 um2. Run 7's                   channels would free about 6% in
       channels grew by 1.25 to 1.46 times from              grade_hue_gain.
       placement to the final layout. Each
       channel's own growth projects 64% and 62%
       of the row area, 65% and 63% with the
       ECO's 800 um2. The derivation counts only
       each tile's own logic, but 5,700 um2 of
       table port and grade_rotation logic lay in
       the grade_hue_gain channel after global
       placement.
F3     The ECO provision's 60% names no area and   medium    State in the ECO provision that the limit    layout-check, once its target
       no stage. layout-check divides the cells              holds at the final layout over the           is restated
       whose centre lies in a channel by the box             channel's rows, and run the check on the
       between the macros, at placement, and                 final database. Open.
       finds 0.285 to 0.442 in the grading
       channels here. The derivation divides
       routed area by the rows clear of the
       keep-outs. The check passes grade_hue_gain
       at 0.442, which projects to 64% by the
       derivation's measure.
F4     The specification gives a middle band of    medium    None. The band has no limit of its own, but  not covered
       about 299 um at 59%. The rows give 293.24             the statement and the layout-check target
       um (379,300 um2 clear of the keep-outs),              must come from a measured figure. Open.
       which is 60% for the same 227,000 um2. Run
       7's band went from 53.4% of its area at
       placement to 62.3% at the final layout,
       and the trial placement's band is at
       53.3%, so the final band projects to about
       62%. The statement that the band stays
       under 60% does not hold.
F5     layout-check's band target of 280 um is     low       Derive the target once in the specification  layout-check
       said to keep the band at most 61% full.               and quote it in the check. Open.
       That figure is over the full band height,
       while the specification's 59% is clear of
       the keep-outs (62.8% at 280 um). The
       former target was the plan less 25%, which
       would now be 224 um.
F6     The first anchor row of every SRAM lies in  low       Snap away from the macro, up beside a lower  not covered
       its 4 um keep-out. The anchor rounds to               macro and down beside an upper one, as the
       the nearest row, so the row beside a lower            floorplan snaps the macros. Open.
       macro overlaps the keep-out by 1.82 um and
       the row beside an upper macro by 0.22 um.
       Global placement sees those registers
       inside the keep-out, and legalisation
       moves both rows out, to 5.96 and 9.74 um
       from a lower macro's pin edge and 7.56 and
       11.34 um from an upper one's.
F7     The two anchor rows are 76% to 90% full     low       None needed for legality. A check of each    routed path report, SRAM read
       over each macro's width, so the                       register's distance to its pin at the final  group
       address-mux drivers and, after the tree,              layout would show any drift. Open.
       the hold buffers of the macro inputs go to
       the third row and beyond (address drivers
       up to 23 um from the pin edge at most
       macros, and up to 44, 59 and 116 um at the
       lower grade_luma_gain, qual_luma and
       qual_sat macros). Nothing overlaps, but
       after global placement the registers are
       only placed, not fixed, so a later
       legalisation around the hold buffers can
       push them from their pins. The SRAM read
       path had +0.305 ns in run 7.
F8     The ring region's members are laid out in   low       None at ring_clk's 40 ns. The FIFO's read    placed and routed slow-corner
       order of instance name and locked through             side runs at 6.734 ns and met setup at       timing
       global placement, so their placement never            placement. Ordering by connectivity, for
       follows their nets. The command FIFO's                example by scan order, would shorten the
       read_pointer[0] lies 380 um from                      nets. Open.
       read_pointer[1]. The placement log also
       reports 141 members outside the region
       after global placement although they were
       locked. The cause was not found.
F9     The FIFO's 13 pixel-side flops (read        low       Keep only the ring_clk registers and their   clock tree check, insertion
       pointer, write-pointer and clear                      logic in the ring region, and let the        delay
       synchronizers, clear tail) are ring region            FIFO's read side place freely. Open.
       members and lie at x 15 to 396 um, y 892
       to 968 um, against x 255 to 351 um, y 854
       to 877 um in run 7. They lie up to about
       1,450 um (Manhattan) from the core centre
       where the trunk ends, 300 um farther than
       in run 7 and about 100 um beyond the
       farthest converter register. Run 7 missed
       the 3.0 ns insertion limit by 0.169 ns.
F10    The ring region fences one legalisation     low       None needed for function. Section 7 should   not covered
       only. The placement script destroys it                say that the region holds at placement, or
       after the first detailed placement, and no            a check of the final layout should count
       later stage or check keeps the ring node              members outside it. Open.
       and the FIFO inside it, as section 7 of
       the specification states.
F11    The divergence of global placement with a   low       Record the trials with the change's first    none
       fence is recorded for run 6, at 90 um                 build. Open.
       channels. The -1.5 to -4.7 ns that the
       change's commit gives for fences applied
       after global placement, and the 75% to 90%
       of each tile's logic in its channel, have
       no run record.
F12    The gaps between tiles carry the tile       low       None until a routed build. Open.             global route overflow of a
       outputs and the clock between the rows and                                                         full build
       the middle band. Each gap is 50 um longer
       and holds 18% to 26% cell area on the
       trial placement. The change has not been
       routed, so their routing is not measured.
F13    The stage table of the implementation flow  low       Reword the stage table. R9 records the plan  none
       names tile and ring regions for the place             as it then stood and is superseded by this
       stage, but only the ring region exists,               section. Open.
       and the tiles are held by the anchored
       read-data registers. Item R9 above still
       gives 90 um channels and a 327.56 um tile.
F14    route_eco.tcl reads the parasitics          medium    Extract again after the shift session, or    sign-off electrical check
       extracted before route_shift.tcl's edits.             estimate the nets that the extraction
       The nets that the shift repair adds or                lacks. Open.
       changes carry no parasitics, or old ones,
       in that session, so their slew and load
       are judged only at the next round's
       extraction. After the last round only the
       report sees them.
F15    Hold buffers that the shift session adds    medium    Report func setup and the crossing bound     sign-off setup, crossing
       on data paths lengthen functional paths               after the shift session, and repair there.   bound
       after the last setup repair, because                  Open.
       route_eco repairs only slew, load and
       fanout. Run 7's shift miss was such a
       path, from FIFO storage to the table port,
       which in func mode is a ring_clk to
       pix_clk crossing under the 6.734 ns bound.
=====  ==========================================  ========  ===========================================  =============================

The following table gives what was done on these findings after the review.
Items it does not name stay open as the table above gives them.

=====  ========================================================================  ========
Item   Action                                                                    Commit
=====  ========================================================================  ========
F1     The specification's figures are restated over the 34 whole rows           342b9f8
       (53,547 um2), 54% to 57% for the hue-indexed tiles with the ECO's cells.
F3     The ECO provision defines the density (cell area in the channel over the  342b9f8
       channel's rows, on the routed layout), and layout-check divides by the
       row area. It runs on the final database.
F4     The band is given as 293.24 um at 60%, with the statement that it stays   342b9f8
       under 60% withdrawn.
F6     Anchor rows snap away from their macro.                                   74476a8
F9     The command FIFO's pixel-clock registers stay out of the ring region.     74476a8
F11    The trials are recorded in the record of runs 13 and 14.                  c236b75
F12    Runs 13 and 14 routed globally with no overflow and in detail with no     c236b75
       marker, so the gaps carry their wiring.
F13    The stage table names the ring region and the anchored registers.         74476a8
F14    The shift session runs in the first route_eco round only, so the second   74476a8
       round judges its nets on extracted wires. After the last round only the
       report and the sign-off command see them.
F2     Run 16's final layout fills 48.2%, 55.3% and 36.4% of the channel's        d390ec7
       rows in grade_rotation, grade_hue_gain and grade_luma_gain
       (``make layout-check``).
F15    Each route_eco round repairs setup under a 0.01 ns margin and hold        b301f0e
       misses on extracted wires, after the shift session's hold buffers.
F5     The layout check's middle-band minimum of 280 um is derived in section    4fb6871
       7 of the specification, where the band units would fill 62.8% of the
       1329.92 x 272 um clear of the keep-outs. Run 18's band is 293.24 um.
F7     layout-check holds the 384 read-data registers within 18.90 um of         abbca9c
       their macro's pin edge, the farthest anchor row plus two rows. The
       worst on run 18's final layouts is 13.52 um (one register in a lower
       macro's third row), in the base and the ECO.
F10    layout-check holds the ring region's members (the floorplan's cells,      73f67ac
       less the FIFO's pix_clk registers) inside the region at the final
       layout. All 1203 lie inside on run 18's base and ECO. Of the 275
       buffers that later stages added for the ring units, 109 lie outside,
       up to 854.62 um, and are not members.
=====  ========================================================================  ========

4. Spare cells and the metal-only ECO
=====================================

The plan for the spare cells and the metal-only ECO came with four findings
of its own, restated in the following table in the block's terms.

=====  ==========================================  ========  ===========================================  =============================
Item   Failing case                                Severity  Fix                                          Covered by
=====  ==========================================  ========  ===========================================  =============================
M1     The change's new register is a stage 7+D    high      Two spare flops under the clock gate of      the metal-only ECO binds the
       register of the luma gain tile. A spare               every stage that the change touches (7+D     register to a spare flop on
       on the stage 8+D gate holds the previous              and 8+D) in each grading tile; the grid's    the stage 7+D gate
       line's value when a line's first pixel                flops on the ungated clock, with a spare     (``eco_metal/patch/
       enters stage 7+D, so that pixel is graded             mux2 each as the hold path.                  binding.txt``); sign-off
       from a stale value. The tree's sinks are                                                           gatesim runs the ECO bench,
       frozen, so a spare cannot change leaf.                                                             whose vector frames are 64
                                                                                                          pixels wide with 8 idle
                                                                                                          cycles between lines, on the
                                                                                                          metal-only netlist
M2     The patched RTL names the new register      medium    The spare keeps its name. Sign-off           ``signoff run
       after its signal, while the metal-only                equivalence pairs renamed registers, and     signoff/sarez_scc_eco_metal
       netlist holds it under the spare's name.              the binding report gives the pairing.        .toml``, equivalence
       Renaming the spare would remove a cell                                                             registers item
       under the frozen placement.
M3     The spare groups hold no diodes or delay    medium    Every tile group holds 6 diodes (1.5 times   antenna and fast-corner hold
       cells. The placement ECO needed 4 diodes,             the placement ECO's 4) and 2 delay cells.    items of the metal-only
       which the metal-only ECO may not add, and                                                          sign-off
       over a macro only Metal5 is free.
M4     The ECO's latency goal is a fixed 23,       low       Both ECO revisions are held to the base's    ``make eco-check`` compares
       right only because P = 14.                            measured latency.                            the register depth of every
                                                                                                          video output with the
                                                                                                          base's; the sign-off goal
                                                                                                          is the base's bench figure
=====  ==========================================  ========  ===========================================  =============================

The spare cells of section 10.2 and the metal-only ECO of section 10.3 of the
specification were reviewed before the base is rebuilt with them. Sections 8
and 10 of the specification, the spare plan and its generator, the spares
stage, its settings and the placement ECO were read. The figures come from the
spares stage run on run 19's placement (its group and cell lists), from run
19's final database and placement ECO (patch, check report, route log, routed
database), from the restricted patch that make spare-mix wrote, and from the
kit's slow Liberty tables. Read-only OpenROAD queries on two threads and Python
scripts did the counting. Nothing was built, and no binding of the metal-only
ECO exists to measure.

The binding figures of P1 are an estimate. Each cell of the restricted patch
starts at the mean place of its connections, as the placement ECO places it,
and takes the nearest free spare of its type in patch order. A wire from a
channel to a place beyond its macros runs round the nearer end of the macros,
and it carries 0.185 fF/um (the flow's placement estimate) and 5 fF a load.
Delays and slews are read from the tables at 0.3 ns input slew. Path timing was
not estimated.

The following gave no failing case. The spare-mix patch, cut against the
floorplan's netlist, and run 19's placement ECO patch, cut against the final
database, cut the same 145 base nets and read the same 176, so the repair
buffers of the final database change neither the cones nor the counts. Every
spare flop's reset is tied high and its D tied low or driven by its mux, so the
scan stage does not take it for a synchronizer's first stage, and the chains
are cut to lengths within one flop with the 32 spare flops among them. Binding
adds no flop, and the placement ECO adds its one flop to the shortest chain.
The tree is built with the spare flops as sinks under the same limits, and run
19's leaves under the six touched gates hold 1 to 7 sinks, so two more a gate
fit within 8. A grid flop's mux drives its D and its Q is already wired into
the chain, so binding it as a gated register needs only Q to A0, the data to A1
and the enable to S. Each tie cell drives at most 8 inputs. The tile groups
hold 78 diodes and the grid 40, against 4 in run 19's placement ECO, and a
diode counts for every part of its net above the layer that reaches it, so a
crossing over a macro on Metal5 can take one from the nearest group. The spares
add 0.49 points of utilization.

The findings are given in the following table.

=====  ============================================  ========  ============================================  =============================
Item   Failing case                                  Severity  Fix                                           Covered by
=====  ============================================  ========  ============================================  =============================
P1     Luma and hue gain spares sit beyond a macro   high      Centre each tile's groups on the mean place   a binding trial of the
       from their cones. Every one of the 54 base              of its cone's base pins, not on the value     restricted patch on the
       nets that the luma gain cones read is driven            registers, and let them into a channel where  rebuilt base (net lengths,
       from its channel, and the tile's groups are             its density allows it. Run 19's final layout  slow slew, worst patch
       centred on the value registers at (1574.6,              fills 36.5% of the luma gain channel's rows,  endpoint on global-route
       496.1) above the upper macro. Around the                and the tile's 1,976 um2 of spares add 3.7    estimates)
       macro's nearer end that is 490 to 664 um of             points (40.2%). The hue gain channel would
       wire, median 599 um, from drivers that may              stand at 59.0% with all of its 2,248 um2
       not be resized (nand2_1, nor2_1, sdfrbpq_1              (54.8% plus 4.2 points), within a point of
       and the like). In grade_hue_gain 35 of 62               the limit, so its groups go beside the
       such nets come from the channel, at 236 to              channel's east end, where its stage 7+D gate
       559 um, median 374 um. At the flow's 0.185              already lies, and below the lower macro.
       fF/um, 600 um is 0.111 pF, which a nor2_1
       drives in 1.23 ns and a nand2_1 in 0.98 ns
       at the slow corner (Liberty tables, 0.3 ns
       input slew). Bound greedily to the nearest
       free spare of its type from the place that
       the placement ECO would give it, the
       restricted patch's wire grows from about
       30,100 um to 84,800 um, its nets over 300 um
       from 30 to 105 (64 of them driven by base
       cells) and its nets over 0.9 ns of slow slew
       from 17 to 71, three of them over Liberty's
       2.507 ns. Run 19's placement ECO put 140 of
       its 234 cells inside the three channels,
       which the spares stage keeps free.
P2     The spares hold no strong driver, while the   high      Add sg13g2_buf_8 to each tile's groups at     spare plan with a buf_8 line,
       change needs them. The restricted mapping               1.5 times the wire buffers of the placement   binding trial of P1, sign-off
       buffers by fanout on a netlist without                  ECO of the same patch, as the diodes are      slack of the metal-only
       wires, so the mix asks for buf_2 only (4 in             counted, and write that count into the plan   revision
       each gain tile, none in grade_rotation). Run            with its source. Let the binder take a dead
       19's placement ECO went from -0.905 ns to               gate of the change as a spare of its own
       +0.606 ns on global-route estimates only                type, so that the crossing drivers that stay
       with 6 wire buffers (5 buf_8, 1 buf_4),                 in place (ten buf_8 wire buffers round the
       after 12 gates were sized up for long nets              east end of the luma gain channel) drive the
       and 36 for setup. Its worst patch path at               new crossings.
       the final stage (value[14] of
       grade_luma_gain, +0.375 ns) still spends
       1.326 ns in one xor2_1 on a long wire. On
       0.116 pF a buf_2 takes 0.47 ns and a buf_8
       0.28 ns, against 1.25 ns for an a21oi_1. The
       buffers that the base already has on these
       crossings die with the change (21 buf_8 and
       12 buf_4 in run 19's ECO, 16 of the buf_8 in
       the luma and hue gain channels), and section
       10.3 keeps dead gates only as spares of
       later changes.
P3     The stage 7+D spare flops lie beside the sum  medium    Place the stage 7+D spare flops at the mean   clock check of the rebuilt
       stage, not among the registers of their                 place of their gate's sinks (for luma gain    base (insertion and skew),
       gate. The luma gain stage 7+D gate lies at              inside its channel, which P1 shows can take   spare inventory with each
       (1649.28, 215.46) and all its sinks lie in              them), and keep only the stage 8+D flops      flop's distance to its gate's
       the channel, in leaves of 1 to 4 sinks. Its             beside the value registers.                   sinks
       spare flops lie at (1564.32, 453.60) and
       (1538.40, 514.08), above the upper macro, so
       the clock wire to them runs about 563 um
       from the gate round the macro's east end,
       which section 8 excludes for a channel's
       registers. A buf_2 leaf takes 0.41 ns on
       that wire against 0.20 ns on a local one.
       The bound flop's D cone starts at run 19's
       fan-in place (1361.98, 207.32), about 480 um
       round the west end, behind a size-1 spare.
       The hue gain flops lie 290 um from their
       gate at (1804.32, 842.94).
P4     Dead gates cannot all be tied. Run 19's       medium    Leave each dead cone wired at its inputs and  structure and electrical
       placement ECO left 272 cells dead (91 in the            cut it only at the changed pins, so that no   checks of the metal-only
       luma gain channel, 74 in the hue gain                   input floats and no tie is needed. The cone   revision, its count of dead
       channel), with 580 input pins. The                      keeps its loads on the cut nets, as in the    cells and tie loads
       metal-only ECO must move those inputs to tie            base. Section 10.3 should say so, and list a
       nets, but the 177 spare tielo cells carry               dead gate as a later spare only once its
       1,362 inputs and have 54 free loads, all in             inputs are tied.
       the spare groups. The ties that the bound
       spares free lie in the groups, beyond the
       macro from the 91 dead cells of the luma
       gain channel, and no tie cell may be added.
       A tie net over 8 loads fails sign-off's
       fanout limit, and an input left open floats.
P5     Figures and a target of section 10.2 do not   low       Give 76 um, report each cell placed beyond    spares stage log, ``make
       hold. The section gives the tile groups'                the search radius in the stage's log, and     spare-inventory``
       farthest cells within 71 um, but                        add the inventory target or withdraw it from
       grade_luma_gain_4 reaches 76.4 um, and 5 of             the section.
       the 13 tile groups place cells beyond 50 um.
       Two grid groups reach 134.5 um (grid_4_2)
       and 103.5 um (grid_5_2), beyond the stage's
       60 um search radius, with no message. The
       section names ``make spare-inventory``,
       which no makefile defines.
P6     The metal-only revision has no stage,         low       Add them before the rebuild closes. The       signoff run of the metal-only
       configuration or check yet. Section 10.3                binding report must pair the bound flop       configuration, equivalence
       describes it, but the repository holds no               (which keeps its spare name) with             item registers
       binding script and report, no sign-off                  u_grade_luma_gain.term_7[23].
       configuration freezing ports, pins, pin
       order, outline, clock tree, placement and
       base layers (TopMetal1 and its vias
       included) against the base, no goals of no
       cell added or moved and a latency equal to
       the base's measured 23 cycles, and no run of
       the ECO's own checks on it. The rebuilt
       base's designed pixel reset tree, with a
       slew bound and recovery and removal met at
       every corner, is not in the specification
       either.
=====  ============================================  ========  ============================================  =============================

The following table gives what was done on these findings before the base
was rebuilt. Items it does not name stay open as the tables above give them.

=====  ========================================================================  ========
Item   Action                                                                    Commit
=====  ========================================================================  ========
P1     Each tile's groups are centred on the median place of the change's        df36d9c
       operands and sum registers, which lies among the operands. The
       rotation and luma gain groups stand in their channels (42.5% and 31.4%
       at placement with them). The hue gain channel would reach 48.7% at
       placement, over the 47% that leaves room for the 8 to 10 points of
       growth to the routed layout, so its groups stand beyond its east end.
P2     Every tile group holds a ``buf_8`` (13 in all, against the placement      df36d9c
       ECO's 6 wire buffers).
P3     The flops of each touched stage gate stand among that gate's              df36d9c
       registers, in their own small groups, placed before the channels are
       closed to the groups.
P4     Dead gates' inputs go to the nearest tie net with room under the          3b7484b
       fanout limit, the registers' own reset ties included (one load each
       in the base), not only the spare groups' ties.
P5     The spares stage reports every group with a cell beyond the 60 um         df36d9c
       searched first. ``make spare-inventory`` writes the inventory.
=====  ========================================================================  ========

The first builds of the metal-only revision on a final base (run 21) found
the following. They are the project's own findings from those runs, not a
reviewer's.

=====  ========================================================================  ==============================
Item   Finding and action                                                        Covering run
=====  ========================================================================  ==============================
R1     The spares' supply pins were on no net: the spares stage set the cells    signoff run of the base,
       dont-touch before its ``global_connect``, which passes over such cells    ``grid`` and ``ir``
       (2,002 pins; ``grid`` failed and ``ir`` could not count them). The
       stage now connects them first and stops on any left on no net.
R2     A spare adder of ``_1`` cells, 20 levels deep and bound across tiles,     ``eco_final`` of
       missed the sum stage by 9.4 ns once routed. The cones are now mapped      ``make eco-metal``, the
       for depth, the gates that the patch frees serve as spares, the binding    ``slack`` items of the
       is refined on depth-weighted wire length with detours round the SRAMs,    metal-only sign-off
       and setup is repaired with free buffers on global-route estimates.
       Open: each tile's outputs cross round its lower SRAM to the ``value``
       registers, and the spare plan's six wire buffers a tile are too few
       (worst patch endpoint -0.603 ns on estimates).
R3     An SRAM data pin kept 0.05 ns over its slew limit behind a ``buf_8``      signoff run of the base,
       840 um away through every round of ``route_eco``. A strong driver's       ``electrical``
       net now gets a ``buf_8`` among its far loads.
=====  ========================================================================  ==============================

5. Reset assertion
==================

A later reading of the reset design against the interface specification,
section 5, found the following.

=====  ========================================================================  ==============================
Item   Finding and action                                                        Covered by
=====  ========================================================================  ==============================
T1     Each internal reset asserted straight from its pin, so the reset tree     ``make reset-race`` (339
       could reach part of a unit before a clock edge and the rest after it.     cases), its selftest on the
       The FIFO write port, the read tag counter and the SRAM pins, which have   unmended RTL (17 fail), the
       no reset, then loaded from a partly cleared unit: a ring reset just       bench's reset runs
       before the edge that queues a knot wrote it to another curve and knot,
       and a pixel reset during a table write could write the bank that was
       live. Both edges of each reset now pass a three-flop synchronizer, and
       an early copy from its second stage closes the FIFO write, the tag
       counter and the SRAM enables one cycle ahead of the clear.
=====  ========================================================================  ==============================
