# ----------------------------------------------------------------------------
# setup.tcl : top-level settings by flow stage
# ----------------------------------------------------------------------------

set ::env(DESIGN_NAME)            fde_top
set ::env(PLACE_SITE)             asap7sc7p5t
set ::env(CORNER)                 ss

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set ::env(CORE_UTILIZATION)       52
set ::env(CORE_MARGIN)            0.270
set ::env(PARTITION_PATTERN)      {^u_chan([0-7])$}

# Each column starts on a site and on the M5 and M7 pitch only when the
# channel is a multiple of 1.728 um, as the partition width is.
set ::env(CHANNEL_WIDTH)          5.184
set ::env(LLR_COLUMN_WIDTH)       11.520
set ::env(LLR_FOOT_HEIGHT)        20.250
set ::env(LLR_REPEATER_ROWS)      14
set ::env(PARTITION_EDGE_GAP)     0.216
set ::env(SOUTH_STRIP_ROWS)       4
# Rows between the partitions and the SRAMs. The deskew read buses run east
# to the remapper here and over the SRAMs, where only M6 runs east and west,
# so the band is two grid steps high.
set ::env(NORTH_STRIP_CLEARANCE)  8.640

# SRAMs by master, and their channel from the wrapper's name
set ::env(COEF_SRAM_MASTER)       fakeregfile_64x64
set ::env(DESKEW_SRAM_MASTER)     fakeregfile_128x64
set ::env(SRAM_CHANNEL_PATTERN)   {ram([0-7])}
set ::env(MACRO_PLACE_HALO)       1.0
set ::env(MACRO_Y_GRID)           2.160

set ::env(PIN_ORDER_LANES)        flow/pins/lanes.pins
set ::env(PIN_ORDER_LLR)          flow/pins/llr.pins
set ::env(PIN_ORDER_WEST)         flow/pins/fde_top_west.pins
set ::env(PIN_ORDER_NORTH)        flow/pins/fde_top_north.pins
set ::env(PIN_PITCH_LLR)          0.056
set ::env(PIN_PITCH_WEST)         0.240
set ::env(PIN_PITCH_NORTH)        0.480

set ::env(TAP_CELL_NAME)          TAPCELL_ASAP7_75t_R
set ::env(TAPCELL_DISTANCE)       25
set ::env(SCAN_ENABLE_PORT)       scan_en
set ::env(REPAIR_FREE_PORTS)      {test_mode scan_clk}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A group holds the cells of the likely fixes, a flop of the design's own
# kind, a spare tie-high and the tie-low that holds every input. ASAP7 has
# no 2:1 multiplexer, so the AO22 with one of the inverters stands in.
set ::env(SPARE_PREFIX)           spare_
set ::env(SPARE_CELLS)            {INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
                                   NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
                                   AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_R}
set ::env(SPARE_TIE_LOW)          TIELOx1_ASAP7_75t_R
set ::env(SPARE_REACH)            6.0

# An even grid over the core, of which only the points in the logic strip
# find rows, and more at the coefficient control beside each coefficient
# SRAM, the phase loop, the deskew control, the ring bridge and the LLR
# output registers in the column's foot, where the placement of run
# s9_record put them.
set ::env(SPARE_PITCH)            {20.736 10.800}
set ::env(SPARE_SPOTS)            {
  {coef_control   10.0 260.0} {coef_control   51.5 260.0} {coef_control   92.9 260.0}
  {coef_control  134.4 260.0} {coef_control  175.9 260.0} {coef_control  217.4 260.0}
  {coef_control  258.8 260.0} {coef_control  300.3 260.0}
  {phase_loop     60.0 255.0} {phase_loop    100.0 255.0} {phase_loop    140.0 255.0}
  {phase_loop    170.0 255.0}
  {deskew_control 90.0 262.0} {deskew_control 150.0 262.0} {deskew_control 210.0 262.0}
  {deskew_control 270.0 262.0}
  {ring_bridge     8.0 255.0} {ring_bridge    18.0 260.0}
  {llr_foot      327.0  12.0}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set ::env(PDN_PIN_LAYER)          M9
set ::env(PDN_M5_WIDTH)           0.120
# M5 straps at an eighth of the column pitch and at the partition's offset,
# so that they stand on the partitions' own straps above every copy, where
# the partitions' north pins keep clear of them.
set ::env(PDN_M5_PITCH)           5.184
set ::env(PDN_M6_WIDTH)           0.288
set ::env(PDN_M6_PITCH)           5.400
set ::env(PDN_M7_WIDTH)           0.544
set ::env(PDN_M7_PITCH)           10.512
set ::env(PDN_M8_WIDTH)           1.600
set ::env(PDN_M8_PITCH)           21.600
set ::env(PDN_M9_WIDTH)           1.600
set ::env(PDN_M9_PAIR_SPACING)    2.000
set ::env(PDN_SRAM_M5_PITCH)      1.080
set ::env(PDN_SRAM_M7_PITCH)      4.320
set ::env(PDN_SRAM_M8_PITCH)      5.400

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set ::env(MIN_ROUTING_LAYER)      M2
set ::env(MAX_ROUTING_LAYER)      M7
set ::env(MIN_CLK_ROUTING_LAYER)  M4
set ::env(PLACE_DENSITY)          0.60
set ::env(DONT_USE_CELLS)         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set ::env(CTS_ROOT_BUFFER)        BUFx16f_ASAP7_75t_L
set ::env(CTS_BUFFERS)            {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::env(CTS_MAX_SKEW)           40
set ::env(CTS_CLUSTER_SIZE)       24
set ::env(CTS_CLUSTER_DIAMETER)   20
set ::env(CTS_SETUP_MARGIN)       0
set ::env(SRAM_CLOCK_PINS)        {rclk wclk}
set ::env(SRAM_CLOCK_BUFFER)      BUFx6f_ASAP7_75t_L
set ::env(SRAM_TAP_BUFFERS)       {BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# SRAM clocks run ahead of their launching registers at SS by as much as
# the limit allows, since the SRAM clock pins count in the skew over every
# core_clk sink. They tap the tree at most this many levels above their
# leaf.
set ::env(SRAM_CLOCK_ADVANCE_LIMIT) 60
set ::env(SRAM_CLOCK_LEVELS)      6
# Hold uncertainty at the SRAM clock pins during repair: the clock's 8 ps
# and 5 ps more, so that the SRAM inputs keep 10 ps at FF in sign-off
set ::env(SRAM_HOLD_UNCERTAINTY)  13
set ::env(PARTITION_CLOCK_PIN)    core_clk
set ::env(PARTITION_SCAN_PIN)     scan_clk
set ::env(RING_DELAY_BUFFER)      BUFx4_ASAP7_75t_L
set ::env(LANE_INSERTION_LIMIT)   150
set ::env(HOLD_MARGIN)            5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set ::env(ROUTING_ADJUSTMENT)     0.0
set ::env(ROUTE_SETUP_MARGIN)     0

# The core tree's trunk beside the remapper ran along two of its long
# rebuffered nets, which gave it 19 of its 31 fF as coupling. Sign-off's
# extraction puts a long wire's coupling at the far end of its resistance,
# the flow's along the wire, so sign-off read that trunk 15 ps slower and
# the remapper's hold 24 ps thinner than the flow did. The trunks are
# routed at twice the spacing.
set ::env(CLOCK_TRUNK_SPACING)    *2

# ----------------------------------------------------------------------------
# ECO and fill
# ----------------------------------------------------------------------------

set ::env(ECO_SETUP_MARGIN)       0

# Sign-off read scan_en pins in the foot 6% over the slew limit that the
# ECO's repair had met, so the repair keeps 10% of the limit in hand.
set ::env(ECO_SLEW_MARGIN)        10

# Flat timing takes the port budgets from a register inside a partition and
# reads hold at the scan outputs 13 ps worse than the top alone, so the ECO
# keeps 10 ps in hand.
set ::env(ECO_HOLD_MARGIN)        10

# With the ring and partition scan clocks on the core tree, the shift pass
# needs few buffers. It took shift hold at FF from 3.2 to 9.7 ps and removal
# at the ring bridge from 2.6 to 28.4 ps, for 5 ps of functional setup.
set ::env(ECO_SHIFT_HOLD)         1

# With the chains restitched along the trees, flat timing read hold at the
# output ports in shift mode up to 45 ps worse than the top alone, against a
# partition register as the budgets' reference. Only the outputs keep that
# much in hand, and some more.
set ::env(OUTPUT_HOLD_MARGIN)     55
set ::env(OUTPUT_DELAY_CELL)      BUFx2_ASAP7_75t_R

set ::env(FILL_CELLS)             {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
