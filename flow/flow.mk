# Yildun-BTT physical flow

include $(dir $(lastword $(MAKEFILE_LIST)))sources.mk

FLOW_DIR ?= build/flow
FLOW_BUILD = $(abspath $(FLOW_DIR))
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_THREADS ?= 4
OPENROAD_EXE ?= openroad
ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/yildun_btt/base
ORFS_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/yildun_btt/base
SYNTH_NETLIST = $(FLOW_BUILD)/1_synth.v
PLACED_ODB = $(FLOW_BUILD)/5_place.odb

FLOW_COMMON = $(FLOW_ROOT)/flow/setup.tcl $(FLOW_ROOT)/flow/settings.tcl
FLOW_SDC = $(FLOW_ROOT)/sdc/yildun_btt_func.sdc
FLOW_OPENROAD = cd $(FLOW_ROOT) && FLOW_DIR=$(FLOW_BUILD) $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Run a stage when the content of its inputs changed
# $(1) stage, $(2) inputs, $(3) output, $(4) command. The sha256 of the inputs
# is kept beside the output, so a touched but unchanged file reruns nothing.
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@sum=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_BUILD)/$(1).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  echo "$(1): running, log in $(FLOW_LOGS)/$(1).log"; \
	  rm -f $(FLOW_BUILD)/$(1).sha256; \
	  if ( $(4) ) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	    echo "$$sum" > $(FLOW_BUILD)/$(1).sha256; \
	    echo "$(1): done"; \
	  else \
	    tail -n 20 $(FLOW_LOGS)/$(1).log; \
	    echo "$(1): FAILED, see $(FLOW_LOGS)/$(1).log"; \
	    exit 1; \
	  fi; \
	fi
endef

.PHONY: synth floorplan scan pdn place

# Synthesis in ORFS
# ORFS decides by dates, so its work folder is cleared whenever the inputs differ.
synth:
	$(call flow_stage,1_synth,$(FLOW_SOURCES) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/sources.mk $(FLOW_SDC),$(FLOW_BUILD)/1_synth.v,\
	  rm -rf $(ORFS_WORK) && \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(FLOW_THREADS) FLOW_SOURCES="$(abspath $(FLOW_SOURCES))" FLOW_INCLUDES="$(abspath $(FLOW_INCLUDES))" synth && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt)

floorplan: synth
	$(call flow_stage,2_floorplan,$(FLOW_BUILD)/1_synth.v $(FLOW_ROOT)/flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/2_floorplan.odb,\
	  $(FLOW_OPENROAD) flow/floorplan.tcl)

# Scan replacement comes before the grid, which makes it crash on this kit
scan: floorplan
	$(call flow_stage,3_scan,$(FLOW_BUILD)/2_floorplan.odb $(FLOW_ROOT)/flow/scan.tcl $(FLOW_COMMON),$(FLOW_BUILD)/3_scan.odb,\
	  $(FLOW_OPENROAD) flow/scan.tcl)

pdn: scan
	$(call flow_stage,4_pdn,$(FLOW_BUILD)/3_scan.odb $(FLOW_ROOT)/flow/pdn.tcl $(FLOW_COMMON),$(FLOW_BUILD)/4_pdn.odb,\
	  $(FLOW_OPENROAD) flow/pdn.tcl)

place: pdn
	$(call flow_stage,5_place,$(FLOW_BUILD)/4_pdn.odb $(FLOW_ROOT)/flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/5_place.odb,\
	  $(FLOW_OPENROAD) flow/place.tcl)
