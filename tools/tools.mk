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

# release 1.3 against release 1.1 with the activity gate held open and the controller's payload loads
# held at 1: each release against a netlist of its own, the two netlists register by register, and the
# gate's cell with its enable high against a wire
RELEASE_EQUIV := build/equiv-release
RELEASE_ADDED_REGISTERS := u_ctrl.rows_written
RELEASE_PROOFS := gate release-1.1 release-1.3 paired

# each line must be found exactly once, and a copy of the RTL holds it at 1; that the loads may be held
# back where release 1.3 holds them is left to the lockstep and cross-release checks
RELEASE_HELD_LOADS := 'assign load_first = may_decide;' 'assign load_landed = skid_valid;' \
  'assign load_records = busy;' 'assign load_bank = busy || may_decide;'
RELEASE_13_SOURCE = $(RELEASE_EQUIV)/source-1.3

define check_release_equivalence
	rm -rf $(RELEASE_EQUIV)/passed $(RELEASE_EQUIV)/result.txt $(RELEASE_EQUIV)/source-1.1 $(RELEASE_13_SOURCE) \
	  $(RELEASE_EQUIV)/as-written $(addprefix $(RELEASE_EQUIV)/,$(RELEASE_PROOFS))
	mkdir -p $(RELEASE_EQUIV)/source-1.1 $(RELEASE_13_SOURCE) $(RELEASE_EQUIV)/as-written \
	  $(addsuffix /in,$(addprefix $(RELEASE_EQUIV)/,$(RELEASE_PROOFS)))
	git archive $(RELEASE_11_COMMIT) rtl | tar -x -C $(RELEASE_EQUIV)/source-1.1
	sed 's@^@$(RELEASE_EQUIV)/source-1.1/@' $(RELEASE_EQUIV)/source-1.1/rtl/files.f > $(RELEASE_EQUIV)/source-1.1/files.f
	cp --parents $(RTL_FILES) $(RELEASE_13_SOURCE)
	sed 's@^@$(RELEASE_13_SOURCE)/@' $(RTL_LIST) > $(RELEASE_13_SOURCE)/files.f
	for line in $(RELEASE_HELD_LOADS); do \
	  pattern="^\([[:space:]]*\)$$line\$$"; \
	  found=$$(grep -rh "$$pattern" $(RELEASE_13_SOURCE) | wc -l); \
	  [ "$$found" = 1 ] || { echo "'$$line' found $$found times in the RTL, once expected"; exit 1; }; \
	  sed -i "s/$$pattern/\1$${line%% =*} = 1'b1;/" $$(grep -rl "$$pattern" $(RELEASE_13_SOURCE)); \
	done

	$(SYNTH) tools/equiv_release.tcl reference $(RELEASE_EQUIV)/source-1.1/files.f $(RELEASE_EQUIV)/release-1.1/in/reference.v as_written \
	  > $(RELEASE_EQUIV)/release-1.1/reference.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/release-1.1/reference.log; exit 1; }
	$(SYNTH) tools/equiv_release.tcl netlist $(RELEASE_EQUIV)/source-1.1/files.f $(RELEASE_EQUIV)/release-1.1/in/$(DESIGN).v as_written \
	  > $(RELEASE_EQUIV)/release-1.1/netlist.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/release-1.1/netlist.log; exit 1; }
	$(SYNTH) tools/equiv_release.tcl reference $(RELEASE_13_SOURCE)/files.f $(RELEASE_EQUIV)/release-1.3/in/reference.v open \
	  > $(RELEASE_EQUIV)/release-1.3/reference.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/release-1.3/reference.log; exit 1; }
	$(SYNTH) tools/equiv_release.tcl netlist $(RELEASE_13_SOURCE)/files.f $(RELEASE_EQUIV)/release-1.3/in/$(DESIGN).v open \
	  > $(RELEASE_EQUIV)/release-1.3/netlist.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/release-1.3/netlist.log; exit 1; }
	$(SYNTH) tools/equiv_release.tcl reference $(RTL_LIST) $(RELEASE_EQUIV)/as-written/reference.v as_written \
	  > $(RELEASE_EQUIV)/as-written/reference.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/as-written/reference.log; exit 1; }
	$(SYNTH) tools/equiv_gate.tcl reference $(RTL_LIST) $(RELEASE_EQUIV)/gate/in/reference.v \
	  > $(RELEASE_EQUIV)/gate/reference.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/gate/reference.log; exit 1; }
	$(SYNTH) tools/equiv_gate.tcl netlist $(RTL_LIST) $(RELEASE_EQUIV)/gate/in/gate_pass.v \
	  > $(RELEASE_EQUIV)/gate/netlist.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/gate/netlist.log; exit 1; }

	cp $(RELEASE_EQUIV)/release-1.1/in/$(DESIGN).v $(RELEASE_EQUIV)/paired/in/golden.v
	cp $(RELEASE_EQUIV)/release-1.3/in/$(DESIGN).v $(RELEASE_EQUIV)/release-1.1/in/reference.v.boxes $(RELEASE_EQUIV)/paired/in/
	tclsh tools/equiv_release_job.tcl $(RELEASE_EQUIV)/gate/job.yaml gate $(EQUIV_WALL_S)
	tclsh tools/equiv_job.tcl $(RELEASE_EQUIV)/release-1.1/job.yaml $(EQUIV_WALL_S)
	tclsh tools/equiv_job.tcl $(RELEASE_EQUIV)/release-1.3/job.yaml $(EQUIV_WALL_S)
	tclsh tools/equiv_release_job.tcl $(RELEASE_EQUIV)/paired/job.yaml paired $(EQUIV_WALL_S)

	status=0; \
	tclsh tools/added_registers.tcl $(RELEASE_EQUIV)/release-1.1/in/reference.v $(RELEASE_EQUIV)/as-written/reference.v \
	  "$(RELEASE_ADDED_REGISTERS)" >> $(RELEASE_EQUIV)/result.txt || status=1; \
	for proof in $(RELEASE_PROOFS); do \
	  (cd $$(realpath $(RELEASE_EQUIV)/$$proof) && $(EQUIV) --config job.yaml > run.log 2>&1) || status=1; \
	  echo "$$proof: $$(grep -h Verdict $(RELEASE_EQUIV)/$$proof/run.log || echo no verdict)" >> $(RELEASE_EQUIV)/result.txt; \
	done; \
	cat $(RELEASE_EQUIV)/result.txt; \
	exit $$status
	touch $@
endef
