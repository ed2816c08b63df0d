include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build/tof_hist
RTL ?= $(sort $(wildcard rtl/*.v))
SYNTH := $(BUILD)/synth
RESULTS := $(BUILD)/results/ihp-sg13g2/tof_hist/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(CURDIR)/$(BUILD) BUILD_DIR=$(CURDIR)/$(BUILD) $(FLOW_TOOLS)

.PHONY: synth floorplan place check-floorplan ci-flow FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH)/synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(BUILD)/placed.def

# Each stage depends on a digest of its inputs, which is rewritten only when their content
# changes, so an edit that changes nothing does not start the stage again.
define digest
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | cut -c1-64 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.digest: $(RTL) tools/synth.tcl $(wildcard constraints/*.sdc) FORCE
	$(digest)

$(SYNTH)/synth.v: $(BUILD)/synth.digest
	@mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),$(RTL)) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	$(call count_by_module,$(SYNTH),$(RTL)) > $(SYNTH)/modules.log 2>&1 || (tail -20 $(SYNTH)/modules.log; exit 1)
	@cat $(SYNTH)/results.txt $(SYNTH)/cells_by_module.txt

$(BUILD)/floorplan.digest: $(SYNTH)/synth.v $(wildcard constraints/*.sdc) flow/config.mk flow/tracks.tcl \
                           flow/fastroute.tcl flow/scan_replace.tcl flow/floorplan.tcl flow/pdn.tcl FORCE
	$(digest)

$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.digest
	$(FLOW) clean_synth clean_floorplan clean_place > /dev/null
	$(FLOW) floorplan

$(BUILD)/place.digest: $(BUILD)/floorplan.digest flow/scan_stitch.tcl flow/scan_enable.tcl flow/check_placed.tcl FORCE
	$(digest)

$(BUILD)/placed.def: $(BUILD)/place.digest $(RESULTS)/2_floorplan.odb
	$(FLOW) clean_place > /dev/null
	$(FLOW) place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_place_check PLACED_DEF=$(CURDIR)/$@

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
BANK_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py \
                   --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --lef $(BANK_LEF)

check-floorplan: $(BUILD)/placed.def
	scripts/check_floorplan_cases.sh $(BUILD)/floorplan_cases $(CHECK_FLOORPLAN)
	$(CHECK_FLOORPLAN) --config flow/config.mk --netlist $(SYNTH)/synth.v --def $<

ci-flow: place check-floorplan
