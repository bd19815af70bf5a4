# SCAN ENABLE IN THE FLOW
# scan_en is held by case analysis in both sign-off modes, so repair takes its tree for a
# constant net. It leaves the tree's transition alone and removes its buffers, while
# sign-off still holds every pin of it to 80 ps. The flow leaves scan_en free, so that
# its tree is repaired for transition like any other net. Its paths are not timed,
# because it is constant in every sign-off mode and changes only between shift and
# capture.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
