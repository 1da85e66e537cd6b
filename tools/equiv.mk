# Equivalence of a level's netlists with its RTL, by eqcheck
#
#   make equiv-bank                          the bank's synthesized netlist
#   make build/hiu_bank/NAME.equiv           any netlist build/hiu_bank/NAME.v, such as the layout's last
#   make equiv-top                           the top's synthesized netlist, banks as black boxes

EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

# Every threshold voltage, since repair in the layout may use any of them
EQUIV_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*)) \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

equiv_boxes_hiu_top := --blackbox hiu_bank

# Reference
# The RTL as words. The scan outputs are tied low in the RTL and driven by the
# chains in a layout, so they are left out of the proof on both sides.
$(BUILD)/%/reference/ref.v: $(BUILD)/%/synth_inputs.sha256
	@mkdir -p $(@D)
	@$(SYNTH) ref --top $* $(equiv_boxes_$*) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $@ --findings $@.findings $(SYNTH_RTL) > $(@D)/ref.log 2>&1 \
	    || { tail -n 20 $(@D)/ref.log; rm -f $@; exit 1; }

# Proof
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with its inputs one level below. The synthesis stages
# guide the search. Exit 0 is the only pass.
define prove_netlist
	@rm -rf $(@:.equiv=.equiv.d) $@
	@mkdir -p $(@:.equiv=.equiv.d)/in
	@cp $(BUILD)/$(1)/reference/ref.v $(BUILD)/$(1)/reference/ref.v.boxes $(@:.equiv=.equiv.d)/in/
	@python3 scripts/drop_outputs.py --top $(1) --port scan_out $(@:.equiv=.v) $(@:.equiv=.equiv.d)/in/net.v
	@cp -r $(BUILD)/$(1)/synth_stages $(@:.equiv=.equiv.d)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; } > $(@:.equiv=.equiv.d)/job.yaml
	@echo "$(1): equivalence of $(notdir $(@:.equiv=.v))"
	@cd $(realpath $(BUILD))/$(1)/$(notdir $(@:.equiv=.equiv.d)) && start=$$(date +%s); \
	    $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    echo "exit $$status after $$(( $$(date +%s) - start )) s" >> eqcheck.log; \
	    grep -h "Verdict" eqcheck.log; tail -n 1 eqcheck.log; \
	    if [ $$status -ne 0 ]; then exit 1; fi
	@cp $(@:.equiv=.equiv.d)/eqcheck.log $@
endef

comma := ,

.PRECIOUS: $(BUILD)/%/reference/ref.v

# Digests of netlists and references, rewritten only when their content
# changes, so that a netlist written again unchanged is not proved again
$(BUILD)/%.v.sha256: $(BUILD)/%.v FORCE
	@sha256sum < $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PRECIOUS: $(BUILD)/%.v.sha256

$(BUILD)/hiu_bank/%.equiv: $(BUILD)/hiu_bank/%.v.sha256 $(BUILD)/hiu_bank/reference/ref.v.sha256 | $(BUILD)/hiu_bank/1_synth.v
	$(call prove_netlist,hiu_bank)

$(BUILD)/hiu_top/%.equiv: $(BUILD)/hiu_top/%.v.sha256 $(BUILD)/hiu_top/reference/ref.v.sha256 | $(BUILD)/hiu_top/1_synth.v
	$(call prove_netlist,hiu_top)

# A netlist with one gate changed, which the proof must refuse
$(BUILD)/hiu_bank/gate_swapped.v: $(BUILD)/hiu_bank/1_synth.v tests/cases/equiv_gate_swapped.sed
	@sed -f tests/cases/equiv_gate_swapped.sed $< > $@
	@if cmp -s $< $@; then echo "the broken case changed nothing"; rm -f $@; exit 1; fi

.PHONY: equiv equiv-bank equiv-top equiv-broken
equiv: equiv-bank equiv-top equiv-broken
equiv-bank: $(BUILD)/hiu_bank/1_synth.equiv
equiv-top: $(BUILD)/hiu_top/1_synth.equiv
equiv-broken: $(BUILD)/hiu_bank/gate_swapped.v
	@if $(MAKE) --no-print-directory $(BUILD)/hiu_bank/gate_swapped.equiv; then \
	    echo "equivalence passed a netlist with a swapped gate"; exit 1; \
	else echo "equivalence refuses the netlist with a swapped gate, as it must"; fi
