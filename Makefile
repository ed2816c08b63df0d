include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# LEVEL=tof_hist_1k builds the 1,024-bin block from the same RTL, with the settings of
# flow/tof_hist_1k.mk
LEVEL ?= tof_hist
ifeq ($(wildcard flow/$(LEVEL).mk),)
$(error no settings flow/$(LEVEL).mk for LEVEL=$(LEVEL))
endif
include flow/$(LEVEL).mk

# Speed grades: the level's first grade is that of its layout, at its CORE_PERIOD, and the
# checks whose figures depend on the clock period run at one grade a run, CHECK_GRADE, by
# default the first. The constraints that the checks source read CORE_PERIOD, so it takes the
# checked grade's period here, and the layout's stages read it again from the level's file.
LAYOUT_PERIOD := $(CORE_PERIOD)
PERIOD_115 := 8.70
PERIOD_$(firstword $(GRADES)) := $(LAYOUT_PERIOD)
CHECK_GRADE ?= $(firstword $(GRADES))
ifeq ($(filter $(CHECK_GRADE),$(GRADES)),)
$(error CHECK_GRADE=$(CHECK_GRADE) is not a grade of $(LEVEL): $(GRADES))
endif
CHECK_PERIOD := $(PERIOD_$(CHECK_GRADE))
export CORE_PERIOD := $(CHECK_PERIOD)

# The design description's defines select the level in the RTL.
DEFINES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1])).get("defines", []))' $(DESIGN_FILE))
ifneq ($(.SHELLSTATUS),0)
$(error no defines read from $(DESIGN_FILE))
endif
export VERILOG_DEFINES := $(foreach name,$(DEFINES),-D $(name))
SIM_DEFINES := $(addprefix +define+,$(DEFINES))

BUILD := build/$(LEVEL)
RTL ?= $(sort $(wildcard rtl/*.v))
SYNTH := $(BUILD)/synth
RESULTS := $(BUILD)/results/ihp-sg13g2/$(DESIGN_NICKNAME)/base
ECO := $(BUILD)/results/ihp-sg13g2/$(DESIGN_NICKNAME)/eco
VIEWS := $(BUILD)/views

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk LEVEL=$(LEVEL) \
        WORK_HOME=$(CURDIR)/$(BUILD) BUILD_DIR=$(CURDIR)/$(BUILD) $(FLOW_TOOLS)

.PHONY: synth floorplan place check-floorplan check-floorplan-final spare-table ci-flow equiv ci signoff cts grt route eco final views insertion-delay \
        insertion-delay-cases layout-picture worst-paths FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH)/synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(BUILD)/placed.def
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
eco: $(ECO)/5_route.odb
final: $(BUILD)/final.def $(BUILD)/final.gds

# Each stage depends on a digest of its inputs, which is rewritten only when their content
# changes, so an edit that changes nothing does not start the stage again. The checks' runs
# side by side read the digests at once, so each writes its own copy first.
define digest
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | cut -c1-64 > $@.$$$$; \
if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
BANK_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM).lef
FLOW_SETTINGS := flow/config.mk flow/$(LEVEL).mk
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py \
                   --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(BANK_LEF)
# the floorplan cases are cut from a 512-bin layout, whatever the level
CASES_BANK_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(shell sed -n 's/^export SRAM = //p' flow/tof_hist.mk).lef
CASES_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(CASES_BANK_LEF)
CHECK_FLOORPLAN_CASES := python3 scripts/check_floorplan.py $(addprefix --lef ,$(CASES_LEFS))

# Open items that the floorplan rules report without failing. They are read on the placed
# design, where the starting utilization is measured with the placed cell sizes.
FLOORPLAN_PENDING := $(addprefix --pending ,$(wildcard signoff/pending))

# the same rules on the routed design
check-floorplan-final: $(BUILD)/final.def
	$(CHECK_FLOORPLAN) $(addprefix --config ,$(FLOW_SETTINGS)) --netlist $(SYNTH)/synth.v --def $<

# Release 5.0's channel clusters, put back in a copy of the derivative's layout, must fail the
# floorplan check's limit in the channels.
SPARE_REACH_MOVED = $(CASES)/spare_clusters_5_0.def

.PHONY: spare-reach-cases

spare-reach-cases: $(BUILD)/final.def
	@[ "$(LEVEL)" = tof_hist_1k ] || { echo "FAIL spare-reach-cases moves the 1,024-bin build's clusters, not LEVEL=$(LEVEL)'s"; exit 1; }
	@mkdir -p $(CASES)
	python3 tests/cases/spare_clusters_moved.py --def $< --positions tests/cases/spare_clusters_5_0.txt --out $(SPARE_REACH_MOVED)
	@if $(CHECK_FLOORPLAN) $(FLOORPLAN_PENDING) $(addprefix --config ,$(FLOW_SETTINGS)) --netlist $(SYNTH)/synth.v \
	  --def $(SPARE_REACH_MOVED) > $(CASES)/spare_clusters_5_0.txt; then \
	  echo "floorplan check passed the channel clusters of release 5.0"; exit 1; fi
	@grep '^FAIL .* in the channels lie.* over $(SPARE_CHANNEL_REACH) um from the nearest spare cluster' \
	  $(CASES)/spare_clusters_5_0.txt || { grep -v '^scan chain\|^spare gate' $(CASES)/spare_clusters_5_0.txt; exit 1; }
	@rm $(SPARE_REACH_MOVED)

# spare cells for metal-only changes, from the routed design
spare-table: $(BUILD)/final.def
	python3 scripts/spare_table.py $(addprefix --lef ,$(LEFS)) $(addprefix --config ,$(FLOW_SETTINGS)) --def $< \
	  --target "spare-table LEVEL=$(LEVEL)" --out $(SPARE_TABLE)

# The bench checks the banks through its own model of the macro, which takes the place of the
# kit's macro model around the kit's core.
BENCH_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               tb/bank_model.sv $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# a metal-only change on the routed layout, which the checks of changes below read as well
# CHANGE names the change's build folder. Its pin changes (CHANGE_PINS, JSON) list each pin
# with the net it joins and the net it leaves, the spares taken and the connections with
# their length between cell centres. CHANGE_RTL gives the changed sources, against which the
# changed netlist is proved.
CHANGE ?= build/change
CHANGE_PINS ?= $(CHANGE)/changes.json
CHANGE_RTL ?= $(RTL)

# layouts; a second make with CHECKS_ONLY=1 runs the checks on another layout and builds none
ifneq ($(CHECKS_ONLY),1)
# The layout reads only the level's exported settings, so the checks' settings beside them
# start no stage again.
$(BUILD)/level.digest: flow/$(LEVEL).mk FORCE
	@mkdir -p $(@D)
	@grep '^export' $< > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(BUILD)/synth.digest: $(RTL) $(DESIGN_FILE) $(BUILD)/level.digest tools/synth.tcl $(wildcard constraints/*.sdc) FORCE
	$(digest)

$(SYNTH)/synth.v: $(BUILD)/synth.digest
	@mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),$(RTL)) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	$(call count_by_module,$(SYNTH),$(RTL)) > $(SYNTH)/modules.log 2>&1 || (tail -20 $(SYNTH)/modules.log; exit 1)
	@cat $(SYNTH)/results.txt $(SYNTH)/cells_by_module.txt

$(BUILD)/floorplan.digest: $(SYNTH)/synth.v $(wildcard constraints/*.sdc) flow/config.mk $(BUILD)/level.digest flow/tracks.tcl \
                           flow/fastroute.tcl flow/scan_replace.tcl flow/floorplan.tcl flow/pdn.tcl \
                           tools/estimates.tcl FORCE
	$(digest)

$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.digest
	$(FLOW) clean_synth clean_floorplan clean_place > /dev/null
	$(FLOW) floorplan

$(BUILD)/place.digest: $(BUILD)/floorplan.digest flow/spares.tcl flow/spare_common.tcl flow/scan_stitch.tcl flow/scan_enable.tcl \
                        flow/check_placed.tcl FORCE
	$(digest)

$(BUILD)/placed.def: $(BUILD)/place.digest $(RESULTS)/2_floorplan.odb
	$(FLOW) clean_place > /dev/null
	$(FLOW) place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_place_check PLACED_DEF=$(CURDIR)/$@

check-floorplan: $(BUILD)/placed.def
	scripts/check_floorplan_cases.sh $(BUILD)/floorplan_cases $(CHECK_FLOORPLAN_CASES)
	$(CHECK_FLOORPLAN) $(FLOORPLAN_PENDING) $(addprefix --config ,$(FLOW_SETTINGS)) --netlist $(SYNTH)/synth.v --def $<

ci-flow: place check-floorplan

# the placed netlist against the RTL
$(BUILD)/placed.v: $(BUILD)/placed.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=3_netlist \
	  NETLIST_DATABASE=$(CURDIR)/$(RESULTS)/3_place.odb NETLIST_OUTPUT=$(CURDIR)/$@ > /dev/null

equiv: $(BUILD)/placed.v
	$(call prove_rtl,$(BUILD)/equiv,$<,$(SYNTH)/stages,$(RTL))

# The 512-bin netlist of today's RTL against the RTL of release 4.0, which is taken from the
# commit whose design files the README's figures come from.
RELEASE_4_0 := 4340dd1
RTL_4_0 := build/rtl_4_0

.PHONY: equiv-4-0 equiv-4-0-cases rtl-4-0

rtl-4-0:
	@rm -rf $(RTL_4_0)
	@mkdir -p $(RTL_4_0)/rtl
	@for file in $$(git ls-tree --name-only $(RELEASE_4_0) rtl/); do \
	  git show $(RELEASE_4_0):$$file > $(RTL_4_0)/$$file || exit 1; done
	@ls $(RTL_4_0)/rtl/*.v > /dev/null

equiv-4-0: $(SYNTH)/synth.v rtl-4-0
	@[ "$(LEVEL)" = tof_hist ] || { echo "FAIL equiv-4-0 proves the 512-bin build, not LEVEL=$(LEVEL)"; exit 1; }
	$(call prove_rtl,$(BUILD)/equiv_4_0,$<,$(SYNTH)/stages,$(wildcard $(RTL_4_0)/rtl/*.v))

# the proof must fail once one line of the reference is changed
equiv-4-0-cases: $(SYNTH)/synth.v rtl-4-0
	@[ "$(LEVEL)" = tof_hist ] || { echo "FAIL equiv-4-0-cases proves the 512-bin build, not LEVEL=$(LEVEL)"; exit 1; }
	@rm -rf $(RTL_4_0)_case
	@cp -r $(RTL_4_0) $(RTL_4_0)_case
	@sed -f tests/cases/equiv_4_0_register_moved.sed $(RTL_4_0)/rtl/reg_file.v > $(RTL_4_0)_case/rtl/reg_file.v
	@[ "$$(diff $(RTL_4_0)/rtl/reg_file.v $(RTL_4_0)_case/rtl/reg_file.v | grep -c '^>')" = 1 ] \
	  || { echo "FAIL the case changes no line or more than one"; exit 1; }
	@if $(call prove_rtl,$(BUILD)/equiv_4_0_case,$<,$(SYNTH)/stages,$(patsubst $(RTL_4_0)/%,$(RTL_4_0)_case/%,$(wildcard $(RTL_4_0)/rtl/*.v))) \
	  > $(BUILD)/equiv_4_0_case.log 2>&1; then echo "equivalence passed a reference with TAIL moved"; exit 1; fi
	@grep '^FAIL the netlist differs from the reference' $(BUILD)/equiv_4_0_case.log || (tail $(BUILD)/equiv_4_0_case.log; exit 1)

# The 115 MHz sign-off reads a copy of the design file with its own period, so that its bench
# runs at that period and its target is that of the grade.
DESIGN_115 := build/design_115.json

.PHONY: design-115

design-115: $(DESIGN_115)

$(DESIGN_115): design.json scripts/grade_design.py
	python3 scripts/grade_design.py --period $(PERIOD_115) --out $@

# The whole sign-off from the committed files: both layouts, side by side in build folders of
# their own, each held to its release DEF, then for each layout side by side its sign-off at
# each grade, one grade at a time, under the release bars unless SIGNOFF_BARS is set empty,
# and its own checks. Every part runs, and any failure fails the target.
SIGNOFF_BARS ?= --release
LEVELS := tof_hist tof_hist_1k
# threads of each layout flow while both run; the placer's result depends on the count, so
# it stays at the 8 of the flow's settings, with which the release layouts were built
LAYOUT_CORES ?= 8

.PHONY: layouts $(addprefix layout-,$(LEVELS)) level-signoff $(addprefix level-signoff-,$(LEVELS)) own-checks \
        own-checks-common

layouts:
	$(MAKE) --no-print-directory -j2 $(addprefix layout-,$(LEVELS))

$(addprefix layout-,$(LEVELS)): layout-%:
	$(MAKE) --no-print-directory -j1 LEVEL=$* NUM_CORES=$(LAYOUT_CORES) SYNTH_THREADS=$(LAYOUT_CORES) final views

signoff: layouts $(DESIGN_115)
	@failed=""; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level release-def release-def-cases || failed="$$failed $$level:release-def"; done; \
	$(MAKE) --no-print-directory main-def-settings-case || failed="$$failed main-def-settings-case"; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix level-signoff-,$(LEVELS)) || failed="$$failed level-signoff"; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff:$$failed"; exit 1; fi; \
	echo "PASS make signoff: the release DEFs of $(LEVELS), their sign-off at every grade and their own checks"

$(addprefix level-signoff-,$(LEVELS)): level-signoff-%:
	@$(MAKE) --no-print-directory -j1 LEVEL=$* level-signoff > build/signoff_$*.log 2>&1; \
	status=$$?; cat build/signoff_$*.log; exit $$status

# the level's sign-off at each grade, then its own checks
level-signoff:
	@failed=""; \
	$(foreach grade,$(GRADES),signoff run signoff/$(SIGNOFF_$(grade)).toml $(SIGNOFF_BARS) || failed="$$failed $(grade)";) \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "FAIL $(LEVEL):$$failed"; exit 1; fi

# Each layout must stay its release's, byte for byte, whatever the flow changes: the level's
# RELEASE_DEF_SHA256, the routed DEF of release RELEASE_DEF_RELEASE.
RELEASE_DEF ?= $(BUILD)/final.def
RELEASE_DEF_CASES := $(BUILD)/release_def_cases
MAIN_DEF_CASES := build/main_def_cases
MAIN_DEF_CORES ?= 4
MAIN_DEF_PLACE = $(MAKE) --no-print-directory LEVEL=tof_hist BUILD=$(MAIN_DEF_CASES)/$(1) NUM_CORES=$(MAIN_DEF_CORES) place
# a setting's value in a level's file, as make reads it
level_value = $(MAKE) -s --no-print-directory -f flow/$(1).mk --eval "value: ; @echo \"\$$($(2))\"" value
MAIN_DEF_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk LEVEL=tof_hist \
                WORK_HOME=$(CURDIR)/$(MAIN_DEF_CASES)/derivative BUILD_DIR=$(CURDIR)/$(MAIN_DEF_CASES)/derivative $(FLOW_TOOLS)

.PHONY: release-def release-def-cases main-def-settings-case

release-def:
	@[ -n "$(RELEASE_DEF_SHA256)" ] || { echo "FAIL release-def: flow/$(LEVEL).mk gives no RELEASE_DEF_SHA256"; exit 1; }
	@[ -f $(RELEASE_DEF) ] || { echo "FAIL release-def: no $(RELEASE_DEF)"; exit 1; }
	@digest=$$(sha256sum < $(RELEASE_DEF) | cut -c1-64); \
	if [ "$$digest" != "$(RELEASE_DEF_SHA256)" ]; then \
	  echo "FAIL $(RELEASE_DEF) has sha256 $$digest, release $(RELEASE_DEF_RELEASE)'s DEF $(RELEASE_DEF_SHA256)"; exit 1; fi; \
	echo "PASS release-def: $(RELEASE_DEF) is release $(RELEASE_DEF_RELEASE)'s DEF, sha256 $$digest"

# a copy of the DEF with one byte changed must fail
release-def-cases:
	@mkdir -p $(RELEASE_DEF_CASES)
	@sed '/^DESIGN /s/tof_hist ;/tof_hisT ;/' $(RELEASE_DEF) > $(RELEASE_DEF_CASES)/byte.def
	@[ "$$(cmp -l $(RELEASE_DEF) $(RELEASE_DEF_CASES)/byte.def | wc -l)" = 1 ] \
	  || { echo "FAIL the case changes no byte of $(RELEASE_DEF) or more than one"; exit 1; }
	@if $(MAKE) --no-print-directory release-def RELEASE_DEF=$(RELEASE_DEF_CASES)/byte.def > $(RELEASE_DEF_CASES)/byte.txt 2>&1; then \
	  echo "release-def passed a DEF with one byte changed"; exit 1; fi
	@grep '^FAIL .* has sha256 [0-9a-f]*, release $(RELEASE_DEF_RELEASE).s DEF' $(RELEASE_DEF_CASES)/byte.txt \
	  || (cat $(RELEASE_DEF_CASES)/byte.txt; exit 1)
	@rm $(RELEASE_DEF_CASES)/byte.def

# The derivative's own layout settings, those that the 512-bin level leaves empty, must change
# the 512-bin build's placement when given to it. The build is placed twice in folders of its
# own: unchanged, from a copy of its synthesis, which must give build/tof_hist/placed.def, and
# with the values of flow/tof_hist_1k.mk from synthesis on, since the constraints read them and
# the digests hold only the level's file. A placement that fails the placed check loses its
# DEF to make, so the check's script, which writes the DEF before it judges, then runs again
# outside make's target.
main-def-settings-case:
	@for file in build/tof_hist/placed.def build/tof_hist/synth/synth.v build/tof_hist/synth.digest; do \
	  [ -f $$file ] || { echo "FAIL main-def-settings-case: no $$file"; exit 1; }; done
	@rm -rf $(MAIN_DEF_CASES)/unchanged $(MAIN_DEF_CASES)/derivative
	@mkdir -p $(MAIN_DEF_CASES)/unchanged $(MAIN_DEF_CASES)/derivative
	@cp -pr build/tof_hist/synth build/tof_hist/level.digest build/tof_hist/synth.digest $(MAIN_DEF_CASES)/unchanged/
	$(call MAIN_DEF_PLACE,unchanged) > $(MAIN_DEF_CASES)/unchanged.log 2>&1 || (tail $(MAIN_DEF_CASES)/unchanged.log; exit 1)
	@set --; for name in $$(sed -n 's/^export \([A-Z0-9_]*\) *[?:]*=.*/\1/p' flow/tof_hist_1k.mk); do \
	  value=$$($(call level_value,tof_hist_1k,$$name)) && main=$$($(call level_value,tof_hist,$$name)) || exit 1; \
	  [ -z "$$value" ] || [ -n "$$main" ] || set -- "$$@" "$$name=$$value"; done; \
	[ $$# -gt 0 ] || { echo "FAIL flow/tof_hist_1k.mk sets no layout setting that the 512-bin level leaves empty"; exit 1; }; \
	printf '%s\n' "$$@" | tee $(MAIN_DEF_CASES)/derivative/settings.txt; \
	$(call MAIN_DEF_PLACE,derivative) "$$@" > $(MAIN_DEF_CASES)/derivative.log 2>&1 \
	  || grep -q 'FLW-0930' $(MAIN_DEF_CASES)/derivative.log || { tail $(MAIN_DEF_CASES)/derivative.log; exit 1; }
	@grep -h '^FAULT' $(MAIN_DEF_CASES)/derivative.log || true
	@[ -f $(MAIN_DEF_CASES)/derivative/placed.def ] || $(MAIN_DEF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl \
	  RUN_LOG_NAME_STEM=3_place_check PLACED_DEF=$(CURDIR)/$(MAIN_DEF_CASES)/derivative/placed.def > /dev/null 2>&1; \
	[ -s $(MAIN_DEF_CASES)/derivative/placed.def ] || { echo "FAIL no placed DEF with the derivative's settings"; exit 1; }
	@reference=$$(sha256sum < build/tof_hist/placed.def | cut -c1-64); \
	unchanged=$$(sha256sum < $(MAIN_DEF_CASES)/unchanged/placed.def | cut -c1-64); \
	changed=$$(sha256sum < $(MAIN_DEF_CASES)/derivative/placed.def | cut -c1-64); \
	echo "placed DEF sha256: build/tof_hist/placed.def $$reference, unchanged $$unchanged, with the settings $$changed"; \
	[ "$$unchanged" = "$$reference" ] \
	  || { echo "FAIL the unchanged placement differs from build/tof_hist/placed.def, so the case shows nothing"; exit 1; }; \
	[ "$$changed" != "$$reference" ] \
	  || { echo "FAIL the derivative's settings leave the 512-bin placement unchanged"; exit 1; }; \
	echo "the derivative's settings change the 512-bin placement"

# the landing checks, as continuous integration runs them
ci:
	scripts/ci.sh

# clock tree
$(BUILD)/cts.digest: $(BUILD)/place.digest flow/parent_gates.tcl flow/post_cts.tcl flow/spare_leaves.tcl flow/spare_common.tcl FORCE
	$(digest)

$(RESULTS)/4_cts.odb: $(BUILD)/cts.digest $(BUILD)/placed.def
	$(FLOW) clean_cts > /dev/null
	$(FLOW) do-cts

# global and detailed routing
$(BUILD)/grt.digest: $(BUILD)/cts.digest flow/clock_routes.tcl FORCE
	$(digest)

$(RESULTS)/5_1_grt.odb: $(BUILD)/grt.digest $(RESULTS)/4_cts.odb
	$(FLOW) clean_route > /dev/null
	$(FLOW) do-5_1_grt

# detailed routing starts only with setup met at global route
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/check_global_route.tcl
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt_check
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The same check must stop a design whose setup fails at global route. The period is given
# to the flow's make, since the level's file sets it there.
.PHONY: check-global-route-cases

check-global-route-cases: $(RESULTS)/5_1_grt.odb
	@if $(FLOW) CORE_PERIOD=6.5 run RUN_SCRIPT=$(CURDIR)/flow/check_global_route.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_check_case > $(BUILD)/grt_check_case.log 2>&1; then \
	  echo "the check before detailed routing passed a 6.5 ns period"; exit 1; fi
	@grep 'FLW-0961' $(BUILD)/grt_check_case.log || (tail $(BUILD)/grt_check_case.log; exit 1)

# changes on the routed design
$(BUILD)/eco.digest: $(BUILD)/grt.digest flow/eco.tcl flow/eco_routing.tcl flow/parasitics.tcl flow/spare_taps.tcl flow/spare_common.tcl FORCE
	$(digest)

# The functional pass runs first, and its constraints are kept for the final stage. The
# shift pass then repairs the paths from the scan inputs, whose hold the functional mode
# does not check.
ECO_PASS = $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1) ECO_MODE=$(1) \
           ECO_INPUT=$(CURDIR)/$(2) ECO_SDC=$(CURDIR)/constraints/$(1).sdc ECO_OUTPUT=$(CURDIR)/$(3) > /dev/null

$(ECO)/5_route.odb: $(BUILD)/eco.digest $(RESULTS)/5_route.odb
	@mkdir -p $(ECO)
	$(call ECO_PASS,func,$(RESULTS)/5_route.odb,$(ECO)/5_4_eco_func.odb)
	$(call ECO_PASS,shift,$(ECO)/5_4_eco_func.odb,$(ECO)/5_4_eco_shift.odb)
	cp $(ECO)/5_4_eco_func.sdc $(ECO)/5_route.sdc
	cp $(ECO)/5_4_eco_shift.odb $@

# final database, DEF and GDS
$(BUILD)/final.def: $(ECO)/5_route.odb
	$(FLOW) FLOW_VARIANT=eco clean_finish > /dev/null
	$(FLOW) FLOW_VARIANT=eco do-finish
	$(FLOW) FLOW_VARIANT=eco do-gds
	cp $(ECO)/6_final.gds $(BUILD)/final.gds
	cp $(ECO)/6_final.def $@

$(BUILD)/final.gds: $(BUILD)/final.def

# a metal-only change on the routed layout
CHANGE_SYNTH = $(CHANGE)/synth
CHANGE_RESULTS = $(CHANGE)/results/ihp-sg13g2/$(DESIGN_NICKNAME)/eco
CHANGE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(CURDIR)/$(CHANGE) BUILD_DIR=$(CURDIR)/$(CHANGE) FLOW_VARIANT=eco $(FLOW_TOOLS)

.PHONY: change-final

change-final: $(CHANGE)/final.def $(CHANGE)/final.gds

$(CHANGE)/synth.digest: $(CHANGE_RTL) tools/synth.tcl $(wildcard constraints/*.sdc) FORCE
	$(digest)

$(CHANGE_SYNTH)/synth.v: $(CHANGE)/synth.digest
	@mkdir -p $(CHANGE_SYNTH)
	SYNTH_THREADS=4 $(call synthesize,$(CHANGE_SYNTH),$(CHANGE_RTL)) > $(CHANGE_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(CHANGE_SYNTH)/synth.log; exit 1)
	@cat $(CHANGE_SYNTH)/results.txt

$(ECO)/6_final.odb $(ECO)/6_final.v: $(BUILD)/final.def

$(CHANGE)/change/changes.tsv: $(CHANGE_PINS)
	@mkdir -p $(@D)
	python3 -c "import json, sys; [print(p['instance'], p['pin'], p['net'], p['old_net'] or '', sep='\t') \
	  for p in json.load(open(sys.argv[1]))['pins']]" $< > $@

# The change and its route run in one session, which saves the netlist database before
# routing. Only the changed nets get wires, on Metal3 to Metal5.
$(CHANGE)/change.digest: $(CHANGE)/change/changes.tsv $(ECO)/6_final.odb flow/metal_change.tcl flow/eco_routing.tcl \
                         $(MASK_ROUTE_STEPS) FORCE
	$(digest)

$(CHANGE_RESULTS)/6_1_fill.odb $(CHANGE)/change/netlist.v $(CHANGE)/change/nets.txt &: $(CHANGE)/change.digest
	@mkdir -p $(CHANGE_RESULTS)
	$(CHANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_change.tcl RUN_LOG_NAME_STEM=5_5_change \
	  ECO_INPUT=$(CURDIR)/$(ECO)/6_final.odb CHANGE_LIST=$(CURDIR)/$(CHANGE)/change/changes.tsv \
	  ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_LAYERS=Metal3-Metal5 ECO_ROUTE_STEPS=$(MASK_ROUTE_STEPS) \
	  ECO_NETS=$(CURDIR)/$(CHANGE)/change/nets.txt ECO_NETLIST=$(CURDIR)/$(CHANGE_RESULTS)/5_5_change_netlist.odb \
	  ECO_VERILOG=$(CURDIR)/$(CHANGE)/change/netlist.v ECO_OUTPUT=$(CURDIR)/$(CHANGE_RESULTS)/6_1_fill.odb \
	  ECO_OUTPUT_SDC=$(CURDIR)/$(CHANGE_RESULTS)/6_1_fill.sdc > $(CHANGE)/change/change.log 2>&1 \
	  || (tail -30 $(CHANGE)/change/change.log; exit 1)
	@grep -h "FLW-098" $(CHANGE)/change/change.log

# the changed netlist against the changed RTL, before the layout is finished
$(CHANGE)/change/proved: $(CHANGE)/change/netlist.v $(CHANGE_SYNTH)/synth.v
	EQUIV_THREADS=4 $(call prove_rtl,$(CHANGE)/equiv,$(CHANGE)/change/netlist.v,$(CHANGE_SYNTH)/stages,$(CHANGE_RTL)) \
	  > $(CHANGE)/change/equiv.log 2>&1 || (tail -20 $(CHANGE)/change/equiv.log; exit 1)
	touch $@

# the layout's shift constraints are those of the base layout, whose tree the change keeps
$(CHANGE)/final.def: $(CHANGE)/change/proved $(CHANGE_RESULTS)/6_1_fill.odb
	$(CHANGE_FLOW) do-6_report do-gds > $(CHANGE)/change/finish.log 2>&1 || (tail -30 $(CHANGE)/change/finish.log; exit 1)
	cp $(CHANGE_RESULTS)/6_1_fill.sdc $(CHANGE_RESULTS)/6_final.sdc
	cp $(ECO)/5_4_eco_shift.sdc $(CHANGE_RESULTS)/5_4_eco_shift.sdc
	cp $(CHANGE_RESULTS)/6_final.gds $(CHANGE)/final.gds
	cp $(CHANGE_RESULTS)/6_final.def $@

$(CHANGE)/final.gds: $(CHANGE)/final.def

endif


# hand-off views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN_NICKNAME),.lef _slow.lib _fast.lib _slow.spef _fast.spef .v .sdc _func.sdc _shift.sdc .gds)
views: $(VIEW_FILES) $(foreach grade,$(wordlist 2,$(words $(GRADES)),$(GRADES)),$(VIEWS)/$(DESIGN_NICKNAME)_func_$(grade).sdc)

$(BUILD)/views.digest: $(BUILD)/final.def flow/views.tcl flow/parasitics.tcl FORCE
	$(digest)

$(VIEW_FILES) &: $(BUILD)/views.digest
	@mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  libs="$(LIBS_slow)"; [ $$corner = fast ] && libs="$(LIBS_fast)"; \
	  $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEWS_DIR=$(CURDIR)/$(VIEWS) > /dev/null || exit 1; \
	done
	cp $(ECO)/6_final.v $(VIEWS)/$(DESIGN_NICKNAME).v
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN_NICKNAME).gds

# the functional constraints of each further grade, written from the layout grade's
$(VIEWS)/$(DESIGN_NICKNAME)_func_%.sdc: $(VIEWS)/$(DESIGN_NICKNAME)_func.sdc scripts/grade_sdc.py
	python3 scripts/grade_sdc.py --sdc $< --from $(LAYOUT_PERIOD) --to $(PERIOD_$*) --out $@

# The level's own checks and their cases, those whose figures depend on the clock period at
# each grade, in runs side by side, each kept in a log of its own and shown when it ends. Each
# run takes its checks one at a time, since some read what an earlier one leaves.
OWN_RUNS := own-checks-common $(addprefix own-checks-grade-,$(GRADES))

own-checks: views
	@mkdir -p $(CHECKS)
	@$(MAKE) --no-print-directory -k -j$(words $(OWN_RUNS)) $(OWN_RUNS) || { echo "FAIL $(LEVEL) own checks"; exit 1; }
	@echo "PASS $(LEVEL) own checks: $(OWN_CHECKS) $(OWN_CASES), and at $(GRADES) MHz $(GRADE_CHECKS) $(GRADE_CASES)"

own-checks-common:
	@$(MAKE) --no-print-directory -j1 -k CASES=$(CHECKS)/cases $(OWN_CHECKS) $(OWN_CASES) > $(CHECKS)/common.log 2>&1; \
	status=$$?; echo "== $(LEVEL) own checks"; cat $(CHECKS)/common.log; exit $$status

own-checks-grade-%:
	@$(MAKE) --no-print-directory -j1 -k CHECK_GRADE=$* $(GRADE_CHECKS) $(GRADE_CASES) > $(CHECKS)/grade_$*.log 2>&1; \
	status=$$?; echo "== $(LEVEL) own checks at $* MHz"; cat $(CHECKS)/grade_$*.log; exit $$status

# clock insertion delay, one corner a session
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the cells' Liberty of the flow's platform, which the layout and the sign-off read
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIBS_slow := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
LIBS_fast := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(BANK_LEF)
INSERTION_SPEF_slow := $(VIEWS)/$(DESIGN_NICKNAME)_slow.spef
INSERTION_SPEF_fast := $(VIEWS)/$(DESIGN_NICKNAME)_fast.spef
INSERTION_SPEF_typ := $(ECO)/6_final.spef
# both clock pins of every bank on one arrival (BANK_CLOCK_PINS=apart for a layout that has them apart)
BANK_CLOCK_PINS ?= together
insertion_delay = LEFS="$(LEFS)" LIBS="$(LIBS_$(1))" CORNER=$(1) DEF=$(or $(3),$(BUILD)/final.def) CORE_PERIOD=$(CHECK_PERIOD) \
                  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 BANK_CLOCK_PINS=$(or $(2),$(BANK_CLOCK_PINS)) \
                  SPEF=$(or $(4),$(INSERTION_SPEF_$(1))) openroad -exit -no_init -no_splash scripts/insertion_delay.tcl

# every corner runs at the grade's period, and the check fails after them if one failed
INSERTION = $(CHECKS)/insertion_delay_$(CHECK_GRADE)

insertion-delay: $(VIEW_FILES)
	@mkdir -p $(INSERTION)
	@echo "insertion delay at the $(CHECK_GRADE) MHz grade, $(CHECK_PERIOD) ns"
	@failed=; \
	$(call insertion_delay,slow) > $(INSERTION)/slow.log 2>&1 || failed="$$failed slow"; \
	$(call insertion_delay,typ) > $(INSERTION)/typ.log 2>&1 || failed="$$failed typical"; \
	$(call insertion_delay,fast) > $(INSERTION)/fast.log 2>&1 || failed="$$failed fast"; \
	for corner in slow typ fast; do \
	  grep -h -A 12 'insertion delay max' $(INSERTION)/$$corner.log; \
	  grep -h -A 1 '^  bank .*: A_CLK' $(INSERTION)/$$corner.log | grep -v '^--'; \
	  grep -h '^  bank .*, clock pins \|^  bank .*, port B ' $(INSERTION)/$$corner.log; \
	  grep -h '^[a-z]*: .* spare flops, worst' $(INSERTION)/$$corner.log; \
	  grep -h '^PASS\|^FAIL' $(INSERTION)/$$corner.log; done; \
	if [ -n "$$failed" ]; then echo "FAIL insertion delay at$$failed"; exit 1; fi

# port B inputs of a bank: data, address, B_MEN and B_WEN
BANK_PORT_B := $(shell echo $$(( $$(grep -c 'PIN B_\(ADDR\|DIN\)\[' $(BANK_LEF)) + 2 )))

# the check must fail on a limit that no tree meets, on banks whose clock is short of
# figures raised by BANK_ADVANCE_RAISE over those of the layout's grade, on two banks whose
# B_CLK pins are swapped, on banks with B_CLK or B_WEN left open, and on a spare flop swapped
# onto a bank's clock net
# $(call insertion_case,NAME,DEF,SPEF,FAULT,MESSAGE): the check at the slow corner on a damaged
# copy must fail with FAULT, its log in NAME.log
insertion_case = if $(call insertion_delay,slow,together,$(2),$(3)) > $(INSERTION)/$(1).log 2>&1; then \
                 echo "$(strip $(5))"; exit 1; fi; grep -q '$(4)' $(INSERTION)/$(1).log || { tail $(INSERTION)/$(1).log; exit 1; }
BANK_ADVANCE_RAISED = $(shell awk 'BEGIN { printf "%.2f", $(BANK_ADVANCE_RAISE) + $(CHECK_PERIOD) - $(LAYOUT_PERIOD) }')

insertion-delay-cases: $(VIEW_FILES)
	@mkdir -p $(INSERTION)
	@if INSERTION_LIMIT=0.1 $(call insertion_delay,slow) > $(INSERTION)/tight.log 2>&1; then \
	  echo "insertion delay passed a limit of 0.1 ns"; exit 1; fi
	@grep -q '^FAIL insertion delay' $(INSERTION)/tight.log || (tail $(INSERTION)/tight.log; exit 1)
	@echo "insertion delay check fails at 0.1 ns: $$(grep '^FAIL' $(INSERTION)/tight.log)"
	@if FIGURE_RAISE=$(BANK_ADVANCE_RAISED) $(call insertion_delay,slow) > $(INSERTION)/raised.log 2>&1; then \
	  echo "bank clock check passed with every figure raised by $(BANK_ADVANCE_RAISED) ns"; exit 1; fi
	@grep -q '^FAIL bank .* ahead of its read registers' $(INSERTION)/raised.log \
	  || (tail $(INSERTION)/raised.log; exit 1)
	@echo "bank clock check fails with its figures raised by $(BANK_ADVANCE_RAISED) ns: $$(grep -m 1 '^FAIL bank' $(INSERTION)/raised.log)"
	@python3 tests/cases/bank_clock_swapped.py --def $(BUILD)/final.def --spef $(INSERTION_SPEF_slow) --banks 0 1 \
	  --out-def $(INSERTION)/apart.def --out-spef $(INSERTION)/apart.spef
	@$(call insertion_case,pins,$(INSERTION)/apart.def,$(INSERTION)/apart.spef,^FAIL bank .* A_CLK and B_CLK arrive,\
	  bank clock pin check passed the bank clock pins apart)
	@echo "bank clock pin check fails with the pins apart: $$(grep -m 1 '^FAIL bank' $(INSERTION)/pins.log)"
	@grep '^  bank .*, clock pins ' $(INSERTION)/pins.log
	@rm $(INSERTION)/apart.def $(INSERTION)/apart.spef
	@sed -f tests/cases/bank_pins_open.sed $(BUILD)/final.def > $(INSERTION)/open.def
	@if $(call insertion_delay,slow,together,$(INSERTION)/open.def) > $(INSERTION)/open.log 2>&1; then \
	  echo "bank pin checks passed banks with B_CLK and B_WEN open"; exit 1; fi
	@grep -q '^FAIL bank g_channel\[2\].*: no arrival at B_CLK' $(INSERTION)/open.log \
	  && grep -q '^FAIL bank g_channel\[3\].*: setup paths to $(shell expr $(BANK_PORT_B) - 1) of $(BANK_PORT_B) port B pins' \
	    $(INSERTION)/open.log \
	  || (tail $(INSERTION)/open.log; exit 1)
	@echo "bank pin checks fail with B_CLK and B_WEN open:"
	@grep '^FAIL bank g_channel\[[23]\].*: \(no arrival\|setup paths\)' $(INSERTION)/open.log
	@rm $(INSERTION)/open.def
	@python3 tests/cases/clock_pins_swapped.py --def $(BUILD)/final.def --spef $(INSERTION_SPEF_slow) \
	  --pins spare_12_flop_0/CLK 'g_channel[2].u_update.u_ram.u_sram/A_CLK' \
	  --out-def $(INSERTION)/spare.def --out-spef $(INSERTION)/spare.spef
	@$(call insertion_case,spare,$(INSERTION)/spare.def,$(INSERTION)/spare.spef,^FAIL spare spare_12_flop_0/CLK: clock arrives,\
	  spare arrival check passed a spare flop on a bank's clock net)
	@echo "spare arrival check fails with a spare flop on a bank's clock net:"
	@grep '^  spare spare_12_flop_0/CLK\|^FAIL spare spare_12' $(INSERTION)/spare.log
	@rm $(INSERTION)/spare.def $(INSERTION)/spare.spef

# the clk tree's cells and each bank's clock depth, read from the final netlist
CLOCK_TREE_CELLS = python3 scripts/clock_tree_cells.py $(addprefix --liberty ,$(LIBS_typ)) --netlist
CLOCK_TREE_CASES = $(CHECKS)/clock_tree_cells

.PHONY: clock-tree-cells clock-tree-cells-cases

clock-tree-cells: $(VIEWS)/$(DESIGN_NICKNAME).v
	@$(CLOCK_TREE_CELLS) $<

# a bank buffer fed from an undriven net must fail
clock-tree-cells-cases: $(VIEWS)/$(DESIGN_NICKNAME).v
	@mkdir -p $(CLOCK_TREE_CASES)
	@sed '/ bank_read_buffer_0 /{n;s/\.A([^)]*)/.A(undriven_case)/}' $< > $(CLOCK_TREE_CASES)/undriven.v
	@if $(CLOCK_TREE_CELLS) $(CLOCK_TREE_CASES)/undriven.v > $(CLOCK_TREE_CASES)/undriven.log; then \
	  echo "clock tree cells passed a bank buffer fed from an undriven net"; exit 1; fi
	@grep -q '^FAIL clock tree cells: g_channel\[0\].* does not reach' $(CLOCK_TREE_CASES)/undriven.log \
	  || (tail $(CLOCK_TREE_CASES)/undriven.log; exit 1)
	@echo "clock tree cells fails with bank 0's buffer fed from an undriven net: $$(grep '^FAIL' $(CLOCK_TREE_CASES)/undriven.log)"
	@rm $(CLOCK_TREE_CASES)/undriven.v

# hand-off views against the layout: abstract pins, and each model against flat timing
# At a further grade the functional constraints are those of the views with that grade's period.
GRADE_SDC = $(if $(filter-out $(firstword $(GRADES)),$(CHECK_GRADE)),$(VIEWS)/$(DESIGN_NICKNAME)_func_$(CHECK_GRADE).sdc)
VIEW_CHECK = python3 scripts/view_check.py --def $(BUILD)/final.def --views $(VIEWS) --name $(DESIGN_NICKNAME) \
             $(addprefix --liberty slow=,$(LIBS_slow)) $(addprefix --liberty fast=,$(LIBS_fast)) \
             $(addprefix --func-sdc ,$(GRADE_SDC))

.PHONY: view-check view-check-cases

view-check: $(VIEW_FILES) $(GRADE_SDC)
	$(VIEW_CHECK) --out $(CHECKS)/views_$(CHECK_GRADE)

# Each case looks for the fault of its own damage; the timing case runs at the slow corner
# only. The grade's constraints must not be written from constraints with a time equal to
# the period that is not a bound of one period.
view-check-cases: $(VIEW_FILES) $(GRADE_SDC)
	@mkdir -p $(CASES)/views
	python3 tests/cases/lef_pin_moved.py --lef $(VIEWS)/$(DESIGN_NICKNAME).lef --pin res_valid --out $(CASES)/lef_pin_moved.lef
	@if $(VIEW_CHECK) --parts abstract --lef $(CASES)/lef_pin_moved.lef --out $(CASES)/views \
	  > $(CASES)/lef_pin_moved.txt; then echo "view check passed res_valid on the south edge"; exit 1; fi
	@grep '^FAIL abstract: pin res_valid on the south edge' $(CASES)/lef_pin_moved.txt || (cat $(CASES)/lef_pin_moved.txt; exit 1)
	python3 tests/cases/lef_pin_renamed.py --lef $(VIEWS)/$(DESIGN_NICKNAME).lef --pin reg_ack --out $(CASES)/lef_pin_renamed.lef
	@if $(VIEW_CHECK) --parts abstract --lef $(CASES)/lef_pin_renamed.lef --out $(CASES)/views \
	  > $(CASES)/lef_pin_renamed.txt; then echo "view check passed a renamed reg_ack"; exit 1; fi
	@grep '^FAIL abstract: pin reg_ack of the DEF is not in the LEF' $(CASES)/lef_pin_renamed.txt \
	  || (cat $(CASES)/lef_pin_renamed.txt; exit 1)
	python3 tests/cases/model_arcs_shifted.py --lib $(VIEWS)/$(DESIGN_NICKNAME)_slow.lib --pins "res_valid res_data" --shift 0.1 \
	  --out $(CASES)/model_arcs_shifted.lib
	@if $(VIEW_CHECK) --parts timing --corners slow --model slow=$(CASES)/model_arcs_shifted.lib --out $(CASES)/views \
	  > $(CASES)/model_arcs_shifted.txt; then echo "view check passed result arcs 100 ps late"; exit 1; fi
	@grep '^FAIL results at slow' $(CASES)/model_arcs_shifted.txt || (cat $(CASES)/model_arcs_shifted.txt; exit 1)
	@{ cat $(VIEWS)/$(DESIGN_NICKNAME)_func.sdc; \
	  echo 'set_input_delay $(LAYOUT_PERIOD) -clock [get_clocks {clk}] -max [get_ports {res_ready}]'; } \
	  > $(CASES)/func_period_delay.sdc
	@if python3 scripts/grade_sdc.py --sdc $(CASES)/func_period_delay.sdc --from $(LAYOUT_PERIOD) \
	  --to $(CHECK_PERIOD) --out $(CASES)/func_period_delay_grade.sdc > $(CASES)/func_period_delay.txt 2>&1; then \
	  echo "the grade's constraints passed an input delay of one period"; exit 1; fi
	@grep '^FAIL 1 statements hold .* other than the period of clk' $(CASES)/func_period_delay.txt \
	  || (cat $(CASES)/func_period_delay.txt; exit 1)

# The hand-off views must be those of release 6.0: the abstract beyond antenna figures and the
# models' pins and arcs, so that the chip places this layout in the same site, and every view
# but the GDS, which carries the time it was written, byte for byte. VIEWS_REFERENCE holds
# their digests, written from the 6.0 views by make views-reference REFERENCE_VIEWS=<folder>.
VIEWS_REFERENCE ?= tests/fixtures/views_6_0.sha256
VIEWS_RELEASE ?= 6.0
VIEW_DIGESTS := .lef _slow.lib _fast.lib _slow.spef _fast.spef .v .sdc _func.sdc _shift.sdc
view_digests = grep -v ANTENNA $(1)/$(DESIGN_NICKNAME).lef | sha256sum | sed 's/ .*/ abstract/' && \
  for corner in slow fast; do \
    grep -E '^ *(pin|direction|related_pin|timing_type|timing_sense) ' $(1)/$(DESIGN_NICKNAME)_$$corner.lib \
      | sha256sum | sed "s/ .*/ $$corner model pins and arcs/" || exit 1; done && \
  for view in $(VIEW_DIGESTS); do \
    sha256sum < $(1)/$(DESIGN_NICKNAME)$$view | sed "s/ .*/ view $(DESIGN_NICKNAME)$$view/" || exit 1; done

.PHONY: views-reference views-compare views-compare-cases

views-reference:
	( $(call view_digests,$(REFERENCE_VIEWS)) ) > $(VIEWS_REFERENCE)

views-compare: $(VIEW_FILES)
	@mkdir -p $(CHECKS)
	@( $(call view_digests,$(or $(COMPARED_VIEWS),$(VIEWS))) ) > $(CHECKS)/view_digests.txt \
	  || { echo "FAIL views not all read"; exit 1; }
	@[ "$$(wc -l < $(CHECKS)/view_digests.txt)" = "$$(wc -l < $(VIEWS_REFERENCE))" ] || { echo "FAIL views not all read"; exit 1; }
	@awk 'FNR == NR { reference[substr($$0, 66)] = $$1; next } \
	  !(substr($$0, 66) in reference) { print "FAIL " substr($$0, 66) " has no reference"; failed = 1; next } \
	  reference[substr($$0, 66)] != $$1 { print "FAIL " substr($$0, 66) " differs from release $(VIEWS_RELEASE)"; failed = 1 } \
	  END { exit failed }' $(VIEWS_REFERENCE) $(CHECKS)/view_digests.txt
	@echo "PASS views: every view but the GDS is that of release $(VIEWS_RELEASE) byte for byte, and so are the abstract beyond antenna figures and the models' pins and arcs"

# the comparison must fail on an abstract with one pin moved
views-compare-cases: $(VIEW_FILES)
	@mkdir -p $(CASES)/views_moved
	python3 tests/cases/lef_pin_moved.py --lef $(VIEWS)/$(DESIGN_NICKNAME).lef --pin res_valid \
	  --out $(CASES)/views_moved/$(DESIGN_NICKNAME).lef
	@for view in $(filter-out .lef,$(VIEW_DIGESTS)); do \
	  ln -sf $(abspath $(VIEWS))/$(DESIGN_NICKNAME)$$view $(CASES)/views_moved/ || exit 1; done
	@if $(MAKE) --no-print-directory views-compare COMPARED_VIEWS=$(CASES)/views_moved > $(CASES)/views_moved.txt 2>&1; then \
	  echo "view comparison passed an abstract with res_valid moved"; exit 1; fi
	@grep '^FAIL abstract differs from release $(VIEWS_RELEASE)' $(CASES)/views_moved.txt || (cat $(CASES)/views_moved.txt; exit 1)
	@grep '^FAIL view $(DESIGN_NICKNAME).lef differs from release $(VIEWS_RELEASE)' $(CASES)/views_moved.txt \
	  || (cat $(CASES)/views_moved.txt; exit 1)
	@[ "$$(grep -c '^FAIL' $(CASES)/views_moved.txt)" = 2 ] || (cat $(CASES)/views_moved.txt; exit 1)

# picture of the layout, spare groups marked
# doc/layout.png is generated by make layout-picture and committed. Another layout is drawn
# with LAYOUT_DEF and LAYOUT_PICTURE given on the command line.
LAYOUT_DEF ?= $(BUILD)/final.def
layout-picture: $(LAYOUT_DEF) scripts/layout_picture.py
	@mkdir -p $(BUILD)
	python3 scripts/layout_picture.py $(addprefix --lef ,$(LEFS)) --def $(LAYOUT_DEF) --out $(LAYOUT_PICTURE) --spares \
	  > $(BUILD)/layout_picture.log 2>&1 || (tail $(BUILD)/layout_picture.log; exit 1)
	@cat $(BUILD)/layout_picture.log

# own checks: scan shift, reset from X, power
# CHECK_STAGE=placed takes the netlist of the placed design, whose power then rests on
# parasitics estimated from the placement.
CHECKS := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_NETLIST_final := $(ECO)/6_final.v
CHECK_PARASITICS_final := $(ECO)/6_final.spef
CHECK_NETLIST_placed := $(CHECKS)/placed.v
CHECK_PARASITICS_placed := $(BUILD)/placed.def
CHECK_NETLIST = $(CHECK_NETLIST_$(CHECK_STAGE))
CHECK_PARASITICS = $(CHECK_PARASITICS_$(CHECK_STAGE))
LIBS_typ := $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_ENV := SIMULATE=$(SIMULATE_CHECK) SIMULATION_TOOL=$(SIMULATION_TOOL)
SCAN_SHIFT = $(CHECK_ENV) python3 scripts/scan_shift.py $(addprefix --liberty ,$(LIBS_typ)) \
             $(addprefix --model ,$(CELL_MODELS)) --lengths doc/scan_chains.csv
RESET_CHECK := $(CHECK_ENV) scripts/sim_check.sh "reset check" tests/reset/reset_check_tb.sv reset_check_tb
# power at each grade's clock: the bench runs at its period and the constraints time it
POWER_GRADE ?= $(CHECK_GRADE)
POWER_PERIOD = $(PERIOD_$(POWER_GRADE))
POWER_BENCH ?= tb/tof_hist_tb.sv
POWER_MODELS ?= $(SIM_DEFINES) $(BENCH_MODELS)
# each grade's sign-off, whose power split the breakdown quotes, and the checked grade's, which
# the timing checks read
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_$(CHECK_GRADE))
POWER_SIGNOFF_$(CHECK_GRADE) ?= $(SIGNOFF_OUT)
$(foreach grade,$(GRADES),$(eval POWER_SIGNOFF_$(grade) ?= build/signoff/$(SIGNOFF_$(grade))))
POWER_SIGNOFF = $(POWER_SIGNOFF_$(POWER_GRADE))
POWER := $(CHECK_ENV) LEFS="$(LEFS)" LIBS="$(LIBS_typ)" SDC=constraints/func.sdc CORE_PERIOD=$(POWER_PERIOD) \
         SIGNOFF_REPORT=$(POWER_SIGNOFF)/report.json \
         BENCH=$(POWER_BENCH) BENCH_PLUSARGS="+period_ns=$(POWER_PERIOD) $(POWER_PLUSARGS)" \
         PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 scripts/power.sh

.PHONY: scan-shift reset-check power scan-shift-cases reset-check-cases power-cases power-gates-case

$(ECO)/6_final.v $(ECO)/6_final.spef: $(BUILD)/final.def ;

$(CHECKS)/placed.v: $(BUILD)/placed.def
	@mkdir -p $(CHECKS)
	LEFS="$(LEFS)" DEF=$< NETLIST=$@ openroad -exit -no_init -no_splash scripts/power_netlist.tcl \
	  > $(CHECKS)/placed_netlist.log 2>&1 || (tail $(CHECKS)/placed_netlist.log; exit 1)

scan-shift: $(CHECK_NETLIST)
	$(SCAN_SHIFT) --column "$(SCAN_COLUMN)" --netlist $< --out $(CHECKS)/scan_$(CHECK_STAGE)

reset-check: $(CHECK_NETLIST)
	$(RESET_CHECK) $(CHECKS)/reset_rtl $(SIM_DEFINES) $(RTL) $(CELL_MODELS)
	$(RESET_CHECK) $(CHECKS)/reset_$(CHECK_STAGE) $(SIM_DEFINES) $< $(CELL_MODELS)

power: $(CHECK_NETLIST) $(CHECK_PARASITICS)
	$(POWER) $(CHECKS)/power_$(CHECK_STAGE)_$(POWER_GRADE) $(CHECK_NETLIST) $(CHECK_PARASITICS) $(POWER_MODELS)

# static drop with the chip feeding the straps only where its TopMetal2 straps cross
# them, from the activity that the power check leaves behind
IR_ESTIMATE ?= $(CHECKS)/ir_estimate_$(CHECK_GRADE)
IR_PITCHES ?= 50 100 200 400 800 edges north south

.PHONY: ir-estimate

ir-estimate: $(BUILD)/final.def $(ECO)/6_final.spef
	@mkdir -p $(IR_ESTIMATE)
	LEFS="$(LEFS)" LIBS="$(LIBS_typ)" SDC=constraints/func.sdc DEF=$(BUILD)/final.def SPEF=$(ECO)/6_final.spef \
	  SAIF=$(CHECKS)/power_final_$(CHECK_GRADE)/workload.saif PITCHES="$(IR_PITCHES)" OUT=$(IR_ESTIMATE) \
	  openroad -threads 4 -exit -no_init -no_splash scripts/ir_estimate.tcl > $(IR_ESTIMATE)/ir_estimate.log 2>&1 \
	  || (tail -20 $(IR_ESTIMATE)/ir_estimate.log; exit 1)
	@cat $(IR_ESTIMATE)/table.txt

# each check must fail on a bad copy of the netlist
CASES ?= $(CHECKS)/cases_$(CHECK_GRADE)

scan-shift-cases: $(CHECK_NETLIST)
	@mkdir -p $(CASES)
	python3 tests/cases/scan_cut_link.py --netlist $< $(addprefix --liberty ,$(LIBS_typ)) --out $(CASES)/scan_cut_link.v
	@if $(SCAN_SHIFT) --column "$(SCAN_COLUMN)" --netlist $(CASES)/scan_cut_link.v --out $(CASES)/scan_cut_link \
	  > $(CASES)/scan_cut_link.txt; then \
	  echo "scan shift passed a cut chain"; exit 1; fi
	@grep '^FAIL scan chain 3 breaks' $(CASES)/scan_cut_link.txt || (cat $(CASES)/scan_cut_link.txt; exit 1)
	python3 tests/cases/scan_gate_closed.py --netlist $< --out $(CASES)/scan_gate_closed.v
	@if $(SCAN_SHIFT) --column "$(SCAN_COLUMN)" --netlist $(CASES)/scan_gate_closed.v --out $(CASES)/scan_gate_closed \
	  > $(CASES)/scan_gate_closed.txt; then \
	  echo "scan shift passed a chain behind a closed clock gate"; exit 1; fi
	@grep -m 1 '^FAIL scan chain .*: scan_out is' $(CASES)/scan_gate_closed.txt || (cat $(CASES)/scan_gate_closed.txt; exit 1)
	@if $(SCAN_SHIFT) --column "$(SCAN_OTHER_COLUMN)" --netlist $< --out $(CASES)/scan_other_release \
	  > $(CASES)/scan_other_release.txt; then echo "scan shift passed the chain lengths of $(SCAN_OTHER_COLUMN)"; exit 1; fi
	@grep -m 1 '^FAIL scan chain .* the table states' $(CASES)/scan_other_release.txt \
	  || (cat $(CASES)/scan_other_release.txt; exit 1)
	python3 tests/cases/scan_clock_foreign.py --netlist $< --out $(CASES)/scan_clock_foreign.v
	@if $(SCAN_SHIFT) --column "$(SCAN_COLUMN)" --netlist $(CASES)/scan_clock_foreign.v --out $(CASES)/scan_clock_foreign \
	  > $(CASES)/scan_clock_foreign.txt; then echo "scan shift passed a chain on two clocks"; exit 1; fi
	@grep -m 1 '^FAIL scan chain .* mixes clocks or has none: clk, reg_clk' $(CASES)/scan_clock_foreign.txt \
	  || (cat $(CASES)/scan_clock_foreign.txt; exit 1)

reset-check-cases: $(CHECK_NETLIST)
	@mkdir -p $(CASES)
	python3 tests/cases/reset_valid_unreset.py --netlist $< $(addprefix --liberty ,$(LIBS_typ)) \
	  --out $(CASES)/reset_valid_unreset.v
	@if $(RESET_CHECK) $(CASES)/reset_valid_unreset $(SIM_DEFINES) $(CASES)/reset_valid_unreset.v $(CELL_MODELS) \
	  > $(CASES)/reset_valid_unreset.txt; then echo "reset check passed a res_valid without reset"; exit 1; fi
	@grep -m 1 '^FAIL res_valid is x' $(CASES)/reset_valid_unreset.txt || (cat $(CASES)/reset_valid_unreset.txt; exit 1)

power-cases: power-gates-case power-breakdown-cases

# The share of flops behind clock gates is counted on the netlist and reads no period, so its
# case runs at one grade.
power-gates-case: $(CHECK_NETLIST) $(CHECK_PARASITICS)
	@mkdir -p $(CASES)
	python3 tests/cases/power_discrete_gates.py --netlist $< --out $(CASES)/power_discrete_gates.v
	@if $(POWER) $(CASES)/power_discrete_gates $(CASES)/power_discrete_gates.v $(CHECK_PARASITICS) $(POWER_MODELS) \
	  > $(CASES)/power_discrete_gates.txt; then echo "power passed a netlist without clock gate cells"; exit 1; fi
	@grep '^gated_flops_pct.*FAIL' $(CASES)/power_discrete_gates.txt || (cat $(CASES)/power_discrete_gates.txt; exit 1)

# The breakdown must not add up when the largest cells are missing from a window. It reads the
# folder of the last power run at this grade.
POWER_OUT = $(CHECKS)/power_$(CHECK_STAGE)_$(POWER_GRADE)
POWER_CELL_DROPPED := $(CASES)/power_cell_dropped

.PHONY: power-breakdown-cases

power-breakdown-cases:
	@for file in netlist.v figures.txt $(foreach window,workload two_channel idle,$(window).instances $(window).flops $(window).power.log); do \
	  [ -f $(POWER_OUT)/$$file ] || { echo "FAIL power-breakdown-cases: no $(POWER_OUT)/$$file, which make power leaves"; exit 1; }; done
	rm -rf $(POWER_CELL_DROPPED)
	mkdir -p $(POWER_CELL_DROPPED)
	cp $(POWER_OUT)/figures.txt $(POWER_OUT)/*.instances $(POWER_OUT)/*.flops $(POWER_OUT)/*.power.log $(POWER_CELL_DROPPED)/
	python3 tests/cases/power_cell_dropped.py --netlist $(POWER_OUT)/netlist.v --instances $(POWER_OUT)/workload.instances \
	  --out $(POWER_CELL_DROPPED)/workload.instances
	@if python3 scripts/power_netlist.py breakdown --netlist $(POWER_OUT)/netlist.v $(addprefix --liberty ,$(LIBS_typ)) \
	  --dir $(POWER_CELL_DROPPED) --windows workload two_channel idle --signoff $(POWER_SIGNOFF)/report.json \
	  > $(POWER_CELL_DROPPED).txt; then echo "the breakdown added up without the largest cells"; exit 1; fi
	@grep '^FAIL power breakdown, workload: the groups sum' $(POWER_CELL_DROPPED).txt || (cat $(POWER_CELL_DROPPED).txt; exit 1)
	@if python3 scripts/power_netlist.py breakdown --netlist $(POWER_OUT)/netlist.v $(addprefix --liberty ,$(LIBS_typ)) \
	  --dir $(POWER_OUT) --windows workload two_channel idle --signoff $(CASES)/no_signoff/report.json \
	  > $(CASES)/power_no_signoff.txt; then echo "the breakdown passed without a sign-off report"; exit 1; fi
	@grep '^FAIL power breakdown: no sign-off split' $(CASES)/power_no_signoff.txt || (cat $(CASES)/power_no_signoff.txt; exit 1)

# power of the acquisition and readout phases of the last power run's frames, at 115 MHz
# unless POWER_GRADE is given, and, on the 512-bin layout, the window of the 1,024-bin
# build's longer readout estimated from them
POWER_PHASES_OUT = $(CHECKS)/power_phases_$(POWER_GRADE)
POWER_PHASES_ESTIMATE ?= --readout 8225 --reads 4096 8192
POWER_PHASES = $(CHECK_ENV) LEFS="$(LEFS)" LIBS="$(LIBS_typ)" SDC=constraints/func.sdc CORE_PERIOD=$(POWER_PERIOD) \
               SIGNOFF_REPORT=$(POWER_SIGNOFF)/report.json BENCH_PLUSARGS="+period_ns=$(POWER_PERIOD) $(POWER_PLUSARGS)" \
               PHASE_ESTIMATE="$(POWER_PHASES_ESTIMATE)" scripts/power_phases.sh
POWER_PHASES_LONG := $(CASES)/power_phases_long

.PHONY: power-phases power-phases-cases

power-phases power-phases-cases: POWER_GRADE = 115

power-phases:
	$(POWER_PHASES) $(POWER_OUT) $(POWER_PHASES_OUT)

# a readout that runs past the window must stop the phases
power-phases-cases:
	rm -rf $(POWER_PHASES_LONG)
	mkdir -p $(POWER_PHASES_LONG)
	for file in netlist.v parasitics.spef files.f figures.txt two_channel.log idle.instances idle.flops idle.power.log; do \
	  ln -s $(abspath $(POWER_OUT))/$$file $(POWER_PHASES_LONG)/$$file || exit 1; done
	sed -f tests/cases/power_phases_long.sed $(POWER_OUT)/workload.log > $(POWER_PHASES_LONG)/workload.log
	@if $(POWER_PHASES) $(POWER_PHASES_LONG) $(POWER_PHASES_LONG)/out > $(POWER_PHASES_LONG).txt; then \
	  echo "the phases passed a readout past the window"; exit 1; fi
	@grep '^FAIL power phases: the readout of test=workload ends' $(POWER_PHASES_LONG).txt || (cat $(POWER_PHASES_LONG).txt; exit 1)

# DR-33: the update clock gate of a masked channel stays closed while its events arrive, from
# a bench run with a mask, and the bank of that channel takes its readout clears alone
MASK_GATE_PLUSARGS ?= $(POWER_PLUSARGS)
MASK_GATE := $(CHECK_ENV) LIBS="$(LIBS_typ)" BENCH=$(POWER_BENCH) \
             BENCH_PLUSARGS="+period_ns=$(CHECK_PERIOD) $(MASK_GATE_PLUSARGS)" scripts/mask_gate.sh

.PHONY: mask-gate mask-gate-cases

mask-gate: $(CHECK_NETLIST)
	$(MASK_GATE) $(CHECKS)/mask_gate_$(CHECK_STAGE)_$(CHECK_GRADE) $< $(POWER_MODELS)

# The copy's update gate need not open, since the channel's parent gate also takes the mask.
mask-gate-cases: $(CHECK_NETLIST)
	@mkdir -p $(CASES)
	python3 tests/cases/mask_gate_unmasked.py --netlist $< $(addprefix --liberty ,$(LIBS_typ)) --channel 3 \
	  --out $(CASES)/mask_gate_unmasked.v
	@if $(MASK_GATE) $(CASES)/mask_gate_unmasked $(CASES)/mask_gate_unmasked.v $(POWER_MODELS) \
	  > $(CASES)/mask_gate_unmasked.txt; then echo "the mask gate check passed an update gate without the mask"; exit 1; fi
	@grep '^FAIL mask gate: channel 3: the enable of the update gate .* does not depend on' $(CASES)/mask_gate_unmasked.txt \
	  || (cat $(CASES)/mask_gate_unmasked.txt; exit 1)

# spare flops behind their clock gates in functional mode: on copies of the netlist with every
# spare flop's D high, none loads with the gates closed, and opening one gate loads its flops alone
SPARE_GATES := $(CHECK_ENV) python3 scripts/spare_gates.py $(addprefix --liberty ,$(LIBS_typ)) \
               $(addprefix --model ,$(CELL_MODELS))

.PHONY: spare-gates spare-gates-cases

spare-gates: $(CHECK_NETLIST)
	$(SPARE_GATES) --netlist $< --out $(CHECKS)/spare_gates_$(CHECK_STAGE)

# the check must fail with one gate tied open and with one spare flop clocked past its gate
spare-gates-cases: $(CHECK_NETLIST)
	@mkdir -p $(CASES)
	@for case in tied_open:spare_gate_13 bypass:spare_05_flop_0; do \
	  edit=$${case%%:*}; cell=$${case#*:}; copy=$(CASES)/spare_gate_$$edit; \
	  python3 tests/cases/spare_gate_edit.py --netlist $< $(addprefix --liberty ,$(LIBS_typ)) --$$edit $$cell \
	    --out $$copy.v || exit 1; \
	  if $(SPARE_GATES) --netlist $$copy.v --out $$copy > $$copy.txt; then \
	    echo "spare gate check passed $$cell $$edit"; exit 1; fi; \
	  grep -m 1 "^FAIL spare gates closed: spare_.* loads 1 in functional mode with its gate closed" $$copy.txt \
	    || { cat $$copy.txt; exit 1; }; \
	  rm $$copy.v; done

# FRAMES wrapping at 16 bits, checked on the frame controller alone because 65,536 frames
# of the whole block take about 270 million cycles
FRAMES_WRAP := $(CHECK_ENV) scripts/sim_check.sh "frames wrap" tests/frames/frames_wrap_tb.sv frames_wrap_tb
FRAMES_SOURCES := rtl/clock_gate.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: frames-wrap frames-wrap-cases

frames-wrap:
	$(FRAMES_WRAP) $(CHECKS)/frames_wrap rtl/frame_ctrl.v $(FRAMES_SOURCES)

frames-wrap-cases:
	@mkdir -p $(CASES)
	python3 tests/cases/frames_saturating.py --rtl rtl/frame_ctrl.v --out $(CASES)/frame_ctrl_saturating.v
	@if $(FRAMES_WRAP) $(CASES)/frames_saturating $(CASES)/frame_ctrl_saturating.v $(FRAMES_SOURCES) \
	  > $(CASES)/frames_saturating.txt; then echo "frames wrap passed a saturating FRAMES"; exit 1; fi
	@grep -m 1 '^FAIL FRAMES reads 65535 after 65536' $(CASES)/frames_saturating.txt || (cat $(CASES)/frames_saturating.txt; exit 1)

# worst paths and clock branches of the sign-off's timing, by item of delay
# Each run reads the sign-off's parasitics and effective constraints of its mode and corner.
WORST_PATHS = $(BUILD)/worst_paths_$(CHECK_GRADE)

worst-paths: $(BUILD)/final.def
	@for run in func:slow:slow_1p08V_125C func:fast:fast_1p32V_m40C shift:fast:fast_1p32V_m40C; do \
	  set -- $$(echo $$run | tr : ' '); mode=$$1 role=$$2 corner=$$3; \
	  out=$(WORST_PATHS)/$${mode}_$${role}; mkdir -p $$out; \
	  libs="$(LIBS_slow)"; [ $$role = fast ] && libs="$(LIBS_fast)"; \
	  for file in $(SIGNOFF_OUT)/parasitics/$$corner.spef $(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc; do \
	    [ -f $$file ] || { echo "FAIL no sign-off output $$file"; exit 1; }; done; \
	  LEFS="$(LEFS)" LIBS="$$libs" DEF=$(BUILD)/final.def SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    SDC=$(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc OUT=$$out \
	    openroad -exit -no_init -no_splash scripts/worst_paths.tcl > $$out/session.log 2>&1 \
	    || { tail $$out/session.log; exit 1; }; \
	  echo "$$mode $$corner setup"; python3 scripts/worst_paths.py $$out/setup.rpt || exit 1; \
	  echo "$$mode $$corner hold"; python3 scripts/worst_paths.py $$out/hold.rpt || exit 1; \
	  echo "$$mode $$corner latest clock pin of clk, back to the port"; cat $$out/branch.rpt; \
	  grep -h -A 6 '^Clock clk' $$out/skew_setup.rpt $$out/skew_hold.rpt; \
	done

# setup endpoints within PATH_CLASSES_BOUND ns of failing, by class of path (bank reads, the
# update loop to port B, engine stages, port cones, register file, the rest), with the cause of
# each class's worst paths and its planned fix, from the parasitics and effective constraints of
# func at the slow corner in PATH_CLASSES_SIGNOFF; PATH_CLASSES_PERIOD, if set, times clk at that
# period in place of the constraints' own
PATH_CLASSES_BOUND ?= 0.8
PATH_CLASSES_SIGNOFF ?= $(SIGNOFF_OUT)
PATH_CLASSES_PERIOD ?=
PATH_CLASSES ?= $(BUILD)/path_classes
PATH_CLASSES_TABLE = python3 scripts/path_classes.py table --endpoints $(PATH_CLASSES)/endpoints.tsv \
                     --selected $(PATH_CLASSES)/selected.txt --bound $(PATH_CLASSES_BOUND)

.PHONY: path-classes path-classes-cases

path-classes: $(BUILD)/final.def scripts/path_classes.tcl scripts/path_classes.py
	@for file in $(PATH_CLASSES_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(PATH_CLASSES_SIGNOFF)/timing/func/slow_1p08V_125C/effective.sdc; do \
	  [ -f $$file ] || { echo "FAIL no sign-off output $$file"; exit 1; }; done
	@mkdir -p $(PATH_CLASSES)
	@LEFS="$(LEFS)" LIBS="$(LIBS_slow)" DEF=$(BUILD)/final.def \
	  SPEF=$(PATH_CLASSES_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  SDC=$(PATH_CLASSES_SIGNOFF)/timing/func/slow_1p08V_125C/effective.sdc OUT=$(PATH_CLASSES) \
	  SLACK_BOUND=$(PATH_CLASSES_BOUND) PERIOD=$(PATH_CLASSES_PERIOD) \
	  openroad -exit -no_init -no_splash scripts/path_classes.tcl > $(PATH_CLASSES)/session.log 2>&1 \
	  || { grep '^FAIL' $(PATH_CLASSES)/session.log || tail $(PATH_CLASSES)/session.log; exit 1; }
	@$(PATH_CLASSES_TABLE) --report $(PATH_CLASSES)/setup.rpt > $(PATH_CLASSES)/table.txt; \
	  status=$$?; cat $(PATH_CLASSES)/table.txt; exit $$status

# the table must fail on a path report cut short, on an endpoint list cut short and on a
# missing report
path-classes-cases: path-classes
	@sed -f tests/cases/path_classes_cut.sed $(PATH_CLASSES)/setup.rpt > $(PATH_CLASSES)/cut.rpt
	@if $(PATH_CLASSES_TABLE) --report $(PATH_CLASSES)/cut.rpt > $(PATH_CLASSES)/cut.txt; then \
	  echo "path classes passed a report cut short"; exit 1; fi
	@grep '^FAIL .*cut short' $(PATH_CLASSES)/cut.txt || (cat $(PATH_CLASSES)/cut.txt; exit 1)
	@sed 1000q $(PATH_CLASSES)/endpoints.tsv > $(PATH_CLASSES)/cut.tsv
	@if python3 scripts/path_classes.py table --endpoints $(PATH_CLASSES)/cut.tsv --selected $(PATH_CLASSES)/selected.txt \
	  --report $(PATH_CLASSES)/setup.rpt > $(PATH_CLASSES)/cut_list.txt; then \
	  echo "path classes passed an endpoint list cut short"; exit 1; fi
	@grep '^FAIL .*no footer line' $(PATH_CLASSES)/cut_list.txt || (cat $(PATH_CLASSES)/cut_list.txt; exit 1)
	@rm -f $(PATH_CLASSES)/missing.rpt
	@if $(PATH_CLASSES_TABLE) --report $(PATH_CLASSES)/missing.rpt > $(PATH_CLASSES)/missing.txt; then \
	  echo "path classes passed a missing report"; exit 1; fi
	@grep '^FAIL no input report' $(PATH_CLASSES)/missing.txt || (cat $(PATH_CLASSES)/missing.txt; exit 1)
	@rm $(PATH_CLASSES)/cut.rpt $(PATH_CLASSES)/cut.tsv

# setup and hold at each bank's port A enables and port B inputs, from the sign-off's
# parasitics and constraints of each mode at the slow and fast corners

BANK_PINS = $(CHECKS)/bank_pins_$(CHECK_GRADE)

.PHONY: bank-pins

bank-pins: $(BUILD)/final.def scripts/bank_pins.tcl
	@mkdir -p $(CHECKS)
	@for run in func:slow:slow_1p08V_125C func:fast:fast_1p32V_m40C shift:slow:slow_1p08V_125C shift:fast:fast_1p32V_m40C; do \
	  set -- $$(echo $$run | tr : ' '); mode=$$1 role=$$2 corner=$$3; \
	  libs="$(LIBS_slow)"; [ $$role = fast ] && libs="$(LIBS_fast)"; \
	  for file in $(SIGNOFF_OUT)/parasitics/$$corner.spef $(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc; do \
	    [ -f $$file ] || { echo "FAIL no sign-off output $$file"; exit 1; }; done; \
	  echo "$$mode, $$corner"; \
	  LEFS="$(LEFS)" LIBS="$$libs" DEF=$(BUILD)/final.def SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    SDC=$(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc \
	    openroad -exit -no_init -no_splash scripts/bank_pins.tcl > $(BANK_PINS)_$${mode}_$$role.log 2>&1 \
	    || { tail $(BANK_PINS)_$${mode}_$$role.log; exit 1; }; \
	  sed -n '/^bank /,$$p' $(BANK_PINS)_$${mode}_$$role.log; \
	done

# routed length of each changed net against the fit's figure between cell centres
.PHONY: changed-nets changed-nets-cases

changed-nets:
	python3 scripts/changed_nets.py --def $(CHANGE)/final.def --nets $(CHANGE)/change/nets.txt \
	  --fit $(CHANGE_PINS) > $(CHECKS)/changed_nets.txt || (cat $(CHECKS)/changed_nets.txt; exit 1)
	@tail -4 $(CHECKS)/changed_nets.txt

# the check must fail on a changed net that the layout lacks
changed-nets-cases:
	@mkdir -p $(CASES)
	@cat $(CHANGE)/change/nets.txt tests/cases/changed_nets_missing.txt > $(CASES)/changed_nets_missing.txt
	@if python3 scripts/changed_nets.py --def $(CHANGE)/final.def --nets $(CASES)/changed_nets_missing.txt \
	  --fit $(CHANGE_PINS) > $(CASES)/changed_nets_missing.out; then \
	  echo "changed nets passed a net that the layout lacks"; exit 1; fi
	@grep '^FAIL accept_window_gone is not in' $(CASES)/changed_nets_missing.out || (tail $(CASES)/changed_nets_missing.out; exit 1)

# setup and hold slack through each net of a metal-only change, from the sign-off's parasitics
# and constraints of each mode at the slow and fast corners, run on the change's layout with
# BUILD=$(CHANGE), CHECKS_ONLY=1 and its sign-off's SIGNOFF_OUT
CHANGED_NETS ?= $(CHANGE)/change/nets.txt
CHANGED_PATHS ?= $(BUILD)/changed_paths

.PHONY: changed-paths

changed-paths: $(BUILD)/final.def scripts/changed_paths.tcl
	@for run in func:slow:slow_1p08V_125C func:fast:fast_1p32V_m40C shift:slow:slow_1p08V_125C shift:fast:fast_1p32V_m40C; do \
	  set -- $$(echo $$run | tr : ' '); mode=$$1 role=$$2 corner=$$3; \
	  libs="$(LIBS_slow)"; [ $$role = fast ] && libs="$(LIBS_fast)"; \
	  for file in $(CHANGED_NETS) $(SIGNOFF_OUT)/parasitics/$$corner.spef $(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc; do \
	    [ -f $$file ] || { echo "FAIL no input $$file"; exit 1; }; done; \
	  echo "$$mode, $$corner"; \
	  LEFS="$(LEFS)" LIBS="$$libs" DEF=$(BUILD)/final.def SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    SDC=$(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc NETS=$(CHANGED_NETS) \
	    openroad -exit -no_init -no_splash scripts/changed_paths.tcl > $(CHANGED_PATHS)_$${mode}_$$role.log 2>&1 \
	    || { tail $(CHANGED_PATHS)_$${mode}_$$role.log; exit 1; }; \
	  grep -h '^worst over\|^PASS\|^FAIL' $(CHANGED_PATHS)_$${mode}_$$role.log; \
	done

# the check must fail on a changed net that the layout lacks
.PHONY: changed-paths-cases

changed-paths-cases: $(BUILD)/final.def scripts/changed_paths.tcl
	@mkdir -p $(CASES)
	@cat $(CHANGED_NETS) tests/cases/changed_nets_missing.txt > $(CASES)/changed_paths_missing.txt
	@if LEFS="$(LEFS)" LIBS="$(LIBS_slow)" DEF=$(BUILD)/final.def SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  SDC=$(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/effective.sdc NETS=$(CASES)/changed_paths_missing.txt \
	  openroad -exit -no_init -no_splash scripts/changed_paths.tcl > $(CASES)/changed_paths_missing.log 2>&1; then \
	  echo "changed paths passed a net that the layout lacks"; exit 1; fi
	@grep '^FAIL no net accept_window_gone' $(CASES)/changed_paths_missing.log || (tail $(CASES)/changed_paths_missing.log; exit 1)

# the worst result output path in OpenROAD's timer and the layout tool's, arc by arc, each with
# the wire estimate that the flow gives it; TIMER_CLOCKS=propagated for a design with its tree
TIMER_DEF ?= $(BUILD)/placed.def
TIMER_CLOCKS ?= ideal
TIMER_COMPARISON := $(BUILD)/timer_compare

.PHONY: timer-compare timer-compare-cases

timer-compare:
	$(TIMER_COMPARE) $(TIMER_COMPARISON) $(TIMER_DEF) $(TIMER_CLOCKS)

# the comparison must fail on an output arc 10 ps late and on a report cut short
timer-compare-cases: timer-compare
	@mkdir -p $(CASES)
	@rm -rf $(CASES)/timer_late $(CASES)/timer_cut
	@cp -r $(TIMER_COMPARISON)/layout $(CASES)/timer_late
	@python3 tests/cases/output_arc_late.py --report $(TIMER_COMPARISON)/layout/max.rpt --shift 0.01 \
	  --out $(CASES)/timer_late/max.rpt
	@if python3 scripts/compare_paths.py $(TIMER_COMPARISON)/openroad $(CASES)/timer_late > $(CASES)/timer_late.txt; then \
	  echo "timer comparison passed an output arc 10 ps late"; exit 1; fi
	@grep "^FAIL max: launch .*(out)' delay differs by +10.0 ps" $(CASES)/timer_late.txt || (tail $(CASES)/timer_late.txt; exit 1)
	@cp -r $(TIMER_COMPARISON)/layout $(CASES)/timer_cut
	@head -n 12 $(TIMER_COMPARISON)/layout/min.rpt > $(CASES)/timer_cut/min.rpt
	@if python3 scripts/compare_paths.py $(TIMER_COMPARISON)/openroad $(CASES)/timer_cut > $(CASES)/timer_cut.txt; then \
	  echo "timer comparison passed a report cut short"; exit 1; fi
	@grep '^FAIL .*min.rpt: the path has no required time or slack' $(CASES)/timer_cut.txt \
	  || (tail $(CASES)/timer_cut.txt; exit 1)

# mutants of the bank access change, each applied to a copy of the RTL
# and run through the bench runs that its line lists, every one of which must fail.
ACCESS_MUTANTS := tests/cases/access_mutants.txt
ACCESS_MUTANT_CHECK = BENCH_SIM=$(BENCH_SIM) scripts/access_mutants.sh

.PHONY: access-mutants access-mutants-cases

access-mutants: $(BENCH_MODELS)
	$(ACCESS_MUTANT_CHECK) $(ACCESS_MUTANTS) . build/access_mutants $(BENCH_MODELS)

# mutants of the channel mask, run in the same way
MASK_MUTANTS := tests/cases/mask_mutants.txt

.PHONY: mask-mutants

mask-mutants: $(BENCH_MODELS)
	$(ACCESS_MUTANT_CHECK) $(MASK_MUTANTS) . build/mask_mutants $(BENCH_MODELS)

# the check must fail on an edit that matches nothing and on a mutant that no run sees
access-mutants-cases: $(BENCH_MODELS)
	@mkdir -p build/access_mutants_cases
	@for case in unmatched silent; do \
	  grep "^$$case " tests/cases/access_mutants_bad.txt > build/access_mutants_cases/$$case.txt; \
	  if $(ACCESS_MUTANT_CHECK) build/access_mutants_cases/$$case.txt . build/access_mutants_cases/$$case \
	    $(BENCH_MODELS) > build/access_mutants_cases/$$case.log; then \
	    echo "mutant check passed the $$case mutant"; exit 1; fi; \
	  grep '^FAIL' build/access_mutants_cases/$$case.log || (cat build/access_mutants_cases/$$case.log; exit 1); done

# checks of a metal-only change's layout against the routed layout it was made on, which
# are both read as they stand

# GDS layers that differ, named from the kit's layer properties, in the Python that has the
# klayout module
PYTHON_EXE ?= python3
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_BEFORE ?= $(BUILD)/final.gds
GDS_AFTER ?= $(CHANGE)/final.gds
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py --layers $(KIT_LAYERS)

.PHONY: gds-layers gds-layers-cases

gds-layers:
	$(GDS_LAYERS) $(GDS_BEFORE) $(GDS_AFTER)

# The comparison must pass the file against itself and against a copy with new time stamps,
# list Metal3 alone for a copy with one more Metal3 square, and fail a GatPoly square and a
# nand2 moved by one site.
gds-layers-cases:
	@mkdir -p $(CASES)
	@for case in same: copy: metal3:--add=30/0 gatpoly:--add=5/0 moved:--move=sg13g2_nand2_1; do \
	  name=$${case%%:*}; edit=$${case#*:}; copy=$(CASES)/gds_$$name.gds; \
	  if [ $$name = same ]; then copy=$(GDS_BEFORE); \
	  else $(PYTHON_EXE) tests/cases/gds_edit.py --gds $(GDS_BEFORE) --out $$copy $$edit > /dev/null || exit 1; fi; \
	  $(GDS_LAYERS) $(GDS_BEFORE) $$copy > $(CASES)/gds_$$name.txt; echo "$$?" > $(CASES)/gds_$$name.status; \
	  [ $$name = same ] || rm $$copy; done
	@for name in same copy; do \
	  grep -q '^no layer differs' $(CASES)/gds_$$name.txt && grep -q '^GDS LAYERS PASS' $(CASES)/gds_$$name.txt \
	    || { cat $(CASES)/gds_$$name.txt; echo "GDS layer comparison found a difference in $$name"; exit 1; }; done
	@grep -q '^1 layer differs' $(CASES)/gds_metal3.txt && grep -q '^30/0 *Metal3.drawing ' $(CASES)/gds_metal3.txt \
	  && grep -q '^GDS LAYERS PASS' $(CASES)/gds_metal3.txt \
	  || { cat $(CASES)/gds_metal3.txt; echo "GDS layer comparison did not pass a Metal3 square alone"; exit 1; }
	@for case in gatpoly:'5/0 GatPoly.drawing differs' moved:'1/0 Activ.drawing differs'; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if [ "$$(cat $(CASES)/gds_$$name.status)" = 0 ]; then echo "GDS layer comparison passed the $$name copy"; exit 1; fi; \
	  grep "^FAIL $$expect" $(CASES)/gds_$$name.txt || { cat $(CASES)/gds_$$name.txt; exit 1; }; done

# the changed netlist against the routed one with the fit's pin changes made
NETLIST_BEFORE ?= $(ECO)/6_final.v
NETLIST_AFTER ?= $(CHANGE)/results/ihp-sg13g2/$(DESIGN_NICKNAME)/eco/6_final.v
NETLIST_CHANGE = python3 scripts/netlist_change.py --before $(NETLIST_BEFORE) --changes $(CHANGE_PINS)

.PHONY: netlist-change netlist-change-cases

netlist-change:
	$(NETLIST_CHANGE) --after $(NETLIST_AFTER)

# The routed netlist with the fit's changes made must pass, and each edit of it must fail
# with the fault of its "# expect:" line.
netlist-change-cases:
	@mkdir -p $(CASES)
	python3 tests/cases/apply_changes.py --netlist $(NETLIST_BEFORE) --changes $(CHANGE_PINS) --out $(CASES)/netlist_changed.v
	@$(NETLIST_CHANGE) --after $(CASES)/netlist_changed.v > $(CASES)/netlist_changed.txt \
	  || { cat $(CASES)/netlist_changed.txt; echo "netlist change check failed the fit's own changes"; exit 1; }
	@grep '^NETLIST CHANGE PASS' $(CASES)/netlist_changed.txt
	@for case in tests/cases/netlist_change_*.sed; do \
	  name=$$(basename $$case .sed); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $(CASES)/netlist_changed.v > $(CASES)/$$name.v; \
	  if $(NETLIST_CHANGE) --after $(CASES)/$$name.v > $(CASES)/$$name.txt; then \
	    echo "netlist change check passed $$case"; exit 1; fi; \
	  grep -F "FAIL $$expect" $(CASES)/$$name.txt || { cat $(CASES)/$$name.txt; exit 1; }; \
	  rm $(CASES)/$$name.v; done
	@rm $(CASES)/netlist_changed.v

# the spare table of the change's layout, with the spares that it connects marked, which
# must be exactly the spares that the fit takes
SPARE_TABLE_CHANGE ?= $(CHANGE)/spares.csv

.PHONY: spare-table-change spare-table-cases

spare-table-change:
	python3 scripts/spare_table.py $(addprefix --lef ,$(LEFS)) --def $(CHANGE)/final.def --changes $(CHANGE_PINS) \
	  --target spare-table-change --out $(SPARE_TABLE_CHANGE)

# the floorplan rules on the change's layout, where the fit's spares may be connected
.PHONY: check-floorplan-change check-floorplan-used-cases

check-floorplan-change:
	$(CHECK_FLOORPLAN) $(addprefix --config ,$(FLOW_SETTINGS)) --netlist $(SYNTH)/synth.v --used-spares $(CHANGE_PINS) \
	  --def $(CHANGE)/final.def

# The floorplan case with two spares taken must fail without their list and pass with it,
# apart from its utilization. With the list, it must still fail with an unlisted spare
# connected and with a taken flop's scan input open.
USED_CASE := tests/cases/used_spares.json
USED_CHECK = $(CHECK_FLOORPLAN_CASES) --config tests/cases/floorplan_settings.mk --pending $(CASES)/used_pending

check-floorplan-used-cases:
	@mkdir -p $(CASES)
	@printf 'floorplan_utilization  open in these cases\n' > $(CASES)/used_pending
	@sed -f tests/cases/used_spare_connected.sed tests/cases/floorplan_base.def > $(CASES)/used_spare.def
	@if $(USED_CHECK) --def $(CASES)/used_spare.def > $(CASES)/used_spare_unlisted_all.txt; then \
	  echo "floorplan check passed taken spares without their list"; exit 1; fi
	@grep '^FAIL spare spare_12_nor2_0: output Y connected' $(CASES)/used_spare_unlisted_all.txt \
	  || { cat $(CASES)/used_spare_unlisted_all.txt; exit 1; }
	@$(USED_CHECK) --used-spares $(USED_CASE) --def $(CASES)/used_spare.def > $(CASES)/used_spare.txt \
	  || { cat $(CASES)/used_spare.txt; echo "floorplan check failed taken spares with their list"; exit 1; }
	@grep '^floorplan check open, 1 listed' $(CASES)/used_spare.txt
	@for case in tests/cases/used_spare_unlisted.sed tests/cases/used_spare_scan_open.sed; do \
	  name=$$(basename $$case .sed); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f tests/cases/used_spare_connected.sed -f $$case tests/cases/floorplan_base.def > $(CASES)/$$name.def; \
	  if $(USED_CHECK) --used-spares $(USED_CASE) --def $(CASES)/$$name.def > $(CASES)/$$name.txt; then \
	    echo "floorplan check passed $$case"; exit 1; fi; \
	  grep -F "FAIL $$expect" $(CASES)/$$name.txt || { cat $(CASES)/$$name.txt; exit 1; }; done

# the table must mark exactly the two spares of the floorplan case, and fail the base
# layout, which connects neither
spare-table-cases:
	@mkdir -p $(CASES)
	@sed -f tests/cases/used_spare_connected.sed tests/cases/floorplan_base.def > $(CASES)/used_spare.def
	python3 scripts/spare_table.py $(addprefix --lef ,$(CASES_LEFS)) --def $(CASES)/used_spare.def --changes $(USED_CASE) \
	  --out $(CASES)/used_spares.csv
	@if python3 scripts/spare_table.py $(addprefix --lef ,$(CASES_LEFS)) --def tests/cases/floorplan_base.def \
	  --changes $(USED_CASE) --out $(CASES)/unused_spares.csv > $(CASES)/unused_spares.txt; then \
	  echo "spare table passed a layout without the change"; exit 1; fi
	@grep '^FAIL spare_12_nor2_0 is taken by the change but not connected' $(CASES)/unused_spares.txt \
	  || { cat $(CASES)/unused_spares.txt; exit 1; }

# glitches in the toggles of the full-load window: a timed run of the routed netlist with
# typical delays beside a zero-delay run, both in the harness of tests/glitch
GLITCH ?= $(CHECKS)/glitch_$(CHECK_GRADE)
GLITCH_NETLIST ?= $(ECO)/6_final.v
GLITCH_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
# latest clk insertion delay at the typical corner, from make insertion-delay
GLITCH_INPUT_DELAY ?= 1.18
# the bench's cases and defines of the level
GLITCH_CASES ?= tests/cases
GLITCH_MODELS := $(strip $(SIM_DEFINES) $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
GLITCH_RUN = SIMULATE_TIMED=$(SIMULATE_TIMED) SIMULATION_TOOL=$(SIMULATION_TOOL) LEFS="$(LEFS)" LIBS="$(LIBS_typ)" \
             SDC=constraints/func.sdc BENCH=tb/tof_hist_tb.sv BANK_MODEL=tb/bank_model.sv CASES=$(GLITCH_CASES) \
             CELL_MODELS="$(GLITCH_MODELS)" PERIOD=$(CHECK_PERIOD) \
             INPUT_DELAY_NS=$(GLITCH_INPUT_DELAY) scripts/glitch.sh

.PHONY: glitch glitch-cases

glitch: $(GLITCH_NETLIST)
	@mkdir -p $(GLITCH)
	@$(GLITCH_RUN) $(GLITCH) $(GLITCH_NETLIST) $(GLITCH_SPEF) > $(GLITCH).txt; status=$$?; cat $(GLITCH).txt; exit $$status

# the timed run must fail the bench's checks once the bank model answers on its clock edge
glitch-cases:
	@test -s $(GLITCH)/window.txt || { echo "FAIL glitch cases: no window in $(GLITCH), make glitch first"; exit 1; }
	@mkdir -p $(GLITCH)_cases
	@if WINDOW_NS="$$(cat $(GLITCH)/window.txt)" RUNS=timed BANK_ACCESS_NS="0 0" $(GLITCH_RUN) $(GLITCH)_cases/bank_zero \
	  $(GLITCH_NETLIST) $(GLITCH_SPEF) > $(GLITCH)_cases/bank_zero.txt; then \
	  echo "glitch harness passed banks without access time"; exit 1; fi
	@grep "^FAIL glitch: the bench's checks fail over the window in the timed run" $(GLITCH)_cases/bank_zero.txt \
	  && grep '^timed: WINDOW FAIL: .* result words differ' $(GLITCH)_cases/bank_zero.txt \
	  || { cat $(GLITCH)_cases/bank_zero.txt; exit 1; }
