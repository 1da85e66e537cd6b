# Layout of the top, on the bank's abstract; flow/flow.mk has the stage rule

TOP_DIR := $(BUILD)/hiu_top

$(TOP_DIR)/digest/%: flow/top/%.tcl $(BANK_COMMON) FORCE
	$(write_digest)

# Outline, banks, grid and pins
TOP_LEF_FILES = $(LEF_FILES) $(BANK_DIR)/hiu_bank.lef

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/digest/netlist $(TOP_DIR)/digest/floorplan $(BANK_DIR)/hiu_bank.lef
	$(call run_stage,top,floorplan,LEF_FILES="$(TOP_LEF_FILES)")

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/digest/pdn
	$(call run_stage,top,pdn,INPUT_DB=$<)

$(TOP_DIR)/2_3_pins.odb: $(TOP_DIR)/2_2_pdn.odb $(TOP_DIR)/digest/pins
	$(call run_stage,top,pins,INPUT_DB=$< OUTPUT_DEF=$(TOP_DIR)/2_3_pins.def)

.PHONY: top-floorplan
top-floorplan: $(TOP_DIR)/2_3_pins.odb
