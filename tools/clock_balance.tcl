# the builder leaves the branches behind some clock gates up to 25 ps off the register mean. This evens
# them out on the placed tree. On the global routes it made the spread wider (50 ps against 44 after routing),
# so it runs once.
repair_clock_tree -no_timing -max_skew 30 -judge_by skew -rounds 3
