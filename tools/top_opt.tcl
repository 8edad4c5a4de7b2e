# Top optimization settings of the router

# Repair every end that can meet, also where the tile models leave some lane and slot paths short
# whatever the top does; without it the repair stops at those. The setting stays in the database.
set_opt_config -close_reachable 1
