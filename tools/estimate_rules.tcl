# wire estimates from the fitted extraction rules, so that the tree and the repairs before routing
# see the capacitance and resistance that extraction will give
set_extraction_rules_file -flow $::env(RC_RULES)
