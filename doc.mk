# LAYOUT PICTURE
LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS = $(LEF_DIR)/sg13g2_tech.lef $(LEF_DIR)/sg13g2_stdcell.lef $(LEF_DIR)/sg13g2_io.lef \
	$(LEF_DIR)/bondpad_70x70.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist.lef

.PHONY: figures

figures: $(RESULTS)/6_final.def
	$(PYTHON_EXE) scripts/layout_picture.py $< doc/figures/atrato_routed.png $(addprefix --lef ,$(PICTURE_LEFS))

# IR DROP MAPS
SIGNOFF_OUT ?= build/signoff/atrato
IR_LAYOUT ?= $(SIGNOFF_OUT)/layout/final.def
IR_MAP_DIR ?= doc/figures
SRAM_LEFS = $(filter $(SRAM_LEF_DIR)/%,$(PICTURE_LEFS))

.PHONY: ir-maps

ir-maps:
	$(PYTHON_EXE) scripts/ir_map.py $(SIGNOFF_OUT) $(IR_LAYOUT) $(IR_MAP_DIR) $(addprefix --lef ,$(SRAM_LEFS))

# CLOCK GATES: each gate (red), the flip-flops behind gates (blue) and the free ones (grey)
.PHONY: gate-picture

gate-picture: $(RESULTS)/6_final.def
	python3 scripts/gate_picture.py $< doc/figures/clock_gates.png $(addprefix --lef ,$(SRAM_LEFS))
