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

FLOW_COMMON = $(FLOW_ROOT)/flow/setup.tcl $(FLOW_ROOT)/flow/settings.tcl $(FLOW_ROOT)/flow/spef.tcl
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
	  start=$$(date +%s); \
	  if ( $(4) ) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	    echo "$$sum" > $(FLOW_BUILD)/$(1).sha256; \
	    echo "$(1) $$(( $$(date +%s) - start )) s, $(FLOW_THREADS) threads" | tee $(FLOW_LOGS)/$(1).time; \
	    echo "$(1): done"; \
	  else \
	    tail -n 20 $(FLOW_LOGS)/$(1).log; \
	    echo "$(1): FAILED, see $(FLOW_LOGS)/$(1).log"; \
	    exit 1; \
	  fi; \
	fi
endef

.PHONY: synth floorplan scan pdn place cts grt route eco1 eco2 eco gds final views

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
	$(call flow_stage,5_place,$(FLOW_BUILD)/4_pdn.odb $(FLOW_ROOT)/flow/place.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/5_place.odb,\
	  $(FLOW_OPENROAD) flow/place.tcl)

cts: place
	$(call flow_stage,6_1_cts,$(FLOW_BUILD)/5_place.odb $(FLOW_ROOT)/flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/6_1_cts.odb,\
	  $(FLOW_OPENROAD) flow/cts.tcl)

grt: cts
	$(call flow_stage,6_2_grt,$(FLOW_BUILD)/6_1_cts.odb $(FLOW_ROOT)/flow/grt.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/6_2_grt.odb,\
	  $(FLOW_OPENROAD) flow/grt.tcl)

# Detailed routing runs on eight threads
route: grt
	$(call flow_stage,6_3_route,$(FLOW_BUILD)/6_2_grt.odb $(FLOW_ROOT)/flow/route.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/6_3_route.odb,\
	  $(FLOW_OPENROAD) flow/route.tcl)

# Repair on the extracted routes, as an ECO on the routed database, in three rounds
# Each round sees the last one's buffers and sizes in the extraction. In r11 the
# second round took setup from -0.134 to -0.061 ns.
eco1: route
	$(call flow_stage,6_4_eco_1,$(FLOW_BUILD)/6_3_route.odb $(FLOW_ROOT)/flow/eco.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/6_4_eco_1.odb,\
	  export ECO_INPUT=6_3_route ECO_OUTPUT=6_4_eco_1 && $(FLOW_OPENROAD) flow/eco.tcl)

eco2: eco1
	$(call flow_stage,6_4_eco_2,$(FLOW_BUILD)/6_4_eco_1.odb $(FLOW_ROOT)/flow/eco.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/6_4_eco_2.odb,\
	  export ECO_INPUT=6_4_eco_1 ECO_OUTPUT=6_4_eco_2 && $(FLOW_OPENROAD) flow/eco.tcl)

eco: eco2
	$(call flow_stage,6_4_eco,$(FLOW_BUILD)/6_4_eco_2.odb $(FLOW_ROOT)/flow/eco.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/6_final.odb,\
	  export ECO_INPUT=6_4_eco_2 ECO_OUTPUT=6_final && $(FLOW_OPENROAD) flow/eco.tcl)

# Stream with the cells' and the SRAMs' layouts
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(FLOW_SRAM_MASTERS),$(FLOW_SRAM)/lef/$(master).lef)
FLOW_GDS = $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach master,$(FLOW_SRAM_MASTERS),$(FLOW_SRAM)/gds/$(master).gds)

gds: eco
	$(call flow_stage,6_5_gds,$(FLOW_BUILD)/6_final.def $(FLOW_ROOT)/flow/gds.py,$(FLOW_BUILD)/6_final.gds,\
	  klayout -b -r $(FLOW_ROOT)/flow/gds.py -rd top_name=yildun_btt -rd def_file=$(FLOW_BUILD)/6_final.def \
	    -rd lef_files="$(FLOW_LEFS)" -rd gds_files="$(FLOW_GDS)" -rd allow_empty="RM_IHPSG13_[12]P_BITKIT_" \
	    -rd lyt_file=$(FLOW_PLATFORM)/sg13g2.lyt -rd map_file=$(FLOW_PLATFORM)/sg13g2.map -rd lyp_file=$(FLOW_PLATFORM)/sg13g2.lyp \
	    -rd out_file=$(FLOW_BUILD)/6_final.gds -rd png_file=$(FLOW_BUILD)/6_final.png)

final: gds

# Hand-off views, one session for each corner
views: gds
	$(call flow_stage,7_views,$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/flow/settings.tcl $(FLOW_ROOT)/flow/spef.tcl $(FLOW_SDC) $(FLOW_ROOT)/sdc/yildun_btt_shift.sdc,$(FLOW_BUILD)/views/yildun_btt.lef,\
	  export VIEW_CORNER=slow && $(FLOW_OPENROAD) flow/views.tcl && export VIEW_CORNER=fast && $(FLOW_OPENROAD) flow/views.tcl)

