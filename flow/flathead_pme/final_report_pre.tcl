# Top level final report, before

# Give M8 and M9 a resistance for the flow's own drop analysis, which stops
# on layers without one. The platform leaves them out, since the stock
# grid ends on M6; the values are the extraction rules' for these layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
