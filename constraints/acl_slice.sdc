# Classifier slice constraints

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
        error "acl_slice.sdc: no $kind match '$args'"
    }
    return $found
}

# Select the mode
set mode [setting SIGNOFF_MODE func]
if {$mode ni {func shift}} {
    error "acl_slice.sdc: unknown mode '$mode'"
}

# Clock
# The top drives core_clk from its slice clock gate, which passes tck in shift.
if {$mode eq "func"} {
    create_clock -name core_clk -period 960 [matched ports core_clk]
    set clock core_clk
} else {
    create_clock -name tck -period 10000 [matched ports core_clk]
    set clock tck
}
set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, since they have only a typical view
set memories [matched lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Scan enable
# The slice's timing views leave scan_en free (SCAN_EN_FREE=1, flow/abstract.tcl): with it
# held low, each chain's scan-out gate holds scan_out at 0, the view has no arc to scan_out,
# and the top's shift mode leaves the slices' chain outputs unconstrained. Sign-off holds it.
set scan_en_free [setting SCAN_EN_FREE 0]
if {$mode eq "func"} {
    if {!$scan_en_free} {
        # Functional operation holds scan_en low, so the scan flops take their D inputs.
        set_case_analysis 0 [matched ports scan_en]
    }
} else {
    # Shift holds scan_en high, so the chains are timed flop to flop.
    set_case_analysis 1 [matched ports scan_en]
}

# Drive and load the ports
# Timing views are written without drivers (SDC_DRIVING_CELLS=0), because the model would
# count the clock port's driver into every arc.
if {[setting SDC_DRIVING_CELLS 1]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Link and scan ports
set inputs [matched ports {link_* rst_n bist_start scan_in*}]
set outputs [matched ports {vrd_* rsp_* consumed ready bist_done bist_fail* scan_out*}]
set outside [at_mean_arrival $clock]
if {$mode eq "func"} {
    set budget 576
} else {
    set budget 5000
}
set_input_delay {*}$outside -max $budget $inputs
# The slice flow's last hold repair reads PORT_HOLD_MARGIN (ps) as an earlier minimum arrival at
# the inputs (flow/slice_post_global_route.tcl), so that the input paths keep a margin for the
# detailed route. Sign-off and every other step read 0.
set_input_delay {*}$outside -min [expr {-[setting PORT_HOLD_MARGIN 0]}] $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
