# Layout tool settings for the top's clock tree stage

# Keep every port buffer through later repairs
set_opt_config -keep_port_buffers 1
