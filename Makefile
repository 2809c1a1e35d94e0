# Irwell-OPC

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build/flow
WORK_HOME := $(CURDIR)/$(BUILD)
STAGES := $(WORK_HOME)/results/asap7/irwell_opc/base
LOGS := $(WORK_HOME)/logs/asap7/irwell_opc/base
PYTHON ?= python3
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The platform's list is replaced on the command line, so it is repeated here.
# DFFHQx4 has no scan twin. SLVT is left to repair.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# From the clock tree on, hold repair may use the HB delay cells, which the *xp* pattern bars, so the other xp cells
# are named one by one.
CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
XP_CELLS := $(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[A-Za-z0-9]*_ASAP7_75t_S*L\)$$/\1/p' $(CELL_LEFS))
REPAIR_DONT_USE := *x1p*_ASAP7* $(filter-out HB%,$(XP_CELLS)) SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
OPENROAD_PYTHON = openroad -python -no_splash -exit

.PHONY: placed-current placed-current-selftest synth floorplan place cts cts-trial grt route eco eco-clock eco-vt eco-retry-selftest final finish signoff flow-report flow-report-selftest ci-place ci-selftest early check-floorplan check-floorplan-selftest place-report clean-flow

# Flow stages

synth: $(WORK_HOME)/floorplan.mk

$(WORK_HOME)/floorplan.mk: $(STAGES)/1_synth.odb flow/floorplan.py
	$(PYTHON) flow/floorplan.py --netlist $(STAGES)/1_2_yosys.v --out $(WORK_HOME) \
		--lef $(CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
		| tee $(WORK_HOME)/floorplan.log

$(STAGES)/1_synth.odb: $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth DONT_USE_CELLS='$(SYNTH_DONT_USE)'

floorplan: synth
	$(ORFS) floorplan DONT_USE_CELLS='$(DONT_USE)'

place: floorplan
	$(ORFS) place DONT_USE_CELLS='$(DONT_USE)'
	$(ORFS) run DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=place_checks \
		IRWELL_STAGE=3_place.odb
	$(PYTHON) scripts/check_log.py $(LOGS)/place_checks.log
	$(MAKE) --no-print-directory place-report
	$(MAKE) --no-print-directory check-floorplan

place-report:
	$(ORFS) run DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report \
		IRWELL_STAGE=3_place.odb IRWELL_REPORT=$(WORK_HOME)/place_report.txt
	@echo "report: $(WORK_HOME)/place_report.txt"

# Clock tree, routing and GDS
# Each stage starts from the placed database, which is built only when it is missing.
$(STAGES)/3_place.odb:
	$(MAKE) --no-print-directory place

# Stop a later stage when the placed database is older than its sources
# The flow's own rules would otherwise build synthesis and placement again inside the later stage, with that stage's
# cell list, which bars fewer cells than the list that 'make place' gives them.
PLACED_CURRENT = @$(ORFS) -q $(STAGES)/3_place.odb $(STAGES)/3_place.sdc || \
	{ echo "flow: ERROR $(STAGES)/3_place.odb is missing or older than its sources; run make place first"; exit 1; }

cts: $(STAGES)/3_place.odb
	$(PLACED_CURRENT)
	$(ORFS) cts DONT_USE_CELLS='$(REPAIR_DONT_USE)'

# Build a clock tree on the placed database with other arguments, without repair
CTS_TRIAL ?= trial
cts-trial: $(STAGES)/3_place.odb
	$(PLACED_CURRENT)
	$(ORFS) run DONT_USE_CELLS='$(REPAIR_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/cts_trial.tcl \
		RUN_LOG_NAME_STEM=cts_$(CTS_TRIAL) IRWELL_TRIAL_DIR=$(WORK_HOME)/trials/$(CTS_TRIAL) IRWELL_TRIAL_ARGS='$(CTS_TRIAL_ARGS)'
	@echo "report: $(WORK_HOME)/trials/$(CTS_TRIAL)/report.txt"

# Stop after global route and its repair, to judge a change before detailed routing
grt: $(STAGES)/3_place.odb
	$(PLACED_CURRENT)
	$(ORFS) grt DONT_USE_CELLS='$(REPAIR_DONT_USE)'

route: $(STAGES)/3_place.odb
	$(PLACED_CURRENT)
	$(ORFS) route DONT_USE_CELLS='$(REPAIR_DONT_USE)'

# Repair the clock nets, hold and slew on the extracted wires after routing, into 5_4_eco.odb
# The wires are extracted in a session of their own, because extraction rewrites every routed wire. The list of nets
# whose pins had no access point is kept only within one build of the stage.
eco: $(STAGES)/3_place.odb
	$(PLACED_CURRENT)
	$(ORFS) route DONT_USE_CELLS='$(REPAIR_DONT_USE)'
	$(ORFS) run DONT_USE_CELLS='$(REPAIR_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	rm -f $(WORK_HOME)/reports/asap7/irwell_opc/base/5_4_eco_drc.rpt.no_access
	$(MAKE) --no-print-directory eco-repair
	$(MAKE) --no-print-directory eco-clock
	$(MAKE) --no-print-directory eco-vt

# Repair, legalize and route on the extraction, into 5_4_eco.odb
# Run alone, it keeps the nets that earlier tries listed for pins without access point.
eco-repair:
	ECO_RETRY_LOG=$(LOGS)/5_4_eco.log sh scripts/eco_retry.sh $(WORK_HOME)/reports/asap7/irwell_opc/base/5_4_eco_drc.rpt.no_access 3 \
		$(ORFS) run DONT_USE_CELLS='$(REPAIR_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Repair the clock nets still over 75 ps, bring the early sinks into the window and repair hold, on the extraction of
# the ECO's routed database, and route once, into 5_4_eco_clock.odb
eco-clock:
	rm -f $(WORK_HOME)/reports/asap7/irwell_opc/base/5_4_eco_clock_drc.rpt.no_access
	ECO_RETRY_LOG=$(LOGS)/5_4_eco_clock.log sh scripts/eco_retry.sh $(WORK_HOME)/reports/asap7/irwell_opc/base/5_4_eco_clock_drc.rpt.no_access 3 \
		$(ORFS) run DONT_USE_CELLS='$(REPAIR_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock

# Swap to SLVT the drivers of data pins that the clock pass's routed wires still drive over their limit, into 5_5_eco_vt.odb
eco-vt:
	$(ORFS) run DONT_USE_CELLS='$(REPAIR_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt

# Show that the ECO retry runs again only while the router names new nets, and at most the given number of times
eco-retry-selftest:
	@echo "selftest: a route that names a new net each time must stop after three tries, keeping each try's log, and a plain failure at once"
	@mkdir -p $(WORK_HOME)/selftest && rm -f $(WORK_HOME)/selftest/retry.list $(WORK_HOME)/selftest/retry.log*
	@if ECO_RETRY_LOG=$(WORK_HOME)/selftest/retry.log sh scripts/eco_retry.sh $(WORK_HOME)/selftest/retry.list 3 \
		sh -c 'echo net >> $(WORK_HOME)/selftest/retry.list; wc -l < $(WORK_HOME)/selftest/retry.list > $(WORK_HOME)/selftest/retry.log; false'; \
	then echo "selftest: FAIL (the failing route passed)"; exit 1; fi
	@test "$$(wc -l < $(WORK_HOME)/selftest/retry.list)" -eq 3 || { echo "selftest: FAIL (not three tries)"; exit 1; }
	@for n in 1 2 3; do test "$$(cat $(WORK_HOME)/selftest/retry.log.attempt$$n 2>/dev/null)" = "$$n" || \
		{ echo "selftest: FAIL (no log of try $$n)"; exit 1; }; done
	@if sh scripts/eco_retry.sh $(WORK_HOME)/selftest/retry.list 3 false; \
	then echo "selftest: FAIL (the plain failure passed)"; exit 1; fi
	@sh scripts/eco_retry.sh $(WORK_HOME)/selftest/retry.list 3 true || { echo "selftest: FAIL (a route that passed failed)"; exit 1; }
	@echo "selftest: PASS (three tries, each log kept, then failed; a plain failure failed at once; a pass passed)"

# Show that a later stage stops on a placed database that is missing or older than the RTL, and goes on when it is
# current. The databases are empty files with the times that a build would give them.
PLACED_SELFTEST := $(WORK_HOME)/selftest/placed
PLACED_FILES := clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_1_floorplan.odb \
	2_1_floorplan.sdc 2_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb \
	3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc
PLACED_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PLACED_CHECK = $(MAKE) --no-print-directory BUILD=$(BUILD)/selftest/placed/work placed-current

placed-current:
	$(PLACED_CURRENT)

placed-current-selftest:
	@rm -rf $(PLACED_SELFTEST) && mkdir -p $(PLACED_SELFTEST)/work/results/asap7/irwell_opc/base
	@echo "selftest: a missing placed database must stop the later stages"
	@if $(PLACED_CHECK) > $(PLACED_SELFTEST)/missing.log 2>&1; then echo "selftest: FAIL (it went on)"; exit 1; \
	else grep "^flow: ERROR" $(PLACED_SELFTEST)/missing.log; echo "selftest: PASS (it stopped)"; fi
	@cd $(PLACED_SELFTEST)/work/results/asap7/irwell_opc/base && touch -d '+1 day' $(PLACED_FILES)
	@echo "selftest: a placed database newer than every source must let them go on"
	@$(PLACED_CHECK) > $(PLACED_SELFTEST)/current.log 2>&1 || { cat $(PLACED_SELFTEST)/current.log; echo "selftest: FAIL (it stopped)"; exit 1; }
	@echo "selftest: PASS (it went on)"
	@echo "selftest: an RTL file newer than the placed database must stop them"
	@for f in $(PLACED_RTL); do cp $$f $(PLACED_SELFTEST)/; done
	@touch -d '+2 days' $(PLACED_SELFTEST)/opc_preload.sv
	@if $(PLACED_CHECK) VERILOG_FILES="$(addprefix $(abspath $(PLACED_SELFTEST))/,$(notdir $(PLACED_RTL)))" \
		> $(PLACED_SELFTEST)/stale.log 2>&1; \
	then echo "selftest: FAIL (it went on)"; exit 1; \
	else grep "^flow: ERROR" $(PLACED_SELFTEST)/stale.log; echo "selftest: PASS (it stopped)"; fi

# Finish from the post-route ECO's database, as the flow's finish does from the router's
# The ECO's database is filled and connected, so it stands in for the flow's fill stage (a copy on this platform),
# and its SDC for the route's.
final: $(STAGES)/3_place.odb
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory finish

finish:
	test -f $(STAGES)/5_5_eco_vt.odb -a -f $(STAGES)/5_5_eco_vt.sdc
	cp $(STAGES)/5_5_eco_vt.odb $(STAGES)/6_1_fill.odb
	cp $(STAGES)/5_5_eco_vt.sdc $(STAGES)/6_1_fill.sdc
	cp $(STAGES)/5_5_eco_vt.sdc $(STAGES)/6_final.sdc
	$(ORFS) do-6_report DONT_USE_CELLS='$(REPAIR_DONT_USE)'
	$(ORFS) do-gds DONT_USE_CELLS='$(REPAIR_DONT_USE)'
	$(MAKE) --no-print-directory flow-report

flow-report:
	for mode in func shift; do \
		$(ORFS) run DONT_USE_CELLS='$(REPAIR_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl \
			RUN_LOG_NAME_STEM=flow_report_$$mode IRWELL_MODE=$$mode \
			IRWELL_REPORT=$(WORK_HOME)/reports/final_timing_$$mode.txt || exit 1; \
	done
	$(PYTHON) scripts/flow_report.py --work $(WORK_HOME) --out $(WORK_HOME)/reports/closure.txt
	$(PICTURE_PYTHON) scripts/layout_picture.py --gds $(STAGES)/6_final.gds \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $(WORK_HOME)/reports/layout.png

# Show that the summary fails on a global route log cut off before its congestion report
flow-report-selftest:
	@echo "selftest: a global route log without its congestion report must fail the summary"
	@if $(PYTHON) scripts/flow_report.py --work tests/cases/flow_report_work --out $(WORK_HOME)/selftest/closure.txt; then \
		echo "selftest: FAIL (the cut-off log passed)"; exit 1; \
	else echo "selftest: PASS (the cut-off log failed)"; fi

# Rebuild A0 and B0 from the checkout, then run the whole sign-off on both and the project's own checks
# B0 is built on A0's final database whatever A0's verdict, as a B0 built on an unsigned A0 is still B0's figure.
signoff:
	$(MAKE) --no-print-directory clean-flow
	rm -rf $(B0_HOME)
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory final
	status=0; \
	signoff run signoff/irwell_opc.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory checks SPEF=$(STAGES)/6_final.spef CHECKS_BASE=$(STAGES) || status=1; \
	if $(MAKE) --no-print-directory b0; then \
		signoff run signoff/irwell_opc_b0.toml -j $(NUM_CORES) || status=1; \
		$(MAKE) --no-print-directory b0-checks || status=1; \
	else status=1; fi; \
	exit $$status

# Placement gate for CI: stops at global placement and fails on any check
ci-place: floorplan
	$(ORFS) 3_3_place_gp DONT_USE_CELLS='$(DONT_USE)'
	$(ORFS) run DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=ci_checks \
		IRWELL_STAGE=3_3_place_gp.odb
	$(PYTHON) scripts/check_log.py $(LOGS)/ci_checks.log $(LOGS)/2_1_floorplan.log $(LOGS)/3_3_place_gp.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(STAGES)/3_3_place_gp.odb \
		--settings $(WORK_HOME)/floorplan.json --config flow/config.mk --stage global

# Show that the placement checks fail on loose constraints, a floating supply and an unmatched name
ci-selftest:
	@echo "selftest: loose constraints must fail the placement checks"
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=ci_selftest \
		IRWELL_STAGE=3_3_place_gp.odb SDC_FILE=$(CURDIR)/tests/cases/loose.sdc; then \
		echo "selftest: FAIL (loose constraints passed)"; exit 1; \
	else echo "selftest: PASS (loose constraints failed)"; fi
	@echo "selftest: SRAMs cut off from VDD must fail the placement checks"
	@mkdir -p $(WORK_HOME)/selftest
	@$(OPENROAD_PYTHON) tests/cases/cut_supply.py $(STAGES)/3_3_place_gp.odb $(WORK_HOME)/selftest/cut_supply.odb
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=ci_selftest_supply \
		IRWELL_STAGE=$(WORK_HOME)/selftest/cut_supply.odb; then \
		echo "selftest: FAIL (the floating SRAMs passed)"; exit 1; \
	else echo "selftest: PASS (the floating SRAMs failed)"; fi
	@echo "selftest: the misspelt port in the first run must fail the log check"
	@if $(PYTHON) scripts/check_log.py $(LOGS)/ci_selftest.log; then \
		echo "selftest: FAIL (the unmatched port passed)"; exit 1; \
	else echo "selftest: PASS (the unmatched port failed)"; fi
	@echo "selftest: a stored log with an unmatched port must fail"
	@if $(PYTHON) scripts/check_log.py tests/cases/unmatched.log; then \
		echo "selftest: FAIL (the unmatched port passed)"; exit 1; \
	else echo "selftest: PASS (the unmatched port failed)"; fi

# The placed database that early and the self-tests read; CI gives the global placement
PLACED_ODB ?= $(STAGES)/3_place.odb
PLACED_STAGE ?=

check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(STAGES)/3_place.odb \
		--settings $(WORK_HOME)/floorplan.json --config flow/config.mk

check-floorplan-selftest:
	@echo "selftest: a macro moved off its place must fail"
	@mkdir -p $(WORK_HOME)/selftest
	@$(OPENROAD_PYTHON) tests/cases/move_macro.py $(PLACED_ODB) $(WORK_HOME)/selftest/moved_macro.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(WORK_HOME)/selftest/moved_macro.odb \
		--settings $(WORK_HOME)/floorplan.json --config flow/config.mk $(PLACED_STAGE); then \
		echo "selftest: FAIL (the moved macro passed)"; exit 1; \
	else echo "selftest: PASS (the moved macro failed)"; fi
	@echo "selftest: flow settings that route signals on M8 must fail"
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) \
		--settings $(WORK_HOME)/floorplan.json --config tests/cases/bad_layers.mk $(PLACED_STAGE); then \
		echo "selftest: FAIL (the bad case passed)"; exit 1; \
	else echo "selftest: PASS (the bad case failed)"; fi
	@echo "selftest: a missing database must fail"
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb tests/cases/missing.odb \
		--settings $(WORK_HOME)/floorplan.json --config flow/config.mk $(PLACED_STAGE); then \
		echo "selftest: FAIL (the missing input passed)"; exit 1; \
	else echo "selftest: PASS (the missing input failed)"; fi

early:
	signoff run signoff/irwell_opc.toml --early $(PLACED_ODB)

clean-flow:
	rm -rf $(WORK_HOME)

# Bench and model targets follow
include tb/bench.mk
include scripts/checks.mk
-include model/model.mk
-include flow/handoff.mk
-include flow/b0.mk

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	$(PYTHON) scripts/run_ci.py
