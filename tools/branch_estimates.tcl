# Placement estimates from the extraction rules, which the router's estimates
# then follow until the platform's wire values are read again.
set_extraction_rules_file $::env(RCX_RULES)
