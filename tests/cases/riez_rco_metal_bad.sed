# PARAMS.REVISION bit 12 back on its old next state: the read data flop takes the net that fed it
# before the metal change, so a PARAMS read gives REVISION 0.
/\\u_ahb_slave\.ahb_hrdata\[12\]\$_SDFFE_PP0P_ /,/;/ s/\.D([^)]*)/.D(_17819_)/
