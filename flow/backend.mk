# ============================================================================
# backend.mk : scan stitching, clock tree, routing, finish, ECO and views
# ============================================================================

BACKEND_LOG_DIR := $(RESULT_DIR)/logs
PLACED_ODB      ?= $(RESULT_DIR)/placed.odb
export PLACED_ODB

# Timing views from the tree on: SS and FF, RVT and LVT, macros typical
export BACKEND_SS_LIBS := $(foreach lib,$(SS_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib)))
export BACKEND_FF_LIBS := $(foreach lib,$(FF_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib)))

# Clock wires are estimated on the layer that carries the tree
export CLOCK_WIRE_LAYER := M5

# ============================================================================
# Scan stitching
# ============================================================================
export SCAN_CHAINS      := 8
export SCAN_LOCKUP_CELL := DLLx1_ASAP7_75t_R
# Chain whose tail holds the apb_clk flops behind the lockup latch
export SCAN_APB_CHAIN   := 2
export SCAN_PLACED_CHAIN_FILE := $(RESULT_DIR)/scan_chains_placed.txt
export SCAN_CHAIN_FILE  := $(RESULT_DIR)/scan_chains.txt

scan_stitch_SETTINGS = $(SCAN_CHAINS) $(SCAN_APB_CHAIN) $(SCAN_LOCKUP_CELL) $(BUFFER_CELL) $(BACKEND_SS_LIBS) $(BACKEND_FF_LIBS) \
                       $(CLOCK_WIRE_LAYER)

$(STAMP_DIR)/scan_stitch.stamp: $(PLACED_ODB) $(FUNC_SDC) flow/scan_stitch.tcl flow/common_be.tcl

$(RESULT_DIR)/scan_stitch.odb: $(STAMP_DIR)/scan_stitch.stamp
	@mkdir -p $(BACKEND_LOG_DIR)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/scan_stitch.log

$(SCAN_PLACED_CHAIN_FILE): $(RESULT_DIR)/scan_stitch.odb

scan_stitch: $(RESULT_DIR)/scan_stitch.odb

.PHONY: scan_stitch

# ============================================================================
# Clock tree and repair
# ============================================================================
export CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER      := BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE     := 20
export CTS_CLUSTER_DIAMETER := 40

# Gate of each bank macro, in place of the RTL's x1, and the driver of a
# macro clocked from the root
export MACRO_GATE_CELL      := ICGx8DC_ASAP7_75t_R
export MACRO_CLOCK_BUFFER   := BUFx16f_ASAP7_75t_L

# Delay ahead of the APB tree's root: the cell, how close to the core tree's
# mean arrival at SS (ps), and the most buffers the chain may take
export CTS_ROOT_DELAY_CELL     := BUFx4_ASAP7_75t_L
export APB_LATENCY_TOLERANCE   := 10
export APB_LATENCY_MAX_BUFFERS := 40

# Chains are reordered once the tree is built. A stitch's capture flop is
# clocked at most this many ps after its launch flop at FF.
export SCAN_ORDER_WINDOW := 2.0

# Clock buffers ahead of a register that misses setup: the most for one
# register, and the delay (ps) that one is reckoned to add
export USEFUL_SKEW_MAX  := 2
export USEFUL_SKEW_STEP := 20

# The buffer at each port that is not a clock
export PORT_BUFFER_CELL := BUFx4_ASAP7_75t_R

# Margins of every repair after the tree, in ps. Route-ndr lost 35 ps of
# setup on the intake's ty paths and 8 ps of hold on macro write data from
# global route to the extracted layout.
export BACKEND_SETUP_MARGIN := 30
export BACKEND_HOLD_MARGIN  := 12

# Delay cells that hold repair may use. Synthesis and every other repair
# keep them barred by DONT_USE_CELLS.
export HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

cts_SETTINGS = $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(MACRO_GATE_CELL) $(MACRO_CLOCK_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
               $(CTS_ROOT_DELAY_CELL) $(APB_LATENCY_TOLERANCE) $(APB_LATENCY_MAX_BUFFERS) $(PORT_BUFFER_CELL) \
               $(USEFUL_SKEW_MAX) $(USEFUL_SKEW_STEP) $(SCAN_ORDER_WINDOW) \
               $(BACKEND_SETUP_MARGIN) $(BACKEND_HOLD_MARGIN) $(BACKEND_SS_LIBS) $(BACKEND_FF_LIBS) \
               $(CLOCK_WIRE_LAYER) $(DONT_USE_CELLS) $(HOLD_DELAY_CELLS)

$(STAMP_DIR)/cts.stamp: $(RESULT_DIR)/scan_stitch.odb $(SCAN_PLACED_CHAIN_FILE) $(FUNC_SDC) flow/cts.tcl \
                        flow/scan_order.tcl flow/common_be.tcl

$(RESULT_DIR)/cts.odb: $(STAMP_DIR)/cts.stamp
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/cts.log

$(SCAN_CHAIN_FILE): $(RESULT_DIR)/cts.odb

cts: $(RESULT_DIR)/cts.odb

.PHONY: cts

# ============================================================================
# Global route
# ============================================================================
# Signals from M2, clocks from M4, both up to M7. Pins are reached on M1.
export SIGNAL_LAYERS         := M2-$(MAX_ROUTING_LAYER)
export CLOCK_LAYERS          := M4-$(MAX_ROUTING_LAYER)
# Capacity held back from global route, by layer. M2 and M3 carry the pin
# escapes of dense logic and are held back most, which leaves detailed route
# room to resolve them.
export ROUTING_ADJUSTMENTS   := M2 0.45 M3 0.35 M4-$(MAX_ROUTING_LAYER) 0.25
export CONGESTION_ITERATIONS := 100
export BACKEND_SLEW_MARGIN   := 10
export BACKEND_CAP_MARGIN    := 10
# Hold margins of the repair after global route, in ps: the ECO's margin and
# the hold that each class loses from global to detailed route, the 99th
# percentile on release 1.0's layout rounded up (3.7 ps on scan and
# functional inputs, 8.6 ps on macro pins, run hold-baseline)
export HOLD_ROUTE_LOSS          := 4
export MACRO_HOLD_ROUTE_LOSS    := 9
export GROUTE_HOLD_MARGIN       ?= $(shell echo $$(($(ECO_HOLD_MARGIN) + $(HOLD_ROUTE_LOSS))))
export GROUTE_MACRO_HOLD_MARGIN ?= $(shell echo $$(($(ECO_HOLD_MARGIN) + $(MACRO_HOLD_ROUTE_LOSS))))

# Share of the paths with setup slack at SS that are downsized before hold
# repair, in percent
export POWER_RECOVER_PERCENT := 100

groute_SETTINGS = $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENTS) $(CONGESTION_ITERATIONS) \
                  $(BACKEND_SLEW_MARGIN) $(BACKEND_CAP_MARGIN) $(GROUTE_HOLD_MARGIN) $(GROUTE_MACRO_HOLD_MARGIN) \
                  $(POWER_RECOVER_PERCENT) \
                  $(cts_SETTINGS)

$(STAMP_DIR)/groute.stamp: $(RESULT_DIR)/cts.odb $(FUNC_SDC) flow/groute.tcl flow/common_be.tcl

$(RESULT_DIR)/groute.odb: $(STAMP_DIR)/groute.stamp
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/groute.log

groute: $(RESULT_DIR)/groute.odb

.PHONY: groute

# ============================================================================
# Detailed route
# ============================================================================
export DROUTE_THREADS ?= 12

droute_SETTINGS = $(SIGNAL_LAYERS) $(DROUTE_THREADS) $(RCX_RULES)

$(STAMP_DIR)/droute.stamp: $(RESULT_DIR)/groute.odb flow/droute.tcl flow/common_be.tcl

$(RESULT_DIR)/route.odb: $(STAMP_DIR)/droute.stamp
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/droute.log

$(RESULT_DIR)/route.spef: $(RESULT_DIR)/route.odb

droute: $(RESULT_DIR)/route.odb

.PHONY: droute

# ============================================================================
# ECO
# ============================================================================
# Two rounds on the routed database: hold in shift mode, whose paths the
# func-mode repairs never see, then setup and hold in func. ECO=0 finishes
# the routed database as it is. Each round reads the SPEF written with its
# input database and writes its own beside its output.
ECO ?= 1

# Route of each round: none leaves the changed nets with guides and no
# wires, changed routes the nets without wires and keeps every other wire,
# all removes every signal wire and routes the whole block again, and patch
# routes the changed nets in a scratch session that holds every other net
# as special wires, then splices their wiring back (flow/eco_patch.tcl,
# flow/eco_splice.py). Changed left 1,069 markers between new cells and
# kept wires on the 19bc250 layout (run eco-patch).
ECO_SHIFT_ROUTE ?= none
ECO_FUNC_ROUTE  ?= all
# Restarts of the changed-net or patch route after DRT-1231 or a marker on
# a kept net
export ECO_ROUTE_RETRIES := 3
# Detailed-route passes of the patch route. Markers left after them send the
# kept nets that they name back to be routed.
export ECO_PATCH_ITERATIONS := 8

# Hold margin of both rounds, in ps. Rerouting the whole block took the 12 ps
# of the earlier stages down to 1.3 ps at FF (run route-ports).
export ECO_HOLD_MARGIN := 20

eco_SETTINGS       = $(SIGNAL_LAYERS) $(ROUTING_ADJUSTMENTS) $(CONGESTION_ITERATIONS) $(DROUTE_THREADS) $(BACKEND_SLEW_MARGIN) $(BACKEND_CAP_MARGIN) \
                     $(FILL_CELLS) $(cts_SETTINGS) $(ECO_HOLD_MARGIN) $(ECO_ROUTE_RETRIES) $(ECO_PATCH_ITERATIONS) $(ECO_FUNC_ROUTE)
eco_shift_SETTINGS = $(SIGNAL_LAYERS) $(ROUTING_ADJUSTMENTS) $(CONGESTION_ITERATIONS) $(DROUTE_THREADS) $(BACKEND_SLEW_MARGIN) $(BACKEND_CAP_MARGIN) \
                     $(FILL_CELLS) $(cts_SETTINGS) $(ECO_HOLD_MARGIN) $(ECO_ROUTE_RETRIES) $(ECO_PATCH_ITERATIONS) $(ECO_SHIFT_ROUTE)

ECO_SCRIPTS := flow/eco.tcl flow/eco_wires.tcl flow/eco_patch.tcl flow/eco_check.tcl flow/eco_splice.py flow/common_be.tcl

$(STAMP_DIR)/eco_shift.stamp: $(RESULT_DIR)/route.odb $(RESULT_DIR)/route.spef $(SHIFT_SDC) $(ECO_SCRIPTS)

$(RESULT_DIR)/eco_shift.odb: $(STAMP_DIR)/eco_shift.stamp
	ECO_NAME=eco_shift ECO_INPUT=$(RESULT_DIR)/route.odb ECO_SPEF=$(RESULT_DIR)/route.spef ECO_OUTPUT=$@ \
	  ECO_SDC=$(SHIFT_SDC) ECO_CHECKS=hold ECO_ROUTE=$(ECO_SHIFT_ROUTE) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/eco_shift.log

$(RESULT_DIR)/eco_shift.spef: $(RESULT_DIR)/eco_shift.odb

# Cells that the shift round placed or moved, whose footprints the patch
# route of the func round clears
$(RESULT_DIR)/eco_shift.moved: $(RESULT_DIR)/eco_shift.odb

$(STAMP_DIR)/eco.stamp: $(RESULT_DIR)/eco_shift.odb $(RESULT_DIR)/eco_shift.spef $(RESULT_DIR)/eco_shift.moved $(FUNC_SDC) \
                        $(ECO_SCRIPTS)

$(RESULT_DIR)/eco.odb: $(STAMP_DIR)/eco.stamp
	ECO_NAME=eco ECO_INPUT=$(RESULT_DIR)/eco_shift.odb ECO_SPEF=$(RESULT_DIR)/eco_shift.spef ECO_OUTPUT=$@ \
	  ECO_SDC=$(FUNC_SDC) ECO_CHECKS='setup hold' ECO_ROUTE=$(ECO_FUNC_ROUTE) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/eco.log

$(RESULT_DIR)/eco.spef: $(RESULT_DIR)/eco.odb

eco: $(RESULT_DIR)/eco.odb

.PHONY: eco

# ============================================================================
# Threshold swap
# ============================================================================
# Thresholds only, after the last ECO, so cells, places and wires stay. RVT
# goes to LVT on the paths under the setup margin at SS, and LVT or SLVT goes
# back to RVT where every path through the cell clears that margin by
# VT_RECOVER_SLACK (ps). A swap stays only while setup at SS and hold at FF
# keep their margins in both modes. A session holds one SDC, so a shift-mode
# screen comes first, then the swaps in func mode, then a shift-mode check.
# A swap that the check gives back is held, and the swaps run again.
export VT_SWAP_PASSES      := 4
export VT_RECOVER_SLACK    := 60
export VT_SHIFT_HOLD_GUARD := 10
VT_SWAP_ROUNDS             := 3

export ECO_VT_SPEF  := $(RESULT_DIR)/eco.spef
export ECO_VT_HELD  := $(RESULT_DIR)/eco_vt_held.txt
export ECO_VT_SWAPS := $(RESULT_DIR)/eco_vt_swaps.txt
ECO_VT_SWAP_ODB     := $(RESULT_DIR)/eco_vt_swap.odb

eco_vt_SETTINGS = $(BACKEND_SETUP_MARGIN) $(BACKEND_HOLD_MARGIN) $(VT_SWAP_PASSES) $(VT_RECOVER_SLACK) \
                  $(VT_SHIFT_HOLD_GUARD) $(VT_SWAP_ROUNDS) $(FILL_CELLS) $(BACKEND_SS_LIBS) $(BACKEND_FF_LIBS)

$(STAMP_DIR)/eco_vt.stamp: $(RESULT_DIR)/eco.odb $(RESULT_DIR)/eco.spef $(FUNC_SDC) $(SHIFT_SDC) flow/eco_vt.tcl \
                           flow/common_be.tcl

$(RESULT_DIR)/eco_vt.odb: $(STAMP_DIR)/eco_vt.stamp
	rm -f $(ECO_VT_HELD) $(ECO_VT_SWAPS)
	ECO_VT_STEP=screen ECO_VT_INPUT=$(RESULT_DIR)/eco.odb \
	  $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/eco_vt_screen.log
	for round in $$(seq $(VT_SWAP_ROUNDS)); do \
	  held=$$(wc -l < $(ECO_VT_HELD)); \
	  ECO_VT_STEP=swap ECO_VT_INPUT=$(RESULT_DIR)/eco.odb ECO_VT_OUTPUT=$(ECO_VT_SWAP_ODB) \
	    $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/eco_vt_swap.log; \
	  ECO_VT_STEP=check ECO_VT_INPUT=$(ECO_VT_SWAP_ODB) ECO_VT_OUTPUT=$@ \
	    $(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/eco_vt.log; \
	  if [ $$(wc -l < $(ECO_VT_HELD)) -eq $$held ]; then exit 0; fi; \
	done; \
	rm -f $@; \
	echo "eco_vt: the shift-mode check still gave back swaps after $(VT_SWAP_ROUNDS) rounds"; \
	exit 1

eco_vt: $(RESULT_DIR)/eco_vt.odb

.PHONY: eco_vt

# ============================================================================
# Finish
# ============================================================================
export FINISH_INPUT  := $(RESULT_DIR)/$(if $(filter 1,$(ECO)),eco_vt,route).odb
export FINAL_DEF     := $(RESULT_DIR)/final.def
export FINAL_NETLIST := $(RESULT_DIR)/final.v
export RCX_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
# Each threshold flavour needs fill of its own implant beside it
export FILL_CELLS    := $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,\
                          $(cell)_ASAP7_75t_$(vt)))

finish_SETTINGS = $(FINISH_INPUT) $(FILL_CELLS) $(RCX_RULES) $(BACKEND_SS_LIBS) $(BACKEND_FF_LIBS)

$(STAMP_DIR)/finish.stamp: $(FINISH_INPUT) $(FUNC_SDC) flow/finish.tcl flow/common_be.tcl

$(FINAL_ODB): $(STAMP_DIR)/finish.stamp
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/finish.log

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_ODB)

finish: $(FINAL_ODB)

.PHONY: finish

# ============================================================================
# GDS
# ============================================================================
# Neither fakeram macro ships a layout, so both stay empty cells
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

gds_SETTINGS = $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(GDS_FILES) $(GDS_ALLOW_EMPTY)

$(STAMP_DIR)/gds.stamp: $(FINAL_DEF) flow/stream_gds.py

$(FINAL_GDS): $(STAMP_DIR)/gds.stamp
	$(PYTHON_EXE) flow/stream_gds.py \
	  --tech $(KLAYOUT_TECH) \
	  --def $(FINAL_DEF) \
	  --top $(DESIGN) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --gds $(GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ 2>&1 | tee $(BACKEND_LOG_DIR)/gds.log

gds: $(FINAL_GDS)

.PHONY: gds

# ============================================================================
# Picture
# ============================================================================
# Cells by unit, macros and bit-slice registers. Nets with more loads than
# PICTURE_FANOUT do not carry a unit from one cell to the next.
export PICTURE_FANOUT := 32

$(RESULT_DIR)/final.png: $(FINAL_ODB) flow/picture.tcl flow/picture.py
	PICTURE_ODB=$(FINAL_ODB) PICTURE_BOXES=$(RESULT_DIR)/picture_boxes.txt \
	  $(OPENROAD) flow/picture.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/picture.log
	$(PYTHON_EXE) flow/picture.py --boxes $(RESULT_DIR)/picture_boxes.txt --width $(PICTURE_WIDTH) --out $@ \
	  2>&1 | tee -a $(BACKEND_LOG_DIR)/picture.log

picture: $(RESULT_DIR)/final.png

.PHONY: picture

# ============================================================================
# Views
# ============================================================================
# One session per corner; the SS session also writes the abstract, the
# netlist and the func SDC. The shift SDC takes a session of its own on the
# SS session's SPEF.
export VIEW_DIR        := $(RESULT_DIR)/views
export ABSTRACT_CORNER := ss

VIEW_CORNERS := ss ff
ss_VIEW_LIBS  = $(BACKEND_SS_LIBS)
ff_VIEW_LIBS  = $(BACKEND_FF_LIBS)

views_ss_SETTINGS    = $(ss_VIEW_LIBS) $(RCX_RULES) $(ABSTRACT_CORNER)
views_ff_SETTINGS    = $(ff_VIEW_LIBS) $(RCX_RULES) $(ABSTRACT_CORNER)
views_shift_SETTINGS = $($(ABSTRACT_CORNER)_VIEW_LIBS) $(ABSTRACT_CORNER)

$(foreach corner,$(VIEW_CORNERS),$(STAMP_DIR)/views_$(corner).stamp): $(FINAL_ODB) $(FUNC_SDC) flow/views.tcl

$(VIEW_DIR)/$(DESIGN)_%.lib: $(STAMP_DIR)/views_%.stamp
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$* VIEW_MODE=func VIEW_LIBS='$($*_VIEW_LIBS)' $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(BACKEND_LOG_DIR)/views_$*.log

$(VIEW_DIR)/$(DESIGN)_%_min.lib: $(VIEW_DIR)/$(DESIGN)_%.lib
	@test -s $@

$(VIEW_DIR)/$(DESIGN)_%.spef: $(VIEW_DIR)/$(DESIGN)_%.lib
	@test -s $@

$(STAMP_DIR)/views_shift.stamp: $(FINAL_ODB) $(SHIFT_SDC) flow/views.tcl $(VIEW_DIR)/$(DESIGN)_$(ABSTRACT_CORNER).spef

$(VIEW_DIR)/$(DESIGN)_shift.sdc: $(STAMP_DIR)/views_shift.stamp
	VIEW_CORNER=$(ABSTRACT_CORNER) VIEW_MODE=shift VIEW_LIBS='$($(ABSTRACT_CORNER)_VIEW_LIBS)' \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/views_shift.log

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_$(corner)_min.lib) \
       $(VIEW_DIR)/$(DESIGN)_shift.sdc

.PHONY: views

# ============================================================================
# Whole back end
# ============================================================================
backend: $(FINAL_ODB) $(FINAL_GDS) views

.PHONY: backend
