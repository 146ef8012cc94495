# ============================================================================
# physical.mk : floorplan, power grid, scan swap and placement
# ============================================================================

OPENROAD     := openroad -no_init -no_splash -exit
PHYS_LOG_DIR := $(RESULT_DIR)/logs

# Timing views for placement and repair: SS, RVT and LVT, macros typical
export PHYS_LIBS := $(foreach lib,$(SS_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib)))
export SDC_FILE  := $(FUNC_SDC)

# ============================================================================
# Floorplan
# ============================================================================
# (cell area + macro area) / core area of the synthesized netlist, percent
export CORE_UTILIZATION           := 54
export CORE_UTILIZATION_TOLERANCE := 3
# Die height in um, fixed at RTL freeze from 54% of the netlist of run place-lpe1
# (198.72 x 99.36 um die); an empty value derives it from the netlist again
export DIE_HEIGHT                 ?= 99.36
export CORE_MARGIN                := 1.08

export MACRO_HALO                 := 2.0
export INGEST_WIDTH               := 15.0
export BANK_CHANNEL               := 8.0
export CLOCK_CHANNEL              := 8.0
export QUEUE_CHANNEL              := 6.0

export PIN_LAYER_HORIZONTAL       := M4
export PIN_LAYER_VERTICAL         := M5
export PIN_PITCH                  := 0.384

export MIN_ROUTING_LAYER          := M1
export MAX_ROUTING_LAYER          := M7

export TAP_CELL                   := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE               := 25

floorplan_SETTINGS = $(CORE_UTILIZATION) $(DIE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) \
                     $(INGEST_WIDTH) $(BANK_CHANNEL) $(CLOCK_CHANNEL) $(QUEUE_CHANNEL) $(PIN_LAYER_HORIZONTAL) \
                     $(PIN_LAYER_VERTICAL) $(PIN_PITCH) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
                     $(TAP_CELL) $(TAP_DISTANCE) $(SC_LEFS) $(MACRO_LEFS)

$(STAMP_DIR)/floorplan.stamp: $(SYNTH_NETLIST) flow/floorplan.tcl

$(RESULT_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.stamp
	@mkdir -p $(PHYS_LOG_DIR)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PHYS_LOG_DIR)/floorplan.log

floorplan: $(RESULT_DIR)/floorplan.odb

.PHONY: floorplan

# ============================================================================
# Power grid
# ============================================================================
export PDN_M5_PITCH       := 5.4
export PDN_M6_PITCH       := 5.4
export PDN_M7_PITCH       := 10.8
export PDN_TOP_PITCH      := 21.6
export PDN_MACRO_M5_PITCH := 2.7

pdn_SETTINGS = $(PDN_M5_PITCH) $(PDN_M6_PITCH) $(PDN_M7_PITCH) $(PDN_TOP_PITCH) $(PDN_MACRO_M5_PITCH)

$(STAMP_DIR)/pdn.stamp: $(RESULT_DIR)/floorplan.odb flow/pdn.tcl

$(RESULT_DIR)/pdn.odb: $(STAMP_DIR)/pdn.stamp
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PHYS_LOG_DIR)/pdn.log

pdn: $(RESULT_DIR)/pdn.odb

.PHONY: pdn

# ============================================================================
# Scan swap
# ============================================================================
scan_SETTINGS = $(TIELO_CELL)

$(STAMP_DIR)/scan.stamp: $(RESULT_DIR)/pdn.odb flow/scan_swap.tcl

$(RESULT_DIR)/scan.odb: $(STAMP_DIR)/scan.stamp
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(PHYS_LOG_DIR)/scan_swap.log

scan: $(RESULT_DIR)/scan.odb

.PHONY: scan

# ============================================================================
# Bit-slice columns
# ============================================================================
# Room east of the last column for the lane's output queue, in um
export LANE_QUEUE_WIDTH    := 12.0
# Clearance between a band's first column and a macro's halo, in um
export BITSLICE_MARGIN     := 2.0
# Free sites between two sub-columns
export BITSLICE_COLUMN_GAP := 2

bitslice_SETTINGS = $(LANE_QUEUE_WIDTH) $(BITSLICE_MARGIN) $(BITSLICE_COLUMN_GAP) $(MACRO_HALO)

$(STAMP_DIR)/bitslice.stamp: $(RESULT_DIR)/scan.odb flow/bitslice.tcl

$(RESULT_DIR)/bitslice.odb: $(STAMP_DIR)/bitslice.stamp
	$(OPENROAD) flow/bitslice.tcl 2>&1 | tee $(PHYS_LOG_DIR)/bitslice.log

bitslice: $(RESULT_DIR)/bitslice.odb

.PHONY: bitslice

# ============================================================================
# Global placement
# ============================================================================
export PLACE_DENSITY         := 0.66
# Padding in sites on each side of a cell during global placement
export PLACE_PAD             := 0
# Overflow in percent at which the one timing-driven pass runs
export PLACE_TIMING_OVERFLOW := 30

place_SETTINGS = $(PLACE_DENSITY) $(PLACE_PAD) $(PLACE_TIMING_OVERFLOW) $(PHYS_LIBS) $(DONT_USE_CELLS) \
                 $(TIELO_CELL) $(TIEHI_CELL)

$(STAMP_DIR)/place.stamp: $(RESULT_DIR)/bitslice.odb flow/place.tcl $(SDC_FILE)

$(RESULT_DIR)/global_place.odb: $(STAMP_DIR)/place.stamp
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(PHYS_LOG_DIR)/place.log

place: $(RESULT_DIR)/global_place.odb

.PHONY: place

# ============================================================================
# Repair and legalization
# ============================================================================
# Margins in percent of the Liberty limits, setup margin in ps
export SLEW_MARGIN  := 10
export CAP_MARGIN   := 10
export SETUP_MARGIN := 0

# Spare gates per hundred synthesized cells, in groups of one gate of each
# master with one tie, and one spare scan flop with every second group. The
# kit has no MUX2, and its x1p* and xp* sizes are barred.
export SPARE_GATE_PERCENT     := 1
export SPARE_GATE_MASTERS     := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
                                 AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
export SPARE_FLOP_CELL        := SDFHx1_ASAP7_75t_R
export SPARE_GROUPS_PER_FLOP  := 2
# Clearance between a spare group's first cell and a bit-slice column, in um
export SPARE_COLUMN_CLEARANCE := 1.0
export SPARE_LIST             := $(RESULT_DIR)/spare_cells.csv

repair_SETTINGS = $(SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_MARGIN) $(PHYS_LIBS) $(DONT_USE_CELLS) \
                  $(SPARE_GATE_PERCENT) $(SPARE_GATE_MASTERS) $(SPARE_FLOP_CELL) $(SPARE_GROUPS_PER_FLOP) \
                  $(SPARE_COLUMN_CLEARANCE) $(TIELO_CELL)

$(STAMP_DIR)/repair.stamp: $(RESULT_DIR)/global_place.odb flow/repair.tcl flow/spares.tcl $(SDC_FILE) $(SYNTH_STAT)

export PLACED_ODB := $(RESULT_DIR)/placed.odb

$(PLACED_ODB): $(STAMP_DIR)/repair.stamp
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(PHYS_LOG_DIR)/repair.log

$(SPARE_LIST): $(PLACED_ODB)

repair: $(PLACED_ODB)

.PHONY: repair

# ============================================================================
# Reports and picture
# ============================================================================
export PICTURE_WIDTH := 800

$(RESULT_DIR)/placed.png: $(PLACED_ODB) flow/report.tcl $(SDC_FILE)
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/report.tcl 2>&1 \
	  | tee $(PHYS_LOG_DIR)/report.log

report: $(RESULT_DIR)/placed.png

.PHONY: report

# ============================================================================
# Floorplan and scan check
# ============================================================================
export PLACED_UTILIZATION_MAX := 70
export SCAN_CHAINS            := 8
export SCAN_CHAIN_SPREAD      := 4

check-floorplan: $(PLACED_ODB)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(PHYS_LOG_DIR)/check_floorplan.log

.PHONY: check-floorplan

# ============================================================================
# Spare cells
# ============================================================================
# Any database from placement on, as in make report-spares SPARES_ODB=FILE.
# Its report goes to reports/spares_NAME.txt, after the database's name.
SPARES_ODB ?= $(PLACED_ODB)

report-spares: $(SPARES_ODB) $(SPARE_LIST)
	@mkdir -p $(PHYS_LOG_DIR)
	CHECK_ODB=$(SPARES_ODB) $(OPENROAD) scripts/report_spares.tcl 2>&1 \
	  | tee $(PHYS_LOG_DIR)/report_spares_$(basename $(notdir $(SPARES_ODB))).log

.PHONY: report-spares
