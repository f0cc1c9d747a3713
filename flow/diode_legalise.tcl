# Antenna diodes in the stages after detailed routing, once the repairs' new cells are legal.
# A diode takes free sites where there are any within reach (place_macro_diodes free_first); where there are
# none, as for a wire buffer at the crowded west edge in the first route repair pass, it overlaps other
# cells, and only those cells move, so that the stage routes their nets again. Every other placed cell is
# held while the placer legalises. The placer keeps the site grid of its last run, and without this run
# the filler placement that follows put fill over the new diodes (DPL-0005, four overlaps).
proc place_diodes_after_route {} {
    set block [ord::get_db_block]
    set diodes [place_macro_diodes macro_diode free_first]
    if {[llength $diodes] == 0} {
        return
    }
    set boxes {}
    foreach diode $diodes {
        lappend boxes [$diode getBBox]
    }
    set held {}
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        set overlapped 0
        foreach diode_box $boxes {
            if {[$box xMin] < [$diode_box xMax] && [$diode_box xMin] < [$box xMax] &&
                [$box yMin] < [$diode_box yMax] && [$diode_box yMin] < [$box yMax]} {
                set overlapped 1
                break
            }
        }
        if {$overlapped} {
            incr moved
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 426 "$moved cells under new antenna diodes legalised again, every other cell held"
}
