# Yildun-BTT release 1.1, a functional ECO on the release 1.0 block

ECO1_DIR = $(abspath build/eco1)
ECO1_SOURCE = $(ECO1_DIR)/src
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_PATCH = $(FLOW_ROOT)/eco/release_1_1.patch
ECO1_TREES = rtl tb model tests designs
ECO1_COPIED = $(sort $(foreach tree,$(ECO1_TREES),$(shell git -C $(FLOW_ROOT) ls-files $(tree))))
ECO1_SOURCES = $(subst $(FLOW_ROOT)/rtl/,$(ECO1_SOURCE)/rtl/,$(FLOW_SOURCES))
ECO1_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_OPENROAD = cd $(FLOW_ROOT) && FLOW_DIR=$(ECO1_FLOW) $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: eco1-source eco1-synth eco1-cells eco1-patch eco1-repair eco1-gds eco1-final eco1-views

# Patched copy of the sources
# The release 1.0 files stay as they are, so that make still rebuilds the
# released block. The copy is made anew whenever the patch or a copied file
# changes.
eco1-source:
	@mkdir -p $(ECO1_DIR)
	@sum=$$(cd $(FLOW_ROOT) && sha256sum $(ECO1_PATCH) $(ECO1_COPIED) | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ "$$(cat $(ECO1_DIR)/source.sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco1-source: inputs unchanged, keeping $(ECO1_SOURCE)"; \
	else \
	  rm -rf $(ECO1_SOURCE) $(ECO1_DIR)/source.sha256 && mkdir -p $(ECO1_SOURCE) && \
	  (cd $(FLOW_ROOT) && cp --parents $(ECO1_COPIED) $(ECO1_SOURCE)) && \
	  patch -p1 -s -d $(ECO1_SOURCE) < $(ECO1_PATCH) && \
	  echo "$$sum" > $(ECO1_DIR)/source.sha256 && \
	  echo "eco1-source: $(ECO1_SOURCE) patched"; \
	fi

# Synthesis of the patched copy, for the equivalence check
eco1-synth: private FLOW_BUILD = $(ECO1_FLOW)
eco1-synth: eco1-source
	$(call flow_stage,1_synth,$(ECO1_SOURCES) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/sources.mk $(FLOW_SDC),$(ECO1_FLOW)/1_synth.v,\
	  rm -rf $(ECO1_FLOW)/orfs && \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ECO1_FLOW)/orfs \
	    NUM_CORES=$(FLOW_THREADS) FLOW_SOURCES="$(ECO1_SOURCES)" FLOW_INCLUDES="" synth && \
	  cp $(ECO1_FLOW)/orfs/results/ihp-sg13g2/yildun_btt/base/1_2_yosys.v $(ECO1_FLOW)/1_synth.v && \
	  cp $(ECO1_FLOW)/orfs/reports/ihp-sg13g2/yildun_btt/base/synth_stat.txt $(ECO1_FLOW)/1_synth_stat.txt)

# Gates of the change, mapped alone
eco1-cells: private FLOW_BUILD = $(ECO1_FLOW)
eco1-cells:
	$(call flow_stage,8_0_cells,$(FLOW_ROOT)/eco/eco1_logic.v $(FLOW_ROOT)/flow/eco1_cells.py $(FLOW_ROOT)/flow/settings.tcl,$(ECO1_FLOW)/eco1_cells.tcl,\
	  yosys -q -l $(ECO1_FLOW)/eco1_logic.log -p "read_liberty -lib $(ECO1_LIB); read_verilog $(FLOW_ROOT)/eco/eco1_logic.v; \
	    synth -top eco1_logic -flatten; \
	    abc -liberty $(ECO1_LIB) $(foreach cell,sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1 sg13g2_buf_2,-dont_use $(cell)); \
	    opt_clean -purge; stat -liberty $(ECO1_LIB); write_json $(ECO1_FLOW)/eco1_logic.json" && \
	  $(PYTHON) $(FLOW_ROOT)/flow/eco1_cells.py $(ECO1_FLOW)/eco1_logic.json $(ECO1_FLOW)/eco1_cells.tcl)

# Change the netlist of the routed release 1.0 block
eco1-patch: private FLOW_BUILD = $(ECO1_FLOW)
eco1-patch: final eco1-cells
	$(call flow_stage,8_1_patch,$(abspath $(FLOW_DIR))/6_final.odb $(abspath $(FLOW_DIR))/scan_chains.txt $(ECO1_FLOW)/eco1_cells.tcl $(FLOW_ROOT)/flow/eco1_patch.tcl $(FLOW_ROOT)/flow/eco1_route.tcl $(FLOW_COMMON) $(FLOW_SDC),$(ECO1_FLOW)/8_1_patch.odb,\
	  export ECO_BASE=$(abspath $(FLOW_DIR))/6_final.odb ECO_CELLS=$(ECO1_FLOW)/eco1_cells.tcl ECO_OUTPUT=8_1_patch && $(ECO1_OPENROAD) flow/eco1_patch.tcl)

# Repair on the extracted routes
# The round extracts in a session of its own and repairs in the next. Only new
# and resized cells move, and only nets whose pins changed are routed again.
ECO1_REPAIR = $(FLOW_ROOT)/flow/eco1_extract.tcl $(FLOW_ROOT)/flow/eco1_repair.tcl $(FLOW_ROOT)/flow/eco1_route.tcl $(FLOW_COMMON) $(FLOW_SDC)

eco1-repair: private FLOW_BUILD = $(ECO1_FLOW)
eco1-repair: eco1-patch
	$(call flow_stage,8_2_repair,$(ECO1_FLOW)/8_1_patch.odb $(ECO1_REPAIR),$(ECO1_FLOW)/6_final.odb,\
	  export ECO_INPUT=8_1_patch ECO_OUTPUT=6_final && $(ECO1_OPENROAD) flow/eco1_extract.tcl && $(ECO1_OPENROAD) flow/eco1_repair.tcl)

eco1-gds: private FLOW_BUILD = $(ECO1_FLOW)
eco1-gds: eco1-repair
	$(call flow_stage,8_4_gds,$(ECO1_FLOW)/6_final.def $(FLOW_ROOT)/flow/gds.py,$(ECO1_FLOW)/6_final.gds,\
	  klayout -b -r $(FLOW_ROOT)/flow/gds.py -rd top_name=yildun_btt -rd def_file=$(ECO1_FLOW)/6_final.def \
	    -rd lef_files="$(FLOW_LEFS)" -rd gds_files="$(FLOW_GDS)" -rd allow_empty="RM_IHPSG13_[12]P_BITKIT_" \
	    -rd lyt_file=$(FLOW_PLATFORM)/sg13g2.lyt -rd map_file=$(FLOW_PLATFORM)/sg13g2.map -rd lyp_file=$(FLOW_PLATFORM)/sg13g2.lyp \
	    -rd out_file=$(ECO1_FLOW)/6_final.gds -rd png_file=$(ECO1_FLOW)/6_final.png)

# List the changes
# Every net and cell that differs from release 1.0 is listed with its reason.
# The patch stage wrote the chain list, with the two new registers on chain 1.
eco1-final: eco1-gds eco1-synth
	$(PYTHON) $(FLOW_ROOT)/flow/eco1_nets.py --cells $(ECO1_FLOW)/reports/eco1_cells.rpt $(abspath $(FLOW_DIR))/6_final.def $(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/reports/eco1_nets.rpt \
	  $(ECO1_FLOW)/reports/8_1_patch_stripped.rpt $(ECO1_FLOW)/reports/6_final_stripped.rpt

eco1-views: private FLOW_BUILD = $(ECO1_FLOW)
eco1-views: eco1-final
	$(call flow_stage,8_5_views,$(ECO1_FLOW)/6_final.odb $(ECO1_FLOW)/6_final.gds $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/flow/settings.tcl $(FLOW_ROOT)/flow/spef.tcl $(FLOW_SDC) $(FLOW_ROOT)/sdc/yildun_btt_shift.sdc,$(ECO1_FLOW)/views/yildun_btt.lef,\
	  export VIEW_CORNER=slow && $(ECO1_OPENROAD) flow/views.tcl && export VIEW_CORNER=fast && $(ECO1_OPENROAD) flow/views.tcl)
