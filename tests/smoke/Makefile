ROOT  := ../..
OUT   := $(ROOT)/build/ctrl/smoke
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FLAGS ?=

MODELS := $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v

run: smoke concurrent

smoke concurrent:
	mkdir -p $(OUT)
	iverilog -g2005 -gno-specify -DFUNCTIONAL -o $(OUT)/$@.vvp tb_$@.v $(ROOT)/rtl/*.v $(MODELS)
	vvp -n $(OUT)/$@.vvp $(FLAGS) | tee $(OUT)/$@.log
	grep -q "^PASS" $(OUT)/$@.log

.PHONY: run smoke concurrent
