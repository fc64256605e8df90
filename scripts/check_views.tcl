# ============================================================================
# check_views.tcl                Read back and compare the hand-off views
# ============================================================================

# Run by scripts/check_views.sh, one step a session:
#   lef           openroad  abstract pins and obstructions
#   flat CORNER   openroad  database ports and flat port timing
#   model CORNER  sta       Liberty ports and the model's port timing
#   netlist FILE  sta       netlist ports
#   sdc MODE      sta       resolved SDC read on the netlist
#   compare       tclsh     every dump against the others, and the table
# Each step writes WORK/STEP.txt, one record a line, and the compare step
# fails on any line it can't parse.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow views_setup.tcl]

set views [view_env DVE_VIEWS]
set work  [view_env DVE_CHECK_WORK]
lassign [view_env DVE_CHECK_STEP] step argument

# The func SDC's set_load on every output, at which the model is read.
set port_load 0.020

# Model against flat timing, in ns (Turnstone-DVE Integration Notes,
# section 2.5).
set tolerance 0.020

proc dump_open {name} {
    global work
    return [open $work/$name.txt w]
}

proc port_base {name} {
    regsub {\[\d+\]$} $name "" base
    return $base
}

# ----------------------------------------------------------------------------
# Port timing, flat and model alike
# ----------------------------------------------------------------------------

# Setup and hold of an input are written as the model writes them: data
# arrival from the port, less the capture clock's latency, plus the check.
# Only registers of the port's own clock count. Returns {setup hold}, "none"
# where no path is found.
proc input_figures {port clock} {
    set figures {}
    foreach side {max min} {
        set worst none
        foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
                         -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {[$end is_output_delay] || [$end is_unconstrained]} continue
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin  [sta::time_sta_ui [$end margin]]
            if {$side eq "max"} {
                set value [expr {$arrival - $latency + $margin}]
            } else {
                set value [expr {$latency - $arrival + $margin}]
            }
            if {$worst eq "none" || $value > $worst} { set worst $value }
        }
        lappend figures $worst
    }
    return $figures
}

# Clock to output, latest and earliest, from the port's own clock.
proc output_figures {port clock} {
    set figures {}
    foreach side {max min} {
        set worst none
        foreach end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side \
                         -group_path_count 100000 -endpoint_path_count 4] {
            if {[$end is_unconstrained]} continue
            set value [sta::time_sta_ui [$end data_arrival_time]]
            if {$worst eq "none" || ($side eq "max" ? $value > $worst : $value < $worst)} {
                set worst $value
            }
        }
        lappend figures $worst
    }
    return $figures
}

proc write_figures {out source corner ports clocks} {
    foreach port $ports {
        set name [get_full_name $port]
        set clock [dict get $clocks $name]
        if {[sta::port_direction $port] eq "input"} {
            lassign [input_figures $port $clock] first second
            set kinds {setup hold}
        } else {
            lassign [output_figures $port $clock] first second
            set kinds {out_max out_min}
        }
        puts $out [list figure $source $corner $name [lindex $kinds 0] $clock $first]
        puts $out [list figure $source $corner $name [lindex $kinds 1] $clock $second]
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$step eq "lef"} {
    if {[info exists ::env(PLATFORM_DIR)]} {
        set platform $::env(PLATFORM_DIR)
    } else {
        set platform [view_env FLOW_HOME]/platforms/ihp-sg13g2
    }
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $views/dve.lef

    set master [[ord::get_db] findMaster dve]
    if {$master eq "NULL"} { view_fail "dve.lef defines no macro dve" }
    set width  [$master getWidth]
    set height [$master getHeight]

    set out [dump_open lef]
    foreach mterm [$master getMTerms] {
        set layers {}
        set edges {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} { lappend layers $layer }
                foreach {edge touches} [list W [expr {[$box xMin] == 0}] E [expr {[$box xMax] == $width}] \
                                             S [expr {[$box yMin] == 0}] N [expr {[$box yMax] == $height}]] {
                    if {$touches && $edge ni $edges} { lappend edges $edge }
                }
            }
        }
        if {![llength $layers]} { set layers none }
        if {![llength $edges]} { set edges inside }
        puts $out [list port lef [$mterm getName] [string tolower [$mterm getIoType]] \
                       [string tolower [$mterm getSigType]] [join [lsort $layers] ,] [join [lsort $edges] ,]]
    }
    set layers {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
    }
    puts $out [list obstruction [lsort $layers]]
    close $out
}

# ----------------------------------------------------------------------------
# Flat timing of the routed block
# ----------------------------------------------------------------------------

if {$step eq "flat"} {
    set corner $argument
    load_block [view_env DVE_DB] [list $corner] [view_env DVE_PARASITICS]

    # Port delays are taken out of the SDC, only their clocks kept, so that
    # every port can be timed from zero as the model times it.
    set ::port_clocks {}
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::view_$command
        proc ::$command {args} {
            set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
            foreach port [lindex $args end] { dict set ::port_clocks [get_full_name $port] $clock }
        }
    }
    source_model_sdc $view_root/constraints/dve_func.sdc
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ""
        rename ::view_$command ::$command
    }
    read_parasitics [list $corner] [view_env DVE_PARASITICS]

    # The resets carry only their bound, and are timed in their own domain.
    dict set ::port_clocks rst_n clk
    dict set ::port_clocks presetn pclk

    set ports {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $::port_clocks $name]} { view_fail "port $name has no clock in the func SDC" }
        set clock [dict get $::port_clocks $name]
        if {[sta::port_direction $port] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
        lappend ports $port
    }

    # The model carries neither uncertainty nor derates: both are timed off
    # here, and the derated figures kept beside them.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    set out [dump_open flat_$corner]
    write_figures $out flat_derated $corner $ports $::port_clocks
    unset_timing_derate
    write_figures $out flat $corner $ports $::port_clocks

    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        set layers {}
        set edges {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} { lappend layers $layer }
                foreach {edge touches} [list W [expr {[$box xMin] == [$die xMin]}] E [expr {[$box xMax] == [$die xMax]}] \
                                             S [expr {[$box yMin] == [$die yMin]}] N [expr {[$box yMax] == [$die yMax]}]] {
                    if {$touches && $edge ni $edges} { lappend edges $edge }
                }
            }
        }
        if {![llength $edges]} { set edges inside }
        puts $out [list port odb [$bterm getName] [string tolower [$bterm getIoType]] \
                       [string tolower [$bterm getSigType]] [join [lsort $layers] ,] [join [lsort $edges] ,]]
    }
    close $out
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Ports of a Liberty cell or a netlist's top, as {name direction width}.
proc cell_ports {iterator} {
    set ports {}
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> high low
            set width [expr {abs($high - $low) + 1}]
        } else {
            set width 1
        }
        lappend ports [list [get_name $port] $width $port]
    }
    $iterator finish
    return $ports
}

if {$step eq "model"} {
    set corner $argument
    set lib $views/dve_$corner.lib
    if {![file isfile $lib]} { view_fail "no timing model at $lib" }
    read_liberty $lib
    set cell [sta::find_liberty_cell dve]
    if {$cell eq "NULL"} { view_fail "$lib has no cell dve" }

    set out [dump_open model_$corner]
    set names {}
    set declarations {}
    set connections {}
    foreach entry [cell_ports [$cell liberty_port_iterator]] {
        lassign $entry name width port
        set direction [sta::liberty_port_direction $port]
        puts $out [list bus lib_$corner $name $direction $width]
        set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend names $name
        set keyword [expr {$direction eq "bidirect" ? "inout" : $direction}]
        lappend declarations "  $keyword $range$name;"
        lappend connections ".$name\($name\)"
    }

    # The model stands alone in a wrapper, as the top would instance it.
    set wrapper [open $work/model_$corner.v w]
    puts $wrapper "module dve_model_top ([join $names {, }]);"
    puts $wrapper [join $declarations "\n"]
    puts $wrapper "  dve u_dve ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work/model_$corner.v
    link_design dve_model_top

    create_clock -name clk  -period 8.695 [get_ports clk]
    create_clock -name pclk -period 20.0  [get_ports pclk]

    # The model's arcs count from the clock port. With an ideal clock, its
    # clock tree path would be taken off them.
    set_propagated_clock [all_clocks]
    set_load $port_load [all_outputs]

    # Port clocks as the flat step found them in the func SDC.
    set port_clocks {}
    set flat [open $work/flat_$corner.txt]
    foreach line [split [read $flat] "\n"] {
        if {[lindex $line 0] eq "figure" && [lindex $line 1] eq "flat"} {
            dict set port_clocks [lindex $line 3] [lindex $line 5]
        }
    }
    close $flat

    # Ports that the flat step did not time are listed, and must be the
    # supplies.
    set ports {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $port_clocks $name]} {
            puts $out [list untimed lib_$corner $name]
            continue
        }
        set clock [dict get $port_clocks $name]
        if {[sta::port_direction $port] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
        lappend ports $port
    }
    write_figures $out model $corner $ports $port_clocks
    close $out
}

# ----------------------------------------------------------------------------
# Netlists and resolved constraints
# ----------------------------------------------------------------------------

# Standard cells and the netlist's SRAMs at slow, enough to link it.
proc read_netlist {file} {
    global views
    if {![file isfile $views/$file]} { view_fail "no netlist at $views/$file" }
    set libs [view_env PDK_ROOT]/ihp-sg13g2/libs.ref
    read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_[view_corner slow stdcell].lib
    set in [open $views/$file]
    set masters [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $in]]]
    close $in
    foreach master $masters {
        read_liberty $libs/sg13g2_sram/lib/${master}_[view_corner slow sram].lib
    }
    read_verilog $views/$file
    link_design dve
}

if {$step eq "netlist"} {
    set file $argument
    # The standard cells' Liberty has no supply pins, so every VDD and VSS
    # connection of the power netlist is reported as an unknown port.
    if {$file eq "dve_pwr.v"} { suppress_msg 201 }
    read_netlist $file

    set out [dump_open netlist_[file rootname $file]]
    foreach entry [cell_ports [[[sta::top_instance] cell] port_iterator]] {
        lassign $entry name width port
        puts $out [list bus [file rootname $file] $name [sta::port_direction $port] $width]
    }
    close $out
}

if {$step eq "sdc"} {
    set mode $argument
    if {![file isfile $views/dve_$mode.sdc]} { view_fail "no resolved SDC at $views/dve_$mode.sdc" }
    read_netlist dve.v
    read_sdc $views/dve_$mode.sdc

    set out [dump_open sdc_$mode]
    puts $out [list clocks $mode [lsort [lmap clock [all_clocks] { get_name $clock }]]]
    close $out
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if {$step eq "compare"} {
    set failures {}
    proc disagree {text} { lappend ::failures $text }

    # Records, each checked against its own form
    set forms {
        port        {^port (lef|odb) \S+ (input|output|inout) (signal|clock|power|ground) \S+ \S+$}
        obstruction {^obstruction \{?[\w ]*\}?$}
        bus         {^bus (lib_slow|lib_fast|dve|dve_pwr) \S+ (input|output|bidirect) \d+$}
        untimed     {^untimed (lib_slow|lib_fast) \S+$}
        figure      {^figure (flat|flat_derated|model) (slow|fast) \S+ (setup|hold|out_max|out_min) \S+ (none|-?[\d.]+(e-?\d+)?)$}
        clocks      {^clocks (func|shift) \{[\w ]+\}$}
    }
    set ports {}
    set buses {}
    set untimed {}
    set figures {}
    set clocks {}
    set obstructions ""
    foreach name {lef flat_slow flat_fast model_slow model_fast netlist_dve netlist_dve_pwr sdc_func sdc_shift} {
        if {![file isfile $work/$name.txt]} {
            disagree "no record $name.txt"
            continue
        }
        set in [open $work/$name.txt]
        set number 0
        foreach line [split [string trimright [read $in] "\n"] "\n"] {
            incr number
            set kind [lindex [split $line] 0]
            if {![dict exists $forms $kind] || ![regexp [dict get $forms $kind] $line]} {
                disagree "$name.txt line $number not parsed: $line"
                continue
            }
            switch $kind {
                port        { lassign $line - source port direction use layers edges
                              dict set ports $source $port [list $direction $use $layers $edges] }
                obstruction { set obstructions [lindex $line 1] }
                bus         { lassign $line - source port direction width
                              dict set buses $source $port [list $direction $width] }
                untimed     { dict lappend untimed [lindex $line 1] [lindex $line 2] }
                figure      { lassign $line - source corner port figure clock value
                              dict set figures $corner $port $figure $source $value
                              dict set figures $corner $port $figure clock $clock }
                clocks      { dict set clocks [lindex $line 1] [lindex $line 2] }
            }
        }
        close $in
    }

    # Abstract against the database
    foreach source {lef odb} {
        if {![dict exists $ports $source]} { dict set ports $source {} }
    }
    set supplies {}
    dict for {port entry} [dict get $ports odb] {
        lassign $entry direction use layers edges
        if {$use in {power ground}} { lappend supplies $port }
        if {![dict exists $ports lef $port]} {
            disagree "dve.lef has no pin $port"
        } elseif {[dict get $ports lef $port] ne $entry} {
            disagree "dve.lef pin $port is {[dict get $ports lef $port]}, the database's {$entry}"
        }
    }
    dict for {port entry} [dict get $ports lef] {
        lassign $entry direction use layers edges
        if {![dict exists $ports odb $port]} { disagree "dve.lef pin $port is not in the database" }
        if {$use in {signal clock} && ([llength [split $layers ,]] != 1 || $edges eq "inside")} {
            disagree "dve.lef pin $port is on $layers at edge $edges"
        }
        if {"TopMetal2" in [split $layers ,]} { disagree "dve.lef pin $port is on TopMetal2" }
    }
    foreach {supply use} {VDD power VSS ground} {
        if {![dict exists $ports lef $supply] || [lrange [dict get $ports lef $supply] 1 2] ne [list $use TopMetal1]} {
            disagree "dve.lef has no $use pin $supply on TopMetal1 alone"
        }
    }
    if {[lsort $supplies] ne {VDD VSS}} { disagree "the database's supplies are {$supplies}, not VDD and VSS" }
    if {$obstructions ne {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
        disagree "dve.lef obstructs {$obstructions}, not Metal1 to Metal5 and TopMetal1"
    }

    # Buses of the abstract, by bit
    set directions {}
    set indices {}
    dict for {port entry} [dict get $ports lef] {
        if {$port in $supplies} continue
        set base [port_base $port]
        dict set directions $base [lindex $entry 0]
        if {$base ne $port} { dict lappend indices $base [string range $port [string length $base]+1 end-1] }
    }
    set abstract {}
    dict for {base direction} $directions {
        set width 1
        if {[dict exists $indices $base]} {
            set bits [lsort -integer [dict get $indices $base]]
            set width [llength $bits]
            if {[lindex $bits 0] != 0 || [lindex $bits end] != $width - 1} {
                disagree "dve.lef bus $base has bits {$bits}"
            }
        }
        dict set abstract $base [list $direction $width]
    }

    # Liberty and netlists against the abstract
    foreach source {lib_slow lib_fast dve dve_pwr} {
        if {![dict exists $buses $source]} { dict set buses $source {} }
        set expected $abstract
        if {$source eq "dve_pwr"} {
            foreach supply $supplies { dict set expected $supply {bidirect 1} }
        }
        if {$source in {lib_slow lib_fast}} {
            foreach supply $supplies {
                if {[dict exists $buses $source $supply]} {
                    dict set expected $supply [dict get $buses $source $supply]
                } else {
                    disagree "$source has no supply pin $supply"
                }
            }
        }
        dict for {port entry} $expected {
            lassign $entry direction width
            set direction [string map {inout bidirect} $direction]
            if {![dict exists $buses $source $port]} {
                disagree "$source has no port $port"
            } elseif {[dict get $buses $source $port] ne [list $direction $width]} {
                disagree "$source port $port is {[dict get $buses $source $port]}, the abstract's {$direction $width}"
            }
        }
        dict for {port entry} [dict get $buses $source] {
            if {![dict exists $expected $port]} { disagree "$source port $port is not in the abstract" }
        }
    }
    foreach source {lib_slow lib_fast} {
        set left [expr {[dict exists $untimed $source] ? [lsort [dict get $untimed $source]] : {}}]
        if {$left ne [lsort $supplies]} { disagree "$source leaves {$left} untimed, not the supplies" }
    }

    # Resolved constraints
    foreach mode {func shift} {
        if {![dict exists $clocks $mode] || [dict get $clocks $mode] ne {clk pclk}} {
            disagree "dve_$mode.sdc does not read back with clk and pclk"
        }
    }

    # Model against flat timing, by port group
    set rows {}
    foreach corner {slow fast} {
        if {![dict exists $figures $corner]} {
            disagree "no port timing at $corner"
            continue
        }
        set groups {}
        dict for {port kinds} [dict get $figures $corner] {
            dict for {figure entry} $kinds {
                foreach source {model flat flat_derated} {
                    if {![dict exists $entry $source]} {
                        disagree "$port $figure at $corner has no $source figure"
                        dict set entry $source none
                    }
                }
                set model [dict get $entry model]
                set flat  [dict get $entry flat]
                set gated [expr {$figure ne "out_min"}]
                if {$gated && (($model eq "none") != ($flat eq "none"))} {
                    disagree "$port $figure at $corner: model $model, flat $flat"
                }
                set key [list [port_base $port] [dict get $entry clock] $figure]
                dict lappend groups $key [list $port $model $flat [dict get $entry flat_derated]]
            }
        }
        set keys {}
        foreach domain [lsort -unique [lmap key [dict keys $groups] { lrange $key 0 1 }]] {
            foreach figure {setup hold out_max out_min} {
                if {[dict exists $groups [list {*}$domain $figure]]} { lappend keys [list {*}$domain $figure] }
            }
        }
        foreach key $keys {
            lassign $key group clock figure
            set worst {model none flat none flat_derated none}
            set difference ""
            foreach bit [dict get $groups $key] {
                lassign $bit port model flat derated
                foreach source {model flat flat_derated} value [list $model $flat $derated] {
                    set old [dict get $worst $source]
                    if {$value eq "none"} continue
                    if {$old eq "none" || ($figure eq "out_min" ? $value < $old : $value > $old)} {
                        dict set worst $source $value
                    }
                }
                if {$model ne "none" && $flat ne "none"} {
                    set delta [expr {$model - $flat}]
                    if {$difference eq "" || abs($delta) > abs($difference)} { set difference $delta }
                    if {$figure ne "out_min" && abs($delta) > $tolerance} {
                        disagree "$port $figure at $corner: model [format %.3f $model], flat [format %.3f $flat]"
                    }
                }
            }
            lappend rows [list $corner $group $clock [llength [dict get $groups $key]] $figure \
                              {*}[dict values $worst] $difference]
        }
    }

    # Table
    set names {setup setup hold hold out_max "clock to out" out_min "earliest out"}
    set table [open $views/model_table.txt w]
    foreach channel [list stdout $table] {
        puts $channel "dve timing model against flat timing of the routed block, func mode"
        puts $channel "database    [file normalize [view_env DVE_DB]]"
        puts $channel "extraction  [file normalize [view_env DVE_PARASITICS]]"
        puts $channel "models      [file normalize $views]/dve_slow.lib, dve_fast.lib"
        puts $channel [format "tolerance   %.3f ns on setup, hold and clock to out" $tolerance]
        puts $channel ""
        puts $channel "Figures in ns, the worst bit of each group, from the clock port. Flat"
        puts $channel "timing has no driving cell on the clock ports, no derate and no clock"
        puts $channel "uncertainty, as the model; the 5% derated figure is shown beside it."
        puts $channel "The model has one clock-to-output arc, so its earliest output is not"
        puts $channel "held to flat timing."
        puts $channel ""
        puts $channel [format "%-6s %-12s %-5s %4s  %-13s %8s %8s %8s %9s" \
                           corner group clock bits figure model flat diff "flat 5%"]
        foreach row $rows {
            lassign $row corner group clock bits figure model flat derated difference
            set cells {}
            foreach value [list $model $flat $difference $derated] {
                if {$value in {none ""}} {
                    lappend cells -
                } else {
                    lappend cells [string map {-0.000 0.000} [format %.3f $value]]
                }
            }
            puts $channel [format "%-6s %-12s %-5s %4d  %-13s %8s %8s %8s %9s" \
                               $corner $group $clock $bits [dict get $names $figure] {*}$cells]
        }
        puts $channel ""
        if {[llength $failures]} {
            foreach failure $failures { puts $channel "FAIL $failure" }
            puts $channel "VIEWS FAIL ([llength $failures] disagreements)"
        } else {
            puts $channel "VIEWS PASS"
        }
    }
    close $table
    exit [expr {[llength $failures] ? 1 : 0}]
}
