# Mooring-QP nets that extract in parts, on the database that the final stage starts from
# WIRE_ORDER_FROM names a stage of the build or a DEF. The DEF of a stage is written here, ahead of the
# extraction, for wire_order.py to read the shapes from.
source flow/common.tcl
source flow/wire_order.tcl
set from $::env(WIRE_ORDER_FROM)
read_kit
if {[string match *.def $from]} {
    read_def $from
    set def $from
} else {
    read_db $build/$from.odb
    set def $build/wire_order_in.def
    write_def $def
}
set names [wire_order_find $build/wire_order_find.spef $build/wire_order_terms.txt]
set file [open $build/wire_order_nets.txt w]
puts $file [join $names \n]
close $file
if {[catch {exec python3 flow/wire_order.py encode $def $build/wire_order_terms.txt $build/wire_order_encoding.tcl} message]} {
    utl::error FLW 435 "wire order: $message"
}
puts $message
