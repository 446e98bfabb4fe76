# ----------------------------------------------------------------------------
# unconstrained_endpoint.tcl   Panel sync output left without a budget
# ----------------------------------------------------------------------------

unset_output_delay -clock pnl_clk_pin [get_ports pnl_hs]
