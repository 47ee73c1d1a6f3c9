# ============================================================================
# Makefile : build, layout and checks of meknes_lce
# ============================================================================

include tools/tools.mk

DESIGN     := meknes_lce
BUILD      := build
THREADS    ?= 8
FLOW_HOME  ?= /opt/orfs/flow
PLATFORM   := $(FLOW_HOME)/platforms/asap7
LIB_DIR    := $(PLATFORM)/lib/NLDM
PYTHON     ?= python3

RTL        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_R15  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design_r15.json"))["bench"]["files"]))')
BENCH      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v
FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc
FLOORPLAN_TCL := flow/settings.tcl flow/outline.tcl flow/rules.tcl flow/floorplan.tcl \
                 flow/macros.tcl flow/pins.tcl flow/grid.tcl
PLACE_TCL     := $(FLOORPLAN_TCL) flow/scan.tcl flow/place.tcl
CTS_TCL       := $(PLACE_TCL) flow/repairs.tcl flow/cts.tcl
ROUTE_TCL     := $(CTS_TCL) flow/route.tcl tools/hooks/pre_route.tcl
ECO_TCL       := $(FLOORPLAN_TCL) flow/repairs.tcl flow/port_buffers.tcl flow/eco.tcl tools/hooks/pre_route.tcl

# ----------------------------------------------------------------------------
# Release and speed grade
# ----------------------------------------------------------------------------
# The released grade (8533, core clock 937.5 ps) lays out release 1.5, the
# mended copy of the sources, in build/r15. Another grade synthesizes
# release 1.1's function into a folder of its own, and each of its
# constraints is its own SDC followed by the mode's, which then takes the
# grade's core period.
RELEASED_GRADE := 8533
GRADE          ?= $(RELEASED_GRADE)
SYNTH_VTS      ?= LVT
SLVT           ?= $(if $(filter $(RELEASED_GRADE),$(GRADE)),none,slack)

# Hold repair: "margin" repairs only the endpoints below the specification's
# 5 ps, "pad" pads every endpoint to 20 ps at the clock tree and route
# stages, as release 1.0 did.
HOLD           ?= margin

ifeq ($(GRADE),$(RELEASED_GRADE))
R15_DIR    := $(BUILD)/r15
SYNTH_DIR  := $(R15_DIR)/synth
FLOW_DIR   := $(R15_DIR)/flow
STAMPS     := $(R15_DIR)/stamps
SYNTH_RTL  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design_r15.json"))["files"]))')
GRADE_DEPS := $(R15_DIR)/sources.done
SIGNOFF_NAME := $(DESIGN)_r15
DESIGN_JSON  := eco/design_r15.json
EARLY_DIR  := $(R15_DIR)/signoff_early
else
GRADE_SDC  := constraints/grade_$(GRADE).sdc
ifeq ($(wildcard $(GRADE_SDC)),)
$(error GRADE $(GRADE) has no $(GRADE_SDC))
endif
GRADE_DIR  ?= $(BUILD)/$(GRADE)
SYNTH_DIR  := $(GRADE_DIR)/synth
FLOW_DIR   := $(GRADE_DIR)/flow
STAMPS     := $(GRADE_DIR)/stamps
SYNTH_RTL  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
FUNC_SDC   := $(GRADE_DIR)/constraints/func.sdc
SHIFT_SDC  := $(GRADE_DIR)/constraints/shift.sdc
GRADE_DEPS := $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/eco1/sources.done
GRADE_HASHED  = $(SYNTH_LIBS)
SIGNOFF_NAME := $(DESIGN)_$(GRADE)
DESIGN_JSON  := eco/design.json
EARLY_DIR  := $(GRADE_DIR)/signoff_early

$(GRADE_DIR)/constraints/%.sdc: $(GRADE_SDC) constraints/%.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# The release targets below read and write release 1.5's folders.
RELEASE_GOALS := views% signoff signoff-ci% picture pin-table insertion r15-sources \
                 test ci ci-function ci-layout bench-ring-pair
ifneq ($(filter $(RELEASE_GOALS),$(MAKECMDGOALS)),)
$(error $(filter $(RELEASE_GOALS),$(MAKECMDGOALS)) build release 1.5; leave GRADE unset)
endif
endif

export FLOW_HOME
export FLOW_BUILD       := $(abspath $(FLOW_DIR))
export FLOW_NETLIST_DIR := $(abspath $(SYNTH_DIR))
export FLOW_SDC         := $(abspath $(FUNC_SDC))
export FLOW_SHIFT_SDC   := $(abspath $(SHIFT_SDC))
export PLACE_DENSITY    ?= 0.62
export FLOW_GRADE       := $(GRADE)
export FLOW_SLVT        := $(SLVT)
export FLOW_HOLD        := $(HOLD)
export TMPDIR           := /tmp


.PHONY: all test ci ci-function ci-layout ci-grade bench-dict16 synth floorplan place cts route spef gds picture views signoff model signoff-ci early equiv clean FORCE \
        pin-table pair-split pair-split-selftest insertion paths modes signoff-grade footprint
all: route gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates:
# each stamp is rewritten only when the sums of its inputs differ.
# The sums go to a file of the shell's own, since CI's branches may check
# one stamp at the same time.
define stamp
$(STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new && { cmp -s $$$$new $$@ || mv $$$$new $$@; }; status=$$$$?; \
	  rm -f $$$$new; exit $$$$status
endef

$(eval $(call stamp,floorplan,$(SYNTH_DIR)/$(DESIGN).v $(FUNC_SDC) $(FLOORPLAN_TCL),$(SYNTH_DIR)/$(DESIGN).v))
$(eval $(call stamp,place,$(FLOW_DIR)/2_floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_TCL),$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call stamp,cts,$(FLOW_DIR)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(CTS_TCL),$(FLOW_DIR)/3_place.odb))
$(eval $(call stamp,route,$(FLOW_DIR)/4_cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_TCL),$(FLOW_DIR)/4_cts.odb))
$(eval $(call stamp,eco,$(FLOW_DIR)/5_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(ECO_TCL),$(FLOW_DIR)/5_route.odb))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# SYNTH_VTS names the threshold flavours that synthesis may choose from.
vt_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/fakeram_256x64.lib
SYNTH_LIBS := $(call vt_libs,$(SYNTH_VTS))

# The grade's layout gives SLVT by slack, so its proofs read SLVT as well.
GRADE_EQUIV_LIBS := $(call vt_libs,LVT SLVT)

$(eval $(call stamp,synth,$(strip $(SYNTH_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(GRADE_HASHED)),$(GRADE_DEPS)))

# Every netlist, the ECO's too, comes from this one recipe: $(1) is the
# output folder and $(2) the sources.
define synthesize
	@mkdir -p $(1)
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *ASRHQN* DHL* DLL* *_R" \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium \
	$(SYNTHESIZE) $(DESIGN) $(1) $(FUNC_SDC) $(2) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@grep -A3 "cells$$" $(1)/synth.log | head -4 || true
endef

synth: $(SYNTH_DIR)/$(DESIGN).v
$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sha
	$(if $(GRADE_DIR),,$(TRIAL_NOTE))
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_RTL))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_DIR)
	$(PNR) flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/2_floorplan.log; exit 1; }

place: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(PNR) flow/place.tcl > $(FLOW_DIR)/3_place.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/3_place.log; exit 1; }
	@grep -A1 "^worst slack\|^tns" $(FLOW_DIR)/3_place.log | head -4 || true

cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(PNR) flow/cts.tcl > $(FLOW_DIR)/4_cts.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/4_cts.log; exit 1; }

route: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/5_route.odb: $(STAMPS)/route.sha
	$(PNR) flow/route.tcl > $(FLOW_DIR)/5_route.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/5_route.log; exit 1; }

# Post-route repair on extracted wires, to the specification's margins
$(FLOW_DIR)/6_final.odb: $(STAMPS)/eco.sha
	$(PNR) flow/eco.tcl > $(FLOW_DIR)/6_eco.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/6_eco.log; exit 1; }
	@sed -n '/^eco before:/,/^eco: [em]/p' $(FLOW_DIR)/6_eco.log | grep -v '^wrote\|^\[' || true

# Failing setup endpoints of a stage, counted by path class
PATHS_STAGE ?= 3_place
paths: $(FLOW_DIR)/$(PATHS_STAGE).odb flow/paths.tcl flow/path_classes.py
	FLOW_PATHS_STAGE=$(PATHS_STAGE) $(PNR) flow/paths.tcl > $(FLOW_DIR)/$(PATHS_STAGE).paths.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(PATHS_STAGE).paths.log; exit 1; }
	@grep -A1 '^worst slack\|^tns\|^paths:' $(FLOW_DIR)/$(PATHS_STAGE).paths.log | grep -v '^--' || true
	$(PYTHON) flow/path_classes.py $(FLOW_DIR)/$(PATHS_STAGE).paths.tsv

# Setup and hold of each mode on the routed database, one session a mode
CAPTURE_SDC_FLOW := $(if $(GRADE_DIR),$(GRADE_DIR)/constraints/capture.sdc,constraints/capture.sdc)
modes: $(FLOW_DIR)/6_final.odb flow/modes.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC_FLOW)
	for mode in func shift capture; do \
	  FLOW_MODE=$$mode FLOW_MODE_SDC=$(abspath $(if $(GRADE_DIR),$(GRADE_DIR)/constraints,constraints))/$$mode.sdc \
	    $(PNR) flow/modes.tcl > $(FLOW_DIR)/6_mode_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/6_mode_$$mode.log; exit 1; }; \
	  tail -n +2 $(FLOW_DIR)/6_mode_$$mode.rpt; \
	done

# Wire parasitics of the routed database, for the project's own checks
spef: $(FLOW_DIR)/6_final.spef
$(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb flow/extract.tcl
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(FLOW_DIR)/6_extract.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/6_extract.log; exit 1; }

# The GDS merges the routed DEF with the kit's cell layouts; the SRAM has no
# drawn layout in the kit and stays an abstract, as sign-off expects.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
define merge_gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(1)/6_final.def --out $(1)/6_final.gds --top $(DESIGN) \
	    --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	          $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	          $(PLATFORM)/lef/fakeram_256x64.lef \
	    --gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
	          $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    --allow-empty fakeram > $(1)/6_gds.log 2>&1 || { tail -20 $(1)/6_gds.log; exit 1; }
endef

gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	$(call merge_gds,$(FLOW_DIR))

# The patched copies keep their stamps in the build folder's own.
include eco/sources.mk

# The README's picture of the layout: placement only, cells coloured by unit
picture: $(FLOW_DIR)/6_final.def flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py --def $(FLOW_DIR)/6_final.def --out doc/layout.png \
	    --lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	          $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef \
	    > $(FLOW_DIR)/6_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/6_picture.log; exit 1; }

# Release 1.2's footprint, against which sign-off freezes release 1.5 and
# the 9600 grade: its routed DEF is built at commit 41d24a0 (make eco2).
FOOTPRINT_DEF ?= $(BUILD)/eco2/flow/6_final.def
footprint:
	$(PYTHON) flow/footprint.py --def $(FOOTPRINT_DEF) --out signoff/footprint_1.2.def \
	    --command "make footprint FOOTPRINT_DEF=$(FOOTPRINT_DEF)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Everything is read from the signed-off database, whichever stage wrote it,
# with the libraries that sign-off reads at each corner (regular and low Vt,
# clock gate arcs enabled by flow/gate_arcs.py). Parasitics and the SDC of
# each mode come from OpenROAD, netlist and timing models from the router,
# one session a corner. The models are written from the functional
# constraints with the port driver on the data inputs only: on a clock port
# the router counts it into every arc. Their early side sees the input port
# nets shorted (flow/port_nets.py), and flow/model_guard.py then holds their
# clock to output arcs to the arrivals that sign-off's timer gives over a
# range of clock slews (flow/views_probe.tcl). The LEF abstract
# covers the L alone and leaves the reserved M6 and M7 tracks open: every
# fourth kit track from the fourth (offset 0.016 um, pitch 0.064 um), with a
# minimum wire's half width (0.016 um) and spacing (0.032 um) free on either
# side of its centre line. Pins set back from the notch get a channel out to
# it on their layer, a minimum spacing (0.024 um) wider than the pin on each
# side. The rule report is kept whatever it finds, and views-check judges its
# counts.
# Release 1.5's views come from its routed database, with an SDC of the
# capture mode beside those of func and shift. The SDC sessions of a corner
# run side by side, one a mode and each at THREADS.
VIEW_FLOW_DIR := $(FLOW_DIR)
VIEW_CONFIG  := $(SIGNOFF_NAME)
VIEW_DIR     := $(BUILD)/views
VIEW_LOGS    := $(BUILD)/views_logs
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift capture
VIEW_GATES   := $(VIEW_LOGS)/liberty

# CORNER stands for the corner in each name.
VIEW_LIBS    := $(foreach vt,RVT LVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_CORNER_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_CORNER_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_CORNER_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_CORNER_nldm_211120.lib.gz \
                  $(abspath $(VIEW_GATES))/asap7sc7p5t_SEQ_$(vt)_CORNER_nldm_220123.lib) \
                $(LIB_DIR)/fakeram_256x64.lib
VIEW_GATE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(foreach vt,RVT LVT,\
                    $(VIEW_GATES)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(VIEW_GATES)/%.lib: $(LIB_DIR)/%.lib flow/gate_arcs.py
	@mkdir -p $(@D)
	$(PYTHON) flow/gate_arcs.py $< $@

views: $(VIEW_FLOW_DIR)/6_final.odb $(VIEW_FLOW_DIR)/6_final.def $(VIEW_FLOW_DIR)/6_final.gds $(VIEW_GATE_LIBS)
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	rm -f $(VIEW_DIR)/*
	export FLOW_BUILD=$(abspath $(VIEW_FLOW_DIR)); \
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_LIBS="$(subst CORNER,$${corner},$(VIEW_LIBS))" \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_spef.tcl > $(VIEW_LOGS)/spef_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/spef_$$corner.log; exit 1; }; \
	  sessions=""; \
	  for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode VIEW_MODE_SDC=$(abspath constraints)/$$mode.sdc VIEW_CORNER=$$corner \
	    VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_LIBS="$(subst CORNER,$${corner},$(VIEW_LIBS))" \
	      $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_sdc.tcl > $(VIEW_LOGS)/sdc_$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	  for session in $$sessions; do wait $$session || failed=1; done; \
	  [ -z "$$failed" ] || { tail -20 $(VIEW_LOGS)/sdc_*_$$corner.log; exit 1; }; \
	done
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $(FUNC_SDC) \
	    > $(VIEW_LOGS)/$(DESIGN).model.sdc
	grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $(VIEW_LOGS)/$(DESIGN).model.sdc
	export FLOW_BUILD=$(abspath $(VIEW_FLOW_DIR)); \
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) flow/port_nets.py --spef $(VIEW_DIR)/$(DESIGN).$$corner.spef \
	    --out $(VIEW_LOGS)/$(DESIGN).$$corner.ports.spef > $(VIEW_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/views_$$corner.log; exit 1; }; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_LIBS="$(subst CORNER,$${corner},$(VIEW_LIBS))" \
	  VIEW_SDC=$(abspath $(VIEW_LOGS))/$(DESIGN).model.sdc \
	  VIEW_PORT_SPEF=$(abspath $(VIEW_LOGS))/$(DESIGN).$$corner.ports.spef \
	  VIEW_MODEL=$(abspath $(VIEW_LOGS))/$(DESIGN).$$corner.raw.lib VIEW_DESIGN=$(DESIGN) \
	  VIEW_PROBES=$(abspath $(VIEW_LOGS))/$(DESIGN).$$corner.probes; \
	  export VIEW_CORNER VIEW_DIR VIEW_LIBS VIEW_SDC VIEW_PORT_SPEF VIEW_MODEL VIEW_DESIGN VIEW_PROBES; \
	  FLOW_VIEWS_HOOK=$(abspath tools/hooks/views_model.tcl) \
	    $(PNR) flow/views.tcl >> $(VIEW_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/views_$$corner.log; exit 1; }; \
	  $(STA) -no_splash -threads $(THREADS) -exit flow/views_probe.tcl > $(VIEW_LOGS)/probe_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/probe_$$corner.log; exit 1; }; \
	  $(PYTHON) flow/model_guard.py --model $$VIEW_MODEL --probes $$VIEW_PROBES --sdc $$VIEW_SDC \
	    --out $(VIEW_DIR)/$(DESIGN).$$corner.lib >> $(VIEW_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -5 $(VIEW_LOGS)/views_$$corner.log; exit 1; }; \
	  tail -2 $(VIEW_LOGS)/views_$$corner.log; \
	done
	$(PYTHON) flow/abstract.py --def $(VIEW_FLOW_DIR)/6_final.def --out $(VIEW_DIR)/$(DESIGN).lef --name $(DESIGN) \
	    --box $$(sed -n 's/^set box_width *//p' flow/outline.tcl) $$(sed -n 's/^set box_height *//p' flow/outline.tcl) \
	    --notch $$(sed -n 's/^set notch_width *//p' flow/outline.tcl) $$(sed -n 's/^set notch_height *//p' flow/outline.tcl) \
	    --reserved M6:H:0.208:0.256:0.016:0.032 M7:V:0.208:0.256:0.016:0.032 \
	    --access M4:0.024:0.024 M5:0.024:0.024 --layers M1 M2 M3 M4 M5 M6 M7 M8 M9
	cp $(VIEW_FLOW_DIR)/6_final.gds $(VIEW_DIR)/$(DESIGN).gds
	-$(MAKE) --no-print-directory check-rules RULES_DEF=$(VIEW_FLOW_DIR)/6_final.def RULES_STAGE=routed \
	    > $(VIEW_DIR)/$(DESIGN).rules.rpt 2>&1

# ----------------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------------
# Pin and strap tables of doc/integration.rst, rewritten from the routed DEF
pin-table: $(FLOW_DIR)/6_final.def flow/pin_table.py
	$(PYTHON) flow/pin_table.py --def $(FLOW_DIR)/6_final.def --doc doc/integration.rst

# Bank pair split of strided streams, for the specification's section 3.2
pair-split: checks/pair_split.py
	$(PYTHON) checks/pair_split.py --out doc/pair_split.rst

pair-split-selftest: checks/pair_split.py
	$(PYTHON) checks/pair_split.py --selftest

# Clock insertion delay on the extracted routed database, a session a corner
INSERTION_DIR := $(BUILD)/insertion
insertion: $(FLOW_DIR)/6_final.odb flow/insertion.tcl
	@mkdir -p $(INSERTION_DIR)
	for corner in SS TT FF; do \
	  INSERTION_CORNER=$$corner INSERTION_REPORT=$(abspath $(INSERTION_DIR))/insertion_$$corner.rpt \
	    $(PNR) flow/insertion.tcl > $(INSERTION_DIR)/insertion_$$corner.log 2>&1 \
	    || { tail -20 $(INSERTION_DIR)/insertion_$$corner.log; exit 1; }; \
	done
	@cat $(INSERTION_DIR)/insertion_SS.rpt; for corner in TT FF; do tail -n +4 $(INSERTION_DIR)/insertion_$$corner.rpt; done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# One whole sign-off run, then the project's own checks of what it does not
# judge, on the database that the configuration names. Every check runs
# even after a failure; the target fails if any did.
# The run records its figures in runs/signoff.csv. RELEASE=1 applies the
# release bars instead, which compare the figures with that record, so a
# release is signed off on a commit whose record an earlier run wrote.
# $(1) configuration, $(2) layout folder, $(3) design description.
define sign_off
	signoff run signoff/$(1).toml $(if $(RELEASE),--release,--record) -j $(THREADS) > $(BUILD)/signoff_$(1).log 2>&1; \
	  status=$$?; tail -40 $(BUILD)/signoff_$(1).log; \
	  failed=0; \
	  for check in check-rules check-scan check-reset check-skew check-vt check-floorplan; do \
	    $(MAKE) --no-print-directory $$check PLACED_DEF=$(2)/6_final.def RULES_DEF=$(2)/6_final.def \
	      SCAN_NETLIST=$(2)/6_final.v VT_INPUT=$(2)/6_final.v SKEW_DEF=$(2)/6_final.def \
	      SKEW_SPEF=$(2)/6_final.spef RESET_DESIGN=$(3) || failed=1; \
	  done; \
	  exit $$(( status | failed ))
endef

# make signoff signs off release 1.5. Releases 1.0 to 1.2 and their ECOs
# are built and signed off at commit 41d24a0, and releases 1.3 and 1.4 at
# their tags v1.3 and v1.4 (README, section 6).
signoff: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.spef $(SYNTH_DIR)/$(DESIGN).v
	$(call sign_off,$(SIGNOFF_NAME),$(FLOW_DIR),$(DESIGN_JSON))

# A speed grade alone, with its own configuration: make GRADE=9600 signoff-grade
signoff-grade: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.spef
	$(if $(GRADE_DIR),,$(error signoff-grade needs GRADE other than $(RELEASED_GRADE)))
	$(call sign_off,$(SIGNOFF_NAME),$(FLOW_DIR),eco/design.json)

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
-include model/model.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Sign-off's function groups on release 1.5's configuration
signoff-ci: $(R15_DIR)/sources.done
	signoff run signoff/$(DESIGN)_r15.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_ci

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(FLOW_DIR)/3_place.def --out $(EARLY_DIR)

-include checks/checks.mk
-include checks/own.mk
-include checks/census.mk
include checks/views.mk
include tb/bench.mk
include tools/equiv.mk

# The two-lane ring bench runs on release 1.5's RTL and patched bench.
bench-ring-pair: private RTL = $(R15_RTL)
bench-ring-pair: private RING_PAIR_TB = $(R15_DIR)/tb/lce_tb_ring_master.sv $(R15_DIR)/tb/lce_tb_ring_pair.sv
bench-ring-pair: $(R15_DIR)/sources.done

# The rate and return runs with the largest dictionary, outside sign-off, whose bench
# keeps the lane's default of 4 entries. The copy of the top takes 16 as its
# default, since sign-off refuses a bench that overrides the design's
# parameters, and the bench's own model is set to match.
DICT_BENCH_DIR := $(BUILD)/bench_dict16
DICT_BENCH_RTL  = $(patsubst $(R15_DIR)/rtl/%,$(DICT_BENCH_DIR)/rtl/%,$(R15_RTL))
bench-dict16: $(R15_DIR)/sources.done
	@rm -rf $(DICT_BENCH_DIR)/rtl
	@mkdir -p $(DICT_BENCH_DIR)/rtl
	@cp $(R15_RTL) $(DICT_BENCH_DIR)/rtl/
	@sed -i 's/^    parameter DICT_ENTRIES = 4$$/    parameter DICT_ENTRIES = 16/' $(DICT_BENCH_DIR)/rtl/meknes_lce.v
	@grep -q '^    parameter DICT_ENTRIES = 16$$' $(DICT_BENCH_DIR)/rtl/meknes_lce.v \
	  || { echo "bench-dict16: the top's DICT_ENTRIES default was not found"; exit 1; }
	@ln -sfn $(abspath tests) $(DICT_BENCH_DIR)/tests
	@failed=0; \
	for run in rates returns; do \
	  status=0; \
	  (cd $(DICT_BENCH_DIR) && $(SIMULATE) $(SIM_FLAGS) $(abspath $(DICT_BENCH_RTL) $(SIM_MODELS) $(BENCH_R15)) \
	    --top meknes_lce_tb $(call SIM_PARAMETER,DICT_ENTRIES,16) +test=$$run +seed=3 > $$run.log 2>&1) || status=$$?; \
	  grep -E "^fetch_mix|^fetch_rate.*a fetch|^pair_rate|^stride_rate|^BENCH" $(DICT_BENCH_DIR)/$$run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(DICT_BENCH_DIR)/$$run.log; then \
	    echo "bench-dict16: $$run failed (exit status $$status), see $(DICT_BENCH_DIR)/$$run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The proof against the RTL reads the sources that were synthesized.
equiv-rtl: private RTL = $(SYNTH_RTL)

# The simulations, release 1.5's flow through placement with its checks and
# the 9600 grade's flow through placement run side by side, each in order.
CI_GRADE   := 9600
CI_THREADS := $(shell echo $$(( $(THREADS) > 8 ? 4 : ($(THREADS) + 1) / 2 )))

test ci:
	$(MAKE) --no-print-directory r15-sources eco-sources
	$(MAKE) --no-print-directory -j3 ci-function ci-layout ci-grade

ci-function:
	$(MAKE) --no-print-directory -j1 signoff-ci bench-ring-pair bench-dict16 pair-split-selftest

ci-layout:
	$(MAKE) --no-print-directory -j1 place check-floorplan check-floorplan-selftest early equiv

ci-grade: $(BUILD)/eco1/sources.done
	$(MAKE) --no-print-directory -j1 GRADE=$(CI_GRADE) THREADS=$(CI_THREADS) place early equiv \
	    EQUIV_DIR=$(BUILD)/$(CI_GRADE)/equiv EQUIV_LIBS="$(GRADE_EQUIV_LIBS)"

clean:
	rm -rf $(R15_DIR) $(BUILD)/stamps

FORCE:
