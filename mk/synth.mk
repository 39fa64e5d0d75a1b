# ----------------------------------------------------------------------------
# synth.mk : synthesis, equivalence and early sign-off targets
# ----------------------------------------------------------------------------

LEVELS := fde_chan fde_top

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

# Constraints and exceptions of each level on its synthesized netlist
.PHONY: early-synth $(addprefix early-synth-,$(LEVELS))
early-synth: $(addprefix early-synth-,$(LEVELS))

$(addprefix early-synth-,$(LEVELS)): early-synth-%: build/%/synth.v
	signoff run signoff/$*.toml --early build/$*/synth.v --out build/signoff/$*.early.synth
