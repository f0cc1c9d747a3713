# Need that no spare group can meet, which revision B1's choice of groups must refuse: read_data[2] held at 5 ns
set readout_needs [dict replace $readout_needs {read_data\[2\]$} 5.0]
# The choice is free here, so that the refusal comes from the search of every group, not from a pinned part
set b1_pinned_groups {}
