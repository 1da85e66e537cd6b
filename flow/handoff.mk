# Hand-off views of one stepping
#
# `make handoff` writes A0's views to build/handoff/a0, B0's to
# build/handoff/b0 and C0's to build/handoff/c0, each from that stepping's final layouts and their
# correlated extraction (flow/correlate.mk). A run of this file covers one
# stepping: the correlation variables name its levels and core period.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_STEPPING ?= a0
HANDOFF_OUT := $(HANDOFF_DIR)/$(HANDOFF_STEPPING)
HANDOFF_BANK := $(CORRELATE_BANK_DIR)
HANDOFF_TOP := $(CORRELATE_TOP_DIR)
HANDOFF_PERIOD := $(CORRELATE_CORE_PERIOD)
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
handoff_corner_slow := SS
handoff_corner_fast := FF
handoff_corner_typical := TT

# Layouts, abstracts and netlists
$(HANDOFF_OUT)/hiu_bank.gds: $(HANDOFF_BANK)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/hiu_top.gds: $(HANDOFF_TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/hiu_bank.lef: $(HANDOFF_BANK)/hiu_bank.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/hiu_top.lef: $(HANDOFF_TOP)/6_final.odb flow/top/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_OUT)/logs
	@echo "hiu_top: $(HANDOFF_STEPPING) abstract"
	@INPUT_DB=$< OUTPUT_LEF=$@ $(PNR_RUN) flow/top/abstract.tcl > $(HANDOFF_OUT)/logs/hiu_top_lef.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_OUT)/logs/hiu_top_lef.log; rm -f $@; exit 1; }

$(HANDOFF_OUT)/hiu_bank.v: $(HANDOFF_BANK)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/hiu_top.v: $(HANDOFF_TOP)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# Parasitics
# One extraction, with the cut layers' resistance, serves every corner, as
# the kit has one set of rules; it is written under each corner's name.
$(HANDOFF_OUT)/hiu_bank_%.spef: $(correlate_dir_bank)/hiu_bank.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/hiu_top_%.spef: $(correlate_dir_top)/hiu_top.spef
	@mkdir -p $(@D)
	cp $< $@

# Timing views
# The bank's come from the correlated stage. The top's are written on its
# correlated extraction with the bank's view of the same corner, each corner
# in a session of its own and from constraints without driving cells.
$(HANDOFF_OUT)/hiu_bank_%.lib: $(correlate_dir_bank)/hiu_bank_%.lib
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEW_SDC := $(HANDOFF_OUT)/top_views.sdc

$(HANDOFF_VIEW_SDC): constraints/hiu_top_func.sdc FORCE
	@mkdir -p $(@D)
	@{ echo "set core_period $(HANDOFF_PERIOD)"; grep -v '^[[:space:]]*set_driving_cell' $<; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(HANDOFF_OUT)/hiu_top_%.lib: $(HANDOFF_TOP)/6_final.odb $(correlate_dir_top)/hiu_top.spef $(HANDOFF_VIEW_SDC) \
    $(correlate_dir_bank)/hiu_bank_%.lib flow/top/timing_view.tcl
	@mkdir -p $(@D) $(HANDOFF_OUT)/logs
	@echo "hiu_top: $(HANDOFF_STEPPING) $* timing view"
	@DESIGN=hiu_top INPUT_DB=$< SPEF=$(correlate_dir_top)/hiu_top.spef SDC=$(HANDOFF_VIEW_SDC) VIEW_NAME=hiu_top_$* OUTPUT_LIB=$@ \
	    LIB_FILES="$(strip $(call corner_lib_files,$(handoff_corner_$*)) $(correlate_dir_bank)/hiu_bank_$*.lib)" \
	    $(PNR_RUN) flow/top/timing_view.tcl > $(HANDOFF_OUT)/logs/hiu_top_$*_lib.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_OUT)/logs/hiu_top_$*_lib.log; rm -f $@; exit 1; }

# Constraints of each mode as the timer holds them on the final layout, at
# the stepping's core period
$(HANDOFF_OUT)/%.wrapper.sdc: FORCE
	@mkdir -p $(@D)
	@{ echo "set core_period $(HANDOFF_PERIOD)"; echo "source [file normalize constraints/$*.sdc]"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# A stepping that drops in for an earlier one names that one's reference
# registers, each within the tolerance (ps) of its own mean arrival: the 5 ps
# by which C0's mean arrival may move from B0's.
HANDOFF_REFERENCE_FROM ?=
HANDOFF_REFERENCE_TOLERANCE ?= 5.0

handoff_sdc_libs_bank = $(LIB_FILES)
handoff_sdc_libs_top = $(LIB_FILES) $(correlate_dir_bank)/hiu_bank_slow.lib
handoff_sdc_db_bank = $(HANDOFF_BANK)/6_final.odb
handoff_sdc_db_top = $(HANDOFF_TOP)/6_final.odb

define handoff_sdc_rule
$(HANDOFF_OUT)/hiu_$(1)_%.sdc: $(handoff_sdc_db_$(1)) $(correlate_dir_$(1))/hiu_$(1).spef $(HANDOFF_OUT)/hiu_$(1)_%.wrapper.sdc \
    constraints/hiu_$(1)_%.sdc flow/top/handoff_sdc.tcl $(if $(filter top,$(1)),$(correlate_dir_bank)/hiu_bank_slow.lib)
	@mkdir -p $$(@D) $(HANDOFF_OUT)/logs
	@echo "hiu_$(1): $(HANDOFF_STEPPING) $$* constraints"
	@INPUT_DB=$(handoff_sdc_db_$(1)) SPEF=$(correlate_dir_$(1))/hiu_$(1).spef SDC=$(HANDOFF_OUT)/hiu_$(1)_$$*.wrapper.sdc \
	    OUTPUT_SDC=$$@ LIB_FILES="$$(handoff_sdc_libs_$(1))" $$(PNR_RUN) flow/top/handoff_sdc.tcl \
	    > $(HANDOFF_OUT)/logs/hiu_$(1)_$$*_sdc.log 2>&1 || { tail -n 30 $(HANDOFF_OUT)/logs/hiu_$(1)_$$*_sdc.log; rm -f $$@; exit 1; }
	$(if $(HANDOFF_REFERENCE_FROM),@mv -f $$@ $$@.own; \
	INPUT_DB=$(handoff_sdc_db_$(1)) SPEF=$(correlate_dir_$(1))/hiu_$(1).spef SDC=$(HANDOFF_OUT)/hiu_$(1)_$$*.wrapper.sdc \
	    STEPPING_SDC=$$@.own RELEASED_SDC=$(HANDOFF_REFERENCE_FROM)/hiu_$(1)_$$*.sdc REFERENCE_TOLERANCE=$(HANDOFF_REFERENCE_TOLERANCE) \
	    OUTPUT_SDC=$$@ LIB_FILES="$$(handoff_sdc_libs_$(1))" $$(PNR_RUN) flow/c0/handoff_reference.tcl \
	    > $(HANDOFF_OUT)/logs/hiu_$(1)_$$*_reference.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_OUT)/logs/hiu_$(1)_$$*_reference.log; rm -f $$@; exit 1; }; \
	grep -h "FLW-0244" $(HANDOFF_OUT)/logs/hiu_$(1)_$$*_reference.log)
endef
$(foreach level,bank top,$(eval $(call handoff_sdc_rule,$(level))))

HANDOFF_VIEWS := $(foreach level,bank top,$(addprefix $(HANDOFF_OUT)/hiu_$(level),.gds .lef .v) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/hiu_$(level)_$(corner).lib) \
    $(foreach corner,SS FF TT,$(HANDOFF_OUT)/hiu_$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/hiu_$(level)_$(mode).sdc))

.PHONY: handoff-stepping handoff handoff-a0 handoff-b0 handoff-c0
handoff-stepping: $(HANDOFF_VIEWS)
	@ls $(HANDOFF_OUT) | grep -v -e '^logs$$' -e 'wrapper' -e '^top_views' | sed 's/^/  /'

handoff: handoff-a0 handoff-b0 handoff-c0

handoff-a0:
	@$(MAKE) --no-print-directory handoff-stepping HANDOFF_STEPPING=a0

# B0's top is timed with B0's correlated bank views.
handoff-b0: b0
	@$(MAKE) --no-print-directory handoff-stepping HANDOFF_STEPPING=b0 CORRELATE_BANK_DIR=$(B0_BANK_DIR) \
	    CORRELATE_TOP_DIR=$(B0_TOP_DIR) CORRELATE_CORE_PERIOD=$(B0_CORE_PERIOD) CORRELATE_BANK_VIEWS=$(B0_BANK_DIR)/correlate

# C0's top is timed with C0's correlated bank views.
# C0's constraints name B0's reference registers, since C0 drops in for B0.
handoff-c0: c0 handoff-b0
	@$(MAKE) --no-print-directory handoff-stepping HANDOFF_STEPPING=c0 CORRELATE_BANK_DIR=$(C0_BANK_DIR) \
	    CORRELATE_TOP_DIR=$(C0_TOP_DIR) CORRELATE_CORE_PERIOD=$(C0_CORE_PERIOD) CORRELATE_BANK_VIEWS=$(C0_BANK_DIR)/correlate \
	    HANDOFF_REFERENCE_FROM=$(HANDOFF_DIR)/b0

# Clock arrival at the reference registers of the top's hand-off SDC, timed
# flat at SS and FF from the stepping's hand-off netlists and parasitics with
# the project's functional constraints (flow/common/reference_arrivals.tcl).
# The figures go to the stepping's folder as reference_arrivals.txt.
.PHONY: handoff-reference-arrivals handoff-reference-arrivals-a0 handoff-reference-arrivals-b0 handoff-reference-arrivals-c0
handoff-reference-arrivals: $(HANDOFF_OUT)/reference_arrivals.txt
handoff-reference-arrivals-a0: handoff-a0
	@$(MAKE) --no-print-directory handoff-reference-arrivals HANDOFF_STEPPING=a0
handoff-reference-arrivals-b0: handoff-b0
	@$(MAKE) --no-print-directory handoff-reference-arrivals HANDOFF_STEPPING=b0 CORRELATE_BANK_DIR=$(B0_BANK_DIR) \
	    CORRELATE_TOP_DIR=$(B0_TOP_DIR) CORRELATE_CORE_PERIOD=$(B0_CORE_PERIOD) CORRELATE_BANK_VIEWS=$(B0_BANK_DIR)/correlate
handoff-reference-arrivals-c0: handoff-c0
	@$(MAKE) --no-print-directory handoff-reference-arrivals HANDOFF_STEPPING=c0 CORRELATE_BANK_DIR=$(C0_BANK_DIR) \
	    CORRELATE_TOP_DIR=$(C0_TOP_DIR) CORRELATE_CORE_PERIOD=$(C0_CORE_PERIOD) CORRELATE_BANK_VIEWS=$(C0_BANK_DIR)/correlate \
	    HANDOFF_REFERENCE_FROM=$(HANDOFF_DIR)/b0
$(HANDOFF_OUT)/reference_arrivals.txt: $(HANDOFF_OUT)/hiu_top_func.sdc $(HANDOFF_OUT)/hiu_top.v $(HANDOFF_OUT)/hiu_bank.v \
    $(HANDOFF_OUT)/hiu_top_SS.spef $(HANDOFF_OUT)/hiu_bank_SS.spef constraints/hiu_top_func.sdc flow/common/reference_arrivals.tcl
	@mkdir -p $(HANDOFF_OUT)/logs
	@echo "hiu_top: $(HANDOFF_STEPPING) reference arrivals"
	@LEF_FILES="$(FLAT_LEF_FILES)" SLOW_LIB_FILES="$(strip $(call flat_lib_files,SS))" \
	    FAST_LIB_FILES="$(strip $(call flat_lib_files,FF))" \
	    TOP_NETLIST=$(HANDOFF_OUT)/hiu_top.v TOP_SPEF=$(HANDOFF_OUT)/hiu_top_SS.spef \
	    BANK_NETLIST=$(HANDOFF_OUT)/hiu_bank.v BANK_SPEF=$(HANDOFF_OUT)/hiu_bank_SS.spef \
	    HANDOFF_SDC=$(HANDOFF_OUT)/hiu_top_func.sdc CONSTRAINTS_SDC=constraints/hiu_top_func.sdc \
	    CORE_PERIOD=$(HANDOFF_PERIOD) OUTPUT=$@ $(PNR_RUN) flow/common/reference_arrivals.tcl \
	    > $(HANDOFF_OUT)/logs/reference_arrivals.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_OUT)/logs/reference_arrivals.log; rm -f $@; exit 1; }
	@cat $@
