# Partition constraints

# Pick the mode (func, bist, shift or capture), with times in ps and capacitances in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift capture}} {
    error "tsa_partition.sdc: unknown mode $mode"
}
set test [expr {$mode in {shift capture}}]

# Clocks
# In the test modes the top's group muxes send the partition's staggered scan clock into both
# clock pins, so one clock with two sources stands for it.
if {$test} {
    create_clock -name scan_clk -period 5000 [get_ports {core_clk ring_clk}]
} else {
    create_clock -name core_clk -period 909 [get_ports core_clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files twice as much as the cells, because they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Mode controls
# Hold test_mode at 1 in the test modes and at 0 otherwise, because it picks the macro bypass and the gate test enables
set_case_analysis $test [get_ports test_mode]

# Capture leaves scan_en free, so that it is timed to the SE pins
if {$mode in {func bist}} {
    # Hold scan_en at 0 in functional use
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Hold scan_en at 1 in shift
    set_case_analysis 1 [get_ports scan_en]
}

if {$mode eq "bist"} {
    foreach pin [get_pins -of_objects [get_cells -hierarchical *bist_select_q*] -filter "direction == output"] {
        # Hold the BIST select register at 1 (0 at an inverted output), because the engine owns the macros in bist
        set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
    }
}

# Leave the D pins of the scan flops out of shift. With scan_en at 1 every scan flop loads SI, so
# its next state does not depend on D; ASAP7's scan flops still check D without condition beside
# the checks under !SE, and a D path between staggered groups would then need up to 2D of hold
# buffers for data that the flop never loads. SI keeps its setup and hold checks. (The timer's
# setting that drops unconditioned check arcs is not used here: it drops the SI checks too.)
# The netlist scan simulation on the layout's delays shifts every chain bit in this mode.
if {$mode eq "shift"} {
    set scan_d [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
    if {[llength $scan_d] > 0} {
        set_false_path -to $scan_d
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every data pin has a register beside it on both levels, so a port path is a register, the route
# between the levels and a register. The top drives a partition from a register by the spine, at most
# 170 um from the farthest pin of the partition's spine edge (130 um along that edge, the 10 um
# channel and detours). At SS a register's clock to output takes about 130 ps and a repeated route
# about 1.2 ps/um, so the top's side needs about 130 + 205 + 30 ps of skew, or 365 ps. The outside
# gets 545 ps (60% of 909), which still covers a 300 um route to an east partition (530 ps) if the
# spine repeater register is left out. The partition keeps 909 - 545 - 27 = 337 ps, where a pin
# buffer and its register need under 200.
# Ring pins get half of the 10 ns period. In the test modes every pin gets half of the 5 ns period,
# because a partition's edge can come up to 2D (about 1.64 ns at SS) before the top's, and the route adds
# 0.5 ns.
# Minimum delays are 0, so hold at every pin is met inside the partition.
source /opt/signoff/sdc.tcl

set core_inputs [get_ports {ev_valid ev_data[*] px_credit core_rst_n}]
set scan_inputs [get_ports {scan_in[*]}]
set core_outputs [get_ports {ev_credit px_valid px_data[*] px_last scan_out[*]}]
set ring_inputs [get_ports {ring_din[*] ring_rst_n part_id[*]}]
set ring_outputs [get_ports {ring_dout[*]}]

if {$test} {
    set outside [at_mean_arrival scan_clk]
    set inputs [concat $core_inputs $scan_inputs $ring_inputs]
    if {$mode eq "capture"} {
        lappend inputs [get_ports scan_en]
    }
    set_input_delay {*}$outside -max 2500 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 2500 [concat $core_outputs $ring_outputs]
    set_output_delay {*}$outside -min 0 [concat $core_outputs $ring_outputs]
} else {
    # Event, pixel and scan pins on core_clk
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max 545 $core_inputs
    set_input_delay {*}$outside -min 0 $core_inputs
    set_output_delay {*}$outside -max 545 $core_outputs
    set_output_delay {*}$outside -min 0 $core_outputs

    # scan_in gets half the period, because ASAP7's scan flops keep their SI check with scan_en at 0
    set_input_delay {*}$outside -max 455 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs

    # Ring pins and the tied partition number on ring_clk
    set outside [at_mean_arrival ring_clk]
    set_input_delay {*}$outside -max 5000 $ring_inputs
    set_input_delay {*}$outside -min 0 $ring_inputs
    set_output_delay {*}$outside -max 5000 $ring_outputs
    set_output_delay {*}$outside -min 0 $ring_outputs
}

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Clock groups would leave the crossings unbounded, so each direction gets
# a maximum delay of one core_clk period and no hold check.
if {!$test} {
    # Bound settings from the ring to one core_clk period, as held words behind a synchronized toggle
    set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # Bound BIST status and the Gray drop count to one core_clk period on their way to the two-flop synchronizers
    set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # The clocks are asynchronous, so no hold check from ring_clk to core_clk
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # The clocks are asynchronous, so no hold check from core_clk to ring_clk
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
