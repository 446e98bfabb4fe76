# ------------------------------------------------------------------
# tcon_top.common.toml   Sign-off configuration of Bainbridge-TCON shared by
# every release: all but the design, its views, the power workload and the
# decks
# ------------------------------------------------------------------

include  = "signoff/tcon_top.limits.toml"

# 11 macros and a pad ring at some 31,000 cells
patience = 4

# The layout's build folder; a trial layout is judged with -D layout=FOLDER
[vars]
layout = "build/flow"

# ------------------------------------------------------------------
# Platform: the kit's cells with its pads and bond pads
# ------------------------------------------------------------------

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcon_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcon_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tcon_bist.sdc"]

# ------------------------------------------------------------------
# Corners: the pads' views beside the kit's cells
# ------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The kit's fast views of the SRAMs are at -55 C, its nearest to -40 C
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# ------------------------------------------------------------------
# Board and tester
# ------------------------------------------------------------------

[[timing.port]]
name   = "*"
driver = "sg13g2_buf_4"

# The receiver die sits beside the chip, the panel behind a flex
[[timing.port]]
name    = ["link_credit", "link_rclk"]
load_ff = 5000

[[timing.port]]
name    = ["pnl_*", "spi_miso"]
load_ff = 10000

# The tester drives and strobes within a quarter of the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [1.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name   = ["u_pad_link_credit.u_pad/pad", "u_pad_link_rclk.u_pad/pad", "u_pad_pnl_*.u_pad/pad", "u_pad_spi_miso.u_pad/pad"]
reason = "Board loads of 5 and 10 pF lie above the output pads' Liberty limit of 2.1 pF and inside their delay tables, which reach 15 pF."

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# The SPI registers take the reset pad without a synchronizer. spi_sclk
# runs only during a transfer, so a synchronizer would swallow the first
# edges of the first transfer, and spi_sclk is held low with spi_cs_n
# high for 100 ns around the release of rst_n.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_slave.*"]
modes  = ["func", "bist"]
reason = "The SPI domain is reset by the pad directly, because its clock runs only in transfers and is quiet for 100 ns around the release."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "The reset pad asserts the core and link reset synchronizers, which release on their own clocks."

[[crossing]]
scheme = "reset"
from   = ["u_core.u_reg_file.u_link_reset.request*", "u_core.u_reg_file.u_core_reset.request*"]
modes  = ["func", "bist"]
reason = "The soft reset requests assert the link reset synchronizer, which releases on the link clock."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_link_fifo.write_gray*", "u_core.u_link_fifo.read_gray*", "u_core.u_link_fifo.grant_gray*"]
reason = "Gray write and read pointers and the Gray grant count, each of which changes by at most one bit in a cycle of its own clock."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_link_rx.u_crc_event.toggle*", "u_core.u_link_rx.u_framing_event.toggle*"]
reason = "Error event toggles, held between changes for longer than the core takes to see them."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_slave.req_toggle*", "u_core.u_reg_file.ack_toggle*"]
reason = "Request and acknowledge toggles of the SPI handshake."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_link_fifo.storage*"]
reason = "FIFO entries, each loaded at the link_clk edge that loads the write pointer covering it. An entry is read into the head register only after that pointer's Gray copy has passed both synchronizer stages, at least two core periods later, and its path is bounded by one link period (11.429 ns)."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.req_write*", "u_core.u_spi_slave.req_addr*", "u_core.u_spi_slave.req_wdata*", "u_core.u_reg_file.ack_rdata*"]
reason = "Request words held from their toggle until the next transfer, and read data held from the acknowledge, each read only behind its synchronized toggle."

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another."

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "Scan flops and chains are inserted and stitched in layout. Functional mode holds scan_en low, and test_mode low keeps the stitched chain ends off the shared scan outputs."
