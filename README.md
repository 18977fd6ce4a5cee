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

![Routed layout of run 16](runs/layout_run16.png)

The picture is the routed layout of the base revision in run 16, Metal2 to
Metal5 and the SRAM outlines (2139.84 by 1069.74 um).

## Release 1.0

Release 1.0 is commit 60db532, run 16 (`runs/run16_closure.rst`). At
commit d390ec7 `make signoff RECORD=1` ran for both revisions. It passed the
base revision and failed the ECO revision on seven clock nets that the ECO
stage left open. Commit 60db532 fixes the ECO stage and changes nothing
that the base revision's stages read (it also leaves the channel density to
the layout check in the ECO provision check), and the ECO part of the script
then ran again at 60db532 on the same base database, with `--record`.
The build folder of that run was made stage by stage in one checkout while
the last fixes to the repairs after routing landed, and every stage key of
it equals the release commit's. Both revisions' figures are in
`runs/signoff.csv`. The following table gives the verdicts.

| Revision | Sign-off command | Project checks | Signed off |
|---|---|---|---|
| Base (`signoff/sarez_scc.toml`) | SIGNOFF PASS, 29 passed | 18 of 18 passed | yes |
| ECO (`signoff/sarez_scc_eco.toml`) | SIGNOFF PASS, 30 passed | 5 of 5 passed | yes |

The RTL is frozen at commit 1a98da4 (P = 14, latency 23 cycles, 38,956
synthesized cells, 30,902 without ABC's buffers). Its specification's
section 7.1 states the freeze. The ECO revision is a patch in `eco/` that
`make` applies to a copy of it, laid onto the base revision's routed
database by the ECO stage.

## Targets

The following table gives each target of the specification with its
measured figure in each revision. Every figure is from run 16, from the
sign-off command's report or the named project check.

| Target (specification) | Limit | Base revision | ECO revision |
|---|---|---|---|
| Pixel clock, setup, every corner and mode | 6.734 ns, slack at least 0 | +0.095 ns (slow, func) | +0.067 ns (slow, func) |
| Hold, every corner and mode | slack at least 0 | +0.050 ns (fast) | +0.046 ns (fast) |
| Ring clock and scan shift clock | 40 ns | met; shift setup +18.93 ns, shift hold +0.050 ns | met; shift setup +18.93 ns, shift hold +0.046 ns |
| Uncertainty, 5% derates, I/O budgets | as specified | `sdc`, `constrained`, `exceptions` pass | `sdc`, `constrained`, `exceptions` pass |
| Throughput | 1.0 pixel per clock | 1.0 | 1.0 |
| Latency, fixed | at most 24 cycles | 23, no spread | 23, no spread |
| Clock insertion delay | at most 3.0 ns | 2.358 ns slow, 1.501 typical, 1.032 fast | tree frozen as in the base (cells, places, sinks); not measured by the clock check |
| Clock skew | at most 0.6 ns | 0.450 ns slow, 0.279 typical, 0.193 fast | not measured by the clock check |
| Clock slew, typical corner | at most 150 ps | 102 ps | 102 ps |
| Fanout | at most 8 | 8 | 8 |
| Outline | 2:1, 50% starting utilization | 2139.84 x 1069.74 um, 53.7% routed | as the base, 53.6% routed |
| Pin edges, macro orientation, layers | as specified | pass, no TopMetal2 shape | frozen, 0 changes |
| Static IR drop | at most 3% per rail | 0.047% (VDD), 0.046% (VSS) | 0.046% (VDD), 0.046% (VSS) |
| Full scan, six balanced chains | within one flop | 594 to 595 flops, every chain shifts | 594 to 595 flops, every chain shifts |
| Size | about 31,000 cells | 30,902 synthesized without ABC buffers | 30,719 by the sign-off size count (base 30,898) |
| Grading channel density | below 60% of the channel's rows, routed | 48.2%, 55.3%, 36.4% (layout check) | not measured |
| ECO sum stage slack | at least 0.7 ns | +0.939 ns | consumed by the ECO |
| ECO cells added plus moved | at most 250 | none | 227 (0 moved) |
| DRC, LVS | no violation | none, LVS clean (density rules not checked) | none, LVS clean (density rules not checked) |
| Power on the workload | none given | 52.5 mW, typical corner | 52.5 mW, typical corner |

## Open items

Each miss of a revision stands in `signoff/pending` under the revision's
name, with its figure and cause. Neither revision has one, so the list holds no row.

The following weaknesses are known and are not misses of a target.

* The release build was made stage by stage in one checkout as the last
  fixes after routing landed, not in one uninterrupted run; its stage keys
  equal the release commit's (`runs/run16_closure.rst`).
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
* The base revision's +0.095 ns of setup slack is used up by about 3% more
  wire capacitance, so the chip's metal fill over the block must be
  checked against it (`doc/integration.rst` section 10).
* The ECO revision's clock tree is checked against the base's by cells,
  places and sinks (`make eco-check`) and by the sign-off command's clocks
  check, but the project's clock check does not run on it.
* Findings F5, F7, F8 and F10 of the floorplan review remain open
  (`doc/design_review.rst` section 3), all of low severity.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, four-state reset check |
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
surviving mutant and of one that must fail (`make formal`), the four-state
reset check, the flow
through placement with its checks (unconstrained endpoints, unmatched
constraints, macro legality, supply connection, floorplan targets), and
`signoff run --early` on the placed database, and ends with a pass and fail
count.

## Sign-off

    make signoff

builds the block from its sources to GDS and the hand-off views, runs the
project's own checks with a selftest each (scan shift through every chain,
four-state reset simulation, clock insertion delay and skew at every corner,
utilization, outline, pin edges, channel density, no TopMetal2 shape, hand-off
views, ECO provision), then
`signoff run signoff/sarez_scc.toml` in both modes at every corner. It then
builds the ECO revision on the base's final database (`make eco` and the ECO
revision's views), runs the ECO checks and their selftests, and runs
`signoff run signoff/sarez_scc_eco.toml`. In run 16 on eight threads the
stages to the final database took about 100 minutes, the base's checks and
sign-off run about 35, and the ECO revision with its checks and sign-off run
about 55. `make signoff RECORD=1` also writes the figures to
`runs/signoff.csv`. Each miss stands in `signoff/pending` with its figure.

## ECO revision

    make eco eco-checks
    signoff run signoff/sarez_scc_eco.toml

builds the ECO revision on the base revision's routed database,
`build/final/sarez_scc.odb`, rather than from its sources: the patched RTL
is synthesised again, only the logic that the base lacks is added, the dead
gates are removed, and only the touched nets are routed again. The checks
compare cells, clock tree, supply wires and latency with the base, and shift
the scan chains. `doc/flow.rst` section 10 describes the stage,
`runs/run11_eco_trial.rst` its trials on earlier databases and
`runs/run16_closure.rst` the release run.

The block is flat, so there is no flat-timing script. The SDC sets no
clock-path slew limit, so no script reads the slew on the clock tree. The
sign-off command's own check holds every clock pin to 150 ps at the typical
corner.
