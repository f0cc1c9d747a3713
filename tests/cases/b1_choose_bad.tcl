# Need that no spare group can meet, which revision B1's choice of groups must refuse: read_data[2] held at 5 ns
set readout_needs [dict replace $readout_needs {read_data\[2\]$} 5.0]
