# Reach of a mutation in the upper adders of cycle B, by a SAT query over the engine's netlist
proc finish {verdict} {
    puts "adder-reach: $verdict"
    exit [expr {[string match PASS* $verdict] ? 0 : 1}]
}

proc hex {bits} {
    set bits [string repeat 0 [expr {(4 - [string length $bits] % 4) % 4}]]$bits
    set digits ""
    foreach {a b c d} [split $bits ""] {
        append digits [format %x [expr {8 * $a + 4 * $b + 2 * $c + $d}]]
    }
    return 0x$digits
}

proc lanes {bits} {
    set width [string length $bits]
    set words {}
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend words [hex [string range $bits [expr {$width - 16 * $lane - 16}] [expr {$width - 16 * $lane - 1}]]]
    }
    return [join $words " "]
}

set rtl $::env(ADDER_REACH_RTL)
set true_rtl $::env(ADDER_REACH_TRUE_RTL)
set work $::env(ADDER_REACH_DIR)
set timeout $::env(ADDER_REACH_TIMEOUT)
set accumulator $::env(ADDER_REACH_ACCUMULATOR)
set harness [file join [file dirname [info script]] adder_reach_beat.sv]

# Mutated engine, then the harness with the unchanged adder
set engine_files {}
foreach name {qp_compress_3to2 qp_compress_4to2 qp_prefix_adder qp_booth_multiplier qp_mac_lane qp_mac_engine} {
    lappend engine_files $rtl/$name.sv
}
if {[catch {
    yosys read_slang -j 1 --top qp_mac_engine {*}$engine_files
    yosys read_slang -j 1 --top adder_reach_beat $true_rtl/qp_prefix_adder.sv $harness
    yosys hierarchy -top adder_reach_beat
    yosys proc
    yosys flatten
} message]} {
    finish "FAIL the engine and harness were not read: $message"
}

# Harness ties
if {[catch {
    yosys cd adder_reach_beat
    yosys connect -set level4_sum u_engine.level4_sum
    yosys connect -set level4_carry u_engine.level4_carry
    yosys connect -set {built_sum[13:0]} {u_engine.g_upper[0].u_adder.sum}
    yosys connect -set {built_sum[27:14]} {u_engine.g_upper[1].u_adder.sum}
    yosys cd ..
} message]} {
    finish "FAIL the harness was not tied to the engine: $message"
}

yosys delete t:\$scopeinfo
yosys memory
yosys async2sync
yosys opt -fast

# With a free accumulator every cycle B sees any 40-bit value there, which is a wider question than the rows ask.
switch -- $accumulator {
    row {}
    free {
        yosys expose -input w:u_engine.accumulator
    }
    default {
        finish "FAIL ADDER_REACH_ACCUMULATOR is '$accumulator', not row or free"
    }
}

# Rows as the sequencer issues them
# The row is issued in step 1, so its beats are in cycle A in steps 5 and 6 and in cycle B in steps 6 and 7.
# The registers start at zero, and every other input is free in every step, so the operand registers can take
# any value through p_read_data before the beats use them.
set steps 7
set shown {level4_sum level4_carry u_engine.accumulator built_sum true_sum matrix_data u_engine.init_value
           u_engine.a_valid}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend shown "u_engine.g_lane\[$lane\].u_lane.operand"
}
set show_options {}
foreach signal $shown {
    lappend show_options -show $signal
}

set times {}
foreach {row beats} {one-beat {{1 1}} two-beat {{1 0} {0 1}}} {
    set constraints [list -set reset_n 1]
    for {set step 1} {$step <= $steps} {incr step} {
        if {$step <= [llength $beats]} {
            lassign [lindex $beats [expr {$step - 1}]] first last
            lappend constraints -set-at $step mac_issue 1 -set-at $step mac_first $first -set-at $step mac_last $last
        } else {
            lappend constraints -set-at $step mac_issue 0
        }
    }

    # Proof
    set start [clock milliseconds]
    if {[catch {
        yosys tee -o $work/$row.txt sat -seq $steps -set-init-zero -timeout $timeout -prove sum_differs 0 \
            {*}$constraints {*}$show_options
    } message]} {
        finish "FAIL the $row query did not run: $message"
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000}]
    set file [open $work/$row.txt]
    set text [read $file]
    close $file

    if {[string match "*TIMEOUT!*" $text]} {
        finish "FAIL UNDECIDED the $row query timed out after $timeout s, see $work/$row.txt"
    }
    if {[string match "*SAT proof finished - no model found: SUCCESS!*" $text]} {
        # The constraints must let the row's last beat reach cycle B, or the proof would hold vacuously.
        set last_beat [expr {5 + [llength $beats]}]
        if {[catch {
            yosys tee -o $work/$row.row.txt sat -seq $steps -set-init-zero -timeout $timeout {*}$constraints \
                -set-at $last_beat u_engine.b_valid 1
        } message]} {
            finish "FAIL the $row row check did not run: $message"
        }
        set file [open $work/$row.row.txt]
        set row_text [read $file]
        close $file
        if {[string match "*TIMEOUT!*" $row_text] || ![string match "*SAT solving finished - model found*" $row_text]} {
            finish "FAIL UNDECIDED no $row row reached cycle B within the constraints and $timeout s,\
see $work/$row.row.txt"
        }
        puts "adder-reach: $row row: no beat makes the sums differ ($seconds s)"
        lappend times "$row $seconds s"
        continue
    }
    if {![string match "*SAT proof finished - model found: FAIL!*" $text]} {
        finish "FAIL UNDECIDED the $row query ended without an answer, see $work/$row.txt"
    }

    # Witness
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\d+)\s+\\(\S+)\s.*\s([01]+)$} $line -> step name bits]} {
            set value($step,$name) $bits
        }
    }
    for {set step 1} {$step <= $steps} {incr step} {
        if {$value($step,built_sum) ne $value($step,true_sum)} {
            break
        }
    }
    if {$step > $steps} {
        finish "FAIL UNDECIDED the $row query found a model, but no step in $work/$row.txt shows the sums differing"
    }
    puts "adder-reach: $row row, sums differ in step $step ($seconds s)"
    for {set beat 5} {$beat < $step} {incr beat} {
        if {$value($beat,u_engine.a_valid) ne "1"} {
            continue
        }
        set operands {}
        for {set lane 0} {$lane < 8} {incr lane} {
            lappend operands [hex $value($beat,u_engine.g_lane\[$lane\].u_lane.operand)]
        }
        puts "adder-reach:   cycle A in step $beat, lanes 0 to 7"
        puts "adder-reach:     elements [lanes $value($beat,matrix_data)]"
        puts "adder-reach:     operands [join $operands " "]"
        puts "adder-reach:     initial value [hex $value($beat,u_engine.init_value)], loaded on a row's first beat"
    }
    set built $value($step,built_sum)
    set true $value($step,true_sum)
    set sums {}
    foreach carry {0 1} first {14 0} {
        set last [expr {$first + 13}]
        lappend sums "carry $carry [hex [string range $built $first $last]] against [hex [string range $true $first $last]]"
    }
    puts "adder-reach:   cycle B in step $step"
    puts "adder-reach:     accumulator [hex $value($step,u_engine.accumulator)]"
    puts "adder-reach:     level4_sum [hex $value($step,level4_sum)], level4_carry [hex $value($step,level4_carry)]"
    puts "adder-reach:     upper sums as built against the unchanged copy: [join $sums ", "]"
    finish "FAIL REACHABLE in a $row row ($accumulator accumulator): level4_sum [hex $value($step,level4_sum)],\
level4_carry [hex $value($step,level4_carry)], accumulator [hex $value($step,u_engine.accumulator)], upper sums\
[join $sums ", "]"
}

finish "PASS PROVED UNREACHABLE: no one- or two-beat row makes an upper adder's sum differ from an unchanged copy\
([join $times ", "])"
