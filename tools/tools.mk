# ============================================================================
# tools.mk : synthesis, layout and proof tool commands
# ============================================================================
#
# The project Makefile names only the variables below, so that another
# synthesis, layout or proof tool means a change to this folder alone.

THREADS        ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# synth.tcl takes its settings from SYNTH_* variables of the environment
SYNTHESIZE     = gatesyn tools/synth.tcl
SYNTH_LINT     = gatesyn lint

# Reference of the RTL for the equivalence proof, without the scan outputs
# that only the layout drives, and with the SRAMs as library cells:
# $(call EQUIV_REFERENCE,file,top,macro views)
EQUIV_REFERENCE = gatesyn ref --top $(2) --remove-port scan_out $(foreach lib,$(3),--lib $(lib)) \
                  $(foreach define,$(RTL_DEFINES),-D $(define)) \
                  --findings $(1).findings -o $(1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Scripts of OpenROAD commands, one session each
PNR            = laypnr -threads $(THREADS) -no_splash -exit

# Layout steps that use the router's own commands, sourced by the layout
# scripts of both levels
LAYOUT_HOOKS   = tools/layout_hooks.tcl

# OpenROAD itself, which reads DEF only, for pictures
OPENROAD       = openroad -no_splash -exit

# Hand-off constraints, resolved and read back in OpenROAD from the
# netlists, as the project's own timing checks read them
HANDOFF_TIMER  = openroad -threads $(THREADS) -no_splash -exit

# Palette reduction of a layout picture for the documents
SHRINK_PICTURE = magick

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved build folder with its inputs one level down.
EQUIV_JOB      = tools/equiv_partition.yaml
EQUIV          = eqcheck --config

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIMULATE       = poppy sim
