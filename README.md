# Sarez-SCC

Sarez-SCC is the HSL-qualified secondary color corrector of one mix-effect
bank of a production switcher ASIC, built as one flat block, `sarez_scc`, in
IHP SG13G2. It takes one 10-bit RGB pixel per 148.5 MHz pixel clock over
AXI4-Stream, converts it to hue, saturation and luma, qualifies it with three
interpolated curves into a soft key, grades hue and saturation with three more
curves, converts back to RGB and blends the result with the source under the
key. The six curves live in twelve 256x32 SRAMs, a live and a shadow bank of
each, loaded over a register ring on its own 25 MHz clock and swapped at a
start of frame.

![Floorplan of run 22 by unit](runs/floorplan_run22.png)

The picture is the floorplan of the base revision in run 22 (the
development build of commit 9d2eb84, not a release), drawn by `make
floorplan-picture` from its routed database: the twelve SRAMs by curve and
bank with their pin edges, the standard cells by unit, the ring region,
the pixel clock's trunk and designed tree down to the taps, the pins by
edge and the 1,093 spare cells. Pixels enter on the west edge, pass the
converter, the qualifier tiles and the middle band's qualifier and grading
logic, and leave through the back-converter and blend on the east edge.
The routed and filled GDS of release 1.1 is `runs/layout_run19.png`.

## Releases

| Release | Commit | Run | Base revision | ECO revision |
|---|---|---|---|---|
| 1.1 | 34530a5 | 19 (`runs/run19_release_1_1.rst`) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| 1.0 | 60db532 | 16 (`runs/run16_closure.rst`) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

Each release builds from its own commit with `make signoff`. Release 1.1
carries its metal fill on Metal2 to Metal5 and is timed with it. Release 1.0
carries no fill, and its base revision's +0.095 ns of setup would be used up
by about 3% more wire capacitance. Release 1.0's build was assembled stage
by stage in one checkout while its last fixes landed (`runs/run16_closure.rst`).

Release 1.1 was first built at commit 056e51e (run 18,
`runs/run18_release_1_1.rst`). Both revisions passed the sign-off command
there, but one project step failed, because the abstract held a pin `FILL`
that the block does not have. Commit 056e51e is therefore not a release.
Commit 34530a5 adds the fix of the views stage and changes no other input
of the flow.

## Release 1.1

Release 1.1 is commit 34530a5, run 19. `make signoff RECORD=1` ran once,
end to end and without a break, in a clean clone of that commit with an
empty build folder, on eight threads, in 3 hours and 3 minutes. Both revisions'
figures are in `runs/signoff.csv`. The following table gives the verdicts.

| Revision | Sign-off command | Project checks | Signed off |
|---|---|---|---|
| Base (`signoff/sarez_scc.toml`) | SIGNOFF PASS, 29 passed | 20 of 20 steps passed, the build included | yes |
| ECO (`signoff/sarez_scc_eco.toml`) | SIGNOFF PASS, 30 passed | 15 of 15 steps passed, the build included | yes |

Every stage of run 19 repeated run 18's figures exactly, and every figure
of the sign-off command's reports equals run 18's. The abstract has the
106 signal pins, VDD and VSS, and no other pin.

Commits after 34530a5 add two items to the layout check, the read-data
registers' distance to their macro and the ring region's members, each
with a selftest, derive the middle band's minimum in the specification,
and change documents. The new items were run by hand on run 19's final
databases of both revisions and passed, and each selftest failed on its
damaged copy, but no whole release run has included them.

The RTL is frozen at commit f693507 (P = 14, latency 23 cycles, 38,845
synthesized cells, 30,876 without ABC's buffers). Its specification's
section 7.1 states the freeze. It is release 1.1's RTL with the reset
mend (specification, section 2.2), so release 1.1's layouts are of the
RTL before it. The ECO revision is a patch in `eco/` that `make` applies
to a copy of it, laid onto the base revision's routed database by the ECO
stage.

## Towards release 1.2

Release 1.2 carries three changes to release 1.1. Each reset now asserts
on an edge of its own clock: both edges of the port pass a three-flop
synchronizer, and an early copy closes the command FIFO's write port, the
read tag counter and the SRAM enables one cycle ahead of the clear
(specification, section 2.2, design review finding T1). The base revision
gets spare cells and a designed buffer tree for the pixel reset. A third
configuration, the metal-only ECO revision `sarez_scc_eco_metal`, makes
the rounding change on those spares with metal and via layers alone. The
placement ECO revision serves an approval of the change that comes before
the base layers go to masks, and the metal-only revision one that comes
after. No release run has passed yet, so release 1.2 does not exist, and
every figure in the targets table below is still release 1.1's. Runs 22
and 23 (`runs/run22_release_1_2.rst`, `runs/run23_eco_sizing.rst`) give
the state of the work.

* `make signoff RECORD=1` ran in a clean clone of commit 4aa6f07 on eight
  threads. The base built to 0.000 ns of setup and +0.059 ns of hold at
  the flow's last stage (43,067 cells, 54.09%), and all 19 of its project
  steps passed. The sign-off command passed 28 items and failed
  `parasitics`: a spare tie net had 2 of its 9 pins apart from the tie
  since the first detailed route, with no router marker and LVS clean. The
  placement ECO on it missed setup by 1.240 ns, and the run was stopped.
* The `route_eco` stage now finds every net that routing left open on its
  extracted wires (`flow/spef_opens.py`), routes it again and stops if one
  stays open. A development build of the base with it passed every item
  of the sign-off command but `record`, whose excepted endpoints are still
  release 1.1's recorded figure until a `RECORD=1` run: setup +0.090 ns
  (slow), hold +0.059 ns (fast), 53.2 mW on the workload, 0.09% IR drop.
* The placement ECO now keeps 2 cells for antenna diodes instead of 10,
  so its 236-cell patch has room for 12 wire buffers, buffers the new
  cells' heaviest nets before the paths' long wires, and sizes a new
  driver up once the buffers run out. It sizes its new gates by trial,
  each at every size of its family, on placement estimates and again on
  the extracted wires (run 23, `runs/run23_eco_sizing.rst`). On the
  development base it misses setup by 0.013 ns at one endpoint of the hue
  gain sum stage, with 250 cells added, the limit, and its sign-off passes
  every other item but `record`.
* Run 23 started the release run of commit f51ec37 and stopped it after
  83 minutes: the machine ran about 1.5 times slower than in run 22, and
  the three revisions one after the other would not have ended in the time
  available. `make signoff` now overlaps the revisions' checks and sign-off
  with the ECO builds.
* The metal-only revision maps its cones with the spare plan's own script,
  and the binder takes an `a21oi` or `o21ai` with two inputs joined for a
  `nor2` or `nand2` short of free cells. On the development base it misses
  setup by 0.709 ns (14 endpoints of the hue gain sum stage, whose channel
  is kept clear of spares; 0.591 ns with the fill taken out) and the slew
  limit on one SRAM data pin by 0.2 ps (run 23).

## Targets

The following table gives each target of the specification with its
measured figure in each revision of release 1.1. Every figure is from run
19 (commit 34530a5), from the sign-off command's report or the named
project check, with the metal fill in place. Main's head has changed the
RTL and the base since and has not been through a release run.

| Target (specification) | Limit | Base revision | ECO revision |
|---|---|---|---|
| Pixel clock, setup, every corner and mode | 6.734 ns, slack at least 0 | +0.073 ns (slow, func) | +0.089 ns (slow, func) |
| Hold, every corner and mode | slack at least 0 | +0.053 ns (fast) | +0.053 ns (fast) |
| Setup and hold without the fill (`make fill-bounds`) | slack at least 0 | +0.150 ns setup (slow), +0.049 ns hold (fast) | +0.161 ns setup (slow), +0.049 ns hold (fast) |
| Ring clock and scan shift clock | 40 ns | met; shift setup +18.99 ns, shift hold +0.053 ns | met; shift setup +18.99 ns, shift hold +0.053 ns |
| Uncertainty, 5% derates, I/O budgets | as specified | `sdc`, `constrained`, `exceptions` pass | `sdc`, `constrained`, `exceptions` pass |
| Throughput | 1.0 pixel per clock | 1.0 | 1.0 |
| Latency, fixed | at most 24 cycles | 23, no spread | 23, no spread |
| Clock insertion delay | at most 3.0 ns | 2.349 ns slow, 1.531 typical, 1.068 fast | 2.349 ns slow, 1.530 typical, 1.068 fast |
| Clock skew | at most 0.6 ns | 0.451 ns slow, 0.314 typical, 0.230 fast | 0.451 ns slow, 0.314 typical, 0.229 fast |
| Clock slew, typical corner | at most 150 ps | 94 ps | 93 ps |
| Fanout | at most 8 | 6 at worst (sign-off electrical check) | 6 at worst |
| Outline | 2:1, 50% starting utilization | 2139.84 x 1069.74 um, 53.7% routed | as the base, 53.6% routed |
| Pin edges, macro orientation, layers | as specified | pass, no TopMetal2 shape | frozen, 0 changes |
| Metal density, every 800 um window of Metal2 to Metal5 | at least 25% | lowest 26.3% (Metal2); global 29.3, 33.1, 36.7, 40.7% | lowest 26.3% (Metal2); global 29.1, 32.9, 36.3, 40.4% |
| Static IR drop | at most 3% per rail | 0.038% (VDD), 0.066% (VSS) | 0.038% (VDD), 0.066% (VSS) |
| Full scan, six balanced chains | within one flop | 594 to 595 flops, every chain shifts | 594 to 595 flops, every chain shifts |
| Size | about 31,000 cells, at most 46,500 by the sign-off size check | 30,902 synthesized without ABC buffers | 30,719 by the sign-off size count (base 30,898) |
| Grading channel density | below 60% of the channel's rows, routed | 48.9%, 54.8%, 36.5% (layout check) | 48.8%, 54.4%, 36.0% (layout check) |
| ECO sum stage slack | at least 0.7 ns | +0.931 ns | consumed by the ECO |
| ECO cells added plus moved | at most 250 | none | 230 by the sign-off goal (234 added, 0 moved, by `make eco-check`) |
| ECO fill changes | only near the ECO's routes | none | 71,495 shapes changed, none more than 32 um from a changed route |
| ECO views against the base's | same port timing | none | functional ports within 0.9 ps, scan ports within 22 ps (`make eco-views-compare`) |
| DRC, LVS | no violation | none, LVS clean (density rules left to the chip) | none, LVS clean (density rules left to the chip) |
| Power on the workload | none given | 53.0 mW, typical corner | 53.0 mW, typical corner |

## Open items

Each miss stands in `signoff/pending` under the name of its step in `make
signoff`, with its figure and cause. Release 1.1 has none. The list holds
four rows for the work towards release 1.2, from runs 22 and 23: the
base's `record` item, which a `RECORD=1` run rewrites (`signoff`), the
setup miss of the placement ECO (`signoff_eco`), and the setup and slew
misses of the metal-only revision, with and without the fill
(`signoff_eco_metal`, `eco_metal_timing_without_fill`).

The following weaknesses are known and are not misses of a target.

* The reset race bench models the reset tree's skew as 0.6 ns, less than a
  period, and clears whole registers at once. It therefore tells a design
  whose resets assert straight from the pins from one whose resets assert
  on a clock edge, but not whether the early reset closes the FIFO write,
  the tag counter and the SRAM enables: a variant without the early reset
  also passed its 339 cases. Neither both resets together nor a register
  caught between two values is exercised.

* The fill is extracted as grounded metal, the upper bound of what floating
  fill adds, and timed without fill as the lower bound. No extractor here
  takes it as floating.
* Metal2 and Metal3 reach 29.3% and 33.1%, under the kit's global 35%, so
  the chip's average on those layers must come from its own area. Metal1
  is left to the chip's fill.
* In release 1.1 the reset distribution from `u_pix_reset.release_stage[1]`
  is the placement repair's buffering (five levels of `sg13g2_buf_1`,
  slews up to 0.89 ns), not a designed tree. Main replaces it with the
  `reset_tree` stage, which has not been through a release run.
* Each repair stage after routing fills the whole block again. Only the ECO
  stage keeps the fill away from its changes.
* The `route_eco` stage's own report includes the extra setup uncertainty
  that it gives an endpoint it retries, so it can read up to 0.15 ns low
  there. The final stage and the sign-off command read the SDC as it is.
* The repair rounds after routing estimate the nets they change by
  placement, which runs straight across the SRAMs. The shift session and the
  `route_eco` rounds use the global route's estimates.
* The last surviving control mutant is proven to leave the ports unchanged
  only under the specification's reset rules (`make formal`,
  `runs/run10_mutant_survivors.rst`). The sign-off command's own proof
  counts it as a survivor, and its mutants check passes.
* Finding F8 of the floorplan review remains open (`doc/design_review.rst`
  section 3, low severity). The ring region's members are laid out in order
  of name, not by their nets. In run 18's base revision the longest net
  with only member pins spans 476.68 um (half-perimeter). The ring clock's
  worst setup slack in run 19 is +18.613 ns.
* The layout check holds the ring region's members only as the cells of the
  floorplan's netlist. Of the 275 buffers that later stages added for the
  ring units in run 19, 109 lie outside the region, up to 854.62 um away.
* The layout check's allowance of two rows for the read-data registers
  (18.90 um from the pin edge) is not derived from timing. Its selftests
  pass when the expected item fails, whatever else fails beside it. The
  ring and read-data copies were seen by hand to fail in their own item
  only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state reset check, reset race bench |
| `model/` | bit-exact reference model, its self-checks and the vector generator |
| `tests/cases/` | vector cases written by `model/gen_cases.py` |
| `eco/` | ECO revision: patches of the RTL and bench, and the make rules that apply them |
| `formal/` | port equivalence proofs of mutants (`make formal`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, grid, placement, scan, clock tree, routing and ECO scripts, settings |
| `scripts/` | CI and sign-off drivers, the checks beside the sign-off command, pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, constraints, integration, flow |
| `runs/` | runs table, run records, pictures |

## Tools

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Test

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, the vector check, `signoff run --only
lock,design,bench,coverage,mutants` on the base revision and, after `make
eco-rtl`, on the ECO revision (`signoff/sarez_scc_eco.toml`) with a run of
the ECO bench on the base RTL that must fail, the port proofs of the last
surviving mutant and of one that must fail and the proof of the table
read-back's multicycle paths with its failing variant (`make formal`), the
four-state reset check, the reset race bench and its selftest, the flow
through placement with its checks (unconstrained endpoints, unmatched
constraints, macro legality, supply connection, floorplan targets), and
`signoff run --early` on the placed database, and ends with a pass and fail
count.

`make reset-race` runs the reset race bench (`tb/reset_race_tb.sv`, Icarus,
about 50 s). It asserts `ring_rst_n` in each cycle of a table write, a table
read, a commit and a reset acknowledge, and `pix_rst_n` in each cycle of a
table write's execution, 0.3 ns before each clock edge and mid-cycle, with
a reset tree in which a chosen group of registers clears 0.6 ns before the
rest of its domain. It checks the entries that the table port executes, all
twelve macros' words, the setup and hold of the macro pins, the read tag and
a read-back after each table read. `RTL_DIR=` gives it another copy of the
RTL. `make reset-race-selftest` runs it on a copy of the RTL with the reset
mend taken out again (`tb/reset_mend.patch`, applied in reverse) and passes
when it fails there (17 of 339 cases fail in run 22). Both are CI steps.

## Sign-off

    make signoff

builds the block from its sources to GDS and the hand-off views, runs the
project's own checks with a selftest each (scan shift through every chain,
four-state reset simulation, clock insertion delay and skew at every corner,
utilization, outline, pin edges, channel density, no TopMetal2 shape and
the metal density of every 800 um window, hand-off views, ECO provision,
setup and hold with the fill taken out), writes the fill's capacitance
report, then runs `signoff run signoff/sarez_scc.toml` in both modes at
every corner. It then builds the ECO revision on the base's final database
(`make eco` and the ECO revision's views), runs the ECO checks (cells,
clock tree, supply wires, fill and latency against the base, scan shift,
the clock check at every corner, the layout targets, the port timing of the
views against the base's, the GDS layers and the timing without fill), each
with its selftest, and runs `signoff run signoff/sarez_scc_eco.toml`. Last,
it builds the metal-only ECO revision on the base's spares (`make
eco-metal`, its views and spare inventory), runs the same ECO checks on it
with no cell added, moved, removed or resized, and runs `signoff run
signoff/sarez_scc_eco_metal.toml`. Once the base is built, the base's
checks and sign-off run beside the ECO builds, and each ECO revision's
checks beside the next build, with one sign-off command at a time
(`doc/flow.rst` section 8). `THREADS` sets the builds' threads and
`SIGNOFF_JOBS` the sign-off command's jobs. Run 19, which had the first two
configurations only, one after the other, took 3 hours and 3 minutes on
eight threads. `make signoff RECORD=1` also writes the figures to
`runs/signoff.csv`. Each miss stands in `signoff/pending` with its figure.

## ECO revision

    make eco eco-checks
    signoff run signoff/sarez_scc_eco.toml

builds the ECO revision on the base revision's routed database,
`build/final/sarez_scc.odb`, rather than from its sources: the patched RTL
is synthesised again, only the logic that the base lacks is added, the dead
gates are removed, and only the touched nets are routed again. The checks
compare cells, clock tree, supply wires, metal fill and latency with the
base, and shift the scan chains. The stage keeps the base's fill and fills
again only the 20 um tiles that its changed routes touch. `doc/flow.rst`
section 10 describes the stage,
`runs/run11_eco_trial.rst` its trials on earlier databases and
`runs/run19_release_1_1.rst` the release run.

The block is flat, so there is no flat-timing script. The SDC sets no
clock-path slew limit, so no script reads the slew on the clock tree. The
sign-off command's own check holds every clock pin to 150 ps at the typical
corner.
