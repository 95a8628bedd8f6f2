# Resistance of M8 and M9

# The platform gives M8 and M9 no resistance, which stops the drop analysis. They get the 0.01 kilohm per um
# at minimum width that sign-off takes, a little above the extraction rules, so that the flow's drop is not optimistic.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
