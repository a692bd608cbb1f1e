# ----------------------------------------------------------------------------
# settings.mk  Device and flow settings
# ----------------------------------------------------------------------------

# Device
DEVICE_FLAGS   := --85k --package CABGA554 --speed 8

# Synthesis
SYNTH_FLAGS    := -nowidelut -abc9
SYNTH_LUT_ALU  := 6

# Place and route
PNR_PLACER     := static
PNR_SEED       := 1
PNR_SEEDS      := 1 2 3 4

# Out-of-context unit timing, a third above the unit's clock
OOC_CORE_MHZ   := 160
OOC_LINK_MHZ   := 187
