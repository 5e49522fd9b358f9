# Utilization target far above the placed design
# Expect: FAIL utilization
set target_utilization 0.70
