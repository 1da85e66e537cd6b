# Synthesis of the bank and of the top, each flat, with gatesyn

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RTL = $(sort $(wildcard rtl/*.sv))

# Threshold voltages, slow corner; SLVT is left to the timing ECO
SYNTH_VTS ?= RVT LVT

# Parameters of the bank for a trial build, such as REGIONS=76; the RTL's
# defaults hold when it is empty.
BANK_PARAMETERS ?=

# The top reads the bank as a black box, or as a macro once the bank's timing
# view is given here.
BANK_TIMING_LIB ?=

# Inputs by content
# The digest is rewritten only when the files, the settings or the program
# change, so touching a file without changing it starts no synthesis.
$(BUILD)/%/synth_inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; \
	   echo "$(SYNTH_VTS) | $(synth_boxes_$*) | $(synth_libs_$*) | $(synth_parameters_$*)"; \
	   cat $(SYNTH_RTL) constraints/$*_func.sdc $(SYNTH_SCRIPT) $(synth_libs_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

synth_boxes_hiu_top := $(if $(BANK_TIMING_LIB),,hiu_bank)
synth_libs_hiu_top := $(BANK_TIMING_LIB)
synth_parameters_hiu_bank := $(BANK_PARAMETERS)

# Netlist
$(BUILD)/%/1_synth.v: $(BUILD)/%/synth_inputs.sha256
	@mkdir -p $(@D)/logs
	@echo "$*: synthesis"
	@$(SYNTH) $(SYNTH_SCRIPT) $* constraints/$*_func.sdc $(@D) $(THREADS) "$(SYNTH_VTS)" \
	    "$(synth_boxes_$*)" "$(synth_libs_$*)" "$(synth_parameters_$*)" > $(@D)/logs/1_synth.log 2>&1 \
	    || { tail -n 30 $(@D)/logs/1_synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(@D)/logs/1_synth.log

# The constraints that the layout reads next: the functional mode, as written
$(BUILD)/%/1_synth.sdc: constraints/%_func.sdc
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; fi

.PRECIOUS: $(BUILD)/%/synth_inputs.sha256 $(BUILD)/%/1_synth.v

.PHONY: synth synth-bank synth-top FORCE
FORCE:
synth: synth-bank synth-top
synth-bank: $(BUILD)/hiu_bank/1_synth.v $(BUILD)/hiu_bank/1_synth.sdc
synth-top: $(BUILD)/hiu_top/1_synth.v $(BUILD)/hiu_top/1_synth.sdc
