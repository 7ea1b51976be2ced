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
# gated groups spread over the strips and channels, so the builder copies a gate for each cluster of its
# registers (-clone_clock_gates). Without the copies psb_ram128's tree took one more level under most gates
# and a routed register mean of 397.6 ps at SS, with them 369.8 ps; psb at the RTL of 143f801 got a tree of
# 631 buffers whose port registers needed a delay buffer after the activity gate (register mean 389.4 ps
# at the tree stage, routed setup -14.4 ps), and with the copies 759 buffers, 343.5 ps and +11.2 ps
ifneq ($(CONFIG),psb_compact)
CTS_OPTIONS := -no_timing -clone_clock_gates
endif
export CLOCK_BALANCE := tools/clock_balance.tcl

# the timing models are written with the router's timer set as the sign-off timer is
export MODEL_SETUP := tools/timing_model.tcl

# the RTL against release 1.3's, which is taken from its commit: each against a netlist of its own, and the
# two netlists register by register (registers: paired), which pairs them by name; the registers that have
# no partner of the same name are listed by the instance that holds them
RELEASE_EQUIV := $(BUILD)/equiv-release
RELEASE_EQUIV_BASE = $(RELEASE_13_COMMIT)
RELEASE_PROOFS := release-1.3 current paired

define check_release_equivalence
	rm -rf $(RELEASE_EQUIV)/passed $(RELEASE_EQUIV)/result.txt $(RELEASE_EQUIV)/source-1.3 \
	  $(addprefix $(RELEASE_EQUIV)/,$(RELEASE_PROOFS))
	mkdir -p $(RELEASE_EQUIV)/source-1.3 $(addsuffix /in,$(addprefix $(RELEASE_EQUIV)/,$(RELEASE_PROOFS)))
	git archive $(RELEASE_EQUIV_BASE) rtl | tar -x -C $(RELEASE_EQUIV)/source-1.3
	sed 's@^@$(RELEASE_EQUIV)/source-1.3/@' $(RELEASE_EQUIV)/source-1.3/rtl/files.f > $(RELEASE_EQUIV)/source-1.3/files.f

	$(SYNTH) tools/equiv_release.tcl reference $(RELEASE_EQUIV)/source-1.3/files.f $(RELEASE_EQUIV)/release-1.3/in/reference.v \
	  > $(RELEASE_EQUIV)/release-1.3/reference.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/release-1.3/reference.log; exit 1; }
	$(SYNTH) tools/equiv_release.tcl netlist $(RELEASE_EQUIV)/source-1.3/files.f $(RELEASE_EQUIV)/release-1.3/in/$(DESIGN).v \
	  > $(RELEASE_EQUIV)/release-1.3/netlist.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/release-1.3/netlist.log; exit 1; }
	$(SYNTH) tools/equiv_release.tcl reference $(RTL_LIST) $(RELEASE_EQUIV)/current/in/reference.v \
	  > $(RELEASE_EQUIV)/current/reference.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/current/reference.log; exit 1; }
	$(SYNTH) tools/equiv_release.tcl netlist $(RTL_LIST) $(RELEASE_EQUIV)/current/in/$(DESIGN).v \
	  > $(RELEASE_EQUIV)/current/netlist.log 2>&1 || { tail -n 20 $(RELEASE_EQUIV)/current/netlist.log; exit 1; }

	cp $(RELEASE_EQUIV)/release-1.3/in/$(DESIGN).v $(RELEASE_EQUIV)/paired/in/golden.v
	cp $(RELEASE_EQUIV)/current/in/$(DESIGN).v $(RELEASE_EQUIV)/release-1.3/in/reference.v.boxes $(RELEASE_EQUIV)/paired/in/
	tclsh tools/equiv_job.tcl $(RELEASE_EQUIV)/release-1.3/job.yaml $(EQUIV_WALL_S)
	tclsh tools/equiv_job.tcl $(RELEASE_EQUIV)/current/job.yaml $(EQUIV_WALL_S)
	tclsh tools/equiv_release_job.tcl $(RELEASE_EQUIV)/paired/job.yaml $(EQUIV_WALL_S)

	status=0; \
	for proof in $(RELEASE_PROOFS); do \
	  (cd $$(realpath $(RELEASE_EQUIV)/$$proof) && $(EQUIV) --config job.yaml > run.log 2>&1) || status=1; \
	  echo "$$proof: $$(grep -h Verdict $(RELEASE_EQUIV)/$$proof/run.log || echo no verdict)" >> $(RELEASE_EQUIV)/result.txt; \
	done; \
	tclsh tools/paired_registers.tcl $(RELEASE_EQUIV)/paired/in/golden.v $(RELEASE_EQUIV)/paired/in/$(DESIGN).v \
	  $(RELEASE_EQUIV)/paired/report.json >> $(RELEASE_EQUIV)/result.txt || status=1; \
	cat $(RELEASE_EQUIV)/result.txt; \
	exit $$status
	touch $@
endef

# the wide-memory derivative's RTL against psb's, with psb_bank a black box on both sides, so that the proof
# covers the logic outside the banks; only a netlist may stand as the second design, so the derivative's RTL
# is proved against its own netlist, and psb's RTL against that netlist; only two decided proofs pass. Neither
# side has scan chains, so scan_en is left free rather than held at 0.
PSB_EQUIV ?= $(BUILD)/equiv-psb
PSB_EQUIV_RTL ?= $(RTL_LIST)
PSB_EQUIV_PROOFS := psb_ram128 psb

define check_psb_equivalence
	rm -rf $(PSB_EQUIV)
	mkdir -p $(addsuffix /in,$(addprefix $(PSB_EQUIV)/,$(PSB_EQUIV_PROOFS)))
	$(SYNTH) tools/equiv_derivative.tcl reference $(PSB_EQUIV_RTL) $(PSB_EQUIV)/psb_ram128/in/reference.v \
	  > $(PSB_EQUIV)/psb_ram128/reference.log 2>&1 || { tail -n 20 $(PSB_EQUIV)/psb_ram128/reference.log; exit 1; }
	$(SYNTH) tools/equiv_derivative.tcl netlist $(PSB_EQUIV_RTL) $(PSB_EQUIV)/psb_ram128/in/$(DESIGN).v \
	  > $(PSB_EQUIV)/psb_ram128/netlist.log 2>&1 || { tail -n 20 $(PSB_EQUIV)/psb_ram128/netlist.log; exit 1; }
	$(SYNTH) tools/equiv_derivative.tcl reference rtl/files.f $(PSB_EQUIV)/psb/in/reference.v \
	  > $(PSB_EQUIV)/psb/reference.log 2>&1 || { tail -n 20 $(PSB_EQUIV)/psb/reference.log; exit 1; }
	cp -r $(PSB_EQUIV)/psb_ram128/in/$(DESIGN).v $(PSB_EQUIV)/psb_ram128/in/stages $(PSB_EQUIV)/psb/in/
	tclsh tools/equiv_job.tcl $(PSB_EQUIV)/psb_ram128/job.yaml $(EQUIV_WALL_S)
	tclsh tools/equiv_job.tcl $(PSB_EQUIV)/psb/job.yaml $(EQUIV_WALL_S)
	sed -i '/^constants: {scan_en: 0}$$/d' $(PSB_EQUIV)/psb_ram128/job.yaml $(PSB_EQUIV)/psb/job.yaml
	@! grep -q '^constants' $(PSB_EQUIV)/psb_ram128/job.yaml $(PSB_EQUIV)/psb/job.yaml

	status=0; \
	for proof in $(PSB_EQUIV_PROOFS); do \
	  start=$$(date +%s); \
	  (cd $$(realpath $(PSB_EQUIV)/$$proof) && $(EQUIV) --config job.yaml > run.log 2>&1) || status=1; \
	  grep -q 'Verdict: EQUIVALENT (exit 0)' $(PSB_EQUIV)/$$proof/run.log || status=1; \
	  echo "$$proof ($$(( $$(date +%s) - start )) s): $$(grep -ho 'Verdict:.*' $(PSB_EQUIV)/$$proof/run.log || echo no verdict)" \
	    >> $(PSB_EQUIV)/result.txt; \
	done; \
	cat $(PSB_EQUIV)/result.txt; \
	exit $$status
endef
