# Repair buffers join the supply nets here; the stock flow connects them only at the end.
global_connect

# The stage reads the platform's wire values after the design, so fitted ones go back.
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
}
