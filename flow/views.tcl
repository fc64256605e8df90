# ============================================================================
# views.tcl                         Hand-off views of the routed block
# ============================================================================

# Usage: DVE_VIEW=layout|sdc|model DVE_DB=6_final.odb DVE_VIEWS=folder
#        [DVE_MODE=func|shift] [DVE_CORNER=slow|fast] DVE_PARASITICS=folder
#        openroad -exit -no_init flow/views.tcl
# Each timing view is written in its own session, with only its own
# corner's Liberty and extraction loaded.

source [file join [file dirname [file normalize [info script]]] views_setup.tcl]

set database [file normalize [view_env DVE_DB]]
set views    [view_env DVE_VIEWS]
file mkdir $views

set view [view_env DVE_VIEW]
if {$view ni {layout sdc model}} { view_fail "DVE_VIEW must be layout, sdc or model" }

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
    load_block $database {slow fast} [view_env DVE_PARASITICS]
    if {[catch {source $sdc} message]} { view_fail "$sdc: $message" }

    set written $views/dve_$mode.sdc.body
    write_sdc -no_timestamp $written

    set commit [exec git -C $view_root rev-parse --short HEAD]
    if {[exec git -C $view_root status --porcelain --untracked-files=no] ne ""} {
        append commit " (with uncommitted changes)"
    }
    set rule [string repeat = 76]
    set out [open $views/dve_$mode.sdc w]
    puts $out "# $rule"
    puts $out [format "# %-28s %47s" dve_$mode.sdc "Resolved $mode mode constraints"]
    puts $out "# $rule"
    puts $out ""
    puts $out "# Written by flow/views.tcl from constraints/dve_$mode.sdc, resolved on"
    puts $out "#   $database"
    puts $out "# at commit $commit, with sign-off's slow and fast"
    puts $out "# extractions in"
    puts $out "#   [file normalize [view_env DVE_PARASITICS]]"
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
# Timing model
# ----------------------------------------------------------------------------

if {$view eq "model"} {
    set corner [view_env DVE_CORNER]
    load_block $database [list $corner] [view_env DVE_PARASITICS]
    source_model_sdc $view_root/constraints/dve_func.sdc
    read_parasitics [list $corner] [view_env DVE_PARASITICS]
    write_timing_model -library_name dve_$corner -cell_name dve $views/dve_$corner.lib
}
