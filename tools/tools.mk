# TOOLS

# Layout and synthesis run on eight pinned cores.
TOOL_CPUS ?= 0-7
SYNTH_RUN = taskset -c $(TOOL_CPUS) gatesyn
PNR_RUN = taskset -c $(TOOL_CPUS) laypnr -exit
EQUIV_RUN = eqcheck
# The router's tree builder keeps back its own reserve for routing from a skew bound (401 ps on the byte-bound
# base), and under a bound of 0.15 ns it balanced to no skew with 39 more buffers and 6 mm more wire. The flow
# balances the tree itself on the global routes and again on the routed extraction, so the builder gets no bound.
# Its slew aim at the registers keeps the typical corner's 150 ps limit.
CLOCK_TREE_ARGS := -max_sink_slew 0.30
TOOL_VERSIONS = gatesyn laypnr poppy eqcheck

# SYNTHESIS

$(BUILD)/synth/gulbene_tm.v: $(call sums,tools/synth.tcl $(RTL_FILES) $(FUNC_SDC)) $(BUILD)/settings/DESIGN.tcl \
		$(BUILD)/settings/SYNTHESIS.tcl $(KIT_VIEWS)
	@mkdir -p $(BUILD)/synth $(LOGS)
	rm -rf $(BUILD)/synth/stages
	$(FLOW_ENV) SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log

# ECO PATCH

# The patch of the second revision is mapped on its own, for the time that the routed base leaves its paths.
$(ECO_PATCH_DIR)/reentry_eco.v: $(ECO_PATCH_DIR)/reentry_eco.sv eco/reentry_count.sv eco/reentry_patch.sdc \
		tools/eco_synth.tcl $(BUILD)/settings/DESIGN.tcl $(BUILD)/settings/SYNTHESIS.tcl $(KIT_VIEWS)
	$(FLOW_ENV) PATCH_DIR=$(ECO_PATCH_DIR) PATCH_SDC=eco/reentry_patch.sdc \
		PATCH_FILES="$(ECO_PATCH_DIR)/reentry_eco.sv eco/reentry_count.sv" $(SYNTH_RUN) tools/eco_synth.tcl 2>&1 | \
		tee $(ECO_PATCH_DIR)/synth.log

# SPARE PATCH

# The third revision's patch is mapped with the spare clusters' cells alone.
$(REV3_PATCH_DIR)/interval_clamp.v: eco/interval_clamp.sv tools/spare_synth.tcl $(BUILD)/settings/DESIGN.tcl \
		$(BUILD)/settings/SYNTHESIS.tcl $(BUILD)/settings/SPARES.tcl $(KIT_VIEWS)
	@mkdir -p $(@D)
	$(FLOW_ENV) PATCH_DIR=$(REV3_PATCH_DIR) PATCH_TOP=interval_clamp PATCH_FILES=eco/interval_clamp.sv \
		$(SYNTH_RUN) tools/spare_synth.tcl 2>&1 | tee $(REV3_PATCH_DIR)/synth.log

# EQUIVALENCE

# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_ODB ?= $(BUILD)/$(LAST_STAGE).odb

$(BUILD)/equiv/pass: $(EQUIV_ODB) tools/equiv_netlist.tcl tools/equiv_job.yaml
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	$(FLOW_ENV) STAGE=equiv EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v STAGE_ODB=$(EQUIV_ODB) \
		$(PNR_RUN) tools/equiv_netlist.tcl 2>&1 | tee $(LOGS)/equiv_netlist.log
	$(SYNTH_RUN) ref --top $(DESIGN) --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/findings.txt \
		$(RTL_FILES) 2>&1 | tee $(LOGS)/equiv_reference.log
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	libs=$$(for lib in $(SLOW_LIB) $(SRAM_LIBS); do printf "'%s', " "$$(realpath $$lib)"; done); \
		sed "s|@LIBERTY@|$${libs%, }|" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) --config job.yaml 2>&1 | tee $(realpath $(LOGS))/equiv.log
	touch $@

# VERSIONS

tool-versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version; done
