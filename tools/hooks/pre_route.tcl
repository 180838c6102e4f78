# Wire estimates for the router

# Price estimated wires by the extraction rules, so that repair at global route sees the hold that extraction will
set_extraction_rules_file $platform_dir/rcx_patterns.rules
