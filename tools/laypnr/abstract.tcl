# flow/abstract.tcl under laypnr. laypnr times the inputs of a gate that carry one signal as
# switching together, which OpenSTA and sign-off do not: an AO32 with two inputs from one port
# came out 5 ps slower, and with it the port's setup in the model. set_joint_inputs 0 times them
# one by one.
set_joint_inputs 0
source flow/abstract.tcl
