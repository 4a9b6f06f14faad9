# port buffers stay through the repairs, so that every port meets one buffer
set_opt_config -keep_port_buffers 1
set_effort high
# from the clock tree on, estimates foretell the extraction that the routed design is judged by,
# so that the tree is balanced on the delays it will have once routed
if {[info exists ::rcx_rules]} {
    set_extraction_rules_file $::rcx_rules
}
