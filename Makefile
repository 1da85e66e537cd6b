# Halo import unit: build, flow and checks

SHELL := /bin/bash
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/b0.mk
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

ci-own-checks: reset-sim scan-shift-bank scan-shift-broken

ci-bank-layout: bank-place

ci-bank-check: bank-check

ci-bank-equiv: $(BUILD)/hiu_bank/3_3_detail_place.equiv

ci-bank-early: $(BUILD)/hiu_bank/3_3_detail_place.def
	signoff run signoff/hiu_bank.toml --early $< -j 4 --out $(SIGNOFF_OUT)/ci_bank_early

ci-top-early: $(BUILD)/hiu_top/1_synth.v
	signoff run signoff/hiu_top.toml --early $< -j 4 --out $(SIGNOFF_OUT)/ci_top_early

# Sign-off from a clean checkout
# Both levels to GDS, the whole sign-off run of each (the bank first, since the
# top's run reads the bank's), and the own checks on the final netlists and
# layouts. Each sign-off run writes its figures to runs/signoff.csv.
FINAL_CHECKS := SCAN_STAGE=final SCAN_BANK_NETLIST=$(BANK_DIR)/6_final.v SCAN_TOP_NETLIST=$(TOP_DIR)/6_final.v \
    SLVT_BANK_DEF=$(BANK_DIR)/6_final.def SLVT_TOP_DEF=$(TOP_DIR)/6_final.def CHANNEL_TOP_DEF=$(TOP_DIR)/6_final.def

.PHONY: signoff signoff-bank signoff-top final-checks
signoff: signoff-bank signoff-top final-checks

signoff-bank: bank-final
	signoff run signoff/hiu_bank.toml -j $(THREADS) --record

signoff-top: signoff-bank top-final
	signoff run signoff/hiu_top.toml -j $(THREADS) --record

final-checks: bank-final top-final
	$(MAKE) own-checks $(FINAL_CHECKS)
