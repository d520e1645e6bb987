# M8 and M9 carry no resistance in the platform, which stops the drop analysis. The values are those of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# BUMPS
# A 40 um array of 16 um pads, VDD and VSS in turn, as the sign-off sources.
set_pdnsim_source_settings -bump_dx 40 -bump_dy 40 -bump_size 16 -bump_interval 2
