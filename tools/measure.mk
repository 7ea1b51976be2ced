PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACRO ?= fakeram_256x64
MEASURE_DIR ?= build/measure
MEASURE_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
MEASURE_DEF ?= $(BUILD)/place/$(DESIGN).def
MEASURE_SPEF ?=
MEASURE_SDC ?= constraints/psb_func.sdc
MEASURE_BENCH ?= tb/psb_tb_pkg.sv tb/psb_tb.sv
MEASURE_THREADS ?= 4
MEASURE_TIMEOUT ?= 1800
SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAIN_FILE ?= $(BUILD)/place/$(DESIGN)_scan_chains.txt
RESET_NETLIST ?= $(MEASURE_NETLIST)
POWER_FROM_NS ?= 20
OPERAND_FLOPS ?= u_adder.lane_pair*.stored_*

measure_models := $(MEASURE_DIR)/models/done
measure_power := $(MEASURE_DIR)/power
measure_scan := $(MEASURE_DIR)/scan
measure_reset := $(MEASURE_DIR)/reset
measure_sim := timeout $(MEASURE_TIMEOUT) poppy sim --threads $(MEASURE_THREADS) -nospecify
measure_sta := timeout $(MEASURE_TIMEOUT) sta -no_init -no_splash -exit
measure_openroad := timeout $(MEASURE_TIMEOUT) openroad -no_init -no_splash -exit
kit_models := $(PLATFORM_DIR)/verilog/stdcell
measure_env := PLATFORM_DIR=$(PLATFORM_DIR) MACRO=$(MACRO) MEASURE_NETLIST=$(MEASURE_NETLIST) MEASURE_SPEF=$(MEASURE_SPEF) \
  MEASURE_SDC=$(MEASURE_SDC) POWER_DIR=$(measure_power) POWER_FROM_NS=$(POWER_FROM_NS) OPERAND_FLOPS='$(OPERAND_FLOPS)'

.PHONY: measure measure-cells measure-hold measure-power measure-toggles measure-scan measure-reset idle-breakdown

measure: measure-cells measure-hold measure-power measure-toggles measure-scan measure-reset idle-breakdown

# cell models
# the kit has RVT models only, so the LVT and SLVT cells get renamed copies of them
$(measure_models):
	rm -rf $(@D) && mkdir -p $(@D)
	for file in $(kit_models)/asap7sc7p5t_*_RVT_TT_*.v $(kit_models)/empty.v; do \
	  name=$$(basename $$file .v); \
	  cp $$file $(@D)/$$name.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$${name}_lvt.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(@D)/$${name}_slvt.v; \
	done
	touch $@

# the 256x128 model enrols its halves in the package of the 256x64 model, so it is compiled after it
measure_model_files = $(wildcard $(MEASURE_DIR)/models/*.v) sim/fakeram_256x64.sv \
  $(if $(filter-out fakeram_256x64,$(MACRO)),sim/$(MACRO).sv)

# cell counts, clock gating, Vt mix and utilisation
measure-cells: $(MEASURE_DEF)
	mkdir -p $(MEASURE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO=$(MACRO) MEASURE_DEF=$(MEASURE_DEF) \
	  $(measure_openroad) scripts/report_cells.tcl > $(MEASURE_DIR)/cells.log 2>&1 \
	  || { grep -E '^(FIGURE|FAIL|Error)' $(MEASURE_DIR)/cells.log; exit 1; }
	grep -E '^(FIGURE|ungated|VT|CELLS)' $(MEASURE_DIR)/cells.log

# hold buffers by class of path
measure-hold: $(MEASURE_DEF)
	mkdir -p $(MEASURE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) HOLD_DEF=$(MEASURE_DEF) \
	  $(measure_openroad) scripts/hold_buffers.tcl > $(MEASURE_DIR)/hold_buffers.log 2>&1 \
	  || { grep -E '^(FIGURE|FAIL|Error)' $(MEASURE_DIR)/hold_buffers.log; exit 1; }
	grep -E '^(HOLD|FIGURE)' $(MEASURE_DIR)/hold_buffers.log

# activity of the three power runs, bus quiet, from the netlist with a random start
$(measure_power)/%.saif: $(MEASURE_NETLIST) $(MEASURE_BENCH) $(measure_models)
	mkdir -p $(@D)
	rm -f $@ $(@D)/$*.tmp.saif
	$(measure_sim) --top psb_tb -initreg random:1 \
	  $(measure_model_files) $(MEASURE_NETLIST) $(MEASURE_BENCH) +test=$* +period_ns=$(PERIOD_NS) \
	  --activity $(@D)/$*.tmp.saif --activity-scope psb_tb.dut --activity-from $$(($(POWER_FROM_NS) * 1000)) \
	  > $(@D)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(@D)/$*.log)" != "BENCH PASS" ]; then \
	  tail -n 20 $(@D)/$*.log; echo "FAIL test=$* on $(MEASURE_NETLIST), exit $$status"; exit 1; \
	fi
	mv $(@D)/$*.tmp.saif $@

$(measure_power)/%.power: $(measure_power)/%.saif $(MEASURE_SDC) $(MEASURE_SPEF) scripts/report_power.tcl scripts/saif_activity.tcl
	$(measure_env) POWER_RUN=$* $(measure_sta) scripts/report_power.tcl > $(@D)/$*.power.log 2>&1 \
	  || { grep -E '^(run|FIGURE|FAIL|Error)' $(@D)/$*.power.log; exit 1; }
	grep -E '^(power|run|FIGURE)' $(@D)/$*.power.log > $@

measure-power: $(addprefix $(measure_power)/,workload.power idle.power quarter.power)
	cat $^
	tclsh scripts/power_ratios.tcl -config $(CONFIG) $^

measure-toggles: $(measure_power)/idle.saif $(measure_power)/quarter.saif
	$(measure_env) $(measure_sta) scripts/count_toggles.tcl > $(measure_power)/toggles.log 2>&1 \
	  || { grep -E '^(run|FIGURE|FAIL|Error)' $(measure_power)/toggles.log; exit 1; }
	grep -E '^([0-9]|run|FIGURE|TOGGLES)' $(measure_power)/toggles.log

# idle power by clock-tree group, against the idle figure
$(MEASURE_DIR)/idle_breakdown.txt: $(measure_power)/idle.saif $(MEASURE_SDC) $(MEASURE_SPEF) scripts/idle_breakdown.tcl \
  scripts/saif_activity.tcl
	$(measure_env) POWER_RUN=idle $(measure_sta) scripts/idle_breakdown.tcl > $(MEASURE_DIR)/idle_breakdown.log 2>&1 \
	  || { grep -E '^(run|GROUP|TOTAL|FIGURE|unclassed|FAIL|Error)' $(MEASURE_DIR)/idle_breakdown.log; exit 1; }
	grep -E '^(idle|run|GROUP|TOTAL|macros|[0-9]+ |FIGURE|BREAKDOWN)' $(MEASURE_DIR)/idle_breakdown.log > $@

idle-breakdown: $(MEASURE_DIR)/idle_breakdown.txt
	cat $<

# scan flush at the shift clock
$(measure_scan)/chains.hex: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	mkdir -p $(@D)
	rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO=$(MACRO) MEASURE_NETLIST=$(SCAN_NETLIST) SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) SCAN_TABLE=$@ \
	  $(measure_openroad) scripts/scan_chains.tcl > $(@D)/chains.log 2>&1 \
	  || { grep -E '^(chain|FAIL|Error)' $(@D)/chains.log; rm -f $@; exit 1; }

measure-scan: $(measure_scan)/chains.hex $(measure_models)
	grep -E '^(chain|FIGURE)' $(measure_scan)/chains.log
	$(measure_sim) --top psb_scan_flush_tb \
	  $(measure_model_files) $(SCAN_NETLIST) scripts/scan_flush_tb.sv +chains=$< \
	  > $(measure_scan)/flush.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(measure_scan)/flush.log)" != "SCAN FLUSH PASS" ]; then \
	  tail -n 20 $(measure_scan)/flush.log; echo "FAIL scan flush of $(SCAN_NETLIST), exit $$status"; exit 1; \
	fi
	tail -n 17 $(measure_scan)/flush.log

# control outputs after reset, four states from X
measure-reset: $(RESET_NETLIST) $(measure_models)
	mkdir -p $(measure_reset)
	$(measure_sim) --top psb_reset_check_tb \
	  $(measure_model_files) $(RESET_NETLIST) scripts/reset_check_tb.sv \
	  > $(measure_reset)/reset.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(measure_reset)/reset.log)" != "RESET CHECK PASS" ]; then \
	  tail -n 12 $(measure_reset)/reset.log; echo "FAIL reset check of $(RESET_NETLIST), exit $$status"; exit 1; \
	fi
	tail -n 2 $(measure_reset)/reset.log
