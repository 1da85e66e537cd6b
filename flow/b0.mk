# B0: the core clock at 1.000 ns by timing ECO on A0's routed levels
#
# Each level's round starts from A0's final database and writes B0's beside
# it, in build/b0. A0's stages are not run again for it. The bank goes first;
# the top's round reads the bank's B0 abstract and timing views.

B0_DIR := $(BUILD)/b0
B0_BANK_DIR := $(B0_DIR)/hiu_bank
B0_TOP_DIR := $(B0_DIR)/hiu_top
B0_CORE_PERIOD := 1000

# Limits of a round, in percent: cells added, resized or moved against A0's
# standard cells, and the SLVT share of each level
B0_LIMITS := CELL_LIMIT_PCT=4 SLVT_LIMIT_PCT=32

# $(call b0_round,LEVEL,A0_DIR,DROPPED_CELLS,LIBRARIES)
# An untouched round copies A0's files with their dates, so the database is
# touched to stand newer than its inputs.
define b0_round
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "hiu_$(1): B0 timing ECO"
	@start=$$(date +%s); \
	DESIGN=hiu_$(1) SDC=constraints/hiu_$(1)_func.sdc CORE_PERIOD=$(B0_CORE_PERIOD) $(B0_LIMITS) \
	INPUT_DB=$(2)/6_final.odb INPUT_DEF=$(2)/6_final.def INPUT_NETLIST=$(2)/6_final.v \
	OUTPUT_DB=$@ OUTPUT_DEF=$(@D)/6_final.def OUTPUT_NETLIST=$(@D)/6_final.v OUTPUT_SPEF=$(@D)/6_final.spef \
	ECO_REPORT=$(@D)/reports/eco.txt NETLIST_DROP_CELLS="$(3)" $(4) \
	$(PNR_RUN) flow/common/timing_eco.tcl > $(@D)/logs/6_eco.log 2>&1 \
	    || { tail -n 30 $(@D)/logs/6_eco.log; rm -f $@; exit 1; }; \
	grep -h "^eco:" $(@D)/logs/6_eco.log; \
	touch $@; \
	echo "6_eco $$(( $$(date +%s) - start )) s" >> $(@D)/logs/run_times.txt
endef

B0_ECO_COMMON := flow/common/timing_eco.tcl flow/common/checks.tcl

# Bank
$(B0_BANK_DIR)/digest/eco: $(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.v constraints/hiu_bank_func.sdc $(B0_ECO_COMMON) FORCE
	$(write_digest)

$(B0_BANK_DIR)/6_final.odb: $(B0_BANK_DIR)/digest/eco
	$(call b0_round,bank,$(BANK_DIR),FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L,\
	    FAST_LIB_FILES="$(FAST_LIB_FILES)")

$(B0_BANK_DIR)/6_final.def $(B0_BANK_DIR)/6_final.v $(B0_BANK_DIR)/6_final.spef: $(B0_BANK_DIR)/6_final.odb
	@:

$(B0_BANK_DIR)/6_final.gds: $(B0_BANK_DIR)/6_final.def flow/common/merge_gds.py
	@echo "hiu_bank: B0 GDS"
	@python3 flow/common/merge_gds.py --def $< --top hiu_bank --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LEF_FILES) --gds $(BANK_GDS_FILES) --empty fakeram_256x128 --out $@ \
	    > $(B0_BANK_DIR)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(B0_BANK_DIR)/logs/6_final_gds.log; rm -f $@; exit 1; }

# The abstracts are replaced only when their content changes, so that the
# layouts and sign-off runs behind them stand.
replace_if_changed = if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

$(B0_BANK_DIR)/hiu_bank.lef: $(B0_BANK_DIR)/6_final.odb flow/bank/abstract.tcl
	@echo "hiu_bank: B0 abstract"
	@INPUT_DB=$< OUTPUT_LEF=$@.new OUTPUT_SHAPES_LEF=$(B0_BANK_DIR)/hiu_bank_shapes.lef.new DESIGN=hiu_bank SDC=constraints/hiu_bank_func.sdc \
	    $(PNR_RUN) flow/bank/abstract.tcl > $(B0_BANK_DIR)/logs/abstract.log 2>&1 \
	    || { tail -n 30 $(B0_BANK_DIR)/logs/abstract.log; rm -f $@.new; exit 1; }
	@$(call replace_if_changed,$@); $(call replace_if_changed,$(B0_BANK_DIR)/hiu_bank_shapes.lef)

$(B0_BANK_DIR)/hiu_bank_shapes.lef: $(B0_BANK_DIR)/hiu_bank.lef

# The bank's views at the new period come from the correlated stage on B0's
# bank (flow/correlate.mk): its extraction with the cut layers' resistance,
# each corner in a session of its own, from constraints without driving cells.
# A copy is renewed only when its content changes.
.PHONY: b0-bank-correlated
b0-bank-correlated: $(B0_BANK_DIR)/6_final.odb
	@$(MAKE) --no-print-directory correlate-bank-views CORRELATE_BANK_DIR=$(B0_BANK_DIR) CORRELATE_CORE_PERIOD=$(B0_CORE_PERIOD)

$(B0_BANK_DIR)/hiu_bank_%.lib: b0-bank-correlated
	@cmp -s $(B0_BANK_DIR)/correlate/hiu_bank_$*.lib $@ || cp $(B0_BANK_DIR)/correlate/hiu_bank_$*.lib $@

B0_BANK_VIEWS := $(foreach corner,slow fast typical,$(B0_BANK_DIR)/hiu_bank_$(corner).lib)

.PHONY: b0-bank
b0-bank: $(B0_BANK_DIR)/6_final.gds $(B0_BANK_DIR)/hiu_bank.lef $(B0_BANK_VIEWS)

# Top
B0_TOP_BANK_LEF := $(B0_TOP_DIR)/hiu_bank.lef

$(B0_TOP_BANK_LEF): $(B0_BANK_DIR)/hiu_bank.lef $(B0_BANK_DIR)/hiu_bank_shapes.lef flow/top/bank_abstract.tcl
	@mkdir -p $(@D)
	tclsh flow/top/bank_abstract.tcl $(B0_BANK_DIR)/hiu_bank.lef $(B0_BANK_DIR)/hiu_bank_shapes.lef $@.new
	@$(call replace_if_changed,$@)

$(B0_TOP_DIR)/digest/eco: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(B0_TOP_BANK_LEF) \
    $(B0_BANK_DIR)/hiu_bank_slow.lib $(B0_BANK_DIR)/hiu_bank_fast.lib constraints/hiu_top_func.sdc $(B0_ECO_COMMON) FORCE
	$(write_digest)

# The top's A0 database holds the bank's A0 abstract. B0's is checked to be
# the same, since pins and outline are frozen.
$(B0_TOP_DIR)/6_final.odb: $(B0_TOP_DIR)/digest/eco
	@cmp -s $(TOP_BANK_LEF) $(B0_TOP_BANK_LEF) || { echo "B0's bank abstract differs from A0's"; exit 1; }
	$(call b0_round,top,$(TOP_DIR),FILLER* TAPCELL*,\
	    LIB_FILES="$(LIB_FILES) $(B0_BANK_DIR)/hiu_bank_slow.lib" \
	    FAST_LIB_FILES="$(call corner_lib_files,FF) $(B0_BANK_DIR)/hiu_bank_fast.lib")

$(B0_TOP_DIR)/6_final.def $(B0_TOP_DIR)/6_final.v $(B0_TOP_DIR)/6_final.spef: $(B0_TOP_DIR)/6_final.odb
	@:

$(B0_TOP_DIR)/6_final.gds: $(B0_TOP_DIR)/6_final.def $(B0_BANK_DIR)/6_final.gds $(B0_TOP_BANK_LEF) flow/top/merge_gds.py
	@echo "hiu_top: B0 GDS"
	@DEF=$< OUTPUT_GDS=$@ LEF_FILES="$(LEF_FILES) $(B0_TOP_BANK_LEF)" GDS_FILES="$(TOP_GDS_FILES)" \
	    BLOCK_GDS_FILES=$(B0_BANK_DIR)/6_final.gds GDS_ALLOW_EMPTY='^fakeram_' \
	    $(PYTHON_EXE) flow/top/merge_gds.py > $(B0_TOP_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(B0_TOP_DIR)/logs/6_final_gds.log; rm -f $@; exit 1; }

.PHONY: b0-top b0
b0-top: $(B0_TOP_DIR)/6_final.gds $(B0_TOP_DIR)/6_final.v
b0: b0-bank b0-top

# Frozen layout of an untouched round
# Where a round touches no cell, B0's DEF and netlist must be A0's byte for
# byte. This stands in for sign-off's frozen check, which refuses a start
# equal to the final layout. A case moves one cell in a copy of B0's DEF.
B0_SAME_PAIRS = $(BANK_DIR)/6_final.def $(B0_BANK_DIR)/6_final.def $(BANK_DIR)/6_final.v $(B0_BANK_DIR)/6_final.v \
    $(TOP_DIR)/6_final.def $(B0_TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(B0_TOP_DIR)/6_final.v
b0_frozen_case_command = sed -f $$case $(B0_BANK_DIR)/6_final.def > $(CHECK_DIR)/cases/b0_frozen.def \
    && ! cmp -s $(B0_BANK_DIR)/6_final.def $(CHECK_DIR)/cases/b0_frozen.def \
    && scripts/same_layout.sh $(BANK_DIR)/6_final.def $(CHECK_DIR)/cases/b0_frozen.def

.PHONY: b0-frozen
b0-frozen:
	scripts/same_layout.sh $(B0_SAME_PAIRS)
	$(call fail_on_cases,tests/cases/b0_frozen_*.sed,b0_frozen_case_command)
