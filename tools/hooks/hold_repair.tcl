# Hold repair

# Left to itself, the router's hold repair also pads ends that already meet
# the margin, which put hold cells on lane result paths with 60 ps of hold
# to spare. Repair only the ends that miss.
repair_timing -hold {*}$hold_repair_options -hold_missed_only
