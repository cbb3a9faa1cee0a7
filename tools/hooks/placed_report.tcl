# The router's own account of each failing register: logic, wire or skew.
report_failing_paths -format tsv -max_count 200 -file $reports/placed.failing.tsv
