# M8 and M9 carry no resistance in the platform, which stops the final IR
# report (PSM-0021). We give them the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
