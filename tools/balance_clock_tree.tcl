# Leaf balance in laypnr: rounds are judged by skew alone, since timing repair follows.
repair_clock_tree -no_timing -judge_by skew
