# the platform gives M8 and M9 no resistance, which stops the power grid report on the top's mesh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
