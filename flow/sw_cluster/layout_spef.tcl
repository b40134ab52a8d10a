# the layout tool's own extraction of a routed top, as the flow's last stage makes it
read_db $::env(LAYOUT_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
