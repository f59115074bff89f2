# ============================================================================
#  Makefile
#  Build, layout and checks of pevensey_clip
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP        := pevensey_clip
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES  ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF    := signoff run signoff/$(TOP).toml

SYNTH_DIR  := build/synth
FLOW_DIR   := build/flow
EQUIV_DIR  := build/equiv
CHECK_DIR  := build/check

include tools/tools.mk

.PHONY: all synth unit-cells floorplan place picture floorplan-picture edge-pictures scan-picture spare-picture \
        congestion-picture check-floorplan early \
        equiv lint model-test table-check bench powerup-random ci clean cts route final views signoff

all: place picture check-floorplan

# ----------------------------------------------------------------------------
#  Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,NAME,FILES) names a file that is rewritten, and so dated anew,
# only when the content of FILES changes.
stamp = $(shell mkdir -p build/stamps; \
          sum=$$(cat $(2) | sha256sum | cut -c1-64); \
          [ "$$(cat build/stamps/$(1) 2>/dev/null)" = "$$sum" ] || echo $$sum > build/stamps/$(1); \
          echo build/stamps/$(1))

FLOW_COMMON := flow/settings.tcl flow/common.tcl constraints/func.sdc

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

# The netlist and the equivalence reference are built from one copy of the
# sources, so that an edit during the run cannot set them apart.
SOURCES = $(addprefix $(SYNTH_DIR)/sources/,$(notdir $(RTL_FILES)))

$(SYNTH_DIR)/$(TOP).v: $(call stamp,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/sources
	mkdir -p $(SYNTH_DIR)/sources
	cp $(RTL_FILES) $(SYNTH_DIR)/sources/
	$(SYNTH) $(SYNTH_DIR) constraints/func.sdc $(SOURCES) > $(SYNTH_DIR)/synth.log 2>&1
	$(call synth_ref,$(SYNTH_DIR)/ref.v,$(SOURCES)) > $(SYNTH_DIR)/ref.log 2>&1

# The execution core's register file, lanes and reciprocal are counted apart
# from it. The area is that of the cells' physical views, which the floorplan
# sums.
UNIT_PARTS := u_exec.u_regfile u_exec.u_recip u_exec.g_lane[0].u_lane u_exec.g_lane[1].u_lane

unit-cells: $(SYNTH_DIR)/$(TOP).v
	python3 scripts/unit_cells.py $< $(foreach part,$(UNIT_PARTS),--unit '$(part)') \
	    --lef $(GDS_LEFS) --report $(SYNTH_DIR)/units.rpt

# ----------------------------------------------------------------------------
#  Layout through detailed placement
# ----------------------------------------------------------------------------

STAGES := 1_floorplan 2_pins 3_macros 4_power 5_scan_swap 6_global_place 7_scan_stitch 7_spare_cells \
          8_detail_place

floorplan: $(FLOW_DIR)/4_power.odb
place: $(FLOW_DIR)/8_detail_place.odb

$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_DIR)/$(TOP).v
$(FLOW_DIR)/2_pins.odb: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/3_macros.odb: $(FLOW_DIR)/2_pins.odb
$(FLOW_DIR)/4_power.odb: $(FLOW_DIR)/3_macros.odb
$(FLOW_DIR)/5_scan_swap.odb: $(FLOW_DIR)/4_power.odb
$(FLOW_DIR)/6_global_place.odb: $(FLOW_DIR)/5_scan_swap.odb
$(FLOW_DIR)/7_scan_stitch.odb: $(FLOW_DIR)/6_global_place.odb
$(FLOW_DIR)/7_spare_cells.odb: $(FLOW_DIR)/7_scan_stitch.odb
$(FLOW_DIR)/8_detail_place.odb: $(FLOW_DIR)/7_spare_cells.odb

$(foreach stage,$(STAGES),$(eval \
  $(FLOW_DIR)/$(stage).odb: $(call stamp,$(stage),flow/$(stage).tcl $(FLOW_COMMON))))

$(FLOW_DIR)/%.odb:
	mkdir -p $(FLOW_DIR)
	$(PNR) flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1

picture: $(FLOW_DIR)/reports/placed.png

$(FLOW_DIR)/reports/placed.png: $(FLOW_DIR)/8_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
#  Spare cells
# ----------------------------------------------------------------------------

# The spare report runs after each layout stage from the spares' insertion on,
# and the next stage waits for it. From detailed placement on, every spare
# keeps the place that it had there. Before it, cells overlap, so the wire
# costs are given but not judged. The reports are order-only prerequisites, so
# that writing one does not make the next stage out of date.
SPARE_DIR     := $(CHECK_DIR)/spares
SPARE_STAGES  := 7_spare_cells 8_detail_place 9_cts 10_global_route 11_detail_route 11_hold_eco final
SPARE_LIBERTY := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

# Release 1.2's setup at SS, which release 1.4 keeps (ps)
SETUP_FLOOR   := 54.1

.PHONY: spare-report spare-tests

spare-report: $(foreach stage,$(SPARE_STAGES),$(SPARE_DIR)/$(stage).json)

$(SPARE_DIR)/%.json: $(FLOW_DIR)/%.odb scripts/spare_report.py flow/settings.tcl
	mkdir -p $(SPARE_DIR)
	python3 scripts/spare_report.py --def $(FLOW_DIR)/$*.def \
	    $(if $(filter 7_spare_cells,$*),--unlegalized,--reference $(FLOW_DIR)/8_detail_place.def) \
	    --settings flow/settings.tcl --lef $(GDS_LEFS) --liberty $(SPARE_LIBERTY) \
	    --wire-rc $(PLATFORM_DIR)/setRC.tcl --setup-floor $(SETUP_FLOOR) \
	    --report $(SPARE_DIR)/$*.rpt --json $@

$(FLOW_DIR)/8_detail_place.odb: | $(SPARE_DIR)/7_spare_cells.json
$(FLOW_DIR)/9_cts.odb: | $(SPARE_DIR)/8_detail_place.json
$(FLOW_DIR)/10_global_route.odb: | $(SPARE_DIR)/9_cts.json
$(FLOW_DIR)/11_detail_route.odb: | $(SPARE_DIR)/10_global_route.json
$(FLOW_DIR)/11_hold_eco.odb: | $(SPARE_DIR)/11_detail_route.json
$(FLOW_DIR)/final.odb: | $(SPARE_DIR)/11_hold_eco.json
$(FLOW_DIR)/final.gds: | $(SPARE_DIR)/final.json

spare-tests:
	python3 -m pytest tests/test_spare_report.py tests/test_equiv_spares.py tests/test_spare_counts.py -q

# ----------------------------------------------------------------------------
#  Clock tree, routing and finish
# ----------------------------------------------------------------------------

ROUTE_STAGES := 9_cts 10_global_route 11_detail_route 11_hold_eco

cts: $(FLOW_DIR)/9_cts.odb
route: $(FLOW_DIR)/11_hold_eco.odb
final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/routed.png

$(FLOW_DIR)/9_cts.odb: $(FLOW_DIR)/8_detail_place.odb
$(FLOW_DIR)/10_global_route.odb: $(FLOW_DIR)/9_cts.odb
$(FLOW_DIR)/11_detail_route.odb: $(FLOW_DIR)/10_global_route.odb
$(FLOW_DIR)/11_hold_eco.odb: $(FLOW_DIR)/11_detail_route.odb

$(foreach stage,$(ROUTE_STAGES),$(eval \
  $(FLOW_DIR)/$(stage).odb: $(call stamp,$(stage),flow/$(stage).tcl $(FLOW_COMMON))))

floorplan-picture: $(FLOW_DIR)/reports/floorplan.png

# The units, SRAMs and clock trunk are drawn from the clock tree stage, the
# first with a trunk. The highlights need the GUI, which runs offscreen, and
# the picture is cut to 27 colors to keep it small.
$(FLOW_DIR)/reports/floorplan.png: $(FLOW_DIR)/9_cts.odb flow/floorplan_picture.tcl flow/palette_png.py
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/floorplan_picture.tcl \
	    > $(FLOW_DIR)/floorplan_picture.log 2>&1
	python3 flow/palette_png.py $(FLOW_DIR)/reports/floorplan_full.png $@

edge-pictures: $(FLOW_DIR)/reports/edge_west.png

# The port cells beside the west and east pins, drawn from the placed layout
$(FLOW_DIR)/reports/edge_west.png: $(FLOW_DIR)/8_detail_place.odb flow/edge_picture.tcl flow/palette_png.py
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/edge_picture.tcl \
	    > $(FLOW_DIR)/edge_picture.log 2>&1
	python3 flow/palette_png.py $(FLOW_DIR)/reports/edge_west_full.png $@
	python3 flow/palette_png.py $(FLOW_DIR)/reports/edge_east_full.png $(FLOW_DIR)/reports/edge_east.png

# The scan flops in the color of their chain, drawn from any placed DEF, so
# the target builds nothing. The full picture and the log stay in the reports.
SCAN_DEF     ?= $(FLOW_DIR)/8_detail_place.def
SCAN_PICTURE ?= $(FLOW_DIR)/reports/scan_chains.png
SCAN_NAME    := $(FLOW_DIR)/reports/$(basename $(notdir $(SCAN_PICTURE)))

scan-picture:
	SCAN_DEF=$(SCAN_DEF) SCAN_IMAGE=$(SCAN_NAME)_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit flow/scan_picture.tcl 2>&1 | tee $(SCAN_NAME).log
	python3 flow/palette_png.py $(SCAN_NAME)_full.png $(SCAN_PICTURE)

# The spare clusters on the whole die, and one cluster close up with its tie
# nets, drawn from any placed or routed DEF, so the target builds nothing
SPARE_DEF     ?= $(FLOW_DIR)/final.def
SPARE_CLUSTER ?=
SPARE_REPORTS := $(FLOW_DIR)/reports

spare-picture:
	mkdir -p $(SPARE_REPORTS)
	SPARE_DEF=$(SPARE_DEF) SPARE_CLUSTER=$(SPARE_CLUSTER) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit flow/spare_picture.tcl 2>&1 | tee $(SPARE_REPORTS)/spare_picture.log
	python3 flow/palette_png.py $(SPARE_REPORTS)/spare_cells_full.png $(SPARE_REPORTS)/spare_cells.png
	python3 flow/palette_png.py $(SPARE_REPORTS)/spare_cluster_full.png $(SPARE_REPORTS)/spare_cluster.png

# The gcell edges over capacity after global routing, from any run's report
# and the DEF beside it
CONGESTION_REPORT  ?= $(FLOW_DIR)/reports/congestion.rpt
CONGESTION_DEF     ?= $(FLOW_DIR)/10_global_route.def
CONGESTION_PICTURE ?= $(FLOW_DIR)/reports/congestion.png

congestion-picture:
	python3 flow/congestion_picture.py --report $(CONGESTION_REPORT) --def $(CONGESTION_DEF) \
	    --lef $(GDS_LEFS) --output $(CONGESTION_PICTURE)

# The finish stage writes final.odb, final.def, final.v and final.spef.
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/11_hold_eco.odb \
                       $(call stamp,12_finish,flow/12_finish.tcl $(FLOW_COMMON))
	$(PNR) flow/12_finish.tcl > $(FLOW_DIR)/12_finish.log 2>&1

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The SRAM macros have no layout of their own and stay empty cells.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	    -rd cell_gds="$(GDS_CELLS)" -rd allow_empty="fakeregfile_.*" \
	    > $(FLOW_DIR)/merge_gds.log 2>&1

# The small picture is cut to 27 colors for the documents.
$(FLOW_DIR)/reports/routed.png: $(FLOW_DIR)/final.odb flow/routed_picture.tcl flow/palette_png.py
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/routed_picture.tcl \
	    > $(FLOW_DIR)/routed_picture.log 2>&1
	python3 flow/palette_png.py $(FLOW_DIR)/reports/routed_small.png $(FLOW_DIR)/reports/routed_doc.png

# ----------------------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------------------

# Each corner's session also writes the mean clock arrival at the registers,
# and the SS session the LEF abstract, the functional SDC and the register
# file's read-port report. A session of its own writes the shift mode's SDC.
VIEW_DIR := build/views

views: $(VIEW_DIR)/$(TOP)_SS.lib $(VIEW_DIR)/$(TOP)_FF.lib $(VIEW_DIR)/$(TOP)_shift.sdc \
       $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef

$(VIEW_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/final.odb flow/13_views.tcl constraints/func.sdc
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$* $(PNR) flow/13_views.tcl > $(VIEW_DIR)/views_$*.log 2>&1

$(VIEW_DIR)/$(TOP)_shift.sdc: $(FLOW_DIR)/final.odb flow/13_views.tcl constraints/shift.sdc
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=SS VIEW_MODE=shift $(PNR) flow/13_views.tcl > $(VIEW_DIR)/views_shift.log 2>&1

$(VIEW_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef: $(VIEW_DIR)/$(TOP).%: $(FLOW_DIR)/final.%
	mkdir -p $(VIEW_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
#  Read-back of the hand-off views
# ----------------------------------------------------------------------------

# The views are timed in a fresh session inside a wrapper of registers and
# compared port by port with the final layout, with and without the driving
# cell of the clock pins. The abstract's pins are held to their edges.
CHECK_VIEW_DIR := build/views_check

.PHONY: views-check

views-check: views
	mkdir -p $(CHECK_VIEW_DIR)
	python3 views_check/pin_edges.py --lef $(VIEW_DIR)/$(TOP).lef --report $(CHECK_VIEW_DIR)/pin_edges.rpt
	python3 -m pytest tests/test_pin_edges.py -q
	python3 views_check/write_wrapper.py --lib $(VIEW_DIR)/$(TOP)_SS.lib --output $(CHECK_VIEW_DIR)/wrapper.v
	for corner in SS FF; do \
	    VIEW_CORNER=$$corner $(PNR) views_check/block_ports.tcl \
	        > $(CHECK_VIEW_DIR)/block_ports_$$corner.log 2>&1 && \
	    CLOCK_DRIVE=0 VIEW_CORNER=$$corner $(PNR) views_check/block_ports.tcl \
	        > $(CHECK_VIEW_DIR)/block_ports_$${corner}_undriven.log 2>&1 && \
	    VIEW_CORNER=$$corner openroad -no_init -threads $(THREADS) -exit views_check/wrapper.tcl \
	        > $(CHECK_VIEW_DIR)/wrapper_$$corner.log 2>&1 || exit 1; \
	done
	python3 views_check/compare_ports.py --dir $(CHECK_VIEW_DIR) --report $(CHECK_VIEW_DIR)/ports.rpt

# ----------------------------------------------------------------------------
#  Checks of the placed design
# ----------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/8_detail_place.odb
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/8_detail_place.def \
	    --report $(CHECK_DIR)/floorplan.rpt
	python3 -m pytest tests/test_check_floorplan.py -q

early: $(FLOW_DIR)/8_detail_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/8_detail_place.def --out build/signoff/early

equiv: $(EQUIV_DIR)/report.json

$(EQUIV_DIR)/report.json: $(FLOW_DIR)/8_detail_place.odb $(SPARE_DIR)/8_detail_place.json tools/equiv_job.py
	mkdir -p $(EQUIV_DIR)
	$(EQUIV_JOB) $(EQUIV_DIR) --top $(TOP) --threads $(THREADS) --budget $(EQUIV_BUDGET) \
	    --netlist $(FLOW_DIR)/8_detail_place.v --reference $(SYNTH_DIR)/ref.v \
	    --spares $(SPARE_DIR)/8_detail_place.json \
	    --stages $(SYNTH_DIR)/stages $(SYNTH_LIBS)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml

# ----------------------------------------------------------------------------
#  RTL, model and bench
# ----------------------------------------------------------------------------

# Under -Wno-fatal an elaboration $fatal is only a warning, so it is made an
# error again.
lint:
	verilator --lint-only -Wno-fatal -Werror-USERFATAL --top-module $(TOP) rtl/models/*.v \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL_FILES)

model-test:
	python3 -m pytest model/tests -q

table-check:
	python3 model/gen_recip_table.py --check

bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/bench

# The power-up run again, with every flip-flop and SRAM word started random.
powerup-random:
	TB_BUILD=build/tb python3 tb/run.py powerup_random

# ----------------------------------------------------------------------------
#  Own checks
# ----------------------------------------------------------------------------

include tools/xcheck.mk

OWN_NETLIST ?= $(FLOW_DIR)/8_detail_place.v
OWN_DEF     ?= $(FLOW_DIR)/8_detail_place.def
OWN_TREE_DB ?= $(FLOW_DIR)/9_cts.odb

HOLD_FLOW_DIR ?= $(FLOW_DIR)
HOLD_POWER    ?= build/signoff/full/power/instances.tsv

.PHONY: own-checks scan-shift xcheck vt-share utilization clock-tree own-check-tests hold-buffers

own-checks: scan-shift xcheck vt-share utilization clock-tree

scan-shift:
	python3 scripts/scan_shift.py $(OWN_NETLIST)

xcheck:
	python3 scripts/xcheck.py --run '$(XCHECK_RUN)'
	python3 scripts/xcheck.py --run '$(XCHECK_RUN)' --netlist $(OWN_NETLIST)

vt-share:
	python3 scripts/vt_share.py $(OWN_NETLIST)

utilization:
	python3 scripts/utilization.py $(OWN_DEF) --start $(FLOW_DIR)/1_floorplan.def

clock-tree:
	CLOCK_TREE_DB=$(OWN_TREE_DB) timeout 600 $(PNR) scripts/clock_tree.tcl

own-check-tests:
	python3 tests/own_checks/run.py --xcheck-run '$(XCHECK_RUN)' --pnr '$(PNR)'

hold-buffers:
	mkdir -p $(CHECK_DIR)
	python3 scripts/hold_buffers.py --flow $(HOLD_FLOW_DIR) --power $(HOLD_POWER) \
	    --report $(CHECK_DIR)/hold_buffers.rpt

# ----------------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------------

# The sign-off command runs on release 1.4's final layout, then the project's
# own checks on its netlist, DEF and database; then the same for ECO 2's
# layout and for ECO 3's, with their views read back. Every one runs, and the
# target fails if any of them did.
signoff: final views spare-report eco-patch eco-layout eco3-patch eco3-layout
	status=0; \
	$(SIGNOFF) --out build/signoff/full || status=1; \
	CLOCK_TREE_SPEF=$(FLOW_DIR)/final.spef $(MAKE) -k own-checks OWN_NETLIST=$(FLOW_DIR)/final.v \
	    OWN_DEF=$(FLOW_DIR)/final.def OWN_TREE_DB=$(FLOW_DIR)/final.odb || status=1; \
	signoff run signoff/$(TOP)_eco2.toml --out build/signoff/eco2 || status=1; \
	$(MAKE) -k eco-own-checks eco-views-check || status=1; \
	signoff run signoff/$(TOP)_eco3.toml --out build/signoff/eco3 || status=1; \
	$(MAKE) -k eco3-own-checks eco3-views-check || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
#  Integration notes
# ----------------------------------------------------------------------------

# The figure tables of doc/integration.rst, written in place from the final
# layout, the views and the report of make signoff. One timing session a mode
# and corner reads the final DEF and SPEF on two threads.
INTEGRATION_DIR := build/integration

.PHONY: integration-figures

integration-figures: $(FLOW_DIR)/final.odb
	mkdir -p $(INTEGRATION_DIR)
	for mode in func shift; do for corner in SS FF; do \
	    INTEGRATION_MODE=$$mode INTEGRATION_CORNER=$$corner INTEGRATION_DEF=$(FLOW_DIR)/final.def \
	    INTEGRATION_SPEF=$(FLOW_DIR)/final.spef INTEGRATION_REPORT=$(INTEGRATION_DIR)/timing_$${mode}_$${corner}.rpt \
	    openroad -no_init -exit -threads 2 scripts/integration_timing.tcl \
	        > $(INTEGRATION_DIR)/timing_$${mode}_$${corner}.log 2>&1 || exit 1; \
	done; done
	python3 scripts/integration_figures.py --update doc/integration.rst

# ----------------------------------------------------------------------------
#  Figures of the run records
# ----------------------------------------------------------------------------

# Figures of runs/r09_pin_map.rst, runs/r11_scan_order.rst and the first
# transfers of doc/integration.rst (section 5.3), from any build. Set
# RECORDS_FLOW_DIR to another build's flow folder and RECORDS_DIR to a report
# folder of its own, such as build/check/records_run18.
RECORDS_FLOW_DIR ?= $(FLOW_DIR)
RECORDS_DIR      ?= $(CHECK_DIR)/records
RECORD_STAGES    := 9_cts 10_global_route 11_detail_route 11_hold_eco

.PHONY: record-figures stage-hold scan-enable-hold scan-hops port-cells reset-probe

record-figures: stage-hold scan-enable-hold scan-hops port-cells reset-probe

# One timing session a stage, each with the wire model that the flow used
# after that stage
stage-hold:
	mkdir -p $(RECORDS_DIR)/stage_hold
	for stage in $(RECORD_STAGES); do \
	    STAGE_HOLD_FLOW=$(RECORDS_FLOW_DIR) STAGE_HOLD_STAGE=$$stage \
	    STAGE_HOLD_OUTPUT=$(RECORDS_DIR)/stage_hold/$$stage.txt \
	    $(PNR) scripts/stage_hold.tcl > $(RECORDS_DIR)/stage_hold/$$stage.log 2>&1 || exit 1; \
	done
	python3 scripts/stage_hold.py --flow $(RECORDS_FLOW_DIR) --slacks $(RECORDS_DIR)/stage_hold \
	    --report $(RECORDS_DIR)/stage_hold.rpt

# The enable is timed in the same timer as by integration_timing.tcl, whose
# figures the record repeats. A session takes five to ten minutes.
scan-enable-hold:
	mkdir -p $(RECORDS_DIR)/scan_enable
	for corner in SS FF; do \
	    SCAN_ENABLE_FLOW=$(RECORDS_FLOW_DIR) SCAN_ENABLE_CORNER=$$corner \
	    SCAN_ENABLE_OUTPUT=$(RECORDS_DIR)/scan_enable/$$corner \
	    openroad -no_init -exit -threads 2 scripts/scan_enable_hold.tcl \
	        > $(RECORDS_DIR)/scan_enable/$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/scan_enable_terms.py --flow $(RECORDS_FLOW_DIR) --sessions $(RECORDS_DIR)/scan_enable \
	    --report $(RECORDS_DIR)/scan_enable.rpt

scan-hops:
	mkdir -p $(RECORDS_DIR)
	python3 scripts/scan_hops.py --def $(RECORDS_FLOW_DIR)/8_detail_place.def \
	    --report $(RECORDS_DIR)/scan_hops.rpt

port-cells:
	mkdir -p $(RECORDS_DIR)
	python3 scripts/port_cells.py --def $(RECORDS_FLOW_DIR)/8_detail_place.def \
	    --report $(RECORDS_DIR)/port_cells.rpt

# The probe simulates the copy of the RTL that the build was synthesized from.
reset-probe:
	python3 scripts/reset_probe.py --run '$(XCHECK_RUN)' --rtl-from $(RECORDS_FLOW_DIR)/../synth/sources \
	    --build $(RECORDS_DIR)/reset_probe --report $(RECORDS_DIR)/reset_probe.rpt

# ----------------------------------------------------------------------------
#  ECO 2: CULL[3] on release 1.4's spare cells
# ----------------------------------------------------------------------------

# The frozen sources are copied under build/ and patched there, so that the
# design above still rebuilds release 1.4's layout. The copy has its own
# design file, eco/design.json, whose paths point into it.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(shell find rtl model tb tests/cases -type f -not -name '*.pyc' | sort)

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call stamp,eco_src,$(ECO_PATCHES) $(ECO_INPUTS))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SOURCES    = $(addprefix $(ECO_SYNTH_DIR)/sources/,$(notdir $(RTL_FILES)))

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SRC)/applied tools/synth.tcl tools/tools.mk constraints/func.sdc
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)/sources
	cp $(addprefix $(ECO_SRC)/,$(RTL_FILES)) $(ECO_SYNTH_DIR)/sources/
	$(SYNTH) $(ECO_SYNTH_DIR) constraints/func.sdc $(ECO_SOURCES) > $(ECO_SYNTH_DIR)/synth.log 2>&1
	$(call synth_ref,$(ECO_SYNTH_DIR)/ref.v,$(ECO_SOURCES)) > $(ECO_SYNTH_DIR)/ref.log 2>&1

# The gate-level patch on release 1.4's spares: the spare assignment is
# committed, and the connection list is the layout stage's input.
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_FLOW_DIR  := $(ECO_DIR)/flow

.PHONY: eco-patch

eco-patch: $(ECO_PATCH_DIR)/connections.tsv

$(ECO_PATCH_DIR)/connections.tsv: $(ECO_SYNTH_DIR)/$(TOP).v $(FLOW_DIR)/final.odb eco/spare_patch.py eco/netlist.py \
                                  scripts/spare_report.py
	mkdir -p $(ECO_PATCH_DIR)
	python3 eco/spare_patch.py --new $(ECO_SYNTH_DIR)/$(TOP).v --layout $(FLOW_DIR)/final.v \
	    --def $(FLOW_DIR)/final.def --lib $(SYNTH_LIBS) --settings flow/settings.tcl --lef $(GDS_LEFS) \
	    --liberty $(SPARE_LIBERTY) --wire-rc $(PLATFORM_DIR)/setRC.tcl --setup-floor $(SETUP_FLOOR) \
	    --assignment $(ECO_PATCH_DIR)/spare_assignment.tsv --connections $@ --report $(ECO_PATCH_DIR)/patch.rpt \
	    --nets $(ECO_PATCH_DIR)/nets.txt
	cmp $(ECO_PATCH_DIR)/spare_assignment.tsv eco/spare_assignment.tsv || \
	    { echo "eco/spare_assignment.tsv differs from the generated $(ECO_PATCH_DIR)/spare_assignment.tsv"; exit 1; }

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------

# The stage edits release 1.4's final database and routes only the nets whose
# pins change, with every other wire held, so release 1.4's build stays as it
# is and every other net keeps its wiring byte for byte.
ECO_CONNECTIONS := $(ECO_PATCH_DIR)/connections.tsv
ECO_STAGE_FILES := eco/metal_common.tcl eco/metal_stage.tcl eco/hold_wires.tcl eco/splice_def.py \
                   eco/metal_finish.tcl
ECO_FREED_NETS  :=
ECO_LAYOUT_ENV  := ECO_FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DIR=$(FLOW_DIR) ECO_CONNECTIONS=$(ECO_CONNECTIONS) \
                   ECO_FREED_NETS=$(ECO_FREED_NETS)

.PHONY: eco-layout

eco-layout: $(ECO_FLOW_DIR)/final.gds

# $(call metal_layout,BASE_FLOW,ECO_FLOW,ENVIRONMENT,NET_PREFIX) runs the
# stage in ECO_FLOW on the finished layout in BASE_FLOW.
define metal_layout
	rm -rf $(2)
	mkdir -p $(2)
	$(3) $(PNR) eco/metal_stage.tcl > $(2)/metal_stage.log 2>&1
	$(3) $(PNR) eco/hold_wires.tcl > $(2)/hold_wires.log 2>&1
	python3 eco/splice_def.py splice --base $(1)/final.def --patched $(2)/patched.def \
	    --held $(2)/held.def --rerouted $(2)/rerouted_nets.txt \
	    --output $(2)/spliced.def --wires $(2)/changed_wires.def --prefix $(4) \
	    > $(2)/splice.log 2>&1
	$(3) $(PNR) eco/metal_finish.tcl > $(2)/metal_finish.log 2>&1
	python3 eco/splice_def.py check --base $(1)/final.def --layout $(2)/final.def \
	    --changed $(2)/changed_nets.txt --rerouted $(2)/rerouted_nets.txt --prefix $(4) \
	    --report $(2)/reports/base_compare.rpt
endef

# The SRAM macros have no layout of their own and stay empty cells.
define metal_gds
	klayout -zz -r flow/merge_gds.py -rd def_file=$(1)/final.def -rd gds_file=$(1)/final.gds \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	    -rd cell_gds="$(GDS_CELLS)" -rd allow_empty="fakeregfile_.*" \
	    > $(1)/merge_gds.log 2>&1
endef

$(ECO_FLOW_DIR)/final.odb: $(FLOW_DIR)/final.odb $(ECO_CONNECTIONS) $(ECO_FREED_NETS) \
                           $(call stamp,eco_layout,$(ECO_STAGE_FILES) $(FLOW_COMMON))
	$(call metal_layout,$(FLOW_DIR),$(ECO_FLOW_DIR),$(ECO_LAYOUT_ENV),eco2_)

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb flow/merge_gds.py
	$(call metal_gds,$(ECO_FLOW_DIR))

# ----------------------------------------------------------------------------
#  Checks of ECO 2's layout
# ----------------------------------------------------------------------------

# The ECO's final netlist against the patched RTL, with the used spare
# flip-flops named after their registers; and release 1.4's final netlist
# against the same RTL, which must end NOT-EQUIVALENT with its point named.
ECO_ASSIGNMENT := eco/spare_assignment.tsv

.PHONY: eco-equiv eco-equiv-base

eco-equiv: $(ECO_FLOW_DIR)/final.odb $(ECO_SYNTH_DIR)/$(TOP).v $(SPARE_DIR)/final.json tools/equiv_job.py
	mkdir -p $(ECO_DIR)/equiv
	$(EQUIV_JOB) $(ECO_DIR)/equiv --top $(TOP) --threads $(THREADS) --budget $(EQUIV_BUDGET) \
	    --netlist $(ECO_FLOW_DIR)/final.v --reference $(ECO_SYNTH_DIR)/ref.v \
	    --spares $(SPARE_DIR)/final.json --assignment $(ECO_ASSIGNMENT) \
	    --stages $(ECO_SYNTH_DIR)/stages $(SYNTH_LIBS)
	cd $$(realpath $(ECO_DIR)/equiv) && $(EQUIV) job.yaml

eco-equiv-base: $(FLOW_DIR)/final.odb $(ECO_SYNTH_DIR)/$(TOP).v $(SPARE_DIR)/final.json tools/equiv_job.py \
                eco/expect_difference.py
	mkdir -p $(ECO_DIR)/equiv_base
	$(EQUIV_JOB) $(ECO_DIR)/equiv_base --top $(TOP) --threads $(THREADS) --budget $(EQUIV_BUDGET) \
	    --netlist $(FLOW_DIR)/final.v --reference $(ECO_SYNTH_DIR)/ref.v \
	    --spares $(SPARE_DIR)/final.json --assignment $(ECO_ASSIGNMENT) --base \
	    --stages $(ECO_SYNTH_DIR)/stages $(SYNTH_LIBS)
	cd $$(realpath $(ECO_DIR)/equiv_base) && { $(EQUIV) job.yaml > run.log 2>&1; true; }
	python3 eco/expect_difference.py $(ECO_DIR)/equiv_base/report.json

# The spare report on the ECO's final DEF: exactly the used spares are
# loaded, every other spare is where release 1.4's detailed placement left it
# and still tied, and the reach is measured to the free spares.
.PHONY: eco-spare-report

eco-spare-report: $(ECO_DIR)/check/spares.json

$(ECO_DIR)/check/spares.json: $(ECO_FLOW_DIR)/final.odb $(ECO_ASSIGNMENT) scripts/spare_report.py flow/settings.tcl
	mkdir -p $(ECO_DIR)/check
	python3 scripts/spare_report.py --def $(ECO_FLOW_DIR)/final.def --reference $(FLOW_DIR)/8_detail_place.def \
	    --used $(ECO_ASSIGNMENT) --stage eco2_final \
	    --settings flow/settings.tcl --lef $(GDS_LEFS) --liberty $(SPARE_LIBERTY) \
	    --wire-rc $(PLATFORM_DIR)/setRC.tcl --setup-floor $(SETUP_FLOOR) \
	    --report $(ECO_DIR)/check/spares.rpt --json $@

# The hand-off views of the ECO's layout come from the same scripts, run in a
# folder whose build/flow is the ECO's. Its abstract must equal release 1.4's.
ECO_ROOT   := $(ECO_DIR)/root
ROOT_ITEMS := $(filter-out build,$(wildcard *))

.PHONY: eco-root eco-views eco-views-check

eco-root:
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_ROOT)/build/signoff $(ECO_ROOT)/build/stamps $(ECO_DIR)/views $(ECO_DIR)/views_check
	for item in $(ROOT_ITEMS); do ln -s $(CURDIR)/$$item $(ECO_ROOT)/$$item; done
	ln -s $(realpath $(ECO_FLOW_DIR)) $(ECO_ROOT)/build/flow
	ln -s $(realpath $(ECO_DIR))/views $(ECO_ROOT)/build/views
	ln -s $(realpath $(ECO_DIR))/views_check $(ECO_ROOT)/build/views_check
	mkdir -p build/signoff/eco2
	ln -s $(realpath build/signoff)/eco2 $(ECO_ROOT)/build/signoff/full

# The ECO's layout is taken as it stands, and never remade from the base's
# stages.
ECO_AS_BUILT = $(foreach file,final.odb final.gds final.v final.spef,-o $(FLOW_DIR)/$(file))

eco-views: $(ECO_FLOW_DIR)/final.gds
	$(MAKE) eco-root
	rm -rf $(ECO_DIR)/views/* $(ECO_DIR)/views_check/*
	$(MAKE) -C $(ECO_ROOT) -f $(CURDIR)/Makefile $(ECO_AS_BUILT) views THREADS=$(THREADS)

eco-views-check: eco-views views
	$(MAKE) -C $(ECO_ROOT) -f $(CURDIR)/Makefile $(ECO_AS_BUILT) views-check THREADS=$(THREADS)
	cmp $(ECO_DIR)/views/$(TOP).lef $(VIEW_DIR)/$(TOP).lef

# The used spares (first highlight color) and the nets whose pins changed
# (second), on the whole die and around the patch, cut to 27 colors for the
# documents
.PHONY: eco-picture

eco-picture: $(ECO_FLOW_DIR)/final.odb $(ECO_CONNECTIONS) eco/picture.tcl flow/palette_png.py
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit eco/picture.tcl \
	    > $(ECO_FLOW_DIR)/picture.log 2>&1
	python3 flow/palette_png.py $(ECO_FLOW_DIR)/reports/eco_spares_full.png $(ECO_FLOW_DIR)/reports/eco_spares.png
	python3 flow/palette_png.py $(ECO_FLOW_DIR)/reports/eco_spares_zoom_full.png \
	    $(ECO_FLOW_DIR)/reports/eco_spares_zoom.png

# Every endpoint's setup and hold slack in functional mode on both layouts,
# the paths through the changed nets before and after, and the losses over
# 2 ps anywhere else. A measurement for the run record, not run by make
# signoff.
ECO_SLACK_DIR := $(ECO_DIR)/slacks

.PHONY: eco-slacks

eco-slacks: $(ECO_FLOW_DIR)/final.odb $(FLOW_DIR)/final.odb $(ECO_CONNECTIONS) eco/endpoint_slacks.tcl \
            eco/compare_slacks.py
	mkdir -p $(ECO_SLACK_DIR)
	SLACK_FLOW=$(FLOW_DIR) SLACK_OUTPUT=$(ECO_SLACK_DIR)/base.tsv $(PNR) eco/endpoint_slacks.tcl \
	    > $(ECO_SLACK_DIR)/base.log 2>&1
	SLACK_FLOW=$(ECO_FLOW_DIR) SLACK_OUTPUT=$(ECO_SLACK_DIR)/eco2.tsv $(PNR) eco/endpoint_slacks.tcl \
	    > $(ECO_SLACK_DIR)/eco2.log 2>&1
	python3 eco/compare_slacks.py --before $(ECO_SLACK_DIR)/base.tsv --after $(ECO_SLACK_DIR)/eco2.tsv \
	    --netlist $(ECO_FLOW_DIR)/final.v --nets $(ECO_PATCH_DIR)/nets.txt \
	    --lib $(SYNTH_LIBS) --report $(ECO_SLACK_DIR)/compare.rpt

# The hold buffers are release 1.4's, since the ECO adds no cell: the stages
# up to the hold repair are the base's, and the final DEF is the ECO's.
ECO_HOLD_DIR := $(ECO_DIR)/hold_flow
HOLD_STAGES  := 8_detail_place 9_cts 10_global_route 11_detail_route 11_hold_eco

# The project's own checks on the ECO's layout, each of them run
.PHONY: eco-own-checks

eco-own-checks: $(ECO_FLOW_DIR)/final.odb
	status=0; \
	CLOCK_TREE_SPEF=$(ECO_FLOW_DIR)/final.spef $(MAKE) -k own-checks OWN_NETLIST=$(ECO_FLOW_DIR)/final.v \
	    OWN_DEF=$(ECO_FLOW_DIR)/final.def OWN_TREE_DB=$(ECO_FLOW_DIR)/final.odb || status=1; \
	mkdir -p $(ECO_DIR)/check $(ECO_HOLD_DIR); \
	python3 scripts/check_floorplan.py --def $(ECO_FLOW_DIR)/final.def \
	    --report $(ECO_DIR)/check/floorplan.rpt || status=1; \
	for stage in $(HOLD_STAGES); do ln -sf $(realpath $(FLOW_DIR))/$$stage.def $(ECO_HOLD_DIR)/$$stage.def; done; \
	ln -sf $(realpath $(ECO_FLOW_DIR))/final.def $(ECO_HOLD_DIR)/final.def; \
	python3 scripts/hold_buffers.py --flow $(ECO_HOLD_DIR) --power build/signoff/eco2/power/instances.tsv \
	    --report $(ECO_DIR)/check/hold_buffers.rpt || status=1; \
	$(MAKE) eco-spare-report || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) eco-equiv-base || status=1; \
	exit $$status

# The ECO's copy is patched, and its bench, model tests and the two unit
# benches that the patch changes are run as the base's are.
ECO_UNIT_BENCHES := ahb assembler
ECO_UNIT_SEEDS   := 1 2 3 4 5

.PHONY: eco-bench eco-model-test eco-unit-benches

eco-bench: eco-src
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench --out build/signoff/eco2_bench

eco-model-test: eco-src
	python3 -m pytest $(ECO_SRC)/model/tests -q

eco-unit-benches: eco-src
	for bench in $(ECO_UNIT_BENCHES); do for seed in $(ECO_UNIT_SEEDS); do \
	    $(MAKE) -C $(ECO_SRC)/tb/unit/$$bench SEED=$$seed > $(ECO_DIR)/unit_$${bench}_$$seed.log 2>&1 || \
	        { tail -20 $(ECO_DIR)/unit_$${bench}_$$seed.log; exit 1; }; \
	    grep -q "BENCH PASS" $(ECO_DIR)/unit_$${bench}_$$seed.log || \
	        { echo "$$bench seed $$seed: no BENCH PASS"; exit 1; }; \
	    echo "$$bench seed $$seed: BENCH PASS"; \
	done; done

# ============================================================================
#  ECO 3: vtx_ready closed with the core reset
# ============================================================================

# ECO 3 patches ECO 2's copy of the sources again, and its stage edits ECO 2's
# finished layout (release 1.5), which make rebuilds first.
ECO3_DIR     := build/eco3
ECO3_SRC     := $(ECO3_DIR)/src
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))

.PHONY: eco3-src eco3-synth eco3-patch eco3-layout

eco3-src: $(ECO3_SRC)/applied

$(ECO3_SRC)/applied: $(ECO_SRC)/applied $(call stamp,eco3_src,$(ECO3_PATCHES))
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	    patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_SOURCES    = $(addprefix $(ECO3_SYNTH_DIR)/sources/,$(notdir $(RTL_FILES)))

eco3-synth: $(ECO3_SYNTH_DIR)/$(TOP).v

$(ECO3_SYNTH_DIR)/$(TOP).v: $(ECO3_SRC)/applied tools/synth.tcl tools/tools.mk constraints/func.sdc
	rm -rf $(ECO3_SYNTH_DIR)
	mkdir -p $(ECO3_SYNTH_DIR)/sources
	cp $(addprefix $(ECO3_SRC)/,$(RTL_FILES)) $(ECO3_SYNTH_DIR)/sources/
	$(SYNTH) $(ECO3_SYNTH_DIR) constraints/func.sdc $(ECO3_SOURCES) > $(ECO3_SYNTH_DIR)/synth.log 2>&1
	$(call synth_ref,$(ECO3_SYNTH_DIR)/ref.v,$(ECO3_SOURCES)) > $(ECO3_SYNTH_DIR)/ref.log 2>&1

# The mask on a spare of release 1.5's layout. The spare assignment and the
# register's new name are committed, and the connection list is the stage's
# input. Both ECOs' used spares make the used list of the later checks.
ECO3_PATCH_DIR   := $(ECO3_DIR)/patch
ECO3_CONNECTIONS := $(ECO3_PATCH_DIR)/connections.tsv
ECO3_ASSIGNMENT  := eco/eco3/spare_assignment.tsv
ECO3_RENAMES     := eco/eco3/renames.tsv
ECO3_USED        := $(ECO3_PATCH_DIR)/used.tsv

eco3-patch: $(ECO3_CONNECTIONS)

$(ECO3_CONNECTIONS): $(ECO3_SYNTH_DIR)/$(TOP).v $(ECO_FLOW_DIR)/final.odb $(ECO_ASSIGNMENT) eco/eco3/ready_patch.py \
                     eco/spare_patch.py eco/netlist.py scripts/spare_report.py
	mkdir -p $(ECO3_PATCH_DIR)
	python3 eco/eco3/ready_patch.py --new $(ECO3_SYNTH_DIR)/$(TOP).v --layout $(ECO_FLOW_DIR)/final.v \
	    --def $(ECO_FLOW_DIR)/final.def --used $(ECO_ASSIGNMENT) --lib $(SYNTH_LIBS) \
	    --settings flow/settings.tcl --lef $(GDS_LEFS) --liberty $(SPARE_LIBERTY) \
	    --wire-rc $(PLATFORM_DIR)/setRC.tcl --setup-floor $(SETUP_FLOOR) \
	    --assignment $(ECO3_PATCH_DIR)/spare_assignment.tsv --renames $(ECO3_PATCH_DIR)/renames.tsv \
	    --connections $@ --report $(ECO3_PATCH_DIR)/patch.rpt --nets $(ECO3_PATCH_DIR)/nets.txt
	cmp $(ECO3_PATCH_DIR)/spare_assignment.tsv $(ECO3_ASSIGNMENT) || \
	    { echo "$(ECO3_ASSIGNMENT) differs from the generated $(ECO3_PATCH_DIR)/spare_assignment.tsv"; exit 1; }
	cmp $(ECO3_PATCH_DIR)/renames.tsv $(ECO3_RENAMES) || \
	    { echo "$(ECO3_RENAMES) differs from the generated $(ECO3_PATCH_DIR)/renames.tsv"; exit 1; }
	{ cat $(ECO_ASSIGNMENT); grep -v '^#' $(ECO3_ASSIGNMENT) | tail -n +2; } > $(ECO3_USED)

ECO3_FLOW_DIR   := $(ECO3_DIR)/flow
ECO3_LAYOUT_ENV := ECO_FLOW_DIR=$(ECO3_FLOW_DIR) ECO_BASE_DIR=$(ECO_FLOW_DIR) ECO_CONNECTIONS=$(ECO3_CONNECTIONS) \
                   ECO_FREED_NETS= ECO_NET_PREFIX=eco3_

eco3-layout: $(ECO3_FLOW_DIR)/final.gds

$(ECO3_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/final.odb $(ECO3_CONNECTIONS) \
                            $(call stamp,eco3_layout,$(ECO_STAGE_FILES) $(FLOW_COMMON))
	$(call metal_layout,$(ECO_FLOW_DIR),$(ECO3_FLOW_DIR),$(ECO3_LAYOUT_ENV),eco3_)

$(ECO3_FLOW_DIR)/final.gds: $(ECO3_FLOW_DIR)/final.odb flow/merge_gds.py
	$(call metal_gds,$(ECO3_FLOW_DIR))

# ----------------------------------------------------------------------------
#  Checks of ECO 3's layout
# ----------------------------------------------------------------------------

# The final netlist against ECO 3's RTL, with both ECOs' spare flip-flops and
# the renamed ready register named as the RTL names them; and release 1.5's
# final netlist against the same RTL, which must end NOT-EQUIVALENT.
.PHONY: eco3-equiv eco3-equiv-base eco3-spare-report eco3-views eco3-views-check eco3-picture eco3-slacks \
        eco3-own-checks eco3-bench eco3-model-test

eco3-equiv: $(ECO3_FLOW_DIR)/final.odb $(ECO3_SYNTH_DIR)/$(TOP).v $(SPARE_DIR)/final.json tools/equiv_job.py
	mkdir -p $(ECO3_DIR)/equiv
	$(EQUIV_JOB) $(ECO3_DIR)/equiv --top $(TOP) --threads $(THREADS) --budget $(EQUIV_BUDGET) \
	    --netlist $(ECO3_FLOW_DIR)/final.v --reference $(ECO3_SYNTH_DIR)/ref.v \
	    --spares $(SPARE_DIR)/final.json --assignment $(ECO3_USED) --renames $(ECO3_RENAMES) \
	    --stages $(ECO3_SYNTH_DIR)/stages $(SYNTH_LIBS)
	cd $$(realpath $(ECO3_DIR)/equiv) && $(EQUIV) job.yaml

eco3-equiv-base: $(ECO_FLOW_DIR)/final.odb $(ECO3_SYNTH_DIR)/$(TOP).v $(SPARE_DIR)/final.json tools/equiv_job.py \
                 eco/expect_difference.py
	mkdir -p $(ECO3_DIR)/equiv_base
	$(EQUIV_JOB) $(ECO3_DIR)/equiv_base --top $(TOP) --threads $(THREADS) --budget $(EQUIV_BUDGET) \
	    --netlist $(ECO_FLOW_DIR)/final.v --reference $(ECO3_SYNTH_DIR)/ref.v \
	    --spares $(SPARE_DIR)/final.json --assignment $(ECO_ASSIGNMENT) --renames $(ECO3_RENAMES) \
	    --stages $(ECO3_SYNTH_DIR)/stages $(SYNTH_LIBS)
	cd $$(realpath $(ECO3_DIR)/equiv_base) && { $(EQUIV) job.yaml > run.log 2>&1; true; }
	python3 eco/expect_difference.py $(ECO3_DIR)/equiv_base/report.json

eco3-spare-report: $(ECO3_DIR)/check/spares.json

$(ECO3_DIR)/check/spares.json: $(ECO3_FLOW_DIR)/final.odb $(ECO3_CONNECTIONS) scripts/spare_report.py flow/settings.tcl
	mkdir -p $(ECO3_DIR)/check
	python3 scripts/spare_report.py --def $(ECO3_FLOW_DIR)/final.def --reference $(FLOW_DIR)/8_detail_place.def \
	    --used $(ECO3_USED) --stage eco3_final \
	    --settings flow/settings.tcl --lef $(GDS_LEFS) --liberty $(SPARE_LIBERTY) \
	    --wire-rc $(PLATFORM_DIR)/setRC.tcl --setup-floor $(SETUP_FLOOR) \
	    --report $(ECO3_DIR)/check/spares.rpt --json $@

# The hand-off views of ECO 3's layout, made as ECO 2's are. The abstract
# must equal release 1.4's.
ECO3_ROOT := $(ECO3_DIR)/root
ECO3_AS_BUILT = $(ECO_AS_BUILT)

eco3-views: $(ECO3_FLOW_DIR)/final.gds
	rm -rf $(ECO3_ROOT)
	mkdir -p $(ECO3_ROOT)/build/signoff $(ECO3_ROOT)/build/stamps $(ECO3_DIR)/views $(ECO3_DIR)/views_check
	for item in $(ROOT_ITEMS); do ln -s $(CURDIR)/$$item $(ECO3_ROOT)/$$item; done
	ln -s $(realpath $(ECO3_FLOW_DIR)) $(ECO3_ROOT)/build/flow
	ln -s $(realpath $(ECO3_DIR))/views $(ECO3_ROOT)/build/views
	ln -s $(realpath $(ECO3_DIR))/views_check $(ECO3_ROOT)/build/views_check
	mkdir -p build/signoff/eco3
	ln -s $(realpath build/signoff)/eco3 $(ECO3_ROOT)/build/signoff/full
	$(MAKE) -C $(ECO3_ROOT) -f $(CURDIR)/Makefile $(ECO3_AS_BUILT) views THREADS=$(THREADS)

eco3-views-check: eco3-views views
	$(MAKE) -C $(ECO3_ROOT) -f $(CURDIR)/Makefile $(ECO3_AS_BUILT) views-check THREADS=$(THREADS)
	cmp $(ECO3_DIR)/views/$(TOP).lef $(VIEW_DIR)/$(TOP).lef

eco3-picture: $(ECO3_FLOW_DIR)/final.odb $(ECO3_CONNECTIONS) eco/picture.tcl flow/palette_png.py
	ECO_FLOW_DIR=$(ECO3_FLOW_DIR) ECO_ASSIGNMENT=$(ECO3_ASSIGNMENT) ECO_NETS=$(ECO3_PATCH_DIR)/nets.txt \
	    QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit eco/picture.tcl > $(ECO3_FLOW_DIR)/picture.log 2>&1
	python3 flow/palette_png.py $(ECO3_FLOW_DIR)/reports/eco_spares_full.png $(ECO3_FLOW_DIR)/reports/eco_spares.png
	python3 flow/palette_png.py $(ECO3_FLOW_DIR)/reports/eco_spares_zoom_full.png \
	    $(ECO3_FLOW_DIR)/reports/eco_spares_zoom.png

# Every endpoint of release 1.5's layout against ECO 3's
ECO3_SLACK_DIR := $(ECO3_DIR)/slacks

eco3-slacks: $(ECO3_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.odb $(ECO3_CONNECTIONS) eco/endpoint_slacks.tcl \
             eco/compare_slacks.py
	mkdir -p $(ECO3_SLACK_DIR)
	SLACK_FLOW=$(ECO_FLOW_DIR) SLACK_OUTPUT=$(ECO3_SLACK_DIR)/eco2.tsv $(PNR) eco/endpoint_slacks.tcl \
	    > $(ECO3_SLACK_DIR)/eco2.log 2>&1
	SLACK_FLOW=$(ECO3_FLOW_DIR) SLACK_OUTPUT=$(ECO3_SLACK_DIR)/eco3.tsv $(PNR) eco/endpoint_slacks.tcl \
	    > $(ECO3_SLACK_DIR)/eco3.log 2>&1
	python3 eco/compare_slacks.py --before $(ECO3_SLACK_DIR)/eco2.tsv --after $(ECO3_SLACK_DIR)/eco3.tsv \
	    --netlist $(ECO3_FLOW_DIR)/final.v --nets $(ECO3_PATCH_DIR)/nets.txt \
	    --lib $(SYNTH_LIBS) --report $(ECO3_SLACK_DIR)/compare.rpt

ECO3_HOLD_DIR := $(ECO3_DIR)/hold_flow

eco3-own-checks: $(ECO3_FLOW_DIR)/final.odb
	status=0; \
	CLOCK_TREE_SPEF=$(ECO3_FLOW_DIR)/final.spef $(MAKE) -k own-checks OWN_NETLIST=$(ECO3_FLOW_DIR)/final.v \
	    OWN_DEF=$(ECO3_FLOW_DIR)/final.def OWN_TREE_DB=$(ECO3_FLOW_DIR)/final.odb || status=1; \
	mkdir -p $(ECO3_DIR)/check $(ECO3_HOLD_DIR); \
	python3 scripts/check_floorplan.py --def $(ECO3_FLOW_DIR)/final.def \
	    --report $(ECO3_DIR)/check/floorplan.rpt || status=1; \
	for stage in $(HOLD_STAGES); do ln -sf $(realpath $(FLOW_DIR))/$$stage.def $(ECO3_HOLD_DIR)/$$stage.def; done; \
	ln -sf $(realpath $(ECO3_FLOW_DIR))/final.def $(ECO3_HOLD_DIR)/final.def; \
	python3 scripts/hold_buffers.py --flow $(ECO3_HOLD_DIR) --power build/signoff/eco3/power/instances.tsv \
	    --report $(ECO3_DIR)/check/hold_buffers.rpt || status=1; \
	$(MAKE) eco3-spare-report || status=1; \
	$(MAKE) eco3-equiv || status=1; \
	$(MAKE) eco3-equiv-base || status=1; \
	exit $$status

# ECO 3's copy: its bench, and the model tests that it carries from ECO 2
eco3-bench: eco3-src
	signoff run signoff/$(TOP)_eco3.toml --only lock,design,bench --out build/signoff/eco3_bench

eco3-model-test: eco3-src
	python3 -m pytest $(ECO3_SRC)/model/tests -q

ci: bench powerup-random model-test table-check place equiv early check-floorplan spare-tests \
    eco-bench eco-model-test eco-unit-benches eco3-bench

clean:
	rm -rf build/synth build/flow build/equiv build/check build/signoff build/stamps build/own build/views \
	    build/views_check build/eco build/eco3
