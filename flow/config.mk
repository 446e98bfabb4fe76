# ----------------------------------------------------------------------------
# config.mk   Layout settings of tcon_top by flow stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

export DESIGN_NAME         = tcon_top
export SYNTH_NETLIST_FILES ?= build/synth/tcon_top.v
export SDC_FILE            ?= constraints/tcon_func.sdc
export RESULTS_DIR         ?= build/flow
export NUM_CORES           ?= 4

export PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS    = RM_IHPSG13_1P_2048x64_c2_bm_bist \
                        RM_IHPSG13_1P_512x32_c2_bm_bist \
                        RM_IHPSG13_2P_512x32_c2_bm_bist \
                        RM_IHPSG13_2P_1024x32_c2_bm_bist

export TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF         = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

# slow corner, 1.08 V and 125 C
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# pads are placed by hand, and the rest are kept out of repair
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner \
                        sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION   = 53
export PLACE_SITE         = CoreSite

# pad ring, from the die edge inwards
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE    = 70
export IO_BONDPAD_NAME    = bondpad_70x70
export IO_LENGTH          = 180
export IO_WIDTH           = 80
export IO_CORE_SPACE      = 36
export IO_CORNER_CELL     = sg13g2_Corner
export IO_FILLER_CELLS    = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                            sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# routing tracks on the cells' grid
export TRACK_PITCH_X      = 0.48
export TRACK_PITCH_Y      = 0.42

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export CODEC_CHANNEL      = 300
export BANK_CORRIDOR      = 120
export MACRO_PLACE_HALO   = 20 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS        = 8
export SCAN_LOCKUP_CELL   = sg13g2_dllrq_1
export SCAN_TIE_HIGH_CELL = sg13g2_tiehi
export SCAN_BUFFER_CELL   = sg13g2_buf_2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = Metal1
export MAX_ROUTING_LAYER      = Metal5
export PLACE_DENSITY          = 0.60

# Timing-driven placement stays on with scan, since the flops are swapped
# before placement and the chains stitched after it
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
