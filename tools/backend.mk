OPENROAD := openroad
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

# an ECO round may read the parasitics folder of a sign-off run (SS.spef, FF.spef) and a file of hold pins
ECO_PARASITICS ?=
ECO_HOLD_PINS ?=
export ECO_PARASITICS ECO_HOLD_PINS

FINAL := $(BUILD)/final
BACKEND_SETUP := $(FLOW_SETUP) constraints/psb_func.sdc

.PHONY: cts route eco final views picture clock-report

cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).v
views: $(FINAL)/$(DESIGN).lef $(FINAL)/$(DESIGN).spef $(FINAL)/$(DESIGN)_slow.lib $(FINAL)/$(DESIGN)_fast.lib \
  $(FINAL)/$(DESIGN)_func.sdc $(FINAL)/$(DESIGN)_shift.sdc
picture: $(FINAL)/$(DESIGN)_layout.png
clock-report: $(FINAL)/clock.rpt

# $(call finish,PART) runs one part of flow/psb/finish.tcl in a session of its own
define finish
	@mkdir -p $(FINAL)
	FINISH_PART=$(1) $(PNR) $(PNR_OPTIONS) flow/psb/finish.tcl > $(FINAL)/finish_$(1).log 2>&1 \
	  || { tail -n 20 $(FINAL)/finish_$(1).log; exit 1; }
	@! grep -E '$(UNMATCHED_CONSTRAINT)' $(FINAL)/finish_$(1).log
endef

$(BUILD)/cts.inputs: $(BUILD)/place/$(DESIGN).odb $(BACKEND_SETUP) flow/psb/cts.tcl scripts/clock_report.tcl \
  tools/tools.mk tools/clock_balance.tcl
$(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/$(DESIGN).def &: $(BUILD)/cts.inputs
	$(call layout,cts)

$(BUILD)/route.inputs: $(BUILD)/cts/$(DESIGN).odb $(BACKEND_SETUP) flow/psb/route.tcl
$(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).def $(BUILD)/route/$(DESIGN).spef &: $(BUILD)/route.inputs
	$(call layout,route)

$(BUILD)/eco.inputs: $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).spef $(BACKEND_SETUP) flow/psb/eco.tcl \
  $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef) $(ECO_HOLD_PINS)
$(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/$(DESIGN).def &: $(BUILD)/eco.inputs
	$(call layout,eco)

$(BUILD)/final.inputs: $(BUILD)/eco/$(DESIGN).odb $(FLOW_SETUP) flow/psb/finish.tcl
$(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v &: $(BUILD)/final.inputs
	$(call finish,layout)

$(BUILD)/gds.inputs: $(FINAL)/$(DESIGN).def scripts/gds_merge.py
$(FINAL)/$(DESIGN).gds: $(BUILD)/gds.inputs
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FINAL)/$(DESIGN).def --platform $(PLATFORM_DIR) \
	  --black-box $(MACRO) --top $(DESIGN) --out $@ > $(FINAL)/gds_merge.log 2>&1 \
	  || { tail -n 20 $(FINAL)/gds_merge.log; rm -f $@; exit 1; }

$(BUILD)/abstract.inputs: $(FINAL)/$(DESIGN).odb $(FLOW_SETUP) flow/psb/finish.tcl
$(FINAL)/$(DESIGN).lef $(FINAL)/$(DESIGN).spef &: $(BUILD)/abstract.inputs
	$(call finish,abstract)

# timing models, one corner a session, from the functional constraints
$(BUILD)/model_slow.inputs $(BUILD)/model_fast.inputs: $(FINAL)/$(DESIGN).odb $(BACKEND_SETUP) flow/psb/finish.tcl \
  tools/tools.mk tools/timing_model.tcl
$(FINAL)/$(DESIGN)_%.lib: $(BUILD)/model_%.inputs
	$(call finish,$*)

# latency of the routed tree and of the port registers by interface
$(BUILD)/clocks.inputs: $(FINAL)/$(DESIGN).odb $(BACKEND_SETUP) flow/psb/finish.tcl scripts/clock_report.tcl
$(FINAL)/clock.rpt: $(BUILD)/clocks.inputs
	$(call finish,clocks)

# constraints by mode, as read on the routed tree
$(BUILD)/constraints_func.inputs $(BUILD)/constraints_shift.inputs: $(FINAL)/$(DESIGN).odb $(FLOW_SETUP) flow/psb/finish.tcl
$(BUILD)/constraints_func.inputs: constraints/psb_func.sdc
$(BUILD)/constraints_shift.inputs: constraints/psb_shift.sdc
$(FINAL)/$(DESIGN)_%.sdc: $(BUILD)/constraints_%.inputs
	$(call finish,$*)

$(BUILD)/picture.inputs: $(FINAL)/$(DESIGN).def $(FLOW_SETUP) scripts/layout_picture.tcl
$(FINAL)/$(DESIGN)_layout.png: $(BUILD)/picture.inputs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL)/$(DESIGN).def LAYOUT_PNG=$@ \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(FINAL)/picture.log 2>&1 \
	  || { tail -n 20 $(FINAL)/picture.log; exit 1; }
