# repairs may spend area on period, since the rows are half empty
set_opt_config -area_per_period 20

# no limit asks for the cure of nets that switching neighbours could throw, and on the reset nets it built chains
# of over forty buffers that missed recovery, so it is left off (kept in the database for later stages)
set_signoff_parts -noise_cures 0

# estimates are drawn from the extraction rules, in the copy with the slow corner's capacitance
set_extraction_rules_file $::estimate_rules
