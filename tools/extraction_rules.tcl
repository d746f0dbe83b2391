# The router's estimates then follow the kit's extraction rules and not only
# the platform's layer values.
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
