# Layout of the bank partition to detailed placement

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BANK_DIR := $(BUILD)/hiu_bank
BANK_LOGS := $(BANK_DIR)/logs

# Libraries
# The threshold voltages that synthesis maps to; SLVT is kept for the timing ECO.
ASAP7_VTS := R L
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIB_FILES := $(foreach vt,$(ASAP7_VTS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x128.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef

export PLATFORM_DIR
export LIB_FILES = $(SLOW_LIB_FILES)
export LEF_FILES

# Content digests
# A digest is rewritten only when the files behind it change, so a netlist or
# script that is written again unchanged starts no layout run.
define write_digest
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

BANK_COMMON := flow/common/open.tcl flow/common/checks.tcl

$(BUILD)/%/digest/netlist: $(BUILD)/%/1_synth.v $(BUILD)/%/1_synth.sdc FORCE
	$(write_digest)

$(BANK_DIR)/digest/%: flow/bank/%.tcl $(BANK_COMMON) FORCE
	$(write_digest)

.PHONY: FORCE
FORCE:

# One stage of a level (bank or top): the script reads INPUT_DB, or the
# netlist, and writes OUTPUT_DB. Run times go to logs/run_times.txt.
define run_stage
	@mkdir -p $(BUILD)/hiu_$(1)/logs $(BUILD)/hiu_$(1)/reports
	@echo "hiu_$(1): $(2)"
	@start=$$(date +%s); \
	DESIGN=hiu_$(1) NETLIST=$(BUILD)/hiu_$(1)/1_synth.v SDC=$(BUILD)/hiu_$(1)/1_synth.sdc \
	REPORT_DIR=$(BUILD)/hiu_$(1)/reports OUTPUT_DB=$@ $(3) \
	$(PNR_RUN) flow/$(1)/$(2).tcl > $(BUILD)/hiu_$(1)/logs/$(basename $(notdir $@)).log 2>&1 \
	    || { tail -n 30 $(BUILD)/hiu_$(1)/logs/$(basename $(notdir $@)).log; rm -f $@; exit 1; }; \
	echo "$(basename $(notdir $@)) $$(( $$(date +%s) - start )) s" >> $(BUILD)/hiu_$(1)/logs/run_times.txt
endef

# Floorplan: outline and SRAMs
$(BANK_DIR)/2_1_floorplan.odb: $(BANK_DIR)/digest/netlist $(BANK_DIR)/digest/floorplan
	$(call run_stage,bank,floorplan,)

# Taps and power grid
$(BANK_DIR)/2_2_pdn.odb: $(BANK_DIR)/2_1_floorplan.odb $(BANK_DIR)/digest/pdn
	$(call run_stage,bank,pdn,INPUT_DB=$<)

# Pins
$(BANK_DIR)/2_3_pins.odb: $(BANK_DIR)/2_2_pdn.odb $(BANK_DIR)/digest/pins
	$(call run_stage,bank,pins,INPUT_DB=$< OUTPUT_DEF=$(BANK_DIR)/2_3_pins.def)

# Scan flip-flops in place of plain ones
$(BANK_DIR)/2_4_scan_swap.odb: $(BANK_DIR)/2_3_pins.odb $(BANK_DIR)/digest/scan_swap
	$(call run_stage,bank,scan_swap,INPUT_DB=$<)

# Global placement
$(BANK_DIR)/3_1_global_place.odb: $(BANK_DIR)/2_4_scan_swap.odb $(BANK_DIR)/digest/global_place
	$(call run_stage,bank,global_place,INPUT_DB=$<)

# Scan chains by location
$(BANK_DIR)/3_2_scan_stitch.odb: $(BANK_DIR)/3_1_global_place.odb $(BANK_DIR)/digest/scan_stitch
	$(call run_stage,bank,scan_stitch,INPUT_DB=$< CHAIN_FILE=$(BANK_DIR)/scan_chains.tsv)

# Repair and detailed placement
$(BANK_DIR)/3_3_detail_place.odb: $(BANK_DIR)/3_2_scan_stitch.odb $(BANK_DIR)/digest/detail_place
	$(call run_stage,bank,detail_place,INPUT_DB=$< OUTPUT_DEF=$(BANK_DIR)/3_3_detail_place.def OUTPUT_NETLIST=$(BANK_DIR)/3_3_detail_place.v)

$(BANK_DIR)/3_3_detail_place.def $(BANK_DIR)/3_3_detail_place.v: $(BANK_DIR)/3_3_detail_place.odb

# Abstract for the top
$(BANK_DIR)/hiu_bank.lef: $(BANK_DIR)/3_3_detail_place.odb flow/bank/abstract.tcl
	$(call run_stage,bank,abstract,INPUT_DB=$< OUTPUT_LEF=$@)

.PHONY: bank-floorplan bank-place bank-abstract bank-check bank-picture
bank-floorplan: $(BANK_DIR)/2_3_pins.odb
bank-place: $(BANK_DIR)/3_3_detail_place.odb
bank-abstract: $(BANK_DIR)/hiu_bank.lef

# Floorplan and scan targets, then the same check on each broken copy in
# tests/cases, which must fail on the item that its first line names
bank-check: $(BANK_DIR)/3_3_detail_place.def
	DEF=$< CHAIN_FILE=$(BANK_DIR)/scan_chains.tsv openroad -exit -no_init scripts/check_floorplan.tcl
	@cases=$$(ls tests/cases/check_floorplan_*.tcl); test -n "$$cases"; \
	for case in $$cases; do \
	    item=$$(sed -n '1s/^# expect: //p' $$case); \
	    log=$(BANK_LOGS)/$$(basename $$case .tcl).log; \
	    if DEF=$< CHAIN_FILE=$(BANK_DIR)/scan_chains.tsv BREAK=$$case \
	        openroad -exit -no_init scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "check_floorplan passed the broken case $$case"; exit 1; \
	    elif ! grep -q "^FAIL $$item:" $$log; then \
	        echo "check_floorplan failed $$case, but not on $$item"; tail -n 5 $$log; exit 1; \
	    else echo "check_floorplan fails $$case on $$item, as it must"; fi; \
	done

bank-picture: doc/images/hiu_bank_placed.png

# The picture is generated: make bank-picture writes it from the placed DEF.
doc/images/hiu_bank_placed.png: $(BANK_DIR)/3_3_detail_place.def flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) openroad -exit -no_init flow/common/picture.tcl \
	    > $(BANK_LOGS)/picture.log 2>&1 || { tail -n 20 $(BANK_LOGS)/picture.log; exit 1; }

