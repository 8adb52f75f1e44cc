# The router buffers every net that crosses a hardened block against crosstalk,
# which no limit asks for: at the derivative's top one repair pass added 7,889
# buffers and tripled the global-route overflow.
set_signoff_parts -noise_cures 0
