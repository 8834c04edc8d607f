# failing paths by register, with the share of logic, buffers and wire
puts "\nfailing paths by cause"
report_failing_paths -format tsv -max_count 40
