# Hamburgo-FSC build

# Each flow stage reruns only when the content of its inputs changes. A stage keeps the
# SHA-256 of its inputs, the previous stage's database among them, in build/flow/stamps.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# The placer, the tree builder and the router give the same result only at the same thread
# count, and every stage's hash includes it, so the count is fixed here and a command
# line cannot change it.
override THREADS := 12
VARIANT ?= base
WORK := build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/fsc_chip/$(VARIANT)
STAMPS := $(WORK)/stamps/$(VARIANT)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS)
OPENROAD := openroad -no_init -threads $(THREADS) -exit

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
PMON_VIEWS := views/fsc_pmon.lef views/fsc_pmon_slow_1p08V_125C.lib views/fsc_pmon_fast_1p32V_m40C.lib
SETTINGS := flow/config.mk $(CONSTRAINTS)

# Run ORFS steps $(3), with variables $(5), and then command $(6), for stage $(1) unless
# the hash of inputs $(2) and of the commands matches the last run and output $(4) is there.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { echo '$(3) $(ORFS) $(5) $(6)'; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [[ -f $(4) && -f $(STAMPS)/$(1) && "$$(cat $(STAMPS)/$(1))" == "$$hash" ]]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running $(3)"; \
	  $(ORFS) $(5) $(3); \
	  $(if $(6),$(6);) \
	  echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan global-place place cts global-route route eco margin-eco skew-eco finish signoff early ci ci-flow \
  check-floorplan check-floorplan-selftest check-floorplan-run check-floorplan-selftest-run \
  ir-sources check-ir-sources check-ir-sources-selftest report-place report-clock-route report-grt-corners report-area report-gds picture worst-paths head-link-switching clean

all: finish

# The scan swap rewrites 1_synth.odb before the floorplan reads it.
SCAN_SWAP := SCAN_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) flow/scan_replace.tcl

synth:
	$(call stage,synth,design.json $(RTL) $(SETTINGS) $(PMON_VIEWS) flow/scan_replace.tcl,do-yosys-canonicalize do-yosys do-1_synth,$(RESULTS)/1_synth.odb,,$(SCAN_SWAP))

FLOORPLAN_SCRIPTS := flow/plan.tcl flow/pad_ring.tcl flow/make_tracks.tcl flow/fastroute.tcl \
  flow/macro_place.tcl flow/cut_rows.tcl flow/pdn.tcl flow/pdn_pads.tcl flow/grid_util.tcl

floorplan: synth
	$(call stage,floorplan,$(RESULTS)/1_synth.odb $(SETTINGS) $(PMON_VIEWS) $(FLOORPLAN_SCRIPTS),do-floorplan,$(RESULTS)/2_floorplan.odb)

global-place: floorplan
	$(call stage,global-place,$(RESULTS)/2_floorplan.odb $(SETTINGS) flow/set_rc.tcl flow/global_place_hold.tcl flow/post_global_place.tcl flow/reset_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(RESULTS)/3_3_place_gp.odb)

place: global-place
	$(call stage,place,$(RESULTS)/3_3_place_gp.odb $(SETTINGS) flow/set_rc.tcl flow/place_repair.tcl flow/repair.tcl,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(RESULTS)/3_place.odb)

# Tree builder arguments. Leaf clusters of 8 meet the kit's fanout limit, buffers every
# 300 um and sg13g2_buf_4 at the leaves took 0.26 ns of insertion delay and 39,000 um2
# of buffers off the tree with buffers every 100 um of sg13g2_buf_16 alone. Small trees
# whose root then drives 16 are split in flow/post_cts.tcl.
CTS_ARGS := -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_4

# Setup and hold are repaired after the tree in a session of its own for each corner,
# with that corner's views alone: the slow session repairs setup and then hold, the fast
# session hold, and the typical session reports the clock pin slew.
CTS_CORNER = $(ORFS) CORNERS=$(1) RUN_SCRIPT=flow/cts_corner.tcl RUN_LOG_NAME_STEM=4_2_cts_$(1) run
CTS_SCRIPTS := flow/set_rc.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/repair.tcl flow/input_hold.tcl flow/cts_corner.tcl

cts: place
	$(call stage,cts,$(RESULTS)/3_place.odb $(SETTINGS) $(CTS_SCRIPTS),do-cts,$(RESULTS)/4_cts.odb,CTS_ARGS="$(CTS_ARGS)" PRE_CTS_TCL=flow/pre_cts.tcl,$(call CTS_CORNER,slow); $(call CTS_CORNER,fast); $(call CTS_CORNER,typ))

# ORFS's own repair at global route reroutes the repaired nets incrementally, which left
# 1-track overflows in gcells of no capacity where the first routing had none. The flow
# repairs instead in flow/grt_repair.tcl, with the global-route parasitics, and routes the
# whole design again. It loads the slow corner alone: with both corners loaded, the
# staggered head_data outputs read false setup misses of up to -3.1 ns (run r40), since
# head_clk's capture path was timed with the fast corner's delays.
GRT_REPAIR := $(ORFS) CORNERS=slow RUN_SCRIPT=flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair run

global-route: cts
	$(call stage,global-route,$(RESULTS)/4_cts.odb $(SETTINGS) flow/set_rc.tcl flow/grt_repair.tcl flow/tie_share.tcl flow/antenna_guard.tcl flow/repair.tcl flow/fastroute.tcl,do-5_1_grt,$(RESULTS)/5_1_grt.odb,SKIP_INCREMENTAL_REPAIR=1,$(GRT_REPAIR))

# Antennas are guarded with diodes at global route, and what the router still leaves is
# repaired in the ECO stage, with the decap taken out first: the router's own repair after
# routing found no free site for its diodes among the decap and stopped (DPL-0036).

route: global-route
	$(call stage,route,$(RESULTS)/5_1_grt.odb $(SETTINGS) flow/decap.tcl,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(RESULTS)/5_route.odb,NUM_CORES=$(THREADS) SKIP_ANTENNA_REPAIR_POST_DRT=1)

# Timing ECO on the routed design, read from the extracted wires. A setup pass at the
# slow corner alone repairs the electrical limits and setup and legalizes. A hold pass at the
# fast corner alone, then one at the slow corner alone, repairs hold, and setup where it
# fails at its corner, and routes every changed net. A pass with nothing to repair copies
# its input. A second slow pass repairs what the first one's route took back: in r24 the
# slow pass's setup repair, judged on placement estimates of the nets it changed, left
# -0.978 ns once those nets were routed and extracted. A second fast pass repairs the
# hold that a route took back at the fast corner: in r47 the fast pass repaired hold to
# +0.050 ns on the unrouted nets and read -0.034 ns once they were routed. Each pass
# that finds nothing to repair costs one extraction. The stage writes
# 5_route.odb in place of the route stage's copy, so the route stage's stamp is one of
# its inputs.
ECO_RC_SCALE = slow $(HANDOFF_SCALE_slow_1p08V_125C) fast $(HANDOFF_SCALE_fast_1p32V_m40C)
ECO_PASS = RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1) ECO_PASS=$(2) CORNERS="$(3)" \
  ECO_ODB_IN=$(RESULTS)/$(4).odb ECO_SDC_IN=$(RESULTS)/$(5).sdc \
  ECO_ODB_OUT=$(RESULTS)/$(6).odb ECO_SDC_OUT=$(RESULTS)/$(6).sdc \
  ECO_WORK=$(WORK)/reports/ihp-sg13g2/fsc_chip/$(VARIANT)/eco ECO_RC_SCALE="$(ECO_RC_SCALE)"
ECO_SETUP = $(call ECO_PASS,setup,setup,slow,5_3_fillcell,5_route,5_4_eco_setup)
ECO_HOLD = $(ORFS) $(call ECO_PASS,$(4),hold,$(1),$(2),$(2),$(3)) run
ECO_SCRIPTS = flow/eco.tcl flow/eco_util.tcl flow/set_rc.tcl flow/antenna_guard.tcl flow/repair.tcl flow/input_hold.tcl \
  flow/decap.tcl flow/fastroute.tcl

eco: route
	$(call stage,eco,$(STAMPS)/route $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc $(SETTINGS) $(ECO_SCRIPTS),run,$(RESULTS)/5_route.odb,$(ECO_SETUP),$(call ECO_HOLD,fast,5_4_eco_setup,5_4_eco_fast,fast); $(call ECO_HOLD,slow,5_4_eco_fast,5_4_eco_slow,slow); $(call ECO_HOLD,slow,5_4_eco_slow,5_4_eco_slow_again,slow_again); $(call ECO_HOLD,fast,5_4_eco_slow_again,5_route,fast_again))

# Margins on the routed design. The ECO stage meets setup and hold at 0 ns. This stage
# sizes the paths below MARGIN_SETUP_TARGET at the slow corner with no new buffer and
# shares the single-load ties within MARGIN_TIE_REACH um to take area back, then delays
# the endpoints below MARGIN_HOLD_TARGET at the fast corner, each pass on the extracted
# wires, leaving the changed nets unrouted (flow/eco_margin.tcl). A hold pass of the ECO
# at the fast corner routes those nets, and a slow and a fast pass check, and repair,
# what the route took back. In r49 the ECO stage left setup at +0.072 ns and shift-mode
# hold at +0.009 ns, against +0.081 ns and +0.028 ns at release 1.4; the hold target is
# the flow's HOLD_SLACK_MARGIN. The stage keeps the ECO stage's database as
# 5_4_eco_routed.odb and writes over 5_route.odb, so the ECO stage's stamp is its input.
MARGIN_SETUP_TARGET := 0.2
MARGIN_HOLD_TARGET := 0.05
MARGIN_TIE_REACH := 60
MARGIN_MARKER := $(RESULTS)/5_4_margin.sha256
MARGIN_PASS = RUN_SCRIPT=flow/eco_margin.tcl RUN_LOG_NAME_STEM=5_4_margin_$(1) MARGIN_PASS=$(1) CORNERS=$(2) \
  ECO_ODB_IN=$(RESULTS)/$(3).odb ECO_SDC_IN=$(RESULTS)/$(4).sdc \
  ECO_ODB_OUT=$(RESULTS)/5_4_margin_$(1).odb ECO_SDC_OUT=$(RESULTS)/5_4_margin_$(1).sdc \
  ECO_WORK=$(WORK)/reports/ihp-sg13g2/fsc_chip/$(VARIANT)/eco ECO_RC_SCALE="$(ECO_RC_SCALE)"
MARGIN_SETUP = $(call MARGIN_PASS,setup,slow,5_4_eco_routed,5_route) MARGIN_ODB=$(RESULTS)/5_route.odb \
  MARGIN_MARKERS="$(MARGIN_MARKER) $(SKEW_MARKER)" MARGIN_SETUP_TARGET=$(MARGIN_SETUP_TARGET) \
  MARGIN_TIE_REACH=$(MARGIN_TIE_REACH)
MARGIN_HOLD = $(ORFS) $(call MARGIN_PASS,hold,fast,5_4_margin_setup,5_4_margin_setup) \
  MARGIN_HOLD_TARGET=$(MARGIN_HOLD_TARGET) run

margin-eco: eco
	$(call stage,margin-eco,$(STAMPS)/eco $(SETTINGS) $(ECO_SCRIPTS) flow/eco_margin.tcl flow/tie_share.tcl,run,$(MARGIN_MARKER),$(MARGIN_SETUP),$(MARGIN_HOLD); $(call ECO_HOLD,fast,5_4_margin_hold,5_4_margin_fast,margin_fast); $(call ECO_HOLD,slow,5_4_margin_fast,5_4_margin_slow,margin_slow); $(call ECO_HOLD,fast,5_4_margin_slow,5_route,margin_fast_again); sha256sum $(RESULTS)/5_route.odb | cut -c1-64 > $(MARGIN_MARKER))

# The process monitor is a black box with no layout, so its cell stays empty in the GDS.
# The platform sets GDS_ALLOW_EMPTY itself, so it goes on the command line.
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|fsc_pmon

# The seal ring and the kit's fill are added to the streamed GDS alone.
DIE_SIZE := $(shell awk '/^export DIE_AREA/ {print $$6, $$7}' flow/config.mk)
SEAL_AND_FILL := flow/seal_and_fill.sh $(RESULTS)/6_final.gds $(DIE_SIZE) $(RESULTS)/6_final.def

# The grid mend edits 6_final.odb and 6_final.def in place before the GDS is streamed.
GRID_MEND := GRID_ODB=$(RESULTS)/6_final.odb GRID_DEF=$(RESULTS)/6_final.def $(OPENROAD) flow/grid_eco.tcl
FINISH_SCRIPTS := flow/grid_eco.tcl flow/grid_util.tcl flow/seal_and_fill.sh flow/fill_keepout.py flow/fill_active.py \
  flow/fill_metal.py

# Clock tree ECO on the routed design. Each register named in SKEW_EARLY, as base/bit,
# is clocked one leaf delay buffer earlier, with every register on its leaf net
# (specification, "Designed clock offsets"); the tree of run r43 has no leaf delay buffers,
# and no offset is designed on it. SKEW_RESIZE gives tree buffers a new size, as
# pattern/master, and SKEW_REGROUP rebuilds the level below tree buffers as one buffer for
# each group of register clock pins, as pattern/master/loads. The stage routes the
# changed nets, and the ECO's hold passes then repair the hold that the tree change took.
# The margin stage's hold pass is not run here: it takes the decap and fill out and
# leaves them to the ECO pass after it, which copies its input unchanged, without them,
# when it finds nothing to repair.
# The image FIFO's field trees: in release run r50 img_clk reached its latest register at
# 1.531 ns, behind the main tree's sg13g2_buf_4 leaf (4 clock gates, 0.164 ns), the
# gate, the field tree's sg13g2_buf_16 root (four sg13g2_buf_16 loads, 0.177 ns) and an
# sg13g2_buf_16 for every 4 registers (0.141 ns). On placement estimates of r50's
# database, sg13g2_buf_8 leaves, sg13g2_buf_8 field roots and one sg13g2_buf_8 for every
# 8 registers took the latest field register from 1.615 to 1.502 ns, against 1.575 ns
# for the leaves alone; routed and extracted in run r51, img_clk read 1.441 ns of
# insertion and 0.127 ns of skew, with 11,227 um2 of cells less, and the hold passes
# after it found nothing to repair. The stage keeps the margin stage's database as
# 5_4_eco_final.odb and writes over 5_route.odb, which the finish stage reads.
SKEW_EARLY :=
SKEW_FIELD_ROOTS := clkbuf_0_u_core.u_image_fifo.*.field_clk
SKEW_RESIZE := clkbuf_leaf_*_img_clk_entry/sg13g2_buf_8 $(SKEW_FIELD_ROOTS)/sg13g2_buf_8
SKEW_REGROUP := $(SKEW_FIELD_ROOTS)/sg13g2_buf_8/8
SKEW_MARKER := $(RESULTS)/5_5_skew.sha256
SKEW_TREE = RUN_SCRIPT=flow/eco_skew.tcl RUN_LOG_NAME_STEM=5_5_skew SKEW_ODB=$(RESULTS)/5_route.odb \
  SKEW_ODB_KEPT=$(RESULTS)/5_4_eco_final.odb SKEW_ODB_OUT=$(RESULTS)/5_5_skew.odb SKEW_MARKER=$(SKEW_MARKER) \
  SKEW_EARLY="$(SKEW_EARLY)" SKEW_RESIZE="$(SKEW_RESIZE)" SKEW_REGROUP="$(SKEW_REGROUP)" \
  ECO_WORK=$(WORK)/reports/ihp-sg13g2/fsc_chip/$(VARIANT)/eco
skew-eco: margin-eco
	$(call stage,skew-eco,$(STAMPS)/margin-eco $(SETTINGS) $(ECO_SCRIPTS) flow/eco_skew.tcl,run,$(SKEW_MARKER),$(SKEW_TREE),$(call ECO_HOLD,fast,5_5_skew,5_5_skew_fast,skew_fast); $(call ECO_HOLD,slow,5_5_skew_fast,5_5_skew_slow,skew_slow); $(call ECO_HOLD,fast,5_5_skew_slow,5_route,skew_fast_again); sha256sum $(RESULTS)/5_route.odb | cut -c1-64 > $(SKEW_MARKER))

finish: skew-eco
	$(call stage,finish,$(RESULTS)/5_route.odb $(SETTINGS) views/fsc_pmon.lef $(FINISH_SCRIPTS),do-finish,$(RESULTS)/6_final.gds,,$(GRID_MEND); $(ORFS) GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" do-gds; $(SEAL_AND_FILL))

# Targets that only read results never run a stage. They stop when the stage they read
# has not finished.
define ready
	@for stage in $(1); do \
	  [[ -f $(STAMPS)/$$stage ]] || { echo "the $$stage stage has not finished: run make $$stage first"; exit 1; }; \
	done
endef

.PHONY: placed routed final
placed:
	$(call ready,place)

routed:
	$(call ready,place skew-eco)

final:
	$(call ready,place finish)

# floorplan and scan targets on the placed design
CHECK_ODB ?= $(RESULTS)/3_place.odb

check-floorplan: placed
	$(MAKE) --no-print-directory check-floorplan-run

check-floorplan-selftest: placed
	$(MAKE) --no-print-directory check-floorplan-selftest-run

check-floorplan-run:
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a design with a cell in the keep-out, a turned macro, a pad
# on the wrong side and a broken chain.
check-floorplan-selftest-run:
	mkdir -p $(WORK)/selftest
	FAULT_IN=$(CHECK_ODB) FAULT_OUT=$(WORK)/selftest/faulty.odb $(OPENROAD) scripts/plant_floorplan_faults.tcl
	if CHECK_ODB=$(WORK)/selftest/faulty.odb $(OPENROAD) scripts/check_floorplan.tcl > $(WORK)/selftest/check.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a faulty design"; exit 1; \
	fi
	for item in keep-out orientation side chain; do \
	  grep -q "FAIL $$item" $(WORK)/selftest/check.log || { echo "check-floorplan-selftest: no $$item failure"; exit 1; }; \
	done
	echo "check-floorplan-selftest: every planted fault was found"

# IR source points of the sign-off, one on each core supply pad's strap. The check fails
# when signoff/fsc_chip.toml no longer matches the straps of the floorplan.
IR_SOURCES := IR_ODB=$(RESULTS)/2_floorplan.odb IR_TOML=signoff/fsc_chip.toml $(OPENROAD) scripts/ir_sources.tcl

ir-sources: floorplan
	$(IR_SOURCES)

check-ir-sources: floorplan
	IR_SOURCES_CHECK=1 $(IR_SOURCES)

# The generator must stop on a pad without a strap, and the check must fail on a moved point.
check-ir-sources-selftest: floorplan
	mkdir -p $(WORK)/selftest
	FAULT_IN=$(RESULTS)/2_floorplan.odb FAULT_OUT=$(WORK)/selftest/no_strap.odb $(OPENROAD) scripts/plant_strap_fault.tcl
	cp signoff/fsc_chip.toml $(WORK)/selftest/ir_sources.toml
	if IR_ODB=$(WORK)/selftest/no_strap.odb IR_TOML=$(WORK)/selftest/ir_sources.toml $(OPENROAD) scripts/ir_sources.tcl \
	  > $(WORK)/selftest/no_strap.log 2>&1; then \
	  echo "check-ir-sources-selftest: sources written for a pad without a strap"; exit 1; \
	fi
	grep -q "u_pad_vss1 has 0 VSS boxes" $(WORK)/selftest/no_strap.log
	sed -i '/^sources.VSS/s/\("TopMetal1", [0-9]*\)\.[0-9]*, /\1.5, /' $(WORK)/selftest/ir_sources.toml
	if IR_SOURCES_CHECK=1 IR_ODB=$(RESULTS)/2_floorplan.odb IR_TOML=$(WORK)/selftest/ir_sources.toml \
	  $(OPENROAD) scripts/ir_sources.tcl > $(WORK)/selftest/moved_point.log 2>&1; then \
	  echo "check-ir-sources-selftest: the check passed a moved point"; exit 1; \
	fi
	grep -q "FAIL" $(WORK)/selftest/moved_point.log
	echo "check-ir-sources-selftest: the missing strap and the moved point were both found"

# I/O supply bounce of the head link, simulated with the kit's I/O cells. With
# SWITCHING_FLAGS=--reuse a deck whose log is from the same text is not run again.
head-link-switching:
	python3 sim/head_link_switching/run.py --jobs $(THREADS) $(SWITCHING_FLAGS)

# constraints and taps on the placed design, before routing
early: placed
	signoff run signoff/fsc_chip.toml --early $(RESULTS)/3_place.odb --out $(WORK)/early -j $(THREADS)

# Continuous integration: the bench, its coverage and its mutants beside the flow through global
# placement. Every part runs, and any failure fails the target.
CI_BENCH_THREADS ?= 4

ci:
	@mkdir -p build
	@status=0; \
	echo "ci: bench, coverage and mutants in the background, log in build/ci-bench.log"; \
	signoff run signoff/fsc_chip.toml --only lock,design,bench,coverage,mutants --out build/ci-bench \
	  -j $(CI_BENCH_THREADS) > build/ci-bench.log 2>&1 & bench=$$!; \
	echo "ci: flow through global placement"; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	echo "ci: waiting for the bench"; \
	wait $$bench || status=1; \
	cat build/ci-bench.log; \
	if [[ $$status != 0 ]]; then echo "ci: FAIL"; else echo "ci: PASS"; fi; \
	exit $$status

# Macros and supplies are judged on the floorplan, whose cells are not placed yet, since
# globally placed cells still overlap the macros and miss the rails. Constraints are
# judged on the globally placed database, whose scan chains are stitched.
ci-flow: global-place
	@status=0; \
	signoff run signoff/fsc_chip.toml --only macros,grid -D layout=2_floorplan --out $(WORK)/ci-floorplan -j $(THREADS) || status=1; \
	signoff run signoff/fsc_chip.toml --early $(RESULTS)/3_3_place_gp.odb --out $(WORK)/ci-early -j $(THREADS) || status=1; \
	IR_SOURCES_CHECK=1 $(IR_SOURCES) || status=1; \
	$(MAKE) --no-print-directory check-ir-sources-selftest || status=1; \
	$(MAKE) --no-print-directory check-floorplan-run CHECK_ODB=$(RESULTS)/3_3_place_gp.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan-selftest-run CHECK_ODB=$(RESULTS)/3_3_place_gp.odb || status=1; \
	exit $$status

# setup and hold at placement in each mode, with ideal clocks
report-place: placed
	for mode in func shift mbist; do \
	  $(ORFS) run RUN_SCRIPT=flow/report_timing.tcl REPORT_ODB=$(RESULTS)/3_place.odb \
	    REPORT_SDC=constraints/fsc_chip_$$mode.sdc RUN_LOG_NAME_STEM=3_report_$$mode; \
	done

# clk_core skew, trunk routes and setup at the slow corner on the global routes
report-clock-route:
	$(call ready,global-route)
	$(ORFS) CORNERS=slow RUN_SCRIPT=scripts/report_clock_route.tcl RUN_LOG_NAME_STEM=5_report_clock_route \
	  REPORT_ODB=$(RESULTS)/5_1_grt.odb REPORT_SDC=$(RESULTS)/5_1_grt.sdc run

# setup and hold on the global routes, in a session for each corner
report-grt-corners:
	$(call ready,global-route)
	for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner REPORT_CORNER=$$corner RUN_SCRIPT=scripts/report_grt_corners.tcl \
	    RUN_LOG_NAME_STEM=5_report_grt_$$corner REPORT_ODB=$(RESULTS)/5_1_grt.odb \
	    REPORT_SDC=$(RESULTS)/5_1_grt.sdc run || exit 1; \
	done

# cell and macro area of AREA_STAGE by class and by the stage that added it, as a table for
# runs/, read from the stage databases in AREA_RESULTS and the tree stage's hold logs
AREA_RESULTS ?= $(RESULTS)
AREA_LOGS ?= $(subst /results/,/logs/,$(AREA_RESULTS))
AREA_STAGE ?= 6_final
AREA_REPORT = openroad -no_init -threads 1 -exit -python scripts/report_area.py --logs $(AREA_LOGS) --stage $(AREA_STAGE)

report-area:
	mkdir -p $(CHECKS)
	$(AREA_REPORT) --results $(AREA_RESULTS) --output $(CHECKS)/area_$(AREA_STAGE).rst 2>&1 | tee $(CHECKS)/area_$(AREA_STAGE).log

# SHA-256 of the final GDS with the date fields of its records cleared, since each write
# stamps the file with its own date
report-gds: final
	python3 scripts/gds_content_hash.py $(RESULTS)/6_final.gds

# pictures of the placed and routed layout for runs/, cells coloured by unit
# worst path of each sign-off timing report, for runs/
worst-paths:
	@[[ -n "$(RUN)" ]] || { echo "worst-paths: name the run, as in make worst-paths RUN=r35"; exit 1; }
	python3 scripts/worst_paths.py --timing build/signoff/fsc_chip/timing --run $(RUN) --output runs/$(RUN)_worst_paths.rpt

picture: placed routed
	mkdir -p $(WORK)/picture
	openroad -no_init -exit -python scripts/cell_units.py $(RESULTS)/3_place.odb design.json $(WORK)/picture/3_place.units
	openroad -no_init -exit -python scripts/cell_units.py $(RESULTS)/5_route.odb design.json $(WORK)/picture/5_route.units
	$$PYTHON_EXE scripts/layout_picture.py $(WORK)/picture/3_place.units runs/fsc_chip_placed.png
	$$PYTHON_EXE scripts/layout_picture.py $(WORK)/picture/5_route.units runs/fsc_chip_routed.png

# Everything from a clean checkout: the full sign-off, then the project's own checks,
# which read the sign-off's IR currents. Both run even when the first fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: finish check-floorplan check-ir-sources
	@status=0; \
	signoff run signoff/fsc_chip.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

include flow/checks.mk

clean:
	rm -rf $(WORK)/results/ihp-sg13g2/fsc_chip/$(VARIANT) $(WORK)/logs/ihp-sg13g2/fsc_chip/$(VARIANT) \
	  $(WORK)/reports/ihp-sg13g2/fsc_chip/$(VARIANT) $(WORK)/objects/ihp-sg13g2/fsc_chip/$(VARIANT) $(STAMPS)
include flow/handoff.mk
