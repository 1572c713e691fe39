source constraints/func.sdc
source constraints/wide/memories.sdc
