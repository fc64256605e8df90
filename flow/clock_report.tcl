# ============================================================================
# clock_report.tcl               Clock insertion delay and skew
# ============================================================================

# Every flip-flop and SRAM clock pin of the clock counts. A sink's arrival is
# the midpoint of the early and late arrival of the rising edge at the given
# corner, counted from the clock port with its modelled driver, as the port
# budgets count it. Needs the tree built, clocks propagated and parasitics.
# Returns {pin midpoint late} for each sink, earliest first.
proc clock_arrivals {clock_name corner_name} {
    sta::worst_slack_cmd max
    set sinks {}
    foreach pin [all_registers -clock $clock_name -clock_pins] { lappend sinks $pin }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "NULL" && [sta::is_clock $pin]} { lappend sinks $pin }
        }
    }

    set arrivals {}
    foreach pin $sinks {
        set times {}
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
                if {$corner ne $corner_name || $clock ne $clock_name} continue
                dict lappend times $side [sta::time_sta_ui [$path arrival]]
            }
            $paths finish
        }
        if {![dict exists $times min] || ![dict exists $times max]} continue
        set early [tcl::mathfunc::min {*}[dict get $times min]]
        set late  [tcl::mathfunc::max {*}[dict get $times max]]
        lappend arrivals [list [sta::get_full_name $pin] [expr {($early + $late) / 2.0}] $late]
    }
    if {![llength $arrivals]} {
        error "clock_arrivals: no propagated $clock_name arrivals at $corner_name"
    }
    return [lsort -real -index 1 $arrivals]
}

# The insertion delay is the latest arrival and the skew their spread. The
# latest late arrival, with the 5% derate, is shown too.
proc write_clock_report {file} {
    set arrivals [clock_arrivals clk slow]
    set earliest [lindex $arrivals 0]
    set latest   [lindex $arrivals end]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    set late [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 2 }]]

    set report [open $file w]
    foreach channel [list stdout $report] {
        puts $channel [format "clk sinks              %8d" [llength $arrivals]]
        puts $channel [format "insertion delay (ns)   %8.3f  limit 2.700  %s" [lindex $latest 1] [lindex $latest 0]]
        puts $channel [format "earliest arrival (ns)  %8.3f               %s" [lindex $earliest 1] [lindex $earliest 0]]
        puts $channel [format "skew (ns)              %8.3f  limit 0.600" $skew]
        puts $channel [format "latest late (ns)       %8.3f  with derate" $late]
    }
    close $report
}

# Both clocks at every corner loaded, for the integration notes. The
# limits bind clk at slow only.
proc write_clock_table {file corners} {
    set report [open $file a]
    foreach channel [list stdout $report] {
        puts $channel ""
        puts $channel [format "%-6s %-6s %6s %9s %9s %9s %9s" clock corner sinks earliest mean latest skew]
    }
    foreach clock {clk pclk} {
        foreach corner $corners {
            set arrivals [clock_arrivals $clock $corner]
            set sum 0.0
            foreach arrival $arrivals { set sum [expr {$sum + [lindex $arrival 1]}] }
            set earliest [lindex $arrivals 0 1]
            set latest   [lindex $arrivals end 1]
            foreach channel [list stdout $report] {
                puts $channel [format "%-6s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner \
                                   [llength $arrivals] $earliest [expr {$sum / [llength $arrivals]}] \
                                   $latest [expr {$latest - $earliest}]]
            }
        }
    }
    close $report
}

# ----------------------------------------------------------------------------
# Run on its own
# ----------------------------------------------------------------------------

# DVE_DB=build/.../6_final.odb [DVE_SPEF=slow.spef] openroad -exit flow/clock_report.tcl
# Without a SPEF the wires are estimated from placement. Exits with 1 when
# either limit is missed.
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(DVE_DB)] || ![file exists $::env(DVE_DB)]} {
        puts "clock_report: DVE_DB names no database"
        exit 1
    }
    set root [file dirname [file dirname [file normalize [info script]]]]
    # The fast corner joins when its extraction is given.
    set views {slow {slow_1p08V_125C slow_1p08V_125C DVE_SPEF}}
    if {[info exists ::env(DVE_FAST_SPEF)]} {
        if {![info exists ::env(DVE_SPEF)]} {
            puts "clock_report: DVE_FAST_SPEF needs DVE_SPEF"
            exit 1
        }
        lappend views fast {fast_1p32V_m40C fast_1p32V_m55C DVE_FAST_SPEF}
    }
    define_corners {*}[dict keys $views]
    dict for {corner view} $views {
        read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[lindex $view 0].lib
    }
    read_db $::env(DVE_DB)
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && $master ni $masters} {
            lappend masters $master
            dict for {corner view} $views {
                read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[lindex $view 1].lib
            }
        }
    }
    set ::clock_tree_built 1
    source $root/constraints/dve_func.sdc
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {[info exists ::env(DVE_SPEF)]} {
        dict for {corner view} $views {
            set spef $::env([lindex $view 2])
            if {![file exists $spef]} {
                puts "clock_report: no extraction at $spef"
                exit 1
            }
            read_spef -corner $corner $spef
        }
    } else {
        estimate_parasitics -placement
    }

    set arrivals [clock_arrivals clk slow]
    set insertion [lindex $arrivals end 1]
    set skew [expr {$insertion - [lindex $arrivals 0 1]}]
    write_clock_report [file rootname $::env(DVE_DB)]_clock_tree.rpt
    write_clock_table [file rootname $::env(DVE_DB)]_clock_tree.rpt [dict keys $views]
    if {$insertion > 2.7 || $skew > 0.6} {
        puts "clock_report: FAIL"
        exit 1
    }
    puts "clock_report: PASS"
}
