# CLOCKS
# Every time is in ps and every load in fF, the units of the ASAP7 libraries.
# CORE_PERIOD, a Tcl or environment variable in ps, sets core_clk in func, bist and capture and
# the crossings' bound (crossings.sdc). Its default is release 1.0's 850 MHz; a speed grade sets it.
if {[info exists ::CORE_PERIOD]} {
    set func_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set func_period $::env(CORE_PERIOD)
} else {
    set func_period 1176
}

if {$sdc_mode eq "shift"} {
    set core_period 10000
    set reg_period 10000
} else {
    set core_period $func_period
    set reg_period 5000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the cell derate.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# TEST CONTROLS
# The test pins are static within a mode. In shift, scan_en stays free so that its own fan-out is timed.
switch $sdc_mode {
    func -
    bist {
        # Functional and BIST runs keep the chains closed.
        set_case_analysis 0 [get_ports scan_en]
        # They also keep the reset synchronizers in the path.
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift takes the resets straight from the pins, as capture does.
        set_case_analysis 1 [get_ports test_mode]
        # The tester holds both resets released while it shifts.
        set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]
    }
    capture {
        # Capture pulses the functional clocks with the chains closed.
        set_case_analysis 0 [get_ports scan_en]
        # The resets come straight from the pins.
        set_case_analysis 1 [get_ports test_mode]
        # The tester holds both resets released through capture too. A reset pin would otherwise
        # reach fail_ready, sol_valid and reg_ack through the bypass in less time than the two
        # port budgets leave; the reset paths are timed in func and bist.
        set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]
    }
}

# COLLAR SELECT
# The BIST engine's bist_mode register steers the collar muxes on all sixteen macros. Hold it at
# function in func and at BIST in bist, so that each mode times only its own macro inputs. The
# flop has only an inverted output (QN) after mapping, so the value on that pin is flipped.
proc hold_bist_mode {value} {
    set flops [get_cells -hierarchical -quiet *u_mbist*bist_mode*]
    if {[llength $flops] != 1} {
        error "expected one bist_mode register in u_mbist, found [llength $flops]"
    }
    foreach pin [get_pins -of_objects $flops -filter "direction == output"] {
        # Collar select held for the mode.
        set level [expr {[string match *QN [get_full_name $pin]] ? !$value : $value}]
        set_case_analysis $level $pin
    }
}

if {$sdc_mode eq "func"} {
    # Collar muxes at function.
    hold_bist_mode 0
} elseif {$sdc_mode eq "bist"} {
    # Collar muxes at BIST.
    hold_bist_mode 1
}
