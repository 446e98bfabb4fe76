# strobed.pat   Planted fault: pattern 0 strobes link_credit
patterns 1
netlist build/flow/tcon_top.v 0000000000000000000000000000000000000000000000000000000000000000
model transition
shift_period_ns 40
capture_period_ns 11.765
constant test_mode 1
constant link_clk 0
constant spi_sclk 0
input rst_n link_valid link_ctrl spi_cs_n spi_mosi
output link_credit spi_miso
chain 0 4 link_data[0] pnl_data[0]
cell 0 0 u_core.u_link_fifo.head_entry[2]$_DFF_PN0_ 0
cell 0 1 u_core.u_link_fifo.head_entry[3]$_DFF_PN0_ 0
cell 0 2 scan_lockup_0_0 0
cell 0 3 u_core.u_reg_file.cmd_addr[0]$_DFF_PN0_ 1
chain 1 4 link_data[1] pnl_data[1]
cell 1 0 u_core.u_spi_slave.miso_shift[6]$_DFF_PN0_ 0
cell 1 1 u_core.u_spi_slave.miso_shift[7]$_DFF_PN0_ 0
cell 1 2 u_core.u_spi_slave.miso_shift[8]$_DFF_PN0_ 0
cell 1 3 u_core.u_panel.pnl_hs$_DFF_PN0_ 0
pattern 0 capture
load 0 0101
load 1 1100
in 11010
out 0X
scan_en 0
pulses 2
unload 0 1X10
unload 1 0X11
end
pattern 1 capture
load 0 1111
load 1 0000
in 10001
out XX
scan_en 0
pulses 2
unload 0 0X01
unload 1 1X0X
end
pattern 2 capture
load 0 0011
load 1 1010
in 11111
out XX
scan_en 0
pulses 2
unload 0 XX00
unload 1 0X10
end
pattern 3 chain
load 0 1001
load 1 0110
in 10101
out XX
scan_en 1
pulses 2
unload 0 0X10
unload 1 1X01
end
