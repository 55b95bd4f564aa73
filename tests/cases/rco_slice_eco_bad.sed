# A round's slice netlist with the port buffer of out_valid made an inverter, which the ECO equivalence
# check must refuse
/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* output[0-9]* (\.A(net[0-9]*),$/{
N
s/^ BUF\(x[0-9a-z]*\)_\(ASAP7_75t_[A-Z]*\) \(.*\n *\.Y(out_valid));\)$/ INV\1_\2 \3/
}
