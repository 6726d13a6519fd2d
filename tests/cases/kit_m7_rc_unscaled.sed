# M7 left at the kit's capacitance
s/^\(set_layer_rc -layer M7 .* -capacitance \)1\.64674E-01$/\11.47030E-01/
