# Repair buffers join the supply nets here; the stock flow connects them only at the end.
global_connect
