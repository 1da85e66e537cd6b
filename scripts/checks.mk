# The project's own checks, each run on the design and then on a bad input that it must fail

CHECK_DIR := $(BUILD)/checks

.PHONY: own-checks
own-checks: placed-checks flat-timing utilization

# The checks that a placed design already answers
.PHONY: placed-checks
placed-checks: scan-shift reset-sim slvt-share channel-width

# Bad inputs
# Each case in tests/cases names on its first line ("# expect: TEXT") the text
# that the check's output must hold when it fails on that case. The command
# is the name of a variable that reads the case from $case.
define fail_on_cases
	@mkdir -p $(CHECK_DIR)/cases
	@cases="$(wildcard $(1))"; test -n "$$cases" || { echo "no bad input matches $(1)"; exit 1; }; \
	for case in $$cases; do \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    log=$(CHECK_DIR)/cases/$$(basename $$case).log; \
	    test -n "$$expect" || { echo "$$case names no expected failure"; exit 1; }; \
	    if ( $($(2)) ) > $$log 2>&1; then \
	        echo "the check passed the bad input $$case"; exit 1; \
	    elif ! grep -qF "$$expect" $$log; then \
	        echo "the check failed on $$case, but without '$$expect'"; tail -n 5 $$log; exit 1; \
	    else \
	        echo "fails on $$case, as it must: $$(grep -m 1 -F "$$expect" $$log | sed 's/^ERROR: [^ ]* //')"; \
	    fi; \
	done
endef

# Cell models
# The kit has models of the RVT cells alone. LVT and SLVT cells have the
# function of their RVT twins, so a netlist's simulation copy names those.
# dff.v is left out, since it defines the same flip-flops a second time.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(CELL_MODEL_DIR)/empty.v)
SRAM_MODEL := model/fakeram_256x128.sv

define check_cell_models
	@test $(words $(CELL_MODELS)) -ge 6 || { echo "cell models missing in $(CELL_MODEL_DIR)"; exit 1; }
endef

define rvt_copy
	@mkdir -p $(@D)
	@test -s $< || { echo "$< is empty"; exit 1; }
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@
endef

# Scan shift
# The netlists are variables, so that the final ones can be given, such as
#   make scan-shift SCAN_STAGE=final SCAN_BANK_NETLIST=build/hiu_bank/6_final.v SCAN_TOP_NETLIST=build/hiu_top/6_final.v
# Bank b drives top scan ports 6b to 6b+5 and the top's own chains follow from 48.
# Each set of netlists has a folder of its own (SCAN_STAGE), so that a copy
# made from one set never stands in for the other.
SCAN_STAGE ?= placed
SCAN_DIR := $(CHECK_DIR)/scan_$(SCAN_STAGE)
SCAN_BANK_NETLIST ?= $(BANK_DIR)/3_3_detail_place.v
SCAN_TOP_NETLIST ?= $(CHECK_DIR)/hiu_top_placed.v
SCAN_BANK_CHAINS ?= $(BANK_DIR)/scan_chains.tsv
SCAN_TOP_CHAINS ?= $(TOP_DIR)/scan_chains.tsv
BANK_FIRST_PORTS := 0 6 12 18 24 30 36 42
TOP_FIRST_PORT := 48

# The top's placement writes no netlist, so one is written from its database.
$(CHECK_DIR)/hiu_top_placed.v: $(TOP_DIR)/3_3_detail_place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@INPUT_DB=$< OUTPUT_NETLIST=$@ LIB_FILES="$(TOP_LIB_FILES)" $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(CHECK_DIR)/hiu_top_placed.log 2>&1 || { tail -n 20 $(CHECK_DIR)/hiu_top_placed.log; rm -f $@; exit 1; }

$(SCAN_DIR)/hiu_bank.v: $(SCAN_BANK_NETLIST)
	$(rvt_copy)

$(SCAN_DIR)/hiu_top.v: $(SCAN_TOP_NETLIST)
	$(rvt_copy)

$(SCAN_DIR)/hiu_bank.expect: $(SCAN_BANK_CHAINS) scripts/scan_expect.tcl
	@mkdir -p $(@D)
	tclsh scripts/scan_expect.tcl $@ $(SCAN_BANK_CHAINS) 0

$(SCAN_DIR)/hiu_top.expect: $(SCAN_TOP_CHAINS) $(SCAN_BANK_CHAINS) scripts/scan_expect.tcl
	@mkdir -p $(@D)
	tclsh scripts/scan_expect.tcl $@ $(SCAN_TOP_CHAINS) $(TOP_FIRST_PORT) \
	    $(foreach port,$(BANK_FIRST_PORTS),$(SCAN_BANK_CHAINS) $(port))

# $(call scan_files,TESTBENCH,NETLISTS): the file list of one run
scan_files = printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(2) tests/scan/scan_shift_check.sv tests/scan/$(1).sv

# Each level shifts twice, with the ring clock a quarter and three quarters
# of a period behind the core clock, so that a chain that mixes the clocks
# gains or loses a stage in one of the runs.
SCAN_RING_DELAYS := 2.5 7.5

# $(call scan_sim,FILE_LIST,LEVEL,DELAY)
scan_sim = $(call sim_run,$(1),$(2)_scan_tb,1,+expect=$(SCAN_DIR)/$(2).expect +ring_delay=$(3))

# $(call scan_run,LEVEL,NETLISTS): a run passes on exit 0 with its SCAN PASS line
define scan_run
	$(check_cell_models)
	@$(call scan_files,$(1)_scan_tb,$(2)) > $(SCAN_DIR)/$(1).f
	@for delay in $(SCAN_RING_DELAYS); do \
	    log=$(SCAN_DIR)/$(1)_$$delay.log; \
	    echo "$(1): scan shift, ring clock $$delay ns behind"; \
	    $(call scan_sim,$(SCAN_DIR)/$(1).f,$(1),$$delay) > $$log 2>&1; status=$$?; \
	    grep -h "^SCAN" $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $$log; then \
	        grep -v " 0 mismatches" $$log | tail -n 20; exit 1; fi; \
	done
endef

.PHONY: scan-shift scan-shift-bank scan-shift-top scan-shift-broken
scan-shift: scan-shift-bank scan-shift-top scan-shift-broken

scan-shift-bank: $(SCAN_DIR)/hiu_bank.v $(SCAN_DIR)/hiu_bank.expect
	$(call scan_run,hiu_bank,$(SCAN_DIR)/hiu_bank.v)

scan-shift-top: $(SCAN_DIR)/hiu_bank.v $(SCAN_DIR)/hiu_top.v $(SCAN_DIR)/hiu_top.expect
	$(call scan_run,hiu_top,$(SCAN_DIR)/hiu_bank.v $(SCAN_DIR)/hiu_top.v)

# Each case edits a copy of the bank's netlist.
scan_broken_command = sed -f $$case $(SCAN_DIR)/hiu_bank.v > $(SCAN_DIR)/broken.v \
    && ! cmp -s $(SCAN_DIR)/hiu_bank.v $(SCAN_DIR)/broken.v \
    && $(call scan_files,hiu_bank_scan_tb,$(SCAN_DIR)/broken.v) > $(SCAN_DIR)/broken.f \
    $(foreach delay,$(SCAN_RING_DELAYS),&& $(call scan_sim,$(SCAN_DIR)/broken.f,hiu_bank,$(delay)))

scan-shift-broken: $(SCAN_DIR)/hiu_bank.v $(SCAN_DIR)/hiu_bank.expect
	$(check_cell_models)
	$(call fail_on_cases,tests/cases/scan_shift_*.sed,scan_broken_command)

# Reset in four states
# The RTL of the top with its banks, from an unknown start. Runs: both resets
# from time 0, then each reset alone after that.
RESET_DIR := $(CHECK_DIR)/reset
RESET_RTL := $(sort $(wildcard rtl/*.sv))
RESET_RUNS := both core ring

# $(call reset_files,RTL): the file list of one run
reset_files = printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(1) tests/reset/hiu_reset_tb.sv

.PHONY: reset-sim reset-sim-runs reset-sim-broken
reset-sim: reset-sim-runs reset-sim-broken

reset-sim-runs:
	$(check_cell_models)
	@mkdir -p $(RESET_DIR)
	@$(call reset_files,$(RESET_RTL)) > $(RESET_DIR)/rtl.f
	@for run in $(RESET_RUNS); do \
	    log=$(RESET_DIR)/$$run.log; \
	    $(call sim_run,$(RESET_DIR)/rtl.f,hiu_reset_tb,1,+test=$$run) > $$log 2>&1; status=$$?; \
	    grep -h "RESET" $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^RESET PASS" $$log; then tail -n 20 $$log; exit 1; fi; \
	done

# Each case edits a copy of the RTL in a scratch folder.
reset_broken_command = rm -rf $(RESET_DIR)/broken && mkdir -p $(RESET_DIR)/broken \
    && cp $(RESET_RTL) $(RESET_DIR)/broken/ \
    && sed -i -f $$case $(addprefix $(RESET_DIR)/broken/,$(notdir $(RESET_RTL))) \
    && ! diff -q rtl $(RESET_DIR)/broken > /dev/null \
    && $(call reset_files,$(addprefix $(RESET_DIR)/broken/,$(notdir $(RESET_RTL)))) > $(RESET_DIR)/broken.f \
    && $(call sim_run,$(RESET_DIR)/broken.f,hiu_reset_tb,1,+test=both)

reset-sim-broken:
	$(check_cell_models)
	$(call fail_on_cases,tests/cases/reset_*.sed,reset_broken_command)

# SLVT share
# The specification's limit, per level and over the whole block. A case
# stands in for the bank's DEF.
SLVT_LIMIT_PCT := 32
SLVT_TOP_DEF ?= $(TOP_DIR)/3_3_detail_place.def
SLVT_BANK_DEF ?= $(BANK_DIR)/3_3_detail_place.def

slvt_case_command = tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) $(SLVT_TOP_DEF) $$case

.PHONY: slvt-share
slvt-share: $(SLVT_TOP_DEF) $(SLVT_BANK_DEF)
	tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) $(SLVT_TOP_DEF) $(SLVT_BANK_DEF)
	$(call fail_on_cases,tests/cases/slvt_share_*.def,slvt_case_command)

# Channel widths
# The specification's limit on the channels between partitions. A case stands
# in for the top's DEF.
CHANNEL_LIMIT_UM := 8
CHANNEL_TOP_DEF ?= $(TOP_DIR)/3_3_detail_place.def
CHANNEL_BANK_LEF ?= $(BANK_DIR)/hiu_bank.lef

channel_case_command = tclsh scripts/channel_width.tcl $(CHANNEL_LIMIT_UM) $$case $(CHANNEL_BANK_LEF)

.PHONY: channel-width
channel-width: $(CHANNEL_TOP_DEF) $(CHANNEL_BANK_LEF)
	tclsh scripts/channel_width.tcl $(CHANNEL_LIMIT_UM) $(CHANNEL_TOP_DEF) $(CHANNEL_BANK_LEF)
	$(call fail_on_cases,tests/cases/channel_width_*.def,channel_case_command)

# Flat timing
# The top and every bank from their final netlists and parasitics, at the slow
# and fast corners, in both modes. The files are not made here, so that the
# check never starts a layout run, and a missing one fails the check. B0 is
# timed with FLAT_CORE_PERIOD=1000.
FLAT_DIR := $(CHECK_DIR)/flat_timing

# A sign-off run's own netlist and extraction, from its output folder, such as
#   make flat-timing-signoff FLAT_SIGNOFF_TOP=<top run> FLAT_SIGNOFF_BANK=<bank run> FLAT_DIR=<folder>
# Sign-off extracts once and writes that extraction under each corner's name,
# so SS.spef serves both corners here.
ifneq ($(FLAT_SIGNOFF_TOP),)
FLAT_TOP_NETLIST := $(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_TOP_SPEF := $(FLAT_SIGNOFF_TOP)/parasitics/SS.spef
endif
ifneq ($(FLAT_SIGNOFF_BANK),)
FLAT_BANK_NETLIST := $(FLAT_SIGNOFF_BANK)/layout/final.v
FLAT_BANK_SPEF := $(FLAT_SIGNOFF_BANK)/parasitics/SS.spef
endif
# Otherwise the parasitics are the correlated stage's (make correlate), which
# equal sign-off's; the final stages' own extraction gives the nets 7 to 8%
# more capacitance.
FLAT_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/correlate/hiu_top.spef
FLAT_BANK_NETLIST ?= $(BANK_DIR)/6_final.v
FLAT_BANK_SPEF ?= $(BANK_DIR)/correlate/hiu_bank.spef
FLAT_CORE_PERIOD ?=
FLAT_MODES := func shift

# Every threshold voltage, since a timing ECO may place SLVT cells
FLAT_VTS := R L SL
flat_lib_files = $(foreach vt,$(FLAT_VTS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x128.lib
FLAT_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(FLAT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# $(call flat_run,MODE,SDC,PATH_REPORT): one mode at both corners
flat_run = LEF_FILES="$(FLAT_LEF_FILES)" SLOW_LIB_FILES="$(strip $(call flat_lib_files,SS))" \
    FAST_LIB_FILES="$(strip $(call flat_lib_files,FF))" \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
    BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) \
    SDC=$(2) MODE=$(1) CORE_PERIOD=$(FLAT_CORE_PERIOD) PATH_REPORT=$(3) $(PNR_RUN) scripts/flat_timing.tcl

flat_case_command = mkdir -p $(FLAT_DIR)/cases \
    && $(call flat_run,func,$$case,$(FLAT_DIR)/cases/$$(basename $$case .sdc)_paths.rpt)

# Each mode's log and worst paths go into FLAT_DIR. Every figure line is
# shown; a mode passes only with its closing line.
define flat_timing_modes
	@mkdir -p $(FLAT_DIR)
	@missing=0; \
	for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF); do \
	    if [ ! -s $$file ]; then echo "FAIL flat timing: $$file is missing"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "flat timing cannot run before both levels are routed"; exit 1; fi
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	    log=$(FLAT_DIR)/$$mode.log; \
	    $(call flat_run,$$mode,constraints/hiu_top_$$mode.sdc,$(FLAT_DIR)/$${mode}_paths.rpt) > $$log 2>&1; status=$$?; \
	    grep -h -E "^(pass|FAIL|annotation|latency|skew|path|clock|reference|port|flat_timing)" $$log; \
	    if [ $$status -ne 0 ] || ! grep -q "^flat_timing: $$mode meets" $$log; then \
	        grep -q "^flat_timing:" $$log || tail -n 20 $$log; failed=1; fi; \
	done; \
	exit $$failed
endef

.PHONY: flat-timing flat-timing-runs flat-timing-broken flat-timing-signoff
flat-timing: flat-timing-runs flat-timing-broken

flat-timing-runs:
	$(flat_timing_modes)

flat-timing-signoff:
	@test -n "$(FLAT_SIGNOFF_TOP)" && test -n "$(FLAT_SIGNOFF_BANK)" \
	    || { echo "FAIL flat timing: FLAT_SIGNOFF_TOP and FLAT_SIGNOFF_BANK must name sign-off output folders"; exit 1; }
	$(flat_timing_modes)

flat-timing-broken:
	$(call fail_on_cases,tests/cases/flat_timing_*.sdc,flat_case_command)

# Utilization
# The bank's final layout must lie within 2 points of the specification's 56%,
# since one 5.4 um step of the outline's width moves the figure by about that.
# The DEF is not made here, so that the check never starts a layout run, and a
# missing one fails the check.
UTIL_TARGET_PCT := 56
UTIL_MARGIN_POINTS := 2
UTIL_BANK_DEF ?= $(BANK_DIR)/6_final.def
UTIL_LEF_FILES = $(FLAT_LEF_FILES)

util_run = tclsh scripts/utilization.tcl $(UTIL_TARGET_PCT) $(UTIL_MARGIN_POINTS) $(1) $(UTIL_LEF_FILES)
util_case_command = $(call util_run,$$case)

.PHONY: utilization
utilization:
	$(call util_run,$(UTIL_BANK_DEF))
	$(call fail_on_cases,tests/cases/utilization_*.def,util_case_command)

# Gaps at short edges
# Every facing pair of M1, M2 or M3 edges over the whole layout of the bank
# and of the top, each against the spacing that the two edges' lengths select
# in the design rule manual (scripts/metal_gaps.drc). The flow's deck leaves
# out gaps that touch an edge of 36 nm or less, and sign-off runs the deck on
# a share of a large die's windows alone. The GDS files are not made here, so
# that the check never starts a layout run, and a missing one fails the check.
# Each case is a few rectangles, streamed to a GDS of their own.
GAPS_DIR := $(CHECK_DIR)/metal_gaps
GAPS_THREADS ?= 4
GAPS_BANK_GDS ?= $(BANK_DIR)/6_final.gds
GAPS_TOP_GDS ?= $(TOP_DIR)/6_final.gds

# $(call gaps_run,GDS,NAME): passes on exit 0 with the PASS line
define gaps_run
	@mkdir -p $(GAPS_DIR)
	@test -s $(1) || { echo "$(1) is missing or empty"; exit 1; }
	@echo "$(2): gaps at short edges on M1 to M3, $(1)"
	@klayout -b -r scripts/metal_gaps.drc -rd input=$(1) -rd report=$(GAPS_DIR)/$(2).lyrdb -rd threads=$(GAPS_THREADS) \
	    > $(GAPS_DIR)/$(2).log 2>&1; status=$$?; \
	grep -h "^metal_gaps: " $(GAPS_DIR)/$(2).log | grep -v " 0$$"; \
	if [ $$status -ne 0 ] || ! grep -q "^metal_gaps: PASS" $(GAPS_DIR)/$(2).log; then tail -n 5 $(GAPS_DIR)/$(2).log; exit 1; fi
endef

gaps_case_command = $(PYTHON_EXE) scripts/shapes_gds.py $$case $(GAPS_DIR)/case.gds \
    && klayout -b -r scripts/metal_gaps.drc -rd input=$(GAPS_DIR)/case.gds -rd report=$(GAPS_DIR)/case.lyrdb \
    | tee $(GAPS_DIR)/case.log && grep -q "^metal_gaps: PASS" $(GAPS_DIR)/case.log

.PHONY: metal-gaps metal-gaps-broken
metal-gaps: metal-gaps-broken
	$(call gaps_run,$(GAPS_BANK_GDS),hiu_bank)
	$(call gaps_run,$(GAPS_TOP_GDS),hiu_top)

metal-gaps-broken:
	@mkdir -p $(GAPS_DIR)
	$(call fail_on_cases,tests/cases/metal_gaps_*.txt,gaps_case_command)

# Hold buffers
# A routed level's hold buffers by path class, clock gate and the stage that
# added them, read from the final layout and the stage databases before it.
# Each trial times one stage's database on that stage's own estimate without
# the buffers that it added. The databases are read, never made here, and a
# missing one fails the report, such as
#   make hold-buffer-report BUILD=<scratch> HOLD_TOP_DIR=<top build> HOLD_BANK_DIR=<bank build>
#   make hold-buffer-report BUILD=<scratch> HOLD_LEVEL=bank HOLD_BANK_DIR=<bank build>
# Another stepping names its own stages and constraints, and its trials or none, such as
#   make hold-buffer-report HOLD_LEVEL=bank HOLD_BANK_DIR=build/c0/hiu_bank HOLD_SDC=build/c0/hiu_bank_func.sdc HOLD_TRIALS= \
#       HOLD_STAGES="4_1_clock_tree 4_2_scan_stitch 4_3_tree_repair 5_1_global_route 5_2_detail_route 5_3_hold_eco 5_4_fill"
HOLD_LEVEL ?= top
HOLD_TOP_DIR ?= $(TOP_DIR)
HOLD_BANK_DIR ?= $(BANK_DIR)
HOLD_DIR ?= $(CHECK_DIR)/hold_buffers/$(HOLD_LEVEL)
hold_level_dir_top = $(HOLD_TOP_DIR)
hold_level_dir_bank = $(HOLD_BANK_DIR)
hold_level_dir = $(hold_level_dir_$(HOLD_LEVEL))
HOLD_DB ?= $(hold_level_dir)/6_final.odb
HOLD_SPEF ?= $(hold_level_dir)/6_final.spef
HOLD_SDC ?= $(hold_level_dir)/1_synth.sdc
HOLD_PATTERN := hold*

# Stages and trials
hold_stages_top := 4_2_clock_tree 5_1_global_route 5_2_detail_route 5_3_hold_eco
hold_stages_bank := 4_2_tree_repair 5_1_global_route 5_2_detail_route
hold_trials_top := 4_2_clock_tree:placement 5_1_global_route:global_routing
hold_trials_bank := 4_2_tree_repair:placement 5_1_global_route:global_routing
HOLD_STAGES ?= $(hold_stages_$(HOLD_LEVEL))
HOLD_TRIALS ?= $(hold_trials_$(HOLD_LEVEL))

# Margins (ps)
# The flow's hold margin, and what the top's hold ECO adds on its input ports.
# The bank's repair keeps 6 ps at every end and has no hold ECO.
hold_margin_top := 5
hold_margin_bank := 6
hold_port_extra_top := 10
hold_port_extra_bank := 0
HOLD_MARGIN_PS ?= $(hold_margin_$(HOLD_LEVEL))
HOLD_PORT_EXTRA_PS ?= $(hold_port_extra_$(HOLD_LEVEL))

# Libraries
# The top reads the bank's views. The bank's SRAM Liberty is in LIB_FILES and
# FAST_LIB_FILES, and its 50 ps hold on every input holds at both corners.
hold_views_top = $(HOLD_BANK_DIR)/hiu_bank_slow.lib $(HOLD_BANK_DIR)/hiu_bank_fast.lib
hold_views_bank =
hold_slow_libs_top = $(LIB_FILES) $(HOLD_BANK_DIR)/hiu_bank_slow.lib
hold_fast_libs_top = $(call corner_lib_files,FF) $(HOLD_BANK_DIR)/hiu_bank_fast.lib
hold_slow_libs_bank = $(LIB_FILES)
hold_fast_libs_bank = $(FAST_LIB_FILES)
hold_slow_libs = $(hold_slow_libs_$(HOLD_LEVEL))
hold_fast_libs = $(hold_fast_libs_$(HOLD_LEVEL))
hold_lists = $(foreach stage,$(1),$(stage) $(HOLD_DIR)/$(stage).names)

# $(call hold_run,DATABASE,PARASITICS,FOLDER,STAGES,SETTINGS): one analysis
hold_run = LEVEL=$(HOLD_LEVEL) INPUT_DB=$(1) PARASITICS=$(2) OUTPUT_DIR=$(3) STAGE_LISTS="$(call hold_lists,$(4))" \
    SDC=$(HOLD_SDC) LIB_FILES="$(strip $(hold_slow_libs))" FAST_LIB_FILES="$(strip $(hold_fast_libs))" \
    HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_MARGIN=$(HOLD_MARGIN_PS) PORT_HOLD_EXTRA=$(HOLD_PORT_EXTRA_PS) \
    $(5) $(PNR_RUN) scripts/hold_buffers.tcl

# Each case names, after its expected failure, the settings that replace the
# report's own. The cases named hold_buffers_bank_* run with HOLD_LEVEL=bank,
# the others with the top.
hold_case_command = $(call hold_run,$(HOLD_DB),$(HOLD_SPEF),$(HOLD_DIR)/case,,env $$(grep -E '^[A-Z_]+=' $$case))
hold_cases_bank = $(wildcard tests/cases/hold_buffers_bank_*.env)
hold_cases_top = $(filter-out $(hold_cases_bank),$(wildcard tests/cases/hold_buffers_*.env))

.PHONY: hold-buffer-report hold-buffer-runs hold-buffer-broken hold-buffer-targets
hold-buffer-report: hold-buffer-runs hold-buffer-broken

hold-buffer-runs:
	@case '$(HOLD_LEVEL)' in top|bank) ;; *) echo "FAIL hold buffers: HOLD_LEVEL is '$(HOLD_LEVEL)', not top or bank"; exit 1;; esac
	@mkdir -p $(HOLD_DIR)
	@missing=0; \
	for file in $(HOLD_DB) $(HOLD_SPEF) $(HOLD_SDC) $(hold_views_$(HOLD_LEVEL)) \
	    $(foreach stage,$(HOLD_STAGES),$(hold_level_dir)/$(stage).odb); do \
	    if [ ! -s $$file ]; then echo "FAIL hold buffers: $$file is missing"; missing=1; fi; \
	done; \
	exit $$missing
	@for stage in $(HOLD_STAGES); do \
	    log=$(HOLD_DIR)/$$stage.names.log; \
	    INPUT_DB=$(hold_level_dir)/$$stage.odb HOLD_PATTERN='$(HOLD_PATTERN)' OUTPUT_LIST=$(HOLD_DIR)/$$stage.names \
	        $(PNR_RUN) scripts/hold_buffer_names.tcl > $$log 2>&1 || { tail -n 10 $$log; exit 1; }; \
	    grep -h "hold buffers$$" $$log; \
	done
	@$(call hold_run,$(HOLD_DB),$(HOLD_SPEF),$(HOLD_DIR)/final,$(HOLD_STAGES)) > $(HOLD_DIR)/final.log 2>&1 \
	    || { tail -n 20 $(HOLD_DIR)/final.log; exit 1; }
	@grep -h "^hold buffers:" $(HOLD_DIR)/final.log
	@$(foreach trial,$(HOLD_TRIALS), \
	    stage=$(word 1,$(subst :, ,$(trial))); \
	    $(call hold_run,$(hold_level_dir)/$$stage.odb,$(word 2,$(subst :, ,$(trial))),$(HOLD_DIR)/$$stage,$(HOLD_STAGES),REMOVE_STAGE=$$stage) \
	        > $(HOLD_DIR)/$$stage.log 2>&1 || { tail -n 20 $(HOLD_DIR)/$$stage.log; exit 1; }; \
	    grep -h "^hold buffers: trial" $(HOLD_DIR)/$$stage.log;)

hold-buffer-broken:
	$(call fail_on_cases,$(hold_cases_$(HOLD_LEVEL)),hold_case_command)

# Targets on the totals
# The report's summary.tsv against the limits that a stepping sets, such as
#   make hold-buffer-targets HOLD_MAX_BUFFERS=5000 HOLD_MAX_CELLS=76000
# A top's summary is held to HOLD_MAX_BUFFERS and HOLD_MAX_CELLS, a bank's to
# HOLD_MAX_NON_SRAM (its buffers outside the SRAM inputs) and
# HOLD_MAX_BANK_CELLS. An empty limit is not checked, but a missing summary, or
# one with a line that does not parse or without its totals, fails.
HOLD_SUMMARY ?= $(HOLD_DIR)/final/summary.tsv
HOLD_MAX_BUFFERS ?=
HOLD_MAX_CELLS ?=
HOLD_MAX_NON_SRAM ?=
HOLD_MAX_BANK_CELLS ?=

hold_targets_awk = \
    function limit(name, value, most, variable) { \
        if (most == "") { print "hold buffer targets: " name " " value ", no limit (" variable " is empty)"; return } \
        if (most !~ /^[0-9]+$$/) { print "FAIL hold buffer targets: " variable " is " most ", not a count"; failed = 1; return } \
        if (value + 0 > most + 0) { print "FAIL hold buffer targets: " name " " value ", over the limit of " most " (" variable ")"; failed = 1; return } \
        print "pass hold buffer targets: " name " " value ", limit " most " (" variable ")" \
    } \
    function unparsed(why) { print "FAIL hold buffer targets: " summary " line " FNR " cannot be parsed (" why "): " $$0; broken = 1 } \
    /^\#/ { next } \
    !header { if ($$0 == "class\tbuffers") header = 1; else unparsed("no header"); next } \
    NF != 2 { unparsed(NF " fields"); next } \
    $$1 == "level" { if ($$2 == "top" || $$2 == "bank") level = $$2; else unparsed("no level"); next } \
    $$2 !~ /^[0-9]+$$/ { unparsed("no count"); next } \
    $$1 == "total" { total = $$2; next } \
    $$1 == "standard cells" { cells = $$2; next } \
    { classes += $$2; if ($$1 == "SRAM inputs") sram = $$2 } \
    END { \
        if (broken) exit 1; \
        if (!header || level == "" || total == "" || cells == "") { \
            print "FAIL hold buffer targets: " summary " lacks its header, total, standard cells or level"; exit 1 } \
        if (wanted != "" && level != wanted) { print "FAIL hold buffer targets: " summary " is of the " level ", not the " wanted; exit 1 } \
        if (classes != total) { print "FAIL hold buffer targets: the classes in " summary " add up to " classes ", not the total " total; exit 1 } \
        if (level == "top") { \
            limit("hold buffers", total, max_buffers, "HOLD_MAX_BUFFERS"); \
            limit("standard cells", cells, max_cells, "HOLD_MAX_CELLS") \
        } else { \
            limit("hold buffers outside the SRAM inputs", total - sram, max_non_sram, "HOLD_MAX_NON_SRAM"); \
            limit("standard cells", cells, max_bank_cells, "HOLD_MAX_BANK_CELLS") \
        } \
        exit failed \
    }

# $(call hold_targets_run,SUMMARY,LEVEL,BUFFERS,CELLS,NON_SRAM,BANK_CELLS): the level and the limits may be empty
hold_targets_run = test -s $(1) || { echo "FAIL hold buffer targets: $(1) is missing or empty"; exit 1; }; \
    awk -F '\t' -v summary=$(1) -v wanted='$(2)' \
    -v max_buffers='$(3)' -v max_cells='$(4)' -v max_non_sram='$(5)' -v max_bank_cells='$(6)' \
    '$(hold_targets_awk)' $(1)

# The cases are B0's figures and broken summaries against C0's targets.
hold_targets_case_command = $(call hold_targets_run,$$case,,5000,76000,779,24142)

hold-buffer-targets:
	@$(call hold_targets_run,$(HOLD_SUMMARY),$(HOLD_LEVEL),$(HOLD_MAX_BUFFERS),$(HOLD_MAX_CELLS),$(HOLD_MAX_NON_SRAM),$(HOLD_MAX_BANK_CELLS))
	$(call fail_on_cases,tests/cases/hold_buffer_targets_*.tsv,hold_targets_case_command)

# Trial without the spare buffers
# The report's spare buffers come out of a session of the routed layout
# before fill, whose cells are the final layout's; their nets are routed
# again and extracted, and the ends are timed. Nothing is written back.
HOLD_TRIAL_DB ?= $(HOLD_TOP_DIR)/5_3_hold_eco.odb

.PHONY: hold-buffer-trial
hold-buffer-trial:
	@test '$(HOLD_LEVEL)' = top || { echo "FAIL hold buffer trial: the trial takes the top's buffers only"; exit 1; }
	@test -s $(HOLD_DIR)/final/spare.txt || { echo "FAIL hold buffer trial: run make hold-buffer-runs first"; exit 1; }
	@INPUT_DB=$(HOLD_TRIAL_DB) SDC=$(HOLD_SDC) SPARE_LIST=$(HOLD_DIR)/final/spare.txt END_TABLE=$(HOLD_DIR)/final/ends.tsv \
	    OUTPUT_DIR=$(HOLD_DIR)/trial LIB_FILES="$(strip $(hold_slow_libs))" FAST_LIB_FILES="$(strip $(hold_fast_libs))" \
	    HOLD_MARGIN=$(HOLD_MARGIN_PS) PORT_HOLD_EXTRA=$(HOLD_PORT_EXTRA_PS) \
	    $(PNR_RUN) scripts/hold_buffer_trial.tcl > $(HOLD_DIR)/trial.log 2>&1 || { tail -n 20 $(HOLD_DIR)/trial.log; exit 1; }
	@grep -h -A 40 "^hold buffer trial:" $(HOLD_DIR)/trial.log | grep -E "^(hold buffer trial|  (fast|slow) )"
