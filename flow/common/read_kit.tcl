# ----------------------------------------------------------------------------
# read_kit.tcl : ASAP7 technology, cell views and wire values
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)

# Corner names to Liberty tags
array set kit_corner_tag {
  ss SS
  tt TT
  ff FF
}

proc read_kit_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# With a scene name the libraries belong to that corner of a multi-corner
# session, which define_corners has made.
proc read_kit_libs {corner {scene ""}} {
  global platform_dir kit_corner_tag
  set tag $kit_corner_tag($corner)
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$options $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
    }
  }

  # Registers, latches and clock gates stay LVT, as synthesis maps them,
  # because repair would otherwise swap them to flavours that the
  # equivalence job does not read.
  read_liberty {*}$options $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
}

proc read_kit_wires {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# The platform's clock wire value (51 ohm/um) is far above the M5 that the
# trees are routed on, so trees and their repair are estimated with M5.
proc read_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# M8 and M9 carry no resistance in the platform, which stops the drop and
# extraction steps. The values are the extraction rules' own.
proc read_upper_wires {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}
