# ----------------------------------------------------------------------------
# setup.tcl : partition settings by flow stage
# ----------------------------------------------------------------------------

set ::env(DESIGN_NAME)            fde_chan
set ::env(PLACE_SITE)             asap7sc7p5t
set ::env(CORNER)                 ss

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width is set by the SRAM pair above each partition at the top. The height
# is release 1.0's, which the 58% target gave for the scan-ready netlist at
# the RTL freeze, and which the outline goal and the frozen footprint hold.
set ::env(CORE_UTILIZATION)       58
set ::env(CHAN_WIDTH)             36.288
set ::env(CHAN_ROWS)              917
set ::env(CORE_MARGIN)            0.270

set ::env(PIN_PITCH_NORTH)        0.192
set ::env(PIN_PITCH_SOUTH)        0.960
set ::env(PIN_STRAP_CLEARANCE)    0.120
set ::env(NORTH_M6_KEEP_OUT)      0.500
set ::env(PIN_ORDER_NORTH)        flow/pins/fde_chan_north.pins
set ::env(PIN_ORDER_SOUTH)        flow/pins/fde_chan_south.pins

# Lane domain band at the south edge, with the FIFO's read multiplexer,
# sized at this density
set ::env(LANE_REGION_DENSITY)    0.45

set ::env(TAP_CELL_NAME)          TAPCELL_ASAP7_75t_R
set ::env(TAPCELL_DISTANCE)       25
set ::env(SCAN_ENABLE_PORT)       scan_en

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set ::env(PDN_PIN_LAYER)          M6
set ::env(PDN_M5_WIDTH)           0.120
# M5 straps at an eighth of the top's column pitch and at the top's offset,
# so that the top's straps above every copy stand on the partition's own
# and the north pins, which keep clear of these, keep clear of both.
set ::env(PDN_M5_PITCH)           5.184
set ::env(PDN_M6_WIDTH)           0.288
set ::env(PDN_M6_PITCH)           5.400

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

# Three columns of groups every 56 rows, and more at the framer, the
# equalizer's control and the capture FIFO's status, where the placement
# of run s9_record put them.
set ::env(SPARE_PITCH)            {12.096 15.120}
set ::env(SPARE_SPOTS)            {
  {framer            3.5  81.0} {framer            3.5  88.0}
  {framer            9.0  81.0} {framer            9.0  88.0}
  {equalizer_control 12.0 90.0} {equalizer_control 26.0 90.0}
  {equalizer_control 12.0 138.0} {equalizer_control 26.0 138.0}
  {fifo_status       8.0  29.0} {fifo_status       20.0 29.0}
  {fifo_status       14.0 33.0} {fifo_status       28.0 25.0}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set ::env(MIN_ROUTING_LAYER)      M2
set ::env(MAX_ROUTING_LAYER)      M6
set ::env(MIN_CLK_ROUTING_LAYER)  M4
set ::env(PLACE_DENSITY)          0.66
set ::env(DONT_USE_CELLS)         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set ::env(CTS_ROOT_BUFFER)        BUFx12f_ASAP7_75t_L
set ::env(CTS_BUFFERS)            {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::env(CTS_MAX_SKEW)           30
set ::env(CTS_CLUSTER_SIZE)       24
set ::env(CTS_CLUSTER_DIAMETER)   20
set ::env(CTS_SETUP_MARGIN)       0
set ::env(LANE_INSERTION_LIMIT)   150

# Flat timing reads hold 4 to 6 ps worse than the partition alone, so the
# partition keeps 6 ps in hand at both corners. Each ps above that pads the
# delay lines and registered ports that meet hold narrowly.
set ::env(HOLD_MARGIN)            6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set ::env(ROUTING_ADJUSTMENT)     0.0
set ::env(ROUTE_SETUP_MARGIN)     0

# ----------------------------------------------------------------------------
# ECO and fill
# ----------------------------------------------------------------------------

set ::env(ECO_SETUP_MARGIN)       0
set ::env(ECO_HOLD_MARGIN)        6
set ::env(ECO_SHIFT_HOLD)         1

# Decaps are left out, since cells with metal of their own can break the
# spacing to wires that are already routed.
set ::env(FILL_CELLS)             {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
