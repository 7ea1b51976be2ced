SIM := poppy
SIM_TEST ?= workload
SIM_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: sim sim-lane

# one bench run in the four-state simulator (the sign-off command runs the same bench in Verilator)
sim:
	@mkdir -p $(BUILD)/sim
	$(SIM) sim --threads 4 --cache $(BUILD)/sim/cache --top psb_tb -f rtl/files.f sim/fakeram_256x64.sv \
	  $(SIM_CELLS) tb/psb_tb_pkg.sv tb/psb_tb.sv +test=$(SIM_TEST) +period_ns=0.943

# the adder lane against the reference model's vectors
sim-lane:
	$(SIM) sim $(SIM_CELLS) rtl/psb_clock_gate.sv rtl/psb_fp32_add.sv tb/unit/psb_fp32_add_tb.sv \
	  --top psb_fp32_add_tb --seed 1
