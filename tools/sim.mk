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

# the scan-shift bench alone, with the runs that the configuration's sign-off file gives it; the sign-off command
# runs extra benches only in its coverage and mutant checks
SCAN_BENCH_DIR ?= $(BUILD)/scan-bench
SCAN_BENCH_RTL ?= $(RTL_LIST)
SCAN_BENCH_MODELS := sim/fakeram_256x64.sv $(if $(filter psb_ram128,$(CONFIG)),sim/fakeram_256x128.sv)
SCAN_BENCH_RUNS = $(shell $(PYTHON) -c 'import sys, tomllib; \
  config = tomllib.load(open(sys.argv[1], "rb")); \
  print(" ".join(args.replace(" ", ",") for bench in config.get("extra_bench", []) \
                 if bench["top"] == "psb_scan_tb" for args in bench["plusargs"]))' signoff/$(CONFIG).toml)

.PHONY: scan-bench

scan-bench:
	@test -n "$(SCAN_BENCH_RUNS)" || { echo "scan-bench: signoff/$(CONFIG).toml gives psb_scan_tb no runs"; exit 1; }
	@mkdir -p $(SCAN_BENCH_DIR)
	@rm -f $(SCAN_BENCH_DIR)/results.txt
	@failed=""; \
	for run in $(SCAN_BENCH_RUNS); do \
	  args=$$(echo $$run | tr , ' '); \
	  log=$(SCAN_BENCH_DIR)/$$(echo $$run | tr -d + | tr ,= _-).log; \
	  timeout 600 $(SIM) sim --threads 2 --build-threads 2 --cache $(SCAN_BENCH_DIR)/cache --top psb_scan_tb \
	    -f $(SCAN_BENCH_RTL) $(SCAN_BENCH_MODELS) $(SIM_CELLS) tb/psb_tb_pkg.sv tb/psb_scan_tb.sv \
	    $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "assertion failed" $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed="$$failed $$run"; \
	  fi; \
	  echo "$$args $$result (exit $$status)" >> $(SCAN_BENCH_DIR)/results.txt; \
	  awk '/^(scan|error|BENCH)/ { print } /^ERROR/ && shown < 4 { shown++; print; getline; print }' $$log \
	    | sed 's/^/  /' >> $(SCAN_BENCH_DIR)/results.txt; \
	done; \
	cat $(SCAN_BENCH_DIR)/results.txt; \
	if [ -n "$$failed" ]; then echo "scan-bench: failed:$$failed"; exit 1; fi; \
	echo "scan-bench: all runs passed"

# every bench run on the RTL beside a second copy whose activity gate is held open; the list of
# registers behind the gate is generated again and must equal the committed one
LOCKSTEP_DIR ?= $(BUILD)/lockstep
# the wide-memory derivative has no committed list: its own is generated into the build folder, and a copy of
# the lockstep top, which numbers its macro halves and includes that list, is made beside it
ifeq ($(CONFIG),psb_ram128)
LOCKSTEP_RTL ?= rtl/files_ram128.f
LOCKSTEP_MODELS := sim/fakeram_256x64.sv sim/fakeram_256x128.sv
LOCKSTEP_TOP := $(LOCKSTEP_DIR)/bench/psb_lockstep.sv
else
LOCKSTEP_RTL ?= rtl/files.f
LOCKSTEP_MODELS := sim/fakeram_256x64.sv
LOCKSTEP_TOP := tb/psb_lockstep.sv
endif
LOCKSTEP_BENCH ?= tb/psb_tb_pkg.sv tb/psb_tb.sv
LOCKSTEP_TESTS ?= workload paced idle quarter latency two_slice errors stall reset bcast directed fp_edge
LOCKSTEP_ARGS ?=

.PHONY: lockstep

lockstep:
	@mkdir -p $(LOCKSTEP_DIR)
	@rm -f $(LOCKSTEP_DIR)/results.txt
ifeq ($(CONFIG),psb_ram128)
	$(PYTHON) scripts/gated_registers.py --files $(LOCKSTEP_RTL) --macro $(MACRO) --work $(LOCKSTEP_DIR)/gated \
	  --out $(LOCKSTEP_DIR)/gated/psb_gated_registers.svh
	@mkdir -p $(dir $(LOCKSTEP_TOP))
	sed -e '/^  \/\/ both copies. macro models enrol/,/^`undef RENUMBER/{/^`undef RENUMBER/r tb/psb_lockstep_ram128.svh' -e 'd}' \
	  -e 's@^`include "psb_gated_registers.svh"@`include "$(abspath $(LOCKSTEP_DIR))/gated/psb_gated_registers.svh"@' \
	  tb/psb_lockstep.sv > $(LOCKSTEP_TOP)
	@test $$(grep -c 'index_high = ' $(LOCKSTEP_TOP)) -eq 2 && ! grep -q 'u_ram[23]' $(LOCKSTEP_TOP) \
	  && test $$(grep -c '^`include "/.*/gated/psb_gated_registers.svh"' $(LOCKSTEP_TOP)) -eq 2 || \
	  { echo "lockstep: the lockstep top was not adapted to the derivative"; exit 1; }
else
	$(PYTHON) scripts/gated_registers.py --files $(LOCKSTEP_RTL) --work $(LOCKSTEP_DIR)/gated \
	  --out $(LOCKSTEP_DIR)/gated/psb_gated_registers.svh
	@diff -I '^// generated' tb/psb_gated_registers.svh $(LOCKSTEP_DIR)/gated/psb_gated_registers.svh > /dev/null || \
	  { echo "lockstep: tb/psb_gated_registers.svh is not the list of $(LOCKSTEP_RTL)"; exit 1; }
endif
	@failed=""; \
	for test in $(LOCKSTEP_TESTS); do \
	  log=$(LOCKSTEP_DIR)/$$test.log; \
	  timeout 1800 $(SIM) sim --threads 4 --cache $(LOCKSTEP_DIR)/cache --top psb_tb --top psb_lockstep \
	    -f $(LOCKSTEP_RTL) $(LOCKSTEP_MODELS) $(SIM_CELLS) $(LOCKSTEP_BENCH) $(LOCKSTEP_TOP) \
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

# every bench run on the wide-memory derivative beside psb's RTL of the working tree, whose modules are
# renamed so that both elaborate in one simulation; every output port, every macro pin and each bank's read
# data must agree in every cycle after the first reset edge
SIDE_BY_SIDE_DIR ?= $(BUILD)/side-by-side
SIDE_BY_SIDE_RTL ?= rtl/files_ram128.f
SIDE_BY_SIDE_BENCH ?= tb/psb_tb_pkg.sv tb/psb_tb.sv
SIDE_BY_SIDE_TESTS ?= $(LOCKSTEP_TESTS)
SIDE_BY_SIDE_ARGS ?=
SIDE_BY_SIDE_COPY := $(SIDE_BY_SIDE_DIR)/psb

.PHONY: side-by-side side-by-side-fault model-halves-fault

side-by-side:
	@test "$(CONFIG)" = psb_ram128 || { echo "side-by-side: only for CONFIG=psb_ram128"; exit 1; }
	rm -rf $(SIDE_BY_SIDE_COPY)
	mkdir -p $(SIDE_BY_SIDE_COPY)/rtl
	cp $$(cat rtl/files.f) $(SIDE_BY_SIDE_COPY)/rtl/
	grep -hoE '^module [a-z0-9_]+' $(SIDE_BY_SIDE_COPY)/rtl/*.sv | awk '{print $$2}' > $(SIDE_BY_SIDE_COPY)/modules.txt
	sed -i -E 's/^module ([a-z0-9_]+)/module base_\1/; s/^(\s*)(psb[a-z0-9_]*)(\s+(#|[a-z_][a-z0-9_]*\s*\())/\1base_\2\3/' \
	  $(SIDE_BY_SIDE_COPY)/rtl/*.sv
	@! grep -nwF -f $(SIDE_BY_SIDE_COPY)/modules.txt $(SIDE_BY_SIDE_COPY)/rtl/*.sv || \
	  { echo "side-by-side: a module of psb's copy keeps its name"; exit 1; }
	sed 's@^rtl/@$(SIDE_BY_SIDE_COPY)/rtl/@' rtl/files.f > $(SIDE_BY_SIDE_COPY)/files.f
	@rm -f $(SIDE_BY_SIDE_DIR)/results.txt
	@failed=""; \
	for test in $(SIDE_BY_SIDE_TESTS); do \
	  log=$(SIDE_BY_SIDE_DIR)/$$test.log; \
	  timeout 1800 $(SIM) sim --threads 4 --build-threads 4 --cache $(SIDE_BY_SIDE_DIR)/cache \
	    --top psb_tb --top psb_side_by_side \
	    -f $(SIDE_BY_SIDE_RTL) -f $(SIDE_BY_SIDE_COPY)/files.f sim/fakeram_256x64.sv sim/fakeram_256x128.sv $(SIM_CELLS) \
	    $(SIDE_BY_SIDE_BENCH) tb/psb_side_by_side.sv \
	    +test=$$test +period_ns=$(PERIOD_NS) $(SIDE_BY_SIDE_ARGS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && [ "$$(tail -n 1 $$log)" = "SIDE-BY-SIDE PASS" ] \
	     && ! grep -q "assertion failed" $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed="$$failed $$test"; \
	  fi; \
	  echo "$$test $$result (exit $$status)" >> $(SIDE_BY_SIDE_DIR)/results.txt; \
	  grep -hE '^(side-by-side|SIDE-BY-SIDE|error|ERROR|BENCH|bank accesses)' $$log | sed 's/^/  /' >> $(SIDE_BY_SIDE_DIR)/results.txt; \
	done; \
	cat $(SIDE_BY_SIDE_DIR)/results.txt; \
	if [ -n "$$failed" ]; then echo "side-by-side: failed:$$failed"; exit 1; fi; \
	echo "side-by-side: all runs passed"

# the same check on a copy of the derivative's RTL whose bank 0 writes lanes 0 and 1 into macro 0 swapped and
# reads them back as they lie, so that the sums change; every run that enables a macro must fail
SIDE_BY_SIDE_FAULT_DIR ?= $(BUILD)/side-by-side-fault

side-by-side-fault:
	rm -rf $(SIDE_BY_SIDE_FAULT_DIR)/rtl
	mkdir -p $(SIDE_BY_SIDE_FAULT_DIR)
	cp -r rtl $(SIDE_BY_SIDE_FAULT_DIR)/rtl
	sed -i 's/\.wdata(write_data\[0\]),/.wdata({write_data[0][127:64], write_data[0][31:0], write_data[0][63:32]}),/' \
	  $(SIDE_BY_SIDE_FAULT_DIR)/rtl/ram128/psb_bank.sv
	@test $$(grep -c 'write_data\[0\]\[31:0\]' $(SIDE_BY_SIDE_FAULT_DIR)/rtl/ram128/psb_bank.sv) -eq 1 || \
	  { echo "side-by-side-fault: the lanes of macro 0 were not swapped"; exit 1; }
	sed 's@^rtl/@$(SIDE_BY_SIDE_FAULT_DIR)/rtl/@' rtl/files_ram128.f > $(SIDE_BY_SIDE_FAULT_DIR)/files.f
	$(MAKE) --no-print-directory side-by-side SIDE_BY_SIDE_RTL=$(SIDE_BY_SIDE_FAULT_DIR)/files.f \
	  SIDE_BY_SIDE_DIR=$(SIDE_BY_SIDE_FAULT_DIR)

# every bench run on the derivative with a copy of its macro model that enrols only the low half of each
# macro, so that the bench sees four of its eight 64-bit macros; the target passes only if every run ends
# in BENCH FAIL and names the count of enrolled models
MODEL_HALVES_DIR ?= $(BUILD)/model-halves-fault
MODEL_HALVES_EDIT ?= /index_high/d
MODEL_HALVES_TESTS ?= $(LOCKSTEP_TESTS)

model-halves-fault:
	@test "$(CONFIG)" = psb_ram128 || { echo "model-halves-fault: only for CONFIG=psb_ram128"; exit 1; }
	rm -rf $(MODEL_HALVES_DIR)
	mkdir -p $(MODEL_HALVES_DIR)
	sed '$(MODEL_HALVES_EDIT)' sim/fakeram_256x128.sv > $(MODEL_HALVES_DIR)/fakeram_256x128.sv
	@failed=""; \
	for test in $(MODEL_HALVES_TESTS); do \
	  log=$(MODEL_HALVES_DIR)/$$test.log; \
	  timeout 1800 $(SIM) sim --threads 4 --cache $(MODEL_HALVES_DIR)/cache --top psb_tb \
	    -f $(RTL_LIST) sim/fakeram_256x64.sv $(MODEL_HALVES_DIR)/fakeram_256x128.sv $(SIM_CELLS) \
	    tb/psb_tb_pkg.sv tb/psb_tb.sv +test=$$test +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && ! grep -qx "BENCH PASS" $$log \
	     && grep -q "macro models enrolled, the block has 8" $$log; then \
	    result="failed as expected"; \
	  else \
	    result="NOT FAILED"; failed="$$failed $$test"; \
	  fi; \
	  echo "$$test $$result (exit $$status)"; \
	  { grep -m 1 'macro models enrolled' $$log; grep -x 'BENCH PASS|BENCH FAIL' -E $$log; } | sed 's/^/  /'; \
	done; \
	if [ -n "$$failed" ]; then echo "model-halves-fault: the bench did not fail as expected in:$$failed"; exit 1; fi; \
	echo "model-halves-fault: every run failed on the model with one half per macro"

# the derivative's RTL against psb's outside the banks (tools.mk)
.PHONY: equiv-psb

equiv-psb:
	@test "$(CONFIG)" = psb_ram128 || { echo "equiv-psb: only for CONFIG=psb_ram128"; exit 1; }
	$(check_psb_equivalence)

# the arrival-order bench, one run for each line of ORDERS_RUNS; the sign-off files make twelve of them as an
# extra bench
ORDERS_DIR ?= $(BUILD)/orders-bench
ORDERS_RTL ?= $(RTL_LIST)
ORDERS_BENCH ?= tb/psb_tb_pkg.sv tb/psb_orders_tb.sv
ORDERS_MODELS := sim/fakeram_256x64.sv
ORDERS_RUNS := '+order=bank0_first' '+order=bank0_first +offered=75' '+order=partitions' '+order=partitions +offered=75' \
  '+order=last_run' '+order=last_run +offered=75' '+order=slices' '+order=slices +offered=75' \
  '+order=pair_lock' '+order=pair_lock +offered=75' '+order=parity' '+order=parity +offered=75' \
  '+order=crossed' '+order=crossed +offered=75' '+order=skew +lags=0201 +service=0213'
ifeq ($(CONFIG),psb_ram128)
ORDERS_MODELS += sim/fakeram_256x128.sv
endif

.PHONY: orders-bench

orders-bench:
	@mkdir -p $(ORDERS_DIR)
	@rm -f $(ORDERS_DIR)/results.txt
	@printf '%s\n' $(ORDERS_RUNS) > $(ORDERS_DIR)/runs.txt
	@failed=""; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(ORDERS_DIR)/$$name.log; \
	  timeout 600 $(SIM) sim --threads 2 --cache $(ORDERS_DIR)/cache --top psb_orders_tb \
	    -f $(ORDERS_RTL) $(ORDERS_MODELS) $(SIM_CELLS) $(ORDERS_BENCH) \
	    $$args +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -qE "^BENCH FAIL|assertion failed" $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed="$$failed $$name"; \
	  fi; \
	  echo "$$name $$result (exit $$status)" >> $(ORDERS_DIR)/results.txt; \
	  grep -hE '^(FIGURE|source queue|error|BENCH)' $$log | sed 's/^/  /' >> $(ORDERS_DIR)/results.txt; \
	done < $(ORDERS_DIR)/runs.txt; \
	cat $(ORDERS_DIR)/results.txt; \
	if [ -n "$$failed" ]; then echo "orders-bench: failed:$$failed"; exit 1; fi; \
	echo "orders-bench: all runs passed"

# the bank-aware orders of the arrival-order bench at both offered rates and each seed, a measurement: a figure
# above 171 cycles per tile does not fail, but a wrong root, a crash or a missing figure does. The orders read
# the scoreboard by hierarchical reference, which only the define builds into the bench.
BANK_AWARE_DIR ?= $(BUILD)/orders-bank-aware
BANK_AWARE_ORDERS ?= bank_aware bank_aware_random
BANK_AWARE_OFFERED ?= 100 75
BANK_AWARE_SEEDS ?= 1 2 3 4

.PHONY: orders-bank-aware

orders-bank-aware:
	@mkdir -p $(BANK_AWARE_DIR)
	@rm -f $(BANK_AWARE_DIR)/results.txt $(BANK_AWARE_DIR)/summary.txt
	@failed=""; \
	for order in $(BANK_AWARE_ORDERS); do \
	  for offered in $(BANK_AWARE_OFFERED); do \
	    figures=""; \
	    for seed in $(BANK_AWARE_SEEDS); do \
	      name=order=$$order,offered=$$offered,seed=$$seed; \
	      log=$(BANK_AWARE_DIR)/$$name.log; \
	      timeout 600 $(SIM) sim --threads 2 --cache $(BANK_AWARE_DIR)/cache --top psb_orders_tb +define+ORDERS_READ_BANKS \
	        -f $(ORDERS_RTL) $(ORDERS_MODELS) $(SIM_CELLS) $(ORDERS_BENCH) \
	        +order=$$order +offered=$$offered +seed=$$seed +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	      status=$$?; \
	      figure=$$(awk '/^FIGURE tile_cycles / {print $$3}' $$log); \
	      if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && [ -n "$$figure" ] \
	         && ! grep -qE "^BENCH FAIL|assertion failed" $$log; then \
	        result="$$figure cycles per tile"; figures="$$figures $$figure"; \
	      else \
	        result="FAIL (exit $$status)"; failed="$$failed $$name"; \
	      fi; \
	      echo "$$name: $$result" >> $(BANK_AWARE_DIR)/results.txt; \
	      grep -hE '^(error|ERROR|source idle|pair 0 in bank 0)' $$log | sed 's/^/  /' >> $(BANK_AWARE_DIR)/results.txt; \
	    done; \
	    echo "$$figures" | awk -v run="order=$$order,offered=$$offered" -v seeds="$(BANK_AWARE_SEEDS)" \
	      'NF { low = $$1; high = $$1; for (i = 2; i <= NF; i++) { if ($$i < low) low = $$i; if ($$i > high) high = $$i } \
	            printf "%s: %.1f to %.1f cycles per tile over seeds %s\n", run, low, high, seeds }' \
	      >> $(BANK_AWARE_DIR)/summary.txt; \
	  done; \
	done; \
	cat $(BANK_AWARE_DIR)/results.txt $(BANK_AWARE_DIR)/summary.txt; \
	if [ -n "$$failed" ]; then echo "orders-bank-aware: failed:$$failed"; exit 1; fi; \
	echo "orders-bank-aware: every run gave its figure, against the limit of 171 for orders chosen without the bank choices"

# the stream orders of the arrival-order bench, each slice sending its beats in beat order: skewed streams in three
# lags and service orders, and streams in step. The limit and the queue rule apply as in orders-bench; the bench is
# built with ORDERS_READ_BANKS, which adds each run's bank split to the results. Not a step of make signoff.
STREAMS_DIR ?= $(BUILD)/orders-streams
STREAMS_RUNS := '+order=skew +lags=0201 +service=0213' '+order=skew +lags=0201 +service=0213 +offered=90' \
  '+order=skew +lags=0201 +service=0213 +offered=75' '+order=skew +lags=0102 +service=2031' \
  '+order=skew +lags=0220 +service=2031' '+order=instep' '+order=instep +offered=75' '+order=instep_lock' \
  '+order=instep_lock +offered=75'

.PHONY: orders-streams

orders-streams:
	@mkdir -p $(STREAMS_DIR)
	@rm -f $(STREAMS_DIR)/results.txt
	@printf '%s\n' $(STREAMS_RUNS) > $(STREAMS_DIR)/runs.txt
	@failed=""; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(STREAMS_DIR)/$$name.log; \
	  timeout 600 $(SIM) sim --threads 2 --cache $(STREAMS_DIR)/cache --top psb_orders_tb +define+ORDERS_READ_BANKS \
	    -f $(ORDERS_RTL) $(ORDERS_MODELS) $(SIM_CELLS) $(ORDERS_BENCH) \
	    $$args +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  figure=$$(awk '/^FIGURE tile_cycles / {print $$3}' $$log); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && [ -n "$$figure" ] \
	     && ! grep -qE "^BENCH FAIL|assertion failed" $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed="$$failed $$name"; \
	  fi; \
	  echo "$$name: $${figure:-no} cycles per tile, $$result (exit $$status)" >> $(STREAMS_DIR)/results.txt; \
	  grep -hE '^(error|ERROR|source queue|pair 0)' $$log | sed 's/^/  /' >> $(STREAMS_DIR)/results.txt; \
	done < $(STREAMS_DIR)/runs.txt; \
	cat $(STREAMS_DIR)/results.txt; \
	if [ -n "$$failed" ]; then echo "orders-streams: failed:$$failed"; exit 1; fi; \
	echo "orders-streams: all runs passed"

# the mixed-order bench psb_orders_mix_tb: stream orders that follow other traffic without a pause, second
# partials in groups, and bursts, at the limit and queue rule of orders-bench. A run that starts with ob=N is built
# with OB_ENTRIES of N by a defparam top. Not a step of make signoff.
MIX_DIR ?= $(BUILD)/orders-mix
MIX_BENCH ?= tb/psb_tb_pkg.sv tb/psb_orders_mix_tb.sv
MIX_STREAMS := +lags=0201 +service=0213 +tiles=40 +skip=12
MIX_RUNS := '+plan=pair_lock:1,skew:39 $(MIX_STREAMS)' '+plan=pair_lock:1,skew:39 $(MIX_STREAMS) +offered=75' \
  '+plan=parity:1,skew:39 $(MIX_STREAMS)' '+plan=partitions:8,skew:32 $(MIX_STREAMS) +offered=75' \
  '+plan=skew:8,pair_lock:2,skew:30 $(MIX_STREAMS)' '+plan=pair_lock:1,skew:39 $(MIX_STREAMS) +burst=128 +gap=43' \
  '+order=pair_group +group=20 +tiles=96' '+order=pair_group +group=25 +offered=75 +tiles=96' \
  'ob=4 +order=pair_group +group=23 +tiles=96' 'ob=4 +order=pair_group +group=16 +offered=75 +tiles=96' \
  '+order=pair_lock +burst=96 +gap=32 +tiles=64' '+order=parity +burst=48 +gap=16 +tiles=64'

.PHONY: orders-mix

orders-mix:
	@mkdir -p $(MIX_DIR)
	@rm -f $(MIX_DIR)/results.txt
	@printf '%s\n' $(MIX_RUNS) > $(MIX_DIR)/runs.txt
	@failed=""; \
	while read -r args; do \
	  top=""; \
	  case "$$args" in ob=*) size=$${args%% *}; size=$${size#ob=}; args=$${args#* }; \
	    top=$(MIX_DIR)/ob_size_$$size.sv; \
	    printf 'module psb_ob_size;\n  defparam psb_orders_mix_tb.dut.OB_ENTRIES = %s;\n  initial $$display("OB_ENTRIES %%0d", psb_orders_mix_tb.dut.OB_ENTRIES);\nendmodule\n' \
	      $$size > $$top;; esac; \
	  name=$$(echo "$${top:+ob=$$size }$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(MIX_DIR)/$$name.log; \
	  timeout 600 $(SIM) sim --threads 2 --cache $(MIX_DIR)/cache$${top:+-$$size} --top psb_orders_mix_tb $${top:+--top psb_ob_size $$top} \
	    -f $(ORDERS_RTL) $(ORDERS_MODELS) $(SIM_CELLS) $(MIX_BENCH) $$args +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  figure=$$(awk '/^FIGURE tile_cycles / {print $$3}' $$log); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && [ -n "$$figure" ] \
	     && ! grep -qE "^BENCH FAIL|assertion failed" $$log \
	     && { [ -z "$$top" ] || grep -qx "OB_ENTRIES $$size" $$log; }; then \
	    result=pass; \
	  else \
	    result=FAIL; failed="$$failed $$name"; \
	  fi; \
	  echo "$$name: $${figure:-no} cycles per tile, $$result (exit $$status)" >> $(MIX_DIR)/results.txt; \
	  grep -hE '^(error|ERROR|source queue)' $$log | sed 's/^/  /' >> $(MIX_DIR)/results.txt; \
	done < $(MIX_DIR)/runs.txt; \
	cat $(MIX_DIR)/results.txt; \
	if [ -n "$$failed" ]; then echo "orders-mix: failed:$$failed"; exit 1; fi; \
	echo "orders-mix: all runs passed"

# the throughput trials of run record throughput-trials: each patch applied to a copy of the RTL, with every
# run of the bench, the arrival-order bench and a synthesis of the copy; the RTL itself is not changed
THROUGHPUT_TRIALS ?= 1 2 3
THROUGHPUT_DIR ?= $(BUILD)/throughput-trials

.PHONY: throughput-trials

throughput-trials:
	@rm -rf $(THROUGHPUT_DIR) && mkdir -p $(THROUGHPUT_DIR)
	@for trial in $(THROUGHPUT_TRIALS); do \
	  dir=$(THROUGHPUT_DIR)/trial-$$trial; \
	  mkdir -p $$dir && cp -r rtl $$dir/rtl && patch -s -p1 -d $$dir < runs/throughput-trial-$$trial.patch || exit 1; \
	  sed "s@^rtl/@$$dir/rtl/@" rtl/files.f > $$dir/files.f; \
	  for test in $(SIM_OB_TESTS); do \
	    timeout 900 $(SIM) sim --threads 1 --cache $$dir/cache-$$test --top psb_tb -f $$dir/files.f sim/fakeram_256x64.sv \
	      $(SIM_CELLS) tb/psb_tb_pkg.sv tb/psb_tb.sv +test=$$test +period_ns=$(PERIOD_NS) < /dev/null > $$dir/$$test.log 2>&1; \
	    echo "trial $$trial $$test: $$(tail -n 1 $$dir/$$test.log) $$(grep -h '^cycles per tile\|^FIGURE' $$dir/$$test.log | tr '\n' ' ')"; \
	  done; \
	  $(MAKE) --no-print-directory orders-bench ORDERS_RTL=$$dir/files.f ORDERS_DIR=$$dir/orders > /dev/null 2>&1; \
	  sed "s/^/trial $$trial orders: /" $$dir/orders/results.txt | grep -v '  source queue'; \
	  $(MAKE) --no-print-directory synth RTL_LIST=$$dir/files.f BUILD=$$dir/psb > $$dir/synth.log 2>&1 || exit 1; \
	  echo "trial $$trial synthesis: $$(head -n 1 $$dir/psb/synth/area.rpt), $$(awk '/ cells$$/ {print $$1}' $$dir/psb/synth/cells.rpt) cells"; \
	done 2>&1 | tee $(THROUGHPUT_DIR)/summary.txt
