SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := gulbene_tm
BUILD ?= build/$(DESIGN)
LOGS = $(BUILD)/logs
ECO_BUILD := build/$(DESIGN)_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_PATCH_DIR := $(ECO_BUILD)/patch
REV3_BUILD := build/$(DESIGN)_rev3
REV3_SRC := $(REV3_BUILD)/src
REV3_PATCHES := $(ECO_PATCHES) eco/interval_clamp.patch eco/interval_clamp_bench.patch
REV3_DESIGN := $(REV3_SRC)/design.json
REV3_RTL_FILES = $(addprefix $(REV3_SRC)/,$(RTL_FILES))
REV3_PATCH_DIR := $(REV3_BUILD)/patch
SETTINGS ?= flow/settings.tcl
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
	ls rtl/*.sv 2>/dev/null)

# KIT

PDK_ROOT ?= /opt/pdk
CELLS_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF := $(CELLS_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
SLOW_LIB := $(CELLS_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELLS_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(CELLS_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT := $(BUILD)/kit
SRAM_LIBS := $(SRAMS:%=$(KIT)/%_ss_100C_1v60.lib)
SRAM_TYPICAL_LIBS := $(SRAMS:%=$(KIT)/%.lib)
SRAM_SIGNOFF_LIBS := $(SRAMS:%=$(KIT)/signoff/%_ss_100C_1v60.lib)
SRAM_LEFS := $(SRAMS:%=$(KIT)/%.lef)
CELL_LEF := $(KIT)/sky130_fd_sc_hd.lef
KIT_VIEWS := $(SRAM_LIBS) $(SRAM_TYPICAL_LIBS) $(SRAM_LEFS) $(CELL_LEF)

FLOW_HOME ?= /opt/orfs/flow
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) SETTINGS=$(SETTINGS) BUILD_DIR=$(BUILD) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SLOW_LIB=$(SLOW_LIB) \
	FAST_LIB=$(FAST_LIB) SRAM_LIBS="$(SRAM_LIBS)" SRAM_TYPICAL_LIBS="$(SRAM_TYPICAL_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	RC_RULES=$(RC_RULES) \
	CLOCK_TREE_ARGS="$(CLOCK_TREE_ARGS)"
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# CONTENT STAMPS

# A stage depends on the checksums of its inputs, so that a rewritten but unchanged file starts nothing.
comma := ,
space := $(subst ,, )
sums = $(patsubst %,$(BUILD)/sums/%.sum,$(1))

$(BUILD)/sums/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each section of the settings file is a stamp of its own, so a change restarts the flow at its own stage.
$(BUILD)/settings/%.tcl: $(SETTINGS) FORCE
	@mkdir -p $(@D)
	@awk -v section="$*" '/^# [A-Z ]+$$/ { name = substr($$0, 3); gsub(/ /, "_", name) } name == section' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# The tree builder's options are a stamp of their own as well.
$(BUILD)/settings/clock_tree_args.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(CLOCK_TREE_ARGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# KIT VIEWS

# The SRAM views limit address and mask slew to 0.04 ns, which stops repair at the slow corner: the run-time copies
# leave the limit to the SDC. The kit has a typical view only, so the slow corner's view takes the read and setup
# tables measured at ss, 1.60 V and 100 C (flow/sram_ss_100C_1v60.csv). The LEF copy gives each input a gate area,
# so that antenna repair sees the pins.
$(KIT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(KIT)/signoff/%_ss_100C_1v60.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib flow/sram_ss_100C_1v60.csv scripts/sram_liberty.py
	@mkdir -p $(@D)
	python3 scripts/sram_liberty.py $* flow/sram_ss_100C_1v60.csv $@ --kit $(<D) --cell-lib $(SLOW_LIB)

# Sign-off's view takes the ss cells' limit on the macros' outputs, which the measured dout transitions exceed
# even at the smallest load. The layout's copy keeps the kit's 0.5 ns there, so that the repair keeps the loads on
# dout as small as it can.
$(KIT)/%_ss_100C_1v60.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib flow/sram_ss_100C_1v60.csv scripts/sram_liberty.py
	@mkdir -p $(@D)
	python3 scripts/sram_liberty.py $* flow/sram_ss_100C_1v60.csv $@.view --kit $(<D)
	sed '/max_transition *: *0.04 *;/d' $@.view > $@
	rm $@.view

$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The kit's cell LEF gives the antenna diode a gate area, which the platform's cell LEF that sign-off reads does not
# have, so every diode would dilute the antenna ratios that the flow repairs. The run-time copy drops that line and
# keeps the kit file's date, so synthesis does not run again for it.
$(CELL_LEF): $(CELLS_DIR)/lef/sky130_fd_sc_hd.lef
	@mkdir -p $(@D)
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/ { diode = 1 } /^END sky130_fd_sc_hd__diode_2$$/ { diode = 0 } \
		!(diode && /ANTENNAGATEAREA/)' $< > $@
	touch -r $< $@

LAST_STAGE := 8_1_spare_cells

include tools/tools.mk
include tools/checks.mk
include tools/sim.mk

# STAGES

STAGES := 2_floorplan 3_pins 4_power 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place 8_1_spare_cells
# Every stage reads the SRAM views, so a change of their content starts the flow again.
COMMON := $(call sums,flow/common.tcl $(FUNC_SDC) $(SRAM_LIBS) $(SRAM_TYPICAL_LIBS) $(SRAM_LEFS)) $(BUILD)/settings/DESIGN.tcl

define stage
$(BUILD)/$(1).odb: $(call sums,$(2) flow/$(1).tcl) $(COMMON) $(foreach section,$(3),$(BUILD)/settings/$(section).tcl)
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(FLOW_ENV) STAGE=$(1) INPUT=$(2) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_floorplan,$(BUILD)/synth/gulbene_tm.v,FLOORPLAN ROUTING))
$(eval $(call stage,3_pins,$(BUILD)/2_floorplan.odb,PINS))
$(eval $(call stage,4_power,$(BUILD)/3_pins.odb,POWER_GRID))
$(eval $(call stage,5_scan_swap,$(BUILD)/4_power.odb,SCAN))
$(eval $(call stage,6_global_place,$(BUILD)/5_scan_swap.odb,PLACEMENT ROUTING))
$(eval $(call stage,7_scan_stitch,$(BUILD)/6_global_place.odb,SCAN))
$(eval $(call stage,8_detail_place,$(BUILD)/7_scan_stitch.odb,PLACEMENT ROUTING))
$(eval $(call stage,8_1_spare_cells,$(BUILD)/8_detail_place.odb,SPARES))

# Clock tree, routing and the final database, outside CI. Each of these stages times both corners.
ROUTE_STAGES := 9_clock_tree 10_global_route 11_detail_route 11_1_clock_balance 12_finish
$(eval $(call stage,9_clock_tree,$(BUILD)/8_1_spare_cells.odb,PLACEMENT CORNERS CLOCK_TREE))
$(BUILD)/9_clock_tree.odb: $(BUILD)/settings/clock_tree_args.txt
$(eval $(call stage,10_global_route,$(BUILD)/9_clock_tree.odb,ROUTING CORNERS CLOCK_TREE GLOBAL_ROUTE))
$(eval $(call stage,11_detail_route,$(BUILD)/10_global_route.odb,ROUTING CORNERS GLOBAL_ROUTE DETAILED_ROUTE))
$(eval $(call stage,12_finish,$(BUILD)/11_1_clock_balance.odb,ROUTING CORNERS FINISH))
$(ROUTE_STAGES:%=$(BUILD)/%.odb): $(call sums,flow/corners.tcl $(SHIFT_SDC))

$(BUILD)/10_global_route.odb: $(call sums,flow/clock_balance.tcl)

# The routed tree is balanced once more on the open extractor's SPEF of the routed stage.
$(BUILD)/%.slow.spef: $(BUILD)/%.odb $(call sums,flow/extract.tcl)
	$(FLOW_ENV) STAGE=extract CORNER=slow DEF=$(BUILD)/$*.def SPEF=$@ taskset -c $(TOOL_CPUS) \
		openroad -exit -no_splash flow/extract.tcl > $(LOGS)/extract_$*.log 2>&1
$(BUILD)/11_1_clock_balance.odb: $(BUILD)/11_detail_route.odb $(BUILD)/11_detail_route.slow.spef $(COMMON) \
		$(call sums,flow/11_1_clock_balance.tcl flow/clock_balance.tcl) $(BUILD)/settings/CLOCK_TREE.tcl \
		$(BUILD)/settings/DETAILED_ROUTE.tcl
	$(FLOW_ENV) STAGE=11_1_clock_balance INPUT=$< BALANCE_SPEF=$(BUILD)/11_detail_route.slow.spef $(PNR_RUN) \
		flow/11_1_clock_balance.tcl 2>&1 | tee $(LOGS)/11_1_clock_balance.log

$(BUILD)/2_floorplan.odb: $(call sums,$(CELL_LEF))

# ROUTED VIEWS

FINAL := $(BUILD)/final
CORNERS := slow fast
SPEFS := $(CORNERS:%=$(FINAL)/$(DESIGN).%.spef)
# The routed views follow the last stage of the layout, which an ECO build names for itself.
FINISH_STAGE ?= 12_finish
FINISH_ODB = $(BUILD)/$(FINISH_STAGE).odb
ROUTED_COMMON := $(call sums,$(FINISH_ODB) flow/corners.tcl $(SHIFT_SDC)) $(COMMON) $(BUILD)/settings/CORNERS.tcl

# The open extractor reads the routed DEF with the kit's rules, as sign-off does. The router's own extraction read
# short nets up to 29% above sign-off's, which no fit of its rules by layer removed (run record Clock tree and
# parasitics of release 1.1).
$(SPEFS): $(FINAL)/$(DESIGN).%.spef: $(ROUTED_COMMON) $(call sums,flow/extract.tcl)
	$(FLOW_ENV) STAGE=extract CORNER=$* DEF=$(FINAL)/$(DESIGN).def SPEF=$@ taskset -c $(TOOL_CPUS) \
		openroad -exit -no_splash flow/extract.tcl > $(LOGS)/extract_$*.log 2>&1

$(BUILD)/reports/routed.rpt: $(SPEFS) $(ROUTED_COMMON) $(call sums,flow/report_routed.tcl)
	$(FLOW_ENV) STAGE=report_routed INPUT=$(FINAL)/$(DESIGN).odb SPEF_STEM=$(FINAL)/$(DESIGN) $(PNR_RUN) \
		flow/report_routed.tcl 2>&1 | tee $(LOGS)/report_routed.log

# The GDS is merged by KLayout from the routed DEF and the kit's cell and SRAM layouts.
CELL_GDS := $(CELLS_DIR)/gds/sky130_fd_sc_hd.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

$(FINAL)/$(DESIGN).gds: $(call sums,$(FINISH_ODB) scripts/stream_gds.py)
	klayout -b -r scripts/stream_gds.py -rd design_def=$(FINAL)/$(DESIGN).def -rd tech_file=$(KLAYOUT_TECH) \
		-rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" -rd cell_gds="$(CELL_GDS)" \
		-rd top_cell=$(DESIGN) -rd gds_out=$@ 2>&1 | tee $(LOGS)/stream_gds.log

# HAND-OFF VIEWS

HANDOFF := $(BUILD)/handoff
HANDOFF_SDC := $(HANDOFF)/inputs/$(DESIGN).func.sdc
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).sdc $(CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) \
	$(HANDOFF)/$(DESIGN).v $(CORNERS:%=$(HANDOFF)/$(DESIGN).%.spef)
HANDOFF_RUN = $(FLOW_ENV) STAGE=handoff INPUT=$(FINAL)/$(DESIGN).odb SPEF_STEM=$(FINAL)/$(DESIGN) HANDOFF_DIR=$(HANDOFF) \
	HANDOFF_SDC=$(HANDOFF_SDC) $(PNR_RUN) flow/handoff.tcl

# The top supplies its own drivers, so the views are written from constraints without set_driving_cell.
$(HANDOFF_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).sdc &: $(SPEFS) $(HANDOFF_SDC) $(ROUTED_COMMON) $(call sums,flow/handoff.tcl)
	VIEW=abstract $(HANDOFF_RUN) 2>&1 | tee $(LOGS)/handoff_abstract.log

$(HANDOFF)/$(DESIGN)_%.lib: $(SPEFS) $(HANDOFF_SDC) $(ROUTED_COMMON) $(call sums,flow/handoff.tcl)
	VIEW=$* $(HANDOFF_RUN) 2>&1 | tee $(LOGS)/handoff_$*.log

$(HANDOFF)/$(DESIGN).v: $(FINISH_ODB)
	@mkdir -p $(@D)
	cp $(FINAL)/$(DESIGN).v $@

$(HANDOFF)/$(DESIGN).%.spef: $(FINAL)/$(DESIGN).%.spef
	@mkdir -p $(@D)
	cp $< $@

# PICTURES

# Both pictures are drawn by the open tools from the routed DEF, without fill, and are committed under runs/.
PICTURE_VIEWS = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)"

runs/layout.png: $(BUILD)/11_detail_route.odb scripts/routed_picture.tcl
	DEF=$(BUILD)/11_detail_route.def PICTURE=$@ WIDTH=800 $(PICTURE_VIEWS) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/routed_picture.tcl > $(LOGS)/routed_picture.log 2>&1

# The congestion figures and picture are the global router's own grid after repair, read from its database.
CONGESTION := $(BUILD)/reports/congestion_global_route
$(CONGESTION).rpt $(CONGESTION).grid &: $(call sums,$(BUILD)/10_global_route.odb scripts/congestion_report.tcl) $(COMMON) \
		$(BUILD)/settings/ROUTING.tcl $(BUILD)/settings/GLOBAL_ROUTE.tcl
	$(FLOW_ENV) STAGE=congestion INPUT=$(BUILD)/10_global_route.odb $(PNR_RUN) scripts/congestion_report.tcl 2>&1 | \
		tee $(LOGS)/congestion_report.log

runs/congestion.png: $(CONGESTION).grid scripts/congestion_picture.tcl
	DEF=$(BUILD)/10_global_route.def GRID=$(CONGESTION).grid PICTURE=$@ WIDTH=800 $(PICTURE_VIEWS) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/congestion_picture.tcl > $(LOGS)/congestion_picture.log 2>&1

# CLOCK TREES AND HAND-OFF READ-BACK

# Insertion delay and skew of each tree, one corner to a session, on the routed and extracted database.
CLOCK_REPORTS := $(addprefix $(BUILD)/reports/clock_trees_,$(addsuffix .rpt,slow fast typical))
$(CLOCK_REPORTS): $(BUILD)/reports/clock_trees_%.rpt: $(SPEFS) $(ROUTED_COMMON) $(call sums,scripts/clock_trees.tcl)
	$(FLOW_ENV) TYPICAL_LIB=$(TYPICAL_LIB) STAGE=clock_trees CORNER=$* INPUT=$(FINAL)/$(DESIGN).odb $(PNR_RUN) \
		scripts/clock_trees.tcl 2>&1 | tee $(LOGS)/clock_trees_$*.log

# The hand-off LEF and Liberty are read back in a fresh session of the open tools, one corner to a session.
HANDOFF_READBACK := $(CORNERS:%=$(BUILD)/reports/handoff_readback_%.rpt)
$(HANDOFF_READBACK): $(BUILD)/reports/handoff_readback_%.rpt: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_%.lib \
		scripts/read_handoff.tcl
	$(FLOW_ENV) STAGE=handoff_readback CORNER=$* HANDOFF_DIR=$(HANDOFF) openroad -exit -no_splash scripts/read_handoff.tcl \
		> $(LOGS)/handoff_readback_$*.log 2>&1

# Endpoints near their limits in a sign-off run, with its own layout and parasitics: setup at the slow corner
# and hold at the fast one, each in a session of its own.
SIGNOFF_RUN_DIR ?= build/signoff/$(DESIGN)
MARGINS = $(SIGNOFF_RUN_DIR)/margins
margin_run = ODB=$(SIGNOFF_RUN_DIR)/layout/final.odb SPEF=$(SIGNOFF_RUN_DIR)/parasitics/$(1).spef \
	LIBS="$(CELLS_DIR)/lib/sky130_fd_sc_hd__$(1).lib $(if $(filter slow,$(2)),$(SRAM_LIBS),$(SRAM_TYPICAL_LIBS))" \
	SDC_HELPER=/opt/signoff/sdc.tcl SDC=$(FUNC_SDC) SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(2) SIGNOFF_MODE=func SIDE=$(3) \
	BOUND=$(4) REPORT=$(MARGINS)/$(3)_$(1).rpt openroad -exit -no_splash scripts/margins.tcl > $(MARGINS)/$(3)_$(1).log 2>&1

margins: scripts/margins.tcl $(KIT_VIEWS)
	@mkdir -p $(MARGINS)
	$(call margin_run,ss_100C_1v60,slow,max,0.3)
	$(call margin_run,ff_n40C_1v95,fast,min,0.1)
	grep -h "endpoints within" -A12 $(MARGINS)/max_ss_100C_1v60.rpt $(MARGINS)/min_ff_n40C_1v95.rpt | grep -v "^ *[0-9]"

# FIT AND CORRELATION

# The estimates' wire values are fitted to sign-off's extraction of a signed-off layout: the build's routed
# database (BUILD) and the sign-off run of the same layout (SIGNOFF_RUN_DIR). flow/rc_fit.tcl is the result.
RC_FIT_RUN ?= the base
FEATURES = $(SIGNOFF_RUN_DIR)/rc_features
rc-fit: scripts/rc_features.tcl scripts/fit_rc.py
	@mkdir -p $(FEATURES)
	$(FLOW_ENV) STAGE=rc_features INPUT=$(FINAL)/$(DESIGN).odb FEATURE_DIR=$(FEATURES) $(PNR_RUN) scripts/rc_features.tcl \
		> $(FEATURES)/rc_features.log 2>&1
	python3 scripts/fit_rc.py $(FEATURES) $(TECH_LEF) $(SIGNOFF_RUN_DIR)/parasitics/ss_100C_1v60.spef \
		$(SIGNOFF_RUN_DIR)/parasitics/ff_n40C_1v95.spef flow/rc_fit.tcl "$(RC_FIT_RUN)"

# The same layout timed by the layout's own timer on sign-off's SPEF, on the build's SPEF, on the open
# extractor's SPEF made here from the build's DEF, and on global-route estimates with the fitted values and with
# release 1.1's, at ss and ff, one corner a session. Each is held against sign-off's SPEF within 0.05 ns: worst
# setup and every core_clk register's arrival at ss, worst hold at ff. At ss the gap in clock arrivals is also
# split into the cell and wire stages of the trees (stages.txt), which is a report and judges nothing.
CORRELATION = $(SIGNOFF_RUN_DIR)/correlation
CORRELATION_BOUND := 0.05
CORRELATION_SOURCES := build open fitted release11
correlation_signoff = spef:$(SIGNOFF_RUN_DIR)/parasitics/$(call signoff_corner,$(1)).spef
correlation_build = spef:$(FINAL)/$(DESIGN).$(1).spef
correlation_open = spef:$(CORRELATION)/open_$(1).spef
correlation_fitted = fit
correlation_release11 = script:tools/estimate_release11.tcl
signoff_corner = $(if $(filter slow,$(1)),ss_100C_1v60,ff_n40C_1v95)

define correlation_run
	@mkdir -p $(CORRELATION)/$(1)_$(2)
	SIGNOFF_CORNER=$(call signoff_corner,$(2)) SIGNOFF_ROLE=$(2) SIGNOFF_MODE=func $(FLOW_ENV) STAGE=correlation \
		CORNER=$(2) INPUT=$(FINAL)/$(DESIGN).odb PARASITICS=$(call correlation_$(1),$(2)) \
		REPORT=$(CORRELATION)/$(1)_$(2)/report.txt ARRIVALS=$(CORRELATION)/$(1)_$(2)/arrivals.txt \
		CLOCK_NETS=$(CORRELATION)/$(1)_$(2)/clock_nets.txt $(PNR_RUN) \
		scripts/correlate.tcl > $(CORRELATION)/$(1)_$(2)/correlate.log 2>&1

endef

correlation: scripts/correlate.tcl scripts/compare_correlation.py scripts/clock_stages.py flow/extract.tcl \
		tools/estimate_release11.tcl
	@mkdir -p $(CORRELATION)
	$(foreach corner,$(CORNERS),$(FLOW_ENV) STAGE=extract CORNER=$(corner) DEF=$(FINAL)/$(DESIGN).def \
		SPEF=$(CORRELATION)/open_$(corner).spef taskset -c $(TOOL_CPUS) openroad -exit -no_splash flow/extract.tcl \
		> $(CORRELATION)/extract_$(corner).log 2>&1;)
	$(foreach corner,$(CORNERS),$(foreach source,signoff $(CORRELATION_SOURCES),$(call correlation_run,$(source),$(corner))))
	@cat $(CORRELATION)/signoff_*/report.txt
	@status=0; $(foreach source,$(CORRELATION_SOURCES),python3 scripts/clock_stages.py $(CORRELATION_BOUND) \
		$(CORRELATION)/signoff_slow $(CORRELATION)/$(source)_slow "$(source) slow" \
		> $(CORRELATION)/$(source)_slow/stages.txt || status=1; cat $(CORRELATION)/$(source)_slow/stages.txt;) \
		exit $$status
	@status=0; $(foreach corner,$(CORNERS),$(foreach source,$(CORRELATION_SOURCES),python3 scripts/compare_correlation.py \
		$(CORRELATION_BOUND) $(CORRELATION)/signoff_$(corner) $(CORRELATION)/$(source)_$(corner) "$(source) $(corner)" \
		$(if $(filter slow,$(corner)),arrivals,slack) || status=1;)) exit $$status

# The second revision's patch budgets (eco/reentry_patch.sdc) held against the routed base's timing at ss on
# sign-off's SPEF of a sign-off run of the base: inputs that arrive later and outputs that are needed earlier
# than the budgets say. A report that judges nothing; figures land in $(SIGNOFF_RUN_DIR)/patch_budgets.
PATCH_BUDGETS = $(SIGNOFF_RUN_DIR)/patch_budgets

patch-budgets: scripts/patch_budgets.tcl scripts/patch_budgets.py eco/reentry_patch.sdc
	@test -f $(ECO_PATCH_DIR)/connections.tcl || { echo "ERROR: no $(ECO_PATCH_DIR)/connections.tcl: make eco first"; exit 1; }
	@mkdir -p $(PATCH_BUDGETS)
	SIGNOFF_CORNER=ss_100C_1v60 SIGNOFF_ROLE=slow SIGNOFF_MODE=func $(FLOW_ENV) STAGE=patch_budgets \
		INPUT=$(FINAL)/$(DESIGN).odb SPEF=$(SIGNOFF_RUN_DIR)/parasitics/ss_100C_1v60.spef \
		ECO_CONNECTIONS=$(ECO_PATCH_DIR)/connections.tcl BUDGETS=$(PATCH_BUDGETS)/budgets.txt $(PNR_RUN) \
		scripts/patch_budgets.tcl > $(PATCH_BUDGETS)/patch_budgets.log 2>&1
	@status=0; python3 scripts/patch_budgets.py eco/reentry_patch.sdc $(PATCH_BUDGETS)/budgets.txt \
		$(SIGNOFF_RUN_DIR)/report.json > $(PATCH_BUDGETS)/report.txt || status=1; cat $(PATCH_BUDGETS)/report.txt; \
		exit $$status

# The routed clock trees of a sign-off run level by level, at ss with sign-off's SPEF in a session of their own,
# and sign-off's clock power split over the same levels. Figures land in $(SIGNOFF_RUN_DIR)/clock_levels.
CLOCK_LEVELS = $(SIGNOFF_RUN_DIR)/clock_levels

clock-levels: scripts/clock_levels.tcl scripts/clock_power.py $(KIT_VIEWS)
	@mkdir -p $(CLOCK_LEVELS)
	ODB=$(SIGNOFF_RUN_DIR)/layout/final.odb SPEF=$(SIGNOFF_RUN_DIR)/parasitics/ss_100C_1v60.spef \
		LIBS="$(CELLS_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
		SDC_HELPER=/opt/signoff/sdc.tcl SDC=$(FUNC_SDC) SIGNOFF_CORNER=ss_100C_1v60 SIGNOFF_ROLE=slow SIGNOFF_MODE=func \
		REPORT=$(CLOCK_LEVELS)/levels_ss_100C_1v60.rpt LEVELS=$(CLOCK_LEVELS)/levels_ss_100C_1v60.tsv \
		openroad -exit -no_splash scripts/clock_levels.tcl > $(CLOCK_LEVELS)/levels_ss_100C_1v60.log 2>&1
	python3 scripts/clock_power.py --instances $(SIGNOFF_RUN_DIR)/power/instances.tsv \
		--clocks $(SIGNOFF_RUN_DIR)/power/clocks.log --levels $(CLOCK_LEVELS)/levels_ss_100C_1v60.tsv \
		--figures $(SIGNOFF_RUN_DIR)/report.json > $(CLOCK_LEVELS)/power.rpt
	@grep "^  [a-z_]*: " $(CLOCK_LEVELS)/levels_ss_100C_1v60.rpt
	@grep "^total of the split\|^sign-off clock_power_mw\|^difference" $(CLOCK_LEVELS)/power.rpt

.PHONY: clock-trees congestion handoff-readback margins rc-fit correlation clock-levels patch-budgets
clock-trees: $(CLOCK_REPORTS)
congestion: $(CONGESTION).rpt runs/congestion.png
handoff-readback: $(HANDOFF_READBACK)

# SECOND REVISION

# The change order is a patch to a copy of the sources and an ECO on the routed base database. The copy holds
# the changed RTL and bench, with a design file that points into it. A build of the ECO's own views has no
# rules of its own here.
ifeq ($(BUILD),build/$(DESIGN))

$(ECO_DESIGN): $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) design.json scripts/eco_sources.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_sources.py $(ECO_SRC)

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" $@

$(ECO_PATCH_DIR)/connections.tcl $(ECO_PATCH_DIR)/reentry_eco.sv &: $(FINISH_ODB) $(ECO_BUILD)/synth/$(DESIGN).v \
		scripts/eco_reentry.py
	@mkdir -p $(@D)
	python3 scripts/eco_reentry.py --netlist $(FINAL)/$(DESIGN).v --liberty $(SLOW_LIB) \
		--changed-netlist $(ECO_BUILD)/synth/$(DESIGN).v --wrapper $(ECO_PATCH_DIR)/reentry_eco.sv \
		--connections $(ECO_PATCH_DIR)/connections.tcl | tee $(ECO_PATCH_DIR)/find.log

# The third revision is the second with the interval clamp, patched on a copy in the same way.
$(REV3_DESIGN): $(REV3_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) design.json scripts/eco_sources.py
	rm -rf $(REV3_SRC) && mkdir -p $(REV3_SRC)
	cp -r rtl tb design.json $(REV3_SRC)
	for patch in $(REV3_PATCHES); do patch -s -p1 -d $(REV3_SRC) < $$patch; done
	python3 scripts/eco_sources.py $(REV3_SRC)

ECO_ENV = ECO_CONNECTIONS=$(ECO_PATCH_DIR)/connections.tcl ECO_PATCH=$(ECO_PATCH_DIR)/reentry_eco.v

$(ECO_BUILD)/13_eco_edit.odb: $(FINISH_ODB) $(ECO_PATCH_DIR)/reentry_eco.v $(ECO_PATCH_DIR)/connections.tcl \
		$(call sums,flow/13_eco_edit.tcl) $(COMMON) $(BUILD)/settings/ECO.tcl
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp $(BUILD)/reports/scan_chains.rpt $(ECO_BUILD)/reports/scan_chains.rpt
	$(FLOW_ENV) BUILD_DIR=$(ECO_BUILD) STAGE=13_eco_edit INPUT=$(FINAL)/$(DESIGN).odb $(ECO_ENV) $(PNR_RUN) \
		flow/13_eco_edit.tcl 2>&1 | tee $(ECO_BUILD)/logs/13_eco_edit.log

$(ECO_BUILD)/14_eco_route.odb: $(ECO_BUILD)/13_eco_edit.odb $(call sums,flow/14_eco_route.tcl) $(COMMON)
	$(FLOW_ENV) BUILD_DIR=$(ECO_BUILD) STAGE=14_eco_route INPUT=$< $(PNR_RUN) flow/14_eco_route.tcl 2>&1 | \
		tee $(ECO_BUILD)/logs/14_eco_route.log

# The ECO's global routes are those of its incremental session, which holds the nets that it opened.
$(ECO_BUILD)/reports/congestion_global_route.rpt: $(ECO_BUILD)/13_eco_edit.odb scripts/congestion_report.tcl
	$(FLOW_ENV) BUILD_DIR=$(ECO_BUILD) STAGE=congestion INPUT=$< LOG=$(ECO_BUILD)/logs/13_eco_edit.log $(PNR_RUN) \
		scripts/congestion_report.tcl 2>&1 | tee $(ECO_BUILD)/logs/congestion_report.log

ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FINISH_STAGE=14_eco_route RTL_FILES="$(ECO_RTL_FILES)" \
	CHECKS_DIR=build/checks_eco FLOORPLAN_RECORD=$(BUILD)/floorplan.txt

# The model probe runs the second revision's bench with wrong scrub schedules in the reference model. It is
# not part of the sign-off or of the test command (run record Scrub model).
.PHONY: model-probe
model-probe: $(ECO_DESIGN) scripts/model_probe.sh
	bash scripts/model_probe.sh $(ECO_SRC) build/model_probe $(CHECK_THREADS)

.PHONY: eco eco-views
eco: $(ECO_BUILD)/14_eco_route.odb
eco-views: eco $(ECO_BUILD)/reports/congestion_global_route.rpt
	$(ECO_MAKE) $(ECO_BUILD)/final/$(DESIGN).gds $(ECO_BUILD)/reports/routed.rpt \
		$(subst $(BUILD),$(ECO_BUILD),$(HANDOFF_VIEWS))

# THIRD REVISION

# The clamp is a metal-only change on the second revision's routed database: its patch is mapped onto spare
# cells, and only the nets it opens are routed again.
ECO_FINAL_ODB := $(ECO_BUILD)/final/$(DESIGN).odb

$(REV3_BUILD)/synth/$(DESIGN).v: $(REV3_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(REV3_BUILD) RTL_FILES="$(REV3_RTL_FILES)" $@

$(REV3_BUILD)/15_spare_edit.odb: $(ECO_BUILD)/14_eco_route.odb $(REV3_PATCH_DIR)/interval_clamp.v \
		$(call sums,flow/15_spare_edit.tcl) $(COMMON) $(BUILD)/settings/ECO.tcl $(BUILD)/settings/SPARES.tcl
	@mkdir -p $(REV3_BUILD)/logs $(REV3_BUILD)/reports
	cp $(ECO_BUILD)/reports/scan_chains.rpt $(REV3_BUILD)/reports/scan_chains.rpt
	$(FLOW_ENV) BUILD_DIR=$(REV3_BUILD) STAGE=15_spare_edit INPUT=$(ECO_FINAL_ODB) \
		SPARE_PATCH=$(REV3_PATCH_DIR)/interval_clamp.v $(PNR_RUN) flow/15_spare_edit.tcl 2>&1 | \
		tee $(REV3_BUILD)/logs/15_spare_edit.log

$(REV3_BUILD)/16_spare_route.odb: $(REV3_BUILD)/15_spare_edit.odb $(call sums,flow/16_spare_route.tcl) $(COMMON)
	$(FLOW_ENV) BUILD_DIR=$(REV3_BUILD) STAGE=16_spare_route INPUT=$< $(PNR_RUN) flow/16_spare_route.tcl 2>&1 | \
		tee $(REV3_BUILD)/logs/16_spare_route.log

$(REV3_BUILD)/reports/congestion_global_route.rpt: $(REV3_BUILD)/15_spare_edit.odb scripts/congestion_report.tcl
	$(FLOW_ENV) BUILD_DIR=$(REV3_BUILD) STAGE=congestion INPUT=$< LOG=$(REV3_BUILD)/logs/15_spare_edit.log \
		$(PNR_RUN) scripts/congestion_report.tcl 2>&1 | tee $(REV3_BUILD)/logs/congestion_report.log

REV3_MAKE = $(MAKE) --no-print-directory BUILD=$(REV3_BUILD) FINISH_STAGE=16_spare_route RTL_FILES="$(REV3_RTL_FILES)" \
	CHECKS_DIR=build/checks_rev3 FLOORPLAN_RECORD=$(BUILD)/floorplan.txt

.PHONY: rev3 rev3-views
rev3: $(REV3_BUILD)/16_spare_route.odb
rev3-views: rev3 $(REV3_BUILD)/reports/congestion_global_route.rpt $(REV3_BUILD)/synth/$(DESIGN).v
	$(REV3_MAKE) $(REV3_BUILD)/final/$(DESIGN).gds $(REV3_BUILD)/reports/routed.rpt \
		$(subst $(BUILD),$(REV3_BUILD),$(HANDOFF_VIEWS))
endif

# SIGN-OFF

# Every stage of the three revisions is rebuilt as far as it is out of date, and the whole sign-off runs on each,
# each with its own log. The base and the second revision run side by side and the third after them: three side
# by side ran out of memory (47 GB) even at three jobs each. The project's own checks then run on each netlist.
# The target fails if any of them fails, after all have run.
SIGNOFF_CORES ?= 5
SIGNOFF_FLAGS ?=
SIGNOFF_BATCHES := $(DESIGN),$(DESIGN)_eco $(DESIGN)_rev3
REVISION_CHECKS := scan-sim xcheck targets equiv

signoff: $(FINAL)/$(DESIGN).gds $(BUILD)/reports/routed.rpt $(HANDOFF_VIEWS) $(SRAM_SIGNOFF_LIBS) eco-views rev3-views
	@mkdir -p build/signoff
	status=0; \
	for batch in $(SIGNOFF_BATCHES); do \
		pids=; \
		for config in $${batch//,/ }; do \
			signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$$config \
				> build/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for batch in $(SIGNOFF_BATCHES); do for config in $${batch//,/ }; do cat build/signoff/$$config.log; done; done; \
	for check in scan-sim xcheck targets; do make --no-print-directory $$check || status=1; done; \
	for check in $(REVISION_CHECKS); do $(ECO_MAKE) EQUIV_ODB=$(ECO_BUILD)/14_eco_route.odb $$check || status=1; done; \
	for check in $(REVISION_CHECKS); do $(REV3_MAKE) EQUIV_ODB=$(REV3_BUILD)/16_spare_route.odb $$check || status=1; done; \
	exit $$status

.PHONY: route gds routed-timing handoff pictures signoff
route: $(BUILD)/12_finish.odb
gds: $(FINAL)/$(DESIGN).gds
routed-timing: $(BUILD)/reports/routed.rpt
handoff: $(HANDOFF_VIEWS)
pictures: runs/layout.png runs/congestion.png

$(BUILD)/reports/timing.rpt: $(call sums,$(BUILD)/$(LAST_STAGE).odb flow/report_timing.tcl) $(COMMON) \
		$(BUILD)/settings/TIMING.tcl
	$(FLOW_ENV) STAGE=report_timing INPUT=$(BUILD)/$(LAST_STAGE).odb $(PNR_RUN) flow/report_timing.tcl 2>&1 | \
		tee $(LOGS)/report_timing.log

# TARGETS

.PHONY: all synth floorplan pins power scan place stitch detail spares timing channels ci-flow equiv early \
	check-floorplan check-floorplan-bad check-design-bad ci ci-function clean tool-versions picture

all: timing
synth: $(BUILD)/synth/gulbene_tm.v
floorplan: $(BUILD)/2_floorplan.odb
pins: $(BUILD)/3_pins.odb
power: $(BUILD)/4_power.odb
scan: $(BUILD)/5_scan_swap.odb
place: $(BUILD)/6_global_place.odb
stitch: $(BUILD)/7_scan_stitch.odb
detail: $(BUILD)/8_detail_place.odb
spares: $(BUILD)/8_1_spare_cells.odb
timing: $(BUILD)/reports/timing.rpt

channels: $(BUILD)/6_global_place.odb
	$(FLOW_ENV) STAGE=channels INPUT=$< $(PNR_RUN) scripts/count_channel_nets.tcl 2>&1 | tee $(LOGS)/channels.log

# The picture is drawn headless by the open tools from the placed DEF.
picture: $(BUILD)/$(LAST_STAGE).odb
	DEF=$(BUILD)/$(LAST_STAGE).def PICTURE=$(BUILD)/reports/placement.png TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
		SRAM_LEFS="$(SRAM_LEFS)" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl \
		> $(LOGS)/picture.log 2>&1

# CI

ci-flow: $(BUILD)/$(LAST_STAGE).odb
	$(FLOW_ENV) STAGE=check MODE=func INPUT=$< $(PNR_RUN) flow/check_design.tcl 2>&1 | tee $(LOGS)/check_func.log
	$(FLOW_ENV) STAGE=check MODE=shift INPUT=$< $(PNR_RUN) flow/check_design.tcl 2>&1 | tee $(LOGS)/check_shift.log

equiv: $(BUILD)/equiv/pass

early: $(BUILD)/$(LAST_STAGE).odb $(SRAM_SIGNOFF_LIBS)
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/$(LAST_STAGE).def

# The floorplan check runs in the open tools on the DEF, apart from the flow that made it.
CHECK_FLOORPLAN = SETTINGS=$(SETTINGS) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	RECORD=$(BUILD)/floorplan.txt openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/$(LAST_STAGE).odb
	DEF=$(BUILD)/$(LAST_STAGE).def $(CHECK_FLOORPLAN) 2>&1 | tee $(LOGS)/check_floorplan.log

# The bad case plants one fault of each kind in a copy of the placed design, and every kind must be reported.
BAD_FLOORPLAN = $(BUILD)/tests/bad_floorplan.def

check-floorplan-bad: $(BUILD)/$(LAST_STAGE).odb tests/cases/bad_floorplan.tcl
	@mkdir -p $(BUILD)/tests
	DEF=$(BUILD)/$(LAST_STAGE).def BAD_DEF=$(BAD_FLOORPLAN) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
		SRAM_LEFS="$(SRAM_LEFS)" openroad -exit -no_splash tests/cases/bad_floorplan.tcl > $(LOGS)/bad_floorplan.log 2>&1
	if DEF=$(BAD_FLOORPLAN) $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed the bad floorplan"; exit 1; fi
	for kind in orientation pins keepout chains spares layers; do \
		grep "^FAULT $$kind:" $(LOGS)/check_floorplan_bad.log || { echo "no $$kind fault reported"; exit 1; }; done
	@echo "check_floorplan failed the bad floorplan on every planted fault"

# The bad design case turns a macro, cuts a supply pin, adds an untimed port and a constraint on nothing, and
# the design check must report each.
BAD_DESIGN = $(BUILD)/tests/bad_design.odb

check-design-bad: $(BUILD)/$(LAST_STAGE).odb tests/cases/bad_design.tcl tests/cases/bad_design.sdc
	@mkdir -p $(BUILD)/tests
	$(FLOW_ENV) STAGE=check INPUT=$(BUILD)/$(LAST_STAGE).odb BAD_ODB=$(BAD_DESIGN) \
		$(PNR_RUN) tests/cases/bad_design.tcl > $(LOGS)/bad_design.log 2>&1
	if $(FLOW_ENV) STAGE=check MODE=func SDC=tests/cases/bad_design.sdc INPUT=$(BAD_DESIGN) \
		$(PNR_RUN) flow/check_design.tcl > $(LOGS)/check_design_bad.log 2>&1; then \
		echo "the design check passed the bad design"; exit 1; fi
	for kind in constraints endpoints macros supplies; do \
		grep "^FAULT $$kind:" $(LOGS)/check_design_bad.log || { echo "no $$kind fault reported"; exit 1; }; done
	@echo "the design check failed the bad design on every planted fault"

# The bench, coverage and mutants need only the sources, and run in a folder of their own.
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci_function

CI_CORES ?= $(shell nproc)

# Each check runs even when an earlier one failed, and the closing line counts them.
CI_TARGETS := ci-function ci-flow check-design-bad equiv early check-floorplan check-floorplan-bad scan-sim \
	scan-sim-bad xcheck xcheck-bad targets targets-bad codel-unit codel-unit-bad interval-clamp interval-clamp-bad \
	interval-clamp-registers interval-clamp-registers-bad

ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$target; then result=pass; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "ci: $$target $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

clean:
	rm -rf $(BUILD)
