# scan_en held at 0 by case analysis in the written capture SDC
/^set_case_analysis 1 \[get_ports {test_mode}\]$/a set_case_analysis 0 [get_ports {scan_en}]
