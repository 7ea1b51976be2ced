DESIGN := psb
# the configuration: psb; the compact derivative psb_compact, which has the same top module on a smaller
# outline; or the wide-memory derivative psb_ram128, whose banks hold two fakeram_256x128 each on psb's outline;
# each has its own sign-off configuration and build folder
CONFIG ?= psb
ifeq ($(filter $(CONFIG),psb psb_compact psb_ram128),)
$(error CONFIG is psb, psb_compact or psb_ram128)
endif
BUILD := build/$(CONFIG)
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ifeq ($(CONFIG),psb_ram128)
# a parent make for another configuration exports its list, so the derivative sets its own
RTL_LIST := rtl/files_ram128.f
MACRO := fakeram_256x128
DESIGN_JSON := design_ram128.json
else
RTL_LIST ?= rtl/files.f
MACRO := fakeram_256x64
DESIGN_JSON := design.json
endif
PYTHON ?= python3
export PLATFORM_DIR THREADS RTL_LIST BUILD CONFIG

# the functional clock's period in ns, as design.json gives it to the sign-off command; every bench run takes it
PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ifeq ($(PERIOD_NS),)
$(error design.json gives no clock period)
endif

include tools/tools.mk

RTL_FILES := $(shell sed -e 's@//.*@@' -e 's/#.*//' $(RTL_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]')
FLOW_SETUP := flow/psb/setup.tcl flow/psb/common.tcl
ifeq ($(CONFIG),psb_compact)
FLOW_SETUP += flow/psb/psb_compact.tcl flow/psb/pin_plan_2.0.txt
endif
# the wide-memory derivative's RTL and views are read by synthesis, its layout settings only by the layout
SYNTH_SETUP := $(FLOW_SETUP)
ifeq ($(CONFIG),psb_ram128)
SYNTH_SETUP += flow/psb/psb_ram128.tcl
FLOW_SETUP += flow/psb/psb_ram128.tcl flow/psb/psb_ram128_layout.tcl flow/psb/pin_plan_2.0.txt
endif

.PHONY: synth floorplan place equiv early check-floorplan ci-flow FORCE

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).def $(BUILD)/place/$(DESIGN)_place.png
equiv: $(BUILD)/equiv/passed

early: $(BUILD)/place/$(DESIGN).def
	signoff run signoff/$(CONFIG).toml -j $(THREADS) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/early

check-floorplan: $(BUILD)/place/$(DESIGN).def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(DESIGN).def \
	  --outline $(BUILD)/floorplan/$(DESIGN)_outline.txt --chains $(BUILD)/place/$(DESIGN)_scan_chains.txt \
	  $(addprefix --setup ,$(filter %.tcl,$(FLOW_SETUP))) --macro-lef $(PLATFORM_DIR)/lef/$(MACRO).lef \
	  --limits signoff/$(CONFIG).limits.toml --pin-plan flow/psb/pin_plan_2.0.txt \
	  --pending tb/pending --utilisation-key $(CONFIG)-utilisation

# the placement picture is left out, since no check reads it
ci-flow: synth equiv early check-floorplan

# broadcast pins of the west and east edges at the same height, bit for bit; reads a DEF and rebuilds nothing
ABUTMENT_DEF ?= $(BUILD)/final/$(DESIGN).def

.PHONY: check-abutment
check-abutment:
	$(PYTHON) scripts/check_bus_abutment.py --def $(ABUTMENT_DEF)

# stage inputs by content: the stamp is rewritten, and the stage rerun, only when their hash changes; each
# writer has a file of its own, since the steps of make signoff read the same stamps side by side
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

ifeq ($(CONFIG),psb_ram128)
$(BUILD)/synth.inputs: $(RTL_LIST) $(RTL_FILES) constraints/psb_func.sdc $(SYNTH_SETUP) \
  tools/synth.tcl tools/sources.tcl
else
$(BUILD)/synth.inputs: $(RTL_LIST) $(RTL_FILES) constraints/psb_func.sdc $(FLOW_SETUP) \
  tools/synth.tcl tools/sources.tcl
endif
ifneq ($(CONFIG),psb_compact)
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.inputs
	$(synthesize)
else
# the compact derivative has psb's RTL and constraints, so it takes psb's synthesis
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.inputs
	$(MAKE) --no-print-directory CONFIG=psb synth
	rm -rf $(BUILD)/synth && cp -r build/psb/synth $(BUILD)/synth
endif

$(BUILD)/floorplan.inputs: $(BUILD)/synth/$(DESIGN).v constraints/psb_func.sdc $(FLOW_SETUP) \
  flow/psb/floorplan.tcl flow/psb/pdn.tcl flow/psb/scan.tcl
$(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/floorplan/$(DESIGN).def $(BUILD)/floorplan/$(DESIGN)_outline.txt &: \
  $(BUILD)/floorplan.inputs
	$(call layout,floorplan)

$(BUILD)/place.inputs: $(BUILD)/floorplan/$(DESIGN).odb constraints/psb_func.sdc $(FLOW_SETUP) \
  flow/psb/place.tcl flow/psb/scan.tcl
$(BUILD)/place/$(DESIGN).odb $(BUILD)/place/$(DESIGN).def $(BUILD)/place/$(DESIGN).v \
  $(BUILD)/place/$(DESIGN)_scan_chains.txt &: $(BUILD)/place.inputs
	$(call layout,place)

$(BUILD)/place/$(DESIGN)_place.png: $(BUILD)/place/$(DESIGN).def flow/psb/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_splash -exit flow/psb/picture.tcl > $(BUILD)/place/picture.log 2>&1

$(BUILD)/equiv.inputs: $(BUILD)/place/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v $(RTL_LIST) $(RTL_FILES) \
  $(FLOW_SETUP) tools/reference.tcl tools/sources.tcl tools/equiv_job.tcl tools/remove_port.tcl
$(BUILD)/equiv/passed: $(BUILD)/equiv.inputs
	$(check_equivalence)

# Release 1.1 is rebuilt from its own commit: release 1.0 from 396f85e, then the metal-only change of
# 57a09c0, each with the thread count that it was built with. Its final DEF is the start of the frozen check
# and must be the one that run eco-1 gave.
RELEASE_11_COMMIT := 57a09c0
RELEASE_10_COMMIT := 396f85e
RELEASE_11_DEF_SHA256 := 2dd06e2d89f4038318a36421ad3e21fabd0902c11ca4dbb15585b6bd0b5b759d
RELEASE_11_DIR := build/release-1.1
RELEASE_11_DEF := $(RELEASE_11_DIR)/build/$(DESIGN)/final/$(DESIGN).def

.PHONY: release-1.1
release-1.1: $(RELEASE_11_DEF)

# release 1.1's own make extracts release 1.0 only from a git checkout, so it is extracted here ahead of it
$(RELEASE_11_DEF): FORCE
	@if [ "$$(cat $(RELEASE_11_DIR)/commit 2>/dev/null)" != "$(RELEASE_11_COMMIT)" ]; then \
	  rm -rf $(RELEASE_11_DIR) && mkdir -p $(RELEASE_11_DIR)/build/release-1.0 \
	  && git archive $(RELEASE_11_COMMIT) | tar -x -C $(RELEASE_11_DIR) \
	  && git archive $(RELEASE_10_COMMIT) | tar -x -C $(RELEASE_11_DIR)/build/release-1.0 \
	  && echo $(RELEASE_10_COMMIT) > $(RELEASE_11_DIR)/build/release-1.0/commit \
	  && echo $(RELEASE_11_COMMIT) > $(RELEASE_11_DIR)/commit; fi
	$(MAKE) -C $(RELEASE_11_DIR) final THREADS=8 BUILD=build/$(DESIGN) RTL_LIST=rtl/files.f
	@echo "$(RELEASE_11_DEF_SHA256)  $@" | sha256sum --check \
	  || { echo "release 1.1 rebuilt to another DEF than $(RELEASE_11_DEF_SHA256)"; exit 1; }

# Release 1.2 is rebuilt from its own commit with the thread count that it was built with. Its final DEF is
# the start of release 1.3's frozen check, which keeps its pins, outline and supply mesh.
RELEASE_12_COMMIT := 4217261
RELEASE_12_DEF_SHA256 := 1a67422d9546b88eca67bb67eca781f31895fa7767c99a058e2b4bd1ca79ecdc
RELEASE_12_DIR := build/release-1.2
RELEASE_12_DEF := $(RELEASE_12_DIR)/build/$(DESIGN)/final/$(DESIGN).def

.PHONY: release-1.2
release-1.2: $(RELEASE_12_DEF)

$(RELEASE_12_DEF): FORCE
	@if [ "$$(cat $(RELEASE_12_DIR)/commit 2>/dev/null)" != "$(RELEASE_12_COMMIT)" ]; then \
	  rm -rf $(RELEASE_12_DIR) && mkdir -p $(RELEASE_12_DIR) \
	  && git archive $(RELEASE_12_COMMIT) | tar -x -C $(RELEASE_12_DIR) \
	  && echo $(RELEASE_12_COMMIT) > $(RELEASE_12_DIR)/commit; fi
	$(MAKE) -C $(RELEASE_12_DIR) final THREADS=8 BUILD=build/$(DESIGN) RTL_LIST=rtl/files.f
	@echo "$(RELEASE_12_DEF_SHA256)  $@" | sha256sum --check \
	  || { echo "release 1.2 rebuilt to another DEF than $(RELEASE_12_DEF_SHA256)"; exit 1; }

# Release 1.3 is rebuilt from its own commit with the thread count that it was built with. Its final DEF is
# the start of release 2.0's frozen check, which keeps its pins, outline and supply mesh; the hash is that of
# run route-11's own final DEF.
RELEASE_13_COMMIT := 59f3a43
RELEASE_13_DEF_SHA256 := 78aa291142f12261ef1b1ee6b86382d12b5157005c7841536c3de644b4ea1cd0
RELEASE_13_DIR := build/release-1.3
RELEASE_13_DEF := $(RELEASE_13_DIR)/build/$(DESIGN)/final/$(DESIGN).def

.PHONY: release-1.3
release-1.3: $(RELEASE_13_DEF)

$(RELEASE_13_DEF): FORCE
	@if [ "$$(cat $(RELEASE_13_DIR)/commit 2>/dev/null)" != "$(RELEASE_13_COMMIT)" ]; then \
	  rm -rf $(RELEASE_13_DIR) && mkdir -p $(RELEASE_13_DIR) \
	  && git archive $(RELEASE_13_COMMIT) | tar -x -C $(RELEASE_13_DIR) \
	  && echo $(RELEASE_13_COMMIT) > $(RELEASE_13_DIR)/commit; fi
	$(MAKE) -C $(RELEASE_13_DIR) final THREADS=8 BUILD=build/$(DESIGN) RTL_LIST=rtl/files.f
	@echo "$(RELEASE_13_DEF_SHA256)  $@" | sha256sum --check \
	  || { echo "release 1.3 rebuilt to another DEF than $(RELEASE_13_DEF_SHA256)"; exit 1; }

# Release 2.0 is rebuilt from its own commit with the thread count that it was built with. Its final DEF is
# the start of the compact derivative's frozen check, and psb's final DEF must still be it; the hash is that of
# run route-12's own final DEF.
RELEASE_20_COMMIT := 24a5f53
RELEASE_20_DEF_SHA256 := 8a94abfa9e02a8ca6550d5529107c1f2ed4329de607c52acbb31f74fc83a8333
RELEASE_20_DIR := build/release-2.0
RELEASE_20_DEF := $(RELEASE_20_DIR)/build/$(DESIGN)/final/$(DESIGN).def

.PHONY: release-2.0
release-2.0: $(RELEASE_20_DEF)

$(RELEASE_20_DEF): FORCE
	@if [ "$$(cat $(RELEASE_20_DIR)/commit 2>/dev/null)" != "$(RELEASE_20_COMMIT)" ]; then \
	  rm -rf $(RELEASE_20_DIR) && mkdir -p $(RELEASE_20_DIR) \
	  && git archive $(RELEASE_20_COMMIT) | tar -x -C $(RELEASE_20_DIR) \
	  && echo $(RELEASE_20_COMMIT) > $(RELEASE_20_DIR)/commit; fi
	$(MAKE) -C $(RELEASE_20_DIR) final THREADS=8 BUILD=build/$(DESIGN) RTL_LIST=rtl/files.f
	@echo "$(RELEASE_20_DEF_SHA256)  $@" | sha256sum --check \
	  || { echo "release 2.0 rebuilt to another DEF than $(RELEASE_20_DEF_SHA256)"; exit 1; }

# release 2.0's final DEF as a database with its own views, for the wide-memory derivative's frozen check, whose
# views lack release 2.0's fakeram_256x64
RELEASE_20_DB := $(RELEASE_20_DIR)/psb_start.odb

.PHONY: release-2.0-db
release-2.0-db: $(RELEASE_20_DB)

$(RELEASE_20_DB): $(RELEASE_20_DEF) scripts/def_to_db.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_MACROS=fakeram_256x64 DEF_IN=$(RELEASE_20_DEF) DB_OUT=$@ \
	  openroad -no_init -no_splash -exit scripts/def_to_db.tcl > $(RELEASE_20_DIR)/psb_start.log 2>&1 \
	  || { tail -n 20 $(RELEASE_20_DIR)/psb_start.log; rm -f $@; exit 1; }

# the compact derivative's pin plan: psb's pins by edge in release 2.0's order, from release 2.0's rebuilt DEF
.PHONY: pin-plan
pin-plan: $(RELEASE_20_DEF)
	$(PYTHON) scripts/pin_order.py --def $(RELEASE_20_DEF) \
	  --source "release 2.0's final DEF (commit $(RELEASE_20_COMMIT), make release-2.0)" > flow/psb/pin_plan_2.0.txt

# the RTL against release 1.3's RTL, taken from its commit, with the registers paired by name; only a decided
# proof passes, and registers without a partner of the same name are listed by the instance that holds them
.PHONY: equiv-release
equiv-release: $(RELEASE_EQUIV)/passed

$(BUILD)/equiv-release.inputs: $(RTL_LIST) $(RTL_FILES) $(FLOW_SETUP) tools/equiv_release.tcl \
  tools/equiv_release_job.tcl tools/equiv_job.tcl tools/paired_registers.tcl tools/sources.tcl
$(RELEASE_EQUIV)/passed: $(BUILD)/equiv-release.inputs
	$(check_release_equivalence)

include tools/backend.mk

# hand-off views against the routed design they came from; nothing is rebuilt, so VIEWS_DIR may name a copy
VIEWS_DIR ?= $(BUILD)/final
VIEWS_CHECK_DIR ?= $(BUILD)/views-check
VIEWS_THREADS ?= 4

.PHONY: check-views
check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	$(PYTHON) scripts/check_abstract.py --views $(VIEWS_DIR) --macro-lef $(PLATFORM_DIR)/lef/$(MACRO).lef \
	  --macro $(MACRO) $(addprefix --setup ,$(filter %.tcl,$(FLOW_SETUP))) || status=1; \
	for corner in slow fast; do \
	  $(PYTHON) scripts/check_timing_model.py --views $(VIEWS_DIR) --corner $$corner --out $(VIEWS_CHECK_DIR) \
	    --threads $(VIEWS_THREADS) --openroad $(OPENROAD) || status=1; \
	done; \
	$(PYTHON) scripts/check_netlist_constraints.py --views $(VIEWS_DIR) --out $(VIEWS_CHECK_DIR) --macro $(MACRO) \
	  --macro-lef $(PLATFORM_DIR)/lef/$(MACRO).lef \
	  || status=1; \
	exit $$status

# the wide-memory derivative's abstract against psb's: the same outline and pins
.PHONY: check-abstract-psb
check-abstract-psb:
	$(PYTHON) scripts/compare_abstracts.py --reference build/psb/final/$(DESIGN).lef --lef $(BUILD)/final/$(DESIGN).lef

include tools/measure.mk
include tools/sim.mk

.PHONY: test check-model model measure-final signoff ci readme-picture

# function checks of the sign-off command: lock, design, bench runs, coverage and mutants
test:
	signoff run signoff/$(CONFIG).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-test

check-model:
	$(PYTHON) model/test_psb_model.py
	$(PYTHON) model/gen_vectors.py --check

# protocol model check, outside CI
model:
	$(MAKE) -C murphi BUILD=$(CURDIR)/build/murphi

measure-final: final views
	$(MAKE) -j3 measure $(measure_final)

measure_final := MEASURE_DIR=$(BUILD)/measure/final MEASURE_NETLIST=$(BUILD)/final/$(DESIGN).v \
  MEASURE_SPEF=$(BUILD)/final/$(DESIGN).spef MEASURE_DEF=$(BUILD)/final/$(DESIGN).def SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v

# the released layouts stay as released, whatever the flow's settings for the derivatives: psb's final DEF must
# be the one that run route-12 gave (release 2.0), psb_compact's the one that run route-13 gave (release 2.1),
# psb_ram128's the one that run route-14 gave (release 2.2)
RELEASED_DEF_SHA256.psb := $(RELEASE_20_DEF_SHA256)
RELEASED_DEF_SHA256.psb_compact := 27e13d2bc637b614663fa3bdd6d1db16ce5bc7f40df0e68a99b179bdff4e6c8e
RELEASED_DEF_SHA256.psb_ram128 := 35d2ed36db1b33c0fb75a93c293f3de8fb7295ddb6637346f40b1ef7ff535fbe

.PHONY: check-unchanged
check-unchanged:
	@test -n "$(RELEASED_DEF_SHA256.$(CONFIG))" || { echo "check-unchanged: $(CONFIG) has no released layout"; exit 1; }
	@echo "$(RELEASED_DEF_SHA256.$(CONFIG))  $(BUILD)/final/$(DESIGN).def" | sha256sum --check \
	  || { echo "the final DEF of $(CONFIG) is not its released one ($(RELEASED_DEF_SHA256.$(CONFIG)))"; exit 1; }

# Every step of the sign-off runs, also after another has failed, and the last line names the failed ones.
# The two builds come first; the steps after them only read the layout and run side by side.
SIGNOFF_OPTIONS ?=
SIGNOFF_STEPS := signoff-command measurements check-views lockstep clock-report check-abutment check-floorplan \
  path-class-table orders-bench orders-mix
# the derivatives' frozen checks start from release 2.0; the wide-memory derivative's RTL differs from psb's in
# the banks, so psb's RTL, run side by side and proved equal outside the banks, is checked beside it
# cross-release, equiv-release and check-unchanged hold the design to release 1.3's outputs and to the released
# layouts, which the per-entry bank choice changes; they pass at commit d644b87 and are not steps of this run
ifeq ($(CONFIG),psb)
SIGNOFF_BUILDS := release-1.3 final-views
else ifeq ($(CONFIG),psb_compact)
SIGNOFF_BUILDS := release-2.0 final-views
else
SIGNOFF_BUILDS := release-2.0-db final-views psb-views
SIGNOFF_STEPS += side-by-side equiv-psb check-abstract-psb
endif
step_dir := $(BUILD)/signoff-steps
step_done = $(addprefix $(step_dir)/,$(addsuffix .done,$(1)))

.PHONY: signoff signoff-command measurements path-class-table final-views
# the design's layout with its GDS, and the views, in one make so that no stage is built twice at once
final-views: final views

# psb's abstract, which the wide-memory derivative's must equal
.PHONY: psb-views
psb-views:
	$(MAKE) --no-print-directory CONFIG=psb RTL_LIST=rtl/files.f views

signoff:
	@rm -rf $(step_dir) && mkdir -p $(step_dir)
	@$(if $(SIGNOFF_BUILDS),$(MAKE) --no-print-directory -j2 $(call step_done,$(SIGNOFF_BUILDS)))
	@$(if $(SIGNOFF_STEPS),$(MAKE) --no-print-directory -j4 $(call step_done,$(SIGNOFF_STEPS)))
	@failed=$$(for step in $(SIGNOFF_BUILDS) $(SIGNOFF_STEPS); do \
	  test -f $(step_dir)/$$step.passed || echo $$step; done | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed(logs in $(step_dir))"; exit 1; fi; \
	echo "make signoff: all $(words $(SIGNOFF_BUILDS) $(SIGNOFF_STEPS)) steps passed"

$(step_dir)/%.done:
	@echo "make signoff: $* started $$(date +%H:%M:%S)"
	@if $(MAKE) --no-print-directory $* > $(step_dir)/$*.log 2>&1; then touch $(step_dir)/$*.passed; result=passed; \
	  else result=FAILED; tail -n 5 $(step_dir)/$*.log; fi; \
	  echo "make signoff: $* $$result $$(date +%H:%M:%S)"
	@touch $@

$(step_dir)/path-class-table.done: $(step_dir)/signoff-command.done

signoff-command:
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_OPTIONS)

measurements:
	$(MAKE) -j3 measure $(measure_final)

path-class-table:
	$(MAKE) -j6 path-classes

# Steps of make ci run side by side, each as TARGET.CONFIG with a log of its own, printed when it ends.
# psb_compact has psb's RTL and bench, so only psb and psb_ram128 get the function checks.
CI_JOBS ?= 8
ci_dir := build/ci
ci_steps := test.psb_ram128 test.psb synth.psb ci-flow.psb_ram128 ci-flow.psb ci-flow.psb_compact check-model

ci:
	@rm -rf $(ci_dir) && mkdir -p $(ci_dir)
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(ci_steps:%=$(ci_dir)/%.done)
	@passed=$$(ls $(ci_dir) | grep -c '\.passed$$'); \
	echo "$$passed passed, $$(( $(words $(ci_steps)) - passed )) failed"; \
	test $$passed -eq $(words $(ci_steps))

# psb_compact copies psb's synthesis, so psb is synthesized once before either layout starts
$(ci_dir)/ci-flow.psb.done $(ci_dir)/ci-flow.psb_compact.done: $(ci_dir)/synth.psb.done

$(ci_dir)/%.done:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(basename $*) $(if $(suffix $*),CONFIG=$(patsubst .%,%,$(suffix $*))) \
	  > $(ci_dir)/$*.log 2>&1; then touch $(ci_dir)/$*.passed; result=passed; else result=FAILED; fi; \
	cat $(ci_dir)/$*.log; \
	echo "ci: $* $$result after $$(( $$(date +%s) - start )) s"
	@touch $@

# the README's picture, scaled down from the routed layout's
readme-picture: $(BUILD)/final/$(DESIGN)_layout.png
	convert $< -resize 480x -colors 64 doc/images/$(CONFIG)_layout.png

# worst setup at SS and hold at SS and FF for each class of path, one session for each mode, corner and check;
# register-to-register hold must keep the block's own margin (specification, section Timing margins)
CLASS_DIR ?= $(BUILD)/final
CLASS_SPEF_DIR ?= build/signoff/$(CONFIG)/parasitics
CLASS_THREADS ?= 1
CLASS_TIMEOUT ?= 1800
CLASS_HOLD_MARGIN ?= 6.0
class_out := $(BUILD)/path-classes
class_sessions := $(addprefix $(class_out)/,func_SS_setup.tsv func_SS_hold.tsv func_FF_hold.tsv \
  shift_SS_setup.tsv shift_SS_hold.tsv shift_FF_hold.tsv)

.PHONY: path-classes

path-classes: $(class_sessions)
	tclsh scripts/path_classes_table.tcl -hold_margin $(CLASS_HOLD_MARGIN) $(class_out)/path_classes.rst $^

$(class_out)/%.tsv: FORCE
	@mkdir -p $(@D)
	rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) CLASS_DIR=$(CLASS_DIR) CLASS_MODE=$(word 1,$(subst _, ,$*)) \
	  CLASS_CORNER=$(word 2,$(subst _, ,$*)) CLASS_CHECK=$(word 3,$(subst _, ,$*)) \
	  CLASS_SPEF=$(CLASS_SPEF_DIR)/$(word 2,$(subst _, ,$*)).spef \
	  CLASS_RESULT=$@ CLASS_THREADS=$(CLASS_THREADS) \
	  timeout $(CLASS_TIMEOUT) openroad -no_init -no_splash -exit scripts/path_classes.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(@D)/$*.log; rm -f $@; exit 1; }
	@! grep -E '$(UNMATCHED_CONSTRAINT)' $(@D)/$*.log
