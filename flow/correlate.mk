# Extraction and timing that correlate with sign-off
#
# Sign-off extracts and times with OpenROAD, so this stage does too: the
# layout tool's own extraction gives the nets 7 to 8% more capacitance, and
# its timer counts an output budget from the early clock arrival of its
# reference register (runs/r13_correlation.rst). Results go to
# LEVEL_DIR/correlate, and no rule here writes a level's own files.

CORRELATE_BANK_DIR ?= $(BANK_DIR)
CORRELATE_TOP_DIR ?= $(TOP_DIR)
CORRELATE_CORE_PERIOD ?= 1041.6
# Folder of the bank's timing views for the top, as sign-off reads them
CORRELATE_BANK_VIEWS ?= $(CORRELATE_BANK_DIR)
CORRELATE_CORNERS ?= SS FF TT
CORRELATE_MODES ?= func shift
CORRELATE_THREADS ?= 4
CORRELATE_RUN = openroad -exit -no_init -no_splash -threads $(CORRELATE_THREADS)

# Libraries and abstracts
# SLVT is read too, which the timing ECO may bring in.
CORRELATE_VTS := R L SL
correlate_lib_files = $(foreach vt,$(CORRELATE_VTS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x128.lib
CORRELATE_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(CORRELATE_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CORRELATE_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
correlate_corner_slow := SS
correlate_corner_fast := FF
correlate_corner_typical := TT
correlate_view_SS := slow
correlate_view_FF := fast
correlate_view_TT := typical

correlate_home_bank = $(CORRELATE_BANK_DIR)
correlate_home_top = $(CORRELATE_TOP_DIR)
correlate_dir_bank = $(CORRELATE_BANK_DIR)/correlate
correlate_dir_top = $(CORRELATE_TOP_DIR)/correlate
# The top's DEF names the bank by the abstract that it was routed to.
correlate_lefs_bank = $(CORRELATE_LEF_FILES)
correlate_lefs_top = $(CORRELATE_LEF_FILES) $(CORRELATE_TOP_DIR)/hiu_bank.lef
correlate_libs_bank = $(call correlate_lib_files,$(1))
correlate_libs_top = $(call correlate_lib_files,$(1)) $(CORRELATE_BANK_VIEWS)/hiu_bank_$(correlate_view_$(1)).lib
CORRELATE_BANK_OUTPUT_VIEWS = $(foreach corner,$(CORRELATE_CORNERS),$(correlate_dir_bank)/hiu_bank_$(correlate_view_$(corner)).lib)
# The top waits for the bank's correlated views when it is to read them.
correlate_needs_bank =
correlate_needs_top = $(if $(filter $(abspath $(correlate_dir_bank)),$(abspath $(CORRELATE_BANK_VIEWS))),$(CORRELATE_BANK_OUTPUT_VIEWS))

# Content digests
# The level's files are read only through a digest, so that no rule of the
# layout stages is asked to make them: the stage runs on any folder that
# holds a final DEF, and only when its content or the scripts change.
define correlate_digest
	@mkdir -p $(@D)
	@set -o pipefail; { echo $(2); cat $(1); } | sha256sum > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call correlate_session,LOG,SCRIPT,SETTINGS)
define correlate_session
	@mkdir -p $(@D) $(dir $(1))
	@start=$$(date +%s); \
	$(3) $(CORRELATE_RUN) $(2) > $(1) 2>&1 || { tail -n 30 $(1); rm -f $@; exit 1; }; \
	echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s" >> $(dir $(1))run_times.txt
endef

# Rules of one level
# $(1) is the level, bank or top.
define correlate_level
$(correlate_dir_$(1))/digest/layout: FORCE
	$$(call correlate_digest,$$(correlate_home_$(1))/6_final.def $$(correlate_lefs_$(1)) $$(CORRELATE_RULES) \
	    flow/common/correlate_extract.tcl,layout)

$(correlate_dir_$(1))/hiu_$(1).spef: $(correlate_dir_$(1))/digest/layout
	@echo "hiu_$(1): correlated extraction"
	$$(call correlate_session,$(correlate_dir_$(1))/logs/extract.log,flow/common/correlate_extract.tcl, \
	    LEF_FILES="$$(correlate_lefs_$(1))" DEF=$$(correlate_home_$(1))/6_final.def EXTRACTION_RULES=$$(CORRELATE_RULES) \
	    OUTPUT_SPEF=$$@ OUTPUT_DB=$(correlate_dir_$(1))/hiu_$(1).odb)

$(correlate_dir_$(1))/hiu_$(1).odb: $(correlate_dir_$(1))/hiu_$(1).spef
	@:

# Constraints, libraries and the core period of each corner and mode
$(correlate_dir_$(1))/digest/timing_%: FORCE $$(correlate_needs_$(1))
	$$(call correlate_digest,constraints/hiu_$(1)_$$(lastword $$(subst _, ,$$*)).sdc \
	    $$(call correlate_libs_$(1),$$(firstword $$(subst _, ,$$*))) \
	    flow/common/correlate_timing.tcl flow/common/checks.tcl /opt/signoff/sdc.tcl,$$(CORRELATE_CORE_PERIOD))

$(correlate_dir_$(1))/timing/%.rpt: $(correlate_dir_$(1))/hiu_$(1).spef $(correlate_dir_$(1))/digest/timing_%
	@echo "hiu_$(1): $$(subst _, ,$$*) timing"
	$$(call correlate_session,$(correlate_dir_$(1))/logs/timing_$$*.log,flow/common/correlate_timing.tcl, \
	    LEVEL=$(1) CORNER=$$(firstword $$(subst _, ,$$*)) MODE=$$(lastword $$(subst _, ,$$*)) \
	    LIB_FILES="$$(call correlate_libs_$(1),$$(firstword $$(subst _, ,$$*)))" \
	    INPUT_DB=$(correlate_dir_$(1))/hiu_$(1).odb SPEF=$(correlate_dir_$(1))/hiu_$(1).spef \
	    SDC=constraints/hiu_$(1)_$$(lastword $$(subst _, ,$$*)).sdc CORE_PERIOD=$$(CORRELATE_CORE_PERIOD) \
	    OUTPUT_REPORT=$$@ OUTPUT_SLACKS=$$(basename $$@).tsv)
	@sed -n 1p $$@; sed -n '/^setup_ps/,/^hold_tns_ps/p' $$@ | tr '\n' ' '; echo

$(correlate_dir_$(1))/timing/%.tsv: $(correlate_dir_$(1))/timing/%.rpt
	@:

correlate_reports_$(1) := $$(foreach corner,$$(CORRELATE_CORNERS),$$(foreach mode,$$(CORRELATE_MODES), \
    $(correlate_dir_$(1))/timing/$$(corner)_$$(mode).rpt))

# Figures of every corner and mode, one line each
$(correlate_dir_$(1))/summary.tsv: $$(correlate_reports_$(1))
	@{ printf 'level\tcorner\tmode\tcore_period_ps\tsetup_ps\tsetup_tns_ps\thold_ps\thold_tns_ps\n'; \
	for report in $$^; do \
	    name=$$$$(basename $$$$report .rpt); \
	    printf '$(1)\t%s\t%s\t$$(CORRELATE_CORE_PERIOD)' $$$${name%_*} $$$${name#*_}; \
	    for key in setup_ps setup_tns_ps hold_ps hold_tns_ps; do \
	        value=$$$$(awk -v key=$$$$key '$$$$1 == key { print $$$$2 }' $$$$report); \
	        test -n "$$$$value" || { echo "$$$$report has no $$$$key" >&2; exit 1; }; \
	        printf '\t%s' $$$$value; \
	    done; echo; \
	done; } > $$@.new && mv -f $$@.new $$@
	@column -t $$@
endef

$(foreach level,bank top,$(eval $(call correlate_level,$(level))))

# The digests must outlive the run, or the next one would see them new.
.PRECIOUS: $(correlate_dir_bank)/digest/timing_% $(correlate_dir_top)/digest/timing_% $(correlate_dir_bank)/digest/view_%

# Bank timing views
# From the correlated extraction, each corner in a session of its own and
# from constraints without set_driving_cell, by the flow's own view script.
CORRELATE_VIEW_SDC := $(correlate_dir_bank)/bank_views.sdc

$(CORRELATE_VIEW_SDC): constraints/hiu_bank_func.sdc FORCE
	@mkdir -p $(@D)
	@{ echo "set core_period $(CORRELATE_CORE_PERIOD)"; grep -v '^[[:space:]]*set_driving_cell' $<; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(correlate_dir_bank)/digest/view_%: FORCE
	$(call correlate_digest,$(CORRELATE_BANK_DIR)/6_final.odb $(call correlate_lib_files,$(correlate_corner_$*)) \
	    flow/bank/timing_view.tcl flow/common/checks.tcl,view)

$(correlate_dir_bank)/hiu_bank_%.lib: THREADS = $(CORRELATE_THREADS)
$(correlate_dir_bank)/hiu_bank_%.lib: $(correlate_dir_bank)/hiu_bank.spef $(CORRELATE_VIEW_SDC) $(correlate_dir_bank)/digest/view_%
	@mkdir -p $(correlate_dir_bank)/logs
	@echo "hiu_bank: $* timing view from the correlated extraction"
	@start=$$(date +%s); \
	DESIGN=hiu_bank INPUT_DB=$(CORRELATE_BANK_DIR)/6_final.odb SPEF=$< SDC=$(CORRELATE_VIEW_SDC) \
	VIEW_NAME=hiu_bank_$* OUTPUT_LIB=$@ LIB_FILES="$(strip $(call correlate_lib_files,$(correlate_corner_$*)))" \
	$(PNR_RUN) flow/bank/timing_view.tcl > $(correlate_dir_bank)/logs/view_$*.log 2>&1 \
	    || { tail -n 30 $(correlate_dir_bank)/logs/view_$*.log; rm -f $@; exit 1; }; \
	echo "view_$* $$(( $$(date +%s) - start )) s" >> $(correlate_dir_bank)/logs/run_times.txt

.PHONY: correlate correlate-bank correlate-top correlate-bank-views
correlate: correlate-bank correlate-top
correlate-bank: $(correlate_dir_bank)/summary.tsv correlate-bank-views
correlate-bank-views: $(CORRELATE_BANK_OUTPUT_VIEWS)
correlate-top: $(correlate_dir_top)/summary.tsv
