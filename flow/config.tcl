# ============================================================================
# config.tcl : settings of the physical flow
# ============================================================================
set DESIGN              sarez_scc

# ---- outline ----------------------------------------------------------------------------------
set CORE_UTILIZATION    0.50      ;# (standard cells after scan + macros) / core area
set CORE_ASPECT_RATIO   2.0       ;# width : height
set CORE_MARGIN         7.0       ;# um at least between die and core, top and bottom (sides: twice; pins sit on the die edge)
set PLACE_SITE          CoreSite

# ---- SRAM tiles ---------------------------------------------------------------------------------
set MACRO_MASTER        RM_IHPSG13_1P_256x32_c2_bm_bist
# Curves from west to east. Each curve is one tile of two macros, u_<curve>.u_bank0.u_sram (lower,
# mirrored MX, pins on its top edge) and u_<curve>.u_bank1.u_sram (upper, R0, pins on its bottom edge).
set TILES_NORTH         {qual_hue grade_rotation grade_hue_gain}
set TILES_SOUTH         {qual_sat qual_luma grade_luma_gain}
set TILE_LOWER_BANK     u_bank0
set TILE_UPPER_BANK     u_bank1
set TILE_LOWER_ORIENT   MX
set TILE_UPPER_ORIENT   R0
set TILE_CHANNEL        140.0     ;# um between the two macros of a tile (their pin edges face it)
set TILE_GAP            40.0      ;# um between neighbouring tiles in a row
set TILE_WEST_OFFSET    420.0     ;# um from the west core edge to the first tile (the west region)
set MACRO_HALO          4.0       ;# um keep-out for standard cells around every macro

# ---- pins ---------------------------------------------------------------------------------------
# Port groups by edge (patterns as for get_ports). North pins stay above the west region,
# south test pins likewise; pix_clk and pix_rst_n sit at the east end of the south edge.
set PINS_WEST           {s_axis_tvalid s_axis_tdata* s_axis_tuser s_axis_tlast}
set PINS_EAST           {m_axis_tvalid m_axis_tdata* m_axis_tuser m_axis_tlast}
set PINS_NORTH          {ring_clk ring_rst_n ring_in_data* ring_in_frame ring_out_data* ring_out_frame}
set PINS_SOUTH_TEST     {test_mode scan_en scan_in* scan_out*}
set PINS_SOUTH_CLOCK    {pix_rst_n pix_clk}   ;# west to east: pix_clk is the eastmost
set PIN_CLOCK_EAST_INSET 20.0     ;# um from the east core edge to pix_clk
set PIN_H_LAYER         Metal3    ;# pins on the west and east edges
set PIN_V_LAYER         Metal2    ;# pins on the north and south edges

# ---- routing ------------------------------------------------------------------------------------
set MIN_ROUTING_LAYER   Metal2
set MAX_ROUTING_LAYER   Metal5    ;# signals on Metal1 (pin access) to Metal5 only
set TRACK_LAYERS        {Metal1 Metal2 Metal3 Metal4 Metal5}
set TRACK_X_PITCH       0.48      ;# the cells' grid (the platform's tracks miss it)
set TRACK_Y_PITCH       0.42
set GRT_LAYER_ADJUST    0.3       ;# global-route capacity reduction on Metal2 to Metal5
set FORBIDDEN_LAYERS    {TopMetal2}

# ---- power grid ---------------------------------------------------------------------------------
set PDN_RAIL_WIDTH      0.44      ;# Metal1 follow-pins
set PDN_M5_WIDTH        2.0       ;# Metal5 straps, horizontal, over the whole core and the SRAMs
# Each Metal5 pair lies centred on a VDD rail and the VSS rail above it (a strap beside a rail of the
# other net would stop that rail's vias along its whole length). Pitch in rows: 8 rows = 30.24 um,
# under the SRAMs' 38.8 um VDD! pin span, so every SRAM meets a VDD strap in both of its pin spans.
set PDN_M5_PITCH_ROWS   8
set PDN_M5_FIRST_RAIL   3         ;# rail index from the core's bottom edge (odd rails are VDD)
set PDN_RAIL_VIA_PITCH  4.8       ;# um between the single-cut vias where a rail meets its Metal5 strap
set PDN_TM1_WIDTH       5.0       ;# TopMetal1 straps, vertical, carry the block's VDD and VSS pins
# TopMetal1 pitch: a target; pdn.tcl makes it divide the tile pitch (9 a tile: 50.7 um) and centres
# a pair on every gap between tiles. Rails reach the grid only where TopMetal1 crosses them: at 76 um
# the estimated worst drop was 4.3% (limit 3%), at 50.7 um 2.6% (287 mW at input activity 0.2).
set PDN_TM1_PITCH       50.0
set PDN_TM1_SPACING     5.0

# ---- placement ----------------------------------------------------------------------------------
set PLACE_DENSITY       0.60
set GPL_TIMING_DRIVEN   1
# The ring node and command FIFO are held in the west region's north end (the ring region).
set RING_REGION_UNITS   {ring_node command_fifo}
set RING_REGION_WIDTH   400.0     ;# um, north end of the west region, below the ring pins
set RING_REGION_HEIGHT  200.0
set FENCE_NET_PINS      16        ;# nets with more pins (clock, reset) do not pull a moved member
set GPL_ROUTABILITY_DRIVEN 1
set PLACE_REPAIR_TIMING 1         ;# setup repair after placement (sizing, buffering), then detailed placement
set PLACE_TNS_END_PERCENT 100
set DONT_USE_CELLS      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---- reset tree ---------------------------------------------------------------------------------
# Designed buffer tree of the pixel reset below its synchronizer (specification, Reset distribution).
set RESET_TREE_SOURCE   {u_pix_reset.sync_stage[2]$_DFF_P_/Q}
set RESET_TREE_SINK_PIN RESET_B
set RESET_TREE_PREFIX   reset_tree
set RESET_TREE_CELLS    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# smallest first
set RESET_TREE_FANOUT   8         ;# loads of every tree node, the kit's fanout limit
set RESET_TREE_SPACING  800.0     ;# um at most between a tree driver and a load, repeaters beyond
set RESET_TREE_MAX_SLEW 0.50      ;# ns at the slow corner, the specification's bound
# Sizes are chosen on placement estimates, which routing detours and later repairs can exceed, so the
# tree is sized to 70% of the bound and the stage fails only above the bound itself.
set RESET_TREE_TARGET_SLEW 0.35   ;# ns at the slow corner
set RESET_TREE_SIZING_ROUNDS 8

# ---- timing -------------------------------------------------------------------------------------
set FLOW_MODE           func      ;# the SDC that the flow optimises against (see doc/constraints.rst)
set FLOW_SCAN_EN_FREE   1         ;# leave scan_en free in the flow (shift paths get timed and repaired)
# ECO provision (specification, ECO provision): the final sum stage of the three grading tiles keeps at least
# 0.7 ns of setup slack in the base revision. The flow times those registers with a larger setup uncertainty
# (the SDC's 0.2 ns, plus the 0.7 ns, plus 0.05 ns of repair margin), so that every repair works to that
# slack; sign-off and the hand-off SDC keep the SDC's own uncertainty.
set ECO_SUM_CLOCK_PINS  {u_grade_rotation.value*/CLK u_grade_hue_gain.value*/CLK u_grade_luma_gain.value*/CLK}
set ECO_SUM_UNCERTAINTY 0.95      ;# ns, setup, func mode only
set SIGNOFF_MODES       {func shift}
set REPORT_CORNER       slow

# ---- back end -----------------------------------------------------------------------------------
# Slew limit of the back end's repairs, well under the kit's 2.5 ns: long nets driven by small cells
# otherwise pass repair at global route and then miss timing once extracted.
set REPAIR_MAX_SLEW     0.9       ;# ns

# ---- spare cells ----------------------------------------------------------------------------------
# Needs per grading tile come from flow/spare_plan.tcl (make spare-mix); each tile holds this many times them.
set SPARE_FACTOR        1.5
set SPARE_GROUP_CELLS   35        ;# logic spares at most in one group of a tile
set SPARE_FLOP          sg13g2_sdfrbpq_1
set SPARE_FLOPS_PER_GATE 2        ;# in each grading tile, under each clock gate that the patch touches
set SPARE_WIRE_BUFFER   sg13g2_buf_8
# A tile's outputs cross round its lower SRAM from the groups to its value registers, so every group
# holds 4 wire buffers, at least one for each of the 16 output bits of a tile.
set SPARE_WIRE_BUFFERS  4         ;# in every tile group, 16 to 20 a tile
# A grading channel admits its tile's spares while its density at placement, with them, stays within this:
# the channels grew 8.1 to 9.7 points from placement to the routed layout in run 19, and 60% is the limit.
set SPARE_CHANNEL_LIMIT 0.47
set SPARE_DIODE         sg13g2_antennanp
set SPARE_DIODES        6         ;# in every tile group: 1.5 times the 4 diodes of the placement ECO
set SPARE_DELAY_CELL    sg13g2_dlygate4sd3_1
set SPARE_DELAYS        2         ;# in every tile group, for hold (the placement ECO needed none)
set SPARE_TIE_LOADS     8         ;# inputs on one tie cell (the kit's fanout limit)
set SPARE_RADIUS        60.0      ;# um around a tile's sum stage searched for free sites
# Sparse grid for changes not yet known: one group in each cell of the grid that is not over a macro.
set SPARE_GRID          {6 4}     ;# columns, rows
set SPARE_GRID_GROUP    {sg13g2_inv_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1
                         sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1}
set SPARE_GRID_FLOPS    1         ;# on the ungated pix_clk, each with a mux2 of its own as the hold path
set SPARE_GRID_DIODES   2
set SPARE_GRID_DELAYS   1

# ---- scan ---------------------------------------------------------------------------------------
set SCAN_CHAINS         6
set SCAN_RESET_PORTS    {pix_rst_n ring_rst_n}
set SCAN_IN_PORTS       {scan_in*}
set SCAN_OUT_PORTS      {scan_out*}
set SCAN_ENABLE_PORT    scan_en
set SCAN_STRIP_WIDTH    40.0      ;# um, upright strips of the snake that orders each domain's cells
set SCAN_LOCKUP_CELL    sg13g2_dllrq_1
set SCAN_LOCKUP_TIE     sg13g2_tiehi
set SCAN_FANOUT_LIMIT   8         ;# loads of a register output, scan input included
set SCAN_BUFFER_CELL    sg13g2_buf_1

# ---- clock tree ---------------------------------------------------------------------------------
set CTS_CLOCK_PORT      pix_clk
set CTS_TRUNK_CELL      sg13g2_buf_16
set CTS_TRUNK_SPACING   800.0     ;# um at most between trunk buffers, from the pin to the tree's root
set CTS_TRUNK_LAYERS    Metal4-Metal5   ;# the trunk and every clock net that drives clock buffers
# Designed tree below the root: nodes, taps, branches and, under each branch, clock gates, register groups and SRAM
# buffers (flow/clock_plan.tcl places them from the SRAM positions).
set CTS_UPPER_CELL      sg13g2_buf_16
set CTS_GATE_CELL       sg13g2_slgcp_1
set CTS_BRANCH_CELL     sg13g2_buf_8
set CTS_GROUP_CELL      sg13g2_buf_8
set CTS_GROUP_DELAY_CELL sg13g2_buf_4
set CTS_GROUP_SINKS     128       ;# registers at most below one group buffer
set CTS_PART_CELL       sg13g2_buf_8
set CTS_PART_SINKS      32        ;# registers at most below one part buffer: the builder's root then drives 8 leaves at most
set CTS_MACRO_CELL      sg13g2_buf_4
set CTS_MACRO_STAGES    4         ;# buffers in front of each SRAM clock pin, one fewer than a register's below its branch
set CTS_NDR_WIDTH       2         ;# times the layer's width and spacing, trunk and designed tree
set CTS_NDR_SPACING     2
set CTS_BUFFERS         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUFFER     sg13g2_buf_8
# Sinks of a leaf buffer: 6 everywhere, the grading tiles' limit, under the kit's fanout limit of 8.
set CTS_LEAF_SINKS      6
set CTS_LEAF_LIMIT      8
set CTS_TIGHT_TILES     {grade_rotation grade_hue_gain grade_luma_gain}
set CTS_CLUSTER_DIAMETER 60.0     ;# um
set CTS_BUFFER_DISTANCE 500.0     ;# um between buffers along the tree's branches
set CTS_MAX_INSERTION   3.0       ;# ns, every pix_clk sink at every corner
set CTS_MAX_SKEW        0.6       ;# ns
# Clock slew target of the tree at the slow corner. Sign-off holds clock pins to 150 ps at the typical
# corner, and the clock buffers' Liberty transitions are 1.53 to 1.64 times slower at the slow corner,
# so 150 ps there is 230 ps here; 30 ps stay for wire slew, which scales by only 1.12.
set CTS_MAX_SLEW        0.200     ;# ns
# Shift mode: buffers in front of the ring clock mux until the ring domain meets the pixel domain.
set TEST_MODE_PORT      test_mode
set CTS_SHIFT_DELAY_CELL sg13g2_buf_4
set CTS_SHIFT_DELAY_MAX 40
set CTS_SHIFT_BALANCE   0.1       ;# ns, mean latency of the pixel domain less that of the ring domain

# Balance by leaf buffer size, at global route and again on extracted wires after detailed routing.
set CTS_MACRO_LEAD      0.05      ;# ns an SRAM clock pin is kept ahead of its earliest read-data register
set CTS_BALANCE_WINDOW  0.06      ;# ns either side of the target leaf that needs no resizing
# Target leaf by rank of arrival: a smaller buffer slows an early leaf more than a larger one speeds a
# late leaf, so the target lies above the median.
set CTS_BALANCE_RANK    0.75
set CTS_BALANCE_ROUNDS  4
set CTS_BALANCE_SIZES   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# down to buf_2 within the slew target

# ---- timing repair after the tree -----------------------------------------------------------------
set SETUP_MARGIN        0.15      ;# ns kept at the tree and at global route, for what routing takes
set ROUTE_SETUP_MARGIN  0.05      ;# ns at the repair on extracted wires
set HOLD_MARGIN         0.05      ;# ns at both corners

# ---- routing ------------------------------------------------------------------------------------
# Global-route capacity reduction by layer (replaces GRT_LAYER_ADJUST from here on).
set GRT_ADJUSTMENTS     {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set ANTENNA_DIODE       sg13g2_antennanp
set ANTENNA_MARGIN      30        ;# percent below the antenna ratio limit
set ANTENNA_ROUNDS      3
set DRT_END_ITERATION   64
set DRT_SEED            42

# ---- finishing ----------------------------------------------------------------------------------
set FILL_CELLS          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
