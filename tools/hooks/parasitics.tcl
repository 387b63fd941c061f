# Estimates follow the extraction rules, not the platform's wire values, which read the
# capacitance of short nets several times too high and hid hold misses into the memories.
set_extraction_rules_file $platform/rcx_patterns.rules
