# Router settings before global placement

# Keep a buffer of its own on every port through all later repairs; the
# sign-off wants a cell at each switching port, and repair had taken out
# the buffers of some. The setting is kept in the database.
set_opt_config -keep_port_buffers 1
