SIM := poppy
SIM_TEST ?= workload
SIM_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_BENCH := -f rtl/files.f sim/fakeram_256x64.sv $(SIM_CELLS) tb/psb_tb_pkg.sv tb/psb_tb.sv
SIM_OB_SIZES ?= 4 5 6
SIM_OB_TESTS ?= workload paced idle quarter latency two_slice errors stall reset bcast directed fp_edge

.PHONY: sim sim-lane sim-ob

# one bench run in the four-state simulator (the sign-off command runs the same bench in Verilator)
sim:
	@mkdir -p $(BUILD)/sim
	$(SIM) sim --threads 4 --cache $(BUILD)/sim/cache --top psb_tb $(SIM_BENCH) +test=$(SIM_TEST) +period_ns=$(PERIOD_NS)

# the adder lane against the reference model's vectors
sim-lane:
	$(SIM) sim $(SIM_CELLS) rtl/psb_clock_gate.sv rtl/psb_fp32_add.sv tb/unit/psb_fp32_add_tb.sv \
	  --top psb_fp32_add_tb --seed 1

# every bench run at the other accepted ordering-buffer sizes, outside CI
# -G reaches only a top's own parameters, so a second top sets the size by defparam and prints the
# value that the design took; a run passes only with that value and a last line BENCH PASS
sim-ob:
	@mkdir -p $(BUILD)/sim-ob
	@rm -f $(BUILD)/sim-ob/results.txt
	@failed=0; \
	for size in $(SIM_OB_SIZES); do \
	  top=$(BUILD)/sim-ob/ob_size_$$size.sv; \
	  printf 'module psb_ob_size;\n  defparam psb_tb.dut.OB_ENTRIES = %s;\n  initial $$display("OB_ENTRIES %%0d", psb_tb.dut.OB_ENTRIES);\nendmodule\n' \
	    $$size > $$top; \
	  for test in $(SIM_OB_TESTS); do \
	    log=$(BUILD)/sim-ob/ob$$size-$$test.log; \
	    timeout 1800 $(SIM) sim --threads 4 --cache $(BUILD)/sim/cache --top psb_tb --top psb_ob_size $(SIM_BENCH) $$top \
	      +test=$$test +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    if grep -qx "OB_ENTRIES $$size" $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	      result=pass; \
	    else \
	      result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    echo "OB_ENTRIES $$size $$test $$result" >> $(BUILD)/sim-ob/results.txt; \
	    grep -hE '^(error|FIGURE|roots of slot|search order|test .*cycles|bank accesses)' $$log | sed 's/^/  /' >> $(BUILD)/sim-ob/results.txt; \
	  done; \
	done; \
	cat $(BUILD)/sim-ob/results.txt; \
	echo "sim-ob: $$failed failed"; \
	test $$failed -eq 0

# every bench run on the RTL beside a second copy whose activity gate is held open; the list of
# registers behind the gate is generated again and must equal the committed one
LOCKSTEP_DIR ?= $(BUILD)/lockstep
LOCKSTEP_RTL ?= rtl/files.f
LOCKSTEP_BENCH ?= tb/psb_tb_pkg.sv tb/psb_tb.sv
LOCKSTEP_TESTS ?= workload paced idle quarter latency two_slice errors stall reset bcast directed fp_edge
LOCKSTEP_ARGS ?=

.PHONY: lockstep

lockstep:
	@mkdir -p $(LOCKSTEP_DIR)
	@rm -f $(LOCKSTEP_DIR)/results.txt
	$(PYTHON) scripts/gated_registers.py --files $(LOCKSTEP_RTL) --work $(LOCKSTEP_DIR)/gated \
	  --out $(LOCKSTEP_DIR)/gated/psb_gated_registers.svh
	@diff -I '^// generated' tb/psb_gated_registers.svh $(LOCKSTEP_DIR)/gated/psb_gated_registers.svh > /dev/null || \
	  { echo "lockstep: tb/psb_gated_registers.svh is not the list of $(LOCKSTEP_RTL)"; exit 1; }
	@failed=""; \
	for test in $(LOCKSTEP_TESTS); do \
	  log=$(LOCKSTEP_DIR)/$$test.log; \
	  timeout 1800 $(SIM) sim --threads 4 --cache $(LOCKSTEP_DIR)/cache --top psb_tb --top psb_lockstep \
	    -f $(LOCKSTEP_RTL) sim/fakeram_256x64.sv $(SIM_CELLS) $(LOCKSTEP_BENCH) tb/psb_lockstep.sv \
	    +test=$$test +period_ns=$(PERIOD_NS) $(LOCKSTEP_ARGS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && [ "$$(tail -n 1 $$log)" = "LOCKSTEP PASS" ] \
	     && ! grep -q "assertion failed" $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed="$$failed $$test"; \
	  fi; \
	  echo "$$test $$result" >> $(LOCKSTEP_DIR)/results.txt; \
	  grep -hE '^(lockstep|error|ERROR|BENCH)' $$log | sed 's/^/  /' >> $(LOCKSTEP_DIR)/results.txt; \
	done; \
	cat $(LOCKSTEP_DIR)/results.txt; \
	if [ -n "$$failed" ]; then echo "lockstep: failed:$$failed"; exit 1; fi; \
	echo "lockstep: all runs passed"

# the lockstep check and synthesis on a copy of the RTL with the trial change of run record
# lockstep-trial applied (payload registers of the controller load only while it is busy, decides
# or lands a beat); the RTL itself is not changed
LOCKSTEP_TRIAL_DIR ?= $(BUILD)/lockstep-trial
LOCKSTEP_TRIAL_PATCH := runs/lockstep-trial.patch

.PHONY: lockstep-trial

lockstep-trial:
	rm -rf $(LOCKSTEP_TRIAL_DIR)
	mkdir -p $(LOCKSTEP_TRIAL_DIR)
	cp -r rtl $(LOCKSTEP_TRIAL_DIR)/rtl
	patch -s -p1 -d $(LOCKSTEP_TRIAL_DIR) < $(LOCKSTEP_TRIAL_PATCH)
	sed 's@^rtl/@$(LOCKSTEP_TRIAL_DIR)/rtl/@' rtl/files.f > $(LOCKSTEP_TRIAL_DIR)/files.f
	$(MAKE) --no-print-directory lockstep LOCKSTEP_RTL=$(LOCKSTEP_TRIAL_DIR)/files.f LOCKSTEP_DIR=$(LOCKSTEP_TRIAL_DIR)/lockstep
	$(MAKE) --no-print-directory synth RTL_LIST=$(LOCKSTEP_TRIAL_DIR)/files.f BUILD=$(LOCKSTEP_TRIAL_DIR)/psb
	@echo "lockstep-trial: synthesis of the trial: $$(head -n 1 $(LOCKSTEP_TRIAL_DIR)/psb/synth/area.rpt), \
	$$(awk '/ cells$$/ {print $$1}' $(LOCKSTEP_TRIAL_DIR)/psb/synth/cells.rpt) cells"

# the lockstep check on a copy of the RTL for each mutant survivor of the three draws, beside the
# unchanged RTL; the table names what each survivor fails beyond the unchanged RTL's failures
SURVIVORS_DIR ?= $(BUILD)/lockstep-survivors
SURVIVORS_JOBS ?= 3

.PHONY: lockstep-survivors

lockstep-survivors:
	rm -rf $(SURVIVORS_DIR)
	mkdir -p $(SURVIVORS_DIR)
	$(PYTHON) scripts/survivor_copies.py --out $(SURVIVORS_DIR)
	(echo base; $(PYTHON) scripts/survivor_copies.py --list) | xargs -P $(SURVIVORS_JOBS) -I NAME sh -c \
	  'if [ NAME = base ]; then rtl=$(LOCKSTEP_RTL); else rtl=$(SURVIVORS_DIR)/NAME/files.f; fi; \
	   $(MAKE) --no-print-directory lockstep LOCKSTEP_RTL=$$rtl LOCKSTEP_DIR=$(SURVIVORS_DIR)/NAME/out \
	     > $(SURVIVORS_DIR)/NAME.log 2>&1; echo "NAME: make lockstep exit $$?"'
	$(PYTHON) tools/survivor_summary.py --base $(SURVIVORS_DIR)/base/out --survivors $(SURVIVORS_DIR) \
	  --out $(SURVIVORS_DIR)/summary.txt

# every bench run on the RTL beside release 1.3's RTL, whose modules are renamed so that both
# elaborate in one simulation; every output port must agree in every cycle after the first reset edge
CROSS_RELEASE_DIR ?= $(BUILD)/cross-release
CROSS_RELEASE_RTL ?= rtl/files.f
CROSS_RELEASE_BASE ?= 59f3a43
CROSS_RELEASE_BENCH ?= tb/psb_tb_pkg.sv tb/psb_tb.sv
CROSS_RELEASE_TESTS ?= $(LOCKSTEP_TESTS)
CROSS_RELEASE_ARGS ?=
CROSS_RELEASE_COPY := $(CROSS_RELEASE_DIR)/r13

.PHONY: cross-release cross-release-fault

cross-release:
	rm -rf $(CROSS_RELEASE_COPY)
	mkdir -p $(CROSS_RELEASE_COPY)
	git archive $(CROSS_RELEASE_BASE) rtl | tar -x -C $(CROSS_RELEASE_COPY)
	grep -hoE '^module [a-z0-9_]+' $(CROSS_RELEASE_COPY)/rtl/*.sv | awk '{print $$2}' > $(CROSS_RELEASE_COPY)/modules.txt
	sed -i -E 's/^module ([a-z0-9_]+)/module r13_\1/; s/^(\s*)(psb[a-z0-9_]*)(\s+(#|[a-z_][a-z0-9_]*\s*\())/\1r13_\2\3/' \
	  $(CROSS_RELEASE_COPY)/rtl/*.sv
	@! grep -nwF -f $(CROSS_RELEASE_COPY)/modules.txt $(CROSS_RELEASE_COPY)/rtl/*.sv || \
	  { echo "cross-release: a module of release 1.3 keeps its name"; exit 1; }
	sed 's@^rtl/@$(CROSS_RELEASE_COPY)/rtl/@' $(CROSS_RELEASE_COPY)/rtl/files.f > $(CROSS_RELEASE_COPY)/files.f
	@rm -f $(CROSS_RELEASE_DIR)/results.txt
	@failed=""; \
	for test in $(CROSS_RELEASE_TESTS); do \
	  log=$(CROSS_RELEASE_DIR)/$$test.log; \
	  timeout 1800 $(SIM) sim --threads 4 --build-threads 4 --cache $(CROSS_RELEASE_DIR)/cache \
	    --top psb_tb --top psb_cross_release \
	    -f $(CROSS_RELEASE_RTL) -f $(CROSS_RELEASE_COPY)/files.f sim/fakeram_256x64.sv $(SIM_CELLS) \
	    $(CROSS_RELEASE_BENCH) tb/psb_cross_release.sv \
	    +test=$$test +period_ns=$(PERIOD_NS) $(CROSS_RELEASE_ARGS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && [ "$$(tail -n 1 $$log)" = "CROSS-RELEASE PASS" ] \
	     && ! grep -q "assertion failed" $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed="$$failed $$test"; \
	  fi; \
	  echo "$$test $$result" >> $(CROSS_RELEASE_DIR)/results.txt; \
	  grep -hE '^(cross-release|CROSS-RELEASE|error|ERROR|BENCH)' $$log | sed 's/^/  /' >> $(CROSS_RELEASE_DIR)/results.txt; \
	done; \
	cat $(CROSS_RELEASE_DIR)/results.txt; \
	if [ -n "$$failed" ]; then echo "cross-release: failed:$$failed"; exit 1; fi; \
	echo "cross-release: all runs passed"

# the same check on a copy of the RTL whose err_code bit 0 is inverted while err_valid is low, which
# the bench does not read; every run must fail
CROSS_RELEASE_FAULT_DIR ?= $(BUILD)/cross-release-fault

cross-release-fault:
	rm -rf $(CROSS_RELEASE_FAULT_DIR)/rtl
	mkdir -p $(CROSS_RELEASE_FAULT_DIR)
	cp -r rtl $(CROSS_RELEASE_FAULT_DIR)/rtl
	sed -i -e 's/\.err_code(err_code)/.err_code(ctrl_err_code)/' \
	  -e 's/^  assign scan_out = 16.d0;/&\n  logic [2:0] ctrl_err_code;\n  assign err_code = {ctrl_err_code[2:1], ctrl_err_code[0] ^ !err_valid};/' \
	  $(CROSS_RELEASE_FAULT_DIR)/rtl/psb.sv
	@test $$(grep -c ctrl_err_code $(CROSS_RELEASE_FAULT_DIR)/rtl/psb.sv) -eq 3 || \
	  { echo "cross-release-fault: the change to err_code was not made"; exit 1; }
	sed 's@^rtl/@$(CROSS_RELEASE_FAULT_DIR)/rtl/@' rtl/files.f > $(CROSS_RELEASE_FAULT_DIR)/files.f
	$(MAKE) --no-print-directory cross-release CROSS_RELEASE_RTL=$(CROSS_RELEASE_FAULT_DIR)/files.f \
	  CROSS_RELEASE_DIR=$(CROSS_RELEASE_FAULT_DIR)
