# Tool command lines

THREADS ?= 8

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout
# Every stage script runs in a fresh session, with the layout tool's own steps in the hooks
# folder.
export LAYOUT_HOOKS = $(abspath tools/hooks)
# The ECO's own options, apart from the folder that every release stage hashes
export ECO_HOOKS = $(abspath tools/eco_hooks)
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Pictures and checks run in the open tools
OPEN_LAYOUT = openroad -threads $(THREADS) -no_splash -exit
