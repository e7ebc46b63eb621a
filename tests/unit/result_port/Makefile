ROOT  := ../../..
RTL   := $(ROOT)/rtl
OUT   := $(ROOT)/build/ctrl/unit/result_port
FLAGS ?=

run:
	mkdir -p $(OUT)
	iverilog -g2005 -o $(OUT)/sim.vvp tb_result_port.v $(RTL)/result_port.v
	vvp -n $(OUT)/sim.vvp $(FLAGS) | tee $(OUT)/sim.log
	grep -q "^PASS" $(OUT)/sim.log

.PHONY: run
