# ----------------------------------------------------------------------------
# config_2_0.mk   Release 2.0 settings over release 1.1's
# ----------------------------------------------------------------------------

# Read after config.mk when RELEASE is 2.0; every other setting is release
# 1.1's.

# The derivative's own netlist and layout folder, unless make is given
# others; release 1.1's, which config.mk sets, never serve here
ifneq ($(origin SYNTH_NETLIST_FILES),command line)
export SYNTH_NETLIST_FILES := build/derivative/synth/tcon_top.v
endif
ifneq ($(origin RESULTS_DIR),command line)
export RESULTS_DIR := build/flow_2_0
endif

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 70% starting utilization of the derivative's first synthesis (547,406 um2
# of cells and 3,603,779 um2 of macros) needs 5,930,264 um2 of core. The
# smallest square die that holds it on whole sites and rows, at release
# 1.1's core origin inside the same 356 um pad ring, is 3,150 um, with a
# core of 5,076 sites by 644 rows, 2,436.48 x 2,434.32 um (69.99%).
export DIE_AREA           = 0 0 3150 3150
export CORE_AREA          = 356.16 359.10 2792.64 2793.42

# Release 1.1's grid on this core of 2,434.32 um put the last TopMetal2
# strap 4.4 um from the core ring, under the kit's 5 um beside wide
# TopMetal2 (TM2.bR, R31). The offset keeps it 7 um from the ring.
export TM2_STRAP_OFFSET   = 11.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export MACRO_ARRANGEMENT  = column
export CODEC_CHANNEL      = 300
export BANK_CORRIDOR      = 40.48

# Band below the lowest bank row, band between the core's north edge and
# the banks and column macros, the row band above the line buffer and each
# overdrive table, and the rows between the logic column's macros and the
# banks
export BANK_SOUTH_BAND    = 152
export NORTH_BAND         = 60
export TABLE_GAP          = 80
export COLUMN_GAP         = 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Beside the logic column the SPI or panel tree can lie west of the link
# tree, where every chain starts
export SCAN_LINK_TREE_FIRST = 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 1.1's corridor rule put nine groups inside a bank or between the
# bank columns, which hold no rows
export SPARE_GROUPS         = 16
export SPARE_CLEAR_KEEPOUTS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Beside the banks the vertical routes pass through halo-only gaps, which
# hold no cell pins to keep Metal2 tracks for. At release 1.1's share, 1,507
# of the 1,553 tracks of overflow of the chosen floorplan were on Metal2
# there (trial t5).
export GRT_LAYER_ADJUSTMENTS = Metal1 0.5 Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The link tree's mean register arrival is set up to this far (ns) ahead of
# the core tree's, for link_rclk in shift, where the scan clock reaches the
# link tree through the core root and brought link_rclk out 0.15 ns inside
# the setup aim with the trees matched. With bounded taps the two means lie
# within 0.01 ns and the link tree gets no delay (R38).
export LINK_TREE_LEAD   = 0.3

# Taps whose sinks lay within 415 um had trees 0.34 to 0.59 ns deep below
# the tap; the four that held lone spare flip-flops of the north band, 488
# to 903 um away, had trees 1.65 to 2.06 ns deep (R38).
export CLOCK_TAP_RADIUS = 450

# The link ports' windows are split with 0.1 ns more hold than setup. The
# flow times the link inputs with its own extraction of the pad nets, and
# sign-off found their shift-mode hold 0.18 ns below the flow's figure
# (0.043 ns on link_data[3]) while their functional setup kept 1.9 ns (R30).
export PORT_SETUP_LEAD := -0.1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The scan shift mode is repaired beside the functional one, with the
# tester's window on every port that sign-off gives the shift mode. Sign-off
# found SPI input and crossing registers up to 0.06 ns short of hold in
# shift alone (R30).
export ECO_SHIFT_SDC_FILES = constraints/tcon_shift.sdc constraints/tcon_shift_ports.sdc

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The rows cover 2.3 mm2 of a 9.9 mm2 die, and the cells' own GatPoly gave
# 12.7% against the global minimum of 15%, so each Activ fill square gets
# two GatPoly bars. In the link logic's dense corner the metal fill left
# Metal2 at 20.1% and Metal3 at 22.8% of an 800 um window against 25%: fill
# keeps only the kit's 0.42 um from drawn metal and other fill, Metal2
# squares stand 0.42 um apart, and bars go between Metal2 wires (R31). The
# bars are 1.0 by 5.0 um, the kit's longest fill shape (M2Fil.a2, R32).
export FILL_METAL_KEEPOUT = 0.42
export FILL_METAL_SPACE   = Metal2 0.42
export FILL_METAL_BARS    = Metal2 1.0 5.0
export FILL_ACTIV_GATPOLY = 1
