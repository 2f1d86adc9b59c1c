# Badlands-CTR timing ECO

# Repair what the extracted layout still misses
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
buffer_direct_inputs
