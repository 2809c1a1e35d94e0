# Irwell-OPC B0 ECO

B0_HOME ?= $(CURDIR)/build/b0
B0_A0 := $(B0_HOME)/a0
B0_STAGES := $(B0_HOME)/results/asap7/irwell_opc/base
B0_REPORTS := $(B0_HOME)/reports/asap7/irwell_opc/base
B0_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(B0_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(REPAIR_DONT_USE)'

# The margins are in ps. Hold and transition margins cover the new nets, which are timed on placement estimates
# until they are routed, and the setup margin keeps hold cells off paths near their limit at SS. With 2 ps for hold
# and transition, run b0-route-2 left 102 data pins over 75 ps at SS on its routed wires (new buffers' nets timed at
# up to 73 ps on estimates), and its Vt swap then left 58 over and two hold misses of -1.0 ps at FF. A 10 ps
# transition margin added 3,384 buffers on run a0-clock-1's database, 5.4% of A0's instances with the hold cells,
# over the 4% allowance.
B0_SETTINGS = B0_START=$(B0_A0)/6_final.odb B0_SPEF=$(B0_A0)/6_final.spef \
	B0_SDC=$(CURDIR)/constraints/b0/irwell_opc.sdc B0_HOLD_MARGIN=5 B0_SETUP_MARGIN=10 B0_SLEW_MARGIN=5 \
	B0_ESTIMATE_MARGIN=20 B0_RESIZE_DONT_USE='$(B0_RESIZE_DONT_USE)'

# Scan flops may be resized for transition, but not to SDFHx4, whose clock pin would load the frozen tree more.
B0_RESIZE_DONT_USE = $(filter-out SDF%,$(REPAIR_DONT_USE)) SDFHx4_ASAP7*

B0_CHECK_ODB ?= $(B0_STAGES)/6_final.odb
B0_CHECK_SPEF ?= $(B0_STAGES)/6_final.spef
B0_CHECKS ?= $(B0_HOME)/checks

.PHONY: b0 b0-repair b0-fix-repair b0-checks b0-selftest coupling-selftest

# Copy A0's final database, building A0 first when it is missing
$(B0_A0)/6_final.odb: $(wildcard $(STAGES)/6_final.odb)
	@test -f $(STAGES)/6_final.odb || $(MAKE) --no-print-directory final
	mkdir -p $(B0_A0)
	cp $(STAGES)/6_final.odb $(STAGES)/6_final.spef $(STAGES)/6_final.sdc $(STAGES)/1_2_yosys.v $(B0_A0)/
	cp $(WORK_HOME)/floorplan.mk $(WORK_HOME)/floorplan.tcl $(B0_HOME)/

# Repair and legalize on A0's extracted wires, then route the changed nets
$(B0_STAGES)/b0_eco.odb: $(B0_A0)/6_final.odb flow/b0_eco.tcl flow/b0_common.tcl flow/eco_route.tcl \
		$(wildcard constraints/*.sdc constraints/b0/*.sdc)
	ECO_RETRY_LOG=$(B0_HOME)/logs/asap7/irwell_opc/base/b0_eco.log sh scripts/eco_retry.sh $(B0_REPORTS)/b0_route_drc.rpt.no_access 3 \
		$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/b0_eco.tcl RUN_LOG_NAME_STEM=b0_eco $(B0_SETTINGS) \
		B0_REPORT=$(B0_REPORTS)/b0_eco.txt

# Extract the routed ECO, then repair once more on its wires and route the changes
# On run b0-route-3 the first round left 15 data pins over 75 ps at SS after the Vt swap, and one of its nets
# coupled 3.7 fF onto a leaf clock net (a flop clock pin 60.7 ps at TT, over sign-off's 60).
$(B0_STAGES)/b0_fix.odb: $(B0_STAGES)/b0_eco.odb flow/b0_fix.tcl flow/b0_common.tcl flow/eco_route.tcl \
		flow/eco_extract.tcl scripts/spef_coupling.py
	$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=b0_extract IRWELL_EXTRACT_FROM=b0_eco
	rm -f $(B0_REPORTS)/b0_fix_drc.rpt.no_access
	ECO_RETRY_LOG=$(B0_HOME)/logs/asap7/irwell_opc/base/b0_fix.log sh scripts/eco_retry.sh $(B0_REPORTS)/b0_fix_drc.rpt.no_access 3 \
		$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/b0_fix.tcl RUN_LOG_NAME_STEM=b0_fix $(B0_SETTINGS) \
		B0_REPORT=$(B0_REPORTS)/b0_fix.txt

# A third round on the second round's extraction, which writes b0_fix.odb again when it finds nothing to change
# On run b0-fix-1 the second round's own new nets, timed on estimates, left 2 data pins over 75 ps at SS, on one net.
# Coupling is compared with the first round's extraction, so that only the nets that the second round moved beside a
# clock net are routed again. The nets that the second round listed for pins without access point are torn up from
# the start: on runs b0-fix-1 and b0-fix-2 the second round's first route stopped on the same register pin
# (DRT-1231) after 25 to 35 minutes.
$(B0_STAGES)/b0_fix2.odb: $(B0_STAGES)/b0_fix.odb
	$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=b0_fix_extract IRWELL_EXTRACT_FROM=b0_fix
	rm -f $(B0_REPORTS)/b0_fix2_drc.rpt.no_access
	test ! -f $(B0_REPORTS)/b0_fix_drc.rpt.no_access || \
		cp $(B0_REPORTS)/b0_fix_drc.rpt.no_access $(B0_REPORTS)/b0_fix2_drc.rpt.no_access
	ECO_RETRY_LOG=$(B0_HOME)/logs/asap7/irwell_opc/base/b0_fix2.log sh scripts/eco_retry.sh $(B0_REPORTS)/b0_fix2_drc.rpt.no_access 3 \
		$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/b0_fix.tcl RUN_LOG_NAME_STEM=b0_fix2 $(B0_SETTINGS) \
		B0_FROM=b0_fix B0_TO=b0_fix2 B0_COUPLING_BASE=$(B0_HOME)/objects/asap7/irwell_opc/base/b0_eco.spef \
		B0_REPORT=$(B0_REPORTS)/b0_fix2.txt

# Extract the third round, then swap to SLVT the drivers of data pins within 5 ps of 75 ps and the cells on the
# worst paths of setup misses at SS, with B0's constraints, as A0's Vt swap does at 100 ps
# On run b0-route-2 the route left 102 data pins over 75 ps at SS and setup at -3.2 ps: the repair had timed its new
# nets on placement estimates with a 2 ps margin.
$(B0_STAGES)/6_1_fill.odb: $(B0_STAGES)/b0_fix2.odb flow/eco_vt.tcl flow/eco_extract.tcl
	$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=b0_fix2_extract IRWELL_EXTRACT_FROM=b0_fix2
	$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=b0_vt IRWELL_VT_FROM=b0_fix2 \
		IRWELL_VT_TO=6_1_fill IRWELL_VT_LIMIT=75 IRWELL_SDC=$(CURDIR)/constraints/b0/irwell_opc.sdc
	cp $(B0_STAGES)/6_1_fill.sdc $(B0_STAGES)/6_final.sdc

# Write the final database, DEF, Verilog and SPEF, then merge the GDS, as the flow's finish does
$(B0_STAGES)/6_final.gds: $(B0_STAGES)/6_1_fill.odb
	$(B0_ORFS) do-6_report
	$(B0_ORFS) do-gds

b0: $(B0_STAGES)/6_final.gds
	@echo "b0: $(B0_STAGES)/6_final.odb and .def, .v, .spef, .gds; report $(B0_REPORTS)/b0_eco.txt"

# Repair and legalize only, without the route
b0-repair: $(B0_A0)/6_final.odb
	$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/b0_eco.tcl RUN_LOG_NAME_STEM=b0_repair $(B0_SETTINGS) B0_STOP=route \
		B0_LEGALIZED=$(B0_HOME)/b0_legalized.odb B0_REPORT=$(B0_HOME)/b0_repair.txt

# Second round: repair and legalize only, without the route
b0-fix-repair: $(B0_STAGES)/b0_eco.odb
	$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=b0_extract IRWELL_EXTRACT_FROM=b0_eco
	$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/b0_fix.tcl RUN_LOG_NAME_STEM=b0_fix_repair $(B0_SETTINGS) B0_STOP=route \
		B0_LEGALIZED=$(B0_HOME)/b0_fix_legalized.odb B0_REPORT=$(B0_HOME)/b0_fix_repair.txt

# The B0 figures that sign-off does not measure
b0-checks:
	$(PYTHON) scripts/check_b0.py --a0 $(B0_A0)/6_final.odb --b0 $(B0_CHECK_ODB) --spef $(B0_CHECK_SPEF) \
		--out $(B0_CHECKS) $(B0_CHECK_ARGS)

# Show that the B0 check fails on a block that moved a cell, added too many and slowed a clock net
b0-selftest:
	@echo "selftest: a moved cell, 12% added cells and a slow clock net must fail the B0 check"
	@mkdir -p $(B0_CHECKS)
	@$(PYTHON) scripts/check_b0.py --a0-def tests/cases/bad_eco_block.def --b0-def tests/cases/b0_bad_block.def \
		--out $(B0_CHECKS)/selftest > $(B0_CHECKS)/selftest.log 2>&1; code=$$?; \
	grep -E "^b0_[A-Za-z0-9_]+: (PASS|FAIL|OPEN|ERROR)" $(B0_CHECKS)/selftest.log | sed 's/^/selftest:   /'; \
	if [ $$code -eq 1 ]; then echo "selftest: PASS (exit 1 as expected)"; \
	else echo "selftest: FAIL (exit $$code, expected 1; see $(B0_CHECKS)/selftest.log)"; exit 1; fi

# Show that the coupling list names a net whose coupling onto a clock net grew by 2 fF, and fails on a cut file
coupling-selftest:
	@echo "selftest: 2 fF more coupling onto a clock net must be listed, and a file without nets must fail"
	@mkdir -p $(B0_CHECKS)
	@$(PYTHON) scripts/spef_coupling.py --base tests/cases/coupling_base.spef --spef tests/cases/coupling_eco.spef \
		--clock-nets tests/cases/coupling_clocks.txt --out $(B0_CHECKS)/coupling_selftest.txt
	@test "$$(cat $(B0_CHECKS)/coupling_selftest.txt)" = "agg clk_leaf 2.400 0.400" || \
		{ echo "selftest: FAIL (the grown pair was not listed alone)"; exit 1; }
	@if $(PYTHON) scripts/spef_coupling.py --base tests/cases/coupling_base.spef --spef tests/cases/coupling_cut.spef \
		--clock-nets tests/cases/coupling_clocks.txt --out $(B0_CHECKS)/coupling_cut.txt; then \
		echo "selftest: FAIL (the cut file passed)"; exit 1; fi
	@echo "selftest: PASS (the grown pair listed, the cut file failed)"
