# The mean clock arrival moves while the tree is repaired, so the port budgets are set again from the
# tree as it stands before the last hold repair.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
