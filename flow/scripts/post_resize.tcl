# Buffers added by repair join the supplies by the rules that the power grid stored.
global_connect
