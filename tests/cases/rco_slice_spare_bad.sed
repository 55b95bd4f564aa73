# Deliberately wrong: the slice's out_valid port buffer reads the output of the first spare inverter,
# whose input is tied low, so out_valid is always 1. The spare equivalence must refuse it.
0,/^ wire /s/^ wire / wire spare_bad;\n wire /
/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* output[0-9]* (\.A(net[0-9]*),$/{
N
s/^\( BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* output[0-9]* (\.A(\)net[0-9]*\(),\n *\.Y(out_valid));\)$/\1spare_bad\2/
}
s/^ INVx1_ASAP7_75t_R spare_g00_inv_0 (\.A(spare_g00_lo));$/ INVx1_ASAP7_75t_R spare_g00_inv_0 (.A(spare_g00_lo),\n    .Y(spare_bad));/
