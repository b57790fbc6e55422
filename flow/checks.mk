# Project checks on the final database

# Included by the Makefile, which sets RESULTS. Each check prints its progress and ends
# with PASS or FAIL; each self-test plants a fault in a copy of its input and requires the
# check to fail on it.
CHECKS := build/checks
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -no_init -threads $(CHECK_THREADS) -exit
CHECK_STAGE ?= final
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

# inputs
CLOCK_TREE_ODB ?= $(FINAL_ODB)
CLOCK_TREE_SDC ?= constraints/fsc_chip_func.sdc
EM_ODB ?= $(FINAL_ODB)
EM_CURRENTS ?= build/signoff/fsc_chip/ir/*.current.csv
EM_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SPARE_ODB ?= $(FINAL_ODB)

.PHONY: checks checks-selftest \
  check-scan-shift check-scan-shift-selftest \
  check-reset-unknowns check-reset-unknowns-selftest \
  check-clock-tree check-clock-tree-selftest \
  check-supply-em check-supply-em-selftest \
  check-spare-cells check-spare-cells-selftest

checks: check-scan-shift check-reset-unknowns check-clock-tree check-supply-em check-spare-cells

checks-selftest: check-scan-shift-selftest check-reset-unknowns-selftest check-clock-tree-selftest \
  check-supply-em-selftest check-spare-cells-selftest

# scan shift through the eight chains of the final netlist
check-scan-shift: $(CHECK_STAGE)
	SCAN_NETLIST=$(FINAL_NETLIST) SCAN_ODB=$(FINAL_ODB) SCAN_WORK=$(CHECKS)/scan_shift \
	  python3 scripts/check_scan_shift.py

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
	RESET_NETLIST=$(FINAL_NETLIST) RESET_WORK=$(CHECKS)/reset_unknowns python3 scripts/check_reset_unknowns.py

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
	CLOCK_ODB=$(CLOCK_TREE_ODB) CLOCK_SDC=$(CLOCK_TREE_SDC) UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT) \
	  CLOCK_LIMITS="$(CLOCK_LIMITS)" $(CHECK_OPENROAD) scripts/check_clock_tree.tcl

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
	EM_ODB=$(EM_ODB) EM_CURRENTS="$(EM_CURRENTS)" EM_TECH_LEF=$(EM_TECH_LEF) EM_POWER_SCALE=$(EM_POWER_SCALE) \
	  EM_LIMIT_FRACTION=$(EM_LIMIT_FRACTION) $(CHECK_OPENROAD) scripts/check_supply_em.tcl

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

# spare cells within reach of every flip-flop
check-spare-cells: $(CHECK_STAGE)
	SPARE_ODB=$(SPARE_ODB) SPARE_PATTERN='$(SPARE_PATTERN)' SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) \
	  SPARE_GROUP_GAP_UM=$(SPARE_GROUP_GAP_UM) $(CHECK_OPENROAD) scripts/check_spare_cells.tcl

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
