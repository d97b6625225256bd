# rxeq_top constraints, modes func and shift (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
# The speed grade gives the functional core period in ps: 903.3 at
# 106.25 GBd, 846.2 at 113.4375 GBd. Every tool that reads this file passes
# it in.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: the speed grade's clk_core period in ps"
}
set func_period $::env(CORE_PERIOD_PS)
set core_period $func_period
set bus_period 2500.0
if {$mode eq "shift"} {
    set core_period 10000.0
    set bus_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set bus_reference [at_mean_arrival hclk]

# In shift mode every port gets 20% of its clock's period.
# The flow sources this file inside a procedure, so the mode is passed in.
proc port_budget {mode func_delay period} {
    if {$mode eq "shift"} {
        return [expr {0.2 * $period}]
    }
    return $func_delay
}

# comparator bank and DAC codes
set_input_delay -max [port_budget $mode 360 $core_period] {*}$core_reference [get_ports cmp_therm*]
set_input_delay -min 0 {*}$core_reference [get_ports cmp_therm*]
set_output_delay -max [port_budget $mode 400 $core_period] {*}$core_reference [get_ports dac_code*]
set_output_delay -min 0 {*}$core_reference [get_ports dac_code*]

# decision bus
set_output_delay -max [port_budget $mode 450 $core_period] {*}$core_reference [get_ports {dec_sym* dec_valid}]
set_output_delay -min 0 {*}$core_reference [get_ports {dec_sym* dec_valid}]

# AHB-Lite
set bus_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay -max [port_budget $mode 1350 $bus_period] {*}$bus_reference $bus_inputs
set_input_delay -min 0 {*}$bus_reference $bus_inputs
set_output_delay -max [port_budget $mode 1350 $bus_period] {*}$bus_reference $bus_outputs
set_output_delay -min 0 {*}$bus_reference $bus_outputs

# scan
# Chains 0 to 33 run on clk_core and chain 34 on hclk. scan_en takes
# clk_core. In shift mode its paths into hclk registers are timed on the one
# test clock, and in the flow they fall under the crossing bound.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay -max [expr {0.2 * $core_period}] {*}$core_reference [concat $core_scan_in [get_ports scan_en]]
set_input_delay -min 0 {*}$core_reference [concat $core_scan_in [get_ports scan_en]]
set_output_delay -max [expr {0.2 * $core_period}] {*}$core_reference $core_scan_out
set_output_delay -min 0 {*}$core_reference $core_scan_out
set_input_delay -max [expr {0.2 * $bus_period}] {*}$bus_reference [get_ports {scan_in[34]}]
set_input_delay -min 0 {*}$bus_reference [get_ports {scan_in[34]}]
set_output_delay -max [expr {0.2 * $bus_period}] {*}$bus_reference [get_ports {scan_out[34]}]
set_output_delay -min 0 {*}$bus_reference [get_ports {scan_out[34]}]

if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is held low in functional operation; the shift mode times it.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "func"} {
    # The flow times capture and shift with this one file, so scan_en stays
    # free for hold repair of the shift paths. It changes only between shift
    # and capture, under the 10 ns shift clock, so its setup gets that period
    # (11 core cycles) and not one core cycle across the whole row. Sign-off
    # holds it at 0 in func instead.
    set_multicycle_path -setup 11 -from [get_ports scan_en] -to [get_clocks clk_core]
    # Hold on scan_en stays at the launching edge.
    set_multicycle_path -hold 10 -from [get_ports scan_en] -to [get_clocks clk_core]
    # Into the hclk registers the crossing bound would count the input delay
    # from the mean core arrival (about 600 ps), which leaves scan_en a few
    # tens of ps. It gets the same 11 core cycles there.
    set_max_delay [expr {11 * $core_period}] -from [get_ports scan_en] -to [get_clocks hclk]
}

# core reset
set_input_delay 0 -clock clk_core [get_ports rst_core_n]

# rst_core_n is asynchronous and enters through a two-flop synchroniser, so
# only a bound of one functional core period applies to it.
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_core_n]
# The synchroniser owns the hold relation of the asynchronous reset.
set_false_path -hold -from [get_ports rst_core_n]

# clock crossings
# In functional operation clk_core and hclk are asynchronous, and every
# crossing goes through the bridge's two-flop synchronisers, whose data must
# settle within one core period. In shift mode both clock pins carry the one
# 100 MHz test clock from one source, so the two clocks are timed as one
# synchronous clock there, hold included, and the bound does not apply.
if {$mode eq "func"} {
    # Bridge data and toggles from clk_core, within one core period.
    set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
    # Same bound in the other direction, for the bridge's hclk to clk_core toggles and data.
    set_max_delay $func_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
}
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
    # Asynchronous clocks have no hold relation, and the synchronisers absorb it.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
    # Same for the hclk to clk_core direction.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
}
# The flow keeps hold between the two clocks, so that its repair covers the
# shift mode's crossing paths, where both trees share one clock.
