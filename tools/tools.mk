# ============================================================================
# tools.mk  Tool commands, fixed options and thread counts
# ============================================================================

THREADS        ?= 8

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------

SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REF       = $(SYNTH) ref --threads $(THREADS)
SYNTH_LINT      = $(SYNTH) lint

# ----------------------------------------------------------------------------
# Place and route (laypnr, OpenROAD's commands)
# ----------------------------------------------------------------------------

PNR            := laypnr
PNR_RUN         = $(PNR) -exit -no_splash -no_init -threads $(THREADS)

# Pictures come from OpenROAD itself, which reads the DEF.
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads $(THREADS)

# The ECO of release 1.4 times OpenROAD's own extraction of its DEF, which
# the sign-off reads: laypnr's extraction reads the clock tree 1.6% faster.
# laypnr's timer also takes the inputs of a gate that carry one signal as
# switching together, where the sign-off's takes them one by one.
export EXTRACT_RUN     = openroad -exit -no_splash -no_init -threads $(THREADS)
export ECO_TIMING_HOOK = tools/eco_timing_hook.tcl

# ----------------------------------------------------------------------------
# Simulation (poppy)
# ----------------------------------------------------------------------------

SIM            := poppy
SIM_RUN         = $(SIM) sim

# Four states, with every register at X. Units without a timescale get the
# bench's, and an $error ends the run with exit 1.
FOUR_STATE_RUN  = $(SIM_RUN) --timescale 1ns/1ps --top four_state_tb --seed 1 --threads 1

# Unit benches, one top a run; the top's name follows
UNIT_RUN        = $(SIM_RUN) --timescale 1ns/1ps --seed 1 --threads 1 --top

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------

EQUIV          := eqcheck
EQUIV_JOB      := tools/equiv.yaml.in
EQUIV_PREPARE  := python3 tools/equiv_prepare.py
EQUIV_RUN       = $(EQUIV) --config
EQUIV_WALL_S   ?= 3600

# ----------------------------------------------------------------------------
# Back-substitution activity (poppy)
# ----------------------------------------------------------------------------

# The workload with the stretch marker as a second top, from the bench's
# default seed. A netlist run leaves out the cells' specify blocks and writes
# SAIF of {scope} from {tick} to the end of the run, a tick being the bench's
# 1 ps precision.
STRETCH_SIM          = $(SIM_RUN) --timescale 1ns/1ps --seed 1 --threads $(THREADS) --top {bench} --top {marker}
STRETCH_GATE_OPTIONS = -nospecify --activity {saif} --activity-scope {scope} --activity-from {tick}
