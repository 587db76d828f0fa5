# SUPPLY PINS
# Port buffers added by global placement join the supply nets here.
global_connect
