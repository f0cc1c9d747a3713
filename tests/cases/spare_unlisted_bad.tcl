# Fault that the revision B1 spare check must find: a spare that the change used is left off the list
dict unset used spare_south_03_a21oi
