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

# typical corner, 1.2 V and 25 C, for the hand-off views
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# fast corner, 1.32 V and -40 C; the kit's SRAM views nearest to it are at -55 C
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# pads are placed by hand, and the rest are kept out of repair
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner \
                        sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed since RTL freeze (Outline in the limits): 53%
# utilization of the frozen synthesis gave a core of 2,798.88 x 2,800.98 um
# on whole rows and sites, inside a 356 um pad ring, and a 3,517 um die.
# Utilization stays the floorplan check's own figure (53% within a point).
export DIE_AREA           = 0 0 3517 3517
export CORE_AREA          = 356.16 359.10 3155.04 3160.08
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

# Offset of the TopMetal2 straps from the core's lower edge (um)
export TM2_STRAP_OFFSET   = 13.60

# Space between the core ring's two 10 um rails (um), on both layers or on
# TopMetal1 and TopMetal2 in turn. At 3.0 um the TopMetal2 rails break the
# kit's recommended 5.0 um beside a line wider than 5.0 um (TM2.bR), which
# releases 1.0 to 3.0 keep.
export PDN_RING_SPACINGS  = 3.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The banks stand in two rows of three across the core (rows), or in two
# columns of three against its east edge beside a logic column (column)
export MACRO_ARRANGEMENT  = rows
export CODEC_CHANNEL      = 300
export BANK_CORRIDOR      = 120
export MACRO_PLACE_HALO   = 20 20

# Highest cell density (%) in the strips beside the bank rows
export BANK_STRIP_DENSITY = 40

# Width (um) added to the corridor between the overdrive tables and the
# banks, without rows; the tables move west by it
export TABLE_CORRIDOR     = 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS        = 8
export SCAN_LOCKUP_CELL   = sg13g2_dllrq_1
export SCAN_TIE_HIGH_CELL = sg13g2_tiehi
export SCAN_BUFFER_CELL   = sg13g2_buf_2

# Chains are stitched through the clock trees from west to east; with 1
# the link tree comes first wherever it lies
export SCAN_LINK_TREE_FIRST = 0

# With 1 the observe registers of the test logic close the chains
export SCAN_OBSERVE_LAST = 0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = Metal1
export MAX_ROUTING_LAYER      = Metal5
# Cell density in the logic regions stays near the target: on the R11
# layout the codec channel averages 48% in 50 um tiles (60% at the 90th
# percentile), and global routing peaks at 91% of what detailed routing
# can fill, with no edge over capacity. The value came from one run at
# each of 0.45 to 0.70 (R02); the map gives no reason to move it.
export PLACE_DENSITY          = 0.60

# Timing-driven placement stays on with scan, since the flops are swapped
# before placement and the chains stitched after it
export GPL_TIMING_DRIVEN      = 1

# Routability-driven placement spreads the link FIFO out of the corner where
# the codec channel meets the strip west of bank 3. Placed by density alone,
# it overflowed the strip's vertical tracks at global route.
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups shared out among the regions by their logic cells, and the
# farthest any logic cell may lie from a group's centre (um, Manhattan)
# at placement and on the final layout. Placement also holds every point
# of the rows within the final reach, for the cells that come after it.
export SPARE_GROUPS      = 22
export SPARE_REACH       = 500
export SPARE_REACH_FINAL = 600

# One group's cells and counts, beside the tie-low cells that hold their
# inputs
export SPARE_GROUP_CELLS = sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 \
                           sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_8 1 \
                           sg13g2_dfrbp_1 2 sg13g2_tiehi 1 sg13g2_tielo 1 sg13g2_antennanp 1
export SPARE_INPUT_TIES  = 4

# A spare cell that legalization leaves farther than this (um) from its
# group's centre is put back beside it; 0 leaves legalization's places
export SPARE_GATHER = 0

# With 1, a group that the corridor rule puts inside a macro keep-out is
# moved whole out of it
export SPARE_CLEAR_KEEPOUTS = 0

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 200
export CTS_MAX_SKEW           = 0.3

# Planned core_clk trunk: a tap for about this many sinks, trunk buffers at
# most this far apart (um) on Metal4 and Metal5 at twice the spacing, and
# early taps delayed to within this much (ns) of the latest
export CLOCK_TAP_SINKS        = 150
export CLOCK_TAP_CELL         = sg13g2_buf_8
export CLOCK_TRUNK_CELL       = sg13g2_buf_16
export CLOCK_TRUNK_SPAN       = 1000
export CLOCK_TRUNK_LAYERS     = Metal4-Metal5
export CLOCK_TRUNK_SPACING    = 2
export CLOCK_TAP_BALANCE      = 0.04
export CLOCK_DELAY_CELL       = sg13g2_buf_2

# A sink farther than this (um) from its tap cluster's centre gets a tap of
# its own; 0 keeps the k-means clusters as they are
export CLOCK_TAP_RADIUS       = 0

# The link tree's mean register arrival is matched to the core tree's less
# this much (ns)
export LINK_TREE_LEAD         = 0

# A clock gate with at least this many registers behind it is copied into
# taps of its own on the trunk; 0 leaves every gate a sink of its tap
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_GATE_TAP_SINKS   = 0

# Delays that the balance puts ahead of macro clock pins go ahead of the
# pins' own buffer (1) or between it and the pins (0)
export CLOCK_MACRO_DELAY_AHEAD = 0

# With 1 a sink leaves its tap's cluster where a macro lies between them,
# as a far sink does
export CLOCK_TAP_MACROS        = 0

# With 1 the balance and the link tree's match read a global route of the
# design rather than the placement estimate
export CLOCK_BALANCE_ROUTES    = 0

# With 1 each trunk node is moved out of the macro keep-outs before its
# wire is planned, and a wire gets a repeater every CLOCK_TRUNK_SPAN
export CLOCK_TRUNK_WIRES       = 0

# Drives the wire from a test clock tap in the core tree to its clock mux
export CTS_TAP_BUFFER         = sg13g2_buf_8

# The credit output's window between setup and hold is split with this
# much more setup (ns)
export PORT_SETUP_LEAD        = 0.1

# The tester's and the receiver's minimum input delay on the link inputs
# (ns), as the shift and functional constraints give it
export LINK_INPUT_MIN_DELAY   = 1.0

# The SRAMs' hold time of about 1 ns at the slow corner needs the margin
export SETUP_SLACK_MARGIN     = 0.0
export HOLD_SLACK_MARGIN      = 0.1

# The ECO stage's last hold repair, on extracted wires
export ECO_HOLD_SLACK_MARGIN  = $(HOLD_SLACK_MARGIN)

# Ahead of each register that captures across clock domains, for hold in
# scan shift, where the crossing has this much setup slack (ns) to give
export CROSSING_DELAY_CELL    = sg13g2_dlygate4sd3_1
export CROSSING_DELAY_SLACK   = 3.0

# Delay cells ahead of the credit register's leaf
export LINK_CREDIT_DELAY      = 0

# With 1 a delay cell goes ahead of each synchronizer bypass input
export ECO_BYPASS_DELAY       = 0

# Constraints of the scan shift mode, which the ECO stage then repairs
# beside the functional one; empty leaves the functional mode alone
export ECO_SHIFT_SDC_FILES    =

# Constraints of the at-speed scan capture mode, which the ECO stage then
# repairs too
export ECO_CAPTURE_SDC_FILES  =

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router: Metal1 holds the rails and pins, Metal2 the pin access
export GRT_LAYER_ADJUSTMENTS        = Metal1 0.5 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_DIODE_CELL           = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN         = 30
export DETAILED_ROUTE_END_ITERATION = 64

# Extraction of the routed wires in the ECO stage: the flow's own when
# empty, else the settings file named
export EXTRACTION_SETTINGS          =

# Plain fill cells only, because the decap cells break Metal1 spacing
export FILL_CELLS                   = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sg13g2.lyt
export GDS_FILES         = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                           $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                           $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                           $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Metal fill's space to drawn metal and between its small squares (um), the
# space of the large squares on the layers named, with the layer before each
# value, and bars of a width and height (um) ahead of the small squares on
# the layers named. Empty keeps the rules of flow/fill.py. With 1 every
# Activ fill square carries two GatPoly bars.
export FILL_METAL_KEEPOUT =
export FILL_METAL_SPACE   =
export FILL_METAL_BARS    =
export FILL_ACTIV_GATPOLY = 0
