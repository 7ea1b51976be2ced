SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

PNR_OPTIONS := -threads $(THREADS) -no_splash -exit
EQUIV_WALL_S := 900

# STA's words for a constraint that names nothing, and gatesyn's for a line of an SDC file that it could not run
UNMATCHED_CONSTRAINT := \[WARNING STA-[0-9]+\] .*(not found|does nothing)|SDC-002\] [^ ]*\.sdc:

define synthesize
	@mkdir -p $(BUILD)/synth
	$(SYNTH) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -n 20 $(BUILD)/synth/synth.log; exit 1; }
	@! grep -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/synth/synth.log
endef

# $(call layout,STAGE) runs flow/psb/STAGE.tcl
define layout
	@mkdir -p $(BUILD)/$(1)
	$(PNR) $(PNR_OPTIONS) flow/psb/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -n 20 $(BUILD)/$(1)/$(1).log; exit 1; }
	@! grep -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/$(1)/$(1).log
endef

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs in in/
define check_equivalence
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	$(SYNTH) tools/reference.tcl $(BUILD)/equiv/in/reference.v > $(BUILD)/equiv/reference.log 2>&1 || { tail -n 20 $(BUILD)/equiv/reference.log; exit 1; }
	tclsh tools/remove_port.tcl $(BUILD)/place/$(DESIGN).v $(BUILD)/equiv/in/$(DESIGN).v scan_out
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	tclsh tools/equiv_job.tcl $(BUILD)/equiv/job.yaml $(EQUIV_WALL_S)
	cd $$(realpath $(BUILD)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	@grep -h Verdict $(BUILD)/equiv/run.log
	touch $@
endef

# the router's tree builder skews the tree for setup unless told not to, which takes the port
# registers off the mean arrival that the port budgets count from
export CTS_OPTIONS := -no_timing
export CLOCK_BALANCE := tools/clock_balance.tcl

# the timing models are written with the router's timer set as the sign-off timer is
export MODEL_SETUP := tools/timing_model.tcl
