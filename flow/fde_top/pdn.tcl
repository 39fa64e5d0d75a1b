# ----------------------------------------------------------------------------
# pdn.tcl : top grid to M9, partition and SRAM connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 carry power alone, and the bumps land on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) -offset 1.200
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) -offset 1.350
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) -offset 2.400
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) -offset 5.400

# The bumps land on M9 in one pair of both rails over each SRAM, repeated
# every column. With a uniform pitch each SRAM had one rail alone above it
# and drew the other along M8 and M6 from 10 um away, from one side only at
# the die's west edge.
set core_x [microns [[$block getCoreArea] xMin]]
set pair_width [expr {2 * $::env(PDN_M9_WIDTH) + $::env(PDN_M9_PAIR_SPACING)}]
foreach inst [list $coef_sram(0) $deskew_sram(0)] {
  set box [$inst getBBox]
  set pair_offset [expr {([microns [$box xMin]] + [microns [$box xMax]] - $pair_width) / 2.0 - $core_x}]
  add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_PAIR_SPACING) \
    -pitch $column_pitch -offset $pair_offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions' M6 straps are their supply pins, reached from the M7 straps.
define_pdn_grid -name partitions -macro -cells {fde_chan} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Denser M5 over each SRAM, down to its M4 supply bars.
define_pdn_grid -name srams -macro -cells [list $::env(COEF_SRAM_MASTER) $::env(DESKEW_SRAM_MASTER)] \
  -voltage_domains CORE -halo $::env(MACRO_PLACE_HALO)
add_pdn_stripe -grid srams -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_SRAM_M5_PITCH) -offset 0.540

# The core's M7 pitch is wider than an SRAM, so some SRAMs had one rail's
# M7 strap alone above them and fed the other along M6. Each SRAM gets M7
# straps of both rails of its own. Denser M6 here was tried and overflowed
# the global route over the strip.
add_pdn_stripe -grid srams -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_SRAM_M7_PITCH) -offset 0.900

# The M7 straps over an SRAM meet the core grid's M8 only every 21.6 um,
# and the run between held most of the drop left. M8 carries no signals,
# so each SRAM gets M8 straps of its own at the M6 pitch, joined to the M9
# pair above it.
add_pdn_stripe -grid srams -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_SRAM_M8_PITCH) -offset 0.500

add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M8 M9} -cut_pitch 0.114

pdngen

check_grid_slivers [dict create M6 $::env(PDN_M6_WIDTH) M7 $::env(PDN_M7_WIDTH) \
                                M8 $::env(PDN_M8_WIDTH) M9 $::env(PDN_M9_WIDTH)]
