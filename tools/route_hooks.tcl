# Options of the router's own for detailed routing in the layout stages and 1.0's post-route ECO.
# Detailed routing gives up after the flow's time limit.
set route_options [list -droute_time_limit $route_time_limit]
