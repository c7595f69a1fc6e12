# -----------------------------------------------------------------------------
# change_r13.tcl
# Release 1.3 metal change: pins moved on the routed top
# -----------------------------------------------------------------------------

set base   $::env(BASE_DIR)
set change $::env(CHANGE_DIR)
file mkdir $change

set_thread_count $::env(THREADS)

read_db $base/final.odb
set block [ord::get_db_block]

# ---- Pins moved -------------------------------------------------------------

# THRESHOLDS_CHANGED is built in spare group 3 beside the move output
# register, and the threshold table's write enable reaches it through a buffer
# of group 5, 240 um from its flop. The flag is the group's flop0, clocked
# through the group's gate held open by an inverter on its tie, and it joins
# scan chain 0 between the queue slots whose chain link it takes over. The
# gate's test enable leaves its tie for the nearest scan enable leaf with a
# load to spare (6 of 8), because every clock gate on a chain's clock path
# must pass the clock on scan_en, as the scan shift check requires.
#
# The flag is clocked through the spare gate 0.18 ns after the slot before
# it on the chain, whose Q reached the flag's SCD with 0.066 ns of hold at
# the fast corner. A spare buf_4 of the group in that link brings it to
# 0.105 ns, so the top keeps the hold margin of its base (0.103 ns).
#
#   r13_thr_write           = u_cmp.thr_we, buffered for the 600 um run west
#   r13_changed_none        = ~(r13_thresholds_changed | r13_thr_write)
#   r13_changed_seen        = changed_seen
#   r13_changed_next        = changed_seen & ~(head_end & word enable)
#   r13_word_low18          = head_end ? changed_seen : ROW[2] & ~head_end
#
# u_mlw._1462_ is head_end (the D of m_move_tlast), u_mlw._2111_ the word
# register's gate enable, move_go | status_go, and net66946 the D of status
# bit 18 in the base.

set chain_link u_mlw._0200_
set successor  {u_mlw.u_queue.g_row\[0\].slot\[58\]$_DFF_P_}

#   instance                                       pin    net
set moves [list \
    spare_g03_inv0                                 Y      r13_gate_open \
    spare_g03_gate0                                GATE   r13_gate_open \
    spare_g03_gate0                                SCE    scan_en_tree_0_110_net \
    spare_g03_flop0                                Q      r13_thresholds_changed \
    spare_g03_flop0                                D      r13_changed_next \
    spare_g03_buf0                                 A      $chain_link \
    spare_g03_buf0                                 X      r13_scan_link \
    spare_g03_flop0                                SCD    r13_scan_link \
    $successor                                     SCD    r13_thresholds_changed \
    spare_g05_buf0                                 A      u_cmp.thr_we \
    spare_g05_buf0                                 X      r13_thr_write \
    spare_g03_nor0                                 A      r13_thresholds_changed \
    spare_g03_nor0                                 B      r13_thr_write \
    spare_g03_nor0                                 Y      r13_changed_none \
    spare_g03_inv1                                 A      r13_changed_none \
    spare_g03_inv1                                 Y      r13_changed_seen \
    spare_g03_aoi1                                 A1     u_mlw._1462_ \
    spare_g03_aoi1                                 A2     u_mlw._2111_ \
    spare_g03_aoi1                                 B1     r13_changed_none \
    spare_g03_aoi1                                 Y      r13_changed_next \
    spare_g03_mux0                                 A0     net66946 \
    spare_g03_mux0                                 A1     r13_changed_seen \
    spare_g03_mux0                                 S      u_mlw._1462_ \
    spare_g03_mux0                                 X      r13_word_low18 \
    {u_mlw.word_low\[18\]$_DFF_PP0_}               D      r13_word_low18 \
    u_apb.u_bridge.u_revision.u_bit0_high          L_HI   u_apb.u_bridge.u_revision._08_ \
    u_apb.u_bridge.u_revision.u_bit0_low           L_LO   u_apb.u_bridge._030_ \
    u_apb.u_bridge.u_revision.u_bit1_low           L_LO   u_apb.u_bridge.u_revision._02_ \
    u_apb.u_bridge.u_revision.u_bit1_high          L_HI   u_apb.u_bridge._039_ \
]

# A pin that leaves a net touches it, and so does one that joins it. The
# logic spares and the tie nets are dont_touch, which the database enforces
# on their pins, so each is freed for its edit and kept again after it.
set touched [dict create]
foreach {name pin net_name} $moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change: no instance $name"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match r13_* $net_name]} {
            error "change: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set touched $net_name 1
}

# The group's closed-gate net has no pin left
set closed [$block findNet spare_g03_closed]
if {[llength [$closed getITerms]] != 0} {
    error "change: spare_g03_closed still has pins"
}
odb::dbNet_destroy $closed
dict unset touched spare_g03_closed

# ---- Checks of the edit -----------------------------------------------------

# Every touched net keeps one driver and at most 8 loads. The idle tie of a
# revision pair drives a net of its own with no load, as in the base.
foreach name [dict keys $touched] {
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
    if {$drivers != 1 || $loads > 8} {
        error "change: $name has $drivers drivers and $loads loads"
    }
    if {$loads == 0 && ![string match u_apb.u_bridge.u_revision._0* $name]} {
        error "change: $name has no load"
    }
}

set file [open $change/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

# Spares whose pins moved are in use from now on
set used {}
foreach {name pin net_name} $moves {
    if {[regexp {^spare_g\d+_[a-z]+\d+$} $name]} {
        lappend used $name
    }
}
set used [lsort -unique $used]
set file [open $change/spares_used.txt w]
puts $file [join $used "\n"]
close $file
puts "change: [expr {[llength $moves] / 3}] pins moved, [dict size $touched] nets touched"

# ---- Patched layout ---------------------------------------------------------

# The touched nets lose their wiring, and every other net keeps its own
foreach name [dict keys $touched] {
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
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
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
