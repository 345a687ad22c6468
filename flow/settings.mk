DESIGN_NAME := chabazite

# views, slow corner
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
ADDITIONAL_LEFS := $(SRAM_DIR)/lef/$(SRAM).lef
LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# synthesis and placement time the functional mode
SDC_FILE := constraints/chabazite_func.sdc

# floorplan, frozen with the RTL
DIE_AREA := 0 0 1854.24 1549.80
CORE_AREA := 7.68 7.56 1846.56 1542.24

# placement
NUM_CORES := 8
PLACE_DENSITY := 0.6

# results
RESULTS_DIR := build/flow
REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR := $(RESULTS_DIR)/logs
STAMP_DIR := $(RESULTS_DIR)/stamps

# back end: both corners, both modes
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
SHIFT_SDC_FILE := constraints/chabazite_shift.sdc
CAPTURE_SDC_FILE := constraints/chabazite_capture.sdc
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# clock tree
# IHP's Liberty limits every net to a fanout of 8, clock nets too
CTS_CLUSTER_SIZE := 8
CTS_MAX_SKEW := 0.3
LEAF_REACH := 150
# targets of the SRAM clock pins and register groups at each corner, with their reasons
SCHEDULE_TABLE := flow/schedule.txt
# SRAM branches aim this late on the global routes, which detailed routing takes back
SRAM_ROUTE_DRIFT := 0.05
TREE_BALANCE_CELL := sg13g2_buf_4

# repair after the tree
# hold into the SRAMs misses at sign-off without a margin here
HOLD_MARGIN := 0.1
SETUP_MARGIN := 0.0
GLOBAL_ROUTE_SETUP_MARGIN := $(SETUP_MARGIN)
# slew and capacitance limits kept in hand (percent) by the repair on the global routes
GLOBAL_ROUTE_ELECTRICAL_MARGIN := 15

# routing
GLOBAL_ROUTE_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_MARGIN := 10
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# hand-off
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
