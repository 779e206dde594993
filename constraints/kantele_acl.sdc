# Kantele-ACL top constraints

source /opt/signoff/sdc.tcl

# Read a setting from Tcl or the environment
proc setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Stop on a query that matches nothing
proc matched {kind args} {
    set found [get_$kind -quiet {*}$args]
    if {![llength $found]} {
        error "kantele_acl.sdc: no $kind match '$args'"
    }
    return $found
}

# Hold registers at a value on their outputs
# The kit's flops mostly have only QN, which carries the stored value inverted.
proc hold_registers {patterns value} {
    foreach cell [matched cells $patterns] {
        foreach pin [matched pins -of_objects $cell -filter "direction == output"] {
            switch [get_property $pin lib_pin_name] {
                QN {set_case_analysis [expr {!$value}] $pin}
                Q {set_case_analysis $value $pin}
                default {error "kantele_acl.sdc: [get_full_name $pin] is no register output"}
            }
        }
    }
}

# Select the mode
set mode [setting SIGNOFF_MODE func]
if {$mode ni {func func_off shift}} {
    error "kantele_acl.sdc: unknown mode '$mode'"
}
set functional [expr {$mode ne "shift"}]

# Clocks
if {$functional} {
    create_clock -name core_clk -period 960 [matched ports core_clk]
    create_clock -name cfg_clk -period 4000 [matched ports cfg_clk]
}
create_clock -name tck -period 10000 [matched ports tck]
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, since they have only a typical view
set memories [matched lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Test controls
# The flow's own functional run may leave scan_en free (SCAN_EN_FREE=1), so that the shift
# paths between flops of one clock get hold repair. Sign-off always holds it.
set scan_en_free [setting SCAN_EN_FREE 0]
if {$functional} {
    # Functional operation holds scan_mode low. The clock muxes then pass core_clk and cfg_clk,
    # the reset synchronizers are in use, and the clamps and slice clock gates follow the power controller.
    set_case_analysis 0 [matched ports scan_mode]
    if {!$scan_en_free} {
        # Functional operation holds scan_en low, so the scan flops take their D inputs.
        set_case_analysis 0 [matched ports scan_en]
    }
} else {
    # Shift holds scan_mode high, so tck clocks every register through the clock muxes and gates.
    set_case_analysis 1 [matched ports scan_mode]
    # Shift holds scan_en high, so the chains are timed flop to flop.
    set_case_analysis 1 [matched ports scan_en]
    # Shift holds every reset high, as the scan protocol requires from the rise of scan_en to its
    # fall (doc/integration.rst, Scan). scan_mode bypasses the reset synchronizers, so a reset that
    # moved during shift would reach the registers straight from its port.
    set_case_analysis 1 [matched ports {core_rst_n cfg_rst_n tap_trst_n}]
}

# Slices off
# A hierarchical netlist joins names with '/', a flat synthesis with '.', so both are named.
if {$mode eq "func_off"} {
    # With the slices off the power controller keeps isolation asserted (connect_q low, and its
    # copy beside each slice's clamps, u_iso_enable's stage, low), so every slice output is
    # clamped low, and keeps the slice clock gates closed (clock_q low, and its copy beside
    # each gate, u_clk_enable's stage, low).
    hold_registers {u_power/connect_q$* u_power.connect_q$*} 0
    hold_registers {gen_slice*u_iso_enable/stage$* gen_slice*u_iso_enable.stage$*} 0
    hold_registers {u_power/clock_q$* u_power.clock_q$*} 0
    hold_registers {gen_slice*u_clk_enable/stage$* gen_slice*u_clk_enable.stage$*} 0
}

# Drive and load the ports
# Timing views are written without drivers (SDC_DRIVING_CELLS=0), because the model would
# count the clock port's driver into every arc.
if {[setting SDC_DRIVING_CELLS 1]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [matched ports out_*]

if {$functional} {
    # Ingress, core_clk
    set outside [at_mean_arrival core_clk]
    set ingress [matched ports {in_tdata* in_tkeep* in_tuser* in_tvalid}]
    set_input_delay {*}$outside -max 384 $ingress
    set_input_delay {*}$outside -min 0 $ingress
    set_output_delay {*}$outside -max 384 [matched ports in_tready]
    set_output_delay {*}$outside -min 0 [matched ports in_tready]

    # Verdicts, core_clk
    set_output_delay {*}$outside -max 480 [matched ports out_*]
    set_output_delay {*}$outside -min 0 [matched ports out_*]

    # Power control, core_clk
    set_output_delay {*}$outside -max 384 [matched ports pwr_slice_en]
    set_output_delay {*}$outside -min 0 [matched ports pwr_slice_en]

    # Rail good is asynchronous. Bound it to one core period into its synchronizer.
    set_max_delay 960 -ignore_clock_latency -from [matched ports pwr_slice_good]
    # Cut hold only on the rail good, because it has no clock. The bound stays.
    set_false_path -hold -from [matched ports pwr_slice_good]

    # Scan ports, core_clk
    if {$scan_en_free || [setting SCAN_IN_BUDGET 0]} {
        set_input_delay {*}$outside -max 384 [matched ports scan_in*]
        set_input_delay {*}$outside -min 0 [matched ports scan_in*]
    } else {
        # While scan_en is held low every scan flop takes D, so scan_in carries nothing (the
        # equivalence check compares the netlist with scan_en held at 0). Bound it as a static
        # input to one core period. The layout's stages keep the ingress budget
        # (SCAN_IN_BUDGET=1), which is tighter.
        set_max_delay 960 -ignore_clock_latency -from [matched ports scan_in*]
        # Cut hold only on scan_in, because nothing takes it here. The bound stays.
        set_false_path -hold -from [matched ports scan_in*]
    }
    set_output_delay {*}$outside -max 384 [matched ports scan_out*]
    set_output_delay {*}$outside -min 0 [matched ports scan_out*]
    if {$scan_en_free} {
        # A free scan_en is static in functional operation. Bound it to one core period.
        set_max_delay 960 -ignore_clock_latency -from [matched ports scan_en]
        # Cut hold only on the free scan_en, because it never switches there. The bound stays.
        set_false_path -hold -from [matched ports scan_en]
    }

    # Core reset
    # core_rst_n asserts asynchronously. Bound it to one core period into its synchronizer.
    set_max_delay 960 -ignore_clock_latency -from [matched ports core_rst_n]
    # Cut removal only on core_rst_n, because it has no clock. The bound stays.
    set_false_path -hold -from [matched ports core_rst_n]

    # Register port, cfg_clk
    set outside [at_mean_arrival cfg_clk]
    set requests [matched ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
    set replies [matched ports {cfg_ack cfg_rdata*}]
    set_input_delay {*}$outside -max 1800 $requests
    set_input_delay {*}$outside -min 0 $requests
    set_output_delay {*}$outside -max 1800 $replies
    set_output_delay {*}$outside -min 0 $replies

    # cfg_rst_n asserts asynchronously. Bound it to one cfg_clk period into its synchronizer.
    set_max_delay 4000 -ignore_clock_latency -from [matched ports cfg_rst_n]
    # Cut removal only on cfg_rst_n, because it has no clock. The bound stays.
    set_false_path -hold -from [matched ports cfg_rst_n]

    # TAP data register, tck
    set outside [at_mean_arrival tck]
    set controls [matched ports {tap_select tap_capture tap_shift tap_update tap_tdi}]
    set_input_delay {*}$outside -max 4000 $controls
    set_input_delay {*}$outside -min 0 $controls
    set_output_delay {*}$outside -max 4000 [matched ports tap_tdo]
    set_output_delay {*}$outside -min 0 [matched ports tap_tdo]

    # tap_trst_n asserts asynchronously. Bound it to one tck period into its synchronizer.
    set_max_delay 10000 -ignore_clock_latency -from [matched ports tap_trst_n]
    # Cut removal only on tap_trst_n, because it has no clock. The bound stays.
    set_false_path -hold -from [matched ports tap_trst_n]

    # Crossings between cfg_clk and core_clk
    # The request and the core's acknowledge and idle flags pass two-flop synchronizers, and the
    # held address, data and read word are taken only after them. Bound every path to one core
    # period, the shorter clock, so that a bus settles before its flag is seen.
    set_max_delay 960 -ignore_clock_latency -from [matched clocks cfg_clk] -to [matched clocks core_clk]
    set_max_delay 960 -ignore_clock_latency -from [matched clocks core_clk] -to [matched clocks cfg_clk]
    # Cut hold only between cfg_clk and core_clk, because their edges have no fixed phase.
    set_false_path -hold -from [matched clocks cfg_clk] -to [matched clocks core_clk]
    set_false_path -hold -from [matched clocks core_clk] -to [matched clocks cfg_clk]

    # Crossings between tck and core_clk
    # The BIST start pulse and the busy and done flags pass two-flop synchronizers, and the fail
    # bits are taken only while done is seen. Bound every path to one core period, as above.
    set_max_delay 960 -ignore_clock_latency -from [matched clocks tck] -to [matched clocks core_clk]
    set_max_delay 960 -ignore_clock_latency -from [matched clocks core_clk] -to [matched clocks tck]
    # Cut hold only between tck and core_clk, because their edges have no fixed phase.
    set_false_path -hold -from [matched clocks tck] -to [matched clocks core_clk]
    set_false_path -hold -from [matched clocks core_clk] -to [matched clocks tck]
} else {
    # Every port, tck
    set outside [at_mean_arrival tck]
    set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports tck]]
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 4000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
}
