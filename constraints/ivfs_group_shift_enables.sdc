# Partition shift enable

# Free scan_en, which the shift constraints read before this file hold at 1. The layout's
# hold repair reads those alone, and they stay as release 1.1 was built with them. Here
# scan_en is timed from its port within the 4 ns budget that they give every input, so the
# change from shift to capture and back is timed, and both of its values select paths.
unset_case_analysis [get_ports scan_en]
