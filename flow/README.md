# Sarez-SCC physical flow (synthesis to detailed placement)

    make ci-flow                                   # into build/ (a symlink to /var/cache)
    make ci-flow BUILD=/var/cache/sarez/flow-dev   # experiments elsewhere
    make place THREADS=8                           # or any one stage: synth floorplan pdn place checks check-floorplan
    make check-floorplan-damaged                   # check_floorplan on a damaged copy of the settings: must FAIL
    make check-floorplan-selftest                  # passes when it does fail

| stage | script | reads | writes ($(BUILD)/stage/) |
|---|---|---|---|
| synth | synth.tcl (yosys) | design.json "files" | sarez_scc.v, synth_stat.txt, synth_cells.txt |
| floorplan | floorplan.tcl | synth/sarez_scc.v | sarez_scc.odb, cells.txt, summary.txt |
| pdn | pdn.tcl | floorplan/sarez_scc.odb | sarez_scc.odb |
| place | place.tcl | pdn/sarez_scc.odb | sarez_scc.odb, timing.txt, setup_slow.rpt, hold_fast.rpt |
| checks | checks.tcl (func, shift) | place/sarez_scc.odb | checks/*/log, timing_MODE.txt, check_setup_MODE.txt |
| check_floorplan | ../scripts/check_floorplan.tcl | floorplan + place databases | log |
| scan | scan.tcl | place/sarez_scc.odb | sarez_scc.odb, chains.txt (chain order) |
| cts | cts.tcl (slow corner only) | scan/sarez_scc.odb | sarez_scc.odb, latency.rpt |
| cts_repair | cts_repair.tcl | cts/sarez_scc.odb | sarez_scc.odb, timing.txt |
| grt | grt.tcl, grt_shift.tcl | cts_repair/sarez_scc.odb | sarez_scc.odb, congestion*.rpt, antennas.rpt |
| route | route.tcl | grt/sarez_scc.odb | sarez_scc.odb, drc.rpt, antennas.rpt |
| route_repair | extract.tcl, route_repair.tcl | route/sarez_scc.odb | sarez_scc.odb, slow.spef, fast.spef |
| final | final.tcl, stream.py (klayout) | route_repair/sarez_scc.odb | sarez_scc.odb/.def/.v/.sdc/.sdf/.gds |
| clock_check | ../scripts/check_clock_tree.tcl (slow, typ, fast) | final/sarez_scc.odb | slow.txt, typ.txt, fast.txt |
| views | views.tcl (one corner a session) | final/sarez_scc.odb | .lef, .lib per corner, .spef per corner, .v, .sdc |

- `config.tcl` holds every setting (ratios, offsets, layers, grid pitches); sizes come from the design
  by query. `setup.tcl` names the views (the platform's LEF and Liberty, which sign-off reads for
  ihp-sg13g2, and the kit's SRAM views), `lib.tcl` the procedures that the stages share.
- `stage.sh` redoes a stage only when the sha256 of its inputs (files, scripts, settings, tool
  versions) differs from `$(BUILD)/<stage>/.stamp`; dates do not matter. THREADS (default 8) is
  part of the key and pinned for every tool, so runs repeat exactly.
- Synthesis: read_slang, wrappers `clock_gate`, `clock_mux`, `reset_sync`, `bit_sync` kept as
  hierarchy through mapping and flattened last; dfflibmap; abc with ORFS's abc_area.script
  (it maps for delay: `map -B`, buffering, sizing) at -D 6734; cell counts with and without abc's
  buffers. The floorplan removes abc's buffers (`remove_buffers`) before anything else.
- Floorplan: scan_replace (before the grid; it crashes on IHP after), ties one per load, core
  from (cells after scan + macros) / 0.50 at 2:1 on the row and site grid, tracks 0.48 x 0.42 on
  Metal1-5, SRAM tiles placed by master and curve name, halos as placement blockages plus
  cut_rows, pins by edge (pix_clk fixed at the south-east corner).
- Grid: Metal1 follow-pins; Metal5 straps (2 um, every 8 rows) centred on a VDD rail and the VSS
  rail above it, across the whole core and the SRAMs (vias to their Metal4 VDD!, VDDARRAY!, VSS!);
  TopMetal1 straps (5 um) upright, pitch dividing the tile pitch with a pair centred on every
  gap between tiles, carrying the VDD/VSS pins. Nothing on TopMetal2.
- Back end (flow/backend.mk): `make final` runs scan, cts, cts-repair, grt, route, route-repair and final;
  `make backend-summary` prints one line a stage (WNS, TNS, hold, overflow, router markers, cells,
  area, utilisation). `make clock-check`, `make scan-sim` and `make scan-sim-selftest` are the
  checks that sign-off does not make; `make views` writes the hand-off views.
- Scan: six chains of balanced length, each domain's cells ordered by a snake over 40 um strips,
  smaller domain first, a lockup latch (sg13g2_dllrq_1, RESET_B tied high) where a chain changes
  domain; no chain ends on, and no latch follows, a cell that takes data across domains.
- Clock tree: sg13g2_buf_16 trunk from pix_clk north along the east region and west along the
  middle band to the core centre; the tree builder follows it to the tap and builds the rest with
  six sinks a leaf. Nets that drive clock buffers route on Metal4 and Metal5.
- Place: timing-driven, routability-driven global placement (works here with scan flops),
  repair_design, detailed placement, repair_timing -setup, detailed placement, global_connect,
  report at the slow corner.
