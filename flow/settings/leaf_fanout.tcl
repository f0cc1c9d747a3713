# Clock leaves over the fanout limit (flow/leaf_fanout.tcl)
# How far a spare flop may move to a leaf with room, from the flop to the leaf's buffer (Manhattan, um). The
# tree stage keeps a spare flop within spare_leaf_reach (100 um) of its leaf; a spare carries no function
# until an ECO uses it, and on revision A the only leaf that an SRAM clock diode takes over the limit has
# no other leaf with room nearer than 121.7 um.
set leaf_fanout_reach 150.0
