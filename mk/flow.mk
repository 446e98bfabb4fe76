# ----------------------------------------------------------------------------
# flow.mk   Layout stages from floorplan to GDS and sign-off
# ----------------------------------------------------------------------------

include flow/config.mk

# Release 2.0's settings over release 1.1's, release 3.0's over both, and
# release 4.0's over all three
ifneq ($(filter $(RELEASE),2.0 3.0 4.0),)
include flow/config_2_0.mk
endif
ifneq ($(filter $(RELEASE),3.0 4.0),)
include flow/config_3_0.mk
endif
ifeq ($(RELEASE),4.0)
include flow/config_4_0.mk
endif

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs or the value of its
# settings changes, not their dates: its stamp is rewritten only then.
VIEW_SETTINGS      := TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES DONT_USE_CELLS
FLOORPLAN_SETTINGS := $(VIEW_SETTINGS) DESIGN_NAME DIE_AREA CORE_AREA PLACE_SITE \
                      IO_SEALRING_OFFSET IO_BONDPAD_SIZE IO_BONDPAD_NAME IO_LENGTH IO_WIDTH \
                      IO_CORE_SPACE IO_CORNER_CELL IO_FILLER_CELLS TRACK_PITCH_X TRACK_PITCH_Y \
                      TM2_STRAP_OFFSET PDN_RING_SPACINGS MACRO_ARRANGEMENT CODEC_CHANNEL BANK_CORRIDOR MACRO_PLACE_HALO \
                      MAX_ROUTING_LAYER BANK_STRIP_DENSITY BANK_SOUTH_BAND NORTH_BAND TABLE_GAP COLUMN_GAP \
                      TABLE_CORRIDOR
PLACE_SETTINGS     := $(VIEW_SETTINGS) SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_TIE_HIGH_CELL SCAN_BUFFER_CELL \
                      SCAN_LINK_TREE_FIRST SCAN_OBSERVE_LAST SPARE_CLEAR_KEEPOUTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                      PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
CTS_SETTINGS       := $(VIEW_SETTINGS) FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                      CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_MAX_SKEW \
                      CLOCK_TAP_SINKS CLOCK_TAP_CELL CLOCK_TRUNK_CELL CLOCK_TRUNK_SPAN CLOCK_TRUNK_LAYERS \
                      CLOCK_TRUNK_SPACING CLOCK_TAP_BALANCE CLOCK_DELAY_CELL CLOCK_TAP_RADIUS LINK_TREE_LEAD \
                      CLOCK_GATE_CELL CLOCK_GATE_TAP_SINKS CLOCK_MACRO_DELAY_AHEAD \
                      CLOCK_TAP_MACROS CLOCK_BALANCE_ROUTES CLOCK_TRUNK_WIRES GRT_LAYER_ADJUSTMENTS \
                      CTS_TAP_BUFFER MACRO_PLACE_HALO LINK_INPUT_MIN_DELAY PORT_SETUP_LEAD \
                      SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN LINK_CREDIT_DELAY
ROUTE_SETTINGS     := $(CTS_SETTINGS) ANTENNA_DIODE_CELL ANTENNA_RATIO_MARGIN \
                      DETAILED_ROUTE_END_ITERATION FILL_CELLS
ECO_SETTINGS       := $(ROUTE_SETTINGS) CROSSING_DELAY_CELL CROSSING_DELAY_SLACK ECO_SHIFT_SDC_FILES ECO_CAPTURE_SDC_FILES \
                      ECO_HOLD_SLACK_MARGIN ECO_BYPASS_DELAY EXTRACTION_SETTINGS
GDS_SETTINGS       := TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES KLAYOUT_TECH_FILE \
                      FILL_METAL_KEEPOUT FILL_METAL_SPACE FILL_METAL_BARS FILL_ACTIV_GATPOLY FILL_METAL_CENTRED
PICTURE_SETTINGS   := TECH_LEF SC_LEF ADDITIONAL_LEFS PICTURE_TITLE

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pads.tcl flow/scan.tcl flow/macros.tcl flow/pdn.tcl \
                    $(SYNTH_NETLIST_FILES) $(SDC_FILE)
PLACE_INPUTS     := flow/place.tcl flow/scan.tcl $(SDC_FILE) $(RESULTS_DIR)/floorplan.odb
CTS_INPUTS       := flow/cts.tcl flow/clock_trunk.tcl flow/corners.tcl $(SDC_FILE) $(RESULTS_DIR)/placed.odb \
                    $(PNR_ROUTE_ESTIMATE)
ROUTE_INPUTS     := flow/route.tcl flow/corners.tcl $(SDC_FILE) $(RESULTS_DIR)/cts.odb
ECO_INPUTS       := flow/eco.tcl flow/corners.tcl $(SDC_FILE) $(ECO_SHIFT_SDC_FILES) $(ECO_CAPTURE_SDC_FILES) \
                    $(RESULTS_DIR)/routed.odb \
                    $(EXTRACTION_SETTINGS)
GDS_INPUTS       := flow/gds.py flow/fill.py $(RESULTS_DIR)/6_final.def
PICTURE_INPUTS   := flow/picture.tcl scripts/png_title.py $(RESULTS_DIR)/placed.def
ROUTED_PICTURE_INPUTS := flow/picture.tcl scripts/png_title.py $(RESULTS_DIR)/6_final.def

# Each input is named in its stamp by its file name alone, beside its hash,
# so that a layout copied to another folder, or a netlist synthesized
# elsewhere, keeps its stages.
stage_content = set -o pipefail; \
  { sha256sum $(1) | sed -E 's|^([0-9a-f]{64})  .*/|\1  |' && \
    printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); }

# The stamps are written under make -n too, so that a dry run lists only
# the stages whose inputs changed. Such a run puts the stamp that the
# outputs were built from aside as .kept, and a later run puts it back with
# its date once the inputs are as they were, so that trying a change in a
# dry run and undoing it costs no stage.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

define stage_stamp
	+@mkdir -p $(@D) && $(call stage_content,$(1),$(2)) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; \
	elif [ -f $@.kept ] && cmp -s $@.new $@.kept; then rm $@.new; mv $@.kept $@; \
	else $(if $(DRY_RUN),[ -f $@.kept ] || [ ! -f $@ ] || mv $@ $@.kept;) mv $@.new $@; fi \
	$(if $(DRY_RUN),,&& rm -f $@.kept)
endef

.PHONY: floorplan place cts route eco gds signoff signoff-source release picture routed-picture stage_inputs_changed \
        congestion-picture channels

$(RESULTS_DIR)/floorplan.stamp: stage_inputs_changed $(SYNTH_NETLIST_FILES)
	$(call stage_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(RESULTS_DIR)/place.stamp: stage_inputs_changed $(RESULTS_DIR)/floorplan.odb
	$(call stage_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(RESULTS_DIR)/cts.stamp: stage_inputs_changed $(RESULTS_DIR)/placed.odb
	$(call stage_stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(RESULTS_DIR)/route.stamp: stage_inputs_changed $(RESULTS_DIR)/cts.odb
	$(call stage_stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(RESULTS_DIR)/eco.stamp: stage_inputs_changed $(RESULTS_DIR)/routed.odb
	$(call stage_stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

$(RESULTS_DIR)/gds.stamp: stage_inputs_changed $(RESULTS_DIR)/6_final.def
	$(call stage_stamp,$(GDS_INPUTS),$(GDS_SETTINGS))

$(RESULTS_DIR)/picture.stamp: stage_inputs_changed $(RESULTS_DIR)/placed.def
	$(call stage_stamp,$(PICTURE_INPUTS),$(PICTURE_SETTINGS))

$(RESULTS_DIR)/routed_picture.stamp: stage_inputs_changed $(RESULTS_DIR)/6_final.def
	$(call stage_stamp,$(ROUTED_PICTURE_INPUTS),$(PICTURE_SETTINGS))

# A layout whose stamps still name their inputs by path is given stamps in
# the form above, each keeping its date, but only where its hashes and
# settings are those of the current inputs. Any other stamp is left as it
# is, so that its stage is redone.
define restamp_stage
	@stamp=$(RESULTS_DIR)/$(1).stamp; \
	if [ ! -f $$stamp ]; then echo "restamp: $(1) has no stamp"; \
	else $(call stage_content,$(2),$(3)) > $$stamp.new || exit 1; \
	  if sed -E 's|^([0-9a-f]{64})  .*/|\1  |' $$stamp | cmp -s - $$stamp.new; then \
	    touch -r $$stamp $$stamp.new; mv $$stamp.new $$stamp; echo "restamp: $(1) kept"; \
	  else echo "restamp: $(1) left to be redone, its inputs differ"; \
	    sed -E 's|^([0-9a-f]{64})  .*/|\1  |' $$stamp | diff - $$stamp.new | grep '^[<>]' | cut -c1-100; \
	    rm $$stamp.new; fi; fi

endef

.PHONY: restamp
restamp:
	$(call restamp_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))
	$(call restamp_stage,place,$(PLACE_INPUTS),$(PLACE_SETTINGS))
	$(call restamp_stage,cts,$(CTS_INPUTS),$(CTS_SETTINGS))
	$(call restamp_stage,route,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))
	$(call restamp_stage,eco,$(ECO_INPUTS),$(ECO_SETTINGS))
	$(call restamp_stage,gds,$(GDS_INPUTS),$(GDS_SETTINGS))
	$(call restamp_stage,picture,$(PICTURE_INPUTS),$(PICTURE_SETTINGS))
	$(call restamp_stage,routed_picture,$(ROUTED_PICTURE_INPUTS),$(PICTURE_SETTINGS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

floorplan:      $(RESULTS_DIR)/floorplan.odb
place:          $(RESULTS_DIR)/placed.odb
cts:            $(RESULTS_DIR)/cts.odb
route:          $(RESULTS_DIR)/routed.odb
eco:            $(RESULTS_DIR)/6_final.odb
gds:            $(RESULTS_DIR)/6_final.gds
picture:        $(RESULTS_DIR)/placed.png
routed-picture: $(RESULTS_DIR)/routed.png

# The document's pictures follow the main build only
ifeq ($(RESULTS_DIR),build/flow)
picture: doc/images/placed.png
routed-picture: doc/images/routed.png
endif

$(RESULTS_DIR)/floorplan.odb $(RESULTS_DIR)/floorplan.def &: $(RESULTS_DIR)/floorplan.stamp
	$(PNR_BATCH) -threads $(NUM_CORES) -log $(RESULTS_DIR)/floorplan.log flow/floorplan.tcl

$(RESULTS_DIR)/placed.odb $(RESULTS_DIR)/placed.def &: $(RESULTS_DIR)/place.stamp
	$(PNR_BATCH) -threads $(NUM_CORES) -log $(RESULTS_DIR)/place.log flow/place.tcl

# Routing runs on ROUTE_THREADS, so that two runs fit beside the
# simulations of the machine.
ROUTE_THREADS ?= 8

$(RESULTS_DIR)/cts.odb $(RESULTS_DIR)/cts.def &: $(RESULTS_DIR)/cts.stamp
	$(PNR_BATCH) -threads $(NUM_CORES) -log $(RESULTS_DIR)/cts.log flow/cts.tcl

$(RESULTS_DIR)/routed.odb $(RESULTS_DIR)/routed.def &: $(RESULTS_DIR)/route.stamp
	$(PNR_BATCH) -threads $(ROUTE_THREADS) -log $(RESULTS_DIR)/route.log flow/route.tcl

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def &: $(RESULTS_DIR)/eco.stamp
	$(PNR_BATCH) -threads $(ROUTE_THREADS) -log $(RESULTS_DIR)/eco.log flow/eco.tcl

# Fill and the seal ring go into the GDS alone, in the top cell. The seal
# ring is the kit's cell, which needs its technology and device library.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/gds.stamp
	GDS_DEF=$(RESULTS_DIR)/6_final.def GDS_OUT=$@ PDK=ihp-sg13g2 \
	  KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds.py > $(RESULTS_DIR)/gds.log 2>&1 || { tail -n 20 $(RESULTS_DIR)/gds.log; exit 1; }
	@grep -q '^gds: wrote' $(RESULTS_DIR)/gds.log || { tail -n 20 $(RESULTS_DIR)/gds.log; exit 1; }

# The whole sign-off of the layout in RESULTS_DIR, beside the equivalence of
# its final netlist and the project's own checks, which run alongside it,
# and release 1.2's change on that layout with its own sign-off.
# Every step runs, and the target fails if any one does. The whole run
# writes its main figures to runs/signoff.csv (--record). Thread counts are
# pinned, so that a run repeats: 4 for placement and the tree, 8 for
# routing, synthesis and the sign-off run.
SIGNOFF_JOBS   := 8
SIGNOFF_OUT    := $(BUILD)/signoff_full
SIGNOFF_SOURCE := $(BUILD)/logs/signoff_source.txt

# The work tree is read before anything is built, because the routed
# picture is copied into doc/images and would show as a local change.
# .WAIT keeps that order under make -j.
signoff: signoff-source .WAIT $(RESULTS_DIR)/6_final.gds routed-picture
	@mkdir -p $(BUILD)/logs
	@echo "signoff: $$(cat $(SIGNOFF_SOURCE)), layout $(RESULTS_DIR)"
	@status=0; \
	$(MAKE) --no-print-directory change-signoff -o $(RESULTS_DIR)/6_final.odb -o $(RESULTS_DIR)/6_final.def \
	  -o $(RESULTS_DIR)/6_final.gds > $(BUILD)/logs/change.log 2>&1 & change=$$!; \
	$(MAKE) --no-print-directory equiv-final > $(BUILD)/logs/equiv_final.log 2>&1 & equiv=$$!; \
	$(MAKE) --no-print-directory checks > $(BUILD)/logs/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/tcon_top.toml -j $(SIGNOFF_JOBS) --record -D layout=$(RESULTS_DIR) --out $(SIGNOFF_OUT) \
	  > $(BUILD)/logs/signoff.log 2>&1 || status=1; \
	wait $$equiv || status=1; wait $$checks || status=1; \
	echo "signoff: release 1.1 on $(RESULTS_DIR)"; \
	sed -n '/^ *\(PASS\|FAIL\|N\/A\|OPEN\) /p; /^SIGNOFF /p' $(BUILD)/logs/signoff.log; \
	grep -E '^equiv-final:' $(BUILD)/logs/equiv_final.log; \
	cat $(BUILD)/checks/summary.txt; \
	wait $$change || status=1; \
	sed -n '/^change-signoff:/,$$p' $(BUILD)/logs/change.log; \
	echo "signoff: release 1.1 $$(grep -h '^SIGNOFF ' $(BUILD)/logs/signoff.log | cut -d' ' -f2), release 1.2 $$(grep -h '^SIGNOFF ' $(BUILD)/logs/change_signoff.log | cut -d' ' -f2)"; \
	exit $$status

signoff-source:
	@mkdir -p $(BUILD)/logs
	@echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" > $(SIGNOFF_SOURCE)

# Release: the same layout against the release bars, with nothing open
release: $(RESULTS_DIR)/6_final.gds
	signoff run signoff/tcon_top.toml -j $(SIGNOFF_JOBS) --release -D layout=$(RESULTS_DIR) --out $(BUILD)/signoff_release

# The pictures are drawn by OpenROAD from the DEF, because the layout tool
# draws none and its database is of another schema.
# A title may hold a comma, which make's functions would split at
comma := ,

$(RESULTS_DIR)/placed.png: $(RESULTS_DIR)/picture.stamp
	PICTURE_DEF=$(RESULTS_DIR)/placed.def PICTURE_PNG=$@ PICTURE_WIRES=0 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(NUM_CORES) \
	  -log $(RESULTS_DIR)/picture.log flow/picture.tcl
	$(if $(PICTURE_TITLE),python3 scripts/png_title.py $@ "$(PICTURE_TITLE)$(comma) placed")

$(RESULTS_DIR)/routed.png: $(RESULTS_DIR)/routed_picture.stamp
	PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(NUM_CORES) \
	  -log $(RESULTS_DIR)/routed_picture.log flow/picture.tcl
	$(if $(PICTURE_TITLE),python3 scripts/png_title.py $@ "$(PICTURE_TITLE)$(comma) routed")

# Overflowed gcell edges of the route stage's first global route, over the
# macros of the placed layout
congestion-picture: $(RESULTS_DIR)/congestion.png

$(RESULTS_DIR)/congestion.png: $(RESULTS_DIR)/routed.odb scripts/congestion_picture.py
	klayout -zz -r scripts/congestion_picture.py -rd def=$(RESULTS_DIR)/placed.def \
	  -rd report=$(RESULTS_DIR)/congestion.rpt -rd lefs="$(ADDITIONAL_LEFS)" -rd out=$@

# Nets across the macro gaps of CHANNEL_GAPS (a name and the macros on its
# two sides, for each gap) against their tracks, on the clock tree database
# routed globally as the route stage does
CHANNEL_OUT ?= $(RESULTS_DIR)/channels

channels: $(RESULTS_DIR)/cts.odb
	@mkdir -p $(CHANNEL_OUT)
	CHANNEL_OUT=$(CHANNEL_OUT) CHANNEL_GAPS='$(CHANNEL_GAPS)' $(PNR_BATCH) -threads $(NUM_CORES) \
	  -log $(CHANNEL_OUT)/channels.log scripts/channel_demand.tcl > /dev/null || \
	  { grep '^channel:' $(CHANNEL_OUT)/channels.log; exit 1; }
	@grep '^channel:' $(CHANNEL_OUT)/channels.log | grep -v ' line [0-9.]* um:'

doc/images/placed.png: $(RESULTS_DIR)/placed.png
	@mkdir -p $(@D)
	cp $< $@

doc/images/routed.png: $(RESULTS_DIR)/routed.png
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, abstract LEF, Liberty at each corner, netlists, SPEF and the SDC of
# each mode (HANDOFF_MODES), from the final layout. Each corner's timing model is written in
# a session of its own; the typical session also writes the LEF, the
# netlists and the SPEF.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_SCAN    := $(HANDOFF_DIR)/tcon_top_scan_chains.txt
HANDOFF_MODES   ?= func shift bist
HANDOFF_VIEWS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tcon_top_$(corner).lib) \
                   $(HANDOFF_DIR)/tcon_top.gds $(HANDOFF_DIR)/tcon_top_pads.csv \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/tcon_$(mode).sdc) $(HANDOFF_SCAN)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) handoff-activity
	@for view in tcon_top.lef tcon_top.v tcon_top_pg.v tcon_top.spef $(foreach corner,$(HANDOFF_CORNERS),tcon_top_edges_$(corner).txt); do \
	  [ -s $(HANDOFF_DIR)/$$view ] || { echo "handoff: FAIL no $$view"; exit 1; }; done
	@ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/tcon_top_%.lib: $(RESULTS_DIR)/6_final.odb flow/handoff.tcl
	@mkdir -p $(@D)
	HANDOFF_CORNER=$* HANDOFF_DIR=$(@D) $(PNR_BATCH) -threads $(NUM_CORES) -log $(@D)/$*.log flow/handoff.tcl > /dev/null || \
	  { tail -n 20 $(@D)/$*.log; exit 1; }
	@grep -q "^handoff: wrote $@" $(@D)/$*.log

$(HANDOFF_DIR)/tcon_top.gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tcon_%.sdc: constraints/tcon_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Scan chain description
# ----------------------------------------------------------------------------

# Traced through the hand-off netlist, which the typical session writes
# beside its timing model. The description is delivered only if it holds
# every chain with the traced length, from link_data[i] to pnl_data[i].
HANDOFF_TRACE := $(HANDOFF_DIR)/scan_trace

.PHONY: check-scan-description-bad
CHECK_TARGETS += check-scan-description-bad

$(HANDOFF_SCAN): $(HANDOFF_DIR)/tcon_top_typ.lib scripts/scan_chains.tcl scripts/netlist_read.tcl scripts/scan_description.tcl
	@mkdir -p $(HANDOFF_TRACE)
	$(CHECK_TIMEOUT) tclsh scripts/scan_chains.tcl $(HANDOFF_DIR)/tcon_top.v $(SCAN_CHAINS) $(HANDOFF_TRACE)/chains.txt \
	  > $(HANDOFF_TRACE)/trace.log || { tail -n 5 $(HANDOFF_TRACE)/trace.log; exit 1; }
	tclsh scripts/scan_description.tcl write $(HANDOFF_TRACE)/chains.txt \
	  "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'), layout $(RESULTS_DIR)/6_final.odb" \
	  $@.part
	tclsh scripts/scan_description.tcl check $@.part $(HANDOFF_TRACE)/chains.txt $(SCAN_CHAINS)
	mv $@.part $@

# The description without the last flop of chain 5
check-scan-description-bad: $(HANDOFF_SCAN)
	@last=$$(awk '$$1 == "chain" && $$2 == 5 { print $$5 - 1 }' $<); \
	awk -v last=$$last '!($$1 == "element" && $$2 == 5 && $$3 == last && $$4 == "flop")' $< > $(HANDOFF_TRACE)/short.txt
	@if tclsh scripts/scan_description.tcl check $(HANDOFF_TRACE)/short.txt $(HANDOFF_TRACE)/chains.txt $(SCAN_CHAINS) \
	     > $(HANDOFF_TRACE)/short.log; then \
	  echo "check: FAIL scan-description passed a chain 5 without its last flop"; exit 1; fi
	@grep '^scan_description: FAIL' $(HANDOFF_TRACE)/short.log
	@grep -q '^scan_description: FAIL chain 5: [0-9]* flop' $(HANDOFF_TRACE)/short.log || \
	  { echo "check: FAIL scan-description failed on the short description, but not on chain 5's flops"; exit 1; }
	@echo "check: PASS scan-description fails on the description without the last flop of chain 5"
