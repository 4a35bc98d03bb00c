# Frozen logic in the router

# Store the setting in the database, so that every later step of the flow
# only sizes and buffers, and swaps no pins and rebuilds no cone of logic.
set_opt_config -keep_logic 1
