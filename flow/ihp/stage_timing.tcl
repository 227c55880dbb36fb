# Stage timing
# Worst setup and hold slack over both corners on this stage's wire
# estimates, for comparison with sign-off's figures on the routed block.
puts "Stage timing:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
