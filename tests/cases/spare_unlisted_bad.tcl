# Fault that the revision B1 spare check must find: a spare that the change used is left off the list
set name [lsearch -inline -glob [dict keys $used] spare_*_a21oi]
dict unset used $name
