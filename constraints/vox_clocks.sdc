# Clocks of the block, in ps, and the BIST select pin; the mode file sets
# core_period and axi_period.

# Both clocks come from one root and are timed together. axi_clk rises on
# every second rising edge of clk, so its waveform starts with clk's.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# BIST select, the output of one buffer in the BIST controller. Synthesis
# keeps the units as modules, so it names the pin across the unit's border;
# the flat layout joins the levels with a dot.
set bist_select [get_pins -quiet u_mbist.u_bist_sel_buf/Y]
if {![llength $bist_select]} {
    set bist_select [get_pins u_mbist/u_bist_sel_buf/Y]
}
