# ----------------------------------------------------------------------------
# fde_chan_release_1.1.toml : partition proved against release 1.1
# ----------------------------------------------------------------------------

# The final netlist against release 1.1's synthesized netlist, built from
# that release's commit, with scan_en at 0 and the clock gates taken as
# enables. Only equiv is run from this configuration.
include = "signoff/fde_chan.limits.toml"
name    = "fde_chan-release-1.1"
design  = "designs/fde_chan.json"

[files]
synth = "build/reference_1.1/source/build/fde_chan/synth.v"
def   = "build/fde_chan/6_final.def"
gds   = "build/fde_chan/6_final.gds"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "release 1.1's synthesized netlist has no scan, which the layout stitches"
