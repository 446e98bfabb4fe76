# ----------------------------------------------------------------------------
# flow.mk   Floorplan, placement and layout picture targets
# ----------------------------------------------------------------------------

include flow/config.mk

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs or the value of its
# settings changes, not their dates: its stamp is rewritten only then.
VIEW_SETTINGS      := TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES DONT_USE_CELLS
FLOORPLAN_SETTINGS := $(VIEW_SETTINGS) DESIGN_NAME CORE_UTILIZATION PLACE_SITE \
                      IO_SEALRING_OFFSET IO_BONDPAD_SIZE IO_BONDPAD_NAME IO_LENGTH IO_WIDTH \
                      IO_CORE_SPACE IO_CORNER_CELL IO_FILLER_CELLS TRACK_PITCH_X TRACK_PITCH_Y \
                      CODEC_CHANNEL BANK_CORRIDOR MACRO_PLACE_HALO
PLACE_SETTINGS     := $(VIEW_SETTINGS) SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_TIE_HIGH_CELL SCAN_BUFFER_CELL \
                      MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN \
                      GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
PICTURE_SETTINGS   := TECH_LEF SC_LEF ADDITIONAL_LEFS

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pads.tcl flow/scan.tcl flow/macros.tcl flow/pdn.tcl \
                    $(SYNTH_NETLIST_FILES) $(SDC_FILE)
PLACE_INPUTS     := flow/place.tcl flow/scan.tcl $(SDC_FILE) $(RESULTS_DIR)/floorplan.odb
PICTURE_INPUTS   := flow/picture.tcl $(RESULTS_DIR)/placed.def

define stage_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: floorplan place picture stage_inputs_changed

$(RESULTS_DIR)/floorplan.stamp: stage_inputs_changed $(SYNTH_NETLIST_FILES)
	$(call stage_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(RESULTS_DIR)/place.stamp: stage_inputs_changed $(RESULTS_DIR)/floorplan.odb
	$(call stage_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(RESULTS_DIR)/picture.stamp: stage_inputs_changed $(RESULTS_DIR)/placed.def
	$(call stage_stamp,$(PICTURE_INPUTS),$(PICTURE_SETTINGS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

floorplan: $(RESULTS_DIR)/floorplan.odb
place:     $(RESULTS_DIR)/placed.odb
picture:   $(RESULTS_DIR)/placed.png

# The document's picture follows the main build only
ifeq ($(RESULTS_DIR),build/flow)
picture: doc/images/placed.png
endif

$(RESULTS_DIR)/floorplan.odb $(RESULTS_DIR)/floorplan.def &: $(RESULTS_DIR)/floorplan.stamp
	$(PNR_BATCH) -threads $(NUM_CORES) -log $(RESULTS_DIR)/floorplan.log flow/floorplan.tcl

$(RESULTS_DIR)/placed.odb $(RESULTS_DIR)/placed.def &: $(RESULTS_DIR)/place.stamp
	$(PNR_BATCH) -threads $(NUM_CORES) -log $(RESULTS_DIR)/place.log flow/place.tcl

# The picture is drawn by OpenROAD from the DEF, because the layout tool
# draws none and its database is of another schema.
$(RESULTS_DIR)/placed.png: $(RESULTS_DIR)/picture.stamp
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(NUM_CORES) \
	  -log $(RESULTS_DIR)/picture.log flow/picture.tcl

doc/images/placed.png: $(RESULTS_DIR)/placed.png
	@mkdir -p $(@D)
	cp $< $@
