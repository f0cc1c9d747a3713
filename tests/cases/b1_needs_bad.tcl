# Needs that revision B1's read-out check must find unmet: a path through a spare costing 5 ns at 100 um
set b1_spare_cost 5.0
set b1_spare_cost_150 5.154
