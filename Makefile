# Eureka-NSRM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

BUILD := build
THREADS := 4
# Detailed routing runs on its own pinned thread count: it is most of a run.
ROUTE_THREADS := 8
ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS) -exit

# RTL
PACKAGE := rtl/common/nsrm_pkg.sv
COMMON_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# Cells and memories
# Synthesis maps to the first Vt. Repair may swap a critical cell to SLVT.
FLOW_VT := LVT SLVT
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SRAMS := fakeram7_256x34 fakeram_256x64 fakeram7_128x64
SYNC_FIRST_STAGE := (^|\.)stage1(?!\w)

# Post-route hold ECO of a level: extraction, the misses listed one corner a
# session as sign-off times them, the delay cells chosen, placed and routed in
# up to six rounds. Arguments: level folder, openroad, openroad -python, and
# settings of the sessions of one corner ($$corner).
HOLD_ECO = rm -f $(1)/routed_hold.odb && HOLD_ECO_STEP=extract $(2) flow/hold_eco.tcl && \
  for corner in SS FF; do HOLD_ECO_STEP=list CORNER=$$corner $(4) $(2) flow/hold_eco.tcl || exit 1; done && \
  HOLD_ECO_STEP=choose $(2) flow/hold_eco.tcl && HOLD_ECO_STEP=place $(3) flow/hold_eco_route.py && \
  for round in 1 2 3 4 5 6; do HOLD_ECO_STEP=route $(3) flow/hold_eco_route.py || exit 1; \
  test -f $(1)/routed_hold.odb && break; done

# Settings that every stage of a level shares. A stage reruns when its command
# or the content of its inputs changes, so stage settings stay on their line.
COMMON_ENV = FLOW_DIR=flow FLOW_VT='$(FLOW_VT)' THREADS=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
SYNTH_ENV = $(COMMON_ENV) SYNTH_VT=$(firstword $(FLOW_VT)) SRAMS='$(SRAMS)' CLOCK_PS=1000 \
  ABC_DRIVER=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.898 TIE_HIGH='TIEHIx1_ASAP7_75t_L H' \
  TIE_LOW='TIELOx1_ASAP7_75t_L L' MIN_BUFFER='BUFx2_ASAP7_75t_L A Y'
INIT_SCRIPTS := flow/init.tcl flow/libs.tcl flow/design_setup.tcl
PLACE_SCRIPTS := flow/libs.tcl flow/design_setup.tcl

.PHONY: place
place: slice-place top-place

# Slice
SLICE := $(BUILD)/nsrm_slice
SLICE_SDC ?= sdc/nsrm_slice.sdc
SLICE_ENV = $(COMMON_ENV) DESIGN=nsrm_slice LEVEL_DIR=$(SLICE) SRAMS='$(SRAMS)' BLOCK_LEFS= BLOCK_LIBS= \
  SDC_FILE=$(SLICE_SDC) SDC_MODE=flow TOP_ROUTING_LAYER=M6

.PHONY: slice-synth slice-floorplan slice-pdn slice-global slice-place slice-abstract
slice-synth:
	@$(STAGE) $(SLICE) 1_synth "$(SLICE_RTL) flow/synth.tcl" "$(SLICE)/synth.v" \
	  env $(SYNTH_ENV) DESIGN=nsrm_slice LEVEL_DIR=$(SLICE) RTL_FILES='$(SLICE_RTL)' BLACKBOXES= \
	  yosys -c flow/synth.tcl
	@python3 flow/cell_count.py $(SLICE)/synth_stat.json nsrm_slice | tee $(SLICE)/synth_cells.txt

slice-floorplan: slice-synth
	@$(STAGE) $(SLICE) 2_1_init "$(SLICE)/1_synth.hash $(INIT_SCRIPTS) $(SLICE_SDC)" "$(SLICE)/2_1_init.odb" \
	  env $(SLICE_ENV) STAGE_OUT=$(SLICE)/2_1_init.odb $(OPENROAD) flow/init.tcl
	@$(STAGE) $(SLICE) 2_2_scan "$(SLICE)/2_1_init.hash flow/scan_swap.py" "$(SLICE)/2_2_scan.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/2_1_init.odb STAGE_OUT=$(SLICE)/2_2_scan.odb \
	  $(OPENROAD_PYTHON) flow/scan_swap.py
	@$(STAGE) $(SLICE) 2_3_floorplan \
	  "$(SLICE)/2_2_scan.hash flow/nsrm_slice/floorplan.py flow/pin_file.py flow/pins/nsrm_slice.pins" \
	  "$(SLICE)/2_3_floorplan.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/2_2_scan.odb STAGE_OUT=$(SLICE)/2_3_floorplan.odb \
	  PIN_FILE=flow/pins/nsrm_slice.pins $(OPENROAD_PYTHON) flow/nsrm_slice/floorplan.py

slice-pdn: slice-floorplan
	@$(STAGE) $(SLICE) 3_pdn "$(SLICE)/2_3_floorplan.hash flow/nsrm_slice/pdn.tcl" "$(SLICE)/3_pdn.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/2_3_floorplan.odb STAGE_OUT=$(SLICE)/3_pdn.odb \
	  $(OPENROAD) flow/nsrm_slice/pdn.tcl

# Global placement and scan stitching, with the checks that stop the flow.
# The chains stitched here by location hold the scan nets in placement, and
# are stitched again on the clock tree.
SLICE_SCAN_PLAN := core_clk:0:4
slice-global: slice-pdn
	@$(STAGE) $(SLICE) 4_1_global "$(SLICE)/3_pdn.hash flow/global_place.tcl $(PLACE_SCRIPTS) $(SLICE_SDC)" \
	  "$(SLICE)/4_1_global.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/3_pdn.odb STAGE_OUT=$(SLICE)/4_1_global.odb PLACE_DENSITY=0.6 \
	  $(OPENROAD) flow/global_place.tcl
	@$(STAGE) $(SLICE) 4_2_stitch "$(SLICE)/4_1_global.hash flow/scan_stitch.py" "$(SLICE)/4_2_stitch.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/4_1_global.odb STAGE_OUT=$(SLICE)/4_2_stitch.odb \
	  SCAN_PLAN=$(SLICE_SCAN_PLAN) SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' CHAIN_REPORT=$(SLICE)/scan_chains_placed.txt \
	  $(OPENROAD_PYTHON) flow/scan_stitch.py
	@$(STAGE) $(SLICE) 4_2_check "$(SLICE)/4_2_stitch.hash flow/check_global.tcl $(PLACE_SCRIPTS) $(SLICE_SDC)" "" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/4_2_stitch.odb $(OPENROAD) flow/check_global.tcl

slice-place: slice-global
	@$(STAGE) $(SLICE) 4_3_fanout "$(SLICE)/4_2_stitch.hash flow/fanout_tree.py" "$(SLICE)/4_3_fanout.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/4_2_stitch.odb STAGE_OUT=$(SLICE)/4_3_fanout.odb \
	  FANOUT_TREE_NETS=scan_en $(OPENROAD_PYTHON) flow/fanout_tree.py
	@$(STAGE) $(SLICE) 4_4_place "$(SLICE)/4_3_fanout.hash flow/place.tcl $(PLACE_SCRIPTS) $(SLICE_SDC)" \
	  "$(SLICE)/placed.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/4_3_fanout.odb STAGE_OUT=$(SLICE)/placed.odb MAX_UTILIZATION=60 \
	  $(OPENROAD) flow/place.tcl
	@$(STAGE) $(SLICE) 5_report "$(SLICE)/4_4_place.hash flow/report_place.tcl $(PLACE_SCRIPTS) $(SLICE_SDC)" \
	  "$(SLICE)/placed_timing.rpt" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/placed.odb $(OPENROAD) flow/report_place.tcl
	@$(STAGE) $(SLICE) 5_check "$(SLICE)/4_4_place.hash flow/check_global.tcl $(PLACE_SCRIPTS) $(SLICE_SDC)" "" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/placed.odb $(OPENROAD) flow/check_global.tcl
	@$(STAGE) $(SLICE) 5_congestion "$(SLICE)/4_4_place.hash flow/congestion.tcl flow/libs.tcl" \
	  "$(SLICE)/5_congestion.log" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/placed.odb STAGE_OUT=$(SLICE)/congestion.rpt \
	  $(OPENROAD) flow/congestion.tcl
	@$(STAGE) $(SLICE) 5_image "$(SLICE)/4_4_place.hash flow/image.tcl" "$(SLICE)/placed.png" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/placed.odb STAGE_OUT=$(SLICE)/placed.png IMAGE_RESOLUTION=0.08 \
	  $(OPENROAD) flow/image.tcl
	@grep -E "^(tns|wns)|utilization" $(SLICE)/5_report.log
	@grep -A12 "Final congestion report" $(SLICE)/5_congestion.log | tail -3

# Clock tree, the scan chains stitched again on it as at the top, then timing
# and hold repair at SS and FF
SLICE_CTS := $(SLICE)/4_4_place.hash flow/nsrm_slice/cts.tcl flow/corners.tcl flow/design_setup.tcl $(SLICE_SDC)
CLOCK_REPORT := flow/clock_report.tcl $(PLACE_SCRIPTS) $(SLICE_SDC)
HOLD_SCRIPTS := flow/hold_cells.tcl flow/cell_record.tcl flow/corners.tcl flow/design_setup.tcl

.PHONY: slice-cts slice-route slice-gds
slice-cts: slice-place
	@$(STAGE) $(SLICE) 7_1_cts "$(SLICE_CTS)" "$(SLICE)/clock_tree.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/placed.odb STAGE_OUT=$(SLICE)/clock_tree.odb \
	  $(OPENROAD) flow/nsrm_slice/cts.tcl
	@$(STAGE) $(SLICE) 7_1_stitch "$(SLICE)/7_1_cts.hash flow/scan_restitch.tcl flow/corners.tcl flow/design_setup.tcl $(SLICE_SDC)" \
	  "$(SLICE)/stitched.odb $(SLICE)/scan_chains.txt" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/clock_tree.odb STAGE_OUT=$(SLICE)/stitched.odb \
	  SCAN_PLAN=$(SLICE_SCAN_PLAN) SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' SCAN_ARRIVAL_WINDOW=6 LOCKUP_SHORTFALL=30 \
	  CHAIN_REPORT=$(SLICE)/scan_chains.txt $(OPENROAD) flow/scan_restitch.tcl
	@grep '^scan_restitch: \(chain\|lockup\|.* before lockups\)' $(SLICE)/7_1_stitch.log
	@$(STAGE) $(SLICE) 7_2_clock_ss "$(SLICE)/7_1_stitch.hash $(CLOCK_REPORT)" "$(SLICE)/cts_clock_SS.rpt" \
	  env $(SLICE_ENV) CORNER=SS PARASITICS=estimated STAGE_IN=$(SLICE)/stitched.odb STAGE_OUT=$(SLICE)/cts_clock_SS.rpt \
	  $(OPENROAD) flow/clock_report.tcl
	@$(STAGE) $(SLICE) 7_2_clock_ff "$(SLICE)/7_1_stitch.hash $(CLOCK_REPORT)" "$(SLICE)/cts_clock_FF.rpt" \
	  env $(SLICE_ENV) CORNER=FF PARASITICS=estimated STAGE_IN=$(SLICE)/stitched.odb STAGE_OUT=$(SLICE)/cts_clock_FF.rpt \
	  $(OPENROAD) flow/clock_report.tcl
	@$(STAGE) $(SLICE) 7_3_repair "$(SLICE)/7_1_stitch.hash flow/repair.tcl $(HOLD_SCRIPTS) $(SLICE_SDC)" "$(SLICE)/cts.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/stitched.odb STAGE_OUT=$(SLICE)/cts.odb REPAIR_LABEL=cts \
	  MAX_UTILIZATION=70 HOLD_MARGIN=8 $(OPENROAD) flow/repair.tcl
	@cat $(SLICE)/cts_clock_SS.rpt $(SLICE)/cts_clock_FF.rpt

# Global route with repair, detailed route, fill
slice-route: slice-cts
	@$(STAGE) $(SLICE) 8_1_global "$(SLICE)/7_3_repair.hash flow/global_route.tcl $(HOLD_SCRIPTS) $(SLICE_SDC)" \
	  "$(SLICE)/global_route.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/cts.odb STAGE_OUT=$(SLICE)/global_route.odb LAYER_ADJUSTMENT=0.25 \
	  MAX_UTILIZATION=70 HOLD_MARGIN=8 $(OPENROAD) flow/global_route.tcl
	@$(STAGE) $(SLICE) 8_2_detail "$(SLICE)/8_1_global.hash flow/detail_route.tcl" "$(SLICE)/routed.odb" \
	  env $(SLICE_ENV) THREADS=$(ROUTE_THREADS) STAGE_IN=$(SLICE)/global_route.odb STAGE_OUT=$(SLICE)/routed.odb \
	  DROUTE_END_ITER=10 $(ROUTE_OPENROAD) flow/detail_route.tcl
	@$(STAGE) $(SLICE) 8_2_eco "$(SLICE)/8_2_detail.hash flow/timing_eco.tcl flow/apply_swaps.tcl flow/corners.tcl flow/design_setup.tcl $(SLICE_SDC)" \
	  "$(SLICE)/routed_eco.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/routed.odb STAGE_OUT=$(SLICE)/routed_eco.odb SWAP_FILE=$(SLICE)/vt_eco_swaps.txt \
	  bash -c '$(OPENROAD) flow/timing_eco.tcl && $(OPENROAD) flow/apply_swaps.tcl'
	@grep '^vt_eco: .*WNS\|cells swapped' $(SLICE)/8_2_eco.log
	@$(STAGE) $(SLICE) 8_2_hold "$(SLICE)/8_2_eco.hash flow/hold_eco.tcl flow/hold_eco_route.py flow/libs.tcl $(HOLD_SCRIPTS) $(SLICE_SDC)" \
	  "$(SLICE)/routed_hold.odb" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/routed_eco.odb STAGE_OUT=$(SLICE)/routed_hold.odb \
	  HOLD_ECO_MARGIN=5 HOLD_ECO_PORT_MARGIN=15 HOLD_ECO_FILE=$(SLICE)/hold_eco_cells.txt ROUTE_THREADS=$(ROUTE_THREADS) DROUTE_END_ITER=10 \
	  bash -c '$(call HOLD_ECO,$(SLICE),$(OPENROAD),$(OPENROAD_PYTHON),)'
	@grep '^hold_eco: .*\(WNS\|endpoints\)\|router markers' $(SLICE)/8_2_hold.log
	@$(STAGE) $(SLICE) 8_3_fill "$(SLICE)/8_2_hold.hash flow/fill.tcl" "$(SLICE)/final.odb $(SLICE)/final.def" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/routed_hold.odb $(OPENROAD) flow/fill.tcl
	@$(STAGE) $(SLICE) 8_4_clock_ss "$(SLICE)/8_3_fill.hash $(CLOCK_REPORT)" "$(SLICE)/final_clock_SS.rpt" \
	  env $(SLICE_ENV) CORNER=SS PARASITICS=extracted STAGE_IN=$(SLICE)/final.odb \
	  STAGE_OUT=$(SLICE)/final_clock_SS.rpt $(OPENROAD) flow/clock_report.tcl
	@$(STAGE) $(SLICE) 8_4_clock_ff "$(SLICE)/8_3_fill.hash $(CLOCK_REPORT)" "$(SLICE)/final_clock_FF.rpt" \
	  env $(SLICE_ENV) CORNER=FF PARASITICS=extracted STAGE_IN=$(SLICE)/final.odb \
	  STAGE_OUT=$(SLICE)/final_clock_FF.rpt $(OPENROAD) flow/clock_report.tcl
	@$(STAGE) $(SLICE) 8_5_image "$(SLICE)/8_3_fill.hash flow/image.tcl" "$(SLICE)/routed.png" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/final.odb STAGE_OUT=$(SLICE)/routed.png IMAGE_RESOLUTION=0.08 \
	  $(OPENROAD) flow/image.tcl
	@cat $(SLICE)/final_clock_SS.rpt $(SLICE)/final_clock_FF.rpt

slice-gds: slice-route
	@$(STAGE) $(SLICE) 8_6_gds "$(SLICE)/8_3_fill.hash flow/stream.sh" "$(SLICE)/final.gds" \
	  flow/stream.sh $(SLICE) nsrm_slice "$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(SRAMS)))" ""

# The top reads the routed slice as a macro: its abstract, and timing models
# written from the views mode of the constraints, one corner a session.
SLICE_VIEW_INPUTS := $(SLICE)/8_3_fill.hash flow/abstract.tcl $(PLACE_SCRIPTS) $(SLICE_SDC)

.PHONY: slice-abstract
slice-abstract: slice-gds
	@$(STAGE) $(SLICE) 9_lef "$(SLICE)/8_3_fill.hash flow/abstract.tcl" "$(SLICE)/nsrm_slice.lef" \
	  env $(SLICE_ENV) STAGE_IN=$(SLICE)/final.odb STAGE_OUT=$(SLICE)/nsrm_slice.lef VIEW=lef \
	  $(OPENROAD) flow/abstract.tcl
	@$(STAGE) $(SLICE) 9_lib_ss "$(SLICE_VIEW_INPUTS)" "$(SLICE)/nsrm_slice_SS.lib" \
	  env $(SLICE_ENV) SDC_MODE=views CORNER=SS STAGE_IN=$(SLICE)/final.odb \
	  STAGE_OUT=$(SLICE)/nsrm_slice_SS.lib VIEW=lib $(OPENROAD) flow/abstract.tcl
	@$(STAGE) $(SLICE) 9_lib_tt "$(SLICE_VIEW_INPUTS)" "$(SLICE)/nsrm_slice_TT.lib" \
	  env $(SLICE_ENV) SDC_MODE=views CORNER=TT STAGE_IN=$(SLICE)/final.odb \
	  STAGE_OUT=$(SLICE)/nsrm_slice_TT.lib VIEW=lib $(OPENROAD) flow/abstract.tcl
	@$(STAGE) $(SLICE) 9_lib_ff "$(SLICE_VIEW_INPUTS)" "$(SLICE)/nsrm_slice_FF.lib" \
	  env $(SLICE_ENV) SDC_MODE=views CORNER=FF STAGE_IN=$(SLICE)/final.odb \
	  STAGE_OUT=$(SLICE)/nsrm_slice_FF.lib VIEW=lib $(OPENROAD) flow/abstract.tcl

# Top
TOP := $(BUILD)/nsrm_top
# The top runs once the slice is built, mostly alone, on threads of its own
TOP_THREADS := 8
TOP_ROUTE_THREADS := 12
TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_OPENROAD_PYTHON := openroad -python -no_splash -threads $(TOP_THREADS) -exit
TOP_ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit
TOP_SDC ?= sdc/nsrm_top.sdc
TOP_ENV = $(COMMON_ENV) DESIGN=nsrm_top LEVEL_DIR=$(TOP) SRAMS= \
  BLOCK_LEFS=$(SLICE)/nsrm_slice.lef BLOCK_LIBS=$(SLICE)/nsrm_slice_SS.lib \
  SDC_FILE=$(TOP_SDC) SDC_MODE=flow TOP_ROUTING_LAYER=M7 THREADS=$(TOP_THREADS)
SLICE_VIEWS := $(SLICE)/9_lef.hash $(SLICE)/9_lib_ss.hash

.PHONY: top-synth top-floorplan top-pdn top-global top-place
top-synth:
	@$(STAGE) $(TOP) 1_synth "$(TOP_RTL) flow/synth.tcl" "$(TOP)/synth.v" \
	  env $(SYNTH_ENV) DESIGN=nsrm_top LEVEL_DIR=$(TOP) RTL_FILES='$(TOP_RTL)' BLACKBOXES=nsrm_slice \
	  yosys -c flow/synth.tcl
	@python3 flow/cell_count.py $(TOP)/synth_stat.json nsrm_top | tee $(TOP)/synth_cells.txt

top-floorplan: top-synth slice-abstract
	@$(STAGE) $(TOP) 2_1_init "$(TOP)/1_synth.hash $(SLICE_VIEWS) $(INIT_SCRIPTS) $(TOP_SDC)" \
	  "$(TOP)/2_1_init.odb" \
	  env $(TOP_ENV) STAGE_OUT=$(TOP)/2_1_init.odb $(TOP_OPENROAD) flow/init.tcl
	@$(STAGE) $(TOP) 2_2_scan "$(TOP)/2_1_init.hash flow/scan_swap.py" "$(TOP)/2_2_scan.odb" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/2_1_init.odb STAGE_OUT=$(TOP)/2_2_scan.odb \
	  $(TOP_OPENROAD_PYTHON) flow/scan_swap.py
	@$(STAGE) $(TOP) 2_3_floorplan \
	  "$(TOP)/2_2_scan.hash flow/nsrm_top/floorplan.py flow/pin_file.py flow/pins/nsrm_top.pins" \
	  "$(TOP)/2_3_floorplan.odb" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/2_2_scan.odb STAGE_OUT=$(TOP)/2_3_floorplan.odb \
	  PIN_FILE=flow/pins/nsrm_top.pins $(TOP_OPENROAD_PYTHON) flow/nsrm_top/floorplan.py

top-pdn: top-floorplan
	@$(STAGE) $(TOP) 3_pdn "$(TOP)/2_3_floorplan.hash flow/nsrm_top/pdn.tcl" "$(TOP)/3_pdn.odb" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/2_3_floorplan.odb STAGE_OUT=$(TOP)/3_pdn.odb \
	  $(TOP_OPENROAD) flow/nsrm_top/pdn.tcl

# Global placement and scan stitching, with the checks that stop the flow.
# The chains stitched here by location hold the scan nets in placement, and
# are stitched again on the clock tree.
TOP_SCAN_PLAN := core_clk:0:4,reg_clk:4:1
top-global: top-pdn
	@$(STAGE) $(TOP) 4_1_global "$(TOP)/3_pdn.hash flow/global_place.tcl $(PLACE_SCRIPTS) $(TOP_SDC)" \
	  "$(TOP)/4_1_global.odb" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/3_pdn.odb STAGE_OUT=$(TOP)/4_1_global.odb PLACE_DENSITY=0.6 \
	  $(TOP_OPENROAD) flow/global_place.tcl
	@$(STAGE) $(TOP) 4_2_stitch "$(TOP)/4_1_global.hash flow/scan_stitch.py" "$(TOP)/4_2_stitch.odb" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/4_1_global.odb STAGE_OUT=$(TOP)/4_2_stitch.odb \
	  SCAN_PLAN=$(TOP_SCAN_PLAN) SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' \
	  CHAIN_REPORT=$(TOP)/scan_chains_placed.txt $(TOP_OPENROAD_PYTHON) flow/scan_stitch.py
	@$(STAGE) $(TOP) 4_2_gate "$(TOP)/4_2_stitch.hash flow/nsrm_top/scan_gate.py" "$(TOP)/4_2_gate.odb" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/4_2_stitch.odb STAGE_OUT=$(TOP)/4_2_gate.odb TOP_CHAINS=5 \
	  $(TOP_OPENROAD_PYTHON) flow/nsrm_top/scan_gate.py
	@$(STAGE) $(TOP) 4_2_check "$(TOP)/4_2_gate.hash flow/check_global.tcl $(PLACE_SCRIPTS) $(TOP_SDC)" "" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/4_2_gate.odb $(TOP_OPENROAD) flow/check_global.tcl

top-place: top-global
	@$(STAGE) $(TOP) 4_3_fanout "$(TOP)/4_2_gate.hash flow/fanout_tree.py" "$(TOP)/4_3_fanout.odb" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/4_2_gate.odb STAGE_OUT=$(TOP)/4_3_fanout.odb \
	  FANOUT_TREE_NETS='scan_en scan_mode' REPEATED_NETS=scan_mode $(TOP_OPENROAD_PYTHON) flow/fanout_tree.py
	@$(STAGE) $(TOP) 4_4_place "$(TOP)/4_3_fanout.hash flow/place.tcl $(PLACE_SCRIPTS) $(TOP_SDC)" \
	  "$(TOP)/placed.odb" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/4_3_fanout.odb STAGE_OUT=$(TOP)/placed.odb MAX_UTILIZATION=90 \
	  $(TOP_OPENROAD) flow/place.tcl
	@$(STAGE) $(TOP) 5_report "$(TOP)/4_4_place.hash flow/report_place.tcl $(PLACE_SCRIPTS) $(TOP_SDC)" \
	  "$(TOP)/placed_timing.rpt" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/placed.odb $(TOP_OPENROAD) flow/report_place.tcl
	@$(STAGE) $(TOP) 5_check "$(TOP)/4_4_place.hash flow/check_global.tcl $(PLACE_SCRIPTS) $(TOP_SDC)" "" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/placed.odb $(TOP_OPENROAD) flow/check_global.tcl
	@$(STAGE) $(TOP) 5_congestion "$(TOP)/4_4_place.hash flow/congestion.tcl flow/libs.tcl" \
	  "$(TOP)/5_congestion.log" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/placed.odb STAGE_OUT=$(TOP)/congestion.rpt \
	  $(TOP_OPENROAD) flow/congestion.tcl
	@$(STAGE) $(TOP) 5_image "$(TOP)/4_4_place.hash flow/image.tcl" "$(TOP)/placed.png" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/placed.odb STAGE_OUT=$(TOP)/placed.png IMAGE_RESOLUTION=0.25 \
	  $(TOP_OPENROAD) flow/image.tcl
	@grep -E "^(tns|wns)|utilization" $(TOP)/5_report.log
	@grep -A13 "Final congestion report" $(TOP)/5_congestion.log | tail -3

# Clock tree, balanced at SS and FF against the slice's own insertion, its
# figures at SS and FF, the scan chains stitched again on it, then timing and
# hold repair at both corners. SLICE_CLOCK_LEAD is how much later the slice's
# own clock report read its registers than flat timing of release 1.0 did.
TOP_BLOCK_LIBS = BLOCK_LIBS_SS=$(SLICE)/nsrm_slice_SS.lib BLOCK_LIBS_FF=$(SLICE)/nsrm_slice_FF.lib
TOP_VIEWS := $(SLICE)/9_lef.hash $(SLICE)/9_lib_ss.hash $(SLICE)/9_lib_ff.hash
SLICE_CLOCK := $(SLICE)/8_4_clock_ss.hash $(SLICE)/8_4_clock_ff.hash
TOP_CLOCK_REPORT := flow/nsrm_top/clock_report.tcl $(PLACE_SCRIPTS) $(TOP_SDC)
TOP_CLOCK_SS = CORNER=SS BLOCK_CLOCK_REPORT=$(SLICE)/final_clock_SS.rpt
TOP_CLOCK_FF = CORNER=FF BLOCK_LIBS=$(SLICE)/nsrm_slice_FF.lib BLOCK_CLOCK_REPORT=$(SLICE)/final_clock_FF.rpt
TOP_TREE = BLOCK_CLOCK_REPORT_SS=$(SLICE)/final_clock_SS.rpt BLOCK_CLOCK_REPORT_FF=$(SLICE)/final_clock_FF.rpt \
  SLICE_CLOCK_LEAD='SS 18.9 FF 6.6' TRUNK_FF_WEIGHT=0.3 \
  DIRECT_GATES='u_event_router.g_station*.u_gate.u_icg u_dispatch.g_station*.u_gate.u_icg u_completion_buffer.g_return*.u_gate.u_icg \
  u_command_skid.u_out_gate.u_icg u_command_skid.u_skid_gate.u_icg'
TOP_HOLD_SCRIPTS := $(HOLD_SCRIPTS) $(TOP_SDC)
# Long nets from the strip to the channel between the rows cross the slices on
# M7, and their routes vary from run to run: some came out of routing with
# twice the slew that repair at placement had seen. A cap on wire length and a
# margin keep them clear of the limit.
TOP_REPAIR_DESIGN := -slew_margin 20 -cap_margin 20 -max_wire_length 100

.PHONY: top-cts top-route top-gds
top-cts: top-place
	@$(STAGE) $(TOP) 7_1_cts "$(TOP)/4_4_place.hash $(TOP_VIEWS) $(SLICE_CLOCK) flow/nsrm_top/cts.tcl flow/corners.tcl $(PLACE_SCRIPTS) $(TOP_SDC)" \
	  "$(TOP)/clock_tree.odb" \
	  env $(TOP_ENV) $(TOP_BLOCK_LIBS) $(TOP_TREE) STAGE_IN=$(TOP)/placed.odb LAYER_ADJUSTMENT=0.25 \
	  STAGE_OUT=$(TOP)/clock_tree.odb $(TOP_OPENROAD) flow/nsrm_top/cts.tcl
	@$(STAGE) $(TOP) 7_1_stitch "$(TOP)/7_1_cts.hash flow/scan_restitch.tcl flow/corners.tcl flow/design_setup.tcl $(TOP_SDC)" \
	  "$(TOP)/stitched.odb $(TOP)/scan_chains.txt" \
	  env $(TOP_ENV) $(TOP_BLOCK_LIBS) STAGE_IN=$(TOP)/clock_tree.odb STAGE_OUT=$(TOP)/stitched.odb \
	  SCAN_PLAN=$(TOP_SCAN_PLAN) SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' SCAN_ARRIVAL_WINDOW=6 LOCKUP_SHORTFALL=30 \
	  CHAIN_REPORT=$(TOP)/scan_chains.txt $(TOP_OPENROAD) flow/scan_restitch.tcl
	@grep '^scan_restitch: \(chain\|lockup\|.* before lockups\)' $(TOP)/7_1_stitch.log
	@$(STAGE) $(TOP) 7_2_clock_ss "$(TOP)/7_1_stitch.hash $(TOP_CLOCK_REPORT)" "$(TOP)/tree_clock_SS.rpt" \
	  env $(TOP_ENV) $(TOP_CLOCK_SS) PARASITICS=global LAYER_ADJUSTMENT=0.25 STAGE_IN=$(TOP)/stitched.odb \
	  STAGE_OUT=$(TOP)/tree_clock_SS.rpt $(TOP_OPENROAD) flow/nsrm_top/clock_report.tcl
	@$(STAGE) $(TOP) 7_2_clock_ff "$(TOP)/7_1_stitch.hash $(TOP_CLOCK_REPORT)" "$(TOP)/tree_clock_FF.rpt" \
	  env $(TOP_ENV) $(TOP_CLOCK_FF) PARASITICS=global LAYER_ADJUSTMENT=0.25 STAGE_IN=$(TOP)/stitched.odb \
	  STAGE_OUT=$(TOP)/tree_clock_FF.rpt $(TOP_OPENROAD) flow/nsrm_top/clock_report.tcl
	@$(STAGE) $(TOP) 7_3_repair "$(TOP)/7_1_stitch.hash flow/repair.tcl $(TOP_HOLD_SCRIPTS)" \
	  "$(TOP)/cts.odb" \
	  env $(TOP_ENV) $(TOP_BLOCK_LIBS) STAGE_IN=$(TOP)/stitched.odb STAGE_OUT=$(TOP)/cts.odb \
	  REPAIR_LABEL=repair REPAIR_DESIGN='$(TOP_REPAIR_DESIGN)' \
	  MAX_UTILIZATION=90 HOLD_MARGIN=8 $(TOP_OPENROAD) flow/repair.tcl
	@$(STAGE) $(TOP) 7_4_clock_ss "$(TOP)/7_3_repair.hash $(TOP_CLOCK_REPORT)" "$(TOP)/cts_clock_SS.rpt" \
	  env $(TOP_ENV) $(TOP_CLOCK_SS) PARASITICS=global LAYER_ADJUSTMENT=0.25 STAGE_IN=$(TOP)/cts.odb \
	  STAGE_OUT=$(TOP)/cts_clock_SS.rpt $(TOP_OPENROAD) flow/nsrm_top/clock_report.tcl
	@$(STAGE) $(TOP) 7_4_clock_ff "$(TOP)/7_3_repair.hash $(TOP_CLOCK_REPORT)" "$(TOP)/cts_clock_FF.rpt" \
	  env $(TOP_ENV) $(TOP_CLOCK_FF) PARASITICS=global LAYER_ADJUSTMENT=0.25 STAGE_IN=$(TOP)/cts.odb \
	  STAGE_OUT=$(TOP)/cts_clock_FF.rpt $(TOP_OPENROAD) flow/nsrm_top/clock_report.tcl
	@cat $(TOP)/cts_clock_SS.rpt $(TOP)/cts_clock_FF.rpt

# Global route with repair, detailed route, the slew, timing and hold ECOs,
# fill. The slew ECO (flow/slew_eco.tcl) reads the routed wires: it resizes
# the drivers of clock nets with a pin over the limit at TT less its margin,
# and puts signal nets whose wire takes a pin over the Liberty limit less its
# margin at SS on a wider rule; the hold ECO's router routes their nets.
top-route: top-cts
	@$(STAGE) $(TOP) 8_1_global "$(TOP)/7_3_repair.hash flow/global_route.tcl $(TOP_HOLD_SCRIPTS)" \
	  "$(TOP)/global_route.odb" \
	  env $(TOP_ENV) $(TOP_BLOCK_LIBS) STAGE_IN=$(TOP)/cts.odb STAGE_OUT=$(TOP)/global_route.odb LAYER_ADJUSTMENT=0.25 \
	  MAX_UTILIZATION=90 HOLD_MARGIN=12 $(TOP_OPENROAD) flow/global_route.tcl
	@$(STAGE) $(TOP) 8_1_clock_ss "$(TOP)/8_1_global.hash $(TOP_CLOCK_REPORT)" "$(TOP)/global_clock_SS.rpt" \
	  env $(TOP_ENV) $(TOP_CLOCK_SS) PARASITICS=global STAGE_IN=$(TOP)/global_route.odb \
	  STAGE_OUT=$(TOP)/global_clock_SS.rpt $(TOP_OPENROAD) flow/nsrm_top/clock_report.tcl
	@$(STAGE) $(TOP) 8_1_clock_ff "$(TOP)/8_1_global.hash $(TOP_CLOCK_REPORT)" "$(TOP)/global_clock_FF.rpt" \
	  env $(TOP_ENV) $(TOP_CLOCK_FF) PARASITICS=global STAGE_IN=$(TOP)/global_route.odb \
	  STAGE_OUT=$(TOP)/global_clock_FF.rpt $(TOP_OPENROAD) flow/nsrm_top/clock_report.tcl
	@cat $(TOP)/global_clock_SS.rpt $(TOP)/global_clock_FF.rpt
	@$(STAGE) $(TOP) 8_2_detail "$(TOP)/8_1_global.hash flow/detail_route.tcl" "$(TOP)/routed.odb" \
	  env $(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) STAGE_IN=$(TOP)/global_route.odb STAGE_OUT=$(TOP)/routed.odb \
	  DROUTE_END_ITER=10 $(TOP_ROUTE_OPENROAD) flow/detail_route.tcl
	@$(STAGE) $(TOP) 8_2_slew "$(TOP)/8_2_detail.hash $(SLICE)/9_lib_tt.hash flow/slew_eco.tcl flow/hold_eco_route.py flow/libs.tcl $(TOP_HOLD_SCRIPTS)" \
	  "$(TOP)/routed_slew.odb" \
	  env $(TOP_ENV) $(TOP_BLOCK_LIBS) STAGE_IN=$(TOP)/routed.odb STAGE_OUT=$(TOP)/routed_slew.odb SLEW_ECO_DIR=$(TOP)/slew_eco \
	  CLOCK_SLEW_LIMIT=60 CLOCK_SLEW_MARGIN=3 SIGNAL_SLEW_LIMIT=320 SIGNAL_SLEW_MARGIN=10 SIGNAL_SLEW_BUFFER=BUFx12f_ASAP7_75t_L \
	  ROUTE_THREADS=$(TOP_ROUTE_THREADS) DROUTE_END_ITER=10 \
	  bash -c 'rm -f $(TOP)/routed_slew.odb && \
	    SLEW_ECO_STEP=clock CORNER=TT BLOCK_LIBS=$(SLICE)/nsrm_slice_TT.lib $(TOP_OPENROAD) flow/slew_eco.tcl && \
	    SLEW_ECO_STEP=signal CORNER=SS $(TOP_OPENROAD) flow/slew_eco.tcl && \
	    SLEW_ECO_STEP=place $(TOP_OPENROAD) flow/slew_eco.tcl && \
	    for round in 1 2 3 4 5 6; do test -f $(TOP)/routed_slew.odb && break; \
	    HOLD_ECO_STEP=route LEVEL_DIR=$(TOP)/slew_eco $(TOP_OPENROAD_PYTHON) flow/hold_eco_route.py || exit 1; done && \
	    test -f $(TOP)/routed_slew.odb'
	@grep '^slew_eco: \(round\|.* to resize\|.* to widen\|left\|wide\)\|router markers' $(TOP)/8_2_slew.log
	@$(STAGE) $(TOP) 8_2_eco "$(TOP)/8_2_slew.hash flow/timing_eco.tcl flow/apply_swaps.tcl flow/corners.tcl flow/design_setup.tcl $(TOP_SDC)" \
	  "$(TOP)/routed_eco.odb" \
	  env $(TOP_ENV) $(TOP_BLOCK_LIBS) STAGE_IN=$(TOP)/routed_slew.odb STAGE_OUT=$(TOP)/routed_eco.odb SWAP_FILE=$(TOP)/vt_eco_swaps.txt \
	  bash -c '$(TOP_OPENROAD) flow/timing_eco.tcl && $(TOP_OPENROAD) flow/apply_swaps.tcl'
	@grep '^vt_eco: .*WNS\|cells swapped' $(TOP)/8_2_eco.log
	@$(STAGE) $(TOP) 8_2_hold "$(TOP)/8_2_eco.hash flow/hold_eco.tcl flow/hold_eco_route.py flow/libs.tcl $(TOP_HOLD_SCRIPTS)" \
	  "$(TOP)/routed_hold.odb" \
	  env $(TOP_ENV) $(TOP_BLOCK_LIBS) STAGE_IN=$(TOP)/routed_eco.odb STAGE_OUT=$(TOP)/routed_hold.odb \
	  HOLD_ECO_MARGIN=5 HOLD_ECO_PORT_MARGIN=15 HOLD_ECO_FILE=$(TOP)/hold_eco_cells.txt ROUTE_THREADS=$(TOP_ROUTE_THREADS) DROUTE_END_ITER=10 \
	  bash -c '$(call HOLD_ECO,$(TOP),$(TOP_OPENROAD),$(TOP_OPENROAD_PYTHON),BLOCK_LIBS=$(SLICE)/nsrm_slice_$$corner.lib)'
	@grep '^hold_eco: .*\(WNS\|endpoints\)\|router markers' $(TOP)/8_2_hold.log
	@$(STAGE) $(TOP) 8_3_fill "$(TOP)/8_2_hold.hash flow/fill.tcl" "$(TOP)/final.odb $(TOP)/final.def" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/routed_hold.odb $(TOP_OPENROAD) flow/fill.tcl
	@$(STAGE) $(TOP) 8_4_clock_ss "$(TOP)/8_3_fill.hash $(TOP_CLOCK_REPORT)" "$(TOP)/final_clock_SS.rpt" \
	  env $(TOP_ENV) $(TOP_CLOCK_SS) PARASITICS=extracted STAGE_IN=$(TOP)/final.odb \
	  STAGE_OUT=$(TOP)/final_clock_SS.rpt $(TOP_OPENROAD) flow/nsrm_top/clock_report.tcl
	@$(STAGE) $(TOP) 8_4_clock_ff "$(TOP)/8_3_fill.hash $(TOP_CLOCK_REPORT)" "$(TOP)/final_clock_FF.rpt" \
	  env $(TOP_ENV) $(TOP_CLOCK_FF) PARASITICS=extracted STAGE_IN=$(TOP)/final.odb \
	  STAGE_OUT=$(TOP)/final_clock_FF.rpt $(TOP_OPENROAD) flow/nsrm_top/clock_report.tcl
	@$(STAGE) $(TOP) 8_5_image "$(TOP)/8_3_fill.hash flow/image.tcl" "$(TOP)/routed.png" \
	  env $(TOP_ENV) STAGE_IN=$(TOP)/final.odb STAGE_OUT=$(TOP)/routed.png IMAGE_RESOLUTION=0.25 \
	  $(TOP_OPENROAD) flow/image.tcl
	@cat $(TOP)/final_clock_SS.rpt $(TOP)/final_clock_FF.rpt

top-gds: top-route slice-gds
	@$(STAGE) $(TOP) 8_6_gds "$(TOP)/8_3_fill.hash $(SLICE)/8_6_gds.hash flow/stream.sh" "$(TOP)/final.gds" \
	  flow/stream.sh $(TOP) nsrm_top $(SLICE)/nsrm_slice.lef $(SLICE)/final.gds

# Hold cells by path class, from the flow's records of inserted cells
.PHONY: top-hold-report
top-hold-report: top-route
	$(OPENROAD_PYTHON) scripts/hold_report.py --top-database $(TOP)/final.odb --top-inserted $(TOP)/inserted \
	  --top-labels repair_hold global_route_hold hold_eco --block-database $(SLICE)/final.odb \
	  --block-inserted $(SLICE)/inserted --out $(TOP)/hold_classes.txt --cells $(TOP)/hold_cells.txt \
	  --block-cells $(TOP)/slice_hold_cells.txt

# Delay per um2 of the hold-repair candidates, from the kit's Liberty
.PHONY: delay-cells
delay-cells:
	DELAY_CELLS_FILE=runs/delay_cells.txt $(OPENROAD) scripts/delay_cells.tcl

# Hand-off views of both levels, gathered from the builds
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: slice-abstract top-gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/nsrm_slice $(HANDOFF)/nsrm_top
	cp $(SLICE)/final.gds $(HANDOFF)/nsrm_slice/nsrm_slice.gds
	cp $(TOP)/final.gds $(HANDOFF)/nsrm_top/nsrm_top.gds
	python3 scripts/check_gds.py --top-gds $(HANDOFF)/nsrm_top/nsrm_top.gds \
	  --block-gds $(HANDOFF)/nsrm_slice/nsrm_slice.gds --top nsrm_top --block nsrm_slice --instances 8
	cp $(SLICE)/nsrm_slice.lef $(HANDOFF)/nsrm_slice/
	for corner in SS TT FF; do \
	  sed '1i /* Written by make handoff. Timing through the SRAMs rests on their typical-only views and is an estimate at this corner. */' \
	    $(SLICE)/nsrm_slice_$$corner.lib > $(HANDOFF)/nsrm_slice/nsrm_slice_$$corner.lib; \
	done
	cp $(SLICE)/final.v $(HANDOFF)/nsrm_slice/nsrm_slice.v
	cp $(SLICE)/final_SS.spef $(HANDOFF)/nsrm_slice/nsrm_slice_SS.spef
	cp $(SLICE)/final_FF.spef $(HANDOFF)/nsrm_slice/nsrm_slice_FF.spef
	cp $(TOP)/final.v $(HANDOFF)/nsrm_top/nsrm_top.v
	cp $(TOP)/final_SS.spef $(HANDOFF)/nsrm_top/nsrm_top_SS.spef
	cp $(TOP)/final_FF.spef $(HANDOFF)/nsrm_top/nsrm_top_FF.spef
	for mode in func shift; do \
	  env $(SLICE_ENV) python3 scripts/handoff_sdc.py --design nsrm_slice --mode $$mode --sdc $(SLICE_SDC) \
	    --database $(SLICE)/final.odb --spef $(SLICE)/final_SS.spef --netlist $(SLICE)/final.v \
	    --out $(HANDOFF)/nsrm_slice/nsrm_slice_$$mode.sdc; \
	  env $(TOP_ENV) python3 scripts/handoff_sdc.py --design nsrm_top --mode $$mode --sdc $(TOP_SDC) \
	    --database $(TOP)/final.odb --spef $(TOP)/final_SS.spef --netlist $(TOP)/final.v \
	    --block-libs $(HANDOFF)/nsrm_slice/nsrm_slice_SS.lib --out $(HANDOFF)/nsrm_top/nsrm_top_$$mode.sdc; \
	done
	cp flow/pins/nsrm_slice.pins $(SLICE)/scan_chains.txt $(HANDOFF)/nsrm_slice/
	cp flow/pins/nsrm_top.pins $(TOP)/scan_chains.txt $(HANDOFF)/nsrm_top/
	$(OPENROAD_PYTHON) scripts/pin_table.py $(TOP)/final.odb --out $(HANDOFF)/nsrm_top/north_pins.rst \
	  --doc doc/integration.rst
	cp doc/integration.rst $(HANDOFF)/
	report=0; $(MAKE) --no-print-directory -o top-route clock-report || report=$$?; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST; exit $$report

# Insertion per instance, skew and hold-buffer area, measured flat on both
# routed levels with the flow's records of inserted cells
.PHONY: clock-report
clock-report: top-route
	mkdir -p $(HANDOFF)/clock
	$(OPENROAD_PYTHON) scripts/clock_report.py --sdc $(TOP_SDC) \
	  --top-netlist $(TOP)/final.v --block-netlist $(SLICE)/final.v \
	  --top-spef SS=$(TOP)/final_SS.spef --top-spef FF=$(TOP)/final_FF.spef \
	  --block-spef SS=$(SLICE)/final_SS.spef --block-spef FF=$(SLICE)/final_FF.spef \
	  --top-database $(TOP)/final.odb --block-database $(SLICE)/final.odb \
	  --top-inserted $(TOP)/inserted --block-inserted $(SLICE)/inserted --out $(HANDOFF)/clock

# Pin files, regenerated only when a port list changes
.PHONY: pins
pins:
	python3 flow/pins/make_pins.py nsrm_slice $(SLICE_RTL) > $(BUILD)/nsrm_slice.pins
	python3 flow/pins/make_pins.py nsrm_top $(TOP_RTL) > $(BUILD)/nsrm_top.pins
	mv $(BUILD)/nsrm_slice.pins $(BUILD)/nsrm_top.pins flow/pins/

.PHONY: flow-clean
flow-clean:
	rm -rf $(SLICE) $(TOP)

# Reference model, bench cases and bench
.PHONY: cases model-test bench
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -p no:cacheprovider -q model/tests

bench:
	bash scripts/run_bench.sh --all --bind

# Sign-off
# Both levels are rebuilt by make (scripts/signoff.py calls it): the slice
# first, then the top, while the sign-off command judges the slice. The
# command then judges the top, and the own checks run on what those runs wrote
# (build/signoff), four at a time, beside the top's run once its routing check
# has ended. As with the command, the target fails only
# on a miss that signoff/pending does not list. release is the same run with
# the command's release bars, under which nothing may be open.
.PHONY: signoff release signoff-own signoff-bad-inputs
signoff:
	python3 scripts/signoff.py all --build --rtl $(TOP_RTL)

release:
	python3 scripts/signoff.py all --build --release --rtl $(TOP_RTL)

# The own checks alone, on the last sign-off runs
signoff-own:
	python3 scripts/signoff.py own --rtl $(TOP_RTL)

# Each own check on its kept bad input in tests/cases, which it must reject
signoff-bad-inputs:
	python3 scripts/signoff.py bad-inputs --rtl $(TOP_RTL)
