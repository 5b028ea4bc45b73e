# estimates are drawn from the extraction rules, in the copy with the slow corner's capacitance
set_extraction_rules_file $::estimate_rules
