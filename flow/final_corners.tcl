# ============================================================================
# final_corners.tcl           Final slack on sign-off's extraction corners
# ============================================================================

# The stock final report reads its one nominal extraction into both corners.
# Sign-off scales capacitance by 1.12 at slow and 0.88 at fast, which moves
# SRAM hold by about 5 ps through the input slew, so the slack is reported
# again on the same scaling. adjust_rc scales the extracted values, not the
# last adjusted ones.

# ----------------------------------------------------------------------------
# Corner parasitics
# ----------------------------------------------------------------------------

foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -gndc_factor $factor -cc_factor $factor
    set spef $::env(RESULTS_DIR)/6_final_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    foreach side {max min} {
        set ends [sta::find_timing_paths -path_delay $side -scenes $corner \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} { error "no $side path at $corner" }
        set end [lindex $ends 0]
        utl::info FLW 951 [format "Final %s %s slack %.3f ns at %s (%s)" $corner $side \
                               [expr {[$end slack] * 1e9}] [get_full_name [$end pin]] [$end check_role]]
    }
}
