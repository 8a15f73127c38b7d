# Final report preparation

# Give the strap layers their resistance
# The platform leaves M8 and M9 without one, which stops the supply analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
