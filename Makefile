SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 8
# Cores for each sign-off run; 'make -j2 signoff' runs both levels' side by side.
SIGNOFF_CORES ?= 7
BUILD ?= build

include flow/common/macros.mk

LEVELS := btrx_part btrx_top
STAGES := synth floorplan gpl place cts route eco finish abstract

# SOURCES
# Each level reads its own design description; DESIGN_JSON replaces both.
design_json.btrx_part = $(or $(DESIGN_JSON),designs/btrx_part.json)
design_json.btrx_top = $(or $(DESIGN_JSON),design.json)
design_sources = $(if $(wildcard $(design_json.$(1))),$(shell $(PYTHON_EXE) -c \
  'import json; print(" ".join(json.load(open("$(design_json.$(1))"))["files"]))'))

# ORFS
# Every stage calls ORFS's do- targets, which run unconditionally. Whether a stage runs
# at all is decided here from the content of its inputs.
# ORFS's do- targets have no prerequisites among them, so they run one at a time even
# under make -j.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_ROOT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results \
  LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects \
  PART_RESULTS=$(CURDIR)/$(PART_VIEWS) \
  KIT_VIEWS=$(CURDIR)/$(KIT_VIEWS) \
  DESIGN_FILES="$(abspath $(call design_sources,$(1)))" \
  NUM_CORES=$(NUM_CORES)

results = $(BUILD)/$(1)/results

# KIT VIEWS
KIT_VIEWS = $(BUILD)/kit
KIT_LIBS = $(foreach macro,$(KIT_MACROS),$(foreach corner,$(KIT_CORNERS),$(KIT_VIEWS)/$(macro)_$(corner).lib))

$(KIT_VIEWS)/%.lib: $(KIT_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -E 's/max_capacitance *: *"6\.4e-14"/max_capacitance : 0.064/' $< > $@

# HASH STAMPS
# The design description is not hashed itself, only the sources that it lists, since its
# bench entries change nothing in the layout (in rel-5 an added bench run restarted the
# routed partition from synthesis).
# A stage's stamp is the hash of the stage before it, of its own input files and of the
# tool versions. The build folder outlives the checkout, so file dates mean nothing here.
TOOLS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)

stage_inputs.synth = $(call design_sources,$(1)) flow/common/kit.mk flow/common/macros.mk flow/common/sizes.mk $(KIT_LIBS) \
  flow/$(1)/config.mk flow/$(1)/$(1).sdc \
  $(if $(filter btrx_top,$(1)),$(PART_STAMP))
stage_inputs.floorplan = flow/common/setup.tcl flow/common/tracks.tcl flow/common/fastroute.tcl $(wildcard flow/$(1)/fastroute.tcl) \
  flow/common/scan_swap.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl
stage_inputs.gpl = flow/common/scan_stitch.tcl
stage_inputs.place =
stage_inputs.cts = flow/common/cts.mk flow/common/clock_wires.tcl flow/common/clock_fanout.tcl flow/$(1)/clock.tcl flow/$(1)/$(1).sdc $(wildcard flow/$(1)/trunk.tcl)
stage_inputs.route = $(wildcard flow/$(1)/pre_route.tcl)
stage_inputs.eco = flow/$(1)/eco.tcl flow/common/eco_round.tcl flow/common/eco_check_rounds.tcl flow/common/reset_tree.tcl flow/common/extract.tcl $(wildcard flow/$(1)/clock_balance.tcl) \
  $(wildcard flow/$(1)/clock_window.tcl) $(wildcard flow/$(1)/eco_edit.tcl) $(wildcard flow/$(1)/edge_diodes.tcl)
stage_inputs.finish =
stage_inputs.abstract = flow/common/abstract.tcl flow/common/clock_latency.tcl

stage_before.floorplan = synth
stage_before.gpl = floorplan
stage_before.place = gpl
stage_before.cts = place
stage_before.route = cts
stage_before.eco = route
stage_before.finish = eco
stage_before.abstract = finish

stage_output.synth = 1_synth.odb
stage_output.floorplan = 2_floorplan.odb
stage_output.gpl = 3_3_place_gp.odb
stage_output.place = 3_place.odb
stage_output.cts = 4_cts.odb
stage_output.route = 5_3_fillcell.odb
stage_output.eco = 5_route.odb
stage_output.finish = 6_final.gds
stage_output.abstract = $(1)_latency.txt

orfs_targets.synth = do-yosys-canonicalize do-yosys do-1_synth
orfs_targets.gpl = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
orfs_targets.place = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
orfs_targets.cts = do-cts
orfs_targets.route = do-5_1_grt do-5_2_route do-5_3_fillcell
orfs_targets.finish = do-finish do-gds

# Macros are placed by the level's floorplan script, so ORFS's macro placer is left out.
run_stage.floorplan = $(call orfs,$(1)) do-2_1_floorplan && \
  cp $(call results,$(1))/2_1_floorplan.odb $(call results,$(1))/2_2_floorplan_macro.odb && \
  $(call orfs,$(1)) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# The ECO round reads the routed database and writes the one that finishing reads.
run_stage.eco = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Each timing view is written in a session of its own: with several corners loaded, the
# fast view gets the slow clock-to-output and hides hold misses at the top.
run_stage.abstract = $(foreach corner,slow fast typ,$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
  RUN_LOG_NAME_STEM=7_abstract_$(corner) CORNERS=$(corner) &&) \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_latency.tcl RUN_LOG_NAME_STEM=7_latency CORNERS=slow

run_stage = $(if $(run_stage.$(2)),$(call run_stage.$(2),$(1)),$(call orfs,$(1)) $(orfs_targets.$(2)))

define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(stage_before.$(2)),$(1)-$(stage_before.$(2)),$(KIT_LIBS))
	@mkdir -p $(BUILD)/$(1)/stamps
	@stamp=$$$$( { cat $(if $(stage_before.$(2)),$(BUILD)/$(1)/stamps/$(stage_before.$(2))) /dev/null; \
	  sha256sum $(call stage_inputs.$(2),$(1)) /dev/null; echo '$(TOOLS) $(NUM_CORES) $(MAKEOVERRIDES)'; } | sha256sum | cut -c1-16 ); \
	if [ -e $(call results,$(1))/$(call stage_output.$(2),$(1)) ] && \
	   [ "$$$$stamp" = "$$$$(cat $(BUILD)/$(1)/stamps/$(2) 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged ($$$$stamp)"; \
	else \
	  rm -f $(BUILD)/$(1)/stamps/$(2); \
	  start=$$$$(date +%s); \
	  $(call run_stage,$(1),$(2)); \
	  echo $$$$stamp > $(BUILD)/$(1)/stamps/$(2); \
	  echo "$(1) $(2): done in $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

# PARTITION VIEWS FOR THE TOP
# The top reads the partition's abstract and timing views, normally those of the finished
# partition. With PART_VIEWS_STAGE=cts it reads views written from the partition's clock-tree
# database, so that the top can be placed before the partition is routed.
PART_VIEWS_STAGE ?= finish
ifeq ($(PART_VIEWS_STAGE),cts)
PART_VIEWS = $(BUILD)/btrx_part/cts_views
PART_STAMP = $(BUILD)/btrx_part/stamps/cts_views
btrx_top-synth: btrx_part-cts-views
else
PART_VIEWS = $(BUILD)/btrx_part/results
PART_STAMP = $(BUILD)/btrx_part/stamps/abstract
btrx_top-synth: btrx_part-abstract
endif

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

.PHONY: btrx_part-cts-views
btrx_part-cts-views: btrx_part-cts
	@stamp=$$(cat $(BUILD)/btrx_part/stamps/cts); \
	if [ -e $(PART_VIEWS)/btrx_part_typ.lib ] && [ "$$stamp" = "$$(cat $(PART_STAMP) 2>/dev/null)" ]; then \
	  echo "btrx_part cts views: inputs unchanged ($$stamp)"; \
	else \
	  mkdir -p $(PART_VIEWS); \
	  cp $(call results,btrx_part)/4_cts.odb $(call results,btrx_part)/4_cts.sdc $(PART_VIEWS)/; \
	  for corner in slow fast typ; do \
	    $(call orfs,btrx_part) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=$$corner \
	      RESULTS_DIR=$(CURDIR)/$(PART_VIEWS) LOG_DIR=$(CURDIR)/$(PART_VIEWS)/logs || exit 1; \
	  done; \
	  echo $$stamp > $(PART_STAMP); \
	fi

.PHONY: $(LEVELS) $(addsuffix -gds,$(LEVELS))
$(LEVELS): %: %-abstract
$(addsuffix -gds,$(LEVELS)): %-gds: %-finish

# CHECKS AFTER GLOBAL PLACEMENT
.PHONY: btrx_part-checks
btrx_part-checks: btrx_part-gpl
	$(call orfs,btrx_part) run RUN_SCRIPT=$(CURDIR)/flow/common/checks.tcl RUN_LOG_NAME_STEM=3_9_checks \
	  CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(CURDIR)/flow/btrx_part/btrx_part.sdc CHECK_MODES="func shift flow"
	$(call orfs,btrx_part) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_floorplan \
	  CHECK_ODB=3_3_place_gp.odb

.PHONY: ci-flow
ci-flow: btrx_part-checks

# The top's netlist for early constraint checks, with the partition as a black box. The
# black box keeps the partition's default parameter, which the netlist readers refuse, so
# it is taken out.
.PHONY: btrx_top-early-synth
btrx_top-early-synth: $(KIT_LIBS)
	$(call orfs,btrx_top) do-yosys-canonicalize do-yosys PART_VIEWS=none \
	  RESULTS_DIR=$(CURDIR)/$(BUILD)/btrx_top-early LOG_DIR=$(CURDIR)/$(BUILD)/btrx_top-early/logs \
	  REPORTS_DIR=$(CURDIR)/$(BUILD)/btrx_top-early/reports OBJECTS_DIR=$(CURDIR)/$(BUILD)/btrx_top-early/objects
	$(PYTHON_EXE) -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  open(path, "w").write(re.sub(r"btrx_part #\(\s*\.CORDIC_LANES\([^)]*\)\s*\)", "btrx_part", text))' \
	  $(BUILD)/btrx_top-early/1_2_yosys.v

# DECODER SELECT PROOF
# The configuration decoder's registered selects match the offset and target that they stand
# for, by induction. FORMAL_FAULT names a patch to a copy of the RTL (tests/formal/*.patch).
FORMAL_DIR = $(BUILD)/formal/cfg_dec

.PHONY: formal-cfg-dec
formal-cfg-dec:
	rm -rf $(FORMAL_DIR) && mkdir -p $(FORMAL_DIR)
	cp -r rtl tests $(FORMAL_DIR)/
	$(if $(FORMAL_FAULT),patch -d $(FORMAL_DIR) -p1 < $(FORMAL_FAULT))
	cd $(FORMAL_DIR) && timeout 600 sby -f tests/formal/cfg_dec_select.sby

# SURVIVOR PROOFS
# Each proof holds the RTL against a copy that carries one mutant of the top's sign-off draw
# (tests/formal/surv_*.patch), with the copy's modules renamed gate_btrx_*. FORMAL_FAULT names
# another patch for the copy, to see the proof fail, and SURV_TASK=bmc runs alloc_pair as a
# bounded check from reset, which finds a deep fault sooner than the proof. surv_jobs and surv_99_reads prove on the
# RTL alone the rules that surv_98, surv_108 and surv_99 take as given. The single-clock
# proofs read the allocator with its clock gates rewritten as enables (gate_enables.py). An
# undecided proof fails here, and so does one that runs out of time.
SURV_PROOFS = surv_jobs surv_98 surv_108 surv_109 surv_99_reads surv_99
SURV_TIMEOUT ?= 3000
surv_sby.surv_jobs = alloc_jobs
surv_sby.surv_98 = alloc_pair
surv_sby.surv_108 = alloc_pair
surv_sby.surv_109 = alloc_miter
surv_sby.surv_99_reads = demod_reads
surv_sby.surv_99 = estimator_miter
surv_patch.surv_98 = tests/formal/surv_98_job_chan.patch
surv_patch.surv_108 = tests/formal/surv_108_beat_gate.patch
surv_patch.surv_109 = tests/formal/surv_109_no_burst_reset.patch
surv_patch.surv_99 = tests/formal/surv_99_last_phase.patch
surv_enables = surv_jobs surv_98 surv_108
surv_gated = rtl/btrx_alloc.sv rtl/btrx_next_table.sv

.PHONY: formal-survivors $(addprefix formal-,$(SURV_PROOFS))
formal-survivors: $(addprefix formal-,$(SURV_PROOFS))

$(addprefix formal-,$(SURV_PROOFS)): formal-%:
	rm -rf $(BUILD)/formal/$* && mkdir -p $(BUILD)/formal/$*/gate
	cp -r rtl tests $(BUILD)/formal/$*/
	$(if $(surv_patch.$*),,$(if $(FORMAL_FAULT),patch -d $(BUILD)/formal/$* -p1 < $(FORMAL_FAULT)))
	$(if $(surv_patch.$*),cp -r rtl $(BUILD)/formal/$*/gate/ && \
	  patch -d $(BUILD)/formal/$*/gate -p1 < $(or $(FORMAL_FAULT),$(surv_patch.$*)))
	$(if $(filter $*,$(surv_enables)),cd $(BUILD)/formal/$* && $(PYTHON_EXE) tests/formal/gate_enables.py $(surv_gated) \
	  $(if $(surv_patch.$*),$(addprefix gate/,$(surv_gated))))
	$(if $(surv_patch.$*),cd $(BUILD)/formal/$*/gate && \
	  for file in rtl/*.sv; do sed 's/\bbtrx_/gate_btrx_/g' $$file > gate_$$(basename $$file); done)
	cd $(BUILD)/formal/$* && timeout $(SURV_TIMEOUT) sby -f tests/formal/$(surv_sby.$*).sby \
	  $(if $(filter alloc_pair,$(surv_sby.$*)),$(or $(SURV_TASK),prove))

# CONTINUOUS INTEGRATION
# The checks are independent and run side by side under make -j. The top's mutants take most
# of the time, so they get most of the cores (CI_TOP_CORES), and the partition's checks, its
# flow through global placement and the early runs share the rest.
CI_TOP_CORES ?= 12
CI_OUT = $(BUILD)/signoff

.PHONY: ci ci-top-function ci-part-function ci-part-early ci-top-early
ci: ci-top-function ci-part-function ci-part-early ci-top-early formal-cfg-dec ci-bench-checks

# The bench's internal assertions, which the sign-off bench leaves out, on the RTL.
.PHONY: ci-bench-checks
ci-bench-checks:
	$(MAKE) --no-print-directory bench-checks CHECK_JOBS=2

ci-top-function:
	signoff run -j $(CI_TOP_CORES) signoff/btrx_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_top

ci-part-function:
	signoff run -j 2 signoff/btrx_part.toml --only lock,design,bench,coverage --out $(CI_OUT)/ci_part

ci-part-early: ci-flow
	signoff run -j 2 signoff/btrx_part.toml --early $(call results,btrx_part)/3_3_place_gp.odb --out $(CI_OUT)/ci_part_early

ci-top-early: btrx_top-early-synth
	signoff run -j 2 signoff/btrx_top.toml --early $(BUILD)/btrx_top-early/1_2_yosys.v --out $(CI_OUT)/ci_top_early

# HAND-OFF VIEWS
# Each level hands over its netlist with the antenna diodes, layout, abstract and timing
# libraries, a SPEF for each corner and an SDC for each mode and corner. The SDCs are written
# by a timing session that reads the routed database, the corner's SPEF and the flow's SDC as
# sign-off does, so that they need neither the sign-off installation nor SIGNOFF_MODE. Port
# budgets count from the register nearest the mean clock arrival, which can be another one
# at each corner.
VIEWS = $(BUILD)/views
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast
VIEWS_THREADS ?= 2

view_stdcell_corner = $(filter $(1)_%,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
view_kit_corner = $(filter $(1)_%,$(KIT_CORNERS))
view_macros = $(filter $(KIT_MACROS),$(shell sed -n 's/^ *\(RM_IHPSG13_[A-Za-z0-9_]*\) .*/\1/p' $(call results,$(1))/6_final.v | sort -u))
view_liberty = $(KIT_DIR)/lib/sg13g2_stdcell_$(call view_stdcell_corner,$(2)).lib \
  $(if $(filter btrx_top,$(1)),$(call results,btrx_part)/btrx_part_$(2).lib) \
  $(foreach macro,$(call view_macros,$(1)),$(KIT_VIEWS)/$(macro)_$(call view_kit_corner,$(2)).lib)

view_sdc = VIEW_LEVEL=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_ROOT=$(CURDIR) VIEW_SDC=flow/$(1)/$(1).sdc \
  VIEW_ODB=$(call results,$(1))/6_final.odb VIEW_SPEF=$(call results,$(1))/6_final_$(3).spef \
  VIEW_LIBERTY="$(strip $(call view_liberty,$(1),$(3)))" VIEW_OUT=$(VIEWS)/$(1)/$(1)_$(2)_$(3).sdc \
  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit scripts/views_sdc.tcl 2>&1 \
  | tee $(BUILD)/$(1)/logs/views_$(2)_$(3).log | grep '^VIEW_SDC'

# The 2048x64 SRAM is withdrawn, so no netlist in the views may hold it. VIEWS_SRAM_PLANT names
# a level whose netlist is checked as a copy with one such instance added.
VIEWS_SRAM_PLANT ?=
views_sram = $(PYTHON_EXE) scripts/views.py sram $(addprefix --withdrawn ,$(WITHDRAWN_MACROS)) \
  $(if $(VIEWS_SRAM_PLANT),--plant $(VIEWS_SRAM_PLANT) --scratch $(BUILD)/views_plant) $(VIEWS)/*/*.v

.PHONY: views views-sram
views: $(addprefix views-,$(LEVELS))
	$(views_sram)

views-sram:
	$(views_sram)

views-%: %-abstract
	rm -rf $(VIEWS)/$*
	mkdir -p $(VIEWS)/$* $(BUILD)/$*/logs
	cp $(call results,$*)/6_final.gds $(VIEWS)/$*/$*.gds
	VIEW_LEVEL=$* VIEW_ODB=$(call results,$*)/6_final.odb VIEW_OUT=$(VIEWS)/$*/$*.v \
	  openroad -no_splash -no_init -exit scripts/views_netlist.tcl 2>&1 | tee $(BUILD)/$*/logs/views_netlist.log | grep '^VIEW_NETLIST'
	cp $(call results,$*)/$*.lef $(VIEWS)/$*/$*.lef
	cp $(call results,$*)/$*_slow.lib $(call results,$*)/$*_typ.lib $(call results,$*)/$*_fast.lib $(VIEWS)/$*/
	$(foreach corner,$(VIEW_CORNERS),cp $(call results,$*)/6_final_$(corner).spef $(VIEWS)/$*/$*_$(corner).spef;)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_sdc,$*,$(mode),$(corner));))
	$(PYTHON_EXE) scripts/views.py readme --level $* --dir $(VIEWS)/$* \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner) "$(notdir $(call view_liberty,$*,$(corner)))")

# VIEW TIMING
# Each view alone in OpenSTA, in an environment that holds only PATH and the Liberty files,
# against the worst slack of the level's sign-off run. Not part of CI.
VIEWS_CHECK = $(BUILD)/views_check
VIEWS_SIGNOFF = $(BUILD)/signoff
VIEWS_TOLERANCE_PS ?= 3

.PHONY: views-check
views-check:
	@mkdir -p $(VIEWS_CHECK); status=0; \
	$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  ( cd $(VIEWS_CHECK) && env -i PATH="$$PATH" VIEW_DIR=$(abspath $(VIEWS)/$(level)) VIEW_LEVEL=$(level) \
	    VIEW_MODE=$(mode) VIEW_CORNER=$(corner) VIEW_LIBERTY="$(abspath $(call view_liberty,$(level),$(corner)))" \
	    timeout 1800 sta -no_splash -threads $(VIEWS_THREADS) -exit $(CURDIR)/scripts/views_timing.tcl \
	    > $(level)_$(mode)_$(corner).log 2>&1 ); grep '^VIEW_' $(VIEWS_CHECK)/$(level)_$(mode)_$(corner).log || status=1;))) \
	$(PYTHON_EXE) scripts/views.py compare --tolerance-ps $(VIEWS_TOLERANCE_PS) --logs $(VIEWS_CHECK) \
	  $(foreach level,$(LEVELS),--report $(level) $(VIEWS_SIGNOFF)/$(level)/report.json) | tee $(VIEWS_CHECK)/compare.txt \
	  || status=1; exit $$status

# STRICT ANTENNA DECK
# The kit's antenna deck takes a gate as protected when any diode joins its net, a driver's
# diffusion included, so a top gate driven from inside a partition passes although the
# driver joins only through the upper metals. The run-time copy counts a diode only from the
# layer where it joins. Ratios up to 220 (limit 200) may stand. One thread took 37 minutes
# and 5 GB on rel-4's top. Not part of CI.
PDK_ROOT ?= /opt/pdk
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR = $(BUILD)/btrx_top/antenna_strict
ANTENNA_GDS ?= $(call results,btrx_top)/6_final.gds
ANTENNA_THREADS ?= 1

.PHONY: btrx_top-antenna-strict
btrx_top-antenna-strict: btrx_top-finish
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@# A kit release that rewords these lines would leave the copy as lenient as the original.
	grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc
	grep -q '"d" => diode, var =>' $(ANTENNA_DIR)/strict.drc
	grep -q "area(d) > 0.16 ? 0 : area(" $(ANTENNA_DIR)/strict.drc
	@# The deck takes a relative report path from the layout's folder, and still exits 0 when
	@# it cannot write there, so every path is absolute and the report is looked for.
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	klayout -b -r $(abspath $(ANTENNA_DIR))/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=btrx_top \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd log=$(abspath $(ANTENNA_DIR))/antenna.log \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/klayout.log 2>&1
	test -s $(ANTENNA_DIR)/antenna.lyrdb
	$(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb --limit 200 --allowed 220

# ABSTRACT ACCURACY
# The top's sign-off times the partitions through their Liberty views. The top's views are
# timed so, and with the partition's netlist and SPEF linked into every u_partN, once with
# the flow's SDC as flat timing reads it and once with the top's view SDC. Each session gives
# the worst slack and the paths through each partition's data pins. Reads the views and is
# not part of CI.
ACCURACY_DIR = $(BUILD)/btrx_top/abstract_accuracy
ACCURACY_RUNS ?= $(foreach kind,abstract flat flat_views_sdc,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(kind):$(mode):$(corner))))

.PHONY: btrx_top-abstract-accuracy
btrx_top-abstract-accuracy:
	@mkdir -p $(ACCURACY_DIR); status=0; \
	for run in $(ACCURACY_RUNS); do \
	  IFS=: read kind mode corner <<< "$$run"; log=$(ACCURACY_DIR)/$$kind-$$mode-$$corner.log; \
	  ACCURACY_KIND=$$kind ACCURACY_MODE=$$mode ACCURACY_CORNER=$$corner ACCURACY_VIEWS=$(abspath $(VIEWS)) \
	  ACCURACY_STDCELL_DIR=$(KIT_DIR)/lib ACCURACY_KIT_VIEWS=$(abspath $(KIT_VIEWS)) \
	  ACCURACY_SDC=$(CURDIR)/flow/btrx_top/btrx_top.sdc timeout 3600 sta -no_splash -threads $(VIEWS_THREADS) \
	    -exit scripts/abstract_accuracy.tcl > $$log 2>&1 || status=1; \
	  grep '^accuracy' $$log || { echo "$$run: no result, see $$log"; status=1; }; \
	done; \
	$(PYTHON_EXE) scripts/views.py accuracy --logs $(ACCURACY_DIR) --flat-logs $(FLAT_DIR) \
	  --report $(VIEWS_SIGNOFF)/btrx_top/report.json | tee $(ACCURACY_DIR)/accuracy.txt || status=1; \
	exit $$status

# SIGN-OFF
# The sign-off command at both levels and the project's own checks, each a target of its own,
# so that 'make -k signoff' runs them all and reports every failure.
OWN_CHECKS = btrx_part-floorplan-check btrx_part-outline btrx_top-outline btrx_part-ir btrx_top-ir btrx_top-flat-timing \
  btrx_part-scan btrx_top-scan xprop-rtl xprop-netlist views-sram
SIGNOFF_CHECKS = signoff-btrx_part signoff-btrx_top own-checks
OWN_JOBS ?= 2

SIGNOFF_STATUS = $(BUILD)/signoff/status

# SIGNOFF_RECORD passes --record or --release, in the environment so that the stage stamps stay
# the same. --record writes the figures to runs/signoff.csv, which later runs must match within
# 2%; --release applies the release bars and compares with that record. The command refuses the
# two together, so figures are recorded in a run of their own before a release.
SIGNOFF_RECORD ?=

.PHONY: signoff $(SIGNOFF_CHECKS)
signoff: $(SIGNOFF_CHECKS)
	@for level in $(LEVELS); do echo "$$level: sign-off exit status $$(cat $(SIGNOFF_STATUS)/$$level)"; done
	@echo "own checks: exit status $$(cat $(SIGNOFF_STATUS)/own)"
	@! grep -qv '^0$$' $(addprefix $(SIGNOFF_STATUS)/,$(LEVELS) own)

# The project's own checks run before the top's sign-off run, whose drc check needs most of the
# machine's memory (44.6 GB of 47 in rel-4), and their exit status is kept, so that the top's
# run goes ahead whatever they give. They read the views that this make has just built.
# 'make -j2 signoff' then runs the partition's sign-off beside the top's flow and these checks,
# and the top's sign-off last, alone.
.PHONY: own-checks
own-checks: views-btrx_part views-btrx_top
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; $(MAKE) --no-print-directory -k -j$(OWN_JOBS) -o views-btrx_part -o views-btrx_top $(OWN_CHECKS) \
	  || status=$$?; echo $$status > $(SIGNOFF_STATUS)/own

# The top's LVS takes the partition macro as clean only from a finished partition run that
# passed DRC and LVS, so the top's run waits for it. Each run's exit status is kept, so that
# the top runs whatever the partition's verdict, and 'make signoff' fails on either.
# Pattern rules do not apply to phony targets, so each level has its rule written out.
signoff-btrx_part: views-btrx_part
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) signoff/btrx_part.toml || status=$$?; echo $$status > $(SIGNOFF_STATUS)/btrx_part

signoff-btrx_top: views-btrx_top signoff-btrx_part own-checks
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) signoff/btrx_top.toml || status=$$?; echo $$status > $(SIGNOFF_STATUS)/btrx_top

btrx_part-floorplan-check: btrx_part-place
	$(call orfs,btrx_part) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_floorplan \
	  CHECK_ODB=3_place.odb

# FLAT TIMING
# Both levels' netlists and parasitics in OpenSTA, one session for each corner and mode.
# FLAT_TOP_CLOCK=ideal times a top that is only placed, with its clock network ideal, and
# FLAT_CASE names a planted fault (tests/cases/flat_timing_*.tcl).
FLAT_DIR ?= $(BUILD)/btrx_top/flat_timing
# The views' netlists keep the antenna diodes, whose pins the SPEF names. Without them
# OpenSTA drops those nodes and the wire behind them (14 ps of the top's fast hold in views-1).
FLAT_TOP_NETLIST ?= $(VIEWS)/btrx_top/btrx_top.v
FLAT_TOP_SPEF ?= $(call results,btrx_top)/6_final.spef
FLAT_PART_NETLIST ?= $(VIEWS)/btrx_part/btrx_part.v
FLAT_PART_SPEF ?= $(call results,btrx_part)/6_final.spef
FLAT_TOP_CLOCK ?= propagated
FLAT_RUNS ?= slow:func slow:shift fast:func fast:shift
# Four threads a session. The slow func session's crashes in rel-5 and rel-7 (at four threads and at one)
# came from flat_timing.tcl reading a path that a later search had freed, not from the thread count.
FLAT_THREADS ?= 4

.PHONY: btrx_top-flat-timing
btrx_top-flat-timing: views-btrx_top views-btrx_part
	@mkdir -p $(FLAT_DIR); status=0; \
	for run in $(FLAT_RUNS); do \
	  FLOW_HOME=$(FLOW_HOME) KIT_VIEWS=$(KIT_VIEWS) FLAT_DIR=$(FLAT_DIR) FLAT_SDC=flow/btrx_top/btrx_top.sdc \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) PART_NETLIST=$(FLAT_PART_NETLIST) \
	  PART_SPEF=$(FLAT_PART_SPEF) FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) FLAT_CASE=$(FLAT_CASE) \
	  FLAT_CORNER=$${run%:*} FLAT_MODE=$${run#*:} timeout 3600 sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    2>&1 | tee $(FLAT_DIR)/$${run/:/-}.log | grep -v '^Warning' || status=1; \
	done; exit $$status

# IR DROP AND OUTLINE
# Static IR drop on each level's final database, against the level's share in its locked
# limits. The top draws for each partition the power that the partition's own run reported.
# CHECK_CASE names a planted fault (tests/cases/ir_*.tcl, tests/cases/outline_*.tcl). A utilization
# miss that signoff/pending lists is reported as open; CHECK_PENDING=/dev/null judges without the list.
CHECK_TIMEOUT ?= 3600
ir_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)

.PHONY: btrx_part-ir btrx_top-ir $(addsuffix -outline,$(LEVELS))
btrx_part-ir: btrx_part-finish
	timeout $(CHECK_TIMEOUT) $(call orfs,btrx_part) run RUN_SCRIPT=$(CURDIR)/scripts/ir_drop.tcl \
	  RUN_LOG_NAME_STEM=6_9_ir_drop IR_LIMIT_PCT=$(call ir_limit,btrx_part)

btrx_top-ir: btrx_top-finish btrx_part-ir
	timeout $(CHECK_TIMEOUT) $(call orfs,btrx_top) run RUN_SCRIPT=$(CURDIR)/scripts/ir_drop.tcl \
	  RUN_LOG_NAME_STEM=6_9_ir_drop IR_LIMIT_PCT=$(call ir_limit,btrx_top) \
	  IR_BLOCK_POWER=$(CURDIR)/$(BUILD)/btrx_part/reports/ir_power.txt

# Utilization of the placed partition, as the plan defines it, and the channels between the
# partitions at the top.
outline_odb.btrx_part = 3_place.odb
outline_odb.btrx_top = 6_final.odb

$(addsuffix -outline,$(LEVELS)): %-outline: %-finish
	timeout $(CHECK_TIMEOUT) $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_outline.tcl \
	  RUN_LOG_NAME_STEM=6_9_outline CHECK_ODB=$(outline_odb.$*)

# SCAN SHIFT AND FOUR-STATE RUNS
# A pattern is shifted through every chain of the final netlists, with the partition's
# netlist linked into each u_partN at the top, and the control outputs are checked for X
# after reset in the RTL and in the top's netlist. SCAN_FAULT names a sed script run on the
# netlist under test, XPROP_FAULT a patch to a copy of the RTL (tests/cases/*_faults.*).
SCAN_RUNS = $(BUILD)/scan
SCAN_PART_NETLIST ?= $(call results,btrx_part)/6_final.v
SCAN_TOP_NETLIST ?= $(call results,btrx_top)/6_final.v

.PHONY: btrx_part-scan btrx_top-scan xprop-rtl xprop-netlist
btrx_part-scan: btrx_part-finish
	$(PYTHON_EXE) scripts/scan_shift.py shift --part-netlist $(SCAN_PART_NETLIST) \
	  $(if $(SCAN_FAULT),--fault $(SCAN_FAULT)) --out $(SCAN_RUNS)/part

btrx_top-scan: btrx_top-finish
	$(PYTHON_EXE) scripts/scan_shift.py shift --part-netlist $(SCAN_PART_NETLIST) \
	  --top-netlist $(SCAN_TOP_NETLIST) $(if $(SCAN_FAULT),--fault $(SCAN_FAULT)) --out $(SCAN_RUNS)/top

xprop-rtl:
	$(PYTHON_EXE) scripts/scan_shift.py xprop $(if $(XPROP_FAULT),--fault $(XPROP_FAULT)) --out $(SCAN_RUNS)/xprop_rtl

xprop-netlist: btrx_top-finish
	$(PYTHON_EXE) scripts/scan_shift.py xprop --part-netlist $(SCAN_PART_NETLIST) \
	  --top-netlist $(SCAN_TOP_NETLIST) --out $(SCAN_RUNS)/xprop_netlist

# BENCH WITH INTERNAL CHECKS
# The sign-off bench may not look inside the design, so its runs are repeated here on the RTL with
# tb/btrx_checks.sv bound into every partition and into btrx_ingest: no record word is read back before
# its job has written it, no bank queue drops an ingest write, every pre-trigger copy holds its own ring
# beats and is neither lost nor left short, and the ingest FIFO delivers the beats that its port
# accepted in order, each once and unchanged, missing only those that a reset or OVERFLOWS accounts
# for. CHECK_RUNS takes plusargs entries (design.json's by default), CHECK_FAULT a patch to a copy of
# the RTL (tests/cases/readback_fault.patch, tests/cases/ring_fault.patch,
# tests/cases/ingest_row_gate_fault.patch).
CHECK_DIR = $(BUILD)/bench_checks
CHECK_JOBS ?= 3
CHECK_RUNS ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
CHECK_PERIOD = $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
PDK_ROOT ?= /opt/pdk
CHECK_MODELS = $(KIT_DIR)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(KIT_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench-checks
bench-checks:
	rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	cp -r rtl $(CHECK_DIR)/
	$(if $(CHECK_FAULT),patch -d $(CHECK_DIR) -p1 < $(CHECK_FAULT))
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  -j $(CHECK_JOBS) --Mdir $(CHECK_DIR)/obj --top-module btrx_tb -o bench $(CHECK_MODELS) tb/clock_gate_model.sv \
	  $(addprefix $(CHECK_DIR)/,$(call design_sources,btrx_top)) tb/btrx_tb.sv tb/btrx_checks.sv > $(CHECK_DIR)/build.log 2>&1
	printf '%s\n' $(CHECK_RUNS) | xargs -P $(CHECK_JOBS) -I{} sh -c \
	  '$(CHECK_DIR)/obj/bench {} +period_ns=$(CHECK_PERIOD) > "$(CHECK_DIR)/run{}.log" 2>&1' || true
	@status=0; for run in $(CHECK_RUNS); do log="$(CHECK_DIR)/run$$run.log"; \
	  if grep -q '^BENCH PASS' "$$log" && ! grep -q 'BENCH FAIL\|%Error' "$$log"; then echo "bench-checks $$run: PASS"; \
	  else echo "bench-checks $$run: FAIL, see $$log"; grep -h 'BENCH FAIL\|%Error' "$$log" | head -n 5; status=1; fi; \
	done; grep -h 'record words read back' $(CHECK_DIR)/run*.log | awk '{words += $$2; jobs += $$8} \
	  END {print "bench-checks: " words + 0 " record words read back over " jobs + 0 " jobs"}'; \
	grep -h 'pre-trigger copies complete' $(CHECK_DIR)/run*.log | awk '{done += $$2; all += $$4} \
	  END {print "bench-checks: " done + 0 " of " all + 0 " pre-trigger copies complete"}'; exit $$status

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) views)
