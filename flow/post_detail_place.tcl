# Repair buffers join the supply nets here; the stock flow connects them only at the end.
global_connect

# The stage reads the platform's wire values after the design, so the fitted ones go back.
source $::env(LAYER_PARASITICS_FILE)
