# Per register: whether logic, wire or skew takes the time on the worst failing path.
report_failing_paths -format tsv -max_count 50 -file $::env(REPORT_FAILING_PATHS)
