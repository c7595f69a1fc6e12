# -----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups, their tie cells and the spare map
# -----------------------------------------------------------------------------

# Cells of a group, row by row from the bottom: kind, cell and count. The
# tie cells come last, since the pins they hold are counted off in order.
set spare_rows {
    {{flop  sg13g2_sdfrbpq_1 2}}
    {{gate  sg13g2_slgcp_1   1} {mux  sg13g2_mux2_1    2} {xor sg13g2_xor2_1 1}
     {buf   sg13g2_buf_4     2} {inv  sg13g2_inv_1     4} {diode sg13g2_antennanp 2}}
    {{nand  sg13g2_nand2_1   4} {nor  sg13g2_nor2_1    4} {aoi sg13g2_a21oi_1 2}
     {oai   sg13g2_o21ai_1   2} {tielo sg13g2_tielo    7}}
}

# Pins of a spare flop and gate that join the level's networks or the
# group's own nets; every other input is tied low
set spare_network_pins {
    sg13g2_sdfrbpq_1 {CLK local RESET_B reset SCE enable}
    sg13g2_slgcp_1   {CLK tree GCLK local GATE closing}
}

set spare_tie_fanout 8

proc spare_name {group kind index} {
    format "spare_g%02d_%s%d" $group $kind $index
}

# ---- Boxes ------------------------------------------------------------------

# Width of the widest row of a group, in database units
proc spare_box_width {} {
    global spare_rows
    set db    [ord::get_db]
    set width 0
    foreach row $spare_rows {
        set sum 0
        foreach entry $row {
            lassign $entry kind cell count
            incr sum [expr {$count * [[$db findMaster $cell] getWidth]}]
        }
        set width [expr {max($width, $sum)}]
    }
    return $width
}

# Rows of the core by their lower edge: {x_low x_high orientation} each
proc spare_row_table {} {
    set table [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend table [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $table
}

# The box of a group centred as near as the rows allow on x y (microns):
# {x_low y_low x_high y_high} in database units, and the orientation of each
# of its rows. The group takes as many whole rows as it has rows of cells,
# each row wide enough, and sits on the site grid.
proc spare_box {x y} {
    global spare_rows
    set block  [ord::get_db_block]
    set site   [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step   [$site getWidth]
    set height [$site getHeight]
    set width  [expr {int(ceil([spare_box_width] / double($step))) * $step}]
    set rows   [llength $spare_rows]
    set table  [spare_row_table]
    set want_x [ord::microns_to_dbu $x]
    set want_y [ord::microns_to_dbu $y]

    set best ""
    foreach y_low [lsort -integer [dict keys $table]] {
        set centre_y [expr {$y_low + $rows * $height / 2}]
        set error_y  [expr {abs($centre_y - $want_y)}]
        if {$best ne "" && $error_y >= [lindex $best 0]} continue

        # Span of x that every row of the box covers, and its orientations
        set span {}
        set orients {}
        for {set index 0} {$index < $rows} {incr index} {
            set level [expr {$y_low + $index * $height}]
            if {![dict exists $table $level]} {
                set span {}
                break
            }
            set found 0
            foreach segment [dict get $table $level] {
                lassign $segment x_low x_high orient
                set x_start [expr {$want_x - $width / 2}]
                set x_start [expr {$x_low + (($x_start - $x_low) / $step) * $step}]
                set x_start [expr {max($x_low, min($x_start, $x_high - $width))}]
                if {$x_start + $width <= $x_high && $x_start >= $x_low} {
                    lappend span $x_start
                    lappend orients $orient
                    set found 1
                    break
                }
            }
            if {!$found} {
                set span {}
                break
            }
        }
        if {[llength $span] != $rows || [llength [lsort -unique $span]] != 1} continue
        set x_start [lindex $span 0]
        set best [list $error_y [list $x_start $y_low [expr {$x_start + $width}] \
                                      [expr {$y_low + $rows * $height}]] $orients]
    }
    if {$best eq ""} {
        error "spares: no rows for a group at $x $y"
    }
    lrange $best 1 2
}

# ---- Floorplan --------------------------------------------------------------

# Each group's box is held free of function cells by a placement blockage,
# so that the function is placed around fixed places, until the spares go
# in after the placement repairs.
proc spare_reserve {centres} {
    set block [ord::get_db_block]
    foreach centre $centres {
        lassign [lindex [spare_box {*}$centre] 0] x1 y1 x2 y2
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    }
    puts "spares: [llength $centres] group boxes reserved"
}

# ---- Insertion --------------------------------------------------------------

# The net at the root of a tree of buffers and inverters that ends on net,
# and whether the net carries the root's value inverted
proc spare_root {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    list $net $inverted
}

# Nets that drive pin of the function's flops, by the root of their tree:
# a dict from each root's name to its nets. Nets that a tie drives, which
# hold the resets of flops without one, are left out, and so are nets that
# carry the root inverted.
proc spare_pin_trees {pin} {
    set trees [dict create]
    set seen  [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lassign [spare_root $net] root inverted
        if {$inverted} continue
        set tied 0
        foreach other [$root getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            dict lappend trees [$root getName] $net
        }
    }
    return $trees
}

# Leaves of a tree: {net x y loads} each, placed at the net's driver
proc spare_leaves {nets} {
    set leaves {}
    foreach net $nets {
        set driver ""
        set loads  0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq ""} {
            set bterm [lindex [$net getBTerms] 0]
            set box   [$bterm getBBox]
        } else {
            set box [$driver getBBox]
        }
        lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}] $loads]
    }
    return $leaves
}

# Joins iterm to the nearest leaf that drives fewer than fanout pins, and
# counts it there. The leaves are kept in the named variable.
proc spare_join_leaf {leaves_name iterm fanout} {
    upvar $leaves_name leaves
    set box [[$iterm getInst] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set index 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y loads
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$loads < $fanout && ($best < 0 || $distance < $nearest)} {
            set best    $index
            set nearest $distance
        }
        incr index
    }
    if {$best < 0} {
        error "spares: no leaf has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign [lindex $leaves $best] net leaf_x leaf_y loads
    $iterm connect $net
    lset leaves $best 3 [expr {$loads + 1}]
}

proc spare_net {name} {
    set block [ord::get_db_block]
    set net   [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Spare groups at the given centres (microns), in the boxes that the
# floorplan reserved. The flops are clocked by the group's gate. The gate's
# enable is the first flop's output, which reset clears and its tied input
# keeps at 0, so the gate stays closed until a metal change opens it. A tie
# on the enable would leave both flops unclocked, which the timer reports as
# unconstrained (run route-8). The flops' reset and scan enable are loads of
# the level's core reset net and scan enable net, which the repairs then
# buffer with them counted. The gate's clock pin joins the clock port's net,
# and the clock stage moves it to a leaf of the built tree.
proc spare_insert {centres clock_port enable_port} {
    global spare_rows spare_network_pins spare_tie_fanout
    set block  [ord::get_db_block]
    set db     [ord::get_db]

    # The core reset is the net that resets the most flops
    set reset ""
    dict for {root nets} [spare_pin_trees RESET_B] {
        set count 0
        foreach leaf [spare_leaves $nets] {
            incr count [lindex $leaf 3]
        }
        if {$reset eq "" || $count > $most} {
            set reset $root
            set most  $count
        }
    }
    set targets [dict create \
        tree   [[$block findBTerm $clock_port] getNet] \
        enable [[$block findBTerm $enable_port] getNet] \
        reset  [$block findNet $reset]]
    puts "spares: clock [[dict get $targets tree] getName],\
          scan enable [[dict get $targets enable] getName], reset $reset"

    # The reserved boxes are given back
    set boxes [lmap centre $centres { lindex [spare_box {*}$centre] 0 }]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
            odb::dbBlockage_destroy $blockage
        }
    }

    set group 0
    foreach centre $centres {
        lassign [spare_box {*}$centre] box orients
        lassign $box x_low y_low
        set height [expr {([lindex $box 3] - $y_low) / [llength $spare_rows]}]

        # Cells, row by row
        set cells {}
        set ties  {}
        set row_index 0
        foreach row $spare_rows {
            set x $x_low
            set y [expr {$y_low + $row_index * $height}]
            set orient [lindex $orients $row_index]
            foreach entry $row {
                lassign $entry kind cell count
                set master [$db findMaster $cell]
                for {set index 0} {$index < $count} {incr index} {
                    set inst [odb::dbInst_create $block $master [spare_name $group $kind $index]]
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    incr x [$master getWidth]
                    if {$kind eq "tielo"} {
                        lappend ties $inst
                    } else {
                        lappend cells $inst
                    }
                }
            }
            incr row_index
        }

        # The gate's output clocks the group's flops, and the first flop's
        # output holds the gate closed
        dict set targets local   [spare_net [format "spare_g%02d_clock" $group]]
        dict set targets closing [spare_net [format "spare_g%02d_closed" $group]]
        [[lindex $cells 0] findITerm Q] connect [dict get $targets closing]

        # Tied pins, counted off onto the ties in order
        set tied {}
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            set joined [expr {[dict exists $spare_network_pins $master]
                              ? [dict get $spare_network_pins $master] : {}}]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[dict exists $joined $pin]} {
                    $iterm connect [dict get $targets [dict get $joined $pin]]
                } elseif {[$iterm isInputSignal]} {
                    lappend tied $iterm
                }
            }
        }
        if {[llength $tied] > [llength $ties] * $spare_tie_fanout} {
            error "spares: [llength $tied] tied pins for [llength $ties] ties in group $group"
        }
        set index 0
        foreach tie $ties {
            set net [spare_net [format "spare_g%02d_low%d" $group $index]]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $tied [expr {$index * $spare_tie_fanout}] \
                                        [expr {($index + 1) * $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr index
        }

        # The flops and the gate keep their network pins free for the trees
        # and the repairs that buffer those nets; the rest are held
        foreach inst [concat $cells $ties] {
            if {![dict exists $spare_network_pins [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
        incr group
    }
    puts "spares: $group groups inserted"
}

# ---- Clock tree -------------------------------------------------------------

# The spare gates come off the clock while the tree is built, so that it is
# balanced for the function's registers alone. As tree sinks they drew it
# out to the far groups and spread the registers' arrivals from 484 to 725
# ps (runs route-10 and route-11).
proc spare_gates_detach {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_g\d+_gate\d+$} [$inst getName]]} {
            [$inst findITerm CLK] disconnect
            lappend gates $inst
        }
    }
    return $gates
}

# Each gate then joins the nearest leaf of the built tree that drives fewer
# than fanout pins, so that the leaf's count holds it. A leaf here drives
# flops and no buffer. The tree clocks a leaf of clock gates alone early,
# for the SRAMs behind them, and a spare gate on such a leaf clocked its
# flops 0.6 ns ahead of the partition's port registers (run route-17).
proc spare_gates_attach {gates leaf_pattern fanout} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match $leaf_pattern [$net getName]]} continue
        set sinks 0
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set inner 1
            } elseif {[string match sg13g2_*dfrb* $master]} {
                set sinks 1
            }
        }
        if {$sinks && !$inner} {
            lappend nets $net
        }
    }
    set leaves [spare_leaves $nets]
    foreach gate $gates {
        spare_join_leaf leaves [$gate findITerm CLK] $fanout
    }
    puts "spares: [llength $gates] spare gates on the leaves of $leaf_pattern"
}

# ---- Map --------------------------------------------------------------------

# One line a spare: name, cell, group, centre in microns, the pins on its
# group's tie nets and the pins on other nets
proc spare_write_map {file_name} {
    set block [ord::get_db_block]
    set file  [open $file_name w]
    puts $file [join {instance cell group x_um y_um tied networks} "\t"]
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g\d+_[a-z]+\d+$} [$inst getName]]} {
            dict set spares [$inst getName] $inst
        }
    }
    set count 0
    foreach name [lsort [dict keys $spares]] {
        set inst [dict get $spares $name]
        regexp {^spare_g(\d+)_} $name -> group
        set box  [$inst getBBox]
        set unit [expr {2.0 * [$block getDbUnitsPerMicron]}]
        set tied {}
        set networks {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set entry "[[$iterm getMTerm] getName]=[$net getName]"
            if {[regexp {^spare_g\d+_low\d+$} [$net getName]]} {
                lappend tied $entry
            } else {
                lappend networks $entry
            }
        }
        puts $file [join [list [$inst getName] [[$inst getMaster] getName] [scan $group %d] \
            [format %.3f [expr {([$box xMin] + [$box xMax]) / $unit}]] \
            [format %.3f [expr {([$box yMin] + [$box yMax]) / $unit}]] \
            [expr {[llength $tied] ? [join $tied] : "-"}] \
            [expr {[llength $networks] ? [join $networks] : "-"}]] "\t"]
        incr count
    }
    close $file
    puts "spares: $count spare cells mapped in $file_name"
}

# ---- Revision ties ----------------------------------------------------------

# Each bit of the revision field has a high and a low tie, with the bit's
# net on one of them. The pair is placed side by side in the row nearest the
# middle of the bit's loads, so that a metal change moves the bit by
# rewiring one short net. A fixed spare or pair already there pushes it east.
proc revision_place {pattern} {
    set block  [ord::get_db_block]
    set rows   [spare_row_table]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set step   [[[lindex [$block getRows] 0] getSite] getWidth]

    # Fixed cells that a pair must not overlap
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set pairs [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName] -> bit level]} {
            dict set pairs $bit $level $inst
        }
    }
    if {[dict size $pairs] == 0} {
        error "revision: no tie matches $pattern"
    }

    dict for {bit pair} $pairs {
        if {![dict exists $pair high] || ![dict exists $pair low]} {
            error "revision: bit $bit lacks a tie of its pair"
        }
        set high [dict get $pair high]
        set low  [dict get $pair low]

        # Middle of the loads of the tie that carries the bit
        set x 0
        set y 0
        set loads 0
        foreach tie [list $high $low] {
            foreach iterm [$tie getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {$load eq $iterm} continue
                    set box [[$load getInst] getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr loads
                }
            }
        }
        if {$loads == 0} {
            error "revision: bit $bit drives nothing"
        }
        set x [expr {$x / $loads}]
        set y [expr {$y / $loads}]

        # Nearest row, then east along it to a free stretch
        set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
        set best ""
        foreach y_low [dict keys $rows] {
            set distance [expr {abs($y_low + $height / 2 - $y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            foreach segment [dict get $rows $y_low] {
                lassign $segment x_low x_high orient
                if {$x_high - $x_low >= $width} {
                    set best [list $distance $y_low $x_low $x_high $orient]
                }
            }
        }
        lassign $best distance y_low x_low x_high orient
        set start [expr {$x_low + (max(0, $x - $x_low - $width / 2) / $step) * $step}]
        set start [expr {min($start, $x_high - $width)}]
        while 1 {
            set clear 1
            foreach box $taken {
                lassign $box x1 y1 x2 y2
                if {$start < $x2 && $start + $width > $x1 && $y_low < $y2 && $y_low + $height > $y1} {
                    set clear 0
                    break
                }
            }
            if {$clear} break
            incr start $step
            if {$start + $width > $x_high} {
                error "revision: no room for bit $bit in the row at $y_low"
            }
        }
        set place $start
        foreach tie [list $low $high] {
            $tie setOrient $orient
            $tie setLocation $place $y_low
            $tie setPlacementStatus FIRM
            $tie setDoNotTouch 1
            incr place [[$tie getMaster] getWidth]
        }
        lappend taken [list $start $y_low [expr {$start + $width}] [expr {$y_low + $height}]]
    }
    puts "revision: [dict size $pairs] tie pairs placed"
}
