# on the routed design the repairs may spend area wherever a path still misses, since the rest of
# the block no longer moves; the default stopped at -0.13 ns on a band A path that more sizing mends
set_opt_config -area_per_period 20
# repair rounds on the routed design, each routed and extracted again, and undone where it loses
repair_routed_timing -rounds 4 -setup_margin $::routed_setup_margin \
    -extract_args [list -ext_model_file $::rcx_rules {*}[tool_options EXTRACTION_TOOL_OPTIONS]] \
    -route_args [list -output_drc $::build/reports/routed_repair_drc.rpt]
