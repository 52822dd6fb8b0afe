# OWN CHECKS

# The checks run on four pinned cores, apart from the eight that layout and synthesis take.
CHECK_CPUS ?= 8-11
CHECK_THREADS ?= 4
CHECKS_DIR ?= build/checks
CASES_DIR = $(CHECKS_DIR)/cases

# The checks take the final layout once it exists, and the netlist of the last stage until then.
FINAL_NETLIST = $(BUILD)/final/$(DESIGN).v
FINAL_DEF = $(BUILD)/final/$(DESIGN).def
CHECK_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(CHECKS_DIR)/$(LAST_STAGE).v)
CHECK_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(BUILD)/$(LAST_STAGE).def)
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.rpt
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_RECORD ?= $(BUILD)/floorplan.txt

# STAGE NETLIST

$(CHECKS_DIR)/%.v: $(BUILD)/%.odb tools/stage_netlist.tcl
	@mkdir -p $(@D)
	STAGE_ODB=$< NETLIST=$@ taskset -c $(CHECK_CPUS) laypnr -exit tools/stage_netlist.tcl > $(@:.v=.log) 2>&1

# SIMULATION

# The netlist runs on the kit's functional cell models without timing, from unknown flop states, with the
# SRAM models of the testbench. Flops switch 1 ns after their clock, so that a clock tree of zero-delay
# buffers cannot let a flop take the new output of one clocked a few buffers earlier.
CELL_MODELS = $(CELLS_DIR)/verilog/primitives.v $(CELLS_DIR)/verilog/sky130_fd_sc_hd.v $(SRAMS:%=tb/models/%.v)
CHECK_SIM = taskset -c $(CHECK_CPUS) poppy sim --threads 1 --build-threads $(CHECK_THREADS)
GATE_SIM = $(CHECK_SIM) -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify $(CELL_MODELS)
RTL_SIM = $(CHECK_SIM) $(wildcard tb/models/*.v) $(RTL_FILES)

scan_sim = $(GATE_SIM) $(1) tests/scan/scan_tb.sv --top scan_tb +chains=$(2) > $(3) 2>&1
xcheck_gates = $(GATE_SIM) $(1) tests/xcheck/xcheck_tb.sv --top xcheck_tb > $(2) 2>&1
xcheck_rtl = $(RTL_SIM) tests/xcheck/xcheck_tb.sv --top xcheck_tb > $(1) 2>&1
latency_run = $(RTL_SIM) tb/gulbene_tm_model.sv tb/gulbene_tm_tb.sv --top gulbene_tm_tb +test=latency \
	+period_ns=12.8 > $(1) 2>&1

# A run passes on a zero exit and its own closing line. The log is printed without the simulator's warnings.
define judge_run
	status=0; $(1) || status=$$?; \
		grep -v -e 'warning:' -e '^ *Time:' $(2) || true; \
		test $$status -eq 0 && grep -qx '$(3) PASS' $(2)
endef

define expect_lines
	for line in $(1); do grep -q -- "$$line" $(2) || { echo "missing in $(2): $$line"; exit 1; }; done
endef

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad targets targets-bad codel-unit codel-unit-bad

# SCAN SHIFT

scan-sim: $(CHECK_NETLIST) $(SCAN_REPORT) tests/scan/scan_tb.sv
	@mkdir -p $(CHECKS_DIR)/scan
	@echo "scan shift of $(CHECK_NETLIST) against $(SCAN_REPORT)"
	@$(call judge_run,$(call scan_sim,$(CHECK_NETLIST),$(SCAN_REPORT),$(CHECKS_DIR)/scan/scan.log),$(CHECKS_DIR)/scan/scan.log,SCAN)

# Chain 2 is cut, chain 5 inverted and chain 6 reported a flop too long, and each must be told apart.
scan-sim-bad: $(CHECK_NETLIST) $(SCAN_REPORT) tests/scan/scan_tb.sv tests/cases/scan_bad.py tests/cases/netlist.py
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/scan_bad.py $(CHECK_NETLIST) $(SCAN_REPORT) $(CASES_DIR)/scan_bad.v $(CASES_DIR)/scan_bad.rpt \
		| tee $(CASES_DIR)/scan_bad.txt
	@if $(call judge_run,$(call scan_sim,$(CASES_DIR)/scan_bad.v,$(CASES_DIR)/scan_bad.rpt,$(CASES_DIR)/scan_bad.log),$(CASES_DIR)/scan_bad.log,SCAN); \
		then echo "the scan shift passed the bad netlist"; exit 1; fi
	@reported=$$(sed -n 's/^chain 6: reported with \([0-9]*\) flops$$/\1/p' $(CASES_DIR)/scan_bad.txt); \
		test -n "$$reported" || { echo "no reported length of chain 6 in $(CASES_DIR)/scan_bad.txt"; exit 1; }; \
		$(call expect_lines,"chain 2 .*FAIL lost bits" "chain 5 .*FAIL inverted" "chain 6 .*FAIL length: $$reported flops in the report$(comma) $$((reported - 1)) shift cycles" "SCAN FAIL",$(CASES_DIR)/scan_bad.log)
	@test "$$(grep -c ', PASS$$' $(CASES_DIR)/scan_bad.log)" -eq 5 || { echo "a sound chain failed"; exit 1; }
	@echo "the scan shift failed the cut, inverted and misreported chains, and passed the other five"

# UNKNOWN OUTPUTS

xcheck: $(CHECK_NETLIST) $(RTL_FILES) tests/xcheck/xcheck_tb.sv
	@mkdir -p $(CHECKS_DIR)/xcheck
	@echo "unknown control outputs, RTL"
	@$(call judge_run,$(call xcheck_rtl,$(CHECKS_DIR)/xcheck/rtl.log),$(CHECKS_DIR)/xcheck/rtl.log,XCHECK)
	@echo "unknown control outputs, $(CHECK_NETLIST)"
	@$(call judge_run,$(call xcheck_gates,$(CHECK_NETLIST),$(CHECKS_DIR)/xcheck/netlist.log),$(CHECKS_DIR)/xcheck/netlist.log,XCHECK)

# The flops behind deq_valid and ahb_hresp lose their reset and hold their own value.
xcheck-bad: $(CHECK_NETLIST) tests/xcheck/xcheck_tb.sv tests/cases/xcheck_bad.py tests/cases/netlist.py
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/xcheck_bad.py $(CHECK_NETLIST) $(CASES_DIR)/xcheck_bad.v deq_valid ahb_hresp
	@if $(call judge_run,$(call xcheck_gates,$(CASES_DIR)/xcheck_bad.v,$(CASES_DIR)/xcheck_bad.log),$(CASES_DIR)/xcheck_bad.log,XCHECK); \
		then echo "the unknown-output check passed the bad netlist"; exit 1; fi
	@$(call expect_lines,"^deq_valid: FAIL unknown" "^ahb_hresp: FAIL unknown" "XCHECK FAIL",$(CASES_DIR)/xcheck_bad.log)
	@echo "the unknown-output check failed the netlist with deq_valid and ahb_hresp unknown"

# TARGETS

$(CHECKS_DIR)/targets/latency.log: $(RTL_FILES) tb/gulbene_tm_model.sv tb/gulbene_tm_tb.sv $(wildcard tb/models/*.v)
	@mkdir -p $(@D)
	$(call latency_run,$@.new) || true
	mv $@.new $@

check_targets = python3 scripts/check_targets.py --def $(1) --record $(2) --latency-log $(3) --netlist $(4) \
	--lef $(TECH_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef))

targets: $(CHECK_DEF) $(FLOORPLAN_RECORD) $(SYNTH_NETLIST) $(CHECKS_DIR)/targets/latency.log $(SRAM_LEFS) \
		scripts/check_targets.py
	@echo "targets of $(CHECK_DEF), $(FLOORPLAN_RECORD), $(SYNTH_NETLIST) and the latency run"
	@$(call check_targets,$(CHECK_DEF),$(FLOORPLAN_RECORD),$(CHECKS_DIR)/targets/latency.log,$(SYNTH_NETLIST)) | \
		tee $(CHECKS_DIR)/targets/targets.log

# The DEF is stretched north, the record short of macro area, the latency log one cycle late without its
# decision line, and the netlist three times its size.
targets-bad: $(CHECK_DEF) $(FLOORPLAN_RECORD) $(SYNTH_NETLIST) $(CHECKS_DIR)/targets/latency.log $(SRAM_LEFS) \
		scripts/check_targets.py tests/cases/targets_bad.py
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/targets_bad.py $(CHECK_DEF) $(FLOORPLAN_RECORD) $(CHECKS_DIR)/targets/latency.log \
		$(SYNTH_NETLIST) $(CASES_DIR)
	@if $(call check_targets,$(CASES_DIR)/bad.def,$(CASES_DIR)/bad_floorplan.txt,$(CASES_DIR)/bad_latency.log,$(CASES_DIR)/bad_synth.v) \
		> $(CASES_DIR)/targets_bad.log; then cat $(CASES_DIR)/targets_bad.log; echo "the target check passed the bad inputs"; exit 1; fi
	@cat $(CASES_DIR)/targets_bad.log
	@$(call expect_lines,"^macro area.*FAIL$$" "^starting utilization.*FAIL$$" "^core aspect.*FAIL$$" "^die aspect.*FAIL$$" "^long side north.*FAIL$$" "^idle enqueue.*FAIL$$" "^decision to deq_valid.*FAIL$$" "^enqueue to eligible.*FAIL$$" "^synthesized cells.*FAIL$$",$(CASES_DIR)/targets_bad.log)
	@echo "the target check failed every planted figure"

# CODEL UNIT

# The second revision's CoDel unit alone, with its memories in the testbench, checks the count and the count
# field of every write-back against the re-entry rule. The base unit, which restarts every entry at 1, must
# fail it.
codel_unit_run = $(CHECK_SIM) $(1)/clock_gate.sv $(wildcard tb/models/*.v) $(1)/codel_unit.sv \
	tests/codel/codel_unit_tb.sv --top codel_unit_tb > $(2) 2>&1

codel-unit: $(ECO_DESIGN) tests/codel/codel_unit_tb.sv
	@mkdir -p $(CHECKS_DIR)/codel
	@echo "CoDel unit of the second revision"
	@$(call judge_run,$(call codel_unit_run,$(ECO_SRC)/rtl,$(CHECKS_DIR)/codel/revision2.log),$(CHECKS_DIR)/codel/revision2.log,CODEL UNIT)

codel-unit-bad: tests/codel/codel_unit_tb.sv
	@mkdir -p $(CASES_DIR)
	@if $(call judge_run,$(call codel_unit_run,rtl,$(CASES_DIR)/codel_base.log),$(CASES_DIR)/codel_base.log,CODEL UNIT) \
		> /dev/null; then echo "the CoDel unit check passed the base unit"; exit 1; fi
	@$(call expect_lines,"MISMATCH" "CODEL UNIT FAIL",$(CASES_DIR)/codel_base.log)
	@echo "the CoDel unit check failed the base unit, which restarts every entry at 1"

# INTERVAL CLAMP

.PHONY: interval-clamp interval-clamp-bad interval-clamp-registers interval-clamp-registers-bad

# The third revision's register file and CoDel unit, with the CoDel memories in the testbench, in the case of
# review finding E1: INTERVAL written with 65535 at the register file's access port, an idle flow's drop-next
# clamped by the scrub at 16 intervals, and a re-entry at count minus last count 5 after the visits that
# follow. The time counter jumps over idle stretches in which no visit can change a stored time. The second
# revision, which stores 65535, must fail it with the entry count 5. The same bench with the jump planned past
# a clamp must stop at its jump check.
interval_clamp_run = $(CHECK_SIM) $(3) $(1)/clock_gate.sv $(wildcard tb/models/*.v) $(1)/register_file.sv \
	$(1)/codel_unit.sv tests/codel/interval_clamp_tb.sv --top interval_clamp_tb > $(2) 2>&1

interval-clamp: $(REV3_DESIGN) tests/codel/interval_clamp_tb.sv
	@mkdir -p $(CHECKS_DIR)/codel
	@echo "INTERVAL clamp at the CoDel unit, third revision"
	@$(call judge_run,$(call interval_clamp_run,$(REV3_SRC)/rtl,$(CHECKS_DIR)/codel/interval_clamp.log),$(CHECKS_DIR)/codel/interval_clamp.log,INTERVAL CLAMP)

interval-clamp-bad: $(ECO_DESIGN) $(REV3_DESIGN) tests/codel/interval_clamp_tb.sv
	@mkdir -p $(CASES_DIR)
	@if $(call judge_run,$(call interval_clamp_run,$(ECO_SRC)/rtl,$(CASES_DIR)/interval_clamp_revision2.log),$(CASES_DIR)/interval_clamp_revision2.log,INTERVAL CLAMP) \
		> /dev/null; then echo "the INTERVAL clamp check passed the second revision"; exit 1; fi
	@$(call expect_lines,"^MISMATCH INTERVAL reads back 65535$(comma) the unit takes 65535$(comma) expected 65534$$" "^MISMATCH scrub visit of flow 100 .* which reads -1048576 ticks old" "^entry flow 100 .* (not recent)$(comma) stored drop-next reads -[0-9]*$(comma) delta 5: count 5 field 1023$(comma) expected count 1 field 1023 MISMATCH$$" "^INTERVAL CLAMP FAIL$$",$(CASES_DIR)/interval_clamp_revision2.log)
	@if $(call judge_run,$(call interval_clamp_run,$(REV3_SRC)/rtl,$(CASES_DIR)/interval_clamp_jump.log,-GJUMP_MARGIN=-40),$(CASES_DIR)/interval_clamp_jump.log,INTERVAL CLAMP) \
		> /dev/null; then echo "the INTERVAL clamp check passed a jump past a clamp"; exit 1; fi
	@$(call expect_lines,"^MISMATCH a jump of .* would pass a visit that clamps" "^INTERVAL CLAMP FAIL$$",$(CASES_DIR)/interval_clamp_jump.log)
	@echo "the INTERVAL clamp check failed the second revision, whose entry after the visit at 2^20 ticks takes count 5,"
	@echo "and stopped a jump planned past a clamp"

# The registers run of the third revision's bench writes INTERVAL with 65535 and the values beside it at the
# AHB port and reads each back. On the second revision's RTL, which stores 65535, it must fail at those
# read-backs and nowhere else.
registers_run = $(CHECK_SIM) $(wildcard tb/models/*.v) $(1) $(2)/gulbene_tm_model.sv $(2)/gulbene_tm_tb.sv \
	--top gulbene_tm_tb +test=registers +period_ns=12.8 > $(3) 2>&1

interval-clamp-registers: $(REV3_DESIGN)
	@mkdir -p $(CHECKS_DIR)/interval_clamp
	@echo "registers run of the third revision"
	@$(call judge_run,$(call registers_run,$(REV3_RTL_FILES),$(REV3_SRC)/tb,$(CHECKS_DIR)/interval_clamp/registers.log),$(CHECKS_DIR)/interval_clamp/registers.log,BENCH)
	@grep -x "INTERVAL: a write of 65535 reads back 65534, revision 3 expects 65534" $(CHECKS_DIR)/interval_clamp/registers.log

interval-clamp-registers-bad: $(ECO_DESIGN) $(REV3_DESIGN)
	@mkdir -p $(CASES_DIR)
	@if $(call judge_run,$(call registers_run,$(ECO_RTL_FILES),$(REV3_SRC)/tb,$(CASES_DIR)/registers_mixed.log),$(CASES_DIR)/registers_mixed.log,BENCH) \
		> /dev/null; then echo "the third revision's registers run passed the second revision's RTL"; exit 1; fi
	@$(call expect_lines,"INTERVAL all ones at 010: expected 0000fffe$(comma) seen 0000ffff" "INTERVAL written with 0000ffff at 010: expected 0000fffe$(comma) seen 0000ffff" "^INTERVAL: a write of 65535 reads back 65535$(comma) revision 3 expects 65534$$" "^BENCH FAIL$$",$(CASES_DIR)/registers_mixed.log)
	@if grep "^MISMATCH" $(CASES_DIR)/registers_mixed.log | grep -v ": INTERVAL .* expected 0000fffe, seen 0000ffff$$"; then \
		echo "the registers run failed the second revision's RTL beyond the INTERVAL read-back"; exit 1; fi
	@echo "the third revision's registers run failed the second revision's RTL at the INTERVAL read-back of 65535 alone"

