# ----------------------------------------------------------------------------
# fde_top_release_1.1.toml : top proved against release 1.1
# ----------------------------------------------------------------------------

# The final netlist against release 1.1's synthesized netlist, built from
# that release's commit, with scan_en at 0 and the clock gates taken as
# enables. Only equiv is run from this configuration.
include = "signoff/fde_top.limits.toml"
name    = "fde_top-release-1.1"
design  = "design.json"

[files]
synth = "build/reference_1.1/source/build/fde_top/synth.v"
def   = "build/fde_top/6_final.def"
gds   = "build/fde_top/6_final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fde_chan"
lef  = "build/fde_chan/fde_chan.lef"
gds  = "build/fde_chan/6_final.gds"
lib  = { slow = "build/fde_chan/fde_chan_SS.lib", typical = "build/fde_chan/fde_chan_TT.lib", fast = "build/fde_chan/fde_chan_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "release 1.1's synthesized netlist has no scan, which the layout stitches"
