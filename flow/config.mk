# Hamburgo-FSC flow settings

# Every path is relative to the repository root, where the Makefile runs the flow.

# design
export DESIGN_NAME = fsc_chip
export DESIGN_NICKNAME = fsc_chip
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/fsc_chip.sdc
export FSC_SDC = $(SDC_FILE)

# macro views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) views/fsc_pmon.lef
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                        views/fsc_pmon_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                        views/fsc_pmon_fast_1p32V_m40C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                       views/fsc_pmon_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where the 8.51 ns period must hold.
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                         views/fsc_pmon_slow_1p08V_125C.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --threads 8
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1

# Input pads would otherwise serve ABC and the resizer as buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan
export DIE_AREA = 0 0 2600 2680
# Rows start on the first row (3.78 um) and site (0.48 um) inside the core box and end
# where the next would leave it. These edges give 519 rows of 3,917 sites (1,880.16 x
# 1,961.82 um), where a round 360 um band gives 517 rows of 3,916 and 0.3% less core.
export CORE_AREA = 360 359 2240.2 2321
export FOOTPRINT_TCL = flow/pad_ring.tcl
export MAKE_TRACKS = flow/make_tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = flow/cut_rows.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_pads.tcl
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1

# parasitic estimates, read by every stage from placement to the ECO
export LAYER_PARASITICS_FILE = flow/set_rc.tcl

# placement
export PLACE_DENSITY = 0.60
# Timing-driven global placement stops OpenSTA on an assertion in its required-time
# update (RequiredCmp::requiredsSave) when the resizer rebuffers the source net of
# head_clk_div, a tool fault that run record r16 reproduces. The net is held for the
# placer and freed after it. Placed setup then read -0.01 ns against -0.25 ns without
# timing-driven placement (r16).
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = flow/global_place_hold.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# clock tree, whose builder arguments the Makefile passes as CTS_ARGS
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_DETAIL_ROUTE_TCL = flow/decap.tcl
# Decap goes in before detailed routing, so the fill after it is plain fill only.
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
