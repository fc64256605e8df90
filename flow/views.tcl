# ============================================================================
# views.tcl                         Hand-off views of the routed block
# ============================================================================

# Usage: DVE_VIEW=layout|sdc|model DVE_DB=6_final.odb DVE_VIEWS=folder
#        [DVE_MODE=func|shift] [DVE_CORNER=slow|fast] DVE_PARASITICS=folder
#        openroad -exit -no_init flow/views.tcl
# Each timing view is written in its own session, with only its own
# corner's Liberty and extraction loaded.

source [file join [file dirname [file normalize [info script]]] views_setup.tcl]

set database   [view_env DVE_DB]
set parasitics [view_env DVE_PARASITICS]
set views      [view_env DVE_VIEWS]
file mkdir $views

set view [view_env DVE_VIEW]
if {$view ni {layout sdc model}} { view_fail "DVE_VIEW must be layout, sdc or model" }

set commit [exec git -C $view_root rev-parse --short HEAD]
if {[exec git -C $view_root status --porcelain --untracked-files=no] ne ""} {
    append commit " (with uncommitted changes)"
}

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

if {$view eq "layout"} {
    if {![file isfile $database]} { view_fail "no database at $database" }
    read_db $database

    # Every layer that the block uses is closed over the whole outline, so
    # the top routes only on TopMetal2 across it.
    write_abstract_lef -bloat_occupied_layers $views/dve.lef

    write_verilog $views/dve.v
    write_verilog -include_pwr_gnd $views/dve_pwr.v
}

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------

if {$view eq "sdc"} {
    set mode [view_env DVE_MODE]
    set sdc  $view_root/constraints/dve_$mode.sdc
    if {![file isfile $sdc]} { view_fail "no SDC at $sdc" }

    # Both corners are loaded, so that each port budget is counted from
    # the register nearest the mean clock arrival at both.
    load_block $database {slow fast} $parasitics
    if {[catch {source $sdc} message]} { view_fail "$sdc: $message" }

    set written $views/dve_$mode.sdc.body
    write_sdc -no_timestamp $written

    set rule [string repeat = 76]
    set out [open $views/dve_$mode.sdc w]
    puts $out "# $rule"
    puts $out [format "# %-28s %47s" dve_$mode.sdc "Resolved $mode mode constraints"]
    puts $out "# $rule"
    puts $out ""
    puts $out "# Written by flow/views.tcl from constraints/dve_$mode.sdc at commit"
    puts $out "# $commit, resolved on the database"
    puts $out "#   [view_path $database]"
    puts $out "# with sign-off's slow and fast extractions in"
    puts $out "#   [view_path $parasitics]"
    puts $out "# Port delays count from the -reference_pin register, whose clock arrival"
    puts $out "# is nearest the mean at both corners."
    puts $out ""
    set in [open $written]
    puts -nonewline $out [read $in]
    close $in
    close $out
    file delete $written
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

if {$view eq "model"} {
    set mode   [view_env DVE_MODE]
    set corner [view_env DVE_CORNER]
    set sdc    $view_root/constraints/dve_$mode.sdc
    set name   dve_${mode}_$corner
    if {![file isfile $sdc]} { view_fail "no SDC at $sdc" }
    load_block $database [list $corner] $parasitics

    # Shift mode holds scan_en and test_mode by case analysis, which would
    # leave them without arcs. The model leaves both free, as the flow's
    # scan-free timing does.
    set free {}
    if {$mode eq "shift"} { set free {scan_en test_mode} }
    source_model_sdc $sdc $free
    read_parasitics [list $corner] $parasitics

    write_timing_model -library_name $name -cell_name dve $views/$name.lib.raw
    set in [open $views/$name.lib.raw]
    set late [read $in]
    close $in
    file delete $views/$name.lib.raw

    # Supply pins
    set voltage [view_corner $corner voltage]
    set maps "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"
    if {![regsub {(\n\s*voltage_unit\s*:[^\n]*\n)} $late "\\1$maps\n" late]} {
        view_fail "$name has no voltage_unit"
    }
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        set plain "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[\\d.\]+;\\s*\\}"
        set group "pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : $supply;\n    }"
        if {[regsub $plain $late $group late] != 1} { view_fail "$name has no plain pin $supply" }
    }

    set comment "Late model of dve in $mode mode at the $corner corner, written by flow/views.tcl at commit $commit"
    if {![regsub {comment\s*:\s*"";} $late "comment : \"$comment\";" late]} {
        view_fail "$name has no comment"
    }
    set out [open $views/$name.lib w]
    puts -nonewline $out $late
    close $out

    # Earliest outputs
    # write_timing_model times the outputs without their port load, and
    # the reduced nets keep that. Read the extraction again, so that the
    # arrivals below see the load that the SDC sets.
    read_parasitics [list $corner] $parasitics
    unset_timing_derate

    # Each clock-to-output table is lowered by one amount at every load, so
    # that the arc gives the earliest arrival at the port's own load. The
    # timer reads the table at the port load plus the model pin's
    # capacitance. One more step of the file's 10 fs keeps the arc ahead of
    # the flat arrival through the reader's single-precision rounding.
    if {[catch {model_arcs $late} arcs]} { view_fail "$name: $arcs" }
    set shifts {}
    puts "Clock to output of $name, flat and late model at the port load (ns)"
    puts [format "%-16s %-5s %-5s %8s %8s %8s %9s" output clock edge latest earliest model lowering]
    foreach port [all_outputs] {
        set output [get_full_name $port]
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
        foreach clock {clk pclk} {
            foreach edge {rise fall} {
                set key [list $output $clock $edge]
                set latest   [output_arrival $port $clock $edge max]
                set earliest [output_arrival $port $clock $edge min]
                if {$earliest eq "none" && ![dict exists $arcs $key]} continue
                if {![dict exists $arcs $key]} { view_fail "$name has no arc for {$key}" }
                if {$earliest eq "none"} { view_fail "no flat path for the arc {$key} of $name" }
                lassign [dict get $arcs $key] capacitance index values
                set model [table_value $index $values [expr {$load + $capacitance}]]
                dict set shifts $key [expr {$earliest - $model - 1e-5}]
                puts [format "%-16s %-5s %-5s %8.4f %8.4f %8.4f %9.4f" \
                          $output $clock $edge $latest $earliest $model [expr {$model - $earliest}]]
            }
        }
    }
    if {[dict size $shifts] != [dict size $arcs]} { view_fail "$name has arcs without a flat output" }

    if {[catch {shift_model_arcs $late $shifts} early]} { view_fail "$name: $early" }
    if {![regsub "library \\($name\\)" $early "library (${name}_early)" early]} {
        view_fail "$name has no library name"
    }
    set comment "Early model of dve in $mode mode at the $corner corner, its clock-to-output arcs lowered to the earliest paths by flow/views.tcl at commit $commit"
    regsub {comment : "[^"]*";} $early "comment : \"$comment\";" early
    set out [open $views/${name}_early.lib w]
    puts -nonewline $out $early
    close $out
}
