# Layout tool settings for the top

# Turn off the layout tool's own noise cures. Without them, repair_design at global route
# put a buffer on each of about 8,000 nets that run into or over the partitions, for edges
# that no limit of the specification asks for.
set_signoff_parts -noise_cures 0
