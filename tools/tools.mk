# ----------------------------------------------------------------------------
# tools.mk : commands of the team's tools
# ----------------------------------------------------------------------------

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy sim
VERILATE ?= poppy verilate
EQUIV    ?= eqcheck
