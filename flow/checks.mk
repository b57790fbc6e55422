# Project checks on the final database

# Included by the Makefile, which sets RESULTS. Each check prints its progress, ends with
# PASS or FAIL and keeps its output in $(CHECKS)/NAME.log for the checklist record. Each
# self-test plants a fault in a copy of its input and requires the check to fail on it.
CHECKS := build/checks
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -no_init -threads $(CHECK_THREADS) -exit
CHECK_STAGE ?= final
EXPECT_FAILURE := scripts/expect_failure.sh
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_NETLIST ?= $(RESULTS)/6_final.v

# limits
UTILIZATION_MAX_PCT ?= 53
CLOCK_LIMITS ?= clk_core/skew/0.35 clk_core/insertion/2.5 img_clk/skew/0.35 img_clk/insertion/1.5 \
  ring_clk/insertion/3.0 tck/insertion/3.0
EM_POWER_SCALE ?= 1.25
EM_LIMIT_FRACTION ?= 0.70
SPARE_DISTANCE_UM ?= 150
SPARE_GROUP_GAP_UM ?= 20
SPARE_PATTERN ?= spare_*
# The route stage puts sg13g2_decap_8 and sg13g2_decap_4 into every free site before fill,
# so fill only closes gaps narrower than a decap cell and no site is left empty.
DECAP_EMPTY_SITES_MAX ?= 0
DECAP_MISSED_SITES_MAX ?= 0
# The kit's seal ring lies 25 to 36.4 um inside the die edge, and the pad cells start 140 um
# inside it.
SEAL_BAND_UM ?= 60

# inputs
CLOCK_TREE_ODB ?= $(FINAL_ODB)
CLOCK_TREE_SDC ?= constraints/fsc_chip_func.sdc
EM_ODB ?= $(FINAL_ODB)
EM_CURRENTS ?= build/signoff/fsc_chip/ir/*.current.csv
EM_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SPARE_ODB ?= $(FINAL_ODB)
DECAP_ODB ?= $(FINAL_ODB)
SEAL_GDS ?= $(RESULTS)/6_final.gds
SEAL_DEF ?= $(RESULTS)/6_final.def

.PHONY: checks checks-selftest \
  check-scan-shift check-scan-shift-selftest \
  check-reset-unknowns check-reset-unknowns-selftest \
  check-clock-tree check-clock-tree-selftest \
  check-supply-em check-supply-em-selftest check-supply-em-planted-selftest \
  check-spare-cells check-spare-cells-selftest \
  check-decap-sites check-decap-sites-selftest \
  check-seal-ring check-seal-ring-selftest \
  report-area-selftest \
  checklist checklist-selftest

checks: check-scan-shift check-reset-unknowns check-clock-tree check-supply-em check-spare-cells \
  check-decap-sites check-seal-ring

checks-selftest: check-scan-shift-selftest check-reset-unknowns-selftest check-clock-tree-selftest \
  check-supply-em-selftest check-supply-em-planted-selftest check-spare-cells-selftest check-decap-sites-selftest \
  check-seal-ring-selftest report-area-selftest checklist-selftest

# scan shift through the eight chains of the final netlist
check-scan-shift: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	SCAN_NETLIST=$(FINAL_NETLIST) SCAN_ODB=$(FINAL_ODB) SCAN_WORK=$(CHECKS)/scan_shift \
	  python3 scripts/check_scan_shift.py 2>&1 | tee $(CHECKS)/scan_shift.log

check-scan-shift-selftest: $(CHECK_STAGE)
	mkdir -p $(CHECKS)/selftest
	python3 scripts/plant_netlist_fault.py $(FINAL_NETLIST) $(CHECKS)/selftest/chain_cut.v --cut-chain 3
	if SCAN_NETLIST=$(CHECKS)/selftest/chain_cut.v SCAN_ODB=$(FINAL_ODB) SCAN_WORK=$(CHECKS)/selftest/scan_shift \
	    python3 scripts/check_scan_shift.py > $(CHECKS)/selftest/scan_shift.log 2>&1; then \
	  echo "check-scan-shift-selftest: the check passed a netlist with a cut chain"; exit 1; \
	fi
	grep -q "^check_scan_shift: FAIL chain 3:" $(CHECKS)/selftest/scan_shift.log || \
	  { echo "check-scan-shift-selftest: no failure of chain 3"; exit 1; }
	echo "check-scan-shift-selftest: the cut chain was found"

# control outputs known after reset, four-state
check-reset-unknowns: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	RESET_NETLIST=$(FINAL_NETLIST) RESET_WORK=$(CHECKS)/reset_unknowns python3 scripts/check_reset_unknowns.py \
	  2>&1 | tee $(CHECKS)/reset_unknowns.log

check-reset-unknowns-selftest: $(CHECK_STAGE)
	mkdir -p $(CHECKS)/selftest
	python3 scripts/plant_netlist_fault.py $(FINAL_NETLIST) $(CHECKS)/selftest/reset_tied.v --tie-reset head_toggle
	if RESET_NETLIST=$(CHECKS)/selftest/reset_tied.v RESET_WORK=$(CHECKS)/selftest/reset_unknowns \
	    python3 scripts/check_reset_unknowns.py > $(CHECKS)/selftest/reset_unknowns.log 2>&1; then \
	  echo "check-reset-unknowns-selftest: the check passed a divider flop without reset"; exit 1; \
	fi
	grep -q "^check_reset_unknowns: FAIL head_clk " $(CHECKS)/selftest/reset_unknowns.log || \
	  { echo "check-reset-unknowns-selftest: head_clk was not found unknown"; exit 1; }
	echo "check-reset-unknowns-selftest: the unreset divider was found"

# utilization, clock skew and insertion delay at the slow corner
check-clock-tree: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	CLOCK_ODB=$(CLOCK_TREE_ODB) CLOCK_SDC=$(CLOCK_TREE_SDC) UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT) \
	  CLOCK_LIMITS="$(CLOCK_LIMITS)" $(CHECK_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS)/clock_tree.log

# Every limit is set far below any real tree, so every item must fail.
check-clock-tree-selftest: $(CHECK_STAGE)
	mkdir -p $(CHECKS)/selftest
	if CLOCK_ODB=$(CLOCK_TREE_ODB) CLOCK_SDC=$(CLOCK_TREE_SDC) UTILIZATION_MAX_PCT=1.0 \
	    CLOCK_LIMITS="img_clk/insertion/0.001 clk_core/skew/0.0001" \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS)/selftest/clock_tree.log 2>&1; then \
	  echo "check-clock-tree-selftest: the check passed impossible limits"; exit 1; \
	fi
	for item in utilization "img_clk insertion" "clk_core skew"; do \
	  grep -q "^check_clock_tree: FAIL $$item:" $(CHECKS)/selftest/clock_tree.log || \
	    { echo "check-clock-tree-selftest: no $$item failure"; exit 1; }; \
	done
	echo "check-clock-tree-selftest: every impossible limit failed"

# supply electromigration from the current files of the sign-off IR run
check-supply-em:
	mkdir -p $(CHECKS)
	EM_ODB=$(EM_ODB) EM_CURRENTS="$(EM_CURRENTS)" EM_TECH_LEF=$(EM_TECH_LEF) EM_POWER_SCALE=$(EM_POWER_SCALE) \
	  EM_LIMIT_FRACTION=$(EM_LIMIT_FRACTION) $(CHECK_OPENROAD) scripts/check_supply_em.tcl 2>&1 | tee $(CHECKS)/supply_em.log

# The limits are scaled down a thousand times, so the strongest currents must fail.
check-supply-em-selftest:
	mkdir -p $(CHECKS)/selftest
	if EM_ODB=$(EM_ODB) EM_CURRENTS="$(EM_CURRENTS)" EM_TECH_LEF=$(EM_TECH_LEF) EM_POWER_SCALE=$(EM_POWER_SCALE) \
	    EM_LIMIT_FRACTION=0.0007 $(CHECK_OPENROAD) scripts/check_supply_em.tcl > $(CHECKS)/selftest/supply_em.log 2>&1; then \
	  echo "check-supply-em-selftest: the check passed limits scaled down"; exit 1; \
	fi
	grep -q "^check_supply_em: FAIL VDD Metal1 " $(CHECKS)/selftest/supply_em.log || \
	  { echo "check-supply-em-selftest: no Metal1 failure on VDD"; exit 1; }
	echo "check-supply-em-selftest: the scaled limits failed"

# One current file of 1 uA and one of 10 mA on a Metal1 rail of each supply net. The check
# must pass the first and fail the second on both nets, whatever the sign-off's IR run.
check-supply-em-planted-selftest: $(CHECK_STAGE)
	mkdir -p $(CHECKS)/selftest
	FAULT_IN=$(EM_ODB) FAULT_CLEAN=$(CHECKS)/selftest/em_clean FAULT_OVER=$(CHECKS)/selftest/em_over \
	  $(CHECK_OPENROAD) scripts/plant_em_currents.tcl
	EM_ODB=$(EM_ODB) EM_CURRENTS="$(CHECKS)/selftest/em_clean/*.current.csv" EM_TECH_LEF=$(EM_TECH_LEF) \
	  EM_POWER_SCALE=$(EM_POWER_SCALE) EM_LIMIT_FRACTION=$(EM_LIMIT_FRACTION) $(CHECK_OPENROAD) scripts/check_supply_em.tcl \
	  > $(CHECKS)/selftest/em_clean.log 2>&1 || \
	  { echo "check-supply-em-planted-selftest: the check fails on 1 uA"; exit 1; }
	$(EXPECT_FAILURE) check-supply-em-planted-selftest "10 mA on a Metal1 rail" $(CHECKS)/selftest/em_over.log \
	  "^check_supply_em: FAIL VDD Metal1 " "^check_supply_em: FAIL VSS Metal1 " -- env EM_ODB=$(EM_ODB) \
	  EM_CURRENTS="$(CHECKS)/selftest/em_over/*.current.csv" EM_TECH_LEF=$(EM_TECH_LEF) EM_POWER_SCALE=$(EM_POWER_SCALE) \
	  EM_LIMIT_FRACTION=$(EM_LIMIT_FRACTION) $(CHECK_OPENROAD) scripts/check_supply_em.tcl

# spare cells within reach of every flip-flop
check-spare-cells: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	SPARE_ODB=$(SPARE_ODB) SPARE_PATTERN='$(SPARE_PATTERN)' SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) \
	  SPARE_GROUP_GAP_UM=$(SPARE_GROUP_GAP_UM) $(CHECK_OPENROAD) scripts/check_spare_cells.tcl 2>&1 | tee $(CHECKS)/spare_cells.log

check-spare-cells-selftest: $(CHECK_STAGE)
	mkdir -p $(CHECKS)/selftest
	FAULT_IN=$(SPARE_ODB) FAULT_GOOD=$(CHECKS)/selftest/spare_good.odb FAULT_BAD=$(CHECKS)/selftest/spare_removed.odb \
	  SPARE_PATTERN='$(SPARE_PATTERN)' SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) SPARE_GROUP_GAP_UM=$(SPARE_GROUP_GAP_UM) \
	  $(CHECK_OPENROAD) scripts/plant_spare_faults.tcl
	SPARE_ODB=$(CHECKS)/selftest/spare_good.odb SPARE_PATTERN='$(SPARE_PATTERN)' SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) \
	  SPARE_GROUP_GAP_UM=$(SPARE_GROUP_GAP_UM) $(CHECK_OPENROAD) scripts/check_spare_cells.tcl \
	  > $(CHECKS)/selftest/spare_good.log 2>&1 || \
	  { echo "check-spare-cells-selftest: the check fails before the fault"; exit 1; }
	if SPARE_ODB=$(CHECKS)/selftest/spare_removed.odb SPARE_PATTERN='$(SPARE_PATTERN)' SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) \
	    SPARE_GROUP_GAP_UM=$(SPARE_GROUP_GAP_UM) $(CHECK_OPENROAD) scripts/check_spare_cells.tcl \
	    > $(CHECKS)/selftest/spare_removed.log 2>&1; then \
	  echo "check-spare-cells-selftest: the check passed a database with a spare group removed"; exit 1; \
	fi
	grep -q "^check_spare_cells: FAIL distance:" $(CHECKS)/selftest/spare_removed.log || \
	  { echo "check-spare-cells-selftest: no distance failure"; exit 1; }
	echo "check-spare-cells-selftest: the removed group was found"

# decap in the free row sites of the final database
DECAP_CHECK = DECAP_EMPTY_SITES_MAX=$(DECAP_EMPTY_SITES_MAX) DECAP_MISSED_SITES_MAX=$(DECAP_MISSED_SITES_MAX) \
  $(CHECK_OPENROAD) scripts/check_decap_sites.tcl

check-decap-sites: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	DECAP_ODB=$(DECAP_ODB) $(DECAP_CHECK) 2>&1 | tee $(CHECKS)/decap_sites.log

# One copy of the database has the decap of a 100 um square swapped for fill, and another
# has it removed. The check must find the missed sites in both and the empty ones in the second.
check-decap-sites-selftest: $(CHECK_STAGE)
	mkdir -p $(CHECKS)/selftest
	FAULT_IN=$(DECAP_ODB) FAULT_SWAPPED=$(CHECKS)/selftest/decap_swapped.odb FAULT_REMOVED=$(CHECKS)/selftest/decap_removed.odb \
	  $(CHECK_OPENROAD) scripts/plant_decap_faults.tcl
	$(EXPECT_FAILURE) check-decap-sites-selftest "a database with its decap swapped" $(CHECKS)/selftest/decap_swapped.log \
	  "^check_decap_sites: FAIL missed:" "^check_decap_sites: PASS empty:" -- env DECAP_ODB=$(CHECKS)/selftest/decap_swapped.odb $(DECAP_CHECK)
	$(EXPECT_FAILURE) check-decap-sites-selftest "a database with its decap removed" $(CHECKS)/selftest/decap_removed.log \
	  "^check_decap_sites: FAIL missed:" "^check_decap_sites: FAIL empty:" -- env DECAP_ODB=$(CHECKS)/selftest/decap_removed.odb $(DECAP_CHECK)

# seal ring of the final GDS along the die edge
SEAL_CHECK = SEAL_DEF=$(SEAL_DEF) SEAL_BAND_UM=$(SEAL_BAND_UM) $$PYTHON_EXE scripts/check_seal_ring.py

check-seal-ring: $(CHECK_STAGE)
	mkdir -p $(CHECKS)
	SEAL_GDS=$(SEAL_GDS) $(SEAL_CHECK) 2>&1 | tee $(CHECKS)/seal_ring.log

# One copy of the GDS has no seal ring, and another a gap in its Metal3 ring.
check-seal-ring-selftest: $(CHECK_STAGE)
	mkdir -p $(CHECKS)/selftest
	$$PYTHON_EXE scripts/plant_seal_faults.py $(SEAL_GDS) $(CHECKS)/selftest/seal_removed.gds $(CHECKS)/selftest/seal_cut.gds
	$(EXPECT_FAILURE) check-seal-ring-selftest "a GDS with the seal ring removed" $(CHECKS)/selftest/seal_removed.log \
	  "^check_seal_ring: FAIL cell:" "^check_seal_ring: FAIL EdgeSeal: nothing within" -- env SEAL_GDS=$(CHECKS)/selftest/seal_removed.gds $(SEAL_CHECK)
	$(EXPECT_FAILURE) check-seal-ring-selftest "a GDS with the seal ring cut" $(CHECKS)/selftest/seal_cut.log \
	  "^check_seal_ring: FAIL Metal3: no closed ring" "^check_seal_ring: PASS Metal2:" -- env SEAL_GDS=$(CHECKS)/selftest/seal_cut.gds $(SEAL_CHECK)

# One copy of the results lacks the placement repair database, and another has a cell that
# no flow step adds planted in the database read last. The report must stop on both.
AREA_SELFTEST := $(CHECKS)/selftest/area

report-area-selftest:
	rm -rf $(AREA_SELFTEST)
	mkdir -p $(AREA_SELFTEST)/missing $(AREA_SELFTEST)/planted
	ln -s $(abspath $(AREA_RESULTS))/*.odb $(AREA_SELFTEST)/missing/
	rm $(AREA_SELFTEST)/missing/3_4_place_resized.odb
	$(EXPECT_FAILURE) report-area-selftest "results without 3_4_place_resized.odb" $(AREA_SELFTEST)/missing.log \
	  "^report_area: FAIL missing stage databases .*3_4_place_resized.odb" -- $(AREA_REPORT) --results $(AREA_SELFTEST)/missing
	ln -s $(abspath $(AREA_RESULTS))/*.odb $(AREA_SELFTEST)/planted/
	rm $(AREA_SELFTEST)/planted/$(AREA_STAGE).odb
	FAULT_IN=$(AREA_RESULTS)/$(AREA_STAGE).odb FAULT_OUT=$(AREA_SELFTEST)/planted/$(AREA_STAGE).odb \
	  $(CHECK_OPENROAD) scripts/plant_area_fault.tcl
	$(EXPECT_FAILURE) report-area-selftest "a planted cell of no class" $(AREA_SELFTEST)/planted.log \
	  "^report_area: no class for planted_inverter " "^report_area: FAIL 1 cells fall in no class" \
	  -- $(AREA_REPORT) --results $(AREA_SELFTEST)/planted

# Tapeout checklist record
# Written from the sign-off report, the final GDS and database and the logs of the checks
# above, all of one build. RUN names the run, and COMMIT defaults to the checkout's HEAD.
CHECKLIST_REPORT ?= build/signoff/fsc_chip/report.json
CHECKLIST_OUTPUT ?= doc/checklist.rst
COMMIT ?= HEAD
CHECKLIST = $$PYTHON_EXE scripts/checklist.py --commit $(COMMIT) --results $(RESULTS)

checklist: $(CHECK_STAGE)
	@[[ -n "$(RUN)" ]] || { echo "checklist: name the run, as in make checklist RUN=r23"; exit 1; }
	$(CHECKLIST) --checks $(CHECKS) --run $(RUN) --report $(CHECKLIST_REPORT) --output $(CHECKLIST_OUTPUT)

# The record must not be written from a report that lacks the drc check or from a check log
# cut short before its verdict.
checklist-selftest: $(CHECK_STAGE)
	mkdir -p $(CHECKS)/selftest/logs $(CHECKS)/selftest/signoff/drc
	cp $(dir $(CHECKLIST_REPORT))drc/density.log $(dir $(CHECKLIST_REPORT))drc/density.lyrdb $(CHECKS)/selftest/signoff/drc/
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["drc"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(CHECKLIST_REPORT) $(CHECKS)/selftest/signoff/report.json
	$(EXPECT_FAILURE) checklist-selftest "a report without drc" $(CHECKS)/selftest/checklist_report.log \
	  "^checklist: cannot write the record: .*no drc check" -- $(CHECKLIST) --checks $(CHECKS) --run selftest \
	  --report $(CHECKS)/selftest/signoff/report.json --output $(CHECKS)/selftest/checklist.rst
	cp $(CHECKS)/*.log $(CHECKS)/selftest/logs/
	sed -i '$$d' $(CHECKS)/selftest/logs/decap_sites.log
	$(EXPECT_FAILURE) checklist-selftest "a decap log without its verdict" $(CHECKS)/selftest/checklist_log.log \
	  "^checklist: cannot write the record: .*decap_sites.log ends without" -- $(CHECKLIST) --checks $(CHECKS)/selftest/logs \
	  --run selftest --report $(CHECKLIST_REPORT) --output $(CHECKS)/selftest/checklist.rst
