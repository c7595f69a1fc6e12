# -----------------------------------------------------------------------------
# sram_lead.tcl
# SRAM clock pins moved up their tree on the global routes
# -----------------------------------------------------------------------------

source flow/orc_top/setup.tcl
set timing_corners {slow fast}
source flow/lib/libraries.tcl
source flow/lib/supplies.tcl
source flow/lib/stage_reports.tcl
source flow/lib/parasitics.tcl
read_db $build/5_1_global.odb
set ::clock_tree_built 1
read_constraints $sdc

source $platform/setRC.tcl
corner_estimates
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The trial writes to its own folder, never to the main flow's.
set build $::env(TRIAL_DIR)
file mkdir $build/reports
estimate_parasitics -global_routing

# ---- Taps -------------------------------------------------------------------

# Each SRAM clock pin is to arrive lead_aim earlier at the slow corner. Its
# new buffer is fed from the ancestor net of its leaf whose arrival, plus
# the buffer's own delay, comes nearest to that. Only a net with room under
# the kit's fanout limit is taken. Rising edges are compared, since the
# falling edge of clk also reaches every clock pin.
set lead_aim       0.50
set buffer_delay   0.15
set fanout_limit   8
set lead_cell      sg13g2_buf_8

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $lead_cell]

proc rise_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc input_loads {net} {
    llength [lmap iterm [[[ord::get_db_block] findNet $net] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
}

# Ancestor nets of a clock pin above its leaf, nearest first, each with the
# arrival at the load pin through which the path to the pin leaves it
proc tree_ancestors {pin} {
    set ancestors {}
    set load [get_pins $pin]
    while 1 {
        set net    [get_nets -of_objects $load]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        lappend ancestors [list [get_full_name $net] [get_property $load arrival_max_rise]]
        if {![llength $driver]} break
        set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $load] != 1} break
    }
    lrange $ancestors 1 end
}

set clock_pins [lmap pin [get_pins *.u_mem/A_CLK] { get_full_name $pin }]
set before     [dict create]
set ancestors  [dict create]
set taps       [dict create]
set taken      [dict create]
foreach pin $clock_pins {
    dict set before $pin [rise_arrival $pin]
    dict set ancestors $pin [tree_ancestors $pin]
    set best {}
    set index 0
    foreach ancestor [dict get $ancestors $pin] {
        lassign $ancestor net load_arrival
        set count [expr {[input_loads $net] + ([dict exists $taken $net] ? [dict get $taken $net] : 0)}]
        set lead  [expr {[dict get $before $pin] - $load_arrival - $buffer_delay}]
        if {$count < $fanout_limit && ($best eq "" || abs($lead - $lead_aim) < abs([lindex $best 1] - $lead_aim))} {
            set best [list $index $lead]
        }
        incr index
    }
    if {$best eq ""} {
        error "sram_lead: no net above $pin has room for a buffer"
    }
    lassign $best index lead
    set net [lindex [dict get $ancestors $pin] $index 0]
    dict set taps $pin $index
    dict incr taken $net
    puts [format "sram_lead: %-26s %.3f ns, tap %s, %.3f ns aimed" $pin [dict get $before $pin] $net $lead]
}

# ---- Buffers ----------------------------------------------------------------

# The SRAM pin leaves its leaf, and a leaf left with no load is removed. Its
# new buffer takes the leaf's place, or the pin's where the leaf stays.
global_route -start_incremental
set buffers [dict create]
set removed 0
foreach pin $clock_pins {
    lassign [split $pin /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set leaf  [$iterm getNet]
    set x [[$iterm getBBox] xMin]
    set y [[$iterm getBBox] yMin]
    $iterm disconnect

    set others [lmap load [$leaf getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {![llength $others]} {
        foreach driver [$leaf getITerms] {
            set leaf_inst [$driver getInst]
            lassign [$leaf_inst getLocation] x y
            odb::dbInst_destroy $leaf_inst
        }
        odb::dbNet_destroy $leaf
        incr removed
    }

    set name   sram_lead_[dict size $buffers]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet [lindex [dict get $ancestors $pin] [dict get $taps $pin] 0]]
    [$buffer findITerm X] connect $branch
    $iterm connect $branch
    dict set buffers $pin $buffer
}
puts "sram_lead: [dict size $buffers] buffers added, $removed leaves removed"

detailed_placement
check_placement -verbose -report_file_name $build/reports/lead_legality.rpt
global_route -end_incremental

# ---- Rounds -----------------------------------------------------------------

# The buffer's delay and its wire from the tap vary with the distance to the
# tap, so the leads are measured on the new global routes. A buffer whose
# lead falls more than lead_short under the aim is fed from the next net up
# that has room, for at most three rounds.
set lead_short 0.10
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set moves {}
    foreach pin $clock_pins {
        set lead [expr {[dict get $before $pin] - [rise_arrival $pin]}]
        if {$lead >= $lead_aim - $lead_short} continue
        set higher [expr {[dict get $taps $pin] + 1}]
        while {$higher < [llength [dict get $ancestors $pin]]
               && [input_loads [lindex [dict get $ancestors $pin] $higher 0]] >= $fanout_limit} {
            incr higher
        }
        if {$higher < [llength [dict get $ancestors $pin]]} {
            lappend moves $pin $higher
            puts [format "sram_lead: round %d, %s leads %.3f ns, tap moves to %s" $round $pin $lead \
                [lindex [dict get $ancestors $pin] $higher 0]]
        }
    }
    if {![llength $moves]} break

    global_route -start_incremental
    foreach {pin higher} $moves {
        set input [[dict get $buffers $pin] findITerm A]
        $input disconnect
        $input connect [$block findNet [lindex [dict get $ancestors $pin] $higher 0]]
        dict set taps $pin $higher
    }
    global_route -end_incremental
}
global_connect

# ---- Figures ----------------------------------------------------------------

estimate_parasitics -global_routing
foreach pin $clock_pins {
    set after [rise_arrival $pin]
    puts [format "sram_lead: %-26s %.3f ns at the slow corner, lead %.3f ns from %s" $pin $after \
        [expr {[dict get $before $pin] - $after}] [lindex [dict get $ancestors $pin] [dict get $taps $pin] 0]]
}

# Clock nets over the fanout limit, which the taps must not have made
set over 0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    set loads [llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]
    if {$loads > $fanout_limit} {
        puts "sram_lead: [$net getName] has $loads loads"
        incr over
    }
}
puts "sram_lead: $over of $clock_nets clock nets over $fanout_limit loads"

report_stage lead
write_db $build/5_1_global.odb
