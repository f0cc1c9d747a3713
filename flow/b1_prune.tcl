# Mooring-QP revision B1: a net's wiring less the branch that led to a pin it lost

# Records of a wire in the decoder's order: {path LAYER TYPE RULE}, {point X Y EXT}, {via VIA KIND},
# {rect DX1 DY1 DX2 DY2}, {iterm ITERM} and {bterm BTERM}. A junction is written as a path of its own that
# starts at the junction's point, which the decoder gives as its first point. The decoder gives a patch's
# offsets only by reference, so they are read from the wire's data, where a patch (odb's opcode 14) holds
# them in its own entry and the three after it.
proc b1_wire_records {net} {
    set wire [$net getWire]
    set records {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_JUNCTION} {
            lappend records [list path [$decoder getLayer] [$decoder getWireType] NULL]
        } elseif {$code == $odb::dbWireDecoder_RULE} {
            lset records end 3 [$decoder getRule]
        } elseif {$code == $odb::dbWireDecoder_POINT} {
            lappend records [list point {*}[$decoder getPoint] ""]
        } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
            lappend records [list point {*}[$decoder getPoint_ext]]
        } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
            lappend records [list via [$decoder getTechVia] tech]
        } elseif {$code == $odb::dbWireDecoder_VIA} {
            lappend records [list via [$decoder getVia] block]
        } elseif {$code == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            if {([$wire getOpcode $index] & 31) != 14} {
                utl::error FLW 328 "revision B1: unread patch in the wire of [$net getName]"
            }
            lappend records [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        } elseif {$code == $odb::dbWireDecoder_ITERM} {
            lappend records [list iterm [$decoder getITerm]]
        } elseif {$code == $odb::dbWireDecoder_BTERM} {
            lappend records [list bterm [$decoder getBTerm]]
        } else {
            utl::error FLW 328 "revision B1: the wire of [$net getName] holds a short, virtual wire or property"
        }
    }
    return $records
}

proc b1_box_overlap {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

# Shapes of a pin, as {layer x1 y1 x2 y2}
proc b1_pin_shapes {term} {
    set shapes {}
    if {[string match *dbITerm* $term]} {
        foreach pair [$term getGeometries] {
            lassign $pair layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    } else {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc b1_term_name {term} {
    if {[string match *dbITerm* $term]} {
        return "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return [$term getName]
}

# The cut layer of a via, which names it in the counts
proc b1_via_cut {via} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            return [$layer getName]
        }
    }
    return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

# The point of a segment's centre line nearest a point
proc b1_along {piece x y} {
    lassign [dict get $piece from] x0 y0
    lassign [dict get $piece to] x1 y1
    if {$y0 == $y1 && $x0 != $x1} {
        return [list [expr {max(min($x, max($x0, $x1)), min($x0, $x1))}] $y0]
    }
    return [list $x0 [expr {max(min($y, max($y0, $y1)), min($y0, $y1))}]]
}

proc b1_edge {a b} {
    upvar edges edges adjacent adjacent
    set id [llength $edges]
    lappend edges [list $a $b]
    dict lappend adjacent $a $id
    dict lappend adjacent $b $id
    return $id
}

# Plan of the prune of a net whose pins in lost have left it
# The wire becomes a graph of points: every segment joins its ends and every point on it where another
# piece or a pin meets it, and every via joins its two layers. Points are peeled from the pins that left,
# one end at a time, until a point meets a pin that stays or holds two pieces that stay. A segment that
# keeps part of its length is cut back to its last point that stays. A patch goes when no piece that
# stays meets it. The plan gives each piece's fate, the shapes removed and cut back, the layers on which
# what stays would still lie on a pin that left (over), and the pins that stay but would no longer be
# joined to the others (apart).
proc b1_prune_plan {net lost} {
    set records [b1_wire_records $net]
    set pieces [dict create]
    set layer NULL
    set last {}
    set index -1
    foreach record $records {
        incr index
        switch [lindex $record 0] {
            path {
                lassign $record kind layer type rule
                set width [expr {$rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]}]
                set last {}
            }
            point {
                lassign $record kind x y ext
                if {[llength $last]} {
                    lassign $last x0 y0 ext0
                    set half [expr {$width / 2}]
                    set start [expr {$ext0 eq "" ? $half : $ext0}]
                    set end [expr {$ext eq "" ? $half : $ext}]
                    if {$y0 == $y} {
                        set box [list [expr {min($x0 - $start, $x - $end)}] [expr {$y - $half}] \
                            [expr {max($x0 + $start, $x + $end)}] [expr {$y + $half}]]
                    } elseif {$x0 == $x} {
                        set box [list [expr {$x - $half}] [expr {min($y0 - $start, $y - $end)}] \
                            [expr {$x + $half}] [expr {max($y0 + $start, $y + $end)}]]
                    } else {
                        utl::error FLW 328 "revision B1: [$net getName] has a diagonal segment"
                    }
                    dict set pieces $index [dict create kind segment layer [$layer getName] from $last \
                        to [list $x $y $ext] box $box half $half]
                }
                set last [list $x $y $ext]
            }
            via {
                lassign $record kind via
                lassign $last x y
                set boxes {}
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer ne "NULL" && [$box_layer getType] ne "CUT"} {
                        dict lappend boxes [$box_layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                dict set pieces $index [dict create kind via via $via bottom $bottom top $top point [list $x $y] \
                    boxes $boxes cut [b1_via_cut $via]]
                set layer [expr {[$layer getName] eq $bottom ? [$via getTopLayer] : [$via getBottomLayer]}]
                set last [list $x $y ""]
            }
            rect {
                lassign $record kind dx1 dy1 dx2 dy2
                lassign $last x y
                dict set pieces $index [dict create kind rect layer [$layer getName] \
                    box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
            }
        }
    }

    # Points of the graph, each with its footprint on its layer
    set footprints [dict create]
    dict for {index piece} $pieces {
        if {[dict get $piece kind] eq "segment"} {
            set half [dict get $piece half]
            foreach end {from to} {
                lassign [dict get $piece $end] x y
                dict lappend footprints [list [dict get $piece layer] $x $y] \
                    [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            }
        } elseif {[dict get $piece kind] eq "via"} {
            lassign [dict get $piece point] x y
            foreach side {bottom top} {
                set name [dict get $piece $side]
                foreach box [dict get [dict get $piece boxes] $name] {
                    dict lappend footprints [list $name $x $y] $box
                }
            }
        }
    }

    # Pins, both those that stay and those that left
    set stays [dict create]
    set left [dict create]
    set lost_shapes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        dict set stays $term [b1_pin_shapes $term]
    }
    foreach term $lost {
        dict set left $term [b1_pin_shapes $term]
        lappend lost_shapes {*}[dict get $left $term]
    }

    # Points where something meets a segment between its ends: the projection of a point whose footprint
    # touches it, the crossing of two segments, and the middle of a pin's overlap
    set marks [dict create]
    set anchored [dict create]
    set start {}
    set touches {}
    dict for {index piece} $pieces {
        if {[dict get $piece kind] ne "segment"} {
            continue
        }
        set name [dict get $piece layer]
        set box [dict get $piece box]
        dict for {key boxes} $footprints {
            lassign $key point_layer x y
            if {$point_layer ne $name} {
                continue
            }
            foreach footprint $boxes {
                if {[b1_box_overlap $footprint $box]} {
                    set on [b1_along $piece $x $y]
                    dict lappend marks $index $on
                    if {$on ne [list $x $y]} {
                        lappend touches [list $key [list $name {*}$on]]
                    }
                    break
                }
            }
        }
        dict for {other piece_other} $pieces {
            if {$other <= $index || [dict get $piece_other kind] ne "segment" || [dict get $piece_other layer] ne $name} {
                continue
            }
            lassign [dict get $piece from] ax ay
            lassign [dict get $piece to] bx by
            lassign [dict get $piece_other from] cx cy
            lassign [dict get $piece_other to] dx dy
            if {$ay == $by && $cx == $dx && min($ax, $bx) <= $cx && $cx <= max($ax, $bx) &&
                    min($cy, $dy) <= $ay && $ay <= max($cy, $dy)} {
                dict lappend marks $index [list $cx $ay]
                dict lappend marks $other [list $cx $ay]
            } elseif {$ax == $bx && $cy == $dy && min($cx, $dx) <= $ax && $ax <= max($cx, $dx) &&
                    min($ay, $by) <= $cy && $cy <= max($ay, $by)} {
                dict lappend marks $index [list $ax $cy]
                dict lappend marks $other [list $ax $cy]
            }
        }
        foreach pins [list $stays $left] mark {1 0} {
            dict for {term shapes} $pins {
                foreach shape $shapes {
                    lassign $shape pin_layer x1 y1 x2 y2
                    if {$pin_layer eq $name && [b1_box_overlap [lrange $shape 1 4] $box]} {
                        set x [expr {(max($x1, [lindex $box 0]) + min($x2, [lindex $box 2])) / 2}]
                        set y [expr {(max($y1, [lindex $box 1]) + min($y2, [lindex $box 3])) / 2}]
                        set on [b1_along $piece $x $y]
                        dict lappend marks $index $on
                        if {$mark} {
                            dict lappend anchored [list $name {*}$on] $term
                        } else {
                            lappend start [list $name {*}$on]
                        }
                    }
                }
            }
        }
    }

    # Edges: each segment split at its marks, each via, and each touch of a point on a segment
    set edges {}
    set adjacent [dict create]
    set spans [dict create]
    dict for {index piece} $pieces {
        set kind [dict get $piece kind]
        if {$kind eq "segment"} {
            set name [dict get $piece layer]
            set points [list [lrange [dict get $piece from] 0 1] [lrange [dict get $piece to] 0 1]]
            if {[dict exists $marks $index]} {
                lappend points {*}[dict get $marks $index]
            }
            lassign [dict get $piece from] x0 y0
            lassign [dict get $piece to] x1 y1
            set axis [expr {$y0 == $y1 && $x0 != $x1 ? 0 : 1}]
            set points [lsort -unique -integer -index $axis [lsort -unique $points]]
            set span {}
            for {set i 1} {$i < [llength $points]} {incr i} {
                set a [lindex $points [expr {$i - 1}]]
                set b [lindex $points $i]
                lappend span [list [b1_edge [list $name {*}$a] [list $name {*}$b]] $a $b]
            }
            if {[llength $points] == 1} {
                set point [list $name {*}[lindex $points 0]]
                lappend span [list [b1_edge $point $point] [lindex $points 0] [lindex $points 0]]
            }
            dict set spans $index $span
        } elseif {$kind eq "via"} {
            lassign [dict get $piece point] x y
            dict set spans $index [list [list [b1_edge [list [dict get $piece bottom] $x $y] \
                [list [dict get $piece top] $x $y]]]]
        }
    }
    foreach touch $touches {
        b1_edge {*}$touch
    }

    # Points whose footprint meets a pin
    dict for {key boxes} $footprints {
        lassign $key name
        foreach pins [list $stays $left] mark {1 0} {
            dict for {term shapes} $pins {
                foreach shape $shapes {
                    foreach footprint $boxes {
                        if {[lindex $shape 0] eq $name && [b1_box_overlap [lrange $shape 1 4] $footprint]} {
                            if {$mark} {
                                dict lappend anchored $key $term
                            } else {
                                lappend start $key
                            }
                        }
                    }
                }
            }
        }
    }
    # Peel from the pins that left
    set dead [dict create]
    set gone [dict create]
    set queue [lsort -unique $start]
    while {[llength $queue]} {
        set key [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $gone $key] || [dict exists $anchored $key]} {
            continue
        }
        set alive {}
        if {![dict exists $adjacent $key]} {
            continue
        }
        foreach id [dict get $adjacent $key] {
            if {![dict exists $dead $id]} {
                lappend alive $id
            }
        }
        set alive [lsort -unique $alive]
        if {[llength $alive] > 1} {
            continue
        }
        dict set gone $key 1
        foreach id $alive {
            dict set dead $id 1
            foreach end [lindex $edges $id] {
                if {$end ne $key} {
                    lappend queue $end
                }
            }
        }
    }

    # The pins that stay must still be joined by what stays, or else the wire ran through the pin that
    # left. A pin's own metal joins the points on it.
    set group [dict create]
    set pins_met {}
    dict for {key terms} $anchored {
        foreach term $terms {
            lappend pins_met $term
        }
    }
    set pins_met [lsort -unique $pins_met]
    set reached [dict create]
    if {[llength $pins_met]} {
        set first [lindex $pins_met 0]
        dict set reached $first 1
        set queue {}
        dict for {key terms} $anchored {
            if {$first in $terms} {
                lappend queue $key
            }
        }
        while {[llength $queue]} {
            set key [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $group $key] || [dict exists $gone $key]} {
                continue
            }
            dict set group $key 1
            if {[dict exists $anchored $key]} {
                foreach term [dict get $anchored $key] {
                    if {![dict exists $reached $term]} {
                        dict set reached $term 1
                        dict for {other terms} $anchored {
                            if {$term in $terms} {
                                lappend queue $other
                            }
                        }
                    }
                }
            }
            if {[dict exists $adjacent $key]} {
                foreach id [dict get $adjacent $key] {
                    if {![dict exists $dead $id]} {
                        lappend queue {*}[lindex $edges $id]
                    }
                }
            }
        }
    }
    set apart {}
    foreach term $pins_met {
        if {![dict exists $reached $term]} {
            lappend apart [b1_term_name $term]
        }
    }

    # Fate of each piece
    set fates [dict create]
    set kept_boxes {}
    set removed {}
    set cut_back {}
    dict for {index piece} $pieces {
        set kind [dict get $piece kind]
        if {$kind eq "rect"} {
            continue
        }
        set span [dict get $spans $index]
        set alive {}
        foreach edge $span {
            if {![dict exists $dead [lindex $edge 0]]} {
                lappend alive $edge
            }
        }
        if {[llength $alive] == [llength $span]} {
            dict set fates $index kept
            if {$kind eq "segment"} {
                lappend kept_boxes [list [dict get $piece layer] {*}[dict get $piece box]]
            } else {
                dict for {name boxes} [dict get $piece boxes] {
                    foreach box $boxes {
                        lappend kept_boxes [list $name {*}$box]
                    }
                }
            }
            continue
        }
        if {![llength $alive]} {
            dict set fates $index removed
            if {$kind eq "segment"} {
                lappend removed [list [dict get $piece layer] segment {*}[dict get $piece box]]
            } else {
                lappend removed [list [dict get $piece cut] via {*}[dict get $piece point] \
                    [dict get $piece bottom] [dict get $piece top] [[dict get $piece via] getName]]
            }
            continue
        }
        # A segment cut back keeps the run of its edges that stay, which must be one run
        set first [lsearch -exact $span [lindex $alive 0]]
        if {[lrange $span $first [expr {$first + [llength $alive] - 1}]] ne $alive} {
            utl::error FLW 328 "revision B1: the prune of [$net getName] would split a segment in two"
        }
        set low [lindex $alive 0 1]
        set high [lindex $alive end 2]
        lassign [dict get $piece from] x0 y0 ext0
        lassign [dict get $piece to] x1 y1 ext1
        if {[lindex $span 0 1] ne [list $x0 $y0]} {
            lassign [list $high $low] low high
        }
        set new_from [expr {$low eq [list $x0 $y0] ? [list $x0 $y0 $ext0] : [list {*}$low ""]}]
        set new_to [expr {$high eq [list $x1 $y1] ? [list $x1 $y1 $ext1] : [list {*}$high ""]}]
        set half [dict get $piece half]
        lassign $new_from fx fy fe
        lassign $new_to tx ty te
        set fe [expr {$fe eq "" ? $half : $fe}]
        set te [expr {$te eq "" ? $half : $te}]
        if {$fy == $ty} {
            set box [list [expr {min($fx - $fe, $tx - $te)}] [expr {$fy - $half}] [expr {max($fx + $fe, $tx + $te)}] \
                [expr {$fy + $half}]]
        } else {
            set box [list [expr {$fx - $half}] [expr {min($fy - $fe, $ty - $te)}] [expr {$fx + $half}] \
                [expr {max($fy + $fe, $ty + $te)}]]
        }
        dict set fates $index [list cut $new_from $new_to]
        lappend kept_boxes [list [dict get $piece layer] {*}$box]
        lappend cut_back [list [dict get $piece layer] segment {*}[dict get $piece box] {*}$box]
    }
    dict for {index piece} $pieces {
        if {[dict get $piece kind] ne "rect"} {
            continue
        }
        set name [dict get $piece layer]
        set met 0
        set kept 0
        dict for {other piece_other} $pieces {
            if {$other == $index} {
                continue
            }
            set boxes {}
            if {[dict get $piece_other kind] eq "segment" && [dict get $piece_other layer] eq $name} {
                set boxes [list [dict get $piece_other box]]
            } elseif {[dict get $piece_other kind] eq "via" && [dict exists [dict get $piece_other boxes] $name]} {
                set boxes [dict get [dict get $piece_other boxes] $name]
            }
            foreach box $boxes {
                if {[b1_box_overlap $box [dict get $piece box]]} {
                    set met 1
                }
            }
        }
        foreach shape $kept_boxes {
            if {[lindex $shape 0] eq $name && [b1_box_overlap [lrange $shape 1 4] [dict get $piece box]]} {
                set kept 1
            }
        }
        if {$met && !$kept} {
            dict set fates $index removed
            lappend removed [list $name patch {*}[dict get $piece box]]
        } else {
            dict set fates $index kept
            lappend kept_boxes [list $name {*}[dict get $piece box]]
        }
    }

    # Kept wiring over a pin that left would short the pin's new net
    set over {}
    foreach shape $kept_boxes {
        foreach pin $lost_shapes {
            if {[lindex $shape 0] eq [lindex $pin 0] && [b1_box_overlap [lrange $shape 1 4] [lrange $pin 1 4]]} {
                lappend over [lindex $shape 0]
            }
        }
    }

    # Counts by layer; a via counts on its cut layer
    set counts [dict create]
    dict for {index piece} $pieces {
        set name [expr {[dict get $piece kind] eq "via" ? [dict get $piece cut] : [dict get $piece layer]}]
        set fate [lindex [dict get $fates $index] 0]
        dict incr counts "$name $fate"
    }
    return [dict create records $records fates $fates removed $removed cut_back $cut_back counts $counts \
        over [lsort -unique $over] apart $apart pieces $pieces]
}

# Shapes above the change's layers that the prune would remove or cut back, as a count per layer
proc b1_prune_outside {plan} {
    global b1_layers
    set outside [dict create]
    foreach shape [concat [dict get $plan removed] [dict get $plan cut_back]] {
        lassign $shape name kind
        if {$kind eq "via" ? [lindex $shape 4] ni $b1_layers || [lindex $shape 5] ni $b1_layers : $name ni $b1_layers} {
            dict incr outside $name
        }
    }
    return [lsort -stride 2 $outside]
}

# A new path of the rewritten wire at a point {x y ext}
proc b1_open {point} {
    upvar encoder encoder layer layer type type rule rule
    if {$rule ne "NULL"} {
        $encoder newPath $layer $type $rule
    } else {
        $encoder newPath $layer $type
    }
    lassign $point x y ext
    if {$ext eq ""} {
        $encoder addPoint $x $y
    } else {
        $encoder addPoint $x $y $ext
    }
}

# The wire written again from its records, without the pieces that go and with the cut-back segments
# shortened. A path is opened only where a piece that stays needs it, so that a path whose pieces all stay
# is written exactly as before.
proc b1_prune_write {net plan} {
    set fates [dict get $plan fates]
    if {"kept" ni [dict values $fates] && ![llength [dict get $plan cut_back]]} {
        odb::dbWire_destroy [$net getWire]
        return
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    set position {}
    set open 0
    set index -1
    foreach record [dict get $plan records] {
        incr index
        switch [lindex $record 0] {
            path {
                lassign $record kind layer type rule
                set position {}
                set open 0
            }
            point {
                set point [lrange $record 1 3]
                if {![llength $position]} {
                    set position $point
                    continue
                }
                set fate [dict get $fates $index]
                if {$fate eq "removed"} {
                    set open 0
                } elseif {$fate eq "kept"} {
                    if {!$open} {
                        b1_open $position
                    }
                    lassign $point x y ext
                    if {$ext eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                    set open 1
                } else {
                    lassign $fate kind from to
                    if {$from ne $position || !$open} {
                        b1_open $from
                    }
                    lassign $to x y ext
                    if {$ext eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                    set open [expr {$to eq $point}]
                }
                set position $point
            }
            via {
                lassign $record kind via via_kind
                if {[dict get $fates $index] eq "kept"} {
                    if {!$open} {
                        b1_open $position
                    }
                    if {$via_kind eq "tech"} {
                        $encoder addTechVia $via
                    } else {
                        $encoder addVia $via
                    }
                    set open 1
                } else {
                    set open 0
                }
                set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] \
                    : [$via getBottomLayer]}]
                set position [list {*}[lrange $position 0 1] ""]
            }
            rect {
                if {[dict get $fates $index] eq "kept"} {
                    if {!$open} {
                        b1_open $position
                        set open 1
                    }
                    $encoder addRect {*}[lrange $record 1 4]
                }
            }
            iterm {
                if {$open} {
                    $encoder addITerm [lindex $record 1]
                }
            }
            bterm {
                if {$open} {
                    $encoder addBTerm [lindex $record 1]
                }
            }
        }
    }
    $encoder end
}
