# Layout of the top, on the bank's abstract; flow/flow.mk has the stage rule

TOP_DIR := $(BUILD)/hiu_top

$(TOP_DIR)/digest/%: flow/top/%.tcl $(BANK_COMMON) FORCE
	$(write_digest)

# The banks by their abstract, as the top routes to it, and their slow timing view
TOP_BANK_LEF = $(TOP_DIR)/hiu_bank.lef
TOP_LEF_FILES = $(LEF_FILES) $(TOP_BANK_LEF)
TOP_LIB_FILES = $(LIB_FILES) $(BANK_DIR)/hiu_bank_slow.lib

$(TOP_BANK_LEF): $(BANK_DIR)/hiu_bank.lef $(BANK_DIR)/hiu_bank_shapes.lef flow/top/bank_abstract.tcl
	@mkdir -p $(@D)
	tclsh flow/top/bank_abstract.tcl $(BANK_DIR)/hiu_bank.lef $(BANK_DIR)/hiu_bank_shapes.lef $@

# The bank's abstract and slow view by content, so that a bank run that
# writes them unchanged starts no top run
$(TOP_DIR)/digest/bank: $(TOP_BANK_LEF) $(BANK_DIR)/hiu_bank_slow.lib FORCE
	$(write_digest)

# Outline, banks, grid and pins
$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/digest/netlist $(TOP_DIR)/digest/floorplan $(TOP_DIR)/digest/bank
	$(call run_stage,top,floorplan,LEF_FILES="$(TOP_LEF_FILES)" LIB_FILES="$(TOP_LIB_FILES)")

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/digest/pdn
	$(call run_stage,top,pdn,INPUT_DB=$< LIB_FILES="$(TOP_LIB_FILES)")

$(TOP_DIR)/2_3_pins.odb: $(TOP_DIR)/2_2_pdn.odb $(TOP_DIR)/digest/pins
	$(call run_stage,top,pins,INPUT_DB=$< LIB_FILES="$(TOP_LIB_FILES)" OUTPUT_DEF=$(TOP_DIR)/2_3_pins.def)

.PHONY: top-floorplan
top-floorplan: $(TOP_DIR)/2_3_pins.odb

# Timing views of the bank
# The constraints lose their set_driving_cell lines, since write_timing_model
# would count the clock port's driver into every arc of the view.
BANK_VIEW_SDC := $(TOP_DIR)/bank_views.sdc
corner_lib_files = $(foreach vt,$(ASAP7_VTS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x128.lib
view_corner_slow := SS
view_corner_fast := FF
view_corner_typical := TT

$(BANK_VIEW_SDC): $(BANK_DIR)/1_synth.sdc
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The views come from the routed bank and its extracted parasitics.
$(BANK_DIR)/hiu_bank_%.lib: $(BANK_DIR)/6_final.odb $(BANK_DIR)/6_final.spef $(BANK_VIEW_SDC) $(BANK_DIR)/digest/timing_view
	@mkdir -p $(TOP_DIR)/logs
	@echo "hiu_bank: $* timing view"
	@start=$$(date +%s); \
	DESIGN=hiu_bank INPUT_DB=$< SPEF=$(BANK_DIR)/6_final.spef SDC=$(BANK_VIEW_SDC) VIEW_NAME=hiu_bank_$* OUTPUT_LIB=$@ \
	LIB_FILES="$(strip $(call corner_lib_files,$(view_corner_$*)))" \
	$(PNR_RUN) flow/bank/timing_view.tcl > $(TOP_DIR)/logs/bank_view_$*.log 2>&1 \
	    || { tail -n 30 $(TOP_DIR)/logs/bank_view_$*.log; rm -f $@; exit 1; }; \
	echo "bank_view_$* $$(( $$(date +%s) - start )) s" >> $(TOP_DIR)/logs/run_times.txt

BANK_VIEWS := $(foreach corner,slow fast typical,$(BANK_DIR)/hiu_bank_$(corner).lib)

.PHONY: bank-views
bank-views: $(BANK_VIEWS)

# Scan flip-flops in place of plain ones, by the bank's script
$(TOP_DIR)/2_4_scan_swap.odb: $(TOP_DIR)/2_3_pins.odb $(TOP_DIR)/digest/scan_swap $(BANK_DIR)/digest/scan_swap
	$(call run_stage,top,scan_swap,INPUT_DB=$< LIB_FILES="$(TOP_LIB_FILES)")

# Global placement
$(TOP_DIR)/3_1_global_place.odb: $(TOP_DIR)/2_4_scan_swap.odb $(TOP_DIR)/digest/global_place
	$(call run_stage,top,global_place,INPUT_DB=$< LIB_FILES="$(TOP_LIB_FILES)")

# Scan chains by location
$(TOP_DIR)/3_2_scan_stitch.odb: $(TOP_DIR)/3_1_global_place.odb $(TOP_DIR)/digest/scan_stitch
	$(call run_stage,top,scan_stitch,INPUT_DB=$< LIB_FILES="$(TOP_LIB_FILES)" CHAIN_FILE=$(TOP_DIR)/scan_chains.tsv)

# Repair and detailed placement
$(TOP_DIR)/digest/detail_place: $(PNR_REPAIR_HOOK)

$(TOP_DIR)/3_3_detail_place.odb: $(TOP_DIR)/3_2_scan_stitch.odb $(TOP_DIR)/digest/detail_place
	$(call run_stage,top,detail_place,INPUT_DB=$< LIB_FILES="$(TOP_LIB_FILES)" OUTPUT_DEF=$(TOP_DIR)/3_3_detail_place.def)

$(TOP_DIR)/3_3_detail_place.def: $(TOP_DIR)/3_3_detail_place.odb
	@:

.PHONY: top-place
top-place: $(TOP_DIR)/3_3_detail_place.odb

.PHONY: top-picture
top-picture: doc/images/hiu_top_placed.png

# The picture is generated: make top-picture writes it from the placed DEF.
doc/images/hiu_top_placed.png: $(TOP_DIR)/3_3_detail_place.def flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEF_FILES)" DEF=$< IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.4 \
	    openroad -exit -no_init flow/common/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/picture.log; exit 1; }

# From the clock tree on, the top is timed at the slow and the fast corner,
# each with the bank's view of that corner.
TOP_FAST_LIB_FILES = $(call corner_lib_files,FF) $(BANK_DIR)/hiu_bank_fast.lib
top_corners = LIB_FILES="$(TOP_LIB_FILES)" FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)"

$(TOP_DIR)/digest/bank_fast: $(BANK_DIR)/hiu_bank_fast.lib FORCE
	$(write_digest)

$(addprefix $(TOP_DIR)/digest/,clock_tree global_route detail_route fill gap_eco final): flow/top/open_corners.tcl
$(TOP_DIR)/digest/hold_eco: $(PNR_REPAIR_HOOK)

# Bump pads on the M9 mesh
$(TOP_DIR)/4_1_bumps.odb: $(TOP_DIR)/3_3_detail_place.odb $(TOP_DIR)/digest/bumps
	$(call run_stage,top,bumps,INPUT_DB=$< LIB_FILES="$(TOP_LIB_FILES)" BUMP_FILE=$(TOP_DIR)/bumps.tsv)

# Clock trees, then setup and hold repair behind them
$(TOP_DIR)/digest/clock_tree: $(PNR_TREE_HOOK) $(PNR_REPAIR_HOOK)

$(TOP_DIR)/4_2_clock_tree.odb: $(TOP_DIR)/4_1_bumps.odb $(TOP_DIR)/digest/clock_tree $(TOP_DIR)/digest/bank_fast
	$(call run_stage,top,clock_tree,INPUT_DB=$< $(top_corners))

.PHONY: top-cts
top-cts: $(TOP_DIR)/4_2_clock_tree.odb

# Global route, which stops on overflow, and repair on its routes
$(TOP_DIR)/digest/global_route: $(PNR_REPAIR_HOOK) $(PNR_ROUTE_HOOK)

$(TOP_DIR)/5_1_global_route.odb: $(TOP_DIR)/4_2_clock_tree.odb $(TOP_DIR)/digest/global_route
	$(call run_stage,top,global_route,INPUT_DB=$< $(top_corners))

# Detailed route and antenna check
$(TOP_DIR)/5_2_detail_route.odb: $(TOP_DIR)/5_1_global_route.odb $(TOP_DIR)/digest/detail_route
	$(call run_stage,top,detail_route,INPUT_DB=$< $(top_corners))

.PHONY: top-global-route top-route
top-global-route: $(TOP_DIR)/5_1_global_route.odb
top-route: $(TOP_DIR)/5_2_detail_route.odb

# Hold ECO on the extracted routed layout
$(TOP_DIR)/5_3_hold_eco.odb: $(TOP_DIR)/5_2_detail_route.odb $(TOP_DIR)/digest/hold_eco $(TOP_DIR)/digest/bank_fast
	$(call run_stage,top,hold_eco,INPUT_DB=$< $(top_corners))

.PHONY: top-hold-eco
top-hold-eco: $(TOP_DIR)/5_3_hold_eco.odb

# Filler cells
$(TOP_DIR)/5_4_fill.odb: $(TOP_DIR)/5_3_hold_eco.odb $(TOP_DIR)/digest/fill
	$(call run_stage,top,fill,INPUT_DB=$< $(top_corners))

# Signal wires kept 25 nm from the supply landings' and the banks' short
# edges (flow/top/gap_eco.tcl)
$(TOP_DIR)/5_5_gap_eco.odb: $(TOP_DIR)/5_4_fill.odb $(BANK_DIR)/hiu_bank_shapes.lef $(TOP_DIR)/digest/gap_eco
	$(call run_stage,top,gap_eco,INPUT_DB=$< $(top_corners) BANK_SHAPES_LEF=$(BANK_DIR)/hiu_bank_shapes.lef)

# Final database, DEF, netlist and parasitics
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_5_gap_eco.odb $(TOP_DIR)/digest/final
	$(call run_stage,top,final,INPUT_DB=$< $(top_corners) OUTPUT_DEF=$(TOP_DIR)/6_final.def \
	    OUTPUT_NETLIST=$(TOP_DIR)/6_final.v OUTPUT_SPEF=$(TOP_DIR)/6_final.spef)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb
	@:

# GDS with the banks' own layouts in place of their abstracts
TOP_GDS_FILES = $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(BANK_DIR)/6_final.gds flow/top/merge_gds.py
	@echo "hiu_top: GDS"
	@DEF=$< OUTPUT_GDS=$@ LEF_FILES="$(TOP_LEF_FILES)" GDS_FILES="$(TOP_GDS_FILES)" \
	    BLOCK_GDS_FILES=$(BANK_DIR)/6_final.gds GDS_ALLOW_EMPTY='^fakeram_' \
	    $(PYTHON_EXE) flow/top/merge_gds.py > $(TOP_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/6_final_gds.log; rm -f $@; exit 1; }

.PHONY: top-final
top-final: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v

.PHONY: top-routed-picture
top-routed-picture: doc/images/hiu_top_routed.png

# The picture is generated: make top-routed-picture writes it from the final DEF.
doc/images/hiu_top_routed.png: $(TOP_DIR)/6_final.def flow/common/routed_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEF_FILES)" DEF=$< IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.4 \
	    openroad -exit -no_init flow/common/routed_picture.tcl > $(TOP_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/routed_picture.log; exit 1; }
