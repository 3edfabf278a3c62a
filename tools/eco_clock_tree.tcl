# Clock tree tuning on the routed database: laypnr's own command, judged on its
# own extraction with the kit's rules, two rounds
repair_clock_tree -rounds 2 -extract_args "-ext_model_file $platform/IHP_rcx_patterns.rules"
