# Command lines of the team's synthesis, layout and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Versions, part of every stage's signature
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# Synthesis
# It stops at whatever it would drop or guess, such as an undriven output or
# a constraint that names nothing. SYNTH_ALLOW lists messages that may pass.
SYNTH_ALLOW ?=
SYNTH_ENV = WCD_KIT=$(KIT) WCD_TOP=$(TOP) WCD_RTL="$(RTL_FILES)" WCD_SDC=$(SDC_FUNC) \
    WCD_OUT=$(BUILD) WCD_THREADS=$(NUM_CORES)
SYNTH_RUN = $(SYNTH_ENV) $(GATESYN) --run-record $(LOGS)/1_synth.record.json --no-guess \
    $(if $(SYNTH_ALLOW),--allow $(SYNTH_ALLOW)) tools/synth.tcl
SYNTH_MODULES_RUN = $(SYNTH_ENV) $(GATESYN) tools/synth.tcl modules

# Layout stages
# A checked run ends non-zero if the stage's own checks fail, and stops where
# the tool would drop or guess something, such as a constraint that matches
# nothing. Allowed: STA-9790, an attribute of the SRAMs' Liberty that the
# timer does not know and that carries no timing; STA-1556, a command that
# names no scene while both modes are loaded, where every figure the stages
# report names its scene; DRT-9890, the router's note that no step of its
# own checks current or metal density, which sign-off's decks do.
LAYOUT_ALLOW = STA-9790 STA-1556 DRT-9890
# Its check_setup also counts input ports that drive nothing as unconstrained
# endpoints, where sign-off's timer does not: the 18 APB inputs that the
# specification leaves unread. Only that exact count passes.
LAYOUT_ALLOW_TEXT = 'STA-9764:18 unconstrained endpoint(s)'
LAYOUT_ENV = KIT_DIR=$(KIT) DESIGN_NAME=$(DESIGN_NAME) RESULTS_DIR=$(BUILD) \
    REPORTS_DIR=$(BUILD)/reports SDC_FILE=$(SDC_FUNC) SESSION_HOOK=$(LAYOUT_SESSION_HOOK)
# Settings of every session, part of every stage's inputs
LAYOUT_SESSION_HOOK = tools/hooks/session.tcl
layout_run = $(LAYOUT_ENV) $(2) $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit $(1)
layout_checked_run = $(LAYOUT_ENV) STAGE_HOOK=tools/hooks/$(basename $(notdir $(1))).tcl \
    $(LAYPNR) --run-record $(2) --no-guess $(addprefix --allow ,$(LAYOUT_ALLOW)) --allow $(LAYOUT_ALLOW_TEXT) \
    -threads $(NUM_CORES) -no_init -no_splash -exit $(1)

# Netlist of a saved stage
# Physical-only cells (taps, decaps, fill) carry no logic and are left out.
netlist_run = printf '%s\n' 'source $(KIT)/kit.tcl' 'read_lef $$::kit_tech_lef' \
    'foreach lef [concat $$::kit_cell_lefs $$::kit_macro_lefs] { read_lef $$lef }' \
    'read_liberty $$::kit_lib_slow' 'foreach lib $$::kit_macro_libs { read_liberty $$lib }' \
    'read_db $(1)' 'write_verilog -remove_cells {*tapvpwrvgnd* *decap* *fill*} $(2)' \
    | $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit /dev/stdin

# Equivalence
EQUIV_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) WCD_KIT=$(KIT) WCD_TOP=$(TOP) \
    WCD_RTL="$(RTL_FILES)" WCD_THREADS=$(NUM_CORES) WCD_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh

# Equivalence of an RTL mutant with the RTL, from reset, in functional mode
MUTANT_PROOF_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) WCD_KIT=$(KIT) WCD_TOP=$(TOP) \
    WCD_RTL="$(RTL_FILES)" WCD_SDC=$(SDC_FUNC) WCD_THREADS=$(NUM_CORES) WCD_WALL_S=$(EQUIV_WALL_S) \
    tools/mutant_proof.sh

# Simulation
# A run ends non-zero on $error, $fatal or a failed assertion, and sources
# without a timescale take 1ns/1ps. Netlists run on the kit's functional cell
# models without timing. Flops there take a unit
# delay, so that a flop behind a clock buffer never samples its neighbour's
# new value at the same edge.
SIM ?= poppy
SIM_THREADS ?= 2
sim_run = $(SIM) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -f $(1) --top $(2)
sim_netlist_run = $(call sim_run,$(1),$(2)) -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1'

# Synthesis of the changed RTL of a metal-only change, for the register by
# register comparison of the changed layout
ECO_SYNTH_RUN = WCD_KIT=$(KIT) WCD_TOP=$(TOP) WCD_RTL="$(ECO_RTL_FILES)" WCD_SDC=$(SDC_FUNC) \
    WCD_OUT=$(ECO_DIR)/synth WCD_THREADS=$(NUM_CORES) $(GATESYN) --run-record $(ECO_DIR)/synth.record.json \
    --no-guess $(if $(SYNTH_ALLOW),--allow $(SYNTH_ALLOW)) tools/synth.tcl

# Equivalence of the changed layout's netlist with the changed RTL
ECO_EQUIV_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) WCD_KIT=$(KIT) WCD_TOP=$(TOP) \
    WCD_RTL="$(ECO_RTL_FILES)" WCD_STAGES=$(ECO_DIR)/synth/synth_stages WCD_THREADS=$(NUM_CORES) \
    WCD_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh
