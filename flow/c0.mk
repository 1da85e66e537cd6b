# C0: scan order and hold repair again on A0's placement and clock tree
#
# Each level starts from A0's placed database, builds A0's clock tree with
# A0's settings, stitches its chains again by clock leaf and repairs hold on
# the propagated tree at 1.000 ns. Results go to build/c0; A0's files are
# read, never written.

C0_DIR := $(BUILD)/c0
C0_BANK_DIR := $(C0_DIR)/hiu_bank
C0_TOP_DIR := $(C0_DIR)/hiu_top
C0_CORE_PERIOD := 1000

# Margins in ps (doc/plan.rst, "Stepping C0")
# Setup keeps A0's margins against the same extraction, less the 41.6 ps
# that the shorter period takes. Hold keeps A0's margins, and the top's
# link, read, release and ring inputs 10 ps more.
C0_BANK_MARGINS := SETUP_MARGIN=5 HOLD_MARGIN=6 PORT_HOLD_EXTRA=0 CORE_HOLD_INPUTS= RING_HOLD_INPUTS=
C0_TOP_TREE_MARGINS := SETUP_MARGIN=0 HOLD_MARGIN=5 PORT_HOLD_EXTRA=10
C0_TOP_ROUTE_MARGINS := SETUP_MARGIN=10
C0_TOP_HOLD_INPUTS := CORE_HOLD_INPUTS='link*_valid link*_data[*] rd*_req_valid rd*_req_slot[*] rel_ready rel_free_valid rel_free_region[*]' \
    RING_HOLD_INPUTS='ring_in_valid ring_in_data[*] ring_out_ready'

# Constraints at 1.000 ns
$(C0_DIR)/hiu_%_func.sdc: constraints/hiu_%_func.sdc
	@mkdir -p $(@D)
	@{ echo "set core_period $(C0_CORE_PERIOD)"; cat $<; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# $(call c0_stage,LEVEL,SCRIPT,SETTINGS): one stage into build/c0/hiu_LEVEL
define c0_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "hiu_$(1): C0 $(basename $(notdir $@))"
	@start=$$(date +%s); \
	DESIGN=hiu_$(1) LEVEL=$(1) REPORT_DIR=$(@D)/reports OUTPUT_DB=$@ $(3) \
	$(PNR_RUN) $(2) > $(@D)/logs/$(basename $(notdir $@)).log 2>&1 \
	    || { tail -n 30 $(@D)/logs/$(basename $(notdir $@)).log; rm -f $@; exit 1; }; \
	echo "$(basename $(notdir $@)) $$(( $$(date +%s) - start )) s" >> $(@D)/logs/run_times.txt
endef

# $(call c0_digest,FILES,SETTINGS): a stage's scripts and settings by content
define c0_digest
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

C0_COMMON := flow/common/checks.tcl flow/common/open.tcl flow/c0/hold_inputs.tcl
C0_HOOKS := $(PNR_REPAIR_HOOK) $(PNR_HOLD_HOOK) $(PNR_TREE_HOOK) $(PNR_ROUTE_HOOK)

# Bank
C0_BANK_SDC := $(C0_DIR)/hiu_bank_func.sdc
c0_bank_files = SDC=$(C0_BANK_SDC) FAST_LIB_FILES="$(FAST_LIB_FILES)"

c0_bank_tree := flow/bank/clock_tree.tcl flow/bank/open_corners.tcl
c0_bank_stitch := flow/c0/scan_stitch.tcl
c0_bank_repair := flow/c0/tree_repair.tcl flow/bank/open_corners.tcl
c0_bank_route := flow/c0/bank_global_route.tcl flow/bank/open_corners.tcl
c0_bank_wires := flow/c0/design_def.tcl flow/c0/clock_wires.py flow/c0/clock_wires.tcl flow/c0/route_check.tcl
c0_bank_detail := flow/bank/detail_route.tcl flow/bank/open_corners.tcl
c0_bank_hold := flow/c0/hold_eco.tcl
c0_bank_fill := flow/bank/fill.tcl flow/bank/final.tcl flow/bank/open_corners.tcl

$(C0_BANK_DIR)/digest/%: FORCE
	$(call c0_digest,$(C0_COMMON) $(C0_HOOKS) $(c0_bank_$*),$(C0_BANK_MARGINS))

# A0's clock tree stage, unchanged, on A0's placed bank and A0's constraints
$(C0_BANK_DIR)/4_1_clock_tree.odb: $(BANK_DIR)/3_3_detail_place.odb $(BANK_DIR)/1_synth.sdc $(C0_BANK_DIR)/digest/tree
	$(call c0_stage,bank,flow/bank/clock_tree.tcl,INPUT_DB=$< SDC=$(BANK_DIR)/1_synth.sdc FAST_LIB_FILES="$(FAST_LIB_FILES)")

# Tree cells at B0's places, and the chains by leaf
$(C0_BANK_DIR)/4_2_scan_stitch.odb: $(C0_BANK_DIR)/4_1_clock_tree.odb $(B0_BANK_DIR)/6_final.def $(C0_BANK_SDC) $(C0_BANK_DIR)/digest/stitch
	$(call c0_stage,bank,flow/c0/scan_stitch.tcl,INPUT_DB=$< SDC=$(C0_BANK_SDC) TREE_DEF=$(B0_BANK_DIR)/6_final.def \
	    CHAIN_FILE_IN=$(BANK_DIR)/scan_chains.tsv CHAIN_FILE=$(C0_BANK_DIR)/scan_chains.tsv \
	    LEAF_FILE=$(C0_BANK_DIR)/scan_leaves.tsv FIRST_PORT=0)

$(C0_BANK_DIR)/4_3_tree_repair.odb: $(C0_BANK_DIR)/4_2_scan_stitch.odb $(C0_BANK_DIR)/digest/repair
	$(call c0_stage,bank,flow/c0/tree_repair.tcl,INPUT_DB=$< $(c0_bank_files) $(C0_BANK_MARGINS))

$(C0_BANK_DIR)/5_1_global_route.odb: $(C0_BANK_DIR)/4_3_tree_repair.odb $(C0_BANK_DIR)/digest/route
	$(call c0_stage,bank,flow/c0/bank_global_route.tcl,INPUT_DB=$< $(c0_bank_files))

$(C0_BANK_DIR)/5_2_clock_wires.odb: $(C0_BANK_DIR)/5_1_global_route.odb $(B0_BANK_DIR)/6_final.def $(C0_BANK_DIR)/digest/wires
	@mkdir -p $(@D)/logs
	@INPUT_DB=$< OUTPUT_DEF=$(C0_BANK_DIR)/5_1_global_route.def $(PNR_RUN) flow/c0/design_def.tcl > $(C0_BANK_DIR)/logs/5_1_global_route_def.log 2>&1 \
	    || { tail -n 20 $(C0_BANK_DIR)/logs/5_1_global_route_def.log; exit 1; }
	@python3 flow/c0/clock_wires.py $(C0_BANK_DIR)/5_1_global_route.def $(B0_BANK_DIR)/6_final.def $(C0_BANK_DIR)/5_2_clock_wires.def \
	    > $(C0_BANK_DIR)/logs/5_2_clock_wires_def.log 2>&1 || { cat $(C0_BANK_DIR)/logs/5_2_clock_wires_def.log; rm -f $@; exit 1; }
	$(call c0_stage,bank,flow/c0/clock_wires.tcl,INPUT_DEF=$(C0_BANK_DIR)/5_2_clock_wires.def $(c0_bank_files) LEF_FILES="$(LEF_FILES)" \
	    SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 LAYER_ADJUSTMENTS='M2-M4 0.25 M5 0.15 M6 0.10')

# The splice on a copy of B0's DEF with one clock pin changed, which must fail
c0_clock_wires_case_command = sed -f $$case $(B0_BANK_DIR)/6_final.def > $(CHECK_DIR)/cases/c0_clock_wires.def \
    && python3 flow/c0/clock_wires.py $(C0_BANK_DIR)/5_1_global_route.def $(CHECK_DIR)/cases/c0_clock_wires.def \
    $(CHECK_DIR)/cases/c0_clock_wires_out.def

.PHONY: c0-clock-wires-broken
c0-clock-wires-broken: $(C0_BANK_DIR)/5_2_clock_wires.odb
	$(call fail_on_cases,tests/cases/c0_clock_wires_*.sed,c0_clock_wires_case_command)

$(C0_BANK_DIR)/5_3_detail_route.odb: $(C0_BANK_DIR)/5_2_clock_wires.odb $(C0_BANK_DIR)/digest/detail
	$(call c0_stage,bank,flow/bank/detail_route.tcl,INPUT_DB=$< $(c0_bank_files))

$(C0_BANK_DIR)/5_4_hold_eco.odb: $(C0_BANK_DIR)/5_3_detail_route.odb $(C0_BANK_DIR)/digest/hold
	$(call c0_stage,bank,flow/c0/hold_eco.tcl,INPUT_DB=$< $(c0_bank_files) $(C0_BANK_MARGINS))

$(C0_BANK_DIR)/5_5_fill.odb: $(C0_BANK_DIR)/5_4_hold_eco.odb $(C0_BANK_DIR)/digest/fill
	$(call c0_stage,bank,flow/bank/fill.tcl,INPUT_DB=$< $(c0_bank_files))

$(C0_BANK_DIR)/6_final.odb: $(C0_BANK_DIR)/5_5_fill.odb $(C0_BANK_DIR)/digest/fill
	$(call c0_stage,bank,flow/bank/final.tcl,INPUT_DB=$< $(c0_bank_files) OUTPUT_DEF=$(C0_BANK_DIR)/6_final.def \
	    OUTPUT_NETLIST=$(C0_BANK_DIR)/6_final.v OUTPUT_SPEF=$(C0_BANK_DIR)/6_final.spef)

$(C0_BANK_DIR)/6_final.def $(C0_BANK_DIR)/6_final.v $(C0_BANK_DIR)/6_final.spef: $(C0_BANK_DIR)/6_final.odb
	@:

$(C0_BANK_DIR)/6_final.gds: $(C0_BANK_DIR)/6_final.def flow/common/merge_gds.py
	@echo "hiu_bank: C0 GDS"
	@python3 flow/common/merge_gds.py --def $< --top hiu_bank --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LEF_FILES) --gds $(BANK_GDS_FILES) --empty fakeram_256x128 --out $@ \
	    > $(C0_BANK_DIR)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(C0_BANK_DIR)/logs/6_final_gds.log; rm -f $@; exit 1; }

$(C0_BANK_DIR)/hiu_bank.lef: $(C0_BANK_DIR)/6_final.odb flow/bank/abstract.tcl
	@echo "hiu_bank: C0 abstract"
	@INPUT_DB=$< OUTPUT_LEF=$@.new OUTPUT_SHAPES_LEF=$(C0_BANK_DIR)/hiu_bank_shapes.lef.new DESIGN=hiu_bank SDC=$(C0_BANK_SDC) \
	    $(PNR_RUN) flow/bank/abstract.tcl > $(C0_BANK_DIR)/logs/abstract.log 2>&1 \
	    || { tail -n 30 $(C0_BANK_DIR)/logs/abstract.log; rm -f $@.new; exit 1; }
	@$(call replace_if_changed,$@); $(call replace_if_changed,$(C0_BANK_DIR)/hiu_bank_shapes.lef)

$(C0_BANK_DIR)/hiu_bank_shapes.lef: $(C0_BANK_DIR)/hiu_bank.lef

# Views at 1.000 ns from the correlated stage, each corner in a session of its own
.PHONY: c0-bank-correlated
c0-bank-correlated: $(C0_BANK_DIR)/6_final.odb
	@$(MAKE) --no-print-directory correlate-bank-views CORRELATE_BANK_DIR=$(C0_BANK_DIR) CORRELATE_CORE_PERIOD=$(C0_CORE_PERIOD)

$(C0_BANK_DIR)/hiu_bank_%.lib: c0-bank-correlated
	@cmp -s $(C0_BANK_DIR)/correlate/hiu_bank_$*.lib $@ || cp $(C0_BANK_DIR)/correlate/hiu_bank_$*.lib $@

C0_BANK_VIEWS := $(foreach corner,slow fast typical,$(C0_BANK_DIR)/hiu_bank_$(corner).lib)

.PHONY: c0-bank
c0-bank: $(C0_BANK_DIR)/6_final.gds $(C0_BANK_DIR)/hiu_bank.lef $(C0_BANK_VIEWS)

# Top
# The tree is built as A0 built it, on A0's bank views; the stages behind it
# time the top with the C0 bank's views. The banks then take the C0 bank's
# abstract, whose pins and outline must be A0's, since they are frozen; its
# obstructions are the C0 bank's own metal along the edges.
C0_TOP_SDC := $(C0_DIR)/hiu_top_func.sdc
C0_TOP_BANK_LEF := $(C0_TOP_DIR)/hiu_bank.lef
c0_top_files = SDC=$(C0_TOP_SDC) LIB_FILES="$(LIB_FILES) $(C0_BANK_DIR)/hiu_bank_slow.lib" \
    FAST_LIB_FILES="$(call corner_lib_files,FF) $(C0_BANK_DIR)/hiu_bank_fast.lib"

$(C0_TOP_BANK_LEF): $(C0_BANK_DIR)/hiu_bank.lef $(C0_BANK_DIR)/hiu_bank_shapes.lef flow/top/bank_abstract.tcl
	@mkdir -p $(@D)
	tclsh flow/top/bank_abstract.tcl $(C0_BANK_DIR)/hiu_bank.lef $(C0_BANK_DIR)/hiu_bank_shapes.lef $@.new
	@$(call replace_if_changed,$@)
	@python3 flow/c0/same_abstract.py $(TOP_BANK_LEF) $@

# The comparison on a copy with one pin moved, which must fail
c0_abstract_case_command = sed -f $$case $(C0_TOP_BANK_LEF) > $(CHECK_DIR)/cases/c0_abstract.lef \
    && python3 flow/c0/same_abstract.py $(TOP_BANK_LEF) $(CHECK_DIR)/cases/c0_abstract.lef

.PHONY: c0-abstract-broken
c0-abstract-broken: $(C0_TOP_BANK_LEF)
	$(call fail_on_cases,tests/cases/c0_abstract_*.sed,c0_abstract_case_command)

# The same abstract under a library name of its own, so that a database that
# holds A0's can take it in beside it
$(C0_TOP_DIR)/hiu_bank_c0.lef: $(C0_TOP_BANK_LEF)
	@if ! cmp -s $< $@; then cp $< $@; fi

c0_top_tree := flow/c0/top_clock_tree.tcl flow/top/open_corners.tcl
c0_top_stitch := flow/c0/scan_stitch.tcl
c0_top_repair := flow/c0/tree_repair.tcl flow/top/open_corners.tcl
c0_top_route := flow/c0/top_global_route.tcl flow/c0/route_check.tcl flow/top/open_corners.tcl
c0_top_wires := flow/c0/design_def.tcl flow/c0/clock_wires.py flow/c0/clock_wires.tcl flow/c0/route_check.tcl
c0_top_detail := flow/top/detail_route.tcl flow/top/open_corners.tcl
c0_top_hold := flow/c0/hold_eco.tcl
c0_top_fill := flow/top/fill.tcl flow/top/final.tcl flow/top/open_corners.tcl
c0_top_gaps := flow/top/gap_eco.tcl flow/top/open_corners.tcl

$(C0_TOP_DIR)/digest/%: FORCE
	$(call c0_digest,$(C0_COMMON) $(C0_HOOKS) $(c0_top_$*),$(C0_TOP_TREE_MARGINS) $(C0_TOP_ROUTE_MARGINS) $(C0_TOP_HOLD_INPUTS))

$(C0_TOP_DIR)/digest/bank: $(C0_TOP_BANK_LEF) $(C0_BANK_VIEWS) FORCE
	$(write_digest)

$(C0_TOP_DIR)/4_1_clock_tree.odb: $(TOP_DIR)/4_1_bumps.odb $(TOP_DIR)/1_synth.sdc $(BANK_VIEWS) $(C0_TOP_DIR)/hiu_bank_c0.lef \
    $(C0_TOP_DIR)/digest/tree
	$(call c0_stage,top,flow/c0/top_clock_tree.tcl,INPUT_DB=$< SDC=$(TOP_DIR)/1_synth.sdc $(top_corners) \
	    BANK_LEF=$(C0_TOP_DIR)/hiu_bank_c0.lef)

$(C0_TOP_DIR)/4_2_scan_stitch.odb: $(C0_TOP_DIR)/4_1_clock_tree.odb $(B0_TOP_DIR)/6_final.def $(C0_TOP_SDC) $(C0_TOP_DIR)/digest/bank $(C0_TOP_DIR)/digest/stitch
	$(call c0_stage,top,flow/c0/scan_stitch.tcl,INPUT_DB=$< $(c0_top_files) TREE_DEF=$(B0_TOP_DIR)/6_final.def \
	    CHAIN_FILE_IN=$(TOP_DIR)/scan_chains.tsv CHAIN_FILE=$(C0_TOP_DIR)/scan_chains.tsv \
	    LEAF_FILE=$(C0_TOP_DIR)/scan_leaves.tsv FIRST_PORT=$(TOP_FIRST_PORT))

$(C0_TOP_DIR)/4_3_tree_repair.odb: $(C0_TOP_DIR)/4_2_scan_stitch.odb $(C0_TOP_DIR)/digest/repair
	$(call c0_stage,top,flow/c0/tree_repair.tcl,INPUT_DB=$< $(c0_top_files) $(C0_TOP_TREE_MARGINS) $(C0_TOP_HOLD_INPUTS))

$(C0_TOP_DIR)/5_1_global_route.odb: $(C0_TOP_DIR)/4_3_tree_repair.odb $(C0_TOP_DIR)/digest/route
	$(call c0_stage,top,flow/c0/top_global_route.tcl,INPUT_DB=$< $(c0_top_files) $(C0_TOP_ROUTE_MARGINS))

$(C0_TOP_DIR)/5_2_clock_wires.odb: $(C0_TOP_DIR)/5_1_global_route.odb $(B0_TOP_DIR)/6_final.def $(C0_TOP_DIR)/digest/wires
	@mkdir -p $(@D)/logs
	@INPUT_DB=$< OUTPUT_DEF=$(C0_TOP_DIR)/5_1_global_route.def $(PNR_RUN) flow/c0/design_def.tcl > $(C0_TOP_DIR)/logs/5_1_global_route_def.log 2>&1 \
	    || { tail -n 20 $(C0_TOP_DIR)/logs/5_1_global_route_def.log; exit 1; }
	@python3 flow/c0/clock_wires.py $(C0_TOP_DIR)/5_1_global_route.def $(B0_TOP_DIR)/6_final.def $(C0_TOP_DIR)/5_2_clock_wires.def \
	    > $(C0_TOP_DIR)/logs/5_2_clock_wires_def.log 2>&1 || { cat $(C0_TOP_DIR)/logs/5_2_clock_wires_def.log; rm -f $@; exit 1; }
	$(call c0_stage,top,flow/c0/clock_wires.tcl,INPUT_DEF=$(C0_TOP_DIR)/5_2_clock_wires.def $(c0_top_files) LEF_FILES="$(LEF_FILES) $(C0_TOP_DIR)/hiu_bank_c0.lef" \
	    SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENTS='M2-M3 0.10 M4-M7 0.0')

$(C0_TOP_DIR)/5_3_detail_route.odb: $(C0_TOP_DIR)/5_2_clock_wires.odb $(C0_TOP_DIR)/digest/detail
	$(call c0_stage,top,flow/top/detail_route.tcl,INPUT_DB=$< $(c0_top_files))

$(C0_TOP_DIR)/5_4_hold_eco.odb: $(C0_TOP_DIR)/5_3_detail_route.odb $(C0_TOP_DIR)/digest/hold
	$(call c0_stage,top,flow/c0/hold_eco.tcl,INPUT_DB=$< $(c0_top_files) $(C0_TOP_TREE_MARGINS) $(C0_TOP_HOLD_INPUTS))

$(C0_TOP_DIR)/5_5_fill.odb: $(C0_TOP_DIR)/5_4_hold_eco.odb $(C0_TOP_DIR)/digest/fill
	$(call c0_stage,top,flow/top/fill.tcl,INPUT_DB=$< $(c0_top_files))

# Signal wires kept 25 nm from the supply landings' and the banks' short
# edges, as in A0's top
$(C0_TOP_DIR)/5_6_gap_eco.odb: $(C0_TOP_DIR)/5_5_fill.odb $(C0_BANK_DIR)/hiu_bank_shapes.lef $(C0_TOP_DIR)/digest/gaps
	$(call c0_stage,top,flow/top/gap_eco.tcl,INPUT_DB=$< $(c0_top_files) BANK_SHAPES_LEF=$(C0_BANK_DIR)/hiu_bank_shapes.lef)

$(C0_TOP_DIR)/6_final.odb: $(C0_TOP_DIR)/5_6_gap_eco.odb $(C0_TOP_DIR)/digest/fill
	$(call c0_stage,top,flow/top/final.tcl,INPUT_DB=$< $(c0_top_files) OUTPUT_DEF=$(C0_TOP_DIR)/6_final.def \
	    OUTPUT_NETLIST=$(C0_TOP_DIR)/6_final.v OUTPUT_SPEF=$(C0_TOP_DIR)/6_final.spef)

$(C0_TOP_DIR)/6_final.def $(C0_TOP_DIR)/6_final.v $(C0_TOP_DIR)/6_final.spef: $(C0_TOP_DIR)/6_final.odb
	@:

$(C0_TOP_DIR)/6_final.gds: $(C0_TOP_DIR)/6_final.def $(C0_BANK_DIR)/6_final.gds $(C0_TOP_BANK_LEF) flow/top/merge_gds.py
	@echo "hiu_top: C0 GDS"
	@DEF=$< OUTPUT_GDS=$@ LEF_FILES="$(LEF_FILES) $(C0_TOP_BANK_LEF)" GDS_FILES="$(TOP_GDS_FILES)" \
	    BLOCK_GDS_FILES=$(C0_BANK_DIR)/6_final.gds GDS_ALLOW_EMPTY='^fakeram_' \
	    $(PYTHON_EXE) flow/top/merge_gds.py > $(C0_TOP_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(C0_TOP_DIR)/logs/6_final_gds.log; rm -f $@; exit 1; }

.PHONY: c0-bank c0-top c0
c0-top: $(C0_TOP_DIR)/6_final.gds $(C0_TOP_DIR)/6_final.v
c0: c0-bank c0-top

# Targets of C0
# The hold-buffer report on both C0 levels, each with C0's stages and
# constraints, then its totals against the targets: at most 5,000 hold buffers
# and 76,000 standard cells in the top, and in the bank at most half of B0's
# 1,558 hold buffers outside the SRAM inputs (runs/r17_bank_hold_buffers.rst)
# and fewer standard cells than B0's 24,143.
C0_HOLD_STAGES := 4_1_clock_tree 4_2_scan_stitch 4_3_tree_repair 5_1_global_route 5_2_clock_wires 5_3_detail_route \
    5_4_hold_eco
c0_hold_bank = HOLD_LEVEL=bank HOLD_BANK_DIR=$(C0_BANK_DIR) HOLD_SDC=$(C0_BANK_SDC) HOLD_TRIALS= \
    HOLD_STAGES="$(C0_HOLD_STAGES)" HOLD_DIR=$(CHECK_DIR)/hold_buffers/c0_bank
c0_hold_top = HOLD_LEVEL=top HOLD_TOP_DIR=$(C0_TOP_DIR) HOLD_BANK_DIR=$(C0_BANK_DIR) HOLD_SDC=$(C0_TOP_SDC) HOLD_TRIALS= \
    HOLD_STAGES="$(C0_HOLD_STAGES)" HOLD_DIR=$(CHECK_DIR)/hold_buffers/c0_top
C0_BANK_TARGETS := HOLD_MAX_NON_SRAM=779 HOLD_MAX_BANK_CELLS=24142
C0_TOP_TARGETS := HOLD_MAX_BUFFERS=5000 HOLD_MAX_CELLS=76000

.PHONY: c0-hold-targets
c0-hold-targets:
	$(MAKE) --no-print-directory hold-buffer-report $(c0_hold_bank)
	$(MAKE) --no-print-directory hold-buffer-targets $(c0_hold_bank) $(C0_BANK_TARGETS)
	$(MAKE) --no-print-directory hold-buffer-report $(c0_hold_top)
	$(MAKE) --no-print-directory hold-buffer-targets $(c0_hold_top) $(C0_TOP_TARGETS)

.PHONY: c0-cases
c0-cases: c0-abstract-broken c0-clock-wires-broken

# The picture is generated: make c0-top-routed-picture writes it from C0's final DEF.
.PHONY: c0-top-routed-picture
c0-top-routed-picture: doc/images/hiu_top_c0_routed.png

doc/images/hiu_top_c0_routed.png: $(C0_TOP_DIR)/6_final.def flow/common/routed_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES) $(C0_TOP_BANK_LEF)" DEF=$< IMAGE=$(abspath $@) IMAGE_RESOLUTION=0.4 \
	    openroad -exit -no_init flow/common/routed_picture.tcl > $(C0_TOP_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -n 20 $(C0_TOP_DIR)/logs/routed_picture.log; exit 1; }
