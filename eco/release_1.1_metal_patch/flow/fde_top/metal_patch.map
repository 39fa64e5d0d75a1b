# ----------------------------------------------------------------------------
# metal_patch.map : REVISION register on the top's spare cells
# ----------------------------------------------------------------------------

# One pin a line: the pin leaves the net in the last column (- for an open
# output) and joins the net before it. Nets named patch_* are new. A pin
# whose two nets are the same stays where it is and is listed for the
# reader, as the A2 pins of the bits that read 0. The address match is
# high at 0x13, from the existing terms u_top_regs._0189_ (a4 and not a5,
# a6, a7) and u_top_regs._0158_ (not a2 and not a3), and from a0 (_2825_)
# and a1 (_2826_).

# gate        instance           pin  net                from
  match_high  spare_53_nand2x1   A    u_top_regs._0189_  spare_53_tie_low
  match_high  spare_53_nand2x1   B    u_top_regs._0158_  spare_53_tie_low
  match_high  spare_53_nand2x1   Y    patch_match_high   -
  match_low   spare_7_nand2x1    A    _2825_             spare_7_tie_low
  match_low   spare_7_nand2x1    B    _2826_             spare_7_tie_low
  match_low   spare_7_nand2x1    Y    patch_match_low    -
  match       spare_53_nor2x1    A    patch_match_high   spare_53_tie_low
  match       spare_53_nor2x1    B    patch_match_low    spare_53_tie_low
  match       spare_53_nor2x1    Y    patch_match        -

  bit0        spare_50_tiehix1   H    patch_tie_high_50  -
  bit0        spare_50_ao22x1    A1   patch_match        spare_50_tie_low
  bit0        spare_50_ao22x1    A2   patch_tie_high_50  spare_50_tie_low
  bit0        spare_50_ao22x1    B1   _3056_             spare_50_tie_low
  bit0        spare_50_ao22x1    B2   patch_tie_high_50  spare_50_tie_low
  bit0        spare_50_ao22x1    Y    patch_rdata_0      -
  bit0        u_ring_node._156_  B2   patch_rdata_0      _3056_

  bit1        spare_6_tiehix1    H    patch_tie_high_6   -
  bit1        spare_6_ao22x1     A1   patch_match        spare_6_tie_low
  bit1        spare_6_ao22x1     A2   spare_6_tie_low    spare_6_tie_low
  bit1        spare_6_ao22x1     B1   _3057_             spare_6_tie_low
  bit1        spare_6_ao22x1     B2   patch_tie_high_6   spare_6_tie_low
  bit1        spare_6_ao22x1     Y    patch_rdata_1      -
  bit1        u_ring_node._158_  C1   patch_rdata_1      _3057_

  bit2        spare_7_tiehix1    H    patch_tie_high_7   -
  bit2        spare_7_ao22x1     A1   patch_match        spare_7_tie_low
  bit2        spare_7_ao22x1     A2   spare_7_tie_low    spare_7_tie_low
  bit2        spare_7_ao22x1     B1   _3058_             spare_7_tie_low
  bit2        spare_7_ao22x1     B2   patch_tie_high_7   spare_7_tie_low
  bit2        spare_7_ao22x1     Y    patch_rdata_2      -
  bit2        u_ring_node._160_  C1   patch_rdata_2      _3058_

  bit3        spare_53_tiehix1   H    patch_tie_high_53  -
  bit3        spare_53_ao22x1    A1   patch_match        spare_53_tie_low
  bit3        spare_53_ao22x1    A2   spare_53_tie_low   spare_53_tie_low
  bit3        spare_53_ao22x1    B1   _3059_             spare_53_tie_low
  bit3        spare_53_ao22x1    B2   patch_tie_high_53  spare_53_tie_low
  bit3        spare_53_ao22x1    Y    patch_rdata_3      -
  bit3        u_ring_node._162_  A1   patch_rdata_3      _3059_

  bit4        spare_43_tiehix1   H    patch_tie_high_43  -
  bit4        spare_43_ao22x1    A1   patch_match        spare_43_tie_low
  bit4        spare_43_ao22x1    A2   patch_tie_high_43  spare_43_tie_low
  bit4        spare_43_ao22x1    B1   _3060_             spare_43_tie_low
  bit4        spare_43_ao22x1    B2   patch_tie_high_43  spare_43_tie_low
  bit4        spare_43_ao22x1    Y    patch_rdata_4      -
  bit4        u_ring_node._164_  A1   patch_rdata_4      _3060_

  bit5        spare_51_tiehix1   H    patch_tie_high_51  -
  bit5        spare_51_ao22x1    A1   patch_match        spare_51_tie_low
  bit5        spare_51_ao22x1    A2   spare_51_tie_low   spare_51_tie_low
  bit5        spare_51_ao22x1    B1   _3061_             spare_51_tie_low
  bit5        spare_51_ao22x1    B2   patch_tie_high_51  spare_51_tie_low
  bit5        spare_51_ao22x1    Y    patch_rdata_5      -
  bit5        u_ring_node._165_  A1   patch_rdata_5      _3061_

  bit6        spare_19_tiehix1   H    patch_tie_high_19  -
  bit6        spare_19_ao22x1    A1   patch_match        spare_19_tie_low
  bit6        spare_19_ao22x1    A2   spare_19_tie_low   spare_19_tie_low
  bit6        spare_19_ao22x1    B1   _3062_             spare_19_tie_low
  bit6        spare_19_ao22x1    B2   patch_tie_high_19  spare_19_tie_low
  bit6        spare_19_ao22x1    Y    patch_rdata_6      -
  bit6        u_ring_node._166_  A3   patch_rdata_6      _3062_

  bit7        spare_27_tiehix1   H    patch_tie_high_27  -
  bit7        spare_27_ao22x1    A1   patch_match        spare_27_tie_low
  bit7        spare_27_ao22x1    A2   spare_27_tie_low   spare_27_tie_low
  bit7        spare_27_ao22x1    B1   _3063_             spare_27_tie_low
  bit7        spare_27_ao22x1    B2   patch_tie_high_27  spare_27_tie_low
  bit7        spare_27_ao22x1    Y    patch_rdata_7      -
  bit7        u_ring_node._168_  A1   patch_rdata_7      _3063_
