# Layout of the bank partition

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
# From the clock tree on, hold is timed at the fast corner beside the slow one.
FAST_LIB_FILES := $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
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

# Files that a stage writes beside its database. The empty recipe makes make
# look at their dates again once the stage has run, so that the GDS and the
# copies behind them follow.
$(BANK_DIR)/3_3_detail_place.def $(BANK_DIR)/3_3_detail_place.v: $(BANK_DIR)/3_3_detail_place.odb
	@:

# Stages behind the clock tree open both corners
BANK_TREE_STAGES := clock_tree tree_repair global_route detail_route fill final
$(addprefix $(BANK_DIR)/digest/,$(BANK_TREE_STAGES)): flow/bank/open_corners.tcl
$(BANK_DIR)/digest/tree_repair: $(PNR_REPAIR_HOOK)
bank_corners = FAST_LIB_FILES="$(FAST_LIB_FILES)"

# Clock tree, with the SRAMs hung on it
$(BANK_DIR)/4_1_clock_tree.odb: $(BANK_DIR)/3_3_detail_place.odb $(BANK_DIR)/digest/clock_tree
	$(call run_stage,bank,clock_tree,INPUT_DB=$< $(bank_corners))

# Setup and hold repair behind the tree
$(BANK_DIR)/4_2_tree_repair.odb: $(BANK_DIR)/4_1_clock_tree.odb $(BANK_DIR)/digest/tree_repair
	$(call run_stage,bank,tree_repair,INPUT_DB=$< $(bank_corners))

# Global route, without overflow, and hold repair on it
$(BANK_DIR)/5_1_global_route.odb: $(BANK_DIR)/4_2_tree_repair.odb $(BANK_DIR)/digest/global_route
	$(call run_stage,bank,global_route,INPUT_DB=$< $(bank_corners))

# Detailed route and antennas
$(BANK_DIR)/5_2_detail_route.odb: $(BANK_DIR)/5_1_global_route.odb $(BANK_DIR)/digest/detail_route
	$(call run_stage,bank,detail_route,INPUT_DB=$< $(bank_corners))

# Fillers
$(BANK_DIR)/5_3_fill.odb: $(BANK_DIR)/5_2_detail_route.odb $(BANK_DIR)/digest/fill
	$(call run_stage,bank,fill,INPUT_DB=$< $(bank_corners))

# Final database, DEF, netlist and parasitics
$(BANK_DIR)/6_final.odb: $(BANK_DIR)/5_3_fill.odb $(BANK_DIR)/digest/final
	$(call run_stage,bank,final,INPUT_DB=$< $(bank_corners) OUTPUT_DEF=$(BANK_DIR)/6_final.def \
	    OUTPUT_NETLIST=$(BANK_DIR)/6_final.v OUTPUT_SPEF=$(BANK_DIR)/6_final.spef)

$(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.v $(BANK_DIR)/6_final.spef: $(BANK_DIR)/6_final.odb
	@:

# GDS
# The cells' own layouts replace their LEF views; the SRAM has no layout and
# stays an empty cell.
BANK_GDS_FILES := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_DIR)/6_final.gds: $(BANK_DIR)/6_final.def flow/common/merge_gds.py
	@echo "hiu_bank: GDS"
	@python3 flow/common/merge_gds.py --def $< --top hiu_bank --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LEF_FILES) --gds $(BANK_GDS_FILES) --empty fakeram_256x128 --out $@ \
	    > $(BANK_LOGS)/6_final_gds.log 2>&1 || { tail -n 20 $(BANK_LOGS)/6_final_gds.log; rm -f $@; exit 1; }

# Abstract for the top
$(BANK_DIR)/hiu_bank.lef: $(BANK_DIR)/6_final.odb flow/bank/abstract.tcl
	$(call run_stage,bank,abstract,INPUT_DB=$< OUTPUT_LEF=$@ OUTPUT_SHAPES_LEF=$(BANK_DIR)/hiu_bank_shapes.lef)

$(BANK_DIR)/hiu_bank_shapes.lef: $(BANK_DIR)/hiu_bank.lef

.PHONY: bank-floorplan bank-place bank-route bank-final bank-abstract bank-check bank-picture bank-routed-picture
bank-floorplan: $(BANK_DIR)/2_3_pins.odb
bank-place: $(BANK_DIR)/3_3_detail_place.odb
bank-route: $(BANK_DIR)/5_2_detail_route.odb
bank-final: $(BANK_DIR)/6_final.odb $(BANK_DIR)/6_final.gds $(BANK_DIR)/hiu_bank.lef \
    $(foreach corner,slow fast typical,$(BANK_DIR)/hiu_bank_$(corner).lib)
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
bank-routed-picture: doc/images/hiu_bank_routed.png

# The picture is generated: make bank-picture writes it from the placed DEF.
doc/images/hiu_bank_placed.png: $(BANK_DIR)/3_3_detail_place.def flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.2 openroad -exit -no_init flow/common/picture.tcl \
	    > $(BANK_LOGS)/picture.log 2>&1 || { tail -n 20 $(BANK_LOGS)/picture.log; exit 1; }

# The picture is generated: make bank-routed-picture writes it from the final DEF.
doc/images/hiu_bank_routed.png: $(BANK_DIR)/6_final.def flow/common/routed_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.2 openroad -exit -no_init flow/common/routed_picture.tcl \
	    > $(BANK_LOGS)/routed_picture.log 2>&1 || { tail -n 20 $(BANK_LOGS)/routed_picture.log; exit 1; }
