source constraints/fast/periods.sdc
source constraints/func.sdc
