# Estimates by the kit's extraction rules

# laypnr's estimates follow set_wire_rc and set_layer_rc alone until they
# get a rules file; with it they foretell the extraction. -flow keeps the
# rules when the platform's own scripts set layer values again.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
