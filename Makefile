# ============================================================================
# Makefile : synthesis, physical flow and checks
# ============================================================================
SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include flow/settings.mk

SIGNOFF_OUT := $(BUILD_DIR)/signoff

# ============================================================================
# Stamps
# ============================================================================
# Each stage depends on $(STAMP_DIR)/STAGE.stamp, whose prerequisites are the
# stage's input files. The stamp is rewritten only when their content or the
# stage's settings change, and make then sees it as newer than the outputs.
$(STAMP_DIR)/%.stamp: FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) -- '$($*_SETTINGS)'

FORCE:

# ============================================================================
# Synthesis
# ============================================================================
synth_SETTINGS = $(RTL_FILES) $(SYNTH_LOGIC_LIBS) $(SYNTH_SEQ_LIBS) $(SYNTH_SEQ_LIB) $(MACRO_LIBS) \
                 $(SYNTH_DONT_USE_FLOPS) $(DONT_USE_CELLS) $(SYNTH_DELAY_PS) $(ABC_DRIVER_CELL) \
                 $(ABC_LOAD_FF) $(TIEHI_CELL) $(TIELO_CELL) $(BUFFER_CELL) $(shell yosys -V)

$(STAMP_DIR)/synth.stamp: $(RTL_FILES) flow/synth.tcl

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl
	@sed -n '3,11p' $(SYNTH_STAT)

synth: $(SYNTH_NETLIST)

# ============================================================================
# Physical stages
# ============================================================================
include flow/physical.mk
-include flow/backend.mk

# ============================================================================
# Own checks
# ============================================================================
reset-sim: $(SYNTH_NETLIST)
	python3 scripts/reset_sim.py --netlist $(SYNTH_NETLIST)

reset-sim-final: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	python3 scripts/reset_sim.py --netlist $(SYNTH_NETLIST) --netlist $(FINAL_NETLIST)

scan-shift: $(FINAL_NETLIST) $(SCAN_CHAIN_FILE)
	python3 scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_FILE)

check-vt-mix: $(FINAL_ODB)
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_vt_mix.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/check_vt_mix.log

# The tree stage with placement parasitics, then the routed block with its SPEF
report-clock-tree: $(RESULT_DIR)/cts.odb $(FINAL_ODB)
	CHECK_ODB=$(RESULT_DIR)/cts.odb THREADS=2 $(OPENROAD) scripts/report_clock_tree.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/report_clock_tree.log
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(RESULT_DIR)/final.spef CHECK_REPORT_NAME=clock_tree_routed.txt THREADS=2 \
	  $(OPENROAD) scripts/report_clock_tree.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/report_clock_tree_routed.log

check-bitslice: $(FINAL_ODB)
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_bitslice.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/check_bitslice.log

# Power at TT on the activity of the sign-off's workload run, leakage at SS,
# one session a corner. POWER_ACTIVITY=none takes the SDC's clocks instead.
POWER_ODB           ?= $(FINAL_ODB)
POWER_SPEF          ?= $(RESULT_DIR)/final.spef
POWER_ACTIVITY      ?= $(SIGNOFF_OUT)/full/activity/activity.tcl
POWER_ANNOTATED_MIN := 95

# Each macro's power beyond its Liberty, in mW, from the specification's limits
POWER_MACRO_MW       = $(shell python3 -c 'import tomllib; macros = tomllib.load(open("signoff/$(DESIGN).limits.toml", "rb"))["power"]["macro_mw"]; \
                         print(*(f"{name} {milliwatts}" for name, milliwatts in macros.items()))')
power_inputs = POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ANNOTATED_MIN=$(POWER_ANNOTATED_MIN) \
               POWER_MACRO_MW='$(POWER_MACRO_MW)'

report-power: $(FINAL_ODB)
	@mkdir -p $(BACKEND_LOG_DIR)
	$(power_inputs) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT_DIR=$(RESULT_DIR)/reports POWER_CORNER=ss \
	  $(OPENROAD) scripts/report_power.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/report_power_ss.log
	$(power_inputs) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT_DIR=$(RESULT_DIR)/reports POWER_CORNER=tt \
	  $(OPENROAD) scripts/report_power.tcl 2>&1 | tee $(BACKEND_LOG_DIR)/report_power.log

# Each side of the check runs in a session of its own. Per corner, the routed
# block comes before the LEF and Liberty views, and each mode's committed SDC
# before its SDC view, so make -j can take the corners and modes side by side.
VIEW_SDC_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,func shift,check-views-$(corner)-$(mode)))
sdc_corner       = $(firstword $(subst -, ,$*))
sdc_mode         = $(lastword $(subst -, ,$*))
view_check_side  = VIEW_CORNER=$(1) VIEW_LIBS='$($(1)_VIEW_LIBS)' CHECK_VIEW_SIDE=$(2) \
                     $(OPENROAD) scripts/check_views.tcl > $(BACKEND_LOG_DIR)/check_views_$(3).log 2>&1

$(foreach corner,$(VIEW_CORNERS),check-views-$(corner)): check-views-%: views
	@mkdir -p $(BACKEND_LOG_DIR)
	$(call view_check_side,$*,flat,$*_flat) || { tail -3 $(BACKEND_LOG_DIR)/check_views_$*_flat.log; exit 1; }
	$(call view_check_side,$*,model,$*) || status=1; \
	grep -v '^\[INFO' $(BACKEND_LOG_DIR)/check_views_$*.log; \
	exit $${status:-0}

$(VIEW_SDC_CHECKS): check-views-%: views
	@mkdir -p $(BACKEND_LOG_DIR)
	CHECK_SDC_MODE=$(sdc_mode) $(call view_check_side,$(sdc_corner),constraints,$(sdc_corner)_$(sdc_mode)_constraints) \
	  || { tail -3 $(BACKEND_LOG_DIR)/check_views_$(sdc_corner)_$(sdc_mode)_constraints.log; exit 1; }
	CHECK_SDC_MODE=$(sdc_mode) $(call view_check_side,$(sdc_corner),sdc,$(sdc_corner)_$(sdc_mode)) || status=1; \
	grep -v '^\[INFO' $(BACKEND_LOG_DIR)/check_views_$(sdc_corner)_$(sdc_mode).log; \
	exit $${status:-0}

check-views: $(foreach corner,$(VIEW_CORNERS),check-views-$(corner)) $(VIEW_SDC_CHECKS)

# The spare report and hold-cell count on the final database. Power needs the
# workload activity of the sign-off's run.
report-spares-final: $(FINAL_ODB)
	$(MAKE) --no-print-directory report-spares SPARES_ODB=$(FINAL_ODB)

# Outline, rows and pins against release 1.0's, from the final DEF
PINS_START := signoff/release-1.0-pins.def

check-pins: $(FINAL_DEF)
	@mkdir -p $(RESULT_DIR)/reports
	python3 scripts/check_pins.py --start $(PINS_START) --layout $(FINAL_DEF) \
	  --report $(RESULT_DIR)/reports/check_pins.txt

own-checks: reset-sim-final scan-shift check-vt-mix report-clock-tree check-bitslice check-views report-spares-final \
            report-hold-cells report-power check-pins

.PHONY: reset-sim reset-sim-final scan-shift check-vt-mix report-clock-tree check-bitslice report-power check-views own-checks \
        report-spares-final check-pins \
        $(foreach corner,$(VIEW_CORNERS),check-views-$(corner)) $(VIEW_SDC_CHECKS)

# ============================================================================
# Hold repair reports
# ============================================================================
# The hold cells of one database, their area and power at TT, then the FF hold
# slack of every endpoint, each corner in a session of its own. A database
# without wires and without a SPEF is timed on the estimate of its global
# route, or of its placement.
HOLD_ODB            ?= $(FINAL_ODB)
HOLD_SPEF           ?= $(wildcard $(basename $(HOLD_ODB)).spef)
HOLD_REPORT_DIR     ?= $(RESULT_DIR)/reports
HOLD_REPORT_NAME    ?= hold_cells.txt
HOLD_ACTIVITY       ?=
HOLD_ACTIVITY_SCOPE ?=

hold_session = CHECK_ODB=$(1) CHECK_SPEF=$(2) CHECK_REPORT_DIR=$(3) HOLD_REPORT_NAME=$(4) HOLD_CORNER=$(5) \
                 $(OPENROAD) scripts/report_hold_cells.tcl

report-hold-cells: $(HOLD_ODB)
	@mkdir -p $(HOLD_REPORT_DIR)
	HOLD_ACTIVITY=$(HOLD_ACTIVITY) HOLD_ACTIVITY_SCOPE=$(HOLD_ACTIVITY_SCOPE) \
	  $(call hold_session,$(HOLD_ODB),$(HOLD_SPEF),$(HOLD_REPORT_DIR),$(HOLD_REPORT_NAME),tt) \
	  > $(HOLD_REPORT_DIR)/$(basename $(HOLD_REPORT_NAME))_tt.log 2>&1 \
	  || { grep -v '^\[' $(HOLD_REPORT_DIR)/$(basename $(HOLD_REPORT_NAME))_tt.log | tail -5; exit 1; }
	HOLD_TT_PART=$(HOLD_REPORT_DIR)/$(basename $(HOLD_REPORT_NAME))_tt.txt \
	  $(call hold_session,$(HOLD_ODB),$(HOLD_SPEF),$(HOLD_REPORT_DIR),$(HOLD_REPORT_NAME),ff) \
	  2>&1 | tee $(HOLD_REPORT_DIR)/$(basename $(HOLD_REPORT_NAME))_ff.log | grep -v '^\['

# Hold slack at FF from global route to the extracted route, on one netlist,
# and across the ECO's func round for the endpoints whose fan-in it did not
# change. The stages' databases are read from SHIFT_INPUT_DIR.
SHIFT_INPUT_DIR ?= $(RESULT_DIR)
SHIFT_DIR       ?= $(RESULT_DIR)/reports/hold_shift

hold-shift-route: $(SHIFT_INPUT_DIR)/groute.odb $(SHIFT_INPUT_DIR)/route.odb
	@mkdir -p $(SHIFT_DIR)
	$(call hold_session,$(SHIFT_INPUT_DIR)/groute.odb,,$(SHIFT_DIR),groute.txt,ff) > $(SHIFT_DIR)/groute.log 2>&1 \
	  || { tail -5 $(SHIFT_DIR)/groute.log; exit 1; }
	$(call hold_session,$(SHIFT_INPUT_DIR)/route.odb,$(SHIFT_INPUT_DIR)/route.spef,$(SHIFT_DIR),route.txt,ff) \
	  > $(SHIFT_DIR)/route.log 2>&1 || { tail -5 $(SHIFT_DIR)/route.log; exit 1; }
	python3 scripts/hold_shift.py --before $(SHIFT_DIR)/groute.csv --after $(SHIFT_DIR)/route.csv \
	  --title "groute.odb (global-route estimate) against route.odb (route.spef)" --out $(SHIFT_DIR)/route_shift.txt

hold-shift-eco: $(SHIFT_INPUT_DIR)/eco_shift.odb $(SHIFT_INPUT_DIR)/eco.odb
	@mkdir -p $(SHIFT_DIR)
	$(call hold_session,$(SHIFT_INPUT_DIR)/eco_shift.odb,$(SHIFT_INPUT_DIR)/eco_shift.spef,$(SHIFT_DIR),eco_shift.txt,ff) \
	  > $(SHIFT_DIR)/eco_shift.log 2>&1 || { tail -5 $(SHIFT_DIR)/eco_shift.log; exit 1; }
	HOLD_BEFORE_CELLS=$(SHIFT_DIR)/eco_shift_cells.tsv \
	  $(call hold_session,$(SHIFT_INPUT_DIR)/eco.odb,$(SHIFT_INPUT_DIR)/eco.spef,$(SHIFT_DIR),eco.txt,ff) \
	  > $(SHIFT_DIR)/eco.log 2>&1 || { tail -5 $(SHIFT_DIR)/eco.log; exit 1; }
	python3 scripts/hold_shift.py --before $(SHIFT_DIR)/eco_shift.csv --after $(SHIFT_DIR)/eco.csv --skip-marked \
	  --title "eco_shift.odb (eco_shift.spef) against eco.odb (eco.spef), the func round's full route" \
	  --out $(SHIFT_DIR)/eco_shift_route.txt

hold-shift: hold-shift-route hold-shift-eco

.PHONY: report-hold-cells hold-shift-route hold-shift-eco hold-shift

# ============================================================================
# Own checks on spoiled inputs
# ============================================================================
# Each case runs one own check, unchanged, on a good input and on copies
# spoiled in one place. The good input must reach a verdict and every spoiled
# one must FAIL. Good inputs are named in the recipes and never as
# prerequisites, so these targets rebuild no stage.
BAD_DIR      := $(BUILD_DIR)/own-checks-bad
BAD_VERDICTS := $(BAD_DIR)/verdicts.txt
BAD_CASES    := reset-sim scan-shift vt-mix clock-tree bitslice floorplan views spares power hold-cells pins

BAD_GOOD_ODB := $(RESULT_DIR)/cts.odb
BAD_NETLIST  := $(BAD_DIR)/scan_shift/cts.v
BAD_FLOP     := g_lane[0].u_lane.u_queue.head_valid_q

reset_sim_VERDICT  := --verdict RESET_X
scan_shift_VERDICT := --verdict SCAN_SHIFT
vt_mix_VERDICT     := --verdict VT_MIX
clock_tree_VERDICT := --verdict CLOCK_TREE
bitslice_VERDICT   := --verdict BITSLICE
views_VERDICT      := --verdict VIEWS
spares_VERDICT     := --verdict SPARES
power_VERDICT      := --verdict POWER_REPORT
hold_cells_VERDICT := --verdict HOLD_CELLS
pins_VERDICT       := --verdict PINS
floorplan_VERDICT  := --pass-line '^check_floorplan: all passed' --fail-line '^check_floorplan: [0-9]+ failed'

# $(call expect,CHECK,INPUT,pass|fail|verdict) runs the check command that follows
expect = python3 scripts/expect_verdict.py --case $(1) --input $(2) --expect $(3) $($(1)_VERDICT) \
           --log $(BAD_DIR)/$(1)/$(2).log --summary $(BAD_VERDICTS) --

# $(call spoil,EDIT,SOURCE,TARGET) writes an edited copy of a database
spoil = mkdir -p $(dir $(3)); \
        BAD_CASE=$(1) BAD_SOURCE=$(2) BAD_TARGET=$(3) $(OPENROAD) scripts/make_bad_inputs.tcl > $(3).log 2>&1 \
          || { tail -5 $(3).log; exit 1; }; \
        grep '^make_bad_inputs:' $(3).log

reset_sim_run  = python3 scripts/reset_sim.py --out $(BAD_DIR)/reset_sim/$(1) \
                   --report $(BAD_DIR)/reset_sim/$(1)/reset_x.txt
scan_shift_run = python3 scripts/scan_shift_sim.py --out $(BAD_DIR)/scan_shift/$(1) \
                   --report $(BAD_DIR)/scan_shift/$(1)/scan_shift.txt

bad-reset-sim:
	@python3 scripts/make_bad_inputs.py reset --netlist $(SYNTH_NETLIST) --flop '$(BAD_FLOP)' \
	  --out $(BAD_DIR)/reset_sim/no_reset.v
	@status=0; \
	$(call expect,reset_sim,good,verdict) $(call reset_sim_run,good) --netlist $(SYNTH_NETLIST) || status=1; \
	$(call expect,reset_sim,no_reset,fail) $(call reset_sim_run,no_reset) \
	  --netlist $(BAD_DIR)/reset_sim/no_reset.v || status=1; \
	exit $$status

bad-scan-shift:
	@$(call spoil,netlist,$(BAD_GOOD_ODB),$(BAD_NETLIST))
	@python3 scripts/make_bad_inputs.py swap --chains $(SCAN_CHAIN_FILE) --chain 0 --position 600 \
	  --out $(BAD_DIR)/scan_shift/swapped.txt
	@python3 scripts/make_bad_inputs.py cut --netlist $(BAD_NETLIST) --chains $(SCAN_CHAIN_FILE) --chain 3 \
	  --position 600 --out $(BAD_DIR)/scan_shift/cut.v
	@status=0; \
	$(call expect,scan_shift,good,verdict) $(call scan_shift_run,good) \
	  --netlist $(BAD_NETLIST) --chains $(SCAN_CHAIN_FILE) || status=1; \
	$(call expect,scan_shift,swapped,fail) $(call scan_shift_run,swapped) \
	  --netlist $(BAD_NETLIST) --chains $(BAD_DIR)/scan_shift/swapped.txt || status=1; \
	$(call expect,scan_shift,cut,fail) $(call scan_shift_run,cut) \
	  --netlist $(BAD_DIR)/scan_shift/cut.v --chains $(SCAN_CHAIN_FILE) || status=1; \
	exit $$status

bad-vt-mix:
	@$(call spoil,vt_mix,$(BAD_GOOD_ODB),$(BAD_DIR)/vt_mix/slvt.odb)
	@status=0; \
	CHECK_ODB=$(BAD_GOOD_ODB) CHECK_REPORT_DIR=$(BAD_DIR)/vt_mix/good \
	  $(call expect,vt_mix,good,verdict) $(OPENROAD) scripts/check_vt_mix.tcl || status=1; \
	CHECK_ODB=$(BAD_DIR)/vt_mix/slvt.odb CHECK_REPORT_DIR=$(BAD_DIR)/vt_mix/slvt \
	  $(call expect,vt_mix,slvt,fail) $(OPENROAD) scripts/check_vt_mix.tcl || status=1; \
	exit $$status

# placed.odb stands for a database whose tree is missing, and slow_leaf.spef
# loads one leaf of the routed tree with 60 times its grounded capacitance
bad-clock-tree:
	@$(call spoil,root,$(BAD_GOOD_ODB),$(BAD_DIR)/clock_tree/root.odb)
	@python3 scripts/make_bad_inputs.py spef-cap --spef $(RESULT_DIR)/final.spef --net clknet_leaf_7_core_clk \
	  --factor 60 --out $(BAD_DIR)/clock_tree/slow_leaf.spef
	@status=0; \
	CHECK_ODB=$(BAD_GOOD_ODB) CHECK_REPORT_DIR=$(BAD_DIR)/clock_tree/good \
	  $(call expect,clock_tree,good,verdict) $(OPENROAD) scripts/report_clock_tree.tcl || status=1; \
	CHECK_ODB=$(BAD_DIR)/clock_tree/root.odb CHECK_REPORT_DIR=$(BAD_DIR)/clock_tree/root \
	  $(call expect,clock_tree,root,fail) $(OPENROAD) scripts/report_clock_tree.tcl || status=1; \
	CHECK_ODB=$(PLACED_ODB) CHECK_REPORT_DIR=$(BAD_DIR)/clock_tree/no_tree \
	  $(call expect,clock_tree,no_tree,fail) $(OPENROAD) scripts/report_clock_tree.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(RESULT_DIR)/final.spef CHECK_REPORT_DIR=$(BAD_DIR)/clock_tree/routed \
	  $(call expect,clock_tree,routed,verdict) $(OPENROAD) scripts/report_clock_tree.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(BAD_DIR)/clock_tree/slow_leaf.spef CHECK_REPORT_DIR=$(BAD_DIR)/clock_tree/slow_leaf \
	  $(call expect,clock_tree,slow_leaf,fail) $(OPENROAD) scripts/report_clock_tree.tcl || status=1; \
	exit $$status

bad-bitslice:
	@$(call spoil,bitslice,$(BAD_GOOD_ODB),$(BAD_DIR)/bitslice/moved.odb)
	@status=0; \
	CHECK_ODB=$(BAD_GOOD_ODB) CHECK_REPORT_DIR=$(BAD_DIR)/bitslice/good \
	  $(call expect,bitslice,good,verdict) $(OPENROAD) scripts/check_bitslice.tcl || status=1; \
	CHECK_ODB=$(BAD_DIR)/bitslice/moved.odb CHECK_REPORT_DIR=$(BAD_DIR)/bitslice/moved \
	  $(call expect,bitslice,moved,fail) $(OPENROAD) scripts/check_bitslice.tcl || status=1; \
	exit $$status

bad-floorplan:
	@$(call spoil,floorplan,$(PLACED_ODB),$(BAD_DIR)/floorplan/turned.odb)
	@status=0; \
	$(call expect,floorplan,good,verdict) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	PLACED_ODB=$(BAD_DIR)/floorplan/turned.odb \
	  $(call expect,floorplan,turned,fail) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	PLACED_UTILIZATION_MAX=50 \
	  $(call expect,floorplan,crowded,fail) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	DIE_HEIGHT=95.04 \
	  $(call expect,floorplan,other_outline,fail) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

bad-spares:
	@$(call spoil,spares,$(BAD_GOOD_ODB),$(BAD_DIR)/spares/floating.odb)
	@$(call spoil,chain_end,$(BAD_GOOD_ODB),$(BAD_DIR)/spares/chain_end.odb)
	@status=0; \
	CHECK_ODB=$(BAD_GOOD_ODB) CHECK_REPORT_DIR=$(BAD_DIR)/spares/good \
	  $(call expect,spares,good,verdict) $(OPENROAD) scripts/report_spares.tcl || status=1; \
	for case in floating chain_end; do \
	  CHECK_ODB=$(BAD_DIR)/spares/$$case.odb CHECK_REPORT_DIR=$(BAD_DIR)/spares/$$case \
	    $(call expect,spares,$$case,fail) $(OPENROAD) scripts/report_spares.tcl || status=1; \
	done; \
	exit $$status

# open_hold.odb holds a hold cell whose loads were moved onto its input net
bad-hold-cells:
	@$(call spoil,hold_load,$(BAD_GOOD_ODB),$(BAD_DIR)/hold_cells/open_hold.odb)
	@status=0; \
	CHECK_ODB=$(BAD_GOOD_ODB) CHECK_REPORT_DIR=$(BAD_DIR)/hold_cells/good HOLD_CORNER=ff \
	  $(call expect,hold_cells,good,verdict) $(OPENROAD) scripts/report_hold_cells.tcl || status=1; \
	CHECK_ODB=$(BAD_DIR)/hold_cells/open_hold.odb CHECK_REPORT_DIR=$(BAD_DIR)/hold_cells/open_hold HOLD_CORNER=ff \
	  $(call expect,hold_cells,open_hold,fail) $(OPENROAD) scripts/report_hold_cells.tcl || status=1; \
	exit $$status

# The start itself, and copies with track_data[65] moved 432 nm down the east
# edge, past track_data[66], and with the die one row lower
bad-pins:
	@mkdir -p $(BAD_DIR)/pins
	@sed 's/+ FIXED ( 198678 47532 ) N/+ FIXED ( 198678 47100 ) N/' $(PINS_START) > $(BAD_DIR)/pins/moved.def
	@sed 's/^DIEAREA ( 0 0 ) ( 198720 99360 )/DIEAREA ( 0 0 ) ( 198720 99090 )/' $(PINS_START) > $(BAD_DIR)/pins/lower.def
	@status=0; \
	for case in moved lower; do \
	  cmp -s $(PINS_START) $(BAD_DIR)/pins/$$case.def && { echo "bad-pins: $$case.def was not changed"; status=1; }; \
	done; \
	$(call expect,pins,good,verdict) python3 scripts/check_pins.py --start $(PINS_START) --layout $(PINS_START) \
	  --report $(BAD_DIR)/pins/good.txt || status=1; \
	for case in moved lower; do \
	  $(call expect,pins,$$case,fail) python3 scripts/check_pins.py --start $(PINS_START) \
	    --layout $(BAD_DIR)/pins/$$case.def --report $(BAD_DIR)/pins/$$case.txt || status=1; \
	done; \
	exit $$status

# The FF views against the tables of make check-views: the SS models in
# their place, the longest-path model read for min analysis, LEFs that lack
# one pin, hold one 1 um in from the outline or obstruct M4 only up to 0.349
# um short of the north edge, a shift SDC view with each budget written as a
# number from the SS session's arrivals, and the committed shift SDC copied
# as its own view
BAD_VIEW_TABLES := $(RESULT_DIR)/reports/views
view_check       = VIEW_CORNER=ff CHECK_VIEW_SIDE=model CHECK_FLAT_TABLE=$(BAD_VIEW_TABLES)/views_ff_flat.txt \
                     CHECK_REPORT_DIR=$(BAD_DIR)/views/$(1)
shift_view_check = VIEW_CORNER=ff VIEW_LIBS='$(ff_VIEW_LIBS)' CHECK_VIEW_SIDE=sdc CHECK_SDC_MODE=shift \
                     CHECK_CONSTRAINTS_TABLE=$(BAD_VIEW_TABLES)/views_ff_shift_constraints.txt \
                     CHECK_REPORT_DIR=$(BAD_DIR)/views/$(1)

bad-views:
	@python3 scripts/make_bad_inputs.py lef-pin --lef $(VIEW_DIR)/$(DESIGN).lef --pin 'track_data[7]' \
	  --out $(BAD_DIR)/views/no_pin.lef
	@python3 scripts/make_bad_inputs.py lef-inset --lef $(VIEW_DIR)/$(DESIGN).lef --pin 'track_ready[0]' --inset 1.0 \
	  --out $(BAD_DIR)/views/inset_pin.lef
	@python3 scripts/make_bad_inputs.py lef-strip --lef $(VIEW_DIR)/$(DESIGN).lef --layer M4 --width 0.349 \
	  --out $(BAD_DIR)/views/open_strip.lef
	@python3 scripts/make_bad_inputs.py sdc-numbers --sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc \
	  --arrivals $(BAD_VIEW_TABLES)/views_ss_shift_sdc.txt --out $(BAD_DIR)/views/numbers.sdc
	@sed 's/^library ($(DESIGN)_ff)/library ($(DESIGN)_ff_min)/' $(VIEW_DIR)/$(DESIGN)_ff.lib \
	  > $(BAD_DIR)/views/longest_for_min.lib
	@status=0; \
	$(call view_check,good) \
	  $(call expect,views,good,verdict) $(OPENROAD) scripts/check_views.tcl || status=1; \
	$(call view_check,slow_view) CHECK_VIEW_LIB=$(VIEW_DIR)/$(DESIGN)_ss.lib \
	  CHECK_VIEW_MIN_LIB=$(VIEW_DIR)/$(DESIGN)_ss_min.lib \
	  $(call expect,views,slow_view,fail) $(OPENROAD) scripts/check_views.tcl || status=1; \
	$(call view_check,longest_for_min) CHECK_VIEW_MIN_LIB=$(BAD_DIR)/views/longest_for_min.lib \
	  $(call expect,views,longest_for_min,fail) $(OPENROAD) scripts/check_views.tcl || status=1; \
	$(call view_check,no_pin) CHECK_VIEW_LEF=$(BAD_DIR)/views/no_pin.lef \
	  $(call expect,views,no_pin,fail) $(OPENROAD) scripts/check_views.tcl || status=1; \
	$(call view_check,inset_pin) CHECK_VIEW_LEF=$(BAD_DIR)/views/inset_pin.lef \
	  $(call expect,views,inset_pin,fail) $(OPENROAD) scripts/check_views.tcl || status=1; \
	$(call view_check,open_strip) CHECK_VIEW_LEF=$(BAD_DIR)/views/open_strip.lef \
	  $(call expect,views,open_strip,fail) $(OPENROAD) scripts/check_views.tcl || status=1; \
	$(call shift_view_check,shift_good) \
	  $(call expect,views,shift_good,verdict) $(OPENROAD) scripts/check_views.tcl || status=1; \
	$(call shift_view_check,numbers) CHECK_SDC_VIEW=$(BAD_DIR)/views/numbers.sdc \
	  $(call expect,views,numbers,fail) $(OPENROAD) scripts/check_views.tcl || status=1; \
	$(call shift_view_check,copied) CHECK_SDC_VIEW=$(SHIFT_SDC) \
	  $(call expect,views,copied,fail) $(OPENROAD) scripts/check_views.tcl || status=1; \
	exit $$status

# The SS session on the final database, with the sign-off's activity and
# with a copy that lacks every pin of the engines and lanes, about a sixth
# of the block
power_check = $(power_inputs) POWER_CORNER=ss POWER_REPORT_DIR=$(BAD_DIR)/power/$(1) POWER_ACTIVITY=$(2)

bad-power:
	@mkdir -p $(BAD_DIR)/power
	@test -s $(POWER_ACTIVITY) || { echo "bad-power: $(POWER_ACTIVITY) is missing"; exit 1; }
	@sed -E '/::so::activity\((g_engine|g_lane)/d' $(POWER_ACTIVITY) > $(BAD_DIR)/power/no_units.tcl
	@status=0; \
	$(call power_check,good,$(POWER_ACTIVITY)) \
	  $(call expect,power,good,verdict) $(OPENROAD) scripts/report_power.tcl || status=1; \
	$(call power_check,no_units,$(BAD_DIR)/power/no_units.tcl) \
	  $(call expect,power,no_units,fail) $(OPENROAD) scripts/report_power.tcl || status=1; \
	exit $$status

# Every case runs, and the verdicts of all of them are listed at the end
own-checks-bad:
	@mkdir -p $(BAD_DIR)
	@rm -f $(BAD_VERDICTS)
	@stopped=""; \
	for case in $(BAD_CASES); do \
	  $(MAKE) --no-print-directory bad-$$case || stopped="$$stopped bad-$$case"; \
	done; \
	echo; \
	cat $(BAD_VERDICTS) 2>/dev/null || true; \
	if [ -n "$$stopped" ]; then echo "OWN_CHECKS_BAD FAIL in$$stopped"; exit 1; fi; \
	echo "OWN_CHECKS_BAD PASS"

.PHONY: own-checks-bad $(foreach case,$(BAD_CASES),bad-$(case))

# ============================================================================
# Run record excerpts
# ============================================================================
# The bit-slice report of make check-bitslice, the worst paths through the
# bit-slice registers in the full sign-off run and the flow's worst path into
# each lane, for runs/RUN/bitslice.txt. The built files are named in the
# recipe, so nothing is rebuilt, and a report older than the database stops it.
RUN_DIR        ?= runs/$(RUN)
LANE_PATHS_DIR ?= $(RESULT_DIR)/reports

bitslice-excerpt:
	@test -n "$(RUN)" || { echo "bitslice-excerpt: name the run, as in make bitslice-excerpt RUN=NAME"; exit 1; }
	CHECK_REPORT_DIR=$(LANE_PATHS_DIR) $(OPENROAD) scripts/report_lane_paths.tcl
	python3 scripts/bitslice_excerpt.py --run $(RUN) --database $(FINAL_ODB) \
	  --check $(RESULT_DIR)/reports/bitslice_check.txt --paths $(LANE_PATHS_DIR)/lane_paths.txt \
	  --signoff $(SIGNOFF_OUT)/full --out $(RUN_DIR)/bitslice.txt

# Every measured figure of doc/integration.rst, from the built layout, its
# views, make check-views' tables and the full sign-off run. Nothing is
# rebuilt, and a missing input stops it.
INTEGRATION_SECTIONS ?=

report-integration:
	python3 scripts/integration_figures.py --signoff $(SIGNOFF_OUT)/full --results $(RESULT_DIR) \
	  $(if $(INTEGRATION_SECTIONS),--sections $(INTEGRATION_SECTIONS))

.PHONY: bitslice-excerpt report-integration

# The start of make check-pins: outline, rows and pins of release 1.0's final
# DEF, from a build of commit 931c9b2
PINS_DEF_SOURCE ?= release 1.0 (commit 931c9b2), build/ut_track_finder/final.def

pins-def:
	@test -f "$(RELEASE_DEF)" || { echo "pins-def: name release 1.0's final DEF in RELEASE_DEF"; exit 1; }
	python3 scripts/pins_def.py $(RELEASE_DEF) --source '$(PINS_DEF_SOURCE)' > signoff/release-1.0-pins.def

.PHONY: pins-def

# ============================================================================
# Checks
# ============================================================================
test:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/test

early: $(PLACED_ODB)
	@test -n "$(PLACED_ODB)" || { echo "the physical flow names no PLACED_ODB"; exit 1; }
	signoff run $(SIGNOFF_TOML) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

ci: test early check-floorplan reset-sim

# The own checks run even when the sign-off run fails, and either failure fails the target
signoff: $(FINAL_ODB) $(FINAL_GDS) views picture
	status=0; \
	signoff run $(SIGNOFF_TOML) -j $(THREADS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(RESULT_DIR) $(STAMP_DIR) $(SIGNOFF_OUT)

.PHONY: synth test early ci signoff clean
