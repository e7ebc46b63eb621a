ROOT  := ../../..
RTL   := $(ROOT)/rtl
OUT   := $(ROOT)/build/ctrl/unit/bist_port
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FLAGS ?=

run:
	mkdir -p $(OUT)
	iverilog -g2005 -DFUNCTIONAL -o $(OUT)/sim.vvp tb_bist_port.v \
		$(RTL)/bist_port.v $(RTL)/transpose_buffer.v $(RTL)/sram_512x32.v \
		$(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	vvp -n $(OUT)/sim.vvp $(FLAGS) | tee $(OUT)/sim.log
	grep -q "^PASS" $(OUT)/sim.log

.PHONY: run
