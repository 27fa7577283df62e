# Port buffers

# Keep a buffer of its own on every port. The repairs took out the one on
# m_axis_res_tready, which sign-off requires between a port and its logic
# (run t32).
set_opt_config -keep_port_buffers 1
puts "port buffers: kept"
