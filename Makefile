# wcd block: kit, synthesis, layout, equivalence and sign-off

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk
CONFIG_VARS := $(shell sed -n 's/^\([A-Z_][A-Z0-9_]*\) *=.*/\1/p' flow/config.mk)
export $(CONFIG_VARS)
CONFIG_VALUES = $(foreach name,$(CONFIG_VARS),$(name)=$($(name)))

export PDK_ROOT ?= /opt/pdk
PYTHON ?= $(or $(PYTHON_EXE),python3)

BUILD := build/$(DESIGN_NAME)
KIT := build/kit
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SDC_FUNC := constraints/wcd_func.sdc
SDC_SHIFT := constraints/wcd_shift.sdc
SDC_CAPTURE := constraints/wcd_capture.sdc
SIGNOFF_CONFIG := signoff/wcd.toml
SIGNOFF_CHANGE_CONFIG := signoff/wcd_eco.toml

# Sources from the design description
design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); v = d$(1); print(" ".join(v) if isinstance(v, list) else v)')
TOP ?= $(call design_field,["top"])
RTL_FILES ?= $(call design_field,["files"])

# Stage signatures
# A stage runs again when the content of its inputs or its settings change,
# never for a date alone. Each signature holds the inputs' hashes, the command
# line and the flow settings, and is rewritten only when they differ from the
# last run's.
quote = '$(subst ','"'"',$(1))'
define signature
mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
{ echo $(call quote,$(TOOL_VERSIONS)); echo $(call quote,$(2)); sha256sum $(3); } > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all kit synth floorplan place cts route finish final handoff pictures equiv equiv-bad early eco clock-report clock-trunks \
    clock-power clock-power-bad ci-clock-bounds-bad ci signoff clean fit-rc fit-rc-clock correlation correlation-bad mutant-proofs mutant-proofs-bad FORCE
all: place

# Kit set-up
KIT_INPUTS = flow/kit/setup.tcl flow/kit/layer_rc_fitted.tcl flow/kit/synthesis_rc.tcl
$(STAMPS)/kit.sig: FORCE
	@$(call signature,$@,PDK_ROOT=$(PDK_ROOT) KIT_MACROS=$(KIT_MACROS),$(KIT_INPUTS))
$(STAMPS)/kit.done: $(STAMPS)/kit.sig
	tclsh flow/kit/setup.tcl $(KIT) $(KIT_MACROS) | tee $(LOGS)/0_kit.log
	touch $@
kit: $(STAMPS)/kit.done

# Synthesis
# Synthesis reads its own wire model, not the layout's fitted values
KIT_CELLS = $(KIT)/kit.tcl $(wildcard $(KIT)/lib/*.lib $(KIT)/lef/*.lef)
KIT_VIEWS = $(KIT_CELLS) $(KIT)/layer_rc.tcl
SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) $(KIT_CELLS) $(KIT)/synthesis_rc.tcl
$(STAMPS)/synth.sig: $(STAMPS)/kit.done FORCE
	@$(call signature,$@,$(SYNTH_RUN) $(SYNTH_MODULES_RUN),$(SYNTH_INPUTS))
$(STAMPS)/synth.done: $(STAMPS)/synth.sig
	rm -rf $(BUILD)/synth_stages
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log
	$(SYNTH_MODULES_RUN) 2>&1 | tee $(LOGS)/1_synth_modules.log
	touch $@
synth: $(STAMPS)/synth.done

# Layout stages
# $(call layout_stage,NAME,LOG,PREVIOUS,INPUTS): the stage runs flow/NAME.tcl,
# and its stage hook counts among its inputs.
define layout_stage
$(1)_RUN = $$(call layout_checked_run,flow/$(1).tcl,$$(LOGS)/$(2).record.json)
$$(STAMPS)/$(1).sig: $$(STAMPS)/$(3).done FORCE
	@$$(call signature,$$@,$$($(1)_RUN) $$(CONFIG_VALUES),$(4) flow/config.mk flow/common.tcl $$(wildcard tools/hooks/$(1).tcl) $$(LAYOUT_SESSION_HOOK) \
	    $$(SDC_FUNC) $$(SDC_SHIFT) $$(SDC_CAPTURE) $$(KIT_VIEWS))
$$(STAMPS)/$(1).done: $$(STAMPS)/$(1).sig
	$$($(1)_RUN) 2>&1 | tee $$(LOGS)/$(2).log
	touch $$@
$(1): $$(STAMPS)/$(1).done
endef

# Floorplan, power grid and scan swap
$(eval $(call layout_stage,floorplan,2_floorplan,synth,$(BUILD)/1_synth.v \
    $(wildcard flow/floorplan*.tcl flow/pdn*.tcl flow/scan_swap*.tcl)))

# Global placement, scan stitching, repair and detailed placement
$(eval $(call layout_stage,place,3_place,floorplan,$(BUILD)/2_floorplan.odb \
    $(wildcard flow/place*.tcl flow/scan_stitch*.tcl)))

# Clock tree and repair against it
$(eval $(call layout_stage,cts,4_cts,place,$(BUILD)/3_place.odb $(wildcard flow/cts*.tcl flow/cts*.py)))

# Global and detailed routing
$(eval $(call layout_stage,route,5_route,cts,$(BUILD)/4_cts.odb $(wildcard flow/route*.tcl)))

# Fill, final checks and views
$(eval $(call layout_stage,finish,6_final,route,$(BUILD)/5_route.odb $(wildcard flow/finish*.tcl)))

# Last timing and electrical fixes on the routed layout
# A scripted ECO round: it repairs what sign-off would judge, routes the
# touched nets again and writes 6_eco, which the GDS and sign-off take.
$(eval $(call layout_stage,eco,6_eco,finish,$(BUILD)/6_final.odb flow/eco.tcl flow/cts_taps.tcl))

# GDS merge
GDS_INPUTS = $(BUILD)/6_eco.def flow/gds.py $(KIT_VIEWS)
$(STAMPS)/gds.sig: $(STAMPS)/eco.done FORCE
	@$(call signature,$@,$(PYTHON) flow/gds.py $(BUILD)/6_eco.def $(BUILD)/6_eco.gds,$(GDS_INPUTS))
$(STAMPS)/gds.done: $(STAMPS)/gds.sig
	$(PYTHON) flow/gds.py $(BUILD)/6_eco.def $(BUILD)/6_eco.gds 2>&1 | tee $(LOGS)/6_gds.log
	touch $@
final: $(STAMPS)/gds.done

# Hand-off views of the final layout
# GDS, abstract, netlist, and for each corner the SPEF and a Liberty model,
# each corner in a session of its own, then every mode's constraints.
# HANDOFF_STAGE=7_change writes them from the changed layout.
HANDOFF_STAGE ?= 6_eco
HANDOFF_DONE = $(if $(filter 7_change,$(HANDOFF_STAGE)),$(STAMPS)/change_gds.done,$(STAMPS)/gds.done)
HANDOFF_DIR = $(BUILD)/handoff$(if $(filter 7_change,$(HANDOFF_STAGE)),_change)
HANDOFF_PARTS = views slow typical fast sdc_func sdc_shift sdc_capture
HANDOFF_FILES = $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME).v \
    $(foreach corner,slow typical fast,$(DESIGN_NAME)_$(corner).spef $(DESIGN_NAME)_$(corner).lib) \
    $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc $(DESIGN_NAME)_capture.sdc
handoff: $(HANDOFF_DONE)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for part in $(HANDOFF_PARTS); do \
	    $(call layout_run,flow/handoff.tcl,HANDOFF_PART=$$part HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STAGE=$(HANDOFF_STAGE)) \
	        2>&1 | tee $(LOGS)/handoff_$(HANDOFF_STAGE)_$$part.log; \
	done
	cp $(BUILD)/$(HANDOFF_STAGE).gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	missing=0; \
	for file in $(HANDOFF_FILES); do \
	    test -s $(HANDOFF_DIR)/$$file || { echo "handoff: $$file is missing or empty"; missing=1; }; \
	done; \
	exit $$missing

# Checks of the hand-off views
# The abstract is held to the routed layout's pins and metal, each corner's
# Liberty model to flat timing of the netlist with that corner's SPEF, and
# the netlist, SPEF and every mode's SDC to a read-back with no warning.
# Every check runs even when an earlier one failed.
HANDOFF_CHECK_DIR = build/checks/handoff$(if $(filter 7_change,$(HANDOFF_STAGE)),_change)
HANDOFF_CORNERS = slow typical fast
STA ?= sta
sta_run = $(STA) -no_init -no_splash -exit $(1)
HANDOFF_CHECK_ENV = KIT_DIR=$(KIT) DESIGN_NAME=$(DESIGN_NAME) HANDOFF_DIR=$(HANDOFF_DIR)
# $(call check_lef,LEF,LOG)
check_lef = $(PYTHON) flow/check_lef.py $(1) $(HANDOFF_CHECK_DIR)/pins.txt $(HANDOFF_DIR)/$(DESIGN_NAME).gds | tee $(2)
# $(call check_views,CORNER,LOG,SETTINGS)
check_views = $(HANDOFF_CHECK_ENV) CHECK_CORNER=$(1) $(3) $(call sta_run,flow/check_views.tcl) 2>&1 | tee $(2)
# $(call liberty_tables,CORNER,VIEW,FOLDER,SETTINGS)
liberty_tables = $(HANDOFF_CHECK_ENV) CHECK_CORNER=$(1) CHECK_VIEW=$(2) CHECK_TABLE=$(3)/ports_$(2)_$(1).txt $(4) \
    $(call sta_run,flow/check_liberty.tcl) > $(3)/$(2)_$(1).log 2>&1 || { tail -n 5 $(3)/$(2)_$(1).log; exit 1; }
HANDOFF_PINS = $(call layout_run,flow/handoff_pins.tcl,PINS_FILE=$(HANDOFF_CHECK_DIR)/pins.txt HANDOFF_STAGE=$(HANDOFF_STAGE)) \
    2>&1 | tee $(HANDOFF_CHECK_DIR)/pins.log
.PHONY: check-handoff check-handoff-bad
check-handoff:
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)/liberty $(BUILD)/reports
	status=0; \
	$(HANDOFF_PINS) || status=1; \
	$(call check_lef,$(HANDOFF_DIR)/$(DESIGN_NAME).lef,$(HANDOFF_CHECK_DIR)/lef.txt) || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call check_views,$$corner,$(HANDOFF_CHECK_DIR)/views_$$corner.txt) || status=1; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	    ( $(call liberty_tables,$$corner,flat,$(HANDOFF_CHECK_DIR)/liberty) ) & flat=$$!; \
	    ( $(call liberty_tables,$$corner,model,$(HANDOFF_CHECK_DIR)/liberty) ) || status=1; \
	    wait $$flat || status=1; \
	done; \
	$(PYTHON) flow/check_liberty.py $(HANDOFF_CHECK_DIR)/liberty --report $(BUILD)/reports/handoff_liberty_$(HANDOFF_STAGE).txt \
	    | tee $(HANDOFF_CHECK_DIR)/liberty.txt || status=1; \
	exit $$status

# Each check on copies of the views with one fault, which it must fail:
# a pin moved 2 um along its edge, met3's largest obstruction removed, one
# output's clock-to-output arc scaled by 1.2 at the slow corner, the fast
# model replaced by the slow one, one net taken out of the slow SPEF and
# one port misspelt in the functional SDC. The Liberty cases reuse the flat
# tables of check-handoff.
HANDOFF_BAD_DIR = $(HANDOFF_CHECK_DIR)/bad
check-handoff-bad:
	test -s $(HANDOFF_CHECK_DIR)/pins.txt || { echo "no port shapes, run make check-handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)/liberty
	$(PYTHON) tests/handoff/break_view.py lef-move-pin $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_BAD_DIR)/moved_pin.lef \
	    'apb_paddr[5]' 2.0
	! $(call check_lef,$(HANDOFF_BAD_DIR)/moved_pin.lef,$(HANDOFF_BAD_DIR)/moved_pin.txt)
	grep -q '^FAIL  signal pins' $(HANDOFF_BAD_DIR)/moved_pin.txt || { echo "a moved pin was not seen"; exit 1; }
	$(PYTHON) tests/handoff/break_view.py lef-drop-obs $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_BAD_DIR)/open_met3.lef met3
	! $(call check_lef,$(HANDOFF_BAD_DIR)/open_met3.lef,$(HANDOFF_BAD_DIR)/open_met3.txt)
	grep -q '^FAIL  obstruction met3' $(HANDOFF_BAD_DIR)/open_met3.txt || { echo "a missing obstruction was not seen"; exit 1; }
	for corner in slow fast; do cp $(HANDOFF_CHECK_DIR)/liberty/ports_flat_$$corner.txt $(HANDOFF_BAD_DIR)/liberty/; done
	$(PYTHON) tests/handoff/break_view.py lib-scale-arc $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib $(HANDOFF_BAD_DIR)/scaled.lib \
	    'mask_data[5]' 1.2
	$(call liberty_tables,slow,model,$(HANDOFF_BAD_DIR)/liberty,CHECK_MODEL=$(HANDOFF_BAD_DIR)/scaled.lib)
	$(call liberty_tables,fast,model,$(HANDOFF_BAD_DIR)/liberty,CHECK_MODEL=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib)
	! $(PYTHON) flow/check_liberty.py $(HANDOFF_BAD_DIR)/liberty --corners slow fast | tee $(HANDOFF_BAD_DIR)/liberty.txt
	grep -q '^FAIL  liberty slow .*mask_data\[5\] max' $(HANDOFF_BAD_DIR)/liberty.txt \
	    || { echo "a scaled arc was not seen"; exit 1; }
	grep -q '^FAIL  liberty fast' $(HANDOFF_BAD_DIR)/liberty.txt || { echo "a slow model at the fast corner was not seen"; exit 1; }
	$(PYTHON) tests/handoff/break_view.py spef-drop-net $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef $(HANDOFF_BAD_DIR)/dropped_net.spef
	$(PYTHON) tests/handoff/break_view.py sdc-rename-port $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc $(HANDOFF_BAD_DIR)/misspelt.sdc \
	    region_ready region_raedy
	! $(call check_views,slow,$(HANDOFF_BAD_DIR)/views.txt,CHECK_SPEF=$(HANDOFF_BAD_DIR)/dropped_net.spef \
	    CHECK_SDC=$(HANDOFF_BAD_DIR)/misspelt.sdc)
	grep -q '^FAIL  annotation slow' $(HANDOFF_BAD_DIR)/views.txt || { echo "a missing net was not seen"; exit 1; }
	grep -q '^FAIL  sdc misspelt .*region_raedy' $(HANDOFF_BAD_DIR)/views.txt || { echo "a misspelt port was not seen"; exit 1; }

# Pictures of a saved stage
PICTURE_STAGE ?= 3_place
pictures: $(STAMPS)/place.done
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) RESULTS_DIR=$(BUILD) PICTURE_STAGE=$(PICTURE_STAGE) \
	    openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/pictures.log

# Equivalence of a saved stage's netlist with the RTL
# CI proves the placed netlist, and sign-off the final one (EQUIV_STAGE=6_eco).
EQUIV_STAGE ?= 3_place
EQUIV_DIR = $(BUILD)/equiv_$(EQUIV_STAGE)
EQUIV_RECIPE = test -f $(BUILD)/$(EQUIV_STAGE).odb || { echo "no $(BUILD)/$(EQUIV_STAGE).odb"; exit 1; }; \
    mkdir -p $(EQUIV_DIR); \
    $(call netlist_run,$(BUILD)/$(EQUIV_STAGE).odb,$(BUILD)/$(EQUIV_STAGE).v) 2>&1 | tee $(LOGS)/$(EQUIV_STAGE)_netlist.log; \
    $(EQUIV_RUN) $(BUILD)/$(EQUIV_STAGE).v $(EQUIV_DIR) 2>&1 | tee $(LOGS)/equiv_$(EQUIV_STAGE).log
equiv: $(STAMPS)/place.done
	$(EQUIV_RECIPE)

# A copy of that netlist with the D inputs of two beam-sum flops exchanged,
# which the equivalence must fail
EQUIV_BAD_DIR = $(BUILD)/equiv_bad_$(EQUIV_STAGE)
equiv-bad:
	test -f $(BUILD)/$(EQUIV_STAGE).v || { echo "no $(BUILD)/$(EQUIV_STAGE).v, run make equiv first"; exit 1; }
	mkdir -p $(EQUIV_BAD_DIR)
	$(PYTHON) tests/equiv/swap_inputs.py $(BUILD)/$(EQUIV_STAGE).v $(EQUIV_BAD_DIR)/swapped.v \
	    'u_labeler.label_beam_sum[10]' 'u_labeler.label_beam_sum[11]'
	! $(EQUIV_RUN) $(EQUIV_BAD_DIR)/swapped.v $(EQUIV_BAD_DIR)/work 2>&1 | tee $(LOGS)/equiv_bad_$(EQUIV_STAGE).log
	grep -q '^equiv: the netlist differs from the RTL' $(LOGS)/equiv_bad_$(EQUIV_STAGE).log \
	    || { echo "the exchanged inputs were not seen"; exit 1; }

# Surviving mutants proved equal to the RTL, and a mutant with bit 0 of the
# block identifier inverted, which the proof must fail. The other two
# survivors have patches too but no proof, and are argued in the run record
# Mutants.
MUTANT_PROVED = sidelobe_pair_compare
mutant-proofs: $(STAMPS)/kit.done
	for name in $(MUTANT_PROVED); do \
	    $(MUTANT_PROOF_RUN) tests/mutants/$$name.patch $(BUILD)/mutants/$$name 2>&1 | tee $(LOGS)/mutant_$$name.log; \
	done
mutant-proofs-bad: $(STAMPS)/kit.done
	! $(MUTANT_PROOF_RUN) tests/mutants/apb_block_id_bad.patch $(BUILD)/mutants/bad 2>&1 \
	    | tee $(LOGS)/mutant_bad.log
	grep -q '^mutant: the mutant differs from the RTL' $(LOGS)/mutant_bad.log \
	    || { echo "the changed identifier was not seen"; exit 1; }

# Constraints and taps on the placed design
EARLY_RECIPE = signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/wcd-early -j $(NUM_CORES)
early: $(STAMPS)/place.done
	$(EARLY_RECIPE)

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK = $(firstword $(wildcard flow/check_floorplan.*))
CHECK_RECIPE = test -n "$(FLOORPLAN_CHECK)" || { echo "no floorplan check script in flow/"; exit 1; }; \
    case "$(FLOORPLAN_CHECK)" in \
        *.py) $(PYTHON) $(FLOORPLAN_CHECK) ;; \
        *.tcl) $(call layout_run,$(FLOORPLAN_CHECK)) ;; \
        *) ./$(FLOORPLAN_CHECK) ;; \
    esac
check-floorplan: $(STAMPS)/cts.done
	$(CHECK_RECIPE)

# Continuous integration
# Each step runs even when an earlier one failed, and a step that cannot run
# counts as failed. Steps after the flow use its results and never rebuild.
CI_STEPS = ci-front bench-extra walk-match walk-match-bad unit-bench unit-bench-bad ci-flow ci-equiv ci-early ci-floorplan-check ci-floorplan-bad \
    ci-floorplan-spares-bad ci-floorplan-reach-bad ci-floorplan-tap-bad ci-floorplan-lane-bad ci-floorplan-hang-bad \
    check-xreset check-xreset-bad check-scan check-scan-bad check-kit check-kit-bad eco-bench ci-eco-front ci-clock-bounds-bad
PLACED = test -f $(STAMPS)/place.done && test ! $(STAMPS)/place.sig -nt $(STAMPS)/place.done \
    || { echo "no placed design from this run"; exit 1; }
CLOCKED = test -f $(STAMPS)/cts.done && test ! $(STAMPS)/cts.sig -nt $(STAMPS)/cts.done \
    && test ! $(STAMPS)/place.done -nt $(STAMPS)/cts.done || { echo "no clock tree from this run"; exit 1; }
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: check-floorplan bench-extra $(CI_STEPS)
ci-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/wcd-ci -j $(NUM_CORES)

# The changed design's description and bench, from the patched copy
ci-eco-front: eco-src
	signoff run $(SIGNOFF_CHANGE_CONFIG) --only lock,design,bench --out build/signoff/wcd_eco-ci -j $(NUM_CORES)

# Bench runs outside the sign-off's list
# The sign-off's bench takes at most twelve runs, so the rest run here. A
# run must pass, or fail as a miss that signoff/pending lists as bench_NAME,
# which keeps a run that finds a fault of the RTL out of the sign-off's list,
# whose coverage and mutant checks need every run to pass.
BENCH_EXTRA = triples fill headed header_burst
BENCH_EXTRA_DIR := build/checks/bench
bench-extra:
	mkdir -p $(BENCH_EXTRA_DIR)
	$(PYTHON) -c 'import json, os; d = json.load(open("design.json")); \
	    print("\n".join(d["files"] + sorted("tb/models/" + f for f in os.listdir("tb/models")) + d["bench"]["files"]))' \
	    > $(BENCH_EXTRA_DIR)/files.f
	status=0; \
	for run in $(BENCH_EXTRA); do \
	    $(call sim_run,$(BENCH_EXTRA_DIR)/files.f,wcd_tb) +test=$$run > $(BENCH_EXTRA_DIR)/$$run.log 2>&1 || true; \
	    grep -v WARNING $(BENCH_EXTRA_DIR)/$$run.log | tail -4; \
	    if grep -q '^BENCH PASS' $(BENCH_EXTRA_DIR)/$$run.log; then \
	        echo "bench run $$run passes"; \
	    elif grep -q '^BENCH FAIL' $(BENCH_EXTRA_DIR)/$$run.log && grep -q "^bench_$$run " signoff/pending; then \
	        echo "bench run $$run fails, a listed miss (bench_$$run in signoff/pending)"; \
	    else \
	        echo "bench run $$run: no verdict, or a failure that signoff/pending does not list"; status=1; \
	    fi; \
	done; \
	exit $$status
# Walk of the model against the RTL
# The walk bench runs the run queue and the labeler on streams that the
# model writes, and the model must read and retire every run, and drop the
# same runs, in the RTL's cycle. The bad inputs are a model copy whose new
# walk makes its first read only in a cycle where the ending walk reads
# nothing, which the comparison must see on the comb, and a model copy whose
# tokens join a place only with the next ping number, which it must see on
# the bursts with mixed ping numbers.
WALK_DIR := build/checks/walk
WALK_FILES = tb/models/sky130_fd_sc_hd__sdlclkp_1.v rtl/wcd_clock_gate.v \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v rtl/wcd_sram_256x32.v \
    rtl/wcd_run_queue.v rtl/wcd_labeler.v tb/unit/wcd_walk_tb.sv
$(WALK_DIR)/traces.done: $(WALK_FILES) model/walk_match.py
	rm -rf $(WALK_DIR)
	mkdir -p $(WALK_DIR)
	printf '%s\n' $(WALK_FILES) > $(WALK_DIR)/files.f
	$(PYTHON) model/walk_match.py stimulus $(WALK_DIR)
	for stream in $$(cat $(WALK_DIR)/streams); do \
	    $(call sim_run,$(WALK_DIR)/files.f,wcd_walk_tb) +stim=$(WALK_DIR)/$$stream.hex \
	        +trace=$(WALK_DIR)/$$stream.trace > $(WALK_DIR)/$$stream.log 2>&1 \
	        || { tail -5 $(WALK_DIR)/$$stream.log; echo "walk bench did not run on $$stream"; exit 1; }; \
	done
	touch $@
walk-match: $(WALK_DIR)/traces.done
	$(PYTHON) model/walk_match.py compare $(WALK_DIR)
walk-match-bad: $(WALK_DIR)/traces.done
	rm -rf $(WALK_DIR)/bad
	mkdir -p $(WALK_DIR)/bad
	cp model/*.py $(WALK_DIR)/bad/
	patch -s $(WALK_DIR)/bad/labeling.py tests/cases/walk/late_first_read.patch
	! $(PYTHON) model/walk_match.py compare $(WALK_DIR) --model $(WALK_DIR)/bad | tee $(WALK_DIR)/bad.txt
	awk '$$1 == "comb_128" && $$6 > 0 { found = 1 } END { exit !found }' $(WALK_DIR)/bad.txt \
	    || { echo "the late first read was not seen on the comb"; exit 1; }
	rm -rf $(WALK_DIR)/bad-join
	mkdir -p $(WALK_DIR)/bad-join
	cp model/*.py $(WALK_DIR)/bad-join/
	patch -s $(WALK_DIR)/bad-join/wcd_model.py tests/cases/walk/model_join_next_ping.patch
	! $(PYTHON) model/walk_match.py compare $(WALK_DIR) --model $(WALK_DIR)/bad-join | tee $(WALK_DIR)/bad-join.txt
	awk '$$1 == "burst_mixed_numbers" && $$6 > 0 { found = 1 } END { exit !found }' $(WALK_DIR)/bad-join.txt \
	    || { echo "the join on the next ping number alone was not seen on the mixed numbers"; exit 1; }

# Unit benches of the run queue and the labeler
UNIT_DIR := build/checks/unit
UNIT_QUEUE_FILES = tb/models/sky130_fd_sc_hd__sdlclkp_1.v rtl/wcd_clock_gate.v rtl/wcd_run_queue.v \
    tb/unit/wcd_run_queue_tb.sv
# $(call unit_labeler_files,FILE,COPY): the labeler bench's sources, with one
# design file replaced by a copy, or none for -
unit_labeler_files = $(PYTHON) -c 'import json, os, sys; d = json.load(open("design.json")); \
    sys.exit("%s is not a design file" % sys.argv[1]) if sys.argv[1] != "-" and sys.argv[1] not in d["files"] else None; \
    files = [sys.argv[2] if f == sys.argv[1] else f for f in d["files"]]; \
    print("\n".join(files + sorted("tb/models/" + f for f in os.listdir("tb/models")) + ["tb/unit/wcd_labeler_tb.sv"]))' $(1) $(2)
unit-bench:
	mkdir -p $(UNIT_DIR)
	printf '%s\n' $(UNIT_QUEUE_FILES) > $(UNIT_DIR)/queue.f
	$(call sim_run,$(UNIT_DIR)/queue.f,wcd_run_queue_tb) > $(UNIT_DIR)/queue.log 2>&1 || true
	grep -v WARNING $(UNIT_DIR)/queue.log | grep -E '^(FAIL|BENCH)|laps of the ring|^limits|^tokens|^worst lines|^[0-9]+ cycles' | tail -14 || true
	$(call unit_labeler_files,-,-) > $(UNIT_DIR)/labeler.f
	$(call sim_run,$(UNIT_DIR)/labeler.f,wcd_labeler_tb) > $(UNIT_DIR)/labeler.log 2>&1 || true
	grep -v WARNING $(UNIT_DIR)/labeler.log | grep -E '^(FAIL|BENCH|group|tokens|numbers)|cycles per line' || true
	grep -q '^BENCH PASS' $(UNIT_DIR)/queue.log && ! grep -q '^FAIL' $(UNIT_DIR)/queue.log
	grep -q '^BENCH PASS' $(UNIT_DIR)/labeler.log && ! grep -q '^FAIL' $(UNIT_DIR)/labeler.log

# The bad inputs are a labeler copy without the early read, which drops runs
# of the three-line tiles at one line every 128 cycles, a labeler copy that
# takes the tokens only one cycle after its ping's last retirement, which drops
# runs of the combs with a header after every line at that rate, a run queue
# copy that shows and gives up one token a take and holds the run behind it,
# so that a ping without runs costs a cycle again and the combs with two to
# four headers between lines drop runs, a run queue copy with four token
# places of one token each, which refuses the fifth to eighth of eight
# headers four cycles apart behind a full row over a comb, a run queue copy
# whose tokens join a place only with the next ping number, which refuses
# the fifth to eighth of eight headers with one ping number behind the same
# lines in both benches, and a run queue copy cut to 32 rows, which is the
# ring of 128 runs that takes runs below 128. The queue bench must fail on
# that copy, and with it the labeler bench must see drops of the comb and
# four-run line, whose fill is 129.
unit-bench-bad:
	rm -rf $(UNIT_DIR)/bad
	mkdir -p $(UNIT_DIR)/bad
	cp rtl/wcd_labeler.v $(UNIT_DIR)/bad/
	patch -s $(UNIT_DIR)/bad/wcd_labeler.v tests/cases/walk/no_early_read.patch
	$(call unit_labeler_files,rtl/wcd_labeler.v,$(UNIT_DIR)/bad/wcd_labeler.v) > $(UNIT_DIR)/bad/labeler.f
	$(call sim_run,$(UNIT_DIR)/bad/labeler.f,wcd_labeler_tb) > $(UNIT_DIR)/bad/labeler.log 2>&1 || true
	grep -E '^(FAIL|BENCH)' $(UNIT_DIR)/bad/labeler.log || true
	grep -q '^BENCH FAIL' $(UNIT_DIR)/bad/labeler.log
	grep -q '^FAIL ping [0-9]* (three-line tiles): .* runs dropped by the queue at a legal line rate' $(UNIT_DIR)/bad/labeler.log \
	    || { echo "the lost early read was not seen as drops at a legal line rate"; exit 1; }
	mkdir -p $(UNIT_DIR)/bad/token
	cp rtl/wcd_labeler.v $(UNIT_DIR)/bad/token/
	patch -s $(UNIT_DIR)/bad/token/wcd_labeler.v tests/cases/walk/token_after_retire.patch
	$(call unit_labeler_files,rtl/wcd_labeler.v,$(UNIT_DIR)/bad/token/wcd_labeler.v) > $(UNIT_DIR)/bad/token/labeler.f
	$(call sim_run,$(UNIT_DIR)/bad/token/labeler.f,wcd_labeler_tb) > $(UNIT_DIR)/bad/token/labeler.log 2>&1 || true
	grep -E '^(FAIL|BENCH|group)' $(UNIT_DIR)/bad/token/labeler.log | tail -8 || true
	grep -q '^BENCH FAIL' $(UNIT_DIR)/bad/token/labeler.log
	grep -q '^FAIL ping [0-9]* (headed comb [0-9]*): .* runs dropped by the queue at a legal line rate' $(UNIT_DIR)/bad/token/labeler.log \
	    || { echo "the token's cycle was not seen as drops of headed pings at a legal line rate"; exit 1; }
	mkdir -p $(UNIT_DIR)/bad/take
	cp rtl/wcd_run_queue.v $(UNIT_DIR)/bad/take/
	patch -s $(UNIT_DIR)/bad/take/wcd_run_queue.v tests/cases/walk/one_token_a_take.patch
	$(call unit_labeler_files,rtl/wcd_run_queue.v,$(UNIT_DIR)/bad/take/wcd_run_queue.v) > $(UNIT_DIR)/bad/take/labeler.f
	$(call sim_run,$(UNIT_DIR)/bad/take/labeler.f,wcd_labeler_tb) > $(UNIT_DIR)/bad/take/labeler.log 2>&1 || true
	grep -E '^(BENCH|group alternating combs)' $(UNIT_DIR)/bad/take/labeler.log || true
	grep -q '^BENCH FAIL' $(UNIT_DIR)/bad/take/labeler.log
	grep -q '^FAIL ping [0-9]* (headed alternating combs, [0-9] headers, line [0-9]*): .* runs dropped by the queue at a legal line rate' \
	    $(UNIT_DIR)/bad/take/labeler.log || { echo "the cycle of a ping without runs was not seen as drops of headed combs"; exit 1; }
	mkdir -p $(UNIT_DIR)/bad/group
	cp rtl/wcd_run_queue.v $(UNIT_DIR)/bad/group/
	patch -s $(UNIT_DIR)/bad/group/wcd_run_queue.v tests/cases/walk/no_token_groups.patch
	$(call unit_labeler_files,rtl/wcd_run_queue.v,$(UNIT_DIR)/bad/group/wcd_run_queue.v) > $(UNIT_DIR)/bad/group/labeler.f
	$(call sim_run,$(UNIT_DIR)/bad/group/labeler.f,wcd_labeler_tb) > $(UNIT_DIR)/bad/group/labeler.log 2>&1 || true
	grep -E '^(BENCH|group [0-9]+ headers)' $(UNIT_DIR)/bad/group/labeler.log || true
	grep -q '^BENCH FAIL' $(UNIT_DIR)/bad/group/labeler.log
	grep -E -q '^FAIL cycle [0-9]*: header of ping [0-9]* \((without lines [5-7] of 7|three combs after 8 headers)\) is refused by the token queue' \
	    $(UNIT_DIR)/bad/group/labeler.log || { echo "the eight headers behind the worst lines were not seen refused"; exit 1; }
	mkdir -p $(UNIT_DIR)/bad/number
	cp rtl/wcd_run_queue.v $(UNIT_DIR)/bad/number/
	patch -s $(UNIT_DIR)/bad/number/wcd_run_queue.v tests/cases/walk/join_next_ping.patch
	printf '%s\n' $(subst rtl/wcd_run_queue.v,$(UNIT_DIR)/bad/number/wcd_run_queue.v,$(UNIT_QUEUE_FILES)) > $(UNIT_DIR)/bad/number/queue.f
	$(call sim_run,$(UNIT_DIR)/bad/number/queue.f,wcd_run_queue_tb) > $(UNIT_DIR)/bad/number/queue.log 2>&1 || true
	grep -E '^BENCH|^worst lines|^FAIL.*worst lines' $(UNIT_DIR)/bad/number/queue.log | head -8 || true
	grep -q '^BENCH FAIL' $(UNIT_DIR)/bad/number/queue.log
	grep -E -q '^FAIL cycle [0-9]*: worst lines, header of ping 200 at cycle 5(76|80|84|88) of the pattern refused by the token queue' \
	    $(UNIT_DIR)/bad/number/queue.log || { echo "the queue bench did not see the last four headers of one ping number refused"; exit 1; }
	$(call unit_labeler_files,rtl/wcd_run_queue.v,$(UNIT_DIR)/bad/number/wcd_run_queue.v) > $(UNIT_DIR)/bad/number/labeler.f
	$(call sim_run,$(UNIT_DIR)/bad/number/labeler.f,wcd_labeler_tb) > $(UNIT_DIR)/bad/number/labeler.log 2>&1 || true
	grep -E '^BENCH|^FAIL.*refused' $(UNIT_DIR)/bad/number/labeler.log | head -4 || true
	grep -q '^BENCH FAIL' $(UNIT_DIR)/bad/number/labeler.log
	grep -E -q '^FAIL cycle [0-9]*: header of ping [0-9]* \(.*, one ping number\) is refused by the token queue' \
	    $(UNIT_DIR)/bad/number/labeler.log || { echo "the labeler bench did not see headers of one ping number refused"; exit 1; }
	sed 's/\(localparam ROWS *= *\)33;/\132;/' rtl/wcd_run_queue.v > $(UNIT_DIR)/bad/wcd_run_queue.v
	grep -q 'localparam ROWS *= *32;' $(UNIT_DIR)/bad/wcd_run_queue.v \
	    || { echo "the run queue copy was not cut to 32 rows"; exit 1; }
	printf '%s\n' $(subst rtl/wcd_run_queue.v,$(UNIT_DIR)/bad/wcd_run_queue.v,$(UNIT_QUEUE_FILES)) > $(UNIT_DIR)/bad/queue.f
	$(call sim_run,$(UNIT_DIR)/bad/queue.f,wcd_run_queue_tb) > $(UNIT_DIR)/bad/queue.log 2>&1 || true
	grep -v WARNING $(UNIT_DIR)/bad/queue.log | grep -E '^BENCH|laps of the ring|^limits|^tokens|^[0-9]+ cycles|^FAIL: ' | tail -12 || true
	grep -q '^BENCH FAIL' $(UNIT_DIR)/bad/queue.log
	$(call unit_labeler_files,rtl/wcd_run_queue.v,$(UNIT_DIR)/bad/wcd_run_queue.v) > $(UNIT_DIR)/bad/labeler_queue.f
	$(call sim_run,$(UNIT_DIR)/bad/labeler_queue.f,wcd_labeler_tb) > $(UNIT_DIR)/bad/labeler_queue.log 2>&1 || true
	grep -E '^(FAIL|BENCH)' $(UNIT_DIR)/bad/labeler_queue.log || true
	grep -q '^FAIL ping [0-9]* (comb and four-run line): .* runs dropped by the queue at a legal line rate' \
	    $(UNIT_DIR)/bad/labeler_queue.log || { echo "the short queue was not seen as drops at a legal line rate"; exit 1; }

# The flow runs through the clock tree, whose layout the floorplan check
# reads for the spare flops' clock pins.
ci-flow: cts
ci-equiv:
	@$(PLACED)
	$(EQUIV_RECIPE)
ci-early:
	@$(PLACED)
	$(EARLY_RECIPE)
# The check fails at the flow's outline, which misses the specification's
# utilization. CI holds it to the misses listed in signoff/pending, so that
# any other failed item still fails CI.
ci-floorplan-check:
	@$(PLACED)
	@$(CLOCKED)
	mkdir -p build/checks
	status=0; { $(CHECK_RECIPE); } > build/checks/floorplan.txt || status=1; \
	cat build/checks/floorplan.txt; \
	test $$status -eq 0 || $(PYTHON) flow/listed_misses.py build/checks/floorplan.txt signoff/pending \
	    --prefix floorplan_ --summary "floorplan check"

# The floorplan check on a placed design with a macro moved, which it must fail
ci-floorplan-bad:
	@$(PLACED)
	@$(CLOCKED)
	mkdir -p build/checks
	! $(PYTHON) flow/check_floorplan.py --edits tests/cases/floorplan/moved_macro.edits | tee build/checks/floorplan_bad.txt
	grep -q '^FAIL  gaps between macros' build/checks/floorplan_bad.txt \
	    || { echo "the narrowed gap between SL0 and SL1 was not seen"; exit 1; }

# The same check with one spare input left open and one spare flop removed
ci-floorplan-spares-bad:
	@$(PLACED)
	@$(CLOCKED)
	mkdir -p build/checks
	! $(PYTHON) flow/check_floorplan.py --edits tests/cases/floorplan/loose_spare.edits | tee build/checks/floorplan_spares_bad.txt
	grep -q '^FAIL  spare cells .*spare_g05_nand2_0/B is not tied.*spare_g12 lacks' build/checks/floorplan_spares_bad.txt \
	    || { echo "the open spare input or the missing spare flop was not seen"; exit 1; }

# The same check with the pclk spare groups but one taken out and a link
# over the planned length
ci-floorplan-reach-bad:
	@$(PLACED)
	@$(CLOCKED)
	mkdir -p build/checks
	! $(PYTHON) flow/check_floorplan.py --edits tests/cases/floorplan/spare_reach.edits | tee build/checks/floorplan_reach_bad.txt
	grep -q '^FAIL  spare reach .*a link over the .*pclk spare flops in fewer than 2 groups' build/checks/floorplan_reach_bad.txt \
	    || { echo "the long link or the missing pclk spares were not seen"; exit 1; }

# The same check with every spare group of the north-west corner taken out
ci-floorplan-tap-bad:
	@$(PLACED)
	@$(CLOCKED)
	mkdir -p build/checks
	! $(PYTHON) flow/check_floorplan.py --edits tests/cases/floorplan/spare_taps.edits | tee build/checks/floorplan_tap_bad.txt
	grep -q '^FAIL  spare tap distance .*, at most [0-9]*; [0-9]* of [0-9]* places over' build/checks/floorplan_tap_bad.txt \
	    || { echo "the places left beyond a spare buf_6 were not seen"; exit 1; }

# The same check with a spare gate moved into the lane west of SL0
ci-floorplan-lane-bad:
	@$(PLACED)
	@$(CLOCKED)
	mkdir -p build/checks
	! $(PYTHON) flow/check_floorplan.py --edits tests/cases/floorplan/spare_in_lane.edits | tee build/checks/floorplan_lane_bad.txt
	grep -q '^FAIL  spare cells out of lanes .*spare_g03_nand2_0 in the lane of west strips' build/checks/floorplan_lane_bad.txt \
	    || { echo "the spare gate in the lane was not seen"; exit 1; }

# The same check with a spare flop moved far from its leaf after the clock tree
ci-floorplan-hang-bad:
	@$(PLACED)
	@$(CLOCKED)
	mkdir -p build/checks
	! $(PYTHON) flow/check_floorplan.py --edits tests/cases/floorplan/spare_hang.edits | tee build/checks/floorplan_hang_bad.txt
	grep -q '^FAIL  spare clock hang .*worst spare_g01_dfrtp_0/CLK .*; [0-9]* of [0-9]* spare flops over' build/checks/floorplan_hang_bad.txt \
	    || { echo "the spare flop far from its leaf was not seen"; exit 1; }

# Timing fixes on the final layout, run by hand
# Clock insertion, skew and pin slew of the final layout in each mode
# Each mode's report is held to the plan's latency and skew bounds.
clock-report: $(STAMPS)/eco.done
	status=0; \
	for sdc in $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE); do \
	    mode=$$(basename $$sdc .sdc); \
	    $(call layout_run,flow/clock_report.tcl,SDC_FILE=$$sdc) 2>&1 | tee $(LOGS)/clock_$$mode.log; \
	    grep -q '^skew_clk_fast_ns ' $(BUILD)/reports/clock_$${mode#wcd_}.txt || status=1; \
	    $(PYTHON) flow/clock_bounds.py doc/plan.rst $(BUILD)/reports/clock_$${mode#wcd_}.txt \
	        | tee $(BUILD)/reports/clock_bounds_$${mode#wcd_}.txt || status=1; \
	done; \
	exit $$status

# The clock report of release 1.7's layout, kept as a case, is over the
# plan's bounds and must fail them.
ci-clock-bounds-bad:
	mkdir -p build/checks
	! $(PYTHON) flow/clock_bounds.py doc/plan.rst tests/cases/clock/release_1_7_func.txt > build/checks/clock_bounds_bad.txt
	cat build/checks/clock_bounds_bad.txt
	grep -q '^FAIL  latency clk   slow ' build/checks/clock_bounds_bad.txt
	grep -q '^ERROR: [0-9]* clock figures over the plan' build/checks/clock_bounds_bad.txt

# Layer RC fit, run by hand on a routed build
# It rewrites flow/kit/layer_rc_fitted.tcl, which is committed and which the
# kit set-up reads. FIT_LAYOUT names the layout in the file's header by its
# commit, never by the block's name or sizes. With
# FIT_PLACEMENT_ONLY=1 only the placement estimate is fitted, and the layer
# values stay. fit-rc-clock fits the clock wires alone and keeps every other
# line. FIT_RESULTS is the routed build that holds FIT_STAGE, and the fit's
# data and report go to FIT_DIR and FIT_REPORTS.
FIT_RESULTS ?= $(BUILD)
FIT_DIR ?= $(FIT_RESULTS)/fit_rc
FIT_REPORTS ?= $(FIT_RESULTS)/reports
FIT_PLACEMENT_ONLY ?=
FIT_CLOCK_ONLY ?=
FIT_STAGE ?= 6_eco
# FIT_SPEF names sign-off's slow-corner parasitics of the same layout, which
# the fit then takes in place of the layout tool's extraction.
FIT_SPEF ?=
FIT_LAYOUT ?= the routed layout of commit $(shell git rev-parse --short HEAD)
fit-rc:
	mkdir -p $(FIT_DIR) $(FIT_REPORTS)
	$(call layout_run,flow/kit/fit_rc.tcl,RESULTS_DIR=$(FIT_RESULTS) REPORTS_DIR=$(FIT_REPORTS) \
	    FIT_DIR=$(FIT_DIR) FIT_STAGE=$(FIT_STAGE) FIT_SPEF=$(FIT_SPEF)) 2>&1 | tee $(FIT_DIR)/fit_rc.log
	$(PYTHON) flow/kit/fit_rc.py $(FIT_DIR) flow/kit/layer_rc_fitted.tcl \
	    --report $(FIT_REPORTS)/fit_rc.txt --layout $(call quote,$(FIT_LAYOUT)) \
	    $(if $(FIT_PLACEMENT_ONLY),--placement-only) $(if $(FIT_CLOCK_ONLY),--clock-only)
fit-rc-clock:
	$(MAKE) --no-print-directory fit-rc FIT_CLOCK_ONLY=1 FIT_PLACEMENT_ONLY=

# Delay and slack correlation of a routed build against its sign-off
# The routed stage is extracted and estimated, the clock-tree and global-route
# stages are estimated, and the tables go to the build's reports. A limit
# missed, or a table missing or unread, fails the target.
CORRELATION_RESULTS ?= $(BUILD)
CORRELATION_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
CORRELATION_DIR = $(CORRELATION_RESULTS)/correlation
# The extracted side of the delay check is sign-off's slow-corner parasitics
CORRELATION_SPEF = $(CORRELATION_SIGNOFF)/parasitics/ss_100C_1v60.spef
CORRELATION_STEPS = routed cts grt
# $(call correlation_data,FOLDER,LAYER_RC): the stage tables
correlation_data = mkdir -p $(1); \
    for step in $(CORRELATION_STEPS); do \
        $(call layout_run,flow/correlation.tcl,RESULTS_DIR=$(CORRELATION_RESULTS) REPORTS_DIR=$(CORRELATION_RESULTS)/reports \
            CORRELATION_DIR=$(1) CORRELATION_LAYER_RC=$(2) CORRELATION_SPEF=$(CORRELATION_SPEF) CORRELATION_STEP=$$step) 2>&1 | tee $(1)/$$step.log; \
    done
correlation:
	$(call correlation_data,$(CORRELATION_DIR),$(KIT)/layer_rc.tcl)
	$(PYTHON) flow/correlation.py $(CORRELATION_DIR) $(CORRELATION_SIGNOFF) $(CORRELATION_RESULTS)/reports

# The same correlation with every unit capacitance of the kit scaled by 1.5,
# whose delay check must fail
CORRELATION_BAD = $(CORRELATION_DIR)/bad
correlation-bad:
	mkdir -p $(CORRELATION_BAD)
	awk '{ for (i = 1; i < NF; i++) if ($$i ~ /capacitance$$/) { $$(i + 1) = sprintf("%.4e", 1.5 * $$(i + 1)); scaled++ } print } \
	    END { if (scaled < 5) exit 1 }' $(KIT)/layer_rc.tcl > $(CORRELATION_BAD)/layer_rc.tcl
	$(call correlation_data,$(CORRELATION_BAD),$(CORRELATION_BAD)/layer_rc.tcl)
	! $(PYTHON) flow/correlation.py $(CORRELATION_BAD) $(CORRELATION_SIGNOFF) $(CORRELATION_BAD)/reports
	grep -Eq '^delay, estimate .* FAIL$$' $(CORRELATION_BAD)/reports/correlation.txt \
	    || { echo "a scaled layer capacitance was not seen"; exit 1; }

# Clock trunks and the clock arrival at the worst endpoints, on sign-off's
# parasitics of the final layout
clock-trunks:
	$(PYTHON) flow/clock_trunks.py $(BUILD)/6_eco.def build/signoff/$(DESIGN_NAME)/parasitics/ss_100C_1v60.spef \
	    | tee $(BUILD)/reports/clock_trunks.txt
	$(call layout_run,flow/end_clocks.tcl) 2>&1 | tee $(BUILD)/reports/end_clocks.log
	grep -q '^end clocks: ' $(BUILD)/reports/end_clocks.log

# Power of the clock network from sign-off's power of each instance, with
# the network's instances as the clock report traced them in functional mode
CLOCK_POWER_TABLE = build/signoff/$(DESIGN_NAME)/power/instances.tsv
CLOCK_POWER_RUN = $(PYTHON) flow/clock_power.py $(BUILD)/reports/clock_instances_func.txt $(1) \
    --limits signoff/$(DESIGN_NAME).limits.toml
clock-power:
	$(call CLOCK_POWER_RUN,$(CLOCK_POWER_TABLE)) | tee $(BUILD)/reports/clock_power.txt

# The same on a copy of the power table cut off inside a line, which it must
# refuse
CLOCK_POWER_BAD = build/checks/clock_power_bad
clock-power-bad:
	mkdir -p $(CLOCK_POWER_BAD)
	awk 'NR <= 1000 { print; next } { printf "%s", substr($$0, 1, 20); exit }' $(CLOCK_POWER_TABLE) \
	    > $(CLOCK_POWER_BAD)/instances.tsv
	! $(call CLOCK_POWER_RUN,$(CLOCK_POWER_BAD)/instances.tsv) | tee $(CLOCK_POWER_BAD)/report.txt
	grep -q 'instances.tsv:1001: cannot read' $(CLOCK_POWER_BAD)/report.txt \
	    || { echo "the cut power table was not seen"; exit 1; }

# Full sign-off
# The command and the project's own checks all run: clock reports, the
# clock network's power, correlation, the floorplan check, the four-state
# reset check, and the scan shift check, the equivalence of the final
# netlist, and the hand-off views with their checks. The metal-only change
# is built after them, and its own checks run where it builds. Any one
# failing fails the target.
# SIGNOFF_ARGS passes options such as --record to the command.
SIGNOFF_ARGS ?=
signoff: final change-synth
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory clock-trunks || status=1; \
	$(MAKE) --no-print-directory clock-power || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-xreset || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_STAGE=6_eco || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=6_eco || status=1; \
	$(MAKE) --no-print-directory handoff check-handoff HANDOFF_STAGE=6_eco || status=1; \
	$(MAKE) --no-print-directory eco-bench || status=1; \
	if $(MAKE) --no-print-directory change; then \
	    signoff run $(SIGNOFF_CHANGE_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory equiv-change || status=1; \
	    $(MAKE) --no-print-directory check-xreset-netlist XRESET_STAGE=7_change || status=1; \
	    $(MAKE) --no-print-directory check-scan SCAN_STAGE=7_change || status=1; \
	    $(MAKE) --no-print-directory handoff check-handoff HANDOFF_STAGE=7_change || status=1; \
	else \
	    echo "the metal-only change did not build, so it was not signed off"; status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD) $(KIT)

# Four-state reset check of the RTL
XRESET_DIR := build/checks/xreset
.PHONY: check-xreset check-xreset-bad check-xreset-netlist check-xreset-netlist-bad \
    check-scan check-scan-bad check-scan-change-bad
check-xreset:
	$(PYTHON) tests/xreset/files.py $(XRESET_DIR)
	$(call sim_run,$(XRESET_DIR)/files.f,wcd_xreset_tb) 2>&1 | tee $(XRESET_DIR)/sim.log
	grep -q '^BENCH PASS' $(XRESET_DIR)/sim.log

# The same bench on a copy of the RTL with one reset removed, which it must fail
check-xreset-bad:
	$(PYTHON) tests/xreset/files.py $(XRESET_DIR)/bad --drop-reset
	$(call sim_run,$(XRESET_DIR)/bad/files.f,wcd_xreset_tb) 2>&1 | tee $(XRESET_DIR)/bad/sim.log || true
	grep -q '^BENCH FAIL' $(XRESET_DIR)/bad/sim.log || { echo "a missing reset was not seen"; exit 1; }

# The same bench on the netlist of a saved stage, and on a copy of that
# netlist with one flop's reset pin tied high, which must fail on the
# region_valid behind it
XRESET_STAGE ?= 6_eco
XRESET_NETLIST_DIR = $(XRESET_DIR)/$(XRESET_STAGE)
XRESET_NETLIST = $(XRESET_NETLIST_DIR)/$(XRESET_STAGE).v
XRESET_NETLIST_RECIPE = test -f $(BUILD)/$(XRESET_STAGE).odb || { echo "no $(BUILD)/$(XRESET_STAGE).odb"; exit 1; }; \
    mkdir -p $(XRESET_NETLIST_DIR); \
    $(call netlist_run,$(BUILD)/$(XRESET_STAGE).odb,$(XRESET_NETLIST)) 2>&1 | tee $(XRESET_NETLIST_DIR)/netlist.log
check-xreset-netlist:
	$(XRESET_NETLIST_RECIPE)
	$(PYTHON) tests/xreset/files.py $(XRESET_NETLIST_DIR) --netlist $(XRESET_NETLIST)
	$(call sim_netlist_run,$(XRESET_NETLIST_DIR)/files.f,wcd_xreset_tb) +netlist 2>&1 | tee $(XRESET_NETLIST_DIR)/sim.log
	grep -q '^BENCH PASS' $(XRESET_NETLIST_DIR)/sim.log
check-xreset-netlist-bad:
	$(XRESET_NETLIST_RECIPE)
	$(PYTHON) tests/xreset/files.py $(XRESET_NETLIST_DIR)/bad --netlist $(XRESET_NETLIST) --drop-reset
	$(call sim_netlist_run,$(XRESET_NETLIST_DIR)/bad/files.f,wcd_xreset_tb) +netlist 2>&1 | tee $(XRESET_NETLIST_DIR)/bad/sim.log || true
	grep -q '^BENCH FAIL' $(XRESET_NETLIST_DIR)/bad/sim.log || { echo "a missing reset was not seen"; exit 1; }

# Scan shift simulation of the stitched netlist
# The chains are traced in the netlist and held to the stitch's own table.
# On the changed layout the spare flops that the change uses drive nets, and
# its mapping table names them.
SCAN_STAGE ?= 3_place
SCAN_DIR := build/checks/scan
SCAN_NETLIST = $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_CHANGE_MAP = $(BUILD)/reports/7_change_map.txt
SCAN_TRACE = $(PYTHON) tests/scan/chains.py $(SCAN_NETLIST) $(1) --report $(BUILD)/reports/scan_chains.txt \
    $(if $(filter 7_change,$(SCAN_STAGE)),--change-map $(SCAN_CHANGE_MAP))
SCAN_NETLIST_RECIPE = test -f $(BUILD)/$(SCAN_STAGE).odb || { echo "no $(BUILD)/$(SCAN_STAGE).odb"; exit 1; }; \
    mkdir -p $(SCAN_DIR); \
    $(call netlist_run,$(BUILD)/$(SCAN_STAGE).odb,$(SCAN_NETLIST)) 2>&1 | tee $(SCAN_DIR)/netlist.log
check-scan:
	$(SCAN_NETLIST_RECIPE)
	$(call SCAN_TRACE,$(SCAN_DIR))
	$(call sim_netlist_run,$(SCAN_DIR)/files.f,wcd_scan_tb) 2>&1 | tee $(SCAN_DIR)/sim.log
	grep -q '^BENCH PASS' $(SCAN_DIR)/sim.log

# Two faulty copies of the netlist that the check must fail: two scan inputs
# swapped, found by the trace, and one flop's scan enable tied low, found by
# the simulation
check-scan-bad:
	$(SCAN_NETLIST_RECIPE)
	! $(call SCAN_TRACE,$(SCAN_DIR)/swap) --fault swap
	$(call SCAN_TRACE,$(SCAN_DIR)/enable) --fault enable
	$(call sim_netlist_run,$(SCAN_DIR)/enable/files.f,wcd_scan_tb) 2>&1 | tee $(SCAN_DIR)/enable/sim.log || true
	grep -q '^BENCH FAIL' $(SCAN_DIR)/enable/sim.log || { echo "a flop out of shift mode was not seen"; exit 1; }

# The changed layout's trace with a mapping table that leaves out one used
# spare flop, which must fail on that flop
SCAN_CHANGE_BAD = $(SCAN_DIR)/change_bad
check-scan-change-bad: override SCAN_STAGE := 7_change
check-scan-change-bad: override SCAN_CHANGE_MAP := $(SCAN_CHANGE_BAD)/7_change_map.txt
check-scan-change-bad:
	$(SCAN_NETLIST_RECIPE)
	mkdir -p $(SCAN_CHANGE_BAD)
	awk '!dropped && / dfrtp_1 / { dropped = $$0; next } { print } END { print "left out: " dropped > "/dev/stderr" }' \
	    $(BUILD)/reports/7_change_map.txt > $(SCAN_CHANGE_MAP)
	! $(call SCAN_TRACE,$(SCAN_CHANGE_BAD)) 2>&1 | tee $(SCAN_CHANGE_BAD)/trace.log
	grep -q "the change's table does not name it" $(SCAN_CHANGE_BAD)/trace.log \
	    || { echo "a used spare flop outside the table was not seen"; exit 1; }

# Kit set-up and document tables
# The kit set-up must serve later blocks as it stands, so it may name neither
# this block nor its settings. The bad-input run puts the SRAM list back into
# a copy of the set-up script.
.PHONY: check-kit check-kit-bad
KIT_NAMES_BAD = build/checks/kit_names
check-kit:
	$(PYTHON) flow/kit/check_names.py flow/kit
check-kit-bad:
	rm -rf $(KIT_NAMES_BAD)
	mkdir -p $(KIT_NAMES_BAD)/kit
	cp flow/kit/*.tcl flow/kit/*.py $(KIT_NAMES_BAD)/kit
	sed -i 's/^set macros .*/set macros {$(KIT_MACROS)}/' $(KIT_NAMES_BAD)/kit/setup.tcl
	! $(PYTHON) flow/kit/check_names.py $(KIT_NAMES_BAD)/kit | tee $(KIT_NAMES_BAD)/check.txt
	grep -q '^FAIL .*setup.tcl.*which KIT_MACROS lists' $(KIT_NAMES_BAD)/check.txt \
	    || { echo "the SRAM list in the kit set-up was not seen"; exit 1; }

# Tables of the integration notes from the final layout, its correlation
# run, its clock report and its sign-off. DOC_COMMIT names the commit that the
# layout was built from, and DOC_SIGNOFF the folder of a sign-off run on it
# that holds at least the slack and clocks checks.
DOC_COMMIT ?= $(shell git rev-parse --short HEAD)
DOC_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
TABLES_BAD = build/checks/tables_bad
CLOCK_TABLES_RUN = $(PYTHON) flow/clock_tables.py --clock-report $(1)/clock_func.txt --signoff $(2)/report.json \
    --def $(BUILD)/6_eco.def --commit $(3) --output $(4)
.PHONY: doc-tables doc-tables-bad
doc-tables:
	$(PYTHON) flow/pin_map.py $(BUILD)/6_eco.def doc/pin_map.rst --kit $(KIT) --commit $(DOC_COMMIT)
	$(PYTHON) flow/tables.py --kit $(KIT) --reports $(BUILD)/reports --correlation $(BUILD)/correlation \
	    --commit $(DOC_COMMIT) --output doc/rc_tables.rst
	$(call CLOCK_TABLES_RUN,$(BUILD)/reports,$(DOC_SIGNOFF),$(DOC_COMMIT),doc/clock_tables.rst)

# The scripts on damaged copies of their inputs, which they must refuse: a
# pin without its place, a correlation row cut short, a missing summary, a
# clock report line cut short, a sign-off report without one mean arrival,
# one cut short and one of another layout
doc-tables-bad:
	rm -rf $(TABLES_BAD)
	mkdir -p $(TABLES_BAD)/reports $(TABLES_BAD)/correlation $(TABLES_BAD)/signoff
	awk '{ print } /^END PINS/ { exit }' $(BUILD)/6_eco.def \
	    | sed '/^ *- beam_data\[0\] /,/PLACED/s/+ PLACED (.*/+ PLACED ;/' > $(TABLES_BAD)/6_eco.def
	! $(PYTHON) flow/pin_map.py $(TABLES_BAD)/6_eco.def $(TABLES_BAD)/pin_map.rst --kit $(KIT) --commit bad \
	    | tee $(TABLES_BAD)/pin_map.txt
	grep -q 'ports and 0 placed shapes' $(TABLES_BAD)/pin_map.txt || { echo "the unplaced pin was not seen"; exit 1; }
	cp $(BUILD)/reports/correlation*.* $(TABLES_BAD)/reports
	cp $(BUILD)/correlation/routed.tsv $(TABLES_BAD)/correlation
	sed -i '5s/,[^,]*$$//' $(TABLES_BAD)/reports/correlation_slack.csv
	! $(PYTHON) flow/tables.py --kit $(KIT) --reports $(TABLES_BAD)/reports --correlation $(TABLES_BAD)/correlation \
	    --commit bad --output $(TABLES_BAD)/rc_tables.rst | tee $(TABLES_BAD)/short_row.txt
	grep -q 'correlation_slack.csv:5: cannot read' $(TABLES_BAD)/short_row.txt || { echo "the short row was not seen"; exit 1; }
	cp $(BUILD)/reports/correlation_slack.csv $(TABLES_BAD)/reports
	rm $(TABLES_BAD)/reports/correlation.txt
	! $(PYTHON) flow/tables.py --kit $(KIT) --reports $(TABLES_BAD)/reports --correlation $(TABLES_BAD)/correlation \
	    --commit bad --output $(TABLES_BAD)/rc_tables.rst | tee $(TABLES_BAD)/missing.txt
	grep -q 'missing .*correlation.txt' $(TABLES_BAD)/missing.txt || { echo "the missing summary was not seen"; exit 1; }
	test ! -e $(TABLES_BAD)/rc_tables.rst
	awk '$$1 == "latency_pclk_fast_ns" { print substr($$0, 1, 25); exit } { print }' $(BUILD)/reports/clock_func.txt \
	    > $(TABLES_BAD)/reports/clock_func.txt
	! $(call CLOCK_TABLES_RUN,$(TABLES_BAD)/reports,$(DOC_SIGNOFF),bad,$(TABLES_BAD)/clock_tables.rst) \
	    | tee $(TABLES_BAD)/clock_cut.txt
	grep -q 'clock_func.txt:[0-9]*: cannot read latency_pclk_fast_ns' $(TABLES_BAD)/clock_cut.txt \
	    || { echo "the cut clock report line was not seen"; exit 1; }
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    names = [n for n in d["figures"] if n.startswith("clock_arrival_pclk_func_ff_")]; \
	    [d["figures"].pop(n) for n in names]; json.dump(d, open(sys.argv[2], "w"), indent=1); sys.exit(not names)' \
	    $(DOC_SIGNOFF)/report.json $(TABLES_BAD)/signoff/report.json
	! $(call CLOCK_TABLES_RUN,$(BUILD)/reports,$(TABLES_BAD)/signoff,bad,$(TABLES_BAD)/clock_tables.rst) \
	    | tee $(TABLES_BAD)/no_arrival.txt
	grep -q 'has no figure clock_arrival_pclk_func_ff_' $(TABLES_BAD)/no_arrival.txt \
	    || { echo "the missing mean arrival was not seen"; exit 1; }
	head -c 2000 $(DOC_SIGNOFF)/report.json > $(TABLES_BAD)/signoff/report.json
	! $(call CLOCK_TABLES_RUN,$(BUILD)/reports,$(TABLES_BAD)/signoff,bad,$(TABLES_BAD)/clock_tables.rst) \
	    | tee $(TABLES_BAD)/cut_report.txt
	grep -q 'report.json: cannot read' $(TABLES_BAD)/cut_report.txt || { echo "the cut sign-off report was not seen"; exit 1; }
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["inputs"][sys.argv[3]] = 64 * "0"; \
	    json.dump(d, open(sys.argv[2], "w"), indent=1)' $(DOC_SIGNOFF)/report.json $(TABLES_BAD)/signoff/report.json $(BUILD)/6_eco.def
	! $(call CLOCK_TABLES_RUN,$(BUILD)/reports,$(TABLES_BAD)/signoff,bad,$(TABLES_BAD)/clock_tables.rst) \
	    | tee $(TABLES_BAD)/other_layout.txt
	grep -q 'is the sign-off of another layout' $(TABLES_BAD)/other_layout.txt \
	    || { echo "the sign-off of another layout was not seen"; exit 1; }
	test ! -e $(TABLES_BAD)/clock_tables.rst

# Metal-only change
# The patches in eco/ change a copy of the RTL, the bench and the model under
# build/eco/src. The frozen design keeps rtl/ as it is, so that the stages
# above still rebuild its database.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
$(ECO_STAMPS)/src.sig: FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(ECO_PATCHES) $(RTL_FILES) $$(find tb model -type f | sort); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_STAMPS)/src.done: $(ECO_STAMPS)/src.sig
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$file || exit 1; done
	touch $@
.PHONY: eco-src eco-bench
eco-src: $(ECO_STAMPS)/src.done

# The change's bench run, on the frozen RTL and on the changed one
# Both use the changed bench. The run must fail on the frozen RTL, which
# lacks the change, and pass on the changed RTL. Its probes, which time the
# CLEAR in the cycle of a lost header, are bound in here and nowhere else,
# because the sign-off's bench may not reach inside the design. Without them
# the run leaves that phase out.
ECO_BENCH_RUN = header_lost
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_PROBES = eco/wcd_tb_probes.sv
eco-bench: $(ECO_STAMPS)/src.done
	mkdir -p $(ECO_BENCH_DIR)
	{ printf '%s\n' $(RTL_FILES); ls tb/models/*; printf '%s\n' $(ECO_SRC)/tb/wcd_tb.sv $(ECO_BENCH_PROBES); } > $(ECO_BENCH_DIR)/frozen.f
	{ printf '%s\n' $(ECO_RTL_FILES); ls tb/models/*; printf '%s\n' $(ECO_SRC)/tb/wcd_tb.sv $(ECO_BENCH_PROBES); } > $(ECO_BENCH_DIR)/changed.f
	status=0; \
	for design in frozen changed; do \
	    $(call sim_run,$(ECO_BENCH_DIR)/$$design.f,wcd_tb) +test=$(ECO_BENCH_RUN) > $(ECO_BENCH_DIR)/$$design.log 2>&1 || true; \
	    grep -v WARNING $(ECO_BENCH_DIR)/$$design.log | grep -E '^(FAIL|BENCH)' | head -6; \
	done; \
	grep -q '^BENCH FAIL' $(ECO_BENCH_DIR)/frozen.log || { echo "$(ECO_BENCH_RUN) did not fail on the frozen RTL"; status=1; }; \
	grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/changed.log || { echo "$(ECO_BENCH_RUN) did not pass on the changed RTL"; status=1; }; \
	exit $$status

# The change on the frozen layout
# A scripted stage of its own: it reads the ECO stage's database, maps the
# change file onto spare cells and routes the nets that it touched.
export CHANGE_FILE := eco/header_lost.tcl
$(eval $(call layout_stage,spare_change,7_change,eco,$(BUILD)/6_eco.odb flow/spare_change.tcl $(CHANGE_FILE)))
CHANGE_GDS_INPUTS = $(BUILD)/7_change.def flow/gds.py $(KIT_VIEWS)
$(STAMPS)/change_gds.sig: $(STAMPS)/spare_change.done FORCE
	@$(call signature,$@,$(PYTHON) flow/gds.py $(BUILD)/7_change.def $(BUILD)/7_change.gds,$(CHANGE_GDS_INPUTS))
$(STAMPS)/change_gds.done: $(STAMPS)/change_gds.sig
	$(PYTHON) flow/gds.py $(BUILD)/7_change.def $(BUILD)/7_change.gds 2>&1 | tee $(LOGS)/7_gds.log
	$(call netlist_run,$(BUILD)/7_change.odb,$(BUILD)/7_change.v) 2>&1 | tee $(LOGS)/7_change_netlist.log
	touch $@
.PHONY: change change-synth equiv-change
change: $(STAMPS)/change_gds.done

# Synthesis of the changed RTL, which sign-off's comparison of the changed
# layout takes as its synthesized design
$(ECO_STAMPS)/synth.sig: $(ECO_STAMPS)/src.done $(STAMPS)/kit.done FORCE
	@$(call signature,$@,$(ECO_SYNTH_RUN),tools/synth.tcl $(ECO_RTL_FILES) $(SDC_FUNC) $(KIT_CELLS) $(KIT)/synthesis_rc.tcl)
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sig
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	$(ECO_SYNTH_RUN) 2>&1 | tee $(ECO_DIR)/synth.log
	touch $@
change-synth: $(ECO_STAMPS)/synth.done

# The changed layout's netlist against the changed RTL
equiv-change: $(STAMPS)/change_gds.done $(ECO_STAMPS)/synth.done
	mkdir -p $(BUILD)/equiv_7_change
	$(ECO_EQUIV_RUN) $(BUILD)/7_change.v $(BUILD)/equiv_7_change 2>&1 | tee $(LOGS)/equiv_7_change.log

# Picture of the change's nets and cells
.PHONY: change-picture
change-picture: $(STAMPS)/spare_change.done
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) RESULTS_DIR=$(BUILD) PICTURE_STAGE=7_change \
	    openroad -no_init -no_splash -exit flow/change_picture.tcl 2>&1 | tee $(LOGS)/change_picture.log
	$(PYTHON) flow/change_picture.py $(BUILD)/7_change.def $(BUILD)/reports/7_change_map.txt $(BUILD)/pictures/7_change_nets.png
