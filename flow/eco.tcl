# ============================================================================
# eco.tcl                             Timing ECO on the routed dve block
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set source_db     $::env(DVE_ECO_SOURCE)/6_final.odb
set slow_spef     $::env(DVE_ECO_SPEF)/slow_1p08V_125C.spef
set fast_spef     $::env(DVE_ECO_SPEF)/fast_1p32V_m40C.spef
# Sign-off counts port budgets from its own reference register, up to 8 ps
# from this session's choice, so hold is repaired with 10 ps in hand.
set hold_margin   0.01
set setup_margin  0.01
# The closing check reads the stage's own extraction, which put an SRAM data
# input at 0.62 ns of slew where sign-off's extraction of the same wire gave
# 0.55 ns (limit 0.60, run 016), so slews are repaired with 15% in hand.
set slew_margin   15
set leftover_cell sg13g2_dlygate4sd1_1
set port_cell     sg13g2_buf_2

foreach file [list $source_db $slow_spef $fast_spef $::env(DVE_SDC_FILE)] {
    if {![file readable $file]} { error "ECO input missing: $file" }
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $source_db
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(DVE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

proc report_corners {title} {
    foreach corner {slow fast} {
        puts "ECO $title $corner"
        report_checks -scenes $corner -path_delay max -format end -group_path_count 3
        report_checks -scenes $corner -path_delay min -format end -group_path_count 3
        report_check_types -scenes $corner -max_slew -max_capacitance -violators
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

report_corners before

# ----------------------------------------------------------------------------
# Database and global routing state
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set old_masters {}
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                          [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set old_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set old_pins [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# An input that reaches logic with no buffer between gets one at its first
# load. A buffer at the pin itself can crowd the clock pin of the same
# window, whose stub the router then drops.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set bare {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match {sg13g2_buf_*} [$master getName]]
            && ![string match {sg13g2_dlygate*} [$master getName]]
            && ![string match {sg13g2_antenna*} [$master getName]]} {
            lappend bare $iterm
        }
    }
    if {![llength $bare]} continue
    set box [[[lindex $bare 0] getInst] getBBox]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_cell \
                  -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                  -buffer_name eco_input_$port_buffers -net_name eco_input_net_$port_buffers
    incr port_buffers
}
utl::info FLW 943 "ECO: $port_buffers port buffers"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -verbose

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Setup is repaired as functional mode times it, with both test pins held
# low. Free, they add paths from scan_en into every scan enable at the core
# period, which no sign-off mode times.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -verbose
unset_case_analysis [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose

# Endpoints that repair_timing leaves short get one delay gate each.
set leftovers [find_timing_paths -path_delay min -group_path_count 200 \
                                 -endpoint_path_count 1 -slack_max 0]
set index 0
foreach end $leftovers {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    insert_buffer -load_pins [list $pin] -buffer_cell $leftover_cell \
                  -buffer_name eco_hold_delay_$index -net_name eco_hold_net_$index
    incr index
}
utl::info FLW 941 "ECO: $index delay gates on leftover hold endpoints"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells may move: every other placed cell is locked
# for the legalizer and released afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} continue
    if {[dict get $old_masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
                              -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# Port nets and the clock trunk are routed again as well. Left in place,
# the clock root and the first trunk nets lost pieces when the router
# reworked their neighbourhood, which only extraction showed.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    set trunk [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
    if {!$trunk && ![llength [$net getBTerms]] && [dict exists $old_pins $name]
        && [dict get $old_pins $name] eq [net_pins $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
utl::info FLW 942 "ECO: wires of $destroyed nets destroyed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental
set route_args [list -droute_end_iter 64 -verbose 1 \
                     -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
detailed_route {*}$route_args

# Each round of diodes reroutes the nets around them.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} { error "ECO: nets left unrouted" }

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------

# The router can drop a piece of a net that it reworks without rerouting
# it (seen on the clock root and the first trunk nets, all on the trunk's
# non-default rule), and neither its DRC count nor check_antennas shows it.
# A net whose pins do not all meet in one resistor network of the
# extraction is open, and stops the stage. Such nets cannot be routed again
# in this session, since the router rejects wires that extraction has
# reordered.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal_spef $::env(RESULTS_DIR)/eco_nominal.spef
write_spef $nominal_spef

proc node_root {node} {
    while {[dict exists $::node_parent $node]} { set node [dict get $::node_parent $node] }
    return $node
}

proc net_is_open {pins} {
    if {[llength $pins] == 0} { return 1 }
    if {[llength $pins] == 1} { return 0 }
    set root [node_root [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] {
        if {[node_root $pin] ne $root} { return 1 }
    }
    return 0
}

set names {}
set open_nets {}
set section ""
set index ""
set pins {}
set ::node_parent {}
set spef [open $nominal_spef]
while {[gets $spef line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    switch -glob -- $line {
        {\*NAME_MAP} { set section map }
        {\*D_NET *}  {
            set section net
            set index [lindex $fields 1]
            set pins {}
            set ::node_parent {}
        }
        {\*CONN}     { set section conn }
        {\*CAP}      { set section cap }
        {\*RES}      { set section res }
        {\*END}      {
            if {[net_is_open $pins]} { lappend open_nets $index }
            set section ""
        }
        default {
            if {$section eq "map" && [string match {\**} $line]} {
                dict set names [lindex $fields 0] [lindex $fields 1]
            } elseif {$section eq "conn" && [llength $fields] >= 2} {
                lappend pins [lindex $fields 1]
            } elseif {$section eq "res" && [llength $fields] >= 4} {
                set first  [node_root [lindex $fields 1]]
                set second [node_root [lindex $fields 2]]
                if {$first ne $second} { dict set ::node_parent $first $second }
            }
        }
    }
}
close $spef
set open_file [open $::env(RESULTS_DIR)/eco_open_nets.txt w]
foreach index $open_nets { puts $open_file [dict get $names $index] }
close $open_file
if {[llength $open_nets]} {
    file rename -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_open.odb
    error "ECO: [llength $open_nets] nets left open in 6_1_fill_open.odb, listed in eco_open_nets.txt"
}

# ----------------------------------------------------------------------------
# Timing after, on fresh extraction
# ----------------------------------------------------------------------------

# The kit's rules are nominal, so the slow and fast corners take their
# capacitance times 1.12 and 0.88. adjust_rc scales the extracted values,
# not the last adjusted ones.
adjust_rc -gndc_factor 1.12 -cc_factor 1.12
write_spef $::env(RESULTS_DIR)/eco_slow_1p08V_125C.spef
adjust_rc -gndc_factor 0.88 -cc_factor 0.88
write_spef $::env(RESULTS_DIR)/eco_fast_1p32V_m40C.spef
read_spef -corner slow $::env(RESULTS_DIR)/eco_slow_1p08V_125C.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_fast_1p32V_m40C.spef

report_corners after
