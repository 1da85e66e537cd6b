# Halo import unit: build, flow and checks

SHELL := /bin/bash
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/correlate.mk
-include flow/b0.mk
-include flow/c0.mk
-include flow/handoff.mk
-include model/murphi/model.mk
-include scripts/checks.mk

.PHONY: all
all:

# Continuous integration: each step is a target ci-NAME, run by scripts/ci_steps.sh.
# Steps joined by commas run side by side, steps joined by + one after another.
# The bank's layout and the checks behind it run beside the top's mutants,
# the longest step.
CI_STEPS := lock,synth bank-function,top-function,top-coverage,bank-layout+own-checks+bank-check+bank-equiv+bank-early+top-early
SIGNOFF_OUT := $(BUILD)/signoff
comma := ,

.PHONY: ci $(addprefix ci-,$(subst +, ,$(subst $(comma), ,$(CI_STEPS))))
ci:
	@BUILD=$(BUILD) scripts/ci_steps.sh $(CI_STEPS)

ci-lock:
	signoff lock

ci-bank-function:
	signoff run signoff/hiu_bank.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/ci_bank_function

ci-top-function:
	signoff run signoff/hiu_top.toml --only lock,design,bench,mutants -j 8 --out $(SIGNOFF_OUT)/ci_top_function

# Coverage runs beside the top's mutants, which are the longest step.
ci-top-coverage:
	signoff run signoff/hiu_top.toml --only coverage -j 2 --out $(SIGNOFF_OUT)/ci_top_coverage

ci-synth: synth

ci-own-checks: reset-sim scan-shift-bank scan-shift-broken metal-gaps-broken

ci-bank-layout: bank-place

ci-bank-check: bank-check

ci-bank-equiv: $(BUILD)/hiu_bank/3_3_detail_place.equiv

ci-bank-early: $(BUILD)/hiu_bank/3_3_detail_place.def
	signoff run signoff/hiu_bank.toml --early $< -j 4 --out $(SIGNOFF_OUT)/ci_bank_early

ci-top-early: $(BUILD)/hiu_top/1_synth.v
	signoff run signoff/hiu_top.toml --early $< -j 4 --out $(SIGNOFF_OUT)/ci_top_early

# Sign-off from a clean checkout
# Both steppings of both levels to GDS, the whole sign-off run of each
# configuration (each bank before its top, whose levels check reads the bank's
# run), and the own checks on the final netlists and layouts of each stepping.
# Every run and check keeps its result with the digests of its inputs
# (scripts/kept.py), so that after a stop `make signoff` starts again only
# what has not finished or whose inputs have changed. Each sign-off run
# writes its figures to runs/signoff.csv. With -j 2 the two steppings run
# side by side. A top's run takes up to 19 GB (run 23), so at most two tops
# run at once, whatever -j allows.
SIGNOFF_THREADS ?= 6
SIGNOFF_CONFIGS := hiu_bank hiu_top hiu_bank_b0 hiu_top_b0 hiu_bank_c0 hiu_top_c0
SIGNOFF_TOP_SLOTS ?= 2

# $(call signoff_config,NAME,PREREQUISITES,FILES): one configuration's run
define signoff_config
.PHONY: signoff-$(1)
signoff-$(1): $(2)
	@scripts/signoff_step.sh $(1) $$(SIGNOFF_THREADS) $(3)
endef
# $(call signoff_top,NAME,PREREQUISITES,FILES): a top's run, in one of the top slots
define signoff_top
.PHONY: signoff-$(1)
signoff-$(1): $(2)
	@scripts/slot.sh build/signoff/top_slots $$(SIGNOFF_TOP_SLOTS) scripts/signoff_step.sh $(1) $$(SIGNOFF_THREADS) $(3)
endef
$(eval $(call signoff_config,hiu_bank,bank-final,))
$(eval $(call signoff_top,hiu_top,signoff-hiu_bank top-final,build/signoff/hiu_bank/report.json))
$(eval $(call signoff_config,hiu_bank_b0,b0-bank,))
$(eval $(call signoff_top,hiu_top_b0,signoff-hiu_bank_b0 b0-top,build/signoff/hiu_bank_b0/report.json))
$(eval $(call signoff_config,hiu_bank_c0,c0-bank,))
$(eval $(call signoff_top,hiu_top_c0,signoff-hiu_bank_c0 c0-top,build/signoff/hiu_bank_c0/report.json))

# Own checks of each stepping, on its final layouts and on the netlists and
# parasitics that its sign-off runs wrote. The reset check runs on the RTL,
# which both steppings share, so it runs once.
OWN_CHECK_FILES := $(sort $(wildcard scripts/* tests/cases/* tests/reset/* tests/scan/* rtl/*.sv)) Makefile
stepping_dirs_a0 := $(BANK_DIR) $(TOP_DIR)
stepping_dirs_b0 := $(B0_BANK_DIR) $(B0_TOP_DIR)
stepping_dirs_c0 := $(C0_BANK_DIR) $(C0_TOP_DIR)
stepping_runs_a0 := build/signoff/hiu_bank build/signoff/hiu_top
stepping_runs_b0 := build/signoff/hiu_bank_b0 build/signoff/hiu_top_b0
stepping_runs_c0 := build/signoff/hiu_bank_c0 build/signoff/hiu_top_c0
stepping_period_a0 :=
stepping_period_b0 := $(B0_CORE_PERIOD)
stepping_period_c0 := $(C0_CORE_PERIOD)
# B0 keeps A0's chains; C0 stitched its own.
stepping_chains_a0 := $(BANK_DIR)/scan_chains.tsv $(TOP_DIR)/scan_chains.tsv
stepping_chains_b0 := $(stepping_chains_a0)
stepping_chains_c0 := $(C0_BANK_DIR)/scan_chains.tsv $(C0_TOP_DIR)/scan_chains.tsv

# $(call final_vars,STEPPING): the own checks' variables for one stepping
final_vars = SCAN_STAGE=final_$(1) \
    SCAN_BANK_NETLIST=$(word 1,$(stepping_dirs_$(1)))/6_final.v SCAN_TOP_NETLIST=$(word 2,$(stepping_dirs_$(1)))/6_final.v \
    SCAN_BANK_CHAINS=$(word 1,$(stepping_chains_$(1))) SCAN_TOP_CHAINS=$(word 2,$(stepping_chains_$(1))) \
    SLVT_BANK_DEF=$(word 1,$(stepping_dirs_$(1)))/6_final.def SLVT_TOP_DEF=$(word 2,$(stepping_dirs_$(1)))/6_final.def \
    CHANNEL_TOP_DEF=$(word 2,$(stepping_dirs_$(1)))/6_final.def UTIL_BANK_DEF=$(word 1,$(stepping_dirs_$(1)))/6_final.def \
    FLAT_SIGNOFF_BANK=$(word 1,$(stepping_runs_$(1))) FLAT_SIGNOFF_TOP=$(word 2,$(stepping_runs_$(1))) \
    FLAT_CORE_PERIOD=$(stepping_period_$(1)) FLAT_DIR=$(CHECK_DIR)/final_$(1)/flat_timing \
    GAPS_BANK_GDS=$(word 1,$(stepping_dirs_$(1)))/6_final.gds GAPS_TOP_GDS=$(word 2,$(stepping_dirs_$(1)))/6_final.gds \
    GAPS_DIR=$(CHECK_DIR)/final_$(1)/metal_gaps
final_files = $(foreach dir,$(stepping_dirs_$(1)),$(dir)/6_final.v $(dir)/6_final.def $(dir)/6_final.gds $(dir)/hiu_bank.lef) \
    $(stepping_chains_$(1))
run_files = $(foreach run,$(stepping_runs_$(1)),$(run)/layout/final.v $(run)/parasitics/SS.spef)

FINAL_CHECK_NAMES := scan-shift slvt-share channel-width utilization flat-timing metal-gaps

# $(call own_check,STEPPING,CHECK,PREREQUISITES)
define own_check
.PHONY: own-$(1)-$(2)
own-$(1)-$(2): $(3)
	@scripts/kept_step.sh $(CHECK_DIR)/final_$(1)/$(2).kept "$$(OWN_CHECK_FILES) $$(call final_files,$(1)) $(if $(filter flat-timing,$(2)),$$(call run_files,$(1)))" \
	    $$(MAKE) --no-print-directory $(2) $$(call final_vars,$(1))
endef
$(foreach check,$(FINAL_CHECK_NAMES),$(eval $(call own_check,a0,$(check),signoff-hiu_top)))
$(foreach check,$(FINAL_CHECK_NAMES),$(eval $(call own_check,b0,$(check),signoff-hiu_top_b0)))
$(foreach check,$(FINAL_CHECK_NAMES),$(eval $(call own_check,c0,$(check),signoff-hiu_top_c0)))
# C0's hold buffers and routed cells against its targets, and the bad inputs
# of C0's abstract and clock-wiring checks
$(eval $(call own_check,c0,c0-hold-targets,c0))
$(eval $(call own_check,c0,c0-cases,c0))
# Stands in for sign-off's frozen check while a round touches no cell (signoff/pending)
$(eval $(call own_check,b0,b0-frozen,b0))

.PHONY: own-rtl-reset-sim
own-rtl-reset-sim:
	@scripts/kept_step.sh $(CHECK_DIR)/final_rtl/reset-sim.kept "$(OWN_CHECK_FILES)" $(MAKE) --no-print-directory reset-sim

OWN_STAMPS := $(foreach stepping,a0 b0 c0,$(foreach check,$(FINAL_CHECK_NAMES),$(CHECK_DIR)/final_$(stepping)/$(check).kept)) \
    $(CHECK_DIR)/final_b0/b0-frozen.kept $(CHECK_DIR)/final_c0/c0-hold-targets.kept $(CHECK_DIR)/final_c0/c0-cases.kept \
    $(CHECK_DIR)/final_rtl/reset-sim.kept

.PHONY: signoff final-checks
final-checks: $(foreach stepping,a0 b0 c0,$(addprefix own-$(stepping)-,$(FINAL_CHECK_NAMES))) own-b0-b0-frozen \
    own-c0-c0-hold-targets own-c0-c0-cases own-rtl-reset-sim

signoff: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) final-checks
	@python3 scripts/signoff_summary.py --config $(SIGNOFF_CONFIGS) --own $(OWN_STAMPS)
