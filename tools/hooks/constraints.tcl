# port buffers stay through the repairs, so that every port meets one buffer
set_opt_config -keep_port_buffers 1
set_effort high
