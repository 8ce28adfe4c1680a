# Router settings before global routing

# Leave out the router's crosstalk cures on nets into and over hardened
# blocks, which no limit of the design asks for. The setting is kept in
# the database.
set_signoff_parts -noise_cures 0
