# ============================================================================
# views_setup.tcl                  Corners and model constraints for views
# ============================================================================

# Sourced by flow/views.tcl and scripts/check_views.tcl.

proc view_fail {text} {
    puts "views: FAIL $text"
    exit 1
}

set view_root [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit ships the SRAM fast view at -55 C only; it stands beside the
# standard cells' -40 C view, as in sign-off.
set view_corners {
    slow {stdcell slow_1p08V_125C sram slow_1p08V_125C spef slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C spef fast_1p32V_m40C}
}

proc view_corner {corner key} {
    global view_corners
    if {![dict exists $view_corners $corner]} { view_fail "no corner $corner" }
    return [dict get $view_corners $corner $key]
}

proc view_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { view_fail "$name is not set" }
    return $::env($name)
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Sign-off's own extraction. Once the SDC has asked for a clock arrival, the
# timer keeps each net's reduced model, which a later set_load does not
# reach: read it again after the SDC.
proc read_parasitics {corners parasitics} {
    foreach corner $corners {
        set spef $parasitics/[view_corner $corner spef].spef
        if {![file isfile $spef]} { view_fail "no extraction at $spef" }
        if {[catch {read_spef -corner $corner $spef} message]} {
            view_fail "read_spef $spef: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Routed block, its SRAMs and parasitics
# ----------------------------------------------------------------------------

# Liberty, database and sign-off's extraction for each corner named. The
# SRAM views follow the macros that the database holds.
proc load_block {database corners parasitics} {
    set libs [view_env PDK_ROOT]/ihp-sg13g2/libs.ref
    if {![file isfile $database]} { view_fail "no database at $database" }

    define_corners {*}$corners
    foreach corner $corners {
        set lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_[view_corner $corner stdcell].lib
        if {![file isfile $lib]} { view_fail "no Liberty at $lib" }
        read_liberty -corner $corner $lib
    }
    read_db $database

    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && $master ni $masters} { lappend masters $master }
    }
    if {![llength $masters]} { view_fail "$database holds no SRAM" }
    foreach master $masters {
        foreach corner $corners {
            set lib $libs/sg13g2_sram/lib/${master}_[view_corner $corner sram].lib
            if {![file isfile $lib]} { view_fail "no Liberty at $lib" }
            read_liberty -corner $corner $lib
        }
    }

    read_parasitics $corners $parasitics

    # The implementation flow exports DVE_SCAN_FREE, which leaves scan_en and
    # test_mode free. Drop it so that the SDC sets the functional mode.
    unset -nocomplain ::env(DVE_SCAN_FREE)
    set ::clock_tree_built 1

    # clk and pclk have no common period, which every path search would repeat.
    suppress_message STA 1010
    return $masters
}

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------

# The mode's SDC with set_driving_cell kept off the clock ports. A driving
# cell on clk would be counted into every arc of the timing model, and
# again by the top's own clock driver.
proc source_model_sdc {sdc} {
    rename ::set_driving_cell ::view_set_driving_cell
    proc ::set_driving_cell {args} {
        set data_ports [lmap port [all_inputs -no_clocks] { get_full_name $port }]
        set kept {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] in $data_ports} { lappend kept $port }
        }
        ::view_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
    set failed [catch {uplevel #0 [list source $sdc]} message]
    rename ::set_driving_cell ""
    rename ::view_set_driving_cell ::set_driving_cell
    if {$failed} { view_fail "$sdc: $message" }
}
