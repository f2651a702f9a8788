# Router options beyond OpenROAD's

# Bound the skew of each tree
#
# The router's tree builder would otherwise spend skew on the data paths, up to a tenth of the period.
set router_cts_options [list -max_skew $clock_skew_bound]
