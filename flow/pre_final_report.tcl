# Before the final report

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# without one, which stops the drop analysis with PSM-0021 once straps stand
# there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
