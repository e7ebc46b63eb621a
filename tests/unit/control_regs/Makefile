ROOT  := ../../..
RTL   := $(ROOT)/rtl
OUT   := $(ROOT)/build/ctrl/unit/control_regs
FLAGS ?=

run:
	mkdir -p $(OUT)
	iverilog -g2005 -o $(OUT)/sim.vvp tb_control_regs.v $(RTL)/control_regs.v $(RTL)/sync_2ff.v
	vvp -n $(OUT)/sim.vvp $(FLAGS) | tee $(OUT)/sim.log
	grep -q "^PASS" $(OUT)/sim.log

.PHONY: run
