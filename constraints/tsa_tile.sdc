# Tile constraints

# Pick the mode (func, bist, shift or capture), with times in ps and capacitances in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift capture}} {
    error "tsa_tile.sdc: unknown mode $mode"
}
set test [expr {$mode in {shift capture}}]

# Clocks
# In the test modes scan_clk is the only clock. It is propagated through the delay line and the
# group muxes, so every group's clock carries its own tap delay at each corner, and paths between
# groups are timed across the real stagger. Case analysis leaves one clock at each mux output, so
# no generated clock is needed.
# In the functional modes scan_clk clocks only the scan_in latches, which pass scan data to SI pins
# that no register loads while scan_en is 0; it is defined there so that the latches are clocked.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
if {!$test} {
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

# Derate the frame buffers twice as much as the cells, because they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Mode controls
# Hold test_mode at 1 in the test modes and at 0 otherwise, because it selects the clocks
set_case_analysis $test [get_ports test_mode]

if {$mode in {func bist}} {
    # Hold scan_en at 0 in functional use
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Hold scan_en at 1 in shift, which also picks each group's own tap
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Hold the group muxes on tap t0 by their select pins alone, so that scan_en stays timed to the SE pins in capture
    set_case_analysis 0 [get_pins u_test_clocks.g_scan_mux*u_scan_mux.u_select_inv/A]
    # Hold the other select pin of the same muxes at 0 for the same reason
    set_case_analysis 0 [get_pins u_test_clocks.g_scan_mux*u_scan_mux.u_mux/B2]
}

if {$mode eq "bist"} {
    foreach pin [get_pins -of_objects [get_cells -hierarchical *bist_select_q*] -filter "direction == output"] {
        # Hold the BIST select register at 1 (0 at an inverted output), because the engine owns the frame buffers in bist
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
# The outside's share of each path counts from the mean clock arrival at the registers. Minimum delays are 0.
source /opt/signoff/sdc.tcl

set event_inputs [get_ports {evt_valid evt_data[*]}]
set frame_inputs [get_ports frm_ready]
set frame_outputs [get_ports {frm_valid frm_data[*] frm_last}]
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set ring_inputs [get_ports ring_din[*]]
set ring_outputs [get_ports ring_dout[*]]
set resets [get_ports {core_rst_n ring_rst_n}]

if {$test} {
    # Scan pins, half the scan period outside, counted from the scan_clk pin
    # The tester strobes them against that pin, and the five shift groups are clocked apart.
    set scan_pins_in $scan_inputs
    if {$mode eq "capture"} {
        lappend scan_pins_in [get_ports scan_en]
    }
    set_input_delay -clock scan_clk -max 2500 $scan_pins_in
    set_input_delay -clock scan_clk -min 0 $scan_pins_in
    set_output_delay -clock scan_clk -max 2500 $scan_outputs
    set_output_delay -clock scan_clk -min 0 $scan_outputs

    # Every other pin, half the scan period outside the mean clock arrival
    set outside [at_mean_arrival scan_clk]
    set inputs [concat $event_inputs $frame_inputs $ring_inputs $resets]
    set outputs [concat [get_ports evt_ready] $frame_outputs $ring_outputs]
    set_input_delay {*}$outside -max 2500 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 2500 $outputs
    set_output_delay {*}$outside -min 0 $outputs
} else {
    # Event port, 65% of the period behind the die-to-die bond
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max 590 $event_inputs
    set_input_delay {*}$outside -min 0 $event_inputs
    set_output_delay {*}$outside -max 590 [get_ports evt_ready]
    set_output_delay {*}$outside -min 0 [get_ports evt_ready]

    # Frame port to the NPU
    set_input_delay {*}$outside -max 410 $frame_inputs
    set_input_delay {*}$outside -min 0 $frame_inputs
    set_output_delay {*}$outside -max 410 $frame_outputs
    set_output_delay {*}$outside -min 0 $frame_outputs

    # scan_out comes from a core_clk register at the end of each chain and gets half the period.
    # scan_in reaches only the scan_in latches, so it is timed against scan_clk as in the test modes.
    set_output_delay {*}$outside -max 455 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs

    set scan_outside [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_outside -max 2500 $scan_inputs
    set_input_delay {*}$scan_outside -min 0 $scan_inputs

    # Configuration ring
    set outside [at_mean_arrival ring_clk]
    set_input_delay {*}$outside -max 5000 $ring_inputs
    set_input_delay {*}$outside -min 0 $ring_inputs
    set_output_delay {*}$outside -max 5000 $ring_outputs
    set_output_delay {*}$outside -min 0 $ring_outputs
}

# Asynchronous resets and crossings
if {!$test} {
    # Bound the asynchronous core reset to one period of the synchronizer's clock
    set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
    # No hold check on the asynchronous core reset, which the synchronizer samples
    set_false_path -hold -from [get_ports core_rst_n]
    # Bound the asynchronous ring reset to one period of the synchronizer's clock
    set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
    # No hold check on the asynchronous ring reset, which the synchronizer samples
    set_false_path -hold -from [get_ports ring_rst_n]

    # Bound settings from the ring to one core_clk period, as held words behind a synchronized toggle
    set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # Bound BIST status and the Gray drop count to one core_clk period on their way to the two-flop synchronizers
    set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # The clocks are asynchronous, so no hold check from ring_clk to core_clk
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # The clocks are asynchronous, so no hold check from core_clk to ring_clk
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

    # Bound the scan_in latches to their chains' first flops by one scan_clk period. These paths end at
    # SI pins, which load nothing while scan_en is 0, but ASAP7's scan flops keep the SI check.
    set_max_delay 5000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk ring_clk}]
    # scan_clk is stopped in these modes, so no hold check from it
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk ring_clk}]

    # Leave out the lockup latches' paths to the top's SI pins. A lockup latch passes chain data only,
    # which no register loads while scan_en is 0; the equivalence of the routed netlists with the RTL,
    # with scan_en held at 0, shows that nothing reaches the functional state through them. The paths
    # into the partitions' scan_in pins pass a gate that scan_en holds low, so none is timed there.
    set_false_path -through [get_pins scan_lockup_*/Q] -to [get_pins */SI]
}

# In shift every register loads its SI pin, so the partitions' data pins carry nothing that is
# loaded, though their timing views check them without condition. Leave out their hold checks
# across the stagger; the netlist scan simulation with the layout's delays shifts all 40 chains.
# A flat netlist has the partitions' registers themselves, whose scan flops check D only under
# !SE, so the exception applies to their timing views alone.
if {$mode eq "shift"} {
    set views {}
    foreach cell [get_cells -quiet -filter "ref_name == tsa_partition" u_part_*] {
        if {[llength [get_cells -quiet [get_full_name $cell]/*]] == 0} {
            lappend views [get_full_name $cell]
        }
    }
    if {[llength $views] > 0} {
        set data_pins {}
        foreach view $views {
            foreach pin {ev_valid ev_data[*] px_credit ring_din[*] core_rst_n ring_rst_n} {
                lappend data_pins $view/$pin
            }
        }
        set_false_path -hold -to [get_pins $data_pins]
    }
}
