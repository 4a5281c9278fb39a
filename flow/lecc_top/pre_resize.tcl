# scan_mode is held by case analysis in the constraints, so repair_design would leave its net unbuffered,
# though it reaches every clock gate and partition across the die. The hold is lifted for this step only.
unset_case_analysis [get_ports scan_mode]
