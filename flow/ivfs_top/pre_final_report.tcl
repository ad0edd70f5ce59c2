# Supply layer resistance

# Set the resistance of M8 and M9 before the drop analysis of the final report.
# The platform gives these layers none, which stops that analysis (PSM-0021).
# The values are those of the extraction rules at the layers' minimum width.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
