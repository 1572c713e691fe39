source constraints/shift.sdc
source constraints/wide/memories.sdc
