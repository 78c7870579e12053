# ============================================================================
# Makefile  Build, layout and sign-off of rlnc_decoder
# ============================================================================

DESIGN   := rlnc_decoder
FLOW     ?= build/flow

# Release 1.1 is built in build/flow. Release 1.2, the DEPENDENT counter
# ECO, is built from release 1.1's routed database in build/dependent/flow:
# with FLOW set to that folder (as the targets eco-1.2 and signoff-1.2 do),
# the stages from finish on, the views and the checks work on the ECO, and
# the ECO's own stages stand in for synthesis to the ECO stage.
RELEASE_FLOW := build/flow
CHANGE       := dependent
CHANGE_DIR   := build/$(CHANGE)
CHANGE_FLOW  := $(CHANGE_DIR)/flow
CHANGE_SRC   := $(CHANGE_DIR)/src
CHANGE_START_DEF := $(CHANGE_FLOW)/start/$(DESIGN).def

# Release 1.3, the 1.25 GHz grade, is a new layout of release 1.2's RTL, from
# synthesis on, in build/1g25/flow: with FLOW set to that folder (as the
# targets grade-1g25 and signoff-1g25 do), every stage runs with the grade's
# constraints and the settings file that FLOW_SETTINGS names.
GRADE      := 1g25
GRADE_DIR  := build/$(GRADE)
GRADE_FLOW := $(GRADE_DIR)/flow

# Release 1.4, the grade's tape-out layout with spare cells and decap, is
# built as the grade is, in build/tapeout/flow, with a settings file that
# starts from the grade's.
TAPEOUT      := tapeout
TAPEOUT_DIR  := build/$(TAPEOUT)
TAPEOUT_FLOW := $(TAPEOUT_DIR)/flow

FUNC_SDC := constraints/$(DESIGN).func.sdc
SETTINGS := flow/settings.tcl
export FLOW_SETTINGS :=

# Release 1.2's final layout and abstract, which the grade's drop-in checks
# compare it with, and release 1.3's, which release 1.4's compare it with
RELEASE_FINAL_DEF := $(CHANGE_FLOW)/final/$(DESIGN).def
RELEASE_LEF       := $(CHANGE_FLOW)/views/$(DESIGN).lef
GRADE_FINAL_DEF   := $(GRADE_FLOW)/final/$(DESIGN).def
GRADE_LEF         := $(GRADE_FLOW)/views/$(DESIGN).lef

ifeq ($(FLOW),$(CHANGE_FLOW))
CONFIG      := signoff/$(DESIGN)_$(CHANGE).toml
DESIGN_JSON := $(CHANGE_SRC)/design.json
LAYOUT_PNG  := runs/layout_release_1.2.png
else ifeq ($(FLOW),$(GRADE_FLOW))
CONFIG      := signoff/$(DESIGN)_$(GRADE).toml
DESIGN_JSON := $(CHANGE_SRC)/design.json
LAYOUT_PNG  := runs/layout_release_1.3.png
FUNC_SDC    := constraints/$(DESIGN)_$(GRADE).func.sdc
SETTINGS    := flow/settings.tcl flow/settings_$(GRADE).tcl
FLOW_SETTINGS := flow/settings_$(GRADE).tcl
else ifeq ($(FLOW),$(TAPEOUT_FLOW))
CONFIG      := signoff/$(DESIGN)_$(TAPEOUT).toml
DESIGN_JSON := $(CHANGE_SRC)/design.json
LAYOUT_PNG  := runs/layout_release_1.4.png
FUNC_SDC    := constraints/$(DESIGN)_$(GRADE).func.sdc
SETTINGS    := flow/settings.tcl flow/settings_$(GRADE).tcl flow/settings_$(TAPEOUT).tcl
FLOW_SETTINGS := flow/settings_$(TAPEOUT).tcl
else
CONFIG      := signoff/$(DESIGN).toml
DESIGN_JSON := design.json
LAYOUT_PNG  := runs/layout.png
endif
# The constraints that a build reads, in the order that its stamps list them
SDC      := constraints/$(DESIGN).common.sdc $(FUNC_SDC) constraints/$(DESIGN).shift.sdc

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR  := $(FLOW)

include tools/tools.mk
include tools/change.mk
-include model/murphi/model.mk

.PHONY: all synth floorplan pdn scan place cts route eco finish gds picture early check-floorplan check-floorplan-fails \
        cell-report bench equiv model-test ci signoff clean FORCE
.DELETE_ON_ERROR:

all: place picture

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's key holds the hashes of its inputs and is rewritten only when they
# change, so a stage is redone for new content and never for a new date. The
# new key is written under the shell's process number, since two builds side
# by side can stamp the same sources.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

define run_stage
	@mkdir -p $(FLOW)/logs
	@echo "$(1): $(FLOW)/logs/$(1).log"
	@$(2) > $(FLOW)/logs/$(1).log 2>&1 || { tail -40 $(FLOW)/logs/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Liberty at the slow corner, for equivalence
# ----------------------------------------------------------------------------

LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS := $(foreach vt,RVT LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

RTL_FILES   = $(shell python3 scripts/design_files.py $(DESIGN_JSON))

# The GDS merge runs in KLayout's Python module.
GDS_RUN    := python3

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NET := $(FLOW)/synth/$(DESIGN).v

synth: $(SYNTH_NET)

FLOORPLAN_DB := $(FLOW)/floorplan/$(DESIGN).odb
PDN_DB       := $(FLOW)/pdn/$(DESIGN).odb
SCAN_DB      := $(FLOW)/scan/$(DESIGN).odb
PLACE_DB     := $(FLOW)/place/$(DESIGN).odb
PLACE_DEF    := $(FLOW)/place/$(DESIGN).def
CTS_DB       := $(FLOW)/cts/$(DESIGN).odb
ROUTE_DB     := $(FLOW)/route/$(DESIGN).odb
ROUTE_NET    := $(FLOW)/route/$(DESIGN).v
ECO_DB       := $(FLOW)/eco/$(DESIGN).odb
ECO_NET      := $(FLOW)/eco/$(DESIGN).v
FINAL_DB     := $(FLOW)/final/$(DESIGN).odb
FINAL_DEF    := $(FLOW)/final/$(DESIGN).def
FINAL_NET    := $(FLOW)/final/$(DESIGN).v
FINAL_GDS    := $(FLOW)/final/$(DESIGN).gds

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
scan: $(SCAN_DB)
place: $(PLACE_DB)

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DEF)
gds: $(FINAL_GDS)

# Release 1.1's stages, from synthesis to the ECO stage. In the ECO's build
# the ECO's own stages make its synthesis netlist and its ECO database.
ifneq ($(FLOW),$(CHANGE_FLOW))

# The grade's RTL is release 1.2's patched copy, made first.
ifneq ($(filter $(FLOW),$(GRADE_FLOW) $(TAPEOUT_FLOW)),)
$(FLOW)/synth.key: $(DESIGN_JSON)
endif

$(FLOW)/synth.key: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)

$(SYNTH_NET): $(FLOW)/synth.key
	@mkdir -p $(@D)
	@python3 scripts/design_files.py $(DESIGN_JSON) > $(FLOW)/synth/files.f
	$(call run_stage,synth,$(SYNTH_RUN) $(DESIGN) $(FLOW)/synth/files.f $(FUNC_SDC) $(FLOW)/synth $(THREADS))
	@grep -h "FLOW-040" $(FLOW)/logs/synth.log || true

# ----------------------------------------------------------------------------
# Layout stages, each from the last one's checkpoint
# ----------------------------------------------------------------------------

$(FLOW)/floorplan.key: $(SYNTH_NET) FORCE
	$(call stamp,$(SYNTH_NET) flow/floorplan.tcl flow/pin_order.txt $(SETTINGS) tools/tools.mk)
$(FLOORPLAN_DB): $(FLOW)/floorplan.key
	$(call run_stage,floorplan,$(PNR_RUN) flow/floorplan.tcl)

$(FLOW)/pdn.key: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/pdn.tcl $(SETTINGS) tools/tools.mk)
$(PDN_DB): $(FLOW)/pdn.key
	$(call run_stage,pdn,$(PNR_RUN) flow/pdn.tcl)

$(FLOW)/scan.key: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) flow/scan_swap.tcl $(SETTINGS) tools/tools.mk)
$(SCAN_DB): $(FLOW)/scan.key
	$(call run_stage,scan,$(PNR_RUN) flow/scan_swap.tcl)

$(FLOW)/place.key: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(SETTINGS) $(SDC) tools/tools.mk)
$(PLACE_DB): $(FLOW)/place.key
	$(call run_stage,place,$(PNR_RUN) flow/place.tcl)
	@cat $(FLOW)/place/place.rpt

$(PLACE_DEF): $(PLACE_DB)

$(FLOW)/cts.key: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/cts.tcl flow/clock_report.tcl flow/scan_hold.tcl flow/sram_tap.tcl flow/scan_order.tcl $(SETTINGS) $(SDC) tools/tools.mk)
$(CTS_DB): $(FLOW)/cts.key
	$(call run_stage,cts,$(PNR_RUN) flow/cts.tcl)
	@cat $(FLOW)/cts/cts.rpt

$(FLOW)/route.key: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/route.tcl flow/clock_report.tcl flow/scan_hold.tcl flow/sram_tap.tcl flow/decap.tcl $(SETTINGS) $(SDC) tools/tools.mk)
$(ROUTE_DB): $(FLOW)/route.key
	$(call run_stage,route,$(PNR_RUN) flow/route.tcl)
	@cat $(FLOW)/route/route.rpt

# The last repair, on extracted wires, with only the nets it changes routed
# again
$(FLOW)/eco.key: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) flow/eco.tcl flow/clock_report.tcl flow/clock_balance.tcl flow/scan_hold.tcl flow/port_budgets.tcl flow/extract_spef.tcl $(SETTINGS) $(SDC) tools/tools.mk tools/eco_timing_hook.tcl)
$(ECO_DB): $(FLOW)/eco.key
	$(call run_stage,eco,$(PNR_RUN) flow/eco.tcl)
	@cat $(FLOW)/eco/eco.rpt

$(ROUTE_NET): $(ROUTE_DB)
$(ECO_NET): $(ECO_DB)

# The DEF that the ECO's sign-off timing extracts, release 1.4's only
$(FLOW)/eco/$(DESIGN)_final.def: $(ECO_DB)

endif

$(FLOW)/finish.key: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) flow/finish.tcl $(SETTINGS) tools/tools.mk)
$(FINAL_DEF): $(FLOW)/finish.key
	$(call run_stage,finish,$(PNR_RUN) flow/finish.tcl)

$(FINAL_DB) $(FINAL_NET): $(FINAL_DEF)

$(FLOW)/gds.key: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) scripts/gds_merge.py)
$(FINAL_GDS): $(FLOW)/gds.key
	$(call run_stage,gds,$(GDS_RUN) scripts/gds_merge.py --def $(FINAL_DEF) --out $@)

picture: $(FLOW)/place/$(DESIGN).png

$(FLOW)/place/$(DESIGN).png: $(PLACE_DEF) flow/picture.tcl
	$(call run_stage,picture,$(PICTURE_RUN) flow/picture.tcl)

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

early: $(PLACE_DEF)
	signoff run $(CONFIG) -j $(THREADS) -D flow=$(FLOW) --early $(PLACE_DEF) --out build/signoff/$(DESIGN).early

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --settings $(firstword $(SETTINGS)) \
	    --floorplan-report $(FLOW)/floorplan/floorplan.rpt

# Two bad cases, each to be refused for its own faults: the committed bad
# floorplan, and a copy of the placed design with the pins of s_axis_tdata[0]
# and [1] traded.
FLOORPLAN_BAD_DIR    := $(FLOW)/place/bad
FLOORPLAN_BAD_LOG    := $(FLOORPLAN_BAD_DIR)/floorplan_bad.log
FLOORPLAN_BAD_MISSES := 'die aspect' 'die area' 'starting utilization' 'bank orientation' \
                        'macro keep-outs' 'pin sides .* s_axis_tvalid on east'
PLACE_DEF_SWAPPED    := $(FLOORPLAN_BAD_DIR)/$(DESIGN)_pins_swapped.def
PLACE_SWAPPED_LOG    := $(FLOORPLAN_BAD_DIR)/pins_swapped.log

check-floorplan-fails: $(PLACE_DEF)
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings $(firstword $(SETTINGS)) \
	        --floorplan-report tests/cases/floorplan_bad.rpt > $(FLOORPLAN_BAD_LOG) 2>&1; then \
	    cat $(FLOORPLAN_BAD_LOG); echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@for miss in $(FLOORPLAN_BAD_MISSES); do \
	    grep -q "^MISS $$miss" $(FLOORPLAN_BAD_LOG) || { \
	        cat $(FLOORPLAN_BAD_LOG); echo "check_floorplan refused the bad floorplan, but saw no miss of $$miss"; exit 1; }; \
	done
	@echo "check_floorplan refused tests/cases/floorplan_bad.def, as it must"
	@sed -e '/^ *- s_axis_tdata\[[01]\] + NET /{s/\[0\]/[swap]/g; s/\[1\]/[0]/g; s/\[swap\]/[1]/g}' \
	    $(PLACE_DEF) > $(PLACE_DEF_SWAPPED)
	@if cmp -s $(PLACE_DEF) $(PLACE_DEF_SWAPPED); then \
	    echo "check-floorplan-fails: the copy of $(PLACE_DEF) kept its pins in place"; exit 1; \
	fi
	@if python3 scripts/check_floorplan.py --def $(PLACE_DEF_SWAPPED) --settings $(firstword $(SETTINGS)) \
	        > $(PLACE_SWAPPED_LOG) 2>&1; then \
	    cat $(PLACE_SWAPPED_LOG); echo "check_floorplan passed a placed design with two pins swapped"; exit 1; \
	elif grep -q '^MISS pin order .* s_axis_tdata\[0\] at ' $(PLACE_SWAPPED_LOG) && \
	     grep -q '^MISS pin order .* s_axis_tdata\[1\] at ' $(PLACE_SWAPPED_LOG); then \
	    echo "check_floorplan refused the placed design with s_axis_tdata[0] and [1] swapped, as it must"; \
	else \
	    cat $(PLACE_SWAPPED_LOG); \
	    echo "check_floorplan failed on the swapped pins, but not on their pin order"; exit 1; \
	fi

cell-report: $(PLACE_DEF)
	python3 scripts/cell_report.py --def $(PLACE_DEF) --netlist $(SYNTH_NET)

# ----------------------------------------------------------------------------
# Checks on the routed design
# ----------------------------------------------------------------------------

.PHONY: check-route check-route-fails check-clocks check-clocks-fails scan-shift scan-shift-fails layout-picture spare-picture

# Router DRC and slack after the ECO, held to signoff/pending. CI gives the
# route stage's report of release 1.4 instead, whose misses stand under the
# project's own key route_1.4.
CHECK_ROUTE_DB  ?= $(ECO_DB)
CHECK_ROUTE_RPT ?= $(FLOW)/eco/eco.rpt
CHECK_ROUTE_KEY ?=

check-route: $(CHECK_ROUTE_DB)
	python3 scripts/check_route.py --report $(CHECK_ROUTE_RPT) --pending signoff/pending \
	    $(if $(CHECK_ROUTE_KEY),--own-key $(CHECK_ROUTE_KEY))

check-route-fails:
	@if python3 scripts/check_route.py --report tests/cases/route_bad.rpt --pending signoff/pending; then \
	    echo "check_route passed a route with DRC and slack misses"; exit 1; \
	else \
	    echo "check_route refused tests/cases/route_bad.rpt, as it must"; \
	fi
	@if python3 scripts/check_route.py --report tests/cases/route_bad.rpt --pending signoff/pending --own-key route_1.4; then \
	    echo "check_route let release 1.4's pending row excuse the DRC and hold misses"; exit 1; \
	else \
	    echo "check_route refused tests/cases/route_bad.rpt under release 1.4's own key, as it must"; \
	fi

# The ECO stage's clock report against the clock targets of the design
# specification, section 7.1: mean register insertion delay of core_clk at
# SS at most 340 ps, register spread at most 30 ps and each port register
# group's mean offset within +-10 ps, at SS and FF.
CLOCK_TARGETS := --insertion 340 --spread 30 --offset 10

# Release 1.4 lists the targets that it leaves open after its attempts, and
# the rebuilds of releases 1.1 and 1.2 those that they miss, each with the
# bound that it may not pass.
ifeq ($(FLOW),$(TAPEOUT_FLOW))
CLOCK_OPEN := --open flow/clock_open_tapeout.txt
else ifneq ($(filter $(FLOW),$(RELEASE_FLOW) $(CHANGE_FLOW)),)
CLOCK_OPEN := --open flow/clock_open_release.txt
endif

check-clocks: $(ECO_DB)
	python3 scripts/check_clocks.py --report $(FLOW)/eco/clocks.rpt $(CLOCK_TARGETS) $(CLOCK_OPEN)

# The clock report of an earlier layout, which missed the spread at SS and
# the egress offsets, must be refused for exactly those.
CLOCKS_BAD_LOG := build/check_clocks_bad.log

check-clocks-fails:
	@mkdir -p build
	@if python3 scripts/check_clocks.py --report tests/cases/clocks_bad.rpt $(CLOCK_TARGETS) > $(CLOCKS_BAD_LOG) 2>&1; then \
	    cat $(CLOCKS_BAD_LOG); echo "check_clocks passed a clock report with a spread and offsets past their targets"; exit 1; \
	fi
	@for miss in 'register spread core_clk SS' 'group offset egress SS' 'group offset egress_ready SS'; do \
	    grep -q "^MISS $$miss" $(CLOCKS_BAD_LOG) || { \
	        cat $(CLOCKS_BAD_LOG); echo "check_clocks refused the bad report, but saw no miss of $$miss"; exit 1; }; \
	done
	@if [ "$$(grep -c '^MISS' $(CLOCKS_BAD_LOG))" -ne 3 ]; then \
	    cat $(CLOCKS_BAD_LOG); echo "check_clocks found misses in the bad report other than its three"; exit 1; \
	fi
	@echo "check_clocks refused tests/cases/clocks_bad.rpt for its spread and egress offsets, as it must"
	@if python3 scripts/check_clocks.py --report tests/cases/clocks_bad.rpt $(CLOCK_TARGETS) \
	        --open tests/cases/clocks_open_short.txt > $(CLOCKS_BAD_LOG).open 2>&1; then \
	    cat $(CLOCKS_BAD_LOG).open; echo "check_clocks passed a spread past the bound that its open list gives"; exit 1; \
	elif grep -q "^MISS register spread core_clk SS" $(CLOCKS_BAD_LOG).open && grep -q "^OPEN group offset egress SS" $(CLOCKS_BAD_LOG).open; then \
	    echo "check_clocks refused a spread past its listed bound and let a listed offset stand open, as it must"; \
	else \
	    cat $(CLOCKS_BAD_LOG).open; echo "check_clocks failed with the open list, but not for the spread past its bound"; exit 1; \
	fi

# A pattern through each of the 16 chains, on the routed netlist by default
SCAN_NET    ?= $(ECO_NET)
ifeq ($(FLOW),$(CHANGE_FLOW))
SCAN_CHAINS := $(FLOW)/change/scan_chains.rpt
else
SCAN_CHAINS := $(FLOW)/cts/scan_chains.rpt
endif

scan-shift: $(SCAN_NET)
	python3 scripts/scan_shift.py --netlist $(SCAN_NET) --chains $(SCAN_CHAINS) \
	    --out $(FLOW)/scan_shift --sim "$(SIM_RUN)"

# A copy of the netlist with one flop bypassed must fail.
scan-shift-fails: $(SCAN_NET)
	@if python3 scripts/scan_shift.py --netlist $(SCAN_NET) --chains $(SCAN_CHAINS) \
	        --out $(FLOW)/scan_shift_bad --sim "$(SIM_RUN)" --case tests/cases/scan_bypass.txt; then \
	    echo "scan_shift passed a chain with a flop bypassed"; exit 1; \
	else \
	    echo "scan_shift refused the chain of tests/cases/scan_bypass.txt, as it must"; \
	fi

# The README's picture: 800 pixels wide, cut to 32 flat colours by ImageMagick
layout-picture: $(FINAL_DEF) flow/picture.tcl
	$(call run_stage,layout_picture,PICTURE_DEF=$(FINAL_DEF) PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl)
	magick $(FLOW)/final/$(DESIGN).png +dither -colors 32 -strip $(LAYOUT_PNG)

# The spare cells and the decap over the units, drawn from the ECO stage's
# DEF, which has decap and no fill
SPARES_PNG := $(patsubst %.png,%_spares.png,$(LAYOUT_PNG))

spare-picture: $(FLOW)/eco/$(DESIGN)_final.def flow/picture.tcl
	$(call run_stage,spare_picture,PICTURE_DEF=$< PICTURE_SPARES=1 PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl)
	magick $(FLOW)/eco/$(DESIGN)_final.png +dither -colors 32 -strip $(SPARES_PNG)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views views-fails views-models-fails views-pins-fails

VIEWS_DIR    := $(FLOW)/views
VIEWS_REPORT := $(VIEWS_DIR)/views.rpt
VIEW_CORNERS := SS TT FF
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SS      := $(VIEWS_DIR)/$(DESIGN)_SS.lib
VIEW_FF      := $(VIEWS_DIR)/$(DESIGN)_FF.lib
VIEW_LEF     := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_GDS     := $(VIEWS_DIR)/$(DESIGN).gds
VIEW_PINS    := $(VIEWS_DIR)/$(DESIGN)_pin_order.txt
LOOP_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_loop_$(corner).rpt)
LINK_REPORTS := $(foreach corner,SS FF,$(VIEWS_DIR)/$(DESIGN)_scan_links_$(corner).rpt)

# scan_en has no arc in the models, since the functional mode holds it at 0.
# The grade's abstract must equal release 1.2's pin for pin.
VIEWS_CHECK  := python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DEF) \
                    --clock core_clk --clock ring_clk --untimed scan_en
# Release 1.4's must equal release 1.3's.
ifeq ($(FLOW),$(GRADE_FLOW))
REFERENCE_LEF := $(RELEASE_LEF)
else ifeq ($(FLOW),$(TAPEOUT_FLOW))
REFERENCE_LEF := $(GRADE_LEF)
endif
ifneq ($(REFERENCE_LEF),)
VIEWS_CHECK  += --reference-lef $(REFERENCE_LEF)
endif

$(FLOW)/views.key: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/views.tcl $(SETTINGS) $(SDC) tools/tools.mk)

$(FLOW)/loop.key: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/loop_report.tcl $(SETTINGS) $(SDC) tools/tools.mk)

$(FLOW)/links.key: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/scan_link_report.tcl $(SETTINGS) $(SDC) tools/tools.mk)

# One session a corner, each with only that corner's Liberty, for its SPEF and
# at SS and FF its model. The loop report of a corner then times the SPEF.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FLOW)/views.key
	$(call run_stage,views_$*,VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl)

$(VIEW_SS): $(VIEWS_DIR)/$(DESIGN)_SS.spef
$(VIEW_FF): $(VIEWS_DIR)/$(DESIGN)_FF.spef

$(VIEWS_DIR)/$(DESIGN)_loop_%.rpt: $(FLOW)/loop.key $(VIEWS_DIR)/$(DESIGN)_%.spef
	$(call run_stage,loop_$*,LOOP_CORNER=$* $(PNR_RUN) flow/loop_report.tcl)
	@sed -n '/^path /,/^loop_through_factor/p' $@

# The lockup-latch links of mode shift, timed at SS and FF
$(VIEWS_DIR)/$(DESIGN)_scan_links_%.rpt: $(FLOW)/links.key $(VIEWS_DIR)/$(DESIGN)_%.spef
	$(call run_stage,scan_links_$*,LINK_CORNER=$* $(PNR_RUN) flow/scan_link_report.tcl)
	@sed -n '2,/^$$/p' $@

$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_PINS): flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# Then one session for the abstract, the netlist, the constraints of each mode
# and the list of views.
$(VIEWS_REPORT): $(FLOW)/views.key $(VIEW_SS) $(VIEW_FF) $(VIEW_SPEFS) $(LOOP_REPORTS) $(LINK_REPORTS) $(VIEW_GDS) $(VIEW_PINS)
	$(call run_stage,views,$(PNR_RUN) flow/views.tcl)
	@cat $@

views: $(VIEWS_REPORT) $(FINAL_DEF)
	$(VIEWS_CHECK)

views-fails: views-models-fails views-pins-fails

# The fast model given as the slow one must be refused for its clock-to-output
# times. Any other outcome means the check cannot see a corner mix-up.
views-models-fails: $(VIEWS_REPORT) $(FINAL_DEF)
	@if $(VIEWS_CHECK) --slow $(VIEW_FF) --fast $(VIEW_SS) > $(VIEWS_DIR)/check_swapped.log; then \
	    cat $(VIEWS_DIR)/check_swapped.log; echo "check_views passed the fast model as the slow one"; exit 1; \
	elif grep -q "clock-to-output arcs are no slower" $(VIEWS_DIR)/check_swapped.log; then \
	    echo "check_views refused the fast model given as the slow one, as it must"; \
	else \
	    cat $(VIEWS_DIR)/check_swapped.log; \
	    echo "check_views failed on the swapped models, but not on their clock-to-output"; exit 1; \
	fi

# A copy of the abstract with the pins of s_axis_tdata[0] and [1] traded must
# be refused for both of them against the written pin order.
VIEW_LEF_SWAPPED := $(VIEWS_DIR)/bad/$(DESIGN)_pins_swapped.lef

views-pins-fails: $(VIEWS_REPORT) $(FINAL_DEF)
	@mkdir -p $(dir $(VIEW_LEF_SWAPPED))
	@sed -e 's/^\( *\(PIN\|END\) s_axis_tdata\)\[0\] *$$/\1[swap]/' \
	     -e 's/^\( *\(PIN\|END\) s_axis_tdata\)\[1\] *$$/\1[0]/' \
	     -e 's/^\( *\(PIN\|END\) s_axis_tdata\)\[swap\]$$/\1[1]/' $(VIEW_LEF) > $(VIEW_LEF_SWAPPED)
	@if cmp -s $(VIEW_LEF) $(VIEW_LEF_SWAPPED); then \
	    echo "views-pins-fails: the copy of $(VIEW_LEF) kept its pins in place"; exit 1; \
	fi
	@if $(VIEWS_CHECK) --lef $(VIEW_LEF_SWAPPED) > $(VIEWS_DIR)/check_pins_swapped.log; then \
	    cat $(VIEWS_DIR)/check_pins_swapped.log; echo "check_views passed an abstract with two pins swapped"; exit 1; \
	elif grep -q "^pin order: s_axis_tdata\[0\] " $(VIEWS_DIR)/check_pins_swapped.log && \
	     grep -q "^pin order: s_axis_tdata\[1\] " $(VIEWS_DIR)/check_pins_swapped.log; then \
	    echo "check_views refused the abstract with s_axis_tdata[0] and [1] swapped, as it must"; \
	else \
	    cat $(VIEWS_DIR)/check_pins_swapped.log; \
	    echo "check_views failed on the swapped pins, but not on their pin order"; exit 1; \
	fi

# Copies of the reference abstract (release 1.2's for the grade, release
# 1.3's for release 1.4) with one pin moved by 2 nm, with one pin left out
# and with a taller outline must each be refused, for exactly that
# difference.
VIEWS_REFERENCE_BAD := $(VIEWS_DIR)/bad_reference

views-reference-fails: $(VIEWS_REPORT) $(FINAL_DEF) $(REFERENCE_LEF)
	@mkdir -p $(VIEWS_REFERENCE_BAD)
	@awk '/^ *PIN s_axis_tdata\[0\] *$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.002; $$5 += 0.002; pin = 0 } { print }' \
	    $(REFERENCE_LEF) > $(VIEWS_REFERENCE_BAD)/pin_moved.lef
	@sed '/^ *PIN s_axis_tdata\[0\] *$$/,/^ *END s_axis_tdata\[0\] *$$/d' $(REFERENCE_LEF) > $(VIEWS_REFERENCE_BAD)/pin_removed.lef
	@awk '$$1 == "SIZE" { $$4 += 0.27 } { print }' $(REFERENCE_LEF) > $(VIEWS_REFERENCE_BAD)/size.lef
	@for bad in pin_moved:"^reference pin: s_axis_tdata\[0\] shape M4 (.*) differs from the reference's M4 " \
	            pin_removed:"^reference pin: s_axis_tdata\[0\] is not in the reference$$" \
	            size:"^reference macro: SIZE .* differs from the reference's "; do \
	    name=$${bad%%:*}; pattern=$${bad#*:}; log=$(VIEWS_REFERENCE_BAD)/$$name.log; \
	    if cmp -s $(REFERENCE_LEF) $(VIEWS_REFERENCE_BAD)/$$name.lef; then \
	        echo "views-reference-fails: the $$name copy of $(REFERENCE_LEF) is unchanged"; exit 1; \
	    fi; \
	    if python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DEF) --clock core_clk --clock ring_clk \
	            --untimed scan_en --reference-lef $(VIEWS_REFERENCE_BAD)/$$name.lef > $$log 2>&1; then \
	        cat $$log; echo "check_views passed the $$name reference"; exit 1; \
	    elif grep -q "$$pattern" $$log; then \
	        echo "check_views refused the $$name reference, as it must"; \
	    else \
	        cat $$log; echo "check_views failed on the $$name reference, but not for it"; exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------

# At SS for setup and FF for hold, on the views' parasitics. In the grade's
# build, paths-release-1.2-% times release 1.2's layout against the grade's
# constraints.
.PHONY: paths paths-release-1.2

PATHS_RUN = $(PNR_RUN) flow/path_classes.tcl

paths: $(VIEWS_DIR)/$(DESIGN)_paths_SS.rpt $(VIEWS_DIR)/$(DESIGN)_paths_FF.rpt
	@cat $^

$(VIEWS_DIR)/$(DESIGN)_paths_%.rpt: $(VIEWS_DIR)/$(DESIGN)_%.spef flow/path_classes.tcl $(FUNC_SDC)
	$(call run_stage,paths_$*,PATHS_CORNER=$* PATHS_DB=$(FINAL_DB) PATHS_SPEF=$< PATHS_SDC=$(FUNC_SDC) PATHS_REPORT=$@ $(PATHS_RUN))

paths-release-1.2: $(FLOW)/paths/release_1.2_SS.rpt $(FLOW)/paths/release_1.2_FF.rpt
	@cat $^

$(FLOW)/paths/release_1.2_%.rpt: $(RELEASE_LEF) flow/path_classes.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	$(call run_stage,paths_release_1.2_$*,PATHS_CORNER=$* PATHS_DB=$(CHANGE_FLOW)/final/$(DESIGN).odb \
	    PATHS_SPEF=$(CHANGE_FLOW)/views/$(DESIGN)_$*.spef PATHS_SDC=$(FUNC_SDC) PATHS_REPORT=$@ $(PATHS_RUN))

# ----------------------------------------------------------------------------
# Hold buffers by their loads
# ----------------------------------------------------------------------------

.PHONY: hold-buffers hold-buffers-fails

HOLD_NET ?= $(firstword $(wildcard $(FINAL_NET)) $(ECO_NET))

hold-buffers: $(HOLD_NET)
	python3 scripts/hold_buffer_loads.py $(HOLD_NET)

# Hold buffers on a flop's and a bank's clock pin fit no class and must stop
# the count. A hold cell (HB1xp67) is a buffer, and an inverter named as a
# hold buffer is not.
hold-buffers-fails:
	@if python3 scripts/hold_buffer_loads.py tests/cases/hold_loads_bad.v > build/hold_loads_bad.log 2>&1; then \
	    cat build/hold_loads_bad.log; echo "hold_buffer_loads counted a netlist with hold buffers on clock pins"; exit 1; \
	elif grep -q "which no class takes" build/hold_loads_bad.log; then \
	    echo "hold_buffer_loads refused tests/cases/hold_loads_bad.v, as it must"; \
	else \
	    cat build/hold_loads_bad.log; echo "hold_buffer_loads failed on the bad netlist, but not for its loads"; exit 1; \
	fi
	@if python3 scripts/hold_buffer_loads.py tests/cases/hold_loads_inverter.v > build/hold_loads_inverter.log 2>&1; then \
	    cat build/hold_loads_inverter.log; echo "hold_buffer_loads counted an inverter as a hold buffer"; exit 1; \
	elif grep -q "hold2 (INVx1_ASAP7_75t_R) is not a buffer" build/hold_loads_inverter.log && \
	     ! grep -q "hold1" build/hold_loads_inverter.log; then \
	    echo "hold_buffer_loads took the hold cell and refused the inverter in tests/cases/hold_loads_inverter.v, as it must"; \
	else \
	    cat build/hold_loads_inverter.log; echo "hold_buffer_loads failed on the inverter case, but not for the inverter alone"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Port groups, flow against sign-off
# ----------------------------------------------------------------------------

# The worst setup path at SS and hold path at FF of each port group, as the
# ECO stage times them at its end (release 1.4, whose ECO times on the
# sign-off's extraction), against the sign-off's timing of the final layout.
# Each group must agree within 2 ps. Run after the sign-off.
.PHONY: port-groups port-groups-fails

PORT_GROUPS_RPT := $(FLOW)/eco/port_groups.rpt
PORT_GROUPS_SO   = $(SIGNOFF_OUT)/timing/func

$(PORT_GROUPS_RPT): $(ECO_DB) flow/port_groups.tcl flow/port_budgets.tcl
	$(call run_stage,port_groups,GROUPS_DB=$(ECO_DB) GROUPS_SPEF=$(FLOW)/eco/$(DESIGN)_final.spef \
	    GROUPS_REPORT=$@ $(PNR_RUN) flow/port_groups.tcl)

port-groups: $(PORT_GROUPS_RPT)
	python3 scripts/port_groups.py $(PORT_GROUPS_RPT) $(PORT_GROUPS_SO)

# The same report with the ingress setup slack 5 ps kinder must fail.
port-groups-fails: $(PORT_GROUPS_RPT)
	@awk '$$1 == "ingress_in" && $$2 == "setup" { $$4 = sprintf("%.2f", $$4 + 5) } { print }' \
	    $(PORT_GROUPS_RPT) > $(FLOW)/eco/port_groups_bad.rpt
	@if python3 scripts/port_groups.py $(FLOW)/eco/port_groups_bad.rpt $(PORT_GROUPS_SO) > $(FLOW)/eco/port_groups_bad.log 2>&1; then \
	    cat $(FLOW)/eco/port_groups_bad.log; echo "port_groups passed an ingress slack 5 ps off the sign-off's"; exit 1; \
	elif grep -q "^ingress_in *setup SS .*FAIL: beyond 2 ps" $(FLOW)/eco/port_groups_bad.log && \
	     [ "$$(grep -c FAIL $(FLOW)/eco/port_groups_bad.log)" = 1 ]; then \
	    echo "port_groups refused the ingress setup slack moved by 5 ps, as it must"; \
	else \
	    cat $(FLOW)/eco/port_groups_bad.log; echo "port_groups failed on the moved slack, but not for it alone"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Spare cells and decap
# ----------------------------------------------------------------------------

.PHONY: spare-report spare-report-fails

# Every control cell must lie within this distance of a spare of each kind,
# um (design specification, section 13.1).
SPARE_DISTANCE := 45
# The window fix of the design review (row 42), a 4-bit counter with a
# compare and an enable, needs about 20 gates, 8 of them XOR or XNOR, and 4
# flops within reach of every cell of the window.
SPARE_LOGIC     := inv+buf+nand2+nor2+aoi21+oai21+aoi22+oai22+xor2+xnor2
SPARE_REACH     := --reach window:xor2+xnor2:8 --reach window:sdff+rdff:4 --reach window:$(SPARE_LOGIC):20
SPARE_REPORT    = python3 scripts/spare_report.py --settings $(FLOW_SETTINGS) --max-distance $(SPARE_DISTANCE) $(SPARE_REACH)

# The final layout by default; CI gives the route stage's DEF.
SPARE_DEF ?= $(FINAL_DEF)

$(FLOW)/route/$(DESIGN).def: $(ROUTE_DB) flow/route_def.tcl
	$(call run_stage,route_def,$(PNR_RUN) flow/route_def.tcl)

spare-report: $(SPARE_DEF)
	$(SPARE_REPORT) --def $(SPARE_DEF)

# A copy of the final layout without the XOR2 spares of the control units
# must be refused for their distance from the window's cells, and one with
# the clock pin of a spare flop left open for its wiring.
SPARE_BAD_DIR := $(FLOW)/final/bad
SPARE_BAD_DEF := $(SPARE_BAD_DIR)/$(DESIGN)_no_control_xor2.def
SPARE_BAD_RE  := ^spare_(window|ingress|egress|regnode|ring)_[0-9]+_xor2_[0-9]+$$
SPARE_OPEN_DEF := $(SPARE_BAD_DIR)/$(DESIGN)_spare_clock_open.def

spare-report-fails: $(SPARE_DEF)
	@mkdir -p $(SPARE_BAD_DIR)
	@awk -v bad='$(SPARE_BAD_RE)' '/^COMPONENTS /{c=1} /^END COMPONENTS/{c=0} FNR==NR{if(c && $$2~bad)n++; next} /^COMPONENTS /{$$2-=n} c && $$2~bad{next} 1' \
	    $(SPARE_DEF) $(SPARE_DEF) > $(SPARE_BAD_DEF)
	@if cmp -s $(SPARE_DEF) $(SPARE_BAD_DEF); then \
	    echo "spare-report-fails: the copy of $(SPARE_DEF) kept the control units' XOR2 spares"; exit 1; \
	fi
	@if $(SPARE_REPORT) --def $(SPARE_BAD_DEF) > $(SPARE_BAD_DIR)/spare_report.log 2>&1; then \
	    cat $(SPARE_BAD_DIR)/spare_report.log; echo "spare_report passed a layout without the control units' XOR2 spares"; exit 1; \
	elif grep -q "^MISS distance window xor2 " $(SPARE_BAD_DIR)/spare_report.log; then \
	    echo "spare_report refused the layout without the control units' XOR2 spares, as it must"; \
	else \
	    cat $(SPARE_BAD_DIR)/spare_report.log; echo "spare_report failed on the bad layout, but not for the window's distance to an XOR2 spare"; exit 1; \
	fi
	@sed -E '/^NETS /,/^END NETS/ s/ \( spare_window_00_sdff_0 CLK \)//' $(SPARE_DEF) > $(SPARE_OPEN_DEF)
	@if cmp -s $(SPARE_DEF) $(SPARE_OPEN_DEF); then \
	    echo "spare-report-fails: the copy of $(SPARE_DEF) kept the clock pin of spare_window_00_sdff_0"; exit 1; \
	fi
	@if $(SPARE_REPORT) --def $(SPARE_OPEN_DEF) > $(SPARE_BAD_DIR)/spare_clock_open.log 2>&1; then \
	    cat $(SPARE_BAD_DIR)/spare_clock_open.log; echo "spare_report passed a spare flop with its clock pin open"; exit 1; \
	elif grep -q "^MISS wiring clock spare_window_00_sdff_0 CLK " $(SPARE_BAD_DIR)/spare_clock_open.log; then \
	    echo "spare_report refused the spare flop with its clock pin open, as it must"; \
	else \
	    cat $(SPARE_BAD_DIR)/spare_clock_open.log; echo "spare_report failed on the open clock pin, but not for it"; exit 1; \
	fi
	@if $(SPARE_REPORT) --def $(SPARE_DEF) --reach window:xor2+xnor2:10000 > $(SPARE_BAD_DIR)/spare_reach.log 2>&1; then \
	    cat $(SPARE_BAD_DIR)/spare_reach.log; echo "spare_report passed 10,000 XOR and XNOR spares in reach of the window"; exit 1; \
	elif grep -q "^MISS reach window xor2+xnor2 " $(SPARE_BAD_DIR)/spare_reach.log && \
	     [ "$$(grep -c '^MISS' $(SPARE_BAD_DIR)/spare_reach.log)" = 1 ]; then \
	    echo "spare_report refused a reach of 10,000 XOR and XNOR spares in the window, as it must"; \
	else \
	    cat $(SPARE_BAD_DIR)/spare_reach.log; echo "spare_report failed on the reach of 10,000, but not for it alone"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Back-substitution power
# ----------------------------------------------------------------------------

.PHONY: repair-power workload-power repair-power-fails

# In the workload's repair stretch, back-substitution keeps the payload engine
# and the bank crossbar busy at the full lane count, which the sign-off's
# average over the whole run understates. The window runs from the bench's
# change to the repair case to the end of the run.
STRETCH_DIR   ?= $(FLOW)/stretch_power
STRETCH_CASE  := erasures with full-window repairs
STRETCH_POWER  = python3 scripts/stretch_power.py --netlist $(FINAL_NET) --config $(CONFIG) \
                     --sim "$(STRETCH_SIM)" --gate-options "$(STRETCH_GATE_OPTIONS)" --pnr "$(PNR_RUN)" \
                     --signoff-report $(SIGNOFF_OUT)/report.json

repair-power: $(FINAL_NET) $(FINAL_DB)
	$(STRETCH_POWER) --out $(STRETCH_DIR)/repair --case "$(STRETCH_CASE)"

# The whole run, which should come near the sign-off's power_mw
workload-power: $(FINAL_NET) $(FINAL_DB)
	$(STRETCH_POWER) --out $(STRETCH_DIR)/workload

# A case that the bench never enters leaves the window empty, and a missing
# activity file leaves no activity. Each must stop the script for that reason.
STRETCH_BAD := $(STRETCH_DIR)/bad

repair-power-fails:
	@mkdir -p $(STRETCH_BAD) && rm -f $(STRETCH_BAD)/missing.saif
	@if $(STRETCH_POWER) --out $(STRETCH_BAD) --case "no such case" > $(STRETCH_BAD)/empty.log 2>&1; then \
	    cat $(STRETCH_BAD)/empty.log; echo "stretch_power passed an empty window"; exit 1; \
	elif grep -q "never entered the stretch, so the window is empty" $(STRETCH_BAD)/empty.log; then \
	    echo "stretch_power refused an empty window, as it must"; \
	else \
	    cat $(STRETCH_BAD)/empty.log; echo "stretch_power failed on an empty window, but not for it"; exit 1; \
	fi
	@if $(STRETCH_POWER) --out $(STRETCH_BAD) --activity $(STRETCH_BAD)/missing.saif > $(STRETCH_BAD)/missing.log 2>&1; then \
	    cat $(STRETCH_BAD)/missing.log; echo "stretch_power passed a missing activity file"; exit 1; \
	elif grep -q "no activity file" $(STRETCH_BAD)/missing.log; then \
	    echo "stretch_power refused a missing activity file, as it must"; \
	else \
	    cat $(STRETCH_BAD)/missing.log; echo "stretch_power failed on a missing activity file, but not for it"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench

# A whole run at about 100,000 cells needs most of the machine's memory with
# more than four jobs. The project's own checks run after it, and any failure
# fails the target.
SIGNOFF_FLAGS ?=

# The ECO keeps release 1.1's placement, so the floorplan and cell checks of
# the placed design are release 1.1's; it is checked on its netlist instead.
ifeq ($(FLOW),$(CHANGE_FLOW))
SIGNOFF_INPUTS := $(CHANGE_START_DEF)
SIGNOFF_OUT    ?= build/signoff/$(DESIGN)_$(CHANGE)
SIGNOFF_CHECKS := scan-shift scan-shift-fails check-route check-clocks check-clocks-fails \
                  four-state-gate four-state-gate-fails views-fails
else ifeq ($(FLOW),$(GRADE_FLOW))
SIGNOFF_INPUTS := $(RELEASE_FINAL_DEF)
SIGNOFF_OUT    ?= build/signoff/$(DESIGN)_$(GRADE)
SIGNOFF_CHECKS := scan-shift scan-shift-fails check-route check-clocks check-clocks-fails check-floorplan \
                  four-state-gate four-state-gate-fails cell-report views-fails views-reference-fails hold-buffers
else ifeq ($(FLOW),$(TAPEOUT_FLOW))
SIGNOFF_INPUTS := $(GRADE_FINAL_DEF)
SIGNOFF_OUT    ?= build/signoff/$(DESIGN)_$(TAPEOUT)
SIGNOFF_CHECKS := scan-shift scan-shift-fails check-route check-clocks check-clocks-fails check-floorplan \
                  four-state-gate four-state-gate-fails cell-report views-fails views-reference-fails hold-buffers \
                  spare-report spare-report-fails port-groups port-groups-fails
else
SIGNOFF_OUT    ?= build/signoff/$(DESIGN)
SIGNOFF_CHECKS := scan-shift scan-shift-fails check-route check-clocks check-clocks-fails \
                  check-floorplan four-state cell-report views-fails
endif

signoff: $(FINAL_GDS) $(FINAL_NET) views $(SIGNOFF_INPUTS)
	signoff run $(CONFIG) -j 4 -D flow=$(FLOW) -D layout=$(FLOW)/final --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	    status=$$?; \
	    $(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) SCAN_NET=$(FINAL_NET) FOUR_STATE_GATE_NET=$(FINAL_NET) || status=1; \
	    exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR := $(FLOW)/equiv

EQUIV_NET ?= $(ECO_NET)

equiv: $(EQUIV_NET)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call run_stage,equiv_ref,$(SYNTH_REF) --top $(DESIGN) $(addprefix --lib ,$(LIBERTY_SS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES))
	@$(EQUIV_PREPARE) --netlist $(EQUIV_NET) --stages $(FLOW)/synth/stages \
	    --template $(EQUIV_JOB) --findings $(EQUIV_DIR)/in/ref.findings --out $(EQUIV_DIR) --top $(DESIGN) --remove-port scan_out \
	    --clock core_clk --clock ring_clk --reset core_rst_n=0 --reset ring_rst_n=0 --liberty $(LIBERTY_SS) --threads $(THREADS) --wall $(EQUIV_WALL_S)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > run.log 2>&1; \
	    status=$$?; tail -3 run.log; exit $$status

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

.PHONY: four-state four-state-fails

FOUR_STATE_DIR   ?= build/four_state
FOUR_STATE_RTL   ?= $(RTL_FILES)
FOUR_STATE_BENCH := models/fakeram_256x128.sv models/fakeram7_64x256.sv models/ICGx1_ASAP7_75t_R.sv \
                    tb/rlnc_tb_pkg.sv tb/rlnc_tb_ingress.sv tb/rlnc_tb_egress.sv tb/rlnc_tb_ring_master.sv \
                    tb/four_state_tb.sv

# Only exit 0 with the pass line passes, so a bench that does not build or
# run to its end fails.
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH) > $(FOUR_STATE_DIR)/files.f
	@echo "four-state: $(FOUR_STATE_DIR)/run.log"
	@$(FOUR_STATE_RUN) -f $(FOUR_STATE_DIR)/files.f > $(FOUR_STATE_DIR)/run.log 2>&1; \
	    status=$$?; grep -E "four-state|FOUR-STATE" $(FOUR_STATE_DIR)/run.log | tail -12; \
	    if [ $$status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/run.log; then exit 1; fi

# A copy of the egress without the reset of its FIFO count must leave
# m_axis_tvalid unknown. Any other outcome means the check sees nothing.
FOUR_STATE_BAD_DIR := build/four_state_bad
FOUR_STATE_BAD     := $(FOUR_STATE_BAD_DIR)/rlnc_egress.sv

four-state-fails:
	@mkdir -p $(FOUR_STATE_BAD_DIR)
	@sed "/^ *count_held *<= *'0;/d" rtl/rlnc_egress.sv > $(FOUR_STATE_BAD)
	@if cmp -s rtl/rlnc_egress.sv $(FOUR_STATE_BAD); then \
	    echo "four-state-fails: the copy of rtl/rlnc_egress.sv kept its FIFO count reset"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(FOUR_STATE_BAD_DIR) \
	        FOUR_STATE_RTL="$(patsubst rtl/rlnc_egress.sv,$(FOUR_STATE_BAD),$(RTL_FILES))"; then \
	    echo "four-state passed an egress without its FIFO count reset"; exit 1; \
	elif grep -q "m_axis_tvalid is x" $(FOUR_STATE_BAD_DIR)/run.log; then \
	    echo "four-state refused an egress without its FIFO count reset, as it must"; \
	else \
	    echo "four-state failed on the bad egress, but not on m_axis_tvalid"; exit 1; \
	fi

# Netlist run
.PHONY: four-state-gate four-state-gate-fails

ifeq ($(FLOW),$(GRADE_FLOW))
VARIANT_FLOW := $(GRADE_FLOW)
VARIANT_DIR  := $(GRADE_DIR)
else ifeq ($(FLOW),$(TAPEOUT_FLOW))
VARIANT_FLOW := $(TAPEOUT_FLOW)
VARIANT_DIR  := $(TAPEOUT_DIR)
else
VARIANT_FLOW := $(CHANGE_FLOW)
VARIANT_DIR  := $(CHANGE_DIR)
endif
FOUR_STATE_GATE_NET  ?= $(firstword $(wildcard $(VARIANT_FLOW)/final/$(DESIGN).v) $(VARIANT_FLOW)/eco/$(DESIGN).v)
FOUR_STATE_GATE_DIR  ?= $(VARIANT_DIR)/four_state
FOUR_STATE_CELL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOUR_STATE_CELL_RVT   = $(wildcard $(FOUR_STATE_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
FOUR_STATE_CELLS      = $(foreach flavor,R L SL,$(patsubst %.v,$(FOUR_STATE_GATE_DIR)/cells/%_$(flavor).v,$(notdir $(FOUR_STATE_CELL_RVT))))
FOUR_STATE_GATE_BENCH = $(filter-out models/ICGx1_ASAP7_75t_R.sv tb/four_state_tb.sv,$(FOUR_STATE_BENCH)) \
                        $(FOUR_STATE_GATE_DIR)/four_state_tb.sv

# The kit has RVT models only, so each is copied once for every Vt flavor,
# and its clock gates stand in for the bench's. The flat netlist keeps the
# macros' names as escaped identifiers, which the bench's generate loop
# cannot reach, so a copy of the bench names every macro pin.
four-state-gate:
	@test -f "$(FOUR_STATE_GATE_NET)" || { echo "four-state-gate: no netlist $(FOUR_STATE_GATE_NET)"; exit 1; }
	@test -n "$(FOUR_STATE_CELL_RVT)" || { echo "four-state-gate: no cell models in $(FOUR_STATE_CELL_DIR)"; exit 1; }
	@rm -rf $(FOUR_STATE_GATE_DIR)/cells && mkdir -p $(FOUR_STATE_GATE_DIR)/cells
	@for model in $(FOUR_STATE_CELL_RVT); do \
	    for flavor in R L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $(FOUR_STATE_GATE_DIR)/cells/$$(basename $$model .v)_$$flavor.v || exit 1; \
	    done; \
	done
	@awk '/begin : g_bank_pins/ { skip = 1; \
	          for (k = 0; k < 16; k++) { \
	              printf "  assign bank_enable[%d] = dut.\\u_store.g_bank[%d].u_sram.u_macro .ce_in;\n", k, k; \
	              printf "  assign bank_write[%d]  = dut.\\u_store.g_bank[%d].u_sram.u_macro .we_in;\n", k, k } \
	          print ""; \
	          print "  assign row_enable = {dut.\\u_row_memory.u_sram_high.u_macro .ce_in, dut.\\u_row_memory.u_sram_low.u_macro .ce_in};"; \
	          print "  assign row_write  = {dut.\\u_row_memory.u_sram_high.u_macro .we_in, dut.\\u_row_memory.u_sram_low.u_macro .we_in};" } \
	      skip { if (/^  assign row_write/) skip = 0; next } \
	      { print }' tb/four_state_tb.sv > $(FOUR_STATE_GATE_DIR)/four_state_tb.sv
	@if cmp -s tb/four_state_tb.sv $(FOUR_STATE_GATE_DIR)/four_state_tb.sv; then \
	    echo "four-state-gate: the copy of tb/four_state_tb.sv kept the RTL's macro pins"; exit 1; \
	fi
	@$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(FOUR_STATE_GATE_DIR) FOUR_STATE_RUN="$(FOUR_STATE_GATE_RUN)" \
	    FOUR_STATE_RTL="$(FOUR_STATE_CELLS) $(FOUR_STATE_GATE_NET)" FOUR_STATE_BENCH="$(FOUR_STATE_GATE_BENCH)"

# A copy of the netlist whose egress FIFO count flops load their own QN has
# no reset on that count and must leave m_axis_tvalid unknown.
FOUR_STATE_GATE_BAD_DIR = $(VARIANT_DIR)/four_state_bad
FOUR_STATE_GATE_BAD     = $(FOUR_STATE_GATE_BAD_DIR)/$(DESIGN).v

four-state-gate-fails:
	@test -f "$(FOUR_STATE_GATE_NET)" || { echo "four-state-gate-fails: no netlist $(FOUR_STATE_GATE_NET)"; exit 1; }
	@mkdir -p $(FOUR_STATE_GATE_BAD_DIR)
	@perl -0pe 's{^( *\w+ +\\u_egress\.count_held\[\d+\]\$$\S* +\(.*?\);)}{my $$cell = $$1; my ($$qn) = $$cell =~ /\.QN\(([^)]*)\)/; $$cell =~ s/\.D\([^)]*\)/.D($$qn)/; $$cell}gems' \
	    $(FOUR_STATE_GATE_NET) > $(FOUR_STATE_GATE_BAD)
	@if cmp -s $(FOUR_STATE_GATE_NET) $(FOUR_STATE_GATE_BAD); then \
	    echo "four-state-gate-fails: the copy of $(FOUR_STATE_GATE_NET) kept its FIFO count inputs"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory four-state-gate FOUR_STATE_GATE_DIR=$(FOUR_STATE_GATE_BAD_DIR) \
	        FOUR_STATE_GATE_NET=$(FOUR_STATE_GATE_BAD); then \
	    echo "four-state passed a netlist without its FIFO count reset"; exit 1; \
	elif grep -q "m_axis_tvalid is x" $(FOUR_STATE_GATE_BAD_DIR)/run.log; then \
	    echo "four-state refused a netlist without its FIFO count reset, as it must"; \
	else \
	    echo "four-state failed on the bad netlist, but not on m_axis_tvalid"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Coverage and mutants of the bench
# ----------------------------------------------------------------------------

.PHONY: coverage mutants

coverage:
	signoff run $(CONFIG) -j $(THREADS) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

# ----------------------------------------------------------------------------
# Release 1.2: the DEPENDENT counter, as an ECO on release 1.1
# ----------------------------------------------------------------------------

# The change stands in eco/ as patches to the RTL, the testbench, the model
# and the bench list of design.json. They are applied to a copy in the build
# folder, so that rtl/ and tb/ stay those of release 1.1.
CHANGE_DESIGN  := $(CHANGE_SRC)/design.json
CHANGE_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
RELEASE_RTL     = $(shell python3 scripts/design_files.py design.json)

.PHONY: change-src change-src-fails

change-src: $(CHANGE_DESIGN)

# Every listed patch must apply without a message: an empty one, and one cut
# off inside a line or inside a hunk, must each stop the copy for that patch.
CHANGE_BAD_DIR := build/change_bad

change-src-fails:
	@rm -rf $(CHANGE_BAD_DIR) && mkdir -p $(CHANGE_BAD_DIR)
	@: > $(CHANGE_BAD_DIR)/empty.patch
	@head -c 2000 eco/rtl.patch > $(CHANGE_BAD_DIR)/cut.patch
	@head -n 40 eco/rtl.patch > $(CHANGE_BAD_DIR)/cut_line.patch
	@for bad in empty cut cut_line; do \
	    dir=$(CHANGE_BAD_DIR)/$$bad; \
	    if $(MAKE) --no-print-directory change-src CHANGE_DIR=$$dir \
	            CHANGE_PATCHES="$(CHANGE_BAD_DIR)/$$bad.patch eco/tb.patch eco/model.patch" > $$dir.log 2>&1; then \
	        cat $$dir.log; echo "change-src built the sources with the $$bad patch"; exit 1; \
	    elif grep -q "change-src: patch $(CHANGE_BAD_DIR)/$$bad.patch" $$dir.log; then \
	        echo "change-src stopped on the $$bad patch, as it must"; \
	    else \
	        cat $$dir.log; echo "change-src failed with the $$bad patch, but not for it"; exit 1; \
	    fi; \
	done

$(CHANGE_DIR)/src.key: FORCE
	$(call stamp,design.json $(RELEASE_RTL) $(wildcard tb/*.sv tb/unit/*.sv model/*.py model/murphi/*) $(CHANGE_PATCHES) scripts/check_patch.py scripts/change_design.py)

$(CHANGE_DESIGN): $(CHANGE_DIR)/src.key
	@rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)
	@cp -r rtl tb model $(CHANGE_SRC)/
	@cp design.json $(CHANGE_SRC)/design.base.json
	@cd $(CHANGE_SRC) && mv design.base.json design.json && \
	    for patch in $(CHANGE_PATCHES); do \
	        if [ ! -s $(CURDIR)/$$patch ]; then echo "change-src: patch $$patch is missing or empty"; exit 1; fi; \
	        python3 $(CURDIR)/scripts/check_patch.py $(CURDIR)/$$patch || { echo "change-src: patch $$patch is cut off"; exit 1; }; \
	        message=$$(patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch 2>&1) && [ -z "$$message" ] || { \
	            echo "$$message"; echo "change-src: patch $$patch does not apply cleanly"; exit 1; }; \
	    done && mv design.json design.patched.json
	python3 scripts/change_design.py --design $(CHANGE_SRC)/design.patched.json --root $(CHANGE_SRC) --out $@

# Release 1.1's results that the ECO starts from. Outside release 1.1's own
# build they are made by a call of make on that build.
RELEASE_SYNTH  := $(RELEASE_FLOW)/synth/$(DESIGN).v
RELEASE_ECO_DB := $(RELEASE_FLOW)/eco/$(DESIGN).odb
RELEASE_NET    := $(RELEASE_FLOW)/eco/$(DESIGN).v
RELEASE_CHAINS := $(RELEASE_FLOW)/cts/scan_chains.rpt

ifneq ($(FLOW),$(RELEASE_FLOW))
$(RELEASE_ECO_DB) $(RELEASE_NET) $(RELEASE_SYNTH) $(RELEASE_CHAINS):
	$(MAKE) --no-print-directory FLOW=$(RELEASE_FLOW) eco
endif

# The patched RTL is synthesized as release 1.1 was, and only the fan-in
# cones of the registers listed in eco/changed_registers.txt are taken from
# it into release 1.1's routed database.
CHANGE_SYNTH     := $(CHANGE_FLOW)/synth/$(DESIGN).v
CHANGE_PATCH     := $(CHANGE_FLOW)/patch/netlist.patch
CHANGE_DB        := $(CHANGE_FLOW)/change/$(DESIGN).odb
CHANGE_RTL        = $(shell python3 scripts/design_files.py $(CHANGE_DESIGN) 2>/dev/null)
CHANGE_STAGE_ENV := CHANGE_START_DB=$(RELEASE_ECO_DB) CHANGE_PATCH=$(CHANGE_PATCH) CHANGE_CHAINS=$(RELEASE_CHAINS) \
                    CHANGE_REPAIR_HOOK=$(CHANGE_REPAIR_HOOK) FLOW_DIR=$(CHANGE_FLOW)

.PHONY: change-synth change-patch change change-start

define change_stage
	@mkdir -p $(CHANGE_FLOW)/logs
	@echo "$(1): $(CHANGE_FLOW)/logs/$(1).log"
	@$(2) > $(CHANGE_FLOW)/logs/$(1).log 2>&1 || { tail -40 $(CHANGE_FLOW)/logs/$(1).log; exit 1; }
endef

change-synth: $(CHANGE_SYNTH)
change-patch: $(CHANGE_PATCH)
change: $(CHANGE_DB)

$(CHANGE_FLOW)/synth.key: $(CHANGE_DESIGN) FORCE
	$(call stamp,$(CHANGE_DESIGN) $(CHANGE_RTL) $(SDC) tools/synth.tcl tools/tools.mk)

$(CHANGE_SYNTH): $(CHANGE_FLOW)/synth.key
	@mkdir -p $(@D) $(CHANGE_FLOW)/logs
	@python3 scripts/design_files.py $(CHANGE_DESIGN) > $(CHANGE_FLOW)/synth/files.f
	$(call change_stage,synth,$(SYNTH_RUN) $(DESIGN) $(CHANGE_FLOW)/synth/files.f $(FUNC_SDC) $(CHANGE_FLOW)/synth $(THREADS))

$(CHANGE_FLOW)/patch.key: $(RELEASE_SYNTH) $(CHANGE_SYNTH) $(RELEASE_NET) FORCE
	$(call stamp,$(RELEASE_SYNTH) $(CHANGE_SYNTH) $(RELEASE_NET) eco/changed_registers.txt scripts/change_netlist.py)

$(CHANGE_PATCH): $(CHANGE_FLOW)/patch.key
	@mkdir -p $(@D)
	python3 scripts/change_netlist.py --old $(RELEASE_SYNTH) --new $(CHANGE_SYNTH) --registers eco/changed_registers.txt \
	    --layout $(RELEASE_NET) --liberty $(LIBERTY_SS) --prefix eco_dependent_ --out $@ --report $(CHANGE_FLOW)/patch/netlist.rpt

$(CHANGE_FLOW)/change.key: $(RELEASE_ECO_DB) $(RELEASE_CHAINS) $(CHANGE_PATCH) FORCE
	$(call stamp,$(RELEASE_ECO_DB) $(CHANGE_PATCH) $(RELEASE_CHAINS) flow/change.tcl flow/change_settings.tcl $(SETTINGS) $(SDC) tools/tools.mk)

$(CHANGE_DB): $(CHANGE_FLOW)/change.key
	$(call change_stage,change,$(CHANGE_STAGE_ENV) $(PNR_RUN) flow/change.tcl)
	@cat $(CHANGE_FLOW)/change/change.rpt

$(CHANGE_FLOW)/change/scan_chains.rpt: $(CHANGE_DB)

# The timing repair on extracted wires; its database is the ECO stage's, from
# which the ECO's build goes on as release 1.1's does.
CHANGE_ECO_DB  := $(CHANGE_FLOW)/eco/$(DESIGN).odb
CHANGE_ECO_NET := $(CHANGE_FLOW)/eco/$(DESIGN).v

.PHONY: change-repair

change-repair: $(CHANGE_ECO_DB)

$(CHANGE_FLOW)/eco.key: $(CHANGE_DB) FORCE
	$(call stamp,$(CHANGE_DB) flow/change_repair.tcl flow/change_settings.tcl flow/clock_report.tcl flow/scan_hold.tcl $(SETTINGS) $(SDC) tools/tools.mk tools/change.mk $(CHANGE_REPAIR_HOOK))

$(CHANGE_ECO_DB): $(CHANGE_FLOW)/eco.key
	$(call change_stage,eco,$(CHANGE_STAGE_ENV) $(PNR_RUN) flow/change_repair.tcl)
	@cat $(CHANGE_FLOW)/eco/eco.rpt

$(CHANGE_ECO_NET): $(CHANGE_ECO_DB)

# The frozen check of the sign-off compares the ECO's layout with release
# 1.1's routed database, written as DEF.
change-start: $(CHANGE_START_DEF)

$(CHANGE_FLOW)/start.key: $(RELEASE_ECO_DB) FORCE
	$(call stamp,$(RELEASE_ECO_DB) flow/change_start.tcl)

$(CHANGE_START_DEF): $(CHANGE_FLOW)/start.key
	$(call change_stage,start,CHANGE_START_DB=$(RELEASE_ECO_DB) FLOW_DIR=$(CHANGE_FLOW) $(PNR_RUN) flow/change_start.tcl)

# The ECO from a clean clone: release 1.1's database, then the ECO's stages,
# fill, GDS and views; and its whole sign-off
.PHONY: eco-1.2 signoff-1.2 equiv-1.2 scan-shift-1.2 bench-1.2 ci-1.2

eco-1.2:
	$(MAKE) --no-print-directory FLOW=$(RELEASE_FLOW) eco
	$(MAKE) --no-print-directory FLOW=$(CHANGE_FLOW) gds views change-start

signoff-1.2:
	$(MAKE) --no-print-directory FLOW=$(RELEASE_FLOW) eco
	$(MAKE) --no-print-directory FLOW=$(CHANGE_FLOW) signoff

# The ECO's routed netlist against the patched RTL
equiv-1.2: $(CHANGE_DESIGN)
	$(MAKE) --no-print-directory FLOW=$(RELEASE_FLOW) eco
	$(MAKE) --no-print-directory FLOW=$(CHANGE_FLOW) equiv

bench-1.2: $(CHANGE_DESIGN)
	signoff run signoff/$(DESIGN)_$(CHANGE).toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_$(CHANGE)

# What CI runs of the ECO: the patched bench, the ECO's stages through routing
# and repair, the equivalence of its netlist, its clocks, route and scan
# checks, and the four-state check of its netlist
ci-1.2: bench-1.2 units-1.2 equiv-1.2
	$(MAKE) --no-print-directory FLOW=$(CHANGE_FLOW) check-route check-clocks scan-shift four-state-gate


# ----------------------------------------------------------------------------
# Release 1.3: the 1.25 GHz grade
# ----------------------------------------------------------------------------

# The grade takes release 1.2's slot at the top, so its frozen check and its
# views check compare it with release 1.2's final layout and abstract, which
# a call of make on release 1.2's build makes where they are missing.
ifeq ($(FLOW),$(GRADE_FLOW))
$(RELEASE_FINAL_DEF) $(RELEASE_LEF):
	$(MAKE) --no-print-directory eco-1.2
views: $(RELEASE_LEF)
endif

GRADE_MAKE := $(MAKE) --no-print-directory FLOW=$(GRADE_FLOW)

.PHONY: grade-1g25 views-1g25 signoff-1g25 equiv-1g25 bench-1g25 ci-1g25

# The grade's layout to GDS, and its views beside release 1.2's
grade-1g25: change-src
	$(GRADE_MAKE) gds

views-1g25: change-src
	$(GRADE_MAKE) gds views

# Release 1.2 and the grade are independent builds until the views check, so
# they run side by side, each at its own pinned thread count.
signoff-1g25: change-src
	$(MAKE) --no-print-directory -j 2 eco-1.2 grade-1g25
	$(GRADE_MAKE) signoff

equiv-1g25: change-src
	$(GRADE_MAKE) eco equiv

bench-1g25: change-src
	signoff run signoff/$(DESIGN)_$(GRADE).toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_$(GRADE)

# What CI runs of the grade: its stages through detailed routing and the ECO,
# the equivalence of its netlist, and its route, clock, scan and four-state
# checks
ci-1g25: change-src
	$(GRADE_MAKE) -k -j 1 eco equiv check-route check-clocks scan-shift four-state-gate

# ----------------------------------------------------------------------------
# Release 1.4: the grade's tape-out layout
# ----------------------------------------------------------------------------

# Release 1.4 takes release 1.3's slot, so its frozen check and its views
# check compare it with release 1.3's final layout and abstract, which a call
# of make on release 1.3's build makes where they are missing.
ifeq ($(FLOW),$(TAPEOUT_FLOW))
$(GRADE_FINAL_DEF) $(GRADE_LEF):
	$(MAKE) --no-print-directory views-1g25
views: $(GRADE_LEF)
endif

TAPEOUT_MAKE := $(MAKE) --no-print-directory FLOW=$(TAPEOUT_FLOW)

.PHONY: tapeout-1.4 views-1.4 signoff-1.4 equiv-1.4 ci-1.4

tapeout-1.4: change-src
	$(TAPEOUT_MAKE) gds

views-1.4: change-src
	$(TAPEOUT_MAKE) gds views

# Releases 1.2 and 1.3 and release 1.4 are independent builds until the
# views check, so they run side by side, each at its own pinned thread count.
signoff-1.4: change-src
	$(MAKE) --no-print-directory -j 2 views-1g25 tapeout-1.4
	$(TAPEOUT_MAKE) signoff

equiv-1.4: change-src
	$(TAPEOUT_MAKE) eco equiv

# What CI runs of release 1.4: its stages through detailed routing, the
# equivalence of the routed netlist, the route stage's DRC and slack, scan
# shift and four-state on the routed netlist, and the spare report on the
# routed DEF. Its ECO stage (about 24 of the 37 minutes that CI took with
# it), the clock targets that the ECO closes, the port groups and release
# 1.3's layout, which shares every script with it, are left to make
# tapeout-1.4, signoff-1.4 and grade-1g25.
CI_14_ROUTE := $(TAPEOUT_FLOW)/route/$(DESIGN)

ci-1.4: change-src
	$(TAPEOUT_MAKE) -k -j 1 route equiv check-route scan-shift four-state-gate spare-report spare-report-fails \
	    EQUIV_NET=$(CI_14_ROUTE).v CHECK_ROUTE_DB=$(CI_14_ROUTE).odb CHECK_ROUTE_RPT=$(TAPEOUT_FLOW)/route/route.rpt \
	    CHECK_ROUTE_KEY=route_1.4 \
	    SCAN_NET=$(CI_14_ROUTE).v FOUR_STATE_GATE_NET=$(CI_14_ROUTE).v SPARE_DEF=$(CI_14_ROUTE).def

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------

# Each unit bench runs on the RTL of its release and passes only where it
# ends with BENCH PASS and a zero exit status.
UNIT_BENCHES := egress eliminator engine ingress ring smoke
UNIT_MODELS  := models/fakeram_256x128.sv models/fakeram7_64x256.sv models/ICGx1_ASAP7_75t_R.sv

define unit_benches
	@mkdir -p $(3)
	@status=0; \
	for unit in $(UNIT_BENCHES); do \
	    log=$(3)/$$unit.log; \
	    if $(UNIT_RUN) rlnc_$${unit}_tb $(UNIT_MODELS) $$(python3 scripts/design_files.py $(2)) \
	           $(1)/tb/unit/rlnc_$${unit}_tb.sv > $$log 2>&1 && grep -q "^BENCH PASS" $$log; then \
	        echo "PASS  unit bench $$unit"; \
	    else \
	        echo "FAIL  unit bench $$unit, see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status
endef

.PHONY: units units-1.2

units:
	$(call unit_benches,.,design.json,build/units)

units-1.2: $(CHANGE_DESIGN)
	$(call unit_benches,$(CHANGE_SRC),$(CHANGE_DESIGN),build/units_$(CHANGE))

# ----------------------------------------------------------------------------
# Ingress rate and register reset benches
# ----------------------------------------------------------------------------

# The rate bench sends systematic streams with a moving window start and
# needs one packet every 69 cycles with no stall. The reset bench pulses
# core_rst_n across ring writes of IDLE_LIMIT and CONTROL and checks each
# answer against the register read back. Each runs on the RTL and bench
# units of its release, prints its figures from the log, and passes only
# where it ends with BENCH PASS and a zero exit status.
RATE_BENCH_DIR   := build/rate_bench
RATE_BENCH_UNITS := tb/rlnc_tb_pkg.sv tb/rlnc_tb_egress.sv tb/rlnc_tb_ring_master.sv
RATE_FIGURES     := '^(stream|failed|calibration|sweep|trials|BENCH PASS|BENCH FAIL: [0-9])'

# $(1) bench top, $(2) root of the bench units, $(3) design.json, $(4) log name
define rate_bench
	@mkdir -p $(RATE_BENCH_DIR)
	@log=$(RATE_BENCH_DIR)/$(4).log; \
	$(UNIT_RUN) $(1) $(UNIT_MODELS) $$(python3 scripts/design_files.py $(3)) \
	    $(addprefix $(2)/,$(RATE_BENCH_UNITS)) tb/rate/$(1).sv > $$log 2>&1; \
	status=$$?; \
	grep -E $(RATE_FIGURES) $$log | head -n 60; \
	grep -m 10 '^mismatch' $$log; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then \
	    echo "PASS  $(4)"; \
	else \
	    echo "FAIL  $(4), exit status $$status, see $$log"; exit 1; \
	fi
endef

.PHONY: ingress-rate register-reset ingress-rate-1.2 register-reset-1.2

ingress-rate:
	$(call rate_bench,rlnc_ingress_rate_tb,.,design.json,ingress_rate)

register-reset:
	$(call rate_bench,rlnc_register_reset_tb,.,design.json,register_reset)

ingress-rate-1.2: $(CHANGE_DESIGN)
	$(call rate_bench,rlnc_ingress_rate_tb,$(CHANGE_SRC),$(CHANGE_DESIGN),ingress_rate_$(CHANGE))

register-reset-1.2: $(CHANGE_DESIGN)
	$(call rate_bench,rlnc_register_reset_tb,$(CHANGE_SRC),$(CHANGE_DESIGN),register_reset_$(CHANGE))

# Each bench must fail on the RTL that it was written against: the crossing
# that answers a cancelled write 01 and runs it anyway, and the window whose
# slides stall the ingress. The patches in tests/cases put that RTL back into
# a copy of release 1.1's.
RATE_BAD_DIR := $(RATE_BENCH_DIR)/bad

# $(1) bench top, $(2) patch, $(3) name, $(4) the failure that the log must show
define rate_bench_fails
	@rm -rf $(RATE_BAD_DIR)/$(3) && mkdir -p $(RATE_BAD_DIR)/$(3)
	@cp -r rtl $(RATE_BAD_DIR)/$(3)/
	@patch -s -p1 -d $(RATE_BAD_DIR)/$(3) < $(2)
	@sed 's|"rtl/|"$(RATE_BAD_DIR)/$(3)/rtl/|' design.json > $(RATE_BAD_DIR)/$(3)/design.json
	@log=$(RATE_BAD_DIR)/$(3).log; \
	$(UNIT_RUN) $(1) $(UNIT_MODELS) $$(python3 scripts/design_files.py $(RATE_BAD_DIR)/$(3)/design.json) \
	    $(RATE_BENCH_UNITS) tb/rate/$(1).sv > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || grep -q "^BENCH PASS" $$log; then \
	    echo "$(1) passed the $(3) RTL, see $$log"; exit 1; \
	elif grep -Eq $(4) $$log; then \
	    echo "$(1) failed the $(3) RTL, as it must"; \
	else \
	    echo "$(1) failed the $(3) RTL, but not for it, see $$log"; exit 1; \
	fi
endef

.PHONY: ingress-rate-fails register-reset-fails

ingress-rate-fails:
	$(call rate_bench_fails,rlnc_ingress_rate_tb,tests/cases/window_stall.patch,window_stall,'^stream a .*stall cycles +[1-9]')

register-reset-fails:
	$(call rate_bench_fails,rlnc_register_reset_tb,tests/cases/reset_cancel.patch,reset_cancel,'^mismatch')

# ----------------------------------------------------------------------------
# Model and CI
# ----------------------------------------------------------------------------

model-test:
	cd model && python3 -m pytest -q

# CI runs three independent groups side by side, each in order: the benches,
# model and mutants; release 1.1's layout and release 1.2's ECO with their
# checks; and the grade's layout through detailed routing and its ECO stage,
# with its equivalence and checks. The layouts keep their pinned thread
# counts, so they give what make gives alone. Each group's output is printed
# whole when it ends.
CI_VERIFY := bench units coverage four-state four-state-fails model-test change-src-fails hold-buffers-fails mutants \
             ingress-rate register-reset ingress-rate-1.2 register-reset-1.2 ingress-rate-fails register-reset-fails
CI_LAYOUT := place early eco equiv check-route check-route-fails ci-1.2 check-clocks check-clocks-fails \
             scan-shift scan-shift-fails check-floorplan check-floorplan-fails cell-report

.PHONY: ci-verify ci-layout

ci: change-src
	$(MAKE) --no-print-directory -k -j 3 --output-sync=recurse ci-verify ci-layout ci-1.4

ci-verify:
	$(MAKE) --no-print-directory -k -j 1 $(CI_VERIFY)

ci-layout:
	$(MAKE) --no-print-directory -k -j 1 $(CI_LAYOUT)

clean:
	rm -rf $(FLOW) build/signoff/$(DESIGN).early
