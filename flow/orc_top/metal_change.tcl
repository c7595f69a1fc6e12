# -----------------------------------------------------------------------------
# metal_change.tcl
# Metal-only change: pins moved on the routed top
# -----------------------------------------------------------------------------

set base   $::env(BASE_DIR)
set change $::env(CHANGE_DIR)
file mkdir $change

set_thread_count $::env(THREADS)

read_db $base/final.odb
set block [ord::get_db_block]

# ---- Connections of the base ------------------------------------------------

proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [connections $net]
}

# ---- Edit -------------------------------------------------------------------

# The change's own script moves pins with metal_move and may do nothing that
# alters a cell. A net that does not exist is made. The logic spares and the
# tie nets are dont_touch, which the database enforces on their pins, so
# each is freed for its edit and kept again after it.
proc metal_move {name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change: $name has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
}

source $::env(EDIT)

# ---- Touched nets -----------------------------------------------------------

# A pin that leaves a net touches it, and so does one that joins it. A
# touched net left without pins is removed, and its wiring with it.
set touched {}
set removed {}
set moved_pins {}
foreach net [$block getNets] {
    set name [$net getName]
    set pins [connections $net]
    set old_pins [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    if {$pins eq $old_pins} continue
    foreach pin [concat $pins $old_pins] {
        if {($pin in $pins) != ($pin in $old_pins)} {
            lappend moved_pins $pin
        }
    }
    if {[llength $pins] == 0} {
        odb::dbNet_destroy $net
        lappend removed $name
    } else {
        lappend touched $name
    }
}
foreach name [dict keys $before] {
    if {[$block findNet $name] eq "NULL" && $name ni $removed} {
        error "change: the edit removed $name, which still had pins"
    }
}
if {[llength $touched] == 0} {
    error "change: the edit touches no net"
}

# Every touched net keeps one driver. One that would pass 8 loads must be
# driven through a spare buffer, unless it had as many in the base. A net
# without loads is allowed, as the idle tie of a revision pair drives one.
foreach name $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    set old_loads [expr {[dict exists $before $name] ? [llength [dict get $before $name]] - 1 : 0}]
    if {$drivers != 1 || ($loads > 8 && $loads > $old_loads)} {
        error "change: $name has $drivers drivers and $loads loads"
    }
    if {$loads == 0} {
        puts "change: $name has no load"
    }
}

set touched [lsort $touched]
set file [open $change/touched_nets.txt w]
puts $file [join $touched "\n"]
close $file

# Spares whose pins moved are in use from now on
set used {}
foreach pin $moved_pins {
    set name [lindex [split $pin /] 0]
    if {[regexp {^spare_g\d+_[a-z]+\d+$} $name]} {
        lappend used $name
    }
}
set used [lsort -unique $used]
set file [open $change/spares_used.txt w]
puts $file [join $used "\n"]
close $file
puts "change: [llength [lsort -unique $moved_pins]] pins moved, [llength $touched] nets touched,\
    [llength $removed] removed ([join $removed]), [llength $used] spares used"

# ---- Patched layout ---------------------------------------------------------

# The touched nets lose their wiring, and every other net keeps its own
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $change/patched.def

# ---- Held layout for the router ---------------------------------------------

# The router moves wires of routed nets to make way for new ones, whatever
# their wire type, so the scratch session sees every other net's wiring as
# special wiring, which it never moves. Each wire becomes the same boxes and
# vias of a special wire.
#
# A special wire has no non-default rule, so the clock nets' wider spacing
# would be lost and new wires could run beside a clock trunk at the plain
# spacing. In the held copy each run of a clock net that is 1 um or longer
# is drawn wider across its length by the extra spacing of its rule, and the
# router keeps its plain spacing from that.
proc extra_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}

set shape    [odb::dbShape]
set shapes   [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            # A special wire is written as a path, which needs one even side.
            # The router's patches can be odd both ways, and such a box is
            # held one grid step (5 nm) wider, in this copy only.
            set x_min [$shape xMin]
            set y_min [$shape yMin]
            set x_max [$shape xMax]
            set y_max [$shape yMax]
            if {[$shape getDX] % 2 && [$shape getDY] % 2} {
                incr x_max 5
            }
            set extra [extra_spacing $net [$shape getTechLayer]]
            if {$extra > 0 && max([$shape getDX], [$shape getDY]) >= 1000} {
                if {[$shape getDX] > [$shape getDY]} {
                    incr y_min -$extra
                    incr y_max $extra
                } else {
                    incr x_min -$extra
                    incr x_max $extra
                }
            }
            odb::dbSBox_create $special [$shape getTechLayer] $x_min $y_min $x_max $y_max NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
write_def $change/held.def
puts "change: $held nets held as special wiring"
